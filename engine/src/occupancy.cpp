// Occupancy and keep-outs per layer
#include "occupancy.h"

#include <algorithm>

#include <boost/geometry.hpp>
#include <boost/geometry/geometries/box.hpp>
#include <boost/geometry/geometries/point.hpp>
#include <boost/geometry/index/rtree.hpp>

#include "session.h"

namespace pdnaug {

namespace bg = boost::geometry;
namespace bgi = boost::geometry::index;

using TreePoint = bg::model::point<Coord, 2, bg::cs::cartesian>;
using TreeBox = bg::model::box<TreePoint>;
using TreeValue = std::pair<TreeBox, int>;
using Tree = bgi::rtree<TreeValue, bgi::rstar<16>>;

namespace {

TreeBox tree_box(const Rect& rect) { return TreeBox(TreePoint(rect.xlo, rect.ylo), TreePoint(rect.xhi, rect.yhi)); }

// Length covered over y while a sweep moves over x
class CoverageTree {
 public:
  explicit CoverageTree(std::vector<Coord> ys) : ys_(std::move(ys)) {
    std::size_t leaves = ys_.size() > 1 ? ys_.size() - 1 : 1;
    count_.assign(4 * leaves, 0);
    covered_.assign(4 * leaves, 0);
  }
  void update(Coord lo, Coord hi, int delta) {
    std::size_t first = std::lower_bound(ys_.begin(), ys_.end(), lo) - ys_.begin();
    std::size_t last = std::lower_bound(ys_.begin(), ys_.end(), hi) - ys_.begin();
    if (first < last) update(1, 0, ys_.size() - 1, first, last, delta);
  }
  Coord covered() const { return covered_[1]; }

 private:
  void update(std::size_t node, std::size_t lo, std::size_t hi, std::size_t first, std::size_t last, int delta) {
    if (last <= lo || hi <= first) return;
    if (first <= lo && hi <= last) {
      count_[node] += delta;
    } else {
      std::size_t mid = (lo + hi) / 2;
      update(2 * node, lo, mid, first, last, delta);
      update(2 * node + 1, mid, hi, first, last, delta);
    }
    if (count_[node] > 0) covered_[node] = ys_[hi] - ys_[lo];
    else if (hi - lo == 1) covered_[node] = 0;
    else covered_[node] = covered_[2 * node] + covered_[2 * node + 1];
  }

  std::vector<Coord> ys_;
  std::vector<int> count_;
  std::vector<Coord> covered_;
};

}  // namespace

std::int64_t union_area(const std::vector<Rect>& rects) {
  struct Event {
    Coord x;
    int delta;
    Coord ylo;
    Coord yhi;
  };
  std::vector<Event> events;
  std::vector<Coord> ys;
  for (const Rect& rect : rects) {
    if (rect.empty()) continue;
    events.push_back({rect.xlo, 1, rect.ylo, rect.yhi});
    events.push_back({rect.xhi, -1, rect.ylo, rect.yhi});
    ys.push_back(rect.ylo);
    ys.push_back(rect.yhi);
  }
  if (events.empty()) return 0;
  std::sort(ys.begin(), ys.end());
  ys.erase(std::unique(ys.begin(), ys.end()), ys.end());
  std::sort(events.begin(), events.end(), [](const Event& a, const Event& b) { return a.x < b.x; });

  CoverageTree tree(ys);
  std::int64_t area = 0;
  Coord previous = events.front().x;
  for (const Event& event : events) {
    area += tree.covered() * (event.x - previous);
    tree.update(event.ylo, event.yhi, event.delta);
    previous = event.x;
  }
  return area;
}

const char* shape_kind_name(ShapeKind kind) {
  switch (kind) {
    case ShapeKind::Wire: return "wire";
    case ShapeKind::Via: return "via";
    case ShapeKind::Patch: return "patch";
    case ShapeKind::SpecialWire: return "special wire";
    case ShapeKind::SpecialVia: return "special via";
    case ShapeKind::BlockPin: return "block pin";
    case ShapeKind::InstancePin: return "instance pin";
    case ShapeKind::Obstruction: return "obstruction";
    case ShapeKind::Blockage: return "blockage";
    case ShapeKind::Fill: return "fill";
    case ShapeKind::Added: return "added";
  }
  return "shape";
}

struct Occupancy::Index {
  std::vector<Tree> layers;
};

Occupancy::Occupancy(const Tech& tech, const Design& design) : index_(std::make_unique<Index>()) {
  auto add = [&](int layer, const Rect& box, int net, ShapeKind kind, int owner) {
    if (layer < 0 || box.xhi < box.xlo || box.yhi < box.ylo) return;
    shapes_.push_back({box, layer, net, kind, owner});
  };

  // Collect every shape of the design
  for (int n = 0; n < static_cast<int>(design.nets.size()); ++n) {
    const Net& net = design.nets[n];
    for (const auto& wire : net.special_wires) add(wire.layer, wire.box, n, ShapeKind::SpecialWire, -1);
    for (const auto& via : net.special_vias) {
      for (const auto& shape : via_shapes(design.vias[via.via], via.at)) add(shape.layer, shape.rect, n, ShapeKind::SpecialVia, -1);
    }
    for (const auto& wire : net.wires) add(wire.layer, wire.box, n, ShapeKind::Wire, -1);
    for (const auto& via : net.vias) {
      for (const auto& shape : via_shapes(design.vias[via.via], via.at)) add(shape.layer, shape.rect, n, ShapeKind::Via, -1);
    }
    for (const auto& patch : net.patches) {
      if (!patch.is_virtual) add(patch.layer, patch.box, n, ShapeKind::Patch, -1);
    }
  }
  for (const auto& pin : design.pins) {
    for (const auto& shape : pin.shapes) add(shape.layer, shape.rect, pin.net, ShapeKind::BlockPin, -1);
  }
  for (int c = 0; c < static_cast<int>(design.components.size()); ++c) {
    const Component& component = design.components[c];
    for (const auto& pin : component.pins) {
      for (const auto& shape : pin.shapes) add(shape.layer, shape.rect, pin.net, ShapeKind::InstancePin, c);
    }
    for (const auto& shape : component.obstructions) add(shape.layer, shape.rect, no_net, ShapeKind::Obstruction, c);
  }
  for (const auto& blockage : design.blockages) {
    if (!blockage.placement) add(blockage.layer, blockage.box, no_net, ShapeKind::Blockage, -1);
  }
  for (const auto& fill : design.fills) add(fill.layer, fill.box, no_net, ShapeKind::Fill, -1);

  // Pack one tree per layer
  std::vector<std::vector<TreeValue>> values(tech.layers.size());
  for (int i = 0; i < static_cast<int>(shapes_.size()); ++i) {
    const ShapeInfo& shape = shapes_[i];
    if (shape.layer < static_cast<int>(values.size())) values[shape.layer].emplace_back(tree_box(shape.box), i);
  }
  index_->layers.reserve(values.size());
  for (auto& layer_values : values) index_->layers.emplace_back(layer_values.begin(), layer_values.end());
  removed_.assign(shapes_.size(), false);
}

Occupancy::~Occupancy() = default;

void Occupancy::add(const Addition& addition, const ChangeSet& changes, const Design& design) {
  int net = design.find_net(addition.net);
  std::size_t wires = addition.wires.size();
  std::size_t count = 0;
  for (const auto& shape : changes.shapes(addition)) {
    bool via_metal = count++ >= wires;
    if (shape.layer < 0 || shape.layer >= static_cast<int>(index_->layers.size())) continue;
    int id = static_cast<int>(shapes_.size());
    shapes_.push_back({shape.rect, shape.layer, net, ShapeKind::Added, addition.id, via_metal});
    removed_.push_back(false);
    added_shapes_[addition.id].push_back(id);
    adjust_windows(shape.layer, shape.rect, 1);
    index_->layers[shape.layer].insert(TreeValue(tree_box(shape.rect), id));
  }
}

void Occupancy::remove(int addition_id) {
  auto it = added_shapes_.find(addition_id);
  if (it == added_shapes_.end()) return;
  for (int id : it->second) {
    if (removed_[id]) continue;
    index_->layers[shapes_[id].layer].remove(TreeValue(tree_box(shapes_[id].box), id));
    removed_[id] = true;
    adjust_windows(shapes_[id].layer, shapes_[id].box, -1);
  }
  added_shapes_.erase(it);
}

std::vector<int> Occupancy::query(int layer, const Rect& box) const {
  std::vector<int> result;
  if (layer < 0 || layer >= static_cast<int>(index_->layers.size())) return result;
  std::vector<TreeValue> hits;
  index_->layers[layer].query(bgi::intersects(tree_box(box)), std::back_inserter(hits));
  result.reserve(hits.size());
  for (const auto& hit : hits) result.push_back(hit.second);
  return result;
}

std::int64_t Occupancy::covered_area(int layer, const Rect& window) const {
  for (const WindowArea& known : window_areas_) {
    if (known.layer == layer && known.window == window) return known.area;
  }
  std::vector<Rect> metal;
  for (int id : query(layer, window)) {
    const ShapeInfo& shape = shapes_[id];
    if (shape.kind == ShapeKind::Obstruction || shape.kind == ShapeKind::Blockage) continue;
    Rect clipped = shape.box.intersection(window);
    if (!clipped.empty()) metal.push_back(clipped);
  }
  std::int64_t area = union_area(metal);
  window_areas_.push_back({layer, window, area});
  return area;
}

void Occupancy::adjust_windows(int layer, const Rect& box, int sign) {
  for (WindowArea& known : window_areas_) {
    if (known.layer != layer) continue;
    Rect part = box.intersection(known.window);
    if (part.empty() || !known.window.touches(box)) continue;

    // The shape covers all of its part, less what other metal already covers there
    std::vector<Rect> others;
    for (int id : query(layer, part)) {
      const ShapeInfo& shape = shapes_[id];
      if (shape.kind == ShapeKind::Obstruction || shape.kind == ShapeKind::Blockage) continue;
      Rect clipped = shape.box.intersection(part);
      if (!clipped.empty()) others.push_back(clipped);
    }
    known.area += sign * (part.area() - union_area(others));
  }
}

std::size_t Occupancy::live_count(int layer) const {
  if (layer < 0 || layer >= static_cast<int>(index_->layers.size())) return 0;
  return index_->layers[layer].size();
}

bool Occupancy::free_for(int layer, const Rect& box, int net) const {
  for (int id : query(layer, box)) {
    const ShapeInfo& shape = shapes_[id];
    if (shape.net != net || net == no_net) {
      if (shape.box.overlaps(box)) return false;
    }
  }
  return true;
}

const char* keepout_reason_name(KeepoutReason reason) {
  switch (reason) {
    case KeepoutReason::MacroObstruction: return "macro obstruction";
    case KeepoutReason::PinCorridor: return "pin corridor";
    case KeepoutReason::RoutingBlockage: return "routing blockage";
    case KeepoutReason::DontTouchTrack: return "dont-touch track";
    case KeepoutReason::PathReach: return "critical path reach";
    case KeepoutReason::GivenBox: return "given box";
  }
  return "keep-out";
}

struct KeepoutIndex::Index {
  std::vector<Tree> layers;
};

KeepoutIndex::KeepoutIndex(Session& session) : index_(std::make_unique<Index>()) {
  const Tech& tech = session.tech;
  const Library& library = session.library;
  const Design& design = session.design;
  auto routing = [&](int layer) { return layer >= 0 && tech.layers[layer].is_routing(); };
  auto metal_or_cut = [&](int layer) { return layer >= 0 && (tech.layers[layer].is_routing() || tech.layers[layer].is_cut()); };

  // Macro obstructions and signal pin corridors
  for (const Component& component : design.components) {
    const Macro& macro = library.macros[component.macro];
    if (!macro.is_block() || component.status == PlacementStatus::Unplaced) continue;
    for (const auto& shape : component.obstructions) {
      if (metal_or_cut(shape.layer)) {
        shapes_.push_back({shape.layer, shape.rect, KeepoutReason::MacroObstruction, component.name});
      }
    }
    for (const InstancePin& pin : component.pins) {
      const MacroPin& master_pin = macro.pins[pin.macro_pin];
      if (master_pin.use == PinUse::Power || master_pin.use == PinUse::Ground) continue;
      for (const auto& shape : pin.shapes) {
        if (!routing(shape.layer)) continue;
        const Layer& layer = tech.layers[shape.layer];
        Coord depth = pin_corridor_pitches * std::max<Coord>(layer.pitch, layer.width + layer.spacing);
        Coord side = std::max<Coord>(layer.spacing, layer.spacing_table.empty() ? 0 : layer.spacing_table.spacings[0][0]);

        // Run the corridor out through the nearest macro edge
        const Rect& box = component.box;
        const Rect& pin_box = shape.rect;
        Coord to_left = pin_box.xlo - box.xlo;
        Coord to_right = box.xhi - pin_box.xhi;
        Coord to_bottom = pin_box.ylo - box.ylo;
        Coord to_top = box.yhi - pin_box.yhi;
        Coord nearest = std::min(std::min(to_left, to_right), std::min(to_bottom, to_top));
        Rect corridor = pin_box;
        if (nearest == to_left) corridor = Rect{box.xlo - depth, pin_box.ylo - side, pin_box.xhi, pin_box.yhi + side};
        else if (nearest == to_right) corridor = Rect{pin_box.xlo, pin_box.ylo - side, box.xhi + depth, pin_box.yhi + side};
        else if (nearest == to_bottom) corridor = Rect{pin_box.xlo - side, box.ylo - depth, pin_box.xhi + side, pin_box.yhi};
        else corridor = Rect{pin_box.xlo - side, pin_box.ylo, pin_box.xhi + side, box.yhi + depth};

        std::string source = component.name + "/" + master_pin.name;
        shapes_.push_back({shape.layer, corridor, KeepoutReason::PinCorridor, source});
        int above = tech.routing_above(shape.layer);
        if (above >= 0) {
          shapes_.push_back({above, corridor, KeepoutReason::PinCorridor, source});
          int cut = tech.cut_between(shape.layer, above);
          if (cut >= 0) shapes_.push_back({cut, corridor, KeepoutReason::PinCorridor, source});
        }
      }
    }
  }

  // Routing blockages
  for (const Blockage& blockage : design.blockages) {
    if (blockage.placement || blockage.layer < 0) continue;
    shapes_.push_back({blockage.layer, blockage.box, KeepoutReason::RoutingBlockage,
                       blockage.component.empty() ? std::string("blockage") : blockage.component});
  }

  // Tracks next to dont-touch nets
  for (const std::string& name : session.dont_touch_nets) {
    if (session.lifted_nets.count(name)) continue;
    int n = design.find_net(name);
    if (n < 0) continue;
    const Net& net = design.nets[n];
    auto guard = [&](int layer, const Rect& box) {
      if (!routing(layer)) return;
      const Layer& info = tech.layers[layer];
      shapes_.push_back({layer, box.bloated(std::max<Coord>(info.pitch, info.width + info.spacing)),
                         KeepoutReason::DontTouchTrack, name});
    };
    for (const auto& wire : net.wires) guard(wire.layer, wire.box);
    for (const auto& wire : net.special_wires) guard(wire.layer, wire.box);
    for (const auto& patch : net.patches) {
      if (!patch.is_virtual) guard(patch.layer, patch.box);
    }
    for (const auto* vias : {&net.vias, &net.special_vias}) {
      for (const auto& via : *vias) {
        for (const auto& shape : via_shapes(design.vias[via.via], via.at)) guard(shape.layer, shape.rect);
      }
    }
  }

  // Reach of the extractor around nets of decisive paths
  Occupancy& occupancy = session.occupancy();
  std::vector<int> routing_layers;
  for (const Layer& layer : tech.layers) {
    if (layer.is_routing()) routing_layers.push_back(layer.index);
  }
  for (const std::string& name : session.reach_nets) {
    int n = design.find_net(name);
    if (n < 0) continue;
    const Net& net = design.nets[n];
    auto reach = [&](int layer, const Rect& box) {
      auto at = std::find(routing_layers.begin(), routing_layers.end(), layer);
      if (at == routing_layers.end()) return;
      // With the reach table, the wire's own layer keeps its whole reach, since an added shape
      // there must not become the wire's nearest neighbour. Every other layer in reach keeps a
      // strip of its pixel about each line along which the extractor reads the layers above and
      // below the wire: the wire's own lower (or left) edge, and that of each shape below (or
      // left of) it within the own-layer reach, which may be its partner.
      if (!session.reach_table.empty()) {
        // Without an own-layer row the partners are still sought ten pitches away
        auto own = session.reach_table.find({layer, layer});
        const Layer& info = tech.layers[layer];
        Coord search = own != session.reach_table.end() ? own->second
                                                        : session.reach_tracks * std::max<Coord>(info.pitch, info.width + info.spacing);
        Coord margin = session.reach_margin;
        if (own != session.reach_table.end())
          shapes_.push_back({layer, box.bloated(own->second + margin), KeepoutReason::PathReach, name});
        bool horizontal = box.width() >= box.height();
        std::vector<std::pair<Coord, std::pair<Coord, Coord>>> lines;
        lines.push_back({horizontal ? box.ylo : box.xlo, horizontal ? std::make_pair(box.xlo, box.xhi) : std::make_pair(box.ylo, box.yhi)});
        Rect below = horizontal ? Rect{box.xlo, box.ylo - search, box.xhi, box.ylo}
                                : Rect{box.xlo - search, box.ylo, box.xlo, box.yhi};
        for (int id : occupancy.query(layer, below)) {
          const ShapeInfo& other = occupancy.shape(id);
          if (other.kind == ShapeKind::Via || other.kind == ShapeKind::SpecialVia || other.kind == ShapeKind::Added) continue;
          if (horizontal) {
            if (other.box.ylo >= box.ylo) continue;
            Coord from = std::max(box.xlo, other.box.xlo), to = std::min(box.xhi, other.box.xhi);
            if (to > from) lines.push_back({other.box.ylo, {from, to}});
          } else {
            if (other.box.xlo >= box.xlo) continue;
            Coord from = std::max(box.ylo, other.box.ylo), to = std::min(box.yhi, other.box.yhi);
            if (to > from) lines.push_back({other.box.xlo, {from, to}});
          }
        }
        for (const auto& [pair, distance] : session.reach_table) {
          if (pair.second != layer || pair.first == layer) continue;
          Coord pixel = session.reach_pixel.count(pair) ? session.reach_pixel.at(pair) : distance;
          // A shape that reaches the pixel's edge exactly still marks the line, so the strip takes one unit more.
          // Along the line a crossing shape covers whole pixels of its layer's pitch, so the strip runs on
          // by a pitch past each end of the line.
          Coord grow = pixel + margin + 1;
          Coord run = std::max(pixel, tech.layers[pair.first].pitch) + margin + 1;
          for (const auto& [at, span] : lines) {
            Rect strip = horizontal ? Rect{span.first - run, at - grow, span.second + run, at + grow}
                                    : Rect{at - grow, span.first - run, at + grow, span.second + run};
            shapes_.push_back({pair.first, strip, KeepoutReason::PathReach, name});
          }
        }
        return;
      }
      // The extractor counts tracks of the wire's own layer, on that layer and the ones in reach
      int ordinal = static_cast<int>(at - routing_layers.begin());
      const Layer& own = tech.layers[layer];
      Rect reached = box.bloated(session.reach_tracks * std::max<Coord>(own.pitch, own.width + own.spacing));
      for (int other = std::max(0, ordinal - session.reach_layers);
           other <= std::min<int>(routing_layers.size() - 1, ordinal + session.reach_layers); ++other)
        shapes_.push_back({routing_layers[other], reached, KeepoutReason::PathReach, name});
    };
    for (const auto& wire : net.wires) reach(wire.layer, wire.box);
    for (const auto& patch : net.patches) {
      if (!patch.is_virtual) reach(patch.layer, patch.box);
    }
  }

  // Given boxes
  for (const Keepout& keepout : session.keepouts) {
    if (keepout.layers.empty()) {
      for (const Layer& layer : tech.layers) {
        if (layer.is_routing() || layer.is_cut()) shapes_.push_back({layer.index, keepout.box, KeepoutReason::GivenBox, "set_keepout"});
      }
    } else {
      for (int layer : keepout.layers) shapes_.push_back({layer, keepout.box, KeepoutReason::GivenBox, "set_keepout"});
    }
  }

  std::vector<std::vector<TreeValue>> values(tech.layers.size());
  for (int i = 0; i < static_cast<int>(shapes_.size()); ++i) values[shapes_[i].layer].emplace_back(tree_box(shapes_[i].box), i);
  for (auto& layer_values : values) index_->layers.emplace_back(layer_values.begin(), layer_values.end());
}

KeepoutIndex::~KeepoutIndex() = default;

std::vector<const KeepoutShape*> KeepoutIndex::query(int layer, const Rect& box) const {
  std::vector<const KeepoutShape*> result;
  if (layer < 0 || layer >= static_cast<int>(index_->layers.size())) return result;
  std::vector<TreeValue> hits;
  index_->layers[layer].query(bgi::intersects(tree_box(box)), std::back_inserter(hits));
  for (const auto& hit : hits) {
    const KeepoutShape& shape = shapes_[hit.second];
    if (shape.box.overlaps(box)) result.push_back(&shape);
  }
  return result;
}

const KeepoutShape* KeepoutIndex::first_hit(int layer, const Rect& box) const {
  auto hits = query(layer, box);
  return hits.empty() ? nullptr : hits.front();
}

}  // namespace pdnaug
