// Candidate additions of supply metal
#include "candidates.h"

#include <algorithm>
#include <boost/geometry.hpp>
#include <boost/geometry/index/rtree.hpp>
#include <cmath>
#include <map>
#include <set>

#include "occupancy.h"
#include "phase_clock.h"
#include "plan_state.h"
#include "rules.h"
#include "session.h"

namespace pdnaug {

namespace {

namespace bg = boost::geometry;
namespace bgi = boost::geometry::index;
using TreePoint = bg::model::point<long long, 2, bg::cs::cartesian>;
using TreeValue = std::pair<TreePoint, int>;

// Nearest node of one net's grid on a layer
class NodeFinder {
 public:
  explicit NodeFinder(const NetGrid& grid) {
    std::map<int, std::vector<TreeValue>> values;
    for (int node = 0; node < static_cast<int>(grid.nodes.size()); ++node) {
      const GridNode& entry = grid.nodes[node];
      if (entry.layer >= 0) values[entry.layer].push_back({TreePoint(entry.at.x, entry.at.y), node});
    }
    for (auto& [layer, list] : values) trees_.emplace(layer, bgi::rtree<TreeValue, bgi::quadratic<16>>(list));
    grid_ = &grid;
  }

  int nearest(int layer, Point at, Coord within) const {
    auto found = trees_.find(layer);
    if (found == trees_.end()) return -1;
    std::vector<TreeValue> result;
    found->second.query(bgi::nearest(TreePoint(at.x, at.y), 1), std::back_inserter(result));
    if (result.empty()) return -1;
    const Point& node = grid_->nodes[result.front().second].at;
    if (std::llabs(node.x - at.x) > within || std::llabs(node.y - at.y) > within) return -1;
    return result.front().second;
  }

 private:
  std::map<int, bgi::rtree<TreeValue, bgi::quadratic<16>>> trees_;
  const NetGrid* grid_ = nullptr;
};

// Coarse map of where the target set lies
class NearMap {
 public:
  NearMap(const std::vector<Rect>& boxes, Coord reach) : reach_(reach) {
    for (const Rect& box : boxes) {
      Rect grown = box.bloated(reach);
      for (Coord x = grown.xlo / bin; x <= grown.xhi / bin; ++x) {
        for (Coord y = grown.ylo / bin; y <= grown.yhi / bin; ++y) bins_.insert({x, y});
      }
    }
  }
  bool near(const Rect& box) const {
    for (Coord x = box.xlo / bin; x <= box.xhi / bin; ++x) {
      for (Coord y = box.ylo / bin; y <= box.yhi / bin; ++y) {
        if (bins_.count({x, y})) return true;
      }
    }
    return false;
  }

 private:
  static constexpr Coord bin = 20000;
  Coord reach_;
  std::set<std::pair<Coord, Coord>> bins_;
};

Coord snap(const Tech& tech, Coord value) {
  Coord grid = std::max<Coord>(1, tech.manufacturing_grid);
  return (value / grid) * grid;
}

double via_ohms(const Tech& tech, const ViaDef& via) {
  int cuts = std::max(1, via.cut_count);
  return tech.layers[via.cut_layer].resistance / cuts;
}

struct Stripe {
  Rect box;
  Coord centre = 0;
  Coord width = 0;
};

// Long straight special wires of a net on a layer, across its preferred direction; rings left out
std::vector<Stripe> stripes(const Net& net, int layer, bool vertical) {
  std::vector<Stripe> result;
  for (const Wire& wire : net.special_wires) {
    if (wire.layer != layer || wire.shape == WireShape::Ring) continue;
    if (vertical && wire.box.height() > 4 * wire.box.width()) {
      result.push_back({wire.box, wire.box.center().x, wire.box.width()});
    } else if (!vertical && wire.box.width() > 4 * wire.box.height()) {
      result.push_back({wire.box, wire.box.center().y, wire.box.height()});
    }
  }
  std::sort(result.begin(), result.end(), [](const Stripe& a, const Stripe& b) { return a.centre < b.centre; });
  return result;
}

// Crossing of a vertical strap with a horizontal shape of its net on a layer above
struct Anchor {
  int layer = -1;
  Rect box;
};

// Stretch of a vertical strap with the rails and shapes above that it reaches
struct Piece {
  Coord from = 0;
  Coord to = 0;
  std::vector<const Stripe*> rails;
  std::vector<Anchor> anchors;
};

struct Builder {
  Session& session;
  const Tech& tech;
  const GridAnalysis& analysis;
  const GridRoles& roles;
  const NearMap& near;
  std::vector<Candidate>& candidates;
  std::vector<CandidateRejection>& rejected;

  void reject(const std::string& kind, int layer, const Rect& box, const std::string& reason) {
    rejected.push_back({kind, layer, box, reason});
  }

  int via_index(const ViaDef& via) { return session.changes.add_via(via); }

  int design_net(const Net& net) { return session.design.find_net(net.name); }

  // True when an earlier addition of the net already has metal on the layer in the box
  bool taken(int layer, const Rect& box, int net_index) {
    Occupancy& occupancy = session.occupancy();
    for (int id : occupancy.query(layer, box)) {
      const ShapeInfo& shape = occupancy.shape(id);
      if (shape.kind == ShapeKind::Added && shape.net == net_index && shape.box.overlaps(box)) return true;
    }
    return false;
  }

  // Rule check of the shapes alone, naming the reason in the report's words
  bool legal(const Addition& addition, bool stack, std::string& reason, int& layer) {
    RuleResult result = check_addition(session, addition, session.changes);
    if (result.legal()) return true;
    reason = rejection_reason(result, stack);

    // Check again without the start's signal wires when a what-if plan lifts this refusal
    if (result.rule != rule::keepout && result.rule != rule::density && session.lifted.count(reason)) {
      result = check_addition(session, addition, session.changes, true);
      if (result.legal()) return true;
      reason = rejection_reason(result, stack);
    }
    layer = result.layer;
    return false;
  }

  void couple(Candidate& candidate, int net) {
    const CouplingTable& table = session.plan->coupling;
    for (const LayerRect& shape : session.changes.wire_shapes(candidate.addition)) {
      if (shape.layer < 0 || !tech.layers[shape.layer].is_routing()) continue;
      for (const auto& [name, ff] : neighbour_capacitance(session, table, net, shape.layer, shape.rect))
        candidate.neighbours[name] += ff;
    }
  }

  // True when the shapes on their own keep within every coupling budget. A column beside a clock
  // or critical wire is passed over here, as it would otherwise sink the whole candidate.
  bool affordable(const Net& net, int net_index, const std::vector<AddedVia>& vias, const std::vector<AddedWire>& wires) {
    if (session.lifted.count("critical neighbour")) return true;
    const PlanState& plan = *session.plan;
    Addition trial;
    trial.net = net.name;
    trial.vias = vias;
    trial.wires = wires;
    NetCapacitance added;
    for (const LayerRect& shape : session.changes.wire_shapes(trial)) {
      if (shape.layer < 0 || !tech.layers[shape.layer].is_routing()) continue;
      for (const auto& [name, ff] : neighbour_capacitance(session, plan.coupling, net_index, shape.layer, shape.rect))
        added[name] += ff;
    }
    for (const std::string& name : session.lifted_nets) added.erase(name);
    return plan.ledger.check(plan.budgets, plan.protected_nets, session.dont_touch_nets, plan.guard_ns, added).ok();
  }

  // Stretch a landing pad smaller than the layer's minimum area along the layer's direction
  // inside the via definition, so that it stays via metal, which the extractor does not read
  void stretch_landing(ViaDef& via, int landing) {
    const Layer& layer = tech.layers[landing];
    Rect box = via.layer_box(landing);
    double area = static_cast<double>(box.width()) * static_cast<double>(box.height());
    if (layer.min_area <= 0 || area >= static_cast<double>(layer.min_area)) return;
    bool vertical = layer.direction == Direction::Vertical;
    Coord across = vertical ? box.width() : box.height();
    Coord along = snap(tech, static_cast<Coord>(std::ceil(static_cast<double>(layer.min_area) / across)) +
                                 2 * std::max<Coord>(1, tech.manufacturing_grid));
    Coord half = snap(tech, along / 2 + std::max<Coord>(1, tech.manufacturing_grid));
    for (LayerRect& shape : via.shapes) {
      if (shape.layer != landing) continue;
      if (vertical) {
        shape.rect.ylo = std::min(shape.rect.ylo, -half);
        shape.rect.yhi = std::max(shape.rect.yhi, half);
      } else {
        shape.rect.xlo = std::min(shape.rect.xlo, -half);
        shape.rect.xhi = std::max(shape.rect.xhi, half);
      }
    }
    via.name += "_" + std::to_string(2 * half);
  }

  // Metal1 to the layer below `up_to`, stacked at a point, pads inside the given box
  bool stack(const Rect& pad, int up_to, std::vector<AddedVia>& vias, std::vector<AddedWire>& pads, double& ohms) {
    vias.clear();
    pads.clear();
    ohms = 0.0;
    Point at{snap(tech, pad.center().x), snap(tech, pad.center().y)};
    for (std::size_t i = 0; i + 1 < roles.routing.size() && roles.routing[i] < up_to; ++i) {
      int cut = tech.cut_between(roles.routing[i], roles.routing[i + 1]);
      if (cut < 0) return false;
      ViaDef via = fit_via_array(tech, cut, pad, pad);
      if (via.cut_count < 1) return false;

      int landing = roles.routing[i + 1];
      if (landing != up_to) stretch_landing(via, landing);
      ohms += via_ohms(tech, via);
      vias.push_back({via_index(via), at});
    }
    return !vias.empty();
  }

  // Cuts from layer `from` up to layer `to` at the centre of `bottom`, each array as large as
  // fits in `bottom` on the lowest layer, in `top` on the highest, and in a square of `side` on
  // the layers between
  bool rise(const Rect& bottom, const Rect& top, Coord side, int from, int to, std::vector<AddedVia>& vias,
            double& ohms) {
    vias.clear();
    ohms = 0.0;
    Point at = bottom.center();
    Rect middle{at.x - side / 2, at.y - side / 2, at.x + side / 2, at.y + side / 2};
    for (int lower = from; lower != to;) {
      int upper = tech.routing_above(lower);
      int cut = upper < 0 ? -1 : tech.cut_between(lower, upper);
      if (cut < 0) return false;
      ViaDef via = fit_via_array(tech, cut, lower == from ? bottom : middle, upper == to ? top : middle);
      if (via.cut_count < 1) return false;
      if (upper != to) stretch_landing(via, upper);
      ohms += via_ohms(tech, via);
      vias.push_back({via_index(via), at});
      lower = upper;
    }
    return !vias.empty();
  }

  // Spans along a straight wire that its keep-outs block. Each round asks again for the lines of
  // the rounds before, so the spans are kept in the session, except where every zero charge is
  // judged with the whole model.
  std::vector<std::pair<Coord, Coord>> keepout_blocked(int layer, int net_index, bool vertical, const Rect& line,
                                                       Coord from, Coord to) {
    KeepoutLineKey key{layer, net_index, vertical, line};
    bool kept = !session.exact_zero_charge;
    if (kept) {
      auto found = session.keepout_lines.find(key);
      if (found != session.keepout_lines.end()) {
        session.zero_charge_counts.judged += found->second.judged;
        session.zero_charge_counts.cached += found->second.judged;
        return found->second.blocked;
      }
    }

    // Time the judgements of the line together
    std::vector<const KeepoutShape*> keepouts = session.keepout_index().query(layer, line);
    bool reach = std::any_of(keepouts.begin(), keepouts.end(),
                             [](const KeepoutShape* keepout) { return keepout->reason == KeepoutReason::PathReach; });
    PhaseScope reach_phase(reach ? session.phase_clock : nullptr, Phase::Reach);
    long judged_before = session.zero_charge_counts.judged;
    std::vector<std::pair<Coord, Coord>> blocked;
    for (const KeepoutShape* keepout : keepouts) {
      Coord low = vertical ? keepout->box.ylo : keepout->box.xlo;
      Coord high = vertical ? keepout->box.yhi : keepout->box.xhi;

      // Run on through the reach of a kept-clear net where the piece inside it changes that net
      // by zero, so that the rule check of the whole strap decides
      if (keepout->reason == KeepoutReason::PathReach) {
        Coord inside_lo = std::max(from, low), inside_hi = std::min(to, high);
        Rect inside = vertical ? Rect{line.xlo, inside_lo, line.xhi, inside_hi} : Rect{inside_lo, line.ylo, inside_hi, line.yhi};
        if (inside_hi > inside_lo && reach_admits(session, net_index, layer, inside, keepout->source)) continue;
      }
      blocked.push_back({low, high});
    }
    if (kept) session.keepout_lines.emplace(key, KeepoutLine{blocked, session.zero_charge_counts.judged - judged_before});
    return blocked;
  }

  // Stretches of [from, to] along a straight wire of the given width on a layer, centred at
  // `across`, that no keep-out overlaps and no shape of another net comes within its spacing of
  std::vector<std::pair<Coord, Coord>> free_stretches(int layer, int net_index, bool vertical, Coord across,
                                                      Coord width, Coord from, Coord to) {
    const Layer& info = tech.layers[layer];
    Rect line = vertical ? Rect{across - width / 2, from, across + width / 2, to}
                         : Rect{from, across - width / 2, to, across + width / 2};
    std::vector<std::pair<Coord, Coord>> blocked = keepout_blocked(layer, net_index, vertical, line, from, to);
    Occupancy& occupancy = session.occupancy();
    Coord widest = info.required_spacing(1 << 30, 1 << 30);
    bool lift_signals = session.lifted.count("occupied track") > 0;
    for (int id : occupancy.query(layer, line.bloated(widest))) {
      const ShapeInfo& shape = occupancy.shape(id);
      if (shape.net == net_index) continue;
      if (lift_signals && shape.net >= 0 && !session.design.nets[shape.net].is_supply() &&
          (shape.kind == ShapeKind::Wire || shape.kind == ShapeKind::Via || shape.kind == ShapeKind::Patch))
        continue;
      Coord run = vertical ? shape.box.height() : shape.box.width();
      Coord need = info.required_spacing(std::max(width, shape.box.min_side()), run);
      Coord gap = vertical ? gap_x(line, shape.box) : gap_y(line, shape.box);
      if (gap >= need) continue;
      blocked.push_back(vertical ? std::make_pair(shape.box.ylo - need, shape.box.yhi + need)
                                 : std::make_pair(shape.box.xlo - need, shape.box.xhi + need));
    }
    std::sort(blocked.begin(), blocked.end());

    std::vector<std::pair<Coord, Coord>> result;
    Coord start = from;
    for (const auto& [low, high] : blocked) {
      if (low > start) result.push_back({start, std::min(low, to)});
      start = std::max(start, high);
      if (start >= to) break;
    }
    if (start < to) result.push_back({start, to});

    // Round each stretch inwards to the manufacturing grid
    const Coord grid = std::max<Coord>(1, tech.manufacturing_grid);
    std::vector<std::pair<Coord, Coord>> rounded;
    for (const auto& [low, high] : result) {
      Coord first = (low + grid - 1) / grid * grid;
      Coord last = high / grid * grid;
      if (last > first) rounded.push_back({first, last});
    }
    return rounded;
  }

  // First legal stack from the rail up to `up_to` with its pads between left and right,
  // tried from the middle outwards in steps of the second layer's pitch
  bool find_stack(const Net& net, Coord left, Coord right, const Stripe& rail, int up_to, const AddedWire& landing,
                  std::vector<AddedVia>& vias, std::vector<AddedWire>& pads, double& ohms, std::string& reason,
                  bool exact = false) {
    Coord pitch = std::max<Coord>(tech.layers[roles.routing[1]].pitch, 2);
    Coord step = exact ? right - left + 1 : pitch;
    Coord middle = (left + right) / 2;
    std::vector<Coord> widths{right - left};
    if (!exact) widths.push_back(pitch);
    reason = "blocked stack layer";
    for (Coord width : widths) {
      for (Coord offset = 0; offset <= (right - left) / 2; offset += step) {
        for (Coord x : {middle - offset, middle + offset}) {
          Coord lo = snap(tech, std::max(left, x - width / 2));
          Coord hi = snap(tech, std::min(right, lo + width));
          if (hi - lo < width / 2) continue;
          Rect pad{lo, rail.box.ylo, hi, rail.box.yhi};
          Addition trial;
          trial.kind = "via_stack";
          trial.net = net.name;
          if (!stack(pad, up_to, trial.vias, trial.wires, ohms)) continue;
          pads = trial.wires;

          // Check with the strap the stack lands on, as its top pad merges with it
          trial.wires.push_back(landing);
          int layer = -1;
          if (!affordable(net, design_net(net), trial.vias, pads)) {
            reason = "critical neighbour";
          } else if (legal(trial, true, reason, layer)) {
            vias = trial.vias;
            return true;
          }
          if (offset == 0) break;
        }
      }
      if (width == right - left && right - left <= pitch) break;
    }
    return false;
  }

  // True when a stack column at x on a rail is clear of other nets on every layer from the one
  // above the rail up to the layer below `up_to`, looked up in the occupancy only
  bool column_free(Coord x, const Stripe& rail, int up_to, int net_index, Coord half = 0) {
    Occupancy& occupancy = session.occupancy();
    if (half <= 0) half = tech.layers[roles.routing[1]].pitch;
    Rect pad{x - half, rail.box.ylo, x + half, rail.box.yhi};
    for (std::size_t i = 1; i < roles.routing.size() && roles.routing[i] < up_to; ++i) {
      const Layer& layer = tech.layers[roles.routing[i]];
      if (!occupancy.free_for(layer.index, pad.bloated(layer.spacing), net_index)) return false;
    }
    return true;
  }

  // Stack from the rail to `jog_layer` at a clear column beside [keep_lo, keep_hi], with its near
  // edge at least `beyond` from it, joined back to `to_x` by a jog on that layer. Wide pads are
  // tried first, then the nearest columns.
  bool jog_stack(const Net& net, int net_index, const Stripe& rail, Coord keep_lo, Coord keep_hi, Coord to_x,
                 int jog_layer, Coord jog_width, int side, std::vector<AddedVia>& vias, std::vector<AddedWire>& wires,
                 double& ohms, std::string& reason, Rect& column, Coord beyond = 0) {
    const Coord pitch = std::max<Coord>(tech.layers[roles.routing[1]].pitch, 2);
    const Coord reach = 8 * pitch;
    const Layer& jog = tech.layers[jog_layer];
    for (int pitches : {5, 3, 2}) {
      Coord half = pitches * pitch / 2;
      for (Coord distance = beyond + half; distance <= beyond + half + reach; distance += pitch / 2) {
        Coord x = snap(tech, side > 0 ? keep_hi + distance : keep_lo - distance);
        if (!column_free(x, rail, jog_layer, net_index, half)) continue;

        AddedWire wire;
        wire.layer = jog_layer;
        wire.width = jog_width;
        wire.from = {std::min(x, to_x), rail.centre};
        wire.to = {std::max(x, to_x), rail.centre};
        std::vector<AddedWire> pads;
        if (!find_stack(net, x - half, x + half, rail, jog_layer, wire, vias, pads, ohms, reason, true)) continue;
        if (!affordable(net, net_index, {}, {wire})) {
          reason = "critical neighbour";
          continue;
        }
        wires = pads;
        wires.push_back(wire);
        column = Rect{};
        for (const AddedVia& via : vias) {
          for (const LayerRect& shape : via_shapes(session.changes.vias[via.via], via.at))
            column = column.width() > 0 ? column.united(shape.rect) : shape.rect;
        }
        ohms += jog.resistance * static_cast<double>(std::llabs(x - to_x)) / static_cast<double>(jog_width);
        return true;
      }
    }
    return false;
  }

  void crossing_upgrades(int solution, const Net& net, int net_index, const NodeFinder& finder) {
    int cut = tech.cut_between(roles.upper, roles.top);
    if (cut < 0) return;
    ViaDef array = make_via_array(tech, cut, 2, 2);
    if (array.cut_count != 4) return;
    int array_index = via_index(array);
    Rect cut_span = array.layer_box(cut);
    double siemens = 1.0 / via_ohms(tech, array);

    for (const ViaInstance& stock : net.special_vias) {
      const ViaDef& via = session.design.vias[stock.via];
      if (via.bottom_layer != roles.upper || via.top_layer != roles.top) continue;
      Rect at_box{stock.at.x, stock.at.y, stock.at.x, stock.at.y};
      if (!near.near(at_box)) continue;

      // Beside the stock cut, on either side along either strap, where no earlier array is and
      // the pads add nothing to a net without budget
      Rect stock_cut = via.layer_box(cut).moved(stock.at.x, stock.at.y);
      Coord step = snap(tech, (cut_span.width() + stock_cut.width()) / 2 + tech.layers[cut].cut_spacing +
                                  tech.manufacturing_grid);
      std::string reason = "no candidate";
      bool placed = false;
      const std::vector<Point> offsets{Point{0, step},    Point{0, -step},    Point{step, 0},     Point{-step, 0},
                                       Point{step, step}, Point{-step, -step}, Point{step, -step}, Point{-step, step}};
      for (Point offset : offsets) {
        Candidate candidate;
        candidate.kind = "crossing_upgrade";
        candidate.family = "crossing upgrade";
        candidate.net = net.name;
        candidate.solution = solution;
        candidate.addition.kind = candidate.kind;
        candidate.addition.net = net.name;
        Point at{stock.at.x + offset.x, stock.at.y + offset.y};
        candidate.addition.vias.push_back({array_index, at});
        candidate.layer = roles.upper;
        candidate.box = array.layer_box(roles.upper).moved(at.x, at.y).united(array.layer_box(roles.top).moved(at.x, at.y));
        if (taken(cut, array.layer_box(cut).moved(at.x, at.y), net_index)) continue;
        int layer = -1;
        if (!legal(candidate.addition, false, reason, layer)) continue;
        if (!affordable(net, net_index, candidate.addition.vias, {})) {
          reason = "critical neighbour";
          continue;
        }

        int lower = finder.nearest(roles.upper, stock.at, 4 * step);
        int upper = finder.nearest(roles.top, stock.at, 4 * step);
        if (lower < 0 || upper < 0) {
          reason = "no candidate";
          break;
        }
        candidate.ties.push_back({lower, upper, siemens});
        candidate.site = "crossing " + std::to_string(stock.at.x) + " " + std::to_string(stock.at.y);

        // Hold the other sides for the arrays of later rounds
        for (Point other : offsets) {
          if (other.x == offset.x && other.y == offset.y) continue;
          for (int layer_index : {roles.upper, roles.top}) {
            Rect pad = array.layer_box(layer_index).moved(stock.at.x + other.x, stock.at.y + other.y);
            candidate.held.push_back({layer_index, pad});
          }
        }
        couple(candidate, net_index);
        candidates.push_back(std::move(candidate));
        placed = true;
        break;
      }
      if (!placed) reject("crossing_upgrade", roles.upper, at_box.bloated(step), reason);
    }
  }

  // Second row of top cuts beside a stock stack's TopVia1 array, along the strap, with its
  // Metal5 pad grown to meet the stock one
  void top_cut_rows(int solution, const Net& net, int net_index, const NodeFinder& finder) {
    if (roles.below_upper < 0) return;
    int pad_layer = roles.below_upper;
    int cut = tech.cut_between(pad_layer, roles.upper);
    if (cut < 0) return;
    const Coord grid = std::max<Coord>(1, tech.manufacturing_grid);
    const Layer& cut_layer = tech.layers[cut];

    for (const ViaInstance& stock : net.special_vias) {
      const ViaDef& via = session.design.vias[stock.via];
      if (via.bottom_layer != pad_layer || via.top_layer != roles.upper || via.rows != 1 || via.cols < 1) continue;
      Rect at_box{stock.at.x, stock.at.y, stock.at.x, stock.at.y};
      if (!near.near(at_box)) continue;
      int lower = finder.nearest(pad_layer, stock.at, minimum_node_pitch(tech, pad_layer));
      int upper = finder.nearest(roles.upper, stock.at, minimum_node_pitch(tech, roles.upper));
      if (lower < 0 || upper < 0) continue;

      ViaDef row = make_via_array(tech, cut, 1, via.cols);
      if (row.cut_count < 1) continue;
      int row_index = via_index(row);
      Rect stock_cuts = via.layer_box(cut);
      Rect row_cuts = row.layer_box(cut);
      Coord step = (stock_cuts.height() + row_cuts.height()) / 2 + cut_layer.cut_spacing;
      step = (step + grid - 1) / grid * grid;
      Rect row_pad = row.layer_box(pad_layer);
      std::string reason = "blocked stack layer";
      for (int side : {1, -1}) {
        Point at{stock.at.x, stock.at.y + side * step};
        if (taken(cut, row_cuts.moved(at.x, at.y), net_index)) continue;
        Candidate candidate;
        candidate.kind = "via_stack";
        candidate.family = "second top cuts";
        candidate.net = net.name;
        candidate.solution = solution;
        candidate.addition.kind = candidate.kind;
        candidate.addition.net = net.name;
        candidate.addition.vias.push_back({row_index, at});
        AddedWire joint;
        joint.layer = pad_layer;
        joint.width = row_pad.width();
        joint.from = stock.at;
        joint.to = at;
        candidate.addition.wires.push_back(joint);
        candidate.layer = cut;
        candidate.box = row_pad.moved(at.x, at.y).united(joint.box());
        candidate.site = "top cuts " + std::to_string(stock.at.x) + " " + std::to_string(stock.at.y);
        int broken = -1;
        if (!affordable(net, net_index, candidate.addition.vias, candidate.addition.wires)) {
          reason = "critical neighbour";
          continue;
        }
        if (!legal(candidate.addition, true, reason, broken)) continue;
        candidate.ties.push_back({lower, upper, 1.0 / via_ohms(tech, row)});
        couple(candidate, net_index);
        candidates.push_back(std::move(candidate));
        reason.clear();
      }
      if (!reason.empty()) reject("via_stack", cut, at_box.bloated(step), reason);
    }
  }

  void top_straps(int solution, const Net& net, int net_index, const NodeFinder& finder) {
    std::vector<Stripe> columns = stripes(net, roles.upper, true);
    std::vector<Stripe> rows = stripes(net, roles.top, false);
    std::vector<Stripe> rails = stripes(net, roles.rail, false);
    int cut = tech.cut_between(roles.upper, roles.top);
    if (columns.empty() || rows.size() < 2 || cut < 0) return;
    Coord width = columns.front().width;

    // Every supply net's columns share the gaps; each net takes its own fraction of every gap
    std::vector<int> supplies = session.design.supply_nets();
    std::vector<Coord> all_columns;
    int share = 0;
    for (std::size_t i = 0; i < supplies.size(); ++i) {
      if (supplies[i] == net_index) share = static_cast<int>(i);
      for (const Stripe& stripe : stripes(session.design.nets[supplies[i]], roles.upper, true))
        all_columns.push_back(stripe.centre);
    }
    std::sort(all_columns.begin(), all_columns.end());
    std::vector<Coord> places;
    for (std::size_t c = 0; c + 1 < all_columns.size(); ++c) {
      Coord gap = all_columns[c + 1] - all_columns[c];
      Coord x = snap(tech, all_columns[c] + gap * (share + 1) / static_cast<Coord>(supplies.size() + 1));
      if (x - all_columns[c] >= 2 * width && all_columns[c + 1] - x >= 2 * width) places.push_back(x);
    }

    auto free_columns = [&](Coord x, const Stripe& low, const Stripe& high) {
      int count = 0;
      for (const Stripe& rail : rails) {
        if (rail.centre > low.box.yhi && rail.centre < high.box.ylo) count += column_free(x, rail, roles.upper, net_index);
      }
      return count;
    };

    // Keep two strap widths from every stock column, since own-net stacks there would count as free
    auto clear_of_columns = [&](Coord x) {
      for (Coord column : all_columns) {
        if (std::llabs(x - column) < 2 * width) return false;
      }
      return true;
    };

    // Each place may move by a few strap widths, to the position with the most free stack columns
    const Coord step = std::max<Coord>(tech.layers[roles.routing[1]].pitch, 1);
    const Coord room = 6 * width;
    for (Coord base : places) {
      for (std::size_t r = 0; r + 1 < rows.size(); ++r) {
        const Stripe& low = rows[r];
        const Stripe& high = rows[r + 1];
        Coord x = base;
        int best = -1;
        for (Coord offset = 0; offset <= room; offset += step) {
          for (Coord trial : {base - offset, base + offset}) {
            if (!clear_of_columns(trial)) continue;
            int count = free_columns(trial, low, high);
            if (count > best) {
              best = count;
              x = snap(tech, trial);
            }
            if (offset == 0) break;
          }
        }
        if (low.box.xlo > x || low.box.xhi < x || high.box.xlo > x || high.box.xhi < x) continue;
        Rect span{x - width / 2, low.box.ylo, x + width / 2, high.box.yhi};
        if (!near.near(span)) continue;

        if (tile_strap(solution, net, net_index, finder, rails, cut, base, x, width, low, high, low.box.ylo,
                       high.box.yhi))
          continue;

        // Stretches clear of keep-outs and other nets' wires that reach a row
        for (const auto& [from, to] : free_stretches(roles.upper, net_index, true, x, width, low.box.ylo, high.box.yhi)) {
          if (from <= low.box.ylo && to >= high.box.yhi) continue;
          if (from <= low.box.ylo && to >= low.box.yhi)
            tile_strap(solution, net, net_index, finder, rails, cut, base, x, width, low, high, low.box.ylo, to);
          if (to >= high.box.yhi && from <= high.box.ylo)
            tile_strap(solution, net, net_index, finder, rails, cut, base, x, width, low, high, from, high.box.yhi);
        }
      }
    }
  }

  // Strap on the upper layer from `from` to `to` within the tile between two rows of the top layer,
  // joined to the rows that it reaches and down to the rails under it. Returns false when the
  // strap breaks a rule, so that the caller may try shorter stretches.
  bool tile_strap(int solution, const Net& net, int net_index, const NodeFinder& finder, const std::vector<Stripe>& rails,
                  int cut, Coord base, Coord x, Coord width, const Stripe& low, const Stripe& high, Coord from, Coord to) {
    bool whole = from == low.box.ylo && to == high.box.yhi;
    Rect span{x - width / 2, from, x + width / 2, to};
    Candidate candidate;
    candidate.kind = "top_strap";
    candidate.family = whole ? "top strap" : "top strap piece";
    candidate.net = net.name;
    candidate.solution = solution;
    candidate.addition.kind = candidate.kind;
    candidate.addition.net = net.name;
    candidate.layer = roles.upper;
    candidate.box = span;
    candidate.site = "tile " + std::to_string(base) + " " + std::to_string(low.centre);
    if (!whole) candidate.site += from == low.box.ylo ? " low" : " high";
    AddedWire wire;
    wire.layer = roles.upper;
    wire.width = width;
    wire.from = {x, from};
    wire.to = {x, to};
    candidate.addition.wires.push_back(wire);

    // Join the top layer at the crossings that it reaches
    bool joined = true;
    for (const Stripe* row : {&low, &high}) {
      if (row->box.ylo < from || row->box.yhi > to) continue;
      Rect crossing{x - width / 2, row->box.ylo, x + width / 2, row->box.yhi};
      ViaDef via = fit_via_array(tech, cut, crossing, crossing);
      int node = finder.nearest(roles.top, Point{x, row->centre}, minimum_node_pitch(tech, roles.top));
      if (via.cut_count < 1 || node < 0) {
        joined = false;
        break;
      }
      candidate.addition.vias.push_back({via_index(via), Point{x, row->centre}});
      candidate.ties.push_back({-1, node, 1.0 / via_ohms(tech, via)});
    }
    std::string reason = "no candidate";
    int layer = -1;
    if (!joined) {
      reject(candidate.kind, roles.upper, span, reason);
      return true;
    }
    if (!legal(candidate.addition, false, reason, layer)) {
      reject(candidate.kind, roles.upper, span, reason);
      return false;
    }
    if (!affordable(net, net_index, candidate.addition.vias, candidate.addition.wires)) {
      reject(candidate.kind, roles.upper, span, "critical neighbour");
      return true;
    }

    // Stacks down to each rail under the strap: a top cut array over the rail, and the lower
    // cuts at a clear column beside it, joined on the layer below the strap
    int top_cut = tech.cut_between(roles.below_upper, roles.upper);
    int jog_layer = roles.below_upper;
    int stacks = 0;
    for (const Stripe& rail : rails) {
      if (rail.centre <= low.box.yhi || rail.centre >= high.box.ylo || rail.box.xlo > x || rail.box.xhi < x)
        continue;
      if (rail.centre - rail.width * 2 < from || rail.centre + rail.width * 2 > to) continue;
      std::string stack_reason = "blocked stack layer";
      int node = finder.nearest(roles.rail, Point{x, rail.centre}, minimum_node_pitch(tech, roles.rail));
      Rect site{x - width / 2, rail.box.ylo, x + width / 2, rail.box.yhi};
      if (node < 0 || top_cut < 0) {
        reject("via_stack", roles.rail, site, "no candidate");
        continue;
      }
      Rect landing{x - width / 2, rail.centre - rail.width * 2, x + width / 2, rail.centre + rail.width * 2};
      ViaDef top_via = fit_via_array(tech, top_cut, landing, span);
      if (top_via.cut_count < 1) {
        reject("via_stack", roles.rail, site, "blocked stack layer");
        continue;
      }
      Addition top_trial;
      top_trial.kind = "via_stack";
      top_trial.net = net.name;
      top_trial.wires.push_back(wire);
      top_trial.vias.push_back({via_index(top_via), Point{x, rail.centre}});
      int broken = -1;
      if (!legal(top_trial, true, stack_reason, broken)) {
        reject("via_stack", top_cut, site, stack_reason);
        continue;
      }
      bool stacked = false;
      for (int side : {1, -1}) {
        std::vector<AddedVia> vias;
        std::vector<AddedWire> wires;
        double ohms = 0.0;
        Rect column;
        if (!jog_stack(net, net_index, rail, x - width / 2, x + width / 2, x, jog_layer,
                       std::max(tech.layers[jog_layer].width, rail.width), side, vias, wires, ohms, stack_reason,
                       column))
          continue;
        candidate.addition.vias.insert(candidate.addition.vias.end(), vias.begin(), vias.end());
        candidate.addition.vias.push_back(top_trial.vias.front());
        candidate.addition.wires.insert(candidate.addition.wires.end(), wires.begin(), wires.end());
        candidate.ties.push_back({-1, node, 1.0 / (ohms + via_ohms(tech, top_via))});
        stacked = true;
        ++stacks;
        break;
      }
      if (!stacked) reject("via_stack", roles.rail, site, stack_reason);
    }
    if (stacks == 0) {
      reject(candidate.kind, roles.upper, span, "blocked stack layer");
      return true;
    }
    couple(candidate, net_index);
    candidates.push_back(std::move(candidate));
    return true;
  }

  // Second stack beside a stock stack, from the rail to the layer under the upper straps, joined
  // to the stock stack's pad there by a short jog, so that the two share the stock top cut. A grid
  // with a vertical mesh between the rails and the upper straps (a block owner's Metal4 stripes,
  // say) has stock stacks from the rails to that mesh as well, and gets side stacks beside them,
  // joined on the horizontal layer under the mesh.
  void side_stacks(int solution, const Net& net, int net_index, const NodeFinder& finder) {
    if (roles.upper_position < 2) return;
    stacks_beside(solution, net, net_index, finder, roles.upper, roles.below_upper, false, "stack", "side stack",
                  "far side stack");
    for (int position = 2; position < roles.upper_position; ++position) {
      int column_layer = roles.routing[position];
      int jog_layer = roles.routing[position - 1];
      if (tech.layers[column_layer].direction != Direction::Vertical ||
          tech.layers[jog_layer].direction != Direction::Horizontal)
        continue;
      std::set<Coord> centres;
      for (const Stripe& stripe : stripes(net, column_layer, true)) centres.insert(stripe.centre);
      if (centres.size() < 2) continue;
      stacks_beside(solution, net, net_index, finder, column_layer, jog_layer, true, "mesh stack", "mesh side stack",
                    "far mesh side stack");
    }
  }

  // Side stacks beside each crossing of a rail with a vertical stripe of `column_layer`, joined on
  // `jog_layer` to the stripe's own metal over the rail
  void stacks_beside(int solution, const Net& net, int net_index, const NodeFinder& finder, int column_layer,
                     int jog_layer, bool stock_pad, const std::string& prefix, const std::string& near_family,
                     const std::string& far_family) {
    std::vector<Stripe> columns = stripes(net, column_layer, true);
    std::vector<Stripe> rails = stripes(net, roles.rail, false);
    if (columns.empty()) return;
    const Layer& jog = tech.layers[jog_layer];

    // Columns along one rail keep apart by the widest rule of the stack layers
    const int side_positions = 3;
    Coord column_gap = 0;
    for (std::size_t i = 1; i < roles.routing.size() && roles.routing[i] <= jog_layer; ++i)
      column_gap = std::max(column_gap, tech.layers[roles.routing[i]].required_spacing(1 << 30, 1 << 30));
    column_gap += std::max<Coord>(1, tech.manufacturing_grid);

    for (const Stripe& column : columns) {
      for (const Stripe& rail : rails) {
        if (column.box.ylo > rail.centre || column.box.yhi < rail.centre || rail.box.xlo > column.centre ||
            rail.box.xhi < column.centre)
          continue;
        Rect site_box{column.box.xlo, rail.box.ylo, column.box.xhi, rail.box.yhi};
        if (!near.near(site_box)) continue;
        int top_node = finder.nearest(jog_layer, Point{column.centre, rail.centre}, minimum_node_pitch(tech, jog_layer));
        if (top_node < 0) continue;

        // Take only a column whose own metal on the jog layer covers the rail, as a stock stack's pad
        // does. A node of a stripe a few um off the rail is found as well, but the jog never reaches it.
        // Under a mesh the metal must be the start's and hold the node, since a rail bypass of an
        // earlier round also lies on the joining layer over the rail and joins no stock pad.
        bool covered = false;
        Point end{column.centre, rail.centre};
        const Point& node_at = analysis.nets[solution].grid.nodes[top_node].at;
        for (int id : session.occupancy().query(jog_layer, Rect{end.x, end.y, end.x, end.y})) {
          const ShapeInfo& shape = session.occupancy().shape(id);
          if (shape.net != net_index || !shape.box.contains(end)) continue;
          if (stock_pad && ((shape.kind != ShapeKind::SpecialWire && shape.kind != ShapeKind::SpecialVia) ||
                            !shape.box.contains(node_at)))
            continue;
          covered = true;
        }
        if (!covered) continue;

        // Candidates on each side, the nearest column first and then further along the rail, so
        // that later rounds can add more
        bool placed = false;
        std::string reason = "blocked stack layer";
        for (int side : {1, -1}) {
          Coord beyond = 0;
          for (int position = 0; position < side_positions; ++position) {
            std::vector<AddedVia> vias;
            std::vector<AddedWire> wires;
            double ohms = 0.0;
            Rect placed_column;
            if (!jog_stack(net, net_index, rail, column.box.xlo, column.box.xhi, column.centre, jog_layer,
                           std::max(jog.width, rail.width), side, vias, wires, ohms, reason, placed_column, beyond))
              break;
            beyond = (side > 0 ? placed_column.xhi - column.box.xhi : column.box.xlo - placed_column.xlo) + column_gap;

            // Take the nearest rail node, which may lie a few node pitches away on a bare rail
            int node = finder.nearest(roles.rail, placed_column.center(), 3 * minimum_node_pitch(tech, roles.rail));
            if (node < 0) continue;

            Candidate candidate;
            candidate.kind = "via_stack";
            candidate.family = position == 0 ? near_family : far_family;
            candidate.net = net.name;
            candidate.solution = solution;
            candidate.addition.kind = candidate.kind;
            candidate.addition.net = net.name;
            candidate.addition.wires = wires;
            candidate.addition.vias = vias;
            candidate.layer = roles.rail;
            candidate.box = placed_column;
            candidate.site = prefix + " " + std::to_string(column.centre) + " " + std::to_string(rail.centre) + " " +
                             std::to_string(side);
            if (position > 0) candidate.site += " " + std::to_string(position);
            candidate.ties.push_back({node, top_node, 1.0 / ohms});
            couple(candidate, net_index);
            candidates.push_back(std::move(candidate));
            placed = true;
          }
        }
        if (!placed) reject("via_stack", roles.rail, site_box, reason);
      }
    }
  }

  // Horizontal strap on a signal layer over a rail, between two columns of the upper layer,
  // with stacks down to the rail along it. Where the whole span breaks a rule, the stretches
  // clear of keep-outs and other nets' wires that reach a column are offered instead.
  void signal_straps(int solution, const Net& net, int net_index, const NodeFinder& finder, int layer) {
    if (tech.layers[layer].direction == Direction::Vertical) {
      vertical_straps(solution, net, net_index, finder, layer);
      return;
    }
    if (tech.layers[layer].direction != Direction::Horizontal) return;
    std::vector<Stripe> columns = stripes(net, roles.upper, true);
    std::vector<Stripe> rails = stripes(net, roles.rail, false);
    Coord width = std::max(tech.layers[layer].width, tech.layers[layer].min_width) * 2;
    if (columns.size() < 2 || width <= 0) return;

    for (const Stripe& rail : rails) {
      for (std::size_t c = 0; c + 1 < columns.size(); ++c) {
        Coord x1 = columns[c].centre;
        Coord x2 = columns[c + 1].centre;
        if (rail.box.xlo > x1 || rail.box.xhi < x2) continue;
        Rect span{x1, rail.centre - width / 2, x2, rail.centre + width / 2};
        if (!near.near(span)) continue;
        if (span_strap(solution, net, net_index, finder, layer, rail, width, x1, x2, x1, x2)) continue;

        for (const auto& [from, to] : free_stretches(layer, net_index, false, rail.centre, width, x1, x2)) {
          if (from <= x1 && to >= x2) continue;
          if (from <= x1) span_strap(solution, net, net_index, finder, layer, rail, width, x1, x2, x1, to);
          if (to >= x2) span_strap(solution, net, net_index, finder, layer, rail, width, x1, x2, from, x2);
        }
      }
    }
  }

  // Centre of the layer's track nearest to x, or x on the manufacturing grid without tracks
  Coord track_near(int layer, Coord x) {
    Coord best = snap(tech, x);
    Coord best_distance = -1;
    for (const Track& track : session.design.tracks) {
      if (!track.x || track.step <= 0 || track.count < 1 ||
          std::find(track.layers.begin(), track.layers.end(), layer) == track.layers.end())
        continue;
      Coord index = std::clamp<Coord>((x - track.start + track.step / 2) / track.step, 0, track.count - 1);
      Coord at = track.start + index * track.step;
      if (best_distance < 0 || std::llabs(at - x) < best_distance) {
        best_distance = std::llabs(at - x);
        best = at;
      }
    }
    return best;
  }

  // Vertical strap in free tracks of a signal layer across the rails of a tile between two rows
  // of the top layer, or beyond the outer rows. It is joined down to every rail that it crosses
  // by a stack, and up at every crossing with a horizontal shape of its net above: a row of the
  // top layer through pads on the layers between, or a strap on the layer above. Each stretch
  // clear of keep-outs and other nets' wires that reaches both is a candidate of its own.
  void vertical_straps(int solution, const Net& net, int net_index, const NodeFinder& finder, int layer) {
    if (layer == roles.upper || layer == roles.top || layer == roles.rail) return;
    const Layer& info = tech.layers[layer];
    std::vector<Stripe> rows = stripes(net, roles.top, false);
    std::vector<Stripe> rails = stripes(net, roles.rail, false);
    if (rows.empty() || rails.empty()) return;
    std::sort(rails.begin(), rails.end(), [](const Stripe& a, const Stripe& b) { return a.centre < b.centre; });

    // Places: the net's own fraction of every gap between upper columns, as for top straps
    std::vector<int> supplies = session.design.supply_nets();
    std::vector<Coord> all_columns;
    int share = 0;
    for (std::size_t i = 0; i < supplies.size(); ++i) {
      if (supplies[i] == net_index) share = static_cast<int>(i);
      for (const Stripe& stripe : stripes(session.design.nets[supplies[i]], roles.upper, true))
        all_columns.push_back(stripe.centre);
    }
    std::sort(all_columns.begin(), all_columns.end());
    std::vector<Coord> places;
    for (std::size_t c = 0; c + 1 < all_columns.size(); ++c) {
      Coord gap = all_columns[c + 1] - all_columns[c];
      places.push_back(all_columns[c] + gap * (share + 1) / static_cast<Coord>(supplies.size() + 1));
    }

    // Widths that hold three, then two, cuts across on every stack layer above the rail
    const Coord grid = std::max<Coord>(1, tech.manufacturing_grid);
    std::vector<Coord> widths;
    for (int cuts : {3, 2}) {
      Coord width = std::max(info.width, info.min_width);
      for (int lower = roles.rail; lower != layer && lower >= 0;) {
        int upper = tech.routing_above(lower);
        int cut = upper < 0 ? -1 : tech.cut_between(lower, upper);
        if (cut < 0) return;
        ViaDef via = make_via_array(tech, cut, 1, cuts);
        for (int metal : {lower, upper}) {
          if (metal != roles.rail) width = std::max(width, via.layer_box(metal).width());
        }
        lower = upper;
      }
      widths.push_back((width + 2 * grid - 1) / (2 * grid) * (2 * grid));
    }

    // Tiles: between neighbouring rows over both, and from each outer row to the last rail
    std::vector<std::pair<Coord, Coord>> tiles;
    if (rails.front().box.ylo < rows.front().box.ylo) tiles.push_back({rails.front().box.ylo, rows.front().box.yhi});
    for (std::size_t r = 0; r + 1 < rows.size(); ++r) tiles.push_back({rows[r].box.ylo, rows[r + 1].box.yhi});
    if (rails.back().box.yhi > rows.back().box.yhi) tiles.push_back({rows.back().box.ylo, rails.back().box.yhi});

    // Stretches at x that reach a rail and a shape of the net above
    Occupancy& occupancy = session.occupancy();
    auto survey = [&](Coord x, Coord width, Coord low, Coord high) {
      std::vector<Piece> pieces;
      for (const auto& [from, to] : free_stretches(layer, net_index, true, x, width, low, high)) {
        Piece piece{from, to, {}, {}};
        Rect column{x - width / 2, from, x + width / 2, to};
        for (const Stripe& rail : rails) {
          if (rail.box.xlo <= column.xlo && rail.box.xhi >= column.xhi && rail.box.ylo >= from && rail.box.yhi <= to)
            piece.rails.push_back(&rail);
        }
        if (piece.rails.empty()) continue;
        for (int above = tech.routing_above(layer); above >= 0; above = tech.routing_above(above)) {
          for (int id : occupancy.query(above, column)) {
            const ShapeInfo& shape = occupancy.shape(id);
            if (shape.net != net_index || shape.box.width() <= shape.box.height()) continue;
            if (shape.box.xlo > column.xlo || shape.box.xhi < column.xhi || shape.box.ylo < from || shape.box.yhi > to)
              continue;
            Rect crossing{column.xlo, shape.box.ylo, column.xhi, shape.box.yhi};
            bool seen = false;
            for (const Anchor& anchor : piece.anchors) seen = seen || (anchor.layer == above && anchor.box.overlaps(crossing));
            if (!seen) piece.anchors.push_back({above, crossing});
          }
          if (above == roles.top) break;
        }
        if (!piece.anchors.empty()) pieces.push_back(std::move(piece));
      }
      return pieces;
    };

    const Coord pitch = std::max<Coord>(info.pitch, grid);
    for (Coord place : places) {
      for (const auto& [low, high] : tiles) {
        Rect tile{place - 12 * pitch, low, place + 12 * pitch, high};
        if (!near.near(tile)) continue;

        // Take the width and track with the most rails in reach of a shape above, the wide
        // strap and the nearest track first
        std::vector<Piece> best;
        std::size_t best_rails = 0;
        Coord best_x = 0;
        Coord best_width = 0;
        for (Coord width : widths) {
          for (Coord offset = 0; offset <= 12; ++offset) {
            for (int side : {1, -1}) {
              if (offset == 0 && side < 0) continue;
              Coord x = track_near(layer, place + side * offset * pitch);
              std::vector<Piece> pieces = survey(x, width, low, high);
              std::size_t count = 0;
              for (const Piece& piece : pieces) count += piece.rails.size();
              if (count > best_rails) {
                best_rails = count;
                best = std::move(pieces);
                best_x = x;
                best_width = width;
              }
            }
          }
        }
        if (best.empty()) {
          reject("signal_strap", layer, Rect{place - pitch, low, place + pitch, high}, "occupied track");
          continue;
        }
        for (const Piece& piece : best)
          column_strap(solution, net, net_index, finder, layer, best_x, best_width, piece);
      }
    }
  }

  // Vertical strap over one stretch, joined up and down
  void column_strap(int solution, const Net& net, int net_index, const NodeFinder& finder, int layer, Coord x,
                    Coord width, const Piece& piece) {
    const std::vector<const Stripe*>& rails = piece.rails;
    const std::vector<Anchor>& anchors = piece.anchors;
    const Layer& info = tech.layers[layer];

    // Run from the lowest to the highest rail or shape that it joins
    Coord low = rails.front()->box.ylo;
    Coord high = rails.front()->box.yhi;
    for (const Stripe* rail : rails) {
      low = std::min(low, rail->box.ylo);
      high = std::max(high, rail->box.yhi);
    }
    for (const Anchor& anchor : anchors) {
      low = std::min(low, anchor.box.ylo);
      high = std::max(high, anchor.box.yhi);
    }
    Rect span{x - width / 2, low, x + width / 2, high};

    Candidate candidate;
    candidate.kind = "signal_strap";
    candidate.family = "vertical strap";
    candidate.net = net.name;
    candidate.solution = solution;
    candidate.addition.kind = candidate.kind;
    candidate.addition.net = net.name;
    candidate.layer = layer;
    candidate.box = span;
    candidate.site = "column " + std::to_string(x) + " " + std::to_string(piece.from);
    AddedWire wire;
    wire.layer = layer;
    wire.width = width;
    wire.from = {x, low};
    wire.to = {x, high};
    candidate.addition.wires.push_back(wire);
    std::string reason = "occupied track";
    int broken = -1;
    if (!legal(candidate.addition, false, reason, broken)) {
      reject(candidate.kind, layer, span, reason);
      return;
    }
    if (!affordable(net, net_index, {}, candidate.addition.wires)) {
      reject(candidate.kind, layer, span, "critical neighbour");
      return;
    }

    // The strap is one node at its middle, reached along half its run at most
    const Coord middle = (low + high) / 2;
    auto along = [&](Coord y) {
      return info.resistance * static_cast<double>(std::llabs(y - middle)) / static_cast<double>(width);
    };

    // Join up at each shape above, with the largest arrays that fit the shape's width, else with
    // arrays only as wide as the strap
    int joined = 0;
    for (const Anchor& anchor : anchors) {
      Point at{x, snap(tech, anchor.box.center().y)};
      int node = finder.nearest(anchor.layer, at, minimum_node_pitch(tech, anchor.layer));
      if (node < 0) continue;
      Rect bottom{x - width / 2, anchor.box.ylo, x + width / 2, anchor.box.yhi};
      bool done = false;
      for (Coord side : {std::max(anchor.box.height(), width), std::min(anchor.box.height(), width)}) {
        Rect top{at.x - side / 2, anchor.box.ylo, at.x + side / 2, anchor.box.yhi};
        std::vector<AddedVia> vias;
        double ohms = 0.0;
        if (!rise(bottom, top, side, layer, anchor.layer, vias, ohms)) continue;
        Addition trial;
        trial.net = net.name;
        trial.wires.push_back(wire);
        trial.vias = vias;
        std::string rise_reason;
        if (!legal(trial, true, rise_reason, broken)) {
          reason = rise_reason;
          continue;
        }
        candidate.addition.vias.insert(candidate.addition.vias.end(), vias.begin(), vias.end());
        candidate.ties.push_back({-1, node, 1.0 / (ohms + along(at.y))});
        done = true;
        break;
      }
      joined += done;
    }
    if (joined == 0) {
      reject(candidate.kind, layer, span, "blocked stack layer");
      return;
    }

    // Stacks down to every rail under it
    int stacks = 0;
    for (const Stripe* rail : rails) {
      int node = finder.nearest(roles.rail, Point{x, rail->centre}, minimum_node_pitch(tech, roles.rail));
      std::vector<AddedVia> vias;
      std::vector<AddedWire> pads;
      double ohms = 0.0;
      std::string stack_reason = "blocked stack layer";
      if (node < 0 ||
          !find_stack(net, x - width / 2, x + width / 2, *rail, layer, wire, vias, pads, ohms, stack_reason, true)) {
        reject("via_stack", roles.rail, Rect{x - width / 2, rail->box.ylo, x + width / 2, rail->box.yhi}, stack_reason);
        continue;
      }
      candidate.addition.vias.insert(candidate.addition.vias.end(), vias.begin(), vias.end());
      candidate.addition.wires.insert(candidate.addition.wires.end(), pads.begin(), pads.end());
      candidate.ties.push_back({-1, node, 1.0 / (ohms + along(rail->centre))});
      ++stacks;
    }
    if (stacks == 0) {
      reject(candidate.kind, layer, span, "blocked stack layer");
      return;
    }

    // Check the strap with all its cuts, since pads of one join may crowd another
    if (!legal(candidate.addition, false, reason, broken)) {
      reject(candidate.kind, layer, span, reason);
      return;
    }
    couple(candidate, net_index);
    candidates.push_back(std::move(candidate));
  }

  // Strap over a rail from `from` to `to` within the span between the columns at x1 and x2. Returns
  // false when the wire alone breaks a rule, so that the caller may try shorter stretches.
  bool span_strap(int solution, const Net& net, int net_index, const NodeFinder& finder, int layer, const Stripe& rail,
                  Coord width, Coord x1, Coord x2, Coord from, Coord to) {
    bool whole = from == x1 && to == x2;
    Rect span{from, rail.centre - width / 2, to, rail.centre + width / 2};
    Candidate candidate;
    candidate.kind = "signal_strap";
    candidate.family = whole ? "signal strap" : "signal strap piece";
    candidate.net = net.name;
    candidate.solution = solution;
    candidate.addition.kind = candidate.kind;
    candidate.addition.net = net.name;
    candidate.layer = layer;
    candidate.box = span;
    candidate.site = "span " + std::to_string(x1) + " " + std::to_string(rail.centre);
    if (!whole) candidate.site += from == x1 ? " left" : " right";
    AddedWire wire;
    wire.layer = layer;
    wire.width = width;
    wire.from = {from, rail.centre};
    wire.to = {to, rail.centre};
    candidate.addition.wires.push_back(wire);
    std::string reason = "occupied track";
    int broken = -1;
    if (!legal(candidate.addition, false, reason, broken)) {
      reject(candidate.kind, layer, span, reason);
      return false;
    }
    if (!affordable(net, net_index, {}, candidate.addition.wires)) {
      reject(candidate.kind, layer, span, "critical neighbour");
      return true;
    }

    // Ends land on the stock stacks' pads at the columns they reach
    double half_ohms = tech.layers[layer].resistance * static_cast<double>(to - from) / 2.0 / width;
    for (Coord x : {x1, x2}) {
      if (x < from || x > to) continue;
      int node = finder.nearest(layer, Point{x, rail.centre}, minimum_node_pitch(tech, layer));
      if (node >= 0) candidate.ties.push_back({-1, node, 1.0 / half_ohms});
    }
    if (candidate.ties.empty()) {
      reject(candidate.kind, layer, span, "no candidate");
      return true;
    }

    // Stacks at free columns along the strap, at most four, spread apart, and clear of the
    // columns, where side stacks go
    const Coord pitch = std::max<Coord>(tech.layers[roles.routing[1]].pitch, 1);
    const Coord margin = 4 * minimum_node_pitch(tech, roles.rail);
    Coord first = from == x1 ? x1 + margin : from + pitch;
    Coord last_place = to == x2 ? x2 - margin : to - pitch;
    Coord last = first - 2 * margin;
    int placed = 0;
    for (Coord x = snap(tech, first); x <= last_place && placed < 4; x += pitch) {
      if (x - last < (x2 - x1) / 6 || !column_free(x, rail, layer, net_index)) continue;
      std::vector<AddedVia> vias;
      std::vector<AddedWire> pads;
      double ohms = 0.0;
      std::string stack_reason = "blocked stack layer";
      int node = finder.nearest(roles.rail, Point{x, rail.centre}, minimum_node_pitch(tech, roles.rail));
      if (node < 0 || !find_stack(net, x - pitch, x + pitch, rail, layer, wire, vias, pads, ohms, stack_reason)) {
        reject("via_stack", roles.rail, Rect{x - pitch, rail.box.ylo, x + pitch, rail.box.yhi}, stack_reason);
        continue;
      }
      candidate.addition.vias.insert(candidate.addition.vias.end(), vias.begin(), vias.end());
      candidate.addition.wires.insert(candidate.addition.wires.end(), pads.begin(), pads.end());
      candidate.ties.push_back({-1, node, 1.0 / ohms});
      last = x;
      ++placed;
    }
    if (placed == 0) {
      reject("via_stack", roles.rail, span, "blocked stack layer");

      // A piece without a stack only hangs off its column
      if (!whole) return true;
    }
    couple(candidate, net_index);
    candidates.push_back(std::move(candidate));
    return true;
  }

  // Short piece on a horizontal layer above the rail, joined to the rail by a stack at each end,
  // across every rail link far more resistive than a node pitch of rail. The judge's mesh slices a
  // rail where the outlines of cell supply pins nearly meet, which can leave a link a few
  // nanometres wide and tens of ohms in series with the rail.
  void rail_bypasses(int solution, const Net& net, int net_index, const NetGrid& grid) {
    std::vector<int> layers;
    for (int i = 1; i < roles.upper_position; ++i) {
      if (tech.layers[roles.routing[i]].direction == Direction::Horizontal) layers.push_back(roles.routing[i]);
    }
    if (layers.empty()) return;
    std::vector<Stripe> rails = stripes(net, roles.rail, false);
    const Layer& rail_layer = tech.layers[roles.rail];
    const Coord pitch = std::max<Coord>(tech.layers[roles.routing[1]].pitch, 2);

    for (std::size_t e = 0; e < grid.elements.size(); ++e) {
      const GridElement& element = grid.elements[e];
      if (element.kind != ElementKind::Wire || element.layer != roles.rail || !near.near(element.box)) continue;
      const Resistor& resistor = grid.network.resistors[e];
      auto rail = std::find_if(rails.begin(), rails.end(), [&](const Stripe& stripe) {
        return stripe.box.contains(element.box.center());
      });
      if (rail == rails.end()) continue;
      double pitch_ohms = rail_layer.resistance * static_cast<double>(minimum_node_pitch(tech, roles.rail)) /
                          static_cast<double>(std::max<Coord>(rail->width, 1));
      if (resistor.ohms < 4.0 * pitch_ohms) continue;

      // Ends a little way out on both sides, nearest first, on the lowest layer that takes them
      std::string reason = "occupied track";
      bool placed = false;
      for (int pitches = 3; pitches <= 24 && !placed; pitches += 3) {
        for (int layer : layers) {
          if (placed) break;
          Coord left = snap(tech, element.box.xlo - pitches * pitch);
          Coord right = snap(tech, element.box.xhi + pitches * pitch);
          if (left < rail->box.xlo || right > rail->box.xhi) break;
          AddedWire piece;
          piece.layer = layer;
          piece.width = std::max(tech.layers[layer].width, rail->width);
          piece.from = {left, rail->centre};
          piece.to = {right, rail->centre};
          Addition trial;
          trial.net = net.name;
          trial.wires.push_back(piece);
          int broken = -1;
          if (!affordable(net, net_index, {}, {piece})) {
            reason = "critical neighbour";
            continue;
          }
          if (!legal(trial, false, reason, broken)) continue;

          Candidate candidate;
          candidate.kind = "signal_strap";
          candidate.family = "rail bypass";
          candidate.net = net.name;
          candidate.solution = solution;
          candidate.addition.kind = candidate.kind;
          candidate.addition.net = net.name;
          candidate.addition.wires.push_back(piece);
          candidate.layer = layer;
          candidate.box = piece.box();
          candidate.site = "bypass " + element.name;
          double ohms = tech.layers[layer].resistance * static_cast<double>(right - left) /
                        static_cast<double>(piece.width);
          bool joined = true;
          for (Coord x : {left, right}) {
            std::vector<AddedVia> vias;
            std::vector<AddedWire> pads;
            double stack_ohms = 0.0;
            bool found = false;
            for (int width : {5, 2}) {
              Coord half = width * pitch / 2;
              Coord centre = x < element.box.xlo ? x + half : x - half;
              if (find_stack(net, centre - half, centre + half, *rail, layer, piece, vias, pads, stack_ohms, reason, true)) {
                found = true;
                break;
              }
            }
            if (!found) {
              joined = false;
              break;
            }
            candidate.addition.vias.insert(candidate.addition.vias.end(), vias.begin(), vias.end());
            candidate.addition.wires.insert(candidate.addition.wires.end(), pads.begin(), pads.end());
            ohms += stack_ohms;
          }
          if (!joined) continue;
          candidate.ties.push_back({resistor.a, resistor.b, 1.0 / ohms});
          couple(candidate, net_index);
          candidates.push_back(std::move(candidate));
          placed = true;
        }
      }
      if (!placed) reject("signal_strap", layers.front(), element.box, reason);
    }
  }

  // Strap on the layer above a macro's supply pins, across them, joined by one cut array each
  void macro_straps(int solution, const Net& net, int net_index, const NodeFinder& finder) {
    const Design& design = session.design;
    const Library& library = session.library;
    for (int index = 0; index < static_cast<int>(design.components.size()); ++index) {
      const Component& component = design.components[index];
      if (component.macro < 0 || !library.macros[component.macro].is_block()) continue;
      if (!near.near(component.box)) continue;

      // The macro's supply pin shapes on this net, grouped by layer
      std::map<int, std::vector<Rect>> pins;
      for (const InstancePin& pin : component.pins) {
        if (pin.net != net_index) continue;
        for (const LayerRect& shape : pin.shapes) {
          if (shape.layer >= 0 && tech.layers[shape.layer].is_routing() &&
              tech.layers[shape.layer].direction == Direction::Vertical)
            pins[shape.layer].push_back(shape.rect);
        }
      }
      for (const auto& [pin_layer, shapes] : pins) {
        int layer = tech.routing_above(pin_layer);
        int cut = tech.cut_between(pin_layer, layer);
        if (layer < 0 || layer == roles.upper || layer == roles.top || cut < 0) continue;
        Coord width = std::max<Coord>(tech.layers[layer].width, tech.layers[layer].min_width) * 4;
        Coord left = component.box.xhi;
        Coord right = component.box.xlo;
        for (const Rect& shape : shapes) {
          left = std::min(left, shape.xlo);
          right = std::max(right, shape.xhi);
        }
        if (right <= left) continue;

        // A few straps between the stock ones over the macro
        for (int slot = 1; slot <= 3; ++slot) {
          Coord y = snap(tech, component.box.ylo + component.box.height() * slot / 4);
          Rect span{left, y - width / 2, right, y + width / 2};
          Candidate candidate;
          candidate.kind = "macro_strap";
          candidate.family = "macro strap";
          candidate.net = net.name;
          candidate.solution = solution;
          candidate.addition.kind = candidate.kind;
          candidate.addition.net = net.name;
          candidate.layer = layer;
          candidate.box = span;
          candidate.site = "macro " + component.name + " " + std::to_string(slot);
          AddedWire wire;
          wire.layer = layer;
          wire.width = width;
          wire.from = {left, y};
          wire.to = {right, y};
          candidate.addition.wires.push_back(wire);
          for (const Rect& shape : shapes) {
            if (shape.ylo > span.ylo || shape.yhi < span.yhi) continue;
            Rect crossing{shape.xlo, span.ylo, shape.xhi, span.yhi};
            ViaDef via = fit_via_array(tech, cut, crossing, crossing);
            int node = finder.nearest(pin_layer, crossing.center(), minimum_node_pitch(tech, pin_layer));
            if (via.cut_count < 1 || node < 0) continue;
            candidate.addition.vias.push_back({via_index(via), crossing.center()});
            candidate.ties.push_back({-1, node, 1.0 / via_ohms(tech, via)});
          }
          std::string reason = "no candidate";
          int broken = -1;
          if (candidate.ties.size() < 2 || !legal(candidate.addition, false, reason, broken)) {
            reject(candidate.kind, layer, span, reason);
            continue;
          }
          couple(candidate, net_index);
          candidates.push_back(std::move(candidate));
        }
      }
    }
  }
};

}  // namespace

std::string rejection_reason(const RuleResult& result, bool stack_layer) {
  const std::string& rule = result.rule;
  // A keep-out is named by its kind and what it keeps clear, the checker's detail up to " at "
  if (rule == rule::keepout) {
    std::string::size_type at = result.detail.rfind(" at ");
    return at == std::string::npos || at == 0 ? std::string("keep-out") : "keep-out: " + result.detail.substr(0, at);
  }
  if (rule == rule::density) return "density";
  if (stack_layer) return "blocked stack layer";
  if (rule == rule::short_circuit) return "occupied track";
  return "spacing";
}

NetCapacitance neighbour_capacitance(Session& session, const CouplingTable& table, int net, int layer, const Rect& box) {
  PhaseScope phase(session.phase_clock, Phase::Reach);
  if (!session.reach_table.empty()) return reach_capacitance(session, table, net, layer, box);
  NetCapacitance result;
  const Tech& tech = session.tech;
  const Design& design = session.design;
  Occupancy& occupancy = session.occupancy();
  const double dbu = tech.dbu_per_micron;
  const std::string& name = tech.layers[layer].name;

  auto signal = [&](const ShapeInfo& shape) {
    if (shape.net == no_net || shape.net == net) return false;
    if (shape.kind == ShapeKind::Added || shape.kind == ShapeKind::SpecialWire || shape.kind == ShapeKind::SpecialVia)
      return false;
    return !design.nets[shape.net].is_supply();
  };

  // Same-layer neighbours within three pitches. The table reaches further on the lower layers,
  // but a wire beyond three pitches is not a neighbour and gets nothing.
  Coord reach = 3 * tech.layers[layer].pitch;
  for (int id : occupancy.query(layer, box.bloated(reach))) {
    const ShapeInfo& shape = occupancy.shape(id);
    if (!signal(shape) || shape.box.overlaps(box)) continue;
    Coord run = parallel_run(box, shape.box);
    if (run <= 0 || distance(box, shape.box) > reach) continue;
    double spacing = distance(box, shape.box) / dbu;
    double ff = table.lateral_ff_per_um(name, spacing) * run / dbu;
    if (ff > 0.0) result[design.nets[shape.net].name] += ff;
  }

  // Wires crossing under or over it
  for (const Layer& other : tech.layers) {
    if (!other.is_routing() || other.index == layer) continue;
    double per_um2 = table.overlap_ff_per_um2(name, other.name);
    if (per_um2 <= 0.0) continue;
    for (int id : occupancy.query(other.index, box)) {
      const ShapeInfo& shape = occupancy.shape(id);
      if (!signal(shape) || !shape.box.overlaps(box)) continue;
      Rect common = shape.box.intersection(box);
      double area = static_cast<double>(common.width()) * static_cast<double>(common.height()) / (dbu * dbu);
      result[design.nets[shape.net].name] += per_um2 * area;
    }
  }
  return result;
}

void relief_candidates(Session& session, const GridAnalysis& analysis, const std::vector<const ElementCurrent*>& over,
                       std::vector<Candidate>& candidates, std::vector<CandidateRejection>& rejected,
                       std::map<std::string, std::string>& refused) {
  const Tech& tech = session.tech;
  Occupancy& occupancy = session.occupancy();
  const Coord grid = std::max<Coord>(1, tech.manufacturing_grid);

  // True when the box lands on metal of the net already there
  auto lands = [&](int layer, const Rect& box, int net) {
    for (int id : occupancy.query(layer, box)) {
      const ShapeInfo& shape = occupancy.shape(id);
      if (shape.net == net && shape.box.overlaps(box)) return true;
    }
    return false;
  };

  for (const ElementCurrent* current : over) {
    const NetSolution& solution = analysis.nets[current->net];
    const GridElement& element = solution.grid.elements[current->element];
    const Resistor& resistor = solution.grid.network.resistors[current->element];
    const Net& net = session.design.nets[solution.grid.net];
    std::vector<std::string> reasons;
    bool offered = false;

    auto try_addition = [&](Candidate candidate, double siemens) {
      std::string reason;
      RuleResult result = check_addition(session, candidate.addition, session.changes);
      if (!result.legal()) {
        reason = rejection_reason(result, false);
        reasons.push_back(reason);
        rejected.push_back({candidate.kind, candidate.layer, candidate.box, reason});
        return;
      }
      candidate.ties.push_back({resistor.a, resistor.b, siemens});
      for (const LayerRect& shape : session.changes.wire_shapes(candidate.addition)) {
        if (shape.layer < 0 || !tech.layers[shape.layer].is_routing()) continue;
        for (const auto& [name, ff] :
             neighbour_capacitance(session, session.plan->coupling, solution.grid.net, shape.layer, shape.rect))
          candidate.neighbours[name] += ff;
      }
      candidates.push_back(std::move(candidate));
      offered = true;
    };

    Candidate base;
    base.kind = "relief";
    base.family = "relief";
    base.net = net.name;
    base.solution = current->net;
    base.addition.kind = "relief";
    base.addition.net = net.name;
    base.layer = element.layer;
    base.site = "relief " + element.name;

    if (element.kind == ElementKind::Via) {
      // More cuts beside the array, landing on the same metal above and below
      int bottom = tech.routing_below(element.layer);
      int top = tech.routing_above(element.layer);
      Point centre = element.box.center();
      for (auto [rows, cols] : {std::pair<int, int>{2, 2}, {1, 2}, {2, 1}, {1, 1}}) {
        ViaDef via = make_via_array(tech, element.layer, rows, cols);
        if (via.cut_count < 1) continue;
        Rect span = via.layer_box(element.layer);
        Coord gap = tech.layers[element.layer].cut_spacing + grid;
        Coord dx = ((element.box.width() + span.width()) / 2 + gap + grid - 1) / grid * grid;
        Coord dy = ((element.box.height() + span.height()) / 2 + gap + grid - 1) / grid * grid;
        for (Point offset : {Point{dx, 0}, Point{-dx, 0}, Point{0, dy}, Point{0, -dy}}) {
          Point at{(centre.x + offset.x) / grid * grid, (centre.y + offset.y) / grid * grid};
          Rect low = via.layer_box(bottom).moved(at.x, at.y);
          Rect high = via.layer_box(top).moved(at.x, at.y);
          if (!lands(bottom, low, solution.grid.net) || !lands(top, high, solution.grid.net)) {
            reasons.push_back("no candidate");
            continue;
          }
          Candidate candidate = base;
          candidate.addition.vias.push_back({session.changes.add_via(via), at});
          candidate.box = low.united(high);
          try_addition(candidate, via.cut_count / tech.layers[element.layer].resistance);
        }
        if (offered) break;
      }
    } else if (element.kind == ElementKind::Wire) {
      // A piece of the same width abutting the wire on either side
      const Layer& layer = tech.layers[element.layer];
      bool along_x = element.box.width() >= element.box.height();
      Coord width = std::max<Coord>(element.limit_width, layer.width);
      Coord length = along_x ? element.box.width() : element.box.height();
      for (int side : {1, -1}) {
        AddedWire wire;
        wire.layer = element.layer;
        wire.width = width;
        Point centre = element.box.center();
        if (along_x) {
          Coord y = centre.y + side * (element.box.height() / 2 + width / 2);
          wire.from = {element.box.xlo, y};
          wire.to = {element.box.xhi, y};
        } else {
          Coord x = centre.x + side * (element.box.width() / 2 + width / 2);
          wire.from = {x, element.box.ylo};
          wire.to = {x, element.box.yhi};
        }
        Candidate candidate = base;
        candidate.addition.wires.push_back(wire);
        candidate.box = wire.box();
        double ohms = layer.resistance * static_cast<double>(std::max<Coord>(length, 1)) / static_cast<double>(width);
        try_addition(candidate, 1.0 / ohms);
        if (offered) break;
      }
    }

    if (!offered) {
      std::set<std::string> distinct(reasons.begin(), reasons.end());
      std::string text;
      for (const std::string& reason : distinct) text += (text.empty() ? "" : ", ") + reason;
      refused[element.name] = "relief tried: " + (text.empty() ? std::string("no candidate") : text);
      if (reasons.empty()) rejected.push_back({"relief", element.layer, element.box, "no candidate"});
    }
  }
}

bool grid_roles(const Session& session, GridRoles& roles, std::string& error) {
  const Tech& tech = session.tech;
  const Design& design = session.design;
  roles = GridRoles();
  for (const Layer& layer : tech.layers) {
    if (layer.is_routing()) roles.routing.push_back(layer.index);
  }
  std::vector<int> supplies = design.supply_nets();
  if (roles.routing.size() < 3 || supplies.empty()) {
    error = "the block has no supply net or fewer than three routing layers, so it has no grid to add to";
    return false;
  }
  roles.rail = roles.routing.front();

  // A mesh layer gives every supply net at least two stripes across one direction
  auto mesh = [&](int layer, bool vertical) {
    for (int index : supplies) {
      std::set<Coord> centres;
      for (const Stripe& stripe : stripes(design.nets[index], layer, vertical)) centres.insert(stripe.centre);
      if (centres.size() < 2) return false;
    }
    return true;
  };
  auto name = [&](int layer) { return tech.layers[layer].name; };

  // Straps go on the highest mesh layer above the rails, horizontal, over a vertical mesh right under it
  int position = static_cast<int>(roles.routing.size()) - 1;
  while (position > 0 && !mesh(roles.routing[position], false) && !mesh(roles.routing[position], true)) --position;
  if (position >= 2 && mesh(roles.routing[position], false) && mesh(roles.routing[position - 1], true)) {
    roles.top = roles.routing[position];
    roles.mesh = true;
  } else if (position >= 2 && mesh(roles.routing[position], true) && mesh(roles.routing[position - 1], false)) {
    error = "the grid's highest mesh runs vertically on " + name(roles.routing[position]) + " over horizontal stripes on " +
            name(roles.routing[position - 1]) + ", and straps are only added to horizontal ones over vertical ones";
    return false;
  } else {
    // Without a mesh no strap has two layers to join, so the highest two stand in as they are
    position = static_cast<int>(roles.routing.size()) - 1;
    roles.top = roles.routing[position];
  }
  roles.upper_position = position - 1;
  roles.upper = roles.routing[roles.upper_position];
  roles.below_upper = roles.routing[roles.upper_position - 1];
  for (int below = roles.upper_position - 1; below > 0 && roles.signal.size() < 2; --below)
    roles.signal.push_back(roles.routing[below]);
  return true;
}

void generate_candidates(Session& session, const GridAnalysis& analysis, const GridRoles& roles,
                         const std::vector<int>& signal_layers, const std::vector<Rect>& near_boxes,
                         std::vector<Candidate>& candidates, std::vector<CandidateRejection>& rejected) {
  const Tech& tech = session.tech;
  if (roles.top < 0) return;

  // Two tiles of the stock grid reach about as far as a strap helps
  NearMap near(near_boxes, static_cast<Coord>(150 * tech.dbu_per_micron));
  Builder builder{session, tech, analysis, roles, near, candidates, rejected};
  for (int solution = 0; solution < static_cast<int>(analysis.nets.size()); ++solution) {
    const NetGrid& grid = analysis.nets[solution].grid;
    const Net& net = session.design.nets[grid.net];
    NodeFinder finder(grid);
    builder.crossing_upgrades(solution, net, grid.net, finder);
    builder.top_cut_rows(solution, net, grid.net, finder);
    builder.top_straps(solution, net, grid.net, finder);
    builder.side_stacks(solution, net, grid.net, finder);
    for (int layer : signal_layers) builder.signal_straps(solution, net, grid.net, finder, layer);
    builder.rail_bypasses(solution, net, grid.net, grid);
    builder.macro_straps(solution, net, grid.net, finder);
  }
}

}  // namespace pdnaug
