First bench run on the RTL
==========================

The testbench, written from the interface note, ran its eleven runs on the
RTL in Verilator and in the four-state simulator, and at 12, 16 and 32
contexts. Ten passed; ``+test=cfg_reset`` failed at every context count::

    BENCH FAIL cfg_reset at 1056.453 ns, cycle 1122: result mismatch for header
    b4848040... accepted in cycle 1058

The run holds a table write pending, pulses ``cfg_rst_n`` for one
``cfg_clk`` cycle and raises a second table write in the first cycle after
it. The second write was acknowledged by the first write's completion and
never carried out, so headers after its acknowledge still hit the old
entry. This is the case of review finding 3, seen from the requester's side:
the control reset reaches the port through its synchronizer two cycles
after the pin, and in between the port still served the old write.

A requester lowers its request before the acknowledge only when it is reset.
The port now swallows the acknowledge of a request that fell (seen on the
live pin, on the registered request, and on a flag after that), and launches
the new request once the core side is idle. All eleven runs then passed in
both simulators and at 12, 16 and 32 contexts.

The capture run also failed sign-off's bench check at first, because it drove
the scan clocks at the core period, where the specification gives 5.0 ns. The
bench now runs its reference clock at 5.0 ns while the scan clocks are
selected.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``+test=cfg_reset``
     - fail
     - pass
   * - sign-off bench items
     - 15 of 19
     - 19 of 19
   * - ``FIGURE hdr_per_kcycle``
     - 1000
     - 1000
