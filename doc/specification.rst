Chamaeleon-IWF specification
=============================

Chamaeleon-IWF converts four fgOTN client lines into one stream of OSU
containers. Each line delivers one 128-bit word per line cycle into its own
channel partition (``iwf_chan``). The partition finds the multiframe, removes
stuff bytes, packs each service's data bytes into 128-bit words and moves them
to the core clock. The words wait in the channel's elastic store until the
service's fill-to-rate loop makes a container due. The OSU builder then sends
the container to the top as twelve 128-bit beats, and the top merges the four
channels onto a 512-bit output. The top also holds the 24 SRAM macros, the
reference-time counter, the master of the register ring and the 544-bit
pass-through bus of the switch.

Ports and registers are listed in the interface (``doc/interface.rst``). Floorplan, clocking, power
grid, scan and the derivation of the port budgets are in the implementation guide (``doc/implementation.rst``).

Conventions
-----------

A 128-bit word carries 16 bytes. Byte 0 is the first byte on the line and
occupies bits [127:120], byte 15 occupies bits [7:0]. A 4-byte chunk ``j``
(0 to 3) of a word is bytes ``4j`` to ``4j+3``, bits ``[127-32j -: 32]``.
The same order holds for container beats and for the 512-bit output: the
first byte always sits in the most significant bits.

``SERVICES`` is the number of services per channel, a parameter of
``iwf_chan`` with a range of 16 to 40. It is 16, because the partition
synthesized to 108,948 cells at 32 services and 82,542 at 16, and 16 comes
nearest the planned 70,000 placed instances (see ``runs/``). Service numbers
are 6 bits wide, so every rule below holds at any value in the range.

Line format
-----------

Frame and multiframe
~~~~~~~~~~~~~~~~~~~~

A frame is 4 rows of 3,824 bytes, which is 956 words of 16 bytes, 239 words a
row. The first word of each row is overhead. The other 238 words of a row are
payload, so a frame has 952 payload words or 3,808 payload chunks. A
multiframe is 4 frames.

Overhead word of row 0:

======== ===========================================================
bytes    content
======== ===========================================================
0 to 5   frame alignment signal ``F6 F6 F6 28 28 28``
6        MFAS, the multiframe alignment count, incremented by 1 every frame (modulo 256)
7 to 15  reserved, ignored
======== ===========================================================

The frame's position in its multiframe is ``MFAS[1:0]``. A multiframe starts
with the frame whose ``MFAS[1:0]`` is 0.

Overhead words of rows 1 to 3 carry the justification control of the services.
In frame ``f = MFAS[1:0]``, row ``r`` (1 to 3), chunk ``j`` belongs to service
``s = 12f + 4(r-1) + j``, so a multiframe has room for 48 services. The chunk
holds ``Cn[15:8]``, ``Cn[7:0]``, ``~Cn[15:8]``, ``~Cn[7:0]`` in bytes 0 to 3.
A chunk whose second half is not the complement of the first is rejected: the
service keeps the value it had, and ``CN_ERRORS`` counts one. Chunks for
services at or above ``SERVICES`` are ignored.

Cn is the number of data bytes that the service carries in the next
multiframe. The value received anywhere in multiframe ``m`` takes effect at the
start of multiframe ``m+1``. Until a first value is received after an
alignment, Cn is 0. Out of frame, every service's Cn in use is 0 and its
received value is cleared.

Sub-slots and the map
~~~~~~~~~~~~~~~~~~~~~

Payload chunk ``c`` of a frame (0 to 3,807, counted over payload words only)
belongs to sub-slot ``c mod 476``. Since 476 is a multiple of 4, payload word
``p`` of a frame (0 to 951) covers the four sub-slots of map row
``p mod 119``, chunk ``j`` being sub-slot ``4 (p mod 119) + j``. Every
sub-slot has 8 chunks a frame and 32 chunks, or 128 byte positions, a
multiframe.

The map gives each sub-slot a service or marks it unused. Chunks of unused
sub-slots, of services at or above ``SERVICES`` and of disabled services are
discarded.

Distribution of data bytes
~~~~~~~~~~~~~~~~~~~~~~~~~~

A service with ``n`` sub-slots in the active map has ``P = 32 n`` chunks in a
multiframe, numbered ``i = 0`` to ``P-1`` in line order. Its Cn for the
multiframe is limited to ``4P`` when it takes effect. Chunk ``i`` carries

    ``k(i) = floor((i+1) Cn / P) - floor(i Cn / P)``

data bytes, 0 to 4, in its bytes 0 to ``k(i)-1``. Its other bytes are stuff,
whose value is free and never reaches the output. The same rule as a
recurrence: an accumulator ``a`` starts at 0 at every multiframe start, and for
each chunk ``k = floor((a + Cn) / P)`` and ``a = (a + Cn) mod P``.

A service with a fixed Cn (setting ``cn_fixed``) uses ``cn_value`` in place of
the received value, from the multiframe start at which the setting becomes
active.

Alignment
~~~~~~~~~

``chan_align`` searches the line for the frame alignment signal at each of the
16 byte offsets. A frame may start at any byte of a word. The states are:

=========== ================================================================
state       rule
=========== ================================================================
hunt        The signal is searched at every offset of every word. When found at offset ``o``, the aligner goes to presync at that offset. After a failed check, the hunt takes only a signal that starts in a later word than the position checked.
presync     The signal must be found again 956 words later at offset ``o``. If so, in frame; otherwise hunt.
in frame    Payload is delivered. The signal is checked once a frame. Five missed frames in a row return to hunt.
=========== ================================================================

A frame is demapped when the check at its start leaves the aligner in frame.
A line reset returns the aligner to hunt.

From release 1.1, each move from in frame to hunt after five missed frames is a
loss of frame and is counted in ``LOF_COUNT``, one line cycle after the move.
A failed presync is not a loss, and neither is the return to hunt that a line
reset causes. When the fifth miss falls on the edge at which the synchronized
line reset acts, the reset takes the aligner to hunt and nothing is counted. A
loss on the edge before that is counted. Two losses are at least six frames
(5,736 line cycles) apart, because the aligner must pass presync and be in
frame before it can miss five frames, so no loss can occur within six frames
after a line reset ends.

Demapping
---------

``chan_compact`` looks up the map row of each payload word, groups the four
chunks by service and computes each chunk's data-byte count from the service's
distribution state, chaining the chunks of one service in chunk order. It then
packs the data bytes. ``chan_demap_rf`` holds, for every service, the
distribution accumulator, the chunk count and the partial word (up to 15
bytes). It is read once and written once per distinct service of a word, and a
service met again in the next word gets the result forwarded, so a service may
own any number of chunks of a word, up to the whole line.

A service's data bytes are appended in order. Every 16th byte completes a
word, which goes to ``chan_cross`` with the service number. A word adds at
most 16 bytes in all, so it completes at most one word per service, and up to
four words in all.

A service's partial word, chunk count and accumulator are cleared:

- when its enable changes from 0 to 1 at an activation, so leftover bytes of
  an earlier use of the service number are discarded;
- by a line reset, and by a core reset, which reaches the line domain through
  its own synchronizer.

Configuration of the line side
------------------------------

The map, the per-service settings (``enable``, ``cn_fixed``, ``cn_value``)
and the per-service sub-slot counts exist twice in the line domain: a shadow
copy that the register ring writes and an active copy that the demapper uses.
A write of 1 to ``COMMIT`` arms an activation. At the first multiframe start
after that at which no map write is being performed, all shadow values become
active together in one cycle, and ``COMMIT`` reads 0 again. The sub-slot count of each service is kept by
hardware from the shadow map, so it always matches it.

The line-side configuration is reset by ``core_rst_n`` synchronized into the
line domain, and survives a line reset. The in-frame bit of ``LINE_STATUS``
follows the aligner, which a core reset leaves running. ``CN_ERRORS`` and
``LINE_DROPS`` are cleared by either reset, and ``LOF_COUNT`` by the core reset
alone, so it keeps its
value through a line reset. Each counter is held at 0 while a reset that clears
it lasts, and nothing is counted in that time. Its reset values are in
the interface (``doc/interface.rst``): every sub-slot is allocated in turn to the services
(``sub-slot mod SERVICES``), every service is enabled and takes Cn from the
overhead, so a channel carries traffic without any configuration.

A region of the elastic store (``STORE_CFG``) should be changed only while
its service is disabled on the line side and its store is empty, because a
write to ``STORE_CFG`` empties the region and discards any words in it.

Line to core crossing
---------------------

``chan_cross`` is an asynchronous FIFO of 32 entries, each a word with its
service number, in four lanes of 8 that the line side writes in rotating
order. The core side reads one word per core cycle in the same order. Gray
pointers cross through two-stage synchronizers.

The line side writes at most four words in a cycle but at most 16 bytes, one
word on average, per cycle. The core side reads 1,475/850 = 1.74 words per
line cycle and never stalls, because the store always has room for its word. A burst
of 4 words therefore drains within 3 line cycles, and the worst backlog is 4
words written in one cycle on top of at most 1 word per cycle carried over,
well inside 32 entries. A full FIFO drops the word and counts it in
``LINE_DROPS``; this does not happen at any legal rate.

While either side is in reset, both pointers are held at zero and are released
together when both sides are out of reset. Words completed by the line side
meanwhile are dropped and counted in ``LINE_DROPS``.

Elastic store
-------------

Each channel has 1,024 words of store in four single-port banks of 256 words
(``fakeram_256x128``). Word address ``w`` lies in bank ``w[1:0]`` at row
``w[9:2]``, so consecutive words of a service lie in consecutive banks.

Every service has a region (``base``, ``size``, both multiples of 4 words)
with a write pointer and a read pointer. A word from the crossing is written at
the write pointer. If the region is full, or the store side of the service is
disabled, the word is dropped and counted in ``LOSS_COUNT``.

``chan_store`` performs at most one write and one read per cycle, on different
banks. Words from the crossing pass through a write buffer of four words. When
the builder's reads and the oldest buffered write meet on one bank, the read
goes first and the write waits, unless the buffer is full, in which case the
write goes first and the read waits one cycle. A read of a word that is still
in the buffer waits until it is written. Services filled at equal rates write
one bank for many cycles in a row, so without the buffer their reads would wait
on most cycles and the builder would fall below the line rate.

The read pointer has half-word resolution, because a container holds 184
payload bytes, 11.5 words. The fill of a service in bytes is
``16 x (words written - words fully read) - 8 x half``, where ``half`` is 1
when the first 8 bytes of the word at the read pointer have already been sent.

Fill-to-rate loop
-----------------

``chan_loop`` visits the services in turn, one service index per core cycle,
``0, 1, ..., SERVICES-1, 0, ...``. A visit of a service whose store is
disabled does nothing. Each service is therefore visited every ``SERVICES``
core cycles, at least 16, so at least 8 cycles pass between the write-back of
one visit and the read of the next. A visit reads
the service's two 64-bit words from the phase-state macros, updates them, and
writes them back no later than 7 cycles after the read was issued.

The phase state of a service:

========== =========== =====================================================
word       bits        value
========== =========== =====================================================
ps0        [63:32]     filtered fill ``q``, bytes with 8 fractional bits, signed
ps0        [31:0]      rate ``r``, bytes a visit with 16 fractional bits, unsigned
ps1        [63:0]      phase ``f``, bytes with 16 fractional bits, unsigned
========== =========== =====================================================

After a core reset a service's filtered fill and rate are taken as zero and
its phase as ``s x floor(T / SERVICES)`` (``s`` the service number) until its
first visit writes them. Services of equal rate keep their phases apart by that
spread, so their containers come due in turn and not all in one round. The update, with ``F`` the service's fill in bytes at the
visit, ``Cn`` its active Cn in the core's copy, ``K`` the channel's
``LOOP_SCALE`` and ``G`` its ``LOOP_TARGET``:

| ``q' = q + ((256 F - q) >>> 3)``
| ``e = q' - 256 G``, or ``e = q' + 2^17`` for a stopped service
| ``r' = max(0, floor(Cn K / 256) + 4 e)``, limited to ``2^31 - 1``
| ``f1 = f + r'``
| ``d = 2`` and ``f' = f1 - 2T`` if ``f1 >= 2T``, else ``d = 1`` and ``f' = f1 - T`` if ``f1 >= T``, else ``d = 0`` and ``f' = f1``
| ``d = 0`` and ``f' = f1`` in any case while the due queue has fewer than 6 free entries

where ``T = 184 x 2^16`` and ``>>>`` is an arithmetic shift. The add of the
rate to the phase and the comparisons with ``T`` and ``2T`` take one cycle.
The visit makes ``d`` containers due for the service. A visit that finds the
queue short of room keeps the credit in the phase, and a later visit makes the
containers due, so no due event is lost for lack of room. The margin of 6
entries covers the events of the two visits that are in flight when the builder
reports its room.

``K`` converts Cn, in bytes a multiframe, into bytes a visit. For a multiframe
of 3,824 line cycles at 850 MHz and a visit every ``SERVICES`` cycles at 1,475
MHz, ``K = round(2^24 x SERVICES x 850 / (3,824 x 1,475))``, which is 40,453
at 16 services (80,906 at 32) and is the reset value. The proportional term ``4e`` moves the
rate by 1/64 byte a visit for each byte of fill error, so the fill settles at
``G`` plus the residual error of ``K``. The core's copy of each service's Cn
comes from the line side over the status handshake, one service at a time,
and follows a change within one round of the handshake (about 0.1 us at 16
services). The copy of a service that is disabled on the line side is 0.
While a line reset lasts, the copy keeps its values. A core reset clears it.

A service is stopped at a visit when its Cn copy is 0 and ``F`` is not 0. It
receives no more bytes, so its loop aims at an empty store and adds 8 bytes a
visit (``4 x 2^17``), and a fill below ``G`` is sent as well. Every visit then
adds at least 8 bytes to the phase, so a stopped service with ``F`` bytes has
made enough containers due to empty its store within ``F / 8 + 23`` visits
after its copy reads 0.

Two containers due in a visit cover one service carrying the whole line: 850
MHz x 16 bytes is 73.9 million containers a second, one every 20 core cycles,
or 0.8 containers a visit at 16 services and 2.0 at 40, which is the limit.

OSU builder
-----------

``chan_build`` serves the due events in the order in which they were made.
For a due service with fill ``F`` bytes the container carries
``N = min(184, F)`` payload bytes. If ``N`` is 0 the due event is dropped and
counted in ``DUE_DROPS``. The queue holds 32 events that the builder has not
begun. The loop makes no event due while fewer than 6 entries are free, so an
event never finds the queue full. ``N`` is always a multiple of 8. A
``STORE_CFG`` write can leave zeros in place of the payload of a container
that the builder has begun (interface, Where requests meet).

Container format (192 bytes, 12 beats of 16 bytes):

========= ===================================================================
bytes     content
========= ===================================================================
0         channel number in bits [7:6] (0 from the partition, set by the merge), service number in bits [5:0]
1         payload count ``N`` in bytes
2         sequence number, counted per service from 0 after a core reset, modulo 256
3 to 6    timestamp: ``ref_time`` when the header is formed, byte 3 most significant
7         CRC-8 over bytes 0 to 6: polynomial x^8 + x^2 + x + 1 (0x07), initial value 0, no reflection, no final XOR, most significant bit first
8 to 191  payload bytes 0 to 183; bytes beyond ``N`` are 0
========= ===================================================================

The builder sends the beats on ``osu_data`` with ``osu_valid``; a beat moves
in a cycle in which ``osu_valid`` and ``osu_ready`` are both 1. ``osu_first``
marks beat 0. A container's beats follow each other, with gaps only where
``osu_ready`` is 0 or a bank read waits for a write. The builder sends at most
one container every 12 core cycles.

Merge and output
----------------

``top_merge`` keeps a buffer of 16 beats for each channel and raises the
channel's ``osu_ready`` while at least one beat of room is left, counting the
beat that may arrive in the same cycle. Among channels that hold a complete
container it chooses one by round robin, starting after the last channel
served. It sends the container as 3 beats of 512 bits in 3 consecutive cycles,
beat ``b`` being the partition beats ``4b`` to ``4b+3`` with beat ``4b`` in
bits [511:384]. ``osu_valid`` is 1 during the 3 cycles and ``osu_sof`` in the
first. The merge writes the channel number into bits [7:6] of header byte 0
and corrects byte 7 by the CRC-8 of that change (the CRC is linear, so it
XORs byte 7 with the CRC-8 of the 7-byte message that holds only the channel
bits). At most one container leaves every 3 core cycles.

Reference time
--------------

``top_ref_time`` counts ``ref_clk`` cycles in a 32-bit binary counter, which
a ref reset sets to 0. The count crosses into the core domain in Gray code
through two-stage synchronizers and is converted back to binary. The core
accepts a sample that is equal to the last accepted value or one more than it
(modulo ``2^32``), and ignores any other. After a core reset, and after the
core sees the ref reset released, the core loads the first sample that is
equal in two successive core cycles and applies the one-step rule only from
then on. While the ref domain is in reset, ``ref_time`` is frozen. Each
partition receives its own registered copy of ``ref_time``.

Register ring
-------------

The chip's ring interface runs on ``ring_clk``. A request is the sequence of
bytes on ``ring_in_data`` in cycles with ``ring_in_frame`` at 1: a command
byte, two address bytes (high first) and four data bytes (most significant
first), 7 bytes in all. Bytes beyond the seventh are ignored, and a frame with
fewer than 7 bytes is discarded.

============= ============================================================
command bits  meaning
============= ============================================================
[7:6]         operation: 01 write, 10 read; 00 and 11 are answered with an error
[5:3]         node: 0 to 3 the partitions ``u_chan0`` to ``u_chan3``, 4 the top; 5 to 7 are answered with an error
[2:0]         0 in a request
============= ============================================================

The answer is 5 bytes on ``ring_out_data`` in consecutive cycles with
``ring_out_frame`` at 1: a status byte (bit 0 is 1, bit 1 is 1 for an error)
and four data bytes (read data, or 0 for a write and for an error). A request
that arrives before the previous answer has been sent completely is ignored
and not answered.

``top_ring_master`` passes each request into the core domain by a request
toggle with held data and gets the result back by an acknowledge toggle. It
serves the top's own registers itself and sends the others around the
core-domain chain, which runs from the master through ``u_chan0`` to
``u_chan3`` and back. On the chain a packet is 7 bytes in consecutive cycles
with ``node_*_frame`` at 1, in the request's format. The master sends no chain
packet before the third core edge after the core reset is released, and the
outcome of a packet that starts earlier is free. Command bit 2 marks an
answered packet and bit 1 an error. A partition node that receives an
unanswered packet whose node field is 0 performs the access and sends the
answer on with bit 2 set and the read data in the data bytes. It passes any
other unanswered packet on with the node field decreased by 1, and answered
packets unchanged. A packet that returns to the master unanswered is answered
with an error.

Line-domain registers are reached by a toggle handshake with held data
between ``chan_node`` and the line side. An access whose handshake starts, or
is still waiting, while either side is in reset is answered with an error,
and a write may then have been performed or not; software repeats it after
the reset. A write to ``MAP_FILL`` is answered when the whole range has been
written.

Resets
------

Each clock domain has its own asynchronous, active-low reset port. It is
synchronized in its own domain and used synchronously by the flops that it
clears. It is also synchronized into each peer domain of every crossing it
touches, so both sides of a crossing know when the other is in reset. A reset
acts on the first rising edge of a domain's clock after its port falls, because
the synchronizer is cleared at once, and releases on the second edge after the
port rises. No port accepts a transfer while the logic behind it is in reset.
Logic that a reset does not clear but that acts on it (a node's hold, the
ring master's request and answer decisions, the line-side writes of settings
that survive a line reset, and ``ref_time``) takes a held copy, which passes
two more flops of its own clock and so asserts and releases two edges later.

After a line or core reset, the core side of a partition answers line-domain
accesses with an error until 8 core cycles after its copy of the core reset,
and 10 after its copy of the line reset, have been released. The line side is
out of reset by then, because its copies, held ones included, release within
four line cycles of the ports.

=============== ==============================================================
reset alone     what it does
=============== ==============================================================
``lineN_rst_n`` Channel N's aligner returns to hunt and its demap state is cleared. The line-side configuration and ``LOF_COUNT`` are kept, ``CN_ERRORS`` and ``LINE_DROPS`` are cleared. Both pointers of the channel's crossing are held at zero. Line-domain ring accesses of the channel are answered with an error. Traffic resumes after realignment without reconfiguration.
``core_rst_n``  The core side of every channel and the top is cleared: store pointers, loop state (filtered fill and rate taken as zero, phases spread as in Fill-to-rate loop), builders, merge, ring master's core side, registers. The line sides keep their alignment, but their configuration and counters (``LOF_COUNT`` included) return to their reset values and their demap state is cleared. Every service's Cn in use is 0 until the next multiframe start, and the received values are kept. Words completed meanwhile are dropped. Only those dropped in the 10 line cycles after the line side's copy of the reset is released are counted in ``LINE_DROPS``, which is held at 0 before. A ring access that meets the reset is answered with an error.
``ref_rst_n``   The counter returns to 0, ``ref_time`` is frozen in core and follows the count again as described above.
``ring_rst_n``  The ring interface abandons the access in flight; no answer is sent for it. The core side finishes it, and its result is discarded. A request made after the reset waits until the abandoned access has drained from the chain, and is then served.
``xc_clk``      The pass-through bus has no reset.
=============== ==============================================================

Crossings
---------

======================================== ==============================================================
crossing                                 scheme
======================================== ==============================================================
line to core words                       ``chan_cross``, Gray pointers through two-stage synchronizers
core to line configuration access        toggle handshake with held address and data
line to core configuration answer        read data and error taken in the line cycle in which the access executes, held until the next request and read after the acknowledge toggle; a read returns the value that the register had in that cycle
line to core status (Cn of each service) toggle handshake with held data, one service at a time in turn
ref to core time                         Gray count through two-stage synchronizers
ring to core and back                    request and acknowledge toggles with held data
reset ports                              reset synchronizer in each domain and in each peer domain
======================================== ==============================================================

The toggles of a handshake are forced equal while either side is in reset.

Pass-through bus
----------------

``top_xc_pipe`` delays ``xc_in_data`` and ``xc_in_ctrl`` by exactly three
``xc_clk`` cycles onto ``xc_out_data`` and ``xc_out_ctrl``. It has no reset
and no path into any other logic.

Throughput
----------

Each partition accepts a word every line cycle, indefinitely. The workload
test measures the throughput as the plan defines it and prints
``FIGURE throughput_permille N``. The goal is at least 1000.
