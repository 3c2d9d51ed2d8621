// LEF reader
#pragma once

#include <string>

#include "db.h"

namespace pdnaug {

struct LefSummary {
  int layers = 0;
  int vias = 0;
  int via_rules = 0;
  int macros = 0;
  std::string sha256;
};

// Read into the given tech and library; throws ParseError with file and line.
// On an error the caller's copies are in an unknown state, so pass copies.
LefSummary read_lef(const std::string& path, Tech& tech, Library& library);

}  // namespace pdnaug
