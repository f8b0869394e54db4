Top: scan timing, grid feed points and south pins
=================================================

Four misses of the first routed top (runs, Top routed, first pass) were
worked on in two more builds of the top (commit 4ff0cd9).

- Functional setup failed on ``scan_in`` ports by up to -253 ps. With
  ``scan_en`` at 0 no flop takes its scan input, so sign-off's functional
  constraints now carry a false path from the ``scan_in`` ports, with that
  reason; shift and capture time them on their group's scan clock.
- Shift and capture hold failed on ``scan_in`` and ``rst_n``. The flow's
  constraints timed them against ``clk`` only and dropped hold on the resets,
  so hold repair never saw them. They are now also timed against each
  group's scan clock.
- The router left 28 violations where south-edge pins dropped onto the south
  row's M6. Each south pin is now moved off the M7 tracks that the partitions
  block before it is placed at its short size.
- The grid check found no feed point. The configuration now reads the bump
  list that the flow writes for the current die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (cbef73a)
     - After (4ff0cd9)
   * - Router violations
     - 28, at the south edge
     - 1,948, at the east strip's south corner; none at the edge
   * - Setup, func SS / TT / FF (ns)
     - -0.253 / -0.024 / +0.105
     - +0.016 / +0.110 / +0.161
   * - Hold, func SS / TT / FF (ns)
     - +0.026 / +0.017 / +0.008
     - +0.035 / +0.014 / +0.006
   * - Hold, shift SS / TT / FF (ns)
     - -0.024 / -0.021 / -0.019 (``scan_in[194]``)
     - -0.073 / -0.055 / -0.043 (``cfg_rst_n``)
   * - Hold, capture SS / TT / FF (ns)
     - -0.062 / -0.043 / -0.036 (``rst_n``)
     - -0.073 / -0.055 / -0.043 (``cfg_rst_n``)
   * - Grid
     - fed/VDD and fed/VSS fail
     - passes, 7 of 7

The timing and grid figures are from sign-off's ``slack`` and ``grid`` checks
on the second build; the router count is the router's own report on the
third, whose only change was the pin placement. No sign-off run was made on
the third build.

Two misses remain. The router now leaves a cluster of violations at the east
strip's south corner, where the egress's 170 clock gates and about 250 clock
buffers moved after the constraint change; the cause is not confirmed. In
shift and capture, ``cfg_rst_n`` and the control port's inputs reach group 1
flops, and the flow times them against ``cfg_clk`` only, so their hold on
``scan_clk1`` is never repaired; the likely fix is to give those ports
minimum delays against ``scan_clk1`` in the flow's constraints, as was done
for ``rst_n``. Flat timing across both levels (``make flat-timing-prs_top``)
shows the same hold misses and nothing inside the partitions.

One further build gave the top's functional inputs and ``cfg_rst_n``
minimum delays on their group's scan clock in the flow's constraints. The
router still left 1,869 violations in the same corner, and the flow's own
figures moved the wrong way (slow setup -10.6 ps, fast hold -6.0 ps, against
+16.4 and +6.9), so the change was not kept. Sign-off was not run on that
build.
