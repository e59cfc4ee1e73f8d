Release 1.1
===========

Release 1.1 adds ``LOF_COUNT`` to each partition by ECO 1 on the layouts of
release 1.0 (``runs/eco_1.rst``). Its candidate is commit ``06fd0cc``, and run
release-1.1 built and checked it. The run did not sign it off: the
partition's ECO reroutes 1,052 nets against its goal of 600, so sign-off's
goals check fails for ``iwf_chan_eco1``, and the top's levels check fails on
that partition verdict. Every other sign-off check passed at both levels, as
did every project check on the ECO layouts once the reset check's bad input
was mended (``02ab0b2``).

The run
-------

``make signoff`` ran once, end to end, in a clean clone of ``06fd0cc`` whose
``build/`` was an empty folder::

    make signoff SIGNOFF_CHAN_THREADS=12 SIGNOFF_TOP_THREADS=12 \
      SIGNOFF_CHAN_ARGS=--record SIGNOFF_TOP_ARGS=--record

``--release`` was not given, because ``signoff/pending`` held rows at that
commit, and the first whole run of each ECO configuration writes its figures
with ``--record``. The flow runs at its pinned 8 threads.

.. list-table:: Steps of release-1.1 (UTC, 2026-12-22)
   :header-rows: 1

   * - Step
     - Start
     - End
     - Minutes
     - Result
   * - Flow of release 1.0 and ECO 1 to GDS
     - 19:22:57
     - 19:32:55
     - 10.0
     - release 1.0's DEFs came out as route-12's (sha256 ``6dd44c11a98837f6``) and top-22's (``010218240be453dc``); the ECO partition's DEF is ``4c313103fca9020c``, the ECO top's ``d2c625914f418cc9``
   * - Whole sign-off of ``iwf_chan_eco1`` (signoff-15)
     - 19:32:56
     - 19:59:18
     - 26.4
     - SIGNOFF FAIL, 27 checks passed, goals failed
   * - Whole sign-off of ``iwf_eco1`` (signoff-16)
     - 19:59:30
     - 20:34:35
     - 35.1
     - SIGNOFF FAIL, 29 checks passed, levels failed
   * - Project checks on the ECO layouts (``make eco-own-checks``)
     - 20:34:35
     - 20:43:04
     - 8.5
     - ``ECO own checks: 1 failed`` (``check-reset-x-bad``, see below)
   * - ``make check-reset-x-bad`` on the ECO sources at ``02ab0b2``
     - 20:48
     - 20:48
     - 0.1
     - the check fails as it must
   * - ``make eco-handoff``
     - 20:48:45
     - 20:50:41
     - 1.9
     - 26 files and the manifest in ``build/eco1/handoff``
   * - ``make eco-check-handoff``
     - 20:50:42
     - 20:54:09
     - 3.4
     - 102 checks passed; every bad input failed for its own reason
   * - ``make eco-hold-record``
     - 20:56:03
     - 20:56:19
     - 0.3
     - ``runs/hold_record_1_1.rst``

The hand-off, the hold record and the repeated reset check ran in the same
build after ``git pull`` to ``02ab0b2``, which changed no input of a layout
stage. The manifest and the hold record name ``06fd0cc``, the commit that
built the layouts. The GDS files that the runs read are
``iwf_chan.final.gds`` (sha256 ``cfe6e446106b6112``) and ``iwf.final.gds``
(``192ba33fd6eee3f3``).

Sign-off verdicts
-----------------

Excerpt of the log of ``make signoff``, partition (signoff-15)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  bench        16 of 16 items passed, 139 s
    PASS  design       14 of 14 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 267 s
    PASS  crossings    11 of 11 items passed, 293 s
    PASS  frozen       7 of 7 items passed, 311 s
    PASS  equiv        5 of 5 items passed, 328 s
    PASS  electrical   13 of 13 items passed, 333 s
    PASS  parasitics   3 of 3 items passed, 338 s
    PASS  slack        39 of 39 items passed, 349 s
    PASS  corners      11 of 11 items passed, 354 s
    PASS  lvs          7 of 7 items passed, 423 s
    PASS  rtl          5 of 5 items passed, 479 s
    PASS  routing      5 of 5 items passed, 664 s
    PASS  exceptions   3 of 3 items passed, 1147 s
    PASS  constrained  19 of 19 items passed, 1148 s
    PASS  clocks       16 of 16 items passed, 1148 s
    PASS  sdc          21 of 21 items passed, 1149 s
    PASS  drc          3 of 3 items passed, 1218 s
    PASS  gatesim      24 of 24 items passed, 1297 s
    PASS  mutants      2 of 2 items passed, 1351 s
    PASS  power        4 of 4 items passed, 1485 s
    PASS  ir           2 of 2 items passed, 1582 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL iwf_chan_eco1 (not signed off): 27 passed; failed: goals; not applicable: macros, antenna, rebuilt, levels, faults, record

The goals check failed on one figure::

    fail nets_rerouted: 1052 (at most 600)

Top (signoff-16)::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 54 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  grid         7 of 7 items passed, 150 s
    PASS  parasitics   3 of 3 items passed, 172 s
    PASS  electrical   13 of 13 items passed, 174 s
    PASS  design       14 of 14 items passed, 176 s
    PASS  slack        45 of 45 items passed, 179 s
    PASS  crossings    12 of 12 items passed, 181 s
    PASS  corners      11 of 11 items passed, 182 s
    PASS  bench        22 of 22 items passed, 205 s
    PASS  frozen       26 of 26 items passed, 273 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  coverage     3 of 3 items passed, 294 s
    PASS  macros       15 of 15 items passed, 339 s
    PASS  gatesim      24 of 24 items passed, 382 s
    PASS  rtl          6 of 6 items passed, 471 s
    PASS  routing      6 of 6 items passed, 526 s
    PASS  power        10 of 10 items passed, 580 s
    PASS  clocks       25 of 25 items passed, 858 s
    PASS  exceptions   3 of 3 items passed, 858 s
    PASS  constrained  19 of 19 items passed, 859 s
    PASS  sdc          27 of 27 items passed, 864 s
    PASS  ir           2 of 2 items passed, 951 s
    PASS  mutants      2 of 2 items passed, 1132 s
    PASS  lvs          7 of 7 items passed, 1142 s
    PASS  drc          3 of 3 items passed, 2104 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL iwf_eco1 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The levels check failed because the partition's report says FAIL::

    fail iwf_chan: build/signoff/iwf_chan_eco1/report.json says FAIL

Frozen figures
--------------

Sign-off's frozen check compares each ECO layout with its start DEF
(route-12 and top-22). Fill cells are not counted.

.. list-table:: Frozen figures of release 1.1 against their goals
   :header-rows: 1

   * - Figure
     - ``iwf_chan``
     - Goal
     - ``iwf``
     - Goal
   * - cells added
     - 119
     - at most 400
     - 0
     - 0
   * - cells removed
     - 0
     - at most 200
     - 0
     - 0
   * - cells resized
     - 3
     - at most 16
     - 6
     - at most 16
   * - cells moved
     - 0
     - 0
     - 0
     - 0
   * - nets rerouted
     - 1,052 (missed)
     - at most 600
     - 0
     - 0

The 119 cells are the patch's 116, two delay cells of the resets and the scan
enable buffer. The resized cells are the registers behind outputs that took
the SLVT flavour. Of the 1,052 rerouted nets, 119 are new, 42 are old nets
whose pins changed, and 891 kept their pins and were ripped up and routed
again by the detailed router while it repaired its violations around the new
wires. Ports, pins, pin order, outline, placement and the clock tree show no
change beyond the 17 new sinks listed under ``except``.

Timing
------

.. list-table:: Worst slack of release 1.1 (ps)
   :header-rows: 1

   * - Level
     - Setup, SS
     - Hold, FF
     - Where hold is worst
   * - ``iwf_chan`` (signoff-15)
     - +18.0 (func)
     - +2.2 (shift), +4.1 (func)
     - ``core_rst_n`` to ``u_line.u_config.cfg_err`` (shift); ``lof_count[0]`` to ``lof_count[10]`` SI (func)
   * - ``iwf`` (signoff-16)
     - +18.5 (func)
     - +3.3 (both modes)
     - ``u_merge.osu_data[46]`` to ``u_merge.slot[3][11][12]`` SI
   * - flat, top with partitions (layout checks)
     - +1.4 (func)
     - +3.8 (both modes)
     -

Hold is thinner than in release 1.0 (+11.7 and +12.5 ps at the levels,
+11.9 ps flat). At the partition the new paths set it: the reset copies that
reach the patch through one delay cell, and the scan links between the new
registers. At the top the register behind ``osu_data[46]``, which took the
SLVT flavour, launches its scan link to the next flop faster. Flat setup is
+1.4 ps against +12.6 ps in release 1.0.

Project checks on the ECO layouts
---------------------------------

``make eco-own-checks`` runs the release's own checks on the ECO tree. The
layout checks (``build/eco1/layout_checks/report.txt``)::

    PASS flat_parasitics: top and 4 partitions annotated in 6 sessions, 137 drivers left without parasitics
    PASS flat_setup: func SS 1.4 ps, shift SS 228.6 ps
    PASS flat_hold: func SS 14.5 ps, func TT 9.3 ps, func FF 3.8 ps, shift SS 14.5 ps, shift TT 9.3 ps, shift FF 3.8 ps
    PASS macro_hold: func SS 2832 inputs, worst 201.3 ps at u_ps_3_0.u_ram/wdata_in[6], 0 failing, 512 untimed; func TT 2832 inputs, worst 118.3 ps at u_ps_3_0.u_ram/wdata_in[3], 0 failing, 512 untimed; func FF 2832 inputs, worst 72.4 ps at u_ps_3_0.u_ram/wdata_in[13], 0 failing, 512 untimed; shift SS 2832 inputs, worst 201.3 ps at u_ps_3_0.u_ram/wdata_in[6], 0 failing, 512 untimed; shift TT 2832 inputs, worst 118.3 ps at u_ps_3_0.u_ram/wdata_in[3], 0 failing, 512 untimed; shift FF 2832 inputs, worst 72.4 ps at u_ps_3_0.u_ram/wdata_in[13], 0 failing, 512 untimed
    PASS insertion: worst 501.2 ps (func SS), limit 650 ps
    PASS skew_domain: worst 26.5 ps (func FF line0_clk u_chan0), limit 60 ps
    PASS skew_hierarchy: worst 64.2 ps (func SS core_clk), limit 120 ps
    PASS sram_clock_lead: 64 pins lead by 33.8 to 65.5 ps, window 25 to 75 ps
    PASS hold_buffers iwf_chan: 8462 buffers, 609.4 of 16365.4 um2 (3.72%), limit under 7%
    PASS hold_buffers iwf: 5673 buffers, 421.4 of 10072.9 um2 (4.18%), limit under 7%
    PASS slvt_share iwf_chan: 6541 of 100790 cells (6.49%), limit 32%
    PASS slvt_share iwf: 17400 of 77141 cells (22.56%), limit 32%
    PASS utilization iwf_chan: 66.5% of 23385.2 um2 of rows without the tree and hold buffers (70.0% with them), window 60 to 68%
    PASS channel_width: 10.152, 9.720, 10.152 um, limit 12 um
    PASS ir_sum: partition 0.482% + top 1.717% = 2.199%, limit 3%
    
    15 passed, 0 failed

Router DRC listed no violation in either level. Scan shift passed through all
24 chains of the partition, chain 13 with 980 flops, and all 12 of the top
(``36 passed, 0 failed``). Equivalence of the ECO netlists to the patched RTL
passed (partition 21 s, top 7 s), and the changed copy was caught. The pin
check passed at both levels. The bench runs inside the partitions passed
(``lof_count``, ``lof_edges``, ``lof_saturation``) and failed as they must on
the frozen RTL and on the copy in which a loss wins over a write. The
four-state reset check passed (79 outputs), but its bad input failed for
another reason: the deliberate merge bug did not apply to the patched copy of
the sources, whose files lie under ``build/eco1/src``. ``02ab0b2`` lays the
copy out from the sources' root, and the bad input then failed as it must.

Hand-off
--------

``make eco-check-handoff`` read back every view of both levels and compared
each port group through each mode's model with the routed level in the same
mode: 102 checks passed. No judged group misses through its own mode's model.
The top's ``osu`` group has +5.0 ps of setup through its functional SS model
(release 1.0: -0.5 ps) and the partition's ``macro_out`` group +22.7 ps
(release 1.0: -9.3 ps), because the registers behind those outputs took the
SLVT flavour. Once the shared-clock credit is counted, model and layout agree
within 2.9 ps on every judged group (the top's ``ring_out`` setup at SS).

DRC draw with another seed
--------------------------

A second draw of 10 um windows ran on the GDS of release 1.1 at each level::

    signoff run signoff/iwf_chan_eco1.toml --only drc --seed 3 -j 3 --out build/drc_seed3/iwf_chan_eco1
    PASS  drc          3 of 3 items passed, 708 s
            note: the deck ran on 51 of the die's 252 windows; --seed draws others
            note: 29037 markers lie in 13 rules that stock blocks break too, and are not judged

The partition's windows, as ``scripts/drc/windows.py`` lists them by column
and row of the 10 um grid (``runs/drc_windows_1_1.txt`` has both levels'): (9,7), (4,3), (8,7), (5,10), (1,8), (1,4), (4,11),
(5,6), (2,4), (5,7), (2,6), (14,11), (1,11), (2,3), (10,8), (8,6), (13,5),
(3,10), (3,4), (4,6), (3,5), (14,5), (15,1), (12,1), (13,11), (14,3), (16,3),
(16,1), (16,8), (14,1), (16,6), (10,2), (17,7), (16,0), (6,10), (6,0), (0,7),
(11,9), (13,12), (5,1), (9,10), (16,9), (2,12), (8,11), (7,3), (2,0), (5,12),
(0,12), (17,11), (17,10). The first, (9,7), holds the patch's centre at
(92.5, 77.3) um, and (8,7), (10,8) and (8,6) lie beside it.

The top's draw ran on its own after the release run::

    signoff run signoff/iwf_eco1.toml --only drc --seed 3 -j 8 --out build/drc_seed3/iwf_eco1
    PASS  drc          3 of 3 items passed, 2280 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_64x64
            note: the deck ran on 380 of the die's 1900 windows; --seed draws others
            note: 246485 markers lie in 16 rules that stock blocks break too, and are not judged

Both draws end with SIGNOFF PARTIAL, as any ``--only`` run does, and find no
violation in their windows. An earlier start of the top's draw at -j 3 was
stopped after 32 minutes to run it at -j 8, and gave no verdict.

What release-1.1 did not check
------------------------------

Release 1.1 is not signed off, for the rerouted nets alone. Beyond that, the
limits of release 1.0's checks stand as ``runs/release_1_0.rst`` lists them:
DRC on drawn windows, no LVS deck or antenna rules in the kit, equivalence with
``scan_en`` at 0, crossings by structure, the SRAMs' typical-only views. In
addition, the crossing from ``line_rst_n`` to ``in_frame_last`` is listed with
its reason and not verified by sign-off (review row E1-13), and the
tree-stage hold repair was not measured again, since the ECO leaves release
1.0's tree stage as it was.
