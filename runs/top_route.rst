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
ran through a pin. The banks now stand on a multiple of 2.16 um, which is on
both grids (top-3).
