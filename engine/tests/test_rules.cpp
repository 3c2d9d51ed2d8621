// Rule check tests
#include "occupancy.h"
#include "rules.h"
#include "test_support.h"

using namespace pdnaug;
using namespace pdnaug_test;

namespace {

// Run one check_shape or check_via and compare the rule it returns
void expect(Shell& shell, const std::string& command, const std::string& rule, const std::string& what) {
  std::string result = shell.eval(command + " -detail");
  std::string got = result;
  Tcl_Obj* list = Tcl_NewStringObj(result.c_str(), -1);
  Tcl_IncrRefCount(list);
  Tcl_Obj* first = nullptr;
  if (!starts_with(result, "ERROR") && Tcl_ListObjIndex(nullptr, list, 0, &first) == TCL_OK && first) {
    got = Tcl_GetString(first);
  }
  Tcl_DecrRefCount(list);
  check(got == rule, what + ": " + result);
}

AddedWire wire(const Tech& tech, const char* layer, Coord width, Point from, Point to) {
  AddedWire added;
  added.layer = tech.find_layer(layer);
  added.width = width;
  added.from = from;
  added.to = to;
  return added;
}

void same_net_cases(Shell& shell) {
  step("same-net shapes of the design review");
  // Strap on Metal5 that ends 0.1 um short of the stock stack's pad (pad edge at x = 20.965)
  expect(shell, "check_shape -net VDD -layer Metal5 -box {21.065 7.46 40 7.66}", "spacing",
         "Metal5 strap 0.1 um short of a stock stack pad");
  expect(shell, "check_shape -net VDD -layer Metal5 -box {21.215 7.46 40 7.66}", "legal",
         "the same strap 0.25 um short");
  expect(shell, "check_shape -net VDD -layer Metal5 -box {20.965 7.46 40 7.66}", "legal",
         "the same strap abutting the pad");

  // New stack whose Metal2 pad is 0.15 um beside the stock one on the same rail
  expect(shell, "check_via -net VDD -via via1_2_2200_440_1_5_410_410 -at {21.99 7.56}", "spacing",
         "new stack 0.15 um beside a stock stack");
  expect(shell, "check_via -net VDD -via via1_2_2200_440_1_5_410_410 -at {22.09 7.56}", "legal",
         "new stack 0.25 um beside a stock stack");

  // Parallel relief pieces beside the 2.2 um Metal5 strap (y 28.9 to 31.1)
  expect(shell, "check_shape -net VDD -layer Metal5 -box {40 31.32 80 32.32}", "spacing",
         "relief piece 0.22 um beside a wide strap");
  expect(shell, "check_shape -net VDD -layer Metal5 -box {40 31.35 80 32.35}", "legal",
         "relief piece 0.25 um beside a wide strap");
  expect(shell, "check_shape -net VDD -layer TopMetal1 -box {22.1 50 23.74 100}", "spacing",
         "TopMetal1 relief piece 1.0 um beside a strap");
  expect(shell, "check_shape -net VDD -layer TopMetal1 -box {22.74 50 24.38 100}", "legal",
         "TopMetal1 relief piece 1.64 um beside a strap");

  // A relief piece tied to the strap at one end leaves a notch
  const Tech& tech = shell.session.tech;
  Addition relief;
  relief.id = 1;
  relief.kind = "relief";
  relief.net = "VDD";
  relief.wires.push_back(wire(tech, "Metal5", 1000, {40000, 31820}, {80000, 31820}));
  relief.wires.push_back(wire(tech, "Metal5", 1000, {40500, 31100}, {40500, 31320}));
  RuleResult result = check_addition(shell.session, relief, shell.session.changes);
  check(result.rule == rule::notch, "relief piece joined at one end: " + result.rule + " " + result.detail);

  // A router-style jog: the last piece meets the bend, where the corners are not real ones
  Addition jog;
  jog.id = shell.session.changes.next_id++;
  jog.kind = "relief";
  jog.net = "VDD";
  jog.wires.push_back(wire(tech, "Metal4", 200, {73080, 94460}, {73080, 95860}));
  jog.wires.push_back(wire(tech, "Metal4", 200, {72980, 95760}, {73390, 95760}));
  jog.wires.push_back(wire(tech, "Metal4", 200, {73290, 95660}, {73290, 96100}));
  shell.session.changes.additions.push_back(jog);
  shell.session.occupancy().add(jog, shell.session.changes, shell.session.design);
  expect(shell, "check_shape -net VDD -layer Metal4 -box {73.19 95.9 73.515 96.1}", "legal",
         "jog whose corner sits in a concave bend 0.041 um from another piece");
  expect(shell, "check_shape -net VDD -layer Metal4 -box {72.5 94.0 72.9 94.38}", "spacing",
         "separate piece 0.113 um from the jog's outer corner");
  shell.session.occupancy().remove(jog.id);
  shell.session.changes.additions.pop_back();

  // Two additions, each legal alone, too close to each other
  ChangeSet pair;
  Addition first;
  first.id = 1;
  first.kind = "signal_strap";
  first.net = "VDD";
  first.wires.push_back(wire(tech, "Metal5", 200, {30000, 50100}, {60000, 50100}));
  Addition second = first;
  second.id = 2;
  second.wires[0] = wire(tech, "Metal5", 200, {30000, 50400}, {60000, 50400});
  pair.additions = {first, second};
  check(check_addition(shell.session, first, pair).legal() && check_addition(shell.session, second, pair).legal(),
        "each of two close additions is legal alone");
  auto violations = check_change_rules(shell.session, pair);
  check(violations.size() == 2 && violations[0].result.rule == rule::spacing,
        "check_change_rules finds the two additions 0.1 um apart");
  check(shell.session.occupancy().query(tech.find_layer("Metal5"), Rect(30000, 50000, 30001, 50500)).empty(),
        "the occupancy holds no trace of the checked set afterwards");
}

void other_net_cases(Shell& shell) {
  step("shorts and spacing to other nets");
  expect(shell, "check_shape -net VDD -layer Metal2 -box {39.8 10 40.0 20}", "short", "overlap with signal net n1");
  expect(shell, "check_shape -net VDD -layer Metal2 -box {40.1 10 40.3 20}", "short", "abutting signal net n1");
  expect(shell, "check_shape -net VDD -layer Metal2 -box {40.3 10 40.5 20}", "spacing", "0.20 um from n1");
  expect(shell, "check_shape -net VDD -layer Metal2 -box {40.31 10 40.51 20}", "legal", "0.21 um from n1");
  expect(shell, "check_shape -net VDD -layer Metal2 -box {40.32 10 40.72 20}", "spacing",
         "0.4 um wire 0.22 um from n1 over a long run");
  expect(shell, "check_shape -net VDD -layer Metal2 -box {40.34 10 40.74 20}", "legal",
         "0.4 um wire 0.24 um from n1");
  expect(shell, "check_shape -net VDD -layer Metal2 -box {40.32 50.3 40.72 51.2}", "legal",
         "0.4 um wire 0.22 um from n1 diagonally past its end");

  // A piece that widens an earlier addition to 0.4 um puts that addition under the wide row
  const Tech& tech = shell.session.tech;
  Addition narrow;
  narrow.id = shell.session.changes.next_id++;
  narrow.kind = "signal_strap";
  narrow.net = "VDD";
  narrow.wires.push_back(wire(tech, "Metal2", 200, {40410, 10000}, {40410, 20000}));
  shell.session.changes.additions.push_back(narrow);
  shell.session.occupancy().add(narrow, shell.session.changes, shell.session.design);
  expect(shell, "check_shape -net VDD -layer Metal2 -box {40.51 10 40.71 20}", "spacing",
         "piece that widens a 0.21 um neighbour of n1 to 0.4 um");
  expect(shell, "check_shape -net VDD -layer Metal2 -box {40.51 10 40.71 10.9}", "legal",
         "the same piece over less than 1 um of run");
  shell.session.occupancy().remove(narrow.id);
  shell.session.changes.additions.pop_back();
}

void geometry_cases(Shell& shell) {
  step("box intersections");
  Rect pad(234590, 158615, 236710, 158905);
  Rect strap(234815, 152360, 235585, 166540);
  Rect across(234590, 158615, 234790, 158905);
  check(pad.intersection(strap) == Rect(234815, 158615, 235585, 158905), "overlapping boxes give their common part");
  check(across.intersection(strap).empty() && across.intersection(strap).area() == 0,
        "boxes 0.025 um apart give an empty box, not the gap between them");
  check(Rect(0, 0, 100, 100).intersection(Rect(100, 20, 200, 80)) == Rect(100, 20, 100, 80),
        "abutting boxes give their shared edge");

  step("width, area, grid and die");
  expect(shell, "check_shape -net VDD -layer Metal2 -box {45 10 45.18 20}", "min width", "0.18 um Metal2 wire");
  expect(shell, "check_shape -net VDD -layer Metal2 -box {45 10 45.3 10.3}", "min area", "isolated 0.09 um2 piece");
  expect(shell, "check_shape -net VDD -layer Metal2 -box {20 7.5 20.3 7.8}", "legal",
         "small piece merged with a stack pad");
  expect(shell, "check_shape -net VDD -layer Metal2 -box {45.001 10 45.201 20}", "off grid", "off the 5 nm grid");
  expect(shell, "check_shape -net VDD -layer Metal2 -box {199.9 10 200.1 20}", "outside die", "past the die edge");
  expect(shell, "check_shape -net VDD -layer TopMetal1 -box {2 2 160 190}", "density",
         "TopMetal1 sheet over 70% of the window");
  expect(shell, "check_shape -net VDD -layer TopMetal1 -box {30 30 60 60}", "legal", "TopMetal1 plate within density");
}

void keepout_cases(Shell& shell) {
  step("keep-outs");
  expect(shell, "check_shape -net VDD -layer Metal3 -box {161 162 161.2 168}", "keep-out", "over a macro obstruction");
  expect(shell, "check_shape -net VDD -layer Metal3 -box {164.8 157 165 159}", "keep-out",
         "in front of a macro signal pin, layer above");
  expect(shell, "check_shape -net VDD -layer Metal2 -box {164.8 157 165 159}", "keep-out",
         "in front of a macro signal pin, its own layer");
  expect(shell, "check_shape -net VDD -layer Metal4 -box {164.8 157 165 159}", "legal",
         "two layers above a macro signal pin");
  expect(shell, "check_shape -net VDD -layer Metal4 -box {121 21 121.2 29}", "keep-out", "in a routing blockage");

  expect(shell, "check_shape -net VDD -layer Metal4 -box {52 52 52.2 58}", "legal", "before set_keepout");
  check(shell.eval("set_keepout -box {50 50 60 60} -layers Metal4").empty(), "set_keepout accepted");
  expect(shell, "check_shape -net VDD -layer Metal4 -box {52 52 52.2 58}", "keep-out", "after set_keepout");
  expect(shell, "check_shape -net VDD -layer Metal3 -box {52 52 52.2 58}", "legal", "set_keepout on another layer");

  expect(shell, "check_shape -net VDD -layer Metal2 -box {40.38 10 40.58 20}", "legal", "next track beside n1");
  check(shell.eval("set_dont_touch_nets n1").empty(), "set_dont_touch_nets accepted");
  expect(shell, "check_shape -net VDD -layer Metal2 -box {40.38 10 40.58 20}", "keep-out",
         "next track beside dont-touch n1");
  expect(shell, "check_shape -net VDD -layer Metal2 -box {40.86 10 41.06 20}", "legal",
         "two tracks beside dont-touch n1");

  std::size_t before = shell.session.keepouts.size();
  check(starts_with(shell.eval("set_keepout -box {60 60 50 70}"), "ERROR") && shell.session.keepouts.size() == before,
        "reversed box refused and nothing added");
  check(starts_with(shell.eval("set_keepout -box {50 50 60 60} -layers Metal9"), "ERROR") &&
            shell.session.keepouts.size() == before,
        "unknown layer refused and nothing added");
  check(starts_with(shell.eval("set_dont_touch_nets {n1 nosuchnet}"), "ERROR"), "unknown dont-touch net refused");
}

void via_cases(Shell& shell) {
  step("cuts");
  expect(shell, "check_via -net VDD -via pdnaug_TopVia1_1x1 -at {21.0 7.56}", "cut spacing",
         "TopVia1 0.16 um from a stock TopVia1");
  expect(shell, "check_via -net VDD -via adjacent_3x3 -at {70 70}", "adjacent cuts",
         "3 by 3 Via2 array at 0.22 um spacing");
  expect(shell, "check_via -net VDD -via bare_cut -at {70 80}", "enclosure", "Via1 with no Metal1 overhang");
  expect(shell, "check_via -net VDD -via pdnaug_Via4_1x1 -at {60 30}", "minimum cut",
         "one Via4 cut on the 2.2 um Metal5 strap");
  expect(shell, "check_via -net VDD -via pdnaug_Via4_2x2 -at {60 30}", "legal", "2 by 2 Via4 on the strap");
  expect(shell, "check_via -net VDD -via pdnaug_TopVia2_2x2 -at {100 190}", "legal",
         "2 by 2 TopVia2 at a crossing with no stock via");
  expect(shell, "check_via -net VDD -via pdnaug_TopVia2_2x2 -at {20 190}", "cut spacing",
         "2 by 2 TopVia2 over the stock TopVia2");
  expect(shell, "check_via -net VSS -via pdnaug_TopVia2_2x2 -at {100 190}", "short", "the same array on VSS");
  check(starts_with(shell.eval("check_via -net VDD -via nosuchvia -at {1 1}"), "ERROR"), "unknown via refused");
}

void via_generation(Shell& shell) {
  step("via arrays");
  const Tech& tech = shell.session.tech;
  ViaDef via = make_via_array(tech, tech.find_layer("TopVia2"), 2, 2);
  check(via.name == "pdnaug_TopVia2_2x2" && via.cut_count == 4, "2 by 2 TopVia2 named pdnaug_TopVia2_2x2");
  check(via.layer_box(tech.find_layer("TopVia2")) == Rect(-1430, -1430, 1430, 1430), "cuts 0.9 um at 1.96 um pitch");
  check(via.layer_box(tech.find_layer("TopMetal1")) == Rect(-1930, -1930, 1930, 1930), "TopMetal1 overhang 0.5 um");
  check(via.layer_box(tech.find_layer("TopMetal2")) == Rect(-1980, -1980, 1980, 1980), "TopMetal2 overhang 0.55 um");
  check(std::abs(via.resistance - 0.55) < 1e-9, "four cuts give 0.55 ohm");

  ViaDef single = make_via_array(tech, tech.find_layer("Via1"), 1, 1);
  check(single.layer_box(tech.find_layer("Metal1")) == Rect(-145, -105, 145, 105) &&
            single.layer_box(tech.find_layer("Metal2")) == Rect(-100, -145, 100, 145),
        "one Via1 cut with the long overhang along each layer's direction");

  ViaDef fitted = fit_via_array(tech, tech.find_layer("TopVia2"), Rect(98900, 188900, 101100, 191100),
                                Rect(98900, 188900, 101100, 191100));
  check(fitted.cut_count == 1, "one TopVia2 cut fits a 2.2 um crossing");
}

void kit_rules(Shell& shell) {
  step("kit rules");
  const char* box = "check_shape -net VDD -layer TopMetal2 -box {30 179.9 100 185.9}";
  expect(shell, box, "legal", "6 um TopMetal2 3 um from a strap, LEF rules only");
  std::string result = shell.eval("source " + std::string(PDNAUG_KIT));
  check(!starts_with(result, "ERROR"), "kit rules load: " + result);
  expect(shell, box, "spacing", "the same piece under the wide TopMetal2 rule");
  check(shell.session.tech.layers[shell.session.tech.find_layer("Metal3")].notch_spacing == 210, "Metal3 notch 0.21 um");
  check(shell.eval("set_layer_rule -layer Metal2 -max_density 50") == "-max_density lef" &&
            shell.session.tech.layers[shell.session.tech.find_layer("Metal2")].max_density == 60.0,
        "the LEF's density limit stands");
  check(starts_with(shell.eval("set_layer_rule -layer Metal2 -max_density 150"), "ERROR"), "a density over 100% refused");
}

// Every stock supply wire and via, taken out and checked as if it were new, is legal
void stock_cases() {
  step("stock supply shapes checked as additions");
  Shell base;
  if (!base.load()) return;
  const Design& full = base.session.design;
  int checked = 0, legal = 0;
  for (int n : full.supply_nets()) {
    for (std::size_t i = 0; i < full.nets[n].special_wires.size() + full.nets[n].special_vias.size(); ++i) {
      Shell shell;
      shell.load();
      Net& net = shell.session.design.nets[n];
      RuleResult result;
      if (i < net.special_wires.size()) {
        Wire stock = net.special_wires[i];
        net.special_wires.erase(net.special_wires.begin() + i);
        result = check_wire(shell.session, n, stock.layer, stock.box);
      } else {
        std::size_t v = i - net.special_wires.size();
        ViaInstance stock = net.special_vias[v];
        net.special_vias.erase(net.special_vias.begin() + v);
        result = check_via(shell.session, n, shell.session.design.vias[stock.via], stock.at);
      }
      ++checked;
      if (result.legal()) ++legal;
      else std::printf("  stock shape %zu of %s: %s %s\n", i, net.name.c_str(), result.rule.c_str(), result.detail.c_str());
    }
  }
  check(checked == 12 && legal == checked, std::to_string(legal) + " of " + std::to_string(checked) + " legal");
}

void refusals(Shell& shell) {
  step("argument checks");
  check(starts_with(shell.eval("check_shape -net VDD -layer Metal9 -box {1 1 2 2}"), "ERROR"), "unknown layer refused");
  check(starts_with(shell.eval("check_shape -net nosuch -layer Metal2 -box {1 1 2 2}"), "ERROR"), "unknown net refused");
  check(starts_with(shell.eval("check_shape -net VDD -layer Via1 -box {1 1 2 2}"), "ERROR"), "cut layer refused");
  check(starts_with(shell.eval("check_shape -net VDD -layer Metal2 -box {1 1 2}"), "ERROR"), "short box refused");
  check(starts_with(shell.eval("check_shape -net VDD -layer Metal2 -box {1 1 2 2.0001}"), "ERROR"),
        "box off the database unit refused");
  check(starts_with(shell.eval("check_shape -net VDD -layer Metal2 -bogus 1 -box {1 1 2 2}"), "ERROR"),
        "unknown option refused");
}

}  // namespace

int main() {
  Shell shell;
  if (!shell.load()) return 1;
  try {
    same_net_cases(shell);
    other_net_cases(shell);
    geometry_cases(shell);
    via_cases(shell);
    via_generation(shell);
    keepout_cases(shell);
    kit_rules(shell);
    refusals(shell);
    stock_cases();
  } catch (const std::exception& error) {
    check(false, std::string("unexpected error: ") + error.what());
  }
  return finish("test_rules");
}
