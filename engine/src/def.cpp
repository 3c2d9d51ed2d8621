// DEF reader
#include "def.h"

#include <algorithm>
#include <unordered_map>

#include "sha256.h"
#include "tokenizer.h"

namespace pdnaug {

namespace {

struct NondefaultRule {
  std::unordered_map<int, Coord> widths;
};

class DefReader {
 public:
  DefReader(Tokenizer& tokens, const Tech& tech, const Library& library, Design& design, DefSummary& summary)
      : tokens_(tokens), tech_(tech), library_(library), design_(design), summary_(summary) {}

  void run();

 private:
  Coord coordinate() { return static_cast<Coord>(tokens_.get_integer()); }
  Point point() {
    tokens_.expect("(");
    Point result;
    result.x = coordinate();
    result.y = coordinate();
    tokens_.expect(")");
    return result;
  }
  Rect rect() {
    Point a = point();
    Point b = point();
    return Rect{a.x, a.y, b.x, b.y};
  }
  int routing_layer(std::string_view name) {
    int index = tech_.find_layer(std::string(name));
    if (index < 0) tokens_.fail("unknown layer '" + std::string(name) + "'");
    return index;
  }
  int net_for(const std::string& name, bool special);
  int via_for(std::string_view name);
  void expect_count_end(const char* section, int count, int seen);
  void skip_section(const std::string& name);

  void units();
  void die_area();
  void row();
  void tracks();
  void vias();
  void nondefault_rules();
  void components();
  void pins();
  void blockages();
  void fills();
  void nets(bool special);
  std::string routing(Net& net, bool special, const NondefaultRule* rule);
  void resolve_connections();

  Tokenizer& tokens_;
  const Tech& tech_;
  const Library& library_;
  Design& design_;
  DefSummary& summary_;
  std::unordered_map<std::string, NondefaultRule> rules_;
};

void DefReader::run() {
  bool ended = false;
  while (!tokens_.at_end()) {
    std::string keyword(tokens_.get());
    if (keyword == "VERSION" || keyword == "DIVIDERCHAR" || keyword == "BUSBITCHARS" ||
        keyword == "NAMESCASESENSITIVE" || keyword == "TECHNOLOGY" || keyword == "GCELLGRID" ||
        keyword == "HISTORY") {
      tokens_.skip_statement();
    } else if (keyword == "DESIGN") {
      design_.name = std::string(tokens_.get());
      tokens_.expect(";");
    } else if (keyword == "UNITS") {
      units();
    } else if (keyword == "DIEAREA") {
      die_area();
    } else if (keyword == "ROW") {
      row();
    } else if (keyword == "TRACKS") {
      tracks();
    } else if (keyword == "VIAS") {
      vias();
    } else if (keyword == "NONDEFAULTRULES") {
      nondefault_rules();
    } else if (keyword == "COMPONENTS") {
      components();
    } else if (keyword == "PINS") {
      pins();
    } else if (keyword == "BLOCKAGES") {
      blockages();
    } else if (keyword == "FILLS") {
      fills();
    } else if (keyword == "SPECIALNETS") {
      nets(true);
    } else if (keyword == "NETS") {
      nets(false);
    } else if (keyword == "PROPERTYDEFINITIONS" || keyword == "REGIONS" || keyword == "GROUPS" ||
               keyword == "SCANCHAINS" || keyword == "PINPROPERTIES" || keyword == "COMPONENTMASKSHIFT" ||
               keyword == "STYLES" || keyword == "SLOTS" || keyword == "BEGINEXT") {
      // Sections that carry nothing the engine uses
      if (keyword == "COMPONENTMASKSHIFT") {
        tokens_.skip_statement();
      } else if (keyword == "BEGINEXT") {
        while (tokens_.get() != "ENDEXT") {
        }
      } else {
        skip_section(keyword);
      }
    } else if (keyword == "END") {
      tokens_.expect("DESIGN");
      ended = true;
      break;
    } else {
      tokens_.fail("unsupported DEF statement '" + keyword + "'");
    }
  }
  if (!ended) tokens_.fail("missing END DESIGN");
  if (design_.dbu_per_micron == 0) tokens_.fail("missing UNITS DISTANCE MICRONS");
  resolve_connections();
}

void DefReader::skip_section(const std::string& name) {
  while (true) {
    std::string_view word = tokens_.get();
    if (word == "END" && tokens_.peek() == name) {
      tokens_.get();
      return;
    }
  }
}

void DefReader::expect_count_end(const char* section, int count, int seen) {
  if (count != seen) {
    tokens_.fail(std::string(section) + " declares " + std::to_string(count) + " entries but holds " +
                 std::to_string(seen));
  }
}

void DefReader::units() {
  tokens_.expect("DISTANCE");
  tokens_.expect("MICRONS");
  long long dbu = tokens_.get_integer();
  tokens_.expect(";");
  if (dbu != tech_.dbu_per_micron) {
    tokens_.fail("DEF has " + std::to_string(dbu) + " units per micron and the LEF " +
                 std::to_string(tech_.dbu_per_micron) + "; rescaling is not supported");
  }
  design_.dbu_per_micron = static_cast<int>(dbu);
}

void DefReader::die_area() {
  std::vector<Point> points;
  while (tokens_.peek() == "(") points.push_back(point());
  tokens_.expect(";");
  if (points.size() < 2) tokens_.fail("DIEAREA needs at least two points");
  Rect box{points[0].x, points[0].y, points[0].x, points[0].y};
  for (const auto& p : points) box = box.united(Rect{p.x, p.y, p.x, p.y});
  design_.die = box;
}

void DefReader::row() {
  Row row;
  row.name = std::string(tokens_.get());
  row.site = std::string(tokens_.get());
  row.origin.x = coordinate();
  row.origin.y = coordinate();
  std::string orientation(tokens_.get());
  if (!parse_orientation(orientation, row.orientation)) tokens_.fail("bad orientation '" + orientation + "'");
  if (tokens_.accept("DO")) {
    row.count_x = static_cast<int>(tokens_.get_integer());
    tokens_.expect("BY");
    row.count_y = static_cast<int>(tokens_.get_integer());
    if (tokens_.accept("STEP")) {
      row.step_x = coordinate();
      row.step_y = coordinate();
    }
  }
  while (tokens_.get() != ";") {
  }
  design_.rows.push_back(std::move(row));
}

void DefReader::tracks() {
  Track track;
  std::string_view axis = tokens_.get();
  if (axis != "X" && axis != "Y") tokens_.fail("TRACKS axis must be X or Y");
  track.x = axis == "X";
  track.start = coordinate();
  tokens_.expect("DO");
  track.count = static_cast<int>(tokens_.get_integer());
  tokens_.expect("STEP");
  track.step = coordinate();
  while (!tokens_.accept(";")) {
    std::string_view word = tokens_.get();
    if (word == "MASK") {
      tokens_.get();
      tokens_.accept("SAMEMASK");
    } else if (word == "LAYER") {
      while (tokens_.peek() != ";" && tokens_.peek() != "MASK") track.layers.push_back(routing_layer(tokens_.get()));
    } else {
      tokens_.fail("unsupported TRACKS item '" + std::string(word) + "'");
    }
  }
  design_.tracks.push_back(std::move(track));
}

int DefReader::via_for(std::string_view name) {
  std::string key(name);
  int index = design_.find_via(key);
  if (index >= 0) return index;

  // Copy a LEF via into the design on first use
  int tech_index = tech_.find_via(key);
  if (tech_index < 0) return -1;
  index = static_cast<int>(design_.vias.size());
  design_.vias.push_back(tech_.vias[tech_index]);
  design_.via_index[key] = index;
  return index;
}

void DefReader::vias() {
  long long count = tokens_.get_integer();
  tokens_.expect(";");
  int seen = 0;
  while (true) {
    std::string_view word = tokens_.get();
    if (word == "END") {
      tokens_.expect("VIAS");
      break;
    }
    if (word != "-") tokens_.fail("expected '-' in VIAS");
    ViaDef via;
    via.name = std::string(tokens_.get());
    if (design_.find_via(via.name) >= 0 || tech_.find_via(via.name) >= 0) {
      tokens_.fail("via '" + via.name + "' is already defined");
    }

    // Parameters of a via rule array
    std::string rule_name;
    Coord cut_x = 0, cut_y = 0, spacing_x = 0, spacing_y = 0;
    Coord bottom_x = 0, bottom_y = 0, top_x = 0, top_y = 0;
    Coord origin_x = 0, origin_y = 0;
    Coord offset_bottom_x = 0, offset_bottom_y = 0, offset_top_x = 0, offset_top_y = 0;
    int rows = 1, cols = 1;
    int bottom = -1, cut = -1, top = -1;

    while (!tokens_.accept(";")) {
      tokens_.expect("+");
      std::string key(tokens_.get());
      if (key == "RECT") {
        int layer = routing_layer(tokens_.get());
        if (tokens_.peek() == "+" ) {
          tokens_.get();
          tokens_.expect("MASK");
          tokens_.get_integer();
        }
        via.shapes.push_back({layer, rect()});
      } else if (key == "POLYGON") {
        tokens_.fail("POLYGON in via '" + via.name + "' is not supported");
      } else if (key == "VIARULE") {
        rule_name = std::string(tokens_.get());
      } else if (key == "CUTSIZE") {
        cut_x = coordinate();
        cut_y = coordinate();
      } else if (key == "LAYERS") {
        bottom = routing_layer(tokens_.get());
        cut = routing_layer(tokens_.get());
        top = routing_layer(tokens_.get());
      } else if (key == "CUTSPACING") {
        spacing_x = coordinate();
        spacing_y = coordinate();
      } else if (key == "ENCLOSURE") {
        bottom_x = coordinate();
        bottom_y = coordinate();
        top_x = coordinate();
        top_y = coordinate();
      } else if (key == "ROWCOL") {
        rows = static_cast<int>(tokens_.get_integer());
        cols = static_cast<int>(tokens_.get_integer());
      } else if (key == "ORIGIN") {
        origin_x = coordinate();
        origin_y = coordinate();
      } else if (key == "OFFSET") {
        offset_bottom_x = coordinate();
        offset_bottom_y = coordinate();
        offset_top_x = coordinate();
        offset_top_y = coordinate();
      } else if (key == "PATTERN") {
        tokens_.fail("via '" + via.name + "' with PATTERN is not supported");
      } else {
        tokens_.fail("unsupported VIAS item '" + key + "'");
      }
    }

    if (!rule_name.empty()) {
      if (bottom < 0 || cut < 0 || top < 0 || cut_x <= 0 || cut_y <= 0 || rows < 1 || cols < 1) {
        tokens_.fail("via '" + via.name + "' lacks LAYERS, CUTSIZE or ROWCOL");
      }
      via.rule = rule_name;
      via.rows = rows;
      via.cols = cols;

      // Cut array centred on the origin, metal around it by the enclosures
      Coord array_x = cols * cut_x + (cols - 1) * spacing_x;
      Coord array_y = rows * cut_y + (rows - 1) * spacing_y;
      Coord left = origin_x - array_x / 2;
      Coord low = origin_y - array_y / 2;
      for (int r = 0; r < rows; ++r) {
        for (int c = 0; c < cols; ++c) {
          Coord x = left + c * (cut_x + spacing_x);
          Coord y = low + r * (cut_y + spacing_y);
          via.shapes.push_back({cut, Rect{x, y, x + cut_x, y + cut_y}});
        }
      }
      Rect array{left, low, left + array_x, low + array_y};
      via.shapes.push_back(
          {bottom, Rect{array.xlo - bottom_x, array.ylo - bottom_y, array.xhi + bottom_x, array.yhi + bottom_y}
                       .moved(offset_bottom_x, offset_bottom_y)});
      via.shapes.push_back({top, Rect{array.xlo - top_x, array.ylo - top_y, array.xhi + top_x, array.yhi + top_y}
                                     .moved(offset_top_x, offset_top_y)});
    }

    for (const auto& shape : via.shapes) {
      const Layer& layer = tech_.layers[shape.layer];
      if (layer.is_cut()) {
        via.cut_layer = shape.layer;
        ++via.cut_count;
      } else if (layer.is_routing()) {
        if (via.bottom_layer < 0 || shape.layer < via.bottom_layer) via.bottom_layer = shape.layer;
        if (via.top_layer < 0 || shape.layer > via.top_layer) via.top_layer = shape.layer;
      }
    }
    if (via.cut_layer < 0 || via.bottom_layer < 0 || via.bottom_layer == via.top_layer) {
      tokens_.fail("via '" + via.name + "' needs a cut layer between two routing layers");
    }
    via.resistance = tech_.layers[via.cut_layer].resistance / via.cut_count;

    design_.via_index[via.name] = static_cast<int>(design_.vias.size());
    design_.vias.push_back(std::move(via));
    ++seen;
  }
  expect_count_end("VIAS", static_cast<int>(count), seen);
}

void DefReader::nondefault_rules() {
  tokens_.get_integer();
  tokens_.expect(";");
  while (true) {
    std::string_view word = tokens_.get();
    if (word == "END") {
      tokens_.expect("NONDEFAULTRULES");
      return;
    }
    if (word != "-") tokens_.fail("expected '-' in NONDEFAULTRULES");
    std::string name(tokens_.get());
    NondefaultRule rule;
    while (!tokens_.accept(";")) {
      std::string_view item = tokens_.get();
      if (item == "+") continue;
      if (item == "LAYER") {
        int layer = routing_layer(tokens_.get());
        tokens_.expect("WIDTH");
        rule.widths[layer] = coordinate();
      } else if (item == "DIAGWIDTH" || item == "SPACING" || item == "WIREEXT") {
        coordinate();
      } else if (item == "HARDSPACING") {
      } else if (item == "VIA" || item == "VIARULE" || item == "PROPERTY") {
        tokens_.get();
        if (item == "PROPERTY") tokens_.get();
      } else if (item == "MINCUTS") {
        tokens_.get();
        tokens_.get_integer();
      } else {
        tokens_.fail("unsupported NONDEFAULTRULES item '" + std::string(item) + "'");
      }
    }
    rules_[name] = std::move(rule);
  }
}

void DefReader::components() {
  long long count = tokens_.get_integer();
  tokens_.expect(";");
  design_.components.reserve(static_cast<std::size_t>(count));
  int seen = 0;
  while (true) {
    std::string_view word = tokens_.get();
    if (word == "END") {
      tokens_.expect("COMPONENTS");
      break;
    }
    if (word != "-") tokens_.fail("expected '-' in COMPONENTS");
    Component component;
    component.name = std::string(tokens_.get());
    std::string master(tokens_.get());
    component.macro = library_.find_macro(master);
    if (component.macro < 0) tokens_.fail("component '" + component.name + "' has unknown master '" + master + "'");
    if (design_.component_index.count(component.name)) {
      tokens_.fail("component '" + component.name + "' appears twice");
    }

    while (!tokens_.accept(";")) {
      tokens_.expect("+");
      std::string key(tokens_.get());
      if (key == "PLACED" || key == "FIXED" || key == "COVER") {
        component.status = key == "PLACED" ? PlacementStatus::Placed
                           : key == "FIXED" ? PlacementStatus::Fixed
                                            : PlacementStatus::Cover;
        component.location = point();
        std::string orientation(tokens_.get());
        if (!parse_orientation(orientation, component.orientation)) {
          tokens_.fail("bad orientation '" + orientation + "'");
        }
      } else if (key == "UNPLACED") {
        component.status = PlacementStatus::Unplaced;
      } else if (key == "SOURCE" || key == "WEIGHT" || key == "REGION" || key == "EEQMASTER" ||
                 key == "MASKSHIFT") {
        tokens_.get();
      } else if (key == "PROPERTY") {
        tokens_.get();
        tokens_.get();
      } else if (key == "HALO") {
        tokens_.accept("SOFT");
        for (int i = 0; i < 4; ++i) coordinate();
      } else if (key == "ROUTEHALO") {
        coordinate();
        tokens_.get();
        tokens_.get();
      } else {
        tokens_.fail("unsupported COMPONENTS item '" + key + "'");
      }
    }

    // Place the master's pins and obstructions
    const Macro& macro = library_.macros[component.macro];
    auto place = [&](const Rect& shape) {
      return transform(shape, macro.width, macro.height, component.location, component.orientation);
    };
    component.box = place(Rect{0, 0, macro.width, macro.height});
    if (component.status != PlacementStatus::Unplaced) {
      component.pins.resize(macro.pins.size());
      for (std::size_t i = 0; i < macro.pins.size(); ++i) {
        component.pins[i].macro_pin = static_cast<int>(i);
        for (const auto& shape : macro.pins[i].shapes) component.pins[i].shapes.push_back({shape.layer, place(shape.rect)});
      }
      for (const auto& shape : macro.obstructions) component.obstructions.push_back({shape.layer, place(shape.rect)});
    } else {
      component.pins.resize(macro.pins.size());
      for (std::size_t i = 0; i < macro.pins.size(); ++i) component.pins[i].macro_pin = static_cast<int>(i);
    }

    design_.component_index[component.name] = static_cast<int>(design_.components.size());
    design_.components.push_back(std::move(component));
    ++seen;
  }
  expect_count_end("COMPONENTS", static_cast<int>(count), seen);
  summary_.components = seen;
}

void DefReader::pins() {
  long long count = tokens_.get_integer();
  tokens_.expect(";");
  int seen = 0;
  while (true) {
    std::string_view word = tokens_.get();
    if (word == "END") {
      tokens_.expect("PINS");
      break;
    }
    if (word != "-") tokens_.fail("expected '-' in PINS");
    BlockPin pin;
    pin.name = std::string(tokens_.get());

    // Shapes of the current port, placed when its PLACED or FIXED arrives
    std::vector<LayerRect> port;
    auto flush_port = [&](Point at, Orientation orientation) {
      for (auto& shape : port) pin.shapes.push_back({shape.layer, transform(shape.rect, 0, 0, at, orientation)});
      port.clear();
    };

    while (!tokens_.accept(";")) {
      tokens_.expect("+");
      std::string key(tokens_.get());
      if (key == "NET") {
        pin.net_name = std::string(tokens_.get());
      } else if (key == "SPECIAL") {
        pin.special = true;
      } else if (key == "DIRECTION") {
        std::string direction(tokens_.get());
        if (!parse_pin_direction(direction, pin.direction)) tokens_.fail("bad pin direction '" + direction + "'");
      } else if (key == "USE") {
        std::string use(tokens_.get());
        if (!parse_pin_use(use, pin.use)) tokens_.fail("bad pin use '" + use + "'");
      } else if (key == "PORT") {
        if (!port.empty()) tokens_.fail("pin '" + pin.name + "' has a port without placement");
      } else if (key == "LAYER") {
        int layer = routing_layer(tokens_.get());
        while (tokens_.peek() != "(") {
          std::string_view option = tokens_.get();
          if (option == "MASK" || option == "SPACING" || option == "DESIGNRULEWIDTH") coordinate();
          else tokens_.fail("unsupported pin LAYER option '" + std::string(option) + "'");
        }
        port.push_back({layer, rect()});
      } else if (key == "PLACED" || key == "FIXED" || key == "COVER") {
        Point at = point();
        std::string orientation_text(tokens_.get());
        Orientation orientation;
        if (!parse_orientation(orientation_text, orientation)) tokens_.fail("bad orientation '" + orientation_text + "'");
        flush_port(at, orientation);
      } else if (key == "POLYGON") {
        tokens_.fail("POLYGON pin shapes are not supported");
      } else if (key == "VIA") {
        tokens_.fail("VIA pin shapes are not supported");
      } else if (key == "ANTENNAPINPARTIALMETALAREA" || key == "ANTENNAPINPARTIALMETALSIDEAREA" ||
                 key == "ANTENNAPINPARTIALCUTAREA" || key == "ANTENNAPINDIFFAREA" || key == "ANTENNAPINGATEAREA" ||
                 key == "ANTENNAPINMAXAREACAR" || key == "ANTENNAPINMAXSIDEAREACAR" ||
                 key == "ANTENNAPINMAXCUTCAR") {
        tokens_.get();
        if (tokens_.accept("LAYER")) tokens_.get();
      } else if (key == "ANTENNAMODEL" || key == "SUPPLYSENSITIVITY" || key == "GROUNDSENSITIVITY" ||
                 key == "MUSTJOIN" || key == "NETEXPR") {
        tokens_.get();
      } else {
        tokens_.fail("unsupported PINS item '" + key + "'");
      }
    }
    if (!port.empty()) tokens_.fail("pin '" + pin.name + "' has shapes but no placement");
    design_.pins.push_back(std::move(pin));
    ++seen;
  }
  expect_count_end("PINS", static_cast<int>(count), seen);
  summary_.pins = seen;
}

void DefReader::blockages() {
  long long count = tokens_.get_integer();
  tokens_.expect(";");
  int seen = 0;
  while (true) {
    std::string_view word = tokens_.get();
    if (word == "END") {
      tokens_.expect("BLOCKAGES");
      break;
    }
    if (word != "-") tokens_.fail("expected '-' in BLOCKAGES");
    Blockage blockage;
    std::string_view kind = tokens_.get();
    if (kind == "LAYER") {
      blockage.layer = routing_layer(tokens_.get());
    } else if (kind == "PLACEMENT") {
      blockage.placement = true;
    } else {
      tokens_.fail("unsupported blockage kind '" + std::string(kind) + "'");
    }

    std::vector<Rect> boxes;
    while (!tokens_.accept(";")) {
      std::string_view item = tokens_.get();
      if (item == "RECT") {
        boxes.push_back(rect());
        continue;
      }
      if (item == "POLYGON") tokens_.fail("POLYGON blockages are not supported");
      if (item != "+") tokens_.fail("unexpected '" + std::string(item) + "' in blockage");
      std::string key(tokens_.get());
      if (key == "COMPONENT") blockage.component = std::string(tokens_.get());
      else if (key == "SPACING") blockage.spacing = coordinate();
      else if (key == "DESIGNRULEWIDTH") blockage.design_rule_width = coordinate();
      else if (key == "PUSHDOWN") blockage.pushdown = true;
      else if (key == "FILLS") blockage.fills = true;
      else if (key == "SLOTS" || key == "EXCEPTPGNET" || key == "SOFT") {
      } else if (key == "PARTIAL" || key == "MASK") {
        tokens_.get();
      } else {
        tokens_.fail("unsupported blockage item '" + key + "'");
      }
    }
    for (const Rect& box : boxes) {
      blockage.box = box;
      design_.blockages.push_back(blockage);
    }
    ++seen;
  }
  expect_count_end("BLOCKAGES", static_cast<int>(count), seen);
  summary_.blockages = seen;
}

void DefReader::fills() {
  long long count = tokens_.get_integer();
  tokens_.expect(";");
  int seen = 0;
  while (true) {
    std::string_view word = tokens_.get();
    if (word == "END") {
      tokens_.expect("FILLS");
      break;
    }
    if (word != "-") tokens_.fail("expected '-' in FILLS");
    std::string_view kind = tokens_.get();
    if (kind == "LAYER") {
      int layer = routing_layer(tokens_.get());
      while (!tokens_.accept(";")) {
        std::string_view item = tokens_.get();
        if (item == "RECT") {
          design_.fills.push_back({layer, rect()});
        } else if (item == "+") {
          std::string_view key = tokens_.get();
          if (key == "MASK") tokens_.get();
          else if (key != "OPC") tokens_.fail("unsupported fill item '" + std::string(key) + "'");
        } else {
          tokens_.fail("unsupported fill item '" + std::string(item) + "'");
        }
      }
    } else if (kind == "VIA") {
      int via = via_for(tokens_.get());
      if (via < 0) tokens_.fail("unknown fill via");
      while (!tokens_.accept(";")) {
        if (tokens_.peek() == "(") {
          Point at = point();
          for (const auto& shape : via_shapes(design_.vias[via], at)) design_.fills.push_back({shape.layer, shape.rect});
        } else if (tokens_.accept("+")) {
          std::string_view key = tokens_.get();
          if (key == "MASK") tokens_.get();
          else if (key != "OPC") tokens_.fail("unsupported fill item '" + std::string(key) + "'");
        } else {
          tokens_.fail("unsupported fill item '" + std::string(tokens_.get()) + "'");
        }
      }
    } else {
      tokens_.fail("unsupported fill kind '" + std::string(kind) + "'");
    }
    ++seen;
  }
  expect_count_end("FILLS", static_cast<int>(count), seen);
}

int DefReader::net_for(const std::string& name, bool special) {
  int index = static_cast<int>(design_.nets.size());
  Net net;
  net.name = name;
  net.special = special;
  design_.nets.push_back(std::move(net));
  design_.net_index[name] = index;
  return index;
}

void DefReader::nets(bool special) {
  const char* section = special ? "SPECIALNETS" : "NETS";
  long long count = tokens_.get_integer();
  tokens_.expect(";");
  int seen = 0;
  while (true) {
    std::string_view word = tokens_.get();
    if (word == "END") {
      tokens_.expect(section);
      break;
    }
    if (word != "-") tokens_.fail(std::string("expected '-' in ") + section);
    std::string name(tokens_.get());

    // A net in NETS may already be a special net, and then both parts go to one Net
    int index = design_.find_net(name);
    if (index >= 0) {
      const Net& existing = design_.nets[index];
      bool twice = special ? existing.special : !existing.connections.empty() && !existing.special;
      if (twice) tokens_.fail("net '" + name + "' appears twice in " + section);
      if (special) design_.nets[index].special = true;
    } else {
      index = net_for(name, special);
    }
    const NondefaultRule* rule = nullptr;

    // Connections
    while (tokens_.peek() == "(") {
      tokens_.get();
      std::string component(tokens_.get());
      std::string pin(tokens_.get());
      if (tokens_.accept("+")) tokens_.expect("SYNTHESIZED");
      tokens_.expect(")");
      Connection connection;
      connection.pin = pin;
      if (component == "PIN") {
        connection.component = -1;
      } else if (component == "*") {
        connection.component = -2;
      } else {
        connection.component = design_.find_component(component);
        if (connection.component < 0) tokens_.fail("net '" + name + "' connects unknown component '" + component + "'");
        const Macro& macro = library_.macros[design_.components[connection.component].macro];
        if (macro.find_pin(pin) < 0) {
          tokens_.fail("net '" + name + "' connects pin '" + pin + "' that master '" + macro.name + "' lacks");
        }
      }
      design_.nets[index].connections.push_back(std::move(connection));
    }

    std::string pending;
    while (true) {
      std::string key;
      if (!pending.empty()) {
        key = std::move(pending);
        pending.clear();
      } else {
        if (tokens_.accept(";")) break;
        tokens_.expect("+");
        key = std::string(tokens_.get());
      }
      if (key == "USE") {
        std::string use(tokens_.get());
        if (!parse_pin_use(use, design_.nets[index].use)) tokens_.fail("bad net use '" + use + "'");
      } else if (key == "ROUTED" || key == "FIXED" || key == "COVER" || key == "NOSHIELD") {
        pending = routing(design_.nets[index], special, rule);
      } else if (key == "SHIELD") {
        tokens_.get();
        pending = routing(design_.nets[index], special, rule);
      } else if (key == "NONDEFAULTRULE") {
        std::string rule_name(tokens_.get());
        auto it = rules_.find(rule_name);
        if (it == rules_.end()) tokens_.fail("unknown NONDEFAULTRULE '" + rule_name + "'");
        rule = &it->second;
      } else if (key == "SOURCE" || key == "PATTERN" || key == "WEIGHT" || key == "ORIGINAL" ||
                 key == "XTALK" || key == "SHIELDNET" || key == "FREQUENCY" || key == "ESTCAP" ||
                 key == "VOLTAGE" || key == "FIXEDBUMP") {
        tokens_.get();
      } else if (key == "PROPERTY") {
        tokens_.get();
        tokens_.get();
      } else if (key == "RECT" && special) {
        int layer = routing_layer(tokens_.get());
        if (tokens_.accept("+")) {
          tokens_.expect("MASK");
          tokens_.get();
        }
        Rect box = rect();
        Wire wire;
        wire.layer = layer;
        wire.box = box;
        wire.width = box.min_side();
        wire.from = {box.xlo, box.ylo};
        wire.to = {box.xhi, box.yhi};
        design_.nets[index].special_wires.push_back(wire);
        ++summary_.wires;
      } else if (key == "POLYGON") {
        tokens_.fail("POLYGON net shapes are not supported");
      } else if (key == "VPIN" || key == "SUBNET") {
        tokens_.fail(key + " is not supported");
      } else {
        tokens_.fail(std::string("unsupported ") + section + " item '" + key + "'");
      }
    }
    ++seen;
  }
  expect_count_end(section, static_cast<int>(count), seen);
  if (special) summary_.special_nets = seen;
  else summary_.nets = seen;
}

std::string DefReader::routing(Net& net, bool special, const NondefaultRule* rule) {
  auto default_width = [&](int layer) {
    Coord width = tech_.layers[layer].width;
    if (rule) {
      auto it = rule->widths.find(layer);
      if (it != rule->widths.end()) width = it->second;
    }
    return width;
  };
  auto star_or = [&](Coord previous, bool have_previous) {
    std::string_view word = tokens_.peek();
    if (word == "*") {
      if (!have_previous) tokens_.fail("'*' with no previous point");
      tokens_.get();
      return previous;
    }
    return coordinate();
  };

  while (true) {
    // One path: layer, width for special wiring, then points, vias and patches
    int layer = routing_layer(tokens_.get());
    if (!tech_.layers[layer].is_routing()) tokens_.fail("wiring on non-routing layer '" + tech_.layers[layer].name + "'");
    Coord width = special ? coordinate() : default_width(layer);
    WireShape shape = WireShape::None;

    bool have_point = false;
    Point last;
    Coord last_ext = -1;
    bool next_path = false;
    while (!next_path) {
      std::string_view word = tokens_.peek();
      if (word == "(") {
        tokens_.get();
        Point p;
        p.x = star_or(last.x, have_point);
        p.y = star_or(last.y, have_point);
        Coord ext = -1;
        if (tokens_.peek() != ")") ext = coordinate();
        tokens_.expect(")");
        if (have_point) {
          if (p.x != last.x && p.y != last.y) tokens_.fail("diagonal wiring is not supported");
          Coord half = special ? 0 : width / 2;
          Wire wire;
          wire.layer = layer;
          wire.width = width;
          wire.from = last;
          wire.to = p;
          wire.shape = shape;
          wire.box = wire_box(last, p, width, last_ext >= 0 ? last_ext : half, ext >= 0 ? ext : half);
          if (special) net.special_wires.push_back(wire);
          else net.wires.push_back(wire);
          ++summary_.wires;
        }
        last = p;
        last_ext = ext;
        have_point = true;
      } else if (word == "RECT") {
        tokens_.get();
        if (!have_point) tokens_.fail("RECT patch before any point");
        tokens_.expect("(");
        Coord x1 = coordinate(), y1 = coordinate(), x2 = coordinate(), y2 = coordinate();
        tokens_.expect(")");
        Patch patch;
        patch.layer = layer;
        patch.box = Rect{last.x + x1, last.y + y1, last.x + x2, last.y + y2};
        patch.from = last;
        patch.to = last;
        net.patches.push_back(patch);
        ++summary_.patches;
      } else if (word == "VIRTUAL") {
        tokens_.get();
        if (!have_point) tokens_.fail("VIRTUAL before any point");
        tokens_.expect("(");
        Point p;
        p.x = star_or(last.x, true);
        p.y = star_or(last.y, true);
        tokens_.expect(")");
        Patch patch;
        patch.layer = layer;
        patch.is_virtual = true;
        patch.from = last;
        patch.to = p;
        patch.box = Rect{last.x, last.y, p.x, p.y};
        net.patches.push_back(patch);
        last = p;
        last_ext = -1;
      } else if (word == "MASK") {
        tokens_.get();
        tokens_.get();
      } else if (word == "TAPER") {
        tokens_.get();
        width = default_width(layer);
      } else if (word == "TAPERRULE") {
        tokens_.get();
        tokens_.get();
      } else if (word == "STYLE") {
        tokens_.fail("STYLE wiring is not supported");
      } else if (word == "NEW") {
        tokens_.get();
        next_path = true;
      } else if (word == ";") {
        return std::string();
      } else if (word == "+") {
        tokens_.get();
        std::string key(tokens_.get());
        if (key == "SHAPE") {
          std::string text(tokens_.get());
          if (!parse_wire_shape(text, shape)) tokens_.fail("unknown SHAPE '" + text + "'");
        } else if (key == "MASK") {
          tokens_.get();
        } else if (key == "STYLE") {
          tokens_.fail("STYLE wiring is not supported");
        } else {
          return key;
        }
      } else {
        // Via at the last point, then the path goes on from its other layer
        std::string name(tokens_.get());
        if (!have_point) tokens_.fail("via '" + name + "' before any point");
        int via = via_for(name);
        if (via < 0) tokens_.fail("unknown via '" + name + "'");
        Orientation orientation = Orientation::N;
        std::string_view next = tokens_.peek();
        if (parse_orientation(std::string(next), orientation)) {
          tokens_.get();
          if (orientation != Orientation::N) tokens_.fail("rotated via '" + name + "' is not supported");
        }
        int count_x = 1, count_y = 1;
        Coord step_x = 0, step_y = 0;
        if (tokens_.accept("DO")) {
          count_x = static_cast<int>(tokens_.get_integer());
          tokens_.expect("BY");
          count_y = static_cast<int>(tokens_.get_integer());
          tokens_.expect("STEP");
          step_x = coordinate();
          step_y = coordinate();
        }
        for (int i = 0; i < count_x; ++i) {
          for (int j = 0; j < count_y; ++j) {
            ViaInstance instance;
            instance.via = via;
            instance.at = {last.x + i * step_x, last.y + j * step_y};
            instance.shape = shape;
            if (special) net.special_vias.push_back(instance);
            else net.vias.push_back(instance);
            ++summary_.vias;
          }
        }
        const ViaDef& def = design_.vias[via];
        if (def.bottom_layer == layer) layer = def.top_layer;
        else if (def.top_layer == layer) layer = def.bottom_layer;
        if (!special) width = default_width(layer);
        last_ext = -1;
      }
    }
  }
}

void DefReader::resolve_connections() {
  for (int n = 0; n < static_cast<int>(design_.nets.size()); ++n) {
    for (const Connection& connection : design_.nets[n].connections) {
      if (connection.component >= 0) {
        Component& component = design_.components[connection.component];
        int pin = library_.macros[component.macro].find_pin(connection.pin);
        if (pin >= 0) component.pins[pin].net = n;
      } else if (connection.component == -2) {
        for (Component& component : design_.components) {
          int pin = library_.macros[component.macro].find_pin(connection.pin);
          if (pin >= 0) component.pins[pin].net = n;
        }
      }
    }
  }
  for (BlockPin& pin : design_.pins) pin.net = design_.find_net(pin.net_name);

  // Filler and tap cells placed after the supply nets were connected have no net in the DEF,
  // so their supply pins take the net of the special wire they sit on
  std::vector<std::vector<std::pair<Rect, int>>> rails(tech_.layers.size());
  for (int n : design_.supply_nets()) {
    for (const Wire& wire : design_.nets[n].special_wires) rails[wire.layer].push_back({wire.box, n});
  }
  for (auto& layer_rails : rails) {
    std::sort(layer_rails.begin(), layer_rails.end(),
              [](const auto& a, const auto& b) { return a.first.ylo < b.first.ylo; });
  }
  Coord tallest = 0;
  for (const auto& layer_rails : rails) {
    for (const auto& rail : layer_rails) tallest = std::max(tallest, rail.first.height());
  }
  for (Component& component : design_.components) {
    const Macro& macro = library_.macros[component.macro];
    for (InstancePin& pin : component.pins) {
      const MacroPin& master = macro.pins[pin.macro_pin];
      if (pin.net >= 0 || (master.use != PinUse::Power && master.use != PinUse::Ground)) continue;
      for (const LayerRect& shape : pin.shapes) {
        const auto& layer_rails = rails[shape.layer];
        auto first = std::lower_bound(layer_rails.begin(), layer_rails.end(), shape.rect.ylo - tallest,
                                      [](const auto& rail, Coord y) { return rail.first.ylo < y; });
        for (auto it = first; it != layer_rails.end() && it->first.ylo <= shape.rect.yhi; ++it) {
          if (it->first.overlaps(shape.rect) && design_.nets[it->second].use == master.use) {
            pin.net = it->second;
            break;
          }
        }
        if (pin.net >= 0) break;
      }
    }
  }
}

}  // namespace

DefSummary read_def(const std::string& path, const Tech& tech, const Library& library, Design& design) {
  if (!tech.loaded()) throw ParseError(path + ": read the technology LEF before the DEF");
  Tokenizer tokens(path);
  DefSummary summary;
  DefReader reader(tokens, tech, library, design, summary);
  reader.run();
  summary.sha256 = sha256_hex(tokens.text());
  return summary;
}

}  // namespace pdnaug
