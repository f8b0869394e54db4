Integration
===========

Salvadora-PRS is delivered as one hard block, ``prs_top``, that contains eight
placed copies of the parse-engine partition ``prs_engine``. The chip has four
of these blocks, one per ingress pipeline. The block's ports, registers and
parse rules are given in the Interface note. These notes cover what the chip
needs beyond that to place, time, power and test the block.

Hand-off
--------

``make handoff`` builds both levels from a clean checkout and gathers every
view into ``build/handoff/prs_top/`` and ``build/handoff/prs_engine/``, then
lists what it wrote with the sizes. None of the views is kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - ``prs_top``
     - ``prs_engine``
   * - GDS
     - ``prs_top.gds``, the eight partitions merged in
     - ``prs_engine.gds``
   * - LEF
     - ``prs_top.lef``: outline, every signal pin with its layer and shape
       on its edge, obstructions on M1 to M9, and ``VDD`` and ``VSS`` as
       the M9 straps of the block's mesh and the bumps (one ``CLASS BUMP``
       port a bump, 16 um square on the pad layer)
     - ``prs_engine.lef``: outline, pins on the spine edge, obstructions on
       M1 to M6, supply pins on its M6 straps
   * - Liberty
     - ``prs_top_{slow,typical,fast}.lib``, functional mode, one corner a
       session, the partitions read through their own views
     - ``prs_engine_{slow,typical,fast}.lib``, functional mode, one corner
       a session
   * - Netlist
     - ``prs_top.v``, the partitions as instances
     - ``prs_engine.v``
   * - SPEF
     - ``prs_top_{slow,typical,fast}.spef``, extracted from the final DEF
       with the kit's cut resistances, ending at the partitions' pins
     - ``prs_engine_{slow,typical,fast}.spef``
   * - SDC
     - ``prs_top_{func,shift,capture}.sdc``, plain SDC written from the
       final layout
     - ``prs_engine_{func,shift,capture}.sdc``, the same
   * - Chain and stagger-group map
     - ``scan_map.txt`` and ``scan_map.csv``, every chain of both levels
       (see `Scan`_)
     -

The SDC files are sign-off's mode constraints as the timer resolves them on
the final layout, written out with no script of the sign-off command, so any SDC reader
takes them as they stand. Every input and output delay counts from its
clock's arrival at one named register clock pin (``-reference_pin``), the
register nearest the mean insertion of its clock's registers at the slow,
typical and fast corners together. The budgets (612 ps on the header and
423 ps on the result interface at the top) thus count from the registers'
mean clock arrival, not from the clock port. The files set every clock
propagated and are meant for timing with the extracted parasitics. A
comment above the port delays gives the mean insertion of each clock at each
corner (for release 1.2.1's ``clk``, 538.5 ps at slow, 399.2 ps at typical
and 320.3 ps at fast). A timer that keeps the clocks ideal must add that
insertion as clock latency, or the budgets count from the clock port.
Timed at their ports against sign-off's own constraints, every port group
agrees within 0.65 ps at the partition and 2.9 ps at the top, the one
reference register against sign-off's pick at each corner (own check
``check-handoff-sdc``).

The kit has one set of extraction rules, so the three SPEF files of a
level hold the same parasitics under each corner's name. Both levels'
SPEF files are extracted from the final DEF as sign-off extracts them, with
the kit's cut resistances.

The partition's timing views are its timing abstract: the block model
through which the top's sign-off times all eight partitions. They are
written one corner a session from the layout flow's constraints, that is
the functional clock with the test pins free (``scan_en`` timed as an input,
the chains at the functional period), so they also carry the scan paths
that the top's shift and capture sign-off reads through them. They hold no
``set_driving_cell``, so the clock-to-output arcs start from a clean ramp at
the clock pin, and every delay arc is underated for the reader's derates.
Last, each view gets model margins: input setup and hold constraints 1.0 ps
larger, early clock-to-output arcs 2.0 ps faster. Timed in the top in
functional mode against flat timing of the same layout, every pin group of
every engine is 0.3 to 1.9 ps pessimistic for setup and for hold at SS, FF
and TT (own check ``check-abstract-prs_top``; runs, Partition abstract).

The timing views model functional mode only. Shift and capture are given to
the chip as budgets: every port is held to 2.0 ns on its group's scan clock
(see `Port timing`_), and the chain and stagger-group map gives the chains,
the phases and the ``scan_en`` rule. The chip's test flow times its own side
of the scan ports against those budgets and needs no timing view of the
block in test.

Releases 1.2.1 and 1.3.2: control acknowledge and capture skew
--------------------------------------------------------------

Release 1.2.1 replaces release 1.2 and release 1.3.2 replaces the grade's
release 1.3.1. Each is its predecessor's top after one ECO on the routed
database (Plan, Releases 1.2.1 and 1.3.2), on the same partition. ``make
handoff`` gathers release 1.2.1 and ``make handoff-f1125`` release 1.3.2.

For the chip, these differ from the releases they replace:

- **Control port.** A request is acknowledged only while ``cfg_req`` is
  still high, so a request lowered at a control reset is never
  acknowledged (Interface, Resets, Control reset alone, which also says
  when a request raised during the reset is served). A control reset must
  last at least two ``cfg_clk`` periods.
- **Scan clocks in capture.** The four capture edges must reach the pins
  within 50 ps of each other (see `Scan`_). Hold cells were added where
  that skew would have taken the margin: 389 on release 1.2.1's top and
  248 on release 1.3.2's, all on the paths between the control core and
  the columns.
- **Views.** The top's netlist, SPEF and timing views are new. Its LEF,
  pins, bumps, outline, clock tree and every start cell's place are those
  of the release it replaces (sign-off's frozen check), and the partition's
  views are unchanged.
- **Constraints.** The SDC files of the hand-off are written from the final
  layout and read on their own (see `Hand-off`_).
- **Chain map.** The same chains, groups and flop order.

Release 1.3.1: the grade's header inputs
----------------------------------------

Release 1.3.1 is the 1.125 GHz grade with its top laid out again from its
clock tree on, for the header inputs (Plan, Release 1.3.1). The partition,
its views and everything before the top's clock tree are release 1.3's:
the top's placement and scan stitch are the same DEF up to the clock tree,
so the chains and their flop order are unchanged. ``make handoff-f1125``
gathers the views as before.

For the chip, these differ from release 1.3:

- **Header inputs.** Each header bit now meets a BUFx12f (LVT) at its pin,
  in place of release 1.3's BUFx2 (RVT), so the pin's load is the larger
  buffer's input (about 1 fF more a pin). The input budget is unchanged
  (612 ps), and the header class still misses setup at SS by 7.2 ps on 46
  bits (-11.0 in release 1.3); the upstream stage must deliver the header
  7.2 ps inside its budget until the class is closed.
- **Clock latency** (mean arrival of the top's registers, midway between
  early and late; ``make f1125-header-parts`` on sign-off timing of each
  release's layout, DEF ``72505768...`` of 48d18dd and ``482a331e...`` of
  7a05d39): ``clk`` 575.8
  ps at SS and 342.4 ps at FF (release 1.3: 576.0 and 342.6); ``cfg_clk``
  304.7 and 163.9 (305.8 and 164.4); the scan clocks in shift, from each
  pin's edge, 637.9 and 361.3 for ``scan_clk[0]`` (643.2 and 365.3), 664.5
  and 367.1 for ``scan_clk[1]``, 652.7 and 369.4 for ``scan_clk[2]``, and
  627.8 and 361.8 for ``scan_clk[3]`` (release 1.3 within 1 ps of these).
- **Views.** The top's netlist, SPEF and timing views are new; its LEF,
  pins, bumps and outline are release 1.3's.
- **Chain map.** The same chains, groups and flop order; ``scan_map.csv``
  differs only in the measured insertion delays.

Release 1.3: the 1.125 GHz grade
--------------------------------

Release 1.3 adds a speed grade of the block for the chip's 1.125 GHz SKU:
release 1.2's function, ports, outlines, floorplan, modes and scan stagger,
implemented again at both levels with ``clk`` at 888.888 ps (Plan, Release
1.3). ``make handoff-f1125`` gathers its views in ``build/handoff-f1125``,
laid out as release 1.2's. Release 1.2 stays a product of its own, gathered
by ``make handoff``.

For the chip, these differ from release 1.2:

- **Clock.** ``clk`` runs at 1.125 GHz in func. ``cfg_clk`` and the four
  scan clocks stay at 200 MHz, and the stagger of the shift edges is
  unchanged.
- **Views.** Every view of both levels is new: GDS, netlist, SPEF, the
  timing views at SS, TT and FF and the SDC of each mode (the func SDCs
  give the grade's period, and the partition's port budgets are 489 ps in
  and 444 ps out, 55% and 50% of it). The partition's LEF keeps release
  1.2's outline, pins and pin order, and the top's outline, bumps, pins and
  pin order are release 1.2's.
- **Chain map.** The chains are stitched again on the new placement, so
  ``scan_map.csv`` differs in the order of flops within a chain and in the
  measured insertion delays. Ports, groups, clock ports, offsets and the
  ``scan_en`` protocol are unchanged.
- **Power.** The SRAMs are counted at 3.18 mW for each 256x64 and 2.12 mW
  for each 64x64 in func, their figures scaled to the grade's clock, and at
  0.1 mW in shift. The top takes SLVT cells in setup repair, which raises
  its leakage (runs, Release 1.3).

These do not change: the interface budgets, which are the same times as
release 1.2's (``hdr_`` 612 ps and ``res_`` 423 ps each way, ``cfg_`` and
every port in test 2.0 ns); the ports, pins and bumps; and every cycle
figure of the interface (result latency, credit return, ready after reset
and the end of the clear walk), because the grade adds no register stage.

Release 1.2
-----------

Release 1.2 parses the extension label and the ESPL behind it (Interface,
Parse rules), by a functional ECO on the partition of release 1.1 (Plan,
Release 1.2). ``make handoff`` gathers the views of release 1.2;
``make handoff-1.1`` still gathers those of release 1.1.

For the chip, these change:

- **Function.** A stack with an XL is parsed by the new rule. The miss flag
  now also marks a reserved ESPL and an XL at the bottom of the stack, and
  the slow path must drop such packets. A stack without an XL gives the
  same result as in release 1.1.
- **Partition views.** ``prs_engine.gds``, ``prs_engine.v``, its SPEF and
  its timing views are rebuilt from the ECO'd layout. The timing views
  differ from release 1.1's by at most 0.96 ps on any arc or constraint.
- **Top views.** ``prs_top.gds`` holds the ECO'd partitions, and the top's
  timing views are written again through the partition's new views.

These do not change: the ports, pins, pin shapes and order, outline and
macro placement of the partition (sign-off's frozen check against release
1.1), its LEF (equal but for its comment lines), the top's netlist,
placement and routing (the same check at the top), and the scan chains. No
flop was added, so the chain and stagger-group map below holds for release
1.2 too; ``make handoff`` issues it again from the release 1.2 build.

Floorplan
---------

The outline is a rectangle of 694.2 x 217.1 um (0.151 mm2), fixed with the
RTL freeze (runs, RTL freeze). The block uses every layer up to M9 over its
whole outline. Signals route on M1 to M7 and power on M8 and M9, so chip
routing must not cross the outline.

.. list-table::
   :header-rows: 1
   :widths: 12 50 12 26

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``hdr_valid``, ``hdr_ready``, ``hdr_data``, ``hdr_handle``
     - 290
     - M4
   * - East
     - ``res_valid``, ``res_ready``, ``res_data``
     - 90
     - M4
   * - South
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, the control port,
       ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 573
     - M7
   * - North
     - none
     - 0
     -

On the routed top the header pins lie between 80.7 and 136.2 um up the west
edge and the result pins between 96.8 and 120.6 um up the east edge, both
about the middle of the spine (make signoff, 3a7d1e1). On the south edge
``clk`` sits near the middle, at x = 338.8 um. The control port, ``cfg_clk``
and ``cfg_rst_n`` lie just west of it, and ``rst_n``, ``scan_mode`` and
``scan_en`` just east of it. The 60 chain inputs, 60 chain outputs and the
scan clock of stagger group g sit under column g, counted from the west.

The header source should sit west of the block and the result sink east of
it, because the header budget leaves little time on the chip side (see
`Open items`_).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pin
     - func
     - shift
     - capture
   * - ``clk``
     - 1.0625 GHz (941.176 ps)
     - unused
     - unused
   * - ``cfg_clk``
     - 200 MHz, asynchronous to ``clk``
     - unused
     - unused
   * - ``scan_clk[g]``
     - unused
     - 200 MHz, rising at 1.25 g ns in the 5.0 ns period
     - 200 MHz, all rising at 0
   * - ``scan_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - changes as in `Scan`_

``scan_mode`` is static within a mode and selects, for each stagger group,
the functional clocks or that group's scan clock. Inside the block one
balanced trunk carries ``clk`` to the four group muxes.

Sign-off takes a clock's insertion delay as the mean arrival, from the clock
pin, at the registers on that clock's port paths. Every port budget (see
`Port timing`_) counts from this mean. The timing runs of sign-off measured:

.. list-table::
   :header-rows: 1
   :widths: 20 22 14 14 30

   * - Clock pin
     - Mode
     - SS (ns)
     - FF (ns)
     - Run
   * - ``clk``
     - func
     - 0.539
     - 0.320
     - make signoff, 3a7d1e1
   * - ``cfg_clk``
     - func
     - 0.279
     - 0.149
     - make signoff, 3a7d1e1
   * - ``scan_clk[0]``
     - shift and capture
     - 0.608
     - 0.349
     - make signoff, 3a7d1e1
   * - ``scan_clk[1]``
     - shift and capture
     - 0.617
     - 0.339
     - make signoff, 3a7d1e1
   * - ``scan_clk[2]``
     - shift and capture
     - 0.619
     - 0.351
     - make signoff, 3a7d1e1
   * - ``scan_clk[3]``
     - shift and capture
     - 0.592
     - 0.337
     - make signoff, 3a7d1e1

No port register of ``clk`` is further than 14.4 ps from the mean in func,
and none of a scan clock further than 18.3 ps in capture, against a bound of
47 ps (make signoff, 3a7d1e1). Over all of the top's flops, the four groups'
mean insertion delays of ``clk`` lie within 15.7 ps of each other at SS
(457.7 to 473.4 ps) and 5.1 ps at FF (288.8 to 293.8 ps). In test the four
scan clocks agree within 29.0 ps at SS and 15.3 ps at FF. The bound is 50 ps
in both (group skew check, make signoff, 3a7d1e1).

The chip's clock tree must treat the ``clk`` pin as a sink that already has
the insertion delay above, so that the chip's flops at the header and result
ports are clocked together with the block's port registers at SS and at FF.
Any difference between the two, at either corner, is taken from the chip's
side of the port budgets. ``cfg_clk`` can be balanced the same way, and its
2.0 ns budgets leave more room.

The top's timing views hold the insertion delay as the clock tree paths of
each clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``), without
derate, for the chip's timer to derate. They are timed from a clean ramp at
the pin, with the pin's own capacitance as its load (15.4 to 16.0 fF on
``clk`` at SS). Driven as sign-off drives the pin, through a BUFx2, the
views give port slacks within 3.3 ps of sign-off's at SS, TT and FF (own
check ``check-liberty-prs_top``, runs, Top hand-off views). Their clock
comes about 2.5 ps (SS) to 2.9 ps (FF) later than sign-off's, because a
block model takes the 109 um entry wire from the pin as a lumped load.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each passes a
two-flop synchronizer in its own domain, so the chip may assert and release
either one at any time and from any clock, and the two need no order at
power-up. The chip must keep three rules:

- ``clk`` must run while ``rst_n`` is low, and ``cfg_clk`` while
  ``cfg_rst_n`` is low, because every flop is reset synchronously.
- Each reset must stay low for at least two periods of its own clock,
  because a pulse of exactly one period can be missed by the first flop of
  its synchronizer.
- After a core reset the upstream stage waits for ``hdr_ready``, which stays
  low until every engine has cleared its table. Control requests that need
  the core are held until then and acknowledged afterwards.

What each reset does alone is given in the Interface note (Resets).

While ``scan_mode`` is 1 both synchronizers are bypassed, and the pins act
directly as synchronous resets on the scan clocks with the 2.0 ns scan
budget. ``rst_n`` reaches flops of all four groups, so it must stay high
while shifting and may be pulsed in capture only, where it is timed against
all four scan clocks. ``cfg_rst_n`` is timed on ``scan_clk[1]``, the clock of
the control port's group, and the test protocol holds it high while shifting
as well.

Scan
----

The block has 240 chains (Interface, Scan chains) in four stagger groups of
60. A group is one column of the floorplan and holds two partitions and the
top's flops around them. Every chain lies within one group and is clocked by
that group's scan clock. The package and the tester supply limit how many
flops may switch on one edge, so the groups shift on four phases of the
5.0 ns shift period:

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 36 12 12

   * - Group
     - Scan clock
     - Rising edge
     - Chains (flops each)
     - Flops
     - Share
   * - 0
     - ``scan_clk[0]``
     - 0 ns
     - 40 partition (210 to 211), 20 top (107 to 108)
     - 10,551
     - 25.3%
   * - 1
     - ``scan_clk[1]``
     - 1.25 ns
     - 40 partition (210 to 211), 20 top (63 to 64)
     - 9,682
     - 23.2%
   * - 2
     - ``scan_clk[2]``
     - 2.5 ns
     - 40 partition (210 to 211), 20 top (44 to 45)
     - 9,293
     - 22.3%
   * - 3
     - ``scan_clk[3]``
     - 3.75 ns
     - 40 partition (210 to 211), 20 top (188 to 189)
     - 12,183
     - 29.2%

The chain lengths and group sizes are those of the routed top (make
signoff, 3a7d1e1). No chain exceeds 250 flops and no group holds more than
30% of the 41,709 scan flops.

Adjacent group edges must stay at least 1.0 ns apart inside the block at
both corners. With the four phases ideal at the pins, the closest pair is
1.171 ns apart at SS and 1.206 ns at FF (group skew check, make signoff,
3a7d1e1). Any skew between the four ``scan_clk`` pins, as the chip delivers
them, comes off this spacing, so it must stay under 171 ps at SS and 206 ps
at FF. The test controller drives the four phases from their own ports.

In capture the four scan clocks rise together, and paths between the groups
are live: the header broadcast from group 0, the result links into the
egress in group 3, and the table broadcast and counter reads with their
returns between group 1 and every column. The chip must deliver the four
capture edges within 50 ps of each other at the pins, at SS and at FF. The
capture constraints add that skew to the uncertainty of every path from one
scan clock to another, so sign-off proves hold with it, and hold cells stand
where the skew would otherwise take the margin.

``scan_en`` changes only while all four scan clocks are held low, with one
whole period (5.0 ns) of quiet before and after the change. The change is
launched at a period boundary and may reach the pin up to 2.0 ns later, the
scan budget that sign-off times in capture against all four clocks. A test
pattern runs as follows:

1. Set ``scan_mode`` to 1 and ``scan_en`` to 1, hold ``rst_n`` and
   ``cfg_rst_n`` high, and shift the pattern in on the staggered phases.
2. Hold all scan clocks low for one period, lower ``scan_en``, and hold them
   low for one more period.
3. Pulse all four scan clocks together once to capture, their edges within
   50 ps of each other at the pins.
4. Hold all scan clocks low for one period, raise ``scan_en``, and hold them
   low for one more period.
5. Shift the result out, overlapped with the next pattern in.

The scan shift simulation runs this sequence through every chain of the
routed top and passes (make signoff, 3a7d1e1).

``make scan-map-prs_top`` writes the chain and stagger-group map for the
chip's test controller into ``build/prs_top/scan_map/``. It reads the routed
netlist and DEF, the partition's netlist and the group skew logs of both
corners. ``scan_map.txt`` has four sections:

- PROTOCOL, the rules above.
- GROUPS, one line per group with its clock port, offset, chains, flops,
  share and the insertion delay in test at the slow and fast corners (mean,
  then first to last flop), followed by the closest edges of adjacent groups
  at each corner.
- CHAINS, one line per chain with its port bit, ``scan_in`` and ``scan_out``
  pins, group, level (``u_engine<e>`` or ``top column g``) and length.
- FLOP ORDER, the flops of each chain from ``scan_in`` to ``scan_out``,
  numbered from 0. A partition's flop is named ``instance/flop``.

On the routed top (make signoff, 3a7d1e1) its GROUPS section reads::

    GROUPS (shift period 5.00 ns, insertion delay in ns from the clock port, mean and first to last flop)
    group  clock port   offset_ns  chains  flops  share_pct             slow_insertion             fast_insertion
        0  scan_clk[0]       0.00      60  10551       25.3    0.548 (0.517-0.570)    0.325 (0.311-0.339)
        1  scan_clk[1]       1.25      60   9682       23.2    0.562 (0.541-0.578)    0.318 (0.305-0.329)
        2  scan_clk[2]       2.50      60   9293       22.3    0.564 (0.540-0.582)    0.331 (0.315-0.343)
        3  scan_clk[3]       3.75      60  12183       29.2    0.535 (0.503-0.560)    0.315 (0.299-0.330)
    Closest edges of adjacent groups at the slow corner: 1.171 ns
    Closest edges of adjacent groups at the fast corner: 1.206 ns

``scan_map.csv`` holds one row per scan flop, 41,709 rows, with the columns
``scan_in``, ``scan_out``, ``group``, ``clock``, ``offset_ns``, ``level``,
``length``, ``position`` and ``flop``::

    scan_in,scan_out,group,clock,offset_ns,level,length,position,flop
    scan_in[0],scan_out[0],0,scan_clk[0],0.00,u_engine0,211,0,u_engine0/hdr_data_q[69]$_DFF_P_
    scan_in[0],scan_out[0],0,scan_clk[0],0.00,u_engine0,211,1,u_engine0/hdr_data_q[98]$_DFF_P_

Port timing
-----------

Budgets are input and output delays outside the block, counted from the mean
clock arrival at the port registers (see `Clocks and modes`_). They assume a
``BUFx2_ASAP7_75t_R`` driving every input and a load of 4 fF on every
output.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Ports
     - Budget, each way
     - Clock
   * - ``hdr_`` in func
     - 612 ps
     - ``clk``
   * - ``res_`` in func
     - 423 ps
     - ``clk``
   * - ``cfg_`` in func
     - 2.0 ns
     - ``cfg_clk``
   * - Every port in shift and capture
     - 2.0 ns
     - Scan clock of the port's group (group 0 for ``hdr_``, 1 for
       ``cfg_``, 3 for ``res_``, the chain's group for ``scan_in`` and
       ``scan_out``), all four for ``scan_en``, and for ``rst_n`` in
       capture

Minimum input and output delays are 0. ``rst_n`` and ``cfg_rst_n`` are
asynchronous in func.

Power
-----

The supply enters from bumps at a 50 um pitch over the whole outline. Each
bump's neighbours along a row or a column are of the other rail, so the bumps
of one rail are 100 um apart along a row. The array is centred on the
outline with as many whole pitches as fit:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Columns
     - 13, since 694.2 um holds 12 whole pitches
   * - Rows
     - 4, since 217.1 um holds 3 whole pitches
   * - Bump (i, j), from the lower-left corner
     - x = 47.1 + 50 i um (i = 0 to 12), y = 33.5 + 50 j um (j = 0 to 3)
   * - Rail
     - VDD where i + j is even, VSS where it is odd
   * - Bumps
     - 26 VDD and 26 VSS
   * - Landing
     - each 16 um bump on the 3 x 3 crossings of its rail's M9 and M8
       straps beneath it (6.25 um pitch), 234 feed points a rail

The origin is (694.2 - 12 x 50) / 2 = 47.1 um and (217.1 - 3 x 50) / 2 =
33.5 um. The layout flow writes the feed points from the top's power grid
(``build/prs_top/power_sources/``), and sign-off's IR runs take them as
ideal sources. The block's M7, M8 and M9 mesh lands on these bumps, and no
other supply connection is needed.

The specification's 3% per rail at 1.25 times the peak functional load is
2.4% at the load itself, because static drop is linear in current. The
drops of the two levels add, and the 2.4% is split into 0.6% for the
partition and 1.8% for the top, each measured from its own supply pins or
bumps down. That leaves nothing
for the chip, whose supply network must therefore deliver the full supply at
the bumps.

Sign-off measured power at the typical corner, on the peak functional
workload (seven-label stacks every cycle with table writes running) and on
the shift workload, and computed static drop at that corner's 0.70 V. VDD
and VSS carry the same current.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Figure
     - func
     - shift
     - Run
   * - Block power (estimate)
     - 220.2 mW
     - 40.3 mW
     - make signoff, 3a7d1e1
   * - of which the eight partitions (estimate)
     - 203.2 mW
     - 31.0 mW
     - make signoff, 3a7d1e1
   * - of which SRAMs, at the specification's figures
     - 160 mW
     - 6.4 mW
     - specification
   * - Current per rail at 0.70 V (estimate)
     - 315 mA
     - 57.6 mA
     - make signoff, 3a7d1e1
   * - Top static drop, VDD / VSS, limit 1.8% (estimate)
     - 0.73% / 0.64%
     - 0.31% / 0.26%
     - make signoff, 3a7d1e1
   * - Partition static drop, VDD / VSS, limit 0.6% (estimate)
     - 0.50% / 0.56%
     - 0.12% / 0.10%
     - make signoff, 3a7d1e1
   * - Sum of the two levels, VDD / VSS, limit 2.4% (estimate)
     - 1.23% / 1.20%
     - 0.43% / 0.36%
     - make signoff, 3a7d1e1

The current per rail is the block power over 0.70 V, about 12 mA a bump on
average in func. The sums add each level's worst point, which need not lie
under one another, so they bound the drop from the bump to a cell. Activity
comes from simulation without cell delays, so glitch power is left out.

Estimates
---------

The kit's SRAM models are abstract and typical only, and the SRAMs' power is
the specification's figure per instance (3.0 mW for each 256x64 and 2.0 mW
for each 64x64 in func, 0.1 mW each in shift). These figures rest on them
and are estimates:

- Every power, current and IR drop figure under `Power`_, at both levels
  and in both modes.
- The partition's timing through its SRAMs, which sign-off reads from the
  typical view at SS, TT and FF with a 10% derate each way. The worst setup
  slack of these paths in func at SS is +93.8 ps into a window register
  file's read enable, and +113.1 ps from a table bank's read data (make
  signoff, 3a7d1e1).

The block's port timing passes through no SRAM, apart from ``scan_en``,
which reaches the SRAM enables directly (Interface, Engine ports).

Open items
----------

The block is not signed off. The run of record of release 1.2 (make
signoff, 94ab3e2) gave SIGNOFF PASS for the ECO'd partition and SIGNOFF OPEN
for the top on it, and the top's release run ends SIGNOFF FAIL on the same
single row (runs, Release 1.2), as in release 1.1. The figures below are
those of release 1.2, which equal release 1.1's unless stated. These points
are open or checked only in part:

- **Crossings in capture.** In capture the crossings check takes
  ``scan_en``, the four scan clocks and every ``scan_in`` bit as 0, so no
  clock reaches a register and the check ends in an error. It stands in the
  pending list as a fault of the check. In its place, sign-off's timing of
  capture finds every register clock pin on one of the four scan clocks, no
  unconstrained endpoint and every path between the scan clocks timed, with
  +1,498.5 ps of setup at SS and +5.3 ps of hold at FF, and the project's
  flat timing across both levels passes in capture at SS and FF (make
  signoff, 94ab3e2). The crossings check passes in func.
- **Header interface margin.** The worst setup path of the block is a header
  input into its port register (``hdr_data[104]`` into
  ``u_ingress.port_data[136]``), +4.7 ps at SS in func, and the worst hold
  path is a header input too (``hdr_data[95]`` into
  ``u_ingress.port_data[127]``), +8.5 ps at FF in func and +5.3 ps in shift
  and capture (make signoff, 94ab3e2). The header source must keep to the
  612 ps budget, and the chip's ``clk`` at the header source must stay
  within those margins of the block's 0.539 ns (SS) and 0.320 ns (FF)
  insertion delay.
- **The grade's top (release 1.3).** The run of record of the 1.125 GHz
  grade (make signoff-f1125, d6abae4) gave SIGNOFF PASS for its partition
  and SIGNOFF OPEN for its top on the same crossings row and on the header
  class: 44 header bits miss setup at SS in func by up to 11.0 ps (-110.7 ps
  in all; flat timing -9.8 ps), with hold +6.1 ps at FF in func and +5.2 ps
  in shift and capture. Until the class closes, a header source at 1.125 GHz must
  arrive 11.0 ps inside the 612 ps budget for the grade's top to meet
  setup; every other
  interface of the grade meets its budget (runs, Release 1.3).
- **DRC on a sample.** The DRC deck ran on 308 of the die's 1,540 windows
  and found nothing beyond the rules that stock blocks break too (make
  signoff, 94ab3e2). The other windows were not checked.
- **LVS by tracing.** The kit has no LVS deck. Sign-off traced the GDS's
  metal and vias to the cells' pins and extracted no device, and at the top
  it traced the partitions to their pins without checking inside them.
- **Partition abstract in test modes.** The partition's views are held to
  flat timing in functional mode only (runs, Partition abstract). The top's
  shift and capture sign-off reads the same views, and the project's flat
  timing in shift and capture stands beside it.
