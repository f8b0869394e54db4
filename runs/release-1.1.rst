Release 1.1
===========

Release 1.1 is commit 3a7d1e1 (tag ``v1.1``). It gives the partition a
timing abstract that agrees with flat timing (runs, Partition abstract) and
rebuilds the top on it. The RTL is unchanged since its freeze, and so is the
partition's layout: the partition rebuilt at 3a7d1e1 gave the same figures
as at 67a5e34. The top's layout scripts are unchanged too; the top changes
because its synthesis and layout read the partition's new views, and its
functional constraints count the clock latency in the bound on ``scan_in``.
Later commits change records and documents only.

Run of record
-------------

``make signoff`` from a clean checkout of 3a7d1e1, with the locked limits
beside it, on the project's machine (15 cores of an Intel Xeon at 2.0 GHz,
47 GiB), started at 16:25 and ended at 19:33 UTC: 3 h 8 min in all. The
two release runs below and one CI run went on beside it, so each step took
longer than it would alone:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Both levels to GDS with their views and pictures
     - 13 min
   * - Partition sign-off
     - 24 min
   * - Top sign-off
     - 1 h 51 min (DRC 6,655 s into the run)
   * - Shift power and IR of both levels
     - 35 min
   * - The project's own checks of both levels and their bad-input tests
     - 5 min (flat timing now takes seconds in the router's timer)

::

    SIGNOFF PASS prs_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN prs_top (not signed off): 28 passed; open: crossings; not applicable: frozen, antenna, rebuilt, faults, record

Every step of the project's own checks passed, and their ten bad-input
tests, the new check of the partition's abstract and its test among them. The figures of both levels are in ``runs/signoff.csv``.

The crossings check was run again with signoff 1.6d on the rebuilt top. It
searched func and passed it, with one more crossing listed (the stitch of
the rebuilt top ends a chain that feeds ``scan_out`` on the control reset's
second synchronizer stage), and ended in capture with the same tool error as
in release 1.0, so the row stays in ``signoff/pending``.

The top before and after
------------------------

Release 1.0 is its run of record at 67a5e34; release 1.1 is the run above.
Slack is sign-off's at SS for setup and FF for hold, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, func / shift / capture
     - +20.4 / +465.7 / +1,646.1
     - +4.7 / +478.7 / +1,498.5
   * - Hold, func / shift / capture
     - +7.8 / +8.3 / +8.3
     - +8.5 / +5.3 / +5.3
   * - Port registers from the mean clock arrival
     - 14.0 ps
     - 18.3 ps
   * - Static IR drop, VDD / VSS, func
     - 0.74% / 0.66%
     - 0.73% / 0.64%
   * - Static IR drop, VDD / VSS, shift
     - 0.32% / 0.27%
     - 0.31% / 0.26%
   * - Power, func / shift (estimates)
     - 220.2 / 40.2 mW
     - 220.2 / 40.3 mW
   * - Synthesized cells
     - 19,076
     - 19,119
   * - Routed cells without taps and partitions
     - 36,753
     - 37,026
   * - Wire length
     - 713,834 um
     - 724,112 um

The worst setup path is still a header input into its port register
(``hdr_data[104]`` into ``u_ingress.port_data[136]``), the risk that the
specification names for the 65% header budget. It lost 15.7 ps on the
rebuilt top, whose clock tree and repair differ throughout: the budget's
reference register (``u_ingress.dispatch_data[117]``) now takes the late
clock at 578.6 ps, the port register the early one at 500.9 ps after the
next edge, and the path from the pin, with seven hold cells, takes 200.5 ps.
It passes, and no layout script was changed for it. Hold in shift and
capture fell from +8.3 to +5.3 ps at FF, also on a header input into its
port register (``hdr_data[95]`` into ``u_ingress.port_data[127]``, on
``scan_clk0``). The margins of the partition's views add
1.0 ps to every input's setup and hold check and take 2.0 ps off every early
clock-to-output arc, so the top's hold repair saw every partition output
2 ps tighter; the hold cells fell from 2,271 to 2,169 all the same.

Routed cells by origin (``make cells-prs_top``):

.. list-table::
   :header-rows: 1

   * - Origin
     - Release 1.0
     - Release 1.1
   * - Synthesized logic
     - 18,888
     - 18,912
   * - Port buffers
     - 708
     - 702
   * - Clock trunk and entry buffers
     - 8
     - 8
   * - Clock balancing cells
     - 49
     - 54
   * - Clock tree buffers
     - 970
     - 957
   * - Setup repair, rebuffering
     - 11,742
     - 12,097
   * - Setup repair, remapped gates
     - 136
     - 180
   * - Slew, load and wire-length repair
     - 1,981
     - 1,947
   * - Hold repair
     - 2,271
     - 2,169
   * - Total without taps and partitions
     - 36,753
     - 37,026

Own checks of the top, release 1.1
-----------------------------------

From the step ``checks-prs_top`` of the run of record:

- Scan shift simulation: 240 chains, 41,709 flops, 44 to 211 long, pass;
  group 3 holds 29.2% of the scan flops (at most 30%).
- Group insertion spread 15.7 ps at SS and 5.1 ps at FF in func, 29.0 and
  15.3 ps in test (at most 50 ps; 7.8, 7.3, 40.6 and 14.3 ps in release
  1.0); closest adjacent shift edges 1.171 ns at SS and 1.206 ns at FF (at
  least 1.0 ns).
- Hold buffers 3.07% of the top's cell area (3.34% in release 1.0), SLVT 0%.
- Channels between partitions 9.61 um (at most 10 um).
- Flat timing across both levels, now in the router's timer with every
  driver's net whole: worst setup +1.0 ps (func, SS, a top register into a
  ``scan_out`` port against the partitions' mean clock arrival) and worst
  hold +1.5 ps (shift and capture, FF); in release 1.0 it read +27.1 and
  +2.0 ps with the top's wires lost on every net that crosses a partition's
  edge (runs, Partition abstract).
- The partition's abstract against flat timing: every pin group of every
  engine 0.3 to 1.9 ps pessimistic at SS and FF (runs, Partition abstract).
- The top's timing views against sign-off: every port group within 3.7 ps
  at SS, TT and FF.
- Reset X checks of the top's RTL and netlist, and the cells by origin,
  pass.

Release runs
------------

``signoff run --release`` at each level, on the clean checkout's build of
3a7d1e1, each with its own output folder:

::

    SIGNOFF PASS prs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL prs_top (not signed off): 29 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults

The partition's release run took 44 min and the top's 3 h 6 min, beside
the run of record; the top's DRC deck ran on 308 of the die's 1,540 windows
and found nothing beyond the rules that stock blocks break too. The top's
run fails on the crossings row and on nothing else: at a release a pending
row fails, and this one is the fault of the check described above.

The partition's mutants are those of release 1.0: 100% of all and 90% of
control mutants, with survivors 97 and 109, both a read of an SRAM whose
data no result uses (runs, Release runs). The top's mutants are the same
five survivors as in release 1.0 (12, 22, 92, 98, 100), each beyond any
bench run of 40 seconds (runs, Release runs).

Hand-off
--------

``make handoff`` in the clean checkout of 3a7d1e1, after its ``make
signoff``, gathered GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the
SDC of each mode for both levels, and the chain and stagger-group map, into
``build/handoff/`` in 27 s. The partition's SPEF there is equal to the one
that sign-off extracted in the run of record, but for its date line.
