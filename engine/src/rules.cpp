// Rule checks of added shapes
#include "rules.h"

#include <algorithm>
#include <cmath>
#include <functional>
#include <limits>
#include <set>
#include <unordered_set>

#include "occupancy.h"
#include "session.h"

namespace pdnaug {

namespace {

// Remove the cutter from every piece
void subtract(std::vector<Rect>& pieces, const Rect& cutter) {
  std::vector<Rect> result;
  for (const Rect& piece : pieces) {
    if (!piece.overlaps(cutter)) {
      result.push_back(piece);
      continue;
    }
    Rect middle = piece;
    if (cutter.ylo > piece.ylo) {
      result.push_back(Rect{piece.xlo, piece.ylo, piece.xhi, cutter.ylo});
      middle.ylo = cutter.ylo;
    }
    if (cutter.yhi < piece.yhi) {
      result.push_back(Rect{piece.xlo, cutter.yhi, piece.xhi, piece.yhi});
      middle.yhi = cutter.yhi;
    }
    if (cutter.xlo > piece.xlo) result.push_back(Rect{piece.xlo, middle.ylo, cutter.xlo, middle.yhi});
    if (cutter.xhi < piece.xhi) result.push_back(Rect{cutter.xhi, middle.ylo, piece.xhi, middle.yhi});
  }
  pieces.swap(result);
}

bool covered_by(const Rect& target, const std::vector<Rect>& cover) {
  if (target.empty()) return false;
  std::vector<Rect> clipped;
  for (const Rect& rect : cover) {
    Rect part = rect.intersection(target);
    if (!part.empty()) clipped.push_back(part);
  }
  return union_area(clipped) == target.area();
}

// Region between two boxes that do not touch
Rect gap_region(const Rect& a, const Rect& b) {
  Coord xlo = std::min(a.xhi, b.xhi), xhi = std::max(a.xlo, b.xlo);
  Coord ylo = std::min(a.yhi, b.yhi), yhi = std::max(a.ylo, b.ylo);
  if (gap_x(a, b) == 0) {
    xlo = std::max(a.xlo, b.xlo);
    xhi = std::min(a.xhi, b.xhi);
  }
  if (gap_y(a, b) == 0) {
    ylo = std::max(a.ylo, b.ylo);
    yhi = std::min(a.yhi, b.yhi);
  }
  return Rect{xlo, ylo, xhi, yhi};
}

// True when no open path through the gap joins the two boxes, because metal of
// their own net fills or crosses it
bool shielded(const Rect& a, const Rect& b, const std::vector<Rect>& metal) {
  Rect gap = gap_region(a, b);

  // Boxes that only see each other across a corner count when both corners are real
  // corners of the merged metal, and not points along its edge or in a concave bend
  if (gap_x(a, b) > 0 && gap_y(a, b) > 0) {
    auto covered = [&](const Rect& cell) {
      return std::any_of(metal.begin(), metal.end(), [&](const Rect& rect) { return rect.overlaps(cell); });
    };
    auto convex = [&](const Rect& box, Coord sx, Coord sy) {
      Point corner{sx > 0 ? box.xhi : box.xlo, sy > 0 ? box.yhi : box.ylo};
      Rect beside{corner.x, corner.y - sy, corner.x + sx, corner.y};
      Rect over{corner.x - sx, corner.y, corner.x, corner.y + sy};
      Rect across{corner.x, corner.y, corner.x + sx, corner.y + sy};
      return !covered(beside) && !covered(over) && !covered(across);
    };
    Coord sx = b.xlo >= a.xhi ? 1 : -1;
    Coord sy = b.ylo >= a.yhi ? 1 : -1;
    if (!convex(a, sx, sy) || !convex(b, -sx, -sy)) return true;
  }

  std::vector<Rect> open{gap};
  for (const Rect& rect : metal) {
    if (&rect == &a || rect == a || rect == b) continue;
    subtract(open, rect);
  }
  if (open.empty()) return true;

  // Which open pieces touch each box, along an edge or at the facing corner
  auto touches_side = [&](const Rect& piece, const Rect& side) {
    Rect meet = piece.intersection(side);
    bool corner = gap_x(a, b) > 0 && gap_y(a, b) > 0;
    return corner ? piece.touches(side) && meet.xlo <= meet.xhi && meet.ylo <= meet.yhi
                  : meet.xlo <= meet.xhi && meet.ylo <= meet.yhi && (meet.xhi > meet.xlo || meet.yhi > meet.ylo);
  };

  // Join pieces that share an edge, then look for one group touching both boxes
  std::size_t count = open.size();
  std::vector<std::size_t> group(count);
  for (std::size_t i = 0; i < count; ++i) group[i] = i;
  std::function<std::size_t(std::size_t)> root = [&](std::size_t i) { return group[i] == i ? i : group[i] = root(group[i]); };
  for (std::size_t i = 0; i < count; ++i) {
    for (std::size_t j = i + 1; j < count; ++j) {
      Rect meet = open[i].intersection(open[j]);
      bool edge = meet.xlo <= meet.xhi && meet.ylo <= meet.yhi && (meet.xhi > meet.xlo || meet.yhi > meet.ylo);
      if (edge) group[root(i)] = root(j);
    }
  }
  for (std::size_t i = 0; i < count; ++i) {
    if (!touches_side(open[i], a)) continue;
    for (std::size_t j = 0; j < count; ++j) {
      if (root(i) == root(j) && touches_side(open[j], b)) return false;
    }
  }
  return true;
}

struct Piece {
  LayerRect shape;
  // Index into Candidate::vias, -1 for a wire
  int via = -1;
};

struct ViaPlacement {
  const ViaDef* def = nullptr;
  Point at;
};

struct Candidate {
  int net = no_net;
  std::vector<Piece> pieces;
  std::vector<ViaPlacement> vias;
  // What-if plan: signal wires of the start are not there for shorts and spacing
  bool lift_signal_shorts = false;

  void add_via(const ViaDef& def, Point at) {
    int index = static_cast<int>(vias.size());
    vias.push_back({&def, at});
    for (const auto& shape : via_shapes(def, at)) pieces.push_back({shape, index});
  }
};

class Checker {
 public:
  Checker(Session& session, const Candidate& candidate)
      : session_(session), tech_(session.tech), occupancy_(session.occupancy()), keepouts_(session.keepout_index()),
        candidate_(candidate) {}

  RuleResult run();

 private:
  RuleResult fail(const char* name, int layer, const std::string& detail) const {
    RuleResult result;
    result.rule = name;
    result.layer = layer;
    result.detail = detail;
    return result;
  }
  std::string um(Coord value) const {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f", to_microns(value, tech_.dbu_per_micron));
    return text;
  }
  std::string where(const Rect& box) const {
    return "(" + um(box.xlo) + " " + um(box.ylo) + " " + um(box.xhi) + " " + um(box.yhi) + ")";
  }

  // Same-net metal on a layer near a box: the design's, the change set's and the candidate's own
  std::vector<Rect> own_metal(int layer, const Rect& region) const { return metal_of(candidate_.net, layer, region); }
  std::vector<Rect> metal_of(int net, int layer, const Rect& region, bool with_candidate = true) const;

  // Width of the merged polygon of the net where box faces other, as the spacing table counts it
  Coord merged_width(int net, int layer, const Rect& box, const Rect& other, bool with_candidate = true) const;

  std::string describe(const ShapeInfo& shape) const;

  bool lifted_signal_wire(const ShapeInfo& shape) const {
    if (!candidate_.lift_signal_shorts || shape.net < 0) return false;
    if (shape.kind != ShapeKind::Wire && shape.kind != ShapeKind::Via && shape.kind != ShapeKind::Patch) return false;
    return !session_.design.nets[shape.net].is_supply();
  }

  // Spacing of own-net shapes that the candidate makes wider
  RuleResult widened(const Piece& piece, const std::vector<ShapeInfo>& neighbours) const;

  // Own-net cuts on a cut layer under the metal that lie within a group's reach of the cut, the cut included
  int cut_group(int cut_layer, const Rect& metal, const Rect& cut) const;

  RuleResult common(const Piece& piece) const;
  RuleResult metal(const Piece& piece) const;
  RuleResult cut(const Piece& piece) const;
  RuleResult area(int layer) const;
  RuleResult density(int layer) const;

  Session& session_;
  const Tech& tech_;
  Occupancy& occupancy_;
  const KeepoutIndex& keepouts_;
  const Candidate& candidate_;
  // Kept-clear nets in whose reach a wire was admitted at zero charge
  mutable std::set<std::string> admitted_;
};

std::vector<Rect> Checker::metal_of(int net, int layer, const Rect& region, bool with_candidate) const {
  std::vector<Rect> result;
  if (net == no_net) return result;
  for (int id : occupancy_.query(layer, region)) {
    const ShapeInfo& shape = occupancy_.shape(id);
    if (shape.net == net) result.push_back(shape.box);
  }
  if (net == candidate_.net && with_candidate) {
    for (const Piece& piece : candidate_.pieces) {
      if (piece.shape.layer == layer && piece.shape.rect.touches(region)) result.push_back(piece.shape.rect);
    }
  }
  return result;
}

int Checker::cut_group(int cut_layer, const Rect& metal, const Rect& cut) const {
  const Layer& layer = tech_.layers[cut_layer];
  Coord reach = 2 * layer.cut_size + std::max(layer.cut_spacing, Coord{1});
  int group = 0;
  for (const Rect& other : metal_of(candidate_.net, cut_layer, metal)) {
    if (other.overlaps(metal) && distance(cut, other) <= static_cast<double>(reach)) ++group;
  }
  return group;
}

Coord Checker::merged_width(int net, int layer_index, const Rect& box, const Rect& other, bool with_candidate) const {
  const Layer& layer = tech_.layers[layer_index];
  Coord width = box.min_side();
  if (net == no_net) return width;

  std::vector<Coord> thresholds;
  for (std::size_t i = 1; i < layer.spacing_table.widths.size(); ++i) thresholds.push_back(layer.spacing_table.widths[i]);
  if (layer.wide_width > 0) thresholds.push_back(layer.wide_width);
  std::sort(thresholds.begin(), thresholds.end());

  // Only a shape that faces the other one side by side has a facing edge
  bool facing_y = gap_y(box, other) > 0 && box.xlo < other.xhi && other.xlo < box.xhi;
  bool facing_x = gap_x(box, other) > 0 && box.ylo < other.yhi && other.ylo < box.yhi;
  if (!facing_x && !facing_y) return width;

  // A square just over each threshold must fit in the net's metal against the facing edge
  for (Coord threshold : thresholds) {
    if (threshold < width) continue;
    Coord side = threshold + 1;
    Coord low = facing_y ? std::max(box.xlo, other.xlo) : std::max(box.ylo, other.ylo);
    Coord high = facing_y ? std::min(box.xhi, other.xhi) : std::min(box.yhi, other.yhi);
    Rect reach = facing_y ? Rect{low - side, box.ylo - side, high + side, box.yhi + side}
                          : Rect{box.xlo - side, low - side, box.xhi + side, high + side};
    std::vector<Rect> metal = metal_of(net, layer_index, reach, with_candidate);

    std::vector<Coord> starts{low, high - side};
    for (const Rect& rect : metal) starts.push_back(facing_y ? rect.xlo : rect.ylo);
    std::sort(starts.begin(), starts.end());
    starts.erase(std::unique(starts.begin(), starts.end()), starts.end());
    bool fits = false;
    for (Coord start : starts) {
      if (start >= high || start + side <= low) continue;
      Rect square;
      if (facing_y) {
        bool other_below = other.yhi <= box.ylo;
        square = other_below ? Rect{start, box.ylo, start + side, box.ylo + side}
                             : Rect{start, box.yhi - side, start + side, box.yhi};
      } else {
        bool other_left = other.xhi <= box.xlo;
        square = other_left ? Rect{box.xlo, start, box.xlo + side, start + side}
                            : Rect{box.xhi - side, start, box.xhi, start + side};
      }
      // Clip first, as a square that the clipped areas cannot fill needs no exact test
      std::vector<Rect> local;
      std::int64_t sum = 0;
      for (const Rect& rect : metal) {
        Rect clipped = rect.intersection(square);
        if (clipped.empty()) continue;
        local.push_back(clipped);
        sum += clipped.area();
      }
      if (sum >= square.area() && covered_by(square, local)) {
        fits = true;
        break;
      }
    }
    if (!fits) break;
    width = side;
  }
  return width;
}

std::string Checker::describe(const ShapeInfo& shape) const {
  std::string text = shape_kind_name(shape.kind);
  if ((shape.kind == ShapeKind::InstancePin || shape.kind == ShapeKind::Obstruction) && shape.owner >= 0) {
    text += " of " + session_.design.components[shape.owner].name;
  }
  if (shape.net >= 0) text += " on net " + session_.design.nets[shape.net].name;
  return text + " at " + where(shape.box);
}

RuleResult Checker::widened(const Piece& piece, const std::vector<ShapeInfo>& neighbours) const {
  const Rect& box = piece.shape.rect;
  int layer_index = piece.shape.layer;
  const Layer& layer = tech_.layers[layer_index];
  Coord widest = std::max(layer.wide_width, layer.spacing_table.widths.empty() ? 0 : layer.spacing_table.widths.back());
  Coord reach = std::max({layer.spacing, layer.spacing_table.largest(), layer.wide_spacing});
  const Coord any_width = std::numeric_limits<Coord>::max() / 4;

  for (const ShapeInfo& joined : neighbours) {
    if (joined.net != candidate_.net || candidate_.net == no_net || !joined.box.touches(box)) continue;

    // Only the part of the joined shape within reach of the widening can change
    Rect part = joined.box.intersection(box.bloated(widest + 1));
    if (part.empty()) continue;
    for (int id : occupancy_.query(layer_index, part.bloated(reach))) {
      const ShapeInfo& other = occupancy_.shape(id);
      if (other.net == candidate_.net && other.net != no_net) continue;
      if (other.box.touches(part)) continue;

      // The wide part runs no further than the piece along the facing edge
      Rect wide = part;
      if (gap_y(part, other.box) > 0) {
        wide.xlo = std::max(part.xlo, box.xlo);
        wide.xhi = std::min(part.xhi, box.xhi);
      } else {
        wide.ylo = std::max(part.ylo, box.ylo);
        wide.yhi = std::min(part.yhi, box.yhi);
      }
      if (wide.xhi <= wide.xlo || wide.yhi <= wide.ylo) continue;
      Coord run = std::max<Coord>(0, parallel_run(wide, other.box));
      double gap = distance(wide, other.box);
      if (gap >= static_cast<double>(layer.required_spacing(any_width, run))) continue;

      Coord before = merged_width(candidate_.net, layer_index, wide, other.box, false);
      Coord after = merged_width(candidate_.net, layer_index, wide, other.box, true);
      if (after <= before) continue;
      Coord other_width = std::max(other.box.min_side(), merged_width(other.net, layer_index, other.box, wide));
      Coord required = layer.required_spacing(std::max(after, other_width), run);
      if (gap < static_cast<double>(required)) {
        return fail(rule::spacing, layer_index,
                    "widened own-net metal at " + where(wide) + " is " + um(static_cast<Coord>(gap)) + " um from " +
                        describe(other) + ", needs " + um(required));
      }
    }
  }
  return fail(rule::legal, layer_index, "");
}

RuleResult Checker::common(const Piece& piece) const {
  const Rect& box = piece.shape.rect;
  int layer = piece.shape.layer;
  const Design& design = session_.design;

  if (!design.die.contains(box)) return fail(rule::outside_die, layer, where(box));

  Coord grid = tech_.manufacturing_grid;
  if (grid > 0 && (box.xlo % grid || box.ylo % grid || box.xhi % grid || box.yhi % grid)) {
    return fail(rule::off_grid, layer, where(box));
  }

  // The extractor reads no via metal, so a via is held to every keep-out but the reach
  std::vector<const KeepoutShape*> reach;
  for (const KeepoutShape* keepout : keepouts_.query(layer, box)) {
    if (keepout->reason != KeepoutReason::PathReach)
      return fail(rule::keepout, layer,
                  std::string(keepout_reason_name(keepout->reason)) + " of " + keepout->source + " at " + where(keepout->box));
    if (piece.via < 0) reach.push_back(keepout);
  }

  // Admit a wire in the reach of a kept-clear net only where it leaves that net exactly as extracted
  std::set<std::string> judged;
  for (const KeepoutShape* keepout : reach) {
    if (!judged.insert(keepout->source).second) continue;
    if (reach_admits(session_, candidate_.net, layer, box, keepout->source)) {
      admitted_.insert(keepout->source);
      continue;
    }
    std::string how = session_.reach_table.empty() ? "" : " (charged)";
    return fail(rule::keepout, layer,
                std::string(keepout_reason_name(keepout->reason)) + " of " + keepout->source + how + " at " +
                    where(keepout->box));
  }
  return fail(rule::legal, layer, "");
}

RuleResult Checker::metal(const Piece& piece) const {
  const Rect& box = piece.shape.rect;
  int layer_index = piece.shape.layer;
  const Layer& layer = tech_.layers[layer_index];
  const Coord width = box.min_side();

  if (piece.via < 0 && width < layer.min_width) return fail(rule::min_width, layer_index, where(box));
  if (layer.max_width > 0 && width > layer.max_width) return fail(rule::max_width, layer_index, where(box));

  Coord reach = std::max({layer.spacing, layer.spacing_table.largest(), layer.notch_spacing, layer.wide_spacing});
  Rect search = box.bloated(reach);

  std::vector<ShapeInfo> neighbours;
  for (int id : occupancy_.query(layer_index, search)) neighbours.push_back(occupancy_.shape(id));
  for (const Piece& other : candidate_.pieces) {
    if (&other == &piece || other.shape.layer != layer_index || !other.shape.rect.touches(search)) continue;
    neighbours.push_back({other.shape.rect, layer_index, candidate_.net, ShapeKind::Added, -1});
  }

  const Coord any_width = std::numeric_limits<Coord>::max() / 4;
  for (const ShapeInfo& other : neighbours) {
    if (lifted_signal_wire(other)) continue;
    bool same_net = other.net == candidate_.net && candidate_.net != no_net;
    if (other.box.touches(box)) {
      if (same_net) continue;
      return fail(rule::short_circuit, layer_index, describe(other));
    }

    Coord run = std::max<Coord>(0, parallel_run(box, other.box));
    double distance_between = distance(box, other.box);
    Coord notch = same_net ? layer.notch_spacing : 0;
    if (distance_between >= static_cast<double>(std::max(layer.required_spacing(any_width, run), notch))) continue;

    // Widths of the merged polygons decide the row of the spacing table
    Coord own_width = std::max(width, merged_width(candidate_.net, layer_index, box, other.box));
    Coord other_width = std::max(other.box.min_side(), merged_width(other.net, layer_index, other.box, box));
    Coord required = std::max(layer.required_spacing(std::max(own_width, other_width), run), notch);
    if (distance_between >= static_cast<double>(required)) continue;

    if (same_net) {
      // Own-net metal across the gap shields the two shapes from each other
      if (shielded(box, other.box, own_metal(layer_index, gap_region(box, other.box).bloated(1)))) continue;
      bool joined = false;
      for (const Rect& bridge : own_metal(layer_index, box.united(other.box))) {
        if (bridge.touches(box) && bridge.touches(other.box)) joined = true;
      }
      return fail(joined ? rule::notch : rule::spacing, layer_index,
                  um(static_cast<Coord>(distance_between)) + " um to own-net " + describe(other) + ", needs " +
                      um(required));
    }
    return fail(rule::spacing, layer_index,
                um(static_cast<Coord>(distance_between)) + " um to " + describe(other) + ", needs " + um(required));
  }

  RuleResult widening = widened(piece, neighbours);
  if (!widening.legal()) return widening;

  // Wide metal must land on at least the minimum number of cuts, counted by cut_group as the
  // cut check counts them, so that the answer does not depend on which shape came first
  for (const MinimumCutRule& minimum : layer.minimum_cuts) {
    if (width < minimum.width) continue;
    for (int cut_layer : {tech_.cut_between(tech_.routing_below(layer_index), layer_index),
                          tech_.cut_between(layer_index, tech_.routing_above(layer_index))}) {
      if (cut_layer < 0) continue;
      for (const Rect& cut_box : metal_of(candidate_.net, cut_layer, box)) {
        if (!cut_box.overlaps(box) || cut_group(cut_layer, box, cut_box) >= minimum.cuts) continue;
        return fail(rule::minimum_cut, layer_index,
                    "cut at " + where(cut_box) + " is alone on metal " + um(width) + " um wide");
      }
    }
  }
  return fail(rule::legal, layer_index, "");
}

RuleResult Checker::cut(const Piece& piece) const {
  const Rect& box = piece.shape.rect;
  int layer_index = piece.shape.layer;
  const Layer& layer = tech_.layers[layer_index];
  const ViaPlacement& via = candidate_.vias[piece.via];

  // Cuts near this one, from the design, the change set and this candidate
  Coord reach = layer.cut_spacing;
  for (const auto& adjacent : layer.adjacent_cuts) reach = std::max({reach, adjacent.spacing, adjacent.within});
  std::vector<ShapeInfo> near;
  for (int id : occupancy_.query(layer_index, box.bloated(2 * reach + layer.cut_size))) near.push_back(occupancy_.shape(id));
  for (const Piece& other : candidate_.pieces) {
    if (&other == &piece || other.shape.layer != layer_index) continue;
    near.push_back({other.shape.rect, layer_index, candidate_.net, ShapeKind::Added, -1});
  }

  for (const ShapeInfo& other : near) {
    if (lifted_signal_wire(other)) continue;
    if (other.box.touches(box)) {
      if (other.net != candidate_.net || other.net == no_net) {
        return fail(rule::short_circuit, layer_index, describe(other));
      }
      return fail(rule::cut_spacing, layer_index, "cut lands on an existing cut at " + where(other.box));
    }
    double gap = distance(box, other.box);
    if (gap < static_cast<double>(layer.cut_spacing)) {
      return fail(rule::cut_spacing, layer_index,
                  um(static_cast<Coord>(gap)) + " um to cut at " + where(other.box) + ", needs " + um(layer.cut_spacing));
    }
  }

  // Cuts with many close neighbours need the wider spacing, on either side of a pair
  for (const AdjacentCutRule& adjacent : layer.adjacent_cuts) {
    auto neighbours_of = [&](const Rect& centre) {
      int count = 0;
      for (const ShapeInfo& other : near) {
        if (other.box != centre && distance(centre, other.box) < static_cast<double>(adjacent.within)) ++count;
      }
      if (centre != box && distance(centre, box) < static_cast<double>(adjacent.within)) ++count;
      return count;
    };
    int own = neighbours_of(box);
    for (const ShapeInfo& other : near) {
      double gap = distance(box, other.box);
      if (gap >= static_cast<double>(adjacent.spacing)) continue;
      if (own >= adjacent.cuts || neighbours_of(other.box) >= adjacent.cuts) {
        return fail(rule::adjacent_cuts, layer_index,
                    um(static_cast<Coord>(gap)) + " um to cut at " + where(other.box) + " with " +
                        std::to_string(adjacent.cuts) + " or more cuts within " + um(adjacent.within));
      }
    }
  }

  // Enclosure by merged own-net metal below and above, in either orientation
  const ViaDef& def = *via.def;
  for (int metal_layer : {def.bottom_layer, def.top_layer}) {
    const Enclosure& enclosure = metal_layer == def.bottom_layer
                                     ? (layer.enclosure_below.given ? layer.enclosure_below : layer.enclosure)
                                     : (layer.enclosure_above.given ? layer.enclosure_above : layer.enclosure);
    if (!enclosure.given) continue;
    Rect across{box.xlo - enclosure.first, box.ylo - enclosure.second, box.xhi + enclosure.first, box.yhi + enclosure.second};
    Rect along{box.xlo - enclosure.second, box.ylo - enclosure.first, box.xhi + enclosure.second, box.yhi + enclosure.first};
    auto metal = own_metal(metal_layer, across.united(along));
    if (!covered_by(across, metal) && !covered_by(along, metal)) {
      return fail(rule::enclosure, metal_layer,
                  "cut at " + where(box) + " needs " + um(enclosure.first) + " and " + um(enclosure.second) + " um of " +
                      tech_.layers[metal_layer].name);
    }
  }

  // Enough cuts where the via lands on wide metal, grouped by distance as the metal check groups
  // them. Counting the via's own cuts instead let a wide wire pass over two single-cut vias that
  // check_changes then refused.
  for (int metal_layer : {def.bottom_layer, def.top_layer}) {
    for (const MinimumCutRule& minimum : tech_.layers[metal_layer].minimum_cuts) {
      for (const Rect& metal : own_metal(metal_layer, box)) {
        if (!metal.overlaps(box) || metal.min_side() < minimum.width) continue;
        int group = cut_group(layer_index, metal, box);
        if (group < minimum.cuts) {
          return fail(rule::minimum_cut, metal_layer,
                      std::to_string(group) + " cut on " + um(metal.min_side()) + " um wide " +
                          tech_.layers[metal_layer].name + " needs " + std::to_string(minimum.cuts));
        }
      }
    }
  }
  return fail(rule::legal, layer_index, "");
}

RuleResult Checker::area(int layer_index) const {
  const Layer& layer = tech_.layers[layer_index];
  if (layer.min_area <= 0) return fail(rule::legal, layer_index, "");

  // Grow each new piece by the own-net metal that touches it, a few steps out
  for (const Piece& piece : candidate_.pieces) {
    if (piece.shape.layer != layer_index) continue;
    if (piece.shape.rect.area() >= layer.min_area) continue;
    std::vector<Rect> merged{piece.shape.rect};
    Rect reach = piece.shape.rect;
    for (int step = 0; step < 3; ++step) {
      std::size_t before = merged.size();
      for (const Rect& rect : own_metal(layer_index, reach)) {
        bool known = std::find(merged.begin(), merged.end(), rect) != merged.end();
        bool touching = std::any_of(merged.begin(), merged.end(), [&](const Rect& m) { return m.touches(rect); });
        if (!known && touching) {
          merged.push_back(rect);
          reach = reach.united(rect);
        }
      }
      if (merged.size() == before || union_area(merged) >= layer.min_area) break;
    }
    if (union_area(merged) < layer.min_area) {
      return fail(rule::min_area, layer_index,
                  "merged area at " + where(piece.shape.rect) + " is below " +
                      std::to_string(to_microns(layer.min_area, tech_.dbu_per_micron) / tech_.dbu_per_micron) + " um2");
    }
  }
  return fail(rule::legal, layer_index, "");
}

RuleResult Checker::density(int layer_index) const {
  const Layer& layer = tech_.layers[layer_index];
  const Rect& die = session_.design.die;
  if (layer.max_density <= 0 || layer.density_window_x <= 0 || layer.density_window_y <= 0) {
    return fail(rule::legal, layer_index, "");
  }
  Coord step = layer.density_step > 0 ? layer.density_step : std::min(layer.density_window_x, layer.density_window_y);

  std::vector<Rect> added;
  Rect bounds;
  for (const Piece& piece : candidate_.pieces) {
    if (piece.shape.layer != layer_index) continue;
    bounds = added.empty() ? piece.shape.rect : bounds.united(piece.shape.rect);
    added.push_back(piece.shape.rect);
  }
  if (added.empty()) return fail(rule::legal, layer_index, "");

  auto first_window = [&](Coord low, Coord origin, Coord window) {
    Coord i = (low - window - origin) / step + 1;
    return std::max<Coord>(0, i);
  };
  for (Coord i = first_window(bounds.xlo, die.xlo, layer.density_window_x); die.xlo + i * step < bounds.xhi; ++i) {
    for (Coord j = first_window(bounds.ylo, die.ylo, layer.density_window_y); die.ylo + j * step < bounds.yhi; ++j) {
      Rect window{die.xlo + i * step, die.ylo + j * step, die.xlo + i * step + layer.density_window_x,
                  die.ylo + j * step + layer.density_window_y};
      window = window.intersection(die);
      if (window.empty()) continue;
      std::int64_t limit = static_cast<std::int64_t>(std::floor(window.area() * layer.max_density / 100.0));

      // Add to the window's cached area only what the candidate covers that was empty
      Rect reach;
      std::vector<Rect> pieces;
      for (const Rect& rect : added) {
        Rect clipped = rect.intersection(window);
        if (clipped.empty()) continue;
        reach = pieces.empty() ? clipped : reach.united(clipped);
        pieces.push_back(clipped);
      }
      if (pieces.empty()) continue;
      std::vector<Rect> existing;
      for (int id : occupancy_.query(layer_index, reach)) {
        const ShapeInfo& shape = occupancy_.shape(id);
        if (shape.kind == ShapeKind::Obstruction || shape.kind == ShapeKind::Blockage) continue;
        Rect clipped = shape.box.intersection(reach);
        if (!clipped.empty()) existing.push_back(clipped);
      }
      std::int64_t before = union_area(existing);
      existing.insert(existing.end(), pieces.begin(), pieces.end());
      std::int64_t covered = occupancy_.covered_area(layer_index, window) + union_area(existing) - before;
      if (covered > limit) {
        char text[64];
        std::snprintf(text, sizeof text, "%.1f%% over %.1f%%", 100.0 * covered / window.area(), layer.max_density);
        return fail(rule::density, layer_index, std::string(text) + " in window " + where(window));
      }
    }
  }
  return fail(rule::legal, layer_index, "");
}

RuleResult Checker::run() {
  for (const Piece& piece : candidate_.pieces) {
    int layer = piece.shape.layer;
    if (layer < 0 || layer >= static_cast<int>(tech_.layers.size())) return fail(rule::short_circuit, layer, "bad layer");
    RuleResult result = common(piece);
    if (!result.legal()) return result;
  }

  // Metal first, so that a pad too close to its neighbour is named before the cut inside it
  for (const Piece& piece : candidate_.pieces) {
    if (!tech_.layers[piece.shape.layer].is_routing()) continue;
    RuleResult result = metal(piece);
    if (!result.legal()) return result;
  }
  for (const Piece& piece : candidate_.pieces) {
    if (!tech_.layers[piece.shape.layer].is_cut() || piece.via < 0) continue;
    RuleResult result = cut(piece);
    if (!result.legal()) return result;
  }

  std::vector<int> layers;
  for (const Piece& piece : candidate_.pieces) {
    if (tech_.layers[piece.shape.layer].is_routing() &&
        std::find(layers.begin(), layers.end(), piece.shape.layer) == layers.end()) {
      layers.push_back(piece.shape.layer);
    }
  }
  for (int layer : layers) {
    RuleResult result = area(layer);
    if (!result.legal()) return result;
  }
  for (int layer : layers) {
    RuleResult result = density(layer);
    if (!result.legal()) return result;
  }
  RuleResult result;
  for (const std::string& net : admitted_) result.detail += (result.detail.empty() ? "zero charge in critical path reach of " : " ") + net;
  return result;
}

}  // namespace

bool reach_admits(Session& session, int net, int layer, const Rect& box, const std::string& kept) {
  // Without the reach table there is no model to judge by, and a supply net is never charged
  if (session.reach_table.empty()) return false;
  int kept_net = session.design.find_net(kept);
  if (kept_net < 0 || session.design.nets[kept_net].is_supply()) return false;
  Rect widened = box.bloated(session.reach_margin);
  ++session.zero_charge_counts.judged;
  if (session.exact_zero_charge) return !start_reach_changes(session, net, layer, widened).count(kept_net);
  return !start_reach_changes_net(session, net, layer, widened, kept_net);
}

RuleResult check_wire(Session& session, int net, int layer, const Rect& box) {
  Candidate candidate;
  candidate.net = net;
  candidate.pieces.push_back({{layer, box}, -1});
  return Checker(session, candidate).run();
}

RuleResult check_via(Session& session, int net, const ViaDef& via, Point at) {
  Candidate candidate;
  candidate.net = net;
  candidate.add_via(via, at);
  return Checker(session, candidate).run();
}

RuleResult check_addition(Session& session, const Addition& addition, const ChangeSet& changes, bool lift_signal_shorts) {
  Candidate candidate;
  candidate.lift_signal_shorts = lift_signal_shorts;
  candidate.net = session.design.find_net(addition.net);
  if (candidate.net < 0) {
    RuleResult result;
    result.rule = rule::short_circuit;
    result.detail = "net " + addition.net + " is not in the design";
    return result;
  }
  for (const auto& wire : addition.wires) candidate.pieces.push_back({{wire.layer, wire.box()}, -1});
  for (const auto& via : addition.vias) candidate.add_via(changes.vias[via.via], via.at);
  return Checker(session, candidate).run();
}

std::vector<RuleViolation> check_change_rules(Session& session, const ChangeSet& changes) {
  // Check each addition against the design and every other addition of this set
  Occupancy& occupancy = session.occupancy();
  std::vector<RuleViolation> violations;
  try {
    for (const auto& addition : session.changes.additions) occupancy.remove(addition.id);
    for (const auto& addition : changes.additions) occupancy.add(addition, changes, session.design);
    for (const auto& addition : changes.additions) {
      occupancy.remove(addition.id);
      RuleResult result = check_addition(session, addition, changes);
      occupancy.add(addition, changes, session.design);
      if (!result.legal()) violations.push_back({addition.id, result});
    }

    // Put the session's own additions back
    for (const auto& addition : changes.additions) occupancy.remove(addition.id);
    for (const auto& addition : session.changes.additions) occupancy.add(addition, session.changes, session.design);
  } catch (...) {
    // Rebuild from the session on next use rather than leave a half-swapped index
    session.invalidate_occupancy();
    throw;
  }
  return violations;
}

ViaDef make_via_array(const Tech& tech, int cut_layer, int rows, int cols) {
  ViaDef via;
  const Layer& cut = tech.layers.at(cut_layer);
  int bottom = tech.routing_below(cut_layer);
  int top = tech.routing_above(cut_layer);
  if (!cut.is_cut() || bottom < 0 || top < 0 || rows < 1 || cols < 1) return via;

  const ViaRule* rule = tech.find_via_rule(cut_layer);
  Coord size = cut.cut_size;
  Coord spacing = cut.cut_spacing;

  // Take the via rule's step when it gives one, as it already allows for ADJACENTCUTS
  Coord step = size + spacing;
  if (rule && rule->step_x > 0) step = std::max(step, std::max(rule->step_x, rule->step_y));
  for (const auto& adjacent : cut.adjacent_cuts) {
    int most_neighbours = (rows > 1 ? 2 : 0) + (cols > 1 ? 2 : 0);
    if (most_neighbours >= adjacent.cuts) step = std::max(step, size + adjacent.spacing);
  }

  via.name = "pdnaug_" + cut.name + "_" + std::to_string(rows) + "x" + std::to_string(cols);
  via.bottom_layer = bottom;
  via.cut_layer = cut_layer;
  via.top_layer = top;
  via.rows = rows;
  via.cols = cols;
  via.cut_count = rows * cols;
  via.rule = rule ? rule->name : std::string();
  via.resistance = cut.resistance / via.cut_count;

  // Cuts centred on the origin, snapped to the manufacturing grid
  Coord grid = std::max<Coord>(tech.manufacturing_grid, 1);
  Coord span_x = (cols - 1) * step + size;
  Coord span_y = (rows - 1) * step + size;
  Coord left = -((span_x / 2) / grid) * grid;
  Coord low = -((span_y / 2) / grid) * grid;
  for (int r = 0; r < rows; ++r) {
    for (int c = 0; c < cols; ++c) {
      Coord x = left + c * step;
      Coord y = low + r * step;
      via.shapes.push_back({cut_layer, Rect{x, y, x + size, y + size}});
    }
  }
  Rect array{left, low, left + span_x, low + span_y};

  // Metal pads: the longer overhang along each layer's preferred direction
  auto pad = [&](int metal, const Enclosure& layer_enclosure, const Enclosure* rule_enclosure) {
    Coord small = std::min(layer_enclosure.first, layer_enclosure.second);
    Coord large = std::max(layer_enclosure.first, layer_enclosure.second);
    if (rule_enclosure && rule_enclosure->given) {
      small = std::max(small, std::min(rule_enclosure->first, rule_enclosure->second));
      large = std::max(large, std::max(rule_enclosure->first, rule_enclosure->second));
    }
    bool horizontal = tech.layers[metal].direction == Direction::Horizontal;
    Coord along_x = horizontal ? large : small;
    Coord along_y = horizontal ? small : large;
    return Rect{array.xlo - along_x, array.ylo - along_y, array.xhi + along_x, array.yhi + along_y};
  };
  const Enclosure& below = cut.enclosure_below.given ? cut.enclosure_below : cut.enclosure;
  const Enclosure& above = cut.enclosure_above.given ? cut.enclosure_above : cut.enclosure;
  via.shapes.push_back({bottom, pad(bottom, below, rule ? &rule->bottom_enclosure : nullptr)});
  via.shapes.push_back({top, pad(top, above, rule ? &rule->top_enclosure : nullptr)});
  return via;
}

ViaDef fit_via_array(const Tech& tech, int cut_layer, const Rect& bottom, const Rect& top) {
  ViaDef best;
  for (int rows = 1; rows <= 64; ++rows) {
    bool any = false;
    for (int cols = 1; cols <= 64; ++cols) {
      ViaDef via = make_via_array(tech, cut_layer, rows, cols);
      if (via.shapes.empty()) return best;
      Point centre = bottom.intersection(top).center();
      Rect low_pad = via.layer_box(via.bottom_layer).moved(centre.x, centre.y);
      Rect high_pad = via.layer_box(via.top_layer).moved(centre.x, centre.y);
      if (!bottom.contains(low_pad) || !top.contains(high_pad)) break;
      any = true;
      if (via.cut_count > best.cut_count) best = via;
    }
    if (!any) break;
  }
  return best;
}

}  // namespace pdnaug
