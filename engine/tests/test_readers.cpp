// LEF and DEF reader tests
#include <chrono>
#include <dirent.h>
#include <fstream>
#include <vector>

#include "def.h"
#include "lef.h"
#include "occupancy.h"
#include "test_support.h"
#include "tokenizer.h"

using namespace pdnaug;
using namespace pdnaug_test;

namespace {

void technology() {
  step("technology LEF");
  Tech tech;
  Library library;
  read_lef(platform_file("lef/sg13g2_tech.lef"), tech, library);
  check(tech.dbu_per_micron == 1000, "1000 database units per micron");
  check(tech.manufacturing_grid == 5, "manufacturing grid 0.005 um");

  const Layer& metal2 = tech.layers[tech.find_layer("Metal2")];
  check(metal2.is_routing() && metal2.direction == Direction::Vertical, "Metal2 is a vertical routing layer");
  check(metal2.pitch == 480 && metal2.width == 200 && metal2.min_area == 144000, "Metal2 pitch, width and area");
  check(metal2.spacing_table.lookup(200, 0) == 210, "Metal2 spacing 0.21 for narrow wires");
  check(metal2.spacing_table.lookup(400, 2000) == 240, "Metal2 spacing 0.24 above 0.39 wide and 1.0 run");
  check(metal2.spacing_table.lookup(400, 1000) == 210, "Metal2 spacing 0.21 at exactly 1.0 run");
  check(metal2.spacing_table.lookup(11000, 11000) == 600, "Metal2 spacing 0.60 for wide long runs");
  check(metal2.minimum_cuts.size() == 1 && metal2.minimum_cuts[0].cuts == 2 && metal2.minimum_cuts[0].width == 1400,
        "Metal2 MINIMUMCUT 2 WIDTH 1.4");
  check(metal2.current_density == 2.0 && metal2.resistance == 0.103, "Metal2 current density and sheet resistance");
  check(metal2.max_density == 60.0 && metal2.density_window_x == 200000 && metal2.density_step == 100000,
        "Metal2 density window and limit");

  const Layer& via1 = tech.layers[tech.find_layer("Via1")];
  check(via1.is_cut() && via1.cut_size == 190, "Via1 cut size taken from its via rule");
  check(via1.cut_spacing == 220 && via1.adjacent_cuts.size() == 1 && via1.adjacent_cuts[0].spacing == 290 &&
            via1.adjacent_cuts[0].cuts == 3 && via1.adjacent_cuts[0].within == 311,
        "Via1 spacing with ADJACENTCUTS");
  check(via1.enclosure_below.given && via1.enclosure_below.first == 10 && via1.enclosure_below.second == 50,
        "Via1 enclosure below");

  const Layer& top_via2 = tech.layers[tech.find_layer("TopVia2")];
  check(top_via2.cut_size == 900 && top_via2.cut_spacing == 1060, "TopVia2 cut size and spacing");
  check(top_via2.resistance == 2.2 && top_via2.current_density == 10.0, "TopVia2 resistance and current per cut");

  const ViaRule* rule = tech.find_via_rule(tech.find_layer("TopVia2"));
  check(rule && rule->name == "viagen67" && rule->step_x == 1960 && rule->top_enclosure.first == 550,
        "viagen67 step and TopMetal2 enclosure");
  int via = tech.find_via("Via1_XX");
  check(via >= 0 && tech.vias[via].cut_count == 1 && tech.vias[via].resistance == 20.0, "fixed via Via1_XX");
  check(tech.routing_above(tech.find_layer("Metal5")) == tech.find_layer("TopMetal1"), "TopMetal1 above Metal5");
}

void libraries() {
  step("cell and SRAM LEFs");
  Tech tech;
  Library library;
  read_lef(platform_file("lef/sg13g2_tech.lef"), tech, library);
  LefSummary cells = read_lef(platform_file("lef/sg13g2_stdcell.lef"), tech, library);
  check(cells.macros > 80, "standard cells read (" + std::to_string(cells.macros) + ")");
  const Macro& inverter = library.macros[library.find_macro("sg13g2_inv_1")];
  check(inverter.macro_class == "CORE" && !inverter.is_block(), "sg13g2_inv_1 is a core cell");
  int vdd = inverter.find_pin("VDD");
  check(vdd >= 0 && inverter.pins[vdd].use == PinUse::Power, "sg13g2_inv_1 VDD is a power pin");

  // Every SRAM the kit ships
  const char* pdk = std::getenv("PDK_ROOT");
  if (!pdk) {
    check(false, "PDK_ROOT is set");
    return;
  }
  std::string folder = std::string(pdk) + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef";
  DIR* directory = opendir(folder.c_str());
  check(directory != nullptr, "SRAM LEF folder exists");
  if (!directory) return;
  int read = 0;
  int failed = 0;
  while (dirent* entry = readdir(directory)) {
    std::string name = entry->d_name;
    if (name.size() < 5 || name.substr(name.size() - 4) != ".lef") continue;
    try {
      read_lef(folder + "/" + name, tech, library);
      ++read;
    } catch (const ParseError& error) {
      std::printf("  %s\n", error.what());
      ++failed;
    }
  }
  closedir(directory);
  check(read > 20 && failed == 0, "SRAM LEFs read (" + std::to_string(read) + " read, " + std::to_string(failed) + " failed)");
  int sram = library.find_macro("RM_IHPSG13_1P_1024x64_c2_bm_bist");
  check(sram >= 0 && library.macros[sram].is_block(), "RM_IHPSG13_1P_1024x64_c2_bm_bist is a block");
  if (sram >= 0) {
    const Macro& macro = library.macros[sram];
    int pin = macro.find_pin("VDDARRAY!");
    check(pin >= 0 && macro.pins[pin].use == PinUse::Power && !macro.pins[pin].shapes.empty(),
          "SRAM VDDARRAY! is a power pin with shapes");
    check(!macro.obstructions.empty(), "SRAM has obstructions");
  }
}

void block() {
  step("test block DEF");
  Tech tech;
  Library library;
  Design design;
  read_lef(platform_file("lef/sg13g2_tech.lef"), tech, library);
  read_lef(platform_file("lef/sg13g2_stdcell.lef"), tech, library);
  read_lef(case_file("test_block.lef"), tech, library);
  DefSummary summary = read_def(case_file("rules_block.def"), tech, library, design);

  check(design.die == Rect(0, 0, 200000, 200000), "die area");
  check(summary.components == 2 && summary.pins == 2 && summary.nets == 2 && summary.special_nets == 2,
        "components, pins, nets and special nets counted");
  check(summary.wires == 9 && summary.vias == 7 && summary.patches == 1, "wires, vias and patches counted");
  check(design.rows.size() == 1 && design.tracks.size() == 2, "rows and tracks");

  const Component& inverter = design.components[design.find_component("inv1")];
  const Macro& inverter_macro = library.macros[inverter.macro];
  check(inverter.orientation == Orientation::FS &&
            inverter.box == Rect(60000, 7560, 60000 + inverter_macro.width, 7560 + inverter_macro.height),
        "inverter placed FS");
  int vdd_pin = inverter_macro.find_pin("VDD");
  int vdd = design.find_net("VDD");
  check(inverter.pins[vdd_pin].net == vdd, "wildcard connection ties the inverter VDD pin to VDD");

  // A flipped cell puts its VDD rail, drawn at the top of the master, at the bottom
  Rect master_rail = inverter_macro.pins[vdd_pin].shapes[0].rect;
  Rect placed_rail = inverter.pins[vdd_pin].shapes[0].rect;
  check(placed_rail.ylo == 7560 + inverter_macro.height - master_rail.yhi && placed_rail.xlo == 60000 + master_rail.xlo,
        "FS orientation mirrors pin shapes in y");

  const Component& macro = design.components[design.find_component("blk")];
  const Macro& block_macro = library.macros[macro.macro];
  int din = block_macro.find_pin("din");
  check(macro.pins[din].shapes[0].rect == Rect(164900, 160000, 165160, 160260), "macro pin placed");
  check(macro.obstructions.size() == 3, "macro obstructions placed");

  const Net& supply = design.nets[vdd];
  check(supply.is_supply() && supply.special_wires.size() == 5 && supply.special_vias.size() == 6,
        "VDD special wires and vias");
  check(supply.special_wires[0].box == Rect(1000, 7340, 150000, 7780), "special wire ends are flush");
  const ViaDef& stack_via = design.vias[supply.special_vias[0].via];
  check(stack_via.cut_count == 5 && stack_via.layer_box(tech.find_layer("Metal1")) == Rect(-965, -220, 965, 220) &&
            stack_via.layer_box(tech.find_layer("Metal2")) == Rect(-920, -145, 920, 145),
        "VIARULE via expanded with its enclosures");
  check(std::abs(stack_via.resistance - 4.0) < 1e-9, "five Via1 cuts give 4 ohm");

  const Net& n1 = design.nets[design.find_net("n1")];
  check(n1.wires.size() == 1 && n1.wires[0].box == Rect(39900, 260, 40100, 50100), "regular wire extended by half width");
  const Net& n2 = design.nets[design.find_net("n2")];
  check(n2.wires.size() == 2 && n2.wires[1].box == Rect(69900, 61900, 70100, 64100), "wire after a VIRTUAL link");
  int real_patches = 0, virtual_links = 0;
  for (const auto& patch : n2.patches) (patch.is_virtual ? virtual_links : real_patches)++;
  check(real_patches == 1 && virtual_links == 1, "one RECT patch and one VIRTUAL link");
  check(n2.patches.back().box == Rect(49900, 59800, 50100, 60000), "RECT patch offset from its point");
  check(n2.vias.size() == 1 && design.vias[n2.vias[0].via].name == "Via2_YX", "LEF via used in a route");

  check(design.pins.size() == 2 && design.pins[0].shapes[0].rect == Rect(98000, 188900, 102000, 191100) &&
            design.pins[0].net == vdd,
        "block pin placed and tied to its net");
  check(design.blockages.size() == 1 && design.blockages[0].layer == tech.find_layer("Metal4"), "routing blockage");
}

// Expect a reader error that names the file and line
void expect_error(const std::string& name, int line, const std::string& words, bool lef) {
  Tech tech;
  Library library;
  Design design;
  read_lef(platform_file("lef/sg13g2_tech.lef"), tech, library);
  read_lef(platform_file("lef/sg13g2_stdcell.lef"), tech, library);
  std::string message = "no error";
  try {
    if (lef) read_lef(case_file(name), tech, library);
    else read_def(case_file(name), tech, library, design);
  } catch (const ParseError& error) {
    message = error.what();
  }
  std::string where = case_file(name) + ":" + std::to_string(line) + ":";
  check(starts_with(message, where) && message.find(words) != std::string::npos, name + " -> " + message);
}

void broken_inputs() {
  step("broken inputs");
  expect_error("bad_polygon.lef", 13, "POLYGON", true);
  expect_error("bad_layer.lef", 12, "unknown layer 'Metal9'", true);
  expect_error("bad_via.def", 16, "unknown via 'Via9_XX'", false);
  expect_error("bad_count.def", 10, "COMPONENTS declares 3 entries but holds 2", false);
  expect_error("bad_truncated.def", 15, "unexpected end of file", false);
  expect_error("bad_pin.def", 13, "lacks", false);

  step("a failed read leaves the session as it was");
  Shell shell;
  shell.load();
  std::size_t layers = shell.session.tech.layers.size();
  std::size_t macros = shell.session.library.macros.size();
  std::string result = shell.eval("read_lef {" + case_file("bad_polygon.lef") + "}");
  check(starts_with(result, "ERROR") && shell.session.library.macros.size() == macros &&
            shell.session.tech.layers.size() == layers,
        "read_lef of a broken file adds nothing");

  Shell fresh;
  fresh.eval("read_lef {" + platform_file("lef/sg13g2_tech.lef") + "}");
  fresh.eval("read_lef {" + platform_file("lef/sg13g2_stdcell.lef") + "}");
  result = fresh.eval("read_def {" + case_file("bad_via.def") + "}");
  check(starts_with(result, "ERROR") && !fresh.session.design.loaded() && fresh.session.inputs.size() == 2,
        "read_def of a broken file loads no design");
}

// Routed block of about 30,000 instances, written here and timed
void large_block() {
  step("30,000-instance routed DEF");
  const int count = 30000;
  const int per_row = 300;
  std::string path = "large_block.def";
  {
    std::ofstream out(path);
    out << "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN large ;\nUNITS DISTANCE MICRONS 1000 ;\n";
    out << "DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;\n";
    out << "COMPONENTS " << count << " ;\n";
    for (int i = 0; i < count; ++i) {
      out << "    - u" << i << " sg13g2_inv_1 + PLACED ( " << 10000 + (i % per_row) * 1920 << " "
          << 10000 + (i / per_row) * 3780 << " ) " << ((i / per_row) % 2 ? "FS" : "N") << " ;\n";
    }
    out << "END COMPONENTS\nNETS " << count << " ;\n";
    for (int i = 0; i < count; ++i) {
      int x = 10000 + (i % per_row) * 1920 + 240;
      int y = 10000 + (i / per_row) * 3780 + 1000;
      out << "    - n" << i << " ( u" << i << " Y ) ( u" << (i + 1) % count << " A ) + USE SIGNAL\n";
      out << "      + ROUTED Metal2 ( " << x << " " << y << " ) ( * " << y + 2000 << " ) Via2_YX\n";
      out << "      NEW Metal3 ( " << x << " " << y + 2000 << " ) ( " << x + 1920 << " * ) Via2_YX\n";
      out << "      NEW Metal2 ( " << x + 1920 << " " << y + 2000 << " ) ( * " << y << " )\n";
      out << "      NEW Metal1 ( " << x << " " << y << " ) Via1_YY\n";
      out << "      NEW Metal2 ( " << x << " " << y << " ) RECT ( -100 -200 100 0 ) ;\n";
    }
    out << "END NETS\nEND DESIGN\n";
  }

  Tech tech;
  Library library;
  Design design;
  read_lef(platform_file("lef/sg13g2_tech.lef"), tech, library);
  read_lef(platform_file("lef/sg13g2_stdcell.lef"), tech, library);
  auto start = std::chrono::steady_clock::now();
  DefSummary summary = read_def(path, tech, library, design);
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  check(summary.components == count && summary.wires == 3L * count && summary.vias == 3L * count &&
            summary.patches == count,
        "everything read");
  char text[80];
  std::snprintf(text, sizeof text, "read in %.2f s, limit 5 s", seconds);
  check(seconds < 5.0, text);

  start = std::chrono::steady_clock::now();
  Occupancy occupancy(tech, design);
  seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  std::snprintf(text, sizeof text, "occupancy of %zu shapes built in %.2f s, limit 5 s", occupancy.size(), seconds);
  check(seconds < 5.0 && occupancy.size() > 10L * count, text);
  int metal2 = tech.find_layer("Metal2");
  check(occupancy.query(metal2, Rect(10000, 10000, 12500, 13000)).size() >= 3, "query finds the first net's Metal2");
  std::remove(path.c_str());
}

}  // namespace

int main() {
  try {
    technology();
    libraries();
    block();
    broken_inputs();
    large_block();
  } catch (const std::exception& error) {
    check(false, std::string("unexpected error: ") + error.what());
  }
  return finish("test_readers");
}
