// Resistive model of a supply net
#pragma once

#include <string>
#include <unordered_map>
#include <vector>

#include "changes.h"
#include "db.h"
#include "solver.h"

namespace pdnaug {

enum class ElementKind { Wire, Via, Tie };

// One resistor of the network, parallel to Network::resistors
struct GridElement {
  ElementKind kind = ElementKind::Wire;
  // Routing layer of a wire, cut layer of a via, -1 for a pin tie
  int layer = -1;
  Rect box;
  // Wire width across the current as the judge's mesh takes it, database units
  Coord width = 0;
  // Width of the sliced shape across the layer's preferred direction, for the current-density
  // limit; a thin slice of a rail has the rail's width here and its own in width
  Coord limit_width = 0;
  int cuts = 0;
  std::string name;
};

struct GridNode {
  // -1 for the node of an instance pin
  int layer = -1;
  Point at;
};

// Supply pin of an instance, drawing its share of the instance's current at one node
struct GridLoad {
  int component = -1;
  int macro_pin = -1;
  int node = -1;
  // Pins of this instance on this net, the current is shared equally
  int pins_on_net = 1;
};

struct NetGrid {
  int net = -1;
  std::string name;
  bool ground = false;
  Network network;
  std::vector<GridNode> nodes;
  std::vector<GridElement> elements;
  std::vector<GridLoad> loads;
  std::unordered_map<int, std::vector<int>> loads_of_component;
  int source_layer = -1;
  int source_nodes = 0;
  std::vector<std::string> notes;
};

struct GridOptions {
  // Layer of the sources, -1 for the block pins' highest layer
  int source_layer = -1;
  // Shapes of these additions are part of the net
  const ChangeSet* changes = nullptr;
};

// Node pitch below which the judge merges nodes on a layer: ten pitches, at most 10 um
Coord minimum_node_pitch(const Tech& tech, int layer);

// Builds the network of one supply net; fails with a message when the net cannot be solved
bool build_net_grid(const Tech& tech, const Library& library, const Design& design, int net,
                    const GridOptions& options, NetGrid& grid, std::string& error);

// Node currents in amperes for instance powers in watts at the given supply
std::vector<double> load_currents(const NetGrid& grid, const Design& design,
                                  const std::unordered_map<std::string, double>& watts_by_instance,
                                  double volts);

}  // namespace pdnaug
