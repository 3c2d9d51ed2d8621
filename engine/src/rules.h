// Rule checks of added shapes
#pragma once

#include <map>
#include <string>
#include <vector>

#include "changes.h"
#include "db.h"

namespace pdnaug {

struct Session;

// Rule names returned by the checks, "legal" when nothing is broken
namespace rule {
constexpr const char* legal = "legal";
constexpr const char* keepout = "keep-out";
constexpr const char* min_width = "min width";
constexpr const char* max_width = "max width";
constexpr const char* min_area = "min area";
constexpr const char* enclosure = "enclosure";
constexpr const char* minimum_cut = "minimum cut";
constexpr const char* short_circuit = "short";
constexpr const char* spacing = "spacing";
constexpr const char* notch = "notch";
constexpr const char* cut_spacing = "cut spacing";
constexpr const char* adjacent_cuts = "adjacent cuts";
constexpr const char* density = "density";
constexpr const char* off_grid = "off grid";
constexpr const char* outside_die = "outside die";
}  // namespace rule

struct RuleResult {
  std::string rule = rule::legal;
  int layer = -1;
  std::string detail;

  bool legal() const { return rule == rule::legal; }
};

// Ways in which a wire changes a net's extracted capacitance: it becomes the net's nearest
// neighbour on its layer, or it changes the layers read along one of the net's read lines
constexpr int reach_nearest = 1;
constexpr int reach_read_line = 2;

// Nets whose extracted capacitance a wire of the net would change, by the bits above, judged on
// the block as read with every addition left out. Kept per session until the design or the reach
// table changes.
const std::map<int, int>& start_reach_changes(Session& session, int net, int layer, const Rect& box);

// The same for one kept-clear net alone, which is far quicker and gives the same answer
bool start_reach_changes_net(Session& session, int net, int layer, const Rect& box, int kept);

// True when a wire of the net inside the reach of the kept-clear net changes it by exactly zero,
// judged as above on the wire widened by the reach margin
bool reach_admits(Session& session, int net, int layer, const Rect& box, const std::string& kept);

// One wire or one via of a net, checked against the design and every addition in the change set
RuleResult check_wire(Session& session, int net, int layer, const Rect& box);
RuleResult check_via(Session& session, int net, const ViaDef& via, Point at);

// Check all shapes of an addition at once. The addition itself must not be in the occupancy.
// A what-if plan may leave the start's signal wires out of the short and spacing checks.
RuleResult check_addition(Session& session, const Addition& addition, const ChangeSet& changes,
                          bool lift_signal_shorts = false);

struct RuleViolation {
  int addition = 0;
  RuleResult result;
};

// Rule part of check_changes, every addition against the design and the other additions
std::vector<RuleViolation> check_change_rules(Session& session, const ChangeSet& changes);

// Cut array for a cut layer, sized by the LEF cut size, spacing and enclosures, named pdnaug_CUT_RxC
ViaDef make_via_array(const Tech& tech, int cut_layer, int rows, int cols);

// Largest array that fits on both metal layers inside the given boxes (0 rows when none fits)
ViaDef fit_via_array(const Tech& tech, int cut_layer, const Rect& bottom, const Rect& top);

}  // namespace pdnaug
