// Technology, library and design
#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

#include "geometry.h"

namespace pdnaug {

enum class LayerType { Routing, Cut, Masterslice, Overlap, Implant, Other };
enum class Direction { None, Horizontal, Vertical };

// SPACINGTABLE PARALLELRUNLENGTH, rows by width and columns by parallel run
struct SpacingTable {
  std::vector<Coord> parallel_runs;
  std::vector<Coord> widths;
  std::vector<std::vector<Coord>> spacings;

  bool empty() const { return widths.empty(); }
  Coord lookup(Coord width, Coord run) const;
  Coord largest() const;
};

// SPACING s ADJACENTCUTS n WITHIN d
struct AdjacentCutRule {
  Coord spacing = 0;
  int cuts = 0;
  Coord within = 0;
};

// MINIMUMCUT n WIDTH w
struct MinimumCutRule {
  int cuts = 0;
  Coord width = 0;
};

// Overhang of metal around a cut, first and second value as in LEF
struct Enclosure {
  Coord first = 0;
  Coord second = 0;
  bool given = false;
};

struct Layer {
  std::string name;
  int index = -1;
  LayerType type = LayerType::Other;
  Direction direction = Direction::None;

  // Routing layer geometry
  Coord pitch = 0;
  Coord offset = 0;
  Coord width = 0;
  Coord min_width = 0;
  Coord max_width = 0;
  std::int64_t min_area = 0;
  Coord spacing = 0;
  SpacingTable spacing_table;
  std::vector<MinimumCutRule> minimum_cuts;

  // Kit rules not in the LEF, from set_layer_rule. Wide spacing applies above wide_width
  // when the parallel run exceeds wide_run.
  Coord notch_spacing = 0;
  Coord wide_width = 0;
  Coord wide_run = 0;
  Coord wide_spacing = 0;

  // Cut layer geometry
  Coord cut_size = 0;
  Coord cut_spacing = 0;
  std::vector<AdjacentCutRule> adjacent_cuts;
  Enclosure enclosure;
  Enclosure enclosure_below;
  Enclosure enclosure_above;

  // Electrical, ohm per square for routing and ohm per cut for cut layers
  double resistance = 0.0;
  // DCCURRENTDENSITY AVERAGE, mA per um of width or mA per cut
  double current_density = 0.0;

  // Density in percent, window and step in database units
  double min_density = 0.0;
  double max_density = 0.0;
  Coord density_window_x = 0;
  Coord density_window_y = 0;
  Coord density_step = 0;

  bool is_routing() const { return type == LayerType::Routing; }
  bool is_cut() const { return type == LayerType::Cut; }

  // Spacing to a neighbour for the wider width of the pair and their parallel run
  Coord required_spacing(Coord width, Coord run) const;
};

struct LayerRect {
  int layer = -1;
  Rect rect;
};

// Fixed via from LEF or DEF, shapes relative to its origin
struct ViaDef {
  std::string name;
  bool is_default = false;
  std::vector<LayerRect> shapes;
  int bottom_layer = -1;
  int cut_layer = -1;
  int top_layer = -1;
  int cut_count = 0;
  // Whole via, ohm
  double resistance = 0.0;

  // Array parameters when it came from a via rule or was generated
  std::string rule;
  int rows = 0;
  int cols = 0;

  Rect layer_box(int layer) const;
};

// VIARULE GENERATE
struct ViaRule {
  std::string name;
  int bottom_layer = -1;
  int cut_layer = -1;
  int top_layer = -1;
  Enclosure bottom_enclosure;
  Enclosure top_enclosure;
  Rect cut_rect;
  Coord step_x = 0;
  Coord step_y = 0;
  double resistance = 0.0;
};

struct Tech {
  int dbu_per_micron = 0;
  Coord manufacturing_grid = 0;
  std::vector<Layer> layers;
  std::unordered_map<std::string, int> layer_index;
  std::vector<ViaDef> vias;
  std::unordered_map<std::string, int> via_index;
  std::vector<ViaRule> via_rules;

  bool loaded() const { return dbu_per_micron > 0 && !layers.empty(); }
  int find_layer(const std::string& name) const;
  int find_via(const std::string& name) const;
  const ViaRule* find_via_rule(int cut_layer) const;

  // Routing layers in order, and the cut layers between neighbours
  int routing_above(int layer) const;
  int routing_below(int layer) const;
  int cut_between(int lower, int upper) const;
};

enum class PinDirection { Input, Output, Inout, Feedthru, Unknown };
enum class PinUse { Signal, Power, Ground, Clock, Analog, Reset, Scan, Tieoff, Unknown };

const char* pin_use_name(PinUse use);
bool parse_pin_use(const std::string& text, PinUse& use);
bool parse_pin_direction(const std::string& text, PinDirection& direction);

struct MacroPin {
  std::string name;
  PinDirection direction = PinDirection::Unknown;
  PinUse use = PinUse::Signal;
  std::vector<LayerRect> shapes;
};

struct Macro {
  std::string name;
  std::string macro_class;
  std::string site;
  Coord width = 0;
  Coord height = 0;
  Point origin;
  std::vector<MacroPin> pins;
  std::unordered_map<std::string, int> pin_index;
  std::vector<LayerRect> obstructions;

  // CLASS BLOCK, such as an SRAM
  bool is_block() const;
  int find_pin(const std::string& name) const;
};

struct Library {
  std::vector<Macro> macros;
  std::unordered_map<std::string, int> macro_index;

  int find_macro(const std::string& name) const;
};

enum class PlacementStatus { Unplaced, Placed, Fixed, Cover, Firm };

// Pin of a placed instance, shapes in block coordinates
struct InstancePin {
  int macro_pin = -1;
  int net = -1;
  std::vector<LayerRect> shapes;
};

struct Component {
  std::string name;
  int macro = -1;
  PlacementStatus status = PlacementStatus::Unplaced;
  Point location;
  Orientation orientation = Orientation::N;
  Rect box;
  std::vector<InstancePin> pins;
  std::vector<LayerRect> obstructions;
};

// Block pin, shapes of every PORT placed
struct BlockPin {
  std::string name;
  std::string net_name;
  int net = -1;
  PinDirection direction = PinDirection::Unknown;
  PinUse use = PinUse::Signal;
  bool special = false;
  std::vector<LayerRect> shapes;
};

enum class WireShape {
  None, Ring, PadRing, BlockRing, Stripe, FollowPin, IoWire, CoreWire, BlockWire, BlockageWire,
  FillWire, FillWireOpc, DrcFill
};

const char* wire_shape_name(WireShape shape);
bool parse_wire_shape(const std::string& text, WireShape& shape);

// Straight wire piece whose box already holds its width and end extensions
struct Wire {
  int layer = -1;
  Coord width = 0;
  Point from;
  Point to;
  Rect box;
  WireShape shape = WireShape::None;
};

struct ViaInstance {
  // Index into Design::vias
  int via = -1;
  Point at;
  WireShape shape = WireShape::None;
};

// Router patch, a RECT at a point or a VIRTUAL link with no metal
struct Patch {
  int layer = -1;
  Rect box;
  bool is_virtual = false;
  Point from;
  Point to;
};

struct Connection {
  // -1 for a block pin, -2 for the DEF wildcard '*' (every component with that pin)
  int component = -1;
  std::string pin;
};

struct Net {
  std::string name;
  PinUse use = PinUse::Signal;
  bool special = false;
  std::vector<Connection> connections;
  std::vector<Wire> special_wires;
  std::vector<ViaInstance> special_vias;
  std::vector<Wire> wires;
  std::vector<ViaInstance> vias;
  std::vector<Patch> patches;

  bool is_supply() const { return use == PinUse::Power || use == PinUse::Ground; }
};

struct Row {
  std::string name;
  std::string site;
  Point origin;
  Orientation orientation = Orientation::N;
  int count_x = 1;
  int count_y = 1;
  Coord step_x = 0;
  Coord step_y = 0;
};

// TRACKS X runs vertical lines at x = start + i * step
struct Track {
  bool x = true;
  Coord start = 0;
  int count = 0;
  Coord step = 0;
  std::vector<int> layers;
};

struct Blockage {
  bool placement = false;
  // Routing blockage layer, -1 for a placement blockage
  int layer = -1;
  Rect box;
  std::string component;
  Coord spacing = 0;
  Coord design_rule_width = 0;
  bool pushdown = false;
  bool fills = false;
};

struct FillShape {
  int layer = -1;
  Rect box;
};

struct Design {
  std::string name;
  int dbu_per_micron = 0;
  Rect die;
  std::vector<Row> rows;
  std::vector<Track> tracks;
  std::vector<ViaDef> vias;
  std::unordered_map<std::string, int> via_index;
  std::vector<Component> components;
  std::unordered_map<std::string, int> component_index;
  std::vector<BlockPin> pins;
  std::vector<Net> nets;
  std::unordered_map<std::string, int> net_index;
  std::vector<Blockage> blockages;
  std::vector<FillShape> fills;

  bool loaded() const { return dbu_per_micron > 0; }
  int find_component(const std::string& name) const;
  int find_net(const std::string& name) const;
  int find_via(const std::string& name) const;

  // Nets with USE POWER or USE GROUND
  std::vector<int> supply_nets() const;
};

// Placed shapes of a via
std::vector<LayerRect> via_shapes(const ViaDef& via, Point at);

}  // namespace pdnaug
