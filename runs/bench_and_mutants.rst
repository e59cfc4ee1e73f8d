Bench, coverage and mutants
===========================

The top-level bench (``tb/iwf_tb.sv``) was run by sign-off at both levels on
the RTL with ``SERVICES`` = 16. The partition is tested where it stands, in
all four copies.

Due queue of the builder
------------------------

A scratch run of the whole partition with 32 equal-rate services dropped due
events in steady state: ``DUE_DROPS`` rose by 14 and 29 in two 10 us windows.
The services' phases stay close together, so up to one due event per service
arrives within one visit round, and the queue held only 8. The queue was made
32 deep, which holds two visit rounds at 16 services, and the same run then
passed with no drop.

Mutants
-------

The first mutant runs missed the bar of 26 of 30 at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - All mutants
     - Control mutants
   * - ``iwf_chan``
     - 9 runs
     - 23 of 30
     - 16 of 20
   * - ``iwf``
     - 9 runs
     - 25 of 30
     - 18 of 20
   * - ``iwf_chan``
     - 10 runs
     - 27 of 30
     - 19 of 20
   * - ``iwf``
     - 10 runs
     - 29 of 30
     - 19 of 20

The survivors showed cases that no run reached: chunks of a mapped but
disabled service, map entries and ``cn_value`` patterns with high bits set,
services that differ in one bit within one map row, fixed Cn on every channel,
loss of frame part-way through a multiframe on every line, ``STORE_FILL`` above
``SERVICES``, and a ``STORE_CFG`` write that empties a region. The run
``mixed_map`` and additions to ``registers`` and ``frame_loss`` cover them.
The interface was given the rule that a ``STORE_CFG`` write empties the
region, which the store already did.

Survivors that remain, and why no run reaches them:

- ``chan_status.sv:76`` and ``:35``: the Cn status handshake taking or
  reloading one message while a side is held after a reset. The
  specification does not decide between them and the RTL, as the next section
  shows.
- A crossing slot's clock gate with its clock inverted: the slot takes the
  same data half a line cycle early, which a simulation without delays cannot
  tell apart.
- ``chan_demap_rf.sv:42``, bit 4 of a write port's service: services of 16 and
  above are never written at 16 services, so the mutant changes nothing.
- ``chan_build.sv:483``, the spare beat's last flag: the merge's buffer holds
  one container and four beats, so back-pressure never stops a container at
  its last beat inside ``iwf``.
- ``top_merge.sv:141``, the round-robin start after a core reset: the
  specification leaves the first channel after a reset open.

Cn status handshake after a reset
---------------------------------

Sign-off draws these two mutants of ``chan_status`` with its default seed:

============ ========================= ================================================================
level        line                      mutation
============ ========================= ================================================================
``iwf_chan`` ``chan_status.sv:76``      ``core_hold`` stuck at 0 in ``!core_hold``, so ``receive`` ignores the core side's hold
``iwf``      ``chan_status.sv:35``      ``!line_hold`` stuck at 1 in ``u_chan3``, so ``send`` ignores the line side's hold
============ ========================= ================================================================

``SVC_CN`` reads the line side's Cn in use, not the core's copy, so no
``SVC_CN`` read can see either mutant. The copy is read by the loop alone, so
either mutant can show only in the rate and phase of the loop and hence in the
timing of due events, containers and ``DUE_DROPS``.

The ``:76`` mutant differs from the RTL only in a core cycle in which
``core_hold`` is 1, ``core_reset_n`` is 1 and the request toggle differs from
the acknowledge. The acknowledge moves as in the RTL, and the only change is
that the copy takes the held message, which is the last one that the line side
sent before its own hold. The ``:35`` mutant differs only in a line cycle in
which ``line_hold`` is 1 and the toggles are equal. It then reloads the held
message with service 0 and its Cn in use (the index is held at 0), which is
always 0 after a reset, because Cn in use is 0 out of frame and after a core
reset until the next multiframe start in frame. Request and index move as in
the RTL, and the first send after the hold loads the same message in both.

One message takes 4.76 ns, so a round of 16 services takes 76 ns. A reset
port that falls clears both of its synchronizers at once, so both holds start
at the same instant and no message is sent after it. While only the holds
last, each side copies the other's toggle, so both toggles are 0 before either
hold ends, provided that the port stays low long enough for the 0 of the
reset side to travel round the loop. The core's hold ends 8 core cycles after
the later core-side release and the line's 10 line cycles after the later
line-side release, so the line starts the round again at service 0.

A harness of the two reset synchronizers of each side, both holds, the RTL and
both mutants was run with reset pulses of 0.1 to 8 ns at 17 offsets and five
phases of the line clock (6,800 pulses of each kind). The line side's Cn was
set to 0 with the reset, as the line side does.

============================== ================================= ============================= =============================
reset                          widest pulse with a pre-reset Cn  widest pulse where ``:76``     widest pulse where ``:35``
                               in the RTL's copy                 differs                        differs
============================== ================================= ============================= =============================
core alone                     3.3 ns                            4.0 ns                         3.3 ns
line alone, Cn settled         none                              none                           2.3 ns
both                           0.8 ns                            1.0 ns                         0.8 ns
============================== ================================= ============================= =============================

Wherever ``:35`` differs, its copy holds the line's current Cn where the RTL's
holds a pre-reset one, and in no pulse does it hold a pre-reset Cn that the
RTL does not. A test that fails on ``:35`` would therefore have to require the
pre-reset value.

``:76`` also differs after a long line reset. If a Cn change at a multiframe
start is in flight for one service when the line reset starts, the RTL drops
that message and the mutant takes it, and each copy then stands for the whole
reset, because the handshake is held. Both are values that the line had in
use in the last round before the reset. The specification states that the
toggles are forced equal in reset and that the copy follows a change within
about 2 us, and it says nothing of a message in flight. If the copy were
required to follow the line's Cn to 0 during a long line reset, the RTL
itself would fail whenever a visited service has a Cn that is not 0 when the
reset starts. A run with the ordinary settings (half Cn on all services)
counted 80 ``DUE_DROPS`` during a line reset of 6.5 us, and the copy of all
16 services held its pre-reset Cn until the end of the reset.

A scratch run placed a line reset of 6.5 us on a line edge chosen from inside
the partition, after a step of every service's Cn from 0, with
``LOOP_TARGET`` at 0 and ``LOOP_SCALE`` at its maximum:

==================================================== ========================================
reset                                                ``DUE_DROPS`` from 2.5 to 6.5 us into it
==================================================== ========================================
RTL, the edge after the first send of the step       0
``:76``, the same edge                               250
``:35``, the same edge                               0
RTL, one line cycle later                            249
==================================================== ========================================

The ports therefore show ``:76`` in this one slot of a line cycle, but the
RTL shows the same outputs one line cycle later. No port reveals where the
round stands, so a test cannot place the reset, and its expectation of no
drops would be a rule that the RTL breaks in the ordinary case.

After a core reset whose port stays low for 4.1 ns or more, all toggles are 0
at the release and neither mutant differs. Shorter pulses leave a pre-reset
Cn in the RTL's own copy. In a scratch run of the whole design, core reset
pulses of 0.75 to 2.75 ns left it for up to about 100 core cycles in 9 of
14 pulses, mostly in all four channels, which contradicts the comments in
``chan_cross_hold`` and ``chan_status``. ``:35`` removed it in every pulse,
and ``:76`` added it in three channels where the RTL was clean. The copy is
then wrong for about six visits, which changes only the phase of later due
events, and the specification fixes these only to within the copy's 2 us.

Both survivors stay, and no run was added for them. Two questions remain
open for the specification, namely what the copy holds during a line reset,
and whether a core reset pulse of under five core cycles may leave a
pre-reset Cn in it.

Coverage of the RTL by the ten runs was 98.1% of lines and 97.0% of branches
at the partition, and 98.4% and 97.4% at the top (first measured with nine
runs).

Run time of the ten runs under sign-off was 32.4 s at the partition and 34.3 s
at the top, with the machine loaded by layout runs, against the limit of 40 s.

Store write buffer and spare beat (release 2.0)
-----------------------------------------------

Release 2.0's first partition mutants left two survivors in control logic:
``chan_store.sv:114``, the address compare of write-buffer entry 3 that keeps
a read from passing a buffered write of its own word, inverted, and
``chan_build.sv:502``, the spare register's last flag, stuck at 0. A scratch
wrapper counted reads of a word whose write still waited in the buffer: none
in any of the 17 runs. The merge lowers a partition's ready only at a quad
boundary, so the spare register of ``iwf`` never holds beat 11 either.

Two runs were added to the extra lists, since the bench list is at its limit:

- ``small_containers``: lines 0 and 1 at full load, lines 2 and 3 stepped from
  half to three-quarter load with ``LOOP_TARGET`` 0 and twelve times the reset
  ``LOOP_SCALE``, so that a container often starts at the newest words. A
  read behind a buffered write then happens one to three times a channel on
  channels 2 and 3.
- ``load_step`` behind ``tb/iwf_merge_stall.sv``, a merge for the partition's
  bench alone that lowers ready for one to four cycles at random beats.

Each fails on a copy of the RTL with its mutant applied by hand and passes on
the RTL:

================================ ============ =====================================================
run                              RTL          mutant
================================ ============ =====================================================
``small_containers``, guard 3    BENCH PASS   payload byte 0 of channel 2, service 15: 0c, expected ac
stall merge, ``load_step``       BENCH PASS   CONTAINERS 1638 against 1846 to 1859 containers out
================================ ============ =====================================================

Sign-off's partition run signoff-17 then caught 20 of 20 control mutants
(27 of 30 over all). The design's own twelve runs still catch 90% of each, and
they cannot reach either case. The partition's runs took 42.0 s together
under sign-off, over its advised 40 s.

A probe at full load on every line with ``LOOP_TARGET`` 0 and 2 to 12 times
the reset ``LOOP_SCALE`` lost words (``LOSS_COUNT`` 63 and 15 on channels 2
and 3). Those settings make containers due at small fills, and the likely
cause is that containers carrying few bytes then take more of the output than
it has. It was not traced, and the documents give no lowest ``LOOP_TARGET``
for full load.

STORE_CFG writes into containers in flight
------------------------------------------

Review rows D3-1 and D3-2 have two runs, in the extra lists and in
``make check-store-cfg``. Each ``STORE_CFG`` write gives the checker one
permit: a zero tail from an 8-byte boundary to the end of the payload in the
container that the write cut, and one restart at the first byte of a later
container, on a word boundary between 160 bytes before and 16 bytes after what
the far end had sent at the write. Payloads are judged byte by byte
throughout.

- ``store_cfg_race``: service 5 of line 0 owns 400 of the 476 sub-slots, the
  other 76 go to five services at random Cn, and the region is rewritten with
  its own value 60 times, 200 to 600 core cycles apart, each write aimed 2 to
  4 core cycles after a predicted container start. 21 of the 60 writes landed
  within 6 cycles of a start at 16 services, and 12 at 40.
- ``store_cfg_held``: the stall merge holds line 0's ready from the first beat
  of a container of service 5, the region is written twice, and ready is
  released at once in even rounds and after 1 us in odd ones, so that the new
  words overwrite the held container's unread ones. ``STORE_FILL`` must not
  exceed what arrived since the first write, 160 bytes included.

Each bad input below is a copy of the RTL with one part of the mend taken
out, run with ``poppy sim`` at seed 1:

====================================== ===================== ===================== ==========================================
RTL                                    race, 16 services     race, 40 services     held
====================================== ===================== ===================== ==========================================
mended (``68d8e64``)                   pass                  pass                  pass
release 2.0 (``108bdbc``)              pass                  fail, payload byte 80 fail, ``STORE_FILL`` 31,808 after two writes
no cut (``check-store-cfg-bad``)       fail                  fail                  fail, ``STORE_FILL`` 31,808
cut, but stored data in place of zeros pass                  fail, payload byte 80 fail, payload byte 112
stale lookup not dropped               fail, payload byte 0  fail, payload byte 8  pass
read-ahead word not zeroed (c7bd762)   fail, payload byte 0  pass                  pass
====================================== ===================== ===================== ==========================================

The last row is the first form of the mend, which the race run caught at 16
services: the second word of a pair was read in the write's cycle and sent as
data after a zeroed first word.

Weaknesses of these runs:

- The setting of review row D3-1 as first worked, Cn = 4P on the 400 sub-slots with the reset region
  of 24 words at 40 services, overflowed the region on both RTLs in a probe
  (``LOSS_COUNT`` 2,417 and 2,525), so the race run steps Cn to half the
  capacity and runs with ``LOOP_TARGET`` 0 and twelve times the reset
  ``LOOP_SCALE``. The overflow was not traced.
- The bench cannot see a partition's ``osu_first``, so the race run predicts
  a container's start from ``osu_sof`` less 14 core cycles, which holds while
  the other lines send nothing.
- A zero tail would also be accepted in a container that had been read in
  full before the write and still waited in the merge, and the lower bound of
  160 bytes is the loss-of-frame permit's figure, not derived from the
  pipeline.
- At 16 services the release 2.0 RTL passes the race run, because the
  regions of 64 words keep the new words away from the old container's reads.

Sign-off then caught 27 of 30 mutants and 20 of 20 control mutants at the
partition (signoff-19) and 29 of 30 and 19 of 20 at the top (signoff-20). No
survivor lies in the logic of the mend: they are ``chan_status.sv:78`` and
``:36`` (``cn_status_mutants``), ``lib_clock_gate.sv:10``,
``chan_demap_rf.sv:42`` and ``top_merge.sv:141``.
