// Technology, library and design
#include "db.h"

namespace pdnaug {

Coord SpacingTable::lookup(Coord width, Coord run) const {
  if (widths.empty()) return 0;

  // Take the last row and column whose bound the width and run exceed
  std::size_t row = 0;
  for (std::size_t i = 1; i < widths.size(); ++i) {
    if (width > widths[i]) row = i;
  }
  std::size_t column = 0;
  for (std::size_t j = 1; j < parallel_runs.size(); ++j) {
    if (run > parallel_runs[j]) column = j;
  }
  return spacings[row][column];
}

Coord SpacingTable::largest() const {
  Coord result = 0;
  for (const auto& row : spacings) {
    for (Coord value : row) result = std::max(result, value);
  }
  return result;
}

Coord Layer::required_spacing(Coord wider_width, Coord run) const {
  Coord result = spacing;
  if (!spacing_table.empty()) result = std::max(result, spacing_table.lookup(wider_width, run));
  if (wide_width > 0 && wider_width > wide_width && run > wide_run) result = std::max(result, wide_spacing);
  return result;
}

Rect ViaDef::layer_box(int layer) const {
  Rect box;
  bool first = true;
  for (const auto& shape : shapes) {
    if (shape.layer != layer) continue;
    box = first ? shape.rect : box.united(shape.rect);
    first = false;
  }
  return box;
}

int Tech::find_layer(const std::string& name) const {
  auto it = layer_index.find(name);
  return it == layer_index.end() ? -1 : it->second;
}

int Tech::find_via(const std::string& name) const {
  auto it = via_index.find(name);
  return it == via_index.end() ? -1 : it->second;
}

const ViaRule* Tech::find_via_rule(int cut_layer) const {
  for (const auto& rule : via_rules) {
    if (rule.cut_layer == cut_layer) return &rule;
  }
  return nullptr;
}

int Tech::routing_above(int layer) const {
  for (int i = layer + 1; i < static_cast<int>(layers.size()); ++i) {
    if (layers[i].is_routing()) return i;
  }
  return -1;
}

int Tech::routing_below(int layer) const {
  for (int i = layer - 1; i >= 0; --i) {
    if (layers[i].is_routing()) return i;
  }
  return -1;
}

int Tech::cut_between(int lower, int upper) const {
  for (int i = lower + 1; i < upper; ++i) {
    if (layers[i].is_cut()) return i;
  }
  return -1;
}

const char* pin_use_name(PinUse use) {
  switch (use) {
    case PinUse::Signal: return "SIGNAL";
    case PinUse::Power: return "POWER";
    case PinUse::Ground: return "GROUND";
    case PinUse::Clock: return "CLOCK";
    case PinUse::Analog: return "ANALOG";
    case PinUse::Reset: return "RESET";
    case PinUse::Scan: return "SCAN";
    case PinUse::Tieoff: return "TIEOFF";
    case PinUse::Unknown: return "UNKNOWN";
  }
  return "SIGNAL";
}

bool parse_pin_use(const std::string& text, PinUse& use) {
  static const PinUse all[] = {PinUse::Signal, PinUse::Power, PinUse::Ground, PinUse::Clock, PinUse::Analog,
                               PinUse::Reset,  PinUse::Scan,  PinUse::Tieoff};
  for (PinUse value : all) {
    if (text == pin_use_name(value)) {
      use = value;
      return true;
    }
  }
  return false;
}

bool parse_pin_direction(const std::string& text, PinDirection& direction) {
  if (text == "INPUT") direction = PinDirection::Input;
  else if (text == "OUTPUT") direction = PinDirection::Output;
  else if (text == "INOUT") direction = PinDirection::Inout;
  else if (text == "FEEDTHRU") direction = PinDirection::Feedthru;
  else return false;
  return true;
}

bool Macro::is_block() const { return macro_class.rfind("BLOCK", 0) == 0; }

int Macro::find_pin(const std::string& name) const {
  auto it = pin_index.find(name);
  return it == pin_index.end() ? -1 : it->second;
}

int Library::find_macro(const std::string& name) const {
  auto it = macro_index.find(name);
  return it == macro_index.end() ? -1 : it->second;
}

const char* wire_shape_name(WireShape shape) {
  switch (shape) {
    case WireShape::None: return "";
    case WireShape::Ring: return "RING";
    case WireShape::PadRing: return "PADRING";
    case WireShape::BlockRing: return "BLOCKRING";
    case WireShape::Stripe: return "STRIPE";
    case WireShape::FollowPin: return "FOLLOWPIN";
    case WireShape::IoWire: return "IOWIRE";
    case WireShape::CoreWire: return "COREWIRE";
    case WireShape::BlockWire: return "BLOCKWIRE";
    case WireShape::BlockageWire: return "BLOCKAGEWIRE";
    case WireShape::FillWire: return "FILLWIRE";
    case WireShape::FillWireOpc: return "FILLWIREOPC";
    case WireShape::DrcFill: return "DRCFILL";
  }
  return "";
}

bool parse_wire_shape(const std::string& text, WireShape& shape) {
  static const WireShape all[] = {WireShape::Ring,      WireShape::PadRing,     WireShape::BlockRing,
                                  WireShape::Stripe,    WireShape::FollowPin,   WireShape::IoWire,
                                  WireShape::CoreWire,  WireShape::BlockWire,   WireShape::BlockageWire,
                                  WireShape::FillWire,  WireShape::FillWireOpc, WireShape::DrcFill};
  for (WireShape value : all) {
    if (text == wire_shape_name(value)) {
      shape = value;
      return true;
    }
  }
  return false;
}

int Design::find_component(const std::string& name) const {
  auto it = component_index.find(name);
  return it == component_index.end() ? -1 : it->second;
}

int Design::find_net(const std::string& name) const {
  auto it = net_index.find(name);
  return it == net_index.end() ? -1 : it->second;
}

int Design::find_via(const std::string& name) const {
  auto it = via_index.find(name);
  return it == via_index.end() ? -1 : it->second;
}

std::vector<int> Design::supply_nets() const {
  std::vector<int> result;
  for (int i = 0; i < static_cast<int>(nets.size()); ++i) {
    if (nets[i].is_supply()) result.push_back(i);
  }
  return result;
}

std::vector<LayerRect> via_shapes(const ViaDef& via, Point at) {
  std::vector<LayerRect> result;
  result.reserve(via.shapes.size());
  for (const auto& shape : via.shapes) result.push_back({shape.layer, shape.rect.moved(at.x, at.y)});
  return result;
}

}  // namespace pdnaug
