# Chamaeleon-IWF

Chamaeleon-IWF is an fgOTN-to-OSU interworking converter for ASAP7. It takes
four 100G client lines of ODU4-class frames, each a 128-bit word per 850 MHz
line cycle, removes the stuff bytes of every fine-grain service, and sends the
services' bytes as 192-byte OSU containers on one 512-bit stream at 1.475 GHz.
Each line has its own channel partition (`iwf_chan`, hardened once and placed
four times). The top (`iwf`) holds the 16 elastic-store and 8 phase-state SRAMs,
the merge onto the output, the reference-time counter, the register-ring master
and the three-stage pass-through bus of the switch.

![Routed top, run top-12](doc/images/iwf_routed.png)

The picture is the routed top of run top-12 (`make picture`): the four
partitions along the south edge as abstracts, each channel's SRAM group above
its partition, and the top's routing in the strip.

**Status: the partition is signed off; the top is not.** The partition's
whole sign-off run on route-12 ends in SIGNOFF PASS (27 checks, slack in both
modes at SS, TT and FF, DRC, LVS, IR 0.48%, gate-level simulation, mutants and
the record among them). The top's whole runs on top-12 passed every check but one between them:
slack in both modes at SS, TT and FF, electrical, DRC, LVS, gate-level
simulation, power and mutants among them. IR fails: the drop at the
phase-state register files is 6.84%, against the top's 2.5%. The top's grid
is being remade for them (top-13). The project's own layout checks pass on
route-12 and top-12; the sum of the static drops could not run then, and
with the top's drop of top-12 it is over its 3%. The items still open stand
under [Open items](#open-items).

**RTL freeze.** The RTL is frozen at the commit that carried this line first
(`28de388`), and has not changed since. Bench, coverage and mutant bars are met
at both levels. A later RTL change needs a reason from a report, a review or a
failing test. With the partition at 64% utilization of its measured cell area
(15,117 um2 after the scan swap, run place-1), the outline is 752.8 x 247.9 um
for the die and 178.2 x 135.0 um for each partition (runs place-10 and the
floorplan check).

## Targets and results

Figures come from the runs named; `runs/runs.csv` holds every run and
`runs/*.rst` the records. The layout checks ran on route-12 and top-12
(`make check-layout`, `build/layout_checks/report.txt`), and the sign-off
figures of the last whole runs stand in `runs/signoff.csv`, which
`signoff run --record` writes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, four lines at full load | at least 1000 permille | 1000 | bench `workload` |
| Bench runs on the RTL, both levels | all pass | 10 of 10 | function-2 |
| RTL lines and branches covered | 90% each | 98.1% and 97.0% (partition), 98.4% and 97.4% (top) | function-1 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 and 19 (partition), 29 and 19 (top) | function-2 |
| Partition size | about 70,000 placed instances, under 100,000 synthesized cells | 83,732 synthesized, 100,671 routed cells at `SERVICES` = 16 | syn-3, route-12 |
| Setup and hold, sign-off, partition | met in func and shift at SS, TT, FF | all met; setup +15.1 ps at SS, hold +11.7 ps at FF | route-12 |
| Setup and hold, sign-off, top | met in func and shift at SS, TT, FF | all met; setup +25.6 ps at SS, hold +7.6 ps at FF | top-12 |
| Router DRC | no violation | 0 at both levels | route-12, top-12 |
| Flat timing of the top with its partitions | met in both modes at SS, TT, FF | setup +12.7 ps at SS, hold +1.8 ps at FF | layout checks |
| Hold on every SRAM input (DR-9) | met at SS, TT, FF | worst +73.4 ps at FF | layout checks |
| `core_clk` insertion to partition flops | at most 650 ps | 468.1 ps at SS | layout checks |
| Skew within a domain, across the hierarchy | 60 ps, 120 ps | 21.6 ps, 82.1 ps | layout checks |
| SRAM clock pins ahead of partition flops | about 50 ps (25 to 75 ps) | 32.5 to 68.9 ps at SS | layout checks |
| Hold buffers | under 7% of cell area | 3.73% (partition), 6.55% (top) | layout checks |
| SLVT share | at most 32% of cells | 6.47% (partition), 25.46% (top) | layout checks |
| Partition utilization | 64% of the measured area | 66.5% of rows without tree and hold buffers | layout checks |
| Static drop, sign-off (DR-10) | 0.5% partition, 2.5% top, 3% in sum | 0.482% VDD, 0.451% VSS (partition); 6.56% VDD, 6.84% VSS (top, failed); sum about 7.3% | route-12, top-12 |
| Plain channels between partitions | at most 12 um | 9.72 to 10.15 um | layout checks |
| Scan chains | at most about 1,000 flops | 924 to 964 (partition), 816 to 939 (top) | scan shift check |
| Equivalence of the routed netlists to the RTL | proved | partition in 58 s, top in 20 s on route-12 and top-12; each bad copy caught | `make check-equiv-final`, `make check-equiv-top` |

## Using the repository

You need the tools that the flow calls: `signoff` (the sign-off command, which
judges every level), OpenROAD-flow-scripts with OpenROAD, Verilator, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): bench, coverage and mutants on the RTL at both levels; synthesis, placement, clock tree, routing and GDS of both levels; sign-off's early run on both placed levels; the floorplan and scan check; the router DRC check; sign-off's slack and constraint checks on both routed levels, which fail on any miss that `signoff/pending` does not list; the reset and scan shift checks; the equivalence of both routed netlists to their RTL; each project check also seen to fail on a bad input |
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

- The top's static drop fails sign-off's IR check: 6.56% on VDD and 6.84% on
  VSS at the phase-state register files of top-12, against 2.5%. The die's M7
  straps, 10.8 um apart, crossed each 8.4 um wide register file once at best.
  The grid of top-13 gives them straps of their own on M6 and M7 at 2.7 um;
  its drop is not yet measured.
- The sum of the two levels' drops (DR-10), 0.482% + 6.84% on top-12, is over
  its 3% for the same reason.
- No whole run of the top has yet passed DRC, levels and the record check
  with every other check passing: see `runs/top_route.rst`.
- `make signoff` has not been run end to end from a clean checkout; its parts
  (`make route`, each level's whole `signoff run`, and the project checks)
  were run one by one.
- The landing checks take about 80 minutes on this machine (4,827 s in the
  last clean run), against the aim of 30: routing both levels at full size
  is most of it.
