// Drop and current density over modes and corners
#pragma once

#include <map>
#include <memory>
#include <string>
#include <utility>
#include <vector>

#include "changes.h"
#include "db.h"
#include "grid.h"
#include "power.h"
#include "solver.h"

namespace pdnaug {

struct PlanState;

using ModeCorner = std::pair<std::string, std::string>;

// One supply net, factored once, with its solution in every mode and corner
struct NetSolution {
  NetGrid grid;
  // Shared, so that a PlanState can be destroyed where the solver is not linked
  std::shared_ptr<Solver> solver;
  std::map<ModeCorner, std::vector<double>> drops;
  std::map<ModeCorner, std::vector<double>> currents;
};

struct InstanceDrop {
  double vdd_mv = 0.0;
  double vss_mv = 0.0;
  double sum_mv() const { return vdd_mv + vss_mv; }
};

struct ElementCurrent {
  int net = -1;       // index into GridAnalysis::nets
  int element = -1;   // index into that net's elements
  double current_ma = 0.0;
  double limit_ma = 0.0;
  std::string mode;
  std::string corner;
  double ratio() const { return limit_ma > 0.0 ? current_ma / limit_ma : 0.0; }
};

struct GridAnalysis {
  std::vector<NetSolution> nets;
  std::vector<ModeCorner> cases;
  // Per mode and corner, per component: the worst pin of each net
  std::map<ModeCorner, std::map<int, InstanceDrop>> instances;
  // Worst over every mode and corner, one entry per wire or via
  std::vector<ElementCurrent> elements;
  double seconds = 0.0;
  // What the solve was made from, to tell when it is stale
  std::string inputs;

  bool solved() const { return !nets.empty(); }
  int net_index(const std::string& name) const;
  // Worst instance sum in a mode at a corner, and the instance, -1 when none
  std::pair<double, int> worst(const ModeCorner& which) const;
};

// Limit of an element in mA: per um of width for a wire, per cut for a via
double element_limit_ma(const Tech& tech, const GridElement& element);

// Supply nets built and solved at once by analyze_grids
constexpr std::size_t analysis_threads = 2;

// Builds, factors and solves every supply net for every loaded power map.
// Fails without touching the result when a net cannot be built or solved.
bool analyze_grids(const Tech& tech, const Library& library, const Design& design, const ChangeSet* changes,
                   const PlanState& plan, GridAnalysis& analysis, std::string& error);

// Short description of the design, change set and power that a solve depends on
std::string analysis_inputs(const Design& design, const ChangeSet* changes, const PlanState& plan);

// True when the master has a signal pin, as the judge counts an instance
bool has_signal_pins(const Library& library, const Design& design, int component);

}  // namespace pdnaug
