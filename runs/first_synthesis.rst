First synthesis of the channel partition
========================================

The first synthesis of the channel partition's RTL gave 110,006 cells at
``SERVICES`` = 32, against a plan of about 70,000 placed instances and a
bound of about 100,000 synthesized cells for one level on the sign-off
machine. The RTL was synthesized again at the lower end of the parameter's
range to find the slope.

.. list-table:: Partition at the slow corner, LVT, RVT and SLVT mixed
   :header-rows: 1

   * - ``SERVICES``
     - Cells
     - Registers
     - Area (um2)
     - SLVT cells
   * - 32
     - 110,006
     - 27,589
     - 17,160
     - 4,050 (3.7%)
   * - 24
     - 95,282
     - 25,189
     - 15,039
     - 4,210 (4.4%)
   * - 16
     - 85,459
     - 22,789
     - 13,377
     - 4,350 (5.1%)

Each service adds about 1,550 cells and 300 registers, and about 55,000
cells do not depend on ``SERVICES``. No value in the range reaches 70,000,
so the value nearest it, 16, was chosen. It also keeps the 24 scan chains
under 1,000 flops each (about 950), which 32 services would break (about
1,150). The RTL default was then set to 16.

The top synthesized to 36,807 cells, 11,028 of them registers, with the
partitions as black boxes.

The partition's area is half again as large as the plan's estimate of
10,750 um2, mostly in flops. Its outline therefore grew from 150 x 112 um to
178.2 x 135.0 um for the same 64% utilization after the scan swap, and the
top die from 640 x 213 um to 752.8 x 247.9 um.

Not checked: the RTL was still changing while these counts were taken, and
later runs of the same flow gave 82,000 to 83,000 cells at 16 services.
