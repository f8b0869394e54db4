ECO of the extension label
==========================

Release 1.2 parses the extension label (XL) and the ESPL behind it (Interface,
Parse rules) by a functional ECO on the routed partition of release 1.1
(Plan, Release 1.2). The figures here come from the ECO stage and the
project's checks at commit 94ab3e2, in the clean checkout of the run of
record (runs, Release 1.2). The release 1.1 databases rebuilt there are
byte for byte those of release 1.1, and the ECO'd layout is byte for byte
that of the development build.

Changed cone
------------

The edit (``eco/prs_engine_edit.tcl``) reads the P4 flops of the pass and
patches five P5 flops of the context update. Nothing else in the partition
changes.

.. list-table::
   :header-rows: 1

   * - Read
     - Written
   * - ``u_table.p4_inner``, ``u_table.p4_eli`` (QN), which carry the pass
       kind
     - ``u_decide.update_finish``
   * - ``u_table.p4_word[31:12]`` (QN), the label
     - ``u_decide.update_result[0]`` (miss)
   * - ``u_table.p4_word[8]`` (QN), the S bit
     - ``u_decide.update_result[1]`` (too deep)
   * -
     - ``u_decide.update_inner``, ``u_decide.update_eli``

The ten loads of the two flag outputs in the decision logic moved to the
decoded flags; the scan inputs of the next flops in their chains stayed. Each
patched D pin left its old net, which kept its other loads.

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - ECO
     - Target (sign-off goal)
     - Met
   * - Cells added
     - 24: 5 INVx1, 4 OR2x2, 3 AND2x2, 3 NAND2x1, 3 AND5x1, 2 AND3x1,
       AND4x1, NOR2x1, NOR3x1, AO21x1 (all RVT)
     - at most 48
     - yes
   * - Cells removed
     - 0 (74 fill cells made room and 6 went back into the rest of their
       runs; sign-off counts no fill)
     - at most 165
     - yes
   * - Cells resized
     - 0
     - none set
     - n/a
   * - Cells moved
     - 0
     - 0
     - yes
   * - Nets rerouted
     - 52: the 24 new nets, the 21 label and S-bit nets that gained a load,
       the two flag nets and the five old D nets
     - at most 52
     - yes
   * - Flops added, chains changed
     - none
     - none planned
     - yes

From the report of the partition's sign-off in the run of record (make
signoff, 94ab3e2):

::

    frozen  ports        pass  0 changes
    frozen  pins         pass  0 changes
    frozen  pin_order    pass  0 changes
    frozen  outline      pass  0 changes
    frozen  clock_tree   pass  0 changes
    frozen  placement    pass  0 changes
    goals   cells_added    pass  24 (at most 48)
    goals   cells_removed  pass  0 (at most 165)
    goals   cells_moved    pass  0 (at most 0)
    goals   nets_rerouted  pass  52 (at most 52)

and of the top's (same run): ``frozen`` 25 of 25 items with 0 changes
(ports, netlist, clock tree, logic, placement, pins, pin order, outline and
M1 to M9 with their vias), and ``levels``: "prs_engine
build/signoff/prs_engine_eco/report.json says PASS".

The gates stand 0.2 to 8.9 um from the mean of the pins they connect. The
router left no violation. ``make eq-eco-prs_engine`` proved the ECO'd
netlist equal to the patched RTL (``Verdict: EQUIVALENT (exit 0)``), and
``make test-eq-eco`` saw the same job end ``Verdict: NOT-EQUIVALENT (exit
1)`` on the frozen netlist.

.. image:: ../doc/images/prs_engine_eco.png
   :alt: The ECO's region of the partition: cell outlines, the 24 new gates
         in red and the wires of the 52 rerouted nets in blue

The ECO's region (30.6 x 18.7 um), drawn from the final DEF by ``make
readme-image-eco-prs_engine``: the new gates in red, the rerouted nets in
blue. The empty area at the top left is a window register file.

Timing through the change
-------------------------

``make eco-paths`` times the partition's final netlist with its extracted
parasitics, before (release 1.1) and after the ECO, in every mode with the
sign-off constraints (OCV, uncertainty): setup at SS, hold at FF. The lookup
groups start at the P2 flags and end in the table banks (commit, address and
enables), the window register files (read enables, through the issue hold)
and any register; the decision group runs from the P4 flops into the P5
update.

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - func before
     - func after
     - capture before
     - capture after
   * - P2 flags to table bank (``addr_in``)
     - setup SS
     - +244.8
     - +244.0
     - +4,303.6
     - +4,302.9
   * - P2 flags to window read enable (``ren_in``)
     - setup SS
     - +312.3
     - +311.5
     - +4,370.7
     - +4,369.9
   * - P4 flops to P5 update
     - setup SS
     - +431.6
     - +292.0
     - +4,490.4
     - +4,350.9
   * - P2 flags to table bank (``we_in``)
     - hold FF
     - +80.3
     - +80.7
     - +80.3
     - +80.7
   * - P2 flags to any register
     - hold FF
     - +19.5
     - +19.6
     - +19.5
     - +19.6
   * - P4 flops to P5 update
     - hold FF
     - +28.7
     - +29.3
     - +28.7
     - +29.3
   * - Partition's worst path
     - setup SS / hold FF
     - +50.5 / +8.5
     - +50.6 / +8.6
     - 
     - 

Slacks in ps. Shift gives the same lookup and decision figures as capture
but for the read enables, which ``scan_en`` holds off in shift. The lookup
term keeps its logic, so its paths moved by under 1 ps; the decision lost
140 ps of its 432 ps to the new gates and kept 292 ps. The ECO'd views of
the partition differ from release 1.1's by at most 0.96 ps on any arc or
constraint (``hdr_data[14]`` at SS).

Runs that failed on the way
---------------------------

- The first edit moved every load of the two flag nets, the new gates'
  inputs among them, and made a loop through the decoding gates. Sign-off's
  structure check and the proof both caught it; the edit now leaves the new
  gates' pins alone.
- The first names gave a gate and its output net the same name, which
  sign-off's netlist reader refused. Gates are now ``eco_gate_*``.
- Sign-off's tools cannot read the router's database, so the partition's
  ``[frozen]`` start is the release 1.1 DEF.
- The first placement put two gates in fill under another net's M3 wire,
  and the router moved that net's wire by 0.2 um: 53 nets rerouted against
  the target of 52. The placement now passes over a run of fill that
  another net's M2 or M3 wire crosses, where a clear one lies within 20 um,
  and the ECO reroutes its own 52 nets and no other.

The targets were written from the plan's counts after the stage's first
trial, whose counts they matched, and before any sign-off run of the ECO;
they were not changed after.

Bench
-----

The patched bench (``make bench-eco``) passed its 15 runs. The directed
stacks of every case of the new rule are in ``test=vectors`` (60 named XL
cases), a core reset between a context's XL and ESPL passes in
``test=core_reset``, table writes to the buckets that ESPL values hash to in
``test=table``, and XL and ESPL draws in every random run. The workload runs
seven-label stacks, half of them with an XL and ESPL pair, with table
writes, and holds one header a cycle (``FIGURE hdr_per_kcycle 1000``).

- The patched bench fails the frozen RTL (``make bench-eco-frozen-rtl``): 11
  runs fail, every failure on a stack with an XL, 71 cases named (48
  directed, 23 random).
- The frozen bench fails the patched RTL (``make bench-frozen-eco-rtl``) in
  10 runs, with 97 mismatches, every one on a stack with an XL; the workload
  and shift runs pass.
- Sign-off's mutants on the ECO configurations (run of record and release
  runs) met the release bars: partition 30 of 30 and 19 of 20, top 28 of
  30 and 17 of 20. The seven of the partition's draw and the three of the
  top's that fell in ``prs_engine_decide``, the changed unit, were all
  caught, every one by the directed stacks. Coverage of the partition
  is 100% of lines (250) and branches (82); ``prs_engine_decide`` has 17 of
  17 points covered (a trial run of the partition's coverage).

Weaknesses: the bench cannot look inside the design, so that a reset really
falls between a context's XL and ESPL passes was seen once with a probe in
the simulator (3, 3 and 4 contexts of engine 0 in that state at the three
resets) that is not kept. The workload's ESPL passes read no table, so its
standard-cell activity is a little lower than release 1.1's.
