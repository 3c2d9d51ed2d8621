# Engine unit tests
