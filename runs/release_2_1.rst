Release 2.1 layouts (route-14, top-26)
======================================

Release 2.1 lays out both levels from sources whose builder cuts a container
in flight at a ``STORE_CFG`` write of its service (review rows D3-1 and
D3-2). Nothing else in the RTL changes.

The mend
--------

In release 2.0 the builder took a container's region and read position at its
lookup and walked the old read sequence to the end of the container, while the
store restarted the write pointer at the new base in the cycle of the write.
Where the rest of the old sequence passed through addresses that the new
region's first writes reached, the container carried words delivered after
the write, which the next container sent again. The one-bit region epoch that
kept the container's retires out of the new fill matched again after two
writes, so ``STORE_FILL`` read 32,712 or 32,728 after two writes into a held
container.

The builder now watches the region setting. The words that the container
being read takes from the cycle after the write on are sent as 0, none of its
reads from the write's cycle on retires, and a lookup of the service that is
not yet begun is dropped as empty and counted in ``DUE_DROPS``. The epoch is
gone. The first form of the mend (``c7bd762``) zeroed a word read after the
write but not the next word, read a cycle earlier in the write's cycle, so
zeros came before stored data. The run ``store_cfg_race`` caught it at 16
services::

    ERROR channel 0 service 5: payload byte 0: byte 00, expected 78 (stream index 143008 of 143200 sent, word base 139952)

``68d8e64`` zeroes that word too. ``runs/bench_and_mutants.rst`` gives the
runs and the bad inputs that each fails on.

Runs on the way
---------------

Route-14's trees came out later than route-13's, and the routed views stopped
on the insertion check, so ``constraints/iwf.sdc`` takes the new figures:

======== ======================== ========================
corner   core tree (ps)           line tree (ps)
======== ======================== ========================
SS       202 -> 211               253 -> 279
TT       144 -> 150               184 -> 200
FF       112 -> 117               144 -> 155
======== ======================== ========================

Top-25, the first top around route-14, missed sign-off's setup on 7 of 26,568
ends at SS in the functional mode (``--only slack,electrical``):

======================================= ========== =========================================
end                                     slack      path
======================================= ========== =========================================
``u_chan3/core_rst_n``                  -14.6 ps   reset bound, port to partition pin
``u_es_2_3.u_ram/wd_in[2]``             -7.5 ps    ``u_chan2/es_wdata[2]`` behind ``wire59273`` (BUFx2 RVT, 57 ps)
``u_es_3_3.u_ram``, ``u_es_3_2.u_ram``  -5.7 ps    ``u_chan3`` write data behind ``wire59277`` (BUFx2 RVT)
======================================= ========== =========================================

The reset bound at a partition pin is one core period less the partition's
mean core insertion, and the partition's view folds each register's own
latency into its reset arc: 237.7 ps at SS in route-14 against about 217 ps in
route-13, with a bound 9 ps shorter. The top's path crosses about 470 um from
the north pin in nine repeaters, all SLVT and on M6 and M7 over the long
stretches::

    0.0235    0.0478 v max_length32718/Y (BUFx12f_ASAP7_75t_SL)
    0.0276    0.0988 v core_rst_n_partitions/Y (BUFx4_ASAP7_75t_SL)
    0.0200    0.1188 v max_length44243/Y (BUFx12f_ASAP7_75t_SL)
    0.0296    0.1484 v max_length33763/Y (BUFx12f_ASAP7_75t_SL)
              0.2439   data arrival time
    -0.0146   slack (VIOLATED)

Three tries did not help. Wider late nets in the global route's setup repair
(``set_opt_config -wide_late_nets`` 2 and 5) gave no net a wide rule, since
that repair leaves paths from a port alone. A scratch session that routed the
branch's 13 longest nets on wires five times the least width (M4 to M7) made
the path slower, 338 against 256 ps in the router's timing session (on a
route of the top from the global-route try, against top-25 itself), and
BUFx16f repeaters with a BUFx12f head, sized in place in that session, made it
11 ps slower. The fixed branch buffer driving the BUFx12f beside it cost 48 ps, so a
step after the port repair (``flow/scripts/top_reset_branch.tcl``) now gives
the fixed buffer that BUFx12f's master, place and output net, removes it, and
routes the nets around it again, with no router DRC violation. In the router's
own timing session the path to ``u_chan3`` fell from 238.1 to 215.9 ps.

The write data of channels 2 and 3 reach the SRAMs behind an RVT or LVT buffer
beside the partition pin. The closing ECO (``flow/scripts/top_eco.tcl``) now
gives every RVT and LVT buffer on the partitions' store outputs, hold buffers
excepted, the SLVT flavour of the same outline: 1,055 of 3,145 buffers.
Release 2.0's swap of ``core_rst_n_partitions`` had nothing left to do and
moved to ``eco/top_eco_2_0.tcl``. Top-26 then met every end (+7.6 ps at
``u_chan3/core_rst_n``, worst setup +3.3 ps, func SS).

Sign-off
--------

Each level had one whole ``signoff run`` with ``--record``, not with the
release bars.

==================== ========================================= ==========================================
run                  signoff-19 (``iwf_chan``, route-14)       signoff-20 (``iwf``, top-26)
==================== ========================================= ==========================================
commit of the run    ``6df25ce``                               ``d7ab3eb``
cores, time          7, 84 min                                 14, 74 min
verdict              SIGNOFF PASS, 27 checks                   SIGNOFF PASS, 29 checks
setup, hold          +19.0 ps (SS), +10.9 ps (FF)              +3.3 ps (SS), +9.3 ps (FF)
static drop          0.372%                                    2.284%
mutants              27 of 30, 20 of 20                        29 of 30, 19 of 20
own bench alone      90.0%, 85.0%                              93.3%, 95.0%
lines, branches      98.7%, 97.6%                              98.8%, 97.9%
bench run time       not stated by the run                     45 s (over the advised 40 s)
DRC windows          51 of 252                                 380 of 1,900
==================== ========================================= ==========================================

The partition's bench with the two new runs took 50 s in a bench-only run
(``--only lock,design,bench``), over the advised 40 s.

Partition (signoff-19)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 96 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  size         2 of 2 items passed, 104 s
    PASS  structure    7 of 7 items passed, 128 s
    PASS  grid         7 of 7 items passed, 414 s
    PASS  crossings    10 of 10 items passed, 520 s
    PASS  lvs          7 of 7 items passed, 638 s
    PASS  equiv        5 of 5 items passed, 1068 s
    PASS  coverage     3 of 3 items passed, 1611 s
    PASS  rtl          5 of 5 items passed, 1613 s
    PASS  electrical   13 of 13 items passed, 1656 s
    PASS  parasitics   3 of 3 items passed, 1657 s
    PASS  slack        39 of 39 items passed, 1664 s
    PASS  corners      11 of 11 items passed, 1664 s
    PASS  bench        16 of 16 items passed, 2738 s
    PASS  routing      5 of 5 items passed, 4129 s
    PASS  drc          3 of 3 items passed, 4408 s
    PASS  gatesim      24 of 24 items passed, 4452 s
    PASS  exceptions   3 of 3 items passed, 4676 s
    PASS  clocks       16 of 16 items passed, 4677 s
    PASS  constrained  19 of 19 items passed, 4677 s
    PASS  sdc          21 of 21 items passed, 4678 s
    PASS  power        4 of 4 items passed, 4830 s
    PASS  mutants      2 of 2 items passed, 4894 s
    PASS  ir           2 of 2 items passed, 5014 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_throughput_permille=1000 synth_cells=85488 die_area_um2=24057 core_area_um2=23385 cell_area_um2=16899 wire_length_um=6.8891e+05 power_mw=28.621 period_ns=0.678 setup_slack_ns=0.019024 hold_slack_ns=0.010943 timed_endpoints=94702 exceptions=14 excepted_endpoints=4306 max_delays_ns=6.078
    SIGNOFF PASS iwf_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top (signoff-20)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  placement    4 of 4 items passed, 127 s
    PASS  grid         7 of 7 items passed, 215 s
    PASS  crossings    12 of 12 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 510 s
    PASS  bench        22 of 22 items passed, 520 s
    PASS  parasitics   3 of 3 items passed, 520 s
    PASS  electrical   13 of 13 items passed, 524 s
    PASS  slack        45 of 45 items passed, 529 s
    PASS  coverage     3 of 3 items passed, 534 s
    PASS  corners      11 of 11 items passed, 536 s
    PASS  macros       15 of 15 items passed, 594 s
    PASS  gatesim      24 of 24 items passed, 704 s
    PASS  power        10 of 10 items passed, 919 s
    PASS  rtl          6 of 6 items passed, 936 s
    PASS  routing      6 of 6 items passed, 1582 s
    PASS  ir           2 of 2 items passed, 1988 s
    PASS  mutants      2 of 2 items passed, 2195 s
    PASS  exceptions   3 of 3 items passed, 2224 s
    PASS  clocks       25 of 25 items passed, 2224 s
    PASS  constrained  19 of 19 items passed, 2227 s
    PASS  sdc          27 of 27 items passed, 2236 s
    PASS  lvs          7 of 7 items passed, 2641 s
    PASS  drc          3 of 3 items passed, 4423 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_permille=1000 synth_cells=36903 die_area_um2=1.8659e+05 core_area_um2=1.8444e+05 cell_area_um2=10140 wire_length_um=1.2862e+06 power_mw=386.94 period_ns=0.678 setup_slack_ns=0.003296 hold_slack_ns=0.009307 timed_endpoints=55506 exceptions=14 excepted_endpoints=1326 max_delays_ns=6.544
    SIGNOFF PASS iwf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Project checks
--------------

Every project check passed on these layouts: ``make check-layout`` 15 of 15,
``check-layout-bad``, router DRC, scan shift (24 partition and 12 top chains),
four-state reset, reset split, the inside runs, loop, ``STORE_CFG`` runs,
pins, and the equivalence of both routed netlists, each with its bad input.
``make handoff`` wrote the views, and ``make check-handoff`` passed 102 of 102.
``make route`` afterwards, under ``9e4685d``, rebuilt the same final DEF of
both levels (the top's GDS differs in its header only).

============================== ================================== ==========================
check                          measured                           limit
============================== ================================== ==========================
flat setup, hold               +0.4 ps (func SS), +9.4 ps (FF)    met
SRAM hold                      worst +59.0 ps (FF)                met
``core_clk`` insertion         561.8 ps                           650 ps
skew in a domain, across       28.8 ps, 76.3 ps                   60 ps, 120 ps
SRAM clock lead                36.1 to 70.9 ps (SS)               25 to 75 ps
hold buffers                   4.57% (partition), 5.05% (top)     under 7%
SLVT share                     8.92%, 23.43%                      32%
partition utilization          67.9% (72.3% with tree and hold    60 to 68%
                               buffers)
channels                       9.72 to 10.15 um                   12 um
sum of static drops            2.656%                             3%
============================== ================================== ==========================

Release 2.0's two layout misses are gone. The partition's core tree is 9 ps
later, which moves every SRAM's lead up, and its cells shrank from 17,053 to
16,899 um2. Neither was aimed at. The flat setup slack of +0.4 ps is the
thinnest margin of the release.

Not run
-------

The kit has no antenna rules, so no antenna check ran. Sign-off's DRC covers
a drawn fifth of the windows. Equivalence is proved with ``scan_en`` = 0.
Neither level was signed off with the release bars. Every SRAM figure rests
on typical-only views.
