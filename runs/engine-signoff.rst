Partition sign-off
==================

Three whole sign-off runs were made on the partition, each from a fresh
build of the flow.

The first failed ``structure``, ``equiv`` and ``rtl``::

    FAIL  structure    4 of 6 items passed
        fail loop: 92 combinational loops not listed under [[allow]] what = "loop"
        fail drivers: 92 nets with drivers that can fight not listed under [[allow]] what = "drivers"
    FAIL  rtl          4 of 7 items passed
        fail outputs: 92 of 92 outputs differ from the RTL: crd_return, res_valid, tbl_done, ...

Every output but ``scan_out`` was affected. The clock tree stage puts a buffer
between each port and its logic, and for an output it had moved the port onto
a new net and left the logic on the old one, which kept the port's name. The
netlist written from the database then joined each buffer's input to its
output. Timing, routing and LVS read the database and passed. The stage now
leaves the port on its own net and moves the logic to the new one, and the
second run passed every check but ``record``, which needs a recorded run.

The project's own utilization check then failed: 56.6% routed against 53%
+- 3. The clock tree, repair, hold buffers and taps add 19% to the cell area
after the floorplan sizes the core, so the core is now sized for that growth.
The die grew from 145.8 x 81.8 um to 150.2 x 84.5 um and the routed partition
reads 52.9%.

The third run, with ``--record``, gave SIGNOFF PASS on commit 124ea90. Its
summary::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  placement    4 of 4 items passed, 94 s
    PASS  lvs          7 of 7 items passed, 134 s
    PASS  crossings    4 of 4 items passed, 148 s
    PASS  rtl          6 of 6 items passed, 204 s
    PASS  parasitics   3 of 3 items passed, 339 s
    PASS  electrical   19 of 19 items passed, 340 s
    PASS  slack        54 of 54 items passed, 341 s
    PASS  corners      14 of 14 items passed, 341 s
    PASS  grid         7 of 7 items passed, 341 s
    PASS  routing      5 of 5 items passed, 544 s
    PASS  coverage     3 of 3 items passed, 567 s
    PASS  bench        14 of 14 items passed, 587 s
    PASS  macros       11 of 11 items passed, 687 s
    PASS  exceptions   3 of 3 items passed, 785 s
    PASS  clocks       15 of 15 items passed, 785 s
    PASS  constrained  26 of 26 items passed, 785 s
    PASS  sdc          29 of 29 items passed, 786 s
    PASS  power        3 of 3 items passed, 830 s
    PASS  gatesim      22 of 22 items passed, 833 s
    PASS  drc          3 of 3 items passed, 909 s
    PASS  ir           2 of 2 items passed, 979 s
    PASS  mutants      2 of 2 items passed, 1009 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prs_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - Setup slack at SS (ps)
     - +84.5
     - +50.6
   * - Hold slack, worst corner (ps)
     - +7.3
     - +8.4
   * - Port registers from mean arrival (ps)
     - 9.9
     - 6.5
   * - Static IR drop
     - 0.52%
     - 0.56%
   * - Power on the workload (mW)
     - 25.4
     - 25.4
   * - Utilization
     - 56.6%
     - 52.9%
   * - Placed cells
     - 12,645
     - 12,521

The figures are in ``runs/signoff.csv``. Power and IR drop rest on the kit's
abstract SRAM models and the specification's per-instance figures, and are
estimates. The IR drop of 0.56% sits close to the
partition's 0.6% share.
