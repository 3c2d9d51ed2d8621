// Report and calibration
#pragma once

#include <string>

#include "em.h"

namespace pdnaug {

struct Session;

struct CalibrationGroup {
  int rows = 0;
  int compared = 0;
  int unmatched = 0;
  double worst_judge_mv = 0.0;
  double worst_engine_mv = 0.0;
  double max_error_pct = 0.0;
};

struct CalibrationResult {
  double tolerance_pct = 5.0;
  CalibrationGroup cells;
  CalibrationGroup macros;
  bool pass = false;
  std::string summary() const;
};

// Compare the engine's pin drops with the judge's voltage file (Instance, Terminal, Layer,
// X location, Y location, Voltage), cells and macros apart, on the worst 1% of each
bool calibrate_against(Session& session, const PlanState& plan, const std::string& net, const std::string& path,
                       const ModeCorner& which, double tolerance_pct, CalibrationResult& result, std::string& error);

// summary.txt, hotspots.tsv, em.tsv, additions.tsv and rejected.tsv
bool write_report(Session& session, const std::string& folder, std::string& error);

}  // namespace pdnaug
