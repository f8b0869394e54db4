Integration
===========

Salvadora-PRS is delivered as one hard block, ``prs_top``, that contains eight
placed copies of the parse-engine partition ``prs_engine``. The chip has four
of these blocks, one per ingress pipeline. The block's ports, registers and
parse rules are given in the Interface note. These notes cover what the chip
needs beyond that to place, time, power and test the block.

Hand-off
--------

The Makefile builds every view from a clean checkout. None of them is kept in
the repository.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - ``prs_top`` (``make gds-prs_top scan-map-prs_top``)
     - ``prs_engine`` (``make gds-prs_engine views-prs_engine``)
   * - GDS
     - ``build/prs_top/final/prs_top.gds``, the eight partitions merged
     - ``build/prs_engine/final/prs_engine.gds``
   * - LEF
     - not built
     - ``build/prs_engine/views/prs_engine.lef``: outline, pins and
       routing blockages
   * - Liberty
     - not built
     - ``prs_engine_{slow,typical,fast}.lib`` beside the LEF, one corner a
       session
   * - Netlist
     - ``build/prs_top/final/prs_top.v``, partitions as instances
     - ``prs_engine.v`` beside the LEF
   * - SPEF
     - not built by the flow; sign-off extracts its own
     - ``prs_engine_{slow,typical,fast}.spef`` beside the LEF
   * - SDC
     - ``constraints/prs_top_{func,shift,capture}.sdc``
     - ``constraints/prs_engine_{func,shift,capture}.sdc``
   * - Chain and stagger-group map
     - ``build/prs_top/scan_map/scan_map.txt`` and ``scan_map.csv``: every
       chain of both levels
     -

The chip sees the block as a whole, so the top's own timing and abstract
views are left for the chip's flow to write from the final database; sign-off
times the top flat on its extracted parasitics.

The chain and stagger-group map is for the chip's test controller. For every
chain it gives the top port bits, the stagger group and scan clock, the
length and the flops in shift order. It also states the shift offsets and the
``scan_en`` rule of `Scan`_.

Floorplan
---------

The outline is a rectangle of 694.2 x 217.1 um (0.151 mm2), fixed with the
RTL freeze (runs, RTL freeze). The block uses every layer up to M9 over its whole outline.
Signals route on M1 to M7 and power on M8 and M9, so chip routing must not
cross the outline.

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
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, every ``cfg_``
       port, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 445
     - M7
   * - North
     - none
     - 0
     -

The header pins take a 120 um stretch of the west edge and the result pins an
80 um stretch of the east edge, both centred on the spine between the rows. On
the south edge ``clk`` sits at the middle, with the control port and the
resets beside it. The 44 chain inputs, 44 chain outputs and the scan clock of
stagger group g sit under column g, counted from the west. The header source
should sit west of the block and the result sink east of it, because the
header budget leaves little time on the chip side.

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

``scan_mode`` is static within a mode and selects, for each stagger group, the
functional clocks or that group's scan clock. Inside, one balanced trunk
carries ``clk`` to the four groups, and the group insertion delays agree
within 50 ps at SS and FF. The insertion delay from each clock pin is given in
the Liberty model, and the chip's tree should balance ``clk`` at the pin
against it.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each is
synchronized inside in its own domain. Every flop has a synchronous reset, so
``clk`` and ``cfg_clk`` must run while their reset is low, and a reset must
stay low for at least one period of its clock. Either reset may be asserted
alone at any time, and the Interface note (Resets) gives what each does. The
resets need no order at power-up.

While the block is in reset, and during the table clear walk that follows a
core reset, ``hdr_ready`` and ``res_valid`` stay low and the control port
acknowledges no request that needs the core. The upstream stage must simply
wait for ``hdr_ready``.

In test the synchronizers are bypassed, so both reset pins act directly as
synchronous resets on the scan clocks and are timed with the 2.0 ns scan
budget.

Scan
----

The block has 240 chains (Interface, Scan chains) in four stagger groups of
60. A group is one column of the floorplan and holds two partitions and the
top's flops around them. Every chain lies within one group, holds at most 250
flops and is clocked by its group's scan clock, and no group holds more than
30% of the scan flops. The package and the tester supply limit how many flops
may switch on one edge, so the groups shift on four clock phases:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Group
     - Scan clock
     - Rising edge in the 5.0 ns shift period
   * - 0
     - ``scan_clk[0]``
     - 0 ns
   * - 1
     - ``scan_clk[1]``
     - 1.25 ns
   * - 2
     - ``scan_clk[2]``
     - 2.5 ns
   * - 3
     - ``scan_clk[3]``
     - 3.75 ns

Adjacent group edges must stay at least 1.0 ns apart inside the block at both
corners; on the routed top the closest pair is 1.10 ns apart at SS and 1.17
ns at FF, measured by the group skew check. The test controller must drive the
four phases from their own ports.

``scan_en`` may change only inside a full period (5.0 ns) in which all four
scan clocks stay low, and at most 2.0 ns after that period starts. A test
pattern therefore runs as follows:

1. Set ``scan_mode`` to 1 and ``scan_en`` to 1, then shift the pattern in on
   the staggered phases. ``rst_n`` and ``cfg_rst_n`` stay high while
   shifting: with the synchronizers bypassed they reach flops of every group,
   which no single staggered clock can time.
2. Hold all scan clocks low for one period and lower ``scan_en`` in it.
3. Pulse all four scan clocks together once to capture.
4. Hold all scan clocks low for one period and raise ``scan_en`` in it.
5. Shift the result out, overlapped with the next pattern in.

Port timing
-----------

Budgets are input and output delays outside the block, counted from the mean
clock arrival at the port registers. They assume a ``BUFx2_ASAP7_75t_R``
driving every input and a load of 4 fF on every output.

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
       ``scan_out``), all four for ``scan_en``

Minimum input and output delays are 0. ``rst_n`` and ``cfg_rst_n`` are
asynchronous in func.

Power
-----

The supply enters from bumps at a 50 um pitch over the whole outline. Each
bump's neighbours along a row or a column are of the other rail, so the bumps
of one rail are 100 um apart along a row. The array is centred on the outline,
with as many whole pitches as fit. On the first outline estimate that is 13
columns by 4 rows, at x = 47 + 50 i um and y = 33 + 50 j um from the lower
left corner, with VDD where i + j is even, 26 bumps for each rail. The bump
positions are handed off with the layout. The block's M7, M8 and M9 mesh lands
on these bumps, and no other supply connection is needed.

Static IR drop is held to 2.4% per rail inside the block, from the bumps down,
at the power of its peak functional workload (seven-label stacks every cycle
with table writes running), and on the shift workload. That is the 3% target
at 1.25 times the peak load. The chip's supply network must therefore deliver
the full supply at the bumps.

The SRAMs alone draw 160 mW in func and 6.4 mW in shift, estimates from
abstract models. The block's total power comes from the power runs of the
workload at both levels.

.. note::

   To be set from the first power run: total power of the block in func and
   in shift, per rail.
