Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV derates and 28 ps of setup
uncertainty; before the clock tree the clocks are ideal. Cell counts leave out
taps, end caps and fill. Overflow is the global router's count of gcell edges
short of tracks. The record of each run is the file named in the first column.
The RTL freeze and the top outline that goes with it are recorded in
`rtl-freeze`_.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `first-synthesis`_
     - prs_engine
     - 657635d
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,727 (16 contexts), 9,196 (32)
     - 5,426 at 32, macros included
   * - `engine-placed`_
     - prs_engine
     - 46af9c3
     - detailed placement
     - 0 (worst slack +60.6)
     - 0
     - not run
     - not run
     - not run
     - 9,196 synthesized
     - 5,950 placed, 54.5% of the core
   * - `top-placed`_
     - prs_top
     - 4bdb575
     - detailed placement
     - 0 (worst slack +45.7)
     - 0
     - not run
     - 3,862 edges, max 5 tracks
     - not run
     - 19,028 synthesized
     - 100,665 placed, 72% of the core
   * - `engine-routed`_
     - prs_engine
     - 2b884b6, 4dcecbc
     - GDS and views
     - 0 (worst slack +60.2, then +76.5 with the denser macro grid)
     - 0
     - +8.5 at FF
     - 0 after routing
     - 0
     - 12,300 routed
     - 2,375 cells, 56.3% of the core
   * - `engine-signoff`_
     - prs_engine
     - 124ea90
     - sign-off, SIGNOFF PASS
     - 0 (setup slack +50.6)
     - 0
     - +8.4
     - 0
     - 0
     - 12,521 placed
     - 2,391 cells, 52.9% of the core
   * - `top-routed`_
     - prs_top
     - cbef73a
     - GDS
     - -195.5
     - -2,349
     - +4.8 at FF
     - 58 edges after fences
     - 28
     - 38,670 (partitions aside)
     - 6,022 cells
   * - `top-fixes`_
     - prs_top
     - 4ff0cd9
     - GDS
     - 0 (setup slack +16 in func)
     - 0
     - -73 in shift and capture
     - not recorded
     - 1,948
     - not recorded
     - not recorded
   * - `top-fixes`_ (extra minimum delays, not kept)
     - prs_top
     - working copy on bed93ee's parent, reverted
     - GDS
     - -10.6 (flow's own figure)
     - -40
     - -6.0 at FF (flow's own figure)
     - not recorded
     - 1,869
     - 39,027 (partitions aside)
     - 6,103 cells
   * - `top-congestion`_ (283e693 rebuilt)
     - prs_top
     - 283e693
     - GDS
     - not recorded
     - not recorded
     - not recorded
     - 3,069 tracks, 23 edges
     - 1,952
     - not recorded
     - not recorded
   * - `top-congestion`_ (gated chain order)
     - prs_top
     - working copy of 283e693 with the chain order of aca993c
     - detailed route, stopped
     - -186.2 (flow's own figure, after the global-route repair)
     - -1,966
     - not timed in shift
     - 2,657 tracks, 22 edges
     - 3,498 in round 7 when stopped
     - 36,930 (partitions aside)
     - 5,922 cells
   * - `top-congestion`_ (160 um east fence, dropped)
     - prs_top
     - working copy of 283e693 with the chain order of aca993c
     - fence stage, stopped
     - not recorded
     - not recorded
     - not recorded
     - 1,322 edges short at the fence stage, against 376
     - not routed
     - not recorded
     - not recorded
   * - `top-congestion`_ (shift and capture as modes)
     - prs_top
     - working copy of aca993c without the fence change
     - global route
     - -72.1 (flow's own figure)
     - -1,650
     - -0.9 in shift at FF (flow's own figure)
     - 1,918 tracks, 11 edges
     - not routed
     - 36,850 (partitions aside)
     - 5,955 cells
   * - `top-congestion`_ (fences off before the tree)
     - prs_top
     - aca993c
     - GDS
     - -5.5 (flow's own figure, ``scan_out``)
     - -42
     - +5.3 in shift and capture at FF (flow's own figure)
     - 12 tracks, 9 edges
     - 0
     - 36,979 (partitions aside)
     - 5,919 cells
   * - `top-signoff`_ (first whole run, stopped)
     - prs_top
     - aca993c
     - whole sign-off; structure, equiv, rtl, gatesim and power failed on
       268 loops through port nets
     - not reached
     - not reached
     - not reached
     - n/a
     - not reached
     - 36,979 (partitions aside)
     - 5,919 cells
   * - `top-signoff`_ (second whole run)
     - prs_top
     - fe68e21 (top of aca993c with the port-net fix)
     - whole sign-off
     - 0 (setup slack +3.0 in func)
     - 0
     - +6.3 in shift and capture at FF
     - n/a
     - 0 (sign-off routing and DRC)
     - 36,979 (partitions aside)
     - 5,919 cells
   * - `top-signoff`_ (three runs of chosen checks)
     - prs_top
     - working copies of fe68e21's configuration
     - power and ir; structure, equiv, rtl and crossings; constrained,
       crossings, exceptions, sdc and slack
     - 0 (setup slack +3.0)
     - 0
     - +6.3
     - n/a
     - n/a
     - n/a
     - n/a
   * - `top-signoff`_ (make signoff)
     - both levels
     - a5d20c7
     - whole sign-off; PASS partition, OPEN top (crossings, tool)
     - 0 (setup slack +3.0 top, +50.6 partition)
     - 0
     - +6.3 top, +8.4 partition
     - n/a
     - 0 at both levels
     - 36,979 top (partitions aside), 12,521 partition
     - 5,919 top cells, 2,391 partition cells
   * - `top-header-margin`_ (stronger clock buffers)
     - prs_top
     - trial on 68dc0c9
     - routing
     - +7.5
     - 0
     - +12.2 at FF
     - not recorded
     - not recorded
     - 37,050
     - 5,903
   * - `top-header-margin`_ (and clusters of 32, kept)
     - prs_top
     - 21fb16d
     - routing
     - +10.2
     - 0
     - +11.5 at FF
     - not recorded
     - 0
     - 36,753
     - 5,886
   * - `top-header-margin`_ (and a wide clock entry, dropped)
     - prs_top
     - 3d5746d
     - routing
     - +7.2
     - 0
     - +10.5 at FF
     - not recorded
     - 2
     - 36,573
     - 5,862
   * - `top-cells`_ (first chain trial, one buffer, old tree)
     - prs_top
     - trial on 68dc0c9
     - routing
     - +5.2
     - 0
     - +9.2 at FF
     - not recorded
     - 0
     - 36,686
     - 5,838
   * - `top-cells`_ (broadcast chains)
     - prs_top
     - trial on 68dc0c9
     - routing
     - -24.0
     - -156.8
     - +7.7 at FF
     - not recorded
     - 0
     - 37,921
     - 5,899
   * - `top-cells`_ (chains and wide entry)
     - prs_top
     - trial on 68dc0c9
     - routing
     - -10.9
     - -10.9
     - +7.3 at FF
     - not recorded
     - 2
     - 38,278
     - 6,137
   * - `top-cells`_ (placer keeps no repair)
     - prs_top
     - trial on 68dc0c9
     - routing
     - -107.3
     - -286.7
     - +6.1 at FF
     - not recorded
     - not recorded
     - 37,035
     - 6,127
   * - `top-cells`_ (chains, placer keeps no repair)
     - prs_top
     - trial on 68dc0c9
     - routing
     - -21.7
     - -1,850.5
     - +3.4 at FF
     - not recorded
     - not recorded
     - 37,270
     - 6,045
   * - `top-signoff`_ (make signoff, release 1.0)
     - prs_engine and prs_top
     - 67a5e34
     - sign-off, partition SIGNOFF PASS, top SIGNOFF OPEN (crossings)
     - 0 (setup slack +20.4 top, +50.6 partition)
     - 0
     - +7.8 top, +8.4 partition
     - n/a
     - 0 at both levels
     - 36,753 top (partitions aside), 12,521 partition
     - 5,886 top cells, 2,391 partition cells
   * - `release`_ (partition)
     - prs_engine
     - e217037
     - release, SIGNOFF PASS
     - 0 (+50.6)
     - 0
     - +8.4
     - n/a
     - 0
     - 12,521
     - 2,391
   * - `release`_ (top)
     - prs_top
     - layout of 21fb16d, tree at 67a5e34
     - release, SIGNOFF FAIL on the crossings row alone
     - 0 (+20.4)
     - 0
     - +7.8
     - n/a
     - 0
     - 36,753
     - 5,886
   * - `top-views`_ (view check at 3.3 ps)
     - prs_top
     - cb3fbcb on the layout of 21fb16d
     - hand-off views, Liberty at SS, TT and FF against sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release`_ (crossings check alone, signoff 1.6d)
     - prs_top
     - 9f324c4
     - crossings only, still a tool error in capture
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release`_ (bench of e217037, function checks)
     - prs_top
     - e217037
     - design, bench, coverage, mutants, gatesim: pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `partition-abstract`_ (every pin group within 1.9 ps, all pessimistic)
     - prs_engine views in prs_top
     - e81cced
     - partition views against flat timing at SS, FF and TT
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `partition-abstract`_ (quick sign-off of the rebuilt top)
     - prs_top
     - e81cced
     - sign-off slack, electrical and crossings
     - 0 (setup slack +4.7, header input)
     - 0
     - +5.3 at FF
     - n/a
     - not run
     - 42,550 routed with taps
     - n/a
   * - `release-1.1`_ (make signoff, SIGNOFF PASS)
     - prs_engine
     - 3a7d1e1
     - sign-off from a clean checkout
     - 0 (setup slack +50.6)
     - 0
     - +8.4
     - 0
     - 0
     - 9,188 synthesized
     - 12,696 um2 die
   * - `release-1.1`_ (make signoff, SIGNOFF OPEN on crossings)
     - prs_top
     - 3a7d1e1
     - sign-off from a clean checkout
     - 0 (setup slack +4.7, header input)
     - 0
     - +5.3 at FF
     - 0
     - 0 on 308 of 1,540 windows
     - 19,119 synthesized, 37,026 placed
     - 150,702 um2 die
   * - `release-1.1`_ (signoff run --release)
     - prs_engine, prs_top
     - 3a7d1e1
     - release bars: prs_engine SIGNOFF PASS; prs_top SIGNOFF FAIL on the crossings row alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `eco-extension-label`_ (trial ECO runs that failed: a loop through
       the decoding gates, a gate named as its net, one neighbour net moved
       by the router)
     - prs_engine
     - work tree before dd725fc
     - ECO stage and trial sign-off runs; each fault mended before the
       commit
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router violations; 53 nets rerouted against a target of 52
     - 24 added
     - n/a
   * - `eco-extension-label`_ (ECO of release 1.2, flow and proof)
     - prs_engine
     - 94ab3e2
     - ECO on the routed database: 24 gates, 52 nets rerouted, no cell
       moved
     - 0 (the change's paths +292.0 setup)
     - 0
     - +29.3 on the change's paths (FF)
     - n/a (incremental)
     - 0 router violations
     - 24 added, 12,545 placed
     - 12,696 um2 die
   * - `release-1.2`_ (make signoff, SIGNOFF PASS)
     - prs_engine (ECO)
     - 94ab3e2
     - sign-off from a clean checkout
     - 0 (setup slack +49.8)
     - 0
     - +8.5
     - 0
     - 0
     - 9,292 synthesized (patched RTL)
     - 12,696 um2 die
   * - `release-1.2`_ (make signoff, SIGNOFF OPEN on crossings)
     - prs_top on the ECO'd partition
     - 94ab3e2
     - sign-off from a clean checkout
     - 0 (setup slack +4.7, header input)
     - 0
     - +5.3 at FF
     - 0
     - 0 on 308 of 1,540 windows
     - 19,119 synthesized, 37,026 placed (frozen)
     - 150,702 um2 die
   * - `release-1.2`_ (signoff run --release)
     - prs_engine, prs_top (ECO)
     - 94ab3e2
     - release bars: prs_engine SIGNOFF PASS; prs_top SIGNOFF FAIL on the crossings row alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `f1125-cost`_
     - prs_engine, prs_top, flat (release 1.2 at 1.125 GHz)
     - 171269f
     - timing of release 1.2's routed databases at the grade's limits
     - -47.6 top (header), -41.1 flat; partition +26.5
     - -7,300 top header
     - +8.5 partition, +5.3 top (FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-1.3`_ (make signoff-f1125, SIGNOFF PASS)
     - prs_engine_f1125
     - d6abae4
     - sign-off from a clean checkout
     - 0 (setup slack +25.7)
     - 0
     - +8.1
     - 0
     - 0 on 36 of 144 windows
     - 9,277 synthesized, 12,510 placed
     - 12,696 um2 die
   * - `release-1.3`_ (make signoff-f1125, SIGNOFF OPEN on crossings and slack)
     - prs_top_f1125
     - d6abae4
     - sign-off from a clean checkout
     - -11.0 (header inputs, 44 endpoints)
     - -110.7
     - +5.2 at FF
     - 0
     - 0 on 308 of 1,540 windows
     - 19,088 synthesized, 38,181 placed
     - 150,702 um2 die
   * - `release-1.3`_ (signoff run --release)
     - prs_engine_f1125, prs_top_f1125
     - d6abae4
     - release bars: prs_engine_f1125 SIGNOFF PASS; prs_top_f1125 SIGNOFF FAIL on crossings and slack
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-1.3.1`_ (release 1.3's top at sign-off, timing and power only, for the measurements)
     - prs_top_f1125
     - 7a05d39's scripts (DEF 482a331e)
     - sign-off timing and power of a rebuilt layout
     - -11.0 (header inputs, 44 endpoints)
     - -110.7
     - +5.2 at FF, +6.0 at SS
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-1.3.1`_ (layout 6 at sign-off, timing only, before the run of record)
     - prs_top_f1125
     - 48d18dd
     - sign-off timing of the working build (DEF 72505768)
     - -7.2 (header inputs, 46 endpoints)
     - -97.2
     - +1.3 at SS, +8.1 at FF
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-1.3.1`_ (layouts 1 to 7 of the header lever, the flow's timer)
     - prs_top_f1125
     - 48d18dd and trials before it
     - routing (layout 7 stopped in detailed routing)
     - -55.3 to +4.4 (header, by layout)
     - n/a
     - -18.7 to +14.0 at SS
     - n/a
     - 0 (layouts 1 to 6)
     - n/a
     - n/a
   * - `release-1.3.1`_ (make signoff-f1125, SIGNOFF PASS)
     - prs_engine_f1125
     - 64c6eb1
     - sign-off from a clean checkout
     - 0 (setup slack +25.7)
     - 0
     - +8.1
     - 0
     - 0 on 36 of 144 windows
     - 9,277 synthesized, 12,510 placed
     - 12,696 um2 die
   * - `release-1.3.1`_ (make signoff-f1125, SIGNOFF OPEN on crossings and slack)
     - prs_top_f1125
     - 64c6eb1
     - sign-off from a clean checkout
     - -7.2 (header inputs, 46 endpoints)
     - -97.2
     - +1.3 at SS, +8.1 at FF
     - 0
     - 0 on 308 of 1,540 windows
     - 19,088 synthesized, 36,316 routed
     - 150,702 um2 die
   * - `release-1.3.1`_ (signoff run --release)
     - prs_engine_f1125, prs_top_f1125
     - 64c6eb1
     - release bars: prs_engine_f1125 SIGNOFF PASS (29 passed); prs_top_f1125 SIGNOFF FAIL on crossings and slack (28 passed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-1.2.1`_ (the top ECO, the router's timer, release 1.2.1)
     - prs_top_eco
     - efa1caa
     - ECO on the routed top: edit, hold at 96 crossing ends, routing
     - -6.8 (the flow's scan paths into the control port)
     - -6.8
     - +8.1 capture at FF with 50 ps skew (-6.4 before)
     - n/a
     - 0 router violations
     - 37,417 placed (391 added)
     - 5,912.1 cells
   * - `release-1.2.1`_ (the top ECO, the router's timer, release 1.3.2)
     - prs_top_f1125
     - efa1caa
     - ECO on the routed top: edit, hold at 44 crossing ends, routing
     - +4.4
     - 0
     - +7.7 capture at FF with 50 ps skew (-18.4 before)
     - n/a
     - 0 router violations
     - 36,566 placed (250 added)
     - 5,842.6 cells
   * - `release-1.2.1`_ (make signoff-eco-prs_engine and -prs_top, SIGNOFF PASS and OPEN on crossings)
     - prs_engine_eco, prs_top_eco
     - efa1caa
     - sign-off in the working checkout
     - +49.8 partition, +4.7 top
     - 0
     - +8.5 partition, +1.4 top (capture, FF, with skew)
     - 0
     - 0 on 308 of 1,540 windows
     - 19,731 synthesized (mended top, sign-off count), 37,417 routed
     - 150,702 um2 die
   * - `release-1.2.1`_ (make signoff-f1125-prs_engine and -prs_top, SIGNOFF PASS and OPEN on crossings and slack)
     - prs_engine_f1125, prs_top_f1125
     - efa1caa
     - sign-off in the working checkout
     - +25.7 partition, -7.2 top (header inputs, 46 endpoints)
     - -95.4 top
     - +8.1 partition, +1.3 top at SS, +2.8 top capture at FF with skew
     - 0
     - 0 on 308 of 1,540 windows
     - 19,117 synthesized (mended top, sign-off count), 36,566 routed
     - 150,702 um2 die
   * - `release-1.2.1`_ (make signoff-f1125-prs_top, first try, killed)
     - prs_top_f1125
     - efa1caa
     - sign-off killed by the machine running out of memory beside release 1.2.1's top run, after mutants; started again alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-1.2.1`_ (signoff --only crossings on the three tops, tried again)
     - prs_top, prs_top_eco, prs_top_f1125
     - 96ba2ba
     - crossings check alone; the same error in capture on each, so the ``tool:`` rows stay
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `bench-first-run`_
     - prs_top
     - 6aaf0bb
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

.. _first-synthesis: first-synthesis.rst
.. _engine-placed: engine-placed.rst
.. _top-placed: top-placed.rst
.. _engine-routed: engine-routed.rst
.. _bench-first-run: bench-first-run.rst
.. _engine-signoff: engine-signoff.rst
.. _top-routed: top-routed.rst
.. _top-fixes: top-fixes.rst
.. _top-congestion: top-congestion.rst
.. _top-signoff: top-signoff.rst
.. _rtl-freeze: rtl-freeze.rst
.. _top-header-margin: top-header-margin.rst
.. _top-cells: top-cells.rst
.. _release: release.rst
.. _top-views: top-views.rst
.. _partition-abstract: partition-abstract.rst
.. _release-1.1: release-1.1.rst
.. _eco-extension-label: eco-extension-label.rst
.. _release-1.2: release-1.2.rst
.. _f1125-cost: f1125-cost.rst
.. _release-1.3: release-1.3.rst
.. _release-1.3.1: release-1.3.1.rst
.. _release-1.2.1: release-1.2.1.rst
