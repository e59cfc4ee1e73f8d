Integration notes
=================

``iwf`` is a hard block of 752.8 x 247.9 um for ASAP7. It holds four copies of
the hardened channel partition ``iwf_chan`` in a row along its south edge and
a strip of SRAMs and logic along its north edge. This page tells you what the
block needs from the chip around it and how to read the views that the
repository builds. The function is described in the specification
(Chamaeleon-IWF specification), and every port and register in the interface
description (Chamaeleon-IWF interface). The timing models' figures come from
the layouts of release 2.1, route-14 (partition) and top-26 (top). Other
figures on this page come from the layouts route-12 and top-22 of release 1.0
(commit ``ed3732b``, run release-1) unless a run is named, and Release 2.0 and
Release 2.1 below say what they change.

Clocks
------

The block has eight clock ports, asynchronous to each other in the functional
mode. Every tree begins at the block's own clock port, and the chip drives
each port from a buffer of about the strength of ``BUFx4_ASAP7_75t_R``.

.. list-table:: Clocks and their trees
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Tree inside the block
   * - ``core_clk``
     - 1.475 GHz
     - chip PLL
     - enters at the north centre; one top trunk feeds the top's registers, the 24 SRAM clock pins and the four partitions' ``core_clk`` pins, and each partition has its own tree behind its pin
   * - ``line0_clk`` to ``line3_clk``
     - 850 MHz
     - each line's framer
     - enters on the south edge under partition N, passes one buffer in the band and feeds only partition N's own line tree
   * - ``xc_clk``
     - 1.25 GHz
     - the switch
     - enters on the west edge and feeds only the three pass-through stages
   * - ``ref_clk``
     - 156.25 MHz
     - network timing reference
     - the reference-time counter at the top
   * - ``ring_clk``
     - 125 MHz
     - chip register ring
     - the ring master at the top

.. list-table:: Clock arrival at the registers, earliest to latest, from the clock port, in ps (flat timing of top-22 with route-12, func mode; shift gives the same)
   :header-rows: 1

   * - Clock
     - Registers
     - SS
     - TT
     - FF
   * - ``core_clk``
     - top
     - 437.0 to 451.5
     - 314.2 to 326.7
     - 243.6 to 259.2
   * - ``core_clk``
     - partitions
     - 484.9 to 501.2
     - 355.4 to 374.6
     - 280.5 to 306.2
   * - ``lineN_clk``
     - partition N
     - 255.7 to 277.3
     - 191.1 to 208.2
     - 154.3 to 173.0
   * - ``xc_clk``
     - pass-through stages
     - 449.1 to 461.9
     - 334.6 to 344.4
     - 264.6 to 276.4
   * - ``ref_clk``
     - top
     - 452.4 to 454.6
     - 315.8 to 318.3
     - 238.2 to 240.9
   * - ``ring_clk``
     - top
     - 417.8 to 420.9
     - 288.4 to 291.5
     - 215.0 to 218.1

The ``ref_clk`` and ``ring_clk`` trees each begin with nine clock buffers,
which clock their registers with the top's ``core_clk`` registers, because
in shift every clock comes from one edge. The latest ``core_clk`` arrival at a
partition register is 501.2 ps at SS, against the 650 ps that the
specification allows. Skew is at most 21.6 ps within a domain and 64.3 ps
across the hierarchy (limits 60 and 120 ps). The SRAM clock pins are clocked
33.8 to 65.5 ps ahead of the partition registers at SS, so that read data
return early and the write data keep the macro's hold. Both the lead and
every SRAM timing figure rest on the typical-only SRAM views (see Estimates).

Timing at the ports
-------------------

Every port budget counts from the clock arrival at a reference register of
the top, the one nearest the mean arrival of its clock's registers, which lies
in the range of the table above (``core_clk`` at SS: 437.0 to 451.5 ps).
Your launching or capturing register in the chip must therefore be clocked at
that arrival, or your budget must absorb the difference. The top holds no
register of a line clock, so the budgets of ``lineN_data`` count from the
line clock's edge at the block's port, and the block itself holds the data
for the 256 to 277 ps (SS) by which the line clock reaches partition N's
registers after the port. Every minimum input and output
delay is 0.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Budget
     - Clock
     - Counted from
   * - ``lineN_data``
     - input 470 ps
     - ``lineN_clk``
     - the clock's edge at the port
   * - ``osu_data``, ``osu_valid``, ``osu_sof``
     - output 340 ps
     - ``core_clk``
     - the top's registers
   * - ``xc_in_*``
     - input 360 ps
     - ``xc_clk``
     - the pass-through stages
   * - ``xc_out_*``
     - output 360 ps
     - ``xc_clk``
     - the pass-through stages
   * - ``ring_in_*``, ``ring_out_*``
     - input and output 4 ns
     - ``ring_clk``
     - the ring master

The constraints assume a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on
each output. The pass-through bus has exactly three ``xc_clk`` register
stages and no reset, which the switch's timing counts on.

In ``constraints/iwf.sdc`` each budget takes a reference register of the top
(``-reference_pin``), which the constraints pick at the mean arrival in each
session, and the line budgets take none.

Resets
------

Each clock domain has its own active-low reset port, which you may assert and
release at any time, without regard to the other clocks. Hold each reset for
at least two cycles of its own clock while that clock runs. Keep
``lineN_rst_n`` asserted while ``lineN_clk`` is stopped, because a line-domain
access waits for the line clock, and every later ring request waits with it.
No order of
release is needed, because every reset is synchronized in its own domain and
in each peer domain of the crossings that it touches. What a reset of one
domain alone does is given in the specification's section on resets.

.. list-table:: Resets
   :header-rows: 1

   * - Port
     - Domain
     - Synchronized in
   * - ``core_rst_n``
     - ``core_clk``
     - the top (core and ring side) and each partition
   * - ``lineN_rst_n``
     - ``lineN_clk``
     - partition N
   * - ``ref_rst_n``
     - ``ref_clk``
     - the top
   * - ``ring_rst_n``
     - ``ring_clk``
     - the top

The resets are asynchronous in the functional mode. Each is bounded to one
core period (678 ps) from its port to every register that it reaches,
including the synchronizer bypass that ``scan_mode`` selects. Count the
chip's own delay to the reset ports outside that bound. ``core_rst_n`` reaches the
partitions through a buffer of its own, apart from the top's synchronizers.

Scan
----

``scan_mode`` and ``scan_en`` at 1 select shift. The tester then drives every
clock port at 200 MHz from one source, and ``scan_mode`` hands every reset
synchronizer's output to its reset port, so the tester controls the resets
directly. Every register is on a chain except the reset synchronizers'
asynchronous-reset stages.

.. list-table:: Scan chains
   :header-rows: 1

   * - Ports
     - Chains
     - Registers
     - Length
   * - ``scan_in[24N+23:24N]``, ``scan_out[24N+23:24N]``
     - 24 in partition N
     - the partition's
     - 924 to 980 flops (chain 13 holds 980 from release 1.1)
   * - ``scan_in[107:96]``, ``scan_out[107:96]``
     - 12 at the top
     - the top's
     - 816 to 939 flops

A chain that crosses from one clock domain into another does so through a
lockup latch (``DLLx1``) clocked by the domain that it leaves. The chains
invert from flop to flop, because the scan flops (``SDFH``) have only an
inverting output. The shift mode is timed at 200 MHz for every clock, with
hold met at SS, TT and FF.

Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical M9 straps across the whole
height of the block, 1.6 um wide at a pitch of 21.6 um. The block's M9 and M8
meshes carry no signal. Feed the M9 straps from bumps or the chip's grid at
most 45 um apart along each strap.

The specification allows a static drop of 3% on each rail inside the block,
shared between the levels. Sign-off measures 0.482% on ``VDD`` and 0.451% on
``VSS`` inside a partition (signoff-13) and 1.717% on ``VDD`` and 1.617% on
``VSS`` at the top (signoff-14, against the top's 2.5%), so the two levels
take 2.199% of the 3% together.
These drops are counted from the block's M9 pins with an ideal supply there,
so the drop in the chip's own grid up to those pins is yours to budget. The
analysis counts 4 mW for each 256x128 SRAM and 1.5 mW for each 64x64 register
file.

Pins
----

Signals use M1 to M7, M4 on the east and west edges and M5 on the north and
south edges. The pin order of each level, with every bit's edge, order,
position and layer, is in ``handoff/iwf.pins`` and ``handoff/iwf_chan.pins``,
generated from the routed layouts.

.. list-table:: Pin sides of the top
   :header-rows: 1

   * - Edge
     - Place
     - Pins
   * - south
     - under partition N
     - ``lineN_clk``, ``lineN_rst_n``, ``lineN_data``, ``scan_in[24N+23:24N]``, ``scan_out[24N+23:24N]``
   * - north
     - centre column
     - ``osu_data``, ``osu_valid``, ``osu_sof``
   * - north
     - west of the centre column
     - ``core_clk``, ``core_rst_n``, ``ref_clk``, ``ref_rst_n``, the ring ports, ``scan_en``, ``scan_mode``, ``scan_in[107:96]``, ``scan_out[107:96]``
   * - west
     - across the strip
     - ``xc_clk``, ``xc_in_data``, ``xc_in_ctrl``
   * - east
     - across the strip
     - ``xc_out_data``, ``xc_out_ctrl``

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
empties the region at once. The bytes of its last partial word, up to 15, are
discarded.

``LOOP_SCALE`` is set for the nominal ratio of the core and line clocks and
for 16 services. Change it only if the core clock is not 1.475 GHz.

Every ring access is a 7-byte request and a 5-byte answer. Send the next
request only after the answer's last byte, because a request that arrives
earlier is ignored. A line-domain access during a line or core reset is
answered with an error and must be repeated. A ring reset abandons the access
in flight, and its answer never comes.

Views
-----

``make handoff`` writes the views of both routed levels into
``build/handoff/iwf`` and ``build/handoff/iwf_chan``, with ``MANIFEST.txt``,
which names every file's size, hash, run and commit. Nothing in it is
committed, and it is rebuilt only when a routed database changes.

.. list-table:: Views of each level
   :header-rows: 1

   * - File
     - Content
   * - ``NAME.gds``
     - layout; the top's holds its four partitions, and its SRAM cells are empty, because the kit's SRAM views have no layout
   * - ``NAME.lef``
     - abstract, to read with the kit's technology LEF
   * - ``NAME_func_SS.lib`` to ``NAME_shift_FF.lib``
     - timing models, one for each mode (``func``, ``shift``) and corner (SS, TT, FF), each written in a session of its own with that corner alone loaded
   * - ``NAME.v``, ``NAME.pg.v``
     - final netlist without and with supply pins (the second for LVS)
   * - ``NAME.spef``
     - extracted wires; the kit has one extraction rule file, so there is one SPEF
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - the constraints of each mode as the timer read them at SS, with every reference register resolved

The pin orders (``handoff/*.pins``) and black-box modules
(``handoff/*_blackbox.v``) are committed, and ``make check-pins`` compares
them with the routed netlist and layout. ``make check-handoff`` reads every
view back. It checks each model with the delivered constraints of its own
mode, and compares each port group's slack through the model with the routed
level in the same mode at the same corner.

Timing models
-------------

Time each mode with the models of that mode, together with the delivered
constraints of the same mode:

.. list-table:: Models and constraints of each mode
   :header-rows: 1

   * - Mode
     - ``scan_en``, ``scan_mode``
     - Models of the top
     - Models of the partition
     - Constraints
   * - functional
     - 0, 0
     - ``iwf_func_SS.lib``, ``iwf_func_TT.lib``, ``iwf_func_FF.lib``
     - ``iwf_chan_func_SS.lib``, ``iwf_chan_func_TT.lib``, ``iwf_chan_func_FF.lib``
     - ``iwf.func.sdc``, ``iwf_chan.func.sdc``
   * - shift
     - 1, 1
     - ``iwf_shift_SS.lib``, ``iwf_shift_TT.lib``, ``iwf_shift_FF.lib``
     - ``iwf_chan_shift_SS.lib``, ``iwf_chan_shift_TT.lib``, ``iwf_chan_shift_FF.lib``
     - ``iwf.shift.sdc``, ``iwf_chan.shift.sdc``

Each model is written from ``constraints/NAME.sdc`` with that mode selected
and the corner's own figures, which is how the delivered SDC of the mode is
written at SS. The driving cells are left out, because every arc of the model
would otherwise carry the driver of the clock port. The mode pins are held
constant, so they carry no arc, and a model of one mode cannot stand in for
the other. Each library is named after its level, mode and corner (for
example ``iwf_func_SS``). The top's model of a mode is written with the
partition's model of the same mode and corner in place of the four
partitions.

A model folds the block's clock tree into its arcs, so it cannot give the
credit for the clock path that launch and capture share inside the block.
Through a model, each group below is therefore pessimistic by its credit, in
setup and in hold, and you may add the credit back if your timer cannot see
inside the block. The figures come from ``make check-handoff`` on the
release 2.1 layouts route-14 and top-26, and the group names are those of
its table (``build/handoff/compare.txt``). The credit of a functional group is
the same in the shift mode. The input groups get none.

.. list-table:: Credit for the shared clock path at the top (top-26, ps)
   :header-rows: 1

   * - Group
     - Check
     - SS
     - TT
     - FF
   * - ``osu`` (``osu_*``)
     - setup
     - 38.3
     - 27.2
     - 19.8
   * - ``osu``
     - hold
     - 43.0
     - 35.8
     - 24.2
   * - ``xc_out`` (``xc_out_*``)
     - setup and hold
     - 42.0
     - 23.2
     - 18.6
   * - ``ring_out`` (``ring_out_*``)
     - setup and hold
     - 50.9
     - 35.0
     - 26.1
   * - ``scan_out`` (shift only)
     - setup
     - 0.0
     - 0.0
     - 0.0
   * - ``scan_out`` (shift only)
     - hold
     - 47.1
     - 40.7
     - 24.1

.. list-table:: Credit for the shared clock path in the partition (route-14, ps)
   :header-rows: 1

   * - Group
     - Check
     - SS
     - TT
     - FF
   * - ``osu`` (``osu_*``)
     - setup
     - 12.6
     - 8.2
     - 5.8
   * - ``osu``
     - hold
     - 10.5
     - 6.5
     - 4.1
   * - ``macro_out`` (the ``es_*`` and ``ps_*`` outputs)
     - setup and hold
     - 13.6
     - 14.5
     - 11.3
   * - ``ring_out`` (``node_out_*``)
     - setup and hold
     - 13.6
     - 14.5
     - 11.3

Once the credit is counted, model and layout agree within 5 ps on every
judged group (largest 2.7 ps, at ``osu`` setup of the top at SS), and the
partition's ``scan_in`` in the shift mode agrees within 2.0 ps. Three groups
miss through their functional SS model although the layout meets them, and
none misses in shift:

.. list-table:: Groups that miss through their model (func, SS, ps)
   :header-rows: 1

   * - Level
     - Group
     - Check
     - Model
     - Layout
     - Credit
   * - ``iwf``
     - ``osu``
     - setup
     - -38.0
     - +3.0
     - 38.3
   * - ``iwf``
     - ``xc_out``
     - setup
     - -37.5
     - +5.4
     - 42.0
   * - ``iwf_chan``
     - ``ring_out``
     - setup
     - -6.1
     - +8.6
     - 13.6

If your timer reads the block through its models, give these ports the
credit back, or time them from the layout (``iwf.v`` with ``iwf.spef``).

The models also cannot honour a bound that counts from the pin with the clock
latency left out, because their checks hold the tree's insertion delay. Time
the resets in both modes, and ``scan_in`` and ``scan_out`` in the functional
mode, from the delivered constraints. Through the functional models those
figures move by about the insertion delay (``scan_in`` 109 to 416 ps more
slack, ``scan_out`` 95 to 295 ps less) and stay above 3.8 ns of slack. The
models are written without the derates, so your timer's derate applies to
each whole arc, the block's clock tree included.

Estimates
---------

The SRAMs are represented by the platform's abstract macros
(``fakeram_256x128``, ``fakeregfile_64x64``), whose Liberty is typical only.
Every figure that involves an SRAM path is therefore an estimate: hold and
setup at the SRAM pins, the SRAM clock lead, the power and the static drop.
The constraints derate the SRAM cells by 10% early and late, against 5% for
the standard cells.

Release 1.1
-----------

Release 1.1 adds ``LOF_COUNT`` (0x0085), a saturating count of losses of
frame, to the line-domain registers of each partition (see the interface
description). It is an ECO on the routed layouts of release 1.0. Ports, pins,
pin order, outline and the placement of every cell of release 1.0 are
unchanged, so the LEF, the pin orders (``handoff/*.pins``) and the black-box
modules stand as before, and the top's own placement and wires are those of
top-22. What changes for you:

- The 17 new registers are on chain 13 of each partition, which is 980 flops
  long in place of 963. At the top these are the chains on
  ``scan_in[24N+13]`` and ``scan_out[24N+13]``. Scan patterns of release 1.0
  do not fit release 1.1, so generate them again from its netlist.
- The new registers hang on the line clock's tree of each partition and add
  no clock port or pin.
- Nine registers behind outputs, three in the partition (behind
  ``es_rsel[1]``, ``node_out_frame`` and ``osu_valid``) and six at the top
  (behind six ``osu_data`` bits), have the SLVT flavour of the same
  footprint, so that their outputs keep more setup slack than the credit that
  the models cannot give.
- ``make eco-handoff`` writes the views of release 1.1 into
  ``build/eco1/handoff`` in the same form as ``make handoff`` does for release
  1.0, and ``make eco-check-handoff`` reads them back.

Through the models of release 1.1 no judged port group misses in its own
mode. In the functional SS models the top's ``osu`` group has +5.0 ps of
setup and the partition's ``macro_out`` group +22.7 ps (``make
eco-check-handoff`` in run release-1.1, 102 checks passed). The top's credits
for the shared clock path are those of the top-22 table within 0.1 ps. The
partition's changed, because the worst ends of some groups moved:

.. list-table:: Credit for the shared clock path in the partition, release 1.1 (eco1-chan, ps)
   :header-rows: 1

   * - Group
     - Check
     - SS
     - TT
     - FF
   * - ``osu`` (``osu_*``)
     - setup and hold
     - 5.5
     - 3.6
     - 2.7
   * - ``macro_out`` (the ``es_*`` and ``ps_*`` outputs)
     - setup
     - 5.5
     - 7.6
     - 6.2
   * - ``macro_out``
     - hold
     - 16.1
     - 7.6
     - 6.2
   * - ``ring_out`` (``node_out_*``)
     - setup
     - 10.5
     - 7.6
     - 8.2
   * - ``ring_out``
     - hold
     - 10.5
     - 7.7
     - 6.2

Once the credit is counted, model and layout agree within 2.9 ps on every
judged group of release 1.1. Release 1.1 is not signed off (see Open items at
release).

Release 2.0
-----------

Release 2.0 lays out both levels anew from sources that hold ``LOF_COUNT``
and the mends of review rows D2-1 to D2-7 (runs route-13 and top-24). Ports,
pins, pin order and outline are those of release 1.0. What changes for you:

- Each partition's scan chains hold 969 to 1,000 flops. Chain 18, a line-clock
  chain, ends with 106 core-clock flops behind a lockup latch. Scan patterns
  of earlier releases do not fit: generate them again from the netlist.
- The partition's trees reach its flops later: core 202, 144 and 112 ps and
  line 253, 184 and 144 ps at SS, TT and FF (route-13). The top delays each
  SRAM clock branch by four more buffers to keep the SRAMs' lead.
- The credits of the top's timing models are larger (see Timing models), and
  ``osu_*`` and ``xc_out_*`` miss setup through the functional SS model by
  34.5 and 13.2 ps where the layout meets them.
- The static drop of the top is 2.316% (sign-off, signoff-18), against 1.717%
  in release 1.0, and 2.771% with the partition's.

Release 2.1
-----------

Release 2.1 lays out both levels anew from sources whose builder cuts a
container in flight at a ``STORE_CFG`` write (review rows D3-1 and D3-2, runs
route-14 and top-26). Ports, pins, pin order and outline are those of
release 1.0. What changes for you:

- A ``STORE_CFG`` write while a container of its service is in flight now
  sends zeros in place of that container's unread payload words, as the
  interface's table of cases describes. Software that follows the documented
  order (disable, commit, wait for ``STORE_FILL`` 0) sees no difference.
- The scan chains are stitched again by location on the new layouts (969 to
  1,000 flops a partition chain, 816 to 939 at the top): generate the scan
  patterns again from the release 2.1 netlists.
- The partition's trees reach its flops later: core 211, 150 and 117 ps and
  line 279, 200 and 155 ps at SS, TT and FF (route-14).
- The timing models' credits changed (see Timing models), and the partition's
  ``node_out_*`` now miss setup through the functional SS model by 6.1 ps
  where the layout meets them by 8.6 ps.
- The static drop of the top is 2.284% (signoff-20), and 2.656% with the
  partition's.

Open items at release
---------------------

Release 2.1 is signed off at both levels: SIGNOFF PASS for ``iwf_chan``
(signoff-19) and ``iwf`` (signoff-20), without the release bars, and every
project check passed on its layouts, the layout checks 15 of 15 and the model
comparison 102 of 102. The hold-buffer record is that of release 2.1
(``runs/hold_record.rst``), and the other figures on this page are release
1.0's where no run is named. Release 2.0 (commit ``117e511``) was signed off
at both levels, with two layout checks missed.

Release 1.0 (commit ``ed3732b``) is signed off at both levels with nothing
pending; the release record (Release 1.0) lists what its runs
did not check. Release 1.1 (candidate ``06fd0cc``) is not signed off: its
partition ECO reroutes 1,052 nets against the goal of 600, and every other
sign-off and project check passed (release record, Release 1.1). Its hold
slack is thinner than release 1.0's (+2.2 ps in the partition at FF, +3.3 ps
at the top, +3.8 ps flat), and its flat setup is +1.4 ps at SS. What a chip
team should know:

- Through the top's functional SS model, ``osu_*`` and ``xc_out_*`` show
  setup short, because the model cannot give the credit for the clock path
  shared inside the block. The routed top meets them (see Timing models).
- The reset bounds, and the functional mode's scan bounds, are not in the
  models. Time them from the delivered constraints.
- Sign-off's DRC covers a drawn fifth of the die's 10 um windows, and the kit
  has no LVS deck or antenna rules; run your chip's own decks on the merged
  GDS.
- Every SRAM figure is an estimate (see Estimates).
