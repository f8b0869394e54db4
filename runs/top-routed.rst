Top routed, first pass
======================

The top was taken from placement through a fences stage, the clock tree,
routing, fill and GDS against the partition's views, first at 145.8 x 81.8
um and then at 150.2 x 84.5 um once the partition's core was resized. The
figures below are from the second build (commit cbef73a).

East strip and fences
---------------------

With the planned 24 um east strip the placed top was 3,862 gcell edges short
of tracks, tightest at the mouths of the strips, and detailed routing diverged
past 200,000 violations. A wider west strip and taller fences did not help.
Only the strip units' registers carried their unit's name, so their logic was
placed outside the fences and every connection crossed the strip's mouth. A
fences stage now pulls that logic into its fence (2,834 cells), and the east
strip is 40 um wide. Overflow then fell to 75 edges after placement and 58
after the fences stage; the router ended at 28 violations.

Repair at global route had added 10,800 buffers over the partitions for
slew margins that no limit asks for; it is now limited to setup by sizing.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - Cells
     - Hold buffers
   * - clock tree
     - -360.4 / -4,450
     - +20.2
     - +6.2
     - 36,360
     - 3.5%
   * - global route, after repair
     - -245.7 / -3,500
     - +38.3
     - +9.2
     - 38,670
     - 6.6%
   * - detailed route, extracted
     - -195.5 / -2,349
     - +21.5
     - +4.8
     - 38,670
     - 6.6%

Every negative setup slack is a path from a ``scan_in`` port, into the
control port's scan inputs (about -0.19 ns) or into ``u_engine0``'s chains
(-0.14 to -0.16 ns), timed in functional mode.

Clock groups
------------

One trunk runs from ``clk`` to the four group muxes, which sit mid-spine under
their columns; delay cells ahead of the muxes balance the groups, and the
``scan_clk[g]`` entries are matched to the trunk. Group insertion on the
routed top, from the group skew check (ps, no derates):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Group 0
     - Group 1
     - Group 2
     - Group 3
     - Spread
   * - SS functional
     - 491.4
     - 505.6
     - 497.7
     - 515.5
     - 24.1
   * - SS test
     - 569.9
     - 601.6
     - 576.3
     - 588.6
     - 31.7
   * - FF functional
     - 292.1
     - 298.1
     - 293.3
     - 305.3
     - 13.2
   * - FF test
     - 327.3
     - 335.2
     - 328.0
     - 337.7
     - 10.3

The spread is within 50 ps at both corners, and the closest adjacent shift
edges are 1,095.7 ps apart at SS and 1,171.7 ps at FF (bar 1.0 ns).

Sign-off runs
-------------

Timing (previous build, old partition views) passed ``electrical``,
``clocks`` (port registers 17.8 ps from the mean at SS, 13.0 ps at FF),
``sdc``, ``constrained`` and ``exceptions``, and failed ``slack``::

    fail setup/func/SS   -0.253 ns, 50 of 19,622 endpoints: scan_in[195] into u_ctrl.u_port SI, u_engine0 scan inputs
    fail setup/func/TT   -0.024 ns
    fail hold/shift/*    -0.024 / -0.021 / -0.019 ns at SS / TT / FF: scan_in[194] into a control-port SI
    fail hold/capture/*  -0.062 / -0.043 / -0.036 ns: rst_n into u_core_reset.u_sync.stage1

Layout (current build) passed ``placement`` and ``macros`` and failed
``routing`` (14 V6 cut-spacing and 14 M6 shorts where south-edge pins drop
onto the south row's M6) and ``grid`` (``fed/VDD``, ``fed/VSS``: the
configuration names no bump sources yet).

Not run on this build: timing, power, IR drop, DRC and LVS, and no whole
sign-off run of the top.
