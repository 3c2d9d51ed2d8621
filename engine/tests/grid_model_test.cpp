// Grid model of small nets
#include <cmath>
#include <cstdio>
#include <string>
#include <unordered_map>
#include <vector>

#include "db.h"
#include "grid.h"
#include "solver.h"

using namespace pdnaug;

namespace {

int failures = 0;

void expect(const std::string& what, bool ok) {
  std::printf("  %-58s %s\n", what.c_str(), ok ? "ok" : "FAIL");
  if (!ok) ++failures;
}

void expect_near(const std::string& what, double got, double want, double tolerance) {
  bool ok = std::fabs(got - want) <= tolerance * std::max(1e-12, std::fabs(want));
  std::printf("  %-58s got %.6g want %.6g %s\n", what.c_str(), got, want, ok ? "ok" : "FAIL");
  if (!ok) ++failures;
}

Coord um(double value) { return static_cast<Coord>(std::llround(value * 1000)); }

Tech make_tech() {
  Tech tech;
  tech.dbu_per_micron = 1000;
  auto layer = [&tech](const char* name, LayerType type, Direction direction, Coord pitch, double ohms,
                       double density) {
    Layer entry;
    entry.name = name;
    entry.index = static_cast<int>(tech.layers.size());
    entry.type = type;
    entry.direction = direction;
    entry.pitch = pitch;
    entry.resistance = ohms;
    entry.current_density = density;
    tech.layer_index[name] = entry.index;
    tech.layers.push_back(entry);
  };
  layer("Metal1", LayerType::Routing, Direction::Horizontal, 420, 0.135, 1.0);
  layer("Via1", LayerType::Cut, Direction::None, 0, 20.0, 0.4);
  layer("Metal2", LayerType::Routing, Direction::Vertical, 480, 0.103, 2.0);
  return tech;
}

Wire wire(int layer, double x1, double y1, double x2, double y2, double width) {
  Wire result;
  result.layer = layer;
  result.width = um(width);
  result.from = {um(x1), um(y1)};
  result.to = {um(x2), um(y2)};
  Coord half = result.width / 2;
  result.box = Rect{std::min(result.from.x, result.to.x) - (y1 == y2 ? 0 : half),
                    std::min(result.from.y, result.to.y) - (y1 == y2 ? half : 0),
                    std::max(result.from.x, result.to.x) + (y1 == y2 ? 0 : half),
                    std::max(result.from.y, result.to.y) + (y1 == y2 ? half : 0)};
  result.shape = WireShape::Stripe;
  return result;
}

LayerRect shape(int layer, double x1, double y1, double x2, double y2) {
  return {layer, Rect{um(x1), um(y1), um(x2), um(y2)}};
}

Design make_design(const char* net_name, PinUse use) {
  Design design;
  design.dbu_per_micron = 1000;
  design.die = Rect{0, 0, um(200), um(200)};
  Net net;
  net.name = net_name;
  net.use = use;
  net.special = true;
  design.nets.push_back(net);
  design.net_index[net_name] = 0;
  return design;
}

void add_component(Design& design, Library& library, const char* name, const char* master,
                   const std::vector<std::pair<std::string, std::vector<LayerRect>>>& pins) {
  Macro macro;
  macro.name = master;
  macro.macro_class = "BLOCK";
  Component component;
  component.name = name;
  component.macro = static_cast<int>(library.macros.size());
  component.status = PlacementStatus::Placed;
  for (const auto& [pin_name, shapes] : pins) {
    MacroPin pin;
    pin.name = pin_name;
    pin.use = PinUse::Power;
    macro.pin_index[pin_name] = static_cast<int>(macro.pins.size());
    macro.pins.push_back(pin);
    InstancePin placed;
    placed.macro_pin = static_cast<int>(macro.pins.size()) - 1;
    placed.net = 0;
    placed.shapes = shapes;
    component.pins.push_back(placed);
  }
  library.macro_index[master] = component.macro;
  library.macros.push_back(macro);
  design.component_index[name] = static_cast<int>(design.components.size());
  design.components.push_back(component);
}

// Drops of the grid for the given instance powers at 1 V
bool solve(const NetGrid& grid, const Design& design, const std::unordered_map<std::string, double>& watts,
           std::vector<double>& drop, std::vector<double>& currents) {
  Solver solver;
  std::string error;
  if (!solver.factor(grid.network, error)) {
    std::printf("    %s\n", error.c_str());
    return false;
  }
  if (!solver.drops(load_currents(grid, design, watts, 1.0), drop, error)) return false;
  currents = solver.resistor_currents(drop);
  return true;
}

// A 100 um Metal1 rail fed through one Via1 cut at its left end and loaded at its right end.
// The feed is a Metal2 pin small enough that all its nodes fold into one, and Metal1 is not
// the top layer, so it gets no filler nodes. The Metal1 nodes sit at the via (0.5 um), the
// rail centre (50 um) and the load pin centre (99.5 um), so the drop is
// I * (20 + 0.135 * 99 / 0.44) plus the 1 mohm tie.
void rail() {
  std::printf("rail against its closed form\n");
  Tech tech = make_tech();
  Library library;
  Design design = make_design("VDD", PinUse::Power);
  design.nets[0].special_wires.push_back(wire(0, 0, 10, 100, 10, 0.44));
  design.nets[0].special_wires.push_back(wire(2, 0.5, 9, 0.5, 11, 1.0));
  ViaDef via;
  via.name = "V1_1";
  via.bottom_layer = 0;
  via.cut_layer = 1;
  via.top_layer = 2;
  via.cut_count = 1;
  via.shapes = {shape(0, -0.3, -0.2, 0.3, 0.2), shape(1, -0.095, -0.095, 0.095, 0.095), shape(2, -0.3, -0.3, 0.3, 0.3)};
  design.vias.push_back(via);
  design.nets[0].special_vias.push_back({0, Point{um(0.5), um(10)}, WireShape::Stripe});
  BlockPin pin;
  pin.name = "VDD";
  pin.net_name = "VDD";
  pin.net = 0;
  pin.use = PinUse::Power;
  pin.shapes.push_back(shape(2, 0, 9, 1, 11));
  design.pins.push_back(pin);
  add_component(design, library, "load", "CELL", {{"VDD", {shape(0, 99, 9.78, 100, 10.22)}}});

  NetGrid grid;
  std::string error;
  bool built = build_net_grid(tech, library, design, 0, GridOptions{}, grid, error);
  expect("grid builds", built);
  if (!built) {
    std::printf("    %s\n", error.c_str());
    return;
  }
  expect("one source node", grid.source_nodes == 1);
  std::vector<double> drop, currents;
  expect("solves", solve(grid, design, {{"load", 1e-3}}, drop, currents));
  double want = 1e-3 * (20.0 + 0.135 * 99.0 / 0.44 + 1e-3);
  expect_near("drop at the load pin (V)", drop[grid.loads[0].node], want, 1e-9);

  double largest = 0.0;
  for (std::size_t r = 0; r < currents.size(); ++r) {
    if (grid.elements[r].kind == ElementKind::Wire) largest = std::max(largest, std::fabs(currents[r]));
  }
  expect_near("every rail piece carries the load current (A)", largest, 1e-3, 1e-9);
  expect("elements named NET/LAYER/N", grid.elements[0].name.rfind("VDD/Metal1/", 0) == 0);
}

// A macro with a small VDD! pin and a VDDARRAY! pin five times its area: the judge
// puts half of the instance's current on each pin whatever their areas
void macro_pins() {
  std::printf("macro with unequal supply pins\n");
  Tech tech = make_tech();
  Library library;
  Design design = make_design("VDD", PinUse::Power);
  design.nets[0].special_wires.push_back(wire(2, 10, 0, 10, 100, 2.0));
  design.nets[0].special_wires.push_back(wire(2, 50, 0, 50, 100, 2.0));
  BlockPin pin;
  pin.name = "VDD";
  pin.net_name = "VDD";
  pin.net = 0;
  pin.use = PinUse::Power;
  pin.shapes.push_back(shape(2, 0, 98, 60, 100));
  design.pins.push_back(pin);
  add_component(design, library, "ram", "RAM",
                {{"VDD!", {shape(2, 9, 0, 11, 10)}},
                 {"VDDARRAY!", {shape(2, 45, 0, 55, 10), shape(2, 45, 12, 55, 20)}}});

  NetGrid grid;
  std::string error;
  bool built = build_net_grid(tech, library, design, 0, GridOptions{}, grid, error);
  expect("grid builds", built);
  if (!built) {
    std::printf("    %s\n", error.c_str());
    return;
  }
  expect("two pin loads", grid.loads.size() == 2);
  std::vector<double> drop, currents;
  expect("solves", solve(grid, design, {{"ram", 2e-3}}, drop, currents));

  // Sum the tie currents into each pin node
  std::vector<double> into(grid.network.node_count, 0.0);
  for (std::size_t r = 0; r < currents.size(); ++r) {
    if (grid.elements[r].kind != ElementKind::Tie) continue;
    into[grid.network.resistors[r].a] -= currents[r];
    into[grid.network.resistors[r].b] += currents[r];
  }
  for (const GridLoad& load : grid.loads) {
    std::string name = library.macros[0].pins[load.macro_pin].name;
    expect_near("current into " + name + " (A)", std::fabs(into[load.node]), 1e-3, 1e-9);
  }
  expect("VDDARRAY! shapes joined at one pin node", grid.loads_of_component.at(0).size() == 2);
}

// A 2 by 2 via array smaller than the node pitch is one resistor of four cuts;
// a 12-cut array 6 um long gets a node per cut that merging folds together again
void via_arrays() {
  std::printf("via arrays\n");
  Tech tech = make_tech();
  Library library;

  for (int columns : {2, 12}) {
    Design design = make_design("VSS", PinUse::Ground);
    ViaDef via;
    via.name = "V1_" + std::to_string(columns);
    via.bottom_layer = 0;
    via.cut_layer = 1;
    via.top_layer = 2;
    double length = 0.48 * columns + 0.2;
    via.shapes.push_back({0, Rect{0, 0, um(length), um(1.0)}});
    via.shapes.push_back({2, Rect{0, 0, um(length), um(1.0)}});
    for (int c = 0; c < columns; ++c) {
      for (int r = 0; r < 2; ++r) {
        double x = 0.2 + 0.48 * c;
        double y = 0.2 + 0.48 * r;
        via.shapes.push_back({1, Rect{um(x), um(y), um(x + 0.19), um(y + 0.19)}});
      }
    }
    via.cut_count = 2 * columns;
    design.vias.push_back(via);
    design.nets[0].special_vias.push_back({0, Point{um(50), um(50)}, WireShape::Stripe});
    design.nets[0].special_wires.push_back(wire(0, 40, 50.5, 60, 50.5, 1.0));
    design.nets[0].special_wires.push_back(wire(2, 50.5, 30, 50.5, 70, 1.0));

    BlockPin pin;
    pin.name = "VSS";
    pin.net_name = "VSS";
    pin.net = 0;
    pin.use = PinUse::Ground;
    pin.shapes.push_back(shape(2, 50, 68, 51, 70));
    design.pins.push_back(pin);
    add_component(design, library, "cell", "CELL", {{"VSS", {shape(0, 40, 50, 41, 51)}}});
    design.components.back().pins[0].net = 0;
    library.macros.back().pins[0].use = PinUse::Ground;

    NetGrid grid;
    std::string error;
    bool built = build_net_grid(tech, library, design, 0, GridOptions{}, grid, error);
    expect(std::to_string(2 * columns) + "-cut grid builds", built);
    if (!built) {
      std::printf("    %s\n", error.c_str());
      continue;
    }
    double conductance = 0.0;
    int cuts = 0;
    for (std::size_t r = 0; r < grid.elements.size(); ++r) {
      if (grid.elements[r].kind != ElementKind::Via) continue;
      conductance += 1.0 / grid.network.resistors[r].ohms;
      cuts += grid.elements[r].cuts;
    }
    expect(std::to_string(2 * columns) + " cuts counted", cuts == 2 * columns);
    expect_near("via conductance of " + std::to_string(2 * columns) + " cuts (S)", conductance,
                2.0 * columns / 20.0, 1e-9);
  }
}

void refusals() {
  std::printf("nets that cannot be solved\n");
  Tech tech = make_tech();
  Library library;
  Design design = make_design("VDD", PinUse::Power);
  design.nets[0].special_wires.push_back(wire(0, 0, 10, 100, 10, 0.44));
  NetGrid grid;
  std::string error;
  expect("net without a block pin refused", !build_net_grid(tech, library, design, 0, GridOptions{}, grid, error));
  std::printf("    %s\n", error.c_str());

  // A load on a rail that does not reach the fed rail
  BlockPin pin;
  pin.name = "VDD";
  pin.net_name = "VDD";
  pin.net = 0;
  pin.use = PinUse::Power;
  pin.shapes.push_back(shape(0, 0, 9.78, 1, 10.22));
  design.pins.push_back(pin);
  design.nets[0].special_wires.push_back(wire(0, 0, 30, 100, 30, 0.44));
  add_component(design, library, "island", "CELL", {{"VDD", {shape(0, 50, 29.78, 51, 30.22)}}});
  expect("load on an island refused", !build_net_grid(tech, library, design, 0, GridOptions{}, grid, error));
  std::printf("    %s\n", error.c_str());
}

}  // namespace

int main() {
  rail();
  macro_pins();
  via_arrays();
  refusals();
  std::printf("%s: %d failures\n", failures ? "FAIL" : "PASS", failures);
  return failures ? 1 : 0;
}
