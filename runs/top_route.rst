Top clock tree and routing
==========================

The top was built with ``make route`` on the routed partition (route-5, the
partition of route-4 placed again with the scan stitch's supply connection),
whose views were written from its final database with the tree propagated and
the wires extracted. The top places in about 3 minutes and builds its tree
with repair in about 4 minutes at 8 threads.

SRAM clock pins (top-1)
-----------------------

The SRAM clock pins are taken off the tree and hung on the leaf of the nearest
top register afterwards. In the first tree, eight of the 32 pins found no such
register and went back on the root net::

   sram_clocks: u_es_0_0.u_ram/clk on core_clk
   sram_clocks: u_es_1_0.u_ram/clk on clknet_leaf_46_core_clk

Those SRAMs were clocked about 400 ps ahead of the partitions, and setup after
the tree read -1139 ps (``u_chan3/ps_rdata1[47]``). Such a pin now goes to
the nearest leaf of the same tree, and all 32 pins sat on leaf nets in top-2.

Tree and repair (top-2)
-----------------------

.. list-table:: Trees of the top, as the tree builder reports them
   :header-rows: 1

   * - Clock
     - Sinks
     - Latency (ps)
     - Skew (ps)
   * - ``core_clk``
     - 9,259
     - 295.9 to 423.6
     - 127.7
   * - ``xc_clk``
     - 1,632
     - 441.0 to 447.4
     - 6.4
   * - ``ref_clk``
     - 67
     - 131.9 to 132.4
     - 0.5
   * - ``ring_clk``
     - 76
     - 122.0 to 123.8
     - 1.8
   * - ``line0_clk`` to ``line3_clk``
     - 1 each
     - 6.6
     - 0

The line clocks have no buffer of their own beyond the port's, since each
drives one partition pin. The skew of ``core_clk`` counts the partitions'
clock pins with the insertion of their views.

After the tree the flow's session read -216.6 ps of setup and -369.2 ps of
hold. Repair ended at -120.9 ps of setup (``u_chan3/es_rdata[18]``) and
-135.4 ps of hold at the phase-state SRAMs' write address
(``u_ps_3_0.u_ram/waddr_in[2]``), and inserted 15,182 hold buffers. The SRAMs
on the register tree are clocked later than the partition flops that drive
them, so the partitions' minimum output delay does not cover their hold. The
plan wants them about 50 ps ahead, which needs them on an earlier branch of
the tree, not on its leaves.

Global route (top-2)
--------------------

Global routing stopped at pin access::

   [ERROR DRT-0073] No access point for u_es_3_0.u_ram/rd_out[0] (fakeram_256x128). 5936 pins have none

All 5,936 pins of the 16 elastic-store banks had no access point. Their pins
are 24 nm squares on M4, and the banks stood at y = 151.74 um, on the row grid
but 12 nm off the M4 track grid (pitch 48 nm, offset 12 nm), so that no track
ran through a pin. With the banks on a multiple of 2.16 um, which is on both
grids (top-3), their pins had access, and global routing stopped at the
phase-state SRAMs instead::

   [ERROR DRT-0073] No access point for u_ps_3_1.u_ram/rdata_out[0] (fakeregfile_64x64). 1664 pins have none

Their pins have the same offset in the LEF, so the phase-state column was put
on the same grid (top-4). top-3 repaired the tree to -57.0 ps of setup and
-58.7 ps of hold in the flow's session, with 14,440 hold buffers.

Global route (top-4)
--------------------

With all SRAMs on the 2.16 um grid, global routing passed pin access. Its
first routes left 14 gcell edges above their adjusted capacity, all on M6 and
all with free tracks, at 18.0% of the routing resources (M6 at 44.2%). The
tightest area needed 98% of what detailed routing can fill. After the tree,
repair in the flow's session ended at -335.9 ps of setup and -212.2 ps of
hold, with 15,008 hold buffers, so the top is far from timing closure: the
SRAM clocking that the plan asks for (about 50 ps ahead of the partition
flops) is not built yet, and the hold buffers at the SRAM inputs are far over
the 7% budget.

Repair on global routes ended at -307.8 ps of setup (``u_chan3/es_rdata[2]``)
and -158.0 ps of hold (``u_es_3_3.u_ram/wd_in[102]``), after 3,839 more hold
buffers, and left 7 gcell edges above their adjusted capacity, all with free
tracks. Detailed routing was not started, because timing is far from met,
so the top has no routed DEF or GDS yet. The global-route stage took about a
minute.

SRAM branches (top-5)
---------------------

The SRAM clock pins are now taken off before the tree and put on a branch of
their own afterwards (``flow/scripts/top_clocks.tcl``). For each channel the
branch starts at the net of the partition's ``core_clk`` pin, with a root
buffer in the middle of the macro group and one buffer beside each macro. The
partition pin passes two buffers of its own, and each line clock one. Trials
on the tree database of top-4 led to the two stages: a single buffer for a
whole group drove 224 fF with a slew of 330 ps at SS, and one buffer for each
macro fed straight from the partition's net saw 200 ps of slew at its input.

The tree builder's hook printed the SRAM pins at 383 to 467 ps and the
partition pins at 326 to 371 ps at SS on placement wires, so the macros lead
the partition flops (pin plus up to 115 ps inside) by 19 to 58 ps. With
them, repair after the tree needed 4,105 hold buffers where top-4 needed
15,008, and at global route the flow timed every clock met, one corner a
session with ``report_stage.tcl``:

.. list-table:: Global route, top-4 against top-5
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold buffers
   * - top-4
     - -307.8
     - -158.0
     - 18,847
   * - top-5
     - +15.5
     - +12.1
     - 6,106

Detailed routing then stopped at pin access of the partitions::

   [ERROR DRT-0073] No access point for u_chan3/node_out_data[0] (iwf_chan). 3724 pins have none

The partitions stood on the site grid (0.054 um) only, and their M5 pins fell
between the top's M5 tracks (pitch 0.048 um). They are now placed on a step of
0.432 um, which is a whole number of both.

Detailed routing (top-6 and top-7)
----------------------------------

top-6 routed in about 100 s and reported 47 violations, all ``Metal
Spacing`` between VDD and VSS straps on M8 and M9. The 1.6 um straps stood
0.4 um apart, and the technology asks for 1 um beside wires of 1 um and wider
that run side by side for 1.8 um or more. With 1 um between them (top-7) the
router reported no violation, and the whole top took 8.5 minutes from the
floorplan to the merged GDS at 8 threads.

Sign-off's slack and electrical checks on top-7 (``--only
slack,electrical,clocks``) passed the functional mode at every corner
(setup +12.9 ps at SS, hold +9.4 ps at FF) and every electrical item. The
shift mode failed:

.. list-table:: Shift-mode misses on top-7
   :header-rows: 1

   * - Check
     - Worst (ps, SS / TT / FF)
     - Endpoints
     - Where
   * - removal
     - -118 / -102 / -89
     - 6 of 12
     - ``u_ref_reset.stage[1]`` to ``u_ref_reset_core.stage[0]/RESETN``
   * - hold
     - -217 / -162 / -132
     - 112
     - ``u_ref_time.count_gray`` into its synchronizer
   * - output hold
     - -7 / -16 / -21
     - 1
     - ``u_ring_master.request_data[21]`` to ``scan_out[105]``

All three cross from the reference or ring clock into the core clock, which
the shift mode times as one clock. The flow's mode had cut their hold checks
with the functional mode's false paths, so nothing repaired them.

Crossings held in the flow's mode (top-8)
-----------------------------------------

The flow's mode kept the crossings' hold checks (top-8), and sign-off's slack
check then missed by far less:

.. list-table:: Sign-off misses, top-7 against top-8
   :header-rows: 1

   * - Check
     - top-7 (ps)
     - top-8 (ps)
   * - setup, func, SS
     - met
     - -12.7, 7 merge inputs from ``u_chan3/osu_data``
   * - removal, shift
     - -118 at the reference reset's core synchronizer
     - -22 at ``u_core_reset.stage[0]``, from ``core_rst_n``
   * - hold, shift
     - -217 into the reference count's synchronizer
     - met
   * - output hold, shift
     - -21 at ``scan_out[105]``
     - -26 at ``scan_out[105]``

The structure and crossings checks passed once the lockup latches and the
crossings were listed. The partition views of top-8 and earlier were written
without wires (see ``runs/partition_route.rst``), so their boundary timing is
not a result.

Routed top on routed partition views (top-9)
---------------------------------------------

top-9 is built on route-10, whose views are written with the routed wires in
the timer. Its partition pins sit at 327 to 355 ps at SS after the tree, and
the routed view puts the partition flops 141 ps behind the pin. The flow's
mode holds the resets 20 ps from the pin, and setup is repaired with 15 ps to
spare. The port repair stage found no port to repair, and the router reported
no violation.

Sign-off's slack check (``build/signoff/iwf.timing-9``) passed every item in
both modes at SS, TT and FF: setup +15.1 ps at SS and hold +4.1 ps at FF in the
functional mode. Its only failure was the pending row of top-8, under which
nothing failed any more, and the row is removed.

Flat timing with the partitions (``make check-layout``) shows what the
levels' own runs cannot: the top spends 374 ps of the reset's 678 ps bound at
SS in reaching a partition's ``core_rst_n``, 212 ps of it in seven hold
buffers, so 1,525 reset endpoints inside the partitions miss the bound by up
to 61.4 ps. The elastic-store banks lead the partition flops by up to 89.6 ps
at SS, where the branches were sized on views without wires. Both stand in
``signoff/pending``.
Whole sign-off of top-9
-----------------------

The first whole ``signoff run`` of top-9 (-j 3, beside the landing checks and
the partition's run) was killed by the kernel for lack of memory after 43
minutes, its Python process at 15 GB. Run again alone (-j 6,
``build/signoff/iwf``), it had passed lock, size, structure, placement,
design, grid, crossings, equivalence, parasitics, slack (45 of 45 items),
corners and bench when this record was written, and failed electrical:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 882 s
           fail slew/func/SS: 28 pins over; worst load_slew47353/A 0.4313 ns (at most 0.32), u_chan3/es_wdata[101] 0.4313 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 896 s

The pins are the partition's write-data outputs to the banks and the load
buffers that the top's repair put behind them. The routed partition view
gives those outputs the drive of the partition's port buffers, which the
top's nets to the four banks load beyond the limit. The earlier runs of the
top read partition views without wires and did not show it. The remaining
checks had not ended.

Write-data drive, SRAM branch delay and the resets (top-10 to top-12)
----------------------------------------------------------------------

Three changes followed the flat timing of top-9 and its whole run:

* the SRAM branches get one BUFx12f ahead of their roots, which moves the
  macro clocks about 22 ps later (424.1 ps at ``u_es_0_0.u_ram/clk`` after the
  tree, against 402.0 ps in top-9);
* the flow's mode no longer holds the resets at the partitions' reset pins,
  where the view's hold check counted the clock insertion at the pin and
  the repair put seven hold buffers (212 ps) on each reset into a partition;
* the partition's outputs are driven from beside their pins (route-12).

top-10 had the first change on route-11's views, and top-11 the first two;
both were built only to read the tree's arrivals and were not judged. top-12
has all three on route-12's views. It was built in 8 minutes at 8 threads;
the port stage buffered 19 of the top's own outputs and found no hold miss.

Flat timing and the layout checks on top-12 with route-12
(``make check-layout``) passed every check that they could run:

.. list-table:: Flat timing, top-9 and top-12 (ps)
   :header-rows: 1

   * - Mode and corner
     - setup, top-9
     - setup, top-12
     - hold, top-9
     - hold, top-12
   * - func SS
     - -61.4
     - +12.7
     - +19.9
     - +29.3
   * - func FF
     - +181.7
     - +184.6
     - -3.7
     - +1.8
   * - shift SS
     - +364.5
     - +368.7
     - -158.7
     - +29.3
   * - shift FF
     - +610.5
     - +615.2
     - -109.5
     - +1.8

The shift figures of top-12 are read with the flat constraints' new shift
exception, which leaves out the data pins that another clock's registers
drive, since shift captures only the scan inputs. The SRAM clock pins lead
the partition flops by 32.5 to 68.9 ps at SS, inside the window of 25 to
75 ps. The hold buffers, now counted with the port stage's, take 6.55% of the
top's cell area, and SLVT cells are 25.46% of its cells. Only the sum of the
static drops could not run, because neither level's whole run had ended.

Whole sign-off of top-12
------------------------

The first whole ``signoff run`` of top-12 with ``--record`` (-j 6, beside the
partition's runs, 2 hours 36 minutes) passed 24 checks: lock, size, design,
structure, placement, equivalence, grid, crossings, bench, coverage,
parasitics, slack (45 of 45 items, setup +25.6 ps at SS and hold +7.6 ps at
FF), corners, routing, RTL, macros, LVS, exceptions, clocks, constrained,
sdc, mutants, DRC and goals. DRC took most of the time: the deck ran on 380
of the die's 1,900 windows, about two hours at six cores. The electrical
check met every item, and failed only because the pending row for the slew
of top-9 had nothing left to cover. Four checks failed for other reasons:

.. code-block:: text

   ERROR power        0 of 1 items passed, 2058 s
           error run: macro.report: there is no file build/signoff/iwf_chan/report.json
   FAIL  gatesim      0 of 20 items passed, 2288 s
           fail synth/test=workload: fails from seed1: %Error: chan_compact.sv:608: Assertion failed in iwf_tb.dut.u_u_chan0.u_line.u_compact.g_check[2]: 'assert' failed.
   ERROR levels       0 of 1 items passed, 0 s
           error run: macro.report: there is no file build/signoff/iwf_chan/report.json
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row iwf:record: remove the row

Power, IR and levels read the partition's own whole run, which was being made
again at the time and had emptied its folder. The gate-level simulation
stopped at 1 ns on its first random start, in every run: the partition,
simulated as its RTL at the top, kept random values in its reset
synchronizers, because the bench held its resets low from time zero and an
asynchronous clear in simulation needs an edge. The bench now starts its
resets high and drops them at 10 ps, before the first clock edge, and
sign-off's gatesim alone on top-12 then passed 20 of 20 items. The figures of
this run stand in ``runs/signoff.csv``.

The second whole run of top-12 (-j 14, alone on the machine, started once the
partition's report stood again) passed lock, slack (45 of 45), electrical,
gatesim (20 of 20), power (10 of 10), RTL, routing, exceptions, clocks,
constrained, sdc, mutants, bench, coverage and equivalence among others, and
failed IR:

.. code-block:: text

   FAIL  ir   VDD 6.5554% at u_ps_3_1.u_ram, VSS 6.844% at u_ps_3_0.u_ram, against 2.5%

The machine was shut down while the DRC deck was at about 78 of its 380
windows, so DRC, levels and record have no verdict from this run. The build
folder went with it; the runs from here on start from a clean build.

Static drop of top-12
---------------------

The worst drop sits at the eight phase-state register files (``u_ps_*``,
8.36 x 28 um, supply pins on M4), 43 to 46 mV at about 1.5 mW each. Their
supply climbed through the SRAM grid's M5 straps and M6 straps at 10.8 um to
the die's M7 straps, also at 10.8 um, which cross an 8.4 um wide macro once
at best: one via stack carried each macro's current. The top's own cells
drop up to 2.8% in 262 cells of the channel between ``u_es_1_0`` and
``u_es_1_1``, whose rails took their supply from M5 straps 10.8 um apart.

The grid now gives the register files a macro grid of their own: M5 at
2.16 um, M6 and M7 at 2.7 um, and the M7 straps land on the die's M8 mesh.
The die's M5 straps stand at 5.4 um.

Static drop of top-13 to top-15
-------------------------------

top-13 is top-12 with that grid, built again from an empty build folder: no
router DRC violation, flow slack +16.1 ps setup and +15.6 ps hold. Sign-off's
power and IR checks alone (``--only power,ir``) halved the drop but left it
over the limit:

.. code-block:: text

   OPEN  ir   0 of 2 items passed, 1207 s
        fail drop/VDD: 3.3813 % (at most 2.5), 23.7 mV at u_ps_3_0.u_ram (707.908, 175.92)
        fail drop/VSS: 3.4351 % (at most 2.5), 24 mV at u_ps_1_0.u_ram (296.158, 175.92)

By sign-off's power figures each register file draws 9.6 mW (13.7 mA in
8.4 x 28 um), far above the 1.5 mW that the configuration gives under
``power.macro_mw``. To find where the 23.7 mV arise, the grid analysis
of OpenROAD was run on top-13's database with sign-off's layer resistances,
cell powers and feeds, first as it stood (3.38%, equal to sign-off's), then
with the resistance of one layer and its vias up taken away at a time:

.. list-table::
   :header-rows: 1

   * - Layer and vias up, without resistance
     - Worst drop
   * - none
     - 3.38%
   * - M4
     - 2.58%
   * - M5
     - 2.94%
   * - M6
     - 3.10%
   * - M7
     - 2.26%
   * - M8
     - 2.19%

M7 and M8 take most of it: the mesh of M8 and M9 at 21.6 um leaves the
register file's current up to 10 um of M7 and M8 to the nearest crossing.
With the grid rebuilt in the same analysis, M8 and M9 at 10.8 um gave 2.09%
on both nets, with the worst point moved to the top's own cells in the
channel between ``u_es_1_2`` and ``u_es_1_3`` and ``u_ps_3_0`` at 1.1%; M5 at 1.08 um over the register files as well changed the worst point
nothing. These are estimates from the analysis, not sign-off figures.

top-14 put M8 and M9 at 10.8 um into the floorplan's grid. The placement
repair, which weighs the rails' drop, then moved other cells, and the layout
went another way from the tree on: hold repair after the tree stopped at
-92.6 ps, and the routed top ended at -11.8 ps setup and -18.7 ps hold in
the flow. It was dropped without sign-off. Since M8 and M9 carry no signal,
top-15 keeps the floorplan's grid and adds the second mesh after detailed
routing (``flow/scripts/top_mesh.tcl``): on each net 11 M8 straps to the 12
and 34 M9 straps to the 35, with 798 and 816 vias to M7 and 1,167 between M8
and M9. Placement, routing and the flow's slack (+16.1 ps, +15.6 ps) are those
of top-13. Sign-off's IR check on top-15 passes:

.. code-block:: text

   PASS  ir   2 of 2 items passed, 2514 s
        note: static, with ideal supplies: VDD over its 69 pin shapes on M9; VSS over its 69 pin shapes on M9

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Worst point
   * - top-12
     - 6.56%
     - 6.84%
     - phase-state register files
   * - top-13
     - 3.38%
     - 3.44%
     - phase-state register files
   * - top-15
     - 2.09%
     - 2.09%
     - top cells between ``u_es_1_2`` and ``u_es_1_3``


Whole sign-off of top-15
------------------------

The whole run of top-15 with ``--record`` (-j 14, alone on the machine,
1 hour 31 minutes, most of it DRC on 380 of the die's 1,900 windows) gives the
top's first sign-off:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed, 2514 s
   PASS  drc          3 of 3 items passed, 4996 s
   figures: bench_throughput_permille=1000 synth_cells=36919 die_area_um2=1.8659e+05 core_area_um2=1.8444e+05 cell_area_um2=10485 wire_length_um=1.2867e+06 power_mw=387.16 period_ns=0.678 setup_slack_ns=0.023561 hold_slack_ns=0.014664 timed_endpoints=55484 exceptions=12 excepted_endpoints=1322 max_delays_ns=5.678
   SIGNOFF PASS iwf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check only wrote the run's figures into ``runs/signoff.csv``, as
``--record`` does; later runs of top-15 are held to them.

The project's layout checks on route-12 and top-15 pass 12 of 15 items.

.. code-block:: text

   mode   corner  setup_ps  failing   hold_ps  failing macro_hold_ps insertion_ps
   func   SS         -18.8       53      27.9        0         201.9        484.0
   func   FF         181.2        0      -2.0       11          73.7        303.1
   shift  FF         570.0        0      -2.0       11          73.7        303.1
   FAIL hold_buffers iwf: 8355 buffers, 744.6 of 10484.8 um2 (7.10%), limit under 7%
   PASS ir_sum: partition 0.482% + top 2.092% = 2.574%, limit 3%

Every setup miss is launched by no clock: the raw ``core_rst_n``, which 53
registers in ``u_chan3`` and ``u_chan0`` take synchronously, arrives up to
18.8 ps after the reset bound. Paths between clocks meet setup (``core_clk``
+12.7 ps). The hold misses are 11 ``osu_data`` outputs at FF. On top-12 the
same checks met flat timing (+12.7 ps, +1.8 ps) and its hold buffers took
6.55%: the register files' grid of top-13 changed the top's placement, from
which top-15 keeps placement and routing. The three misses stand in
``signoff/pending``.

The worst reset path (flat, func, SS) spends 120 ps in three hold buffers
of the top's repair on ``core_rst_n`` itself, ahead of its first branch, and
175 ps in nine buffers along the strip before it enters ``u_chan3``:

.. code-block:: text

     6.6 v core_rst_n (in)
    76.0 v hold60687/Y (BUFx4_ASAP7_75t_R)
   116.8 v hold60688/Y (BUFx4_ASAP7_75t_R)
   153.2 v hold60689/Y (BUFx2_ASAP7_75t_R)
   323.5 v rebuffer12782/Y (BUFx6f_ASAP7_75t_SL)
   353.0 v u_chan3/rebuffer7933/Y (BUFx6f_ASAP7_75t_SL)
   677.3 v u_chan3/u_store.write_pointer[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   658.5   data required time (678 ps bound less setup)
   -18.8   slack (VIOLATED)

Those buffers serve the 20 ps minimum delay from the reset ports to the
top's own reset synchronizers in the flow's mode, but they sit on the trunk
that the partitions share. Splitting the port into a branch for the top's
own registers and one for the partitions, with hold repair on the first
alone, is the next change. The output hold misses at FF have not yet been
traced.


Port budgets and flat hold (top-15, flat timing only)
-----------------------------------------------------

The 11 ``osu_data`` hold misses at FF (-2.0 ps flat, +14.7 ps in the top's
own sign-off) come from the reference of the output budget, not from the
paths. A budget counts from the register nearest the mean clock arrival of its
clock. The top's own analysis, with the partitions as views, finds only the
top's registers and takes ``u_merge.slot[2][10][15]``. The flat session loads
the partitions' registers as well and took ``u_chan0/u_status.cn_copy[44]``,
which ``core_clk`` reaches 63 ps later than the launching merge register:

.. code-block:: text

   204.1 ^ u_merge.osu_data[352]$_DFF_P_/CLK        launch, both analyses
   266.1 v osu_data[352] (out)                       data arrival
   267.1 ^ u_chan0/u_status.cn_copy[44]$_DFFE_PP_/CLK reference in the flat session
   268.1   data required time (uncertainty 8, pessimism -7, output delay 0)
    -2.0   slack (VIOLATED)

The partitions' views are not at fault here. Flat timing now names the
partitions (``flat_partitions``), and the constraints' ``port_side`` leaves
their registers out wherever the top has registers of the clock. With the same
layout the flat session then takes ``u_merge.slot[2][13][81]`` and finds no
hold miss in either mode (worst +11.9 ps at FF). The line clocks have no
register at the top, so flat timing keeps the partitions' line registers as
their reference.


Line budgets from the partitions' registers (top-16)
----------------------------------------------------

Before this change the top's hold buffers were broken down by the first pin
that each serves, with the worst hold path into that pin in the flow's mode at
FF (top-15, 744.6 um2 in 8,355 buffers):

.. list-table::
   :header-rows: 1

   * - Ends served
     - top-15 (um2)
     - buffers
   * - partition inputs ``line_data``
     - 325.6
     - 3,401
   * - gates and input buffers in logic cones
     - 242.5
     - 2,694
   * - scan inputs (SI)
     - 76.5
     - 1,110
   * - ``u_ref_time`` D from ``ref_clk``
     - 39.6
     - 409
   * - ``scan_out`` ports
     - 20.5
     - 257
   * - other classes
     - 39.9
     - 484

Almost half served the line inputs. The top holds no register of a line
clock, so ``at_mean_arrival`` found none and the line budgets counted from the
ideal edge at the port, while the partition's view checks hold at
``line_data`` against its clock pin, behind the whole line tree inside the
partition. Hold repair therefore delayed every ``line_data`` bit by that
insertion delay (about 8 buffers a bit). The plan counts each budget from the
registers behind its ports, which for the line inputs are the partition's.

In top-16 the line budgets counted from the partition's ``line_clk`` pin plus
the mean insertion delay of the partition's line tree (211, 162 and 136 ps at
SS, TT and FF, measured on route-12). Sign-off did not accept this form (see
top-18 below).

top-16 also gives ``core_rst_n`` a branch of its own to the partitions
(``flow/scripts/top_resets.tcl``): a fixed buffer after the floorplan drives
the four partition pins, and the top's synchronizers and logic stay on the
port's net. Hold repair put no buffer on the partitions' branch. The flat
reset bound still failed, by more (-24.1 ps at 144 registers of ``u_chan3``):

.. code-block:: text

     6.3 v core_rst_n (in)
   115.7 v core_rst_n_partitions/Y (BUFx4_ASAP7_75t_R)
   358.2 v u_chan3/rebuffer7933/Y (BUFx6f_ASAP7_75t_SL)
   682.6 v u_chan3/u_store.write_pointer[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   658.5   data required time (678 ps bound less setup)
   -24.1   slack (VIOLATED)

The top spends 358 ps of the bound, against about 270 ps that the partitions'
400 ps leave it. The flow did not see it because the partition's view folds
its own core tree's insertion delay (128 ps at SS) into the check at its reset
pin, where ``-ignore_clock_latency`` cannot take it out, so the view allows
the top about 128 ps more than flat timing does.


Reset bound at the partitions' pins (top-17)
--------------------------------------------

Timed by the views, the bound from the reset ports to the partitions'
``core_rst_n`` and ``line_rst_n`` pins is now shortened by the partition's
own core and line insertion delays (128 and 211 ps at SS), which equals the
bound on the partitions' registers in flat timing. Flat timing, which loads
the registers, keeps the plain bound. The partition's routed views check both
insertion delays against the constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-15
     - top-16
     - top-17
   * - flow setup / hold after routing (ps)
     - +16.1 / +15.6
     - +17.0 / +10.1
     - +17.2 / +13.2
   * - router DRC
     - 0
     - 0
     - 0
   * - flat setup, func SS (ps)
     - -18.8 (53 ends)
     - -24.1 (144 ends)
     - +10.6
   * - flat hold, worst of both modes (ps)
     - -2.0 at FF (11 ends)
     - +10.2 at FF
     - +11.9 at FF
   * - hold buffers at the top
     - 8,355, 744.6 um2, 7.10%
     - 6,072, 483.0 um2, 4.78%
     - 5,545, 437.1 um2, 4.28%
   * - top cell area (um2)
     - 10,484.8
     - 10,096.5
     - 10,211.8
   * - SLVT share at the top
     - 18.79%
     - not measured
     - 26.23%
   * - project layout checks
     - 12 of 15
     - 14 of 15 (flat setup)
     - 15 of 15

The flat hold figure of top-15 is the one before the reference change; with
the top's own registers as reference the same layout gives +11.9 ps. The
line inputs now take 56 um2 of hold buffers at the top (top-16), mostly the
10 ps margin of the repair. The SLVT share of the top rose from 18.79% to 26.23%, against the 32%
limit. Which repair step swapped the additional cells has not been traced.


Line budgets as sign-off reads them (top-18)
--------------------------------------------

Sign-off's early run on top-17 failed its constraint check on every line
input:

.. code-block:: text

   FAIL  sdc          25 of 27 items passed, 623 s
         fail input_delay/func: line0_data[0], line0_data[100], line0_data[101] and 509 more: [0.211, 0.681] ns as written at SS (min at most 0, max at least 0.47)

Sign-off reads each budget as written against its reference, and the top's
own analysis, with the partitions as views, has no register of a line clock
to count from. The line budgets of top-18 therefore count from the line
clock's edge at the port again (0 and 470 ps, no reference pin), and flat
timing takes the same reference for them. The reset bound at the partitions'
pins, the reference of the top's own clocks and the split of ``core_rst_n``
stay. The early run then passed all 27 constraint items, and flat timing met
both modes at every corner (setup +12.7 ps, hold +10.6 ps), but the hold
buffers came back: 8,742 buffers, 785.0 of 10,453.8 um2 (7.51%), 333 um2 of
them on ``line_data``.


The kit's delay cells for hold repair (top-19)
----------------------------------------------

The top's hold buffers were almost all ``BUFx4_ASAP7_75t_R`` (5,264) and
``BUFx2_ASAP7_75t_R`` (2,785), because the flow's list of cells that repair
may not use bars every ``*xp*`` cell, and with them the kit's delay cells
``HB1xp67`` to ``HB4xp67``. Per area they give much more delay (FF, first
table entry of the RVT library):

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Delay (ps)
     - ps per um2
   * - ``BUFx2_ASAP7_75t_R``
     - 0.0729
     - 12.8
     - 176
   * - ``BUFx4_ASAP7_75t_R``
     - 0.1021
     - 17.9
     - 176
   * - ``HB2xp67_ASAP7_75t_R``
     - 0.0729
     - 18.2
     - 249
   * - ``HB4xp67_ASAP7_75t_R``
     - 0.1021
     - 33.8
     - 331

The top now bars the weak logic cells by name and leaves the delay cells to
repair (``LAYOUT_DONT_USE_iwf``); the partition keeps its list. top-19 took
468.1 um2 of hold buffers (4.57%), ``line_data`` 110.7 um2 of it, but its
detailed routing left 52.8 ps of hold to repair on the ring master's
crossing paths, whose long delay chains moved most with the routed wires. The
repair after routing then cost setup, and flat timing missed by 0.9 ps
(setup, ``u_ring_master.answer_data``) and 0.4 ps (hold at FF in shift).
Sign-off's slack check failed too (hold -7.9 ps).


Reference and ring trees at the core clock's arrival (top-20)
--------------------------------------------------------------

In the flow's mode and in shift every clock comes from one edge, so each path
from a ``ref_clk`` or ``ring_clk`` register into a ``core_clk`` register is
held against the whole difference of the trees: about 120 ps for ref and ring
against 410 ps for the top's core registers at SS. After the tree,
``delay_crossing_clocks`` (``flow/scripts/top_clocks.tcl``) puts
``BUFx4_ASAP7_75t_R`` clock buffers at the root of each of the two trees, one
at a time, until their registers are clocked less than 40 ps before the top's
core registers at every loaded corner. It took nine for each:

.. code-block:: text

   top_clocks: ref_clk delayed by 9 buffers, 15.7 ps before the core_clk registers at the nearest corner
   top_clocks: ring_clk delayed by 9 buffers, 19.5 ps before the core_clk registers at the nearest corner

Both clocks are slow (6.4 and 8 ns), so the later edge costs their own paths
nothing, and the functional mode treats them as asynchronous to core.

.. list-table:: Hold buffers of the top by the ends that they serve, flow mode at FF (um2)
   :header-rows: 1

   * - Ends served
     - top-15
     - top-18
     - top-19
     - top-20
   * - partition inputs ``line_data``
     - 325.6
     - 333.3
     - 110.7
     - 110.7
   * - gates and input buffers in logic cones
     - 242.5
     - 243.1
     - 243.2
     - 156.3
   * - scan inputs (SI)
     - 76.5
     - 94.8
     - 66.6
     - 70.5
   * - ``u_ref_time`` D from ``ref_clk``
     - 39.6
     - 41.4
     - 14.0
     - 12.0
   * - ``u_ring_master`` D, every launch
     - 8.3
     - 11.7
     - 3.0
     - 11.2
   * - ``u_xc_pipe`` D
     - 3.4
     - 20.1
     - 8.7
     - 2.8
   * - ``scan_out`` ports
     - 20.5
     - 20.0
     - 1.9
     - 0.0
   * - all (census of the routed DEF)
     - 744.6
     - 785.0
     - 468.1
     - 386.3

.. list-table:: The top from top-17 to top-20
   :header-rows: 1

   * - Figure
     - top-17
     - top-18
     - top-19
     - top-20
   * - flow setup / hold after routing (ps)
     - +17.2 / +13.2
     - +15.2 / +12.0
     - -0.4 / +1.1
     - +16.6 / +11.3
   * - router DRC
     - 0
     - 0
     - 0
     - 0
   * - sign-off constraint check (early run)
     - failed (line budgets)
     - passed
     - passed (same SDC)
     - passed (same SDC)
   * - sign-off slack, routed
     - passed
     - not run
     - failed (hold -7.9 ps)
     - see the whole run
   * - flat setup, func SS (ps)
     - +10.6
     - +12.7
     - -0.9
     - +5.1
   * - flat hold, worst (ps)
     - +11.9
     - +10.6
     - -0.4
     - +11.3
   * - hold buffers at the top
     - 4.28%
     - 7.51%
     - 4.57%
     - 3.81%
   * - SLVT share at the top
     - 26.23%
     - 19.11%
     - 25.60%
     - 25.81%

top-20 passes 14 of the 15 layout checks; the static drop sum could not run
while the partition's sign-off run was writing its report. The partition is
unchanged: every rebuild in this series gave route-12's DEF again (the same
sha256).


Net name of the reset branch (top-21)
-------------------------------------

The first whole sign-off run of top-20 stopped in its netlist checks:

.. code-block:: text

   ERROR crossings    0 of 1 items passed, 45 s
         error run: yosys exited with 1: .../layout/final.v:192326: ERROR: Cannot add cell `\core_rst_n_partitions' because a signal with the same name was already created

The buffer of the partitions' reset branch and its output net had the same
name, which the written netlist cannot hold. The net is now
``core_rst_n_partitions_net``. top-21 is top-20 with that name; its flow and
layout-check figures are the same to the last digit (flow setup +16.6 ps,
hold +11.3 ps, flat setup +5.1 ps, flat hold +11.3 ps, hold buffers 386.3 um2,
3.81%). Rebuilding the partition for it gave route-12's DEF again; its GDS
differed from the signed-off one only in the time stamps of the library and
structure records (1 BGNLIB and 279 BGNSTR records), so the signed-off file
(sha256 ``fbc80d7f``) was put back, to which the partition's sign-off report
of that build refers.


Whole sign-off of top-21 and the scan stitch (top-22)
-----------------------------------------------------

The whole run of top-21 (signoff-12, with ``--record``, -j 14 beside other
runs, 1 hour 25 minutes) passed every check but crossings:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 566 s
   PASS  ir           2 of 2 items passed, 2220 s      (1.78% VDD, 1.83% VSS)
   PASS  drc          3 of 3 items passed, 5059 s
   SIGNOFF FAIL iwf (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  crossings    11 of 12 items passed, 328 s
         fail synchroniser/u_ref_time.count_gray: u_ref_time.count_gray[9] to u_ref_time.u_sync.meta[9]: stage 1 of 2 (u_ref_time.u_sync.meta[9]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[96], u_ref_time.u_sync.q[9]

Chain 0 of the top ended on the synchronizer's first stage, already in the
placed database. The stitch keeps such a stage off the end of a chain, and
the floorplan check looks for it, but both matched ``meta[`` while the
database writes the name as ``meta\[``, so neither saw it (top-15 passed by
chance). Both now take the escaped form. The fixed floorplan check fails on
top-21's placed layout, as it must:

.. code-block:: text

   FAIL scan: 12 chains of 816 938 939 flops, 11016 scan flops, 2 lockup latches, 1 problems {chain 0 ends on synchronizer stage u_ref_time.u_sync.meta\[9\]$_DFF_P_}

top-22 is built from that commit in a clean clone (the partition again gives
route-12's DEF). Its floorplan and scan check passes, and sign-off's slack
and crossing checks, run on their own, pass:

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 202 s
   figures: period_ns=0.678 setup_slack_ns=0.020123 hold_slack_ns=0.012468

.. list-table::
   :header-rows: 1

   * - Figure
     - top-21
     - top-22
   * - flow setup / hold after routing (ps)
     - +16.6 / +11.3
     - +16.2 / +12.7
   * - sign-off slack, setup / hold (ps)
     - +17.8 / +10.8 (top-20)
     - +20.1 / +12.5
   * - flat setup, func SS / hold, worst (ps)
     - +5.1 / +11.3
     - +12.6 / +11.9
   * - hold buffers at the top
     - 5,094, 386.3 um2, 3.81%
     - 5,673, 421.4 um2, 4.18%
   * - SLVT share at the top
     - 25.81%
     - 22.55%
   * - ``core_clk`` insertion, skew within a domain and across levels (ps)
     - 493.5, 21.8, 73.7
     - 501.2, 21.6, 64.3
   * - SRAM clock lead at SS (ps)
     - 34.5 to 67.5
     - 33.8 to 65.5

top-22 has no whole sign-off run yet; its static drop, DRC, LVS and the
netlist checks were last judged on top-21, whose routing differs only where
the stitch moved one flop of chain 0 and the placement that followed.
