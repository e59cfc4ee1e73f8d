Partition clock tree and routing
================================

The partition was taken from its placement through the clock tree, repair,
global and detailed routing, fill and GDS with ``make route-chan``. The whole
run from the tree to the GDS takes about 4 minutes at 8 threads. The figures
below come from ``flow/scripts/report_stage.tcl``, one corner a session, with
the committed SDC read after the tree, as sign-off reads it.

Resets after the tree (cts-1, cts-2)
------------------------------------

The first tree (cts-1) met its own targets (skew 13 ps in each domain), but
setup repair after it ended at -278 ps in the flow's mode, with 6,526 ends
failing. Before repair the worst ends were the clock gates of ``u_cross``, all
from ``line_rst_n``::

   -334.9 line_rst_n   u_cross.g_lane[3].g_slot[1].u_gate.u_icg/ENA
   -330.8 line_rst_n   u_cross.g_lane[0].g_slot[2].u_gate.u_icg/ENA
     0.0  238.2 ^ input external delay

In the flow's mode the resets carried an input delay at the mean clock
arrival. Once the tree is built that arrival is about 240 ps, while the
reset bound of 400 ps is set with ``-ignore_clock_latency`` and counts from
the pin. The bound therefore lost the whole insertion delay. Repair could not
close a clock that missed by half its period, and it slowed other paths to
threshold voltages of less leakage: the path into ``u_build.next_header[0]``
went from +11.5 to -167 ps with ideal clocks, its XOR chain moved from SLVT
to RVT.

Setting the reset input delay on the pin for both edges (cts-2) moved the
removal checks to the pin instead, which then failed by 175 ps, and hold
repair put buffers on the reset paths. The fix (cts-3) counts the resets from
the pin, as the functional mode does, and takes their hold with a false path,
as the functional mode also does.

.. list-table:: After the tree, placement wires, slow corner, functional mode
   :header-rows: 1

   * - Run
     - core_clk WNS (ps)
     - line_clk WNS (ps)
     - Hold, FF (ps)
     - Hold buffers (% of cell area)
   * - cts-1
     - -193.6
     - -163.1
     - 
     - 3.9
   * - cts-3
     - -9.4
     - -1.2
     - +9.2
     - 4.4

Global route (grt-1)
--------------------

Global routing on M2 to M6 left 6 gcell edges above their adjusted capacity,
all with free tracks, at 41.6% of the routing resources. The tightest area
needed 113% of what detailed routing can fill, and 1.5% of the die was above
100%. Timing at global route, with repair, was -12.1 ps for ``core_clk``
(``u_build.prep3_header[55]`` to ``u_build.next_header[3]``) and +8.2 ps for
``line_clk`` at SS, so detailed routing was started.

Detailed route and repair (route-1 to route-3)
----------------------------------------------

Detailed routing ended with no violation in under 2 minutes (route-1). On
extracted wires, setup held, but hold failed at every corner, and the clock
spread at SS grew from 27 ps on global routes to 73 ps. In shift, hold from
the scan inputs into line flops failed by 140 ps::

   Startpoint: scan_in[11] (input port clocked by core_clk)
   Endpoint: u_line.u_compact.u_demap_rf.bytes[619]$_DFFE_PP_
        -139.9   slack (VIOLATED)

The scan inputs are timed against the core clock, and the line tree clocks its
flops about 100 ps later. In the flow's mode the crossing's false path from the
core clock also covered the scan inputs, so the flow never repaired them.

route-2 added a repair after detailed routing with a second pass in the shift
mode. That pass cannot see the functional paths, which case analysis turns
off, and its hold buffers on shared nets took ``core_clk`` to -447.9 ps at
SS, with the hold buffers at 7.4% of the cell area. It was dropped.

route-3 keeps one pass in the flow's mode. The hook rebalances the routed
trees (its round was taken back, since it did not gain), reads the
constraints again on extracted wires so that the port budgets count from the
routed mean arrival, and repairs on extracted wires. The flow's mode now
checks hold from the scan inputs into the line flops, because the crossing's
false path starts at the core registers only.

.. list-table:: Routed partition, extracted wires (ps)
   :header-rows: 1

   * - Run
     - Mode
     - Corner
     - core_clk WNS
     - line_clk WNS
     - Hold
     - Spread of core_clk
     - Hold buffers
   * - route-1
     - func
     - SS
     - +2.9
     - +92.4
     - -22.4
     - 72.7
     - 5.4%
   * - route-1
     - shift
     - SS
     - 
     - 
     - -139.9
     - 
     - 
   * - route-2
     - func
     - SS
     - -447.9
     - -357.4
     - -2.3
     - 72.7
     - 7.4%
   * - route-3
     - func
     - SS
     - +1.8
     - +108.7
     - -17.0
     - 31.8
     - 3.3%
   * - route-3
     - func
     - TT
     - +45.8
     - +409.8
     - -16.1
     - 
     - 
   * - route-3
     - func
     - FF
     - +70.2
     - +543.8
     - -20.6
     - 
     - 
   * - route-3
     - shift
     - SS
     - 
     - 
     - -36.5
     - 
     - 
   * - route-3
     - shift
     - FF
     - 
     - 
     - -25.0
     - 
     - 

route-3 has no router violation, 703,680 um of wire and 16 gcell edges above
their adjusted capacity at global route, all with free tracks. The stages
took 55 s (tree), 31 s (global route), 83 s (detailed route and its repair)
and 21 s (GDS merge).

Sign-off of route-3
-------------------

``signoff run signoff/iwf_chan.toml --only slack,electrical,clocks`` passed
electrical (13 of 13) and failed slack on 4 of 39 items, all in shift::

   fail removal/shift/SS: -0.039845 ns (at least 0), core_rst_n to u_core_reset_line.stage[0]$_DFF_PN0_/RESETN; 4 of 8 endpoints miss
   fail removal/shift/TT: -0.034535 ns (at least 0), core_rst_n to u_core_reset_line.stage[0]$_DFF_PN0_/RESETN; 6 of 8 endpoints miss
   fail removal/shift/FF: -0.027564 ns (at least 0), core_rst_n to u_core_reset_line.stage[0]$_DFF_PN0_/RESETN; 6 of 8 endpoints miss
   fail hold/shift/FF: -0.005601 ns (at least 0), u_cross.read_gray[3]$_DFFE_PP_/QN to u_cross.u_read_sync.meta[3]$_DFF_P_/D; 7 of 45890 endpoints miss

Setup, and hold in the functional mode, passed at every corner. The port-path
hold misses that ``report_stage.tcl`` read at route-3 (down to -21 ps on
``es_wdata`` at FF) are not seen by sign-off, so the report's choice of the
reference register differs from sign-off's; sign-off's figures are the ones
that count.

Both fails come from the flow's mode, which took no hold check where shift
has one. The core reset reaches the line domain's synchronizer 82 ps after
the core clock's mean arrival, and shift needs 122 ps, because the line tree
clocks the synchronizer later and removal takes 46 ps. The crossings'
synchronizers hold in shift, where both clocks come from one source, but the
flow's mode had false paths on them. The flow's mode now bounds the resets by
a minimum delay of 130 ps from the pin and checks the crossings' hold as
shift does (route-4).

route-4
-------

With the resets bounded by 130 ps from the pin and the crossings checked for
hold in the flow's mode, the line domain's reset synchronizer meets removal in
shift with +195 ps at SS and +92 ps at FF (it missed by 21 and 14 ps in the
same single-corner sessions at route-3), and ``u_cross.u_read_sync.meta[3]``
holds with +31 ps at FF. Setup in the functional mode is met at SS, with
+15.7 ps on ``core_clk`` and +42.5 ps on ``line_clk``. The clock spread at SS
is 46.5 ps on ``core_clk`` and 30.0 ps on ``line_clk``, the hold buffers take
3.6% of the cell area, and detailed routing ends with no violation. Global
routing left 17 gcell edges above their adjusted capacity, all with free
tracks.

The flow's own session ends at -35 ps of setup and -34 ps of hold in the
flow's mode, whose extra checks the single-corner functional and shift
sessions do not have. Sign-off was not run again on route-4, because the top
had to be built in the time left; the partition's figures above are from
``report_stage.tcl`` and must still be confirmed there.

route-5
-------

The scan stitch now connects the supplies of the lockup latches and scan-out
buffers that it adds, and the partition was placed and routed again from the
same settings. Placement timing was unchanged (-14.9 ps on ``core_clk`` and
-17.3 ps on ``line_clk`` at SS, ideal clocks). The routed tree's skew is
23.2 ps on ``core_clk`` and 34.2 ps on ``line_clk``, and 100.4 ps between the
two trees, which the flow's mode now joins through the crossings' hold
checks. The flow's session ends at -35.2 ps of setup and -34.1 ps of hold in
its own mode, with no router violation. This is the partition that the top
uses. It was not timed alone or signed off in the time left.

Sign-off of route-5
-------------------

The whole ``signoff run`` on route-5 (``build/signoff/iwf_chan.full-1``, -j 4,
about 95 minutes) passed lock, placement, size, design, LVS, grid, RTL and
equivalence, bench, coverage, power, IR, routing, parasitics, corners,
clocks, sdc and constrained. It failed these:

.. list-table:: Failures of the sign-off run on route-5
   :header-rows: 1

   * - Check
     - Finding
     - Action
   * - structure
     - 32 unread inputs, ``ps_rdata0[31:0]``
     - listed under ``[[allow]]``: the rate word of ps0 is only written
   * - crossings
     - 7,799 crossings with no ``[[crossing]]`` entry
     - entries for the resets, synchronizers and qualified data
   * - slack
     - setup in the functional mode at SS -21.0 ps, 218 endpoints, all from
       ``core_rst_n`` within its 400 ps bound
     - see below
   * - electrical
     - ``line_rst_n`` meets logic with no buffer
     - see below
   * - exceptions
     - four crossing exceptions matched no path
     - the SDC was edited while the run read it, so its sessions read
       different files; not a finding of the design

The reset paths pass the synchronizers' scan bypass. Synthesis maps the
bypass with the logic behind it into an AO222 that holds a consensus term
(``stage[1] & core_rst_n``), so case analysis on ``scan_mode`` cannot take
the raw reset's arc out, and the flow's mode held the resets 130 ps from the
pin with hold buffers on those same paths.

Timing reports without wires
----------------------------

``report_stage.tcl``, ``write_views.tcl`` and the routed repair's first read
of the constraints extracted the routed wires without ``-for_timing``, and
the router's timer then sees no wires. The figures that ``report_stage.tcl``
gave on extracted wires up to route-5 (route-4 above among them) and the
routed partition views that the top used up to top-8 were computed that way,
so they are not results. All three now extract with ``-for_timing``.

route-6 to route-10
-------------------

.. list-table:: Partition runs after route-5
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - route-6
     - flow's reset minimum delay split: 130 ps to the synchronizers'
       asynchronous pins, 100 ps elsewhere
     - timed without wires, so its figures are not kept
   * - route-7
     - hold margin of 30 ps before routing
     - 28,078 hold buffers, 12.5% of the cell area; dropped
   * - route-8
     - hold repair at the ports in a session of its own after routing
       (``flow/scripts/port_hold.tcl``), timing with wires
     - at SS the reset bound missed by 114 ps and recovery at the core reset
       synchronizer by 31 ps: the minimum delays at FF need a chain of hold
       buffers that is 2.5 times as slow at SS
   * - route-9
     - flow's resets timed for hold and removal from the mean clock arrival,
       as in shift, in place of the minimum delays
     - ``core_rst_n`` missed hold by 190 ps in the flow's mode, because the
       crossings' minimum delay of 0 also caught the reset ports' paths into
       line flops, without the reference pin's latency
   * - route-10
     - resets held 60 ps from the pin in the flow's mode, derived from the
       shift mode's mean clock arrival; crossings with their ordinary hold
       checks and no minimum delay; setup repaired with 10 ps to spare
     - see below

route-10
--------

The port repair stage gave the register behind ``es_rsel[0]``, which missed
setup by 1.9 ps, its SLVT flavour and found no port below 10 ps of hold.
The router reported no violation. Sign-off's slack check, run twice on this
layout, passed every real item in both modes at SS, TT and FF:

.. list-table:: Sign-off slack of route-10, worst of each session (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +15.2
     - +30.1
   * - func
     - TT
     - +53.9
     - +18.5
   * - func
     - FF
     - +75.2
     - +11.7
   * - shift
     - SS
     - +3774.7
     - +30.1
   * - shift
     - TT
     - +4098.7
     - +18.5
   * - shift
     - FF
     - +4243.1
     - +11.7

The first of the two runs failed the slack check only on the two pending rows
of route-3, under which nothing failed any more, and was stopped and run again
with the rows removed. The layout checks on route-10 read 8,462 hold buffers
in 3.73% of the cell area, 6.48% SLVT cells, and 66.4% of the rows without
the tree and hold buffers.

Whole sign-off of route-10
--------------------------

The whole ``signoff run`` of route-10 (``build/signoff/iwf_chan``, -j 5,
beside the landing checks and the top's run) passed every check that had
ended when this record was written, 24 of them after 2 hours 8 minutes:
lock, design, placement, size, structure, grid, crossings, LVS, equivalence,
bench, coverage, RTL, electrical, parasitics, slack (39 of 39 items),
corners, routing, power, exceptions, constrained, clocks, sdc, IR and DRC,
and gate-level simulation. Antenna (the kit has no antenna rules), macros,
frozen and rebuilt had nothing to judge. The static drop is 0.48% on VDD and
0.45% on VSS, against the partition's 0.5%:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 2740 s
   PASS  ir           2 of 2 items passed, 6976 s
   PASS  drc          3 of 3 items passed, 7631 s
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  gatesim      20 of 20 items passed, 7651 s

The mutant check then passed as well (2 of 2 items, after 2 hours 14 minutes),
and the run ended with 26 checks passed and one failed:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for iwf_chan: run once with --record, and commit it
   SIGNOFF FAIL iwf_chan (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The record check compares a run's main figures with the row that an earlier
run wrote with ``--record``, and no run had written one. The next whole run is
made with ``--record``, and the row stands in ``signoff/pending`` until then.

Output drive at the pins (route-11, route-12)
---------------------------------------------

The top's whole run on top-9 found the partition's write-data outputs over
the 320 ps slew limit (431 ps at ``u_chan3/es_wdata[101]``). The partition's
port buffers stood beside their logic, up to 307 um from their pins, and
``write_timing_model`` counts that wire into the port's drive: the view's
output transition of ``es_wdata[101]`` at the smallest load was 343 ps. The
partition's own run had met the limit at its load of 5 fF, since sign-off
times the wire there with the port's real load.

route-11 put a BUFx4f of the port's own beside every output pin whose
driver stood more than 50 um away, in the port stage after detailed routing.
85 outputs qualified: write data, addresses, bank enables and scan outputs.
The view's transition fell to 23 ps, but the long wire now ended at the new
buffer's input, and the whole run on route-11 failed electrical there:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1190 s
           fail slew/func/SS: 2 pins over; worst port_drive22177/A 0.3652 ns (at most 0.32), port_drive22221/A 0.3284 ns (at most 0.32)

That run was stopped. route-12 adds a repeater every 100 um on the straight
line between driver and pin. The stage swapped one register to SLVT, as on
route-10, and the router reported no violation. Building the partition from
the routed database took about 6 minutes, views included.

Whole sign-off of route-12
--------------------------

The whole ``signoff run`` of route-12 with ``--record`` (-j 7, beside the
top's run, 1 hour 38 minutes) passed 26 checks, among them slack (39 of 39
items, setup +15.1 ps at SS and hold +11.7 ps at FF), electrical (13 of 13),
DRC, LVS, IR, gate-level simulation and mutants. It wrote the partition's
figures to ``runs/signoff.csv`` and failed only on the pending row of the
record check, which no longer had anything to cover:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1502 s
   PASS  slack        39 of 39 items passed, 1512 s
   PASS  ir           2 of 2 items passed, 5880 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row iwf_chan:record: remove the row
   SIGNOFF FAIL iwf_chan (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The static drop is 0.482% on VDD and 0.451% on VSS, against the partition's
0.5%, and the power on the workload at TT is 27.5 mW. The row was removed and
the run made again without ``--record``, so that the record check compares
its figures with the row.

The second whole run of route-12 (-j 8, 1 hour 23 minutes, with the bench's
resets now asserted by an edge at 10 ps) gave the partition's first sign-off:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_throughput_permille=1000 synth_cells=83732 die_area_um2=24057 core_area_um2=23385 cell_area_um2=16351 wire_length_um=7.0196e+05 power_mw=27.516 period_ns=0.678 setup_slack_ns=0.015088 hold_slack_ns=0.011717 timed_endpoints=92749 exceptions=14 excepted_endpoints=4256 max_delays_ns=6.078
   SIGNOFF PASS iwf_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Antenna has nothing to judge, since the kit has no antenna rules, and the
partition holds no macro and no hardened block. The DRC deck ran on a sample
of the die's windows, as sign-off draws them.

Rebuilt from an empty build folder
----------------------------------

With the build folder lost, route-12 was built again from the committed files
(synthesis to GDS in about ten minutes at eight threads) and signed off by
``make signoff`` (-j 8, 1 hour 16 minutes). The layout is the same: every
figure equals that of signoff-4, and the record check passed 16 of 16.

.. code-block:: text

   SIGNOFF PASS iwf_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
