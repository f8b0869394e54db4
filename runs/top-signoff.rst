Top sign-off
============

The first whole sign-off runs of ``prs_top`` were made on the top that
routes clean (runs, Top: test modes in the flow, fences off before the tree,
gated scan order), with the partition's own whole run beside it, which gave
SIGNOFF PASS on the same partition GDS.

First run: port nets
--------------------

The first run failed structure, equiv, rtl and gatesim together::

    FAIL  structure    fail loop: 268 combinational loops ... (_19687_, hold19211, hold19418, hold19676)
    FAIL  equiv        fail outputs: 110 of 123 outputs differ from the synthesised netlist
    ERROR gatesim      Wire inputs its own output, creating circular logic (wire x=x)
    ERROR power        the workload test=workload fails on the final netlist: hdr_ready never rose after reset

The output port buffers had moved each port onto a new net and left the old
net, still named after the port, between the logic and the buffer. Sign-off
exports the layout to Verilog by name, took that net for the port and closed
a loop through the hold cells behind it. The flow's own netlist, which
writes the port through an ``assign``, showed nothing. The buffers now drive
the port's own net and the logic moves to a new net (commit fe68e21). The
run was stopped and the top rebuilt.

Second run
----------

On the rebuilt top every check ran. It passed size, structure, design,
equiv, bench, coverage, rtl, gatesim, mutants, placement, lvs, grid, macros,
parasitics, electrical, corners, clocks, exceptions, sdc, drc, levels and
goals. Slack was met in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +3.0 / +99.8 / +148.3
     - +40.3 / +24.5 / +9.3
   * - shift
     - +476.0 / +690.3 / +809.9
     - +35.8 / +18.3 / +6.3
   * - capture
     - +1,722.6 / +2,109.8 / +2,311.1
     - +35.8 / +18.3 / +6.3

The worst setup path is the header input into its port register
(``hdr_handle[23]`` to ``u_ingress.port_data[23]``, +3.0 ps), the known risk
of the 612 ps header budget. The DRC deck ran on 308 of the die's 1,540
windows and found nothing beyond the rules that stock blocks break too; LVS
passed. The failures were all in the configuration:

- **routing, slack:** the pending rows for the router's violations and for
  hold in shift and capture no longer failed, and sign-off asks for stale
  rows to go. They were removed.
- **power, ir:** ``macro_mw`` named the SRAMs, which the top's layout does
  not hold. Each partition now counts with its own run's power (25.41 mW).
  A ``--only power,ir`` run then passed: 220.3 mW, of which 203.2 mW in the
  partitions, and 0.71% static drop against the top's 1.8%.
- **crossings:** in func, ``scan_in`` into the partitions' chain inputs and
  the control port's last chain flops into their ``scan_out`` ports were
  unlisted. Both carry no data while ``scan_en`` is 0, and are listed with
  that reason. In capture the check holds every ``scan_*`` input at 0, the
  scan clocks included, so no clock reaches a register and the check ends
  in an error. Removing ``scan_mode`` from the scan equivalence's held
  inputs did not change that, so it stands as a tool row in the pending
  list, with sign-off's capture slack and the flat timing in capture in
  its place.
- **constrained:** ``scan_in`` had a full false path in func, so the
  chain links from it into ``cfg_clk`` flops had no bound. It now has a
  maximum delay of 3.0 ns (the shift period less the scan budget) and a
  false hold path. A ``--only constrained,crossings,exceptions,sdc,slack``
  run then passed constrained (26 of 26), exceptions and sdc.
- **record:** the top had no row in ``runs/signoff.csv``. The sign-off
  target now records both levels.

Not run in these runs: the shift workload, which the shift variants cover
(``signoff/prs_engine_shift.toml``, ``signoff/prs_top_shift.toml``):
3.87 mW and 0.115% at the partition, 40.3 mW and 0.344% at the top, each
from a ``--only power,ir`` run.

Run of record
-------------

``make signoff`` then ran from a clean checkout of commit a5d20c7. It
rebuilt both levels to the same DEF as above (equal SHA-256 at both levels)
and gave::

    SIGNOFF PASS prs_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN prs_top (not signed off): 28 passed; open: crossings; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  crossings    2 of 3 items passed
            error run: mode capture: no clock of the SDC reaches a register [open: tool: ...]

Every figure of the top's run equals the second run's above: setup +3.0 ps
and hold +6.3 ps, port registers 16.0 ps from the mean arrival, 220.3 mW and
0.71% of static drop, lines 99.7% and branches 99.6%, mutants 93.3%, DRC
clean on 308 of 1,540 windows. The partition reads setup +50.6 ps, hold
+8.4 ps, 25.4 mW and 0.56%, with 100% of lines and branches covered. Both
levels' figures are in ``runs/signoff.csv``. The shift variants gave 3.87 mW
and 0.115% at the partition and 40.3 mW and 0.344% at the top. The project's
own checks passed at both levels, among them flat timing in every mode at SS
and FF (worst setup +6.2 ps in func at SS, worst hold +4.9 ps in shift at
FF), and each failed its bad input.

Run of record of release 1.0
----------------------------

After the clock tree change of 21fb16d (runs, Top: header margin), ``make
signoff`` ran again from a clean checkout of commit 67a5e34. It rebuilt both
levels to GDS; the top's final DEF equals the working build's of 21fb16d
(equal SHA-256). It gave::

    SIGNOFF PASS prs_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN prs_top (not signed off): 27 passed; open: crossings; not applicable: lock, frozen, antenna, rebuilt, faults, record
    OPEN  crossings    2 of 3 items passed, 886 s
            error run: mode capture: no clock of the SDC reaches a register [open: tool: ...]

``lock`` was not applicable, because the clean checkout had no lock folder
beside it; it passed in both release runs (runs, Release runs) and passes
in CI. ``record`` wrote the figures of both levels to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - a5d20c7
     - 67a5e34
   * - Top setup, func SS (ps)
     - +3.0
     - +20.4
   * - Top hold, func FF / shift and capture FF (ps)
     - +9.3 / +6.3
     - +7.8 / +8.3
   * - Top port registers from the mean (ps)
     - 16.0
     - 14.0
   * - Top placed cells
     - 36,979
     - 36,753
   * - Top wire length (um)
     - 716,896
     - 713,834
   * - Block power, func / shift (mW, estimates)
     - 220.3 / 40.3
     - 220.2 / 40.2
   * - Top static drop, func / shift (estimates)
     - 0.71% / 0.344%
     - 0.74% / 0.32%
   * - Top DRC markers beyond a stock block's, 308 windows
     - 0
     - 0

The partition's figures did not move: setup +50.6 ps, hold +8.4 ps, port
registers 6.5 ps from the mean, 25.4 mW and 0.56% of drop in func, 3.87 mW
and 0.115% in shift.

The project's own checks in the same run passed at both levels: scan shift,
capture and shift again through all 240 chains, the reset X checks, hold
buffers at 5.4% and 3.3% of cell area, no SLVT, 52.9% utilization, channels
of 9.61 um, group spreads of 7.8 and 7.3 ps in func and 40.6 and 14.3 ps in
test with shift edges 1.176 and 1.206 ns apart, and flat timing in every
mode at SS and FF (worst setup +27.1 ps in func at SS, worst hold +2.0 ps in
capture at FF). The one failure was the top's view check: its script at
that commit still counted the clock entry wire twice and read every port
group about 10 ps off. Rerun at e217037 on the same build, with the fix of
cb3fbcb, it passes within 3.3 ps at every corner (runs, Top hand-off views).
All the bad-input tests passed.
