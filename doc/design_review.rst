Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
review of the plan added the cases R2-1 to R2-3. Each finding below has the
failing case, its severity, the fix (or the reason for none) and the test or
run that covers it. Test runs are the runs of the top-level testbench
(``tb/iwf_tb.sv``), named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - One service owns all 476 sub-slots. The four chunks of a word read the same register-file entry, append at the same byte, and four writes to one entry leave one, so 12 of 16 bytes are lost. Below capacity the four chunks also take their byte counts from one stale state.
     - high
     - ``chan_compact`` groups a word's chunks by service, chains the distribution steps and the packing in chunk order, and makes one read and one write per distinct service, with the result forwarded to the next word.
     - run ``whole_line`` (one service owning the line at and below capacity, two services sharing every map row at and below capacity)
   * - DR-2
     - With contiguous regions a whole-line service's write and read pointers sit in one single-port bank, which then needs 1.17 accesses a cycle.
     - high
     - Banks interleaved on word-address bits [1:0], regions in multiples of 4 words, write priority with a one-cycle builder wait, included in the crossing's burst bound.
     - run ``whole_line`` at full load with no loss
   * - DR-3
     - A line reset alone zeroes one FIFO pointer; a core reset clears an acknowledge toggle; a ref reset jumps the Gray count.
     - high
     - Every reset is synchronized into each peer domain. FIFO pointers held at zero and released together, toggles forced equal, ring access during a core reset answered with an error, ``ref_time`` frozen and moving one Gray step at a time.
     - runs ``line_resets`` (each line alone) and ``other_resets`` (core, ref, ring), each with an access in the first cycle after the reset ends
   * - DR-4
     - A line reset returns the line-side map to its reset value, so the channel delivers nothing until it is rewritten.
     - high
     - The line-side configuration is reset by the core reset synchronized into the line domain.
     - run ``line_resets``: traffic resumes after realignment without reconfiguration
   * - DR-5
     - A 50 um centre column holds the merge buffers, output flops, two pass-through stages and the select at 89% before clock buffers and repeaters.
     - high
     - Groups 1 and 2 flush with their partitions' outer edges (90 um centre column); pass-through stages between groups 0 and 1, between groups 2 and 3 and at the east end.
     - floorplan check of the placed top (centre-column utilization) and the congestion map at global route
   * - DR-6
     - Moving a sub-slot between services lands at an arbitrary word; growing a region before its neighbour shrinks overwrites unread words.
     - medium
     - Shadow map and settings, made active together at the first multiframe start after a commit. A region is changed only while its service is disabled and drained.
     - run ``reassign``: sub-slots move between two services in mid-traffic, both byte streams checked
   * - DR-7
     - Bytes still stored at the window's end counted as lost cap a correct design near 981; a slow overflow escapes a 23.5 us window; Cn at capacity never exercises justification.
     - medium
     - Only words offered in the window are judged, traffic runs at least 10 us after it, a run fails on a loss count or on a fill that grows by more than two containers, the window holds a step of every service to full load from empty stores and one from half load, and ``whole_line`` keeps Cn below capacity on some services.
     - runs ``workload``, which prints ``FIGURE throughput_permille``, and ``whole_line``
   * - DR-8
     - M5 and M7 are both vertical in ASAP7, so M5 straps over the macros cannot reach the M7 grid.
     - medium
     - Coarse M6 straps (about 10.8 um pitch) over the macros; the group's own wiring runs in the bands.
     - the top's grid check in sign-off, and the congestion map over the macro groups
   * - DR-9
     - The macros need 63 ps of hold; the clock offset leaves 13 to 22 ps after OCV, so 1,296 macro inputs miss hold by about 11 ps at FF.
     - medium
     - A minimum output delay on ``es_*`` and ``ps_*`` for each corner (see the implementation guide (``doc/implementation.rst``)), fixed inside the partitions.
     - flat timing of the routed design at SS, TT and FF in both modes (``make check-layout`` on route-12 and top-22 in release-1): every timed SRAM input holds, worst +72.4 ps at FF (512 tied write-mask pins are untimed); hold buffers 3.73% of the partition's and 4.18% of the top's cell area, under the 7% target (7.10% on top-15 before the fixes in ``runs/top_route.rst``)
   * - DR-10
     - A partition draws 3.3 W/mm2, not the 2.3 W/mm2 average, so a 1%/2% split of the drop leaves the top over its share.
     - medium
     - 0.5% inside a partition and 2.5% at the top, with the top's feed points modelled as bumps at most 45 um apart.
     - sign-off's static drop at each level, and the sum of the two levels' drops (``make check-layout``): the partition's whole run on route-12 (signoff-13) reads 0.482% on VDD and 0.451% on VSS, within its 0.5%; the top's whole run on top-22 (signoff-14, release-1) reads 1.717% on VDD and 1.617% on VSS, within its 2.5% (6.84% on top-12 and 3.44% on top-13 before the register files' grid and the second M8 and M9 mesh, 2.09% on top-15); ``make check-layout`` sums them to 2.199%, within 3%
   * - DR-11
     - The locked cell ceiling of 140,000 lets a partition reach 210,000 synthesized cells, beyond the 110,000 that one level can sign off on this machine.
     - medium
     - No change to the lock. SERVICES is lowered, below its range if needed, when a partition synthesizes to more than about 100,000 cells.
     - the cell count at first synthesis, recorded with the SERVICES choice in ``runs/``
   * - R2-1
     - The ref count reaches 2^31 and ``ref_rst_n`` alone is pulsed. Restarted samples are not one Gray step from the last accepted one, so ``ref_time`` stays frozen for another 13.7 s. A core reset alone does the same.
     - high
     - After a core reset, and after the core sees the ref reset released, the first sample that is equal in two successive core cycles is loaded; the one-step rule applies from then on.
     - run ``other_resets`` (timestamps follow the count within a few ref cycles after a ref reset and after a core reset)
   * - R2-2
     - A service with one sub-slot and Cn = 121 keeps 9 bytes in its partial word after a disable. When the number is given to another client, its first word holds 9 old bytes. A core reset alone does the same.
     - high
     - A service's partial word, chunk count and accumulator are cleared when its enable becomes active, and by the core reset synchronized into the line domain. Leftover bytes are discarded.
     - run ``client_change`` (disable and re-enable with leftover bytes, and the same across a core reset)
   * - R2-3
     - Software writes the map while a line is in reset. The handshake toggles are forced equal, which also reads as a completed transfer, so the write is reported done but never happened.
     - high
     - Any line-domain access that starts, or is still waiting, while either side of the handshake is in reset is answered with an error.
     - run ``config_in_reset`` (writes during a line reset and one in flight when it begins)

Review of ECO 1 (``LOF_COUNT``)
-------------------------------

Before the patch was written, the change request, the specification and the
interface were given to a reviewer with no part in the change, who worked
concrete cases through them. The faults below were fixed in the specification
and the interface before the patch, or are marked where they stand in release
1.0 already.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1-1
     - Line 0 has missed four frames when ``core_rst_n`` falls. The aligner keeps running, misses the fifth frame and goes to hunt during the reset. Held at 0 like ``CN_ERRORS``, the count reads 0; counting like the specification's "words completed meanwhile are dropped and counted", it reads 1.
     - high
     - Every counter is held at 0 while a reset that clears it lasts, and nothing is counted in that time. The sentence on dropped words is corrected: only words dropped in the 10 line cycles after the line side's copy of the reset is released are counted in ``LINE_DROPS``.
     - run ``lof_count`` (lines 2 and 3 lose frame while the core reset is held; the bench's model sees the third loss, and every ``LOF_COUNT`` reads 0 after the release)
   * - E1-2
     - The fifth miss falls on the edge at which the synchronized line reset first acts. "Five missed frames" counts it, "a line reset is not counted" does not. When a reset acts was not stated.
     - medium
     - A reset acts on the first rising edge after its port falls. A loss on that edge is the reset's and is not counted; a loss on the edge before is counted, one cycle later.
     - run ``lof_edges`` (line 0's fifth miss on the edge before its reset acts is counted and reads 1; line 1's on the edge at which its reset acts is not and reads 0); under ``make eco-bench-inside`` the run fails unless both cycles were reached
   * - E1-3
     - The crossings table lists only the core-to-line access. A read while the count moves from 0x00FF to 0x0100 could return a torn value if the answer were sampled unheld.
     - medium
     - The answer (read data and error) is taken in the line cycle in which the access executes and held until the next request. A read returns the value of that cycle.
     - sign-off's crossings check (``cfg_rdata`` and ``cfg_err`` under the qualified scheme) on the ECO netlist; run ``lof_count`` (every read is compared with the model's count over the read, while counts move); a read across a carry such as 0x00FF to 0x0100 is not run
   * - E1-4
     - After ``line0_rst_n`` rises, the core side's copy of the line reset releases up to 1.36 ns after the port, the line side's up to 2.35 ns. A read reaching the partition in that gap was not stated to be answered. Stands in release 1.0.
     - medium
     - No change to the design: the core side answers line-domain accesses with an error until 8 core cycles after both of its copies are released (``chan_cross_hold``), by when the line side is out of reset. The specification now states it.
     - run ``line_resets`` (an access in the first cycle after each line reset ends); run ``lof_edges`` (a ``LOF_COUNT`` read taken one core cycle before the hold ends answers an error, one taken in its first cycle answers the count; ``make eco-bench-inside`` requires that cycle to be reached)
   * - E1-5
     - A ``MAP_FILL`` of all 119 rows is in flight when ``ring_rst_n`` pulses, and a ``LOF_COUNT`` read follows at once. Whether it waits, is dropped or takes the fill's answer was not stated. Stands in release 1.0.
     - medium
     - No change to the design: the core side drains the abandoned access and does not acknowledge it, then serves the new request. The specification and the interface now state it.
     - run ``other_resets`` (ring reset with an access in flight, and an access in the first cycle after it ends); a ``MAP_FILL`` in flight at the ring reset is not run
   * - E1-6
     - The resets section said each reset is used synchronously by every other flop, so a line reset would clear ``LOF_COUNT``, against the request.
     - medium
     - The section now says each reset clears the flops that it is meant to clear, and the reset table lists what a line reset keeps and clears.
     - run ``lof_edges`` (line 0's count is kept through four line resets and its realignment)
   * - E1-7
     - "Reset by the core reset, like the other line-domain registers" is not true of ``LINE_STATUS``, which follows the aligner through a core reset, nor of ``CN_ERRORS`` and ``LINE_DROPS``, which a line reset clears too.
     - low
     - The interface states each register's reset.
     - run ``line_resets`` and ``lof_edges`` (a line reset keeps ``LOF_COUNT``, a core reset clears it on every line)
   * - E1-8
     - The new flops change the scan chains of a routed layout. The request did not say whether they are scanned, and patterns of release 1.0 would no longer fit.
     - medium
     - The 17 flops join one chain of the line domain; the integration notes name the chain and its new length, and patterns must be generated again for release 1.1.
     - scan shift through every chain of the ECO layouts (``make signoff``)
   * - E1-9
     - ``ID`` reads the same in both releases, so software cannot tell them apart.
     - medium
     - ``ID`` stays as it is. The interface's release section gives the rule: release 1.0 answers a read of ``LOF_COUNT`` with an error on a channel whose line is not in reset.
     - the bench's register test on the patched RTL (a read without error); the same test fails on release 1.0's RTL
   * - E1-10
     - Two counts are at least six frames apart, so reaching 0xFFFF takes at least 3.8e8 line cycles. The saturation cases cannot be reached by traffic in simulation.
     - low
     - The specification gives the spacing. The bench sets the count near 0xFFFF in the RTL for the saturation cases only.
     - run ``lof_saturation`` under ``make eco-bench-inside`` (the count set to 0xFFFE in the RTL: a loss reads 0xFFFF, the next keeps 0xFFFF, a write in the cycle in which it saturates reads 0); the run fails under the bench alone
   * - E1-11
     - Under the write-wins rule a loss in the cycle of a clearing write is lost, as is one between a read and the write that clears after it.
     - low
     - The interface advises software that must see every loss to compare successive reads and not to clear.
     - run ``lof_count`` (a write in the cycle of a loss reads 0 and the loss is not counted; one a cycle ahead reads 1); the advice itself is text
   * - E1-12
     - The 17 new registers take their scan enable from the nearest copy of ``scan_en``, whose slew then reaches 421 ps at SS on 21 pins, against the limit of 320 ps (sign-off's electrical check on the first whole run of the ECO).
     - high
     - The new registers' scan enable comes from a buffer of its own (``BUFx4f``) at the patch, which adds one load to the copy.
     - sign-off's electrical check of ``iwf_chan_eco1`` (signoff-15)
   * - E1-13
     - Synthesis of the patch builds the next state of ``in_frame_last`` as one ``OA222`` that keeps the consensus term of the line reset's synchronizer bypass, so ``line_rst_n`` reaches the register through a gate input and sign-off's crossings check finds a path from the port.
     - low
     - No change to the layout. With ``scan_mode`` at 0 the gate's output is the synchronizer's inverted output alone, and that input holds both halves of the third term, so the port cannot move the output. The path is listed as a crossing with this reason.
     - sign-off's crossings check of ``iwf_chan_eco1`` (signoff-15), with the path listed; the reason is not verified by a run
   * - E1-14
     - The partition's ECO reroutes 1,052 nets against its goal of 600, because the detailed router rips up and routes again 891 nets whose pins did not change while it repairs its violations around the new wires. Keeping the wires of the nets that only gain pins gave 1,030.
     - medium
     - Not fixed in the ECO, which release 2.0 replaces: both levels are laid out anew from sources that hold the count, so no routed net is kept.
     - sign-off's goals check of ``iwf_chan_eco1`` (signoff-15); release 2.0's whole sign-off runs signoff-17 and signoff-18 (SIGNOFF PASS, no frozen layout)
   * - E1-15
     - A core reset pulse shorter than about 3.3 ns (five core cycles, above the two cycles that the integration notes allow) leaves a Cn from before the reset in the core's copy for up to about 100 core cycles, against the comments of ``chan_cross_hold`` and ``chan_status``. Stands in release 1.0.
     - low
     - Not fixed. The specification must say whether such a pulse may leave a pre-reset Cn, or the hold must wait for the toggles to settle. The effect is the phase of later due events for about six visits.
     - simulations of the reset synchronizers and the handshake, and of the whole design, recorded in ``runs/bench_and_mutants.rst``; no committed run
   * - E1-16
     - During a line reset the handshake is held, so the core's Cn copy keeps the values from before the reset while the line's Cn in use is 0, and the loop goes on at the old rates (80 ``DUE_DROPS`` in a 6.5 us line reset with the ordinary settings). The specification does not say which is meant. Stands in release 1.0.
     - low
     - The specification now states it: the copy keeps its values while a line reset lasts, and a core reset clears it.
     - run ``cn_copy_in_reset`` (due events in and after a line reset at the rates of the Cn from before it)

Defects found after release 1.1
-------------------------------

The cases below were worked through the release 1.1 RTL and the workload
after it. Each was mended in the RTL or the bench, and each has a run that
fails on the RTL before the mend and passes after it. Release 2.0 lays out
both levels with the mends.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D2-1
     - A service taken away as the integration notes describe, or whose Cn falls to 0, keeps up to ``G`` bytes in its store for ever, because the rate ``max(0, floor(Cn K / 256) + 4e)`` is 0 below the target (40 bytes left of a service at Cn 228).
     - high
     - The status handshake sends Cn 0 for a disabled service, and a service whose Cn copy is 0 and whose store holds bytes aims at an empty store and adds 8 bytes a visit.
     - run ``take_away`` at 16 services and at 40 (``make check-loop``); ``mixed_map``
   * - D2-2
     - A ``STORE_CFG`` write while a container of the service is read leaves the fill at -56 bytes, which then counts as full, so every later word is lost.
     - high
     - The builder sends no retire for the reads of a container from the cycle of a ``STORE_CFG`` write of its service on (D3-1).
     - run ``store_cfg_in_container``
   * - D2-3
     - A ``MAP_FILL`` that spans an armed activation activates a partly written map (22 and 20 sub-slots where 1 and 0 or 238 and 238 are right).
     - high
     - An armed activation waits while a map write is performed, and takes the whole write at the next multiframe start.
     - run ``map_fill_activation``
   * - D2-4
     - Full load reached by one step, from empty stores or from half load, loses words in the stores (LOSS_COUNT 46 over four lines at 16 services, 149 at 40). Services filled at equal rates write one bank for many cycles in a row, the builder's reads wait behind those writes (64 to 70 containers a microsecond against the line's 73.9), the due queue fills, and dropped events lose their credit.
     - high
     - A four-word write buffer lets a blocked read go first; the loop keeps the credit in the phase while the due queue has fewer than 6 free entries; services start with phases spread over ``T``.
     - runs ``workload`` (both steps inside the judged window) and ``load_step`` at 16 and 40 services (``make check-loop``, and its bad input with the writes always first)
   * - D2-5
     - A reset asserted within tens of picoseconds of the edge at which a ring access is taken can split the node's or the ring master's state registers and hang the ring until a core reset; a ref reset can freeze ``ref_time`` at a mix of two samples.
     - high
     - Every register that a reset does not clear takes a held copy of that reset, whose assertion also passes two flops of the receiving clock.
     - runs ``line_reset_split``, ``ring_reset_split`` and ``ref_reset_split`` with the split edges set by the bench wrapper (``make check-reset-split``, and its bad input without the held copies)
   * - D2-6
     - A line reset that reaches ``in_frame`` one edge before the copy that ECO 1 compared it with counts a loss of frame in ``LOF_COUNT``.
     - medium
     - The count takes the aligner's own move from in frame to hunt, which one register holds.
     - run ``lof_line_reset`` in the bench wrapper (``make bench-inside``)
   * - D2-7
     - The workload run raised Cn in two steps and gave its large service extra regions, so it never reached the losses of D2-4, and the throughput figure claimed more than was measured.
     - medium
     - Every service of all four lines steps to full load at once, from empty stores and from half load, both steps inside the judged window.
     - run ``workload`` (1000 permille, no loss)

Defects found after release 2.0
-------------------------------

The cases below were worked through the release 2.0 RTL. Each run fails on
that RTL and passes on release 2.1, which lays out both levels with the mend.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D3-1
     - A container looked up before a ``STORE_CFG`` write goes on reading the old read sequence while the store writes the new region from its base, so where the two meet the container carries words delivered after the write, which the next container sends again, and old words are skipped.
     - high
     - The builder watches the region setting. The payload words that the container being read takes from the cycle after the write on are sent as 0, as is a word that it read ahead of one of them, none of its reads from the write's cycle on retires, and a lookup of the service that is not yet begun is dropped as empty.
     - run ``store_cfg_race`` (writes aimed 2 to 4 core cycles after a container start of a service that owns 400 of 476 sub-slots) at 16 services and at 40 (``make check-store-cfg``, and its bad input without the cut)
   * - D3-2
     - Two ``STORE_CFG`` writes while one container is held by ``osu_ready`` leave the fill at -56 or -40 bytes (``STORE_FILL`` 32,712 or 32,728), because the one-bit region epoch of release 2.0 matched the region again after the second write.
     - high
     - As D3-1, which needs no epoch, so it holds for any number of writes.
     - run ``store_cfg_held`` behind the merge that holds ``osu_ready`` low on request (``tb/iwf_merge_stall.sv``, ``make check-store-cfg``)

Changes after the review
------------------------

Work after the review changed the plan in six places. Each is derived in the
implementation guide and was checked against the same kinds of case as the
review.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - change
     - case that drove it
     - covered by
   * - ``SERVICES`` = 16
     - The partition synthesized to 110,006 cells at 32 services, above the bound of about 100,000 for one level (DR-11).
     - ``runs/first_synthesis.rst``; the bench discovers the service count over the ring and runs at 16.
   * - Partition 178.2 x 135.0 um, die 752.8 x 247.9 um
     - The measured cell area after the scan swap, 15,117 um2, is 1.4 times the plan's estimate; 64% utilization needs the larger outline.
     - floorplan check (outline, utilization, plain channels of 10 um)
   * - Bands of 12 um above and below the banks
     - With 6 um bands and 2 um halos, about 2 um of rows were left, and buffers of long top nets were pushed through the partitions; the top missed setup by 1.3 ns (place-2).
     - runs place-2 to place-10 in ``runs/top_placement.rst``
   * - Pass-through stages between groups 0 and 1, in the centre column, and between groups 2 and 3
     - With the wider partitions, the plan's stage positions left a middle segment of about 410 um of the 544-bit bus; the new positions give segments of about 200 um, and the centre column stays at 42% use (DR-5).
     - floorplan check (centre column); xc setup at placement (+0.089 ns, place-10)
   * - ``ref_clk`` and ``ring_clk`` trees delayed to the core clock's arrival at the top
     - In shift all clocks come from one edge, and every path from a ref or ring register (about 120 ps deep at SS) into a top core register (about 410 ps) needed about 290 ps of hold buffers; the ring master's long chains then moved with the routed wires (top-19).
     - flat timing in shift at SS, TT and FF and the top's hold buffers (``make check-layout``, run top-20)
   * - The partitions' reset branch and their reset bound
     - Hold repair for the top's reset synchronizers put 120 ps on the trunk of ``core_rst_n`` that the partitions share (top-15), and the partition views fold 128 ps of the partition's core tree into the bound at their reset pins (top-16).
     - flat timing of the reset bound at SS (``make check-layout``, run top-17 and later)
