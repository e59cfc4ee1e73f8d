# Chamaeleon-IWF

Chamaeleon-IWF is an fgOTN-to-OSU interworking converter for ASAP7. It takes
four 100G client lines of ODU4-class frames, each a 128-bit word per 850 MHz
line cycle, removes the stuff bytes of every fine-grain service, and sends the
services' bytes as 192-byte OSU containers on one 512-bit stream at 1.475 GHz.
Each line has its own channel partition (`iwf_chan`, hardened once and placed
four times). The top (`iwf`) holds the 16 elastic-store and 8 phase-state SRAMs,
the merge onto the output, the reference-time counter, the register-ring master
and the three-stage pass-through bus of the switch.

![Placed top, run place-10](doc/images/iwf_placed.png)

The picture is the placed top of run place-10 (`make picture`): the four
partitions along the south edge, each channel's SRAM group above its partition.

**Status: not signed off.** Both levels are synthesized and placed at full
size and pass the landing checks. The partition has been taken through its
clock tree, routing and GDS with no router violation. The top's tree and
global route are built but it is not routed, and no whole sign-off run has
been made at either level. See [Open items](#open-items).

**RTL freeze.** The RTL is frozen at the commit that carries this line. Bench,
coverage and mutant bars are met at both levels, and both levels place within
their targets. A later RTL change needs a reason from a report, a review or a
failing test. With the partition at 64% utilization of its measured cell area
(15,117 um2 after the scan swap, run place-1), the outline is 752.8 x 247.9 um
for the die and 178.2 x 135.0 um for each partition (runs place-10 and the
floorplan check).

## Targets and results

Figures come from the runs named, and those of the landing checks from a
clean checkout of commit `a13e0cf`; `runs/runs.csv` holds every run and
`runs/*.rst` the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, four lines at full load | at least 1000 permille | 1000 | bench `workload` |
| Bench runs on the RTL, both levels | all pass | 10 of 10 | function-2 |
| RTL lines and branches covered | 90% each | 98.1% and 97.0% (partition), 98.4% and 97.4% (top) | function-1 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 and 19 (partition), 29 and 19 (top) | function-2 |
| Partition size | about 70,000 placed instances, under 100,000 synthesized cells | 83,732 synthesized, 93,515 placed at `SERVICES` = 16 | syn-3, place-10 |
| Setup at placement, SS, partition | core -0.034 ns, line -0.059 ns or better | core -0.006 ns, line -0.014 ns | place-10 |
| Setup at placement, SS, top | core -0.034 ns, xc -0.040 ns or better | core +0.051 ns, xc +0.089 ns | place-10 |
| Partition utilization | 64% of the measured area | 66.7% of rows after placement | place-10 |
| Centre column of the top | room for the merge (DR-5) | 42.4% of its rows | floorplan check |
| Plain channels between partitions | at most 12 um | 10 um | floorplan check |
| SLVT share | at most 32% of cells | 5.4% (partition), 9.6% (top) | place-10 |
| Scan chains | at most about 1,000 flops | 924 to 964 (partition), 816 to 939 (top) | scan shift check |
| Routed partition, SS setup and router DRC | met, no violation | core +0.016 ns, line +0.043 ns, 0 violations | route-4 |
| Hold and removal of the routed partition | met at SS, TT, FF in both modes | sign-off on route-3: shift removal -0.040 ns, shift hold -0.006 ns at FF; route-4 not signed off | route-3, route-4 |
| Hold buffers | under 7% of cell area | 3.6% (partition); about 18,800 buffers at the top, over budget | route-4, top-4 |
| Top setup after tree and global route | met | -0.308 ns (`u_chan3/es_rdata[2]`) | top-4 |
| Top routing, IR drop, DRC, LVS, power | as in `signoff/*.limits.toml` | not run | |
| Equivalence of the partition's netlists to its RTL | proved | synthesized: proved in 29 s; placed and stitched: no answer in 794 s | `make check-equiv`, `make check-equiv-placed` |

## Using the repository

You need the tools that the flow calls: `signoff` (the sign-off command, which
judges every level), OpenROAD-flow-scripts with OpenROAD, Verilator, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): bench, coverage and mutants on the RTL at both levels, synthesis and placement of both levels, the early sign-off run on each placed level, the floorplan and scan check, the reset and scan shift checks, each check also seen to fail on a bad input |
| `make place` | synthesis and placement of the partition, its views, then the top |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan chains and layers of both placed levels |
| `make check-reset-x` | four-state simulation: no control output unknown after reset |
| `make check-scan-shift` | shift through every scan chain of both placed levels |
| `make check-equiv` | equivalence of the partition's synthesized netlist to its RTL (`check-equiv-placed` for the placed netlist) |
| `make route` | clock tree, routing and GDS of the partition, then the top (`make route-chan` for the partition alone) |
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

Every known miss stands in `signoff/pending` with its figure.

- The top is not routed. Its SRAMs hang on leaves of the register tree and
  are clocked after the partition flops that drive them, where the plan wants
  them about 50 ps ahead; setup at global route is -0.308 ns and hold repair
  needs far more than 7% of the area (top-4 in `runs/top_route.rst`).
- No whole `signoff run` has been made at either level. The routed partition
  missed removal and hold in the shift mode at route-3; route-4 moved both
  in the flow's own timing but was not signed off again.
- The project's scripts for flat timing across the hierarchy, skew and
  insertion across levels, hold-buffer area by corner, and the sum of the two
  levels' static drops are not written yet. The scan shift simulation, the
  four-state reset check and the floorplan check are written and run in the
  landing checks.
- The landing checks stop at placement; routing and the equivalence check are
  run by hand (`make route-chan`, `make check-equiv`).
