Chamaeleon-IWF interface
========================

This page lists what you see at the ports and registers of the block, and the
outcome wherever two requests can meet on one address or resource. The
function behind them is in the specification (``doc/specification.rst``).

Top ports (``iwf``)
-------------------

==================================== ========== ======================================== ===== =========================================================================
port                                 dir        width                                    clock use
==================================== ========== ======================================== ===== =========================================================================
``core_clk``                         in         1                                              core clock, 1.475 GHz
``core_rst_n``                       in         1                                        async core reset, active low
``ref_clk``                          in         1                                              network timing reference, 156.25 MHz
``ref_rst_n``                        in         1                                        async ref reset, active low
``lineN_clk`` (N = 0 to 3)           in         1                                              line N clock, 850 MHz
``lineN_rst_n``                      in         1                                        async line N reset, active low
``lineN_data``                       in         128                                      lineN line N word, one every cycle
``osu_data``                         out        512                                      core  container beat
``osu_valid``                        out        1                                        core  beat valid
``osu_sof``                          out        1                                        core  first beat of a container
``xc_clk``                           in         1                                              switch clock, 1.25 GHz
``xc_in_data``, ``xc_in_ctrl``       in         512, 32 xc                                     pass-through bus in
``xc_out_data``, ``xc_out_ctrl`` out 512, 32 xc pass-through bus out, three cycles later
``ring_clk``                         in         1                                              register ring clock, 125 MHz
``ring_rst_n``                       in         1                                        async ring reset, active low
``ring_in_data``                     in         8                                        ring  request byte
``ring_in_frame``                    in         1                                        ring  request byte valid
``ring_out_data``                    out        8                                        ring  answer byte
``ring_out_frame``                   out        1                                        ring  answer byte valid
``scan_en``                          in         1                                              scan shift enable
``scan_mode``                        in         1                                              scan mode
``scan_in``, ``scan_out``            in, out    108                                            scan chains: bits 24N to 24N+23 of partition N, bits 96 to 107 of the top
==================================== ========== ======================================== ===== =========================================================================

Partition ports (``iwf_chan``)
------------------------------

===================================== ======= =========== ======= ===================================================================
port                                  dir     width clock use
===================================== ======= =========== ======= ===================================================================
``core_clk``, ``core_rst_n``          in      1           / async core clock and raw core reset
``line_clk``, ``line_rst_n``          in      1           / async line clock and raw line reset
``line_data``                         in      128         line    line word
``es_ce``                             out     4           core    bank enable, bit b for bank b
``es_we``                             out     4           core    bank write enable
``es_addr``                           out     32          core    row address of bank b in bits [8b+7:8b]
``es_wdata``                          out     128         core    write data, shared by the four banks
``es_rsel``                           out     2           core    registered select of the bank whose read data returns in this cycle
``es_rdata``                          in      128         core    read data through the top's 4-to-1 multiplexer
``ps_ren``, ``ps_raddr``              out     1, 6        core    phase-state read, both macros, one service
``ps_rdata0``, ``ps_rdata1``          in      64          core    phase-state read data of macro 0 and 1
``ps_wen``, ``ps_waddr``              out     1, 6        core    phase-state write, both macros
``ps_wdata0``, ``ps_wdata1``          out     64          core    phase-state write data
``osu_data``                          out     128         core    container beat
``osu_valid``, ``osu_first``          out     1           core    beat valid, first beat of a container
``osu_ready``                         in      1           core    the merge takes a beat in this cycle if valid
``ref_time``                          in      32          core    reference time
``node_in_data``, ``node_in_frame``   in      8, 1        core    ring chain in
``node_out_data``, ``node_out_frame`` out     8, 1        core    ring chain out
``scan_en``, ``scan_mode``            in      1                   scan controls
``scan_in``, ``scan_out``             in, out 24                  scan chains
===================================== ======= =========== ======= ===================================================================

The macros read in the cycle after ``ce`` or ``ren`` and ``es_rsel`` selects
the bank read in the previous cycle. Every elastic-store and phase-state
access leaves a partition register and returns to one; the top's read-data
multiplexer is the only logic on the way.

Transfers after reset
---------------------

Each reset port is synchronized by two flops. A reset port that rises between
two clock edges releases the logic on the second rising edge after it. A
transfer (line word, ring byte, beat) is accepted from the third rising edge
on; one presented before that is ignored. The counts below all start at 0
after the reset that clears them.

Partition registers (nodes 0 to 3)
----------------------------------

Registers are 32 bits. Addresses are 16 bits. An address that is not listed is
answered with an error. Registers indexed by ``s`` exist for ``s = 0`` to
``SERVICES - 1``, and the others are not listed. Bits not listed read 0 and
ignore writes. A write to a read-only register is answered without error and
changes nothing. Registers
from 0x0000 to 0x03FF are in the line domain, registers from 0x0400 on are in
the core domain. Line-domain settings and ``LOF_COUNT`` are reset by the core
reset alone, ``CN_ERRORS`` and ``LINE_DROPS`` by either the core or the line
reset, and the in-frame bit of ``LINE_STATUS`` follows the aligner, which only a
line reset returns to hunt.

========================= =========== ====== ==================================================================================================================================================================================================================================================================================================================================================
address                   name        access bits and reset value
========================= =========== ====== ==================================================================================================================================================================================================================================================================================================================================================
0x0000 + r (r = 0 to 118) MAP_ROW     RW     shadow map row ``r``. Byte ``j`` (bits ``[31-8j -: 8]``) is the entry of sub-slot ``4r+j``: bit 7 used, bits [5:0] service. Reset: used, service ``(4r+j) mod SERVICES``.
0x0080                    MAP_FILL    W      writes a range of shadow map rows: bit 31 used, [29:24] first service ``a``, [21:16] service count ``m`` (1 to 63), [14:8] first row ``r0``, [6:0] last row ``r1``. Sub-slot ``i`` of rows ``r0`` to ``r1`` gets service ``a + ((i - 4 r0) mod m)``. The service number is taken modulo 64, and the service bits are written also when bit 31 is 0. ``m = 0``, ``r1 < r0`` or ``r1 > 118`` is answered with an error and writes nothing. Reads 0.
0x0081                    COMMIT      RW     bit 0: a write of 1 arms an activation at the next multiframe start that no map write spans, reads 1 while armed. A write of 0 has no effect. Reset 0.
0x0082                    LINE_STATUS R      bit 0 in frame, [15:8] last MFAS received in frame, 0 after a line or core reset until the next frame in frame.
0x0083                    CN_ERRORS   RW     [15:0] Cn chunks rejected, saturating. Any write clears it.
0x0084                    LINE_DROPS  RW     [15:0] words dropped by the crossing, saturating. Any write clears it.
0x0085                    LOF_COUNT   RW     [15:0] losses of frame, saturating, from release 1.1. Any write clears it. Reset 0 by the core reset, kept through a line reset.
0x0100 + s                SVC_CFG     RW     shadow settings of service ``s``: bit 31 enable, bit 30 cn_fixed, [15:0] cn_value. Reset: enable 1, cn_fixed 0, cn_value 0.
0x0140 + s                SVC_SLOTS   R      [8:0] active sub-slot count, [24:16] shadow sub-slot count.
0x0180 + s                SVC_CN      R      [15:0] Cn in use in the current multiframe, also while the service is disabled.
0x0400 + s                STORE_CFG   RW     region of service ``s``: bit 31 enable, [26:16] size in words (4 to 1,024), [9:0] base word. The two low bits of size and base are 0. Reset: enable 1, base ``s R``, size ``R``, with ``R = floor(1024 / SERVICES)`` rounded down to a multiple of 4 (64 at 16 services).
0x0440 + s                STORE_FILL  R      [15:0] fill of service ``s`` in bytes.
0x0480                    LOOP_SCALE  RW     [19:0] ``K``. Reset ``round(2^24 x SERVICES x 850 / (3824 x 1475))``, 40,453 at 16 services.
0x0481                    LOOP_TARGET RW     [15:0] ``G``, target fill in bytes. Reset 184.
0x0482                    LOSS_COUNT  RW     [15:0] words dropped by the store, saturating. Any write clears it.
0x0483                    DUE_DROPS   RW     [15:0] due events dropped, saturating. Any write clears it.
0x0484                    CONTAINERS  R      [31:0] containers sent by the builder, modulo 2^32.
========================= =========== ====== ==================================================================================================================================================================================================================================================================================================================================================

Top registers (node 4)
----------------------

A write to a read-only register is answered without error and changes nothing.

======= ============ ====== ==========================================
address name         access bits and reset value
======= ============ ====== ==========================================
0x0000  ID           R      0x49574631
0x0001  SCRATCH      RW     [31:0], reset 0
0x0002  REF_TIME     R      [31:0] ``ref_time`` as the core sees it
0x0003  OSU_COUNT    R      [31:0] containers sent on the output, modulo 2^32
======= ============ ====== ==========================================

Where requests meet
-------------------

====================================================== ====================================================================
case                                                   outcome
====================================================== ====================================================================
store write and builder read on one bank in one cycle  The read goes first and the write waits in the write buffer, unless the buffer holds four words.
two reads or two writes of the store in one cycle      Cannot happen: the crossing delivers one word a cycle and the builder reads one.
phase-state read and write of one service              Cannot meet: the write-back comes at most 7 cycles after the read, and the next read of that service 16 or more cycles after it. A read and a write of one address in the same cycle would return the old word.
phase-state read and write of different services       Independent, both performed (two-port macros).
ring write to a counter in a cycle in which it counts  The write wins: the counter reads 0 afterwards.
write of 1 to COMMIT in the activation cycle           The activation happens, and the write arms a new one at the next multiframe start.
shadow write in the activation cycle                   An ``SVC_CFG`` write lands in the shadow only, and the activation copies the shadow as it was before the write. A map write holds the activation, as below.
MAP_FILL and the shadow map                            A fill is one access, and no other access reaches the line side until it is answered. An armed activation is held while a ``MAP_FILL`` or ``MAP_ROW`` write is performed and takes place at the next multiframe start, so it takes the whole write.
STORE_CFG write                                        Empties the region: both pointers move to the new base and the fill reads 0, so words stored before are discarded, as is a word that reaches the store in the cycle of the write. A container of the service that the builder has begun keeps its header, and from the first payload word that it has not read from the store by then, every word is sent as 0, because the new region's words may already lie there. A due event of the service that the builder has looked up but not begun is dropped and counted in ``DUE_DROPS``. Later words are stored from the new base and sent in order. Disable the service on the line side, commit and wait until STORE_FILL reads 0 first, so that no word is lost. The bytes of its last partial word, up to 15, are discarded.
service's enable changes from 0 to 1 at an activation  Its partial word, chunk count and accumulator are cleared; bytes left from earlier use are discarded.
due event for a service with an empty store            Dropped and counted in DUE_DROPS.
due queue with fewer than 6 free entries               The loop makes nothing due and keeps the credit in the phase, so no event is dropped for lack of room.
full region                                            The word is dropped and counted in LOSS_COUNT.
line word in the first cycles after a line reset       Ignored up to the second edge after the port rises, accepted from the third. The aligner starts in hunt.
ring access during a core reset                        Answered with an error.
line-domain ring access during a line reset            Answered with an error when it starts or is still waiting while either side of the handshake is in reset, or within 8 core cycles after the core reset and 10 after the line reset have left the core side; a write so answered may have been performed or not, and must be repeated.
read of a counter while it counts                      Returns the value that the counter had in the line or core cycle in which the access executes.
loss of frame on the edge at which a line reset acts   Not counted: the reset takes the aligner to hunt. A loss on the edge before is counted.
request after a ring reset, old access still draining  Waits until the abandoned access has drained from the chain, then is served.
ring request before the previous answer has been sent  Ignored, not answered.
ring request in the first cycles after a ring reset    Ignored up to the second edge after the port rises, accepted from the third.
two channels with a complete container                 Round robin, starting after the last channel served.
ref sample that is not one Gray step from the last     Ignored, except the first stable sample after a core or ref reset, which is loaded.
====================================================== ====================================================================

Releases
--------

Release 1.1 adds ``LOF_COUNT`` (0x0085) to each partition. Nothing else at the
ports or registers changes, and ``ID`` still reads 0x49574631. To tell the
releases apart, read ``LOF_COUNT`` of a channel whose line is not in reset:
release 1.0 answers with an error. Clearing a counter by a write loses any
count made in the cycle of the write, so software that must see every loss of
frame reads ``LOF_COUNT`` and compares successive values instead of clearing
it.
