// Capacitance charged from the extractor's reach
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <initializer_list>
#include <limits>

#include "candidates.h"
#include "occupancy.h"
#include "phase_clock.h"
#include "plan_state.h"
#include "session.h"

namespace pdnaug {

double ContextRules::value(int wire, int below, int above, double spacing_um) const {
  auto found = rows.find(std::make_tuple(wire, below, above));
  if (found == rows.end() || found->second.empty()) return std::numeric_limits<double>::quiet_NaN();
  const auto& list = found->second;
  if (spacing_um <= list.front().first) return list.front().second;
  if (spacing_um >= list.back().first) return list.back().second;
  for (std::size_t i = 1; i < list.size(); ++i) {
    if (spacing_um <= list[i].first) {
      double span = list[i].first - list[i - 1].first;
      double t = span > 0.0 ? (spacing_um - list[i - 1].first) / span : 1.0;
      return list[i - 1].second + t * (list[i].second - list[i - 1].second);
    }
  }
  return list.back().second;
}

double ContextRules::far_um(int wire) const {
  double far = 0.0;
  for (const auto& [key, list] : rows) {
    if (std::get<0>(key) == wire && !list.empty()) far = std::max(far, list.back().first);
  }
  return far;
}

bool ContextRules::covers(int wire) const {
  auto found = rows.lower_bound(std::make_tuple(wire, std::numeric_limits<int>::min(), std::numeric_limits<int>::min()));
  return found != rows.end() && std::get<0>(found->first) == wire;
}

namespace {

constexpr int none = -1;

// Along and across a wire that runs one way
struct Frame {
  bool horizontal = true;
  Coord along_lo(const Rect& r) const { return horizontal ? r.xlo : r.ylo; }
  Coord along_hi(const Rect& r) const { return horizontal ? r.xhi : r.yhi; }
  Coord across_lo(const Rect& r) const { return horizontal ? r.ylo : r.xlo; }
  Coord across_hi(const Rect& r) const { return horizontal ? r.yhi : r.xhi; }
  Rect box(Coord along_lo, Coord along_hi, Coord across_lo, Coord across_hi) const {
    return horizontal ? Rect{along_lo, across_lo, along_hi, across_hi} : Rect{across_lo, along_lo, across_hi, along_hi};
  }
};

struct Piece {
  Coord lo = 0;
  Coord hi = 0;
  // Gap to the partner and its shape id, or -1 with no partner
  Coord gap = 0;
  int partner = -1;
};

// Context of one stretch of a read line, before and after the added wire
struct ContextPiece {
  Coord length = 0;
  int below = none;
  int above = none;
  int below_after = none;
  int above_after = none;
};

class ReachCharge {
 public:
  ReachCharge(Session& session, const CouplingTable& table, int net, int layer, const Rect& box, bool start_only = false,
              bool values = true, int target = -1)
      : session_(session), tech_(session.tech), design_(session.design), occupancy_(session.occupancy()),
        table_(table), net_(net), layer_(layer), box_(box), start_only_(start_only), values_(values), target_(target) {}

  NetCapacitance run() {
    own_layer();
    for (const auto& [pair, reach] : session_.reach_table) {
      if (pair.first != layer_ || pair.second == layer_) continue;
      if (settled()) break;
      other_layer(pair.second, Frame{layer_horizontal(pair.second)});
      if (settled()) break;
      other_layer(pair.second, Frame{!layer_horizontal(pair.second)});
    }
    return result_;
  }

  const std::map<int, int>& changed() const { return changed_; }

 private:
  Session& session_;
  const Tech& tech_;
  const Design& design_;
  Occupancy& occupancy_;
  const CouplingTable& table_;
  int net_;
  int layer_;
  Rect box_;
  // With start_only_ every addition in place is left out, as if the wire were the only one
  bool start_only_;
  // Without values_ only the nets that change are found, and no charge is worked out
  bool values_;
  NetCapacitance result_;
  // With a target net only that net is judged: the search passes over shapes that can change no
  // other net's mark, and stops at the target's first mark. It serves the start alone without values.
  int target_;
  // Nets whose pairing or context the wire changes, by how (reach_nearest, reach_read_line)
  std::map<int, int> changed_;

  bool settled() const { return target_ >= 0 && changed_.count(target_); }

  // Shapes of the target net on a layer that touch a box. A net with many shapes on the layer,
  // such as a clock net, is looked up in the layer's index instead.
  std::vector<int> target_shapes(int layer, const Rect& box) const {
    std::vector<int> found;
    auto [first, last] = target_layer(layer);
    if (last - first > listed_limit) {
      for (int id : occupancy_.query(layer, box)) {
        const ShapeInfo& shape = occupancy_.shape(id);
        if (shape.net == target_ && shape.kind != ShapeKind::Added) found.push_back(id);
      }
      return found;
    }
    for (auto at = first; at != last; ++at) {
      if (occupancy_.shape(*at).box.touches(box)) found.push_back(*at);
    }
    return found;
  }

  static constexpr std::ptrdiff_t listed_limit = 64;

  std::pair<std::vector<int>::const_iterator, std::vector<int>::const_iterator> target_layer(int layer) const {
    const std::vector<int>& ids = session_.start_net_shapes[target_];
    auto first = std::lower_bound(ids.begin(), ids.end(), layer,
                                  [&](int id, int value) { return occupancy_.shape(id).layer < value; });
    auto last = std::upper_bound(first, ids.end(), layer,
                                 [&](int value, int id) { return value < occupancy_.shape(id).layer; });
    return {first, last};
  }

  // For a target net, false when the line of a wire cannot mark that net. Only the span that the
  // added wire's pixels cover can change context, so a wire of another net counts only where the
  // target is its upper partner over that span, and a wire of the target only where its context
  // there changes.
  bool target_read(int layer, const Frame& frame, int id, Coord line, Coord from, Coord to, bool listed,
                   const std::vector<int>& listed_shapes) {
    if (!marks_line(layer_, box_, frame, line)) return false;
    Coord added_from, added_to;
    marked_span(layer_, box_, frame, added_from, added_to);
    added_from = std::max(from, added_from);
    added_to = std::min(to, added_to);
    if (added_to <= added_from) return false;

    const ShapeInfo& shape = occupancy_.shape(id);
    if (charged_net(shape) == target_) {
      for (const ContextPiece& piece : contexts(layer, frame, line, added_from, added_to)) {
        if (piece.below != piece.below_after || piece.above != piece.above_after) {
          mark(target_, reach_read_line);
          break;
        }
      }
      return false;
    }

    if (!target_may_partner(layer, frame, shape.box, from, to, listed, listed_shapes)) return false;
    for (const Piece& upper : partners(layer, frame, shape.box, id, true, from, to)) {
      if (upper.partner < 0 || charged_net(occupancy_.shape(upper.partner)) != target_) continue;
      if (std::min(upper.hi, added_to) > std::max(upper.lo, added_from)) return true;
    }
    return false;
  }

  // True when a shape of the target net may be the upper partner of the wire somewhere in
  // [from, to], as partners() would find it
  bool target_may_partner(int layer, const Frame& frame, const Rect& wire, Coord from, Coord to, bool listed,
                          const std::vector<int>& listed_shapes) const {
    Coord reach = own_reach(layer);
    Coord edge = frame.across_hi(wire);
    std::vector<int> found = listed ? listed_shapes : target_shapes(layer, frame.box(from, to, edge, edge + reach));
    for (int id : found) {
      const ShapeInfo& shape = occupancy_.shape(id);
      if (absent(shape) || !wire_metal(shape) || runs_horizontal(shape.box, layer) != frame.horizontal) continue;
      Coord gap = frame.across_lo(shape.box) - edge;
      if (gap <= 0 || gap >= reach) continue;
      if (std::min(to, frame.along_hi(shape.box)) > std::max(from, frame.along_lo(shape.box))) return true;
    }
    return false;
  }

  bool absent(const ShapeInfo& shape) const { return start_only_ && shape.kind == ShapeKind::Added; }

  void mark(int net, int how) {
    if (net >= 0) changed_[net] |= how;
  }

  bool layer_horizontal(int layer) const { return tech_.layers[layer].direction != Direction::Vertical; }

  bool runs_horizontal(const Rect& r, int layer) const {
    if (r.width() != r.height()) return r.width() > r.height();
    return layer_horizontal(layer);
  }

  // Wire metal as the extractor searches it: wires and supply wires. Via metal and the router's
  // patches are never paired, measured or drawn on the layer maps.
  bool wire_metal(const ShapeInfo& shape) const {
    switch (shape.kind) {
      case ShapeKind::Wire:
      case ShapeKind::SpecialWire:
        return true;
      case ShapeKind::Added:
        return !shape.via_metal;
      default:
        return false;
    }
  }

  // The wire itself, when it is charged as part of an addition already in place
  bool itself(const ShapeInfo& shape) const {
    return shape.kind == ShapeKind::Added && shape.net == net_ && shape.layer == layer_ && shape.box == box_;
  }

  bool supply(const ShapeInfo& shape) const {
    return shape.kind == ShapeKind::SpecialWire || shape.kind == ShapeKind::Added ||
           (shape.net != no_net && design_.nets[shape.net].is_supply());
  }

  // Net charged for a change of the shape, or -1
  int charged_net(const ShapeInfo& shape) const {
    if (shape.net == no_net || shape.net == net_ || supply(shape)) return -1;
    return shape.net;
  }

  Coord own_reach(int layer) const {
    auto found = session_.reach_table.find({layer, layer});
    if (found != session_.reach_table.end()) return found->second;
    const Layer& info = tech_.layers[layer];
    return session_.reach_tracks * std::max<Coord>(info.pitch, info.width + info.spacing);
  }

  // The extractor rasters every layer on a grid from the die's lower left corner, a LEF pitch
  // across the layer's direction and a LEF width along it, and a shape marks every pixel that it
  // touches, an edge on a pixel's boundary included
  Coord resolution(int layer, bool across, const Frame& frame) const {
    const Layer& info = tech_.layers[layer];
    bool x_axis = frame.horizontal != across;
    return layer_horizontal(layer) == x_axis ? info.width : info.pitch;
  }

  Coord origin(bool across, const Frame& frame) const {
    bool x_axis = frame.horizontal != across;
    return x_axis ? design_.die.xlo : design_.die.ylo;
  }

  static Coord pixel_index(Coord value, Coord origin, Coord size) {
    Coord offset = value - origin;
    return offset >= 0 ? offset / size : -((-offset + size - 1) / size);
  }

  // True when a shape on a layer marks the pixel row that a read line at a coordinate falls in
  bool marks_line(int layer, const Rect& box, const Frame& frame, Coord line) const {
    Coord size = resolution(layer, true, frame), base = origin(true, frame);
    if (size <= 0) return frame.across_lo(box) <= line && line <= frame.across_hi(box);
    Coord row = pixel_index(line, base, size);
    return pixel_index(frame.across_lo(box), base, size) <= row && row <= pixel_index(frame.across_hi(box), base, size);
  }

  // Span of a read line that the pixels of a shape cover
  void marked_span(int layer, const Rect& box, const Frame& frame, Coord& from, Coord& to) const {
    Coord size = resolution(layer, false, frame), base = origin(false, frame);
    from = frame.along_lo(box);
    to = frame.along_hi(box);
    if (size <= 0) return;
    from = base + pixel_index(from, base, size) * size;
    to = base + (pixel_index(to, base, size) + 1) * size;
  }

  double um(Coord value) const { return static_cast<double>(value) / tech_.dbu_per_micron; }

  void charge(int net, double ff) {
    if (net < 0 || !(ff > 0.0)) return;
    result_[design_.nets[net].name] += ff;
  }

  // Nearest wire metal of the same run on one side of a shape over a span, as the extractor pairs
  // it. Pieces without a partner have id -1.
  std::vector<Piece> partners(int layer, const Frame& frame, const Rect& own, int own_id, bool upper, Coord lo, Coord hi) const {
    Coord reach = own_reach(layer);
    Coord edge = upper ? frame.across_hi(own) : frame.across_lo(own);
    Rect window = upper ? frame.box(lo, hi, edge, edge + reach) : frame.box(lo, hi, edge - reach, edge);
    struct Near {
      Coord lo, hi, gap;
      int id;
    };
    std::vector<Near> near;
    auto consider = [&](const Rect& box, int id) {
      Coord gap = upper ? frame.across_lo(box) - edge : edge - frame.across_hi(box);
      if (gap <= 0 || gap >= reach) return;
      Coord from = std::max(lo, frame.along_lo(box)), to = std::min(hi, frame.along_hi(box));
      if (to > from) near.push_back({from, to, gap, id});
    };
    for (int id : occupancy_.query(layer, window)) {
      if (id == own_id) continue;
      const ShapeInfo& shape = occupancy_.shape(id);
      if (absent(shape) || !wire_metal(shape) || itself(shape) || runs_horizontal(shape.box, layer) != frame.horizontal)
        continue;
      consider(shape.box, id);
    }

    std::vector<Coord> cuts{lo, hi};
    for (const Near& item : near) {
      cuts.push_back(item.lo);
      cuts.push_back(item.hi);
    }
    std::sort(cuts.begin(), cuts.end());
    cuts.erase(std::unique(cuts.begin(), cuts.end()), cuts.end());
    std::vector<Piece> pieces;
    for (std::size_t i = 0; i + 1 < cuts.size(); ++i) {
      Piece piece{cuts[i], cuts[i + 1], 0, -1};
      for (const Near& item : near) {
        if (item.lo > piece.lo || item.hi < piece.hi) continue;
        if (piece.partner == -1 || item.gap < piece.gap) {
          piece.gap = item.gap;
          piece.partner = item.id;
        }
      }
      if (!pieces.empty() && pieces.back().partner == piece.partner && pieces.back().gap == piece.gap &&
          pieces.back().hi == piece.lo)
        pieces.back().hi = piece.hi;
      else
        pieces.push_back(piece);
    }
    return pieces;
  }

  // Nearest layers marked below and above a read line over a span, before and after the added wire.
  std::vector<ContextPiece> contexts(int layer, const Frame& frame, Coord line, Coord lo, Coord hi) const {
    struct Mark {
      Coord lo, hi;
      int layer;
      bool added;
    };
    std::vector<Mark> marks;

    // Supply wires mark their layer's map whichever way they run, and signal wires where they
    // cross the line
    for (const auto& [pair, reach] : session_.reach_table) {
      if (pair.second != layer || pair.first == layer) continue;
      int other = pair.first;
      Coord across = resolution(other, true, frame), along = resolution(other, false, frame);
      for (int id : occupancy_.query(other, frame.box(lo - along, hi + along, line - across, line + across))) {
        const ShapeInfo& shape = occupancy_.shape(id);
        if (absent(shape) || !wire_metal(shape) || itself(shape)) continue;
        if (!supply(shape) && runs_horizontal(shape.box, other) == frame.horizontal) continue;
        if (!marks_line(other, shape.box, frame, line)) continue;
        Coord from, to;
        marked_span(other, shape.box, frame, from, to);
        from = std::max(lo, from);
        to = std::min(hi, to);
        if (to > from) marks.push_back({from, to, other, false});
      }
      if (other == layer_ && marks_line(other, box_, frame, line)) {
        Coord from, to;
        marked_span(other, box_, frame, from, to);
        from = std::max(lo, from);
        to = std::min(hi, to);
        if (to > from) marks.push_back({from, to, other, true});
      }
    }

    std::vector<Coord> cuts{lo, hi};
    for (const Mark& mark : marks) {
      cuts.push_back(mark.lo);
      cuts.push_back(mark.hi);
    }
    std::sort(cuts.begin(), cuts.end());
    cuts.erase(std::unique(cuts.begin(), cuts.end()), cuts.end());
    std::vector<ContextPiece> pieces;
    for (std::size_t i = 0; i + 1 < cuts.size(); ++i) {
      ContextPiece piece;
      piece.length = cuts[i + 1] - cuts[i];
      for (const Mark& mark : marks) {
        if (mark.lo > cuts[i] || mark.hi < cuts[i + 1]) continue;
        auto nearer_below = [&](int& below) {
          if (mark.layer < layer && (below == none || mark.layer > below)) below = mark.layer;
        };
        auto nearer_above = [&](int& above) {
          if (mark.layer > layer && (above == none || mark.layer < above)) above = mark.layer;
        };
        if (!mark.added) {
          nearer_below(piece.below);
          nearer_above(piece.above);
        }
        nearer_below(piece.below_after);
        nearer_above(piece.above_after);
      }
      pieces.push_back(piece);
    }
    return pieces;
  }

  // Change per um of one side of a wire as the pair's context goes from (below, above) to the
  // one after, at the pair's spacing; a missing rule charges the layer pair's context row
  double context_change(int layer, const ContextPiece& piece, double spacing_um, const Rect& wire) const {
    if (piece.below == piece.below_after && piece.above == piece.above_after) return 0.0;
    const ContextRules& rules = session_.reach_rules;
    double before = rules.value(layer, piece.below, piece.above, spacing_um);
    double after = rules.value(layer, piece.below_after, piece.above_after, spacing_um);
    if (!std::isnan(before) && !std::isnan(after)) return std::fabs(after - before);
    auto context = session_.reach_context.find({layer_, layer});
    if (context != session_.reach_context.end()) return context->second;
    Frame frame{runs_horizontal(wire, layer)};
    double width = um(frame.across_hi(wire) - frame.across_lo(wire));
    return table_.overlap_ff_per_um2(tech_.layers[layer_].name, tech_.layers[layer].name) * width;
  }

  // Coupling plus fringe per um of one side of a wire at a spacing (far when alone), in the
  // context of its read line; without rules the coupling table's lateral row
  double side_value(int layer, int below, int above, Coord gap, bool alone) const {
    const ContextRules& rules = session_.reach_rules;
    double spacing = alone ? rules.far_um(layer) : um(gap);
    double value = rules.value(layer, below, above, spacing);
    if (!std::isnan(value)) return value;
    return alone ? 0.0 : table_.lateral_ff_per_um(tech_.layers[layer].name, um(gap));
  }

  // Integral over a read line of one side's value before the change, per context piece
  double side_integral(int layer, const Frame& frame, Coord line, Coord lo, Coord hi, Coord gap, bool alone) const {
    double total = 0.0;
    for (const ContextPiece& piece : contexts(layer, frame, line, lo, hi))
      total += um(piece.length) * side_value(layer, piece.below, piece.above, gap, alone);
    return total;
  }

  // An added wire that comes nearer than a wire's present neighbour on its side takes that
  // neighbour's place as the wire's partner (rule 2 of the extractor's reach)
  void own_layer() {
    if (!session_.reach_table.count({layer_, layer_})) return;
    Frame frame{runs_horizontal(box_, layer_)};
    Coord reach = own_reach(layer_);
    Coord lo = frame.along_lo(box_), hi = frame.along_hi(box_);
    Rect window = frame.box(lo, hi, frame.across_lo(box_) - reach, frame.across_hi(box_) + reach);
    for (int id : target_ >= 0 ? target_shapes(layer_, window) : occupancy_.query(layer_, window)) {
      if (settled()) return;
      const ShapeInfo& shape = occupancy_.shape(id);
      int net = charged_net(shape);
      if (net < 0 || absent(shape) || !wire_metal(shape) || runs_horizontal(shape.box, layer_) != frame.horizontal) continue;
      bool added_above = frame.across_lo(box_) >= frame.across_hi(shape.box);
      bool added_below = frame.across_hi(box_) <= frame.across_lo(shape.box);
      if (!added_above && !added_below) {
        // A box that a margin widened over the wire counts as its nearest neighbour
        if (std::min(hi, frame.along_hi(shape.box)) > std::max(lo, frame.along_lo(shape.box))) mark(net, reach_nearest);
        continue;
      }
      Coord gap = added_above ? frame.across_lo(box_) - frame.across_hi(shape.box)
                              : frame.across_lo(shape.box) - frame.across_hi(box_);
      if (gap <= 0 || gap >= reach) continue;
      Coord from = std::max(lo, frame.along_lo(shape.box)), to = std::min(hi, frame.along_hi(shape.box));
      if (to <= from) continue;

      double change = 0.0;
      for (const Piece& piece : partners(layer_, frame, shape.box, id, added_above, from, to)) {
        if (piece.partner >= 0 && piece.gap <= gap) continue;
        mark(net, reach_nearest);
        if (!values_) break;

        // Read the pair at the lower edge of its lower wire, or at the wire's own when alone
        Coord old_line = frame.across_lo(shape.box);
        if (piece.partner >= 0 && !added_above) old_line = frame.across_lo(occupancy_.shape(piece.partner).box);
        Coord new_line = added_above ? frame.across_lo(shape.box) : frame.across_lo(box_);
        double before = side_integral(layer_, frame, old_line, piece.lo, piece.hi, piece.gap, piece.partner < 0);
        double after = side_integral(layer_, frame, new_line, piece.lo, piece.hi, gap, false);
        change += std::fabs(after - before);
      }
      charge(net, change);
    }
  }

  // An added wire on another layer whose pixels cover the read line of a pair changes the context
  // of both wires of the pair, unless a nearer layer covers it already. A wire against its layer's
  // direction, such as a jog, is read in a frame of its own.
  void other_layer(int layer, const Frame& frame) {
    Coord along = resolution(layer_, false, frame), across = resolution(layer_, true, frame);
    Coord lo = frame.along_lo(box_) - along, hi = frame.along_hi(box_) + along;
    Coord band_lo = frame.across_lo(box_) - across, band_hi = frame.across_hi(box_) + across;

    // The target net is marked only through a shape of its own read along a line in the band, or
    // one above such a line that may be its upper partner. Either lies on or above the band and
    // runs along [lo, hi], so a layer without one is passed over.
    bool listed = false;
    std::vector<int> targets;
    if (target_ >= 0) {
      auto [first, last] = target_layer(layer);
      listed = last - first <= listed_limit;
      for (auto at = first; listed && at != last; ++at) {
        const ShapeInfo& shape = occupancy_.shape(*at);
        if (absent(shape) || !wire_metal(shape) || runs_horizontal(shape.box, layer) != frame.horizontal) continue;
        if (frame.across_lo(shape.box) < band_lo) continue;
        if (std::min(hi, frame.along_hi(shape.box)) <= std::max(lo, frame.along_lo(shape.box))) continue;
        targets.push_back(*at);
      }
      if (listed && targets.empty()) return;
    }

    for (int id : occupancy_.query(layer, frame.box(lo, hi, band_lo, band_hi))) {
      if (settled()) return;
      const ShapeInfo& shape = occupancy_.shape(id);
      if (absent(shape) || !wire_metal(shape) || runs_horizontal(shape.box, layer) != frame.horizontal) continue;
      Coord line = frame.across_lo(shape.box);
      if (line < band_lo || line > band_hi) continue;
      Coord from = std::max(lo, frame.along_lo(shape.box)), to = std::min(hi, frame.along_hi(shape.box));
      if (to <= from) continue;
      if (target_ >= 0 && !target_read(layer, frame, id, line, from, to, listed, targets)) continue;

      std::vector<ContextPiece> pieces = contexts(layer, frame, line, from, to);
      bool changed = false;
      for (const ContextPiece& piece : pieces)
        changed = changed || piece.below != piece.below_after || piece.above != piece.above_after;
      if (!changed) continue;

      // The pair of the wire and its upper partner is read along this line, and so is the wire's
      // lower side where it has no partner below
      int own = charged_net(shape);
      std::vector<Piece> below =
          own >= 0 && values_ ? partners(layer, frame, shape.box, id, false, from, to) : std::vector<Piece>{};
      for (const Piece& upper : partners(layer, frame, shape.box, id, true, from, to)) {
        double spacing = upper.partner >= 0 ? um(upper.gap) : session_.reach_rules.far_um(layer);
        double change = 0.0;
        double alone = 0.0;
        Coord at = from;
        for (const ContextPiece& piece : pieces) {
          Coord piece_lo = at, piece_hi = at + piece.length;
          at = piece_hi;
          Coord common = std::min(piece_hi, upper.hi) - std::max(piece_lo, upper.lo);
          if (common <= 0) continue;
          if (piece.below != piece.below_after || piece.above != piece.above_after) {
            mark(own, reach_read_line);
            if (upper.partner >= 0) mark(charged_net(occupancy_.shape(upper.partner)), reach_read_line);
          }
          if (!values_) continue;
          change += um(common) * context_change(layer, piece, spacing, shape.box);
          for (const Piece& lower : below) {
            if (lower.partner >= 0) continue;
            Coord lone = std::min({piece_hi, upper.hi, lower.hi}) - std::max({piece_lo, upper.lo, lower.lo});
            if (lone > 0) alone += um(lone) * context_change(layer, piece, session_.reach_rules.far_um(layer), shape.box);
          }
        }
        charge(own, change + alone);
        if (upper.partner >= 0) charge(charged_net(occupancy_.shape(upper.partner)), change);
      }
    }
  }
};

}  // namespace

namespace {

// Mix the fields of a key in turn (the 64-bit finalizer of MurmurHash3)
std::size_t mixed_hash(std::initializer_list<std::int64_t> fields) {
  std::uint64_t hash = 0;
  for (std::int64_t field : fields) {
    hash ^= static_cast<std::uint64_t>(field);
    hash ^= hash >> 33;
    hash *= 0xff51afd7ed558ccdULL;
    hash ^= hash >> 33;
    hash *= 0xc4ceb9fe1a85ec53ULL;
    hash ^= hash >> 33;
  }
  return static_cast<std::size_t>(hash);
}

}  // namespace

std::size_t ZeroChargeKeyHash::operator()(const ZeroChargeKey& key) const {
  return mixed_hash({key.net, key.layer, key.kept, key.box.xlo, key.box.ylo, key.box.xhi, key.box.yhi});
}

std::size_t KeepoutLineKeyHash::operator()(const KeepoutLineKey& key) const {
  return mixed_hash({key.net, key.layer, key.vertical, key.line.xlo, key.line.ylo, key.line.xhi, key.line.yhi});
}

NetCapacitance reach_capacitance(Session& session, const CouplingTable& table, int net, int layer, const Rect& box,
                                 bool start_only) {
  return ReachCharge(session, table, net, layer, box, start_only).run();
}

const std::map<int, int>& start_reach_changes(Session& session, int net, int layer, const Rect& box) {
  auto key = std::make_tuple(net, layer, box.xlo, box.ylo, box.xhi, box.yhi);
  auto found = session.start_changes.find(key);
  if (found != session.start_changes.end()) {
    ++session.zero_charge_counts.cached;
    return found->second;
  }
  PhaseScope phase(session.phase_clock, Phase::Reach);

  // The structure of the change is what counts here, so an empty table does for the values
  static const CouplingTable no_table;
  const CouplingTable& table = session.plan ? session.plan->coupling : no_table;
  ReachCharge charge(session, table, net, layer, box, true, false);
  charge.run();
  return session.start_changes.emplace(key, charge.changed()).first->second;
}

bool start_reach_changes_net(Session& session, int net, int layer, const Rect& box, int kept) {
  ZeroChargeKey key{net, layer, kept, box};
  auto found = session.start_net_changes.find(key);
  if (found != session.start_net_changes.end()) {
    ++session.zero_charge_counts.cached;
    return found->second;
  }
  PhaseScope phase(session.phase_clock, Phase::Reach);

  // Index the block's shapes by net and layer once
  if (session.start_net_shapes.size() != session.design.nets.size()) {
    Occupancy& occupancy = session.occupancy();
    session.start_net_shapes.assign(session.design.nets.size(), {});
    for (std::size_t id = 0; id < occupancy.size(); ++id) {
      const ShapeInfo& shape = occupancy.shape(static_cast<int>(id));
      if (shape.net < 0 || shape.net >= static_cast<int>(session.design.nets.size()) || shape.kind == ShapeKind::Added)
        continue;
      session.start_net_shapes[shape.net].push_back(static_cast<int>(id));
    }
    for (auto& ids : session.start_net_shapes) {
      std::stable_sort(ids.begin(), ids.end(),
                       [&](int a, int b) { return occupancy.shape(a).layer < occupancy.shape(b).layer; });
    }
  }

  static const CouplingTable no_table;
  const CouplingTable& table = session.plan ? session.plan->coupling : no_table;
  ReachCharge charge(session, table, net, layer, box, true, false, kept);
  charge.run();
  ++session.zero_charge_counts.single_net;
  bool changes = charge.changed().count(kept) > 0;
  session.start_net_changes.emplace(key, changes);
  return changes;
}

}  // namespace pdnaug
