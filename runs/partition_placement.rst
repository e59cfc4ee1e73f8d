Partition placement
===================

The partition was placed alone on an outline of 178.2 x 135.0 um, sized for
64% of its core after the scan swap. It was timed at the slow corner in the
functional mode, with ideal clocks, scan flops, clock gates, 5% derates and
the setup uncertainty in.

The first placement at 16 services (place-1) met both clocks by less than
7 ps. Setup repair after detailed placement, with the barred cells set, then
gave the figures below. The RTL changed between runs (81,000 to 83,000
cells), so the figures of one run do not compare exactly with another's.

.. list-table:: Worst setup slack at placement, slow corner (ps)
   :header-rows: 1

   * - Run
     - Cells after synthesis
     - core_clk
     - line_clk
     - Rows used
   * - place-1
     - 83,167
     - +0.1
     - +6.8
     - 65%
   * - place-7
     - 81,457
     - +3.0
     - +9.4
     - 65%
   * - place-8
     - 84,272
     - +35.0
     - +15.7
     - 65%
   * - place-10
     - 83,732
     - -5.8
     - -13.6
     - 67%

place-10 is the clean rebuild of the committed flow, with the resets bounded
by 400 ps on every path, the synchronizer bypass included. The RTL and the
reset bound both changed since place-8, so the lost margin is laid to
neither. The core and line clocks miss by 0.9% and 1.2% of their periods,
inside the 5% that placement may leave. The partition holds 93,515 placed
cells, against a plan of about 70,000.

.. list-table:: Worst paths
   :header-rows: 1

   * - Run
     - Clock
     - Start
     - End
     - Logic cells
   * - place-8
     - core
     - ``u_store.fill_halves[24]``
     - ``u_store.fill_halves[35]``
     - 23, mostly full adders and carry gates
   * - place-8
     - line
     - ``u_line.u_compact.s2_slots[18]``
     - ``u_line.u_compact.s3_thrice_upper[26]``
     - 29, an adder chain
   * - place-10
     - core
     - ``u_node.loop_scale[19]``
     - ``u_loop.partial1[177]``
     - 18
   * - place-10
     - line
     - ``u_line.u_compact.s4_group_step[29]``
     - ``u_line.u_compact.u_demap_rf.acc[12]``
     - 20

The scan stitch built 24 chains of 924 to 964 flops. The core and line
domains each got chains of their own, so no chain needed a lockup latch.
SLVT cells were 5.4% of the placed cells.

Not checked: hold before the clock tree, the fast corner, routing and the
power grid.
