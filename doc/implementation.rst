Chamaeleon-IWF implementation
=============================

The design is built in two levels. The channel partition ``iwf_chan`` is
hardened once and placed four times in the top ``iwf``, as ``u_chan0`` to
``u_chan3``, all in R0. The top holds its own logic, the 24 SRAM macros behind
their wrappers, and the four partitions as abstracts. This document gives the
floorplan, the pins, the clocking, the power grid and the scan chains, and
derives the main sizes, the margins and the port budgets of the partition.
The flow itself, its make targets and its checks are described at the end.

Floorplan
---------

The die is a wide rectangle with the four partitions in a row along the south
edge and a strip of SRAM groups and top logic along the north edge.

.. list-table:: Main sizes
   :header-rows: 1

   * - Item
     - Size (um)
     - Derivation
   * - Partition
     - 178.2 x 135.0
     - core of 176.04 x 132.84 um for 64% utilization of 15,117 um2 of cells after the scan swap, aspect kept near the plan's 4:3
   * - Band under the partitions
     - 4.86
     - 18 rows for the buffers of the line and scan ports
   * - Plain channel between partitions
     - 10.0
     - routing of the ring link and the supply only, under the limit of 12 um
   * - SRAM group
     - 107.24
     - two bank pairs of 2 x 16.72 + 12 um, two gaps of 4 um and the 8.36 um phase-state column
   * - Strip
     - 108.0
     - 84 um banks with a band of 12 um above and below for the group's own wires and their buffers
   * - Centre column
     - 152
     - between the east edge of group 1 and the west edge of group 2
   * - Die
     - 752.814 x 247.86
     - 4 partitions, 3 channels and 5 um at each end, over the band, partitions and strip (3.04 to 1)

Partitions
~~~~~~~~~~

The partition outline is sized from the measured area. Its core keeps 1.08 um
(4 rows) to the die edge on every side, so that the pins and the top's wires
meet no cell. Cells use 64% of the core after the flops have become scan
flops, because the demap register file is wire-bound. After placement and its
setup repair the cells fill about 67% of the rows. The clock tree and the hold
buffers come on top of that.

SRAM groups
~~~~~~~~~~~

Each channel's macros stand directly above its partition. The four elastic
store banks (``fakeram_256x128``, pins on one edge in M4) form two pairs. In a
pair the left bank is placed MY and the right bank R0, so that their pins face
each other across a 12 um pin channel. The channel leaves room for about five
hold buffers on every input of both banks. The two phase-state macros
(``fakeregfile_64x64``) stand in a column at the east end of the group, placed
MY so that their pins face east, away from the banks.

Groups 1 and 2 sit flush with the outer edges of partitions 1 and 2, which
leaves the centre column for the merge. Groups 0 and 3 are centred on their
partitions. The banks are centred in the strip, and the bands above and below
them carry the write bus and the read multiplexer of each group. A band is
12 um, because with the 2 um halos of the banks and the partitions a band of
6 um left about 2 um of rows, and placement then pushed the buffers of long
top nets through the partitions into the band under them.

Top logic
~~~~~~~~~

The three pass-through stages are held in boxes of their own in the middle of
the strip. Each box is 30 um wide and tall enough to be half filled by its
544 flops, so that other cells and buffers pass above and below it.

.. list-table:: Pass-through stages
   :header-rows: 1

   * - Region
     - Instances
     - Place
   * - ``xc_stage1``
     - ``u_xc_pipe.stage1_*``
     - column between groups 0 and 1
   * - ``xc_stage2``
     - ``u_xc_pipe.stage2_*``
     - centre column
   * - ``xc_stage3``
     - ``u_xc_pipe.stage3_*``
     - column between groups 2 and 3

Each of the four segments of the 544-bit bus then crosses one SRAM group and
about 200 um. The bus crosses a group on M6 over the banks and on M4 in the
bands. The merge, the reference time and the ring master are not held in a
region. Synthesis names only the registers after their module, so a region
would hold the registers without their logic, and the repair buffers of its
nets, which join no region, had to stand outside it.

Keep-outs
~~~~~~~~~

Every macro and partition has a halo of 2 um (``MACRO_PLACE_HALO`` and the rows
cut around them). The rows of the plain channels between partitions are
removed, so the channels hold no cell.

Pins
----

Partition pins face their neighbours. All are on M5, on the edge across which
their signals leave.

.. list-table:: Partition pins (shares of the width, from the west)
   :header-rows: 1

   * - Edge
     - From
     - To
     - Pins
   * - north
     - 0.01
     - 0.04
     - ``node_in_*``
   * - north
     - 0.10
     - 0.40
     - bank 0 and 1 controls, ``es_wdata[63:0]``, ``es_rdata[63:0]``
   * - north
     - 0.40
     - 0.53
     - ``osu_*``, ``core_rst_n``, ``core_clk``, ``ref_time``
   * - north
     - 0.53
     - 0.75
     - ``es_wdata[127:64]``, ``es_rdata[127:64]``, ``es_rsel``, bank 2 and 3 controls
   * - north
     - 0.75
     - 0.96
     - ``ps_*``
   * - north
     - 0.96
     - 0.99
     - ``node_out_*``
   * - south
     - 0.013
     - 0.12
     - ``scan_en``, ``scan_mode``, ``scan_in``
   * - south
     - 0.133
     - 0.867
     - ``line_rst_n``, ``line_data[63:0]``, ``line_clk``, ``line_data[127:64]``
   * - south
     - 0.88
     - 0.987
     - ``scan_out``

The top puts the line and scan pins of channel N on its south edge at the same
shares under partition N, so each of these signals passes one port buffer in
the band. The scan ports of partition N are ``scan_in[24N+23:24N]`` and
``scan_out[24N+23:24N]``.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Place
     - Pins
   * - south
     - under partition N
     - ``lineN_*``, ``scan_in[24N+23:24N]``, ``scan_out[24N+23:24N]``
   * - north
     - centre column
     - ``osu_data``, ``osu_valid``, ``osu_sof``
   * - north
     - west of the centre column
     - ``core_clk``, ``core_rst_n``, ``ref_clk``, ``ref_rst_n``, ring, ``scan_en``, ``scan_mode``, ``scan_in[107:96]``, ``scan_out[107:96]``
   * - west
     - across the strip, on M4
     - ``xc_clk``, ``xc_in_data``, ``xc_in_ctrl``
   * - east
     - across the strip, on M4
     - ``xc_out_data``, ``xc_out_ctrl``

Clocking
--------

``core_clk`` enters at the north centre. Its top trunk feeds the partitions'
``core_clk`` pins, the macros and the top's own flops. ``xc_clk`` enters at the
west edge and runs along the strip to the three stage columns. Each
``lineN_clk`` passes one buffer in the band on its way to partition N.
Placement is judged with ideal clocks. The trees are built after placement,
level by level, as described under Flow.

``ref_clk`` and ``ring_clk`` clock only the top's reference-time counter and
ring master, whose trees are about 120 ps deep at SS against about 410 ps for
the top's ``core_clk`` registers. Every path between them and ``core_clk`` is
held in shift, where all clocks come from one edge, so after the tree nine
clock buffers at each root delay both trees until their registers are clocked
less than 40 ps before the top's core registers at every loaded corner
(``delay_crossing_clocks``). Both clocks are slow enough that the later edge
costs their own paths nothing.

The insertion delay from the top pin to partition flops is at most 650 ps,
about 300 ps in the top trunk and 300 ps in the partition. The macros' clock
pins are placed about 50 ps ahead of the partition flops at the slow corner,
so that the read data come back earlier and the write data have the same
margin. That offset does not cover the macro hold of 63 ps (50 ps in the
typical view, with the 10% derate and 8 ps of uncertainty), because on-chip
variation on the unshared clock paths takes part of it. The rest is a minimum
output delay on the partition's outputs to the macros (``es_*`` but
``es_rsel``, and ``ps_*``), so that these outputs are held inside the
partition and not on top nets.

.. list-table:: Minimum output delay on ``es_*`` and ``ps_*``
   :header-rows: 1

   * - Corner
     - Offset left after OCV (ps)
     - Minimum output delay (ps)
   * - SS
     - 22
     - -41
   * - TT
     - 16
     - -47
   * - FF
     - 13
     - -50

The SDC picks the value from the corner of the timer session
(``SIGNOFF_ROLE``, or ``IWF_ROLE`` in the flow's own sessions). The flow loads
the slow and the fast corner in one session, so it takes the fast corner's
-50 ps, which over-fixes the slow corner by 9 ps.

Port budgets of the partition
-----------------------------

Budgets count from the mean clock arrival at the partition's registers. The
top's budgets are those of the specification. The partition's follow from the
top's paths, so that a partition that meets its own and a top that meets the
rest add up to the period. The core period is 678 ps with 20 ps of setup
uncertainty, and the line period 1,176 ps with 35 ps.

.. list-table:: Partition port budgets (functional mode)
   :header-rows: 1

   * - Ports
     - Clock
     - Delay (ps)
     - Left in the partition (ps)
     - Derivation
   * - ``line_data``
     - line
     - input 500
     - 641
     - top input delay of 470 and 30 for the port buffer and band wire
   * - ``es_*`` outputs but ``es_rsel``
     - core
     - output 250, minimum as above
     - 408
     - macro setup 55 (50 with 10% derate), macro clock 50 ps early, 145 for the top's wires and the write-bus buffers to four banks
   * - ``es_rsel``
     - core
     - output 520, minimum 0
     - 138
     - selects the top's 4-to-1 read multiplexer, whose select tree to 128 bits and wires take about 200 ps before ``es_rdata`` is due at 330
   * - ``es_rdata``
     - core
     - input 330
     - 328
     - macro clock 50 ps early, read 240 (218 with 10% derate), 140 for the top's 4-to-1 multiplexer and wires
   * - ``ps_*`` outputs
     - core
     - output 250, minimum as above
     - 408
     - as ``es_*``
   * - ``ps_rdata0``, ``ps_rdata1``
     - core
     - input 280
     - 378
     - as ``es_rdata`` without the multiplexer
   * - ``osu_data``, ``osu_valid``, ``osu_first``
     - core
     - output 450
     - 208
     - registered outputs; the top keeps 420 ps for up to 300 um to the merge in the centre column
   * - ``osu_ready``, ``ref_time``
     - core
     - input 350
     - 308
     - registered in the centre column, 290 ps of wire and buffers on the top
   * - ``node_in_*``
     - core
     - input 400
     - 258
     - from the neighbour's ``node_out`` across one plain channel
   * - ``node_out_*``
     - core
     - output 500
     - 158
     - registered outputs; with ``node_in`` this leaves 242 ps for the link
   * - ``scan_*``
     - core
     - input 100, output 100
     - 558
     - flow and shift mode only; in the functional mode the scan pins are static and bounded by 5,000 ps
   * - ``core_rst_n``, ``line_rst_n``
     - none
     - bound 400 to every flop
     - 400
     - the top bounds its resets by one core period, and reaching the four partitions from its north pin takes it about 270 ps

All other minimum input and output delays are 0. ``es_rsel`` drives no macro,
so it carries no minimum output delay.

Constraints
-----------

Each level has one SDC, ``constraints/iwf_chan.sdc`` and
``constraints/iwf.sdc``, in ps and fF. It is arranged by clock and interface,
and picks its mode from ``SIGNOFF_MODE`` (or ``IWF_MODE``).

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``, ``scan_mode``
     - Scan pins and resets
     - Crossings
   * - ``func``
     - each at its own period, asynchronous to the others
     - 0 by case analysis
     - ``set_max_delay`` and ``set_false_path -hold``
     - ``set_max_delay -ignore_clock_latency`` of one core period and ``set_false_path -hold``, for each pair that has a crossing
   * - ``shift``
     - every clock port at 5,000 ps, one synchronous group
     - 1 by case analysis
     - clocked against ``core_clk``
     - timed, no exception
   * - ``flow``
     - as ``func``
     - free, so that the scan paths get hold repair
     - clocked against ``core_clk``, so that the partition's views carry their checks; scan pins bounded by 5,000 ps; resets counted from the pin, bounded as in ``func``, and held at least 60 ps (partition) or 20 ps (top) from the pin
     - as ``func`` at the top; in the partition the hold of the crossings is checked as in ``shift``

The resets count from the pin in the flow's mode, because after the clock
tree an input delay at the mean clock arrival would take the whole insertion
delay from their bound. The bound turns their hold into a minimum delay of 0
against the capturing clock's whole insertion delay, so a minimum delay from
the pin that ignores the clock latency takes its place. Shift counts the
resets from the core clock's mean arrival. In the partition the line tree
clocks the line domain's reset synchronizers about 50 ps after that mean at
FF, with 26 ps of removal time, which the partition's 60 ps covers. The
partition's flow mode also checks the hold of the core-line crossings, and of
the scan inputs into line flops, as shift does, so that the router repairs
them.

At the top the flow's mode leaves hold at the partitions' reset pins to
shift (``set_false_path -hold`` to ``u_chan*/core_rst_n`` and
``u_chan*/line_rst_n``). A partition's view checks hold there against its
clock pin, so the minimum delay counted the whole insertion delay of
``core_clk`` at the pin after all, and the flow put seven hold buffers (about
200 ps) on every reset into a partition. Flat, those resets then missed the
678 ps bound by up to 61.4 ps at SS (top-9). Shift times the same pins from
the tester's edge at the mean arrival, and each partition holds its resets
60 ps behind its pins.

Hold repair at the top may use the kit's delay cells ``HB1xp67`` to
``HB4xp67`` (``LAYOUT_DONT_USE_iwf`` in the ``Makefile``), which give up to
twice the delay per area of a buffer; the partition's list bars them with the
other weak cells.

The top holds no register of a line clock, so its line budgets count from the
line clock's edge at the top's port, which is also how sign-off reads them.
Each ``line_data`` bit then reaches a partition register about 30 ps after
the port while the line clock reaches it 265 ps after (SS), behind the
partition's own line tree, and the top's hold repair delays every bit by the
difference. These buffers are the largest class of the top's hold buffers
(runs/top_route.rst).

The reset bound at the partitions' reset pins is shortened by the mean
insertion delay of the partition's own trees, which its view folds into the
check there, where ``-ignore_clock_latency`` cannot take it out. Without it,
flat timing missed the reset bound by 24.1 ps (top-16).

.. list-table:: Partition insertion delays in the top's constraints (route-14)
   :header-rows: 1

   * - Corner
     - ``line_clk`` (ps)
     - ``core_clk`` (ps)
   * - SS
     - 279
     - 211
   * - TT
     - 200
     - 150
   * - FF
     - 155
     - 117

The partition's routed views measure both again and stop the flow when either
has moved by more than 2 ps. Before the top's tree is built the top reads the
placed partition's views, whose clocks are ideal, and the bound is not
shortened. Flat timing loads the partitions' registers and keeps the plain
bound, and it takes the references of the port budgets from the top's
registers alone, as the top's own analysis does. ``core_rst_n`` reaches the
partitions through a fixed buffer of its own (``core_rst_n_partitions``),
placed after the floorplan, so that hold repair for the top's reset
synchronizers stays off the partitions' branch. The repairs may not resize
that buffer, and they left a BUFx12f beside it to drive the long wire east.
After the port repair a step of its own (``flow/scripts/top_reset_branch.tcl``)
gives the fixed buffer the master, place and output net of that BUFx12f, which
is removed, and routes the nets around it again. On release 2.1 this took
22 ps off the branch into ``u_chan3`` at SS, where the bound had been 14.6 ps
short (top-25). The path crosses about 470 um of the die from the north pin in
eight repeaters on M6 and M7, about 0.5 ps/um at SS, and wider wires on it were
slower.

A closing ECO on the routed top (``flow/scripts/top_eco.tcl``, run by the final
report's set-up) gives the RVT and LVT buffers between the partitions' store
outputs and the SRAMs the SLVT flavour of the same outline, which moves no
cell or wire. Hold buffers keep their flavour. On release 2.1 it swapped 1,055
of 3,145 buffers, and the SRAM write-data inputs of channels 2 and 3, which had
missed setup by up to 7.5 ps (top-25), met it.

Every cell and net carries 5% early and late derates, and the SRAMs, whose
views are typical only, carry 10%. At the top the crossings are ``ref`` to
``core`` (the reference time) and both ways between ``ring`` and ``core`` (the
ring handshake). The top's scan chain that collects the ``ref`` and ``ring``
flops crosses from ``core`` to ``ref`` and from ``ref`` to ``ring`` through
lockup latches, and these pairs get the same bound, because they are timed in
shift mode only.

Power grid
----------

Cells use the M1 and M2 rails in both levels. A partition adds M5 straps
(0.12 um at 5.4 um pitch) and M6 straps (0.288 um at 5.4 um pitch), and
exposes its supplies as M6 pins. The top adds M5 straps at 5.4 um pitch and
M6 straps at 10.8 um pitch for its own cells, M7 straps (0.544 um at 10.8 um pitch) over the whole die,
and meshes of 1.6 um straps at 21.6 um pitch on M8 and M9, which a stage after
routing brings to 10.8 um (below). Each M7 strap that
crosses a partition lands on its M6 pins, which feeds the partition at every
crossing.

Over the elastic-store SRAMs the top adds M5 straps at 2.16 um pitch, which
cross the macros' horizontal M4 supply pins, and M6 straps at 10.8 um pitch.
M5 and M7 both run vertically, so without these M6 straps the macro supply
would have no path to M7. The phase-state register files are 8.4 um wide, so
the die's M7 straps cross each of them once at best; on top-12 their current
climbed through that one via stack and dropped 6.8%. They get a grid of their
own: M5 straps at 2.16 um, M6 straps at 2.7 um, and M7 straps (0.544 um at
2.7 um pitch) that join the M8 mesh above them. With these, top-13 still
dropped 3.4% at the register files (9.6 mW each in 8.4 x 28 um, by sign-off's
power figures): their current ran up to 10 um along M7 and M8 to the nearest
M8 and M9 crossing. M8 and M9 carry no signal, so after detailed routing the
stage ``flow/scripts/top_mesh.tcl`` adds a second mesh between the
floorplan's straps (``TOP_MESH_STEP`` = 10.8 um): a copy of each M8 and M9
strap moved by half the pitch, with vias where it crosses a strap of its net
on M7, M8 or M9, and each new M9 strap a supply pin. Placed in the
floorplan's grid instead, the same pitch changed the placement, because the
placement repair weighs the rails' drop, and that placement missed timing
(top-14); after routing it changes neither placement nor wiring. The stage
fails if a net gains no strap or a new strap meets no strap of the other
layer. Vias between M6 and M7 keep 0.34 um between cuts and vias between M8 and M9
0.114 um, because pdngen's default arrays break the kit's spacing rules there.

Signals route on M1 to M6 inside partitions and up to M7 at the top. M8 and M9
carry power only.

Scan
----

Every flop becomes a scan flop except the asynchronous-reset flops of the reset
synchronizers. After the floorplan each DFFHQN is replaced by the SDFH of the
same drive and threshold, with ``SE`` on ``scan_en``. SDFH has only ``QN``,
like DFFHQN, so the stored polarity stays as synthesized and the chains invert
from flop to flop.

After the first global placement the flops are stitched by location, within
one level. Each clock domain is ordered along a snake of narrow strips, whose
height of about sqrt(2A/N) keeps the scan wire near its least. A domain gets
chains of its own in proportion to its flops. A domain with less than half a
chain of flops joins the largest domain behind a lockup latch (DLLx1, clocked
by the domain it leaves), in the order of the clock names. No chain ends on the
first stage of a synchronizer. The scan outputs, which the RTL ties low, are
then driven by the last flop of their chain through a buffer.

.. list-table:: Chains
   :header-rows: 1

   * - Level
     - Chains
     - Ports
     - Longest allowed
   * - ``iwf_chan``
     - 24
     - ``scan_in[23:0]``, ``scan_out[23:0]``
     - 1,000 flops
   * - ``iwf``
     - 12 of its own flops
     - ``scan_in[107:96]``, ``scan_out[107:96]``
     - 1,000 flops

The flow leaves ``scan_en`` free, so the placement repair builds its buffer
tree.

Flow
----

The top-level ``Makefile`` runs the flow. The commands of the tools stand in
``tools/`` (see ``tools/README.rst``). Everything is built in ``build/flow``.

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``
     - synthesized netlists of both levels
   * - ``make place``
     - floorplan, power grid, scan swap, placement and scan stitch of the partition, its views, then the same for the top
   * - ``make early-defs``
     - ``iwf_chan.placed.def`` and ``iwf.placed.def`` for ``signoff run --early``, with a picture of each
   * - ``make check-floorplan``
     - the floorplan and scan check of both placed levels
   * - ``make check-floorplan-bad``
     - the same check on a partition with one line pin moved north, which must fail
   * - ``make ci-flow``
     - all of the above, and proof that the bad case fails for its pin
   * - ``make route-chan``
     - clock tree, repair, global and detailed routing, fill and GDS of the partition, ``iwf_chan.final.def`` and ``iwf_chan.final.gds``
   * - ``make route``
     - the same for the partition, its routed views, then the top, ``iwf.final.def`` and ``iwf.final.gds``

A stage is redone when the content of what it reads changes, not its date.
Each stage records the hashes of its inputs and settings in
``build/flow/stamps``, and make compares them on every call. The flow runs at
8 threads, so that runs repeat exactly. ``make clean-flow`` removes the whole
build, and one ``make ci-flow`` rebuilds it from the committed files.

The partition is built at the RTL's own ``SERVICES``. For a trial synthesis
you can give another value on the command line (``make synth SERVICES=16``).

After detailed placement a hook repairs setup at the slow corner on placement
wires (``flow/scripts/place_repair.tcl``), and legalizes again. The flow's
floorplan and detailed placement steps read no list of barred cells, so the
hooks of both steps set it first, or repair would use the hold buffers and
the smallest cells.

The top's nets run between blocks and across the SRAM groups, whose
obstructions end at M4, so the top estimates its wires on M4 to M7
(``flow/scripts/top_rc.tcl``) and not on the platform's mean of all layers.

The partition's views for the top are written from its placed database: an
abstract LEF, and one Liberty view each for SS, TT and FF, each in a session
of its own and from a copy of the SDC without its ``set_driving_cell`` line,
which would otherwise be counted into every arc. The views hold
``scan_mode`` low. Synthesis merges the multiplexer of each reset
synchronizer's scan bypass into the logic that it feeds, so case analysis does
not remove the paths from a reset input through the bypass to every flop. The
flow therefore bounds every reset path by one core period, the bypass
included. When it gave them the shift period instead, the partition's reset
inputs carried checks of about 640 ps, which the top then held in every mode.
Figures of the top that rest
on these views or on the typical-only SRAM views are estimates.

After placement the flow times each level at the slow corner, in the
functional mode, with the scan flops, clock gates, 5% derates and uncertainty
in, and writes ``place_timing.rpt`` with the worst and total negative slack of
each clock, and ``place_timing.rpt.paths`` with the worst paths.

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

The stages after placement keep to the same rule: each saves its database,
and make starts again from the first stage whose inputs changed. Their
settings stand in ``flow/route.mk`` and are given to the layout flow on its
command line, so that the placed databases stay as they are.

The tree is built with the clock wires estimated on M5, since the platform's
estimate assumes about 51 ohm/um where the routed tree runs at about
19 ohm/um on M4 to M6. The flow's own repair after the tree is skipped.
The hook after the tree (``flow/scripts/cts_post.tcl``) reads the level's SDC
again with ``clock_tree_built`` set, so that the port budgets count from the
mean clock arrival of the built tree, then repairs setup and hold at SS and FF
with a hold margin of 10 ps, and legalizes. Global routing repairs again on
its own wires. After detailed routing a hook in ``tools/`` rebalances the
routed trees, reads the SDC again on extracted wires and repairs setup and
hold with the router's routed repair, which routes its changes at once.

At the top the SRAM clock pins are taken off their nets before the tree
(``flow/scripts/top_clocks.tcl``), since the tree builder would put them on
one macro tree with the partitions. After the tree each channel's macros get a
branch of three stages, fed from the net of that partition's ``core_clk`` pin:
a delay buffer and a root buffer in the middle of the group, and one buffer
beside each macro's clock pins. The partition pin itself passes two buffers of
its own, so the macros lead the partition flops by the partition's insertion
less the branch's extra stage and longer wires. Each line clock passes one top
buffer between its port and its partition. The arrivals that the tree
builder's hook prints at SS, on placement wires, for the top of run top-12
are:

.. list-table:: Clock arrival at SS after the tree (top-12, placement wires)
   :header-rows: 1

   * - Channel
     - ``core_clk`` pin (ps)
     - partition flops, pin plus 141 ps (ps)
     - elastic-store banks (ps)
     - phase-state macros (ps)
   * - 0
     - 338.0
     - 479.0
     - 417.5 to 424.1
     - 437.8 to 440.0
   * - 1
     - 326.9
     - 467.9
     - 405.7 to 412.2
     - 425.9 to 428.1
   * - 2
     - 334.4
     - 475.4
     - 429.7 to 436.3
     - 450.0 to 452.1
   * - 3
     - 355.0
     - 496.0
     - 438.7 to 445.3
     - 458.9 to 461.1

The 141 ps is the ``max_clock_tree_path`` of the routed partition's slow view
at a sharp clock edge. With two stages the branches led by 53 to 90 ps on
extracted wires (top-9), beyond the window of 25 to 75 ps around the plan's
50 ps, and the delay stage moves them about 22 ps later. Flat timing on
extracted wires gives leads of 32.5 to 68.9 ps at SS (top-12). The lead costs
the write paths into the macros setup margin and gives their hold as much
more.

The top reads the routed partition's views from the tree on, and its
GDS merge takes the partition's GDS. The fakeregfile has no GDS, which
``GDS_ALLOW_EMPTY`` allows.

The partition's routed views are written like the placed ones, from
``6_final.odb``, with the tree propagated and the wires extracted. The top
keeps the placed partition's LEF, and the flow stops if the routed LEF has
other pins.

``flow/scripts/report_stage.tcl`` times a saved stage at one corner a session,
in a mode that you choose, on placement, global-route or extracted wires. It
writes the worst and total negative slack of setup and hold for each clock,
the spread of the clock arrival at the registers, and the area of the hold
buffers, with the worst paths beside it. ROUTER below stands for the
router's command, which ``tools/README.rst`` names::

   env PROJECT_DIR=$PWD IWF_LEVEL=iwf_chan IWF_CORNER=FF IWF_MODE=shift \
     IWF_PARASITICS=extracted IWF_REPORT=build/route/shift.FF.rpt IWF_EXTRA_LIBS= \
     IWF_ODB=build/flow/iwf_chan/results/asap7/iwf_chan/base/6_final.odb \
     ROUTER -no_init -threads 8 -exit flow/scripts/report_stage.tcl

Repair at the ports after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's own repair leaves paths that begin or end at a port alone, because
the port's buffer stands next to the pin. A scripted stage
(``flow/scripts/port_repair.tcl``) runs after detailed routing at both levels,
in a session of its own with SS and FF loaded, the flow's mode and extracted
wires. It works in three steps, each of which routes its changes at once.

First, every output whose driver stands more than 50 um from its pin gets a
buffer of its own beside the pin (BUFx4f), and the wire behind it a repeater
every 100 um on the straight line to the driver. The placer leaves an output's
buffer beside its logic, up to 300 um from the pin, and a level's timing view
counts that whole wire into the port's drive: at the top the partition's
``es_wdata`` outputs then read transitions of up to 431 ps at SS against the
320 ps limit (top-9), although the partition alone had met the limit at its
own load of 5 fF. On route-12 the step buffered 85 partition outputs, the
write data, addresses and scan outputs among them.

Second, the register behind an output that misses setup gets its SLVT
flavour, which shares the footprint and keeps the wires. Third, delay buffers
go between a port's buffer and the logic where the port misses hold by less
than 10 ps of margin, in up to three rounds. On route-12 the stage swapped the
register behind ``es_rsel[0]``, which missed setup by 1.9 ps, and found no
hold miss.

At the top two steps follow it: the reset branch step
(``flow/scripts/top_reset_branch.tcl``) and, in the final report's set-up, the
closing ECO on the store outputs (``flow/scripts/top_eco.tcl``), both
described with the reset bound above.

Layout checks
~~~~~~~~~~~~~

``make check-layout`` judges both routed levels for what sign-off does not
measure, and writes every figure to ``build/layout_checks/report.txt``:

* flat timing of the top with its four partitions (each level's final netlist
  and parasitics, a partition's under its instance name), one session for
  each mode and corner, with ``constraints/iwf_flat.sdc`` giving the
  partitions' own crossings the exceptions of their functional mode, and in
  shift no hold check at a data pin that another clock's register drives,
  since shift captures only the scan inputs (flat, the line clocks reach the
  partitions about 200 ps before ``core_clk``);
* hold on every SRAM input at SS, TT and FF (DR-9), the insertion delay of
  ``core_clk`` to partition flops (650 ps), the skew within each domain
  (60 ps) and between top and partition flops (120 ps), and the lead of each
  SRAM clock pin over the partition flops (25 to 75 ps);
* the hold buffers of each level (under 7% of the standard-cell area, the
  port stage's ``port_hold`` buffers included), the
  SLVT share (32% of cells), the partition's utilization without the tree
  and hold buffers (60% to 68%), and the plain channels (12 um);
* the sum of the two levels' static drops from sign-off's reports (3%).

``make check-layout-bad`` runs the same scripts on spoiled inputs and passes
only when each check fails for the reason that its input was spoiled.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.tcl`` runs in OpenROAD on a placed DEF and the
level's ``config.mk``. It fails on any missing input, and checks:

* the die against ``DIE_AREA``;
* the utilization of the rows (50% to 75% in the partition);
* that no cell stands in a macro's halo or on a blockage;
* the edge of every pin;
* the partitions in R0, the bank pairs in MY and R0 across 12 um, the phase-state macros in MY, and channels of at most 12 um;
* ``MAX_ROUTING_LAYER``, the layers of the pins, and the supply pins on M6 (partition) or M9 (top);
* the chains, followed from each ``scan_in`` through buffers and lockup latches to its own ``scan_out``: their count, their length, a lockup at every change of domain, every scan flop on exactly one chain, and no chain ending on a synchronizer's first stage.
