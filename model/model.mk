# Link protocol models

MODEL_BUILD ?= $(or $(BUILD),build)/model

.PHONY: model

model:
	MODEL_BUILD=$(MODEL_BUILD) sh model/check_models.sh
