# Link controller, path table size

Export now lists every path of an endpoint within its budget of the endpoint's worst, every decisive path within 10 ps of its endpoint's worst, and a fan-in cone row for each endpoint cut short. On the full-size link controller the path table went from 119,502 rows (115 MB) to 106,728 rows (100 MB), export from 173 s to 202 s, and its peak memory from 1.39 GB to 1.85 GB. Two earlier versions of the window took 12.6 GB and 17.0 GB, and were replaced before this run.

## How it was run

Every run is `tcl/export.tcl` in `openroad -threads 4` (`PDNAUG_THREADS=4`) on the start of the full-size link controller, the `6_final.odb` that the stock flow rebuilt in `build/linkctl` at 16:46 UTC on the day of the runs. The modes are `func` and `loopback`, each an SDC that sets `LINK_MODE` and sources `blocks/linkctl/flow/linkctl.sdc` as `flows/augment.tcl` writes it, with the SRAM Liberty files of both macros at both corners. Signoff's power tables of this start were not made, so every run was given a table with zero power for each of the 65,289 instances, which export only checks and copies. The timing sessions do not read power, so the tables play no part in the figures. `/usr/bin/time -v` gave the wall time, the user time and the maximum resident set size, which is that of the largest openroad session.

Each checkout was exported with `git archive` into a folder of its own and run from there. The machine has 15 cores and was shared with other runs, at a load average of about 8 to 15.

## Before and after

| | Before | After |
|---|---|---|
| Commit of the Tcl layer | 98a1193 (main) | 212e99a |
| Rows of `paths.tsv` | 119,502 | 106,728 (63,217 paths and 43,511 cone rows) |
| Size of `paths.tsv` | 115,223,774 bytes | 99,893,221 bytes |
| Net names in `paths.tsv` | 4,924,315 | 5,094,387 |
| Most rows of one endpoint, mode, corner and check | 6 (two path groups of three) | 190 |
| Endpoints of a mode, corner and check with more than three paths listed | none possible | 529 (35 of them setup at slow) |
| Endpoints cut short (`path_cuts.tsv`) | none reported | 43,511, one of them at the count |
| Rows of decisive paths (negative, or within 10 ps of their group's worst) | 217 | 96 |
| Nets on decisive rows, which plan keeps clear | 559 | 537 |
| Wall time of export | 173 s | 202 s |
| User time | 179 s | 213 s |
| Maximum resident set size | 1,389,088 kB (1.39 GB) | 1,847,976 kB (1.85 GB) |
| Timing sessions (func slow, func fast, loopback slow, loopback fast) | 35, 41, 39, 37 s | 44, 44, 48, 40 s |
| `read_budgets` in `pdnaug` on the table | 2.4 s, 724 MB (engine of 98a1193) | 2.9 s, 756 MB (engine of 212e99a) |

Before, export wrote the three worst paths of every endpoint in one ask. After, the func slow session writes:

    timing: setup WNS -1.1195 ns, hold WNS 0.0000 ns
    timing: wrote 13512 setup rows for 6566 endpoints in 4 asks (floor 0.0500 ns, decisive limit 0.0000 ns)
    timing: cut setup endpoints: 6477 at the window's width, 0 at 256 paths
    timing: wrote 14285 hold rows for 6525 endpoints in 2 asks (floor 0.1199 ns, decisive limit 0.1199 ns)
    timing: cut hold endpoints: 6399 at the window's width, 0 at 256 paths

Of the 43,511 endpoints cut, 34,119 have a budget of 0.5 ns or more (12,697 of the 12,955 setup endpoints at slow), so each keeps its worst path and a cone row where it kept three paths before, and the table shrinks. The cone rows hold 13 nets at the median, 59 on average and 3,603 at most (`u_rx.r2_good`). Of the endpoint groups, 45,774 list one path, 5,009 two, 991 three and 529 more than three. For those 529 the fixed count of three left out paths that lie within their budget. Every cone row of an endpoint cut at the width has 0.5 ns of room or more above its floor. The one endpoint cut at the count (`u_tx.replay_active`, hold in loopback at fast) has 0.464 ns for a cone of 1,106 nets. The keep-out around decisive paths stays about the same, since a negative endpoint now lists its paths to 10 ps behind its worst where it listed three before.

## Earlier versions

The first version capped the window at 0.25 ns beyond the worst slack and listed every negative path of an endpoint, since negative paths count as decisive. On the start, 30 negative setup endpoints at slow (`u_rx.r2_good` and 29 bits of `u_tx.lane_data`) had 256 or more paths below 0 ns each, and each was cut at the count. Their cone rows were then decisive, and plan would have kept 2,400 to 3,600 nets of each cone clear. A negative path takes no charged capacitance, since its nets are below the guard, so export now lists a negative endpoint only to 10 ps behind its own worst (commit 237bf4a). That run also stopped early, because the Tcl layer was edited while it ran, after three of its four sessions (commit b46de23, 12.6 GB at most).

With that fix, the 0.25 ns width still took 497 s and 17.0 GB (commit 237bf4a). A session of the fast corner, timed alone, grew to 11.5 GB in one ask of 256 paths for 51 endpoints with 12,221 paths, the same registers, whose setup slack at fast is 13 to 17 ns. The timer keeps the memory of every path that it enumerates, and batches of 4,000 and of 1,000 paths with at most 64 paths an endpoint still left that session at 4.7 GB. The width is now set by the room of the cone row (0.5 ns, `PDNAUG_CONE_ROOM_NS`), so an endpoint with that much budget costs one ask, and asks are made in batches of about 4,000 paths. The fast session then took 44 s and 1.6 GB.

| Commit | Window | Wall time | Maximum resident set size | Rows |
|---|---|---|---|---|
| b46de23 | 0.25 ns, every negative path | stopped after three sessions | 12,582,952 kB | 125,080 in three sessions |
| 237bf4a | 0.25 ns, negative paths to 10 ps | 497 s | 17,026,836 kB | 174,013 |
| 212e99a | cone room 0.5 ns | 202 s | 1,847,976 kB | 106,728 |

## Not run

Plan, verify and the judging were not run with the new table, since this start has no signoff power tables or drop yet. So the table's effect on the planned and judged cut, and on the number of candidates that cone rows refuse, is not measured. The encryption engine has no export with the new table either.

## Encryption engine

On the start of the encryption engine's second revision (stock flow run 8), the export of its tool run (`make augment BLOCK=aead_r2`, runs/aead_r2_augment.md) wrote a path table of 49,840 rows and 127,632,429 bytes, with 21,378 rows of endpoints cut short in `path_cuts.tsv` (over both modes, both corners and both checks), in 209 s. The machine was running the link controller's ECO at the time, and the export's peak memory was not measured. Why so many endpoints are cut short was not examined; the start misses its clock by 21 ns at the slow corner.
