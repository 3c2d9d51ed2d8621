// DEF reader
#pragma once

#include <string>

#include "db.h"

namespace pdnaug {

struct DefSummary {
  int components = 0;
  int pins = 0;
  int nets = 0;
  int special_nets = 0;
  long wires = 0;
  long vias = 0;
  long patches = 0;
  int blockages = 0;
  std::string sha256;
};

// Read a whole block into design, or throw ParseError with file and line
DefSummary read_def(const std::string& path, const Tech& tech, const Library& library, Design& design);

}  // namespace pdnaug
