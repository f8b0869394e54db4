Grade 1.125 GHz: cost on the release 1.2 layouts
================================================

Before any layout of the grade we timed the routed databases of release 1.2
at the grade's constraints (``constraints/f1125/``, ``clk`` at 888.888 ps)
and limits, at both levels and flat, to see which classes of paths the faster
clock breaks (Plan, Release 1.3, What the grade costs, measured first). The
databases are the ECO'd partition (``build/prs_engine_eco``: final DEF, GDS
and timing views) and the top of release 1.2 on it (``build/prs_top_eco``,
with the synthesized top netlist of ``build/prs_top/synth``). The working tree
was at commit 6aad8b5, with the grade's sign-off configurations
(``signoff/prs_engine_f1125.toml``, ``signoff/prs_top_f1125.toml``) in it but
not yet committed; commit 6c870b4 added them with the same modes and budgets
and changed no constraint. Nothing was rebuilt: sign-off reads the databases by its ``-D``
variables, and the flat run's make takes their stamps as they stand.

Runs
----

Every figure below comes from one of these make targets of
``grade/cost.mk``, each run on its own at 4 threads; ``make f1125-cost`` runs
them in order, two runs at most side by side, but was not run as one.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Output
   * - ``f1125-cost-prs_engine``
     - ``signoff run signoff/prs_engine_f1125.toml --only timing -D
       engine=build/prs_engine_eco``
     - ``build/f1125-cost/signoff-prs_engine``
   * - ``f1125-cost-prs_top``
     - ``signoff run signoff/prs_top_f1125.toml --only timing`` with ``top``,
       ``top_synth``, ``engine`` and ``engine_views`` on release 1.2
     - ``build/f1125-cost/signoff-prs_top``
   * - ``f1125-cost-flat``
     - ``flat-timing-prs_top`` at the grade's top constraints, then
       ``scripts/grade_cost_endpoints.tcl``, which writes every endpoint of
       the same flat model with its slack, one session a mode and corner
     - ``build/f1125-cost/flat``
   * - ``f1125-cost-header``
     - ``scripts/grade_cost_header.tcl`` on each top sign-off session's own
       database, extraction and resolved constraints, and
       ``scripts/grade_cost_header.py``, which splits the worst header paths
       into their terms
     - ``build/f1125-cost/header``
   * - ``f1125-cost-classes``
     - ``scripts/grade_cost_classes.py`` on sign-off's slack facts of both
       levels and on the flat endpoints
     - ``build/f1125-cost/classes.txt``, ``classes.csv``

The class script reads every endpoint's start and end point and fails on a
line that it can't read or an endpoint that fits no class. The classes are:

- partition inside: both ends in one ``u_engine*`` (at the partition's level,
  register to register);
- partition ports: a top register and a partition register or pin, either
  way (at the partition's level, its functional ports);
- header: from ``hdr_valid``, ``hdr_data`` or ``hdr_handle``, or to
  ``hdr_ready``;
- broadcast: ``u_ingress`` to a ``u_column*`` stage, and the credits back;
- result links: ``u_column*`` to ``u_egress`` and back, paths inside
  ``u_egress``, and ``res_*``;
- control and scan ports: ``cfg_*`` and ``scan_*`` ports, ``u_ctrl`` and the
  control reset synchronizer ``u_cfg_reset``;
- core reset (``rst_n`` and ``u_core_reset``) and other top paths (inside
  ``u_ingress``, inside and between column stages, and between ``u_ingress``
  and ``u_egress`` for the order record and its release), which fit none of
  the classes above.

The header trace runs in the open timer, because sign-off writes its database
in that timer's schema and the router refuses it. Each traced slack equals
the one that sign-off lists for the endpoint, to 0.1 ps.

Worst slack
-----------

Setup at SS, hold at SS and FF, in ps. The last column is release 1.2's run
of record at 1.0625 GHz (runs, Release 1.2), setup at SS and hold at FF,
where that record gives the figure.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Hold SS
     - Hold FF
     - Release 1.2 setup / hold
   * - Partition, func
     - +26.5
     - +29.8
     - +8.5
     - +49.8 / +8.5
   * - Partition, shift
     - +2,445.6
     - +29.8
     - +8.5
     - not recorded / +8.5
   * - Partition, capture
     - +2,267.5
     - +29.8
     - +8.5
     - not recorded / +8.5
   * - Top, func
     - **-47.6**
     - +40.5
     - +8.5
     - +4.7 / +8.5
   * - Top, shift
     - +478.7
     - +37.8
     - +5.3
     - +478.7 / +5.3
   * - Top, capture
     - +1,498.5
     - +37.8
     - +5.3
     - +1,498.5 / +5.3
   * - Flat, func
     - **-41.1**
     - +32.5
     - +4.7
     - +0.4 / not recorded
   * - Flat, shift
     - +490.4
     - +32.5
     - +2.0
     - not recorded / +2.0
   * - Flat, capture
     - +1,515.8
     - +32.5
     - +2.0
     - not recorded / +2.0

Shift and capture run at 5.0 ns as before, so they are release 1.2's
figures. Only functional setup at SS fails, at the top and flat. The top's
sign-off fails its slack row alone; its clocks, exceptions, constrained, sdc,
electrical and corners rows pass (48 min in all)::

    FAIL  slack        53 of 54 items passed, 1285 s
          fail setup/func/SS: -0.047554 ns (at least 0), hdr_data[104] to u_ingress.port_data[136]$_DFF_P_/D; 289 of 19622 endpoints miss, by 7.342 ns in all
    figures: period_ns=0.88889 setup_slack_ns=-0.047554 hold_slack_ns=0.005252 timed_endpoints=68390 exceptions=14 excepted_endpoints=772 max_delays_ns=6.7889
    SIGNOFF FAIL prs_top_f1125 (not signed off): 7 passed; failed: slack; not run: lock, design, bench, ...

and the partition's timing passes every item::

    figures: period_ns=0.88889 setup_slack_ns=0.0265 hold_slack_ns=0.008525 timed_endpoints=32202 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL prs_engine_f1125 (not signed off): 8 passed; not run: lock, design, bench, ...

Classes
-------

Functional setup at SS, the only check that fails: failing endpoints of all
timed in the class, worst slack and total negative slack (ps).

.. list-table::
   :header-rows: 1

   * - Class
     - Partition
     - Top (partition views)
     - Flat
   * - Partition inside
     - 0 of 8,634, +32.7, 0
     - n/a
     - 0 of 70,128, +32.7, 0
   * - Partition ports
     - 0 of 608, +26.5, 0
     - 0 of 3,325, +138.7, 0
     - 0 of 3,469, +143.6, 0
   * - Header
     - n/a
     - **289 of 290, -47.6, -7,341.7**
     - **290 of 290, -41.1, -5,365.6**
   * - Broadcast
     - n/a
     - 0 of 1,175, +115.5, 0
     - 0 of 1,175, +125.1, 0
   * - Result links
     - n/a
     - 0 of 6,161, +28.8, 0
     - 0 of 6,161, +34.3, 0
   * - Control and scan ports
     - 0 of 40, +225.5, 0
     - 0 of 1,748, +25.7, 0
     - **4 of 1,748, -31.9, -50.0**
   * - Core reset
     - n/a
     - 0 of 16, +142.6, 0
     - 0 of 16, +144.5, 0
   * - Other top paths
     - n/a
     - 0 of 7,306, +78.1, 0
     - 0 of 7,306, +80.4, 0

No class fails hold in any mode, at SS or FF, at any level. The least hold
margin is the header's in shift and capture at FF: +5.3 ps at the top and
+2.0 ps flat (``hdr_data[95]`` into ``u_ingress.port_data[127]``), and +8.5
and +4.7 ps in func. ``build/f1125-cost/classes.txt`` holds every level, mode,
corner and class with its worst path.

The worst paths of the failing classes:

- Header: ``hdr_data[104]`` into ``u_ingress.port_data[136]`` at every level.
  The header's 289 input bits all fail at the top, with a median of -26.1 ps;
  the output ``hdr_ready`` keeps +38.3 ps. Flat timing picks another
  reference register for the port budgets, because the partitions' registers
  join the mean arrival, so the inputs read 6.5 ps better there and
  ``hdr_ready`` 41.7 ps worse, at -3.4 ps.
- Control and scan ports, flat only: chain ends into ``scan_out``, timed in
  func at the scan budget's share of the period (356 ps):
  ``u_column3.engine_hdr_valid[1]`` into ``scan_out[220]`` at -31.9 ps,
  ``u_engine7`` chain ends into ``scan_out[158]`` and ``scan_out[155]`` at
  -9.9 and -1.6 ps, and ``u_column3.engine_hdr_data[106]`` into
  ``scan_out[222]`` at -6.6 ps. The first goes through ten buffers from the
  column stage to the south edge. Each lost about 32 ps: 52.3 ps of period
  less the 20 ps by which the scan share shrank (376 ps became 356). The
  control port's own path into ``scan_out[199]``, which heads the flat
  report because its path group is listed first, is bounded by one period
  and has +281.2 ps. The flat worst of release 1.2 (+0.4 ps) is therefore
  most likely this chain end rather than a control-port register: the
  release 1.1 flat report that is still in ``build/flat`` gives this path as
  its worst, at +1.0 ps. With the top's views the same endpoint keeps
  +25.7 ps, against another reference register.

Header path
-----------

Worst header setup path at SS and worst hold paths at SS and FF, from
``f1125-cost-header`` (ps). As in runs, Top: header margin and clock
insertion, the input delay lands on the late (setup) or early (hold) arrival
of the reference pin that sign-off picked at each corner and mode, and hold
cells are the instances that hold repair names ``hold<n>``. Reconvergence
pessimism is 0.0 on every path.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup SS, func
     - Setup SS, shift and capture
     - Hold SS, func
     - Hold SS, shift and capture
     - Hold FF, func
     - Hold FF, shift and capture
   * - Path
     - ``hdr_data[104]`` to ``port_data[136]``
     - ``hdr_data[104]`` to ``port_data[136]``
     - ``hdr_data[216]`` to ``port_data[248]``
     - ``hdr_data[216]`` to ``port_data[248]``
     - ``hdr_data[95]`` to ``port_data[127]``
     - ``hdr_data[95]`` to ``port_data[127]``
   * - Reference pin
     - ``u_ingress.dispatch_data[117]``
     - ``u_column0.engine_hdr_data[69]``
     - ``u_ingress.dispatch_data[117]``
     - ``u_column0.engine_hdr_data[69]``
     - ``u_column0.res_snapshot[54]``
     - ``u_ingress.dispatch_data[258]``
   * - Reference arrival (late for setup, early for hold)
     - 578.6
     - 650.4
     - 498.4
     - 566.1
     - 297.9
     - 324.3
   * - Input delay
     - 612.0
     - 2,000.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - Port buffer and pin wire
     - 38.4
     - 38.3
     - 30.8
     - 30.8
     - 15.9
     - 15.8
   * - Hold cells
     - 162.1 (7)
     - 162.1 (7)
     - 109.3 (5)
     - 109.3 (5)
     - 50.2 (4)
     - 50.2 (4)
   * - Capture clock at the port register (early for setup, late for hold)
     - 500.9
     - 567.9
     - 573.1
     - 652.0
     - 343.4
     - 373.1
   * - Uncertainty
     - 28.0
     - 28.0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
   * - Setup or hold time
     - 18.2
     - 18.2
     - 8.4
     - 8.4
     - 4.0
     - 4.0
   * - Slack
     - **-47.6**
     - +2,670.8
     - +48.9
     - +37.8
     - +8.5
     - +5.3

Shift and capture give the same paths and figures at both corners, since
both time the header ports on the group scan clocks with the same budgets.
The worst setup bit carries seven hold cells (162.1 ps at SS), three more
than the worst bit of the release 1.0 record after its clock change (four,
146.1 ps), and its own hold at FF
is +26.8 ps in func and +23.5 ps in shift and capture. Across the 289 failing
bits the least FF hold of the three modes has a median of 10.0 ps. Using the
ratio of release 1.0's record (each hold cell costs 2.5 times its FF gain at
SS), trimming hold delay down to zero FF margin would close 104 of the 289
bits; this is an estimate, not a run. The 77.7 ps between the reference's
late arrival and the port register's early one at SS (578.6 against 500.9)
is the other large term. At FF the capture clock reaches the port register
48.8 ps after the reference in shift and capture, on the scan clocks'
entries, against 45.5 ps in func, which is why the binding hold is there.

What it means for the grade
---------------------------

- The header class is the only one that fails at the top, by up to 47.6 ps
  and on every input bit (flat also ``hdr_ready``, by 3.4 ps), and it is the
  grade's risk as the plan names it. No register stage helps, since the path
  has no logic. Hold repair over-serves the failing bits by up to 23.5 ps at
  FF, so part of the miss comes back from repair that stops at the FF
  margin, and the rest has to come from the port registers' clock arrival
  against the reference's, judged after the grade's clock tree and hold
  repair.
- The chain ends into ``scan_out`` fail flat by up to 31.9 ps, as the plan
  expected (about -32 ps), at four endpoints. The grade's new stitch and
  repair at its own period decide them; a chain end far from the south edge
  is what to avoid.
- Broadcast (+115.5 ps top, +125.1 flat) and result links (+28.8 and +34.3,
  whose worst is the ``res_ready`` input into the egress skid register) pass
  on the release 1.2 layout. Neither needs a spine register stage on this
  evidence.
- The partition passes at its own level with +26.5 ps, not the -2.5 ps that
  the plan derived. Its port budgets are shares of the period (55% in, 50%
  out), so an input path loses 23.3 ps (518 ps became 489) and an output
  path 25.3 ps (471 became 444), not 52.3. Its inside paths lose the whole
  52.3 ps and keep +32.7 ps. On timing alone the partition does not need a
  new layout. Paths through the SRAMs are estimates, because their views are
  typical only.

Not run and caveats
-------------------

- Sign-off also timed TT, which stays in its output folders, and setup at
  FF, which is in the class file. Neither is a limit, and neither is
  discussed here.
- Only the sign-off timing group ran, on both levels; no other group, and no
  abstract check (``check-abstract-prs_top``) at the grade's constraints.
- The first partition run, started while the grade's constraint files were
  being edited (their header comments removed in 6aad8b5), failed its
  exceptions row on two ``set_case_analysis`` lines whose comment it looked
  for four lines off. Its slack figures were the same; the run above, after
  the edit, passes every row.
- Flat timing reports its own failure (``flat_timing: FAIL slow func setup
  slack -41.1 ps``) as designed; ``f1125-cost-flat`` fails only where a
  session gives no figure.
- The 2.5 ratio of setup cost to hold gain per hold cell is release 1.0's,
  not measured on this layout.
