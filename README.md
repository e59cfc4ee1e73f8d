# Chamaeleon-IWF

Chamaeleon-IWF is an fgOTN-to-OSU interworking converter for ASAP7. It takes
four 100G client lines of ODU4-class frames, each a 128-bit word per 850 MHz
line cycle, removes the stuff bytes of every fine-grain service, and sends the
services' bytes as 192-byte OSU containers on one 512-bit stream at 1.475 GHz.
Each line has its own channel partition (`iwf_chan`, hardened once and placed
four times). The top (`iwf`) holds the 16 elastic-store and 8 phase-state SRAMs,
the merge onto the output, the reference-time counter, the register-ring master
and the three-stage pass-through bus of the switch.

![Routed top, run top-15](doc/images/iwf_routed.png)

The picture is the routed top of run top-15 (`make picture`): the four
partitions along the south edge as abstracts, each channel's SRAM group above
its partition, and the top's routing in the strip.

**Status: not signed off.** The sign-off command passes at both levels. The
partition's whole run on route-12 ends in SIGNOFF PASS (27 checks), and so
does the top's on top-15 (29 checks): slack in both modes at SS, TT and FF,
electrical limits, DRC, LVS, a static drop of 2.09%, gate-level simulation,
coverage and mutants among them. The project's own layout checks on the same
two layouts fail three items. Flat timing across the hierarchy misses the
reset bound by up to 18.8 ps at SS and output hold by up to 2.0 ps at FF, and
the top's hold buffers take 7.10% of its cell area, against under 7%. The two
whole runs were not made by one `make signoff` call. The items still open
stand under [Open items](#open-items).

**RTL freeze.** The RTL is frozen at the commit that carried this line first
(`28de388`), and has not changed since. Bench, coverage and mutant bars are met
at both levels. A later RTL change needs a reason from a report, a review or a
failing test. With the partition at 64% utilization of its measured cell area
(15,117 um2 after the scan swap, run place-1), the outline is 752.8 x 247.9 um
for the die and 178.2 x 135.0 um for each partition (runs place-10 and the
floorplan check).

## Targets and results

Figures come from the runs named; `runs/runs.csv` holds every run and
`runs/*.rst` the records. The layout checks ran on route-12 and top-15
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
| Setup and hold, sign-off, top | met in func and shift at SS, TT, FF | all met; setup +23.6 ps at SS, hold +14.7 ps at FF | top-15 |
| Router DRC | no violation | 0 at both levels | route-12, top-15 |
| Flat timing of the top with its partitions | met in both modes at SS, TT, FF | missed: reset bound -18.8 ps at SS (53 register inputs in `u_chan3` and `u_chan0`), `osu_data` hold -2.0 ps at FF (11 outputs); `core_clk` setup +12.7 ps at SS | layout checks |
| Hold on every SRAM input (DR-9) | met at SS, TT, FF | worst +73.7 ps at FF | layout checks |
| `core_clk` insertion to partition flops | at most 650 ps | 484.0 ps at SS | layout checks |
| Skew within a domain, across the hierarchy | 60 ps, 120 ps | 21.8 ps, 78.3 ps | layout checks |
| SRAM clock pins ahead of partition flops | about 50 ps (25 to 75 ps) | 35.9 to 64.6 ps at SS | layout checks |
| Hold buffers | under 7% of cell area | 3.73% (partition), 7.10% (top, missed) | layout checks |
| SLVT share | at most 32% of cells | 6.47% (partition), 18.79% (top) | layout checks |
| Partition utilization | 64% of the measured area | 66.5% of rows without tree and hold buffers | layout checks |
| Static drop, sign-off (DR-10) | 0.5% partition, 2.5% top, 3% in sum | 0.482% VDD, 0.451% VSS (partition); 2.09% VDD and VSS (top); sum 2.574% | route-12, top-15, layout checks |
| Plain channels between partitions | at most 12 um | 9.72 to 10.15 um | layout checks |
| Scan chains | at most about 1,000 flops | 924 to 964 (partition), 816 to 939 (top) | scan shift check |
| Equivalence of the routed netlists to the RTL | proved | partition in 88 s, top in 18 s on route-12 and top-15; each bad copy caught | `make check-equiv-final`, `make check-equiv-top` |

## Using the repository

You need the tools that the flow calls: `signoff` (the sign-off command, which
judges every level), OpenROAD-flow-scripts with OpenROAD, Verilator, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): bench, coverage and mutants on the RTL at both levels; synthesis, placement, clock tree, routing and GDS of both levels; sign-off's early run on both placed levels; the floorplan and scan check; the router DRC check; sign-off's slack and constraint checks on both routed levels, which fail on any miss that `signoff/pending` does not list; the reset and scan shift checks; the equivalence of both routed netlists to their RTL; each project check also seen to fail on a bad input |
| `make place` | synthesis and placement of the partition, its views, then the top |
| `make route` | clock tree, routing, the repair at the ports and GDS of the partition, its routed views, then the same for the top with its second M8 and M9 mesh (`make route-chan` for the partition alone) |
| `make signoff` | everything above from a clean checkout, the whole `signoff run` of the partition and then the top (in `build/signoff/`), and every project check; `SIGNOFF_CHAN_THREADS` and `SIGNOFF_TOP_THREADS` set each run's cores (4 unless given), and `SIGNOFF_TOP_ARGS=--record` writes a new top layout's figures into `runs/signoff.csv` |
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

- Flat timing of top-15 with route-12 misses the reset bound at SS by up to
  18.8 ps at 53 register inputs in the two outer partitions (`u_chan3`,
  `u_chan0`), which take the raw `core_rst_n` synchronously. Each level's own
  sign-off slack is met, and so is every path between clocks in flat timing.
  top-12, with the older grid, met it. On top-15 three hold buffers of the
  top's repair (120 ps) sit on the trunk of `core_rst_n` ahead of its first
  branch, where they serve the top's own reset synchronizers.
- Flat timing misses hold at 11 `osu_data` outputs by up to 2.0 ps at FF,
  while sign-off's top-level run, which times the partitions by their views,
  finds no hold miss (worst +14.7 ps).
- The top's hold buffers take 7.10% of its cell area on top-15, against
  under 7% (6.55% on top-12).
- `make signoff` has not been run end to end in one call. route-12's whole
  run came from `make signoff` on a build made from an empty folder; the
  top's grid then changed, and top-15's whole run and the project's checks
  were run on their own.
- The landing checks took 80.5 minutes in a clean clone on this machine,
  against the aim of 30. Sign-off's slack and constraint checks on the routed
  partition take 57 minutes of it (the constraint checks most), beside the
  top's routing and checks; bench, coverage and mutants at both levels take
  24 minutes beside the flow.
