# Chamaeleon-IWF

Chamaeleon-IWF is an fgOTN-to-OSU interworking converter for ASAP7. It takes
four 100G client lines of ODU4-class frames, each a 128-bit word per 850 MHz
line cycle, removes the stuff bytes of every fine-grain service, and sends the
services' bytes as 192-byte OSU containers on one 512-bit stream at 1.475 GHz.
Each line has its own channel partition (`iwf_chan`, hardened once and placed
four times). The top (`iwf`) holds the 16 elastic-store and 8 phase-state SRAMs,
the merge onto the output, the reference-time counter, the register-ring master
and the three-stage pass-through bus of the switch.

![Routed top, run top-9](doc/images/iwf_routed.png)

The picture is the routed top of run top-9 (`make picture`): the four
partitions along the south edge as abstracts, each channel's SRAM group above
its partition, and the top's routing in the strip.

**Status: not signed off.** Both levels are routed to GDS with no router
violation. The partition's whole sign-off run (route-10) passed 26 checks,
slack in both modes at SS, TT and FF, DRC, LVS, IR, gate-level simulation
and mutants among them, and failed only the record check, since no earlier
run had written the row of figures that it compares with. The top's whole
run (top-9), made again after running out of memory beside the landing
checks, had passed design, structure, placement, grid,
crossings, equivalence, parasitics, slack (every mode and corner), corners
and bench, and failed electrical on 28 slew pins, when this commit was made.
The project's layout checks leave the items under
[Open items](#open-items).

**RTL freeze.** The RTL is frozen at the commit that carried this line first
(`28de388`), and has not changed since. Bench, coverage and mutant bars are met
at both levels. A later RTL change needs a reason from a report, a review or a
failing test. With the partition at 64% utilization of its measured cell area
(15,117 um2 after the scan swap, run place-1), the outline is 752.8 x 247.9 um
for the die and 178.2 x 135.0 um for each partition (runs place-10 and the
floorplan check).

## Targets and results

Figures come from the runs named; `runs/runs.csv` holds every run and
`runs/*.rst` the records. The layout checks ran on route-10 and top-9
(`make check-layout`, `build/layout_checks/report.txt`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, four lines at full load | at least 1000 permille | 1000 | bench `workload` |
| Bench runs on the RTL, both levels | all pass | 10 of 10 | function-2 |
| RTL lines and branches covered | 90% each | 98.1% and 97.0% (partition), 98.4% and 97.4% (top) | function-1 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 and 19 (partition), 29 and 19 (top) | function-2 |
| Partition size | about 70,000 placed instances, under 100,000 synthesized cells | 83,732 synthesized, 100,514 routed cells at `SERVICES` = 16 | syn-3, route-10 |
| Setup and hold, sign-off, partition | met in func and shift at SS, TT, FF | all met | route-10 |
| Setup and hold, sign-off, top | met in func and shift at SS, TT, FF | all met; setup +15.1 ps at SS, hold +4.1 ps at FF | top-9 |
| Router DRC | no violation | 0 at both levels | route-10, top-9 |
| Flat timing of the top with its partitions | met | reset bound -61.4 ps at SS (1,525 ends), `osu_data` hold -3.7 ps at FF, shift hold inside the partitions -158.7 ps | layout checks |
| Hold on every SRAM input (DR-9) | met at SS, TT, FF | worst +83.1 ps at FF | layout checks |
| `core_clk` insertion to partition flops | at most 650 ps | 476.7 ps at SS | layout checks |
| Skew within a domain, across the hierarchy | 60 ps, 120 ps | 22.0 ps, 83.7 ps | layout checks |
| SRAM clock pins ahead of partition flops | about 50 ps | 44 to 90 ps | layout checks |
| Hold buffers | under 7% of cell area | 3.73% (partition), 6.97% (top) | layout checks |
| SLVT share | at most 32% of cells | 6.48% (partition), 21.20% (top) | layout checks |
| Partition utilization | 64% of the measured area | 66.4% of rows without tree and hold buffers | layout checks |
| Plain channels between partitions | at most 12 um | 9.72 to 10.15 um | layout checks |
| Scan chains | at most about 1,000 flops | 924 to 964 (partition), 816 to 939 (top) | scan shift check |
| Equivalence of the routed netlists to the RTL | proved | partition in 47 s, top in 14 s; each bad copy caught | `make check-equiv-final`, `make check-equiv-top` |

## Using the repository

You need the tools that the flow calls: `signoff` (the sign-off command, which
judges every level), OpenROAD-flow-scripts with OpenROAD, Verilator, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): bench, coverage and mutants on the RTL at both levels; synthesis, placement, clock tree, routing and GDS of both levels; the floorplan and scan check; the router DRC check; sign-off's slack and constraint checks on both routed levels, which fail on any miss that `signoff/pending` does not list; the reset and scan shift checks; the equivalence of both routed netlists to their RTL; each project check also seen to fail on a bad input |
| `make place` | synthesis and placement of the partition, its views, then the top |
| `make route` | clock tree, routing, the repair at the ports and GDS of the partition, its routed views, then the same for the top (`make route-chan` for the partition alone) |
| `make signoff` | everything above from a clean checkout, the whole `signoff run` of the partition and then the top (in `build/signoff/`), and every project check |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan chains and layers of both placed levels |
| `make check-layout` | flat timing of the top with its partitions in both modes at SS, TT, FF, SRAM hold, insertion, skew, SRAM clock lead, hold buffers, SLVT share, utilization, channels and the sum of the static drops (`check-layout-bad` for its bad inputs) |
| `make check-reset-x` | four-state simulation: no control output unknown after reset |
| `make check-scan-shift` | shift through every scan chain of both placed levels |
| `make check-equiv-final`, `make check-equiv-top` | equivalence of each level's routed netlist to its RTL (`check-equiv-bad`, `check-equiv-top-bad` for a changed gate) |
| `make check-router-drc` | no violation in either level's router DRC report |
| `make picture` | the picture above |

`build/` holds every result and is never committed. Make it a link to a folder
on a large disk if you like; every stage is redone when the content of its
inputs changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the function, line and container formats, the loop, the ring, resets and crossings.
- [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome where requests meet.
- [doc/implementation.rst](doc/implementation.rst): floorplan, pins, clocking, power grid, scan, the derivation of sizes and partition port budgets, and the flow.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each.
- [runs/](runs/): the table of runs and a record of each run that decided something.

## Open items

Every known miss stands in `signoff/pending` with its figure, and the records
in `runs/` give the causes.

- Flat timing of the top with its partitions (`make check-layout`) misses
  where each level alone passes. The top spends 374 ps of the 678 ps reset
  bound at SS reaching a partition's `core_rst_n`, 212 ps of it in seven hold
  buffers of the top's repair, so 1,525 reset endpoints inside
  the partitions miss the bound by up to 61.4 ps at SS. 37 `osu_data` outputs
  miss hold by up to 3.7 ps at FF. In shift the top delivers each line clock
  about 300 ps before `core_clk`, so the partitions' line-to-core crossings
  miss hold at the scan flops' data pins, which shift does not capture.
- The SRAM clock pins lead the partition flops by up to 90 ps at SS, against
  the plan's 50 ps. The branches were sized against partition views written
  without wires, whose insertion read 115 ps; the routed views give 141 ps.
- The top's whole sign-off run finds 28 pins over the 320 ps slew limit at SS,
  worst 431 ps where `u_chan3/es_wdata[101]` leaves the partition: the routed
  partition view drives the top's write-data nets to the banks too weakly.
  The rest of that run had not ended.
- Sign-off's record check needs a first whole run of each level made with
  `--record`, whose row of figures the later runs are compared with.
- The sum of the two levels' static drops (DR-10) has the partition's part
  (0.48% on VDD, against 0.5%) but not the top's, whose whole run had not
  ended.
- The landing checks take about 100 minutes on this machine when sign-off runs
  beside them (104 minutes in the last clean run), against the aim of 30.
