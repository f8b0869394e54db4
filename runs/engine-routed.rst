Partition routed, streamed and checked
======================================

The partition went from placement through the clock tree, routing, fill, GDS
and its views in about 1.5 minutes on 4 threads, and the same DEF came out on
every run. Timing at each step, at SS with 5% OCV (FF for the fast columns):

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - SS setup WNS (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - right after the tree
     - 10,879
     - -3.0
     - -32.4
     - -21.1
   * - after repair at the tree
     - 11,873
     - +44.5
     - +28.4
     - +6.0
   * - global route, after repair
     - 12,300
     - +53.3
     - +32.6
     - +8.1
   * - detailed route, extracted
     - 12,300
     - +60.2
     - +31.0
     - +8.5

The first global route overflowed 2,377 tracks on 1,043 gcell edges; the
final one had none, at 14% usage. The router left no DRC violation. Hold
buffers came to 4.9% of cell area and no SLVT cell was used.

Three sign-off findings decided changes.

Ports without buffers
---------------------

The first timing run failed one item::

    fail electrical: port_buffers: hdr_valid and 12 scan_out bits meet logic with no buffer

The clock tree stage now puts a buffer between every switching port and its
logic and marks it, so later repairs keep it. The second run passed every
timing group: setup +59.3 ps at SS, hold +8.2 ps at FF, clock latency 184 ps
with 30 ps of skew, the worst port register 19 ps from the mean arrival
(bar 47), clock slew 25 ps at TT (bar 60).

SRAM power counted twice
------------------------

The first power run read 55.3 mW of macro power where the specification's
figures give 4 x 3.0 + 4 x 2.0 = 20 mW: the kit's Liberty views carry their
own internal power and leakage, and sign-off adds the per-instance figure on
top. Sign-off now reads copies of both views without power groups, made by
``scripts/macro_liberty.py``. Macro power then read 20.0 mW of 24.0 mW in
all.

IR drop at the register files
-----------------------------

The same run failed ``ir``: VDD dropped 1.89% (13.2 mV) and VSS 1.19%, both at
the four register files, against the partition's 0.6%. The macro grid's M5
straps stood 5.4 um apart, so each 8.4 um wide register file met its supply
through one or two straps. With the macro grid's straps 1.08 um apart the
drop fell to 0.46% (3.2 mV) and the route stayed clean, with setup at +76.5
ps after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Macro power (mW)
     - 55.3
     - 20.0
   * - Worst static drop
     - 1.89% (VDD)
     - 0.46%
   * - Setup at SS after routing (ps)
     - +60.2
     - +76.5

Not run on this layout: the whole sign-off (coverage, mutants, gate-level
simulation, equivalence, crossings and the rest), which comes next.
