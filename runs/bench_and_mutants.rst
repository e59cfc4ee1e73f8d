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
  reloading one message while a side is held after a reset. The line side
  sends the same value again within about 100 ns, before any due event uses
  it.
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

Coverage of the RTL by the ten runs was 98.1% of lines and 97.0% of branches
at the partition, and 98.4% and 97.4% at the top (first measured with nine
runs).

Run time of the ten runs under sign-off was 32.4 s at the partition and 34.3 s
at the top, with the machine loaded by layout runs, against the limit of 40 s.
