// Engine session
#pragma once

#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <tuple>
#include <unordered_map>
#include <vector>

#include "changes.h"
#include "db.h"

struct Tcl_Interp;

namespace pdnaug {

class Occupancy;
class KeepoutIndex;
class PhaseClock;
struct PlanState;

// Coupling plus fringe per um of one side of a wire, from the rules of its context, by the
// spacing to its partner. A context is the nearest layer below and above, -1 for none.
struct ContextRules {
  std::map<std::tuple<int, int, int>, std::vector<std::pair<double, double>>> rows;

  bool empty() const { return rows.empty(); }
  // Linear between rows and held at the first and last row; NaN for a context without rows
  double value(int wire, int below, int above, double spacing_um) const;
  // Largest spacing that the rules give a wire layer, where a wire alone is measured
  double far_um(int wire) const;
  bool covers(int wire) const;
};

// Zero-charge judgements asked for, those answered from the cache, and those decided for the
// kept-clear net alone
struct ZeroChargeCounts {
  long judged = 0;
  long cached = 0;
  long single_net = 0;
};

// Wire of a net on a layer, judged for one kept-clear net
struct ZeroChargeKey {
  int net = -1;
  int layer = -1;
  int kept = -1;
  Rect box;

  bool operator==(const ZeroChargeKey& other) const {
    return net == other.net && layer == other.layer && kept == other.kept && box == other.box;
  }
};

struct ZeroChargeKeyHash {
  std::size_t operator()(const ZeroChargeKey& key) const;
};

// Straight wire of a net searched for free stretches, and what its keep-outs block
struct KeepoutLineKey {
  int layer = -1;
  int net = -1;
  bool vertical = false;
  Rect line;

  bool operator==(const KeepoutLineKey& other) const {
    return layer == other.layer && net == other.net && vertical == other.vertical && line == other.line;
  }
};

struct KeepoutLineKeyHash {
  std::size_t operator()(const KeepoutLineKey& key) const;
};

struct KeepoutLine {
  std::vector<std::pair<Coord, Coord>> blocked;
  // Zero-charge judgements that the search asked for
  long judged = 0;
};

// Box from set_keepout, on every layer when none are given
struct Keepout {
  Rect box;
  std::vector<int> layers;
};

struct Session {
  Session();
  ~Session();
  Session(const Session&) = delete;
  Session& operator=(const Session&) = delete;

  Tech tech;
  Library library;
  Design design;
  ChangeSet changes;

  std::vector<Keepout> keepouts;
  std::set<std::string> dont_touch_nets;
  // Nets whose wires keep additions beyond the extractor's reach, in tracks aside and routing layers apart
  std::set<std::string> reach_nets;
  // Refusals that a what-if plan does not apply (plan_grid -lift), to measure what they hold
  std::set<std::string> lifted;
  // Nets that a what-if plan neither keeps clear nor charges
  std::set<std::string> lifted_nets;
  int reach_tracks = 10;
  int reach_layers = 5;
  // Extractor's reach per (added layer, wire layer) in database units, from read_reach; when it is
  // loaded it replaces the tracks and layers above, and only wires are held to the keep-out
  std::map<std::pair<int, int>, Coord> reach_table;
  // Pixel of the added layer across a wire of the other, per pair as above
  std::map<std::pair<int, int>, Coord> reach_pixel;
  // Largest change per um per (added layer, wire layer), and the rules per context
  std::map<std::pair<int, int>, double> reach_context;
  ContextRules reach_rules;
  std::string reach_path;
  Coord reach_margin = 0;

  // Nets that a wire changes on the block as read, keyed by net, layer and box (start_reach_changes)
  std::map<std::tuple<int, int, Coord, Coord, Coord, Coord>, std::map<int, int>> start_changes;
  // Whether a wire changes one kept-clear net (start_reach_changes_net)
  std::unordered_map<ZeroChargeKey, bool, ZeroChargeKeyHash> start_net_changes;
  // Spans of each searched line that its keep-outs block (free_stretches), kept unless every
  // zero charge is judged with the whole model
  std::unordered_map<KeepoutLineKey, KeepoutLine, KeepoutLineKeyHash> keepout_lines;
  // Shapes of the block as read, by net and then by layer
  std::vector<std::vector<int>> start_net_shapes;
  // Judge each zero charge with the whole model, for every net at once (plan_grid -zero_charge exact)
  bool exact_zero_charge = false;
  ZeroChargeCounts zero_charge_counts;

  // Every file read, in order, for the change list header
  std::vector<InputFile> inputs;

  std::unique_ptr<PlanState> plan;

  // Phase times of the plan under way, null outside plan_grid
  PhaseClock* phase_clock = nullptr;

  // Current-density part of check_changes, set by the grid commands. It returns one
  // message per element over its limit.
  std::function<std::vector<std::string>(Session&, const ChangeSet&)> check_current_density;

  // Shapes of the design and of the additions in the change set, built on first use
  Occupancy& occupancy();
  // Derived and given keep-outs, built on first use
  const KeepoutIndex& keepout_index();

  // Drop the cached indexes after the design, the change set or the keep-outs changed
  void invalidate_occupancy();
  void invalidate_keepouts();

  void record_input(const std::string& path, const std::string& sha256);

 private:
  std::unique_ptr<Occupancy> occupancy_;
  std::unique_ptr<KeepoutIndex> keepouts_;
};

void register_db_commands(Tcl_Interp* interp, Session& session);
void register_grid_commands(Tcl_Interp* interp, Session& session);
void register_reach_commands(Tcl_Interp* interp, Session& session);

}  // namespace pdnaug
