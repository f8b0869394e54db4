Top placed on the partition's views
===================================

The top was first placed against an abstract of the planned partition size
(154 x 84 um). Setup at SS failed by 78 ps, and every failing path started at
``scan_en``: the flow's constraints timed it against the core clock with 376
ps of input delay, so the placer and the repair built a fast ``scan_en`` tree
to 8,000 scan flops, which no mode needs. The functional paths had 24 ps to
spare.

The fix was in the flow's constraints only. They now define the four scan
clocks beside ``clk``, as physically exclusive to it (the group muxes pass one
or the other), and time ``scan_en`` against each scan clock with the 2.0 ns
scan budget, as capture mode does. Sign-off's mode constraints were not
changed.

The second run used the partition's own views (145.8 x 81.81 um) and gave an
outline of 660.96 x 211.68 um. Setup at SS met with 45.7 ps to spare, with
the header broadcast from the west strip to column 3 (about 600 um in one
cycle) among the worst paths::

    worst slack max 45.7
    wns max 0.0
    tns max 0.0
    Design area 100665 um^2 72% utilization.

The placement's global route left 3,862 gcell edges short of tracks, at most 5
tracks on one edge, with 0.2% of the die over capacity. The tightest spot is
the corner of the west strip and ``u_engine4``. This must be removed before
detailed routing; it was not yet diagnosed at this stage.
