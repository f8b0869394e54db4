Top: test modes in the flow, fences off before the tree, gated scan order
=========================================================================

The top of commit 283e693, rebuilt unchanged at the start of this work,
again left 1,952 router violations, with 3,069 tracks of global-route
overflow on 2,655 gcell edges. Three causes were found in its database, and
each was fixed in the flow (commit aca993c). The top then routed with no
violation.

Causes
------

- **Fences pushed new cells to their edges.** The strip fences are regions
  whose members are the strip units' cells. Port buffers, clock buffers and
  repair cells are created later and belong to no fence, and the legalizer
  keeps a cell that is in no fence out of every fence. The header port
  buffers therefore sat at x = 24.2 um, in the spine beyond the west strip,
  24 um from their pins, and every header bit crossed the strip's mouth
  three times (pin, hold cells in the spine, port buffer, back to its flop
  at x = 11 um). In the east strip about 300 clock buffers lined the fence's
  top edge and its west edge, where the congestion map showed a line of
  vertical overflow across the whole strip. The fences now come off at the
  start of the clock tree stage, once every strip cell is placed.
- **The flow did not time shift and capture.** The flow's SDC timed the
  scan ports, ``scan_en`` and ``rst_n`` against the scan clocks with
  ``-add_delay`` beside their functional delays. The router's timer drops
  the reference pin's clock latency from such a delay, so these inputs
  looked 370 ps early: hold repair put 20 cells on ``scan_en`` and 24 on
  ``rst_n`` (432 and 479 ps of slack left in capture), while the control
  port's inputs, which the flow timed on ``cfg_clk`` alone, kept their
  -73 ps in shift and capture. From the clock tree on, the flow now reads
  sign-off's shift and capture constraints as modes of their own, each at
  both corners, and the scan-clock port delays are gone from the flow SDC.
- **Chain links between clock gates.** Chains were cut by position only, so
  consecutive flops often sat behind different clock gates. The gated trees
  differ by up to 60 ps at FF (for example ``g_queue[1]`` against
  ``g_queue[0]``), and hold repair put a buffer or more on 1,750 chain
  links. The chains now keep each gate's flops together, ordered by the
  gate's position.

Also tried and dropped: a 160 um east fence in place of 100 um doubled
the overflow at the fence stage (1,322 edges short against 376), as the
egress then needs more vertical tracks than the strip has.

Results
-------

Figures are the flow's own: global route overflow and the router's count,
and slack from its reports (estimated wires before routing, extracted
after). Hold buffers are the share of the top's cell area.

.. list-table::
   :header-rows: 1

   * - Build
     - Overflow (tracks / edges short)
     - Router violations
     - Hold buffers after the tree
     - Hold, worst mode and corner
   * - 283e693 as it was
     - 3,069 / 23
     - 1,952
     - 3.17%
     - control port inputs -73 ps in shift at SS (sign-off, earlier build)
   * - gated chain order
     - 2,657 / 22
     - stopped at 3,498 in round 7
     - 1.97%
     - not timed in shift
   * - and shift and capture as modes
     - 1,918 / 11
     - not routed
     - 2.09%
     - -0.9 ps shift, FF (after the global-route repair)
   * - and fences off before the tree (aca993c)
     - 12 / 9
     - 0
     - 2.37%
     - +5.3 ps shift and capture, FF (routed)

On the last build the detailed route took 108 s against 670 s, setup in
functional mode reads -5.5 ps at SS in the flow (``scan_out`` ports on their
functional budget), and hold buffers are 3.52% of the cell area when routed,
against 7.02% before. The sign-off run on this build is recorded in runs,
Top sign-off.
