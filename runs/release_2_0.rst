Release 2.0 layouts (route-13, top-24)
======================================

Release 2.0 lays out both levels from sources that hold ``LOF_COUNT`` and the
mends of review rows D2-1 to D2-7. ECO 1's patches were applied to ``rtl/``,
``model/`` and ``tb/`` themselves, and ``make`` no longer runs the ECO.

Runs on the way
---------------

The first partition runs on the new sources missed the 400 ps reset bound
after the tree, each time on a register whose next state took the line reset
through the synchronizer's scan bypass into deep logic:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst end after the tree (SS, flow's mode)
     - Fix
   * - sources with LOF_COUNT
     - ``line_rst_n`` to ``u_line.u_config.cfg_rdata[8]``, -78 ps
     - ``cfg_rdata`` without a reset: the node passes it on only for a read answered without error
   * - with the held reset copies
     - ``line_rst_n`` to ``u_line.u_config.line_drops[10]``, -79 ps, through the crossing's drop count and the counter's adder
     - the held copy without a scan bypass, and the drop count through a register ahead of the counter
   * - route-13
     - setup +11.5 ps after the tree
     - none needed

The four-word store write buffer added 552 flops to the core domain, which
then held 5,102 flops, more than its five chains of 1,000, with no spare scan
port. The stitch now moves the 106 flops beyond a domain's whole chains to the
end of the largest group behind a lockup latch (``scan_stitch: 106 flops of
group 1 join the largest group``). The scan shift check passed on all 36
chains.

Route-13's trees came out later than before (core 202 ps, line 253 ps at SS,
against 128 and 211 ps), and the routed views stopped on the insertion check,
so ``constraints/iwf.sdc`` takes the new figures. The SRAMs then led the
partition flops by about 178 ps, and sign-off's slack check of the top missed
setup by 19.5 ps at ``es_wdata[37]`` (func SS). Four more buffers ahead of each
SRAM clock root (top-23) cleared it.

Top-23 missed one end in sign-off's slack check: the reset bound from
``core_rst_n`` to ``u_chan3/core_rst_n``, 2.3 ps at SS in the functional mode.
The later partition core tree takes 74 ps more off the bound at the partition
pins, and the branch starts at the fixed buffer ``core_rst_n_partitions``
(BUFx4 RVT, 51.3 ps at SS), which the repairs may not touch. A closing ECO on
the routed database, run in the final report's set-up
(``flow/scripts/top_eco.tcl``), swaps that buffer to the SLVT flavour of the
same outline, so no cell moves and no wire changes (top-24)::

    before  2     6.0084    0.0293    0.0513    0.1095 v core_rst_n_partitions/Y (BUFx4_ASAP7_75t_R)
                                                  0.2613   data arrival time
                                                 -0.0023   slack (VIOLATED)
    after   2     6.0084    0.0219    0.0328    0.0911 v core_rst_n_partitions/Y (BUFx4_ASAP7_75t_SL)
                                                  0.2411   data arrival time
                                                  0.0178   slack (MET)

Sign-off
--------

Each level had one whole ``signoff run`` with ``--record``, which writes its
figures into ``runs/signoff.csv`` as the first run of the layout. Neither was
run with the release bars (``--release``).

==================== ========================================= ==========================================
run                  signoff-17 (``iwf_chan``, route-13)       signoff-18 (``iwf``, top-24)
==================== ========================================= ==========================================
commit of the run    ``fb8b904``                               ``fb8b904``
cores, time          11, 64 min                                14, 70 min
verdict              SIGNOFF PASS, 27 checks                   SIGNOFF PASS, 29 checks
setup, hold          +20.2 ps (SS), +11.0 ps (FF)              +8.7 ps (SS), +10.4 ps (FF)
static drop          0.455%                                    2.316%
mutants              27 of 30, 20 of 20                        29 of 30, 19 of 20
own bench alone      90.0%, 90.0%                              93.3%, 95.0%
lines, branches      98.7%, 97.6%                              98.8%, 97.8%
bench run time       42.0 s (over the advised 40 s)            38.1 s
DRC windows          51 of 252                                 380 of 1,900
==================== ========================================= ==========================================

A first partition run on ``32d09ce`` failed crossings alone, on two entries
for the held reset copies that matched no crossing, because the two flops
behind a synchronizer's output share its clock. Both levels' entries were
removed. The partition run signoff-17 was made after that, with the two bench
runs of ``runs/bench_and_mutants.rst`` (store write buffer and spare beat)
added.

Partition (signoff-17)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 69 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  grid         7 of 7 items passed, 222 s
    PASS  crossings    10 of 10 items passed, 360 s
    PASS  lvs          7 of 7 items passed, 495 s
    PASS  electrical   13 of 13 items passed, 835 s
    PASS  parasitics   3 of 3 items passed, 839 s
    PASS  slack        39 of 39 items passed, 846 s
    PASS  corners      11 of 11 items passed, 846 s
    PASS  equiv        5 of 5 items passed, 1113 s
    PASS  rtl          5 of 5 items passed, 1270 s
    PASS  bench        16 of 16 items passed, 1273 s
    PASS  coverage     3 of 3 items passed, 1384 s
    PASS  drc          3 of 3 items passed, 2789 s
    PASS  gatesim      24 of 24 items passed, 2908 s
    PASS  routing      5 of 5 items passed, 2998 s
    PASS  mutants      2 of 2 items passed, 3247 s
    PASS  power        4 of 4 items passed, 3686 s
    PASS  constrained  19 of 19 items passed, 3796 s
    PASS  exceptions   3 of 3 items passed, 3796 s
    PASS  clocks       16 of 16 items passed, 3796 s
    PASS  sdc          21 of 21 items passed, 3798 s
    PASS  ir           2 of 2 items passed, 3835 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_permille=1000 synth_cells=85814 die_area_um2=24057 core_area_um2=23385 cell_area_um2=17053 wire_length_um=7.0836e+05 power_mw=28.818 period_ns=0.678 setup_slack_ns=0.020221 hold_slack_ns=0.011001 timed_endpoints=94753 exceptions=14 excepted_endpoints=4324 max_delays_ns=6.078
    SIGNOFF PASS iwf_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top (signoff-18)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 66 s
    PASS  placement    4 of 4 items passed, 89 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 290 s
    PASS  bench        22 of 22 items passed, 414 s
    PASS  crossings    12 of 12 items passed, 456 s
    PASS  macros       15 of 15 items passed, 525 s
    PASS  gatesim      24 of 24 items passed, 541 s
    PASS  coverage     3 of 3 items passed, 552 s
    PASS  parasitics   3 of 3 items passed, 743 s
    PASS  electrical   13 of 13 items passed, 744 s
    PASS  slack        45 of 45 items passed, 752 s
    PASS  corners      11 of 11 items passed, 757 s
    PASS  power        10 of 10 items passed, 812 s
    PASS  rtl          6 of 6 items passed, 903 s
    PASS  routing      6 of 6 items passed, 1652 s
    PASS  ir           2 of 2 items passed, 1851 s
    PASS  mutants      2 of 2 items passed, 2006 s
    PASS  exceptions   3 of 3 items passed, 2423 s
    PASS  clocks       25 of 25 items passed, 2424 s
    PASS  constrained  19 of 19 items passed, 2425 s
    PASS  sdc          27 of 27 items passed, 2431 s
    PASS  lvs          7 of 7 items passed, 2619 s
    PASS  drc          3 of 3 items passed, 4211 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_permille=1000 synth_cells=36903 die_area_um2=1.8659e+05 core_area_um2=1.8444e+05 cell_area_um2=10098 wire_length_um=1.2938e+06 power_mw=388.22 period_ns=0.678 setup_slack_ns=0.008722 hold_slack_ns=0.010433 timed_endpoints=55506 exceptions=14 excepted_endpoints=1326 max_delays_ns=6.579
    SIGNOFF PASS iwf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Project checks
--------------

Every check of ``make own-checks`` but the layout check passed on these
layouts (``own checks: 0 failed``): router DRC, scan shift, four-state reset,
reset split, loop, inside runs, pins, and the equivalence of both routed
netlists, each with its bad input. ``make check-layout`` passed 13 of 15 and
missed two:

============================== ================================== ==========================
check                          measured                           limit
============================== ================================== ==========================
flat setup, hold               +9.1 ps (func SS), +11.0 ps (FF)   met
SRAM hold                      worst +52.7 ps (FF)                met
``core_clk`` insertion         607.2 ps                           650 ps
skew in a domain, across       36.1 ps, 90.3 ps                   60 ps, 120 ps
SRAM clock lead                21.6 to 57.9 ps (SS), missed       25 to 75 ps
hold buffers                   4.92% (partition), 5.00% (top)     under 7%
SLVT share                     9.83%, 22.37%                      32%
partition utilization          68.3% (72.9% with tree and hold    60 to 68%
                               buffers), missed
channels                       9.72 to 10.15 um                   12 um
sum of static drops            2.771%                             3%
============================== ================================== ==========================

The lead misses at the two phase-state register files of channel 2
(``u_ps_2_0`` and ``u_ps_2_1``, 21.6 to 23.4 ps). At SS with sign-off's
parasitics, their branch reaches ``u_ps_2_0`` at 507.1 ps and channel 1's
reaches ``u_ps_1_0`` at 500.3 ps, while ``u_chan1/core_clk`` and
``u_chan2/core_clk`` are reached at 385.9 and 385.5 ps. Of the 6.8 ps, 4.9 ps
lie in the first of the five delay buffers, which drives a longer wire from
its tree leaf (50.7 against 45.8 ps)::

    channel 1  45.79  323.47 ^ sram_clkdelay_139930/Y (BUFx12f_ASAP7_75t_R)
                5.76  500.32 ^ u_ps_1_0.u_ram/wclk (fakeregfile_64x64)
    channel 2  50.70  329.09 ^ sram_clkdelay_239942/Y (BUFx12f_ASAP7_75t_R)
                5.75  507.12 ^ u_ps_2_0.u_ram/wclk (fakeregfile_64x64)
 The partition's cells grew
with the store's write buffer (552 flops) and the repairs, from 16,351 um2 in
release 1.0 to 17,053 um2, inside the same outline. Neither was mended: the
top was not laid out again.

``make check-handoff`` passed 101 of 102. The partition's shift models are 4.3
to 5.2 ps more pessimistic than the layout at ``scan_in`` setup, beyond the
tolerance of 5.0 ps at TT, with 4.5 ns of slack. Through the top's functional
SS model, ``osu_*`` and ``xc_out_*`` miss setup by 34.5 and 13.2 ps, where the
layout meets them by 16.7 and 16.9 ps. The credit for the shared clock path
(48.1 and 29.4 ps) accounts for the difference.

Not run
-------

The kit has no antenna rules, so no antenna check ran. Sign-off's DRC covers
a drawn fifth of the windows. Equivalence is proved with ``scan_en`` = 0.
Neither level was signed off with the release bars. Every SRAM figure rests
on typical-only views.
