Integration notes
=================

This page is for you if you place ``iwf`` in a chip. It covers what the block
needs from its surroundings and how to bring it up. The function is in
the specification (``doc/specification.rst``), and every port and register in the interface (``doc/interface.rst``).

Clocks and resets
-----------------

The block has eight clock ports, all asynchronous to each other in the
functional mode. Each has its own active-low reset port, which may be asserted
and released at any time, without regard to the other clocks. Hold each reset
for at least two cycles of its own clock while that clock runs. No order of
release is needed, because every reset is synchronized in its own domain and
in each peer domain of the crossings it touches.

================================ ============ ==============================================
clock                            frequency    source
================================ ============ ==============================================
``core_clk``                     1.475 GHz    chip PLL
``line0_clk`` to ``line3_clk``   850 MHz      each line's framer, one clock per line
``xc_clk``                       1.25 GHz     the switch, for the pass-through stages only
``ref_clk``                      156.25 MHz   network timing reference
``ring_clk``                     125 MHz      the chip's register ring
================================ ============ ==============================================

In scan shift (``scan_mode`` and ``scan_en`` at 1) the tester drives every
clock port at 200 MHz from one source. ``scan_mode`` also hands every reset
synchronizer's output to its reset port, so the tester controls the resets
directly.

Bring-up
--------

After the resets, every sub-slot of a line is allocated in turn to the
services (sub-slot ``i`` to service ``i mod 16``), every service takes its Cn
from the overhead, and the elastic store is split into 16 equal regions of 64
words. A line therefore carries traffic with no register access. To set up
your own allocation:

1. Write the core-side region of each service (``STORE_CFG``) while no data
   flows to it.
2. Write the shadow map (``MAP_ROW`` or ``MAP_FILL``) and the shadow settings
   (``SVC_CFG``).
3. Write 1 to ``COMMIT``. The shadow copies become active together at the next
   multiframe start, and ``COMMIT`` reads 0 again.

To take a service away, disable it in ``SVC_CFG`` and commit, wait until its
``STORE_FILL`` reads 0, then change its region. A write to ``STORE_CFG``
empties the region at once.

``LOOP_SCALE`` is set for the nominal ratio of the core and line clocks and
for 16 services. Change it only if the core clock is not 1.475 GHz.

Register ring
-------------

Every ring access is a 7-byte request and a 5-byte answer. Send the next
request only after the answer's last byte; a request that arrives earlier is
ignored. A line-domain access during a line or core reset is answered with an
error and must be repeated. A ring reset abandons the access in flight, and
its answer never comes.

Floorplan and views
-------------------

The block is a rectangle of 752.8 x 247.9 um. The line and partition scan
pins are on the south edge, the OSU output, the ring, the clocks, the resets
and the top's scan pins on the north edge, ``xc_in_*`` and ``xc_clk`` on the
west edge and ``xc_out_*`` on the east edge. Signals use M1 to M7. M8 and M9
carry the supply meshes, which you feed from bumps at most 45 um apart; the
static drop budget of the block is 2.5% at the top and 0.5% inside each
partition.

``make place`` writes the partition's LEF and one Liberty view for each corner
from the placed partition. The views of the routed top (GDS, LEF, Liberty,
netlist, SPEF) are not built yet; the implementation guide (``doc/implementation.rst``) lists what the flow
builds today.

Timing at the ports
-------------------

Port budgets count from the mean clock arrival at the block's registers.

================================ ==================== ==========================
ports                            budget               clock
================================ ==================== ==========================
``lineN_data``                   input 470 ps         ``lineN_clk``
``osu_data``, ``osu_valid``       output 340 ps        ``core_clk``
``osu_sof``                      output 340 ps        ``core_clk``
``xc_in_*``                      input 360 ps         ``xc_clk``
``xc_out_*``                     output 360 ps        ``xc_clk``
``ring_in_*``                    input 4 ns           ``ring_clk``
``ring_out_*``                   output 4 ns          ``ring_clk``
================================ ==================== ==========================

Every minimum input and output delay is 0. The constraints assume a
``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output. The
pass-through bus has exactly three ``xc_clk`` register stages and no reset;
the switch's timing counts on that.
