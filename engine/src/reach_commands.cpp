// Coupling and reach queries
#include <tcl.h>

#include <algorithm>
#include <cmath>
#include <fstream>
#include <map>
#include <stdexcept>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "candidates.h"
#include "occupancy.h"
#include "plan_state.h"
#include "power.h"
#include "rules.h"
#include "session.h"
#include "sha256.h"

namespace pdnaug {

namespace {

int reach_fail(Tcl_Interp* interp, const std::string& message) {
  Tcl_SetObjResult(interp, Tcl_NewStringObj(message.c_str(), -1));
  return TCL_ERROR;
}

// Read -name value pairs, each of the given names at most once and nothing else
bool read_options(Tcl_Interp* interp, int objc, Tcl_Obj* const objv[], const std::set<std::string>& names,
                  std::map<std::string, std::string>& values) {
  if (objc % 2 != 1) {
    reach_fail(interp, std::string(Tcl_GetString(objv[0])) + ": options come in pairs");
    return false;
  }
  for (int i = 1; i < objc; i += 2) {
    std::string name = Tcl_GetString(objv[i]);
    if (!names.count(name) || values.count(name)) {
      reach_fail(interp, std::string(Tcl_GetString(objv[0])) + ": unknown or repeated option " + name);
      return false;
    }
    values[name] = Tcl_GetString(objv[i + 1]);
  }
  return true;
}

bool read_box(const Session& session, const std::string& text, Rect& box, std::string& error) {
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

bool routing_layer(const Session& session, const std::string& name, int& layer, std::string& error) {
  layer = session.tech.find_layer(name);
  if (layer < 0 || !session.tech.layers[layer].is_routing()) {
    error = name + " is not a routing layer";
    return false;
  }
  return true;
}

// Gap between two boxes as a keep-out bloat sees it: the larger of the x and y gaps
Coord bloat_gap(const Rect& a, const Rect& b) {
  Coord dx = std::max<Coord>({0, a.xlo - b.xhi, b.xlo - a.xhi});
  Coord dy = std::max<Coord>({0, a.ylo - b.yhi, b.ylo - a.yhi});
  return std::max(dx, dy);
}

// predict_coupling -net N -layer L -box {XLO YLO XHI YHI} ?-on all|start?
int predict_coupling_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  std::map<std::string, std::string> values;
  if (!read_options(interp, objc, objv, {"-net", "-layer", "-box", "-on"}, values)) return TCL_ERROR;
  std::string on = values.count("-on") ? values["-on"] : "all";
  if (values.size() != 3 + values.count("-on") || (on != "all" && on != "start"))
    return reach_fail(interp, "usage: predict_coupling -net N -layer L -box {XLO YLO XHI YHI} ?-on all|start?");
  if (!session.tech.loaded() || !session.design.loaded()) return reach_fail(interp, "read the LEFs and the DEF first");
  if (!session.plan || !session.plan->coupling.loaded())
    return reach_fail(interp, "no coupling table is loaded; use read_coupling");

  std::string error;
  int net = session.design.find_net(values["-net"]);
  if (net < 0) return reach_fail(interp, "no net " + values["-net"]);
  int layer = -1;
  Rect box;
  if (!routing_layer(session, values["-layer"], layer, error) || !read_box(session, values["-box"], box, error))
    return reach_fail(interp, error);

  NetCapacitance added;
  if (on == "start") {
    // Every net that the wire changes on the block as read, with its charge there, zero included
    if (session.reach_table.empty()) return reach_fail(interp, "predict_coupling -on start needs a reach table; use read_reach");
    NetCapacitance charged = reach_capacitance(session, session.plan->coupling, net, layer, box, true);
    for (const auto& [changed, how] : start_reach_changes(session, net, layer, box)) {
      const std::string& name = session.design.nets[changed].name;
      added[name] = charged.count(name) ? charged[name] : 0.0;
    }
  } else {
    added = neighbour_capacitance(session, session.plan->coupling, net, layer, box);
  }
  Tcl_Obj* result = Tcl_NewListObj(0, nullptr);
  for (const auto& [name, ff] : added) {
    Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj(name.c_str(), -1));
    Tcl_ListObjAppendElement(interp, result, Tcl_NewDoubleObj(ff));
  }
  Tcl_SetObjResult(interp, result);
  return TCL_OK;
}

// compare_zero_charge -net N -layer L -box {XLO YLO XHI YHI}
int compare_zero_charge_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  std::map<std::string, std::string> values;
  if (!read_options(interp, objc, objv, {"-net", "-layer", "-box"}, values)) return TCL_ERROR;
  if (values.size() != 3) return reach_fail(interp, "usage: compare_zero_charge -net N -layer L -box {XLO YLO XHI YHI}");
  if (!session.tech.loaded() || !session.design.loaded()) return reach_fail(interp, "read the LEFs and the DEF first");
  if (session.reach_table.empty()) return reach_fail(interp, "compare_zero_charge needs a reach table; use read_reach");

  std::string error;
  int net = session.design.find_net(values["-net"]);
  if (net < 0) return reach_fail(interp, "no net " + values["-net"]);
  int layer = -1;
  Rect box;
  if (!routing_layer(session, values["-layer"], layer, error) || !read_box(session, values["-box"], box, error))
    return reach_fail(interp, error);

  // Judge every signal net of the block both ways
  std::map<int, int> exact = start_reach_changes(session, net, layer, box);
  long judged = 0;
  long changed = 0;
  Tcl_Obj* differ = Tcl_NewListObj(0, nullptr);
  for (int other = 0; other < static_cast<int>(session.design.nets.size()); ++other) {
    const Net& info = session.design.nets[other];
    if (other == net || info.is_supply()) continue;
    ++judged;
    bool whole = exact.count(other) > 0;
    changed += whole;
    if (start_reach_changes_net(session, net, layer, box, other) != whole)
      Tcl_ListObjAppendElement(interp, differ, Tcl_NewStringObj(info.name.c_str(), -1));
  }
  Tcl_Obj* result = Tcl_NewListObj(0, nullptr);
  Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj("judged", -1));
  Tcl_ListObjAppendElement(interp, result, Tcl_NewWideIntObj(judged));
  Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj("changed", -1));
  Tcl_ListObjAppendElement(interp, result, Tcl_NewWideIntObj(changed));
  Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj("differ", -1));
  Tcl_ListObjAppendElement(interp, result, differ);
  Tcl_SetObjResult(interp, result);
  return TCL_OK;
}

// nets_near -box {XLO YLO XHI YHI} -distance UM
int nets_near_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  std::map<std::string, std::string> values;
  if (!read_options(interp, objc, objv, {"-box", "-distance"}, values)) return TCL_ERROR;
  if (values.size() != 2) return reach_fail(interp, "usage: nets_near -box {XLO YLO XHI YHI} -distance UM");
  if (!session.tech.loaded() || !session.design.loaded()) return reach_fail(interp, "read the LEFs and the DEF first");

  std::string error;
  Rect box;
  double distance = 0.0;
  if (!read_box(session, values["-box"], box, error)) return reach_fail(interp, error);
  if (!parse_number(values["-distance"], distance) || distance < 0.0)
    return reach_fail(interp, "-distance must be a number of um, zero or more");
  const double dbu = session.tech.dbu_per_micron;
  Rect window = box.bloated(to_dbu(distance, session.tech.dbu_per_micron));

  // Smallest gap per net and layer, over routed wires and patches as the keep-out draws them
  Occupancy& occupancy = session.occupancy();
  std::map<std::string, std::map<std::string, Coord>> gaps;
  for (const Layer& layer : session.tech.layers) {
    if (!layer.is_routing()) continue;
    for (int id : occupancy.query(layer.index, window)) {
      const ShapeInfo& shape = occupancy.shape(id);
      if (shape.net == no_net || (shape.kind != ShapeKind::Wire && shape.kind != ShapeKind::Patch)) continue;
      const Net& net = session.design.nets[shape.net];
      if (net.is_supply()) continue;
      Coord gap = bloat_gap(shape.box, box);
      auto& per_layer = gaps[net.name];
      auto found = per_layer.find(layer.name);
      if (found == per_layer.end() || gap < found->second) per_layer[layer.name] = gap;
    }
  }

  Tcl_Obj* result = Tcl_NewListObj(0, nullptr);
  for (const auto& [name, per_layer] : gaps) {
    Tcl_Obj* layers = Tcl_NewListObj(0, nullptr);
    for (const auto& [layer, gap] : per_layer) {
      Tcl_ListObjAppendElement(interp, layers, Tcl_NewStringObj(layer.c_str(), -1));
      Tcl_ListObjAppendElement(interp, layers, Tcl_NewDoubleObj(static_cast<double>(gap) / dbu));
    }
    Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj(name.c_str(), -1));
    Tcl_ListObjAppendElement(interp, result, layers);
  }
  Tcl_SetObjResult(interp, result);
  return TCL_OK;
}

// A via of the technology, or one generated as pdnaug_CUT_ROWSxCOLS
bool find_via(const Session& session, const std::string& name, ViaDef& via) {
  int index = session.tech.find_via(name);
  if (index >= 0) {
    via = session.tech.vias[index];
    return true;
  }
  if (name.rfind("pdnaug_", 0) != 0) return false;
  auto separator = name.rfind('_');
  auto by = name.find('x', separator);
  if (separator == std::string::npos || by == std::string::npos || separator <= 7) return false;
  int cut = session.tech.find_layer(name.substr(7, separator - 7));
  if (cut < 0 || !session.tech.layers[cut].is_cut()) return false;
  try {
    via = make_via_array(session.tech, cut, std::stoi(name.substr(separator + 1, by - separator - 1)),
                         std::stoi(name.substr(by + 1)));
  } catch (const std::logic_error&) {
    return false;
  }
  return !via.shapes.empty() && via.name == name;
}

// via_boxes -via NAME -at {X Y}
int via_boxes_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  std::map<std::string, std::string> values;
  if (!read_options(interp, objc, objv, {"-via", "-at"}, values)) return TCL_ERROR;
  if (values.size() != 2) return reach_fail(interp, "usage: via_boxes -via NAME -at {X Y}");
  if (!session.tech.loaded()) return reach_fail(interp, "read the technology LEF first");
  ViaDef via;
  if (!find_via(session, values["-via"], via)) return reach_fail(interp, "unknown via " + values["-via"]);
  std::istringstream stream(values["-at"]);
  std::string x_word, y_word, extra;
  double x = 0.0, y = 0.0;
  if (!(stream >> x_word >> y_word) || stream >> extra || !parse_number(x_word, x) || !parse_number(y_word, y))
    return reach_fail(interp, "-at must be {X Y} in um");

  const int dbu = session.tech.dbu_per_micron;
  Tcl_Obj* result = Tcl_NewListObj(0, nullptr);
  for (const LayerRect& shape : via_shapes(via, Point{to_dbu(x, dbu), to_dbu(y, dbu)})) {
    Tcl_ListObjAppendElement(interp, result, Tcl_NewStringObj(session.tech.layers[shape.layer].name.c_str(), -1));
    for (Coord value : {shape.rect.xlo, shape.rect.ylo, shape.rect.xhi, shape.rect.yhi})
      Tcl_ListObjAppendElement(interp, result, Tcl_NewDoubleObj(static_cast<double>(value) / dbu));
  }
  Tcl_SetObjResult(interp, result);
  return TCL_OK;
}

// list_wires -layer L -min_length UM
int list_wires_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  std::map<std::string, std::string> values;
  if (!read_options(interp, objc, objv, {"-layer", "-min_length"}, values)) return TCL_ERROR;
  if (values.size() != 2) return reach_fail(interp, "usage: list_wires -layer L -min_length UM");
  if (!session.tech.loaded() || !session.design.loaded()) return reach_fail(interp, "read the LEFs and the DEF first");
  std::string error;
  int layer = -1;
  double length = 0.0;
  if (!routing_layer(session, values["-layer"], layer, error)) return reach_fail(interp, error);
  if (!parse_number(values["-min_length"], length) || length < 0.0)
    return reach_fail(interp, "-min_length must be a number of um, zero or more");

  // Signal wires of the layer, as {NET XLO YLO XHI YHI} in um
  const double dbu = session.tech.dbu_per_micron;
  const Coord shortest = to_dbu(length, session.tech.dbu_per_micron);
  Tcl_Obj* result = Tcl_NewListObj(0, nullptr);
  for (const Net& net : session.design.nets) {
    if (net.is_supply()) continue;
    for (const Wire& wire : net.wires) {
      if (wire.layer != layer || std::max(wire.box.width(), wire.box.height()) < shortest) continue;
      Tcl_Obj* item = Tcl_NewListObj(0, nullptr);
      Tcl_ListObjAppendElement(interp, item, Tcl_NewStringObj(net.name.c_str(), -1));
      for (Coord value : {wire.box.xlo, wire.box.ylo, wire.box.xhi, wire.box.yhi})
        Tcl_ListObjAppendElement(interp, item, Tcl_NewDoubleObj(static_cast<double>(value) / dbu));
      Tcl_ListObjAppendElement(interp, result, item);
    }
  }
  Tcl_SetObjResult(interp, result);
  return TCL_OK;
}

using Handler = int (*)(Session&, Tcl_Interp*, int, Tcl_Obj* const[]);

struct Bound {
  Session* session;
  Handler handler;
};

int call(ClientData data, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  Bound* bound = static_cast<Bound*>(data);
  try {
    return bound->handler(*bound->session, interp, objc, objv);
  } catch (const std::exception& caught) {
    return reach_fail(interp, std::string(Tcl_GetString(objv[0])) + ": " + caught.what());
  }
}

void release(ClientData data) { delete static_cast<Bound*>(data); }

// read_reach FILE: the extractor's reach per pair of added and wire layer
int read_reach_command(Session& session, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  if (objc != 2) return reach_fail(interp, "usage: read_reach FILE");
  if (!session.tech.loaded()) return reach_fail(interp, "read_reach: read the technology LEF first");
  std::string path = Tcl_GetString(objv[1]);
  std::ifstream stream(path);
  if (!stream) return reach_fail(interp, "read_reach: " + path + " cannot be read");
  std::map<std::pair<int, int>, Coord> table;
  std::map<std::pair<int, int>, Coord> pixels;
  std::map<std::pair<int, int>, double> contexts;
  ContextRules rules;
  std::string line;
  int number = 0;
  bool header = false;
  std::map<std::string, std::size_t> column;
  const std::vector<std::string> names{"kind", "layer", "other", "spacing_um", "value"};
  while (std::getline(stream, line)) {
    ++number;
    if (line.empty() || line[0] == '#') continue;
    std::vector<std::string> fields;
    std::stringstream split(line);
    std::string field;
    while (std::getline(split, field, '\t')) fields.push_back(field);
    std::string where = path + " line " + std::to_string(number);
    if (!header) {
      // Take the columns in any order, each once
      for (std::size_t i = 0; i < fields.size(); ++i) column.emplace(fields[i], i);
      for (const std::string& name : names) {
        if (!column.count(name) || column.size() != fields.size())
          return reach_fail(interp, "read_reach: " + where + ": expected the header kind layer other spacing_um value");
      }
      header = true;
      continue;
    }
    if (fields.size() != column.size()) return reach_fail(interp, "read_reach: " + where + ": expected " + std::to_string(column.size()) + " columns");
    const std::string& kind = fields[column["kind"]];
    double value = 0.0;
    if (!parse_number(fields[column["value"]], value))
      return reach_fail(interp, "read_reach: " + where + ": value '" + fields[column["value"]] + "' is not a number");
    if (kind == "rule") {
      // Context as the nearest layer below and above the wire, a dash for none
      std::istringstream names(fields[column["layer"]]);
      std::string below_name, above_name, extra;
      int wire = session.tech.find_layer(fields[column["other"]]);
      int below = -1, above = -1;
      if (!(names >> below_name >> above_name) || names >> extra)
        return reach_fail(interp, "read_reach: " + where + ": a rule row names its context as 'BELOW ABOVE'");
      if (below_name != "-") below = session.tech.find_layer(below_name);
      if (above_name != "-") above = session.tech.find_layer(above_name);
      if (wire < 0 || !session.tech.layers[wire].is_routing() || (below_name != "-" && (below < 0 || below >= wire)) ||
          (above_name != "-" && (above < 0 || above <= wire)))
        return reach_fail(interp, "read_reach: " + where + ": context '" + fields[column["layer"]] + "' of " +
                                      fields[column["other"]] + " is not a layer below and above it");
      double spacing = 0.0;
      if (!parse_number(fields[column["spacing_um"]], spacing) || spacing <= 0.0 || value < 0.0)
        return reach_fail(interp, "read_reach: " + where + ": a rule row needs a spacing above 0 and a value of 0 or more");
      auto& list = rules.rows[std::make_tuple(wire, below, above)];
      if (!list.empty() && spacing <= list.back().first)
        return reach_fail(interp, "read_reach: " + where + ": rule rows of one context must rise in spacing");
      list.emplace_back(spacing, value);
      continue;
    }
    if (kind == "context") {
      int added = session.tech.find_layer(fields[column["layer"]]);
      int wire = session.tech.find_layer(fields[column["other"]]);
      if (added < 0 || wire < 0 || !session.tech.layers[added].is_routing() || !session.tech.layers[wire].is_routing())
        return reach_fail(interp, "read_reach: " + where + ": " + fields[column["layer"]] + " or " + fields[column["other"]] +
                                      " is no routing layer of the LEF");
      if (value < 0.0) return reach_fail(interp, "read_reach: " + where + ": a context value is negative");
      contexts[std::make_pair(added, wire)] = value;
      continue;
    }
    if (kind != "reach") return reach_fail(interp, "read_reach: " + where + ": kind '" + kind + "' is neither reach, context nor rule");
    const std::string& added_name = fields[column["layer"]];
    const std::string& wire_name = fields[column["other"]];
    int added = session.tech.find_layer(added_name);
    int wire = session.tech.find_layer(wire_name);
    if (added < 0 || wire < 0 || !session.tech.layers[added].is_routing() || !session.tech.layers[wire].is_routing())
      return reach_fail(interp, "read_reach: " + where + ": " + added_name + " or " + wire_name + " is no routing layer of the LEF");
    double reach = 0.0;
    const std::string& spacing = fields[column["spacing_um"]];
    if (!parse_number(spacing, reach) || reach < 0.0 || reach > 1000.0)
      return reach_fail(interp, "read_reach: " + where + ": reach '" + spacing + "' is not a distance in um");
    if (!table.emplace(std::make_pair(added, wire), static_cast<Coord>(std::llround(reach * session.tech.dbu_per_micron))).second)
      return reach_fail(interp, "read_reach: " + where + ": " + added_name + " over " + wire_name + " is given twice");
    if (value < 0.0 || value > reach) return reach_fail(interp, "read_reach: " + where + ": pixel '" + fields[column["value"]] + "' is not between 0 and the reach");
    pixels[std::make_pair(added, wire)] = static_cast<Coord>(std::llround(value * session.tech.dbu_per_micron));
  }
  if (!header || table.empty()) return reach_fail(interp, "read_reach: " + path + " has no reach row");
  session.reach_table = std::move(table);
  session.reach_pixel = std::move(pixels);
  session.reach_context = std::move(contexts);
  session.reach_rules = std::move(rules);
  session.reach_path = path;
  session.record_input(path, sha256_file(path));
  session.invalidate_keepouts();
  std::string summary = std::to_string(session.reach_table.size()) + " layer pairs";
  if (!session.reach_rules.empty()) summary += ", rules of " + std::to_string(session.reach_rules.rows.size()) + " contexts";
  Tcl_SetObjResult(interp, Tcl_NewStringObj(summary.c_str(), -1));
  return TCL_OK;
}

}  // namespace

void register_reach_commands(Tcl_Interp* interp, Session& session) {
  Tcl_CreateObjCommand(interp, "predict_coupling", call, new Bound{&session, predict_coupling_command}, release);
  Tcl_CreateObjCommand(interp, "compare_zero_charge", call, new Bound{&session, compare_zero_charge_command}, release);
  Tcl_CreateObjCommand(interp, "nets_near", call, new Bound{&session, nets_near_command}, release);
  Tcl_CreateObjCommand(interp, "via_boxes", call, new Bound{&session, via_boxes_command}, release);
  Tcl_CreateObjCommand(interp, "list_wires", call, new Bound{&session, list_wires_command}, release);
  Tcl_CreateObjCommand(interp, "read_reach", call, new Bound{&session, read_reach_command}, release);
}

}  // namespace pdnaug
