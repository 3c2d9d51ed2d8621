// Choice of additions
#pragma once

#include <set>
#include <string>
#include <vector>

#include "changes.h"

namespace pdnaug {

struct Session;

struct PlanOptions {
  double target_pct = 67.0;
  // Signal layers for straps; empty means the two below the upper strap layer
  std::vector<int> layers;
  double guard_ns = 0.05;
  int rounds = 12;
  // Keep additions this far from the nets of decisive and protected paths
  int reach_tracks = 10;
  int reach_layers = 5;
  // Widens the reach table's keep-out, in database units
  Coord reach_margin = 0;
  // Cells followed back from a kept-clear net through their inputs
  int side_depth = 3;
  // The same from the nets that verify protected
  int protect_depth = 8;
  double decisive_ns = 0.010;
  // What-if plan: sources of kept-clear nets left out (protected, decisive, near_limit, clock,
  // dont_touch, change), with the nets of the change named
  std::set<std::string> lift_sources;
  std::set<std::string> lift_nets;
  // Judge zero charge in the reach for every net at once, as a check of the judgement of one net
  bool exact_zero_charge = false;
};

bool plan_grid(Session& session, const PlanOptions& options, std::string& summary, std::string& error);

// Remove every addition next to the nets, then whatever that leaves over its limit
bool withdraw_near(Session& session, const std::set<std::string>& nets, std::string& summary, std::string& error);

// Withdraw every addition with a shape within reach of one of the boxes, on any layer
bool withdraw_boxes(Session& session, const std::vector<Rect>& boxes, Coord reach, std::string& summary,
                    std::string& error);

// One message per element over its limit with the given change set, or why the check could not run
std::vector<std::string> current_density_violations(Session& session, const ChangeSet& changes);

}  // namespace pdnaug
