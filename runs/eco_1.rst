ECO 1: LOF_COUNT on route-12 and top-22
=======================================

ECO 1 adds ``LOF_COUNT`` (0x0085), a saturating count of losses of frame, to
the line-domain registers of each partition. It is made on the routed
databases of release 1.0, route-12 (``iwf_chan``) and top-22 (``iwf``), which
``make route`` still builds to the same DEFs. The frozen RTL, model, bench and
scripts stay as they are. The change stands as patches in ``eco/`` that make
applies to a copy of the frozen sources in ``build/eco1/src``, a netlist patch
(``eco/lof_count_patch.sv``) and the script that stitches it into the routed
partition (``eco/chan_lof_count.tcl``). This record gives the runs that
decided how the ECO is made, failed ones included.

How the ECO is built
--------------------

``make eco`` runs these stages after ``make route``:

.. list-table:: Stages of the ECO
   :header-rows: 1

   * - Stage
     - What it does
   * - patched sources
     - copies ``rtl``, ``model``, ``tb`` and ``sim`` to ``build/eco1/src`` and applies every patch of ``eco/``
   * - patched synthesis
     - synthesizes the patched partition as the reference for equivalence, stamped by the patched RTL alone
   * - patch synthesis
     - synthesizes the netlist patch (116 cells, 17 of them registers)
   * - partition ECO
     - stitches the patch into route-12's routed database, places the new cells in freed fill sites with every start cell locked, hangs the new registers on the line tree, joins them to a scan chain, routes the touched nets again and fills the gaps
   * - port flavour
     - gives the registers behind the outputs that the hand-off models show short the fastest flavour (see below)
   * - final stage
     - the flow's own final stage writes the netlist, parasitics, DEF and GDS, then the partition's routed views, each corner in a session of its own
   * - top ECO
     - takes top-22's routed database as it stands, gives the same flavour change to the top's output registers, and writes the top's GDS with the ECO partition inside it

The top needs no change of placement or wiring, because the partition's
ports, pins and outline are frozen.

Runs that decided the partition's ECO
-------------------------------------

Each round below is one ``make eco-chan`` on route-12, timed by the router's
timer at SS and FF in both modes after the touched nets were routed. The
figures are the worst new endpoint.

.. list-table:: Partition ECO runs
   :header-rows: 1

   * - Round
     - What changed
     - Result
     - Decision
   * - 1
     - new registers on the nearest copy of each reset and on the nearest line-tree leaf
     - the nearest ``core_rst_n`` copy reached the new registers 860 ps after the pin, over the 678 ps reset bound; the nearest leaf was clocked 115 ps before the configuration registers that the new ones talk to
     - a reset copy is taken by its arrival at SS with the wire to the patch added, and each new register takes the nearest leaf of its partner registers, at most five a leaf
   * - 2
     - the gates in front of ``cfg_rdata`` as synthesized (``AO21x1``)
     - setup -31 ps at the D pin of the read data registers, and shift hold -5.8 ps at FF on the reset copies
     - the patch's output gates take the fastest flavour and stand beside the pins that they feed; one ``HB2`` delay cell on each reset copy
   * - 3
     - ``HB2`` on the reset copies
     - the functional reset bound missed by 46.8 ps
     - ``HB1`` in place of ``HB2`` (about 15 ps at FF)
   * - 4
     - ``HB1`` placed by the legalizer along a long wire, and the read data in front of the data pin of every read bit
     - -30.9 ps on a reset copy whose delay cell the legalizer had left at the far end of a long wire, and setup -0.4 ps at ``cfg_rdata[8]``
     - the delay cells stand with the patch, so that the reset copy drives the wire; the read data joins the OR input of a read bit with the most room where one has 40 ps more than the data pin (7 of 16 bits)
   * - 5
     - the script as committed in ``dc64ec3``
     - every new endpoint meets setup by +11.4 ps and hold by +4.9 ps in both modes at SS and FF
     - kept

The first whole sign-off run of ``iwf_chan_eco1``, at ``9ea36c3`` in a clean
clone, failed four checks. The next rounds answer them:

.. list-table:: Rounds after the first whole sign-off run
   :header-rows: 1

   * - Round
     - What changed
     - Result
     - Decision
   * - 6
     - the script of round 5, whole sign-off at -j 12
     - 24 checks passed; electrical failed on 21 pins whose slew reached 421 ps at SS against 320 ps, the new registers' ``SE`` pins and four old loads of the same ``scan_en`` copy; crossings found ``line_rst_n`` reaching ``u_line.u_config.in_frame_last``; frozen failed on two ``except`` names that match no change (fill cells are not counted as changes); goals failed on 942 rerouted nets against 600
     - a buffer of the patch's own drives the new registers' scan enable; the path to ``in_frame_last`` is listed with its proof (review row E1-13); the fill names leave the ``except`` list
   * - 7
     - the scan enable buffer, and the wires kept on the 24 nets that only gain pins (the reset and signal copies, the ``scan_en`` copy, the four line-tree leaves), so that the router joins the new pins to them
     - electrical, crossings, frozen, LVS, routing and slack passed (``--only`` run); goals failed on 1,030 rerouted nets
     - the wires of touched nets are destroyed again as in round 5, since keeping them made the router rip up more; the rerouted-net goal stays at 600 and the miss is a pending row
   * - 8
     - after release-1.1, every signal net that the ECO leaves alone marked don't-touch around detailed routing
     - the same 1,052 rerouted nets (119 new, 42 with changed pins, 891 repaired), so the router's repair does not honour the mark
     - not kept; the next attempt must bound the repair itself, or route the touched nets apart from the rest

Of the 942 nets of round 6, 118 are new and 42 are old nets whose pins
changed. The other 783 kept their pins, and the detailed router ripped them up
and routed them again while it repaired the violations that the new wires
made with them. The goal of 600, set before the first ECO run, left too little
for the router's repair. In the release-1.1 build, with the scan
enable buffer, the count is 1,052: 119 new nets, 42 old nets whose pins
changed and 891 nets rerouted by the router's repair alone.

Two faults of the make rules were found on the way. A change to
``tools/tools.mk`` stamps every flow stage, so release 1.0 was rebuilt, and it
came out with the same DEFs. From an empty build folder ``make eco`` failed,
because the patched partition's synthesis did not wait for the patched copy
of the sources. Since ``aeac221`` it depends on that copy, and it is stamped
by the patched RTL alone, so that a change to the model's or the bench's
patch leaves the layout as it is.

Faster registers behind the outputs
-----------------------------------

The hand-off models cannot give the credit for the clock path that the
launching register shares with the reference register, so an output whose
setup slack is below that credit shows a miss through the model while the
routed level meets it. ``eco/port_vt_swap.tcl`` gives each register behind an
output with less than 20 ps of setup slack at SS the SLVT flavour of the same
footprint, which leaves placement and wires as they are. 20 ps covers the
largest credit at SS (16.2 ps, ``es_*`` and ``ps_*``). The release-1.1 build
reported these swaps::

    port_vt_swap: es_rsel[1] 1.1 ps, u_store.es_rsel[1]$_DFF_P_ now SDFHx1_ASAP7_75t_SL
    port_vt_swap: node_out_frame 15.2 ps, u_node.node_out_frame$_DFF_P_ now SDFHx1_ASAP7_75t_SL
    port_vt_swap: osu_valid 19.0 ps, u_build.osu_valid$_DFFE_PP_ now SDFHx1_ASAP7_75t_SL
    port_vt_swap: 3 registers swapped below 20 ps
    port_vt_swap: osu_data[12] 15.0 ps, u_merge.osu_data[12]$_DFF_P_ now SDFHx1_ASAP7_75t_SL
    ...
    port_vt_swap: 6 registers swapped below 20 ps

The first three are the partition's, the last six the top's.

The partition's ECO in the release-1.1 build
---------------------------------------------

.. figure:: images/iwf_chan_eco1.png

   The added cells (green) among the cells of route-12, 77.8 to 132.9 um by
   62.7 to 91.2 um of the partition, from the ECO layout of run release-1.1
   (``make picture-eco``). Routing and fill are left out.

The stage's own report, from ``make signoff`` in the clean clone of
``06fd0cc`` (run release-1.1)::

    eco: patch netlist holds 116 cells
    eco: read data joins 7 of 16 bits at an early OR input
    eco: 118 cells created, 17 of them registers
    eco: 19 output gates placed beside the gates or registers they feed
    eco: 1657 fill and decap cells taken out around 14.8 um2 of new cells
    eco: 1488 fill cells put back, 169 covered by new cells
    eco: 17 registers joined the chain behind u_line.u_config.cfg_rdata\[6\]$_SDFF_PP0_, ahead of u_line.u_config.cfg_rdata\[1\]$_SDFF_PP0_
    eco: 161 nets to route
    eco: 65 cells more than the start, 169 fill cells taken out

The 118 cells are the patch's 116 and the two delay cells of the resets, and
the scan enable buffer comes after that count. The 17 new registers hang on four leaves of
the line tree (five each on ``clknet_leaf_9``, ``_69`` and ``_167``, two on
``clknet_leaf_7``), 0.8 to 14.5 um from the nearest sink of their leaf, and
join chain 13, which now holds 980 flops. The partition's DEF is
``4c313103fca9020c`` (sha256). The top's DEF is ``d2c625914f418cc9``, the
same as at ``9ea36c3``, because the top's placement and wires do not change.
