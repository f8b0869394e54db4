Top hand-off views
==================

The chip places four ``prs_top`` blocks, so the top now has its own
abstract, timing views, parasitics and constraints, built by ``make
views-prs_top`` and gathered with the partition's by ``make handoff``
(Integration, Hand-off). The timing views are written one corner a session,
in functional mode, from copies of the constraints without
``set_driving_cell``, with the partitions read through their own views.

Port timing against sign-off
----------------------------

``make check-liberty-prs_top`` times each corner of the view at its ports as a
chip would, with sign-off's external delays, driving cells, loads and
derates, and compares the worst slack of each port group with the top's own
sign-off run in functional mode. It fails on a difference of more than 5 ps,
and it fails on a copy of the view with one setup arc 20 ps late
(``make test-liberty-ports``).

The first views missed by up to 27 ps. Three causes were found and removed:

- The check took the early clock-to-output arc for setup. The view writes
  each such arc twice, the early one marked with an ``sdf_cond``, and leaves
  the delay arcs underated for the chip's timer to derate, while its setup
  and hold constraints already hold the derate and its clock tree paths do
  not. The check now takes the late arc for setup and the early one for
  hold, and applies the derates to the delay arcs only.
- The router's extraction leaves out the cut resistances that the kit's RC
  settings give (17.2 ohm a cut on V1 to V3 down to 6.3 ohm on V8). Sign-off
  extracts with them. The views' SPEF is now extracted by OpenROAD from the
  final DEF with those resistances, and equals sign-off's but for its date
  line. Swapping only the SPEF had moved port slacks by 2 to 7 ps.
- The check counted the ``clk`` entry wire twice, which left every group
  about 10 ps off at every corner. Sign-off's ``clk (in)`` line holds the
  driving cell's delay into the whole entry net, about 109 um of M7 to the
  trunk root (56.4 ps early and 64.6 ps late at SS), and the view, timed from
  a clean ramp at its pin, holds that wire again (8.1 ps at SS, 8.5 ps at
  FF). The check now drives the view's own ``clk`` pin capacitance (15.4 to
  16.0 fF at SS) with sign-off's driving cell, as a chip's timer would, and
  takes the slew at the pin from the cell's table. On one header input it
  then gives the slack that the view, read as a cell in a small wrapper
  netlist and timed in sta, gives.

What is left is a property of any block model of a resistive entry net: the
pin is a lumped load and the wire inside is timed from a clean ramp, so the
view's clock comes about 2.5 ps (SS) to 2.9 ps (FF) later than sign-off's.

Check on the views of 21fb16d's layout, against sign-off's timing of the
same layout (``--only slack,clocks,electrical,sdc``; view slack minus
sign-off slack, ps); every group passes. The same check, run at e217037 on
the views and the whole sign-off run of the run of record (runs, Top
sign-off), gives the same table:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - ``hdr_`` inputs
     - +1.9 / -2.3
     - +2.3 / -2.7
     - +2.6 / -3.0
   * - ``res_ready``
     - +1.8 / -2.3
     - +2.1 / -2.8
     - +2.4 / -3.1
   * - ``hdr_ready``
     - -2.7 / +1.2
     - -3.2 / +1.7
     - -3.2 / +2.3
   * - ``res_`` outputs
     - -2.9 / +1.8
     - -3.3 / +1.9
     - -3.3 / +2.3

The bad view, whose ``res_ready`` setup arc is 20 ps late, fails at -23.1 ps
on that group. It is cut down from an earlier view, so three output groups
of it fail as well.

Partition view against flat timing
----------------------------------

*Superseded by runs, Partition abstract.* The flat timing of this
comparison ran in sta 3.1.0, which kept only one side's wires on every net
that crosses a partition's edge. Most of the gap below is that loss, not the
views; the views of release 1.0 came within 1.0 ps of flat timing once the
flat top kept the top's wires too. The section stands as it was run.

Once, for the record, the partition's views (``prs_engine_slow.lib`` and
``prs_engine_fast.lib``) were timed in the top against the top's flat timing
through ``u_engine0``, both in functional mode on the same top SPEF, taking the
worst path through each pin (Liberty slack minus flat slack, ps, median and
range):

.. list-table::
   :header-rows: 1

   * - Pins of ``u_engine0``
     - SS setup
     - SS hold
     - FF hold
   * - ``hdr_data`` (256)
     - -2.1 [-51.2, +4.1]
     - -3.9 [-7.7, +34.9]
     - -2.8 [-5.4, +19.6]
   * - ``hdr_handle`` (32)
     - -2.7 [-16.4, +2.2]
     - -2.7 [-7.1, +8.8]
     - -2.9 [-5.1, +5.8]
   * - ``tbl_data`` (64)
     - -1.5 [-22.1, +1.1]
     - -3.4 [-5.5, +10.8]
     - -1.5 [-3.3, +5.7]
   * - ``res_data`` (88)
     - -38.5 [-60.2, -19.0]
     - +30.9 [+15.6, +47.0]
     - +17.9 [+9.8, +26.0]
   * - ``res_valid``
     - -15.6
     - +12.5
     - +8.2
   * - ``tbl_done``, ``tbl_ready``, ``crd_return``
     - -30 to -32
     - +23 to +25
     - +14

The inputs agree within a few ps. The partition's outputs read too slow in
its view: pessimistic for setup and optimistic for hold by 10 to 47 ps. Of
the 15.6 ps on ``res_valid`` at SS, about 7 ps is the top's clock buffer
driving the view's pin capacitance instead of the flat load, and about
10 ps the view's clock-to-output arc (381.8 ps against about 372 ps flat). The
rest of the ``res_data`` gap was not traced. The top's sign-off times the
partitions through these views, so its hold slack on the partition outputs
is optimistic by that much; the project's flat timing, which passes in
every mode at SS and FF, is what covers those paths.

The partition's views still take the router's extraction. The OpenROAD
extraction with cut resistances moves their arcs by up to 11 ps at SS
(clock-to-output median -5.0 ps, largest on ``res_data[59]``), measured in a
separate build, and was not applied, because the partition's views are an
input of the top's synthesis and the whole top would be rebuilt from them.

Not run: the comparisons above at TT, and for engines other than
``u_engine0``.
