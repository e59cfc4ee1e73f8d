Workload with load steps
========================

Until ``4d47f6d`` the ``workload`` run raised every Cn in two steps, half and
then full, and gave its large service the regions of the idle services next
to it. No store ever saw a whole step to full load, so the run could not see
words lost after one, and its 1000 permille said nothing about that case.

The run now keeps the reset configuration (16 services, regions of 64 words)
and plans every service of every line the same way: Cn 0 up to multiframe 1,
``4P`` from multiframe 2, ``2P`` from 3 and ``4P`` again from 5. The window
of 19,120 line cycles opens 1.8 us into multiframe 1, on empty stores, and
closes about 6 us after the second step, so both steps to full load are
judged. A loss count still fails the run, and the run prints ``LOSS_COUNT``
and ``DUE_DROPS`` of every channel.

Result on the RTL of ``840e480``
--------------------------------

The run fails in both simulators. In sign-off's Verilator build it drops
words after the step from half load, and fails 16 checks:

::

   [27310.518 ns] ERROR channel 3 service 5: payload byte 104: byte 47, expected 97 (stream index 10272 of 10688 sent, word base 0)
   [30730.229 ns] ERROR channel 0: average fill grew by more than 368 bytes across the window on 14 of 16 services, most on service 13 from 0 to 794 bytes
   [41026.229 ns] channel 0: LOSS_COUNT 20, DUE_DROPS 322
   [41330.229 ns] channel 1: LOSS_COUNT 11, DUE_DROPS 231
   [41634.229 ns] channel 2: LOSS_COUNT 5, DUE_DROPS 142
   [41938.229 ns] channel 3: LOSS_COUNT 5, DUE_DROPS 116
   FIGURE throughput_permille 957

The simulator named in ``tools/README.rst`` drops words after both steps, the
first ones about 4 us after the step from empty stores, and fails 14 checks:

::

   [14151.894 ns] ERROR channel 1 service 4: payload byte 104: byte 00, expected d5 (stream index 2864 of 3328 sent, word base 0)
   [28522.104 ns] ERROR channel 3 service 4: payload byte 96: byte 9e, expected ae (stream index 11216 of 11724 sent, word base 0)
   [41018.229 ns] channel 0: LOSS_COUNT 14, DUE_DROPS 71
   [41322.229 ns] channel 1: LOSS_COUNT 3, DUE_DROPS 49
   [41626.229 ns] channel 2: LOSS_COUNT 20, DUE_DROPS 323
   [41930.229 ns] channel 3: LOSS_COUNT 9, DUE_DROPS 192
   FIGURE throughput_permille 817

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Throughput
     - Simulated
     - Verilator time
   * - ``workload`` before ``4d47f6d``
     - pass
     - 1000 permille
     - 52.6 us
     - 6.2 s
   * - ``workload`` now
     - fail
     - 957 permille (817 in the other simulator)
     - 42.7 us
     - 5.1 s

Times are for the run alone on one core. Under sign-off at the top (``-j 2``)
all twelve runs took 48 s before and 41 s after. Sign-off's bench check took
no throughput figure from the failing run.

Half load is exactly ``2P``. In the simulator of ``tools/``, a scratch run
with half load at ``2P - (s mod 3)`` and no step from empty lost no word
after the step to full load and printed 1000 permille, while the same run at
``2P`` lost words on every channel.

Open at the time
----------------

The run had not been seen to pass, and it stood in ``signoff/pending`` with
the coverage and mutant checks that it stopped. Those rows left the list once
the run passed (below). ``DUE_DROPS`` is printed but not judged, because the
specification allows a due event to find an empty store, for example after a
step down.

After the mend
--------------

A probe of the builder on ``load_step`` showed why the steps lost words. In the
microsecond after the step the builder sent 64 to 70 containers against the
line's 73.9, while in about 570 of 1,000 cycles neither of its two offered
reads was taken: services filled at equal rates write one bank for many
cycles in a row, and every read of that bank waited. The due queue filled,
dropped events lost their credit, and the fills reached the region's 1,024
bytes. With the four-word write buffer in the store, the credit kept in the
phase while the queue is short of room and phases spread at start (commits
``bcc9d02`` to ``b48a85d``), the same run gave:

=============================== ===================== =====================
figure                          before                after
=============================== ===================== =====================
containers a microsecond, max   70 (step), 109 later  77
due queue, most entries         32 (full)             13
fill, most bytes                1,024                 392
LOSS_COUNT, four channels       46                    0
=============================== ===================== =====================

At 40 services (``make check-loop``) the fill peaked at 368 of the region's
384 bytes after the step, with no loss, for seeds 1 to 3; with three words in
the buffer it still lost words. In sign-off's build the ``workload`` run
passes and prints 1000 permille, with ``LOSS_COUNT`` and ``DUE_DROPS`` 0 on
every channel.
