Test plan
=========

The engine tests drive ``pdnaug`` only through its Tcl commands, as a user would, on small cases written by hand in ``tests/cases/engine/``. Each case holds a few rails, straps, via arrays, cells or one SRAM, and reads the kit's technology, standard cell and SRAM LEFs by path under ``$FLOW_HOME``. Results are checked against closed forms worked out in the test from the technology LEF's own values (``RESISTANCE RPERSQ``, cut ``RESISTANCE`` and ``DCCURRENTDENSITY AVERAGE``, read at run time), or against what the specification states. The unit tests in ``engine/tests/`` call the engine's C++ functions directly.

The Tcl layer's tests (``tests/tcl/run.sh``) run the judging scripts in ``tclsh`` and the steps of a run in ``openroad`` and ``pdnaug`` on small blocks written by hand in ``tests/cases/tcl/``. Each check runs one command and compares its exit status with the one it must have, and some also look for a phrase in its output. So a check whose command must fail passes when that command fails. ``withdraw_case``, ``portref_case`` and ``summary_case`` are scripts of their own, made of checks of the same kind, and each counts as one check of ``run.sh``.

Running the tests
-----------------

You build and run them with the engine:

.. code-block:: text

   cmake -S . -B build/tests_build/tree -DCMAKE_BUILD_TYPE=Release
   cmake --build build/tests_build/tree -j2 --target pdnaug
   cd build/tests_build/tree && ctest -L engine -j2

``FLOW_HOME`` must be set, and a test without it fails. Every test prints each step and each check as it runs (``ok`` or ``FAIL`` with the figures) and ends with ``PASS`` or ``FAIL``. The runner (``tests/engine/run_test.cmake``) empties the test's work folder first and passes a test only when ``pdnaug`` exits with 0 and the last line reads ``PASS``, so a crash, an uncaught error or a script that prints nothing fails. Outputs stay in ``tests/engine/NAME/`` under the build tree.

The checks of closed forms allow 2% because the solver may place a node anywhere inside a pad or a cell pin. For scale, OpenROAD's ``analyze_power_grid`` gives VDD drops 0.5% to 1.6% below the ladder's closed forms, and the engine matches it to four digits. Symmetry, superposition and reciprocity allow 0.5% or 2 uV. A test that needs a second session (read back, ``-release``, a clean reference) starts one with ``PDNAUG``, which the runner sets.

``make test BUILD=build`` builds the engine, runs every ctest test (labels ``unit`` and ``engine``) and then ``tests/tcl/run.sh``, and holds the outcome to the listed misses in ``tests/expected_misses.txt``. A listed test that fails is reported as a listed miss, and one that passes fails the run until its line is taken out. The Tcl layer's tests also need ``openroad``, ``klayout``, ``tclsh`` and ``PDK_ROOT``.

Tests
-----

Status is that of ``make test BUILD=build`` on commit ``a1dc138``, which took 59 s on three cores: 145 of the 146 tests pass, and ``engine_cone_overlap`` fails as a listed miss. ctest ran 48 tests (39 engine tests and 9 unit tests) and ``tests/tcl/run.sh`` ran 98 checks.

Engine tests
~~~~~~~~~~~~

ctest names each of them ``engine_`` followed by the name below.

============================ ======================================================================= =========================== ==================
Test                         What it shows                                                           Covers                      Status
============================ ======================================================================= =========================== ==================
rail                         one Metal1 rail fed at one end: drop is I R at slow, scales by 1.08 /   Grid model, Power           passes
                             1.32 at fast for the same power, rail current, limit and ratio
ladder                       two VDD and three VSS rails on Metal2 straps with one- and two-cut via  Grid model                  passes
                             arrays and eight loads: every drop, via current and via limit
mesh                         mirror-symmetric mesh in five modes: mirrored cells read alike,         Grid model, Modes           passes
                             superposition of two loads, reciprocity of transfer resistance
macro_pins                   SRAM with unequal VDD! and VDDARRAY! areas: each pin takes half of the  Grid model, R2              passes
                             VDD current, the drop is read at the pin node
em_redirect                  a hand-made strap joins an idle branch and pushes a distant 0.2 um      Grid model, Optimizer       passes
                             Metal3 piece to 1.24 of its limit, which is listed with a reason
em_redirect_plan             planning on the same stock case leaves no unreported over-limit element Optimizer, Report           passes
                             and lists the hot spot with its reason
em_stack                     the same strap pushes a one-cut Via4 to 1.36 of its limit, which is     Grid model, Optimizer       passes
                             listed with a reason
em_stack_plan                planning on that stock case, as em_redirect_plan                        Optimizer, Report           passes
em_fast_corner               a one-cut Via1 at 90% at 1.08 V carries 110% at 1.32 V and is judged    Power, Report               passes
                             and reported at the fast corner, then planned
em_stock_via                 a stock one-cut Via1 at 1.25 beside cells under their target must get   Optimizer 2 and 5           passes
                             relief, or ``unfixable`` only after candidates beside it were rejected
rules                        a legal and an illegal case of every rule, including keep-outs          Free space and rules        passes
same_net                     the three same-net shapes of R7 and their legal counterparts            Free space and rules, R7    passes
coupling                     ten-net path over its endpoint budget, a net on no path, clock,         Coupling budget, R3         passes
                             dont-touch, guard, cap and slew margins, interpolation, overlap
clock_budget                 a Metal4 strap beside a clock net is refused, whether no path lists the Coupling budget, F4         passes
                             net or paths that it launches or captures have slack to pay for it
clock_budget_floor           a path 5 ps above its group's worst is decisive, and a path far above   Coupling budget, F3         passes
                             it keeps 10 ps above the worst
reach                        nothing within ten own-layer tracks of a net on the worst path of its   Coupling budget, Extractor  passes
                             group, or of a protected net, while the same net far above the worst    reach, F3
                             gets neighbours; ``-reach_tracks 20`` widens the keep-out; with the
                             kit's reach table a decisive net and a clock net keep their keep-out
                             while wires are placed within their reach outside it
reach_queries                ``predict_coupling`` charges a Metal4 strap 0.28 um beside q (11.4 fF   Extractor reach, Commands   passes
                             over 100 um) and a TopMetal1 box over o, ``nets_near`` gives the gap on
                             each layer and no supply net, ``list_wires`` and ``via_boxes`` answer,
                             bad requests are refused
read_reach                   ``read_reach`` needs the technology LEF, reads the kit's table and a    Extractor reach, Inputs     passes
                             hand-written one whose keep-out of sn is probed 5 nm inside and outside
                             each edge, refuses each broken table with its file and line and keeps
                             the last good keep-out, and accepts pixels at the ends of their range
read_reach_fields            a reach row whose pixel does not parse and a context row whose value    Extractor reach, Inputs     passes
                             does not parse are refused, naming the file and line 4
read_reach_input             the change list header names the reach table and the coupling table,    Change list, Extractor      passes
                             each with its SHA-256                                                   reach
read_reach_columns           a reach table with its columns in another order loads and gives sn the  Extractor reach, Inputs     passes
                             same keep-out as the kit's order
reach_keepout                the read-line keep-out of sn probed with ``check_shape`` for every      Extractor reach             passes
                             layer pair of the kit's table: the own-layer reach, a strip of one
                             pixel about the lower or left edge that runs a pixel past the wire's
                             end, strips along patches, horizontal wires and a Metal4 shape left of
                             sn, none from shapes beyond reach or via pads, layers without a row
                             free, ``-reach_margin`` widening every strip, vias legal in the strips,
                             a clock net kept alike
reach_vias                   beside the clock net ck a via stack is charged nothing, while a Metal2  Extractor reach, Coupling   passes
                             strap and a stretched pad written as a wire, each 0.5 um away, are      budget
                             charged and break the keep-out; a plan with the kit's reach table puts
                             no wire in the keep-out of ck, via metal in it, and wires within its
                             reach outside it
reach_no_own_row             with a reach table that has no row for the wire's own layer, every      Extractor reach             passes
                             layer with a row still keeps its strip of one pixel about the left edge
                             of sn
zero_charge_start_shadow     a VDD Metal4 strap behind the signal wire shield, 1.72 um from the      Extractor reach, U1         passes at 3327738
                             decisive net sn, and a Metal5 strap under the lower edge of the
                             decisive net w where a VSS stripe of the start covers it lie in the
                             keep-out, are charged nothing on the net and pass ``check_changes`` and
                             ``check_shape``
zero_charge_nearest          the Metal4 strap moved between sn and shield or past the end of shield, Extractor reach, U1         passes
                             and the Metal5 strap moved to the bare part of the edge of w or across
                             the end of the cover, are charged and refused for the reach of the net
zero_charge_addition_shadow  the same straps with a VDD addition in the place of shield or a VSS     Extractor reach, U1         passes
                             addition over w are refused for the reach of the net, in one change
                             list with that addition and after it is loaded, although the charge
                             with it in place is zero
lift                         ``plan_grid -lift`` refuses an unknown source and the change without    Commands, U4                passes
                             its nets, leaves the lifted clock nets unguarded, and writes a list
                             whose ``lifted`` header ``read_changes`` refuses (fails on an engine
                             without the option)
change_list                  refusal of a list for another DEF, write and read back identical (hand  Change list, Commands       passes
                             list and planned list), header hashes, via names, ``-release``
withdraw                     withdraw near a net, then ``check_changes`` leaves no element over its  Commands, Flow of one run,  passes
                             limit that additions created, on a forced case and a planned block (4   R6
                             of 69 planned additions withdrawn in this run)
withdraw_boxes               ``withdraw -near_boxes`` refuses bad arguments with the change set      Commands, Flow of one run   passes
                             unchanged byte for byte, withdraws nothing at reach 0 with a box 10 nm
                             from a stretched pad or touching a stack's pads, counts a stretched pad
                             as a wire (kept at reach 0.04 um, withdrawn at 0.05 um), keeps a strap
                             0.9 um away at reach 0.8 and withdraws it at 1, keeps stacks without
                             wires, and leaves a clean set
withdraw_boxes_range         a box coordinate that is not a number is refused, and a box without     Commands                    passes
                             bounds, a box far beyond the die or a reach far beyond it withdraws
                             every addition or is refused, never fewer
guarded_nets                 ``guarded_nets`` is refused before budgets or with an argument, and     Flow of one run, Coupling   passes
                             after a plan holds exactly the clock nets, the nets of decisive setup   budget
                             and hold paths, nets near their capacitance or slew limit, both inputs
                             of a decisive net's driver and a protected net
side_depth                   on the cone block, ``-side_depth`` 0, 1, 2, 3, 5 and 64 keep the cones  Coupling budget             passes
                             of the decisive nets d0 and q2 exactly that many cells deep, 3 by
                             default; a negative, fractional, word, empty or too large depth is
                             refused and leaves the guarded list and the additions as they were
protect_depth                ``-protect_depth`` 0 to 256 with ``-side_depth 0`` keeps the cone of    Coupling budget             passes
                             the protected net p0 exactly that deep and through q2, which is kept
                             already; the defaults keep all of it; a second protected net adds its
                             own cone; bad depths are refused as above
cone_overlap                 a side cone must go on past a net that a protected net's cone reached   Coupling budget             fails, listed miss
                             first, with ``-protect_depth 1 -side_depth 3`` and at the default
                             depths
bad_lef                      truncated LEF, bad number, unknown layer, kit rule for an unknown       Commands, Inputs            passes
                             layer: file and line named, nothing of the file loaded
bad_def                      unknown statement, unknown master, unknown via, truncated file, second  Block DEF, Commands         passes
                             DEF: file and line named, the later good DEF reads as in a clean
                             session
bad_power                    missing column, unknown column, bad number, short row, a refused new    Inputs, Power               passes
                             mode: file and line named, drops unchanged
bad_budgets                  bad number, missing column, short path row: file and line named,        Inputs, Budgets             passes
                             ``check_coupling`` answers as before
bad_coupling                 short row, bad spacing, unknown kind: file and line named,              Inputs, Coupling table      passes
                             ``check_coupling`` answers as before
bad_changes                  a cut-off statement and an undefined via in a change list: file and     Change list                 passes
                             line named, no addition loaded, currents unchanged
patch_spacing                a strap at LEF spacing from a wire end but 0.11 um from its router      Free space and rules, R9    passes
                             patch is refused, and legal with the patch taken out of the DEF
stack_enclosure              a 1 by 5 stack and a Metal4 strap over its pads 0.03 um from its first  Free space and rules        passes at 39a96ec
                             cut are legal in either order and together, and pads cut 0.02 um
                             short of that cut are refused
minimum_cut_group            two single cuts 0.41 um apart under a 1.46 um Metal5 wire pass the wire Free space and rules        passes at 39a96ec
                             check and ``check_changes`` alike, and one cut alone fails both
window_short                 a path table that lists a negative endpoint 5 ps behind its worst is    Budgets, Coupling budget    passes
                             refused by ``plan_grid`` with nothing added, and planned once it
                             lists 10 ps
mesh_side_stacks             on the owner's block a plan adds mesh side stacks that pass             Candidates, Layer roles     passes
                             ``check_changes``, each with Via1 and Via2 alone and a Metal3 joining
                             piece on its rail that reaches the stock pad at a Metal4 stripe of its
                             net. A plan of every round puts none at a VDD stripe whose stacks stop
                             at Metal2 or at a VSS stripe whose Metal3 pads stand 1.2 um off the
                             rail, and the platform's grid gets none (fails on an engine without the
                             kind, and on one that takes a rail bypass for a stock pad)
plan_phases                  a plan of the small grid block with the kit's reach table ends with     Report, Optimizer           passes
                             one phase line that parses, whose four phases sum to no more than the
                             plan's seconds, whose path rows, additions and candidates agree with
                             the inputs and the additions line, and whose figures ``summary.txt``
                             repeats. A line that sums above the total, lacks a count or gives a
                             fraction for a count is refused (fails on an engine that prints a
                             phase's wall and user time added together)
zero_charge_single_net       about 9,900 VDD wires on Metal3, Metal4, Metal5 and TopMetal1 through a Zero charge in the reach,   passes at 943ac4e
                             weave of signal wires give 546,205 judgements, 49,853 of them a         Report
                             change, and the judgement of one net alone answers as the whole model
                             in each. The grid and kinds blocks planned with ``-zero_charge fast``
                             and ``exact`` give the same change list, result and report apart from
                             times, the same count of judgements asked for, and none made for one
                             net alone by the exact plan
============================ ======================================================================= =========================== ==================

``cone_overlap`` fails on the engine as it stands. A kept net's side cone stops at a net that a protected net's cone reached first, although every net up to ``-side_depth`` cells behind a kept net must be kept. With ``-protect_depth 1 -side_depth 3`` the net f2, two cells behind the protected net p0, is not guarded, and at the default depths s2, e2, s3 and e3, two and three cells behind the decisive net d0, are not either, because r0's protected cone of twelve cells ends at s1. A copy of the engine that follows every net of each cone, whether or not it was kept already, passed this test together with ``side_depth``, ``protect_depth`` and ``guarded_nets``.

Each of the three ``zero_charge`` tests was seen to fail once. The engine of ``4b922e9``, which refuses every wire inside the reach of a kept-clear net, fails ``zero_charge_start_shadow`` on both of its straps and passes the other two. With the zero-charge admission of ``3327738`` all three pass. A copy of that engine that admits every wire inside the reach fails ``zero_charge_nearest``, and a copy that judges the charge with the other additions in place fails ``zero_charge_addition_shadow``.

``zero_charge_single_net`` was seen to fail on four copies of the engine of ``943ac4e``: one whose judgement of one net never follows the wires of other nets whose upper partner it is, one that takes the added wire's span without its pixels, one that looks for the net's wires only inside the band of read lines, and one that keeps a line's blocked spans without the line's ends. The first three fail the sweeps on all four layers, and the last fails both plan comparisons.

Unit tests
~~~~~~~~~~

===================== ====================================================================== =========================== ==================
Test                  What it shows                                                          Covers                      Status
===================== ====================================================================== =========================== ==================
unit_readers          technology LEF values, every standard cell and SRAM LEF of the kit, a  Inputs, Block DEF           passes
                      block DEF with a flipped cell's rails, broken inputs named by file and
                      line, a routed block of 30,000 instances read and indexed within 5 s
                      each
unit_rules            ``check_shape`` and ``check_via`` on the rules block: the same-net     Free space and rules, R7    passes
                      shapes of R7, spacing to other nets and the wide row, geometry,
                      keep-outs, vias and via generation, kit rules, refusals, and every
                      stock supply wire and via legal when checked as new
unit_changes          SHA-256 against standard vectors, a change list of three kinds written Change list                 passes
                      and read back identical, broken lists refused
unit_candidates_test  grid block with a clock wire: top straps clear of the stock columns    Candidates, Coupling budget passes
                      and stacked to the rails, no candidate charged to the clock net,
                      neighbours within three pitches only, side stacks, rail bypasses,
                      second top cut rows, a second crossing upgrade apart from the first,
                      and a plan that ``check_changes`` finds clean with no added wire in
                      the clock wire's keep-out
unit_grid_model_test  a Metal1 rail against its closed form, a macro's current shared        Grid model, R2              passes
                      equally over its VDD! and VDDARRAY! pins, via arrays as one resistor
                      or a node per cut, refusals
unit_grid_solver_test a resistor ladder and unit meshes of 2 by 2 and 3 by 3 against closed  Grid model                  passes
                      forms, direct and iterative, Kirchhoff at every node, refusal of an
                      unfed network, a floating island and a zero resistance
unit_grid_tables_test power tables refused with file and line and the old map kept, budget   Power, Budgets, Coupling    passes
                      files, per-endpoint coupling budgets, path checks against a net-by-net budget, R3
                      sum under random grants and revokes, two paths of one endpoint each
                      holding its own sum, the floor of a cut window, a window short of the
                      decisive paths, coupling table interpolation and overlap
unit_shell_version    ``pdnaug -version`` prints its version                                 Commands                    passes
unit_shell_exit       a failing script ends ``pdnaug`` with exit code 1 and its message on   Commands                    passes
                      stderr, and stops at the error
===================== ====================================================================== =========================== ==================

Tcl layer tests
~~~~~~~~~~~~~~~

The checks run in this order, and a check may use what the checks above it built.

=================================== ============================================================ ======================= ==================
Check                               What it shows                                                Covers                  Status
=================================== ============================================================ ======================= ==================
drop_cut                            ``worst_drop.tcl`` passes a run whose worst VDD plus VSS sum Bars                    passes
                                    falls from 42 to 23 mV, a cut of 45.24%
drop_below_bar                      it fails a cut of 16.67% (42 to 35 mV)                       Bars                    passes
drop_bad_voltage                    it fails on a voltage file with a word for a voltage, naming Bars                    passes
                                    the file and line
drop_no_run                         it fails on a run folder that does not exist                 Bars                    passes
em_within                           ``em_check.tcl`` passes the tiny block with its worst        Judging current density passes
                                    TopVia2 at 0.900 of its limit
em_over                             it fails the same via at 1.300, saying 1 element is over its Judging current density passes
                                    limit
em_over_listed                      it passes that via when ``-unfixable`` lists it              Judging current density passes
em_bad_row                          it fails on a current that does not parse, naming the file   Judging current density passes
                                    and line
em_block_good                       on a block with cells, a block pin and via arrays within     Judging current density passes
                                    snapping distance every row is accounted for, 3 of them in
                                    the pins of sg13g2_inv_1
em_block_off_shape                  it fails on a row that lies on no supply shape or pin (line  Judging current density passes
                                    18)
em_block_zero_width                 it fails on a row whose ends lie on VDD metal with zero      Judging current density passes
                                    width between them (line 18)
em_block_tied_via                   a row that two vias with equally few cuts can take is        Judging current density passes
                                    charged to each, and passes at 0.800
em_block_ambiguous_via              a larger tied row charged to both vias fails at 1.350 of the Judging current density passes
                                    limit (10.5 mA)
em_block_beyond_snapping            it fails on a Via1 row whose nodes no via holds within the   Judging current density passes
                                    solver's snapping (line 8)
em_block_fewer_cuts                 a row that two vias can take goes to the one with fewer      Judging current density passes
                                    cuts, which fails at 1.200 (12 mA)
em_block_needs_cell_lef             it fails when the LEFs give no master for the placed         Judging current density passes
                                    sg13g2_inv_1 cells
supply_exact                        ``supply_diff.tcl`` passes final supply shapes that are      Bars, R8                passes
                                    exactly the start's plus the change list
supply_strap_deleted                it fails on a deleted stock TopMetal1 strap                  Bars, R8                passes
supply_strap_moved                  it fails on a stock TopMetal2 strap moved by 0.1 um          Bars, R8                passes
tiny_block                          ``openroad`` builds the tiny block's database and DEF for    set-up                  passes
                                    the checks below
apply_replays                       ``apply.tcl`` replays the strap list into the tiny block and Change list, Flow of    passes
                                    writes the database and DEF                                  one run
apply_wrote_gds                     apply also writes a GDS that is not empty                    Flow of one run         passes
apply_refuses_foreign               apply refuses a list made for another block DEF's hash       Change list             passes
apply_refused_wrote_nothing         the refused apply writes no database                         Change list             passes
apply_twice_refused                 apply refuses a list on a database whose VDD already carries Change list             passes
                                    additions
applied_supply_exact                the applied DEF holds exactly the start's supply shapes plus Bars, R8                passes
                                    the list
remove_restores                     ``remove.tcl`` takes the additions out and finds the DEF     Flow of one run         passes
                                    equal to the start's
remove_nothing_refused              remove refuses a database that carries no additions          Flow of one run         passes
remove_wrapped_apply                apply replays TopVia2 arrays of 10 and 18 boxes onto the     Change list             passes
                                    tiny block
remove_wrapped_two_lines            the DEF writer wraps the 2 by 4 array's definition over two  Change list             passes
                                    lines
remove_wrapped_three_lines          and the 4 by 4 array's over three lines                      Change list             passes
remove_wrapped_restores             remove finds the DEF equal to the start's                    Flow of one run         passes
remove_wrapped_wrote_odb            and writes removed.odb                                       Flow of one run         passes
remove_wrapped_equal_outside_vias   removed.def equals the start outside the VIAS section        Flow of one run         passes
remove_wrapped_moved_strap          remove refuses a start with a stock strap moved by 20 nm     Flow of one run         passes
remove_wrapped_moved_strap_no_odb   and then writes no database                                  Flow of one run         passes
remove_wrapped_own_via              remove refuses a start with a via definition of its own over Flow of one run         passes
                                    two lines
patch_block                         ``openroad`` builds a routed block whose nets hold router    set-up                  passes
                                    patches
patch_export                        ``export.tcl`` runs on it in one mode at both corners        Flow of one run         passes
patch_export_def                    export's DEF holds all 5 patches of the database             Flow of one run, R9     passes
patch_deleted_caught                the comparison fails on a DEF with one patch deleted         Flow of one run, R9     passes
patch_extraction                    the block is extracted and a DEF written afterwards          set-up                  passes
patch_extracted_caught              the comparison fails on that DEF, which lost all 5 patches   Flow of one run, R9     passes
eco_insert_buffer                   ``eco_netlist.tcl`` puts a buffer in front of u2 on the      Netlist patch           passes
                                    patch block
eco_insert_buffer_nets              ``changed_nets.txt`` lists eco_n2 and n1                     Netlist patch           passes
eco_insert_buffer_cells             ``changed_cells.txt`` lists eco_buffer and u2                Netlist patch           passes
eco_insert_buffer_verilog           ``netlist.v`` holds the buffer                               Netlist patch           passes
eco_insert_buffer_unchanged         every start cell keeps its place and pins (u2's A aside),    Netlist patch           passes
                                    every wire is unchanged and the buffer is unplaced
eco_missing_instance                it stops on an instance that is not there, naming the line   Netlist patch           passes
eco_missing_pin                     and on a pin that the master lacks                           Netlist patch           passes
eco_missing_net                     and on a net that is not there                               Netlist patch           passes
eco_missing_master                  and on a master that the libraries lack                      Netlist patch           passes
eco_connected_pin                   and on connecting a pin that is still on its net             Netlist patch           passes
eco_net_in_use                      and on removing a net that still has pins                    Netlist patch           passes
eco_name_clash                      and on a new net named like an instance                      Netlist patch           passes
eco_unknown_edit                    and on an unknown edit                                       Netlist patch           passes
eco_short_line                      and on an edit with too few names                            Netlist patch           passes
eco_*_wrote_nothing                 each stopped run writes no output folder                     Netlist patch           passes
eco_region_near_u2                  ``eco_region.tcl`` counts u2 and the added buffer, placed at Netlist patch           passes
                                    its neighbours' median, within 1 um of u2
eco_region_near_u1                  it counts one of the two changed nets as reaching within 1   Netlist patch           passes
                                    um of u1
eco_region_no_reference             it stops when no instance matches the reference              Netlist patch           passes
eco_insert_chain                    ``eco_netlist.tcl`` puts three buffers in a row in front of  Netlist patch           passes
                                    u2
eco_region_chain                    ``eco_region.tcl`` places the middle buffer, whose nets hold Netlist patch           passes
                                    only added cells, by the buffers placed before it (fails on
                                    the script that placed in one pass)
equiv_hold_mux                      ``netlist_equiv.tcl`` proves a register behind a hold mux,   Netlist patch           passes
                                    with a buffered clock, equal to an enable flip-flop of
                                    another name suffix
equiv_swapped_inputs                it fails with the hold mux's inputs swapped, naming R:hold.D Netlist patch           passes
equiv_renamed_register              it fails on a renamed register, naming the unmatched ports   Netlist patch           passes
equiv_missing_gate                  it stops on a missing netlist                                Netlist patch           passes
touch_block                         ``openroad`` builds a synchronizer with a hold delay cell    set-up                  passes
                                    between its stages
touch_both_ends                     ``dont_touch_check.tcl`` passes the path marked at both      Netlist patch           passes
                                    stages
touch_first_end                     it fails with the net behind the delay cell unmarked         Netlist patch           passes
touch_into_logic                    it fails on a marked net that feeds logic                    Netlist patch           passes
touch_none                          it fails when no net is marked                               Netlist patch           passes
touch_changed_by_eco                it fails when the ECO's changed nets include a marked one    Netlist patch           passes
eco_wires_unreleased_move           ``wire_check.tcl`` fails the patch block with out's Metal3   ECO                     passes
                                    wire moved 0.14 um when the released list names only n1, and
                                    names out
eco_wires_released_move             it passes the same DEF when the released list names out, and ECO                     fails at bf2abe0
                                    prints out with its reason
eco_wires_released_unparsable       it stops with exit 2 on a released list whose row has no     ECO                     fails at bf2abe0
                                    reason, naming the file
eco_wires_released_unreadable       and on a released list that does not exist                   ECO                     passes
eco_route_block                     ``openroad`` routes the ECO route block, whose clk and d     set-up                  passes
                                    drop on Metal2 from the top edge
eco_route_block_stubs               a Metal4 stub is written into q and one into rst_n before    set-up                  passes
                                    each net's first via, so that they short far from the change
eco_route_block_shorted             ``openroad`` reads the shorted block into the database of    set-up                  passes
                                    the checks below
eco_route_clock_change              a buffer on n1 in front of u1 is placed in row 1 with its    set-up                  passes
                                    input pin under clk's Metal2 wire
eco_route_clock_move                the ECO route stage routes n1 and eco_n1 in the stock flow's ECO, U2                 passes
                                    environment for the block
eco_route_clock_clear               no violation in the router's report names n1 or eco_n1 or    ECO, U2                 fails at bf2abe0
                                    lies within 1 um of the buffer, the short of q to rst_n is
                                    reported in untouched wiring, and no net is left open
eco_route_clock_moved               ``route/moved_cells.tsv`` lists the buffer from 18.72 7.56   ECO, U2                 fails at bf2abe0
                                    um to a free site of a row, with a reason, and the routed
                                    block has it there
eco_route_clock_not_released        ``route/released_nets.tsv`` does not list clk                ECO, U2                 passes
eco_route_clock_wires               the wire check without a released list passes, so clk, q and ECO, U2                 passes
                                    rst_n keep their wires
eco_route_release_change            the buffer is placed with its input pin under d's Metal2     set-up                  passes
                                    wire
eco_route_release_signal            the route stage routes the change                            ECO, U2                 passes
eco_route_release_clear             no violation of the change is left, with d counted as a      ECO, U2                 fails at bf2abe0
                                    changed net, the short of q to rst_n is reported, and no net
                                    is left open
eco_route_release_listed            ``route/released_nets.tsv`` lists d alone, with a reason     ECO, U2                 fails at bf2abe0
eco_route_release_not_moved         ``route/moved_cells.tsv`` does not list the buffer           ECO, U2                 passes
eco_route_release_rerouted          the wire check without the released list fails on d, whose   ECO, U2                 fails at bf2abe0
                                    wires the route replaced
eco_route_release_wires             the wire check with the released list passes and prints d    ECO, U2                 fails at bf2abe0
                                    with its reason
eco_route_dont_touch_change         the same change as for d                                     set-up                  passes
eco_route_dont_touch_move           the route stage routes it with the revision's constraints,   ECO, U2                 passes
                                    which mark d dont-touch
eco_route_dont_touch_clear          no violation of the change is left, and the short of q to    ECO, U2                 fails at bf2abe0
                                    rst_n is reported
eco_route_dont_touch_moved          ``route/moved_cells.tsv`` lists the buffer as moved, as for  ECO, U2                 fails at bf2abe0
                                    clk
eco_route_dont_touch_not_released   ``route/released_nets.tsv`` does not list d                  ECO, U2                 passes
eco_route_dont_touch_wires          the wire check without a released list passes, so d, q and   ECO, U2                 passes
                                    rst_n keep their wires
guard_same                          ``guard.tcl`` passes the start's parasitics written again    Flow of one run         passes
guard_same_rows                     and lists no node                                            Flow of one run         passes
guard_reordered                     it passes the same parasitics with two coupling lines in     Flow of one run         passes
                                    another order
guard_reordered_rows                and lists no node                                            Flow of one run         passes
guard_unguarded                     it passes a change on a net that is not guarded              Flow of one run         passes
guard_ground                        it fails on a changed ground capacitance of clk              Flow of one run         passes
guard_ground_rows                   and lists one node                                           Flow of one run         passes
guard_ground_row                    clk node 1:3, 0.112 fF, box 1 12 30 20 um                    Flow of one run         passes
guard_coupling                      it fails on a changed coupling capacitance of n1             Flow of one run         passes
guard_coupling_rows                 and lists one node                                           Flow of one run         passes
guard_coupling_row                  n1 node 2:6, 0.0224 fF, box 12 8 40 18 um                    Flow of one run         passes
guard_shielded                      it fails when capacitance moves from a coupling to ground at Flow of one run         passes
                                    an equal node total
guard_shielded_node                 and lists n1 node 2:6                                        Flow of one run         passes
guard_escaped_in_spef               it fails on a change of rx[2], whose brackets the SPEF       Flow of one run         passes
                                    escapes
guard_escaped_in_spef_row           rx[2] node 4:4, 0.0336 fF                                    Flow of one run         passes
guard_escaped_in_list               it fails on a change of tx[5], whose brackets the list       Flow of one run         passes
                                    escapes
guard_escaped_in_list_row           tx[5] node 5:2, 0.0224 fF                                    Flow of one run         passes
guard_missing_net                   it stops when a guarded net is missing from the augmented    Flow of one run         passes
                                    SPEF
guard_missing_net_named             and names n1                                                 Flow of one run         passes
guard_cap_fields                    it stops on a capacitance line without its value             Flow of one run         passes
guard_cap_fields_named              and quotes the line                                          Flow of one run         passes
guard_cap_value                     it stops on a value with a unit suffix                       Flow of one run         passes
guard_cap_value_named               and quotes the value (0.0006p)                               Flow of one run         passes
guard_unit                          it stops on a SPEF with another capacitance unit             Flow of one run         passes
guard_no_file                       it stops on a missing SPEF                                   Flow of one run         passes
guard_no_nets                       it stops without ``-nets``                                   Flow of one run         passes
guard_no_out                        it stops without ``-out``                                    Flow of one run         passes
boxes_block                         ``openroad`` builds the withdrawal block                     set-up                  passes
boxes_apply                         apply replays its list: a VDD strap one track beside n1 and  set-up                  passes
                                    a VSS strap far from every signal net
boxes_extract_start                 ``extract.tcl`` extracts the start at slow with node         Flow of one run         passes
                                    coordinates
boxes_extract_augmented             and the augmented block                                      Flow of one run         passes
boxes_guard                         the guard fails on n1, changed by the near strap             Flow of one run         passes
boxes_guard_names_n1                and lists n1                                                 Flow of one run         passes
boxes_guard_start_again             the guard passes the start against itself                    Flow of one run         passes
boxes_voltages                      ``pdnaug`` writes the judge's voltages from its own solve of set-up                  passes
                                    the start
boxes_withdraw                      plan withdraws within 1 um of the guard's boxes              Flow of one run         passes
boxes_near_gone                     the near strap's statements are gone                         Flow of one run         passes
boxes_far_kept                      the far strap's 7 statements stay                            Flow of one run         passes
boxes_first_pass                    plan withdraws at the flow's first reach of 5 um and ends    Flow of one run         passes
                                    with a clean list
boxes_first_pass_near_gone          the near strap is gone                                       Flow of one run         passes
boxes_without_changes               plan refuses ``-withdraw_boxes`` without ``-changes``        Flow of one run         passes
boxes_without_changes_named         and names ``-changes``                                       Flow of one run         passes
boxes_without_changes_wrote_nothing and writes no list                                           Flow of one run         passes
boxes_and_nets                      plan refuses ``-withdraw`` together with ``-withdraw_boxes`` Flow of one run         passes
boxes_and_nets_named                and names ``-withdraw_boxes``                                Flow of one run         passes
boxes_and_nets_wrote_nothing        and writes no list                                           Flow of one run         passes
boxes_short_line                    plan refuses a boxes file with a short line                  Flow of one run         passes
boxes_short_line_named              and names the file and line 3                                Flow of one run         passes
boxes_short_line_wrote_nothing      and writes no list                                           Flow of one run         passes
boxes_word                          plan refuses a boxes file with a word for a number           Flow of one run         passes
boxes_word_named                    and names the file and line 3                                Flow of one run         passes
boxes_word_wrote_nothing            and writes no list                                           Flow of one run         passes
withdraw_case                       16 checks: a VDD strap one track beside n1 (21 ps of setup   Flow of one run, R6     passes
                                    slack) makes verify fail and name n1, the withdrawal next to
                                    the named nets takes out that strap and keeps the far one, a
                                    withdrawal next to out alone keeps both, and the withdrawn
                                    list passes verify
portref_case                        17 checks: a strap beside the clock net of fD moves the      Flow of one run         passes
                                    reference register of port out from fB to fC at both
                                    corners, verify fails on that alone and protects ck_b and
                                    ck_c, a mode without reference pins says so, and a far strap
                                    passes with the same reference pins
summary_case                        13 checks: a short VDD strap two tracks below nb costs       Flow of one run         passes
                                    out_b, the second worst endpoint, 0.766 ps at slow, so setup
                                    TNS is worse at both corners while no endpoint passes its
                                    floor; verify prints its protecting line for one endpoint at
                                    each corner and lists in_b, nb and out_b but none of out_a's
                                    nets
capacity_table                      the flow's capacity table of nine stages run as timed copies Flow of one run         passes
                                    of their logs gives every stage GNU time's figures and its
                                    driver counts, and the peak of a watched process tree
capacity_missing_time               it fails the plan's row with dashes when its ``.time`` file  Flow of one run         passes
                                    is missing (fails on a writer that writes zeros instead)
capacity_missing_count              it fails the plan's row when its log has no phase line       Flow of one run         passes
capacity_missing_watch              it fails the row of all processes together when the watch    Flow of one run         passes
                                    wrote nothing
path_window_case                    13 checks: out's four setup paths at slow lie within 9 ps,   Budgets                 passes
                                    the path from in3 is listed fourth, a Metal3 strap between
                                    in3 and n3 fits each net's own slack but is refused on that
                                    path, and accepted when only the three worst are listed;
                                    out's hold paths are cut at the window's width and a count
                                    of two cuts the setup paths, both reported, and the strap is
                                    still refused through the fan-in cone row
overlap_case                        31 checks: apply draws a Metal5 VSS pad that reaches 0.24 um Extractor reach, R8     passes
                                    past the upper edge of a 1.2 um VSS stripe as its part above
                                    the stripe, and net s, 0.56 um above the stripe, keeps its
                                    extraction exactly. The same pad drawn whole takes 3.998 fF
                                    off s, and the guard and ``supply_diff.tcl`` fail on it. A
                                    pad inside the stripe and one abutting its lower edge are
                                    drawn as listed. A pad that reaches 0.245 um past the edge
                                    keeps its part above the stripe, 245 units high, in the DEF
                                    and the database, and a pad over the stripe's left end is
                                    drawn as its parts beyond the end, below and above the
                                    stripe, with s unchanged. Made one unit longer, the 0.245 um
                                    pad has a part that is odd both ways, and apply refuses it
                                    and writes nothing
=================================== ============================================================ ======================= ==================

The ECO route checks run the flow's own route stage (``route_stages`` in ``flows/eco.tcl``, whose procedures the test takes without the flow's top-level steps) on the ECO route block of ``tests/cases/eco/``. The block is 40.32 by 18.9 um with three rows, two flip-flops and a buffer, and ``openroad`` routes it in the test. Its nets clk and d drop on Metal2 from pins on the top edge, and overlapping Metal4 stubs of q and rst_n at x 37.44 um short the two nets far from the change. The change puts a buffer on n1 in the empty row 1 with its input pin under the clk or d wire, so the router's first session ends with two shorts between that wire and n1 and one in untouched wiring. ``route_block_dont_touch.sdc`` is given as the revision's constraints in the dont-touch case.

At commit bf2abe0 the flow has no ``route_stages``, so the checks were also run there with a copy that calls its ``route_sessions``. Both shorts at the buffer were left after 16 passes, no list of released nets or moved cells was written, and the checks marked ``fails at bf2abe0`` failed. The wire check of that commit reads a released list as a list of names, so it failed out with the released list and passed the row without a reason. Note that the report of its second session, which only repairs, no longer held the short of q to rst_n, although both wires were unchanged.

Earlier failures
----------------

The first runs against the engine failed five tests, each on a real difference from the specification. The engine was changed and every one passes now.

============== ===================================================================================================
Test           What the first runs showed
============== ===================================================================================================
em_stock_via   ``plan_grid`` considered no candidate beside the over-limit Via1 and reported it as ``no candidate``
rules          a Metal5 piece that widens a VDD wire to 0.4 um, 0.22 um from a VSS wire, was answered ``legal``
coupling       ``check_coupling`` returned a total that the specification does not have
change_list    planned additions carried a kind that the specification did not name
withdraw       after ``withdraw -near_nets`` a narrow Metal3 piece was left at 1.24 of its limit
============== ===================================================================================================

Cases
-----

=========================== ===========================================================================================
File                        Contents
=========================== ===========================================================================================
``rail.def``                one 200 um Metal1 rail per net, Metal1 pins at the left end, one cell at the right end
``ladder.def``              four rows, Metal2 straps fed from Metal2 pins, Via1 arrays of one and two cuts
``mesh.def``                VDD straps at x 30, 110 and 190 um, VSS straps at 70 and 150 um, cells placed N and FN
``macro.def``               RM_IHPSG13_1P_1024x8 with Metal5 straps landing at the middle of one VDD!, one VDDARRAY!
                            and one VSS! shape
``em_redirect.def``         rail fed at x 20 um from a Metal3 wire whose idle branch holds a 0.2 um piece, and net x
``em_stack.def``            the same with a Metal5 wire whose idle branch ends in a one-cut Via4
``em_fast.def``             one cell fed through a one-cut Via1
``stock_via.def``           one-cut Via1 in a stack under a TopMetal1 strap, and a 290 um rail to a distant hot spot
``rules.def``               dense Metal5 stripes, wires and cut clusters, a stock stack, an SRAM, a blockage, net dt
``coupling.def``            Metal4 and Metal5 signal wires for each budget case
``grid_block.tcl``          writes a small block with the platform's grid structure and a hot cluster at run time
``guarded_block.tcl``       writes the grid block with two NAND cells that drive the nets of the guarded budgets
``cone_block.tcl``          writes the grid block with two chains of five NAND cells behind d0 and p0 and twelve
                            buffers from s1 to r0, and budgets that keep d0 and q2 on negative setup paths
``*.chg.in``                hand change lists, filled with the hashes of the DEF and LEF at run time
``coupling.tsv``            hand-written coupling table with round values
``*_nets.tsv``,             budget tables
``*_paths.tsv``
``probe.lef``,              two small macros and a DEF that places one, for the LEF reader
``probe_use.def``
``bad/``                    power, coupling and budget tables with one fault each, its line named in the first comment
=========================== ===========================================================================================

The truncated LEF, the bad DEFs and the bad change lists are written at run time from the good files, so that the line of the fault is computed rather than typed in.

The Tcl layer's summary case (``summary_case.def``, ``.sdc`` and ``.chg.in``) holds two inverter paths, in_a to out_a with 0.153 ns of negative setup slack at slow and in_b to out_b with 0.090 ns, and a change list with a 3.56 um VDD strap on Metal3 two tracks below nb.

Checks seen to fail
-------------------

Each check was run once against a wrong input, in a copy of ``tests/`` outside the repository, and failed as it should.

================== ================================================== ==================================================
Test               Change to the case                                 Result
================== ================================================== ==================================================
rail               VDD rail drawn 0.40 um instead of 0.44 um          VDD drop 13.46 mV against 12.27 mV, FAIL
ladder             lower VDD via array given one cut instead of two   a0 VDD drop 22.65 mV against 15.89 mV, FAIL
mesh               one VDD strap moved from x 190 to 185 um           mirror checks off by 6%, FAIL
macro_pins         VDD! strap drawn 1.5 um instead of 2.0 um          VDD drop 20.02 mV against 16.27 mV, FAIL
em_redirect        narrow piece drawn 0.4 um                          limit 0.8 mA against 0.4 mA, FAIL
em_stack           one-cut Via4 given four cuts                       nothing over its limit, FAIL
em_fast_corner     Via1 given two cuts                                drops and ratio off, FAIL
same_net           stock Metal5 wire moved 0.5 um down                0.1 um parallel piece answered legal, FAIL
coupling           net q given 0.5 ns of slack                        verdict ok at 0.055 ns, FAIL
bad_power          bad number repaired                                table accepted and drops changed, FAIL
bad_budgets        bad number repaired                                error on another file and line, FAIL
bad_coupling       unknown kind repaired                              table accepted and ``added_ff`` doubled, FAIL
================== ================================================== ==================================================

The new tests below were run once against a changed copy of the engine or of ``tcl/verify.tcl`` outside the repository, each change alone, and failed as they should. ``cone_overlap`` fails on the engine as it stands (4 of 4 checks).

================== ================================================== ==================================================
Test               Changed copy                                       Result
================== ================================================== ==================================================
side_depth         engine whose side cone stops after one cell        depths 2, 3, 5, 64 and the default miss their
                                                                      deeper nets, 5 checks FAIL
side_depth         engine that accepts -1 and fractions               depths of -1 and 2.5 accepted, 5 checks FAIL
protect_depth      engine whose protected cone stops at nets already  q3 and f3 missing from depth 3 on, 11 checks FAIL
                   kept
protect_depth      engine that accepts depths up to 1000              257 accepted, 3 checks FAIL
summary_case       ``verify.tcl`` that protects no path behind a      in_b, nb and out_b not listed, 3 checks FAIL
                   worse summary figure
summary_case       ``verify.tcl`` that also protects endpoints that   2 endpoints protected and out_a's nets listed, 5
                   lost no slack                                      checks FAIL
================== ================================================== ==================================================

The report checks (``expect_reported``, ``expect_all_inside``) were also fed a made-up ``em.tsv`` without reasons and an element outside its box, and failed. The per-pin current checks of macro_pins have not been seen to fail, because no change to a case can make the engine share a macro's current by pin area. The checks of rules, coupling, change_list, withdraw and em_stock_via failed against the first engine, as listed above.

The ECO route checks were also run against changed copies of the route stage's scripts outside the repository, each change alone, and failed as they should. The checks of a moved cell's row, of the released list and of the router's report were also fed wrong inputs (a move to a wrong, occupied or off-site place, a listed clock net, a second released net, a row without its reason, a missing report) and failed.

============================== ================================================== ==========================================
Test                           Changed copy                                       Result
============================== ================================================== ==========================================
eco_route_clock_*              ``eco_session.tcl`` taking clock nets for signal   clk released and rerouted and the buffer
                               nets                                               left in place, 3 checks FAIL
eco_route_*                    ``eco_clear.tcl`` clearing every violation, not    q and rst_n released for their short, 6
                               only the change's                                  checks FAIL
eco_route_dont_touch_*         ``eco_session.tcl`` not reading the revision's     d released and the buffer left in place, 3
                               constraints                                        checks FAIL
============================== ================================================== ==========================================

Readings of the specification
-----------------------------

- A corner's supply comes from its name (``slow`` 1.08 V, ``fast`` 1.32 V) unless ``read_power -voltage`` gives it.
- The kind in a ``# pdnaug_N KIND`` line is one word, and every statement of an addition has its own comment line.
- A macro pin's own metal carries no resistance. macro.def lands each strap at the middle of its pin shape, so the test reads the same whether or not the engine models pin metal.
- ``check_changes`` returns a list of problems. The tests judge its result through ``element_currents`` and the report.
- ``read_lef`` after ``read_def`` and a second ``read_def`` are refused.
- The specification keeps the nets on the other inputs of a kept net's driver one cell deep. The cone tests take the depths of ``plan_grid``'s options instead: every net up to ``-side_depth`` cells (3 by default) behind a kept-clear net, protected nets among them, and up to ``-protect_depth`` cells (12) behind a protected net, through nets that are kept already.
- The specification does not yet describe verify's protection behind a worse summary figure. The tests take it as ``tcl/verify.tcl`` states it: when setup or hold TNS, WNS or the worst slack is worse, the path nets of every endpoint that lost any slack are protected (the negative endpoints for a TNS, those at the augmented worst otherwise), and verify prints ``MODE CORNER ITEM: protecting the paths of N endpoints that lost slack``. ``summary_case`` checks the setup TNS case.

Not covered
-----------

``calibrate``, ``release_shapes``, ``set_sources``, ``plan_grid -layers``, ``-guard_ns`` and ``-target_pct``, kit rules given by ``set_layer_rule``, and planning over several modes have no engine test yet. Verify's protection behind a worse summary figure is tested for setup TNS only, not for hold TNS, WNS or the worst slack. No test of ``make test`` runs ``plan.tcl`` without ``-changes``, so its passing of ``-side_depth`` and ``-protect_depth`` to ``plan_grid`` is not tested there. The planning tests on ``em_redirect.def``, ``em_stack.def`` and ``stock_via.def`` find no candidate at all, so they show only that nothing is left unreported. Only the small grid block shows additions being made.
