Top: header margin and clock insertion
======================================

The run of record at a5d20c7 met the header inputs with 3.0 ps of setup at
SS (``hdr_handle[23]`` into ``u_ingress.port_data[23]``), and every header bit
carried four or five hold cells. Both sides of that path hang on the core
clock's insertion delay, because the port delays count from the mean clock
arrival at the registers and the 5% derate acts on the whole tree at both
ends.

Components
----------

Worst header setup path at SS, func, and worst header hold path at FF, from
sign-off's timing reports (ps). The input delay lands on the late (setup) or
early (hold) arrival of the reference pin, a register at the mean arrival
that sign-off picks at each corner.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup SS, a5d20c7
     - Setup SS, 21fb16d
     - Hold FF, a5d20c7
     - Hold FF, 21fb16d
   * - Path
     - ``hdr_handle[23]`` to ``port_data[23]``
     - ``hdr_data[79]`` to ``port_data[111]``
     - ``hdr_data[241]`` to ``port_data[273]``
     - ``hdr_handle[27]`` to ``port_data[27]``
   * - Reference pin
     - ``u_egress.in_data[1]``
     - ``u_ingress.credit[4][0]``
     - ``u_ingress.skid_data0[141]``
     - ``u_egress.g_order[33].engine[2]``
   * - Reference arrival (late for setup, early for hold)
     - 632.3
     - 571.4
     - 316.2
     - 293.9
   * - Input delay
     - 612.0
     - 612.0
     - 0.0
     - 0.0
   * - Port buffer and pin wire
     - 41.6
     - 41.3
     - 15.8
     - 16.6
   * - Hold cells
     - 163.9 (5)
     - 146.1 (4)
     - 55.5 (4)
     - 52.8 (3)
   * - Capture clock at the port register (early for setup, late for hold)
     - 557.8
     - 499.0
     - 362.6
     - 342.7
   * - Uncertainty
     - 28.0
     - 28.0
     - 8.0
     - 8.0
   * - Setup or hold time
     - 18.2
     - 20.8
     - 7.6
     - 4.9
   * - Slack
     - +3.0
     - +20.4
     - +9.3
     - +7.8

Of the 74.5 ps between the reference's late arrival and the capture's early
one at SS before the change, the derate accounts for 59 ps (5% of about 600
ps at each end) and the rest is real skew of the port register against the
mean. At FF the same gap, 46.4 ps, holds 34 ps of derate. Hold at FF needs
about 47 ps of delay after the port buffer, which the hold cells give at
11 to 14 ps each, and each costs 28 to 37 ps at SS, so the hold repair takes
2.5 times its FF gain out of the setup side.

Clock tree
----------

The trunk and the group trees made the insertion. Group 3, with the egress's
3,781 registers, had a tree 12 levels deep (path depth 5 to 12 in the
builder's log) built from BUFx4 to BUFx12, and came to 763 ps at the tree
stage's estimate; groups 0 to 2 were then padded to it with 16 balancing
cells in front of their muxes. The clock pin's wire to the root buffer is
about 110 um of M7 and the trunk runs 160 um to each branch, all at the
default width.

The change, in the clock tree stage only:

- the tree builder may use BUFx16f and BUFx24 as well, and clusters up to 32
  registers within 50 um at the lowest level;
- the trunk's root and branch buffers are BUFx24.

A rule of four widths and twice the spacing on M4 to M7 for the clock
entries and the trunk was tried as well and dropped (below).

Each step was judged at the clock tree stage and after routing, in builds of
their own, with the flow's timer (route stage, SS, func):

.. list-table::
   :header-rows: 1

   * - Build
     - Tree stage group insertion (ps)
     - Worst setup (ps)
     - Header setup (ps)
     - Hold buffers
     - Cells
   * - a5d20c7
     - 763 after trims to 771
     - -4.9
     - +5.2
     - 3.52%
     - 36,979
   * - stronger buffers
     - 724
     - +7.5
     - not measured
     - 3.86%
     - 37,050
   * - stronger buffers and clusters of 32 (kept)
     - 702
     - +10.2
     - +13.2
     - 3.34%
     - 36,753
   * - the same, with the wide entry and trunk (dropped)
     - 702
     - +7.2
     - not measured
     - 3.03%
     - 36,573

Sign-off's own timing (``--only slack,clocks,electrical,sdc``) of the kept
build gave the header +20.4 ps of setup at SS and +7.8 ps of hold at FF, and
of the build with the wide rule +17.7 and +3.8 ps. The wide rule also left
two router violations at the ``cfg_clk`` pin, a cut spacing on V6 and a short
to ``u_engine5`` on M6, where the wide wire left M7 over the partition, so it
was dropped although its test-mode spread was smaller (25.2 ps at SS against
40.6).

Group skew on the kept build:

.. list-table::
   :header-rows: 1

   * - Figure
     - a5d20c7
     - 21fb16d
   * - Group insertion at SS, func (ps)
     - 518.4 to 536.5
     - 455.0 to 462.8
   * - Spread at SS / FF, func (ps, limit 50)
     - 18.1 / 11.1
     - 7.8 / 7.3
   * - Spread at SS / FF, test (ps, limit 50)
     - 36.0 / 14.7
     - 40.6 / 14.3
   * - Closest adjacent shift edges at SS / FF (ns, limit 1.0)
     - 1.180 / 1.210
     - 1.176 / 1.206

How much is the settings' own
-----------------------------

The tree builder answers small changes of placement with quite different
trees. A build with the old settings on a placement that differed by one
buffer (the first, broken trial of the broadcast chains in runs, Top:
routed cells by origin) came to 449.3 to 467.4 ps at SS and 18.1 ps of
spread, with 36,686 routed cells and +5.2 ps of setup in the flow's timer.
So part of the old tree's depth was the builder's answer to that one
placement. The comparison above is on the same placement (the kept build's
placement equals a5d20c7's), where the change took 58 to 74 ps out of every
group at SS; it is not shown to hold on other placements.

What did not help
-----------------

- With the wider entry the port check of the top's timing view still read
  10 to 13 ps off sign-off's at every corner. That offset turned out to be
  the check counting the entry wire twice (runs, Top hand-off views), which
  a wider wire does not remove.
- Header hold stays thin, because the hold cells that make it are what cost
  the setup side. A cut of insertion gains both sides, but only by 5% of what
  it removes.

The whole sign-off of the kept build is the run of record (runs, Top
sign-off).
