// LEF reader
#include "lef.h"

#include <cctype>
#include <cmath>

#include "sha256.h"
#include "tokenizer.h"

namespace pdnaug {

namespace {

class LefReader {
 public:
  LefReader(Tokenizer& tokens, Tech& tech, Library& library, LefSummary& summary)
      : tokens_(tokens), tech_(tech), library_(library), summary_(summary) {}

  void run();

 private:
  Coord distance() {
    if (tech_.dbu_per_micron <= 0) tokens_.fail("distance before UNITS DATABASE MICRONS in the technology LEF");
    double microns = tokens_.get_double();
    double scaled = microns * tech_.dbu_per_micron;
    Coord value = static_cast<Coord>(std::llround(scaled));
    if (std::fabs(scaled - static_cast<double>(value)) > 1e-6 * std::max(1.0, std::fabs(scaled))) {
      tokens_.fail("value " + std::to_string(microns) + " is not a whole number of database units");
    }
    return value;
  }
  std::int64_t area() {
    double square_microns = tokens_.get_double();
    return std::llround(square_microns * tech_.dbu_per_micron * tech_.dbu_per_micron);
  }
  int layer_by_name(std::string_view name) {
    int index = tech_.find_layer(std::string(name));
    if (index < 0) tokens_.fail("unknown layer '" + std::string(name) + "'");
    return index;
  }
  Rect rect() {
    Coord x1 = distance();
    Coord y1 = distance();
    Coord x2 = distance();
    Coord y2 = distance();
    tokens_.expect(";");
    return Rect{x1, y1, x2, y2};
  }
  void skip_to_end(const std::string& name);

  void units();
  void layer();
  void layer_spacing(Layer& layer);
  void spacing_table(Layer& layer);
  void via();
  void via_rule();
  void macro();
  void macro_pin(Macro& macro);
  std::vector<LayerRect> geometry(const std::string& end_word);

  Tokenizer& tokens_;
  Tech& tech_;
  Library& library_;
  LefSummary& summary_;
};

void LefReader::run() {
  while (!tokens_.at_end()) {
    // Top-level keywords are matched in any case, as the kit writes "Via" and "ViaRULE"
    std::string keyword(tokens_.get());
    for (char& c : keyword) c = static_cast<char>(std::toupper(static_cast<unsigned char>(c)));
    if (keyword == "VERSION" || keyword == "BUSBITCHARS" || keyword == "DIVIDERCHAR" ||
        keyword == "NAMESCASESENSITIVE" || keyword == "NOWIREEXTENSIONATPIN" || keyword == "CLEARANCEMEASURE" ||
        keyword == "USEMINSPACING" || keyword == "FIXEDMASK") {
      tokens_.skip_statement();
    } else if (keyword == "UNITS") {
      units();
    } else if (keyword == "MANUFACTURINGGRID") {
      tech_.manufacturing_grid = distance();
      tokens_.expect(";");
    } else if (keyword == "PROPERTYDEFINITIONS") {
      skip_to_end("PROPERTYDEFINITIONS");
    } else if (keyword == "LAYER") {
      layer();
    } else if (keyword == "VIA") {
      via();
    } else if (keyword == "VIARULE") {
      via_rule();
    } else if (keyword == "SITE") {
      skip_to_end(std::string(tokens_.get()));
    } else if (keyword == "MACRO") {
      macro();
    } else if (keyword == "BEGINEXT") {
      while (tokens_.get() != "ENDEXT") {
      }
    } else if (keyword == "END") {
      tokens_.expect("LIBRARY");
      break;
    } else {
      tokens_.fail("unsupported LEF statement '" + keyword + "'");
    }
  }
}

void LefReader::skip_to_end(const std::string& name) {
  while (true) {
    std::string_view word = tokens_.get();
    if (word == "END" && tokens_.peek() == name) {
      tokens_.get();
      return;
    }
  }
}

void LefReader::units() {
  while (true) {
    std::string_view word = tokens_.get();
    if (word == "END") {
      tokens_.expect("UNITS");
      return;
    }
    if (word == "DATABASE") {
      tokens_.expect("MICRONS");
      long long dbu = tokens_.get_integer();
      if (dbu <= 0) tokens_.fail("DATABASE MICRONS must be positive");
      if (tech_.dbu_per_micron > 0 && tech_.dbu_per_micron != dbu) {
        tokens_.fail("DATABASE MICRONS " + std::to_string(dbu) + " differs from the loaded " +
                     std::to_string(tech_.dbu_per_micron));
      }
      tech_.dbu_per_micron = static_cast<int>(dbu);
      tokens_.expect(";");
    } else {
      tokens_.skip_statement();
    }
  }
}

void LefReader::layer() {
  std::string name(tokens_.get());
  if (tech_.find_layer(name) >= 0) tokens_.fail("layer '" + name + "' is defined twice");
  if (!library_.macros.empty()) tokens_.fail("layer '" + name + "' after macros; read the technology LEF first");

  Layer layer;
  layer.name = name;
  layer.index = static_cast<int>(tech_.layers.size());

  while (true) {
    std::string word(tokens_.get());
    if (word == "END") {
      if (tokens_.get() != name) tokens_.fail("END does not close layer '" + name + "'");
      break;
    }
    if (word == "TYPE") {
      std::string_view type = tokens_.get();
      if (type == "ROUTING") layer.type = LayerType::Routing;
      else if (type == "CUT") layer.type = LayerType::Cut;
      else if (type == "MASTERSLICE") layer.type = LayerType::Masterslice;
      else if (type == "OVERLAP") layer.type = LayerType::Overlap;
      else if (type == "IMPLANT") layer.type = LayerType::Implant;
      else layer.type = LayerType::Other;
      tokens_.expect(";");
    } else if (word == "DIRECTION") {
      std::string_view direction = tokens_.get();
      if (direction == "HORIZONTAL") layer.direction = Direction::Horizontal;
      else if (direction == "VERTICAL") layer.direction = Direction::Vertical;
      else tokens_.fail("unsupported DIRECTION '" + std::string(direction) + "'");
      tokens_.expect(";");
    } else if (word == "PITCH") {
      layer.pitch = distance();
      if (!tokens_.accept(";")) {
        Coord second = distance();
        if (second != layer.pitch) tokens_.fail("different x and y pitch is not supported");
        tokens_.expect(";");
      }
    } else if (word == "OFFSET") {
      layer.offset = distance();
      if (!tokens_.accept(";")) {
        distance();
        tokens_.expect(";");
      }
    } else if (word == "WIDTH") {
      if (layer.type == LayerType::Cut) layer.cut_size = distance();
      else layer.width = distance();
      tokens_.expect(";");
    } else if (word == "MINWIDTH") {
      layer.min_width = distance();
      tokens_.expect(";");
    } else if (word == "MAXWIDTH") {
      layer.max_width = distance();
      tokens_.expect(";");
    } else if (word == "AREA") {
      layer.min_area = area();
      tokens_.expect(";");
    } else if (word == "SPACING") {
      layer_spacing(layer);
    } else if (word == "SPACINGTABLE") {
      spacing_table(layer);
    } else if (word == "MINIMUMCUT") {
      MinimumCutRule cut_rule;
      cut_rule.cuts = static_cast<int>(tokens_.get_integer());
      tokens_.expect("WIDTH");
      cut_rule.width = distance();
      if (!tokens_.accept(";")) tokens_.fail("only MINIMUMCUT n WIDTH w is supported");
      layer.minimum_cuts.push_back(cut_rule);
    } else if (word == "ENCLOSURE") {
      Enclosure* target = &layer.enclosure;
      if (tokens_.accept("BELOW")) target = &layer.enclosure_below;
      else if (tokens_.accept("ABOVE")) target = &layer.enclosure_above;
      target->first = distance();
      target->second = distance();
      target->given = true;
      if (!tokens_.accept(";")) tokens_.fail("only ENCLOSURE ?BELOW|ABOVE? a b is supported");
    } else if (word == "RESISTANCE") {
      if (tokens_.accept("RPERSQ")) {
        layer.resistance = tokens_.get_double();
      } else {
        layer.resistance = tokens_.get_double();
      }
      tokens_.expect(";");
    } else if (word == "DCCURRENTDENSITY") {
      tokens_.expect("AVERAGE");
      layer.current_density = tokens_.get_double();
      if (!tokens_.accept(";")) tokens_.fail("only DCCURRENTDENSITY AVERAGE value is supported");
    } else if (word == "MINIMUMDENSITY") {
      layer.min_density = tokens_.get_double();
      tokens_.expect(";");
    } else if (word == "MAXIMUMDENSITY") {
      layer.max_density = tokens_.get_double();
      tokens_.expect(";");
    } else if (word == "DENSITYCHECKWINDOW") {
      layer.density_window_x = distance();
      layer.density_window_y = distance();
      tokens_.expect(";");
    } else if (word == "DENSITYCHECKSTEP") {
      layer.density_step = distance();
      tokens_.expect(";");
    } else if (word == "ACCURRENTDENSITY") {
      tokens_.fail("ACCURRENTDENSITY is not supported");
    } else if (word.rfind("ANTENNA", 0) == 0 || word == "CAPACITANCE" || word == "EDGECAPACITANCE" ||
               word == "HEIGHT" || word == "THICKNESS" || word == "PROPERTY" || word == "PREFERENCLOSURE" ||
               word == "WIREEXTENSION" || word == "SHRINKAGE" || word == "CAPMULTIPLIER" ||
               word == "MINENCLOSEDAREA" || word == "MASK" || word == "MINSTEP") {
      // Antenna, capacitance and process data play no part in the checks
      tokens_.skip_statement();
    } else {
      tokens_.fail("unsupported LAYER statement '" + word + "' in layer '" + name + "'");
    }
  }

  if (layer.type == LayerType::Routing && layer.min_width == 0) layer.min_width = layer.width;
  tech_.layer_index[name] = layer.index;
  tech_.layers.push_back(std::move(layer));
  ++summary_.layers;
}

void LefReader::layer_spacing(Layer& layer) {
  Coord value = distance();
  if (tokens_.accept(";")) {
    if (layer.type == LayerType::Cut) layer.cut_spacing = value;
    else layer.spacing = value;
    return;
  }
  if (tokens_.accept("ADJACENTCUTS")) {
    AdjacentCutRule adjacent;
    adjacent.spacing = value;
    adjacent.cuts = static_cast<int>(tokens_.get_integer());
    tokens_.expect("WITHIN");
    adjacent.within = distance();
    if (!tokens_.accept(";")) tokens_.fail("only SPACING s ADJACENTCUTS n WITHIN d is supported");
    layer.adjacent_cuts.push_back(adjacent);
    return;
  }
  tokens_.fail("unsupported SPACING form '" + std::string(tokens_.peek()) + "'");
}

void LefReader::spacing_table(Layer& layer) {
  tokens_.expect("PARALLELRUNLENGTH");
  SpacingTable table;
  while (tokens_.peek() != "WIDTH") table.parallel_runs.push_back(distance());
  if (table.parallel_runs.empty()) tokens_.fail("SPACINGTABLE without parallel run lengths");
  while (tokens_.accept("WIDTH")) {
    table.widths.push_back(distance());
    std::vector<Coord> row;
    for (std::size_t i = 0; i < table.parallel_runs.size(); ++i) row.push_back(distance());
    table.spacings.push_back(std::move(row));
  }
  tokens_.expect(";");
  layer.spacing_table = std::move(table);
}

void LefReader::via() {
  std::string name(tokens_.get());
  if (tech_.find_via(name) >= 0) tokens_.fail("via '" + name + "' is defined twice");
  ViaDef via;
  via.name = name;
  if (tokens_.accept("DEFAULT")) via.is_default = true;
  tokens_.accept("GENERATED");

  int current = -1;
  double resistance = 0.0;
  while (true) {
    std::string word(tokens_.get());
    if (word == "END") {
      if (tokens_.get() != name) tokens_.fail("END does not close via '" + name + "'");
      break;
    }
    if (word == "RESISTANCE") {
      resistance = tokens_.get_double();
      tokens_.expect(";");
    } else if (word == "LAYER") {
      current = layer_by_name(tokens_.get());
      tokens_.expect(";");
    } else if (word == "RECT") {
      if (current < 0) tokens_.fail("RECT before LAYER in via '" + name + "'");
      via.shapes.push_back({current, rect()});
    } else if (word == "VIARULE") {
      tokens_.fail("via '" + name + "' defined by VIARULE parameters is not supported");
    } else if (word == "POLYGON") {
      tokens_.fail("POLYGON in via '" + name + "' is not supported");
    } else if (word == "PROPERTY" || word == "FOREIGN" || word == "TOPOFSTACKONLY") {
      tokens_.skip_statement();
    } else {
      tokens_.fail("unsupported VIA statement '" + word + "'");
    }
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
    tokens_.fail("via '" + name + "' needs a cut layer between two routing layers");
  }

  // Take the via's resistance per cut, else the cut layer's
  double per_cut = resistance > 0 ? resistance : tech_.layers[via.cut_layer].resistance;
  via.resistance = per_cut / via.cut_count;

  tech_.via_index[name] = static_cast<int>(tech_.vias.size());
  tech_.vias.push_back(std::move(via));
  ++summary_.vias;
}

void LefReader::via_rule() {
  std::string name(tokens_.get());
  if (!tokens_.accept("GENERATE")) tokens_.fail("VIARULE '" + name + "' without GENERATE is not supported");
  tokens_.accept("DEFAULT");

  ViaRule rule;
  rule.name = name;
  std::vector<int> metal;
  std::vector<Enclosure> enclosures;
  int current = -1;
  while (true) {
    std::string word(tokens_.get());
    if (word == "END") {
      if (tokens_.get() != name) tokens_.fail("END does not close via rule '" + name + "'");
      break;
    }
    if (word == "LAYER") {
      current = layer_by_name(tokens_.get());
      tokens_.expect(";");
      if (tech_.layers[current].is_cut()) {
        rule.cut_layer = current;
      } else {
        metal.push_back(current);
        enclosures.emplace_back();
      }
    } else if (word == "ENCLOSURE") {
      if (current < 0 || tech_.layers[current].is_cut()) tokens_.fail("ENCLOSURE outside a metal layer");
      enclosures.back().first = distance();
      enclosures.back().second = distance();
      enclosures.back().given = true;
      tokens_.expect(";");
    } else if (word == "RECT") {
      if (current != rule.cut_layer) tokens_.fail("RECT outside the cut layer of via rule '" + name + "'");
      rule.cut_rect = rect();
    } else if (word == "SPACING") {
      rule.step_x = distance();
      tokens_.expect("BY");
      rule.step_y = distance();
      tokens_.expect(";");
    } else if (word == "RESISTANCE") {
      rule.resistance = tokens_.get_double();
      tokens_.expect(";");
    } else if (word == "WIDTH" || word == "OVERHANG" || word == "METALOVERHANG") {
      tokens_.skip_statement();
    } else {
      tokens_.fail("unsupported VIARULE statement '" + word + "'");
    }
  }
  if (metal.size() != 2 || rule.cut_layer < 0) {
    tokens_.fail("via rule '" + name + "' needs two metal layers and a cut layer");
  }
  int lower = metal[0] < metal[1] ? 0 : 1;
  rule.bottom_layer = metal[lower];
  rule.bottom_enclosure = enclosures[lower];
  rule.top_layer = metal[1 - lower];
  rule.top_enclosure = enclosures[1 - lower];
  tech_.via_rules.push_back(rule);
  ++summary_.via_rules;
}

std::vector<LayerRect> LefReader::geometry(const std::string& end_word) {
  std::vector<LayerRect> shapes;
  int current = -1;
  while (true) {
    std::string word(tokens_.get());
    if (word == end_word) return shapes;
    if (word == "LAYER") {
      current = layer_by_name(tokens_.get());
      // SPACING and DESIGNRULEWIDTH on an obstruction layer change nothing here
      tokens_.skip_statement();
    } else if (word == "RECT") {
      if (current < 0) tokens_.fail("RECT before LAYER");
      if (tokens_.accept("MASK")) tokens_.get_integer();
      shapes.push_back({current, rect()});
    } else if (word == "WIDTH" || word == "CLASS") {
      tokens_.skip_statement();
    } else if (word == "POLYGON") {
      tokens_.fail("POLYGON shapes are not supported");
    } else if (word == "PATH") {
      tokens_.fail("PATH shapes are not supported");
    } else if (word == "VIA") {
      tokens_.fail("VIA inside a pin or obstruction is not supported");
    } else {
      tokens_.fail("unsupported geometry statement '" + word + "'");
    }
  }
}

void LefReader::macro_pin(Macro& macro) {
  MacroPin pin;
  pin.name = std::string(tokens_.get());
  while (true) {
    std::string word(tokens_.get());
    if (word == "END") {
      std::string closing(tokens_.get());
      if (closing != pin.name) tokens_.fail("END does not close pin '" + pin.name + "'");
      break;
    }
    if (word == "DIRECTION") {
      std::string direction(tokens_.get());
      if (!parse_pin_direction(direction, pin.direction)) tokens_.fail("unknown pin DIRECTION '" + direction + "'");
      tokens_.skip_statement();
    } else if (word == "USE") {
      std::string use(tokens_.get());
      if (!parse_pin_use(use, pin.use)) tokens_.fail("unknown pin USE '" + use + "'");
      tokens_.expect(";");
    } else if (word == "PORT") {
      auto shapes = geometry("END");
      pin.shapes.insert(pin.shapes.end(), shapes.begin(), shapes.end());
    } else if (word.rfind("ANTENNA", 0) == 0 || word == "SHAPE" || word == "NETEXPR" || word == "PROPERTY" ||
               word == "TAPERRULE" || word == "SUPPLYSENSITIVITY" || word == "GROUNDSENSITIVITY" ||
               word == "MUSTJOIN") {
      tokens_.skip_statement();
    } else {
      tokens_.fail("unsupported PIN statement '" + word + "'");
    }
  }
  if (macro.pin_index.count(pin.name)) tokens_.fail("pin '" + pin.name + "' is defined twice");
  macro.pin_index[pin.name] = static_cast<int>(macro.pins.size());
  macro.pins.push_back(std::move(pin));
}

void LefReader::macro() {
  if (!tech_.loaded()) tokens_.fail("MACRO before any technology LEF; read the technology LEF first");
  Macro macro;
  macro.name = std::string(tokens_.get());
  if (library_.find_macro(macro.name) >= 0) tokens_.fail("macro '" + macro.name + "' is defined twice");

  while (true) {
    std::string word(tokens_.get());
    if (word == "END") {
      std::string closing(tokens_.get());
      if (closing != macro.name) tokens_.fail("END does not close macro '" + macro.name + "'");
      break;
    }
    if (word == "CLASS") {
      macro.macro_class.clear();
      for (std::string_view part = tokens_.get(); part != ";"; part = tokens_.get()) {
        if (!macro.macro_class.empty()) macro.macro_class += " ";
        macro.macro_class += std::string(part);
      }
    } else if (word == "SIZE") {
      macro.width = distance();
      tokens_.expect("BY");
      macro.height = distance();
      tokens_.expect(";");
    } else if (word == "ORIGIN") {
      macro.origin.x = distance();
      macro.origin.y = distance();
      tokens_.expect(";");
    } else if (word == "SITE") {
      macro.site = std::string(tokens_.get());
      tokens_.skip_statement();
    } else if (word == "PIN") {
      macro_pin(macro);
    } else if (word == "OBS") {
      auto shapes = geometry("END");
      macro.obstructions.insert(macro.obstructions.end(), shapes.begin(), shapes.end());
    } else if (word == "FOREIGN" || word == "SYMMETRY" || word == "PROPERTY" || word == "SOURCE" ||
               word == "EEQ" || word == "LEQ" || word == "FIXEDMASK" || word == "DENSITY") {
      tokens_.skip_statement();
    } else {
      tokens_.fail("unsupported MACRO statement '" + word + "'");
    }
  }

  // Shapes are kept relative to the macro's lower left corner
  if (macro.origin.x != 0 || macro.origin.y != 0) {
    for (auto& pin : macro.pins) {
      for (auto& shape : pin.shapes) shape.rect = shape.rect.moved(macro.origin.x, macro.origin.y);
    }
    for (auto& shape : macro.obstructions) shape.rect = shape.rect.moved(macro.origin.x, macro.origin.y);
  }

  library_.macro_index[macro.name] = static_cast<int>(library_.macros.size());
  library_.macros.push_back(std::move(macro));
  ++summary_.macros;
}

}  // namespace

LefSummary read_lef(const std::string& path, Tech& tech, Library& library) {
  Tokenizer tokens(path);
  LefSummary summary;
  LefReader reader(tokens, tech, library, summary);
  reader.run();
  if (!tech.loaded()) throw ParseError(path + ": no technology loaded (UNITS and LAYER missing)");

  // Take a cut size that the layer lacks from its via rule or a fixed via
  for (auto& layer : tech.layers) {
    if (!layer.is_cut() || layer.cut_size > 0) continue;
    if (const ViaRule* rule = tech.find_via_rule(layer.index)) layer.cut_size = rule->cut_rect.min_side();
    for (const auto& via : tech.vias) {
      if (layer.cut_size > 0) break;
      if (via.cut_layer == layer.index) layer.cut_size = via.layer_box(layer.index).min_side();
    }
  }
  summary.sha256 = sha256_hex(tokens.text());
  return summary;
}

}  // namespace pdnaug
