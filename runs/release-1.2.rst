Release 1.2
===========

Release 1.2 is commit 94ab3e2 (tag ``v1.2``). It parses the extension label
and the ESPL behind it (Interface, Parse rules) by a functional ECO on the
routed partition of release 1.1, and signs off the ECO'd partition and the
frozen top on it (Plan, Release 1.2; runs, ECO of the extension label). The
RTL, bench and model of release 1.1 are unchanged and locked; the ECO's
changes are the patches in ``eco/``. Later commits change records,
documents and one make rule (the top's copy follows the ECO'd partition's
views, which the run of record's step order already gave).

Run of record
-------------

``make signoff`` from a clean checkout of 94ab3e2, with the locked limits
beside it, on the project's machine (15 cores of an Intel Xeon at 2.0 GHz,
47 GiB), started at 22:27 and ended at 01:55 UTC: 3 h 29 min (12,515 s) in all. It rebuilt
the release 1.1 databases of both levels as the ECO's start (byte for byte
those of release 1.1), applied and proved the ECO, and signed off what
ships. The two release runs below and one CI run went on beside it, so each
step took longer than it would alone:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Release 1.1 partition to GDS with views, and the release 1.1 top to
       its final layout and supply feed points
     - 10 min 31 s
   * - ECO tree, patched synthesis, the ECO, its proof and the proof's
       bad-input test
     - 1 min 27 s
   * - The ECO'd partition's GDS, views and picture; the top's GDS and views
       on it
     - 3 min 36 s
   * - Partition sign-off
     - 21 min 6 s
   * - Top sign-off
     - 2 h 2 min (DRC 7,319 s into the run)
   * - Shift power and IR of both levels
     - 38 min 30 s
   * - The patched bench, and the two bench runs across releases
     - 6 min 12 s
   * - The project's own checks of both levels and their bad-input tests
     - 4 min 53 s

::

    SIGNOFF PASS prs_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN prs_top_eco (not signed off): 29 passed; open: crossings; not applicable: antenna, rebuilt, faults, record

Every step of the project's own checks passed on the ECO'd design, and
their bad-input tests. The figures of both levels are in
``runs/signoff.csv`` under ``prs_engine_eco`` and ``prs_top_eco``.

The crossings check was tried again with signoff 1.6d on the top on the
ECO'd partition. It searched func and passed it, and ended in capture with
the same tool error as in releases 1.0 and 1.1, so the row stands in
``signoff/pending`` for ``prs_top_eco`` too.

Both levels before and after
----------------------------

Release 1.1 is its run of record at 3a7d1e1; release 1.2 is the run above.
Slack is sign-off's at SS for setup and FF for hold, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Partition setup / hold (every mode)
     - +50.6 / +8.4
     - +49.8 / +8.5
   * - Partition port registers from the mean clock arrival
     - 6.5 ps
     - 6.4 ps
   * - Partition static IR drop, func / shift
     - 0.56% / 0.115%
     - 0.56% / 0.115%
   * - Partition power, func / shift (estimates)
     - 25.41 / 3.87 mW
     - 25.46 / 3.88 mW
   * - Partition cells, synthesized / placed
     - 9,188 / 12,521
     - 9,292 (patched RTL) / 12,545
   * - Partition wire length
     - 129,906 um
     - 130,254 um (348 um more, the 52 rerouted nets)
   * - Top setup, func / shift / capture
     - +4.7 / +478.7 / +1,498.5
     - +4.7 / +478.7 / +1,498.5
   * - Top hold, func / shift / capture
     - +8.5 / +5.3 / +5.3
     - +8.5 / +5.3 / +5.3
   * - Top port registers from the mean clock arrival, func / capture
     - 14.4 / 18.3 ps
     - 14.4 / 18.3 ps
   * - Top static IR drop, VDD / VSS, func
     - 0.73% / 0.64%
     - 0.73% / 0.64%
   * - Top static IR drop, VDD / VSS, shift
     - 0.31% / 0.26%
     - 0.31% / 0.26%
   * - Block power, func / shift (estimates)
     - 220.2 / 40.3 mW
     - 220.7 / 40.3 mW

The partition's worst setup path is a ``res_ready`` input into a context's
done flag, 0.8 ps slower than release 1.1's, on extraction around the
rerouted nets; the ECO's own logic keeps +292.0 ps. The top's figures are
those of release 1.1 to the tenth of a ps, since its layout is frozen and
the partition's views moved by at most 0.96 ps. The block's power rose by
0.6 mW on the new workload, 0.05 mW of it in each partition.

Own checks on the ECO'd design
------------------------------

From the steps ``checks-eco-prs_engine`` and ``checks-eco-prs_top`` of the
run of record:

- Scan shift simulation of the ECO'd partition: 20 chains, 4,202 flops,
  210 to 211 long, pass; of the top with the ECO'd partitions in place: 240
  chains, 41,709 flops, 44 to 211 long, pass; group 3 holds 29.2% of the
  scan flops (at most 30%). The chain and stagger-group map equals release
  1.1's.
- Group insertion spread 15.7 ps at SS and 5.1 ps at FF in func, 29.0 and
  15.3 ps in test (at most 50 ps); closest adjacent shift edges 1.171 ns at
  SS and 1.206 ns at FF (at least 1.0 ns), as in release 1.1.
- Hold buffers 5.39% of the partition's cell area and 3.07% of the top's;
  SLVT 0% at both levels. The partition's utilization is 52.9% of its core.
- Flat timing across both levels passes in every mode at SS and FF: worst
  setup +0.4 ps (func, SS, a control-port register into ``scan_out[199]``
  against the partitions' mean clock arrival; +1.0 ps in release 1.1) and
  worst hold +2.0 ps (shift and capture, FF; +1.5 ps).
- The partition's abstract against flat timing: every pin group of every
  engine 0.4 to 1.9 ps pessimistic at SS setup, SS hold and FF hold.
- The top's timing views against sign-off: every port group within 3.7 ps
  at SS, TT and FF.
- Reset X checks of the partition's netlist, the top's patched RTL and the
  top's netlist pass.

Release runs
------------

``signoff run --release`` at each level, on the clean checkout's build of
94ab3e2, each with its own output folder:

::

    SIGNOFF PASS prs_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL prs_top_eco (not signed off): 30 passed; failed: crossings; not applicable: antenna, rebuilt, faults

The partition's release run took 48 min and the top's 2 h 48 min,
beside the run of record. The top's run fails on the crossings row and on nothing else: at a release a
pending row fails, and this one is the fault of the check described above.
Its DRC deck ran on the same 308 of the die's 1,540 windows and found
nothing beyond the rules that stock blocks break too.

The partition's mutants met the release bars at 100% of all (30 of 30) and
95% of control mutants (19 of 20). The one survivor, a table bank's enable
stuck at 1, is a read whose data no result uses, the kind of release 1.1's
survivors 97 and 109. The top's mutants were 28 of 30 and 17 of 20, with the
five survivors of release 1.1 under numbers one higher in the control draw
(12, 22, 93, 99, 101): three counter bits that need 2^16 to 2^29 events,
``order_near``, which credits keep out of reach, and a read of a window
register file whose data nothing uses. Every mutant drawn in
``prs_engine_decide``, the changed unit, was caught.

Hand-off
--------

``make handoff`` in the clean checkout of 94ab3e2, after its ``make
signoff``, gathered the ECO'd partition's GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF and the SDC of each mode, the top's views on the ECO'd
partition, and the chain and stagger-group map, into ``build/handoff/`` in
31 s. The partition's LEF equals release 1.1's but for its comment lines,
and the map's CSV equals release 1.1's byte for byte.
