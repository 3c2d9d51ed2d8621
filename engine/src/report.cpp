// Report and calibration
#include "report.h"

#include <algorithm>
#include <cerrno>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <unordered_map>
#include <sys/stat.h>

#include "candidates.h"
#include "plan_state.h"
#include "session.h"
#include "version.h"

namespace pdnaug {

namespace {

std::string fixed(double value, int digits) {
  char text[64];
  std::snprintf(text, sizeof text, "%.*f", digits, value);
  return text;
}

std::vector<std::string> split(const std::string& line, char separator) {
  std::vector<std::string> fields;
  std::string field;
  std::istringstream stream(line);
  while (std::getline(stream, field, separator)) fields.push_back(field);
  if (!line.empty() && line.back() == separator) fields.push_back("");
  return fields;
}

std::string um(const Session& session, Coord value) {
  return fixed(static_cast<double>(value) / session.tech.dbu_per_micron, 3);
}

// Reason of the nearest rejection within reach, else none
std::string nearest_reason(const PlanState& plan, const Rect& box, Coord reach) {
  double best = -1.0;
  std::string reason;
  for (const Rejection& rejection : plan.rejections) {
    double d = distance(rejection.box, box);
    if (d > reach) continue;
    if (best < 0.0 || d < best) {
      best = d;
      reason = rejection.reason;
    }
  }
  return reason;
}

void summarize_group(const char* name, const CalibrationGroup& group, std::ostringstream& text) {
  text << name << " {rows " << group.rows << " compared " << group.compared << " unmatched " << group.unmatched
       << " worst_judge_mv " << fixed(group.worst_judge_mv, 4) << " worst_engine_mv " << fixed(group.worst_engine_mv, 4)
       << " max_error_pct " << fixed(group.max_error_pct, 2) << "} ";
}

}  // namespace

std::string CalibrationResult::summary() const {
  std::ostringstream text;
  summarize_group("cells", cells, text);
  summarize_group("macros", macros, text);
  text << "tolerance_pct " << fixed(tolerance_pct, 2) << " verdict " << (pass ? "pass" : "fail");
  return text.str();
}

bool calibrate_against(Session& session, const PlanState& plan, const std::string& net, const std::string& path,
                       const ModeCorner& which, double tolerance_pct, CalibrationResult& result, std::string& error) {
  const GridAnalysis& analysis = plan.analysis;
  int index = analysis.net_index(net);
  if (index < 0) {
    error = net + " is not an analysed supply net";
    return false;
  }
  const NetSolution& solution = analysis.nets[index];
  auto drops = solution.drops.find(which);
  if (drops == solution.drops.end()) {
    error = "no solution for mode " + which.first + " at the " + which.second + " corner";
    return false;
  }
  double supply = solution.grid.ground ? 0.0 : plan.corner_volts.at(which.second);

  // Engine drop of each instance pin on the net
  std::map<std::pair<std::string, std::string>, double> engine;
  for (const GridLoad& load : solution.grid.loads) {
    const Component& component = session.design.components[load.component];
    const Macro& macro = session.library.macros[component.macro];
    engine[{plain_name(component.name), macro.pins[load.macro_pin].name}] = 1e3 * drops->second[load.node];
  }

  std::ifstream stream(path);
  if (!stream) {
    error = path + ": cannot be read";
    return false;
  }
  std::string line;
  if (!std::getline(stream, line)) {
    error = path + ": empty";
    return false;
  }
  if (!line.empty() && line.back() == '\r') line.pop_back();
  std::vector<std::string> header = split(line, ',');
  auto column = [&header](const char* name) {
    auto found = std::find(header.begin(), header.end(), name);
    return found == header.end() ? -1 : static_cast<int>(found - header.begin());
  };
  int instance_column = column("Instance");
  int terminal_column = column("Terminal");
  int voltage_column = column("Voltage");
  if (instance_column < 0 || terminal_column < 0 || voltage_column < 0) {
    error = path + ":1: expected the columns Instance, Terminal and Voltage";
    return false;
  }

  struct Row {
    double judge_mv;
    double engine_mv;
    bool matched;
  };
  // Look escaped names up by their plain form, built once rather than scanned for each row
  std::unordered_map<std::string, int> plain_components;
  std::vector<Row> cells, macros;
  int number = 1;
  while (std::getline(stream, line)) {
    ++number;
    if (!line.empty() && line.back() == '\r') line.pop_back();
    if (line.empty()) continue;
    std::vector<std::string> fields = split(line, ',');
    if (fields.size() != header.size()) {
      error = path + ":" + std::to_string(number) + ": " + std::to_string(fields.size()) + " fields where the header has " +
              std::to_string(header.size());
      return false;
    }
    double volts = 0.0;
    if (!parse_number(fields[voltage_column], volts)) {
      error = path + ":" + std::to_string(number) + ": voltage '" + fields[voltage_column] + "' is not a number";
      return false;
    }
    std::string name = plain_name(fields[instance_column]);
    int component = session.design.find_component(name);
    if (component < 0) {
      if (plain_components.empty()) {
        for (int i = 0; i < static_cast<int>(session.design.components.size()); ++i)
          plain_components[plain_name(session.design.components[i].name)] = i;
      }
      auto plain = plain_components.find(name);
      if (plain != plain_components.end()) component = plain->second;
    }
    if (component >= 0 && !has_signal_pins(session.library, session.design, component)) continue;
    bool macro = component >= 0 && session.library.macros[session.design.components[component].macro].is_block();
    auto found = engine.find({name, fields[terminal_column]});
    Row row{1e3 * std::fabs(volts - supply), found == engine.end() ? 0.0 : found->second, found != engine.end()};
    (macro ? macros : cells).push_back(row);
  }

  // Worst 1% of each group by the judge's drop
  auto judge = [tolerance_pct](std::vector<Row>& rows, CalibrationGroup& group) {
    group.rows = static_cast<int>(rows.size());
    if (rows.empty()) return true;
    std::sort(rows.begin(), rows.end(), [](const Row& a, const Row& b) { return a.judge_mv > b.judge_mv; });
    std::size_t count = std::max<std::size_t>(1, (rows.size() + 99) / 100);
    group.worst_judge_mv = rows.front().judge_mv;
    for (std::size_t i = 0; i < count; ++i) {
      const Row& row = rows[i];
      if (!row.matched) {
        ++group.unmatched;
        continue;
      }
      ++group.compared;
      group.worst_engine_mv = std::max(group.worst_engine_mv, row.engine_mv);
      double error_pct = row.judge_mv > 0.0 ? 100.0 * std::fabs(row.engine_mv - row.judge_mv) / row.judge_mv : 0.0;
      group.max_error_pct = std::max(group.max_error_pct, error_pct);
    }
    return group.unmatched == 0 && group.max_error_pct <= tolerance_pct;
  };
  result = CalibrationResult();
  result.tolerance_pct = tolerance_pct;
  bool cells_pass = judge(cells, result.cells);
  bool macros_pass = judge(macros, result.macros);
  result.pass = !cells.empty() && cells_pass && macros_pass;
  return true;
}

bool write_report(Session& session, const std::string& folder, std::string& error) {
  PlanState& plan = *session.plan;
  const GridAnalysis& analysis = plan.analysis;
  if (mkdir(folder.c_str(), 0777) != 0 && errno != EEXIST) {
    error = folder + ": cannot be made";
    return false;
  }
  const Coord reach = 150 * session.tech.dbu_per_micron;

  auto open = [&folder, &error](const char* name, std::ofstream& stream) {
    stream.open(folder + "/" + name);
    if (!stream) error = folder + "/" + name + ": cannot be written";
    return static_cast<bool>(stream);
  };

  // Targets: the plan's, else the default share of the start
  std::map<std::string, double> target = plan.target_mv;
  for (const std::string& mode : plan.modes()) {
    if (!target.count(mode)) {
      double start = plan.start_mv.count(mode) ? plan.start_mv.at(mode)
                                               : analysis.worst({mode, plan.drop_corner}).first;
      target[mode] = start * plan.target_pct / 100.0;
    }
  }

  // Hot spots
  std::ofstream hotspots;
  if (!open("hotspots.tsv", hotspots)) return false;
  hotspots << "instance\tmode\tvdd_drop_mv\tvss_bounce_mv\tsum_mv\ttarget_mv\treason\n";
  std::vector<Rect> hot_boxes;
  int hot_count = 0;
  for (const std::string& mode : plan.modes()) {
    auto found = analysis.instances.find({mode, plan.drop_corner});
    if (found == analysis.instances.end()) continue;
    std::vector<std::pair<double, int>> over;
    for (const auto& [component, drop] : found->second) {
      if (drop.sum_mv() > target[mode]) over.push_back({drop.sum_mv(), component});
    }
    std::sort(over.rbegin(), over.rend());
    for (const auto& [sum, component] : over) {
      const InstanceDrop& drop = found->second.at(component);
      const Rect& box = session.design.components[component].box;
      std::string reason = nearest_reason(plan, box, reach);
      hotspots << plain_name(session.design.components[component].name) << "\t" << mode << "\t" << fixed(drop.vdd_mv, 4)
               << "\t" << fixed(drop.vss_mv, 4) << "\t" << fixed(sum, 4) << "\t" << fixed(target[mode], 4) << "\t"
               << (reason.empty() ? "no candidate" : reason) << "\n";
      hot_boxes.push_back(box);
      ++hot_count;
    }
  }

  // Elements over their limit
  std::ofstream em;
  if (!open("em.tsv", em)) return false;
  em << "element\tlayer\tmode\tcorner\tcurrent_ma\tlimit_ma\tratio\treason\n";
  int em_count = 0;
  for (const ElementCurrent& current : analysis.elements) {
    if (current.ratio() <= 1.0) continue;
    const GridElement& element = analysis.nets[current.net].grid.elements[current.element];
    std::string reason;
    auto listed = plan.unfixable.find(element.name);
    if (listed != plan.unfixable.end()) {
      reason = "unfixable (" + listed->second + ")";
    } else {
      reason = nearest_reason(plan, element.box, reach);
      if (reason.empty()) reason = "no candidate";
    }
    em << element.name << "\t" << session.tech.layers[element.layer].name << "\t" << current.mode << "\t"
       << current.corner << "\t" << fixed(current.current_ma, 4) << "\t" << fixed(current.limit_ma, 4) << "\t"
       << fixed(current.ratio(), 3) << "\t" << reason << "\n";
    hot_boxes.push_back(element.box);
    ++em_count;
  }

  // Additions
  std::ofstream additions;
  if (!open("additions.tsv", additions)) return false;
  additions << "addition\tkind\tnet\tlayer\txlo_um\tylo_um\txhi_um\tyhi_um\tgain_mv\tneighbour_nets\tadded_ff\n";
  for (const Addition& addition : session.changes.additions) {
    const AdditionRecord* record = nullptr;
    for (const AdditionRecord& entry : plan.records) {
      if (entry.addition == addition.id) record = &entry;
    }
    Rect box;
    bool first = true;
    for (const LayerRect& shape : session.changes.shapes(addition)) {
      box = first ? shape.rect : box.united(shape.rect);
      first = false;
    }
    // Neighbours as recorded, or measured now for an addition read from a change list
    NetCapacitance neighbours;
    if (record) {
      neighbours = record->neighbours;
    } else if (plan.coupling.loaded()) {
      int net = session.design.find_net(addition.net);
      for (const LayerRect& shape : session.changes.wire_shapes(addition)) {
        if (shape.layer < 0 || !session.tech.layers[shape.layer].is_routing()) continue;
        for (const auto& [name, value] : neighbour_capacitance(session, plan.coupling, net, shape.layer, shape.rect))
          neighbours[name] += value;
      }
    }
    std::string nets;
    double ff = 0.0;
    for (const auto& [name, value] : neighbours) {
      nets += (nets.empty() ? "" : " ") + plain_name(name);
      ff += value;
    }
    int layer = record ? record->layer : (addition.wires.empty() ? -1 : addition.wires.front().layer);
    additions << addition.name() << "\t" << addition.kind << "\t" << addition.net << "\t"
              << (layer >= 0 ? session.tech.layers[layer].name : std::string("-")) << "\t" << um(session, box.xlo)
              << "\t" << um(session, box.ylo) << "\t" << um(session, box.xhi) << "\t" << um(session, box.yhi) << "\t"
              << fixed(record ? record->gain_mv : 0.0, 4) << "\t" << (nets.empty() ? "-" : nets) << "\t"
              << fixed(ff, 4) << "\n";
  }

  // Rejections near what remains
  std::ofstream rejected;
  if (!open("rejected.tsv", rejected)) return false;
  rejected << "candidate\tkind\tlayer\txlo_um\tylo_um\txhi_um\tyhi_um\treason\n";
  int rejected_count = 0;
  for (const Rejection& rejection : plan.rejections) {
    bool near = false;
    for (const Rect& box : hot_boxes) {
      if (distance(box, rejection.box) <= reach) {
        near = true;
        break;
      }
    }
    if (!near) continue;
    rejected << (rejection.candidate.empty() ? "-" : rejection.candidate) << "\t" << rejection.kind << "\t"
             << (rejection.layer >= 0 ? session.tech.layers[rejection.layer].name : std::string("-")) << "\t"
             << um(session, rejection.box.xlo) << "\t" << um(session, rejection.box.ylo) << "\t"
             << um(session, rejection.box.xhi) << "\t" << um(session, rejection.box.yhi) << "\t" << rejection.reason
             << "\n";
    ++rejected_count;
  }

  // Additions of an earlier list given back, with the reason of each
  std::ofstream given_back;
  if (!open("given_back.tsv", given_back)) return false;
  given_back << "addition\tkind\tnet\tlayer\txlo_um\tylo_um\txhi_um\tyhi_um\treason\n";
  for (const Addition& addition : session.changes.given_back) {
    Rect box;
    bool first = true;
    for (const LayerRect& shape : session.changes.shapes(addition)) {
      box = first ? shape.rect : box.united(shape.rect);
      first = false;
    }
    int layer = addition.wires.empty() ? -1 : addition.wires.front().layer;
    given_back << addition.name() << "\t" << addition.kind << "\t" << addition.net << "\t"
               << (layer >= 0 ? session.tech.layers[layer].name : std::string("-")) << "\t" << um(session, box.xlo)
               << "\t" << um(session, box.ylo) << "\t" << um(session, box.xhi) << "\t" << um(session, box.yhi) << "\t"
               << (addition.reason.empty() ? "-" : addition.reason) << "\n";
  }

  // Summary
  std::ofstream summary;
  if (!open("summary.txt", summary)) return false;
  summary << "pdnaug " << version << " report\n\n";
  summary << "Drop is the worst instance sum of VDD drop and VSS bounce at the " << plan.drop_corner << " corner.\n\n";
  summary << "mode\tstart_mv\ttarget_mv\tnow_mv\tcut_pct\n";
  for (const std::string& mode : plan.modes()) {
    double now = analysis.worst({mode, plan.drop_corner}).first;
    double start = plan.start_mv.count(mode) ? plan.start_mv.at(mode) : now;
    summary << mode << "\t" << fixed(start, 3) << "\t" << fixed(target[mode], 3) << "\t" << fixed(now, 3) << "\t"
            << fixed(start > 0.0 ? 100.0 * (1.0 - now / start) : 0.0, 1) << "\n";
  }
  std::map<std::string, int> kinds;
  for (const Addition& addition : session.changes.additions) ++kinds[addition.kind];
  summary << "\nadditions\t" << session.changes.additions.size() << "\n";
  for (const auto& [kind, count] : kinds) summary << "  " << kind << "\t" << count << "\n";
  summary << "instances over target\t" << hot_count << "\n";
  summary << "elements over limit\t" << em_count << "\n";
  summary << "rejections near them\t" << rejected_count << "\n";
  summary << "earlier additions given back\t" << session.changes.given_back.size() << "\n";

  // Phases of the plan made in this session, as its phase line gives them
  const PlanFigures& figures = plan.figures;
  if (figures.planned) {
    summary << "\nplan phase\twall_s\tuser_s\n";
    for (int index = 0; index < phase_count; ++index) {
      summary << phase_name(static_cast<Phase>(index)) << "\t" << fixed(figures.phases[index].wall_s, 3) << "\t"
              << fixed(figures.phases[index].user_s, 3) << "\n";
    }
    summary << "plan seconds\t" << fixed(figures.seconds, 1) << "\n";
    summary << "peak_rss_mb\t" << fixed(figures.peak_rss_mb, 1) << "\n";
    summary << "grid nodes\t" << figures.grid_nodes << "\n";
    summary << "grid elements\t" << figures.grid_elements << "\n";
    summary << "candidates generated\t" << figures.candidates << "\n";
    summary << "candidates after legality\t" << figures.legal << "\n";
    summary << "additions made\t" << figures.added << "\n";
    summary << "path rows read\t" << figures.path_rows << "\n";
    summary << "zero-charge judgements\t" << figures.zero_charge_judged << "\n";
    summary << "  from the cache\t" << figures.zero_charge_cached << "\n";
    summary << "  for one net alone\t" << figures.zero_charge_single_net << "\n";
    if (figures.exact_zero_charge) summary << "zero charge judged\tfor every net at once (-zero_charge exact)\n";
  }
  return true;
}

}  // namespace pdnaug
