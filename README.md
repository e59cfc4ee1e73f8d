# Chamaeleon-IWF

Chamaeleon-IWF is an fgOTN-to-OSU interworking converter for ASAP7. It takes
four 100G client lines of ODU4-class frames, each a 128-bit word per 850 MHz
line cycle, removes the stuff bytes of every fine-grain service, and sends the
services' bytes as 192-byte OSU containers on one 512-bit stream at 1.475 GHz.
Each line has its own channel partition (`iwf_chan`, hardened once and placed
four times). The top (`iwf`) holds the 16 elastic-store and 8 phase-state SRAMs,
the merge onto the output, the reference-time counter, the register-ring master
and the three-stage pass-through bus of the switch.

![Floorplan of the routed top, run top-20](doc/images/iwf_floorplan.png)

The picture is the routed top of run top-20 (`make picture-floorplan`), with
routing left out: the four partitions along the south edge, each channel's
elastic stores (mint) and phase-state register files (olive) above its
partition, the three pass-through stages (red) with a sample of the bus that
crosses the strip from west to east, and the centre column with the merge and
the OSU output on the north edge.

**Status: not signed off.** The partition's whole sign-off run on route-12
ends in SIGNOFF PASS (signoff-11, 28 checks). The top's whole run on top-21
(signoff-12) passed every check but one, crossings: one scan chain ended on
the first stage of the reference time's synchronizer, whose output then also
drove a scan output. The scan stitch now keeps that stage off every chain's
end, which gives top-22; its slack, crossing and constraint checks and the
project's layout checks pass in runs of their own, but top-22 has no whole
sign-off run yet, and `make signoff` has not been run end to end in one call.
Flat timing across the hierarchy, the hold-buffer budget and every project
check that missed on top-15 now pass (run top-21). The items still open stand
under [Open items](#open-items).

**RTL freeze.** The RTL is frozen at the commit that carried this line first
(`28de388`), and has not changed since. Bench, coverage and mutant bars are met
at both levels. A later RTL change needs a reason from a report, a review or a
failing test. With the partition at 64% utilization of its measured cell area
(15,117 um2 after the scan swap, run place-1), the outline is 752.8 x 247.9 um
for the die and 178.2 x 135.0 um for each partition (runs place-10 and the
floorplan check). The locked limits hold that outline as a goal on the die
area at each level, which both sign-off runs meet.

## Targets and results

The figures below come from the partition route-12, rebuilt with the same DEF
from every commit since `bdda140`, and from the top top-22, built from commit
`8275198` in a clean clone, unless a row names top-21 (commit `09c4b23`), whose
whole sign-off run is signoff-12. The partition's whole run is signoff-11. The
project's layout checks ran on each build (`make check-layout`,
`build/layout_checks/report.txt`). `runs/runs.csv` holds
every run with the commit that it built and the commit that recorded it,
`runs/*.rst` the records, and `runs/signoff.csv` the figures that
`signoff run --record` wrote.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, four lines at full load | at least 1000 permille | 1000 | bench `workload`, signoff-11 and signoff-12 |
| Bench runs on the RTL, both levels | all pass | 10 of 10 | signoff-11, signoff-12 |
| RTL lines and branches covered | 90% each | 98.1% and 97.0% (partition), 98.4% and 97.4% (top) | function-1 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 and 19 (partition), 29 and 19 (top) | function-2 |
| Partition size | about 70,000 placed instances, under 100,000 synthesized cells | 83,732 synthesized, 100,671 routed cells at `SERVICES` = 16 | syn-3, route-12 |
| Setup and hold, sign-off, partition | met in func and shift at SS, TT, FF | all met; setup +15.1 ps at SS, hold +11.7 ps at FF | signoff-11 |
| Setup and hold, sign-off, top | met in func and shift at SS, TT, FF | all met; setup +20.1 ps at SS, hold +12.5 ps at FF | top-22, sign-off's slack check on its own |
| Router DRC | no violation | 0 at both levels | route-12, top-22 |
| Flat timing of the top with its partitions | met in both modes at SS, TT, FF | all met; setup +12.6 ps at SS, hold +11.9 ps at FF | top-22 layout checks |
| Hold on every SRAM input (DR-9) | met at SS, TT, FF | worst +72.4 ps at FF | top-22 layout checks |
| `core_clk` insertion to partition flops | at most 650 ps | 501.2 ps at SS | top-22 layout checks |
| Skew within a domain, across the hierarchy | 60 ps, 120 ps | 21.6 ps, 64.3 ps | top-22 layout checks |
| SRAM clock pins ahead of partition flops | about 50 ps (25 to 75 ps) | 33.8 to 65.5 ps at SS | top-22 layout checks |
| Hold buffers | under 7% of standard-cell area | 3.73% (partition), 4.18% (top, 421.4 of 10,072.9 um2) | top-22 layout checks |
| SLVT share | at most 32% of cells | 6.47% (partition), 22.55% (top) | top-22 layout checks |
| Partition utilization | 64% of the measured area | 66.5% of rows without tree and hold buffers | route-12 layout checks |
| Static drop, sign-off (DR-10) | 0.5% partition, 2.5% top, 3% in sum | 0.482% VDD, 0.451% VSS (partition); 1.78% VDD, 1.83% VSS (top-21); sum 2.31% | signoff-11, signoff-12 |
| Plain channels between partitions | at most 12 um | 9.72 to 10.15 um | layout checks |
| Scan chains | at most about 1,000 flops | 924 to 964 (partition), 816 to 939 (top) | scan shift check |
| Equivalence of the routed netlists to the RTL | proved | partition in 84 s on route-12, top on top-21 and top-22; each bad copy caught | `make check-equiv-final`, `make check-equiv-top` |

## Using the repository

You need the tools that the flow calls: `signoff` (the sign-off command, which
judges every level), OpenROAD-flow-scripts with OpenROAD, Verilator, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): bench, coverage and mutants on the RTL at both levels; synthesis, placement, clock tree, routing and GDS of both levels; sign-off's early run on both placed levels, whose constraint checks fail on an unconstrained end or a constraint that matches nothing; the floorplan and scan check; the router DRC check; sign-off's slack check on both routed levels in both modes at SS, TT and FF, which fails on any miss that `signoff/pending` does not list; the reset, scan shift and pin checks; the equivalence of both routed netlists to their RTL; each project check also seen to fail on a bad input |
| `make place` | synthesis and placement of the partition, its views, then the top |
| `make route` | clock tree, routing, the repair at the ports and GDS of the partition, its routed views, then the same for the top with its second M8 and M9 mesh (`make route-chan` for the partition alone) |
| `make signoff` | everything above from a clean checkout, the whole `signoff run` of the partition and then the top (in `build/signoff/`), and every project check; `SIGNOFF_CHAN_THREADS` and `SIGNOFF_TOP_THREADS` set each run's cores (4 unless given), and `SIGNOFF_TOP_ARGS=--record` writes a new top layout's figures into `runs/signoff.csv` |
| `make handoff` | the hand-off views of both routed levels in `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, the SDC of each mode) with a manifest; `make check-handoff` reads them back and compares each level's Liberty with its routed timing |
| `make check-pins` | the committed pin orders and black-box modules (`handoff/`) against the routed netlists and layouts (`handoff-pins` writes them again) |
| `make hold-record` | the hold-buffer record of both levels by class of end and by corner (`runs/hold_record.rst`), from the routed databases, the tree stage's database before hold repair and the last whole sign-off runs |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan chains and layers of both placed levels |
| `make check-layout` | flat timing of the top with its partitions in both modes at SS, TT, FF, SRAM hold, insertion, skew, SRAM clock lead, hold buffers, SLVT share, utilization, channels and the sum of the static drops (`check-layout-bad` for its bad inputs) |
| `make check-reset-x` | four-state simulation: no control output unknown after reset |
| `make check-scan-shift` | shift through every scan chain of both placed levels |
| `make check-equiv-final`, `make check-equiv-top` | equivalence of each level's routed netlist to its RTL (`check-equiv-bad`, `check-equiv-top-bad` for a changed gate) |
| `make check-router-drc` | no violation in either level's router DRC report |
| `make picture-floorplan`, `make picture-chan` | the picture above, and the routed partition in `runs/images/` |

`build/` holds every result and is never committed. Make it a link to a folder
on a large disk if you like; every stage is redone when the content of its
inputs changes.

The landing checks took 62.0 minutes (9 of 9 steps passed) on this machine, against the aim of 30 minutes,
in a clean clone of `bdda140` (the commit before the reset branch's net name) with an empty home folder, while a sign-off run
of the partition (`-j 6`) used the same cores. Each step prints when it ends.
Bench, coverage and mutants at both levels are the longest step (62 minutes
there, 24 on an idle machine before); the routed levels' constraint checks,
whose single-threaded audit took 37 minutes for each routed level, now run only
in the early run on the placed levels (5 to 12 minutes), and the routed levels
get sign-off's slack check.

## Documents

- [doc/specification.rst](doc/specification.rst): the function, line and container formats, the loop, the ring, resets and crossings.
- [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome where requests meet.
- [doc/implementation.rst](doc/implementation.rst): floorplan, pins, clocking, power grid, scan, the derivation of sizes and partition port budgets, and the flow.
- [doc/integration.rst](doc/integration.rst): what a chip team needs to place `iwf`, and the hand-off views.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each.
- [runs/](runs/): the table of runs and a record of each run that decided something.

## Open items

Every known miss stands in `signoff/pending` with its figure, and the records
in `runs/` give the causes.

- The top's last layout, top-22, has no whole sign-off run, and
  `make signoff` has not been run end to end in one call (rows
  `top_whole_run` and `make_signoff`). top-21's whole run (signoff-12) passed
  every check but crossings, which the scan stitch of top-22 fixes; top-22's
  slack and crossing checks pass in runs of their own. The static drop, DRC,
  LVS, gate-level simulation and power of the top were last judged on top-21.
- Release 1.0 is not made: it needs that one `make signoff` with SIGNOFF PASS
  at both levels, then `make handoff` and `signoff run --release` at the same
  commit.
- The landing checks took 62.0 minutes in a clean clone beside a sign-off run,
  against the aim of 30. Their longest step is now bench, coverage and mutants
  at both levels; no idle-machine time has been measured since the change.
- The top's Liberty model leaves out the credit for the clock path that
  launch and capture share, so at SS it shows `osu_*` setup 15 ps short and
  `xc_out_*` 8 ps short where the routed top has +5.1 and +23.7 ps
  (`make check-handoff`, top-21). A chip team that times the block by that
  model will see these misses.
- In the flow's own mode the partition's reset pins show hold misses of 34.6
  to 44.0 ps (SS to FF) in the hand-off comparison; sign-off's func and shift
  modes, which are the modes that matter, meet them. Not traced.
- `runs/hold_record.rst` is not committed yet: its generator reads the hold
  slack from the last whole sign-off run of each level, and top-22 has none.
  The top's hold buffers by class of end are in `runs/top_route.rst`.
