Release 1.0
===========

Release 1.0 of Chamaeleon-IWF is commit ``ed3732b``. This record gives the run
that signs it off (release-1), its figures and what it did not check.

The run
-------

``make signoff`` ran once, end to end, in a clean clone of ``ed3732b`` whose
``build/`` was an empty folder::

    make signoff SIGNOFF_CHAN_THREADS=14 SIGNOFF_TOP_THREADS=14 \
      SIGNOFF_CHAN_ARGS=--release SIGNOFF_TOP_ARGS=--release

With ``--release`` each level's whole sign-off run applies the release bars
and compares its figures with ``runs/signoff.csv``; nothing was pending at
either level (``signoff/pending`` is empty at ``ed3732b``). The flow runs at
its pinned 8 threads. ``make handoff``, ``make hold-record``, ``make
check-handoff`` and ``make check-handoff-bad`` followed in the same build.

.. list-table:: Steps of release-1 (UTC, 2026-12-21 and 22)
   :header-rows: 1

   * - Step
     - Start
     - End
     - Minutes
     - Result
   * - Flow of both levels to GDS
     - 23:17:14
     - 23:32:34
     - 15.3
     - the partition's DEF is route-12's (sha256 ``6dd44c11a98837f6``), the top's is top-22's (``010218240be453dc``)
   * - Whole sign-off of ``iwf_chan`` (signoff-13)
     - 23:32:34
     - 00:24:27
     - 51.9
     - SIGNOFF PASS, 28 checks passed
   * - Whole sign-off of ``iwf`` (signoff-14)
     - 00:24:27
     - 01:34:53
     - 70.4
     - SIGNOFF PASS, 30 checks passed
   * - Project checks of ``make signoff``
     - 01:34:53
     - 01:52:43
     - 17.8
     - ``signoff: 0 failed``
   * - ``make handoff``
     - 01:52:43
     - 01:56:51
     - 4.1
     - 20 views and the manifest
   * - ``make hold-record``
     - 01:56:51
     - 01:59:35
     - 2.7
     - ``runs/hold_record.rst``

The layouts that were signed off are the GDS files that the runs read, and
the hand-off views carry the same files: ``iwf_chan.final.gds`` (sha256
``7badf9a667a42575``) and ``iwf.final.gds`` (``cd20f048284b5b9e``). The GDS
hash changes with every rebuild, because the stream carries its time of
writing; the DEFs do not.

Sign-off verdicts
-----------------

Excerpt of the log of ``make signoff``, partition (the seconds count from the
run's start)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 80 s
    PASS  size         2 of 2 items passed, 99 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  structure    7 of 7 items passed, 123 s
    PASS  bench        14 of 14 items passed, 192 s
    PASS  grid         7 of 7 items passed, 208 s
    PASS  coverage     3 of 3 items passed, 247 s
    PASS  equiv        5 of 5 items passed, 484 s
    PASS  crossings    10 of 10 items passed, 489 s
    PASS  lvs          7 of 7 items passed, 781 s
    PASS  rtl          5 of 5 items passed, 784 s
    PASS  parasitics   3 of 3 items passed, 850 s
    PASS  electrical   13 of 13 items passed, 851 s
    PASS  slack        39 of 39 items passed, 861 s
    PASS  corners      11 of 11 items passed, 862 s
    PASS  drc          3 of 3 items passed, 2013 s
    PASS  gatesim      20 of 20 items passed, 2238 s
    PASS  mutants      2 of 2 items passed, 2281 s
    PASS  routing      5 of 5 items passed, 2286 s
    PASS  exceptions   3 of 3 items passed, 2679 s
    PASS  constrained  19 of 19 items passed, 2680 s
    PASS  clocks       16 of 16 items passed, 2680 s
    PASS  sdc          21 of 21 items passed, 2682 s
    PASS  power        4 of 4 items passed, 2923 s
    PASS  ir           2 of 2 items passed, 3111 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_throughput_permille=1000 synth_cells=83732 die_area_um2=24057 core_area_um2=23385 cell_area_um2=16351 wire_length_um=7.0196e+05 power_mw=27.516 period_ns=0.678 setup_slack_ns=0.015088 hold_slack_ns=0.011717 timed_endpoints=92749 exceptions=14 excepted_endpoints=4256 max_delays_ns=6.078
    SIGNOFF PASS iwf_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 67 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  placement    4 of 4 items passed, 88 s
    PASS  design       14 of 14 items passed, 124 s
    PASS  grid         7 of 7 items passed, 186 s
    PASS  crossings    12 of 12 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 207 s
    PASS  bench        20 of 20 items passed, 208 s
    PASS  macros       15 of 15 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  parasitics   3 of 3 items passed, 425 s
    PASS  electrical   13 of 13 items passed, 428 s
    PASS  slack        45 of 45 items passed, 434 s
    PASS  corners      11 of 11 items passed, 437 s
    PASS  gatesim      20 of 20 items passed, 537 s
    PASS  power        10 of 10 items passed, 702 s
    PASS  rtl          6 of 6 items passed, 878 s
    PASS  routing      6 of 6 items passed, 1010 s
    PASS  ir           2 of 2 items passed, 1716 s
    PASS  mutants      2 of 2 items passed, 1831 s
    PASS  exceptions   3 of 3 items passed, 1972 s
    PASS  clocks       25 of 25 items passed, 1973 s
    PASS  constrained  19 of 19 items passed, 1974 s
    PASS  sdc          27 of 27 items passed, 1978 s
    PASS  lvs          7 of 7 items passed, 2435 s
    PASS  drc          3 of 3 items passed, 4210 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_throughput_permille=1000 synth_cells=36919 die_area_um2=1.8659e+05 core_area_um2=1.8444e+05 cell_area_um2=10073 wire_length_um=1.2922e+06 power_mw=384.86 period_ns=0.678 setup_slack_ns=0.020123 hold_slack_ns=0.012468 timed_endpoints=55484 exceptions=14 excepted_endpoints=1330 max_delays_ns=6.695
    SIGNOFF PASS iwf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's levels check read signoff-13's report of the same partition GDS.
Both runs' record checks matched ``runs/signoff.csv`` within 2%: the
partition's figures are those of signoff-4, and the top's were recorded by
signoff-12 on top-21, from which top-22 differs only in its scan stitch
(setup +20.1 against +17.2 ps, hold +12.5 against +10.8 ps, cell area 10,073
against 10,138 um2).

Project checks
--------------

Each ran in ``make signoff`` after the two sign-off runs; each check that has
a bad input was also seen to fail on it.

.. list-table:: Project checks of release-1
   :header-rows: 1

   * - Check
     - Result
     - Bad input
   * - ``check-router-drc``
     - no violation in either level's router DRC report
     - (in the landing checks: one short, caught)
   * - ``check-layout``
     - 15 of 15 passed: flat setup +12.6 ps (func SS), flat hold +11.9 ps (FF), SRAM input hold +72.4 ps (FF), insertion 501.2 ps, skew 21.6 and 64.3 ps, SRAM lead 33.8 to 65.5 ps, hold buffers 3.73% and 4.18%, SLVT 6.47% and 22.55%, utilization 66.5%, channels 9.72 to 10.15 um, static drops 0.482% + 1.717% = 2.199%
     - ``check-layout-bad``: every item failed for its own reason
   * - ``check-scan-shift``
     - 36 chains shifted: 24 of 924 to 964 flops in the partition, 12 of 816 to 939 at the top
     - chain 5 broken, caught on chain 5 alone
   * - ``check-reset-x``
     - 79 passed, 0 failed: no control output unknown after reset (3,583 core and 300 ring cycles sampled)
     - ``osu_valid`` unknown, caught
   * - ``check-equiv-final``
     - the partition's routed netlist equals its RTL, 46 s
     - a changed gate, caught (298 s)
   * - ``check-equiv-top``
     - the top's routed netlist equals its RTL, 15 s
     - a changed gate, caught (86 s)
   * - ``check-pins``
     - 2 of 2: pin orders and black boxes of both levels match the routed netlists and LEFs
     - a moved pin and a narrow bus, both caught

Hand-off views
--------------

``make handoff`` wrote the 20 views of the two levels into
``build/handoff/`` with ``MANIFEST.txt``, which names commit ``ed3732b`` and
the runs route-12 and top-22; each level's GDS in it is the signed-off file.
``make check-handoff`` (246 s) read every view back: the GDS of each level,
each LEF with the kit's technology LEF, and each Liberty model in the timer
with the delivered SDC at SS, TT and FF, and compared each port group's slack
through the model with the routed level: 84 checks passed, 0 failed.
``make check-handoff-bad`` failed every check for its own reason (a model with
``osu`` shifted by 12 ps among them).

.. list-table:: Port groups of the top where the model and the routed top differ most (ps, SS)
   :header-rows: 1

   * - Group
     - Check
     - Model
     - Routed
     - Credit for the shared clock path
     - Residual
   * - ``osu``
     - setup
     - -0.5
     - +12.6
     - +12.5
     - -0.6
   * - ``xc_out``
     - setup
     - +13.0
     - +51.3
     - +37.0
     - -1.3
   * - ``ring_out``
     - setup
     - +3419.1
     - +3471.8
     - +49.8
     - -2.9

Every judged group agrees within 5 ps once the routed level's credit for the
clock path that launch and capture share is counted (largest residual 2.9 ps
at ``ring_out``). The models cannot give that credit, so through the top's
SS model ``osu_*`` shows setup 0.5 ps short, where the routed top meets it by
12.6 ps in the same comparison (the flow's mode, which the models are
written in) and sign-off's output setup check in func mode by 62.7 ps. The reset groups are not judged: the models cannot carry the reset
bounds, which count from the pin with the clock latency left out.

Figures
-------

.. list-table:: Release figures (release-1)
   :header-rows: 1

   * - Figure
     - ``iwf_chan`` (route-12, signoff-13)
     - ``iwf`` (top-22, signoff-14)
   * - Setup slack, worst of func and shift at SS, TT, FF
     - +15.1 ps (output ``es_rsel[1]``, func SS)
     - +20.1 ps (``u_merge.osu_data[388]``, func SS)
   * - Hold slack, worst of both modes
     - +11.7 ps (FF)
     - +12.5 ps (FF)
   * - Static drop, VDD and VSS
     - 0.482% and 0.451% (limit 0.5%)
     - 1.717% and 1.617% (limit 2.5%)
   * - Power on the workload, func at TT
     - 27.52 mW
     - 384.9 mW (each partition at its own 27.52 mW; SRAMs as stated in the configuration)
   * - Cell area, die area
     - 16,351 um2 of standard cells; 24,057 um2 (goal 24,060)
     - 10,073 um2 of standard cells besides SRAMs and partitions; 186,592 um2 (goal 186,600)
   * - Synthesized cells
     - 83,732
     - 36,919 besides the partitions
   * - Timed ends, exceptions
     - 92,749 ends, 14 exceptions over 4,256 ends
     - 55,484 ends, 14 exceptions over 1,330 ends
   * - Bench, coverage, mutants
     - 10 runs pass; lines 98.3%, branches 97.2%; mutants 27 of 30, control 19 of 20
     - 10 runs pass, throughput 1000 permille; lines 98.5%, branches 97.6%; mutants 29 of 30, control 19 of 20
   * - Hold buffers (``runs/hold_record.rst``)
     - 8,462, 609.4 um2, 3.73%
     - 5,673, 421.4 um2, 4.18%

What release-1 did not check
----------------------------

Nothing failed in release-1. Sign-off's own notes say what its checks left
out or estimated, and they stand as limits of this release:

- DRC runs the flow's KLayout deck on a sample of windows of 10 um: 51 of the
  partition's 252 and 380 of the top's 1,900, drawn by the run's seed; the
  other windows were not checked in release-1. Markers of the rules that
  stock blocks break too (28,816 in the partition, 250,640 at the top) are
  not judged. After release-1, a second draw on the same GDS files
  (``signoff run ... --only drc --seed 2``, verdict PARTIAL as for any
  ``--only`` run) passed on another 51 windows of the partition (1,177 s at
  -j 4; 28,377 markers in 13 stock rules not judged); the top's second draw
  was stopped unfinished, for time, and gives no verdict.
- The kit has no LVS deck and no antenna rules. LVS traces the GDS's metal
  and vias to every cell pin, supplies too, and extracts no device; at the
  top the partitions are traced to their pins and not checked inside, and
  the SRAMs are black boxes taken as their LEF pins.
- Equivalence (``equiv``, ``rtl``) is proved with ``scan_en`` at 0, so the
  scan outputs are not compared; the scan shift check stands for the chains.
- Crossings are judged by structure; Gray coding, pulse widths and data
  stability are left to the bench. The reset inputs ``core_rst_n`` and
  ``line*_rst_n`` and the static ``scan_in`` are listed with a reason and not
  verified. The top's run does not see crossings inside ``iwf_chan``, which
  the partition's own run judges.
- The top is timed with the partition's Liberty views, not flat; the flat
  timing of the project's layout check covers the hierarchy.
- The SRAMs' views are typical only, so every SRAM path, the SRAM clock lead,
  the power and the static drop are estimates. One set of RC rules serves the
  slow and the fast corner.
- The static drop is taken with ideal supplies at the pins (M6 at the
  partition, M9 at the top); the chip's grid up to the pins is not included.
- Power takes its activity from a run without cell delays, so glitch power is
  left out.
- Nets with a non-default rule were held to the LEF's spacing, not to the
  rule's own.
- Mutants left alive: three of 30 in the partition and one control mutant,
  one of 30 and one control mutant at the top, listed in the sign-off
  reports; ``runs/bench_and_mutants.rst`` says why no run reaches them.
