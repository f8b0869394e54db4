Design review
=============

Before design work the plan was reviewed against the requirements by working
concrete cases through it: area and pins against the floorplan, budgets across
the boundaries and corners, the clock and power plans, and the design's own
hazards. Each row below is a case that broke the plan as first written, with
the fix that is now in the specification. Rows 13 and 14 come from a second
review of the plan.

A serious case loses or misorders data, hangs the block or misses a target. A
minor one is a wrong claim or a margin that the plan had not shown. A test or
run marked planned has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - ``res_ready`` is held low for 200 cycles at full header rate. Each
       engine then holds 16 contexts and Q results in its egress queue, so
       8 x (16 + Q) = 136 to 144 headers are outstanding against an order
       FIFO of 8 x 16 = 128 entries. An entry is overwritten and results
       leave out of order.
     - serious
     - The order FIFO holds 8 x (``NUM_CONTEXTS`` + queue depth + link
       stages) entries, and its full flag also stops dispatch.
     - backpressure run, and the NUM_CONTEXTS 12 and 32 runs (make
       bench-contexts). Passes at 12, 16 and 32 contexts.
   * - 2
     - A core reset ends at cycle 0, and a table write is committed at cycle
       11 and acknowledged. The clear walk then erases it at cycle 200, or
       its own write to index 11 meets the walk's.
     - serious
     - No table write is taken or acknowledged before every engine has ended
       its walk. A write under way at the core reset is carried out again
       after the walk.
     - core_reset run, with a table write in the first cycle after
       ``rst_n`` rises and one during the walk, then lookups of both
       entries. Passes.
   * - 3
     - The core takes table write W1 and ``cfg_rst_n`` pulses. W2 starts
       about 21 cycles later and receives W1's acknowledge in the next
       cycle, so W2 is never written.
     - serious
     - After a control reset the port accepts no request that needs the core
       until the core side is seen idle through a synchronized busy level.
     - cfg_reset run, with a control reset during a pending table write and
       a new write in the first cycle after it, checking both entries and
       the acknowledge count. Failed on the first RTL, then passed after the port fix (runs, First bench run on the RTL).
   * - 4
     - The group clock trees differ by 250 ps. In func the port registers
       must lie within 47 ps of their mean arrival, but the header registers
       sit 59 ps early and the result registers 191 ps late. In capture
       about 900 endpoints cross groups and need about 460 um2 of hold
       cells, against 168 um2 (8% of the top's cell area).
     - serious
     - One balanced trunk runs from ``clk`` to the four group muxes, the
       ``scan_clk[g]`` entries are matched to it, and the group insertion
       delays stay within 50 ps at SS and FF. The shift edges then stay
       1.2 ns apart. In func the spread between groups 0 and 3 is held
       under 30 ps.
     - sign-off clocks check in func (port skew), the project's own script for
       the group insertion spread and the adjacent-edge spacing at SS and
       FF, and the hold-buffer share script. On the routed top of release 1.1
       (make signoff, 3a7d1e1) the spread between groups is 15.7 ps at SS
       and 5.1 ps at FF in func (29.0 and 15.3 ps in test), adjacent shift
       edges lie 1.171 ns apart at SS and 1.206 ns at FF, port registers sit
       within 14.4 ps of the mean in func and 18.3 ps in capture, and hold
       buffers are 3.1% of the top's cell area (runs, Release 1.1). Passes.
   * - 5
     - ``scan_en`` was held constant in every mode, so its change was never
       timed. On the last shift period group 3 shifts at 3.75 ns, and at
       the 2.0 ns budget on ``scan_clk3`` ``scan_en`` may fall at 5.75 ns,
       after the capture edge at 5.0 ns.
     - serious
     - Capture leaves ``scan_en`` free and times it against all four
       clocks. The test protocol holds all scan clocks low for one full
       period around every change of ``scan_en``, and the stagger map
       states it.
     - sign-off slack check in capture, on ``scan_en``, and the scan shift
       simulation through every chain across shift, capture and shift
       again on the netlist. The partition's capture timing passes. The
       gate-level shift, capture, shift simulation passes through all 240
       chains. The top's shift and capture timing passes once the flow
       times both modes (runs, Top: test modes in the flow, fences off
       before the tree, gated scan order).
   * - 6
     - SRAM power is counted twice. The kit's ``fakeram_256x64`` Liberty
       gives 1.345 pJ an edge and 129 uW of leakage, 2.99 mW at 1.0625 GHz,
       so adding 3.0 mW per instance gives 5.99 mW. A partition's SRAMs come
       to 55 mW instead of 20.
     - serious
     - The power runs read run-time copies of both macros' Liberty without
       power groups, and macro power comes only from the per-instance
       figures.
     - sign-off power check at both levels, with macro power of 4 x 3.0 +
       4 x 2.0 mW per partition in func and 8 x 0.1 mW in shift. The
       partition reads 20.0 mW of macro power in func and 0.8 mW in shift
       (its shift variant). The top counts each partition with its own
       run's power: 203.2 mW of 220.3 mW in func, 31.0 mW of 40.3 mW in
       shift (runs, Top sign-off). Passes.
   * - 7
     - An IR split of 1.0% to the partition and 1.4% to the top leaves the
       top short. The SRAMs alone draw 160 mW over about 0.15 mm2, and with
       each rail's bumps twice as sparse as the bump grid the top drops
       about 1.8% from them alone. The partition, fed over all of its M6
       straps, drops about 0.3%.
     - serious
     - The limits are 0.6% for the partition and 1.8% for the top, 2.4% in
       all at the workload's power, which is 3% at 1.25 times that power.
     - sign-off ir check at both levels with the bumps as sources, on the
       functional and the shift workload. A first grid run on the placed top
       sizes the M8 and M9 straps. The partition drops 0.56% in func and
       0.115% in shift, against 0.6%. The top, fed at its 234 bump points a
       rail, drops 0.71% in func and 0.344% in shift, against 1.8% (runs,
       Top sign-off). Passes.
   * - 8
     - The plan offered a spare stage for the table-path fallback, but P0 to
       P5 fill all six cycles of a pass.
     - minor
     - The fallback registers the tag-equal bits and both actions in P3 and
       moves the hit select into P4 with the decide logic.
     - placed timing of prs_engine at SS, with the table path within 5% of
       the period. Passes: the table path had about 150 ps to spare when placed (runs, Partition placed at 32 contexts).
   * - 9
     - Buckets of two cannot hold 2,048 arbitrary labels. With random labels
       about 10% cannot be placed at 1,024 labels and 27% at 2,048.
     - minor
     - The specification gives the hash and requires the control plane to
       keep at most two labels in a bucket. A third label misses and goes to
       the slow path.
     - table run, which fills one bucket with two labels, checks that both
       hit and that a third label misses. Passes.
   * - 10
     - A one-cycle core reset reaches the top and the engines two cycles
       apart. An engine returns a credit into a counter that is already
       cleared, and the top counts 17 credits for 16 contexts.
     - minor
     - The core reset is stretched to at least 8 cycles and reaches every
       unit through the same number of register stages.
     - core_reset run, with a one-cycle ``rst_n`` pulse in mid-traffic, then
       full-rate traffic with order and credit checks. Passes.
   * - 11
     - The 36 um spine is nearly full. The cut between columns 2 and 3
       carries about 945 wires against about 983 usable M4 and M6 tracks.
     - minor
     - The two engines of a column share one result link, which brings the
       cut to about 680 wires, and the spine is 48 um, derived from that cut.
     - global route of prs_top, with its congestion map and overflow in the
       run record. The placed top showed 3,862 overflowed gcell edges at
       the strips' mouths, cured by fences and a 40 um east strip (runs, Top
       routed, first pass). With the fences taken off before the clock tree
       the global route overflows 12 tracks in all and the router leaves no
       violation (runs, Top: test modes in the flow, fences off before the
       tree, gated scan order). Passes.
   * - 12
     - The locked cell counts (44,000 and 30,000) are twice the estimates, so
       a 66,000-cell partition would pass the size check.
     - minor
     - No change. The lock is a ceiling at twice each estimate, because
       synthesis settings alone move the count by half. The planned sizes
       stay 22,000 and 15,000, ``NUM_CONTEXTS`` is set to come nearest them,
       and the project's floorplan check holds utilization to 53%.
     - cell counts at the first synthesis and after ``NUM_CONTEXTS`` is set,
       in the run table. Done (runs, First synthesis and the number of contexts).
   * - 13
     - A header carries eight labels, all with S = 0 and the action
       continue. After the eighth pass the depth is 8 and the window has no
       word for it. A 3-bit depth wraps to label 0 and the context loops
       for ever, so its result never comes, the order FIFO head waits,
       credits run out and all eight engines stop until reset. An eighth
       label with S = 1 would need an inner word outside the beat.
     - serious
     - The parse ends after the eighth label whatever its S bit or action,
       with a label count of 8 and the too-deep flag, which sends the header
       to the slow path. The result leaves in order. The depth check comes
       before the depth advances, so the depth never wraps.
     - vectors run, with eight-label stacks whose eighth label has S = 0 and
       S = 1, is an entropy label indicator or misses, and the random run
       with stacks of up to eight labels. Passes.
   * - 14
     - The core has taken table write A and an engine waits up to 16 cycles
       to commit it. ``cfg_rst_n`` lasts one ``cfg_clk`` cycle, and a busy
       synchronizer that clears to idle reads idle right after it. A write
       B in the first cycle after the reset is accepted, the core finishes
       A and raises its acknowledge while B is pending, and B is
       acknowledged without being written.
     - serious
     - The busy synchronizer resets to busy. The port accepts no request
       that needs the core until the core's idle level has passed both
       synchronizer flops.
     - cfg_reset run, with a control reset while a table write waits to
       commit and a new write in the first cycle after the reset, checking
       both entries and the acknowledge count. Passes.

The reviews also worked through the following cases without finding a
fault:

- one header per cycle with seven-label stacks and table writes running,
  which the workload run measures
- table writes committing within about eight cycles, because the inner pass
  reads no bank
- every label case fitting the six stages of a pass
- the pin counts per edge at both levels
- the header's 301 ps from the pins to a west-strip flop, and the 490 ps
  left after the result budget
- no stagger group over 30% of the scan flops, to be checked again with the
  flop counts of the first synthesis

Release 1.2
-----------

The change of release 1.2 (Plan, Release 1.2: the extension label) was
reviewed with the requirements, the released RTL and sign-off's rules for a
frozen layout, equivalence and levels, by working cases of ordinary
operation, limits and mode changes and the budgets through it. Each row is a
case that broke the change as first planned.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 15
     - The first rule popped every ESPL, against RFC 7274 section 3.1, which
       keeps label 7 after an XL as an ELI and has a packet with 0 to 6 or
       8 to 15 after an XL dropped. Stack 15, 7, 0x12345, 1000 (S = 1),
       IPv4 popped 7 as an ESPL and looked 0x12345 up, where 0x12345 is the
       entropy label and 1000 is looked up. Stacks 15, 13 (S = 1) and 15,
       15, 1000 were forwarded as parsed.
     - serious
     - ESPL 7 is an ELI. ESPL 0 to 6 and 8 to 15 and an XL with S = 1 end
       the parse with the miss flag, which keeps its precedence over the
       too-deep flag. Only ESPL 16 and above are popped quietly.
     - the patched bench's vectors run, whose 60 named XL stacks hold each
       case above, checked against the patched model. Passes. The
       patched bench fails the frozen RTL on 71 named cases, every one with
       an XL (make bench-eco-frozen-rtl).
   * - 16
     - The change list named only the lookup at P2 and the update at P5.
       Stack 15, 15, 1000 (S = 1) with 1000 installed: P4 without the flag
       sees the second 15 as a new XL and pops 1000 unread. Stack 15, 13
       (S = 1), IPv4 gets the GAL mark. The flag must reach P4 for the pass
       in flight.
     - serious
     - The flag is the pair of the context's inner and ELI flags, which
       travels P1 to P4 as the ELI flag does, and P4's ELI, GAL and XL
       detection decode it. No flop is added. The ECO's targets count the
       gates and nets of this list.
     - the same directed stacks; ``make eq-eco-prs_engine`` proves the
       ECO'd netlist equal to the patched RTL; sign-off goals on the ECO's
       cells and nets (24 added, 0 moved, 52 nets). Passes.
   * - 17
     - The lookup term sits on the partition's worst path. ``lookup`` feeds
       the table commit, the issue hold and the register file read enables
       in the same cycle, next to pick into read address (+50.6 ps). Timing
       P2 alone would miss a loss there.
     - serious
     - The encoding leaves the P2 term as it is. The whole path from the
       flag's register through lookup, commit, hold and read enable is
       timed at SS in every mode with OCV and uncertainty.
     - partition sign-off of the ECO'd database in every mode (setup
       +49.8 ps); worst paths through the term before and after (runs, ECO
       of the extension label), moved by under 1 ps. Passes.
   * - 18
     - The top would be signed off again on the frozen design description,
       which names the frozen RTL, so its bench, gate simulation and power
       would simulate release 1.1 engines and its levels check would pair
       the ECO'd GDS with RTL that the partition's run never read. Stack
       15, 1000 (S = 1) with 1000 installed: the patched reference expects
       no lookup, the frozen engine hits, the top bench fails.
     - serious
     - The ECO's configurations use design descriptions of their own that
       name the patched RTL and bench, and the top's ECO configuration names
       the ECO'd partition's run as its level's report.
     - both ECO configurations' bench, rtl and levels checks in the run of
       record and the release runs. Pass.
   * - 19
     - Appending the ECO's sign-off to the release 1.1 steps gives about 6.5
       hours for one ``make signoff``, and an interim top run to decide on a
       top ECO brings it past an 8-hour session.
     - minor
     - ``make signoff`` of release 1.2 rebuilds the frozen databases only as
       the ECO's start and signs off what ships. The frozen design's
       sign-off stays as its own target. Interim top runs leave out DRC.
     - the whole run's time by step in the README and runs, Release 1.2.

The review also worked through these cases without finding a fault: no chain
passes 250 flops and no stagger group grows, since no flop is added;
utilization stays near 53%; the lock holds because the patches apply to
copies; one context has one pass in flight, so reading its flags at issue
and writing them at P5 has no hazard; resets and the load clear both flags;
the frozen items that the ECO must break are the netlist and its logic, and
the ports, pins, pin order, outline, placement and clock tree can be kept.

Release 1.3
-----------

The 1.125 GHz speed grade (Plan, Release 1.3: a 1.125 GHz speed grade) was
reviewed with the requirements, the grade's limits beside the released ones,
rows 1 to 19 and the release records, by working cases of ordinary
operation, limits and mode changes and the budgets through it. Each row is a
case that broke the grade's plan or its top limits as first written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 20
     - The header budget was first set to 578 ps, 65% of the grade's
       period. That took 34 ps from the outside of the requirement's 612 ps,
       although the grade sits in the same slot and the route past the
       packet buffer does not get shorter with the clock. The result
       interface had already kept its time. With the upstream stage still at
       612 ps, ``hdr_data`` into its port register is at about -47.6 ps on
       the release 1.2 layout, while sign-off at 578 ps would read -13.6 ps
       and pass once 13.6 ps were found.
     - serious
     - The grade's ``hdr_`` budget is 612 ps each way, the requirement's
       time, in the grade's top limits. The integration notes state that
       the interface budgets are the same times as release 1.2's.
     - the release 1.2 top timed at the grade's constraints with ``hdr_``
       at 612 ps reads -47.6 ps (runs, Grade 1.125 GHz: cost on the release
       1.2 layouts). The lock check and the grade top's sign-off timing are
       in the run of record (runs, Release 1.3).
   * - 21
     - No lever of the plan closed the header class. Its path is a port
       buffer (41.3 ps at SS) and three or four hold cells (146.1 ps at SS)
       into a port register, with no logic between. Hold repair takes back
       2.5 times what SLVT gains there, a register stage has nothing to cut,
       and a cut of the ``clk`` insertion gains about a quarter of the cut
       (release 1.0 gained 17.4 ps from 58 to 74 ps of cut). The binding
       hold is in shift and capture, on the scan clocks' longer entries, and
       placement reads about +190 ps because the hold cells and the clock
       derate come later.
     - serious
     - The plan names the header class as the grade's risk, with levers of
       its own: the port registers' clock arrival within sign-off's window
       for port registers, a shorter insertion to the west strip on ``clk``
       and the scan clock entries together, and hold delay that varies less
       between SS and FF than a cell's. The class is judged after the clock
       tree and hold repair. If three well-founded attempts miss it, it
       stays pending with its best figure.
     - the header path's parts on release 1.2 at the grade (-47.6 ps, seven
       hold cells of 162.1 ps at SS on the worst bit, +5.3 ps of hold at FF
       in shift and capture, cost record) and on the grade's top after the
       tree and after routing (runs, Release 1.3). Levers tried (Plan,
       Release 1.3, Header class): SLVT hold cells -20.7 ps with hold at
       -1.8 ps (not kept), RVT and LVT hold buffers -59.4 ps, LVT only
       -51.9 ps, hold delay from wire -8.9 ps of setup and -9.1 ps of hold
       at SS, the same with a repair on the routed wires -8.9 ps, at 70 um
       with late registers clocked later -5.8 ps in the flow's timing.
       Not closed: sign-off reads -11.0 ps on 44 bits, and the class stands
       in the pending list with that figure.
   * - 22
     - A spine stage, if added, was to be "added to the credit loop". A
       credit for each added stage without a matching queue slot overflows
       the two-slot result queue while ``res_ready`` is low (the case of
       row 1). One more slot per engine is 704 flops in the east strip and
       takes group 3 from 29.2% to 30.4% of the scan flops.
     - minor
     - A link's credits stay equal to its queue depth, since the loop of
       about 8 cycles still gives 0.25 results a cycle per engine against
       the 0.125 needed. The order FIFO counts the stage, and every added
       flop counts against its group's share (room for about 470 in
       group 3).
     - not needed, since no stage was added. The broadcast and the result
       links pass on the release 1.2 layout at the grade (+115.5 and
       +28.8 ps at the top, cost record) and on the grade's layout. The
       group-share check runs on the grade's top (runs, Release 1.3).
   * - 23
     - With a spine stage the function would no longer match release 1.2
       cycle for cycle. Credit return, the counter snapshot's bound on
       headers in flight, ready after reset, the end of the clear walk and
       the result latency all move, and the list of differences for the
       chip left the latency out.
     - minor
     - If a stage is added, the grade's interface note gives its own cycle
       figures, and the latency joins the differences in the integration
       notes.
     - not needed, since no stage was added. Release 1.2's cycle figures
       stand, and the integration notes say so.

The review also worked through these cases without finding a fault. A pass
stays at six cycles, and 32 contexts cover the 7.4 or so that an engine would
need even with added stage cycles. The order FIFO's 288 entries cover the
272 headers that can be outstanding, and the reset stretch flushes the
credits in flight. The partition's table read keeps about +61 ps at the
grade, so the P3 fallback is not needed. At 423 ps the result budget leaves
437.9 ps inside the top, and the port skew of 14.4 ps is well inside the
44.4 ps bound. The stagger's edges and the spread between groups in test do
not change. IR comes to about 0.59% plus leakage in the partition and 0.77%
at the top, against 0.8% and 1.6%. The scaled SRAM figures lie above the
kit's own 3.16 mW for a 256x64 at 1.125 GHz. Utilization, channels and
outlines are unchanged. SLVT on the 6,300 or so spine buffers would come to
about 17% of the top's cells, and ``make signoff-f1125`` takes about
3.4 hours. The flat worst of release 1.2 into ``scan_out`` (+0.4 ps) falls
to about -32 ps and belongs to the control and scan class of the first
timing, where the cost record finds a chain end of ``u_column3`` at
-31.9 ps.

Release 1.3.1
-------------

The plan's section "Release 1.3.1: the grade's header class closed at its
cause" was reviewed with the requirements, rows 1 to 23 and the release 1.3
records (the header's path parts, the layouts tried, the top's clock trunk
and settings), by working the budgets and the mode changes through it.
Rows 24 to 27 are the cases that broke it as first written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 24
     - The plan counted a cut of insertion as returning about a quarter of
       itself, half through the SS derate and half through hold cells.
       Release 1.0's cut of 58 to 74 ps gave 2.1 ps through the clocks and
       17.8 ps through one whole hold cell dropped. The grade's worst bit
       has one hold cell, its other hold delay is wire fixed in the
       settings, and in shift and capture, where hold binds, re-matched scan
       entries pass only about 57% of a trunk cut to FF: a 60 ps cut gives
       about 6 ps, and the class would need about 110 ps of cut.
     - serious
     - Insertion is a contributor, not the lever, counted per ps at SS
       with hold credit only for whole cells dropped. The clock paths of the
       header registers and of the reference are measured by cell and wire
       at SS and FF before any branch is built.
     - Measured on release 1.3 (runs, Release 1.3.1): the header registers
       arrive 5 to 10 ps after the mean at SS and 3 to 6 ps after it at FF,
       with the reference's cells and wire; the branch lever was not built.
       Sign-off's early-to-late spread is 13.7% of insertion at SS, so a cut
       returns about 0.14 ps a ps there; no insertion lever was built.
   * - 25
     - The plan asked for a wide-wire rule and larger drivers on the clock
       entry and trunk. Release 1.0 built that: insertion 702 ps with and
       without it, 4 ps of FF hold lost and two router violations at the
       ``cfg_clk`` pin. The trunk buffers are already the largest LVT
       buffer.
     - serious
     - No wide rule and no entry change; what is left of the insertion
       lever is trunk length and group-tree depth.
     - Insertion by parts at SS and FF on release 1.3 and on release
       1.3.1 (runs, Release 1.3.1); the trunk, entries and trims are
       unchanged.
   * - 26
     - The sharper D edge was to come from an added strong driver. An
       added BUFx12f costs 25 to 30 ps at SS, and at FF the hold time rises
       by 4.5 to 4.9 ps as D sharpens; restoring that with a cell costs 28
       to 37 ps at SS.
     - serious
     - The driver replaces the near wire buffer and the hold cells rather
       than joining them; the port buffer drives the wire; the hold is made
       of wire; the gain is predicted from both corners' tables.
     - Predicted and measured parts (runs, Release 1.3.1): setup time
       about 30 ps at a 10 ps D slew (not the plan's 27), hold time 7.8 at
       SS and 5.5 at FF. The wires' delay varied by half with the layers the
       router took, which the prediction had not foreseen, and hold cells
       came back on extracted wires for 231 bits of the kept layout.
   * - 27
     - The plan gave the FF need as about 45 ps of data delay, which is
       only the clock gap; with 8 ps uncertainty and the hold time the need
       is 57.5 and 60.8 ps.
     - minor
     - The budget states the need per mode and corner from measured
       figures.
     - Measured on release 1.3: 60.4 (func) and 61.4 (shift and capture)
       at FF, and 98.5 and 105.8 at SS, which binds as much (runs, Release
       1.3.1).

Releases 1.2.1 and 1.3.2
------------------------

These cases were found in the released design, not in a review of its plan,
and are answered by the ECO of releases 1.2.1 and 1.3.2 (Plan, Releases
1.2.1 and 1.3.2).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 28
     - A control-domain read is sampled, ``cfg_rst_n`` falls before the
       next edge and the requester lowers ``cfg_req``. The port still
       acknowledges it, and a read raised while the pin is low ends with
       the old data, because the acknowledge came from the registered
       request alone and the reset reaches the port two cycles late.
     - serious
     - Every term that reads the registered request also reads the live
       pin; a top ECO of two cells.
     - Bench cases "stale acknowledge" and "one-period reset" in the
       control reset run: fail on release 1.2's RTL, pass on the mended
       RTL and netlists (runs, Releases 1.2.1 and 1.3.2).
   * - 29
     - The four scan clocks come from separate pins and rise together in
       capture, but the capture constraints proved hold between groups
       against no skew at the pins, and the notes gave the chip no bound.
     - serious
     - 50 ps of pin skew in the capture constraints between any two scan
       clocks, and hold cells where that takes the margin; the bound is in
       the integration notes.
     - Capture hold at FF with the skew: -13.4 and -20.1 ps before the ECO
       (own timing), +1.4 ps after it on release 1.2.1 and +2.8 ps on
       release 1.3.2 (sign-off).
   * - 30
     - The hand-off SDC files source the sign-off command's SDC script and set
       port delays through it, so another timer reads nothing, and with an
       ideal clock the budgets count from the clock pin.
     - minor
     - The hand-off writes plain SDC from the final layout, each port delay
       against a named reference pin, clocks propagated, insertion per
       corner in a comment.
     - ``check-handoff-sdc``: every port group within 1.5 ps (partition)
       and 4.0 ps (top) of sign-off's constraints at every corner;
       ``test-handoff-sdc`` fails three bad files.
