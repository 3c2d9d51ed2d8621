// Candidate placement on a stock grid
#include <tcl.h>
#include <unistd.h>

#include <cmath>
#include <cstdio>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "candidates.h"
#include "occupancy.h"
#include "optimizer.h"
#include "plan_state.h"
#include "session.h"

using namespace pdnaug;

namespace {

int failures = 0;

void expect(const std::string& what, bool ok) {
  std::printf("  %-70s %s\n", what.c_str(), ok ? "ok" : "FAIL");
  std::fflush(stdout);
  if (!ok) ++failures;
}

void step(const std::string& what) {
  std::printf("%s\n", what.c_str());
  std::fflush(stdout);
}

std::string case_file(const std::string& name) { return std::string(PDNAUG_CASES) + "/" + name; }

std::string platform_file(const std::string& relative) {
  const char* flow = std::getenv("FLOW_HOME");
  if (!flow) {
    std::printf("FAIL FLOW_HOME is not set, so the platform LEF cannot be found\n");
    std::exit(1);
  }
  return std::string(flow) + "/platforms/ihp-sg13g2/" + relative;
}

std::string read_text(const std::string& path) {
  std::ifstream stream(path);
  std::ostringstream text;
  text << stream.rdbuf();
  return text.str();
}

void write_text(const std::string& path, const std::string& text) {
  std::ofstream stream(path);
  stream << text;
}

void replace(std::string& text, const std::string& from, const std::string& to) {
  std::size_t at = text.find(from);
  if (at == std::string::npos) {
    std::printf("FAIL the grid block lacks '%s'\n", from.c_str());
    std::exit(1);
  }
  text.replace(at, from.size(), to);
}

// Clock wire on Metal2 beside the right-hand VDD column, where side stacks would go first, the
// neighbour reach of three Metal2 pitches, and the keep-out of ten Metal2 tracks that the plan
// draws around it without a reach table
constexpr Coord clock_x = 91400;
constexpr Coord clock_half = 100;
constexpr Coord clock_ylo = 2900;
constexpr Coord clock_yhi = 87100;
constexpr Coord coupling_reach = 1440;
constexpr Coord keepout_reach = 4800;

struct Shell {
  Session session;
  Tcl_Interp* interp = Tcl_CreateInterp();

  Shell() {
    Tcl_Init(interp);
    register_db_commands(interp, session);
    register_grid_commands(interp, session);
  }
  ~Shell() { Tcl_DeleteInterp(interp); }

  std::string eval(const std::string& script) {
    int status = Tcl_Eval(interp, script.c_str());
    std::string result = Tcl_GetStringResult(interp);
    if (status != TCL_OK) {
      std::printf("FAIL %s\n", result.c_str());
      std::exit(1);
    }
    return result;
  }
};

// Grid block of the Tcl tests with a second TopMetal2 strap of each net, so that top straps
// have a tile to span, and a clock net beside one stack column
void write_block(Shell& shell, const std::string& folder) {
  std::string def_path = folder + "/grid.def";
  shell.eval("source {" + case_file("engine/grid_block.tcl") + "}; write_grid_block {" + def_path + "}");
  std::string def = read_text(def_path);
  replace(def, "+ ROUTED TopMetal2 2200 + SHAPE STRIPE ( 3000 20000 ) ( 167000 20000 )",
          "+ ROUTED TopMetal2 2200 + SHAPE STRIPE ( 3000 20000 ) ( 167000 20000 )\n"
          "      NEW TopMetal2 2200 + SHAPE STRIPE ( 3000 80000 ) ( 167000 80000 )\n"
          "      NEW TopMetal1 0 + SHAPE STRIPE ( 13600 80000 ) via6_7_2200_2200_1_1_1960_1960\n"
          "      NEW TopMetal1 0 + SHAPE STRIPE ( 89200 80000 ) via6_7_2200_2200_1_1_1960_1960");
  replace(def, "+ ROUTED TopMetal2 2200 + SHAPE STRIPE ( 3000 60000 ) ( 167000 60000 )",
          "+ ROUTED TopMetal2 2200 + SHAPE STRIPE ( 3000 60000 ) ( 167000 60000 )\n"
          "      NEW TopMetal2 2200 + SHAPE STRIPE ( 3000 10000 ) ( 167000 10000 )\n"
          "      NEW TopMetal1 0 + SHAPE STRIPE ( 51400 10000 ) via6_7_2200_2200_1_1_1960_1960\n"
          "      NEW TopMetal1 0 + SHAPE STRIPE ( 127000 10000 ) via6_7_2200_2200_1_1_1960_1960");
  replace(def, "NETS 6 ;", "NETS 7 ;\n    - clk + ROUTED Metal2 ( " + std::to_string(clock_x) + " 3000 ) ( " +
                              std::to_string(clock_x) + " 87000 ) ;");
  write_text(def_path, def);

  std::string nets = "net\tclock\tdont_touch\tcap_margin_ff\tslew_margin_ns\tdrive_kohm\tsetup_slack_ns\thold_slack_ns\n";
  for (const char* name : {"sa", "sb", "sc", "sd", "se", "sf"}) nets += std::string(name) + "\t0\t0\t100\t1.0\t1.0\t1.0\t1.0\n";
  nets += "clk\t1\t0\t100\t1.0\t1.0\t1.0\t1.0\n";
  write_text(folder + "/nets.tsv", nets);
  write_text(folder + "/paths.tsv", "endpoint\tmode\tcorner\tcheck\tslack_ns\tnets\twindow_ns\n");

  std::string power = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n";
  for (int row = 0; row < 21; ++row) {
    for (int column = 0; column < 8; ++column) {
      if (row < 8 || row > 12) break;
      char line[160];
      double total = 0.02e-3 * 1.08;
      std::snprintf(line, sizeof line, "h_%d_%d\tsg13g2_inv_1\t%.9e\t%.9e\t0.0\t%.9e\n", row, column, total * 0.6,
                    total * 0.4, total);
      power += line;
    }
    char line[160];
    double total = 0.005e-3 * 1.08;
    std::snprintf(line, sizeof line, "l_%d\tsg13g2_inv_1\t%.9e\t%.9e\t0.0\t%.9e\n", row, total * 0.6, total * 0.4, total);
    power += line;
  }
  write_text(folder + "/power.tsv", power);

  shell.eval("read_lef {" + platform_file("lef/sg13g2_tech.lef") + "}");
  shell.eval("read_lef {" + platform_file("lef/sg13g2_stdcell.lef") + "}");
  shell.eval("read_def {" + def_path + "}");
  shell.eval("read_power -mode func -corner slow {" + folder + "/power.tsv}");
  shell.eval("read_budgets -nets {" + folder + "/nets.tsv} -paths {" + folder + "/paths.tsv}");
  shell.eval("read_coupling {" + case_file("engine/coupling.tsv") + "}");
  shell.eval("analyze_grid");
}

std::vector<LayerRect> shapes_on(const Session& session, const Candidate& candidate, const std::string& layer) {
  std::vector<LayerRect> result;
  int index = session.tech.find_layer(layer);
  for (const LayerRect& shape : session.changes.shapes(candidate.addition)) {
    if (shape.layer == index) result.push_back(shape);
  }
  return result;
}

std::vector<Candidate> generate(Session& session) {
  Rect die{0, 0, 170000, 90000};
  std::vector<int> layers{session.tech.find_layer("Metal5")};
  std::vector<Candidate> candidates;
  std::vector<CandidateRejection> rejected;
  GridRoles roles;
  std::string error;
  if (!grid_roles(session, roles, error)) throw std::runtime_error(error);
  generate_candidates(session, session.plan->analysis, roles, layers, {die}, candidates, rejected);
  return candidates;
}

void add(Session& session, Candidate candidate) {
  candidate.addition.id = session.changes.next_id++;
  session.changes.additions.push_back(candidate.addition);
  session.occupancy().add(candidate.addition, session.changes, session.design);
}

}  // namespace

int main() {
  char pattern[] = "/tmp/pdnaug_candidates_XXXXXX";
  const char* made = mkdtemp(pattern);
  if (!made) {
    std::printf("FAIL no scratch folder\n");
    return 1;
  }
  std::string folder = made;
  Shell shell;
  Session& session = shell.session;

  step("Load the grid block with two top rows a net and a clock wire beside a VDD column");
  write_block(shell, folder);
  std::vector<Candidate> candidates = generate(session);
  std::map<std::string, int> kinds;
  for (const Candidate& candidate : candidates) ++kinds[candidate.kind];
  for (const auto& [kind, count] : kinds) std::printf("  %d candidates of kind %s\n", count, kind.c_str());

  step("Check that top straps keep clear of the stock columns and reach the rails");
  const std::vector<Coord> columns{13600, 51400, 89200, 127000};
  const Coord width = 2200;
  int straps = 0;
  bool clear = true;
  bool stacked = true;
  for (const Candidate& candidate : candidates) {
    if (candidate.kind != "top_strap") continue;
    ++straps;
    Coord x = candidate.box.center().x;
    for (Coord column : columns) clear = clear && std::llabs(x - column) >= 2 * width;
    std::vector<LayerRect> top_cuts = shapes_on(session, candidate, "TopVia1");
    std::vector<LayerRect> low_cuts = shapes_on(session, candidate, "Via1");
    bool under = !top_cuts.empty();
    for (const LayerRect& cut : top_cuts) under = under && candidate.box.contains(cut.rect);
    stacked = stacked && under && !low_cuts.empty() && candidate.ties.size() >= 3;
  }
  expect("top strap candidates are offered", straps > 0);
  expect("every top strap stays two widths from each stock column", clear);
  expect("every top strap has TopVia1 cuts under it and Via1 cuts to a rail", stacked);

  step("Check that no candidate adds capacitance to the clock net");
  bool quiet = true;
  for (const Candidate& candidate : candidates) quiet = quiet && !candidate.neighbours.count("clk");
  expect("no candidate has the clock net among its neighbours", quiet);

  step("Check that a wire is a neighbour within three pitches only");
  int metal2 = session.tech.find_layer("Metal2");
  auto clock_ff = [&](Coord gap) {
    Rect box{clock_x + clock_half + gap, 30000, clock_x + clock_half + gap + 400, 40000};
    NetCapacitance added =
        neighbour_capacitance(session, session.plan->coupling, session.design.find_net("VDD"), metal2, box);
    return added.count("clk") ? added["clk"] : 0.0;
  };
  expect("a Metal2 shape 1.20 um from the clock wire couples to it", clock_ff(1200) > 0.0);
  expect("a Metal2 shape 1.47 um away, past three pitches, does not", clock_ff(1470) == 0.0);

  step("Check that side stacks are offered on both sides of a column, their vias beside the clock wire");
  std::set<std::string> left, right;
  bool within = false;
  for (const Candidate& candidate : candidates) {
    if (candidate.kind != "via_stack" || candidate.net != "VDD") continue;
    if (candidate.box.xlo > 89200 && candidate.box.xlo < 100000) {
      right.insert(candidate.site);
      within = within || candidate.box.xlo < clock_x + clock_half + coupling_reach;
    }
    if (candidate.box.xhi < 89200 && candidate.box.xhi > 80000) left.insert(candidate.site);
  }
  expect("side stacks left of the VDD column at x 89.2", !left.empty());
  expect("side stacks right of it, between the column and the clock wire's far side", !right.empty());
  expect("a right-hand stack's via metal lies within the clock wire's coupling reach", within);
  bool distinct = true;
  for (const std::string& site : left) distinct = distinct && !right.count(site);
  expect("the two sides are separate sites", distinct);

  step("Check that rail bypasses sit over a rail with a stack at each end");
  int bypasses = 0;
  bool ended = true;
  for (const Candidate& candidate : candidates) {
    if (candidate.kind != "signal_strap" || candidate.layer != session.tech.find_layer("Metal3")) continue;
    ++bypasses;
    std::vector<LayerRect> low_cuts = shapes_on(session, candidate, "Via1");
    std::vector<LayerRect> mid_cuts = shapes_on(session, candidate, "Via2");
    bool left = false, right = false;
    for (const LayerRect& cut : low_cuts) {
      left = left || cut.rect.xlo < candidate.box.center().x;
      right = right || cut.rect.xhi > candidate.box.center().x;
    }
    ended = ended && left && right && !mid_cuts.empty() && candidate.ties.size() == 1;
  }
  expect("rail bypasses are offered across the thin rail links", bypasses > 0);
  expect("every bypass has Via1 and Via2 cuts at both ends", ended);

  step("Check that a second row of top cuts is offered beside each stock TopVia1");
  const Candidate* row = nullptr;
  bool beside = true;
  for (const Candidate& candidate : candidates) {
    if (candidate.kind != "via_stack" || candidate.site.rfind("top cuts", 0) != 0) continue;
    if (!row) row = &candidate;
    std::vector<LayerRect> cuts = shapes_on(session, candidate, "TopVia1");
    beside = beside && cuts.size() == 1 && shapes_on(session, candidate, "Via1").empty();
    for (const LayerRect& cut : cuts) {
      bool under = false;
      for (Coord column : columns) under = under || (cut.rect.xlo >= column - width / 2 && cut.rect.xhi <= column + width / 2);
      beside = beside && under;
    }
  }
  expect("second top cut rows are offered", row != nullptr);
  expect("each row is one TopVia1 cut under a stock strap, with no lower cuts", beside);

  step("Add one crossing upgrade and check that the crossing is offered another beside it");
  const Candidate* first = nullptr;
  for (const Candidate& candidate : candidates) {
    if (candidate.kind == "crossing_upgrade" && candidate.net == "VDD") {
      first = &candidate;
      break;
    }
  }
  expect("a VDD crossing upgrade is offered", first != nullptr);
  if (first) {
    Candidate taken = *first;
    add(session, taken);
    std::string error;
    GridAnalysis analysis;
    expect("the grid solves with the upgrade", analyze_grids(session.tech, session.library, session.design,
                                                             &session.changes, *session.plan, analysis, error));
    std::vector<Candidate> later = generate(session);
    bool again = false;
    bool apart = true;
    for (const Candidate& candidate : later) {
      if (candidate.kind != "crossing_upgrade" || candidate.site != taken.site) continue;
      again = true;
      for (const LayerRect& cut : shapes_on(session, candidate, "TopVia2")) {
        for (const LayerRect& old : shapes_on(session, taken, "TopVia2")) apart = apart && !cut.rect.overlaps(old.rect);
      }
    }
    expect("the same crossing is offered a second array", again);
    expect("the second array's cuts are apart from the first's", apart);
  }
  if (row) {
    Candidate taken = *row;
    add(session, taken);
    std::vector<Candidate> later = generate(session);
    bool again = false;
    bool apart = true;
    for (const Candidate& candidate : later) {
      if (candidate.site != taken.site) continue;
      again = true;
      for (const LayerRect& cut : shapes_on(session, candidate, "TopVia1")) {
        for (const LayerRect& old : shapes_on(session, taken, "TopVia1")) apart = apart && !cut.rect.overlaps(old.rect);
      }
    }
    expect("the same stock stack is offered a row on its other side", again);
    expect("the second row's cut is apart from the first's", apart);
  }

  step("Plan the block and check every addition again");
  const int first_planned = session.changes.next_id;
  shell.eval("set result [plan_grid]");
  std::printf("  %s\n", shell.eval("set result").c_str());
  std::string violations = shell.eval("check_changes");
  expect("check_changes finds no violation", violations.empty());
  std::string kinds_added = shell.eval("lsort -unique [lmap entry [list_additions] {lindex $entry 1}]");
  std::printf("  kinds added: %s\n", kinds_added.c_str());
  expect("the plan adds top straps", kinds_added.find("top_strap") != std::string::npos);

  step("Check the plan against the clock wire's keep-out of ten Metal2 tracks on every layer");
  const Rect clock_box{clock_x - clock_half, clock_ylo, clock_x + clock_half, clock_yhi};
  const Rect keepout = clock_box.bloated(keepout_reach);
  int wires_inside = 0;
  int metal_inside = 0;
  for (const Addition& addition : session.changes.additions) {
    if (addition.id < first_planned) continue;
    for (const LayerRect& shape : session.changes.wire_shapes(addition)) {
      if (shape.layer >= 0 && session.tech.layers[shape.layer].is_routing() && shape.rect.overlaps(keepout)) ++wires_inside;
    }
    for (const LayerRect& shape : session.changes.shapes(addition)) {
      if (shape.layer >= 0 && session.tech.layers[shape.layer].is_routing() && shape.rect.overlaps(keepout)) ++metal_inside;
    }
  }
  const int vias_inside = metal_inside - wires_inside;
  std::printf("  added wires inside: %d, via metal inside: %d\n", wires_inside, vias_inside);
  expect("no added wire lies inside the keep-out", wires_inside == 0);
  expect("added via metal lies inside it, as vias are not held to it", vias_inside > 0);

  std::system(("rm -rf '" + folder + "'").c_str());
  if (failures) {
    std::printf("candidates_test: %d checks failed\n", failures);
    return 1;
  }
  std::printf("candidates_test: all checks passed\n");
  return 0;
}
