Top placement
=============

These runs placed the top with the partitions as abstracts of their placed
database, at the slow corner with ideal clocks, scan flops, clock gates, 5%
derates and the setup uncertainty in. Figures that rest on the partitions'
views or on the typical-only SRAM views are estimates.

Long nets pushed through the partitions
---------------------------------------

The first placement of the real RTL missed the core clock by 1.3 ns and the
switch clock by 1.1 ns. The worst paths were chains of 20 to 40 small buffers
between a partition's north pin and the merge, and between a west pin and the
first pass-through stage:

.. code-block:: text

   Startpoint: xc_in_data[149] (input port clocked by xc_clk)
   "distance": 169.68, "length": 706.84, "detour": 4.166, "buffers": 16
   max_length29827   1.3  122.8
   load_slew30603   27.7    2.4
   max_length30685 185.3  139.9

The buffers stood in the 2 um gap beside partition 0 and in the band under the
partitions, 137 um below the pins they served. Two things left them no room
in the strip. With 6 um bands and 2 um halos on the banks and the partitions,
a band held about 2 um of rows. The fences of the pass-through stages spanned
the whole height of the strip, and no other cell may enter a fence, so a net
that crossed a stage column had its buffers pushed out of it.

The bands became 12 um, which made the die 247.86 um tall (3.04 to 1). Each
stage now sits in a box 30 um wide and half filled by its flops, in the
middle of the strip. Stage 2 moved from the column between groups 2 and 3 to
the centre column, so that each of the four segments of the bus crosses one
SRAM group and about 200 um. The top's wires are estimated on M4 to M7, which
they use, and not on the platform's mean of all layers.

A fence for the merge, the reference time and the ring master was tried and
dropped. Synthesis names only registers after their module, so the fence held
8,192 buffer flops without their logic, and the core clock missed by 4.4 ns.

Repair after detailed placement
-------------------------------

A hook now repairs setup after detailed placement. The flow's floorplan and
detailed placement steps read no list of barred cells, so the first repair
used the slow hold buffers (HB1xp67) on the worst pass-through path. The
hooks now set the list first.

The partition's reset inputs carried checks of 640 to 800 ps whenever the
flow relaxed the reset paths through the synchronizer bypass. Synthesis
merges the bypass multiplexer into the logic that it feeds, so holding
``scan_mode`` low in the views does not remove these paths. The flow now
bounds every reset path by one core period, the bypass included.

.. list-table:: Worst setup slack at placement, slow corner (ps)
   :header-rows: 1

   * - Run
     - Change
     - core
     - xc
   * - place-2
     - first placement
     - -1342.2
     - -1100.2
   * - place-3
     - merge fence
     - -4421.9
     - -1904.3
   * - place-4
     - wires on M4 to M7
     - -810.3
     - -408.4
   * - place-5
     - 12 um bands, stage boxes
     - -40.4
     - -561.2
   * - place-6
     - stage 2 in the centre, setup repair
     - +58.5
     - -57.2
   * - place-7
     - barred cells in the repair hooks
     - +70.9
     - +73.9

Open
----

Hold is not repaired before the clock tree, and only the slow corner was
timed. Routing, congestion and the power grid were not checked.
