Salvadora-PRS
=============

Salvadora-PRS is the MPLS label-stack parser of one ingress pipeline. It
accepts one 288-bit header beat per cycle at 1.0625 GHz (941.18 ps), walks the
label stack in eight parse engines, classifies the payload behind the stack
and releases one 88-bit result per header in the order of arrival. The chip
has four of these units. What is seen at the ports and in the registers, and
the parse rules themselves, are given in the Interface note and are not
repeated here.

The block is built in ASAP7 as two levels. The parse engine ``prs_engine`` is
hardened once and placed eight times. The top ``prs_top`` holds dispatch,
ordering, the control port and the test logic.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Partition (8 copies, ``u_engine0`` to ``u_engine7``)
     - ``prs_engine``
   * - Top
     - ``prs_top``
   * - Sign-off configurations
     - ``signoff/prs_engine.toml`` and ``signoff/prs_top.toml``, with the
       fixed limits in ``signoff/prs_engine.limits.toml`` and
       ``signoff/prs_top.limits.toml``
   * - Design descriptions
     - ``designs/prs_engine.json`` and ``design.json`` (top)
   * - Modes
     - ``func``, ``shift``, ``capture``
   * - Clocks
     - ``clk`` (core), ``cfg_clk`` (control port), ``scan_clk0`` to
       ``scan_clk3`` on port ``scan_clk[3:0]`` (top only)
   * - Resets
     - ``rst_n`` (core) and ``cfg_rst_n`` (control port), both active low
   * - Sizing parameter
     - ``NUM_CONTEXTS``, 12 to 32 allowed, set to 32 (see Figures from the first synthesis)
   * - Port prefixes, at both levels
     - ``hdr_`` header, ``res_`` result, ``cfg_`` control port, ``scan_``
       test, ``tbl_`` table-write broadcast, ``crd_`` context credits

Throughput
----------

Every header costs one engine pass per label and one for the inner parse. The
parse rules cap this at eight passes, either seven labels and the inner pass
or eight labels. Eight engines each issue one pass per cycle, so at eight
passes a header the block takes exactly one header per cycle and has no spare
pass. Shorter stacks and early misses cost fewer passes.

A pass takes six cycles from issue to reissue, and a context waits behind the
others for its next pass. An engine therefore issues every cycle only while at
least six of its contexts are ready. The contexts are sized with Little's law:

- Round-robin dispatch gives each engine one header every eight cycles at
  full rate.
- A header holds its context and its credit for eight passes (48 cycles),
  plus the window load, the result hand-off and the credit's way back to the
  west strip, about 55 cycles in all.
- Each engine then holds about 55 / 8 = 7 headers at a time, which covers
  the six that keep it issuing.

With ``NUM_CONTEXTS`` at 16, nine contexts are left for the credit round trip
and for results that wait on the result link or on ``res_ready``. At 12 the
spare is five, and throughput holds over the whole range from 12 to 32.

Because no pass is spare, an issue slot that is lost is never made up. Table
writes and the clear walk take no issue slot while headers wait, with one
exception. A buffered table word is committed in the first cycle in which P2
addresses another bank or none. With four banks a lookup meets the buffered
bank in about one cycle of four, and the inner pass reads no bank, which at
full rate is one pass in eight. A commit therefore usually waits a few
cycles, and at full rate about eight at most. Only traffic that keeps one bank
busy for 16 cycles forces the commit into an issue slot, at the cost of one
pass.

The testbench's workload run offers seven-label stacks every cycle with table
writes running and prints ``FIGURE hdr_per_kcycle N``, the headers accepted
per 1,000 cycles over its steady-state window. The top's limits hold it to at
least 1,000.

Engine pass pipeline
--------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - P0 issue
     - Round-robin pick of a ready context and read of its state from flops.
       The window read address is the context, and the macro is depth / 2.
   * - P1 window
     - 64-bit read data, select of the 32-bit entry at depth (the half is
       depth mod 2), register.
   * - P2 hash
     - Fold of the 20-bit label into bank and word index, then address and
       enable of that one bank.
   * - P3 table
     - 256x64 read data, bank mux, tag compare of both slots, hit and action,
       register.
   * - P4 decide
     - Special labels (0 to 15), entropy label indicator and entropy label,
       S bit, action, depth check, and the next step: another label pass, the
       inner pass or the end of the parse.
   * - P5 update
     - Context state written. A context that goes on is ready again, and one
       whose parse has ended holds its result until release.

On the inner pass P1 selects the word behind the bottom label, P2 and P3 read
no bank, and P4 classifies the payload. The hash, the bucket layout and the
classification are those of the Interface note (Parse rules, Label table).

End of the parse
~~~~~~~~~~~~~~~~

Depth counts the label passes of a header from 0 and is 3 bits wide. It
advances in P5 only when another pass follows, and every following pass reads
the entry at the new depth. After a label pass P4 takes the first of these
that applies:

1. The label missed. The parse ends with the miss flag and no inner pass.
2. The depth is 7. The parse ends with the too-deep flag, whatever the
   label's S bit, kind or table action.
3. The label has S = 1. The depth advances, the inner pass follows, and the
   parse ends after it.
4. Otherwise the depth advances and the next label pass follows.

The depth check comes before S and the action, so a stack of eight labels
costs exactly eight passes. An eighth entry with S = 1 gets no inner pass,
because its payload word lies outside the beat. The depth never wraps and no
pass reads past the eighth word. The header leaves as an ordinary result in
its turn, with a label count of 8 and the too-deep flag, which sends it to the
slow path. A miss on the eighth label ends the parse as a miss, without the
too-deep flag.

Order inside the engine
~~~~~~~~~~~~~~~~~~~~~~~

A new header is written into all four window macros at once, at the address
of a free context. The context becomes ready in the cycle after the write. The
register file gives no defined read data for a word that is written in the
same cycle, so the first pass must not issue in the write cycle.

Contexts finish out of order, because stacks differ in depth. The engine keeps
its own dispatch order and offers the oldest context's result once it is
complete. The credit goes back (``crd_return``) in the cycle in which that
result leaves the engine, and only then is the context free.

Table path (P3)
~~~~~~~~~~~~~~~

P3 carries the known critical path: SRAM clock to output, a 4:1 bank mux on
64 bits, two 20-bit tag compares and the hit select.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 941
   * - Setup uncertainty
     - 28
   * - SRAM clock to output, 218 ps on the typical-only view plus 10% derate
     - 240
   * - Left for the bank mux, compares, hit select, wires and setup, with 5%
       OCV
     - 673

The bank mux gathers data from two logic channels. The plan places the two bank
pairs in the middle of the partition's outer edge and the window pairs at its
ends, which puts the bank channels about 46 um apart instead of over 100 um.

The table path must be within 5% of the period (47 ps of negative slack at
most) in placed timing at SS before the flow goes further. All six stages are
in use, so no stage is spare. If P3 misses, the fallback applies, in which P3
registers the two tag-equal bits and both slots' actions and P4 takes the hit
select (slot 0 first) together with the decide logic. The pass stays six
cycles long and throughput is unchanged.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 20 10 10 16 18

   * - Use
     - Macro
     - Per engine
     - Total
     - Ports
     - Size (um)
   * - Context windows, one 64-bit word per context in each macro
     - ``fakeregfile_64x64``
     - 4
     - 32
     - 1 read, 1 write
     - 8.36 x 28.00
   * - Label table banks, two 32-bit entries a word
     - ``fakeram_256x64``
     - 4
     - 32
     - 1 read/write
     - 16.72 x 42.00

A window holds the 256-bit header beat, 64 bits in each macro. A window word
is written once when the header is loaded and read once per pass, and only the
macro that holds the current entry is read. The write port carries nothing
else, and its write mask is held at all ones.

The kit's simulation models cannot be used. The register file's model has the
pins of a single-port memory, which do not match its LEF, and the 256x64
model ORs the write data into the stored word. The project has a model for each
macro, with the LEF's pin names and under the macro's own name. A write
replaces the whole word. Read data is valid in the cycle after an enabled read
and unknown otherwise. Every macro sits behind a wrapper in ``rtl/``, and the
wrappers hold the chip enables low while ``scan_en`` is high, so the macros
stay idle in shift.

Table writes
~~~~~~~~~~~~

The bank has no write mask, so the control port stages a whole 64-bit word
and the broadcast always writes both slots of a bucket. Every engine takes
the word into a one-word buffer and commits it as described under
Throughput. The top sends the next word only after every engine has reported
its commit (``tbl_done``), and the control port acknowledges the write only
then.

After a core reset every engine clears its four banks in 256 cycles, one
word index a cycle in all four banks at once. The engine reports the end of
its walk on ``tbl_ready``. The top dispatches no header and broadcasts no
table word before every engine has ended its walk.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Place
     - Work
   * - ``prs_ingress``
     - West strip
     - Header port register, credit counters, round-robin engine select,
       order record
   * - ``prs_column`` (x4)
     - Spine, one per column
     - Header stage for its two engines, result link stage, per-engine
       counters
   * - ``prs_egress``
     - East strip
     - Per-engine result queues, release in dispatch order, result port
       register and skid
   * - ``prs_ctrl``
     - Spine centre, south side
     - Control port, register file, crossings into ``clk``, table-write
       broadcast, counter snapshot
   * - ``prs_clock_group`` (x4)
     - Spine, one per column
     - Clock mux of the group, ``clk`` or ``scan_clk[g]`` by ``scan_mode``
   * - ``prs_reset_sync`` (x2)
     - Next to its clock root
     - Two-flop reset synchronizer, bypassed by ``scan_mode``

Dispatch gives each header to the next engine in round-robin order that holds
a credit, and only while the order FIFO has room. The FIFO records the engine
of every header (3 bits) from dispatch to release. A header can be in a
context, on a result link or in an egress queue until it is released, so the
FIFO holds 8 x (``NUM_CONTEXTS`` + queue depth + link stages) entries. Its
full flag also stops dispatch, but no traffic can reach it. The context
credits and the result-link credits allow at most 8 x (``NUM_CONTEXTS`` +
queue depth) headers outstanding (272 at 32 contexts), because the ingress
and the links see each release in the same cycle. The egress releases the
queue heads in the order that the FIFO gives.

The two engines of a column share one result link to the egress, with credit
flow control into a small queue per engine. A link carries one result a
cycle, while its two engines produce one result every four cycles at full
rate. The counters of each engine count at the top, from the dispatch and
result streams.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` 0.941176 ns and ``cfg_clk`` 5.0 ns, asynchronous
   * - shift
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``, 5.0 ns, rising at 0, 1.25, 2.5 and
       3.75 ns
   * - capture
     - 1
     - free, timed
     - ``scan_clk0`` to ``scan_clk3``, 5.0 ns, all rising at 0

Stagger group g is column g. It contains engines g and g + 4 and the top's
flops in column g. The west strip joins group 0, the east strip group 3, and
``prs_ctrl`` with the ``cfg_clk`` flops group 1. In test every flop of a
group, in the top or in its two partitions, is clocked from ``scan_clk[g]``
through one mux. The ``cfg_clk`` flops take ``scan_clk[1]`` through a mux of
their own, placed beside the group 1 mux, and their insertion delay in test
is held to the same bounds as the groups'. The partition has one clock port,
``clk``, in every mode.

The four phases come from the chip's test controller, one port each. The
block does not derive them inside the block from one shift clock. ASAP7 cell delay at
SS is about twice that at FF, so a delay line that gives 1.0 ns steps at FF
gives 2.0 ns at SS, and three steps no longer fit a 5.0 ns period.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge and reaches the spine centre
through the channel between columns 1 and 2. From there one balanced trunk
runs along the spine, split to the middles of the two halves (164 um either
side) and then to the column centres (82 um either side), where the four
group muxes sit. Each
``scan_clk[g]`` enters under its own column and its path to mux g is matched
to the trunk's delay from ``clk``, with the same buffer cells and layers so
that the match holds at both corners. Past the mux, each group's tree feeds
its column stages and its two partitions.

The group insertion delays stay within 50 ps of each other at SS and at FF,
in every mode. Two bounds set that figure:

- In shift the group edges are 1.25 ns apart, and a 50 ps spread leaves
  1.20 ns between adjacent edges, above the 1.0 ns that the package needs.
  The same holds from group 3 at 3.75 ns to group 0 at the next 5.0 ns edge.
- In capture all four clocks rise together, and the spread becomes hold skew
  on the header, result and table paths between columns, about 900
  endpoints. A 250 ps spread would need about 460 um2 of hold cells there,
  against the top's 168 um2 share (8% of its cell area). At 50 ps the repair
  shrinks to roughly a fifth of that.

Functional timing is tighter still. In func all groups carry ``clk``, and
sign-off holds every port register to within 47 ps (5% of the period) of the
mean arrival over all of the clock's port registers. The header registers
(290) sit in group 0 and the result registers (90) in group 3, so the result
registers lie at 290 / 380 = 76% of the group 0 to 3 spread from the mean. At
a spread of 50 ps that is 38 ps, which leaves 9 ps for the skew among the
result registers. The func tree is therefore balanced so that the spread
between groups 0 and 3 stays under 30 ps, which leaves 24 ps.

Clock gates are ``ICGx1`` behind the ``prs_clock_gate`` wrapper. They gate
context state, pipeline registers and counters, and their test enable is
``scan_en``. ``clk`` and ``cfg_clk`` are asynchronous in func, and every
crossing between them passes a two-flop synchronizer (``prs_sync``) or is a
multi-bit value held stable under a level handshake.

Scan
----

Every flop is a scan flop on a chain, and no chain crosses a group. A chain
lies inside one partition or inside one column of the top and is clocked by
one tree, so the shift paths carry no intended skew and need no lockup latch.
In group 1 the ``cfg_clk`` flops share chains with the column's ``clk``
flops. In shift and capture both kinds take ``scan_clk[1]``, the control
port's clock mux being matched to the group's insertion delay, and the links
between them are timed there. In functional mode such a link is a crossing
that ``scan_en`` at 0 keeps idle. Within a chain the flops behind one clock
gate stay together, because a link between two gated trees carries the skew
between them and needs hold cells. Every
data input of the partition is registered before it reaches a macro or a clock
gate, and in the top every clock-gate enable comes from a flop of its own
group. Shift mode therefore has no path between groups.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Chains
     - Scan flops at 250 a chain, at most
   * - ``prs_engine``
     - 20
     - 5,000
   * - Top, per column group
     - 20
     - 5,000
   * - Whole block
     - 8 x 20 + 4 x 20 = 240
     - 
   * - One stagger group
     - 2 x 20 + 20 = 60
     - 

The partition's chain count is fixed in its RTL as the width of ``scan_in``
and ``scan_out``, and the top's ports carry every chain of both levels
(Interface, Scan chains). At 32 contexts the partition has 4,202 scan flops,
210 a chain. The east strip alone holds 3,779 of the top's flops, which is
why the top has 20 chains in every group.

No group may hold more than 30% of the scan flops. With F the scan flops of
one partition, T_g those of the top in group g and T their sum, group g holds
2F + T_g of 8F + T flops. The rule 2F + T_g <= 0.3 (8F + T) becomes ::

    T_g <= 0.4 F + 0.3 T

This holds for every group, however the top's flops fall, as long as
T <= 0.57 F. Otherwise it must be checked per group, and the west strip
(group 0), ``prs_ctrl`` (group 1) and the egress queues (group 3) are the
candidates. The first synthesis gave F = 4,202 and T = 8,092, so T is above
0.57 F and the groups were checked one by one:

.. list-table::
   :header-rows: 1

   * - Group
     - Top flops
     - Group flops
     - Share
   * - 0 (column 0, west strip)
     - 2,147
     - 10,551
     - 25.3%
   * - 1 (column 1, control port)
     - 1,277
     - 9,681
     - 23.2%
   * - 2 (column 2)
     - 889
     - 9,293
     - 22.3%
   * - 3 (column 3, east strip)
     - 3,779
     - 12,183
     - 29.2%

Group 3 is within the 30% bar by a small margin, because the egress queues
and the order record sit in the east strip. Any growth there must be checked
against it.

The test protocol holds all scan clocks low for one full period (5.0 ns)
around every change of ``scan_en``. Without it, on the last shift period group
3 shifts at 3.75 ns, and at the 2.0 ns scan budget ``scan_en`` may fall at
5.75 ns, after a capture edge at 5.0 ns. In capture ``scan_en`` is free, and
its fall is timed against all four clocks with the 2.0 ns scan budget. The
chain and stagger-group map that goes to the test controller states the
protocol.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins. Each passes a
``prs_reset_sync`` next to its clock root, and ``scan_mode`` bypasses both.
ASAP7 scan flops have no asynchronous reset, so every flop takes a synchronous
reset from these synchronizers, and the clocks must run while a reset is low.

The core synchronizer stretches any reset to at least 8 cycles. The
synchronized core reset then reaches every top unit and every partition
through the same number of register stages, so all of them enter and leave
reset on the same cycle. A shorter or unequal reset lets an engine return a
credit into a counter that the top has already cleared.

What each reset does alone is given in the Interface note (Resets). The
control port's side of it is built as follows:

- A request that needs the core domain is carried by a level handshake. The
  control side holds the request level and the request's fields stable, and
  the core side returns two levels.
- The busy level rises when the core takes a request and falls only when the
  core is back at idle, after the request level has fallen.
- The acknowledge level rises when the work is done and falls with busy. Read
  data is held stable while it is high.
- Both levels reach the control side through ``prs_sync``. The busy
  synchronizer resets to busy (``RESET_VALUE`` 1), and the port raises no
  request level while the synchronized busy level is high.

A control reset clears the request level. A table write that the core side
has already taken still completes in every engine, the core sees the request
level low and goes back to idle, and only then does the port see idle and
take the next request. The acknowledge of the old write can therefore never
end a new request. If the busy synchronizer reset to idle instead, the port
would read idle in the first cycle after a control reset while the core was
still finishing a write, and a new write would be ended by the old write's
acknowledge without ever being written.

Floorplan
---------

The top is a rectangle with the partitions in two rows of four facing an
east-west spine. Column g holds ``u_engine<g>`` in the north row (``R0``) and
``u_engine<g+4>`` in the south row, mirrored (``MX``), so that every
partition has its pins on the spine edge. Headers enter on the west edge into
the west strip, results leave from the east strip, and clocks, resets,
control and scan sit on the south edge, with each group's scan and scan clock
pins under its own column. Routes from the south edge reach the spine on M7
over the south row.

Partition
~~~~~~~~~

The partition's core is sized from its synthesized cells at 32 contexts
(runs, First synthesis and the number of contexts), allowing for the growth
that the clock tree, repair, hold buffers and taps bring after the
floorplan:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - Derivation
     - Result
   * - Standard cells after scan swap
     - synthesized netlist
     - 2,063 um2
   * - Standard cells when routed
     - 2,063 x 1.19, the growth measured on the first route
     - 2,455 um2
   * - Table banks
     - 4 x 16.72 x 42.00 um
     - 2,809 um2
   * - Windows
     - 4 x 8.36 x 28.00 um
     - 936 um2
   * - Core at 53% utilization
     - (2,455 + 3,745) / 0.53
     - 11,700 um2
   * - Core outline
     - aspect ratio 1.83, rounded to rows and sites
     - 145.9 x 80.2 um
   * - Die
     - core and a 2.16 um margin on each side
     - 150.2 x 84.5 um

The height lets the eight macros stand along the outer edge and leaves the
band towards the spine for standard cells, where the port registers sit. The
macros stand in facing pairs, one ``MY`` and one ``R0``, so that the pin
edges of a pair open onto a shared logic channel. The two bank pairs sit in
the middle of the edge and the two window pairs at its ends. The planned
estimate of 22,000 cells would have given a 154 x 84 um partition; the
measured cells give a smaller core, and the routed partition reads 52.9%.

The partition has 500 signal pins, all on its spine edge. That is 3.3 pins
per um, one for every six M5 tracks.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports (Interface, Engine ports)
     - In
     - Out
   * - ``clk``, ``rst_n``
     - 2
     -
   * - ``hdr_valid``, ``hdr_data``, ``hdr_handle``
     - 289
     -
   * - ``res_valid``, ``res_ready``, ``res_data``, ``crd_return``
     - 1
     - 90
   * - ``tbl_valid``, ``tbl_bucket``, ``tbl_data``, ``tbl_done``,
       ``tbl_ready``
     - 75
     - 2
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 21
     - 20
   * - Total
     - 388
     - 112

Spine
~~~~~

The top cannot route east-west over the partitions, because M7 is vertical
and M8 and M9 carry power. Every east-west signal therefore runs in the spine
on M4 and M6. The busiest cut is between columns 2 and 3:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Wires crossing the cut
     - Count
   * - Header broadcast (data, handle, valid)
     - 289
   * - Result links of columns 0 to 2, about 90 each
     - 270
   * - Table-write broadcast
     - 76
   * - Counter read
     - 40
   * - Credits, commit reports and reset stages
     - about 5
   * - Total
     - about 680

M4 has 20.8 tracks per um (48 nm pitch) and M6 has 15.6 (64 nm pitch), 36.5
tracks per um together. At 70% use, leaving the rest for power straps and
detours, the cut needs 680 / (0.7 x 36.5) = 27 um. To that comes a landing
band of 5 um along each row's pin edge, where the partitions' M5 pins turn
into the column stages and no through route is planned, and 11 um of cell
rows for the column stages, the clock muxes, ``prs_ctrl`` and the repeaters
of the long buses. The spine is therefore 27 + 2 x 5 + 11 = 48 um high.

Top outline
~~~~~~~~~~~

The top's outline is derived by the floorplan script from the partition's
abstract, read by query:

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Item
     - Derivation
     - Result
   * - Width
     - west strip 24.2 + 4 x 150.2 + 3 channels x 9.7 + east strip 40.0
     - 694.2 um
   * - Height
     - 2 rows x 84.5 + spine 48.1
     - 217.1 um
   * - Area
     - 694.2 x 217.1
     - 0.151 mm2

The east strip is 40 um wide, not the 24 um first estimated. It holds the
egress, with about 3,800 flops, and at 24 um its mouth overflowed in global
routing (3,862 gcell edges short) and detailed routing diverged (runs, Top
placed on the partition's views). The west strip stays at 24 um. The
channels between partitions in a row are 9.72 um, within the 10 um bar.

The ingress and the egress are fenced into 100 um of their strips, centred
on the spine, for placement only. A taller east fence needs more vertical
tracks than the strip has. The fences come off before the clock tree,
because port buffers, clock buffers and repair cells belong to no fence and
would otherwise be kept out of the strips and stacked along the fences'
edges (runs, Top: test modes in the flow, fences off before the tree, gated
scan order).

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Edge
     - Ports
     - Pins
   * - West
     - ``hdr_valid``, ``hdr_ready``, ``hdr_data``, ``hdr_handle``
     - 290
   * - East
     - ``res_valid``, ``res_ready``, ``res_data``
     - 90
   * - South
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n`` and the control port
       (4 + 83), ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out`` (4 + 1 + 1 + 240 + 240)
     - 573
   * - North
     - none
     - 0

The header pins take 120 um of the west edge and the result pins 80 um of
the east edge, both centred on the spine, on M4. That is 2.4 and 1.1 pins per
um against 20.8 tracks per um. The south pins lie on M7 across the whole
edge, 0.64 pins per um against 15.6 tracks per um. ``clk`` sits at the
middle of the south edge with the control port and resets beside it, and
each column's part of the edge carries its 60 chain inputs, 60 chain outputs
and its scan clock.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Top interface
     - Budget, each way
     - Left inside the top
   * - ``hdr_``
     - 612 ps
     - 941 - 612 - 28 = 301 ps
   * - ``res_``
     - 423 ps
     - 941 - 423 - 28 = 490 ps
   * - ``cfg_``
     - 2.0 ns on ``cfg_clk``
     - 2.97 ns
   * - Every port in shift and capture
     - 2.0 ns on the group's scan clock
     - 2.97 ns

Budgets count from the mean clock arrival at the port registers. The 301 ps
after the header pins reach only a flop in the west strip next to them. The
header is then broadcast by one register stage per column.

Partition ports
~~~~~~~~~~~~~~~

Every functional port of the partition runs between a column-stage flop in
the spine and a port register at the partition edge. The top's tree balances
its column stages against the partition's port registers, taking the
partition's insertion delay from its timing abstract, and allows the same
47 ps between them as at the top's ports. That leaves 941 - 28 - 47 = 866 ps
of each cycle to share between the two sides.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Direction
     - Top's share
     - Skew
     - Partition's share
     - Partition budget
   * - Into the partition
     - 471 ps
     - 47 ps
     - 395 ps
     - 518 ps (55%)
   * - Out of the partition
     - 424 ps
     - 47 ps
     - 442 ps
     - 471 ps (50%)

The input side gives the top the larger share, because each header-stage
flop drives the pins of both partitions of its column, one of them across the
spine, while inside the partition an input lands on a port register next to
its pin. The output side is split about evenly. Each share is several times
what a flop, a buffer pair and under 60 um of wire need. The minimum delays
are 0, and the top keeps at least 55 ps (the 47 ps skew and the 8 ps hold
uncertainty) on its own side of each path at FF. These budgets hold in shift
and capture as well, where the group's scan clock reaches both ends.

The chains run from the top's pins straight to the partition, with no column
stage between. In shift and capture the partition's scan ports therefore get
the top's 2.0 ns plus 0.3 ns for the top's wiring, 2.3 ns each way. In func
they are timed at the same share of the period (2.3 / 5.0 x 941 = 433 ps), so
that the chains and the ``scan_en`` tree are repaired at the functional
period.

The top is timed against the partition's abstract and flat across the
hierarchy, not against these budgets, so a mismatch between the levels shows
up there.

Setup is timed at SS (0.63 V, 100 C) with 5% OCV and 28 ps uncertainty, hold
at SS and FF with 8 ps. SLVT stays under 35% of the cells and hold buffers
under 8% of the cell area at each level.

Power and IR
------------

Partitions route on M1 to M6 and bring their supply straps up to M6 as block
pins. The top routes signals on M1 to M7 and builds an M7, M8 and M9 mesh that
lands on the partitions' M6 straps. The supply enters from bumps on a 50 um
grid over the whole outline, alternating VDD and VSS, which the sign-off IR
run takes as the top's sources.

The target is 3% per rail at 1.25 times the peak functional load. Static drop
is linear in current, so at the workload's own power the limit is 3 / 1.25 =
2.4%. The drops of the two levels add, and the 2.4% is split as follows:

- 0.6% for the partition. It is fed over all of its M6 straps and should
  drop about half of that at its estimated 2.6 W/mm2.
- 1.8% for the top. It carries every partition's current from the bumps
  through M9, M8 and M7, and each rail's bumps are 100 um apart along a row.

The workload run is the peak load (seven-label stacks every cycle with table
writes running). The shift workload is a second power variant of each level
with the same limits.

Macro power is added per instance from the figures below. These come from
abstract models and every result that uses them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Level
     - Mode
     - SRAMs
     - Macro power
   * - ``prs_engine``
     - func
     - 4 x 3.0 + 4 x 2.0 mW
     - 20 mW
   * - ``prs_engine``
     - shift
     - 8 x 0.1 mW
     - 0.8 mW
   * - ``prs_top``
     - func
     - 8 partitions x 20 mW
     - 160 mW
   * - ``prs_top``
     - shift
     - 64 x 0.1 mW
     - 6.4 mW

At the top the SRAMs alone draw 160 mW over 0.151 mm2. The kit's Liberty for
both macros already carries internal power (1.345 pJ an edge) and leakage,
worth about 3.0 mW for a 256x64 at full rate, which would count the macros
twice. The power runs therefore read a run-time copy of each macro's Liberty,
made by a script under ``build/``, with its power groups removed.

Figures from the first synthesis
--------------------------------

The partition was synthesized at the slow corner for several context counts
(runs, First synthesis and the number of contexts):

.. list-table::
   :header-rows: 1

   * - ``NUM_CONTEXTS``
     - Partition cells
   * - 12
     - 4,753
   * - 16
     - 5,727
   * - 24
     - 7,296
   * - 32
     - 9,196

No allowed value comes near the planned 22,000 cells, and 32 comes nearest,
so the parameter file sets ``NUM_CONTEXTS`` to 32. At 32 the partition holds
4,202 scan flops. The top synthesizes to about 19,000 cells and 8,092 flops
against the planned 15,000, and about 4,300 of its cells are inverters that
come with scan flops that have only an inverted output. The whole block is
therefore about 93,000 cells at synthesis against the planned 191,000, with
its 64 SRAMs.

The planned size was therefore corrected to the measured one at
``NUM_CONTEXTS`` = 32, because the function is complete at that size and no
logic is added to reach an estimate:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Planned size
     - Measured
   * - ``prs_engine``
     - 22,000 cells
     - about 9,200 cells
     - 9,196 at the first synthesis (runs, First synthesis), 9,188 on the
       frozen RTL (sign-off's synthesized count)
   * - ``prs_top``
     - 15,000 cells
     - about 19,100 cells
     - 19,028 at the first synthesis, 19,076 on the frozen RTL
   * - Block
     - 191,000 cells
     - about 93,000 cells
     - 92,324 on the frozen RTL (sign-off's count over all levels)

The locked cell limits stay at twice the estimates, and utilization is held
to 53% by the project's own floorplan check. The partition's outline
comes from its measured cells and macros at that utilization, and the top's
outline from the partition's abstract (see Floorplan).

Release 1.2: the extension label
--------------------------------

Release 1.2 parses the extension label (XL, 15) and the extended
special-purpose label (ESPL) behind it, as the Interface note gives them
(Parse rules). The change goes in as a functional ECO on the released
partition. The RTL, testbench and model of release 1.1 stay frozen, and
``make`` still builds the release 1.1 databases from them. The ECO's RTL,
model, bench and design descriptions are patches in ``eco/``, which make
applies to a copy under ``build/eco``.

State encoding
~~~~~~~~~~~~~~

Each context already carries two flags that say what its next pass reads:
``inner`` for the inner pass and ``eli`` for the entropy label. Release 1.1
never sets both, since an ELI with S = 1 leads to the inner pass with the ELI
flag clear. Release 1.2 gives that unused pair the meaning "the next entry is
an ESPL":

.. list-table::
   :header-rows: 1

   * - ``inner``, ``eli``
     - Next pass reads
   * - 0, 0
     - a label
   * - 0, 1
     - the entropy label
   * - 1, 0
     - the inner header
   * - 1, 1
     - an ESPL (after an XL)

The encoding adds no flop. A new flag would have cost 32 context flops and one
on each of P1 to P4, each a scan flop stitched into a chain, and the clock
gates of the context banks would have gained a load. With the encoding the
flag travels P1 to P4 in the flops that carry the ELI flag today, the clock
tree and the scan chains stay as released, and the chain map is unchanged.
One context has one pass in flight, so the flags that P0 reads for a pass are
the ones that P5 wrote for the last pass, and a load clears both.

Stages
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Release 1.2
   * - P0 to P1
     - Unchanged. The pair travels as before.
   * - P2 hash
     - Unchanged. The lookup request is ``valid & ~inner & ~eli &
       ~special``, so the ESPL pass reads no bank, commits no table write
       late and holds no issue.
   * - P3 table
     - Unchanged.
   * - P4 decide
     - Decodes the pair into the inner pass, the entropy pass and the ESPL
       pass. The ESPL pass goes through the label pass logic with no lookup,
       so ESPL 7 is an ELI and ESPL 16 and above only count. New terms give
       the XL (a plain label pass of label 15), the reserved ESPL (0 to 6 or
       8 to 15 after an XL) and the XL with S = 1, and the last two set the
       miss flag and end the parse.
   * - P5 update
     - Writes both flags after an XL with S = 0. The miss, too-deep and
       finish bits take the two new miss cases.

The P2 lookup term reads the same flags as in release 1.1, so the
partition's worst path (pick into the read address) and the path from the P2
flags through the lookup into the table commit, the issue hold and the read
enables keep their logic. Both are timed at SS in every mode with OCV and
uncertainty by the partition's sign-off. The new logic lies between the P4
flops and five P5 flops, a path with about 420 ps of slack at SS before the
change.

The ECO
~~~~~~~

The edit (``eco/prs_engine_edit.tcl``) runs on the routed database of
release 1.1 and finds every object by its register name:

- Six gates decode the pair from the inverted outputs of the P4 flops into
  the inner pass, the entropy pass, the ESPL pass and the plain label pass,
  and the ten loads of those outputs in the decision logic move to the
  decoded flags. The scan input of the next flop in each chain stays where
  it is.
- Thirteen gates give the XL, the reserved ESPL and the slow-path term from
  the P4 label bits.
- Five gates patch the D inputs of ``update_finish``, ``update_result[0]``
  (miss), ``update_result[1]`` (too deep), ``update_inner`` and
  ``update_eli``. Each old D net keeps its other loads.

The 24 gates stand in fill cells near their logic. No placed cell moves, and
fill goes back where a run is left part used. The 24 new nets and the 28 nets
that gain or lose a pin are routed again, incrementally. The netlist is
proved equal to the patched RTL (``make eq-eco-prs_engine``).

The ECO's targets, from this plan, are sign-off goals of the partition's ECO
configuration:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - cells added
     - at most 48
     - 24 gates, and at most one fill cell put back beside each
   * - cells removed
     - at most 165
     - fill only, at most one for each of the 141 sites of the gates and one
       more for each gate
   * - cells moved
     - 0
     - every start cell stays
   * - nets rerouted
     - at most 52
     - the 24 new nets and the 28 nets that gain or lose a pin

What stays frozen
~~~~~~~~~~~~~~~~~

The partition keeps its ports, pin shapes and order, outline, macro
placement, clock tree and the place of every start cell, which sign-off's
frozen check compares with the release 1.1 layout. Its netlist and logic
change. The top keeps its netlist, placement and routing. It is signed off
again on the ECO'd partition's GDS and timing views, and its layout would
change only through a scripted top ECO where a report of that run gave a
reason.

Release 1.3: a 1.125 GHz speed grade
------------------------------------

The chip's faster SKU runs the ingress pipelines at 1.125 GHz (888.888 ps).
Release 1.3 is a speed grade of the block for it. The grade keeps the
function, ports, outlines, floorplan, modes and scan stagger of release 1.2,
and both levels are implemented again at the faster clock from synthesis on.
It is a second product of the same source. Release 1.2 stays as it is, and
``make signoff`` still builds and signs it off at 1.0625 GHz.

The function is that of release 1.2, the RTL of release 1.1 with the
release 1.2 patch as the ECO tree holds it, with the same bench, model and
throughput goal. P0 to P5 already fill the six cycles of a pass, so no
register stage can be added inside an engine. The grade is not a timing ECO
on the release 1.2 layout, because the top's broadcast and result links must
be buffered again for the shorter cycle, and that needs a new placement.

Names
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Grade
   * - Sign-off configurations
     - ``signoff/prs_engine_f1125.toml`` and ``signoff/prs_top_f1125.toml``,
       with the fixed limits in ``signoff/prs_engine_f1125.limits.toml`` and
       ``signoff/prs_top_f1125.limits.toml``
   * - Shift power variants
     - ``signoff/prs_engine_f1125_shift.toml`` and
       ``signoff/prs_top_f1125_shift.toml``
   * - Constraints
     - ``constraints/f1125/``, one file per level and mode as for the
       releases
   * - Flow settings
     - ``flow/settings/prs_engine_f1125.tcl`` and
       ``flow/top/settings_f1125.tcl``
   * - Make rules and build folder
     - ``grade/f1125.mk`` and ``build/f1125``
   * - Make targets
     - ``layout-f1125``, ``signoff-f1125``, ``handoff-f1125``,
       ``f1125-cost`` and ``ci-f1125``, and any target of the release flow
       behind ``f1125-`` (``f1125-gds-prs_top``)
   * - Levels, instances, clocks, modes and ports
     - as release 1.2

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Grade
     - Release 1.2
   * - ``clk`` in func
     - 888.888 ps
     - 941.176 ps
   * - Scan clocks in shift and capture, ``cfg_clk``
     - 5.0 ns
     - 5.0 ns
   * - ``hdr_``, each way
     - 612 ps, 249 ps left inside the top
     - 612 ps, 301 ps left inside the top
   * - ``res_``, each way
     - 423 ps, 438 ps left inside the top
     - 423 ps, 490 ps left inside the top
   * - ``cfg_`` and ``scan_``
     - 2.0 ns
     - 2.0 ns
   * - Uncertainty, setup and hold
     - 28 ps and 8 ps
     - 28 ps and 8 ps
   * - OCV
     - 5%
     - 5%
   * - Static IR, partition and top
     - 0.8% and 1.6%
     - 0.6% and 1.8%

The header and result interfaces keep the requirement's times. The grade sits
in the same slot of the chip, so the upstream route past the packet buffer is
as long as before and does not shrink with the clock. The header's 612 ps
becomes 69% of the period instead of 65%, and the time left inside the top
after the header pins falls from 301 ps to 249 ps. For the chip the interface
budgets are the same times as release 1.2's.

The IR target stays 3% per rail at 1.25 times the peak functional load, now
at 1.125 GHz, which is 2.4% at the workload's own power. Release 1.2's
partition measured 0.56% against its 0.6% share, and its drop grows with the
frequency and with any SLVT leakage. The top measured 0.73% against 1.8%
(runs, Release 1.2). We therefore move 0.2% of the split from the top to the
partition.

Partition ports
~~~~~~~~~~~~~~~

The partition's port budgets follow from the top's column stages as in
release 1.2. With 28 ps of uncertainty and 47 ps of skew between a column
stage and a port register, 889 - 28 - 47 = 814 ps of each cycle are shared
between the two sides. The skew stays at release 1.2's 47 ps, a little above
the 44.4 ps (5% of the period) that sign-off now allows at the top's port
registers.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Direction
     - Top's share
     - Skew
     - Partition's share
     - Partition budget
   * - Into the partition
     - 442 ps
     - 47 ps
     - 372 ps
     - 489 ps (55%)
   * - Out of the partition
     - 397 ps
     - 47 ps
     - 417 ps
     - 444 ps (50%)

The budgets keep release 1.2's shares of the period, so a port path of the
partition loses 23 to 25 ps at the grade rather than the whole 52.3 ps. In
func the chains are timed at the scan budget's share of the period, which is
2.3 / 5.0 x 889 = 409 ps at the partition's ports and 2.0 / 5.0 x 889 =
356 ps at the top's.

What the grade costs, measured first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the grade's own layout we timed the routed release 1.2 databases at
the grade's constraints and limits, at both levels and flat, and sorted the
endpoints into classes (runs, Grade 1.125 GHz: cost on the release 1.2
layouts, ``make f1125-cost``). Only functional setup at SS fails. Worst
setup slack at SS in func, in ps:

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Class
     - Partition
     - Top
     - Flat
   * - Partition inside
     - +32.7
     - n/a
     - +32.7
   * - Partition ports
     - +26.5
     - +138.7
     - +143.6
   * - Header
     - n/a
     - -47.6 (289 of 290 bits)
     - -41.1 (290 of 290)
   * - Broadcast
     - n/a
     - +115.5
     - +125.1
   * - Result links
     - n/a
     - +28.8
     - +34.3
   * - Control and scan ports
     - +225.5
     - +25.7
     - -31.9 (4 chain ends into ``scan_out``)

At the top only the header class fails. The partition keeps +26.5 ps instead
of the -2.5 ps that a loss of the whole 52.3 ps would give, because its port
budgets are shares of the period. Flat timing also fails four chain ends into
``scan_out``, whose share of the period shrank from 376 to 356 ps. No class
fails hold in any mode at either corner.

Cells and thresholds
~~~~~~~~~~~~~~~~~~~~

Both levels read the SLVT libraries, and SLVT cells are barred in synthesis,
placement repair, the clock tree and hold repair. Only setup repair at the top
may take them. The flow's setup repair procedure frees them for its own call
and bars them again afterwards. While they are free it holds every hold cell
untouched, because in the first top layout setup repair had swapped hold
cells to SLVT, and hold at FF then failed by 1.8 ps.

The partition keeps SLVT barred in setup repair as well. With SLVT freed its
first layout took 29 SLVT cells for 0.3 ps at route (+29.4 ps against
+29.1 ps without). The SLVT share of each level is measured by the project's
cell-share check against the 35% limit.

Hold repair at the top takes no RVT buffers. From the kit's SS and FF Liberty
at light load, an RVT buffer is 1.9 to 2.0 times slower at SS than at FF and
an LVT buffer 1.7 to 1.8 times. The header pays the SS delay of its hold
cells in setup.

Levers
~~~~~~

We try the levers in this order and judge each at placement or global route
on the worst paths of its class:

1. Synthesis and repair at the grade's clock, with the released RVT and LVT
   cells.
2. SLVT cells in setup repair at the top, on the paths that need them.
3. Placement and clock: the west strip's first stage, the column stages, the
   result links' registers near the east strip, and the clock tree's
   insertion, since a 5% derate costs less on a shorter tree.
4. An RTL change, only where a report of the grade's own runs shows that a
   class cannot close by the levers above.

The one RTL change allowed is a register stage on the spine for the
broadcast or the result links, as a patch on top of release 1.2's, in the
top only. With such a stage a link's credits stay equal to its queue depth,
the order FIFO counts the stage, and every added flop counts against its
stagger group's share (group 3 has room for about 470). The grade's
interface note would then give the cycle figures that change, and they would
join the differences for the chip.

The header class is judged after the clock tree and hold repair and again
after routing. Placement reads it at about +190 ps, because the hold cells
and the clock derate come later.

How each class closes
~~~~~~~~~~~~~~~~~~~~~

The figures below come from the grade's first layouts, with the run of
record's sign-off figure beside them where it differs (make signoff-f1125,
d6abae4; runs, Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - Class
     - What closes it
     - Figure
   * - Partition inside and ports
     - Lever 1 alone, SLVT barred
     - +29.1 ps at route; +25.7 ps at sign-off (run of record)
   * - Broadcast and result links
     - Lever 1, no spine stage
     - pass on release 1.2 at the grade and on the grade's layout
   * - Control and scan ports
     - South ports buffered at the spine edge before placement
     - -23.1 ps into ``scan_out[87]`` at route before the fix, met after
   * - Header
     - Not closed: hold delay from wire, then a repair on the routed wires
     - -11.0 ps at sign-off, 44 bits (pending)

The broadcast and the result links need no spine register stage. The grade
therefore has no RTL change, and the cycle figures of release 1.2 stand.

In the grade's first top layout the chain outputs of the south row ran out
to the west strip and back. Engine 4's chain 7 leaves its partition pin at
x = 88 um, but its 8 repair buffers were legalized at x = 22 um, about
150 ps in all, and ``scan_out[87]`` failed by 23.1 ps at route. Placement had
put the repair buffers over the south partition, where no cell can stand, and
legalization moved them to the nearest free rows, in the west strip. Each
south port now gets its buffer at the spine edge above its pin before
placement (``south_port_buffers`` in the top's settings). The net from the
partition pin then stays in the spine, and one wire crosses the partition on
M7 to the pin. Release 1.2's top has the same detour (``u_engine4``
``scan_out[7]`` runs through x = 22 um) and passes there only because its
period is longer.

Header class
~~~~~~~~~~~~

The header class is the grade's named risk. Its path has no logic. A header
bit runs from its port buffer through hold cells into a port register in the
west strip. The input delay counts from a reference register at the mean
clock arrival, which shares no credited clock path with the port register, so
the 5% derate acts on both whole insertions. On about 580 ps of insertion
this costs about 55 ps of setup at SS and about 30 ps of hold at FF, and the
hold cells that cover the FF hold are paid again at SS in setup.

We judged each lever after the clock tree and hold repair and after routing,
with the flow's timer, setup at SS in func and the worst hold of every mode
and corner. Each layout is a whole build of the top at the grade's clock:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Layout
     - Setup
     - Hold
   * - Release 1.2 at the grade (sign-off, cost record)
     - -47.6 ps
     - +5.3 ps
   * - First grade layout, hold cells swapped to SLVT by setup repair
     - -20.7 ps
     - -1.8 ps
   * - Hold repair with RVT and LVT buffers
     - -59.4 ps
     - +1.4 ps
   * - Hold repair with LVT buffers only
     - -51.9 ps
     - +8.6 ps
   * - Hold delay from wire, 80 um up or down the strip and back
     - -8.9 ps
     - -9.1 ps
   * - The same at 60 um, the two wires held from repair
     - -33.0 ps
     - +3.8 ps
   * - Wire of 80 um, then a repair on the routed wires
     - -8.9 ps
     - +4.3 ps
   * - Wire of 64 um and of 70 um, the same repair
     - -6.6 and -5.2 ps
     - +6.1 and +1.6 ps
   * - Wire of 80 um, the repair also clocking late registers later
     - -8.9 ps
     - +4.8 ps
   * - Kept: wire of 70 um, the repair clocking late registers later, the
       release 1.2 outline
     - -5.8 ps
     - +6.5 ps

The first layout is not kept, because its SLVT hold cells go against the
policy above and it still fails hold.

A wire gives hold delay that varies less between SS and FF than a cell's.
ASAP7 has one set of RC rules, so a routed wire has the same delay at both
corners, while a cell's delay grows 1.7 to 2.0 times from FF to SS. In the
kept layout each header bit leaves a ``BUFx12f_ASAP7_75t_L`` beside its pin,
runs 70 um up or down the west strip and comes back to a second one that
drives the port register. Hold repair then adds cells only for what the wire
does not give. The hold repair before detailed routing works on estimates,
and the wire layout came out up to 9 ps short of hold at SS once extracted,
so the routed design is repaired on extracted wires and its changes routed
again. Held from repair, the two wires kept all their delay but hold repair
then put its cells on the port's own net, in RVT, and setup fell to
-33.0 ps. Clocking late registers later gained little (-8.9 ps at 80 um, with
a smaller total).

The class is still open. Sign-off timing of the kept layout reads -11.0 ps
on 44 of 19,622 endpoints, -110.7 ps in all (``hdr_data[245]`` into
``u_ingress.port_data[277]``), and it stands in the pending list with that
figure. What limits it is the reference register of the input delay: it
sits at the mean clock arrival and shares no credited clock path with the
port register, so the derate on both insertions takes about 55 ps of setup,
and the hold delay that the same bits need at FF is paid again at SS. The
figures of the run of record are in runs, Release 1.3.

The other levers gain too little:

- Moving the port registers' clock earlier within sign-off's port-register
  window (44.4 ps) saves hold cells at FF, but the tree's own delay grows
  about 1.8 times from FF to SS, as the hold cells' does. The setup lost at
  SS nearly cancels the gain, which we estimate at about 4 ps.
- LVT port registers trade 5 ps of setup for 3.6 ps of FF hold time, with no
  net gain.
- The top's tree is balanced against the partitions' insertion, so a shorter
  partition tree would shorten every group. A stronger partition tree did not
  shorten it (latency 124 to 273 ps against 115 to 252 ps) and was dropped.

Power
~~~~~

The requirement's SRAM figures are active power at 1.0625 GHz. At the grade
they scale with the frequency, and shift power is unchanged:

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Level
     - Mode
     - SRAMs
     - Macro power
   * - ``prs_engine``
     - func
     - 4 x 3.18 + 4 x 2.12 mW
     - 21.2 mW
   * - ``prs_engine``
     - shift
     - 8 x 0.1 mW
     - 0.8 mW
   * - ``prs_top``
     - func
     - 8 partitions x 21.2 mW
     - 169.6 mW
   * - ``prs_top``
     - shift
     - 64 x 0.1 mW
     - 6.4 mW

As for the releases these figures rest on abstract models and every result
that uses them is an estimate. Leakage rises with the SLVT cells that setup
repair takes at the top, and the grade's sign-off power run gives the figure
(runs, Release 1.3).

Sign-off and hand-off
~~~~~~~~~~~~~~~~~~~~~

``make signoff-f1125`` rebuilds the grade from a clean checkout and signs off
both levels with their shift variants and the project's own checks. ``make
signoff`` keeps signing off release 1.2. ``make ci-f1125`` takes the grade's
partition through global placement and the scan stitch, with its design
checks and sign-off's early run. ``make handoff-f1125`` writes the grade's
views and chain map, and the integration notes list what differs for the
chip: the clock, the views, the chain map, power and any pins that moved. A
class that three different, well-founded attempts do not close stays on the
pending list with its best figure and its cause, and the rest of the grade
goes on.

Release 1.3.1: the grade's header class closed at its cause
-----------------------------------------------------------

Release 1.3.1 is the same grade with the header class worked on at its
cause: the same function, RTL, ports, outlines, floorplan, macros, pins,
limits and interface times, the top re-implemented from its clock tree on.
The partition is release 1.3's. The figures below were measured on the
release 1.3 top at sign-off (runs, Release 1.3.1), before any new layout.
Each lever gets a predicted gain from measured figures and Liberty tables,
recorded before a layout tries it, and a layout is built only when the
predictions together close the class with margin at SS setup and at SS and
FF hold in every mode.

The header budget
~~~~~~~~~~~~~~~~~

Setup at SS in func, worst bit (ps):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - Release 1.3, measured
     - Release 1.3.1, predicted
   * - period less input delay and uncertainty
     - 248.9
     - 248.9
   * - clocks: reference late against port register early
     - 70.8
     - 70.8
   * - port driver and pin wire
     - 3.0
     - 3.1
   * - hold cells
     - 26.0
     - 0
   * - port buffer (BUFx2, then BUFx12f driving the wire)
     - 31.7
     - 23.5
   * - near wire buffer
     - 23.7
     - 0
   * - wire up and back, turning buffer
     - 64.5
     - about 60, by leg length
   * - driver beside the register
     - 0
     - about 18
   * - setup time (D slew 56.4, then about 11)
     - 40.4
     - 30.2
   * - slack
     - -11.0
     - +13.8 (equal legs)

Hold needs, measured (data delay the header must give, including 8 ps
uncertainty and the hold time): at FF 60.4 in func and 61.4 in shift and
capture; at SS 98.5 and 105.8. A sharp D raises the hold time by about 4 ps
at SS and 5 at FF.

The clock term is not the 5% derates alone. Sign-off's early and late
arrivals at one register differ by 13.7% of the insertion at SS, and the
header registers already arrive 5 to 10 ps after the mean at SS and 3 to 6
after it at FF, with the reference's cells and wire. Building their branch
after the reference's would take that margin away, so lever 1 predicts no
gain and was not built. An insertion cut returns about 0.14 ps a ps at SS on
setup and on SS hold alike; the data-path lever closed the prediction
without it, so lever 3 was not built either.

The data path
~~~~~~~~~~~~~

The port buffer of each header input is a BUFx12f, LVT, and drives a wire up
or down the west strip to a turning buffer, which drives it back to a
BUFx4f beside the port register. Each bit's turning point is set from its
register's place, so that its two legs' squares add to the same sum
(13,500 um2, as placed): a leg's delay grows as its length squared, and
equal sums give every bit the same wire. The legs are held from repair
until the wires are extracted. Hold repair on the extracted wires then puts
a cell beside the register of a bit whose wire came out short, but only
where that leaves the bit 6 ps of setup: at SS a cell costs setup 1.105
times what it gives to SS hold (the derates' ratio), and the SS hold binds
as much as the FF one.

The prediction held for the cells and checks and not for the wires. The
router took different layers for legs of the same length, and their
resistance differed by half, so that bits of the same placed legs ended
24 ps apart at SS. Keeping the legs to two layers made them detour on
crowded tracks. The layouts tried and what each showed are in runs,
Release 1.3.1.

The class is still open: sign-off reads -7.2 ps on 46 bits (release 1.3:
-11.0 on 44), hold +1.3 ps at SS and +8.1 at FF. Every bit's setup slack
plus 1.105 times its SS hold slack is at least 19.2 ps, enough for both
with about 9 ps each if it were split evenly; the wire's spread with the
router's layers, hold cells of 19 to 22 ps and the flow's timer reading the
header's setup about 11 ps better than sign-off keep the layout from
splitting it. The next levers are a step on the routed database that sizes
each bit's driver, turning buffer and hold cell to sit in the middle of its
window by sign-off's own timing, and a cut of insertion, which widens every
bit's window by about 0.29 ps a ps.

Releases 1.2.1 and 1.3.2: control acknowledge and capture skew
--------------------------------------------------------------

Both products get the same change to their top, as an ECO on the routed
database: release 1.2's top (the layout of release 1.1 on release 1.2's
partition) becomes release 1.2.1, and the grade's release 1.3.1 top becomes
release 1.3.2. The partitions, outlines, floorplans, pins, chains, clock
trees and interface times stay as they are.

The control port used to acknowledge a request served in the control
domain from its registered request alone, one cycle after the sample. The
control reset reaches the port two cycles after the pin, so a request that
the requester lowered at the fall could still be acknowledged, and a new
request raised in between took that acknowledge and the old data. The port
now takes a request as held only while the live ``cfg_req`` is high too,
in every term that reads the registered request: the control-domain
acknowledge, the launch into the core domain, the end of a core request and
the return to idle. In the netlist the loads of the request register's QN
move onto one OR gate of QN and the inverted pin (two cells), and the scan
chain stays on QN.

The chip's four scan clocks rise together in capture, and the capture
constraints so far proved hold between the groups against no pin skew at
all. We allow 50 ps between any two of the four pins at SS and at FF, the
same bound as the block's own spread of group insertion, and add it to the
uncertainty of every path from one scan clock to another. Timed so on the
released layouts, the worst such hold ends at FF are the counter read data
from the control core into the columns' read registers, the table broadcast
into column 2 and the done and ready returns, -13.4 ps on release 1.2's top
and -20.1 ps on release 1.3.1's (the project's capture skew timing, openroad's
extraction). The ECO puts hold cells on these ends only, with every other net
and cell held from the repair, to a margin of 8 ps in the router's timer,
which reads hold some 5 ps better than sign-off. Setup through them stays
far from its limit: timed the same way after the ECO, the worst of these
ends keeps 106.1 ps of setup at SS in func on release 1.2.1 and 135.1 ps on
release 1.3.2.

ECO targets, from the ECO's first full run on each top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.3.2
   * - Cells added (two gates and the hold cells)
     - 400
     - 260
   * - Cells removed, resized or moved
     - 0
     - 0
   * - Nets routed again
     - 520
     - 320
