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

// Read into the given tech and library, or throw ParseError with file and line.
// The caller's objects are in an unknown state after an error, so pass copies.
LefSummary read_lef(const std::string& path, Tech& tech, Library& library);

}  // namespace pdnaug
