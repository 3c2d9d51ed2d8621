// Change set of added supply metal
#include "changes.h"

#include <algorithm>
#include <fstream>
#include <sstream>
#include <unordered_map>

#include "tokenizer.h"
#include "version.h"

namespace pdnaug {

// The specification's kinds
const char* const addition_kinds[] = {"crossing_upgrade", "top_strap", "signal_strap", "macro_strap",
                                      "via_stack",        "relief",    nullptr};

bool valid_addition_kind(const std::string& kind) {
  for (int i = 0; addition_kinds[i]; ++i) {
    if (kind == addition_kinds[i]) return true;
  }
  return false;
}

Rect AddedWire::box() const { return wire_box(from, to, width, 0, 0); }

int ChangeSet::find_via(const std::string& name) const {
  for (int i = 0; i < static_cast<int>(vias.size()); ++i) {
    if (vias[i].name == name) return i;
  }
  return -1;
}

int ChangeSet::add_via(const ViaDef& via) {
  int index = find_via(via.name);
  if (index >= 0) return index;
  vias.push_back(via);
  return static_cast<int>(vias.size()) - 1;
}

const Addition* ChangeSet::find_addition(int id) const {
  for (const auto& addition : additions) {
    if (addition.id == id) return &addition;
  }
  return nullptr;
}

std::vector<LayerRect> ChangeSet::shapes(const Addition& addition) const {
  std::vector<LayerRect> result;
  for (const auto& wire : addition.wires) result.push_back({wire.layer, wire.box()});
  for (const auto& via : addition.vias) {
    if (via.via < 0 || via.via >= static_cast<int>(vias.size())) continue;
    auto placed = via_shapes(vias[via.via], via.at);
    result.insert(result.end(), placed.begin(), placed.end());
  }
  return result;
}

std::vector<LayerRect> ChangeSet::wire_shapes(const Addition& addition) const {
  std::vector<LayerRect> result;
  for (const auto& wire : addition.wires) result.push_back({wire.layer, wire.box()});
  return result;
}

std::string base_name(const std::string& path) {
  auto slash = path.find_last_of('/');
  return slash == std::string::npos ? path : path.substr(slash + 1);
}

void write_change_list(const std::string& path, const ChangeSet& changes, const std::vector<InputFile>& inputs,
                       const Tech& tech, const std::vector<std::string>& protected_nets,
                       const std::set<std::string>& lifted) {
  for (const auto& net : protected_nets) {
    if (net.empty() || net.find_first_of(" \t\r\n") != std::string::npos)
      throw ParseError(path + ": protected net '" + net + "' cannot be written as a header line");
  }
  std::ostringstream out;
  out << "# pdnaug change list\n";
  out << "# version " << version << "\n";
  for (const auto& input : inputs) out << "# input " << base_name(input.path) << " sha256 " << input.sha256 << "\n";
  for (const auto& net : protected_nets) out << "# protect " << net << "\n";
  for (const auto& name : lifted) out << "# lifted " << name << "\n";
  out << "VERSION 5.8 ;\n";
  out << "DIVIDERCHAR \"/\" ;\n";
  out << "BUSBITCHARS \"[]\" ;\n";
  out << "UNITS DISTANCE MICRONS " << tech.dbu_per_micron << " ;\n";

  // Generated vias that the additions use
  std::vector<bool> used(changes.vias.size(), false);
  for (const auto& addition : changes.additions) {
    for (const auto& via : addition.vias) used[via.via] = true;
  }
  std::vector<int> written;
  for (int i = 0; i < static_cast<int>(changes.vias.size()); ++i) {
    if (used[i] && changes.vias[i].name.rfind("pdnaug_", 0) == 0) written.push_back(i);
  }
  out << "VIAS " << written.size() << " ;\n";
  for (int i : written) {
    const ViaDef& via = changes.vias[i];
    out << "- " << via.name;
    for (const auto& shape : via.shapes) {
      out << "\n  + RECT " << tech.layers[shape.layer].name << " ( " << shape.rect.xlo << " " << shape.rect.ylo << " ) ( "
          << shape.rect.xhi << " " << shape.rect.yhi << " )";
    }
    out << " ;\n";
  }
  out << "END VIAS\n";

  // Additions grouped by net, in the order the nets first appear
  std::vector<std::string> nets;
  for (const auto& addition : changes.additions) {
    if (std::find(nets.begin(), nets.end(), addition.net) == nets.end()) nets.push_back(addition.net);
  }
  out << "SPECIALNETS " << nets.size() << " ;\n";
  for (const auto& net : nets) {
    out << "- " << net << "\n";
    bool first = true;
    for (const auto& addition : changes.additions) {
      if (addition.net != net) continue;
      auto statement = [&]() -> std::ostream& {
        out << "  # " << addition.name() << " " << addition.kind << "\n";
        out << (first ? "  + ROUTED " : "  NEW ");
        first = false;
        return out;
      };
      for (const auto& wire : addition.wires) {
        statement() << tech.layers[wire.layer].name << " " << wire.width << " + SHAPE " << wire_shape_name(wire.shape)
                    << " ( " << wire.from.x << " " << wire.from.y << " ) ( " << wire.to.x << " " << wire.to.y << " )\n";
      }
      for (const auto& via : addition.vias) {
        const ViaDef& def = changes.vias[via.via];
        statement() << tech.layers[def.bottom_layer].name << " 0 + SHAPE STRIPE ( " << via.at.x << " " << via.at.y
                    << " ) " << def.name << "\n";
      }
    }
    out << "  ;\n";
  }
  out << "END SPECIALNETS\n";

  // Write to a temporary name first so that a failed write leaves no partial list
  std::string temporary = path + ".tmp";
  {
    std::ofstream file(temporary, std::ios::binary);
    if (!file) throw ParseError(path + ": cannot write file");
    file << out.str();
    if (!file) throw ParseError(path + ": write failed");
  }
  if (std::rename(temporary.c_str(), path.c_str()) != 0) throw ParseError(path + ": cannot move the written file in place");
}

namespace {

// Words of one line, with parentheses and ';' apart
std::vector<std::string> split_words(const std::string& line) {
  std::vector<std::string> words;
  std::string word;
  for (char c : line) {
    if (c == ' ' || c == '\t' || c == '\r') {
      if (!word.empty()) words.push_back(std::move(word));
      word.clear();
    } else if (c == '(' || c == ')' || c == ';') {
      if (!word.empty()) words.push_back(std::move(word));
      word.clear();
      words.emplace_back(1, c);
    } else {
      word.push_back(c);
    }
  }
  if (!word.empty()) words.push_back(std::move(word));
  return words;
}

class ChangeListReader {
 public:
  ChangeListReader(const std::string& path, const Tech& tech) : path_(path), tech_(tech) {}

  ChangeSet run(ChangeListHeader& header);

 private:
  [[noreturn]] void fail(const std::string& message) const {
    throw ParseError(path_ + ":" + std::to_string(line_number_) + ": " + message);
  }
  Coord number(const std::string& word) const {
    try {
      std::size_t used = 0;
      long long value = std::stoll(word, &used);
      if (used != word.size()) fail("expected an integer but found '" + word + "'");
      return value;
    } catch (const std::logic_error&) {
      fail("expected an integer but found '" + word + "'");
    }
  }
  int layer(const std::string& name) const {
    int index = tech_.find_layer(name);
    if (index < 0) fail("unknown layer '" + name + "'");
    return index;
  }
  void via_statement(const std::vector<std::string>& words, ChangeSet& changes);
  void routing_statement(const std::vector<std::string>& words, ChangeSet& changes, const std::string& net,
                         int addition_id, const std::string& kind, std::unordered_map<int, int>& by_id);

  std::string path_;
  const Tech& tech_;
  int line_number_ = 0;
};

void ChangeListReader::via_statement(const std::vector<std::string>& words, ChangeSet& changes) {
  // - NAME + RECT LAYER ( X Y ) ( X Y ) ... ;
  if (words.size() < 3 || words[0] != "-" || words.back() != ";") fail("malformed via definition");
  ViaDef via;
  via.name = words[1];
  if (via.name.rfind("pdnaug_", 0) != 0) fail("via '" + via.name + "' is not named pdnaug_*");
  if (changes.find_via(via.name) >= 0) fail("via '" + via.name + "' is defined twice");
  std::size_t i = 2;
  while (words[i] != ";") {
    if (i + 12 > words.size() || words[i] != "+" || words[i + 1] != "RECT") {
      fail("only + RECT is supported in a via of the change list");
    }
    int shape_layer = layer(words[i + 2]);
    if (words[i + 3] != "(" || words[i + 6] != ")" || words[i + 7] != "(" || words[i + 10] != ")") fail("malformed RECT");
    via.shapes.push_back({shape_layer, Rect{number(words[i + 4]), number(words[i + 5]), number(words[i + 8]),
                                            number(words[i + 9])}});
    i += 11;
  }
  for (const auto& shape : via.shapes) {
    const Layer& info = tech_.layers[shape.layer];
    if (info.is_cut()) {
      via.cut_layer = shape.layer;
      ++via.cut_count;
    } else if (info.is_routing()) {
      if (via.bottom_layer < 0 || shape.layer < via.bottom_layer) via.bottom_layer = shape.layer;
      if (via.top_layer < 0 || shape.layer > via.top_layer) via.top_layer = shape.layer;
    }
  }
  if (via.cut_layer < 0 || via.bottom_layer < 0 || via.bottom_layer == via.top_layer) {
    fail("via '" + via.name + "' needs a cut layer between two routing layers");
  }
  via.resistance = tech_.layers[via.cut_layer].resistance / via.cut_count;
  changes.vias.push_back(std::move(via));
}

void ChangeListReader::routing_statement(const std::vector<std::string>& words, ChangeSet& changes,
                                         const std::string& net, int addition_id, const std::string& kind,
                                         std::unordered_map<int, int>& by_id) {
  // + ROUTED LAYER W + SHAPE S ( X Y ) ( X Y )   or   NEW LAYER 0 + SHAPE S ( X Y ) VIA
  std::size_t i = 0;
  if (words[0] == "+" && words.size() > 1 && words[1] == "ROUTED") i = 2;
  else if (words[0] == "NEW") i = 1;
  else fail("expected '+ ROUTED' or 'NEW'");
  if (words.size() < i + 9) fail("malformed routing statement");

  int wire_layer = layer(words[i]);
  Coord width = number(words[i + 1]);
  if (words[i + 2] != "+" || words[i + 3] != "SHAPE") fail("expected '+ SHAPE'");
  WireShape shape;
  if (!parse_wire_shape(words[i + 4], shape)) fail("unknown SHAPE '" + words[i + 4] + "'");
  if (words[i + 5] != "(" || words[i + 8] != ")") fail("malformed point");
  Point from{number(words[i + 6]), number(words[i + 7])};

  auto found = by_id.find(addition_id);
  if (found == by_id.end()) {
    Addition addition;
    addition.id = addition_id;
    addition.kind = kind;
    addition.net = net;
    changes.additions.push_back(std::move(addition));
    found = by_id.emplace(addition_id, static_cast<int>(changes.additions.size()) - 1).first;
  }
  Addition& addition = changes.additions[found->second];
  if (addition.net != net || addition.kind != kind) fail(addition.name() + " appears with another net or kind");

  std::size_t rest = i + 9;
  if (rest + 4 == words.size() && words[rest] == "(" && words[rest + 3] == ")") {
    Point to{number(words[rest + 1]), number(words[rest + 2])};
    if (from.x != to.x && from.y != to.y) fail("diagonal wire");
    if (width <= 0) fail("wire width must be positive");
    if (!tech_.layers[wire_layer].is_routing()) fail("wire on a non-routing layer");
    addition.wires.push_back({wire_layer, width, from, to, shape});
  } else if (rest + 1 == words.size()) {
    int via = changes.find_via(words[rest]);
    if (via < 0) fail("via '" + words[rest] + "' is not defined in the change list");
    if (changes.vias[via].bottom_layer != wire_layer) fail("via '" + words[rest] + "' does not start on " + words[i]);
    addition.vias.push_back({via, from});
  } else {
    fail("expected a second point or a via name");
  }
}

ChangeSet ChangeListReader::run(ChangeListHeader& header) {
  std::ifstream in(path_);
  if (!in) throw ParseError(path_ + ": cannot open file");

  ChangeSet changes;
  enum class Section { Head, Vias, SpecialNets, Done } section = Section::Head;
  std::string pending_via;
  std::string net;
  int addition_id = 0;
  std::string kind;
  std::unordered_map<int, int> by_id;
  int declared_vias = -1, declared_nets = -1, nets_seen = 0;
  bool units_seen = false;

  std::string line;
  while (std::getline(in, line)) {
    ++line_number_;
    auto first = line.find_first_not_of(" \t\r");
    if (first == std::string::npos) continue;

    // Comments carry the header and the name of each addition
    if (line[first] == '#') {
      auto words = split_words(line.substr(first + 1));
      if (section == Section::Head) {
        // A protected net is taken whole, since a DEF name may hold parentheses
        std::istringstream fields(line.substr(first + 1));
        std::string keyword, name, rest;
        fields >> keyword;
        if (keyword == "protect") {
          if (!(fields >> name) || (fields >> rest)) fail("expected '# protect NET'");
          header.protected_nets.push_back(name);
        } else if (keyword == "lifted") {
          std::string lifted;
          std::getline(fields >> std::ws, lifted);
          fail("written by a what-if plan with '" + lifted + "' lifted, so it is not a legal list");
        } else if (words.size() == 2 && words[0] == "version") {
          header.version = words[1];
        } else if (words.size() == 4 && words[0] == "input" && words[2] == "sha256") {
          header.inputs.push_back({words[1], words[3]});
        }
      } else if (section == Section::SpecialNets) {
        if (words.size() != 2 || words[0].rfind("pdnaug_", 0) != 0) fail("expected '# pdnaug_N KIND'");
        addition_id = static_cast<int>(number(words[0].substr(7)));
        if (addition_id <= 0) fail("addition number must be positive");
        kind = words[1];
        if (!valid_addition_kind(kind)) fail("unknown addition kind '" + kind + "'");
      }
      continue;
    }

    auto words = split_words(line);
    if (section == Section::Head) {
      if (words[0] == "VERSION" || words[0] == "DIVIDERCHAR" || words[0] == "BUSBITCHARS") continue;
      if (words[0] == "UNITS") {
        if (words.size() != 5 || number(words[3]) != tech_.dbu_per_micron) {
          fail("UNITS must be DISTANCE MICRONS " + std::to_string(tech_.dbu_per_micron));
        }
        units_seen = true;
        continue;
      }
      if (words[0] == "VIAS") {
        if (!units_seen) fail("UNITS must come before VIAS");
        declared_vias = static_cast<int>(number(words.at(1)));
        section = Section::Vias;
        continue;
      }
      fail("unexpected '" + words[0] + "' in the header");
    } else if (section == Section::Vias) {
      if (words[0] == "END") {
        if (!pending_via.empty()) fail("unterminated via definition");
        if (static_cast<int>(changes.vias.size()) != declared_vias) fail("VIAS count does not match");
        continue;
      }
      if (words[0] == "SPECIALNETS") {
        declared_nets = static_cast<int>(number(words.at(1)));
        section = Section::SpecialNets;
        continue;
      }
      pending_via += " " + line;
      if (words.back() == ";") {
        via_statement(split_words(pending_via), changes);
        pending_via.clear();
      }
    } else if (section == Section::SpecialNets) {
      if (words[0] == "END") {
        if (!net.empty()) fail("net '" + net + "' is not closed with ';'");
        if (nets_seen != declared_nets) fail("SPECIALNETS count does not match");
        section = Section::Done;
        continue;
      }
      if (words[0] == "-") {
        if (!net.empty()) fail("net '" + net + "' is not closed with ';'");
        if (words.size() != 2) fail("expected '- NET'");
        net = words[1];
        addition_id = 0;
        ++nets_seen;
        continue;
      }
      if (words[0] == ";" && words.size() == 1) {
        if (net.empty()) fail("';' outside a net");
        net.clear();
        continue;
      }
      if (net.empty()) fail("routing outside a net");
      if (addition_id == 0) fail("routing statement without a '# pdnaug_N KIND' line");
      routing_statement(words, changes, net, addition_id, kind, by_id);
      addition_id = 0;
    } else {
      fail("text after END SPECIALNETS");
    }
  }
  if (section != Section::Done) fail("missing END SPECIALNETS");

  for (const auto& addition : changes.additions) changes.next_id = std::max(changes.next_id, addition.id + 1);
  std::sort(changes.additions.begin(), changes.additions.end(),
            [](const Addition& a, const Addition& b) { return a.id < b.id; });
  changes.source_inputs = header.inputs;
  return changes;
}

}  // namespace

ChangeSet read_change_list(const std::string& path, const Tech& tech, ChangeListHeader& header) {
  ChangeListReader reader(path, tech);
  return reader.run(header);
}

}  // namespace pdnaug
