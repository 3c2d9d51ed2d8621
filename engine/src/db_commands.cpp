// Database, rule and change-list commands
#include <tcl.h>

#include <algorithm>
#include <cctype>
#include <cmath>
#include <cstdio>
#include <functional>
#include <map>
#include <stdexcept>

#include "changes.h"
#include "def.h"
#include "lef.h"
#include "occupancy.h"
#include "plan_state.h"
#include "rules.h"
#include "session.h"
#include "sha256.h"
#include "tokenizer.h"

#ifndef TCL_SIZE_MAX
using Tcl_Size = int;
#endif

namespace pdnaug {

namespace {

// Raised by argument checks and turned into the Tcl error
class CommandError : public std::runtime_error {
 public:
  using std::runtime_error::runtime_error;
};

struct Arguments {
  std::vector<std::string> positional;
  std::map<std::string, std::string> options;
  std::map<std::string, bool> flags;
};

// Split objv into -name value pairs, flags and positional words
Arguments parse_arguments(const char* command, int objc, Tcl_Obj* const objv[], const std::vector<std::string>& with_value,
                          const std::vector<std::string>& flags) {
  Arguments arguments;
  for (int i = 1; i < objc; ++i) {
    std::string word = Tcl_GetString(objv[i]);
    if (word.size() > 1 && word[0] == '-' && !std::isdigit(static_cast<unsigned char>(word[1])) && word[1] != '.') {
      if (std::find(with_value.begin(), with_value.end(), word) != with_value.end()) {
        if (i + 1 >= objc) throw CommandError(std::string(command) + ": " + word + " needs a value");
        if (arguments.options.count(word)) throw CommandError(std::string(command) + ": " + word + " given twice");
        arguments.options[word] = Tcl_GetString(objv[++i]);
      } else if (std::find(flags.begin(), flags.end(), word) != flags.end()) {
        arguments.flags[word] = true;
      } else {
        throw CommandError(std::string(command) + ": unknown option " + word);
      }
    } else {
      arguments.positional.push_back(word);
    }
  }
  return arguments;
}

std::string require(const char* command, const Arguments& arguments, const std::string& option) {
  auto it = arguments.options.find(option);
  if (it == arguments.options.end()) throw CommandError(std::string(command) + ": " + option + " is required");
  return it->second;
}

double parse_number(const char* command, const std::string& text, const std::string& what) {
  char* end = nullptr;
  double value = std::strtod(text.c_str(), &end);
  if (text.empty() || *end != '\0' || !std::isfinite(value)) {
    throw CommandError(std::string(command) + ": " + what + " '" + text + "' is not a number");
  }
  return value;
}

std::vector<std::string> split_list(Tcl_Interp* interp, const char* command, const std::string& text) {
  Tcl_Size count = 0;
  const char** elements = nullptr;
  if (Tcl_SplitList(interp, text.c_str(), &count, &elements) != TCL_OK) {
    throw CommandError(std::string(command) + ": '" + text + "' is not a list");
  }
  std::vector<std::string> result(elements, elements + count);
  Tcl_Free(reinterpret_cast<char*>(elements));
  return result;
}

Coord microns_to_dbu(const Session& session, const char* command, const std::string& text) {
  double microns = parse_number(command, text, "coordinate");
  double scaled = microns * session.tech.dbu_per_micron;
  Coord value = static_cast<Coord>(std::llround(scaled));
  if (std::fabs(scaled - static_cast<double>(value)) > 1e-6) {
    throw CommandError(std::string(command) + ": " + text + " um is not a whole number of database units");
  }
  return value;
}

Rect parse_box(Tcl_Interp* interp, const Session& session, const char* command, const std::string& text) {
  auto values = split_list(interp, command, text);
  if (values.size() != 4) throw CommandError(std::string(command) + ": -box needs {XLO YLO XHI YHI}");
  Coord xlo = microns_to_dbu(session, command, values[0]);
  Coord ylo = microns_to_dbu(session, command, values[1]);
  Coord xhi = microns_to_dbu(session, command, values[2]);
  Coord yhi = microns_to_dbu(session, command, values[3]);
  if (xhi <= xlo || yhi <= ylo) throw CommandError(std::string(command) + ": -box is empty or reversed");
  return Rect{xlo, ylo, xhi, yhi};
}

void need_tech(const Session& session, const char* command) {
  if (!session.tech.loaded()) throw CommandError(std::string(command) + ": no technology LEF is loaded");
}

void need_design(const Session& session, const char* command) {
  need_tech(session, command);
  if (!session.design.loaded()) throw CommandError(std::string(command) + ": no DEF is loaded");
}

int layer_by_name(const Session& session, const char* command, const std::string& name) {
  int layer = session.tech.find_layer(name);
  if (layer < 0) throw CommandError(std::string(command) + ": unknown layer '" + name + "'");
  return layer;
}

int net_by_name(const Session& session, const char* command, const std::string& name) {
  int net = session.design.find_net(name);
  if (net < 0) throw CommandError(std::string(command) + ": unknown net '" + name + "'");
  return net;
}

const std::string* loaded_def_hash(const Session& session) {
  for (auto it = session.inputs.rbegin(); it != session.inputs.rend(); ++it) {
    const std::string& path = it->path;
    if (path.size() >= 4 && path.compare(path.size() - 4, 4, ".def") == 0) return &it->sha256;
  }
  return nullptr;
}

Tcl_Obj* string_object(const std::string& text) { return Tcl_NewStringObj(text.c_str(), static_cast<Tcl_Size>(text.size())); }

// Bind a command to a handler that throws on bad input
using Handler = std::function<void(Tcl_Interp*, Session&, int, Tcl_Obj* const[])>;

struct Binding {
  Session* session;
  Handler handler;
};

int dispatch(ClientData data, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  auto* binding = static_cast<Binding*>(data);
  try {
    Tcl_ResetResult(interp);
    binding->handler(interp, *binding->session, objc, objv);
    return TCL_OK;
  } catch (const std::exception& error) {
    Tcl_SetObjResult(interp, string_object(error.what()));
    return TCL_ERROR;
  }
}

void bind(Tcl_Interp* interp, Session& session, const char* name, Handler handler) {
  auto* binding = new Binding{&session, std::move(handler)};
  Tcl_CreateObjCommand(interp, name, dispatch, binding, [](ClientData data) { delete static_cast<Binding*>(data); });
}

void say(const std::string& text) {
  std::printf("%s\n", text.c_str());
  std::fflush(stdout);
}

// Find a via by name: the change set's, the design's, the LEF's, or a new array named pdnaug_CUT_RxC
bool resolve_via(const Session& session, const std::string& name, ViaDef& via) {
  int index = session.changes.find_via(name);
  if (index >= 0) {
    via = session.changes.vias[index];
    return true;
  }
  index = session.design.find_via(name);
  if (index >= 0) {
    via = session.design.vias[index];
    return true;
  }
  index = session.tech.find_via(name);
  if (index >= 0) {
    via = session.tech.vias[index];
    return true;
  }
  if (name.rfind("pdnaug_", 0) == 0) {
    auto separator = name.rfind('_');
    auto by = name.find('x', separator);
    if (separator == std::string::npos || by == std::string::npos || separator <= 7) return false;
    int cut = session.tech.find_layer(name.substr(7, separator - 7));
    if (cut < 0 || !session.tech.layers[cut].is_cut()) return false;
    try {
      int rows = std::stoi(name.substr(separator + 1, by - separator - 1));
      int cols = std::stoi(name.substr(by + 1));
      via = make_via_array(session.tech, cut, rows, cols);
      return !via.shapes.empty() && via.name == name;
    } catch (const std::logic_error&) {
      return false;
    }
  }
  return false;
}

Tcl_Obj* violation_list(const Session& session, const std::vector<RuleViolation>& violations) {
  Tcl_Obj* list = Tcl_NewListObj(0, nullptr);
  for (const auto& violation : violations) {
    Tcl_Obj* item = Tcl_NewListObj(0, nullptr);
    Tcl_ListObjAppendElement(nullptr, item, string_object("pdnaug_" + std::to_string(violation.addition)));
    Tcl_ListObjAppendElement(nullptr, item, string_object(violation.result.rule));
    std::string layer = violation.result.layer >= 0 ? session.tech.layers[violation.result.layer].name : "-";
    Tcl_ListObjAppendElement(nullptr, item, string_object(layer));
    Tcl_ListObjAppendElement(nullptr, item, string_object(violation.result.detail));
    Tcl_ListObjAppendElement(nullptr, list, item);
  }
  return list;
}

// Validate a loaded change set against the design before it is taken in
void validate_changes(const Session& session, const ChangeSet& changes, const char* command) {
  for (const auto& addition : changes.additions) {
    int net = session.design.find_net(addition.net);
    if (net < 0) throw CommandError(std::string(command) + ": " + addition.name() + " is on unknown net '" + addition.net + "'");
    if (!session.design.nets[net].is_supply()) {
      throw CommandError(std::string(command) + ": " + addition.name() + " is on net '" + addition.net +
                         "', which is not a supply net");
    }
  }
}

void read_lef_command(Tcl_Interp*, Session& session, int objc, Tcl_Obj* const objv[]) {
  auto arguments = parse_arguments("read_lef", objc, objv, {}, {});
  if (arguments.positional.size() != 1) throw CommandError("read_lef: usage: read_lef FILE");
  if (session.design.loaded()) throw CommandError("read_lef: read every LEF before the DEF");

  Tech tech = session.tech;
  Library library = session.library;
  LefSummary summary = read_lef(arguments.positional[0], tech, library);

  session.tech = std::move(tech);
  session.library = std::move(library);
  session.record_input(arguments.positional[0], summary.sha256);
  session.invalidate_keepouts();
  say("read_lef: " + arguments.positional[0] + ": " + std::to_string(summary.layers) + " layers, " +
      std::to_string(summary.vias) + " vias, " + std::to_string(summary.via_rules) + " via rules, " +
      std::to_string(summary.macros) + " macros");
}

void read_def_command(Tcl_Interp*, Session& session, int objc, Tcl_Obj* const objv[]) {
  auto arguments = parse_arguments("read_def", objc, objv, {}, {});
  if (arguments.positional.size() != 1) throw CommandError("read_def: usage: read_def FILE");
  need_tech(session, "read_def");
  if (session.design.loaded()) throw CommandError("read_def: a design is already loaded");

  Design design;
  DefSummary summary = read_def(arguments.positional[0], session.tech, session.library, design);

  session.design = std::move(design);
  session.record_input(arguments.positional[0], summary.sha256);
  session.invalidate_occupancy();
  session.invalidate_keepouts();
  say("read_def: " + arguments.positional[0] + ": " + std::to_string(summary.components) + " components, " +
      std::to_string(summary.nets) + " nets, " + std::to_string(summary.special_nets) + " special nets, " +
      std::to_string(summary.wires) + " wires, " + std::to_string(summary.vias) + " vias, " +
      std::to_string(summary.patches) + " patches");
}

void set_layer_rule_command(Tcl_Interp* interp, Session& session, int objc, Tcl_Obj* const objv[]) {
  const char* command = "set_layer_rule";
  auto arguments = parse_arguments(command, objc, objv,
                                   {"-layer", "-min_area", "-max_density", "-min_density", "-density_window",
                                    "-density_step", "-notch", "-spacing", "-min_width", "-wide_spacing"},
                                   {});
  if (!arguments.positional.empty()) throw CommandError("set_layer_rule: unexpected argument " + arguments.positional[0]);
  need_tech(session, command);
  int index = layer_by_name(session, command, require(command, arguments, "-layer"));
  Layer layer = session.tech.layers[index];
  const Layer& lef = session.tech.layers[index];

  // Each value is taken only where the LEF gives none
  Tcl_Obj* result = Tcl_NewListObj(0, nullptr);
  auto note = [&](const std::string& option, bool taken) {
    Tcl_ListObjAppendElement(nullptr, result, string_object(option));
    Tcl_ListObjAppendElement(nullptr, result, string_object(taken ? "set" : "lef"));
  };
  auto positive = [&](const std::string& option) {
    double value = parse_number(command, arguments.options.at(option), option);
    if (value < 0) throw CommandError(std::string(command) + ": " + option + " must not be negative");
    return value;
  };
  auto dbu = [&](double microns) { return to_dbu(microns, session.tech.dbu_per_micron); };
  int scale = session.tech.dbu_per_micron;

  if (arguments.options.count("-min_area")) {
    bool taken = lef.min_area == 0;
    if (taken) layer.min_area = std::llround(positive("-min_area") * scale * scale);
    else positive("-min_area");
    note("-min_area", taken);
  }
  if (arguments.options.count("-max_density")) {
    double value = positive("-max_density");
    if (value > 100) throw CommandError("set_layer_rule: -max_density is a percentage");
    bool taken = lef.max_density == 0;
    if (taken) layer.max_density = value;
    note("-max_density", taken);
  }
  if (arguments.options.count("-min_density")) {
    double value = positive("-min_density");
    if (value > 100) throw CommandError("set_layer_rule: -min_density is a percentage");
    bool taken = lef.min_density == 0;
    if (taken) layer.min_density = value;
    note("-min_density", taken);
  }
  if (arguments.options.count("-density_window")) {
    auto values = split_list(interp, command, arguments.options.at("-density_window"));
    if (values.size() != 2) throw CommandError("set_layer_rule: -density_window needs {X Y}");
    Coord x = dbu(parse_number(command, values[0], "window")), y = dbu(parse_number(command, values[1], "window"));
    if (x <= 0 || y <= 0) throw CommandError("set_layer_rule: -density_window must be positive");
    bool taken = lef.density_window_x == 0;
    if (taken) {
      layer.density_window_x = x;
      layer.density_window_y = y;
    }
    note("-density_window", taken);
  }
  if (arguments.options.count("-density_step")) {
    Coord step = dbu(positive("-density_step"));
    bool taken = lef.density_step == 0;
    if (taken) layer.density_step = step;
    note("-density_step", taken);
  }
  if (arguments.options.count("-notch")) {
    layer.notch_spacing = dbu(positive("-notch"));
    note("-notch", true);
  }
  if (arguments.options.count("-spacing")) {
    Coord spacing = dbu(positive("-spacing"));
    bool taken = lef.spacing == 0 && lef.spacing_table.empty();
    if (taken) layer.spacing = spacing;
    note("-spacing", taken);
  }
  if (arguments.options.count("-min_width")) {
    Coord width = dbu(positive("-min_width"));
    bool taken = lef.min_width == 0;
    if (taken) layer.min_width = width;
    note("-min_width", taken);
  }
  if (arguments.options.count("-wide_spacing")) {
    auto values = split_list(interp, command, arguments.options.at("-wide_spacing"));
    if (values.size() != 3) throw CommandError("set_layer_rule: -wide_spacing needs {WIDTH RUN SPACING}");
    layer.wide_width = dbu(parse_number(command, values[0], "width"));
    layer.wide_run = dbu(parse_number(command, values[1], "run"));
    layer.wide_spacing = dbu(parse_number(command, values[2], "spacing"));
    note("-wide_spacing", true);
  }

  session.tech.layers[index] = std::move(layer);
  Tcl_SetObjResult(interp, result);
}

void set_keepout_command(Tcl_Interp* interp, Session& session, int objc, Tcl_Obj* const objv[]) {
  const char* command = "set_keepout";
  auto arguments = parse_arguments(command, objc, objv, {"-box", "-layers"}, {});
  if (!arguments.positional.empty()) throw CommandError("set_keepout: unexpected argument " + arguments.positional[0]);
  need_tech(session, command);
  Keepout keepout;
  keepout.box = parse_box(interp, session, command, require(command, arguments, "-box"));
  if (arguments.options.count("-layers")) {
    for (const auto& name : split_list(interp, command, arguments.options.at("-layers"))) {
      keepout.layers.push_back(layer_by_name(session, command, name));
    }
    if (keepout.layers.empty()) throw CommandError("set_keepout: -layers is empty");
  }
  session.keepouts.push_back(std::move(keepout));
  session.invalidate_keepouts();
}

void set_dont_touch_nets_command(Tcl_Interp* interp, Session& session, int objc, Tcl_Obj* const objv[]) {
  const char* command = "set_dont_touch_nets";
  auto arguments = parse_arguments(command, objc, objv, {}, {});
  if (arguments.positional.size() != 1) throw CommandError("set_dont_touch_nets: usage: set_dont_touch_nets LIST");
  need_design(session, command);
  auto names = split_list(interp, command, arguments.positional[0]);
  for (const auto& name : names) net_by_name(session, command, name);
  for (const auto& name : names) session.dont_touch_nets.insert(name);
  session.invalidate_keepouts();
}

void check_shape_command(Tcl_Interp* interp, Session& session, int objc, Tcl_Obj* const objv[]) {
  const char* command = "check_shape";
  auto arguments = parse_arguments(command, objc, objv, {"-net", "-layer", "-box"}, {"-detail"});
  if (!arguments.positional.empty()) throw CommandError("check_shape: unexpected argument " + arguments.positional[0]);
  need_design(session, command);
  int net = net_by_name(session, command, require(command, arguments, "-net"));
  int layer = layer_by_name(session, command, require(command, arguments, "-layer"));
  if (!session.tech.layers[layer].is_routing()) throw CommandError("check_shape: -layer must be a routing layer");
  Rect box = parse_box(interp, session, command, require(command, arguments, "-box"));

  RuleResult result = check_wire(session, net, layer, box);
  if (arguments.flags.count("-detail")) {
    Tcl_Obj* list = Tcl_NewListObj(0, nullptr);
    Tcl_ListObjAppendElement(nullptr, list, string_object(result.rule));
    Tcl_ListObjAppendElement(nullptr, list, string_object(result.detail));
    Tcl_SetObjResult(interp, list);
  } else {
    Tcl_SetObjResult(interp, string_object(result.rule));
  }
}

void check_via_command(Tcl_Interp* interp, Session& session, int objc, Tcl_Obj* const objv[]) {
  const char* command = "check_via";
  auto arguments = parse_arguments(command, objc, objv, {"-net", "-via", "-at"}, {"-detail"});
  if (!arguments.positional.empty()) throw CommandError("check_via: unexpected argument " + arguments.positional[0]);
  need_design(session, command);
  int net = net_by_name(session, command, require(command, arguments, "-net"));
  std::string name = require(command, arguments, "-via");
  ViaDef via;
  if (!resolve_via(session, name, via)) throw CommandError("check_via: unknown via '" + name + "'");
  auto at = split_list(interp, command, require(command, arguments, "-at"));
  if (at.size() != 2) throw CommandError("check_via: -at needs {X Y}");
  Point point{microns_to_dbu(session, command, at[0]), microns_to_dbu(session, command, at[1])};

  RuleResult result = pdnaug::check_via(session, net, via, point);
  if (arguments.flags.count("-detail")) {
    Tcl_Obj* list = Tcl_NewListObj(0, nullptr);
    Tcl_ListObjAppendElement(nullptr, list, string_object(result.rule));
    Tcl_ListObjAppendElement(nullptr, list, string_object(result.detail));
    Tcl_SetObjResult(interp, list);
  } else {
    Tcl_SetObjResult(interp, string_object(result.rule));
  }
}

void write_changes_command(Tcl_Interp*, Session& session, int objc, Tcl_Obj* const objv[]) {
  auto arguments = parse_arguments("write_changes", objc, objv, {}, {});
  if (arguments.positional.size() != 1) throw CommandError("write_changes: usage: write_changes FILE");
  need_design(session, "write_changes");
  std::vector<std::string> protected_nets;
  if (session.plan) protected_nets.assign(session.plan->protected_nets.begin(), session.plan->protected_nets.end());
  write_change_list(arguments.positional[0], session.changes, session.inputs, session.tech, protected_nets, session.lifted);
  say("write_changes: " + arguments.positional[0] + ": " + std::to_string(session.changes.additions.size()) +
      " additions, " + std::to_string(protected_nets.size()) + " protected nets");
}

void read_changes_command(Tcl_Interp*, Session& session, int objc, Tcl_Obj* const objv[]) {
  const char* command = "read_changes";
  auto arguments = parse_arguments(command, objc, objv, {}, {"-release"});
  if (arguments.positional.size() != 1) throw CommandError("read_changes: usage: read_changes FILE ?-release?");
  need_design(session, command);
  bool release = arguments.flags.count("-release") > 0;

  ChangeListHeader header;
  ChangeSet loaded = read_change_list(arguments.positional[0], session.tech, header);
  validate_changes(session, loaded, command);

  // The list must belong to the loaded block unless it is only offered back
  if (!release) {
    const std::string* current = loaded_def_hash(session);
    const InputFile* listed = nullptr;
    for (const auto& input : header.inputs) {
      if (input.path.size() >= 4 && input.path.compare(input.path.size() - 4, 4, ".def") == 0) listed = &input;
    }
    if (!listed) throw CommandError("read_changes: the list names no block DEF; use -release to reuse it");
    if (!current || *current != listed->sha256) {
      throw CommandError("read_changes: the list was made for block DEF " + listed->path + " sha256 " + listed->sha256 +
                         ", which is not the loaded one; use -release to reuse it");
    }
    if (!session.changes.additions.empty()) {
      throw CommandError("read_changes: the change set already holds " +
                         std::to_string(session.changes.additions.size()) + " additions");
    }
    for (const auto& name : header.protected_nets) {
      if (session.design.find_net(name) < 0)
        throw CommandError("read_changes: the list protects net '" + name + "', which is not in the block");
    }
    loaded.preferred = session.changes.preferred;
    loaded.given_back = session.changes.given_back;
    session.changes = std::move(loaded);
    session.invalidate_occupancy();

    // Keep the list's protections, so that a list written after a withdrawal still carries them
    if (!session.plan) session.plan = std::make_unique<PlanState>();
    session.plan->protected_nets.insert(header.protected_nets.begin(), header.protected_nets.end());
    say("read_changes: " + arguments.positional[0] + ": " + std::to_string(session.changes.additions.size()) +
        " additions, " + std::to_string(header.protected_nets.size()) + " protected nets");
    return;
  }

  // A via of the list must match one of the same name already in the set
  for (const ViaDef& via : loaded.vias) {
    int known = session.changes.find_via(via.name);
    if (known < 0) continue;
    const auto& shapes = session.changes.vias[known].shapes;
    bool same = shapes.size() == via.shapes.size();
    for (std::size_t i = 0; same && i < shapes.size(); ++i) {
      same = shapes[i].layer == via.shapes[i].layer && shapes[i].rect == via.shapes[i].rect;
    }
    if (!same) throw CommandError("read_changes: via " + via.name + " differs from the one of that name in the change set");
  }

  // Offer the old additions to the planner, keeping their numbers where they are free
  ChangeSet updated = session.changes;
  auto taken = [&](int id) {
    for (const auto* list : {&updated.additions, &updated.preferred, &updated.given_back}) {
      for (const auto& addition : *list) {
        if (addition.id == id) return true;
      }
    }
    return false;
  };
  for (const auto& addition : loaded.additions) updated.next_id = std::max(updated.next_id, addition.id + 1);
  for (Addition addition : loaded.additions) {
    for (auto& via : addition.vias) via.via = updated.add_via(loaded.vias[via.via]);
    if (taken(addition.id)) addition.id = updated.next_id++;
    updated.preferred.push_back(std::move(addition));
  }
  std::size_t count = loaded.additions.size();

  // Protect the nets of the list that the block still has, before any planning
  std::vector<std::string> kept, gone;
  for (const auto& name : header.protected_nets) (session.design.find_net(name) >= 0 ? kept : gone).push_back(name);
  session.changes = std::move(updated);
  if (!session.plan) session.plan = std::make_unique<PlanState>();
  session.plan->protected_nets.insert(kept.begin(), kept.end());
  say("read_changes: " + arguments.positional[0] + ": " + std::to_string(count) + " additions offered for reuse, " +
      std::to_string(kept.size()) + " nets protected, " + std::to_string(gone.size()) +
      " protected nets no longer in the block");
  for (std::size_t i = 0; i < gone.size() && i < 10; ++i) say("read_changes: no longer in the block: " + gone[i]);
}

void release_shapes_command(Tcl_Interp* interp, Session& session, int objc, Tcl_Obj* const objv[]) {
  const char* command = "release_shapes";
  auto arguments = parse_arguments(command, objc, objv, {"-def"}, {});
  if (!arguments.positional.empty()) throw CommandError("release_shapes: unexpected argument " + arguments.positional[0]);
  need_design(session, command);
  std::string path = require(command, arguments, "-def");

  Design rerouted;
  read_def(path, session.tech, session.library, rerouted);
  Occupancy occupancy(session.tech, rerouted);

  // An addition conflicts when a wire of another net overlaps it or sits closer than the spacing rule.
  // The reason names the net, a touching wire before one that is only too near.
  auto conflict = [&](const Addition& addition) {
    std::string near;
    for (const auto& shape : session.changes.shapes(addition)) {
      const Layer& layer = session.tech.layers[shape.layer];
      Coord reach = layer.is_cut() ? layer.cut_spacing
                                   : std::max({layer.spacing, layer.spacing_table.largest(), layer.wide_spacing});
      for (int id : occupancy.query(shape.layer, shape.rect.bloated(reach))) {
        const ShapeInfo& other = occupancy.shape(id);
        if (other.kind != ShapeKind::Wire && other.kind != ShapeKind::Via && other.kind != ShapeKind::Patch) continue;
        if (other.net >= 0 && rerouted.nets[other.net].name == addition.net) continue;
        std::string net = other.net >= 0 ? rerouted.nets[other.net].name : std::string("-");
        if (other.box.touches(shape.rect)) return "conflict with a wire of net " + net + " on " + layer.name;
        Coord required = layer.is_cut() ? layer.cut_spacing
                                        : layer.required_spacing(std::max(shape.rect.min_side(), other.box.min_side()),
                                                                 std::max<Coord>(0, parallel_run(shape.rect, other.box)));
        if (near.empty() && distance(shape.rect, other.box) < static_cast<double>(required))
          near = "spacing to a wire of net " + net + " on " + layer.name;
      }
    }
    return near;
  };

  ChangeSet updated = session.changes;
  Tcl_Obj* released = Tcl_NewListObj(0, nullptr);
  for (auto* list : {&updated.additions, &updated.preferred}) {
    std::vector<Addition> kept;
    for (auto& addition : *list) {
      std::string reason = conflict(addition);
      if (!reason.empty()) {
        Tcl_ListObjAppendElement(nullptr, released, string_object(addition.name()));
        addition.reason = reason;
        updated.given_back.push_back(addition);
      } else {
        kept.push_back(addition);
      }
    }
    list->swap(kept);
  }
  session.changes = std::move(updated);
  session.invalidate_occupancy();
  Tcl_Size count = 0;
  Tcl_ListObjLength(nullptr, released, &count);
  say("release_shapes: " + std::to_string(count) + " additions given back");
  Tcl_SetObjResult(interp, released);
}

void list_additions_command(Tcl_Interp* interp, Session& session, int objc, Tcl_Obj* const objv[]) {
  auto arguments = parse_arguments("list_additions", objc, objv, {}, {"-preferred", "-given_back"});
  if (!arguments.positional.empty()) throw CommandError("list_additions: unexpected argument " + arguments.positional[0]);
  const std::vector<Addition>* list = &session.changes.additions;
  if (arguments.flags.count("-preferred")) list = &session.changes.preferred;
  if (arguments.flags.count("-given_back")) list = &session.changes.given_back;

  Tcl_Obj* result = Tcl_NewListObj(0, nullptr);
  for (const auto& addition : *list) {
    Tcl_Obj* item = Tcl_NewListObj(0, nullptr);
    Tcl_ListObjAppendElement(nullptr, item, string_object(addition.name()));
    Tcl_ListObjAppendElement(nullptr, item, string_object(addition.kind));
    Tcl_ListObjAppendElement(nullptr, item, string_object(addition.net));
    Tcl_ListObjAppendElement(nullptr, result, item);
  }
  Tcl_SetObjResult(interp, result);
}

void check_changes_command(Tcl_Interp* interp, Session& session, int objc, Tcl_Obj* const objv[]) {
  const char* command = "check_changes";
  auto arguments = parse_arguments(command, objc, objv, {}, {"-rules_only"});
  if (arguments.positional.size() > 1) throw CommandError("check_changes: usage: check_changes ?FILE? ?-rules_only?");
  need_design(session, command);
  bool rules_only = arguments.flags.count("-rules_only") > 0;
  if (!rules_only && !session.check_current_density) {
    throw CommandError("check_changes: the current-density check is not available; use -rules_only to check rules alone");
  }

  ChangeSet from_file;
  const ChangeSet* changes = &session.changes;
  if (!arguments.positional.empty()) {
    ChangeListHeader header;
    from_file = read_change_list(arguments.positional[0], session.tech, header);
    validate_changes(session, from_file, command);
    changes = &from_file;
  }

  auto violations = check_change_rules(session, *changes);
  Tcl_Obj* result = violation_list(session, violations);
  if (!rules_only) {
    for (const auto& message : session.check_current_density(session, *changes)) {
      Tcl_Obj* item = Tcl_NewListObj(0, nullptr);
      Tcl_ListObjAppendElement(nullptr, item, string_object("-"));
      Tcl_ListObjAppendElement(nullptr, item, string_object("current density"));
      Tcl_ListObjAppendElement(nullptr, item, string_object("-"));
      Tcl_ListObjAppendElement(nullptr, item, string_object(message));
      Tcl_ListObjAppendElement(nullptr, result, item);
    }
  }
  Tcl_Size count = 0;
  Tcl_ListObjLength(nullptr, result, &count);
  say("check_changes: " + std::to_string(changes->additions.size()) + " additions, " + std::to_string(count) +
      " violations" + (rules_only ? " (rules only)" : ""));
  Tcl_SetObjResult(interp, result);
}

}  // namespace

void register_db_commands(Tcl_Interp* interp, Session& session) {
  bind(interp, session, "read_lef", read_lef_command);
  bind(interp, session, "read_def", read_def_command);
  bind(interp, session, "set_layer_rule", set_layer_rule_command);
  bind(interp, session, "set_keepout", set_keepout_command);
  bind(interp, session, "set_dont_touch_nets", set_dont_touch_nets_command);
  bind(interp, session, "check_shape", check_shape_command);
  bind(interp, session, "check_via", check_via_command);
  bind(interp, session, "write_changes", write_changes_command);
  bind(interp, session, "read_changes", read_changes_command);
  bind(interp, session, "release_shapes", release_shapes_command);
  bind(interp, session, "list_additions", list_additions_command);
  bind(interp, session, "check_changes", check_changes_command);
}

}  // namespace pdnaug
