Release 2.0 layouts (route-13, top-23)
======================================

Release 2.0 lays out both levels from sources that hold ``LOF_COUNT`` and the
mends of review rows D2-1 to D2-7. ECO 1's patches were applied to ``rtl/``,
``model/`` and ``tb/`` themselves, and ``make`` no longer runs the ECO.

Runs on the way
---------------

The first partition runs on the new sources missed the 400 ps reset bound
after the tree, each time on a register whose next state took the line reset
through the synchronizer's scan bypass into deep logic:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst end after the tree (SS, flow's mode)
     - Fix
   * - sources with LOF_COUNT
     - ``line_rst_n`` to ``u_line.u_config.cfg_rdata[8]``, -78 ps
     - ``cfg_rdata`` without a reset: the node passes it on only for a read answered without error
   * - with the held reset copies
     - ``line_rst_n`` to ``u_line.u_config.line_drops[10]``, -79 ps, through the crossing's drop count and the counter's adder
     - the held copy without a scan bypass, and the drop count through a register ahead of the counter
   * - route-13
     - setup +11.5 ps after the tree
     - none needed

The four-word store write buffer added 552 flops to the core domain, which
then held 5,102 flops, more than its five chains of 1,000, with no spare scan
port. The stitch now moves the 106 flops beyond a domain's whole chains to the
end of the largest group behind a lockup latch (``scan_stitch: 106 flops of
group 1 join the largest group``). The scan shift check passed on all 36
chains.

Route-13's trees came out later than before (core 202 ps, line 253 ps at SS,
against 128 and 211 ps), and the routed views stopped on the insertion check,
so ``constraints/iwf.sdc`` takes the new figures. The SRAMs then led the
partition flops by about 178 ps, and sign-off's slack check of the top missed
setup by 19.5 ps at ``es_wdata[37]`` (func SS). Four more buffers ahead of each
SRAM clock root (top-23) cleared it.

Results
-------

========================== ===================================== =====================================
check                      route-13 (``iwf_chan``)               top-23 (``iwf``)
========================== ===================================== =====================================
sign-off slack             39 of 39; setup +20.2 ps, hold +11.0  44 of 45; setup -2.3 ps, hold +10.4
sign-off electrical        13 of 13                              13 of 13
router DRC                 0                                     0
scan shift                 36 of 36 chains passed (both levels)
bench, coverage, mutants   bench 16 of 17 items (the miss was a  not run on this commit
                           stale pending row), lines 98.5%,
                           branches 97.3%, mutants 27 of 30 and
                           18 of 20
========================== ===================================== =====================================

The top's one miss is the reset bound from ``core_rst_n`` to
``u_chan3/core_rst_n``, 2.3 ps at SS in the functional mode, which the later
partition core tree shortens at the partition pins (pending row). It was not
routed again.

Not run
-------

No whole ``signoff run`` of either level was made on release 2.0, so DRC,
LVS, IR drop, gate simulation, equivalence and crossings by sign-off, and
the levels check, are not known for it. ``make check-layout`` (flat timing,
SRAM hold and lead, skew, hold buffers), the hand-off and the hold-buffer
record were not run either. The landing checks run the bench, coverage and
mutants of both levels, the flow, the early runs, sign-off's slack check, the
reset, scan, pin and loop checks and the equivalence of both routed netlists.
