# Chamaeleon-IWF

Chamaeleon-IWF is an fgOTN-to-OSU interworking converter for ASAP7. It takes
four 100G client lines of ODU4-class frames, each a 128-bit word per 850 MHz
line cycle, removes the stuff bytes of every fine-grain service, and sends the
services' bytes as 192-byte OSU containers on one 512-bit stream at 1.475 GHz.
Each line has its own channel partition (`iwf_chan`, hardened once and placed
four times). The top (`iwf`) holds the 16 elastic-store and 8 phase-state SRAMs,
the merge onto the output, the reference-time counter, the register-ring master
and the three-stage pass-through bus of the switch.

![Floorplan of the routed top, run top-26](doc/images/iwf_floorplan.png)

The picture is the routed top of run top-26 of release 2.1 (`make
picture-floorplan`), with routing left out: the four partitions along the
south edge, each channel's elastic stores (mint) and phase-state register
files (olive) above its partition, the three pass-through stages (red) with a
sample of the bus that crosses the strip from west to east, and the centre
column with the merge and the OSU output on the north edge.

**Status: release 2.1 is signed off at both levels.** Release 2.1 mends a
`STORE_CFG` write into a container in flight (review rows D3-1 and D3-2 in
`doc/design_review.rst`): the builder now sends zeros in place of the words
that such a container had not read at the write, and no longer retires them
into the new region. Both levels were laid out anew from those sources (runs
route-14 and top-26, `runs/release_2_1.rst`). The routed top gets a step that
lets the partitions' fixed reset branch buffer take over the buffer behind it,
and a closing ECO that gives the buffers on the partitions' store outputs the
SLVT flavour. The whole sign-off runs signoff-19 (`iwf_chan`, 27 checks) and
signoff-20 (`iwf`, 29 checks) gave SIGNOFF PASS with `--record`, not with the
release bars, and every project check passed on the result. Release 2.0's
closing ECO, a swap of the reset branch buffer, has nothing left to do on
top-26 and stays in `eco/top_eco_2_0.tcl`, which runs as
`flow/scripts/top_eco.tcl` at commit `117e511`. ECO 1 (release 1.1) was never
signed off. Its scripts and patches stay in `eco/` and `eco.mk`, which run at
commit `63cb654`. Neither is part of `make` or the landing checks.

**RTL.** The RTL was frozen at `28de388` for release 1.0. Release 2.0
changed it for the defects in review rows D2-1 to D2-7 and for two reset-bound
paths that its layout showed, and release 2.1 changes the builder and the
store for rows D3-1 and D3-2 alone. The outline is unchanged: 752.8 x 247.9 um
for the die and 178.2 x 135.0 um for each partition.

## Targets and results

Every figure below comes from release 2.1's layouts route-14 and top-26:
the whole sign-off runs signoff-19 and signoff-20, and the project's checks
in the same build folder (`build/layout_checks/report.txt` for the layout
figures). `runs/runs.csv` holds every run with the commit that it built and
the commit that recorded it, `runs/*.rst` the records, and `runs/signoff.csv`
the figures that `signoff run --record` wrote.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, four lines stepped to full load from empty and from half load | at least 1000 permille | 1000 | bench `workload`, signoff-19 |
| Bench runs on the RTL | all pass | 16 of 16 items (partition), 22 of 22 (top), the extra lists included | signoff-19, signoff-20 |
| RTL lines and branches covered | 90% each | 98.7% and 97.6% (partition), 98.8% and 97.9% (top) | signoff-19, signoff-20 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 and 20 (partition), 29 and 19 (top) | signoff-19, signoff-20 |
| Partition size | about 70,000 placed instances, under 100,000 synthesized cells | 85,488 synthesized, 104,411 placed cells at `SERVICES` = 16 | signoff-19 |
| Setup and hold, sign-off, partition | met in func and shift at SS, TT, FF | all met; setup +19.0 ps at SS, hold +10.9 ps at FF | signoff-19 |
| Setup and hold, sign-off, top | met in func and shift at SS, TT, FF | all met; setup +3.3 ps at SS, hold +9.3 ps at FF | signoff-20 |
| DRC and LVS | clean | both pass at both levels | signoff-19, signoff-20 |
| Router DRC | no violation | 0 at both levels | `make check-router-drc` |
| Flat timing of the top with its partitions | met in both modes at SS, TT, FF | all met; setup +0.4 ps at SS, hold +9.4 ps at FF | layout checks |
| Hold on every SRAM input (DR-9) | met at SS, TT, FF | worst +59.0 ps at FF | layout checks |
| `core_clk` insertion to partition flops | at most 650 ps | 561.8 ps at SS | layout checks |
| Skew within a domain, across the hierarchy | 60 ps, 120 ps | 28.8 ps, 76.3 ps | layout checks |
| SRAM clock pins ahead of partition flops | about 50 ps (25 to 75 ps) | 36.1 to 70.9 ps at SS | layout checks |
| Hold buffers | under 7% of standard-cell area | 4.57% (partition), 5.05% (top, 512.1 of 10,140.2 um2) | layout checks, `runs/hold_record.rst` |
| SLVT share | at most 32% of cells | 8.92% (partition), 23.43% (top) | layout checks |
| Partition utilization | 64% of the measured area (60 to 68%) | 67.9% of rows without tree and hold buffers | layout checks |
| Static drop, sign-off (DR-10) | 0.5% partition, 2.5% top, 3% in sum | 0.372% (partition), 2.284% (top), sum 2.656% | signoff-19, signoff-20, layout checks |
| Die area (locked goal) | 24,060 um2 partition, 186,600 um2 top | 24,057 and 186,592 um2 | signoff-19, signoff-20 |
| Plain channels between partitions | at most 12 um | 9.72 to 10.15 um | layout checks |
| Scan chains | at most about 1,000 flops | 969 to 1,000 (partition), 816 to 939 (top) | `make check-scan-shift` |
| Equivalence of the routed netlists to the RTL | proved | both levels; each bad copy caught | `make check-equiv-final`, `make check-equiv-top` |

## Using the repository

You need the tools that the flow calls: `signoff` (the sign-off command, which
judges every level), OpenROAD-flow-scripts with OpenROAD, Verilator, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): bench, coverage and mutants on the RTL at both levels; synthesis, placement, clock tree, routing and GDS of both levels; sign-off's early run on both placed levels, whose constraint checks fail on an unconstrained end or a constraint that matches nothing; the floorplan and scan check; the router DRC check; sign-off's slack check on both routed levels in both modes at SS, TT and FF, which fails on any miss that `signoff/pending` does not list; the reset, scan shift and pin checks; the equivalence of both routed netlists to their RTL; each project check also seen to fail on a bad input |
| `make place` | synthesis and placement of the partition, its views, then the top |
| `make route` | clock tree, routing, the repair at the ports and GDS of the partition, its routed views, then the same for the top with its reset branch step, its second M8 and M9 mesh and its closing ECO (`make route-chan` for the partition alone) |
| `make signoff` | the flow from a clean checkout, the whole `signoff run` of `iwf_chan` and then `iwf` (in `build/signoff/`), and every project check below; `SIGNOFF_CHAN_THREADS` and `SIGNOFF_TOP_THREADS` set each run's cores (4 unless given), `SIGNOFF_CHAN_ARGS` or `SIGNOFF_TOP_ARGS=--record` writes a new layout's figures into `runs/signoff.csv`, and `--release` in both (with nothing pending) applies the release bars |
| `make handoff` | the hand-off views of both routed levels in `build/handoff/` (GDS, LEF, Liberty of each mode at SS, TT and FF, netlists with and without supply pins, SPEF, the SDC of each mode) with a manifest; `make check-handoff` reads them back and compares each level's Liberty with its routed timing in the same mode |
| `make check-pins` | the committed pin orders and black-box modules (`handoff/`) against the routed netlists and layouts (`handoff-pins` writes them again) |
| `make hold-record` | the hold-buffer record of both levels by class of end and by corner (`runs/hold_record.rst`), from the routed databases, the tree stage's database before hold repair and the last whole sign-off runs |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan chains and layers of both placed levels |
| `make check-layout` | flat timing of the top with its partitions in both modes at SS, TT, FF, SRAM hold, insertion, skew, SRAM clock lead, hold buffers, SLVT share, utilization, channels and the sum of the static drops (`check-layout-bad` for its bad inputs) |
| `make check-reset-x` | four-state simulation: no control output unknown after reset |
| `make check-reset-split` | the bench runs `line_reset_split`, `ring_reset_split` and `ref_reset_split` with the values that a reset falling just before a core edge can leave set inside the design (`check-reset-split-bad` for held reset copies that assert at once) |
| `make check-loop` | the bench runs `take_away` and `load_step` at 16 services and on a copy of the partition at 40 (`check-loop-bad` for a loop that never drains a stopped service, and for a store whose writes always go ahead of the reads) |
| `make check-store-cfg` | the bench runs `store_cfg_race` at 16 services and on a copy of the partition at 40, and `store_cfg_held` behind the merge that holds a container on request (`check-store-cfg-bad` for a builder that reads on through a region setting) |
| `make bench-inside` | the `LOF_COUNT` runs under a wrapper that checks inside the partitions that each run reached the cycles it is built for (`bench-inside-bad` for a loss that wins over a write) |
| `make check-scan-shift` | shift through every scan chain of both placed levels |
| `make check-equiv-final`, `make check-equiv-top` | equivalence of each level's routed netlist to its RTL (`check-equiv-bad`, `check-equiv-top-bad` for a changed gate) |
| `make check-router-drc` | no violation in either level's router DRC report |
| `make picture-floorplan`, `make picture-chan` | the picture above, and the routed partition in `runs/images/` |

`build/` holds every result and is never committed. Make it a link to a folder
on a large disk if you like; every stage is redone when the content of its
inputs changes.

On the signed-off sources of release 2.1 the landing checks took 35.4
minutes (2,126 s, 10 of 10 steps passed) in a clean clone of `22588e5` with
an empty home folder on an otherwise idle machine, over the 30-minute aim, and
rebuilt the signed-off final DEFs of both levels. The flow joined at 9.8
minutes, the partition's routing at 16.7, the top's routing and slack check at
30.5 and the function checks, now with the `STORE_CFG` runs, at 35.4. On
release 2.0 they took 33.5
minutes (2,009 s, 10 of 10 steps passed) in a clean clone of `d5fbf93` with
an empty home folder, while the layout checks' bad inputs and the hold-buffer
record ran beside them, over the 30-minute aim. The flow joined at 8.2
minutes, the partition's routing at 15.0, the top's routing and slack check
at 30.5 and the function checks at 32.8. Before release 2.0 they took 24.0 minutes (1,441 s, 12
of 12 steps passed) in a
clean clone of `1748460` with an empty home folder on an otherwise idle
machine, against the aim of 30 minutes. They took 29.9 minutes (1,793 s) when
`9ea36c3` landed, on a
clean checkout with an empty build folder, with the ECO steps in them (bench of
the patched RTL and the `LOF_COUNT` runs inside the partitions, the
partition's ECO with its router DRC, slack and equivalence, the top's ECO with
slack and scan shift), against the aim of 30 minutes. Before the ECO steps
they had taken 1,801 s in a clean clone of `0f14461` on an otherwise idle
machine: the flow and placement checks ended at 9.8 minutes, the partition's
routing at 15.2, bench, coverage and mutants of both levels at 20.9, the top's
routing and slack check at 27.2, the partition's early run at 29.1 and the
top's equivalence, the last step, at 30.0. The placed levels' early runs start
on their own, the partition's after placement and the top's once the
partition's routed views exist, which its configuration reads, and the routed
slack checks run at six threads, one for each mode and corner. `.ci/run`
prints when each step ends and also writes the times to
`/var/cache/iwf-ci/steps.txt` where the machine allows, since a passing
landing keeps no output.

## Documents

- [doc/specification.rst](doc/specification.rst): the function, line and container formats, the loop, the ring, resets and crossings.
- [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome where requests meet.
- [doc/implementation.rst](doc/implementation.rst): floorplan, pins, clocking, power grid, scan, the derivation of sizes and partition port budgets, and the flow.
- [doc/integration.rst](doc/integration.rst): what a chip team needs to place `iwf`, and the hand-off views.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each.
- [runs/](runs/): the table of runs and a record of each run that decided something.

## Open items

`signoff/pending` holds one row, the two surviving Cn status mutants
(`cn_status_mutants`), which no port shows (`runs/bench_and_mutants.rst`).
Every project check passed on release 2.1.

Known weaknesses:

- Through the functional SS models, the top's `osu_*` and `xc_out_*` show
  setup 38.0 and 37.5 ps short and the partition's `node_out_*` 6.1 ps short,
  where the layouts meet them by 3.0, 5.4 and 8.6 ps, because a Liberty model
  cannot give the credit for the clock path that launch and capture share
  inside the block (38.3, 42.0 and 13.6 ps). Once the credit is counted, model
  and layout agree within 5 ps on every judged port group
  (`doc/integration.rst`, Timing models).
- Flat timing of the top meets setup at SS in the functional mode by 0.4 ps,
  the thinnest margin of the release. Sign-off's own check of the top, through
  the partition's views, meets it by 3.3 ps.
- The bench runs took 45 s under sign-off at the top and 50 s at the
  partition in a bench-only run, over the advised 40 s. The runs for the
  store guard, the spare beat and `STORE_CFG` in flight are in the extra
  lists, which do not count at a release.
- The `STORE_CFG` runs aim their writes at container starts that the bench
  predicts from `osu_sof`, and a setting of review row D3-1 with Cn = 4P at 40
  services overflowed the 24-word region on both releases in a probe, so
  `store_cfg_race` runs that service at half its capacity
  (`runs/bench_and_mutants.rst`).
- A probe at full load with `LOOP_TARGET` 0 and 2 to 12 times the reset
  `LOOP_SCALE` lost words in the stores. The documents give no lowest
  `LOOP_TARGET` for full load, and the loss was not traced
  (`runs/bench_and_mutants.rst`).
- A core reset pulse shorter than about five core cycles can leave a Cn from
  before the reset in a channel's core copy for up to about 100 core cycles
  (review row E1-15).
- The Liberty models are written without the derates, which the chip's timer
  applies to each whole arc.
- The reset groups are not judged in the hand-off comparison. In release 1.0
  their figures there (hold -34.6 to -44.0 ps in the partition's flow mode)
  were traced to paths from `core_rst_n` that end at gate inputs which
  `scan_mode` at 0 holds constant; sign-off's func and shift modes meet every
  reset check.
- Sign-off's DRC checks a drawn sample of the die's 10 um windows (a fifth),
  and the kit has no antenna rules; `runs/release_2_1.rst` lists what the
  release 2.1 runs did not check.
- Every SRAM figure rests on the SRAMs' typical-only views and is an estimate.

## Release 2.1

Release 2.1 is the sources of this commit laid out at both levels: runs
route-14 (partition) and top-26 (top, with the reset branch step and the
closing ECO on the store outputs), signed off by signoff-19 and signoff-20 and
recorded in `runs/release_2_1.rst`. It holds the mend of review rows D3-1 and
D3-2. `make handoff` wrote its views, which `make check-handoff` read back
(102 of 102 checks passed), and `make hold-record` wrote
`runs/hold_record.rst`.

## Release 2.0

Release 2.0 is commit `117e511`: runs route-13 (partition) and top-24
(top-23 with the closing ECO that is now `eco/top_eco_2_0.tcl`), signed off by
signoff-17 and signoff-18 and recorded in `runs/release_2_0.rst`, with two
layout checks missed (SRAM clock lead 21.6 ps at `u_ps_2_0`, partition
utilization 68.3%).

## Release 1.1

Release 1.1 added `LOF_COUNT` (0x0085) as an ECO on the routed layouts of
release 1.0. Its candidate was commit `06fd0cc`, built and checked by run
release-1.1 (`runs/release_1_1.rst`). It was not signed off, because the
partition's ECO rerouted 1,052 nets against the goal of 600, and release 2.0
replaces it. The tables below are its results.

| Frozen figure (sign-off) | `iwf_chan` (signoff-15) | Goal | `iwf` (signoff-16) | Goal |
|---|---|---|---|---|
| Cells added | 119 | at most 400 | 0 | 0 |
| Cells removed | 0 | at most 200 | 0 | 0 |
| Cells resized | 3 | at most 16 | 6 | at most 16 |
| Cells moved | 0 | 0 | 0 | 0 |
| Nets rerouted | 1,052 (missed) | at most 600 | 0 | 0 |

| Target | Release 1.1 | Run |
|---|---|---|
| Setup and hold, sign-off, partition | setup +18.0 ps at SS, hold +2.2 ps at FF | signoff-15 |
| Setup and hold, sign-off, top | setup +18.5 ps at SS, hold +3.3 ps at FF | signoff-16 |
| Flat timing of the top with its partitions | setup +1.4 ps at SS, hold +3.8 ps at FF | release-1.1 layout checks |
| Bench and mutants (patched RTL) | bench 16 of 16 and 22 of 22 items; mutants 28 of 30 and 29 of 30 caught | signoff-15, signoff-16 |
| Hold buffers | 3.72% (partition), 4.18% (top) | release-1.1 layout checks |
| Static drop | 0.482% (partition), 1.717% (top) | signoff-15, signoff-16 |
| Hand-off models against the routed levels | 102 checks passed, no judged group misses through its mode's model | release-1.1 (`make eco-check-handoff`) |
| DRC, second draw (`--seed 3`) | passed on another 51 of 252 windows (partition) and 380 of 1,900 (top) | drc-seed3-chan, drc-seed3-top |

## Release 1.0

Release 1.0 is commit `ed3732b`. Run release-1 built it from a clean clone
with an empty build folder and signed it off in one `make signoff` with the
release bars at both levels: SIGNOFF PASS for `iwf_chan` (signoff-13, 28
checks) and `iwf` (signoff-14, 30 checks), every project check passed, and
`make handoff` then wrote the views, which `make check-handoff` read back
(84 checks passed). The record, with each step's time, the verdict lines,
the project checks, the view comparison and what was not checked, is
`runs/release_1_0.rst`; the hold-buffer record of those layouts is
`runs/hold_record.rst` at commit `ed3732b`.
