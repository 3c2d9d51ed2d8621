// Resistive model of a supply net
#include "grid.h"

#include <algorithm>
#include <boost/geometry.hpp>
#include <boost/geometry/index/rtree.hpp>
#include <boost/polygon/polygon.hpp>
#include <cmath>
#include <limits>
#include <map>
#include <numeric>
#include <set>
#include <tuple>

#include "power.h"

namespace pdnaug {

namespace {

namespace bp = boost::polygon;
namespace bg = boost::geometry;
namespace bgi = boost::geometry::index;

using PolygonSet = bp::polygon_90_set_data<int>;
using Polygon = bp::polygon_90_with_holes_data<int>;
using BoostRect = bp::rectangle_data<int>;
using TreePoint = bg::model::point<long long, 2, bg::cs::cartesian>;
using TreeValue = std::pair<TreePoint, int>;
using NodeTree = bgi::rtree<TreeValue, bgi::quadratic<16>>;
using TreeBox = bg::model::box<TreePoint>;
using BoxValue = std::pair<TreeBox, int>;
using BoxTree = bgi::rtree<BoxValue, bgi::quadratic<16>>;

// The judge ties a pin's shapes to its pin node through this resistance
constexpr double tie_ohms = 1e-3;

enum NodeType { plain_node = 0, terminal_node = 1 };

struct MeshNode {
  int layer = -1;
  Point at;
  int type = plain_node;
};

struct MeshShape {
  int layer = -1;
  Rect rect;
};

struct LayerLink {
  int a = -1;
  int b = -1;
  int layer = -1;
  Coord length = 0;
  Coord width = 0;
  Coord limit_width = 0;
  Rect box;
};

struct ViaLink {
  int bottom = -1;
  int top = -1;
  int cut_layer = -1;
  int cuts = 0;
  Rect box;
};

struct TieLink {
  int terminal = -1;
  int pin = -1;
};

struct Mesh {
  std::vector<MeshNode> nodes;
  std::vector<int> alias;
  std::map<int, std::vector<Rect>> drawn;
  std::vector<MeshShape> shapes;
  std::vector<LayerLink> layer_links;
  std::vector<ViaLink> via_links;
  std::vector<TieLink> ties;

  int add(int layer, Point at, int type) {
    nodes.push_back({layer, at, type});
    alias.push_back(-1);
    return static_cast<int>(nodes.size()) - 1;
  }

  int resolve(int node) {
    int root = node;
    while (alias[root] >= 0) root = alias[root];
    while (alias[node] >= 0) {
      int next = alias[node];
      alias[node] = root;
      node = next;
    }
    return root;
  }

  bool alive(int node) const { return alias[node] < 0; }
};

bool node_before(const Mesh& mesh, int a, int b) {
  const MeshNode& p = mesh.nodes[a];
  const MeshNode& q = mesh.nodes[b];
  return std::tie(p.layer, p.at.x, p.at.y, p.type, a) < std::tie(q.layer, q.at.x, q.at.y, q.type, b);
}

bool rect_before(const Rect& a, const Rect& b) {
  return std::tie(a.xlo, a.ylo, a.xhi, a.yhi) < std::tie(b.xlo, b.ylo, b.xhi, b.yhi);
}

Rect from_boost(const BoostRect& rect) {
  return Rect{bp::xl(rect), bp::yl(rect), bp::xh(rect), bp::yh(rect)};
}

bool closed_intersect(const Rect& a, const Rect& b) { return a.touches(b); }

// Supply pins of a component on the net
std::vector<int> pins_on_net(const Library& library, const Design& design, int component, int net) {
  std::vector<int> result;
  const Component& placed = design.components[component];
  const Net& the_net = design.nets[net];
  for (std::size_t i = 0; i < placed.pins.size(); ++i) {
    const InstancePin& pin = placed.pins[i];
    bool on_net = pin.net == net;
    if (!on_net && pin.net < 0 && placed.macro >= 0 && pin.macro_pin >= 0) {
      const std::string& name = library.macros[placed.macro].pins[pin.macro_pin].name;
      for (const Connection& connection : the_net.connections) {
        if (connection.component == component && connection.pin == name) on_net = true;
      }
    }
    if (on_net && !pin.shapes.empty()) result.push_back(static_cast<int>(i));
  }
  return result;
}

void slice_layers(const Tech& tech, Mesh& mesh) {
  for (auto& [layer, rects] : mesh.drawn) {
    PolygonSet merged;
    for (const Rect& rect : rects) {
      merged.insert(BoostRect(static_cast<int>(rect.xlo), static_cast<int>(rect.ylo), static_cast<int>(rect.xhi),
                              static_cast<int>(rect.yhi)));
    }
    std::vector<Polygon> polygons;
    merged.get_polygons(polygons);

    // The judge slices horizontal layers with vertical cuts and vertical ones with horizontal cuts
    bp::orientation_2d slicing =
        tech.layers[layer].direction == Direction::Vertical ? bp::orientation_2d(bp::HORIZONTAL)
                                                             : bp::orientation_2d(bp::VERTICAL);
    for (const Polygon& polygon : polygons) {
      PolygonSet single;
      single.insert(polygon);
      std::vector<BoostRect> pieces;
      single.get_rectangles(pieces, slicing);

      // Look up the pieces that meet each one in a packed tree, as a rail with many pin
      // stubs slices into thousands of pieces
      std::vector<BoxValue> boxes;
      boxes.reserve(pieces.size());
      for (std::size_t i = 0; i < pieces.size(); ++i) {
        Rect rect = from_boost(pieces[i]);
        boxes.push_back({TreeBox(TreePoint(rect.xlo, rect.ylo), TreePoint(rect.xhi, rect.yhi)), static_cast<int>(i)});
      }
      BoxTree tree(boxes.begin(), boxes.end());
      std::vector<BoxValue> meeting;

      for (std::size_t i = 0; i < pieces.size(); ++i) {
        Rect rect = from_boost(pieces[i]);
        std::set<std::pair<Coord, Coord>> points;
        meeting.clear();
        tree.query(bgi::intersects(boxes[i].first), std::back_inserter(meeting));
        for (const BoxValue& value : meeting) {
          if (value.second <= static_cast<int>(i)) continue;
          Rect other = from_boost(pieces[value.second]);
          if (closed_intersect(rect, other)) {
            Point center = rect.intersection(other).center();
            points.insert({center.x, center.y});
          }
        }
        Point center = rect.center();
        points.insert({center.x, center.y});
        for (const auto& [x, y] : points) mesh.add(layer, Point{x, y}, plain_node);
        mesh.shapes.push_back({layer, rect});
      }
    }
  }
}

void add_via(const Tech& tech, const ViaDef& via, Point at, Mesh& mesh) {
  std::vector<LayerRect> shapes = via_shapes(via, at);
  std::vector<Rect> cuts;
  Rect box;
  bool first = true;
  for (const LayerRect& shape : shapes) {
    box = first ? shape.rect : box.united(shape.rect);
    first = false;
    if (shape.layer >= 0 && tech.layers[shape.layer].is_cut()) {
      cuts.push_back(shape.rect);
    } else if (shape.layer >= 0 && tech.layers[shape.layer].is_routing()) {
      mesh.drawn[shape.layer].push_back(shape.rect);
    }
  }
  if (cuts.empty() || via.bottom_layer < 0 || via.top_layer < 0) return;

  int cut_layer = via.cut_layer >= 0 ? via.cut_layer : tech.cut_between(via.bottom_layer, via.top_layer);
  Coord pitch = std::min(minimum_node_pitch(tech, via.bottom_layer), minimum_node_pitch(tech, via.top_layer));
  if (box.max_side() < pitch) {
    int bottom = mesh.add(via.bottom_layer, at, plain_node);
    int top = mesh.add(via.top_layer, at, plain_node);
    mesh.via_links.push_back({bottom, top, cut_layer, static_cast<int>(cuts.size()), box});
    return;
  }
  for (const Rect& cut : cuts) {
    int bottom = mesh.add(via.bottom_layer, cut.center(), plain_node);
    int top = mesh.add(via.top_layer, cut.center(), plain_node);
    mesh.via_links.push_back({bottom, top, cut_layer, 1, cut});
  }
}

// Collapse nodes at one point, then merge nodes closer than the minimum pitch on each shape
void merge_nodes(const Tech& tech, Mesh& mesh) {
  std::map<int, std::vector<int>> by_layer;
  for (int node = 0; node < static_cast<int>(mesh.nodes.size()); ++node) {
    if (mesh.nodes[node].layer >= 0) by_layer[mesh.nodes[node].layer].push_back(node);
  }

  std::map<int, std::vector<Rect>> shapes_by_layer;
  for (const MeshShape& shape : mesh.shapes) shapes_by_layer[shape.layer].push_back(shape.rect);

  for (auto& [layer, nodes] : by_layer) {
    std::sort(nodes.begin(), nodes.end(), [&mesh](int a, int b) { return node_before(mesh, a, b); });

    // Same point
    for (std::size_t i = 1; i < nodes.size(); ++i) {
      int previous = mesh.resolve(nodes[i - 1]);
      if (mesh.nodes[nodes[i]].at == mesh.nodes[previous].at) mesh.alias[nodes[i]] = previous;
    }
    nodes.erase(std::remove_if(nodes.begin(), nodes.end(), [&mesh](int node) { return !mesh.alive(node); }),
                nodes.end());

    std::vector<Rect>& rects = shapes_by_layer[layer];
    std::sort(rects.begin(), rects.end(), rect_before);

    // Find the nodes on each shape once, from a packed tree
    std::vector<TreeValue> values;
    values.reserve(nodes.size());
    for (int node : nodes) values.push_back({TreePoint(mesh.nodes[node].at.x, mesh.nodes[node].at.y), node});
    NodeTree tree(values.begin(), values.end());
    std::vector<std::vector<int>> inside(rects.size());
    std::vector<TreeValue> found;
    for (std::size_t r = 0; r < rects.size(); ++r) {
      const Rect& rect = rects[r];
      found.clear();
      tree.query(bgi::covered_by(bg::model::box<TreePoint>(TreePoint(rect.xlo, rect.ylo), TreePoint(rect.xhi, rect.yhi))),
                 std::back_inserter(found));
      inside[r].reserve(found.size());
      for (const TreeValue& value : found) inside[r].push_back(value.second);
    }

    // Nodes on more than one shape are never merged away
    std::vector<int> shape_count(mesh.nodes.size(), 0);
    for (const std::vector<int>& members : inside) {
      for (int node : members) ++shape_count[node];
    }

    const Coord radius = minimum_node_pitch(tech, layer) / 2;
    std::vector<char> removed(mesh.nodes.size(), 0);
    std::vector<std::size_t> used_in(mesh.nodes.size(), rects.size());
    for (std::size_t r = 0; r < rects.size(); ++r) {
      const Rect& rect = rects[r];
      std::vector<int>& members = inside[r];
      std::sort(members.begin(), members.end(), [&mesh](int a, int b) { return node_before(mesh, a, b); });
      Point center = rect.center();

      std::vector<int> shared, on_center, others, candidates;
      for (int node : members) {
        const Point& at = mesh.nodes[node].at;
        if (shape_count[node] > 1) {
          shared.push_back(node);
        } else {
          candidates.push_back(node);
        }
        if (at.x == center.x || at.y == center.y) {
          on_center.push_back(node);
        } else {
          others.push_back(node);
        }
      }

      // Candidates are in node order, so by x first; only those within the radius in x can merge
      auto absorb = [&](const std::vector<int>& keepers) {
        for (int keeper : keepers) {
          if (removed[keeper]) continue;
          const Point& at = mesh.nodes[keeper].at;
          auto first = std::lower_bound(candidates.begin(), candidates.end(), at.x - radius,
                                        [&mesh](int node, Coord x) { return mesh.nodes[node].at.x < x; });
          for (auto it = first; it != candidates.end(); ++it) {
            int node = *it;
            const Point& other = mesh.nodes[node].at;
            if (other.x - at.x > radius) break;
            if (node == keeper || used_in[node] == r) continue;
            if (std::llabs(other.y - at.y) > radius) continue;
            used_in[node] = r;
            removed[node] = 1;
            if (mesh.alive(node)) mesh.alias[node] = mesh.resolve(keeper);
          }
        }
      };
      absorb(shared);
      absorb(on_center);
      absorb(others);
    }
  }
}

void connect_shapes(const Tech& tech, Mesh& mesh) {
  std::map<int, std::vector<int>> by_layer;
  for (int node = 0; node < static_cast<int>(mesh.nodes.size()); ++node) {
    if (mesh.nodes[node].layer >= 0 && mesh.alive(node)) by_layer[mesh.nodes[node].layer].push_back(node);
  }
  std::map<int, NodeTree> trees;
  for (auto& [layer, nodes] : by_layer) {
    std::vector<TreeValue> values;
    values.reserve(nodes.size());
    for (int node : nodes) values.push_back({TreePoint(mesh.nodes[node].at.x, mesh.nodes[node].at.y), node});
    trees.emplace(layer, NodeTree(values.begin(), values.end()));
  }

  for (const MeshShape& shape : mesh.shapes) {
    auto found = trees.find(shape.layer);
    if (found == trees.end()) continue;
    std::vector<TreeValue> members;
    const Rect& rect = shape.rect;
    found->second.query(
        bgi::covered_by(bg::model::box<TreePoint>(TreePoint(rect.xlo, rect.ylo), TreePoint(rect.xhi, rect.yhi))),
        std::back_inserter(members));
    std::sort(members.begin(), members.end(),
              [&mesh](const TreeValue& a, const TreeValue& b) { return node_before(mesh, a.second, b.second); });

    // Chain each node to the nearest node not yet visited
    NodeTree local(members.begin(), members.end());
    for (const TreeValue& member : members) {
      local.remove(member);
      std::vector<TreeValue> nearest;
      local.query(bgi::nearest(member.first, 1), std::back_inserter(nearest));
      if (nearest.empty()) continue;
      const Point& a = mesh.nodes[member.second].at;
      const Point& b = mesh.nodes[nearest.front().second].at;
      Coord dx = std::llabs(a.x - b.x);
      Coord dy = std::llabs(a.y - b.y);
      LayerLink link;
      link.a = member.second;
      link.b = nearest.front().second;
      link.layer = shape.layer;
      if (dx > dy) {
        link.length = dx;
        link.width = rect.height();
        link.box = Rect{std::min(a.x, b.x), rect.ylo, std::max(a.x, b.x), rect.yhi};
      } else {
        link.length = dy;
        link.width = rect.width();
        link.box = Rect{rect.xlo, std::min(a.y, b.y), rect.xhi, std::max(a.y, b.y)};
      }
      bool vertical = tech.layers[shape.layer].direction == Direction::Vertical;
      link.limit_width = vertical ? rect.width() : rect.height();
      mesh.layer_links.push_back(link);
    }
  }
}

}  // namespace

Coord minimum_node_pitch(const Tech& tech, int layer) {
  const Coord limit = static_cast<Coord>(10) * tech.dbu_per_micron;
  if (layer < 0 || layer >= static_cast<int>(tech.layers.size())) return limit;
  Coord pitch = std::max<Coord>(1, tech.layers[layer].pitch);
  return std::min(limit, 10 * pitch);
}

bool build_net_grid(const Tech& tech, const Library& library, const Design& design, int net,
                    const GridOptions& options, NetGrid& grid, std::string& error) {
  if (net < 0 || net >= static_cast<int>(design.nets.size())) {
    error = "no such net";
    return false;
  }
  const Net& the_net = design.nets[net];
  if (!the_net.is_supply()) {
    error = the_net.name + " is not a supply net";
    return false;
  }

  NetGrid fresh;
  fresh.net = net;
  fresh.name = the_net.name;
  fresh.ground = the_net.use == PinUse::Ground;
  Mesh mesh;

  // Special wires and vias
  for (const Wire& wire : the_net.special_wires) {
    if (wire.layer >= 0 && tech.layers[wire.layer].is_routing()) mesh.drawn[wire.layer].push_back(wire.box);
  }
  for (const ViaInstance& via : the_net.special_vias) {
    if (via.via >= 0) add_via(tech, design.vias[via.via], via.at, mesh);
  }

  // Added shapes of this net
  if (options.changes) {
    for (const Addition& addition : options.changes->additions) {
      if (addition.net != the_net.name) continue;
      for (const AddedWire& wire : addition.wires) mesh.drawn[wire.layer].push_back(wire.box());
      for (const AddedVia& via : addition.vias) add_via(tech, options.changes->vias[via.via], via.at, mesh);
    }
  }

  // Block pins count as plain wires, as the judge turns them into wires
  std::vector<LayerRect> pin_shapes;
  for (const BlockPin& pin : design.pins) {
    if (pin.net != net && pin.net_name != the_net.name) continue;
    for (const LayerRect& shape : pin.shapes) {
      if (shape.layer < 0 || !tech.layers[shape.layer].is_routing()) continue;
      mesh.drawn[shape.layer].push_back(shape.rect);
      pin_shapes.push_back(shape);
    }
  }

  // Sources on the pins' highest layer, or the given one
  int source_layer = options.source_layer;
  if (source_layer < 0) {
    for (const LayerRect& shape : pin_shapes) source_layer = std::max(source_layer, shape.layer);
  }
  std::vector<Rect> sources;
  if (options.source_layer >= 0 && pin_shapes.empty()) {
    for (const Rect& rect : mesh.drawn[source_layer]) sources.push_back(rect);
  } else {
    for (const LayerRect& shape : pin_shapes) {
      if (shape.layer == source_layer) sources.push_back(shape.rect);
    }
  }
  if (source_layer < 0 || sources.empty()) {
    error = the_net.name + " has no block pin to feed it; give set_sources";
    return false;
  }
  fresh.source_layer = source_layer;
  for (const Rect& source : sources) mesh.add(source_layer, source.center(), terminal_node);

  // Instance supply pins
  struct PinNode {
    int component;
    int macro_pin;
    int node;
  };
  std::vector<PinNode> pin_nodes;
  for (int component = 0; component < static_cast<int>(design.components.size()); ++component) {
    const Component& placed = design.components[component];
    if (placed.status == PlacementStatus::Unplaced) continue;
    for (int index : pins_on_net(library, design, component, net)) {
      const InstancePin& pin = placed.pins[index];
      int pin_node = -1;
      for (const LayerRect& shape : pin.shapes) {
        if (shape.layer < 0 || !tech.layers[shape.layer].is_routing()) continue;
        if (pin_node < 0) {
          pin_node = static_cast<int>(mesh.nodes.size());
          mesh.nodes.push_back({-1, shape.rect.center(), plain_node});
          mesh.alias.push_back(-1);
        }
        mesh.drawn[shape.layer].push_back(shape.rect);
        int terminal = mesh.add(shape.layer, shape.rect.center(), terminal_node);
        mesh.ties.push_back({terminal, pin_node});
      }
      if (pin_node >= 0) pin_nodes.push_back({component, pin.macro_pin, pin_node});
    }
  }

  // Shapes, sliced, with their nodes
  slice_layers(tech, mesh);

  // Filler nodes along the top layer, where the sources land
  int top = -1;
  for (const MeshNode& node : mesh.nodes) top = std::max(top, node.layer);
  if (top >= 0) {
    const Coord step = minimum_node_pitch(tech, top);
    const Coord radius = step / 2;
    std::vector<MeshShape> top_shapes;
    for (const MeshShape& shape : mesh.shapes) {
      if (shape.layer == top) top_shapes.push_back(shape);
    }
    for (const MeshShape& shape : top_shapes) {
      const Rect& rect = shape.rect;
      bool along_x = rect.width() > rect.height();
      Point at = along_x ? Point{rect.xlo + radius, rect.center().y} : Point{rect.center().x, rect.ylo + radius};
      while (rect.contains(at)) {
        mesh.add(top, at, plain_node);
        if (along_x) {
          at.x += step;
        } else {
          at.y += step;
        }
      }
    }
  }

  merge_nodes(tech, mesh);
  connect_shapes(tech, mesh);

  // Gather resistors, parallel duplicates combined
  struct Link {
    ElementKind kind;
    int layer;
    Rect box;
    Coord length;
    Coord width;
    Coord limit_width;
    int cuts;
  };
  std::map<std::tuple<int, int, int>, Link> links;
  std::vector<std::tuple<int, int, int>> order;
  auto add_link = [&](int a, int b, const Link& link) {
    a = mesh.resolve(a);
    b = mesh.resolve(b);
    if (a == b) return;
    if (a > b) std::swap(a, b);
    std::tuple<int, int, int> key{a, b, static_cast<int>(link.kind)};
    auto found = links.find(key);
    if (found == links.end()) {
      links.emplace(key, link);
      order.push_back(key);
      return;
    }
    if (link.kind == ElementKind::Wire) {
      found->second.width += link.width;
      found->second.limit_width += link.limit_width;
    }
    if (link.kind == ElementKind::Via) found->second.cuts += link.cuts;
    found->second.box = found->second.box.united(link.box);
  };
  for (const LayerLink& link : mesh.layer_links) {
    if (link.length > 0 && link.width > 0)
      add_link(link.a, link.b, {ElementKind::Wire, link.layer, link.box, link.length, link.width, link.limit_width, 0});
  }
  for (const ViaLink& link : mesh.via_links) {
    add_link(link.bottom, link.top, {ElementKind::Via, link.cut_layer, link.box, 0, 0, 0, link.cuts});
  }
  for (const TieLink& link : mesh.ties) {
    add_link(link.terminal, link.pin, {ElementKind::Tie, -1, Rect{}, 0, 0, 0, 0});
  }

  // Sources: live nodes of the source layer under a source shape, else the nearest on its wire
  std::set<int> held;
  std::vector<int> source_layer_nodes;
  for (int node = 0; node < static_cast<int>(mesh.nodes.size()); ++node) {
    if (mesh.alive(node) && mesh.nodes[node].layer == source_layer) source_layer_nodes.push_back(node);
  }
  for (const Rect& source : sources) {
    bool found = false;
    for (int node : source_layer_nodes) {
      if (source.contains(mesh.nodes[node].at)) {
        held.insert(node);
        found = true;
      }
    }
    if (found) continue;
    double best = std::numeric_limits<double>::max();
    int nearest = -1;
    for (const MeshShape& shape : mesh.shapes) {
      if (shape.layer != source_layer || !shape.rect.overlaps(source)) continue;
      for (int node : source_layer_nodes) {
        if (!shape.rect.contains(mesh.nodes[node].at)) continue;
        double d = distance(source, Rect{mesh.nodes[node].at.x, mesh.nodes[node].at.y, mesh.nodes[node].at.x,
                                         mesh.nodes[node].at.y});
        if (d < best) {
          best = d;
          nearest = node;
        }
      }
    }
    if (nearest >= 0) held.insert(nearest);
  }
  if (held.empty()) {
    error = the_net.name + ": no node lies under its sources on " + tech.layers[source_layer].name;
    return false;
  }

  // Number the nodes that carry a resistor
  std::vector<int> number(mesh.nodes.size(), -1);
  auto number_of = [&](int node) {
    if (number[node] < 0) {
      number[node] = fresh.network.add_node();
      fresh.nodes.push_back({mesh.nodes[node].layer, mesh.nodes[node].at});
    }
    return number[node];
  };
  std::map<std::string, int> serial;
  for (const auto& key : order) {
    const Link& link = links.at(key);
    GridElement element;
    element.kind = link.kind;
    element.layer = link.layer;
    element.box = link.box;
    element.width = link.width;
    element.limit_width = link.limit_width;
    element.cuts = link.cuts;
    double ohms = tie_ohms;
    if (link.kind == ElementKind::Wire) {
      ohms = tech.layers[link.layer].resistance * static_cast<double>(link.length) / static_cast<double>(link.width);
    } else if (link.kind == ElementKind::Via) {
      ohms = tech.layers[link.layer].resistance / link.cuts;
    }
    if (!(ohms > 0.0)) {
      error = (link.layer >= 0 ? tech.layers[link.layer].name : std::string("pin tie")) +
              " has no resistance in the technology LEF";
      return false;
    }
    if (link.kind != ElementKind::Tie) {
      int n = ++serial[tech.layers[link.layer].name];
      element.name = the_net.name + "/" + tech.layers[link.layer].name + "/" + std::to_string(n);
    }
    fresh.network.add_resistor(number_of(std::get<0>(key)), number_of(std::get<1>(key)), ohms);
    fresh.elements.push_back(element);
  }
  for (int node : held) {
    if (number[node] >= 0) fresh.network.held.push_back(number[node]);
  }
  fresh.source_nodes = static_cast<int>(fresh.network.held.size());

  // Loads, current shared equally over an instance's pins on the net
  std::map<int, int> pins_per_component;
  for (const PinNode& pin : pin_nodes) {
    if (number[pin.node] >= 0) ++pins_per_component[pin.component];
  }
  for (const PinNode& pin : pin_nodes) {
    if (number[pin.node] < 0) continue;
    GridLoad load{pin.component, pin.macro_pin, number[pin.node], pins_per_component[pin.component]};
    fresh.loads_of_component[pin.component].push_back(static_cast<int>(fresh.loads.size()));
    fresh.loads.push_back(load);
  }

  // Islands: refuse one that feeds a load, drop the rest
  std::vector<int> floating = floating_nodes(fresh.network);
  if (!floating.empty()) {
    std::set<int> floating_set(floating.begin(), floating.end());
    for (const GridLoad& load : fresh.loads) {
      if (floating_set.count(load.node)) {
        error = the_net.name + ": instance " + design.components[load.component].name +
                " is on a piece of the net that no source reaches";
        return false;
      }
    }

    std::vector<int> renumber(fresh.network.node_count, -1);
    NetGrid kept;
    kept.net = fresh.net;
    kept.name = fresh.name;
    kept.ground = fresh.ground;
    kept.source_layer = fresh.source_layer;
    for (int node = 0; node < fresh.network.node_count; ++node) {
      if (floating_set.count(node)) continue;
      renumber[node] = kept.network.add_node();
      kept.nodes.push_back(fresh.nodes[node]);
    }
    for (std::size_t r = 0; r < fresh.network.resistors.size(); ++r) {
      const Resistor& resistor = fresh.network.resistors[r];
      if (renumber[resistor.a] < 0) continue;
      kept.network.add_resistor(renumber[resistor.a], renumber[resistor.b], resistor.ohms);
      kept.elements.push_back(fresh.elements[r]);
    }
    for (int node : fresh.network.held) kept.network.held.push_back(renumber[node]);
    kept.source_nodes = static_cast<int>(kept.network.held.size());
    for (GridLoad load : fresh.loads) {
      load.node = renumber[load.node];
      kept.loads_of_component[load.component].push_back(static_cast<int>(kept.loads.size()));
      kept.loads.push_back(load);
    }
    kept.notes.push_back(std::to_string(floating.size()) + " nodes on pieces without a source or a load left out");
    fresh = std::move(kept);
  }

  grid = std::move(fresh);
  return true;
}

std::vector<double> load_currents(const NetGrid& grid, const Design& design,
                                  const std::unordered_map<std::string, double>& watts_by_instance,
                                  double volts) {
  std::vector<double> currents(grid.network.node_count, 0.0);
  for (const auto& [component, loads] : grid.loads_of_component) {
    auto found = watts_by_instance.find(plain_name(design.components[component].name));
    if (found == watts_by_instance.end() || found->second <= 0.0) continue;
    double amps = found->second / volts;
    for (int index : loads) {
      const GridLoad& load = grid.loads[index];
      currents[load.node] += amps / load.pins_on_net;
    }
  }
  return currents;
}

}  // namespace pdnaug
