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

What is still open
------------------

* The SRAM clock pins sit on leaves of the register tree and are clocked
  later than the partition flops that drive them. They need a branch of the
  tree about 50 ps ahead of the partition flops, and the top's hold repair
  must then be measured again against the 7% budget.
* The top was not timed one corner a session, and sign-off was not run on it.

``make check-floorplan`` passed both levels again after the SRAMs moved to the
2.16 um grid (9 of 9 checks in the partition, 10 of 10 at the top, 28 macros
legal, no cell in a keep-out).
