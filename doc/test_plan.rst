Engine test plan
================

The engine tests drive ``pdnaug`` only through its Tcl commands, as a user would, on small cases written by hand in ``tests/cases/engine/``. Each case holds a few rails, straps, via arrays, cells or one SRAM, and reads the kit's technology, standard cell and SRAM LEFs by path under ``$FLOW_HOME``. Results are checked against closed forms worked out in the test from the technology LEF's own values (``RESISTANCE RPERSQ``, cut ``RESISTANCE`` and ``DCCURRENTDENSITY AVERAGE``, read at run time), or against what the specification states.

Running the tests
-----------------

You build and run them with the engine:

.. code-block:: text

   cmake -S . -B build/tests_build/tree -DCMAKE_BUILD_TYPE=Release
   cmake --build build/tests_build/tree -j2 --target pdnaug
   cd build/tests_build/tree && ctest -L engine -j2

``FLOW_HOME`` must be set, and a test without it fails. Every test prints each step and each check as it runs (``ok`` or ``FAIL`` with the figures) and ends with ``PASS`` or ``FAIL``. The runner (``tests/engine/run_test.cmake``) empties the test's work folder first and passes a test only when ``pdnaug`` exits with 0 and the last line reads ``PASS``, so a crash, an uncaught error or a script that prints nothing fails. Outputs stay in ``tests/engine/NAME/`` under the build tree.

The checks of closed forms allow 2% because the solver may place a node anywhere inside a pad or a cell pin. For scale, OpenROAD's ``analyze_power_grid`` gives VDD drops 0.5% to 1.6% below the ladder's closed forms, and the engine matches it to four digits. Symmetry, superposition and reciprocity allow 0.5% or 2 uV. A test that needs a second session (read back, ``-release``, a clean reference) starts one with ``PDNAUG``, which the runner sets.

Tests
-----

Status is that of the last run of ``make test`` on commit ``03324a2``: every test passes.

================== ======================================================================= =========================== ==========
Test               What it shows                                                           Covers                      Status
================== ======================================================================= =========================== ==========
rail               one Metal1 rail fed at one end: drop is I R at slow, scales by 1.08 /   Grid model, Power           passes
                   1.32 at fast for the same power, rail current, limit and ratio
ladder             two VDD and three VSS rails on Metal2 straps with one- and two-cut via  Grid model                  passes
                   arrays and eight loads: every drop, via current and via limit
mesh               mirror-symmetric mesh in five modes: mirrored cells read alike,         Grid model, Modes           passes
                   superposition of two loads, reciprocity of transfer resistance
macro_pins         SRAM with unequal VDD! and VDDARRAY! areas: each pin takes half of the  Grid model, R2              passes
                   VDD current, the drop is read at the pin node
em_redirect        a hand-made strap joins an idle branch and pushes a distant 0.2 um      Grid model, Optimizer       passes
                   Metal3 piece to 1.24 of its limit, which is listed with a reason
em_redirect_plan   planning on the same stock case leaves no unreported over-limit         Optimizer, Report           passes
                   element and lists the hot spot with its reason
em_stack           the same strap pushes a one-cut Via4 to 1.36 of its limit, which is     Grid model, Optimizer       passes
                   listed with a reason
em_stack_plan      planning on that stock case, as em_redirect_plan                        Optimizer, Report           passes
em_fast_corner     a one-cut Via1 at 90% at 1.08 V carries 110% at 1.32 V and is judged    Power, Report               passes
                   and reported at the fast corner, then planned
em_stock_via       a stock one-cut Via1 at 1.25 beside cells under their target must get   Optimizer 2 and 5           passes
                   relief, or ``unfixable`` only after candidates beside it were rejected
rules              a legal and an illegal case of every rule, including keep-outs          Free space and rules        passes
same_net           the three same-net shapes of R7 and their legal counterparts            Free space and rules, R7    passes
coupling           ten-net path over its endpoint budget, a net on no path, clock,         Coupling budget, R3         passes
                   dont-touch, guard, cap and slew margins, interpolation, overlap
change_list        refusal of a list for another DEF, write and read back identical (hand  Change list, Commands       passes
                   list and planned list), header hashes, via names, ``-release``
withdraw           withdraw near a net, then ``check_changes`` leaves no element over its  Commands, Flow of one run,  passes
                   limit that additions created, on a forced case and a planned block      R6
                   (the planned block part passes, 5 of 23 additions withdrawn)
bad_lef            truncated LEF, bad number, unknown layer, kit rule for an unknown       Commands, Inputs            passes
                   layer: file and line named, nothing of the file loaded
bad_def            unknown statement, unknown master, unknown via, truncated file, second  Block DEF, Commands         passes
                   DEF: file and line named, the later good DEF reads as in a clean session
bad_power          missing column, unknown column, bad number, short row, a refused new    Inputs, Power               passes
                   mode: file and line named, drops unchanged
bad_budgets        bad number, missing column, short path row: file and line named,        Inputs, Budgets             passes
                   ``check_coupling`` answers as before
bad_coupling       short row, bad spacing, unknown kind: file and line named,              Inputs, Coupling table      passes
                   ``check_coupling`` answers as before
bad_changes        a cut-off statement and an undefined via in a change list: file and     Change list                 passes
                   line named, no addition loaded, currents unchanged
patch_spacing      a strap at LEF spacing from a wire end but 0.11 um from its router     Free space and rules, R9    passes
                   patch is refused, and legal with the patch taken out of the DEF
reach              nothing within ten own-layer tracks of a net on the worst path of its   Coupling budget, F3         passes
                   group, or of a protected net, while the same net far above the worst
                   gets neighbours; a wider ``-reach_tracks`` widens the keep-out
clock_budget       a clock net on no path gets nothing, a clock net pays through the       Coupling budget, F4         passes
                   paths that it launches or captures, the tighter of two paths binds
clock_budget_floor a path 5 ps above its group's worst is decisive, and a path far above   Coupling budget, F3         passes
                   it keeps 10 ps above the worst
================== ======================================================================= =========================== ==========

The Tcl layer's own tests are in ``tests/tcl/run.sh``. Among them, ``patch_export_def`` shows that export's DEF holds every router patch of the database while a DEF written after extraction holds none (R9), and ``withdraw_case`` forces a strap beside a net with 21 ps of setup slack, which verify names and the withdrawal takes out (R6).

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
``branch*.chg.in``          hand change lists, filled with the hashes of the DEF and LEF at run time
``coupling.tsv``            hand-written coupling table with round values
``*_nets.tsv``,             budget tables
``*_paths.tsv``
``probe.lef``,              two small macros and a DEF that places one, for the LEF reader
``probe_use.def``
``bad/``                    power, coupling and budget tables with one fault each, its line named in the first comment
=========================== ===========================================================================================

The truncated LEF, the bad DEFs and the bad change lists are written at run time from the good files, so that the line of the fault is computed rather than typed in.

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

The report checks (``expect_reported``, ``expect_all_inside``) were also fed a made-up ``em.tsv`` without reasons and an element outside its box, and failed. The per-pin current checks of macro_pins have not been seen to fail, because no change to a case can make the engine share a macro's current by pin area. The checks of rules, coupling, change_list, withdraw and em_stock_via failed against the first engine, as listed above.

Readings of the specification
-----------------------------

- A corner's supply comes from its name (``slow`` 1.08 V, ``fast`` 1.32 V) unless ``read_power -voltage`` gives it.
- The kind in a ``# pdnaug_N KIND`` line is one word, and every statement of an addition has its own comment line.
- A macro pin's own metal carries no resistance. macro.def lands each strap at the middle of its pin shape, so the test reads the same whether or not the engine models pin metal.
- ``check_changes`` returns a list of problems. The tests judge its result through ``element_currents`` and the report.
- ``read_lef`` after ``read_def`` and a second ``read_def`` are refused.

Not covered
-----------

``calibrate``, ``release_shapes``, ``set_sources``, ``protect_nets``, ``plan_grid -layers``, ``-guard_ns`` and ``-target_pct``, kit rules given by ``set_layer_rule``, and planning over several modes have no engine test yet. The planning tests on ``em_redirect.def``, ``em_stack.def`` and ``stock_via.def`` find no candidate at all, so they show only that nothing is left unreported. Only the small grid block shows additions being made.
