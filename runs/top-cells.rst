Top: routed cells by origin
===========================

The top synthesizes to 19,076 cells and its routed netlist holds about twice
that. ``make cells-prs_top`` sorts the routed cells by the names that the
layout scripts and the repair steps give to the cells they add; a cell of
no known origin fails it. Taps and end caps and the eight partitions are
counted apart.

.. list-table::
   :header-rows: 1

   * - Origin
     - a5d20c7
     - 21fb16d
   * - Synthesized logic (kept from the netlist of synthesis)
     - 18,886
     - 18,888
   * - Port buffers, one at each switching port
     - 708
     - 708
   * - Clock trunk and entry buffers
     - 8
     - 8
   * - Clock balancing cells in front of the group muxes and scan entries
     - 76
     - 49
   * - Clock tree buffers
     - 989
     - 970
   * - Setup repair, rebuffering
     - 11,751
     - 11,742
   * - Setup repair, remapped gates
     - 141
     - 136
   * - Slew, load and wire-length repair
     - 1,981
     - 1,981
   * - Hold repair
     - 2,439
     - 2,271
   * - Tie cells
     - 0
     - 0
   * - Scan muxes
     - 0
     - 0
   * - Total without taps and partitions
     - 36,979
     - 36,753
   * - Taps and end caps
     - 5,516
     - 5,516

There are no scan muxes because every flop is swapped for the kit's scan
flop, which holds the mux, and no flop has an asynchronous reset. There are
no tie cells because constant inputs are tied in the netlist.

Where the repair buffers go
---------------------------

The placer's timing-driven mode repairs the design while it spreads the
cells and keeps what it adds: at an overflow of 0.3 it added 906.8 um2 of
buffers (+38.6% of the movable area), and nearly all of the 11,742
rebuffering cells come from that pass. Traced from each driver through the
repair buffers to its loads on the routed top of 21fb16d, the trees of three
or more buffers hold 9,224 of them:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Buffers
   * - Header and table-write broadcast, west strip or control port to three
       or four columns
     - 362
     - 3,747
   * - Result links, into the egress from the columns
     - 272
     - 2,585
   * - ``scan_en``, 8,448 loads
     - 1
     - 522
   * - ``scan_in`` ports over the south row
     - 78
     - 299
   * - One column, several engines, inside the egress, other
     - 446
     - 2,071

The broadcast and the result links cross up to 600 um of spine in one cycle,
and take about ten buffers a net.

Planned chains
--------------

Planning the broadcast instead of leaving it to the repair was tried. Before
global placement each net from the ingress or the control port to three or
four columns became a chain of BUFx4 along the spine, one buffer at each
column but the last on its side of the driver, held in place through global
placement (363 nets, 1,014 buffers). The placer was also tried without its
kept repair (``-keep_resize_below_overflow 0``), with and without the
chains. All builds share the clock tree settings of 21fb16d; figures are the flow's
own timer after routing, SS, func.

.. list-table::
   :header-rows: 1

   * - Build
     - Worst setup (ps)
     - Hold buffers
     - Routed cells
   * - No chains, placer keeps its repair (kept)
     - +10.2
     - 3.34%
     - 36,753
   * - Chains
     - -24.0
     - 3.70%
     - 37,921
   * - No chains, placer keeps no repair
     - -107.3
     - 2.84%
     - 37,035
   * - Chains, placer keeps no repair
     - -21.7
     - 3.51%
     - 37,270

The chains saved nothing that stood out from the variation between builds.
A first trial, whose chain code found only one net and added one buffer, came
out with 293 fewer cells and 10 ps more setup slack than a5d20c7 on the old
clock tree, so one buffer moved the result as much as the whole plan did. The repair at detail placement still rebuffered
the same nets (11,262 cells before, 11,167 with the chains), and the
legalizer moved chain buffers off their columns. Without the placer's own
repair, the later repairs put back the same number of buffers (5,253 for
slew and wire length at placement, 7,003 for setup at detail placement)
and missed setup by 107 ps. Neither change was kept. A broadcast that needs
fewer buffers needs a register stage part way along the spine, which is an
RTL change and stays out while the RTL is frozen.
