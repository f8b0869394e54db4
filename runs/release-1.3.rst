Release 1.3: the 1.125 GHz grade
================================

Release 1.3 is the speed grade of release 1.2 at 1.125 GHz (``clk`` at
0.888888 ns in func), with release 1.2's function, ports, outlines,
floorplan, modes and scan stagger, implemented again at both levels (Plan,
Release 1.3). Its release commit is d6abae4 (tag ``v1.3``). The design and
flow of the grade are those of 7a05d39; the commits after it, up to d6abae4,
add the pending rows, the header-path report, the pictures and the
classes-after report, and change no input of a layout: both grade DEFs of
the run of record have the digests of the layouts built from 7a05d39
(partition ``748a02e0...``, top ``482a331e...``).

Run of record
-------------

``make signoff-f1125`` from a clean clone of d6abae4, on the project's
machine (15 cores, 47 GiB), THREADS 4 and 8 sign-off jobs, 2026-12-22. It
took 4,637 s (1 h 17 min) for 16 steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
   * - eco-tree, designs-f1125
     - pass
     - 1
   * - partition to GDS (synthesis of 9,285 cells to routing), views, picture
     - pass
     - 73
   * - top power sources, GDS, views, picture
     - pass
     - 354
   * - signoff-f1125-prs_engine
     - SIGNOFF PASS prs_engine_f1125: 28 passed
     - 575
   * - signoff-f1125-prs_top
     - SIGNOFF OPEN prs_top_f1125: 27 passed; open: crossings, slack
     - 2,401
   * - signoff-f1125-prs_engine_shift (power, ir)
     - 2 passed
     - 325
   * - signoff-f1125-prs_top_shift (power, ir)
     - 2 passed
     - 747
   * - checks-f1125-prs_engine
     - pass
     - 10
   * - checks-f1125-prs_top
     - FAIL: flat timing in func at SS, -9.8 ps
     - 104
   * - test-checks (the own checks' bad-input tests)
     - pass
     - 47

The layout steps were quick because the layout tool's stages finished in
seconds on this machine (their runtime files read 1 to 17 s each); no stage
was skipped, and the digests above show that the results are the grade's.

The top's own-checks step stops at the first failing check (flat timing), so
the checks after it were run once more in the same build with ``make -k
checks-f1125-prs_top``: every check but flat timing passed there. The
figures below are from the run of record unless a line names that run.

Verdicts and figures
--------------------

``prs_engine_f1125``, SIGNOFF PASS (28 passed; frozen, antenna, rebuilt,
levels, faults and record not applicable):

- setup +25.7 ps (SS), hold +8.1 ps, 32,202 endpoints timed;
- port skew 16.5 ps at SS against 44.4 ps (5% of the period), 0 of 552
  port registers over;
- IR drop 0.644% (VSS) and 0.540% (VDD) against 0.8% in func; 0.114% in
  shift;
- power 26.70 mW in func (SRAMs 21.24 mW, leakage 0.0044 mW at TT), 3.82 mW
  in shift;
- 9,277 cells synthesized, 12,510 placed, cell area 2,391.1 um2, die
  12,696 um2, utilization 52.9%;
- DRC on 36 of 144 windows, LVS by tracing metal and vias to the cells'
  pins (the kit has no LVS deck); coverage and mutants passed; one
  survivor among the control mutants (98, a table bank's enable stuck at 1).

``prs_top_f1125``, SIGNOFF OPEN (27 passed; open: crossings, slack):

- crossings: the tool row of every release; tried again with signoff 1.6d
  on this top, the same error in capture ("no clock of the SDC reaches a
  register"), func searched and passed (2 of 3 items);
- slack: setup -11.0 ps at SS in func, hdr_data[245] into
  u_ingress.port_data[277], 44 of 19,622 endpoints, -110.7 ps in all (the
  pending design row); every other item of the 54 passed: shift +555.9 ps
  and capture +1,585.3 ps at SS, hold +5.2 ps at FF (worst of every mode);
- port skew 26.8 ps at SS against 44.4 ps (0 of 450 port registers over),
  clock slew 26.1 ps at TT against 60 ps;
- IR drop 0.857% (VDD) and 0.675% (VSS) against 1.6% in func; 0.314% in
  shift;
- power 231.6 mW in func (SRAMs 213.6 mW, leakage 0.0315 mW at TT),
  39.8 mW in shift;
- 19,088 cells synthesized, 38,181 placed by the top's count of origins,
  cell area 5,552.3 um2, die 150,702 um2;
- DRC on 308 of 1,540 windows; LVS by tracing; coverage passed; mutants
  passed, survivors 4, 12 and 22 of the full set and 93, 99 and 101 of the
  control set, the kinds of release 1.2 (counter high bits, the order FIFO
  near full, an issue window's position term).

Power beside release 1.2 (runs, Release 1.2; the SRAMs count 3.18 and
2.12 mW an instance in the grade against release 1.2's figures at
1.0625 GHz):

.. list-table::
   :header-rows: 1

   * - Level, workload
     - Release 1.2 (mW)
     - Grade (mW)
   * - partition, func
     - 25.5
     - 26.70
   * - partition, shift
     - 3.88
     - 3.82
   * - top, func
     - 220.7
     - 231.6
   * - top, shift
     - 40.3
     - 39.8

Leakage at TT in the grade is 0.0044 mW in a partition and 0.0315 mW at
the top; its rise is the top's 330 SLVT cells (1.0% of its cells) that
setup repair used, since the partition has none. Release 1.2's leakage was
not written into its record, and its databases were not rebuilt for this
record, so the rise is named and not measured.

Excerpts of the top's sign-off report (run of record)::

    OPEN  crossings    2 of 3 items passed, 422 s
            error run: mode capture: no clock of the SDC reaches a register [open: tool: ...]
    OPEN  slack        53 of 54 items passed, 901 s
            fail setup/func/SS: -0.011015 ns (at least 0), hdr_data[245] to u_ingress.port_data[277]$_DFF_P_/D; 44 of 19622 endpoints miss, by 0.1107 ns in all [open: design: ...]
    PASS  clocks       36 of 36 items passed, 1842 s
    PASS  ir           2 of 2 items passed, 1562 s
    PASS  drc          3 of 3 items passed, 2390 s
            note: the deck ran on 308 of the die's 1540 windows; --seed draws others
    SIGNOFF OPEN prs_top_f1125 (not signed off): 27 passed; open: crossings, slack; not applicable: frozen, antenna, rebuilt, faults, record

and of the partition's::

    PASS  slack        54 of 54 items passed, 115 s
    PASS  clocks       15 of 15 items passed, 319 s
    PASS  ir           2 of 2 items passed, 523 s
    SIGNOFF PASS prs_engine_f1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks on the grade
-----------------------

From ``checks-f1125-prs_engine`` and ``make -k checks-f1125-prs_top`` on
the run of record's build:

- partition: scan shift simulation, 20 chains, 4,202 flops, 210 to 211
  long, pass; reset X check pass; SLVT 0%; hold buffers 5.48% of cell area
  (limit 8%); utilization 52.9% (target 53%).
- top: scan shift, capture and shift through all 240 chains (41,709 flops,
  44 to 211 long) pass; reset X check pass; SLVT 330 cells, 1.0% (limit
  35%); hold buffers 2.84% (limit 8%); channels 9.61 um (limit 10); the chain
  and stagger-group map pass (groups of 10,551, 9,682, 9,293 and 12,183
  flops; group 3 at 29.2%).
- group insertion spread 27.3 ps at SS and 9.3 ps at FF in func, 36.5 and
  9.5 ps in test (limit 50 ps); closest adjacent shift edges 1,174.2 ps at SS
  and 1,208.6 ps at FF (at least 1.0 ns).
- flat timing across both levels: FAIL in func at SS, setup -9.8 ps (TNS
  -68.9 ps), the header class; it passes at SS in shift (+555.0) and capture
  (+1,594.0), hold at SS +11.0 func and +6.5 shift and capture; at FF setup
  passes and hold is +1.8 ps func and +1.5 ps shift and capture.
- the partition's abstract against flat timing: every timed group within
  5 ps; the top's views against sign-off: every port group within 5.0 ps at
  SS, TT and FF.

Classes before and after
------------------------

Before: the release 1.2 layout at the grade's limits (runs, Cost of the
grade). After: the grade's sign-off runs of the run of record, read by
``make f1125-after`` on its build. Worst slack in func, ps; a class's
endpoints are counted at the level named:

.. list-table::
   :header-rows: 1

   * - Class
     - Before, SS setup
     - After, SS setup
     - After, FF hold
   * - partition inside
     - +26.5 (the partition's worst)
     - +33.7
     - +8.1
   * - partition ports (partition level)
     - within the partition's +26.5
     - +25.7
     - +11.4
   * - partition ports (top level)
     - met
     - +150.2
     - +44.9
   * - header inputs
     - -47.6 (289 bits, TNS -7.3 ns)
     - -11.0 (44 of 290, TNS -110.7 ps)
     - +6.1
   * - broadcast
     - +115.5
     - +193.6
     - +28.8
   * - result links
     - +28.8
     - +57.3
     - +14.0
   * - control and scan ports (top)
     - met at the top; four chain ends into scan_out at -31.9 flat
     - +85.7
     - +16.1
   * - core reset
     - met
     - +202.2
     - +21.8
   * - other top paths
     - met
     - +103.8
     - +13.7

Hold at FF in shift and capture is +5.2 ps on the header, +14.0 ps on the
result links and +16.1 ps on the control and scan ports; every class meets
setup in shift (+555.9) and capture (+1,585.3). The header's parts at
sign-off (SS, func, worst bit): reference clock 614.2 ps, capture clock
543.4 ps, port buffer and other cells 50.7 ps, one hold cell 26.0 ps, two
wire buffers 72.1 ps and a setup time of 40.4 ps (slow D slew). After the
clock tree the flow's timer gave -39.2 ps on the same class and after
routing -5.8 ps (``make f1125-header-stage-paths``; Plan, Release 1.3).

Release runs
------------

On the run of record's build, each with its own output folder:

- ``signoff run signoff/prs_engine_f1125.toml --release -j 4``: SIGNOFF PASS
  prs_engine_f1125, 29 passed, 979 s; record 17 of 17 items.
- ``signoff run signoff/prs_top_f1125.toml --release -j 6``: SIGNOFF FAIL
  prs_top_f1125, 28 passed; failed: crossings, slack (the two pending rows,
  which the release bars do not accept), 3,109 s; mutants passed with the
  survivors above.

Hand-off
--------

``make handoff-f1125`` on the same build, 16 s: the partition's GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and the func, shift and capture
SDCs (``clk`` at 888.888 ps), the top's views, and the chain and
stagger-group map, in ``build/handoff-f1125/``.

Not checked or not met
----------------------

- The top's header class misses setup by 11.0 ps at SS in func
  (``signoff/pending``), after three kinds of lever (Plan, Release 1.3).
- Crossings in capture: the tool row.
- DRC windows not drawn: 108 of 144 in the partition, 1,232 of 1,540 at
  the top. LVS only by tracing.
- Release 1.2's leakage for the comparison (above).
- The cost record was committed after the grade's first layouts had been
  started, not before them as the grade's plan had it.
