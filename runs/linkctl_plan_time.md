# Link controller, plan time

The plan step of the full-size link controller now takes 170 s and 1.59 GB at most, against the 15 minutes of finding R10 in the design review and 8 GB. It took 3,616 s with the engine as it stood before. Both engines wrote the same change list, byte for byte, which is also the list of the judged augmentation run (round 1 in the augmentation record).

## How it was run

Both runs replay round 1 of the judged run: `tcl/plan.tcl` in `pdnaug` with the arguments that `flows/augment.tcl` gives it (the exported block DEF, net and path budgets, the four LEFs, the power of both modes at both corners, and the judge's slow-corner voltages of VDD and VSS in both modes), without protected nets. The engine was a Release build (`-O2`, no machine-specific flags). Each log line was stamped with the seconds since the start, and `/usr/bin/time -v` gave the user time and the maximum resident set size.

The machine has 15 cores (Xeon at 2.0 GHz) and 47 GB, and it was shared with other full-size runs the whole time. So the wall times depend on the load, and the user times are given too.

| | Before | After |
|---|---|---|
| Engine commit | 713b6f4 | a60613e |
| Wall time of the plan step | 3,616 s | 170 s |
| User time | 2,972 s | 182 s |
| Maximum resident set size | 1,666,832 kB (1.67 GB) | 1,586,808 kB (1.59 GB) |
| Threads | 1 | 2 while the grid is built and solved (one per supply net), 1 otherwise |
| Load average at start and end (1 min) | 7.8 and 40.0 | 17.5 and 17.4 |

## Phases

Each phase runs from the log line that ends the one before it. A round includes the solve after its batch.

| Phase | Before (s) | After (s) |
|---|---|---|
| LEF and DEF | 1.1 | 1.3 |
| power tables, four | 203.4 | 4.5 |
| budgets and coupling table | 5.8 | 5.2 |
| start solve (`analyze_grid`) | 18.4 | 3.7 |
| calibration against the judge, four | 1.3 | 1.4 |
| `plan_grid` set-up | 17.8 | 0.1 |
| round 1 (790 instances over target, 800 added) | 294.5 | 32.0 |
| round 2 (319 added) | 375.5 | 17.0 |
| round 3 (161 added) | 549.8 | 17.6 |
| round 4 (75 added) | 420.4 | 16.9 |
| round 5 (35 added) | 385.5 | 16.7 |
| round 6 (8 added) | 334.3 | 17.7 |
| round 7 (1 added) | 327.8 | 16.9 |
| round 8 (none added) | 336.3 | 15.1 |
| `check_changes` | 322.0 | 2.7 |
| change list, report and closing solve | 21.8 | 0.4 |
| whole step | 3,615.7 | 169.2 |

    plan: additions 1399 added 1399 withdrawn 0 rounds 8 elements_over_limit 0 stop {no legal candidate left} seconds 3041.9
    plan: additions 1399 added 1399 withdrawn 0 rounds 8 elements_over_limit 0 stop {no legal candidate left} seconds 150.0

On the reduced block (`linkctl_lite`, the export of an earlier flow run) the plan step went from 659 s to 41 s, with the same list and report.

## Profile

The machine's hardware counters are not available (`perf stat -e instructions` reports them as not supported), so `perf record` sampled the CPU clock with call graphs, on a build with frame pointers, over the whole step. The shares below are of the samples taken in engine commands on the main thread. The second solver thread took about a tenth of the samples of the later run, which are left out.

| Where | Before | After |
|---|---|---|
| `plan_grid` | 83% | 92% |
| candidate generation, every round | 78% | 77% |
| coupling budget of trial shapes (`affordable`, mostly `CouplingLedger::check`) | 75% | 40% (check 21%, neighbour capacitance 18%) |
| rule checks of candidates and additions (`check_addition`) | 11% | 24% |
| occupancy queries | 2% | 25% |
| grid build and solve | 7% | 14% |
| `check_changes` | 10% (density windows measured again) | 1% |
| `read_power` | 6% (name scan) | under 1% |

The leading functions of each run, by their own samples:

    before  17.71%  __memcmp_evex_movbe
            17.71%  std::_Hashtable<std::string, ...>
             9.75%  pdnaug::CouplingLedger::check
             6.78%  pdnaug::CouplingLedger::granted
             4.90%  pdnaug::plain_name
    after   18.90%  boost::geometry::index::detail::rtree::visitors::spatial_query
            15.60%  pdnaug::CouplingLedger::check
             2.74%  pdnaug::union_area

## Causes and fixes

The coupling budget check took three quarters of the time. The candidate builders check every trial position of a stack or strap against the budgets, and each check summed the delay of every path through every net that the trial shape couples to. A clock's root net is on up to 87,186 of the 119,502 listed paths, and a path lists 41 nets on average, each of which was looked up by name. The budgets now number their nets and paths when they are read, and the ledger keeps the granted capacitance by number and the delay that it puts on each path. A touched path whose granted and added delay, with room for rounding, stays under its slack above its floor passes at once. Only the others are summed net by net in path order as before, so every verdict is the same. A unit test (`unit_grid_tables_test`) holds 4,000 random grants, revokes and checks to a path-by-path sum, and it failed as it must with the bound made too tight and with a grant counted wrong.

`check_changes` took each addition out of the occupancy and put it back, and either step forgot every density window that the shape touched. So each window of 200 um around an addition was measured again from all its metal for every addition. The occupancy now keeps each window's area up to date by the area that the shape alone covers in it. In a run on the reduced block that measured every kept area afresh at each use, 158,000 of them matched.

`read_power` looked up each escaped instance name by scanning all 65,289 instances, about 50 s a table. It now builds the set of plain names once.

The grid of each supply net is built from packed trees, the nodes of each shape are found once, nodes within the merge radius are found by a search along x, and meeting slices by a tree. The two supply nets are built, factored and solved on two threads. A grid solve of the full block went from 18 s to under 4 s. The dump of every element and its current of the reduced block, with and without a change list, is the same as before. A solve of the same block, power and change set is kept, keyed now by a hash of the added shapes as well, so `plan_grid`, `check_changes` and the closing `analyze_grid` no longer solve again what the step before had solved. The fresh factorization after each batch, which the specification's optimizer asks for, is kept.

## Withdrawal step

The withdrawal after round 1 (`tcl/plan.tcl` with `-changes` and `-withdraw`, reading the judged run's list and the 24 nets that its verify named) went from 678 s to 43 s, with the same list, report and log. Its peak memory rose from 1,575,364 kB to 1,727,596 kB, since both supply nets are now solved at once.

| | Before | After |
|---|---|---|
| Wall time | 678 s | 43 s |
| User time | 549 s | 37 s |
| `check_changes` | 332 s | 9 s |
| Maximum resident set size | 1.58 GB | 1.73 GB |

## What was not checked

- Only the first round's plan was timed. Later rounds also read protected nets, which widen the keep-out, and they were not run.
- The peak memory was not traced to a phase.
- Each round still generates its candidates afresh, about 17 s a round, mostly in the coupling of trial shapes to their neighbours, in rule checks and in occupancy queries. Keeping candidates from one round to the next was not tried, since a new batch changes the occupancy, the granted capacitance and the grid that they depend on.
