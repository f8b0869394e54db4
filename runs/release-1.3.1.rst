Release 1.3.1: the grade's header class at its cause
====================================================

Release 1.3 (d6abae4, tag ``v1.3``) signs off the grade's partition; its top
misses setup at SS in func by 11.0 ps on 44 header bits. This record gives
what was measured on the release 1.3 top before any new layout, the
prediction of each lever from those figures and the Liberty tables, the
layouts built and how each was judged, and the sign-off of release 1.3.1.
The plan's section "Release 1.3.1" gives the levers; the design review's
findings 22 to 25 are answered in the review table.

Every figure is in ps unless it says otherwise. "SS" and "FF" are sign-off's
slow and fast corners; setup is timed at SS, hold at SS and FF.

.. contents::
   :local:

Measured on release 1.3
-----------------------

Release 1.3's top was rebuilt from its tag's scripts in this tree (layout
digest ``482a331e...``, the same as its run of record) and timed by
``signoff run signoff/prs_top_f1125.toml --only timing`` (signoff 1.6d,
1,273 s; header setup -11.0, hold +5.2, as in the run of record). ``make
f1125-header-parts F1125_PARTS_RUN=<that run>`` then reads each of its six
sessions (func, shift and capture at SS and FF) with the session's own
database, extraction, resolved constraints and derates
(``scripts/header_clock_parts.tcl``, in the open timer), checks that each
traced slack equals sign-off's to 0.1 ps, and writes:

- every clock pin of the mode's clock network with its late and early
  arrival, from which ``scripts/header_clock_parts.py`` takes the mean
  arrival as sign-off does (midway between early and late, over the
  registers of the header's clock: ``clk`` in func, ``scan_clk0`` in shift
  and capture), each header register's offset from it, the insertion by
  parts and each path's stages by wire and cell;
- the worst header setup and hold paths with every input pin shown, so that
  each stage splits into its wire and its cell.

Header registers against the mean
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Offsets of the 289 header registers (``u_ingress.port_data``,
``u_ingress.hdr_valid_q``) from their clock's mean arrival, midway between
early and late:

.. list-table::
   :header-rows: 1

   * - Session
     - Mean arrival
     - Header registers, min / mean / max
     - Worst setup bit
     - Worst hold bit
     - Reference register
   * - func SS
     - 576.0 (7,845 registers)
     - +5.0 / +8.5 / +10.2
     - +7.2 (late 623.1, early 543.4)
     - +8.9
     - +0.3 (late 614.2, early 538.4)
   * - func FF
     - 342.6
     - +3.4 / +4.7 / +6.3
     - +4.1
     - +5.1 (late 370.6)
     - -0.0 (early 319.0)
   * - shift and capture SS
     - 643.2 (2,147 registers)
     - -2.7 / +0.8 / +2.5
     - -0.5
     - +1.1 (late 689.6)
     - +0.0 (early 595.7)
   * - shift and capture FF
     - 365.3
     - +0.5 / +1.8 / +3.5
     - +1.3
     - +2.2 (late 392.1)
     - -0.0 (early 339.5)

The header registers arrive after the mean, not before it: 5 to 10 ps at
SS and 3 to 6 ps at FF in func, within 3.5 ps of it in shift and capture.
The plan's figure of 13 ps before the mean at SS came from dividing the
derated arrivals by 1.05 and 0.95. Sign-off's early and late arrivals of one
register differ by more than the 5% derates: 79.7 ps at SS on a 583 ps
insertion (13.7%), 45.8 ps at FF on 347 ps (13.2%). With the derates taken
off in the same session the port register's late and early arrivals still
differ by 21.5 ps at SS (593.5 against 572.0); where that comes from in the
timer was not traced further. It is the clock term of the header's budget:
on the worst bit the reference's late arrival against the port register's
early one is 70.8 ps at SS, of which -7.0 is real offset (the port register
is later) and 77.8 is the two registers' early-to-late spread; at FF in
shift the port register's late arrival against the reference's early one is
52.6 ps, of which 2.2 is real offset.

Insertion by parts
~~~~~~~~~~~~~~~~~~

Mean over the clock's registers, midway between early and late; the wire of
each stage is the wire into it, the last wire into the register counts with
the group tree. The partitions' clock pins are listed for the flow's group
balance only: sign-off's mean counts top registers, and a partition's own
tree lies in its view.

.. list-table::
   :header-rows: 1

   * - Part
     - func SS, all / header
     - func FF, all / header
     - shift SS, all / header
     - shift FF, all / header
   * - entry wire (port and its driver to the first cell)
     - 65.0 / 65.0
     - 32.7 / 32.7
     - 46.4 / 46.4
     - 23.2 / 23.1
   * - entry buffer (scan clocks)
     - --
     - --
     - 43.1 / 43.1
     - 21.9 / 21.9
   * - root buffer
     - 53.7 / 53.6
     - 26.1 / 26.1
     - --
     - --
   * - trunk legs (wire)
     - 26.7 / 27.6
     - 26.3 / 27.2
     - --
     - --
   * - branch buffer
     - 45.5 / 46.0
     - 26.9 / 27.1
     - --
     - --
   * - trim cells and their wire
     - 50.2 / 87.8
     - 29.5 / 52.0
     - 251.5 / 251.5
     - 140.9 / 140.8
   * - wire into the group mux
     - 3.1 / 0.1
     - 3.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - group mux
     - 40.3 / 34.7
     - 20.7 / 18.1
     - 33.4 / 33.4
     - 17.2 / 17.2
   * - group tree cells
     - 262.3 / 248.2
     - 147.7 / 142.2
     - 247.0 / 248.1
     - 139.9 / 142.2
   * - group tree wire
     - 29.2 / 21.4
     - 29.7 / 21.9
     - 21.8 / 21.5
     - 22.3 / 21.9
   * - group tree depth (cells)
     - 8.6 / 8.0
     - 8.6 / 8.0
     - 8.4 / 8.0
     - 8.4 / 8.0
   * - total
     - 576.0 / 584.5
     - 342.6 / 347.2
     - 643.2 / 644.0
     - 365.3 / 367.1

The partitions' clock pins come at 400.3 (SS) and 234.9 (FF) in func, after
3.0 group-tree cells. Capture's figures equal shift's.

Clock paths by cell and wire
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage sums of the worst bits' registers against the reference register,
midway between early and late:

.. list-table::
   :header-rows: 1

   * - Session, path
     - Header register: cells / wires
     - Reference: cells / wires
   * - func SS, setup (``port_data[277]`` against ``u_column0.engine_tbl_data[35]``)
     - 460.6 / 122.7
     - 456.0 / 120.3
   * - func FF, hold (``port_data[95]`` against ``u_column2.g_counter[0].u_hdr.value[19]``)
     - 257.4 / 90.2
     - 259.4 / 83.1
   * - shift SS, hold (``port_data[73]`` against ``u_ingress.skid_data1[94]``)
     - 574.6 / 69.8
     - 577.0 / 66.2
   * - shift FF, hold (``port_data[95]`` against ``u_ingress.dispatch_data[84]``)
     - 319.1 / 48.5
     - 319.2 / 46.1

The header registers' paths already have the reference's make-up: the same
cells to within 5 ps and 2 to 7 ps more wire. In func at SS the worst setup
bit shares the reference's path down to its fifth group-tree buffer and
differs in the last three (BUFx24, BUFx12, BUFx4 against BUFx12, BUFx8,
BUFx4).

Header paths by term
~~~~~~~~~~~~~~~~~~~~

Worst setup path (func SS) and the binding hold paths, as sign-off derates
them:

.. list-table::
   :header-rows: 1

   * - Term
     - Setup, func SS
     - Hold, shift SS
     - Hold, shift FF
   * - path
     - ``hdr_data[245]`` to ``port_data[277]``
     - ``hdr_data[41]`` to ``port_data[73]``
     - ``hdr_data[63]`` to ``port_data[95]``
   * - reference arrival (late / early)
     - 614.2
     - 595.7
     - 339.5
   * - capture arrival (early / late)
     - 543.4
     - 689.6
     - 392.1
   * - input (port driver and pin wire)
     - 3.0
     - 1.3
     - 1.2
   * - hold cells
     - 26.0 (one BUFx4, on the port's net)
     - 25.6 and 8.2 of wire (one BUFx3)
     - 15.1 and 5.5 of wire (one BUFx2)
   * - port buffer (BUFx2, RVT)
     - 31.7
     - 28.7
     - 14.3
   * - near wire buffer and its wire
     - 23.7
     - 21.1
     - 11.2
   * - wire up the strip, far buffer
     - 17.5, 30.9
     - (split by the hold cell), 18.9
     - 0.1, 10.5
   * - wire back to D
     - 16.1
     - 8.2
     - 8.7
   * - D slew
     - 56.4
     - 30.7
     - 29.9
   * - setup or hold time
     - 40.4
     - 3.9
     - 0.8
   * - uncertainty
     - 28.0
     - 8.0
     - 8.0
   * - slack
     - -11.0
     - +6.0
     - +5.2

Wires give nearly the same delay at both corners: the setup bit's legs are
17.5 and 16.1 at SS and 16.8 and 15.2 at FF. Its cells give 116.1 at SS and
61.4 at FF.

The header budget, measured
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At SS setup (func): 888.9 less 612.0 input delay and 28.0 uncertainty
leaves 248.9. The clocks take 70.8 (the port register 7.0 after the
reference, and 77.8 of early-to-late spread at the two registers), the
data path 149.7 (input 3.0, hold cell 26.0, port buffer 31.7, near buffer
23.7, 140 um of wire 33.6, far buffer 30.9, with 0.8 of pin wire), and the
setup time 40.4 at a D slew of 56.4: -11.0.

At hold (every mode), the data must give the port register's late clock
against the reference's early one, plus 8.0 uncertainty and the hold time:

.. list-table::
   :header-rows: 1

   * - Mode
     - FF: clock gap, need (hold time 0.8)
     - SS: clock gap, need (hold time 3.9)
   * - func
     - 51.6, 60.4
     - 86.6, 98.5
   * - shift and capture
     - 52.6, 61.4
     - 93.9, 105.8

So the header needs about 61 ps of data delay at FF and 106 ps at SS, and
may take at most 248.9 - 70.8 - setup time at SS (about 148 with a sharp D).
The SS hold binds as much as the FF one: at SS the clock gap carries the
same 13.7% spread as setup. Design review finding 25 gave the FF need as
57.5 and 60.8 from the release 1.2 layout; on release 1.3 it is 60.4 and
61.4, and the SS need (98.5 and 105.8) is new.

Predicted gains
---------------

Each lever was first given a gain from the figures above and the Liberty
tables (``asap7sc7p5t`` SS and FF, INVBUF LVT and RVT, SEQ RVT).

Lever 1, the header registers' branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Predicted gain: none at SS setup, at most 5 ps of hold need at FF in func
and 2 in shift. The header registers' paths already carry the reference's
cells and wire (above) and arrive 5 to 10 ps after the mean at SS, which
helps setup; a branch copied from the reference's path would take those
5 to 10 ps away at SS for 3 to 6 ps of hold need at FF. Not built. The
port-register window holds: the header registers lie within 10.2 ps of the
mean against 44.4.

Lever 2, fewer cell stages
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/header_predict.py`` on release 1.3's routed DEF and the six
sessions' paths: the near buffer goes (the port buffer, a BUFx12f as the
near one was, drives the wire), every hold cell goes, and a driver beside
the register drives D. The measured wire delays of the worst setup bit
(its two legs, scaled as the square of each bit's placed leg length), the
measured cell terms, and the tables for the new driver's delay and output
slew and the register's setup and hold times at that slew give each bit's
slack. Predicted worst bit, with the legs of release 1.3's placement and
with every bit's legs made equal (the sum of their squares held at one
figure):

.. list-table::
   :header-rows: 1

   * - Legs, D driver
     - Setup func SS
     - Hold shift SS
     - Hold shift FF
     - Setup time at SS, D slew
   * - release 1.3's, BUFx4f
     - +8.7
     - -12.4
     - -4.0
     - 30.4 at 12.0
   * - 13,500 um2 (82 um each), BUFx4f
     - +13.8
     - +11.6
     - +21.5
     - 30.2 at 11.1
   * - 13,500 um2, BUFx12f
     - +16.3
     - +9.4
     - +21.0
     - 29.9 at 10.0

A sharp D costs hold time: 7.8 at SS and 5.5 at FF against 3.9 and 0.8
(finding 24), and the setup time falls from 40.4 to about 30 (the tables
give 30 at a 10 ps slew with the clock's 24 ps, not the plan's 27). The
predictions closed the class with margin only with equal legs, so every
layout below has them.

Lever 3, insertion
~~~~~~~~~~~~~~~~~~

A cut of the mean insertion shortens the early-to-late spread by about
13.7% of the cut at SS, at both ends of the header path: about 0.14 ps of
setup and of SS hold a ps of cut, more than finding 22's 0.10 because the
spread is wider than the derates. The data path alone closes the
prediction, so no insertion lever was built.

Layouts tried
-------------

Every layout rebuilds the top from its floorplan with the grade's
partition unchanged; each took 4 to 12 minutes. Each was judged after the
clock tree and hold repair (placement parasitics) and after routing
(extracted wires), in the flow's own timer, with ``make
f1125-header-stage-paths`` (the worst header paths) and ``make
f1125-header-bits`` (every bit's setup at SS in func and hold at SS and FF
in func and shift, with the routed length of each of its nets and its
cells). The first layout was built before this record was committed, not
after it as the plan asks; its result corrected the prediction.

.. list-table::
   :header-rows: 1

   * - Layout
     - After the tree: setup / SS hold / FF hold
     - After routing: setup / SS hold / FF hold
     - What it showed
   * - 1: equal legs (13,500 um2, turning buffer in the pin's column),
       BUFx4f driver, repair free on the legs
     - -35.7 / -- / +1.5
     - -6.9 / -- / +4.5
     - Setup repair put buffers on both legs (one SLVT) and hold repair a
       cell after them: six cell stages again. The legs' nets are held from
       repair from then on.
   * - 2: as 1, legs held from every repair
     - -14.2 / +1.2 / +8.7
     - +16.1 / -18.7 / -5.3
     - Five of the six predicted terms held; the wires did not. Bits of the
       same routed length (75 and 95 um against 82 and 86) differed by
       24 ps of wire at SS: the router took M5 for some legs and M7 for
       others, and the legs' resistance differed by half. The prediction had
       scaled the worst setup bit's wires, which are the slowest, so it
       overstated the wire of most bits by about half.
   * - 3: legs kept to M4 and M5, 18,800 um2, turning buffer in the
       register's column
     - -- / +1.6 / +5.6
     - -55.3 / +14.0 / +22.7
     - With two layers the legs met crowded tracks and ran up to 45 um
       longer than placed (87 to 127 um up, 93 to 143 um back); bits routed
       at their placed length met both (+11.4 setup, +14.0 SS hold).
   * - 4: as 3, with each leg's routed length asked to lie between 100 and
       104 um
     - -- / -- / --
     - -54.0 / +9.8 / +17.7
     - The router did not hold the band where tracks were short (legs of 85
       to 127 and 92 to 141 um).
   * - 5: as 2, and on extracted wires the back leg freed for hold cells
       beside the register
     - -14.2 / +1.2 / +8.7
     - +0.7 / +6.2 / +6.5
     - Every bit's setup slack plus 1.105 times its SS hold slack (its
       window at SS, where a cell costs setup only the derates' ratio) is
       25.9 to 30 ps, but the smallest hold cell allowed (BUFx2, LVT) gives
       about 22 ps at SS; 279 bits took one, and a bit that needed a few ps
       lost 24 ps of setup.
   * - 6 (kept): as 5, the hold cells on extracted wires kept off paths
       whose setup would fall under 6 ps
     - -14.2 / +1.2 / +8.7
     - +4.4 / +1.6 / +7.6
     - 231 bits took a cell (157 BUFx2, 74 BUFx4). Sign-off reads this
       layout 11.6 ps worse on setup than the flow's timer (below).
   * - 7: as 6, legs kept to M6 and M7, 32,600 um2
     - --
     - stopped
     - The router left 23,714 violations after its first pass and 242,041
       before its sixth; the run was stopped. M6 and M7 carry the grid's
       straps and have no room for 578 legs of 110 to 145 um.

The kept layout at sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/prs_top_f1125.toml --only timing`` on layout 6 (DEF
``72505768...``, the run of record's), read by ``make f1125-header-parts``:

.. list-table::
   :header-rows: 1

   * - Term
     - Release 1.3
     - Predicted (equal legs)
     - Release 1.3.1, measured
   * - header setup, func SS
     - -11.0 (44 bits, -110.7 in all)
     - +13.8
     - -7.2 (46 bits, -97.2 in all)
   * - header hold, SS (shift and capture)
     - +6.0
     - +11.6
     - +1.3
   * - header hold, FF (shift and capture)
     - +5.2
     - +21.5
     - +8.1
   * - header hold, func SS / FF
     - +13.4 / +6.1
     - +18.9 / +22.5
     - +8.3 / +10.3
   * - clocks on the worst setup bit (reference late, port register early)
     - 70.8 (614.2, 543.4)
     - 70.8
     - 77.3 (616.9, 539.6)
   * - header registers against the mean, func SS / FF
     - +5.0 to +10.2 / +3.4 to +6.3
     - unchanged
     - +2.9 to +9.0 / -0.8 to +3.6
   * - setup time, D slew
     - 40.4 at 56.4
     - 30.2 at 11.1
     - 30.5 at 9.0
   * - hold time at SS and FF
     - 3.9 and 0.8
     - 7.8 and 5.5
     - 8.7 (SS)
   * - cell stages on the worst setup bit
     - port buffer, hold cell, two wire buffers
     - port buffer, turning buffer, driver
     - port buffer, turning buffer, driver, one hold cell (BUFx2, 18.9)

The worst setup bit (``hdr_data[251]`` into ``port_data[283]``) adds up as:
248.9 less clocks 77.3, input 8.9, port buffer 23.3, up leg 20.0, turning
buffer 31.4, back leg 18.0, driver 27.6, hold cell 18.9 and setup time 30.5:
-7.2 (rounding). Its SS hold at sign-off is +27.8 (shift), so without its
hold cell (18.9 late, about 17 early at SS) it would read about +11.7 setup
and +10.7 SS hold; the cell went in because the flow's timer read the bit's
SS hold short and its setup 11.6 ps better than sign-off does.

What limits the class now, measured per bit at sign-off: each header bit's
setup slack plus 1.105 times its SS hold slack (its window) is 19.2 to
27.3 ps (median 22.8). Split evenly, every bit would meet both with about
9 ps. The layout cannot split it that finely: a bit's wire varies by some
30 ps with the layers the router takes, and the only finer step is a hold
cell of 19 to 22 ps at SS; the flow's timer also reads the header's setup
about 11 ps better than sign-off, so the cells went where sign-off would not
put them. The partition and the clock tree are release 1.3's; the clocks
take 6.5 ps more on the worst bit than in release 1.3 because its register
sits nearer the mean (+4.0 against +7.2) against a later reference.

The class stays open with this figure (``signoff/pending``). Two levers
follow from the measurement and were not built in this release: a step on
the routed database that sets each bit's driver, turning buffer and hold
cell from sizes of a few ps apart, so that each bit sits in the middle of
its window (every bit has at least 19.2 ps), judged by sign-off's own
timing rather than the flow's; and a cut of insertion, which widens every
bit's window by about 0.29 ps a ps (0.14 on setup, 0.14 on SS hold, at
both ends).

Run of record
-------------

``make signoff-f1125`` from a clean clone of 64c6eb1 (design and flow of
48d18dd) in ``/var/cache``, on the project's machine (15 cores, 47 GiB),
THREADS 4 and 8 sign-off jobs, 2026-12-22: 5,477 s (1 h 31 min) for 16
steps. Layout DEF digests: partition ``748a02e0...`` (release 1.3's, byte
for byte), top ``72505768...`` (the same as the working build that the
layouts above were judged on).

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
   * - eco-tree, designs-f1125
     - pass
     - 1
   * - partition to GDS, views, picture
     - pass
     - 70
   * - top power sources, GDS, views, picture
     - pass
     - 390
   * - signoff-f1125-prs_engine
     - SIGNOFF PASS prs_engine_f1125: 27 passed
     - 734
   * - signoff-f1125-prs_top
     - SIGNOFF OPEN prs_top_f1125: 26 passed; open: crossings, slack
     - 2,709
   * - signoff-f1125-prs_engine_shift (power, ir)
     - 2 passed
     - 289
   * - signoff-f1125-prs_top_shift (power, ir)
     - 2 passed
     - 1,115
   * - checks-f1125-prs_engine
     - pass
     - 11
   * - checks-f1125-prs_top
     - FAIL: flat timing, the top's views at TT, cells by origin
     - 108
   * - test-checks (the own checks' bad-input tests)
     - pass
     - 50

The clone stood where the locked limits are not found, so the lock item
reads "not applicable" in this run (27 and 26 passed, against 28 and 27 in
release 1.3's); the release runs below were made from a clone beside them
and check the lock. The own-checks step now runs every check and fails at
its end, so each verdict below is this run's own.

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

``prs_engine_f1125``, SIGNOFF PASS: the same layout as release 1.3, with the
same figures: setup +25.7, hold +8.1, port skew 16.6 ps, IR 0.644% func and
0.114% shift, 26.70 mW func and 3.82 mW shift.

``prs_top_f1125``, SIGNOFF OPEN (26 passed; open: crossings, slack):

- crossings: the tool row, tried again with signoff 1.6d on this top, the
  same error in capture;
- slack: setup at SS in func -7.2 ps on 46 of 19,622 endpoints, -97.2 ps in
  all, every one a header bit (``hdr_data[251]`` into ``port_data[283]``);
  hold +1.3 ps (header, SS, shift and capture), +8.1 at FF; shift setup
  +503.5, capture +1,687.7;
- port registers within 25.1 ps of the mean (44.4), clock skew 48.8 ps;
- IR 0.915% (VDD, at a header port buffer; 1.6) func, 0.355% shift;
- power 232.57 mW func (leakage 0.0624 mW at TT), 40.23 mW shift;
- 19,088 cells synthesized, 36,316 routed, cell area 5,821.3 um2;
- DRC on 308 of 1,540 windows, LVS by tracing; mutants passed with the
  release 1.3 survivors (4, 12, 22 of all).

Excerpts of the top's sign-off report (run of record)::

    OPEN  crossings    2 of 3 items passed, 414 s
            error run: mode capture: no clock of the SDC reaches a register [open: tool: ...]
    OPEN  slack        53 of 54 items passed, 1155 s
            fail setup/func/SS: -0.007236 ns (at least 0), hdr_data[251] to u_ingress.port_data[283]$_DFF_P_/D; 46 of 19622 endpoints miss, by 0.09722 ns in all [open: design: ...]
    PASS  clocks       36 of 36 items passed, 2010 s
    PASS  ir           2 of 2 items passed, 2195 s
    PASS  drc          3 of 3 items passed, 2698 s
            note: the deck ran on 308 of the die's 1540 windows; --seed draws others
    SIGNOFF OPEN prs_top_f1125 (not signed off): 26 passed; open: crossings, slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

and of the partition's::

    PASS  slack        54 of 54 items passed, 138 s
    PASS  clocks       15 of 15 items passed, 380 s
    PASS  ir           2 of 2 items passed, 724 s
    SIGNOFF PASS prs_engine_f1125: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Own checks
~~~~~~~~~~

Partition: all pass. Top, in the run of record:

- shift simulation through all 240 chains (41,709 flops): pass;
- X-propagation (RTL and netlist): pass;
- cell shares: SLVT 2,464 cells, 6.8% (release 1.3: 330, 1.0%; limit 35%),
  hold buffers 2.58% of cell area (limit 8%): pass;
- channels 9.61 um: pass; chain and group map: pass;
- group spread 28.7 ps in func and 39.3 ps in test at SS, 10.4 and 10.0 at
  FF; closest shift edges 1,171.3 ps at SS and 1,207.4 at FF: pass;
- abstract against flat timing: every group within 5 ps: pass;
- **flat timing: FAIL**, setup at SS in func -2.8 ps (TNS -4.9) and hold at
  SS in shift and capture -6.2 ps (TNS -118.9), both on header bits
  (``hdr_data[230]`` into ``port_data[262]`` for hold); every FF session
  passes (hold +1.0 worst);
- **the top's views against sign-off: FAIL** on one group: hold into
  ``res_ready`` at TT reads 72.7 ps in the view against 89.7 at sign-off
  (the view 16.9 ps pessimistic); every other group at SS, TT and FF lies
  within 4.3 ps. The cause was not traced;
- **cells by origin: FAIL**, 983 cells of no known origin: the new header
  cells (``header_wire_far``, ``header_d_driver``) and the south port
  buffers (``south_port_buffer``, present since release 1.3), which the
  script's list of origins lacked. The list was completed afterwards
  (``scripts/cell_origins.py``); run on the same build, it passes: port
  buffers 887, header wire buffers and drivers 578, hold repair 1,790,
  rebuffering 10,861, clock tree buffers 978. The bad-input test still
  fails the bad netlist.

Flat timing reads the header's SS hold 7.5 ps worse than sign-off (its
input reference is the flat clock network's own, 580.1 against 591.2).

Classes before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack in func by class at the top (``make f1125-after`` on the run of
record's sign-off runs), setup at SS and hold at FF, ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3, setup / hold
     - Release 1.3.1, setup / hold
   * - partition ports (top level)
     - +150.2 / +44.9
     - +140.7 / +45.7
   * - header inputs
     - -11.0 / +6.1
     - -7.2 / +10.3
   * - broadcast
     - +193.6 / +28.8
     - +158.1 / +27.2
   * - result links
     - +57.3 / +14.0
     - +57.3 / +14.0
   * - control and scan ports
     - +85.7 / +16.1
     - +80.9 / +16.4
   * - core reset
     - +202.2 / +21.8
     - +192.4 / +21.1
   * - other top paths
     - +103.8 / +13.7
     - +129.1 / +12.3

Hold at SS in shift and capture: header +1.3 (release 1.3: +6.0), result
links +44.2, control and scan ports +54.5. Hold at FF in shift and capture:
header +8.1 (+5.2), result links +14.0, control and scan +16.4. The result
registers' window: port registers within 25.1 ps of the mean (26.8).

Clock power in func (``scripts/clock_power.py`` on each top's sign-off
power run): the clock network's 1,411 cells take 4.93 mW (release 1.3:
1,419 cells, 4.97 mW, from a power run of its rebuilt top), of 232.57 mW in
all (231.64).

The leakage at TT doubled (0.0624 against 0.0315 mW) with the SLVT cells
that setup repair took (2,464 against 330). Which paths took them was not
traced; the SLVT share stays far under its limit.

Release runs
------------

From a clone of 64c6eb1 beside the locked limits, on the run of record's
build, each with its own output folder:

- ``signoff run signoff/prs_engine_f1125.toml --release -j 4``: SIGNOFF
  PASS prs_engine_f1125, 29 passed (lock included); mutants with one control
  survivor (98, as in release 1.3).
- ``signoff run signoff/prs_top_f1125.toml --release -j 8``: SIGNOFF FAIL
  prs_top_f1125, 28 passed (lock included); failed: crossings, slack (the
  two pending rows, which the release bars do not accept), 2,469 s; mutants
  passed with the survivors of release 1.3 (4, 12, 22 of all; 93, 99, 101
  of control).

CI
--

``.ci/run`` with HOME empty passed from clean clones of 09dec9a and of
9af3784, in 1,297 s each (16 steps, the grade's partition through global
placement with its early sign-off included); the commits after 09dec9a
change records and documents only.

Hand-off
--------

``make handoff-f1125`` on the run of record's build, 16 s: both levels'
GDS, LEF, netlist, SPEF, timing views at SS, TT and FF, the SDC of each
mode, and the chain and stagger-group map, in ``build/handoff-f1125/``.
What changed for the chip is in Integration, Release 1.3.1: the header pins'
buffer, the top's clock latency (at most 5.3 ps from release 1.3), its views;
the chains and their order are unchanged, because the layout up to the clock
tree is release 1.3's DEF byte for byte.

Releases 1.2 and 1.1
--------------------

Built on this machine from a clean clone of 64c6eb1 (``make
gds-prs_engine finish-prs_top eco-prs_engine``, 292 s): release 1.1's
partition ``c653defb...`` and top ``1b9cff49...`` and release 1.2's ECO'd
partition ``aa336e3c...``, the digests of their records. Release 1.3's
layout is built from its tag; rebuilt here from its scripts it gave
``482a331e...``.

Not checked or not met
----------------------

- The header class misses setup at SS in func by 7.2 ps (pending), and flat
  timing fails on it (-2.8 ps setup at SS in func, -6.2 ps hold at SS in
  shift and capture).
- The top's views: hold into ``res_ready`` at TT 16.9 ps off sign-off's
  figure (pessimistic); cause not traced.
- Crossings in capture: the tool row.
- The record of measurements was committed after the first trial layout,
  not before it as the plan asks; the first trial's result is in the
  layouts table.
- The predictor (``scripts/header_predict.py``) calibrated its wires on the
  worst setup bit, whose wires are the slowest; it overstated most bits'
  wire by about half. It is kept as it was run, with its outputs above.
- Two levers that the measurements point to were not built: a per-bit
  step on the routed database judged by sign-off's timing, and an insertion
  cut. Nor was lever 1, whose predicted gain is none.
- DRC windows not drawn: 108 of 144 in the partition, 1,232 of 1,540 at the
  top. LVS only by tracing.
- The SLVT cells that setup repair took (2,464, 6.8%) were not traced to
  their paths; leakage at TT doubled with them.
- The cause of the 21.5 ps between early and late arrivals at one register
  without derates, and of the 11.6 ps by which the flow's timer reads the
  header's setup better than sign-off, was not traced.
