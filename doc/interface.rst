Interface
=========

Salvadora-PRS takes one MPLS header beat per cycle, walks its label stack in
eight parse engines, classifies the payload behind the stack and returns one
88-bit result per header, in the order in which the headers were accepted.
This note gives everything that can be seen at the ports of ``prs_top`` and
``prs_engine`` and in the register map, so that a testbench can be written
from it alone.

All core ports are synchronous to the rising edge of ``clk`` and all control
ports to the rising edge of ``cfg_clk``. Bit 0 is the least significant bit of
every field. A change given as N cycles after an event is made at the Nth
rising edge of the port's clock after the event, at the latest.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0625 GHz (941.176 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - Control port clock, 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Control port reset, active low
   * - ``hdr_valid``
     - in
     - 1
     - clk
     - Header beat offered
   * - ``hdr_ready``
     - out
     - 1
     - clk
     - Header beat taken in a cycle where both are high
   * - ``hdr_data``
     - in
     - 256
     - clk
     - The 32 bytes from the first label, byte 0 in bits 255:248
   * - ``hdr_handle``
     - in
     - 32
     - clk
     - Packet handle and port field, returned unchanged in the result
   * - ``res_valid``
     - out
     - 1
     - clk
     - Result offered
   * - ``res_ready``
     - in
     - 1
     - clk
     - Result taken in a cycle where both are high
   * - ``res_data``
     - out
     - 88
     - clk
     - Result, see `Result`_
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - Register request
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - cfg_clk
     - Byte address, bits 1:0 are ignored
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - One-cycle acknowledge that ends a request
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - Read data, valid in the cycle of ``cfg_ack``
   * - ``scan_clk``
     - in
     - 4
     -
     - Shift and capture clock of stagger group g on bit g
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in shift and capture; selects the scan clocks and bypasses the
       reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 while shifting
   * - ``scan_in``
     - in
     - 240
     - scan_clk
     - Chain inputs, see `Scan chains`_
   * - ``scan_out``
     - out
     - 240
     - scan_clk
     - Chain outputs

In functional operation ``scan_mode`` and ``scan_en`` are held at 0 and
``scan_clk`` is free.

Header beat
-----------

A header is one beat. ``hdr_data`` carries the first 32 bytes of the packet
from the first label on, in network byte order: byte 0 is bits 255:248 and
byte 31 is bits 7:0. Stack position ``d`` (0 to 7) is the 32-bit word
``hdr_data[255-32*d -: 32]``. A label stack entry has the usual layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:12
     - Label
   * - 11:9
     - Traffic class (not used)
   * - 8
     - Bottom of stack (S)
   * - 7:0
     - TTL (not used)

``hdr_handle`` is opaque and comes back in bits 87:56 of the result.

Handshakes follow the usual valid/ready rules on both streams. A source holds
valid and its data stable until the transfer, and valid never waits for
ready. ``hdr_ready`` and ``res_valid`` come straight from registers.

Parse rules
-----------

Each header is parsed by one engine in passes. A label pass reads the entry at
stack position ``d``, starting at 0. Release 1.2 parses extended
special-purpose labels (RFC 7274, Allocating and Retiring Special-Purpose MPLS
Labels, section 3). A label pass takes the first of these rules that applies:

1. If the previous entry was an entropy label indicator, this entry is the
   entropy label. Its 20-bit label value is recorded as the entropy label and
   nothing else is done with it, whatever its value (15 included). A later
   entropy label in the same stack replaces it.
2. If the previous entry was an extension label (XL), this entry is an
   extended special-purpose label (ESPL), and the table is not read for it:

   - ESPL 7 is an entropy label indicator, as RFC 7274 section 3.1 keeps it,
     so the next entry is the entropy label.
   - ESPL 0 to 6 and 8 to 15 are reserved and must never follow an XL. The
     parse ends at once with the miss flag set, so that the slow path takes
     the packet and drops it.
   - ESPL 16 and above are popped. They change neither the recorded action,
     the entropy label nor the GAL mark.

3. Otherwise, label 7 is the entropy label indicator (ELI). The next entry is
   then the entropy label.
4. Otherwise, label 15 is the extension label. It is popped without a table
   lookup, and the next entry is an ESPL. An XL with S = 1 has no ESPL behind
   it, so the parse ends at once with the miss flag set.
5. Otherwise, a label from 0 to 15 is a special label. It is popped without a
   table lookup. Label 13 (GAL) with S = 1 marks the payload as an associated
   channel. Every other special label, and GAL with S = 0, is only popped.
6. Otherwise the label is looked up in the label table (`Label table`_). A
   miss sets the miss flag and ends the parse at once, with no inner pass. A
   hit records the entry's 11-bit action, which replaces any action recorded
   by an earlier hit.

The transitions come from the label values and S bits alone, by these rules
and the ones below: the next label pass, the inner pass or the end of the
parse. The table's action steers only the inner pass, by its pseudowire bit.

The miss flag thus sends the header to the slow path for a table miss, a
reserved ESPL or an XL at the bottom of the stack. In each case the parse ends
with that label pass, inner type and inner field are 0, and the too-deep flag
stays clear even at position 7.

After a label pass that did not miss:

- if S = 0 and ``d`` < 7, the next label pass reads position ``d + 1``;
- if S = 1 and ``d`` < 7, the next pass is the inner pass, on the word at
  position ``d + 1``;
- if ``d`` = 7, the parse ends with the too-deep flag set, whatever S is,
  because the beat holds no further word.

An XL and an ESPL each count as a label pass, so an XL at position 7 with
S = 0 ends the parse with the too-deep flag. An ESPL with S = 1 is followed by
the inner pass. An ELI with S = 1, or an ESPL 7 with S = 1, leaves no entropy
label, and the inner pass follows. The label count in the result is the
number of label passes, from 1 to 8.

.. list-table:: Releases
   :header-rows: 1
   :widths: 20 80

   * - Release
     - Label 15 and the entry behind it
   * - 1.0, 1.1
     - Label 15 is an ordinary special label. The entry behind it is parsed
       by rules 1, 3, 5 and 6 as if no XL came first, so an ESPL of 16 or
       more is looked up and an ESPL of 13 with S = 1 marks a GAL. The miss
       flag means a table miss only.
   * - 1.2
     - Rules 1 to 6 above.

The inner pass classifies the word ``w`` behind the bottom label by its first
nibble ``n = w[31:28]``, by the pseudowire bit of the recorded action (bit 10)
and by the GAL mark:

.. list-table::
   :header-rows: 1

   * - Condition (first match)
     - Inner type
     - Code
     - Inner field
   * - GAL marked
     - Associated channel
     - 4
     - ``w[15:0]`` (channel type)
   * - pseudowire, n = 0
     - Pseudowire with control word
     - 3
     - ``w[15:0]`` (sequence number)
   * - pseudowire, n = 1
     - Associated channel
     - 4
     - ``w[15:0]``
   * - pseudowire, other n
     - Ethernet pseudowire
     - 5
     - ``w[31:16]``
   * - n = 4
     - IPv4
     - 1
     - ``w[31:16]`` (version, IHL, type of service)
   * - n = 6
     - IPv6
     - 2
     - ``w[31:16]`` (version, traffic class, flow label bits 19:16)
   * - n = 1
     - Associated channel
     - 4
     - ``w[15:0]``
   * - any other
     - Unknown
     - 7
     - ``w[31:16]``

A header whose parse ends by a miss or by depth has inner type 0 and inner
field 0. A parse takes at most eight passes: seven labels and the inner pass,
or eight labels.

Result
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 87:56
     - handle
     - ``hdr_handle`` of the header
   * - 55:45
     - action
     - Action of the last label that hit, 0 if none hit
   * - 44:25
     - entropy
     - Entropy label, 0 if the stack held none
   * - 24:9
     - inner field
     - See `Parse rules`_
   * - 8:6
     - inner type
     - 0 none, 1 IPv4, 2 IPv6, 3 pseudowire with control word,
       4 associated channel, 5 Ethernet pseudowire, 7 unknown
   * - 5:2
     - labels
     - Number of label passes, 1 to 8
   * - 1
     - too deep
     - The stack did not end within the beat; send to the slow path
   * - 0
     - miss
     - A label missed in the table, an ESPL was reserved or an XL was the
       bottom entry (release 1.2); send to the slow path

Results leave in exactly the order in which their headers were accepted,
whichever engine parsed them. With the block idle and ``res_ready`` high, a
result is transferred 10 + 6n or 11 + 6n cycles after its header, for a
parse of n passes. No header is dropped or duplicated outside a
core reset.

Label table
-----------

Every engine holds the same table of 2,048 entries in four banks of 256
64-bit words, two entries to a word. An entry is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - Valid
   * - 30:11
     - Tag (the 20-bit label)
   * - 10
     - Pseudowire: the payload behind this label is a pseudowire
   * - 9:0
     - Forwarding action, opaque to the parser

Bits 10:0 together are the action that the result carries.

The hash folds a label into a 10-bit bucket,
``bucket = label[19:10] ^ label[9:0]``. Bank is ``bucket[1:0]`` and word
index is ``bucket[9:2]``. A bucket is one word: slot 0 is bits 31:0 and slot 1
is bits 63:32. A lookup hits when a slot is valid and its tag equals the label;
if both slots hit, slot 0 wins. The control plane must keep at most two labels
in a bucket. A third label of a full bucket cannot be installed and misses,
which sends its packets to the slow path.

After a core reset every entry is invalid, so every lookup misses until the
table is written.

Register map
------------

Registers are 32 bits wide. Bits that are not listed read 0 and ignore writes.
Reads and writes of addresses that are not listed are acknowledged, read 0
and have no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x50525301
   * - 0x0004
     - ``STATUS``
     - RO
     - Bit 0: the core is out of reset and its clear walk has ended. Bit 1:
       the core side of the request handshake is busy. Both are seen through
       synchronizers. A read raised in the first two ``cfg_clk`` cycles after
       ``cfg_rst_n`` rises reads bit 0 as 0.
   * - 0x0008
     - ``PARAM``
     - RO
     - Bits 7:0: ``NUM_CONTEXTS``. Bits 11:8: number of engines (8).
   * - 0x0010
     - ``TBL_BUCKET``
     - RW
     - Bits 9:0: bucket of the next table write
   * - 0x0014
     - ``TBL_ENTRY0``
     - RW
     - Slot 0 entry of the next table write
   * - 0x0018
     - ``TBL_ENTRY1``
     - RW
     - Slot 1 entry of the next table write
   * - 0x001C
     - ``TBL_WRITE``
     - WO
     - Any write writes the staged word (both slots) into that bucket of
       every engine. The write is acknowledged once all eight engines have
       committed it.
   * - 0x0020
     - ``CNT_SNAP``
     - WO
     - Any write copies all counters into their snapshot at once. It is
       acknowledged once the copy is taken.
   * - 0x0100 + 16e
     - ``CNT_HDR(e)``
     - RO
     - Snapshot: headers dispatched to engine e
   * - 0x0104 + 16e
     - ``CNT_RES(e)``
     - RO
     - Snapshot: results that left engine e
   * - 0x0108 + 16e
     - ``CNT_MISS(e)``
     - RO
     - Snapshot: results of engine e with the miss flag set

Counters are 32 bits, count up and wrap. A core reset clears the counters and
their snapshots. Reads of the write-only registers return 0.

Counters, snapshots and reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Headers go to the engines that hold a credit in round-robin order, starting
at engine 0 after a core reset. A counter read returns the snapshot and never
the live counter, so traffic
between two ``CNT_SNAP`` writes leaves every read unchanged. ``CNT_SNAP``
copies all 24 counters in one core cycle, between the request and its
acknowledge. An event counted in that cycle is not in the copy and appears in
the next one, so no event is lost or counted twice and successive snapshots of
one counter never decrease (until it wraps). ``CNT_HDR(e)`` counts a header
when it is dispatched to engine e, a few cycles after its transfer at the
port, so a snapshot taken under traffic holds every header accepted before
the request was raised, except at most four still held in the ingress, and
none accepted after the acknowledge. ``CNT_RES(e)`` and ``CNT_MISS(e)``
count a result when it leaves the engine, before it reaches ``res_data``.
With the core idle, the snapshot equals the headers accepted and the results
delivered since the core reset.

A core reset clears the counters and the snapshots in the same cycle, and the
clear wins over a copy in that cycle. Every counter read after a core reset
returns 0 until the next ``CNT_SNAP``, even when the last ``CNT_SNAP`` was
acknowledged after ``rst_n`` fell. A ``CNT_SNAP`` that is pending when the
reset comes is carried out after the clear walk, so its snapshot holds only
the events since the walk ended.

Requests
~~~~~~~~

A requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
and holds all four until the port raises ``cfg_ack`` for one cycle.
``cfg_rdata`` is 0 in every cycle but the acknowledge of a read, in which it
carries the read data. The requester then
lowers ``cfg_req`` for at least one cycle before the next request. A request
that is not acknowledged stays pending for as long as it is held.

``ID``, ``STATUS``, ``PARAM`` and the three staging registers are served in
the control domain within four cycles. ``TBL_WRITE``, ``CNT_SNAP`` and the
counter reads need the core domain. Every other access (an unlisted address,
a write of a read-only register, a read of ``TBL_WRITE`` or ``CNT_SNAP``) is
served in the control domain, during a core reset too.

A request that needs the core domain is carried over by a level handshake.
With the core idle, ``cfg_ack`` is seen at the seventh ``cfg_clk`` edge after
``cfg_req`` rises. An engine that waits for a free bank commits a table write
at most 16 core cycles later, which is at most four more ``cfg_clk`` edges,
so the acknowledge comes by the eleventh edge. Such a request is not
acknowledged while the core is in reset or in its clear walk. It waits, and
is carried out once the walk has ended.

Table writes against lookups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine holds a broadcast word in a one-word buffer and commits it in the
first cycle in which its own lookup stage addresses another bank, or after 16
cycles by taking one issue slot. Engines commit on different cycles. A lookup
and a commit never use one bank in the same cycle, because the commit waits
while the lookup stage addresses that bank. No lookup of the same bucket can
fall in the commit cycle. A lookup in any earlier cycle reads the old word,
and one in any later cycle reads the new word. Both slots are written
together, so no lookup sees one slot old and the other new.

At the top this gives the following rules for a header and a table write of a
bucket that the header looks up:

- A header accepted after ``cfg_ack`` of the write sees the new word in
  every pass.
- A header in flight while the write is pending may see either word. Its
  passes run in one engine, which commits the word once, so once a pass has
  seen the new word every later pass of that header sees it too.
- A label that moves from one slot to the other in a single write never
  misses while the write is pending, since every lookup sees it in one of
  the two whole words.

Two table writes to one bucket are carried out in the order of their
acknowledges. The second is not launched before the first has been
acknowledged, and the top broadcasts it only after every engine has committed
the first. A header accepted after the second acknowledge sees only the
second word. A header in flight during both writes sees the words in the
order written, and may skip the middle one, but never sees an older word
after a newer one.

Resets
------

Both resets are asynchronous at the pins and synchronized inside, each in its
own domain. A reset must be low for at least two periods of its clock, and
that clock must run while the reset is low, because every flop is reset
synchronously. While ``scan_mode`` is 1 the synchronizers are bypassed.

Core reset alone (``rst_n``):

- The core reset is stretched to at least 8 ``clk`` cycles and reaches every
  unit on the same cycle.
- All headers in flight are dropped and produce no result. Contexts, credits,
  the order record, result queues, counters and counter snapshots are
  cleared.
- ``hdr_ready`` and ``res_valid`` fall within 6 cycles of ``rst_n`` falling.
  After the stretched reset each engine clears its table in 256 cycles.
  ``hdr_ready`` stays low until every engine has ended its walk, about 270
  cycles after ``rst_n`` rises. The first header offered once ``hdr_ready``
  is high is taken in that cycle.
- A control request that needs the core domain, pending or new, is not
  acknowledged before the walk has ended. A table write that was under way
  when the core reset came is carried out again after the walk, so that the
  entry is in the table when it is acknowledged.
- A counter read that is pending when the reset comes is carried out after
  the walk and returns the cleared snapshot, 0. A read already completed in
  the core can still be acknowledged with the old snapshot up to three
  ``cfg_clk`` cycles after ``rst_n`` falls.
- Requests served in the control domain (``ID``, ``STATUS``, ``PARAM`` and
  the staging registers) are served during the reset and the walk as at any
  other time.
- Control registers, including the staging registers, keep their values.
- The reset clears the table, so every entry written before it is lost,
  whether or not its write was acknowledged. A table write that completed
  just before the reset can still be acknowledged up to three
  ``cfg_clk`` cycles after ``rst_n`` falls.

Control reset alone (``cfg_rst_n``):

- The reset reaches the port at the third ``cfg_clk`` edge after
  ``cfg_rst_n`` falls, or the fourth where the fall comes close to an edge.
  From then on ``cfg_ack`` stays low and the port is idle. The staging
  registers clear to 0.
- A requester lowers ``cfg_req`` when ``cfg_rst_n`` falls, and stages a
  table write again after the reset. The port serves a request only in
  cycles in which ``cfg_req`` is still high, so a request that has been
  lowered is never acknowledged.
- A table write that the core side has already taken is completed in every
  engine but is not acknowledged.
- The synchronized busy level resets to busy. The port acknowledges no request
  that needs the core domain until the core side has been seen idle through
  both synchronizer stages, so an acknowledge from before the reset can never
  end a new request. A request raised while ``cfg_rst_n`` is low, or in the
  first cycle after it rises, is held pending and served after the reset.
  The exception is a request served in the control domain and raised before
  the second ``cfg_clk`` edge after the fall: it can still be served, with
  its own data, before the reset reaches the port, and a staging register
  that it writes is then cleared by the reset.
- A counter read that the core side has already taken is completed there
  and its data is dropped. The first request after the reset is served on
  its own, and returns its own data, never the data of the dropped read.
- The core side, headers and results carry on undisturbed.

Engine ports
------------

``prs_engine`` is the hardened partition. Its ports are synchronous to its
``clk``, which is its stagger group's clock. Every data input is registered
at the partition edge before it reaches a macro or a clock gate. ``scan_en``
and ``scan_in`` are the exceptions: they go straight to the scan flops, the
clock gates' test enables and the macros' enable gating.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock of the engine's stagger group
   * - ``rst_n``
     - in
     - 1
     - Synchronized core reset, active low, synchronous
   * - ``hdr_valid``
     - in
     - 1
     - A header for this engine. Sent only while the engine holds a free
       context, as counted by the top's credits.
   * - ``hdr_data``
     - in
     - 256
     - As at the top
   * - ``hdr_handle``
     - in
     - 32
     - As at the top
   * - ``crd_return``
     - out
     - 1
     - One-cycle pulse: one context was freed
   * - ``res_valid``
     - out
     - 1
     - Result offered, in the engine's own dispatch order
   * - ``res_ready``
     - in
     - 1
     - Result taken in a cycle where both are high
   * - ``res_data``
     - out
     - 88
     - As at the top
   * - ``tbl_valid``
     - in
     - 1
     - One-cycle pulse: a broadcast table word
   * - ``tbl_bucket``
     - in
     - 10
     - Bucket of the word
   * - ``tbl_data``
     - in
     - 64
     - The word, slot 1 in bits 63:32
   * - ``tbl_done``
     - out
     - 1
     - One-cycle pulse: the last broadcast word is committed
   * - ``tbl_ready``
     - out
     - 1
     - The clear walk has ended; low in reset and during the walk
   * - ``scan_en``
     - in
     - 1
     - Shift enable; also the clock gates' test enable. Holds the macros
       idle.
   * - ``scan_in``
     - in
     - 20
     - Chain inputs
   * - ``scan_out``
     - out
     - 20
     - Chain outputs

The top sends a new ``tbl_valid`` only after every engine has pulsed
``tbl_done`` for the previous one, and sends no header before ``tbl_ready``.
A header sent without a free context would be lost, so the top's credits
must never allow one. ``crd_return`` pulses in the cycle after the result
transfer, and the freed context can take a header two cycles after the
transfer. ``tbl_ready`` rises 257 cycles after ``rst_n`` rises at the
partition pin. ``tbl_done`` follows ``tbl_valid`` within 20 cycles, and within
a few cycles when the lookups leave a bank free. It pulses in the cycle after
the commit, and every lookup from that cycle on reads the new word. A held
word may be committed or lost when a new ``tbl_valid`` arrives before its
``tbl_done``, and the top never sends one then. A table word that arrives
during the clear walk is held and committed when the walk ends; one that
arrives in reset is lost, and the top sends it again after the walk.
``NUM_CONTEXTS`` comes from the project's parameter file, so the top and the
partition always agree on it.

The top keeps one credit count per engine, ``NUM_CONTEXTS`` after a core
reset. A dispatch to the engine takes one credit, and a ``crd_return`` gives
one back two cycles later, when it reaches the ingress. A return and a
dispatch to the same engine in one cycle leave the count unchanged, so no
credit is lost or gained and an engine never holds more than
``NUM_CONTEXTS`` headers. An engine whose count is 0 is not chosen in the
cycle in which its credit comes back, only in the next one. At the header
port this cannot be seen cycle by cycle, because a skid buffer of two beats
sits in front of the dispatch. What a testbench can check is that no header
is lost and that the number of headers the top holds once a stall of
``res_ready`` has filled every context and queue is the same in every such
stall, however the results before it were released.

Scan chains
-----------

Each engine has 20 chains on its own ``scan_in`` and ``scan_out``. The top
carries them and its own chains on its ports:

.. list-table::
   :header-rows: 1

   * - Top port bits
     - Chains
     - Stagger group
   * - ``20*e + c`` (e = 0 to 7, c = 0 to 19)
     - Chain c of engine ``u_engine<e>``
     - e mod 4
   * - ``160 + 20*g + k`` (g = 0 to 3, k = 0 to 19)
     - Top chain k of column g
     - g

A chain lies within one stagger group and holds at most 250 flops. The
chain and stagger-group map lists each chain's length and order.
