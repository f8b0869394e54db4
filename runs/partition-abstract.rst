Partition abstract against flat timing
======================================

The top's sign-off times all eight partitions through the partition's
timing views, and the chip receives those views with the partition's GDS.
Release 1.0 compared the views with flat timing once, through ``u_engine0``
(runs, Top hand-off views), and found the outputs 15 to 60 ps slow at SS:
pessimistic for setup and optimistic for hold by 10 to 47 ps. This record
traces that gap, gives the views of release 1.1 and the own check that now
holds them to flat timing.

How the two models are compared
-------------------------------

``make check-abstract-prs_top`` times the routed top in functional mode
twice at each corner, on the same top netlist and top SPEF: once flat, with
the partition's netlist and SPEF under every instance, and once with the
partition's timing view of that corner as a cell
(``scripts/abstract_timing.tcl``). For every pin group of every instance
(``u_engine0`` to ``u_engine7``; a group is a port with its bus index taken
off, 16 groups of data and test pins, the clock left out) it takes the worst
setup and hold slack through the group, and ``scripts/compare_abstract.py``
fails on any group more than 5 ps from flat timing either way, on a group
that one model times and the other does not, and on any line it can't read.
It compares setup and hold at SS and hold at FF; TT is compared for the
record (``ABSTRACT_CORNERS``). ``make test-abstract-timing`` runs the same
check on the flat timing test's small partition: it passes that partition's
own view and fails a copy whose clock-to-output arc is 20 ps late, at
-20.0 ps on the output's setup.

Two things had to be the same in both models before the difference said
anything about the views:

- **The reference register of the port budgets.** The top's port delays
  count from the register nearest the mean clock arrival. The flat top holds
  the partitions' registers as well, so it picks another register than
  the top with views, and every path to or from a top port moves with it
  (``scan_out`` by up to 39 ps). The view session now writes the constraints
  as it resolved them (``write_sdc``), and the flat session reads that file.
- **The parasitics of nets that cross a partition's edge.** See the next
  section.

Cause
-----

The worst path through each output group of ``u_engine0``, traced in both
models at SS (setup and hold) and FF (hold) and split where it enters and
leaves the partition (``make trace-abstract-prs_top``,
``scripts/abstract_parts.py``). Each part is how much later the view has
the path than flat timing, in ps:

- *clock*: at the output of the top's last clock cell before the partition,
  that is the top's clock cell driving the view's clock pin as a lumped load
  against driving the partition's clock entry net;
- *arc*: from there to the partition's output pin (the view's
  clock-to-output arc, clock entry and output drive included, against the
  partition's clock tree, register and output driver);
- *top*: from the output pin to the endpoint (the top's wire and cells as the
  view's drive table drives them, against the partition's own driver);
- *slack*: view slack minus flat slack, with the required time unchanged in
  every row.

All four runs below time the same layout: the top rebuilt on the views of
release 1.1 at commit e81cced, with its functional constraints of that
commit. R1 and R2 take the partition's views of release 1.0, written from
the router's extraction and rebuilt from commit 6b08c5b for this record.

.. list-table::
   :header-rows: 1

   * - Path
     - R1: 1.0 views, flat in sta
     - R2: 1.0 views, flat in the router's timer
     - R3: sign-off extraction, no margins
     - R4: release 1.1 views
   * - ``res_data`` SS setup
     - clock +2.9, arc +14.7, top +3.7: -21.3
     - +0.2, +1.2, -0.5: -0.9
     - +0.2, +1.3, -0.5: -0.9
     - +0.2, +1.3, -0.5: -0.9
   * - ``res_data`` SS hold
     - +2.4, +18.4, +2.4: +24.2 (other endpoint)
     - +0.1, +0.4, -0.4: +0.2
     - +0.1, +0.4, -0.4: +0.2
     - +0.1, -1.5, -0.4: -1.7
   * - ``res_data`` FF hold
     - +1.1, +13.3, -1.9: +13.0 (other endpoint)
     - +0.1, +0.4, -0.4: +0.1
     - +0.1, +0.4, -0.4: +0.1
     - +0.1, -1.5, -0.4: -1.8
   * - ``res_valid`` SS setup
     - +2.9, +40.1, +22.9: -65.9
     - +0.2, +2.0, -1.2: -1.0
     - +0.2, +2.1, -1.2: -1.0
     - +0.2, +2.1, -1.2: -1.0
   * - ``res_valid`` SS hold
     - +2.4, +35.5, +20.6: +58.5
     - +0.1, +1.5, -1.1: +0.5
     - +0.1, +1.5, -1.1: +0.5
     - +0.1, -0.4, -1.1: -1.4
   * - ``res_valid`` FF hold
     - +1.1, +16.3, +10.2: +27.7
     - +0.1, +1.5, -1.2: +0.4
     - +0.1, +1.5, -1.2: +0.4
     - +0.1, -0.4, -1.2: -1.5
   * - ``tbl_done`` SS setup / SS hold / FF hold
     - -27.5 / +21.2 / +12.4
     - -0.6 / +0.1 / +0.1
     - -0.6 / +0.1 / +0.1
     - -0.6 / -1.8 / -1.8
   * - ``tbl_ready`` SS setup / SS hold / FF hold
     - -25.2 / +19.4 / +11.5
     - -0.5 / +0.1 / +0.1
     - -0.5 / +0.1 / +0.1
     - -0.5 / -1.8 / -1.8
   * - ``crd_return`` SS setup / SS hold / FF hold
     - -24.6 / +19.4 / +11.6
     - -0.5 / +0.1 / +0.1
     - -0.5 / +0.2 / +0.1
     - -0.5 / -1.7 / -1.8

What the parts show, in order of size:

1. **The flat reference lost the top's wires (R1 against R2).** Release 1.0
   timed the flat top in sta 3.1.0, which reads the partition's SPEF under
   each instance and the top's SPEF over it, but then keeps, for a net that
   crosses a partition's edge, the wires of one side only:
   ``report_parasitic_annotation`` finds 3,380 partially unannotated drivers
   in the flat top. Every top clock leaf that feeds a partition and every
   partition output lost its top wire, so flat timing had the partition's
   clock 2.4 to 2.9 ps early at SS and its outputs driving their pin loads
   alone: on the top of commit 6b08c5b, ``u_engine0/port_buffer_351``
   (``res_valid``) drove 0.5 fF flat against 1.1 fF through the view, and
   the top's clock leaf into ``u_engine0`` 6.3 fF against 14.5 fF. That is the whole of the gap of release 1.0, and it made
   flat timing optimistic for setup, and for hold on every path into a
   partition, by the same amounts. The router's timer joins the two files
   and finds no driver partially annotated (R2). Flat timing and this check
   now run there, and both refuse a run with a partially annotated driver;
   ``make test-flat-timing`` sees that refusal on a top SPEF whose net to the
   second partition has no resistor.
2. **The views of release 1.0 were within 1.0 ps at every group (R2)**, on
   the outputs 0.5 to 1.0 ps pessimistic for setup and up to 0.5 ps
   optimistic for hold, with one exception: ``scan_in``. The top's
   functional constraints bounded it with ``set_max_delay 3000
   -ignore_clock_latency``, which leaves the capture clock's latency out.
   A block model gives its checks against its clock pin, with the
   partition's own clock tree inside the check, so with the latency left out
   the view read the bound 166.6 to 171.8 ps looser at SS and 124.0 to
   127.0 ps at TT than flat timing did (the top of commit 6b08c5b). The
   bound now counts the clock latency at both ends, as a register path does;
   it has over 1.9 ns of slack.
3. **The extraction (R2 against R3).** The views now take sign-off's
   extraction, cut resistances included (17.2 ohm a cut on V1 to V3 down to
   6.3 ohm on V8), from OpenROAD with the kit's RC settings, as the top's
   own views do. It moves the clock-to-output arcs of these paths by -3.6 to
   -10.1 ps at SS and -1.5 to -4.3 ps at FF against the router's extraction,
   and flat timing by the same amounts within 0.1 ps, so the agreement of
   view and flat timing is unchanged.
4. **The residue of a block model (R3).** What is left is under 2.1 ps a
   part: the clock pin as a lumped load (the top's clock cell 0.1 to 0.2 ps
   slower into the view's pin), and the output pin as a lumped load, so that
   the view's arc comes 0.4 to 2.1 ps later at the pin and the top's wire
   0.3 to 1.2 ps faster behind it. Summed, it leaves the outputs up to 0.5 ps
   optimistic for hold and the inputs up to 0.2 ps optimistic for setup.
5. **Derates.** Both models derate the same delays by 5% each way: the
   view's delay arcs are written underated and the top's timer derates them
   as it derates the partition's cells flat, so the derate adds nothing of
   its own beyond 5% of each part above.

The views of release 1.1
------------------------

The views are written one corner a session from the layout flow's
constraints (functional clock, test pins free, no ``set_driving_cell``) on
the extraction of point 3, and then given model margins
(``scripts/view_margins.py``): input setup and hold constraints 1.0 ps
larger and the early clock-to-output arcs 2.0 ps faster. The margins put
every residue of point 4 on the pessimistic side for the check that it
serves (R4). The late arcs, slews, clock tree paths and the clock pin's own
checks are as written.

Check of the abstract on the views of release 1.1 (``make
check-abstract-prs_top`` with TT added, on the top of commit e81cced; view
slack minus flat slack, ps, range over the eight engines):

.. list-table::
   :header-rows: 1

   * - Pin groups
     - SS setup
     - SS hold
     - FF hold
     - TT setup
     - TT hold
   * - ``hdr_data``
     - -1.8 to -0.8
     - -1.2 to -0.8
     - -1.2 to -0.8
     - -1.7 to -0.8
     - -1.2 to -0.9
   * - other inputs (``hdr_handle``, ``hdr_valid``, ``res_ready``,
       ``tbl_valid``, ``tbl_bucket``, ``tbl_data``, ``rst_n``,
       ``scan_in``)
     - -0.8
     - -1.3 to -1.2
     - -1.2 to -1.1
     - -0.9 to -0.8
     - -1.2
   * - ``res_data``
     - -0.9 to -0.6
     - -1.8 to -1.7
     - -1.9 to -1.8
     - -0.6 to -0.4
     - -1.9 to -1.8
   * - ``res_valid``
     - -1.0 to -0.5
     - -1.8 to -1.4
     - -1.9 to -1.5
     - -0.8 to -0.3
     - -1.9 to -1.5
   * - ``tbl_done``, ``tbl_ready``, ``crd_return``
     - -0.9 to -0.4
     - -1.8 to -1.5
     - -1.9 to -1.7
     - -0.6 to -0.3
     - -1.9 to -1.6
   * - ``scan_out``
     - -0.5 to -0.4
     - -1.8 to -1.6
     - -1.9 to -1.8
     - -0.4 to -0.3
     - -1.8 to -1.7

Every group of every engine passes, and every difference is negative: the
views are pessimistic by 0.3 to 1.9 ps for setup and for hold at SS, FF and
TT. ``scan_en`` and the hold side of ``scan_in`` are untimed in both models
in functional mode (``scan_en`` is held at 0, and ``scan_in`` has no hold
check there).

The top on the new views
------------------------

The top's synthesis and layout read the partition's views, so the top was
rebuilt on them, and on the functional constraints with the new ``scan_in``
bound, with no change to its layout scripts. A first sign-off of the rebuilt
top (``--only slack,clocks,electrical,sdc,crossings``, commit e81cced) met
every corner and mode: setup +4.7 ps at SS in func, on a header input into
its port register (``hdr_data[104]`` into ``u_ingress.port_data[136]``, the
path that the specification names as the risk of the header budget; +20.4 ps
in release 1.0), +478.7 ps in shift and +1,498.5 ps in capture; hold +8.5 ps
at FF in func and +5.3 ps in shift and capture. The crossings check found one
crossing not yet listed: the stitch of the rebuilt top ends a chain on the
control reset's second synchronizer stage, whose ``scan_out`` the test
controller reads only in shift. It is listed beside the control port's chain
ends (commit d1e33af). The routed top holds 37,026 cells without taps and
partitions, against 36,753 (``make cells-prs_top``). The whole sign-off of
the release is in runs, Release 1.1.

Not run
-------

- The comparison in shift and capture: the views model the functional
  clock, with the scan paths timed at its period, and the top's shift and
  capture sign-off reads the same views.
- The comparison on another top layout than the rebuilt one.
