// Grid, power, budget and planning commands
#include <tcl.h>

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <map>
#include <sstream>
#include <stdexcept>
#include <unordered_set>

#include "candidates.h"
#include "optimizer.h"
#include "plan_state.h"
#include "report.h"
#include "session.h"
#include "sha256.h"

namespace pdnaug {

namespace {

// Options of one command: -name value pairs, bare flags and positional words
struct Arguments {
  std::map<std::string, std::string> values;
  std::set<std::string> flags;
  std::vector<std::string> words;
};

bool parse_arguments(Tcl_Interp* interp, int objc, Tcl_Obj* const objv[], const std::set<std::string>& with_value,
                     const std::set<std::string>& bare, Arguments& arguments) {
  for (int i = 1; i < objc; ++i) {
    std::string word = Tcl_GetString(objv[i]);
    if (word.size() > 1 && word[0] == '-' && !std::isdigit(static_cast<unsigned char>(word[1]))) {
      if (with_value.count(word)) {
        if (i + 1 >= objc) {
          Tcl_SetObjResult(interp, Tcl_ObjPrintf("%s needs a value", word.c_str()));
          return false;
        }
        arguments.values[word] = Tcl_GetString(objv[++i]);
        continue;
      }
      if (bare.count(word)) {
        arguments.flags.insert(word);
        continue;
      }
      Tcl_SetObjResult(interp, Tcl_ObjPrintf("%s: unknown option %s", Tcl_GetString(objv[0]), word.c_str()));
      return false;
    }
    arguments.words.push_back(word);
  }
  return true;
}

int fail(Tcl_Interp* interp, const std::string& message) {
  Tcl_SetObjResult(interp, Tcl_NewStringObj(message.c_str(), -1));
  return TCL_ERROR;
}

int done(Tcl_Interp* interp, const std::string& result) {
  Tcl_SetObjResult(interp, Tcl_NewStringObj(result.c_str(), -1));
  return TCL_OK;
}

bool get_number(const Arguments& arguments, const std::string& key, double& value, std::string& error) {
  auto found = arguments.values.find(key);
  if (found == arguments.values.end()) return true;
  if (!parse_number(found->second, value)) {
    error = key + " '" + found->second + "' is not a number";
    return false;
  }
  return true;
}

PlanState& plan_of(Session& session) {
  if (!session.plan) session.plan = std::make_unique<PlanState>();
  return *session.plan;
}

std::string format_number(double value, int digits = 4) {
  std::ostringstream text;
  text.precision(digits);
  text << value;
  return text.str();
}

std::string microns(const Session& session, Coord value) {
  return format_number(static_cast<double>(value) / session.tech.dbu_per_micron, 8);
}

bool parse_box(Session& session, const std::string& text, Rect& box, std::string& error) {
  std::istringstream stream(text);
  double values[4];
  for (double& value : values) {
    std::string word;
    if (!(stream >> word) || !parse_number(word, value)) {
      error = "box must be {XLO YLO XHI YHI} in um";
      return false;
    }
  }
  std::string extra;
  if (stream >> extra || values[2] <= values[0] || values[3] <= values[1]) {
    error = "box must be {XLO YLO XHI YHI} in um with XLO < XHI and YLO < YHI";
    return false;
  }
  int dbu = session.tech.dbu_per_micron;
  box = Rect{to_dbu(values[0], dbu), to_dbu(values[1], dbu), to_dbu(values[2], dbu), to_dbu(values[3], dbu)};
  return true;
}

bool design_ready(Session& session, std::string& error) {
  if (!session.tech.loaded()) {
    error = "no technology LEF is loaded";
    return false;
  }
  if (!session.design.loaded()) {
    error = "no block DEF is loaded";
    return false;
  }
  return true;
}

// Solve the grids with the current change set, keeping the start figures of the first solve.
// A solve of the same block, power and change set is kept rather than made again.
bool refresh_analysis(Session& session, std::string& error) {
  PlanState& plan = plan_of(session);
  if (plan.analysis.solved() && plan.analysis.inputs == analysis_inputs(session.design, &session.changes, plan))
    return true;
  GridAnalysis analysis;
  if (!analyze_grids(session.tech, session.library, session.design, &session.changes, plan, analysis, error))
    return false;
  plan.analysis = std::move(analysis);
  if (session.changes.additions.empty()) {
    for (const std::string& mode : plan.modes()) {
      ModeCorner which{mode, plan.drop_corner};
      if (plan.analysis.instances.count(which) && !plan.start_mv.count(mode))
        plan.start_mv[mode] = plan.analysis.worst(which).first;
    }
  }
  return true;
}

using Handler = std::function<int(Session&, Tcl_Interp*, int, Tcl_Obj* const[])>;

struct Registered {
  Session* session;
  Handler handler;
};

int dispatch(ClientData data, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  Registered* registered = static_cast<Registered*>(data);
  try {
    return registered->handler(*registered->session, interp, objc, objv);
  } catch (const std::exception& caught) {
    return fail(interp, std::string(Tcl_GetString(objv[0])) + ": " + caught.what());
  }
}

void remove_registered(ClientData data) { delete static_cast<Registered*>(data); }

void add_command(Tcl_Interp* interp, Session& session, const char* name, Handler handler) {
  Tcl_CreateObjCommand(interp, name, dispatch, new Registered{&session, std::move(handler)}, remove_registered);
}

// read_power -mode M -corner C ?-voltage V? FILE
int read_power_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  Arguments arguments;
  if (!parse_arguments(interp, objc, objv, {"-mode", "-corner", "-voltage"}, {}, arguments)) return TCL_ERROR;
  if (arguments.words.size() != 1 || !arguments.values.count("-mode") || !arguments.values.count("-corner"))
    return fail(interp, "usage: read_power -mode M -corner C ?-voltage V? FILE");
  std::string error;
  double volts = 0.0;
  if (!get_number(arguments, "-voltage", volts, error)) return fail(interp, error);
  const std::string& corner = arguments.values["-corner"];
  PlanState& plan = plan_of(session);
  if (volts <= 0.0 && !plan.corner_volts.count(corner))
    return fail(interp, "corner " + corner + " has no known supply; give -voltage");

  PowerMap power;
  if (!read_power(arguments.words[0], arguments.values["-mode"], corner, power, error)) return fail(interp, error);
  if (session.design.loaded()) {
    // Look escaped names up by their plain form, built once rather than scanned for each row
    std::unordered_set<std::string> plain_components;
    for (const auto& [name, entry] : power.instances) {
      if (session.design.find_component(name) >= 0) continue;
      if (plain_components.empty()) {
        for (const Component& component : session.design.components) plain_components.insert(plain_name(component.name));
      }
      if (!plain_components.count(name))
        return fail(interp, arguments.words[0] + ": instance '" + name + "' is not in the block");
    }
  }

  if (volts > 0.0) plan.corner_volts[corner] = volts;
  ModeCorner which{power.mode, power.corner};
  std::size_t count = power.instances.size();
  double total = power.total_w;
  plan.power[which] = std::move(power);
  plan.analysis = GridAnalysis();
  session.record_input(arguments.words[0], sha256_file(arguments.words[0]));
  return done(interp, "mode " + which.first + " corner " + which.second + ": " + std::to_string(count) +
                          " instances, " + format_number(1e3 * total) + " mW");
}

// read_budgets -nets FILE -paths FILE
int read_budgets_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  Arguments arguments;
  if (!parse_arguments(interp, objc, objv, {"-nets", "-paths"}, {}, arguments)) return TCL_ERROR;
  if (!arguments.words.empty() || !arguments.values.count("-nets") || !arguments.values.count("-paths"))
    return fail(interp, "usage: read_budgets -nets FILE -paths FILE");
  Budgets budgets;
  std::string error;
  if (!read_budgets(arguments.values["-nets"], arguments.values["-paths"], budgets, error)) return fail(interp, error);
  if (session.design.loaded()) {
    for (const auto& [name, budget] : budgets.nets) {
      if (session.design.find_net(name) < 0)
        return fail(interp, arguments.values["-nets"] + ": net '" + name + "' is not in the block");
    }
  }
  PlanState& plan = plan_of(session);
  std::string summary = std::to_string(budgets.nets.size()) + " nets, " + std::to_string(budgets.paths.size()) + " paths";
  plan.budgets = std::move(budgets);
  plan.ledger.reset();
  session.record_input(arguments.values["-nets"], sha256_file(arguments.values["-nets"]));
  session.record_input(arguments.values["-paths"], sha256_file(arguments.values["-paths"]));
  return done(interp, summary);
}

// read_coupling FILE
int read_coupling_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  Arguments arguments;
  if (!parse_arguments(interp, objc, objv, {}, {}, arguments)) return TCL_ERROR;
  if (arguments.words.size() != 1) return fail(interp, "usage: read_coupling FILE");
  CouplingTable table;
  std::string error;
  if (!read_coupling(arguments.words[0], table, error)) return fail(interp, error);
  if (session.tech.loaded()) {
    auto known = [&session](const std::string& name) {
      int layer = session.tech.find_layer(name);
      return layer >= 0 && session.tech.layers[layer].is_routing();
    };
    for (const auto& [layer, rows] : table.lateral) {
      if (!known(layer)) return fail(interp, arguments.words[0] + ": " + layer + " is no routing layer of the LEF");
    }
    for (const auto& [pair, value] : table.overlap) {
      if (!known(pair.first) || !known(pair.second))
        return fail(interp, arguments.words[0] + ": " + pair.first + " or " + pair.second +
                                " is no routing layer of the LEF");
    }
  }
  std::size_t rows = table.overlap.size();
  for (const auto& [layer, list] : table.lateral) rows += list.size();
  plan_of(session).coupling = std::move(table);
  session.record_input(arguments.words[0], sha256_file(arguments.words[0]));
  return done(interp, std::to_string(rows) + " rows");
}

// set_sources -net N -layer L
int set_sources_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  Arguments arguments;
  if (!parse_arguments(interp, objc, objv, {"-net", "-layer"}, {}, arguments)) return TCL_ERROR;
  if (!arguments.words.empty() || !arguments.values.count("-net") || !arguments.values.count("-layer"))
    return fail(interp, "usage: set_sources -net N -layer L");
  std::string error;
  if (!design_ready(session, error)) return fail(interp, error);
  int net = session.design.find_net(arguments.values["-net"]);
  if (net < 0 || !session.design.nets[net].is_supply())
    return fail(interp, arguments.values["-net"] + " is not a supply net of the block");
  int layer = session.tech.find_layer(arguments.values["-layer"]);
  if (layer < 0 || !session.tech.layers[layer].is_routing())
    return fail(interp, arguments.values["-layer"] + " is not a routing layer");
  PlanState& plan = plan_of(session);
  plan.source_layers[arguments.values["-net"]] = layer;
  plan.analysis = GridAnalysis();
  return done(interp, "");
}

// protect_nets LIST
// Name of a net as the DEF spells it. Timing reports drop the escapes of bus brackets
// that the DEF keeps on internal nets, while port nets carry none, so try both.
std::string net_as_in_def(const Design& design, const std::string& name) {
  if (design.find_net(name) >= 0) return name;
  std::string bare, escaped;
  for (char c : name) {
    if (c != '\\') bare += c;
  }
  for (char c : bare) {
    if (c == '[' || c == ']') escaped += '\\';
    escaped += c;
  }
  if (design.find_net(bare) >= 0) return bare;
  if (design.find_net(escaped) >= 0) return escaped;
  return name;
}

int protect_nets_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  if (objc != 2) return fail(interp, "usage: protect_nets LIST");
  int count = 0;
  Tcl_Obj** items = nullptr;
  if (Tcl_ListObjGetElements(interp, objv[1], &count, &items) != TCL_OK) return TCL_ERROR;
  std::vector<std::string> names;
  for (int i = 0; i < count; ++i) {
    std::string name = Tcl_GetString(items[i]);
    if (session.design.loaded()) name = net_as_in_def(session.design, name);
    if (session.design.loaded() && session.design.find_net(name) < 0)
      return fail(interp, "protect_nets: " + name + " is not a net of the block");
    names.push_back(name);
  }
  PlanState& plan = plan_of(session);
  plan.protected_nets.insert(names.begin(), names.end());
  return done(interp, std::to_string(plan.protected_nets.size()));
}

// grid_roles
int grid_roles_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  if (objc != 1) return fail(interp, std::string("usage: ") + Tcl_GetString(objv[0]));
  std::string error;
  if (!design_ready(session, error)) return fail(interp, error);
  GridRoles roles;
  if (!grid_roles(session, roles, error)) return fail(interp, "grid_roles: " + error);
  const Tech& tech = session.tech;

  // Long supply wires of each layer by direction, then the nodes and elements of the last solve
  std::map<int, std::map<std::string, long>> counts;
  for (int net : session.design.supply_nets()) {
    for (const Wire& wire : session.design.nets[net].special_wires) {
      if (wire.layer < 0 || wire.shape == WireShape::Ring) continue;
      if (wire.box.width() > 4 * wire.box.height()) ++counts[wire.layer]["horizontal"];
      if (wire.box.height() > 4 * wire.box.width()) ++counts[wire.layer]["vertical"];
    }
  }
  const GridAnalysis& analysis = plan_of(session).analysis;
  for (const NetSolution& solution : analysis.nets) {
    for (const GridNode& node : solution.grid.nodes) {
      if (node.layer >= 0) ++counts[node.layer]["nodes"];
    }
    for (const GridElement& element : solution.grid.elements) {
      if (element.layer >= 0) ++counts[element.layer]["elements"];
    }
  }

  Tcl_Obj* result = Tcl_NewListObj(0, nullptr);
  auto add = [&](const std::string& key, Tcl_Obj* value) {
    Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj(key.c_str(), -1));
    Tcl_ListObjAppendElement(interp, result, value);
  };
  auto name = [&](int layer) { return Tcl_NewStringObj(tech.layers[layer].name.c_str(), -1); };
  add("rail", name(roles.rail));
  add("upper", name(roles.upper));
  add("top", name(roles.top));
  add("below_upper", name(roles.below_upper));
  Tcl_Obj* signal = Tcl_NewListObj(0, nullptr);
  for (int layer : roles.signal) Tcl_ListObjAppendElement(interp, signal, name(layer));
  add("signal", signal);
  Tcl_Obj* layers = Tcl_NewListObj(0, nullptr);
  for (const auto& [layer, entries] : counts) {
    Tcl_Obj* entry = Tcl_NewListObj(0, nullptr);
    for (const char* key : {"horizontal", "vertical", "nodes", "elements"}) {
      auto found = entries.find(key);
      Tcl_ListObjAppendElement(interp, entry, Tcl_NewStringObj(key, -1));
      Tcl_ListObjAppendElement(interp, entry, Tcl_NewLongObj(found == entries.end() ? 0 : found->second));
    }
    Tcl_ListObjAppendElement(interp, layers, name(layer));
    Tcl_ListObjAppendElement(interp, layers, entry);
  }
  add("layers", layers);
  Tcl_Obj* sources = Tcl_NewListObj(0, nullptr);
  for (const NetSolution& solution : analysis.nets) {
    if (solution.grid.source_layer < 0) continue;
    Tcl_Obj* entry = Tcl_NewListObj(0, nullptr);
    Tcl_ListObjAppendElement(interp, entry, name(solution.grid.source_layer));
    Tcl_ListObjAppendElement(interp, entry, Tcl_NewIntObj(solution.grid.source_nodes));
    Tcl_ListObjAppendElement(interp, sources, Tcl_NewStringObj(solution.grid.name.c_str(), -1));
    Tcl_ListObjAppendElement(interp, sources, entry);
  }
  add("sources", sources);
  Tcl_SetObjResult(interp, result);
  return TCL_OK;
}

// analyze_grid ?-mode M? ?-corner C?
int analyze_grid_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  Arguments arguments;
  if (!parse_arguments(interp, objc, objv, {"-mode", "-corner"}, {}, arguments)) return TCL_ERROR;
  if (!arguments.words.empty()) return fail(interp, "usage: analyze_grid ?-mode M? ?-corner C?");
  std::string error;
  if (!design_ready(session, error)) return fail(interp, error);
  PlanState& plan = plan_of(session);
  if (arguments.values.count("-mode") && !plan.power.count({arguments.values["-mode"], plan.drop_corner})) {
    bool any = false;
    for (const auto& entry : plan.power) any = any || entry.first.first == arguments.values["-mode"];
    if (!any) return fail(interp, "no power for mode " + arguments.values["-mode"]);
  }
  if (!refresh_analysis(session, error)) return fail(interp, error);

  // Summarize the asked cases
  Tcl_Obj* result = Tcl_NewListObj(0, nullptr);
  for (const ModeCorner& which : plan.analysis.cases) {
    if (arguments.values.count("-mode") && which.first != arguments.values["-mode"]) continue;
    if (arguments.values.count("-corner") && which.second != arguments.values["-corner"]) continue;
    auto [worst, component] = plan.analysis.worst(which);
    const InstanceDrop& drop = plan.analysis.instances[which][component];
    std::string line = which.first + " " + which.second + " worst " +
                       (component >= 0 ? session.design.components[component].name : std::string("none")) +
                       " vdd_mv " + format_number(drop.vdd_mv) + " vss_mv " + format_number(drop.vss_mv) +
                       " sum_mv " + format_number(worst);
    Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj(line.c_str(), -1));
  }
  int over = 0;
  for (const ElementCurrent& element : plan.analysis.elements) over += element.ratio() > 1.0;
  std::size_t nodes = 0;
  for (const NetSolution& net : plan.analysis.nets) nodes += net.grid.network.node_count;
  std::string tail = "elements_over_limit " + std::to_string(over) + " nodes " + std::to_string(nodes) + " seconds " +
                     format_number(plan.analysis.seconds, 3);
  Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj(tail.c_str(), -1));
  Tcl_SetObjResult(interp, result);
  return TCL_OK;
}

bool need_analysis(Session& session, std::string& error) {
  if (!design_ready(session, error)) return false;
  return refresh_analysis(session, error);
}

// instance_drop INSTANCE ?-mode M? ?-corner C?
int instance_drop_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  Arguments arguments;
  if (!parse_arguments(interp, objc, objv, {"-mode", "-corner"}, {}, arguments)) return TCL_ERROR;
  if (arguments.words.size() != 1) return fail(interp, "usage: instance_drop INSTANCE ?-mode M? ?-corner C?");
  std::string error;
  if (!need_analysis(session, error)) return fail(interp, error);
  PlanState& plan = plan_of(session);
  int component = session.design.find_component(arguments.words[0]);
  if (component < 0) return fail(interp, "no instance " + arguments.words[0]);
  std::string corner = arguments.values.count("-corner") ? arguments.values["-corner"] : plan.drop_corner;
  std::string mode = arguments.values.count("-mode") ? arguments.values["-mode"] : plan.modes().front();
  auto found = plan.analysis.instances.find({mode, corner});
  if (found == plan.analysis.instances.end()) return fail(interp, "no solution for mode " + mode + " corner " + corner);
  auto entry = found->second.find(component);
  if (entry == found->second.end()) return fail(interp, arguments.words[0] + " draws from no supply pin on the grid");
  const InstanceDrop& drop = entry->second;
  return done(interp, "vdd_mv " + format_number(drop.vdd_mv, 6) + " vss_mv " + format_number(drop.vss_mv, 6) +
                          " sum_mv " + format_number(drop.sum_mv(), 6));
}

// drop_breakdown INSTANCE ?-mode M? ?-corner C?
// Shares the drop of the instance's worst pin on each net out over the layers, each element
// adding its current times the current that a unit draw at that pin alone puts through it
int drop_breakdown_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  Arguments arguments;
  if (!parse_arguments(interp, objc, objv, {"-mode", "-corner"}, {}, arguments)) return TCL_ERROR;
  if (arguments.words.size() != 1) return fail(interp, "usage: drop_breakdown INSTANCE ?-mode M? ?-corner C?");
  std::string error;
  if (!need_analysis(session, error)) return fail(interp, error);
  PlanState& plan = plan_of(session);
  int component = session.design.find_component(arguments.words[0]);
  if (component < 0) return fail(interp, "no instance " + arguments.words[0]);
  std::string corner = arguments.values.count("-corner") ? arguments.values["-corner"] : plan.drop_corner;
  std::string mode = arguments.values.count("-mode") ? arguments.values["-mode"] : plan.modes().front();
  ModeCorner which{mode, corner};

  Tcl_Obj* result = Tcl_NewListObj(0, nullptr);
  for (const NetSolution& net : plan.analysis.nets) {
    auto drops = net.drops.find(which);
    auto currents = net.currents.find(which);
    if (drops == net.drops.end() || currents == net.currents.end())
      return fail(interp, "no solution for mode " + mode + " corner " + corner);
    auto loads = net.grid.loads_of_component.find(component);
    if (loads == net.grid.loads_of_component.end()) continue;

    // Find the worst pin
    int node = -1;
    for (int load : loads->second) {
      int candidate = net.grid.loads[load].node;
      if (node < 0 || drops->second[candidate] > drops->second[node]) node = candidate;
    }

    // Solve for a unit draw there
    std::vector<double> unit(net.grid.network.node_count, 0.0), lambda;
    unit[node] = 1.0;
    if (!net.solver->drops(unit, lambda, error)) return fail(interp, net.grid.name + ": " + error);
    std::map<std::string, double> shares;
    double total = 0.0;
    for (std::size_t r = 0; r < net.grid.network.resistors.size(); ++r) {
      const Resistor& resistor = net.grid.network.resistors[r];
      const GridElement& element = net.grid.elements[r];
      double part = currents->second[r] * (lambda[resistor.a] - lambda[resistor.b]);
      std::string name = element.layer >= 0 ? session.tech.layers[element.layer].name : std::string("pin_tie");
      if (element.name.rfind("pdnaug_", 0) == 0) name += "_added";
      shares[name] += part;
      total += part;
    }
    for (const auto& [name, volts] : shares) {
      std::string line = net.grid.name + " " + name + " " + format_number(1e3 * (total < 0.0 ? -volts : volts), 4) + " " +
                         format_number(total != 0.0 ? 100.0 * volts / total : 0.0, 1);
      Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj(line.c_str(), -1));
    }
    std::string line = net.grid.name + " total " + format_number(std::fabs(1e3 * total), 4) + " node_mv " +
                       format_number(1e3 * drops->second[node], 4);
    Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj(line.c_str(), -1));
  }
  Tcl_SetObjResult(interp, result);
  return TCL_OK;
}

// element_currents ?-net N? ?-layer L? ?-over_limit?
int element_currents_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  Arguments arguments;
  if (!parse_arguments(interp, objc, objv, {"-net", "-layer"}, {"-over_limit"}, arguments)) return TCL_ERROR;
  if (!arguments.words.empty()) return fail(interp, "usage: element_currents ?-net N? ?-layer L? ?-over_limit?");
  std::string error;
  if (!need_analysis(session, error)) return fail(interp, error);
  PlanState& plan = plan_of(session);
  if (arguments.values.count("-net") && plan.analysis.net_index(arguments.values["-net"]) < 0)
    return fail(interp, arguments.values["-net"] + " is not an analysed supply net");
  int layer = -1;
  if (arguments.values.count("-layer")) {
    layer = session.tech.find_layer(arguments.values["-layer"]);
    if (layer < 0) return fail(interp, "no layer " + arguments.values["-layer"]);
  }

  Tcl_Obj* result = Tcl_NewListObj(0, nullptr);
  for (const ElementCurrent& current : plan.analysis.elements) {
    const NetSolution& net = plan.analysis.nets[current.net];
    const GridElement& element = net.grid.elements[current.element];
    if (arguments.values.count("-net") && net.grid.name != arguments.values["-net"]) continue;
    if (layer >= 0 && element.layer != layer) continue;
    if (arguments.flags.count("-over_limit") && current.ratio() <= 1.0) continue;
    Tcl_Obj* row = Tcl_NewListObj(0, nullptr);
    for (const std::string& field :
         {element.name, session.tech.layers[element.layer].name, microns(session, element.box.xlo),
          microns(session, element.box.ylo), microns(session, element.box.xhi), microns(session, element.box.yhi),
          format_number(current.current_ma, 6), format_number(current.limit_ma, 6), format_number(current.ratio(), 6)})
      Tcl_ListObjAppendElement(interp, row, Tcl_NewStringObj(field.c_str(), -1));
    Tcl_ListObjAppendElement(interp, result, row);
  }
  Tcl_SetObjResult(interp, result);
  return TCL_OK;
}

// calibrate -net N -voltage_file F -mode M ?-tolerance PCT?
int calibrate_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  Arguments arguments;
  if (!parse_arguments(interp, objc, objv, {"-net", "-voltage_file", "-mode", "-tolerance"}, {}, arguments))
    return TCL_ERROR;
  if (!arguments.words.empty() || !arguments.values.count("-net") || !arguments.values.count("-voltage_file") ||
      !arguments.values.count("-mode"))
    return fail(interp, "usage: calibrate -net N -voltage_file F -mode M ?-tolerance PCT?");
  std::string error;
  double tolerance = 5.0;
  if (!get_number(arguments, "-tolerance", tolerance, error)) return fail(interp, error);
  if (!need_analysis(session, error)) return fail(interp, error);
  PlanState& plan = plan_of(session);
  ModeCorner which{arguments.values["-mode"], plan.drop_corner};
  CalibrationResult calibration;
  if (!calibrate_against(session, plan, arguments.values["-net"], arguments.values["-voltage_file"], which, tolerance,
                         calibration, error))
    return fail(interp, error);
  return done(interp, calibration.summary());
}

// plan_grid ?-target_pct 67? ?-layers LIST? ?-guard_ns 0.05?
int plan_grid_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  Arguments arguments;
  if (!parse_arguments(interp, objc, objv,
                       {"-target_pct", "-layers", "-guard_ns", "-rounds", "-reach_tracks", "-reach_layers", "-decisive_ns",
                        "-reach_margin", "-side_depth", "-protect_depth", "-lift", "-lift_nets", "-zero_charge"},
                       {}, arguments))
    return TCL_ERROR;
  if (!arguments.words.empty())
    return fail(interp,
                "usage: plan_grid ?-target_pct 67? ?-layers LIST? ?-guard_ns 0.05? ?-reach_tracks 10? ?-reach_layers 5? "
                "?-decisive_ns 0.01? ?-reach_margin 0? ?-side_depth 3? ?-protect_depth 8? "
                "?-lift {REFUSAL|SOURCE ...}? ?-lift_nets LIST? ?-zero_charge fast|exact?");
  std::string error;
  if (!design_ready(session, error)) return fail(interp, error);
  PlanOptions options;
  double rounds = options.rounds;
  if (!get_number(arguments, "-target_pct", options.target_pct, error) ||
      !get_number(arguments, "-guard_ns", options.guard_ns, error) || !get_number(arguments, "-rounds", rounds, error))
    return fail(interp, error);
  options.rounds = static_cast<int>(rounds);
  double reach_tracks = options.reach_tracks, reach_layers = options.reach_layers;
  if (!get_number(arguments, "-reach_tracks", reach_tracks, error) ||
      !get_number(arguments, "-reach_layers", reach_layers, error) ||
      !get_number(arguments, "-decisive_ns", options.decisive_ns, error))
    return fail(interp, error);
  if (reach_tracks < 0 || reach_layers < 0 || options.decisive_ns < 0.0)
    return fail(interp, "-reach_tracks, -reach_layers and -decisive_ns must not be negative");
  options.reach_tracks = static_cast<int>(reach_tracks);
  options.reach_layers = static_cast<int>(reach_layers);
  double reach_margin = 0.0;
  if (!get_number(arguments, "-reach_margin", reach_margin, error)) return fail(interp, error);
  if (reach_margin < 0.0 || reach_margin > 100.0) return fail(interp, "-reach_margin must lie between 0 and 100 um");
  options.reach_margin = static_cast<Coord>(std::llround(reach_margin * session.tech.dbu_per_micron));
  double side_depth = options.side_depth;
  if (!get_number(arguments, "-side_depth", side_depth, error)) return fail(interp, error);
  if (side_depth < 0 || side_depth > 64 || side_depth != std::floor(side_depth))
    return fail(interp, "-side_depth must be a whole number from 0 to 64");
  options.side_depth = static_cast<int>(side_depth);
  double protect_depth = options.protect_depth;
  if (!get_number(arguments, "-protect_depth", protect_depth, error)) return fail(interp, error);
  if (protect_depth < 0 || protect_depth > 256 || protect_depth != std::floor(protect_depth))
    return fail(interp, "-protect_depth must be a whole number from 0 to 256");
  options.protect_depth = static_cast<int>(protect_depth);
  if (options.target_pct <= 0.0 || options.target_pct >= 100.0) return fail(interp, "-target_pct must lie between 0 and 100");
  if (options.guard_ns < 0.0) return fail(interp, "-guard_ns must not be negative");
  if (arguments.values.count("-layers")) {
    std::istringstream stream(arguments.values["-layers"]);
    std::string name;
    while (stream >> name) {
      int layer = session.tech.find_layer(name);
      if (layer < 0 || !session.tech.layers[layer].is_routing()) return fail(interp, name + " is not a routing layer");
      options.layers.push_back(layer);
    }
  }
  // A what-if plan leaves some refusals out, and its list can be written but never read back
  std::set<std::string> lifted;
  if (arguments.values.count("-lift")) {
    const std::map<std::string, std::string> names{{"blocked_stack_layer", "blocked stack layer"},
                                                   {"occupied_track", "occupied track"},
                                                   {"critical_neighbour", "critical neighbour"}};
    const std::set<std::string> sources{"protected", "decisive", "near_limit", "clock", "dont_touch", "change"};
    std::istringstream stream(arguments.values["-lift"]);
    std::string name;
    while (stream >> name) {
      auto found = names.find(name);
      if (found != names.end()) {
        lifted.insert(found->second);
      } else if (sources.count(name)) {
        options.lift_sources.insert(name);
        lifted.insert("kept-clear " + name);
      } else {
        return fail(interp, "-lift: unknown refusal or source '" + name +
                                "' (blocked_stack_layer, occupied_track, critical_neighbour, protected, decisive, "
                                "near_limit, clock, dont_touch, change)");
      }
    }
  }
  if (arguments.values.count("-lift_nets")) {
    std::istringstream stream(arguments.values["-lift_nets"]);
    std::string name;
    while (stream >> name) options.lift_nets.insert(name);
  }
  if (options.lift_sources.count("change") && options.lift_nets.empty())
    return fail(interp, "-lift change needs the change's nets in -lift_nets");

  // Judge every zero charge with the whole model, to compare with the judgement of one net alone
  std::string zero_charge = arguments.values.count("-zero_charge") ? arguments.values["-zero_charge"] : "fast";
  if (zero_charge != "fast" && zero_charge != "exact") return fail(interp, "-zero_charge takes fast or exact");
  options.exact_zero_charge = zero_charge == "exact";
  session.lifted = lifted;

  PlanState& plan = plan_of(session);
  if (!plan.coupling.loaded()) return fail(interp, "no coupling table is loaded; use read_coupling");
  if (!plan.budgets.loaded()) return fail(interp, "no budgets are loaded; use read_budgets");
  std::string summary;
  if (!plan_grid(session, options, summary, error)) return fail(interp, error);
  return done(interp, summary);
}

// withdraw -near_nets LIST | -near_boxes {XLO YLO XHI YHI ...} -reach UM
int withdraw_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  const char* usage = "usage: withdraw -near_nets LIST | withdraw -near_boxes {XLO YLO XHI YHI ...} -reach UM";
  Arguments arguments;
  if (!parse_arguments(interp, objc, objv, {"-near_nets", "-near_boxes", "-reach"}, {}, arguments)) return TCL_ERROR;
  bool by_nets = arguments.values.count("-near_nets") > 0;
  bool by_boxes = arguments.values.count("-near_boxes") > 0;
  if (!arguments.words.empty() || by_nets == by_boxes || by_boxes != (arguments.values.count("-reach") > 0))
    return fail(interp, usage);
  std::string error;
  if (!design_ready(session, error)) return fail(interp, error);
  std::string summary;
  if (by_boxes) {
    double reach = 0.0;
    if (!get_number(arguments, "-reach", reach, error)) return fail(interp, error);
    if (!(reach >= 0.0)) return fail(interp, "withdraw: -reach must not be negative");
    std::istringstream stream(arguments.values["-near_boxes"]);
    std::vector<double> numbers;
    std::string word;
    // Keep every coordinate and the reach within a metre, so that they round to database units
    const double largest = 1e6;
    while (stream >> word) {
      double value = 0.0;
      if (!parse_number(word, value) || std::fabs(value) > largest)
        return fail(interp, "withdraw: '" + word + "' in -near_boxes is not a coordinate in um");
      numbers.push_back(value);
    }
    if (reach > largest) return fail(interp, "withdraw: -reach is beyond the range of the block");
    if (numbers.empty() || numbers.size() % 4) return fail(interp, "withdraw: -near_boxes takes four numbers a box");
    std::vector<Rect> boxes;
    const double dbu = session.tech.dbu_per_micron;
    for (std::size_t i = 0; i < numbers.size(); i += 4) {
      Coord xlo = std::llround(std::min(numbers[i], numbers[i + 2]) * dbu);
      Coord ylo = std::llround(std::min(numbers[i + 1], numbers[i + 3]) * dbu);
      Coord xhi = std::llround(std::max(numbers[i], numbers[i + 2]) * dbu);
      Coord yhi = std::llround(std::max(numbers[i + 1], numbers[i + 3]) * dbu);
      boxes.push_back(Rect{xlo, ylo, xhi, yhi});
    }
    if (!withdraw_boxes(session, boxes, std::llround(reach * dbu), summary, error)) return fail(interp, error);
    return done(interp, summary);
  }
  std::set<std::string> nets;
  std::istringstream stream(arguments.values["-near_nets"]);
  std::string name;
  while (stream >> name) {
    name = net_as_in_def(session.design, name);
    if (session.design.find_net(name) < 0) return fail(interp, "withdraw: " + name + " is not a net of the block");
    nets.insert(name);
  }
  if (!withdraw_near(session, nets, summary, error)) return fail(interp, error);
  return done(interp, summary);
}

// guarded_nets: the nets whose extracted capacitance no addition may change, known after plan_grid
int guarded_nets_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const[]) {
  if (objc != 1) return fail(interp, "usage: guarded_nets");
  PlanState& plan = plan_of(session);
  if (!plan.budgets.loaded()) return fail(interp, "no budgets are loaded; use read_budgets");
  std::set<std::string> nets = session.reach_nets;
  nets.insert(plan.protected_nets.begin(), plan.protected_nets.end());
  for (const auto& [name, budget] : plan.budgets.nets) {
    if (budget.clock) nets.insert(name);
  }
  for (const std::string& name : session.lifted_nets) nets.erase(name);
  Tcl_Obj* result = Tcl_NewListObj(0, nullptr);
  for (const std::string& name : nets) Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj(name.c_str(), -1));
  Tcl_SetObjResult(interp, result);
  return TCL_OK;
}

// write_report DIR
int write_report_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  if (objc != 2) return fail(interp, "usage: write_report DIR");
  std::string error;
  if (!need_analysis(session, error)) return fail(interp, error);
  if (!write_report(session, Tcl_GetString(objv[1]), error)) return fail(interp, error);
  return done(interp, Tcl_GetString(objv[1]));
}

// check_coupling -net N -layer L -box {XLO YLO XHI YHI}
int check_coupling_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  Arguments arguments;
  if (!parse_arguments(interp, objc, objv, {"-net", "-layer", "-box"}, {}, arguments)) return TCL_ERROR;
  if (!arguments.words.empty() || !arguments.values.count("-net") || !arguments.values.count("-layer") ||
      !arguments.values.count("-box"))
    return fail(interp, "usage: check_coupling -net N -layer L -box {XLO YLO XHI YHI}");
  std::string error;
  if (!design_ready(session, error)) return fail(interp, error);
  PlanState& plan = plan_of(session);
  if (!plan.coupling.loaded()) return fail(interp, "no coupling table is loaded; use read_coupling");
  if (!plan.budgets.loaded()) return fail(interp, "no budgets are loaded; use read_budgets");
  int net = session.design.find_net(arguments.values["-net"]);
  if (net < 0) return fail(interp, "no net " + arguments.values["-net"]);
  int layer = session.tech.find_layer(arguments.values["-layer"]);
  if (layer < 0 || !session.tech.layers[layer].is_routing())
    return fail(interp, arguments.values["-layer"] + " is not a routing layer");
  Rect box;
  if (!parse_box(session, arguments.values["-box"], box, error)) return fail(interp, error);

  NetCapacitance added = neighbour_capacitance(session, plan.coupling, net, layer, box);
  CouplingVerdict verdict =
      plan.ledger.check(plan.budgets, plan.protected_nets, session.dont_touch_nets, plan.guard_ns, added);
  Tcl_Obj* nets = Tcl_NewListObj(0, nullptr);
  for (const auto& [name, ff] : added) {
    Tcl_ListObjAppendElement(interp, nets, Tcl_NewStringObj(name.c_str(), -1));
    Tcl_ListObjAppendElement(interp, nets, Tcl_NewDoubleObj(ff));
  }
  Tcl_Obj* result = Tcl_NewListObj(0, nullptr);
  Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj("verdict", -1));
  Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj(verdict.verdict.c_str(), -1));
  Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj("names", -1));
  Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj(verdict.net.c_str(), -1));
  Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj("added_ff", -1));
  Tcl_ListObjAppendElement(interp, result, nets);
  Tcl_SetObjResult(interp, result);
  return TCL_OK;
}

}  // namespace

void register_grid_commands(Tcl_Interp* interp, Session& session) {
  add_command(interp, session, "read_power", read_power_command);
  add_command(interp, session, "read_budgets", read_budgets_command);
  add_command(interp, session, "read_coupling", read_coupling_command);
  add_command(interp, session, "set_sources", set_sources_command);
  add_command(interp, session, "protect_nets", protect_nets_command);
  add_command(interp, session, "analyze_grid", analyze_grid_command);
  add_command(interp, session, "grid_roles", grid_roles_command);
  add_command(interp, session, "instance_drop", instance_drop_command);
  add_command(interp, session, "element_currents", element_currents_command);
  add_command(interp, session, "drop_breakdown", drop_breakdown_command);
  add_command(interp, session, "calibrate", calibrate_command);
  add_command(interp, session, "plan_grid", plan_grid_command);
  add_command(interp, session, "withdraw", withdraw_command);
  add_command(interp, session, "guarded_nets", guarded_nets_command);
  add_command(interp, session, "write_report", write_report_command);
  add_command(interp, session, "check_coupling", check_coupling_command);

  // Current-density part of check_changes
  session.check_current_density = [](Session& owner, const ChangeSet& changes) {
    return current_density_violations(owner, changes);
  };
}

}  // namespace pdnaug
