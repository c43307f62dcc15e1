gemsbok-tre design specification
================================

gemsbok-tre is a TCP segment reassembly engine for one 400GbE port, built in
ASAP7 for a 900 MHz core clock. It takes one 512-bit beat a cycle from the
parser, places each payload byte by its sequence number in a 512-byte ring of
its flow, and sends each flow's contiguous prefix, in order, to the
inspection engine. Four identical slices hold 16 flows each (64 flows in
all), a delivery partition merges what the slices release onto one output
stream, and the top holds the ingress registers, the steering, the AHB-Lite
registers and the clock-domain crossings. What is seen at the ports and
registers is specified in *Interface of reasm_engine*, and this document does
not repeat it.

.. list-table:: Levels
   :header-rows: 1
   :widths: 16 16 36 12 12 8

   * - Level
     - Instances
     - Contents
     - Cells (requirements' estimate)
     - Cells (synthesized)
     - Macros
   * - ``reasm_slice``
     - ``u_slice0`` to ``u_slice3``
     - 16 flow contexts, input queue, merge pipeline, payload and bitmap
       banks, read-out port
     - 22,000 each
     - 40,953 each
     - 18
   * - ``reasm_delivery``
     - ``u_delivery``
     - read-grant arbiter, data merge, byte realigner, skid buffer
     - 20,000
     - 13,467
     - 0
   * - ``reasm_engine``
     - top
     - T0 and T1, policy table, AHB-Lite slave, counters, crossings, reset
       synchronizers
     - 11,000
     - about 13,800
     - 0

The slice and delivery are hardened once and placed as blocks, so the top
sees five partitions. The block comes to about 191,000 cells and 72 macros,
against the requirements' estimate of 119,000 cells. *Size at first
synthesis* below gives the counts and how ``FLOWS`` was chosen from them.


Slice
-----

Memories and address mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each flow owns a ring of 512 bytes, held as 8 rows of 64 bytes. The byte with
sequence number b sits at ring offset p = b mod 512, in row p div 64 and
lane p mod 64. Row r of local flow f is global row G = 8f + r, which is kept
in bank G mod B at address G div B, with B = max(2, FLOWS / 16) banks.

A bank is nine ``sram_1r1w_128x64`` macros. Payload macro k holds lanes 8k to
8k+7 of its row, and its bit write mask is driven from the byte enables. The
bitmap macro holds one valid bit for each byte of the row. A beat that
starts at ring offset p touches rows p div 64 and p div 64 + 1, and these
always fall in different banks, so each macro is written at most once a
cycle and a beat never waits for a write port. The payload read ports serve
read-out and the bitmap read ports serve the merge pipeline.

At 16 flows the slice has 128 global rows. Two banks are still needed,
because a beat always covers two rows that must sit in different banks, so
each bank uses 64 of its 128 addresses and the slice keeps 18 macros. The
requirements' rule of eight payload macros per 16 flows therefore does not
hold at 16 flows (it holds at 32 and 48 flows, see *Sizing*).

For example, flow 5 with a head at 1,000,040 has p = 104, so the head is in
row 1 at lane 40. That is global row 41, in bank 1 at address 20. The beat
from 1,000,040 also writes row 2 (global row 42, bank 0, address 21).

The macro is ``fakeregfile_128x64`` from the PDK's platform (8.36 x 33.6 um,
218 ps clock to output, 50 ps setup and hold). Its timing model is typical
only, so every figure that rests on it is an estimate, and we derate its
output by 10% (240 ps) for planning. The Verilog model that comes with the
platform has other ports and ORs each write into the old word, so the
project simulates with its own masked 1R1W model, in which a read of the
address written in the same cycle returns the old word.

Flow context
~~~~~~~~~~~~

Each flow keeps its context in flops:

- ``head``, 32 bits, the first byte not yet released,
- ``tail``, kept as an offset below ``head``, the first byte not yet read
  out,
- the overlap policy, ``open``, and the fin offset once it is known,
- one summary node per row: ``current`` (the row holds bytes of the present
  lap) and ``lead`` (the number of valid bytes from the row's start, 0 to
  64).

A row whose ``current`` is clear reads as empty, so no macro is ever cleared.
When ``tail`` leaves a row, that row's ``current`` is cleared and the row
becomes the last row of the window. Each flow also works out from its own
flops what a read of it would take, so that a grant only selects the flow.
Going from 32 to 16 flows took about 3,700 registers out of the slice, so
16 contexts with their read-out state take about that many. Each flow's context registers sit behind their
own ``clock_gate``, enabled in the cycles in which that flow is written.

Opening a flow
~~~~~~~~~~~~~~

An accepted syn beat sets ``head`` and ``tail`` to the opening ``seq``,
takes the policy bit that comes with the beat, clears ``current`` on every
row and makes the head row current with ``lead`` equal to the head's lane.
It also writes the whole bitmap word of the head row: ones below the head's
lane, its own payload mask, and zeros elsewhere. The old word is ignored,
because it can hold valid bits of a previous flow that used the same index.
This word is forwarded to the beats behind like any other bitmap write.

The syn waits in P1 until no earlier beat of its flow is in P2 to P4, and
then writes its opening state into the context at the end of P1. The head
row turns current when the syn writes that row's word in P3, before any
later beat of the flow can look at the summary instead of the forwarded
word.

With a head at lane 40, the lanes 0 to 39 of the head row count as valid from
the start, so the row's prefix can reach 64 and release can proceed. Without
this an unaligned open would leave a hole below the head that never fills.

Input queue and hold
~~~~~~~~~~~~~~~~~~~~

The slice's input register (P0) feeds a queue of six entries. A beat goes
straight on to P1 while nothing waits, so the queue adds no cycle. The top
keeps sending for up to four cycles after ``in_ready`` falls (the
``s_axis_tready`` flop, T0 and T1), so ``in_ready`` falls as soon as one beat
waits behind the beat that P1 holds, and the entries behind it take the
beats still on their way.

P1 compares each beat with the flow's ``tail``. A beat whose accepted bytes
all lie below floor64(tail) + 512 goes on without a stall. A beat with an
accepted byte at or beyond that point waits at the head of the queue until
read-out has moved ``tail`` far enough. The window end that decides which
bytes are accepted is floor64(head) + 512, taken from the head after every
earlier beat of the flow. P1 does not yet see the heads that P2 to P4 will
write, so a beat with a byte at or beyond floor64(tail) + 512 also waits
while an earlier beat of the same flow is still in P2 to P4. For the same
reason a beat with bytes that starts within 1,024 bytes of head + 2^31
waits for those beats, at most three cycles, because their head moves can
shift the point that divides its duplicates from its bytes beyond the
window. None of these waits occurs on a stream in sequence order at line
rate while delivery keeps up with the releases, and the outcome of every
byte is the same with or without them. When other flows' released bytes
are still waiting for ``m_axis``, read-out moves ``tail`` late and the
first wait can hold such a stream until delivery has caught up.

Merge pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - Slice input register beside the beat pins on the north edge, then
       the input queue.
   * - P1
     - Flow context, read a cycle ahead. Segment admission, hold check,
       duplicate and window masks, ring row and lane, bitmap read addresses
       to both banks, first rotator levels. An opening syn writes its state
       into the context at the end of P1.
   * - P2
     - Bitmap words return and are forwarded from P3 and P4, the beat's mask
       is merged by policy, each word is reduced to full or not full and
       its summary bit is formed, payload byte masks, rotator done.
   * - P3
     - Bitmap and summary writes, except to rows wholly below the head flop.
       Leading-run count of each merged word. The flow's latest head is
       found for P4.
   * - P4
     - Payload write, with every lane below the latest head cleared. Second
       tree level: the first row from the head that is not full, clipped at
       the window end, gives the new ``head``. Ready count update.
   * - P5
     - ``notice_reads`` register beside the read-out pins on the north edge.

The loop that must close in one cycle is in P2: the bitmap macro's output
(240 ps derated), the forwarding mux, the OR with the beat's mask, the
64-bit AND reduce and the summary bit. Back-to-back beats of one flow depend
on it, so it cannot be pipelined.

P1 starts from registers. The context of the beat that P1 loads next is read
a cycle ahead, and every context write that lands at that edge is merged
into it: the head and fin state from P4, the ``tail`` and row clears of a
read, and the opening state or fin offset that P1 itself decides for the
same flow. P1 therefore sees the flow as every beat that has left P4 and
every read so far have left it.

The pipeline's bypasses are these, and the pipeline model checks that they
are enough:

- Context writes of the current cycle into the context that P1 reads a
  cycle ahead, as above. The beats of a flow behind an opening syn get the
  opening state this way, because the syn writes it at the end of P1.
- Bitmap words written in P3 and P4 go to P2, because a macro read issued at
  the end of P1 does not see a write that lands at the end of P3 in the same
  cycle.
- ``lead`` and ``current`` from P3 go to P4.
- P3 finds the flow's latest head, which is the head that P4 writes in the
  same cycle for the same flow, or else the head flop. The payload write
  one cycle later, in P4, clears every lane below it, and those bytes are
  counted as duplicates. A byte that has been released therefore never
  changes, however closely a retransmission follows the beat that released
  it.

The bitmap and summary writes of P3 are compared with the head flop only. A
row that the head of the same cycle passes is never looked at again in this
lap, so a late bit in it does no harm, and leaving rows wholly below the
head flop alone keeps their summaries from turning current again after the
``tail`` has left them.

One conflict is settled by rule. When a read moves ``tail`` out of a row in
the same cycle in which P3 sets that row's ``current``, the clear wins, since
every byte of the present lap in that row is already below the head.

The second tree level never scans past the window end. Rows at or beyond
floor64(tail) + 512 count as not full, because a full window would otherwise
wrap onto rows that still hold unread bytes. From P0 to the notice register
is six cycles, inside the seven that the requirements allow.

Release and read-out
~~~~~~~~~~~~~~~~~~~~

A flow is ready when ``head`` is ahead of ``tail``, when its fin is due
(``head`` equals the fin offset), or when its fin offset lies below
``head``. P4 decides both fin states from the exact byte distance between
the fin offset and the new ``head``. With A bytes available it needs
ceil(A / 64) reads, plus one read without bytes when the fin is due and
nothing is left. ``notice_reads`` gives the sum of these over all the
slice's flows, saturated at 7, after every grant that the slice has seen up
to the previous cycle. The notice names no flow. The slice picks the flow for the next grant one cycle ahead,
round-robin over its ready flows, so a change of flow between two grants
loses nothing.

In the cycle in which ``rd_grant`` is high, the slice takes min(64, A) bytes
of the chosen flow from ``tail`` and moves ``tail`` in the same cycle. The
payload macros are addressed in that cycle, so ``rd_grant`` goes straight
into the address logic. Two cycles after the grant cycle the slice presents,
from flops beside its read-out pins on the north edge:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Port
     - Width
     - Meaning
   * - ``rd_valid``
     - 1
     - A read result. One cycle per grant.
   * - ``rd_flow``
     - 4
     - Local flow index.
   * - ``rd_seq``
     - 32
     - Sequence number of the first byte (the old ``tail``).
   * - ``rd_bytes``
     - 7
     - 0 to 64 bytes.
   * - ``rd_fin``
     - 1
     - The read ends the flow.
   * - ``rd_data``
     - 568
     - 71 consecutive ring bytes from the start of the 8-byte word that
       holds ``rd_seq``. Byte j is at bits 8j+7 to 8j.

A read of 64 bytes that starts inside the first word ends by byte 70, so
the slice reads nine words and registers their first 71 bytes. The top byte
of the ninth word can never be delivered and is not carried. Each word
comes from row p div 64 or the next row, which are in different banks, so
every payload macro is read at most once. A read carries ``rd_fin`` when the
fin is due and it leaves no byte available, or when the fin offset lies
below the head, in which case the flow's next read closes it and counts as
its only ready read. A read that finds nothing ready returns zero bytes
without ``rd_fin``, which delivery drops. With a correct count this does not
happen.

The ring has only eight rows, so the loop from a beat's release to the
``tail`` seen in P1 sets whether one flow can run at line rate. Take a flow
whose ``seq`` is 52 modulo 64, sent one beat a cycle. Beat k covers
[s, s+64) and beat k+7 covers [s+448, s+512), which passes the hold check
only once ``tail`` has reached s+12, that is once beat k has been read out.
Counting from beat k in P0:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Beat k
     - Loop
   * - 0
     - P0
     -
   * - 1 to 3
     - P1, P2, P3
     -
   * - 4
     - P4, new ``head``, payload written
     - ready count updated
   * - 5
     -
     - ``notice_reads`` seen by delivery, grant register loaded
   * - 6
     -
     - ``rd_grant`` high, read, ``tail`` loaded
   * - 7
     -
     - P1 sees the new ``tail`` (beat k+6 is in P1)
   * - 8
     -
     - beat k+7 reaches P1

The loop is seven cycles against eight. We keep the spare cycle as margin,
so no register may be added to the notice, grant or ``tail`` path. The
payload of beat k is written at the end of cycle 4, two cycles before the
read that takes it.


Delivery
--------

Delivery grants at most one read a cycle over the four slices, round-robin.
It may grant slice s for the next cycle when ``notice_reads`` of s, less the
grant that s already has in the current cycle, is at least one. It can
therefore grant one slice on consecutive cycles without ever granting a
read that finds nothing.

The read data of the four slices are ANDed with their ``rd_valid`` and
merged by OR lane by lane. The slices' read bytes arrive on the delivery's
north and south edges in the order of the lanes they carry, so the merge
and the realigner stay local to each lane.
The realigner takes 64 bytes from byte ``rd_seq[2:0]`` of the 71 received, a
shift of at most seven bytes, so the first byte lands on lane 0. It sets
TKEEP to ``rd_bytes`` lanes, TLAST on every beat, and TUSER to
{``rd_fin``, ``rd_seq``, ``rd_flow``, slice index}. Every read is one output
beat, so one beat a cycle in sustains one beat a cycle out.

``m_axis_tready`` goes straight into a flop. Grants stop in the cycle after
that flop sees it low, so the grants of the two cycles before, and every read
still on its way, must find room. The skid buffer therefore holds L + 2
beats, counting the output register, where L is the number of cycles from a
grant to its beat on ``m_axis``.


Top
---

T0 registers the ``s_axis`` ports at the west edge. ``s_axis_tready`` is a
flop, high only when the core is out of reset, the policy table has been
loaded since that reset, and every slice's ``in_ready`` was high in the
previous cycle. It takes the core reset one cycle ahead of T0, so that no
beat is accepted at the edge that clears T0, and it stays low while the
ingress's own reset copy is low. That copy moves with the one that clears
the loaded flag, so a reset seen at a single edge cannot raise
``s_axis_tready`` on the flag from before it. T1 keeps the segment framing:
it takes the header from the ``sop`` beat, counts the beats of the segment
to form ``in_seq``, discards beats that come without a segment, reads the
flow's policy bit from the core copy of the table, and drives one copy of
the beat to all four slices with a valid for each. ``in_syn`` is set only on
the ``sop`` beat of a syn segment and ``in_fin`` only on the TLAST beat of a
fin segment.

The AHB-Lite slave, the AHB copy of the policy table and the held counter
snapshot run on ``hclk``. The table holds one bit a flow in ``FLOWS``/8
``POLICY`` registers at 0x010 + 4k (two at 16 flows, six at 48), each
decoded from its whole word address, so the addresses from 0x010 + ``FLOWS``/2
up to ``COUNT`` are unmapped. The nine counters of each slice (32 bits)
count the slices' registered event outputs in the core domain. Two crossings
join the domains, each a four-phase request and acknowledge pair through
``sync_cell`` with held data:

- the policy table, sent whole after every ``POLICY`` write (also one of
  the value already held) and whenever the core is out of reset without it,
  with a second transfer for a write that comes during one. No transfer
  starts in the data phase of a write, so the capture holds every write
  already made.
- the counter snapshot, taken in one core cycle on request. A ``SNAPSHOT``
  write during a snapshot leaves one more pending, whose ``CLEAR`` is the OR
  of the writes that wait for it.

The held-data and snapshot registers take no reset and only the request and
acknowledge flops do, so a transfer in flight when either domain is reset
lands whole or not at all. The AHB side's flag that a snapshot is readable
does take the AHB reset, so ``FLAGS`` and ``COUNT`` read 0 after it until a
new snapshot. Every crossing is listed for the sign-off check.

The AHB side learns of a core reset through the status copy of the core
reset and a ``hclk`` synchronizer, about four ``core_clk`` plus two ``hclk``
cycles after the port in both directions. The core counts the table as
loaded only from a request that it has seen rise after its reset. A request
still high when the reset ends was raised before it and is acknowledged
without being taken, and the reload after it carries every write made before
or during the reset. ``CORE_READY`` comes back from the core once that table
has landed, through the same kind of synchronizer.

The register flops enter and leave reset through the ``hresetn``
synchronizer, two ``hclk`` cycles after the port. The flops that form the AHB
response take no reset, and the decode answers ERROR to every NONSEQ or SEQ
transfer while the synchronized reset is low, so no transfer is accepted by
registers in reset. The synchronizer delays the fall of ``hresetn`` too, so a
transfer in the first two cycles after it falls meets registers not yet in
reset and may be served. The master drives IDLE then, as AHB-Lite requires.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 1.111 ns
     - Every level. Setup uncertainty 33 ps, hold 5 ps, 5% OCV.
   * - ``hclk``
     - 2.5 ns
     - Top only (AHB slave, policy table, snapshot). Asynchronous to
       ``core_clk``.
   * - shift
     - 10 ns
     - Every clock in ``shift`` mode.

``core_rst_n`` is synchronized at the top and then sent down a pipelined
synchronous reset to the ``core_rst_n`` port of every partition, to T0 and
T1, and to the status logic, one register copy for each. ``hresetn`` is
synchronized in the AHB domain. Every flop is a plain D flop with a
synchronous reset or none. A core reset empties every pipeline, closes every
flow and clears the counters, and the core copy of the table then reloads
from the AHB copy before ``s_axis_tready`` rises. An AHB reset returns the
AHB registers to their defaults and reloads the core copy, while open flows
keep their policy.


Scan and clock gating
---------------------

Every level has ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out``. In
RTL the scan outputs of a level's own chains are tied low, and the flow
stitches the chains after placement, by location. A chain stays inside one
partition and one clock domain and holds at most 512 flops.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Level
     - Chains
     - Top bits
     - Flops per chain
   * - ``reasm_slice`` (each)
     - 32
     - 32s to 32s+31
     - about 310 of about 9,800
   * - ``reasm_delivery``
     - 16
     - 128 to 143
     - about 250 of about 4,000
   * - top, ``core_clk``
     - 10
     - 144 to 153
     - up to 512
   * - top, ``hclk``
     - 2
     - 154 and 155
     - up to 512

The flop counts are those of the first synthesis at 16 flows. Clock gates
are ``ICGx1`` behind the ``clock_gate`` wrapper, with ``scan_en`` on the
test input, so every gated flop shifts. In ``func`` mode ``scan_mode`` and
``scan_en`` are 0. In ``shift`` mode ``scan_mode`` is 1, ``scan_en`` is left
free and every clock runs at 10 ns.

Every SRAM port has a clock gate of its own. The wrapper
``sram_1r1w_128x64`` gates the read clock with the read enable and the write
clock with the write enable, and still drives the macro's own enables, so
the macro behaves exactly as it did on a free-running clock. A gate samples
its enable while the clock is low, which is the value that the macro takes
at the rising edge. A slice therefore has 58 gates: 36 at its macros, 16 for
the flow contexts and 6 for the input queue. The tree clocks each gate about
80 ps ahead of the registers so that the macro clocks arrive with them, and
the enables lose that time; the payload read enables, which come from
``rd_grant``, keep 84 ps at SS. In the workload a slice's macros are clocked
in about 9% of port-cycles, which takes a slice from 128 to 48 mW, and the
block's power with it (the gates were added after the RTL freeze, for the
top's static drop).


Floorplan and clocking
----------------------

The outline is fixed at RTL freeze from the synthesized areas at 52%
starting utilization: 29,450 um2 of cells (4 x 6,266 slice, 2,354
delivery, 2,032 top) and 72 macros of 280.9 um2, or 49,675 um2, give a
block of 95,528 um2. The four slices alone take 87,100 um2 of that at 52%,
so no strip can be sized by the wires that run along it. The floorplan
below is therefore built around where the wires go: the slices start
denser than the block, the beat and the far slices' read-out run on the
top's M7 over the slices, and channels stand only where the top must reach
a partition's pins. ``flow/plan.tcl`` holds every figure below.

Slice outline
~~~~~~~~~~~~~

The slice's 18 macros stand in one row along its south edge, in lane order
from west to east, with the two bitmap macros in the middle of the row
beside the merge logic. The macro pins are on M4 on each macro's west side,
so each macro gets a gap of 3.736 um on that side, and 18 places of
12.096 um make the slice 217.728 um wide. The gaps are not spare room:
about 150 nets leave each of them, and at 3.448 um their mouths overflowed.

The logic band runs from 34.56 um, just above the macros, to the north edge.
Its north edge takes all the pins that the slice exchanges with the rest of
the block: the beat from T1 (618 pins) in its west 77.76 um, and the
read-out with its notice and grant (617 pins) in the rest, in the order of
the read bytes. Counter events, clock, reset and test pins are on the west
edge. The shared beat's repeats
for the slice beyond (``beat_through``, 616 bits) leave from M6 pins inside
the band, 39 to 44 um from the north edge, each on the top's M7 track of
its beat pin (*Far wires*). The input queue and P1 therefore sit in the
north-west of the band, the merge logic above the bitmap macros, and the
read-out register along the north edge.

The slice's height is a planned figure: 340 rows, 91.800 um, so that the
slice starts at 56.6% (56.7% with the SRAM clock gates added since) and its
logic band (57.24 um deep, 12,463 um2 of rows)
holds 6,266 um2 of synthesized cells, 50.3% before scan. The count of rows is
4 more than a multiple of 8, so a copy placed MX keeps its west pins on the
top's M4 tracks. Scan, the placement's buffering and the tree bring the band
to 72% at global route, with the macros' hold buffers included. That still
leaves room for the late change's 3% of the routed slice's instances
(about 1,900 cells, some 190 um2 or 1.5% of the band), and the band routes
(run 08).

Block outline
~~~~~~~~~~~~~

From north to south the block holds slice 0, slice 1, the band row, slice 2
and slice 3, with the west strip along the whole west edge:

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - Region
     - Size (um)
     - Area (um2)
     - Contents
   * - West strip
     - 14.256 x 412.560
     - 5,882
     - ``s_axis`` ports level with the band row, T0, the AHB slave,
       counters and crossings under the ``ahb_*`` pins on the north edge,
       the clock and reset ports, the top's clock tree.
   * - Slices 0 to 3
     - 4 x 217.728 x 91.800
     - 79,950
     - Slices 0 and 1 placed MX, slices 2 and 3 R0, so that every logic
       band and its north-edge pins face the band row (slices 1 and 2) or
       the back of the next slice (slices 0 and 3).
   * - Band row, T1
     - 77.760 x 34.560
     - 2,687
     - T1 and its repeaters, under the beat's width of M7, with rows that
       reach across the channels beside it.
   * - Band row, delivery
     - 139.968 x 34.560
     - 4,837
     - The delivery partition, under the slices' read-out pins. It starts
       at 47.7% on its 2,305 um2 of synthesized cells.
   * - Channels
     - three of 2.136 and one of 2.160, 217.728 long
     - 1,865
     - Plain, with no rows once the macro halo cuts them. The top's wires
       reach the partitions' north and south pins there.
   * - Margins
     - 1.056 south, 1.176 north, 3.888 east
     - 2,090
     - The east margin's rows hold the stream's port buffers, fixed level
       with their ports, and no other cell of the top's. The others are
       the rest of the last row.
   * - Block
     - 235.872 x 412.560
     - 97,311
     - 51.0% of it is cells and macros at synthesis.

The die lies within the die-area goal of 93,700 to 97,400 um2. Every
partition origin is on the 0.048 um M4 grid: channels between two slices
are 2.136 um (0.024 um off the grid, as the slice's height is) and the
channel above the band row is 2.160 um, so a partition's pins land on the
top's tracks in either orientation.

The beat and the read-out never cross a channel lengthwise. Each bit of the
beat leaves T1 through two BUFx24 buffers, one for the north pair of slices
and one for the south pair, fixed under the bit's pins in the rows next to
the near slice. Each drives one vertical wire a few microns into slice 1 or
2; slices 0 and 3 take the shared beat from the repeats of slices 1 and 2,
and only their own ``in_valid`` runs on straight M7 over the near slice
into the channel in front of them (about 97 um in all). Where the far
slice's pin took 4 fF or more (36 bits in run 09), the far pin had a buffer
of its own beside the near pin's; none does since the slice's input buffers
stand under their pins. As one wire for
all four slices, a bit carried 97 fF and reached slice 0 with 1.3 ns of slew
(run 08); with the buffers left to the placer their wires wandered up to
80 um along the band row and the channels, and reached 281 ps (run 08).
Inside the slice, each beat pin meets its input buffer in the row under
it, so the pin carries about 1 fF and the slice's view allows it 79 ps.
Left to the placer, the buffers stood up to 20 um from their pins, the
worst pin carried 30 um of the slice's wire (6.6 fF), its view allowed
only 72 ps, and the far wire to it read 74.5 ps (run 10 trial).
Slices 1 and 2 reach the delivery straight across their channel, and the
read-out of slices 0 and 3 runs on M7 over them, about 95 um, to delivery
pins two M5 tracks east of the near slice's. The delivery sends the stream
east to the block's ports on the east edge through one BUFx2 a port, fixed
in the east margin level with the port and the delivery's pin.

Routing on the partitions' edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M6 and the top on M1 to M7. M3 (36 nm
pitch), M5 (48 nm) and M7 (64 nm) are vertical. Over a slice the top has
only M7, which also carries the top's straps: 0.544 um of VDD and of VSS in
every 10.8 um, 12% of its tracks with their spacing. Global routing keeps
a further 10%. Each busiest cut, counted once:

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Cut
     - Nets
     - Tracks
     - Use
   * - M7 over the west 77.76 um of slices 1 and 2
     - 618
     - 957
     - 65%, the beat to slices 0 and 3 (M7 at 15.6 tracks a micron, less
       straps and reserve)
   * - M7 over the other 139.97 um of slices 1 and 2
     - 617
     - 1,722
     - 36%, the read-out of slices 0 and 3
   * - North or south edge of the delivery, M5
     - 1,234
     - 2,916
     - 42%, on slots clear of the partitions' M5 straps
   * - Delivery, east end, M4, M6 and half of M2
     - 619
     - about 1,650
     - 37%, the stream
   * - West strip, M3, M5 and M7 in 13.3 um of rows
     - 390 to 500
     - about 800
     - 50 to 63%, the counters' and the AHB slave's own nets, counter
       events, clock and reset to the partitions

The strip's width is set by its cells: the counters and the AHB slave,
held to it, spread along its height, and at 10.8 um global routing found
390 to 500 nets across its cuts against about 600 tracks (run 08). The
top's 2,032 um2 of synthesized cells stand in about 9,500 um2 of rows
(west strip, T1's rows and the east margin).

Far wires
~~~~~~~~~

In release 1.0 the beat to slices 0 and 3 and their read-out cross slice 1
or 2 as single M7 wires of 94 to 101 um, because over a partition the top
owns only M7 and has no row for a repeater. The sign-off extracts a straight
wire as one resistor with its whole coupling at the far node, and read up to
91.0 ps at SS there (run 10: 324 beat pins over 80 ps in the base, 473 pins
over 65 ps in the late change), where the layout tool's extraction of the
same wires reads about 72 ps. The late change freezes pins and outline and
cannot shorten a wire, so the base has to carry its 65 ps. The bar is that
every top-level net stays at least 5 ps under the limit of the pin it
drives, at SS and on the sign-off's own extraction. On the late change's
views a pin's limit can be 64.9 ps, so that means 60 ps or less.

We measured the sign-off's model on trial wires. ``scripts/wire_trial.py``
draws one M7 wire from a driver to a BUFx4 input with a neighbour of the same
length on either side and the top's M8 straps above, extracts it with the
same command, rules and via resistances as the sign-off, and reads the slew
at the far pin at SS. At 100.9 um of minimum wire from a BUFx24 it reads
90.5 ps, where the sign-off read 90.2 ps on slice 3's ``in_data[478]``
(100.9 um) in run 10, so the trial stands for the design's wires. Slew at
the far pin from a BUFx24, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 7 7 7 7 7 7 7 20

   * - M7 rule (width, neighbours)
     - 40 um
     - 60
     - 80
     - 90
     - 100
     - 110
     - 120
     - longest run at 60 ps
   * - minimum (0.032 um, both at one pitch)
     - 23.9
     - 39.5
     - 61.2
     - 74.4
     - 89.1
     - 105.2
     - 122.9
     - 79 um
   * - one neighbour one pitch away, one two
     - 20.0
     - 30.6
     - 46.0
     - 55.3
     - 65.7
     - 77.2
     - 89.8
     - 94 um
   * - double spacing (both two pitches away)
     - 16.3
     - 22.3
     - 31.2
     - 36.7
     - 42.9
     - 49.8
     - 57.3
     - 123 um
   * - double width (0.064 um, not drawable)
     - 16.0
     - 21.6
     - 29.8
     - 34.9
     - 40.8
     - 47.2
     - 54.3
     - 127 um
   * - 0.160 um, neighbours at 0.192 um
     - 15.3
     - 19.7
     - 26.3
     - 30.4
     - 35.0
     - 40.3
     - 46.0
     - over 140 um

Two things follow. The kit's RC rules hold one width a layer, so the
sign-off gives a wire of any width the resistance of a minimum one (1,417 ohm
for 100 um at 0.032, 0.064 and 0.160 um), and a wide wire gains only through
the spacing that comes with it. M7's width table also allows only 0.032 um
and then 0.160 um or more. What counts is the coupling: at 100 um a minimum
wire has 23.8 fF to its neighbours, a double-spaced one 8.3 fF. The driver
matters less. At 100 um with double spacing a BUFx24 gives 42.9 ps, a
BUFx12f 45.6, a BUFx8 52.5, a BUFx6f 55.1 and a BUFx4f 66.4 ps.

Every far wire of release 1.0 is one segment from its driver (T1's BUFx24
for the beat, the far slice's output buffer, mostly a BUFx5, for the
read-out) to the far pin, 94 to 101 um at minimum spacing against a run of
79 um. The near segments, from T1 to slice 1 or 2 and from there to the
delivery, are under 10 um. The top's other nets run in its own rows, where
repair can buffer them.

We compared six ways to bring every segment within its run. Tracks are
counted on M7 slots clear of the top's straps (0.544 um of VSS and of VDD in
every 10.8 um, with 0.112 um of clearance for a double-spaced wire), before
the 10% that global routing keeps.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 14 14 14

   * - Candidate
     - Worst cut
     - Runs against the bar
     - Slice route, setup, drop
     - Ports and RTL
     - Area
   * - (a) feedthrough lanes for every far wire, a repeater halfway up
       slices 1 and 2
     - M7 as in release 1.0 (618 of 957 tracks over the beat, 625 of
       1,722 over the read-out)
     - two runs of about 48 um at minimum spacing, 32 ps from a BUFx12f
     - 1,243 repeaters (about 180 um2) and 2,486 inner pins, in a band that
       keeps one track over; about 3 mW more switching in slices 1 and 2,
       with the drop at 0.498% of 0.5% (estimate, not run)
     - 2,486 new slice ports, top wiring, RTL change after freeze
     - none
   * - (a2) the shared beat only repeated across slices 1 and 2, from the
       slice's own input buffers to 616 pins inside its band; the single
       far wires double-spaced
     - beat: 618 tracks of 784 that keep clear of both grids' straps (79%);
       read-out as in release 1.0 (625 of 1,722 tracks)
     - beat: a few um from T1, and at most 55 um from the repeat to the
       far slice at minimum spacing, about 50 ps from a BUFx8; the far
       slices' in_valid and in_ready 94 to 101 um double-spaced, about
       50 ps; their read-out at one pitch from a BUFx10, up to 78.9 ps
       (run 11)
     - 616 BUFx8 repeats (about 108 um2), above the band's lowest 13 um
     - 616 new slice outputs, top wiring, RTL change after freeze
     - none
   * - (b) a wide rule on the few nets over the bar
     - 0.160 um wires take three tracks: 1,854 for the beat against 957
     - every far wire is over (89 ps at 100 um), so there are no few
     - none
     - none
     - does not fit
   * - (b2) double spacing on every far wire, the slice's north edge split
       anew (beat 100.224 um, read-out 117.504 um)
     - 618 of 653 double-spaced slots over the beat (95%); 625 of 656
       read-out pin slots (95%)
     - 94 to 101 um against 119 um from a BUFx12f, 49 to 53 ps
     - beat spread over 22 um more of the band
     - none
     - none, but see below: it did not fit the band row
   * - (c) two columns of two slices facing one band
     - along one band the faces of T1 and the delivery alternate, so the
       beat to one half of T1 crosses the delivery (vertical M7 only) or
       needs a street of about 20 um beside it
     - all near
     - none
     - top only
     - die 455.7 um wide and about 227 um tall, 103,500 um2, 6,100 over
       the goal
   * - (d) thinner slices, 72 um tall and 278 um wide
     - as in release 1.0
     - 74 um: 54 ps from a BUFx24 at minimum spacing, about 28 ps double
       spaced
     - macro row and band redrawn; the band 278 x 37.44 um (10,408 um2)
       instead of 12,463 um2, so the band's 72% at global route becomes
       about 86%
     - none
     - 95,600 um2

(b2) was chosen first, as the only candidate that kept the RTL, and two
trials of it failed (run 11). With T1 under the wider beat, the delivery
under the read-out alone is 117.5 um wide and placed at 80%, over the 70%
that the floorplan check allows. With the band row rearranged, T1's
registers in its west 30 um and a wide, low delivery between two strips of
T1's rows that hold the beat's buffers under their pins, the delivery placed
at 60% and routed, but the top's global route ran 919 tracks over on M2, M4
and M6 where the beat leaves T1's registers for those strips: east of the
registers the top has only the strips for horizontal wires, since it owns
only M7 over the delivery.

We therefore chose (a2). The shared beat (flow, sequence, data, keep and the
four flags, 616 bits) is the only wide group of far wires, and it is the
same for every slice, so slices 1 and 2 pass it on from their own input
buffers. Each bit has an M7 track of the top's to itself, spread evenly over
the tracks that keep 0.3 um clear of the top's straps and of the slice's own
M5 straps (616 bits and the two single wires on 79% of them), with its pin
on the north edge beside the track and its repeat on an M6 pin inside the
band, 39 to 44 um from the north edge, on the same track. The top's wire
from the repeat then runs straight over the rest of the near slice onto the
far slice's pin of the same input, and both halves stay well within the run
at minimum spacing. The far slices' copies of the repeat drive nothing.

The far slices' own ``in_valid`` and ``in_ready`` stay single wires with a
free M7 track on either side (``far_m7``), driven by T1's split buffer and by
a BUFx10 under the slice's pin. The far slices' read-out and grants come
from BUFx10 output buffers in the slice and BUFx12f buffers in the
delivery, which repair may not size down. Their 1,234 wires take no rule in
the base: as a non-default rule it overflowed the top's first global route
on 87,000 gcell edges (run 11). Instead the read-out pins stand on slots
three M5 tracks apart that keep every far wire clear of the top's M7
straps, so the far wires run straight on their own M7 tracks, mostly two
pitches apart. Where the router still set two of them at one pitch, the
sign-off's extraction reads up to 72 ps at SS, under the base's 80 ps. The
ECO revision routes those wires again with ``far_m7`` spacing, which leaves
a free track on either side (run 14).

The trial's far pin is a BUFx4 input (0.5 fF). The design's far pins carry
more: the slice's beat pins up to 2.7 fF and the delivery's read-out pins up
to 2.4 fF in the release's views, which adds about 4 ps at 55 um and 7 ps at
100 um. That is in the figures above.

Lanes for every far wire (a) would put 2,486 pins and 1,243 repeaters into
the band that is already the slice's congested part; (a2) takes half of that
and leaves the read-out, whose tracks have room, on the top. (c) misses
the area goal. (d) would work on the wires with double spacing, but its
shorter band would run at about 86% at global route.

Clock tree
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Figure
     - Limit
     - Budget
   * - Insertion, ``core_clk`` port to any sink
     - 595 ps
     - top tree to partition clock pins 245 ps, plus a partition's 280 ps,
       525 ps with 70 ps spare
   * - Insertion inside a partition
     - 350 ps
     - about 280 ps, 70 ps spare
   * - Skew within a partition
     - 80 ps
     - 40 ps, macros and flops on one balanced tree, at SS and FF
   * - Skew across the block
     - 100 ps
     - top balances its own flops and the five partition pins, counting
       each partition's insertion, within 60 ps

The top's tree aims at 20 ps at its registers. In the strip's narrow rows the
tree builder builds for 1.6 times its aim, and at 40 ps its trunks and the
nets into its leaf buffers reached 80 ps (run 09 trial).

All five partitions take the clock on the edge that faces the west strip or
T1's rows (the slices on their west edges, the delivery on its west end), so
the top's tree stays in the west strip and T1's rows and never crosses a
channel. Two sinks in different partitions can differ by the top's 60 ps
plus one partition's 40 ps spread, which is exactly 100 ps. The cross-block figure
therefore has no spare, and the partition trees should come in below 40 ps
wherever they can. The skew script measures the real sink-to-sink figure at
SS and FF. The ``hclk`` tree serves only the north-west corner and is short.

The macros are not clocked early. An offset of 40 ps built at SS shrinks to
about 22 ps at FF while the macro's 50 ps hold does not shrink, and OCV on
two separate sub-trees takes most of the rest, so it would buy little hold
and use the whole skew budget. Macro hold is met in the logic instead: every
macro input is driven through at least one gate after its register where
the function has one (bank address mux, byte-enable fan-out, last write-data
mux), and the rest get hold buffers. A slice drives about 830 macro input
nets (512 shared write data, 128 byte enables, 160 bitmap data, addresses
and enables, 32 payload addresses and enables). At FF a macro input must
arrive about 77 ps after the clock (50 ps of hold, 5 ps of uncertainty and
the tree's spread), and a flop and one gate give 35 to 45 ps, so a net takes
two or three buffers of about 0.073 um2: 120 to 180 um2, or 2 to 3% of the
slice's 6,266 um2 of cells against the 10% cap. Hold is repaired with a
margin of 10 ps at both corners, so the ECO's 10 ps uncertainty leaves
macro inputs with 5 ps.

Power grid
~~~~~~~~~~

Partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins
on M6. In a slice the M5 straps stand in pairs over each macro column, the
first pair 5 um in from the west edge, and one more pair at 1.5 um feeds that
edge, where the root clock buffer sits beside the clock pin. Fed over the
rails alone, it dropped 0.54% on VSS (run 12). The top has M7 straps and an M8 and M9 mesh, fed from the flip-chip
bump array that the chip places over the block, at a pitch of 45 um or less
for each rail. The 18 macros of a slice draw 27 mW at 1.5 mW each.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The top takes 2.5%, from the bumps to the partition pins,
and each partition 0.5%, from its pins to its cells. All the block's current
crosses the top's mesh, while inside a slice no cell is farther than half the
slice's height from a strap, which is why the top takes the larger share.
At 0.63 V the shares are 15.8 mV and 3.2 mV.


Partition port budgets
----------------------

Every partition output is driven straight from a flop at the partition's
edge, and every partition input goes into logic that ends at a flop inside.
The budgets count from the mean clock arrival, in ``func`` mode at 1.111 ns.
On a path from a flop in one partition to a flop in another, the driver's
share, the top's wire and the receiver's share add up to the period less the
33 ps of setup uncertainty, 1,078 ps:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Path
     - Driver
     - Top
     - Receiver
   * - notices and read-out, slice to delivery
     - 278 ps (output delay 800)
     - 222 ps
     - 578 ps (input delay 500)
   * - ``rd_grant``, delivery to slice
     - 278 ps (output delay 800)
     - 172 ps
     - 628 ps (input delay 450)
   * - beat, T1 to slice
     - 500 ps in the top
     -
     - 578 ps (input delay 500)
   * - shared beat, T1 through slice 1 or 2 to slice 0 or 3
     - 500 ps in the top, of which 178 ps in the near slice (output delay
       400)
     -
     - 578 ps (input delay 500)
   * - ``in_ready`` and ``ev_*``, slice to top
     - 278 ps (output delay 800)
     - 800 ps in the top
     -
   * - ``m_axis`` outputs, delivery to the block port
     - 278 ps (output delay 800)
     - 244 ps
     - 556 ps outside the block
   * - ``m_axis_tready``, block port to delivery
     - 556 ps outside the block
     - 94 ps
     - 428 ps (input delay 650)

The shared beat's 500 ps in the top now cover both halves of its wire and
the near slice's buffers. The near slice times the repeat between two ports,
both counted from the mean clock arrival, which the timer takes late at one
and early at the other with no common-path credit (about 45 ps at SS and
24 ps at FF), so the repeat has 178 ps for setup and must take at least
24 ps, plus the hold margin, at FF. The 278 ps of a
partition output hold the clock-to-output of its edge flop
and the port buffer (about 100 ps at SS) and its skew against the mean. The
top's share also covers the skew between partitions. ``rd_grant`` gets the
smaller input delay because the slice moves ``tail`` and addresses the
macros in the grant cycle, and its 172 ps in the top are enough for about
95 um of M7 over the near slice to slice 0 or 3. ``m_axis_tready`` reaches the
block 0.556 ns after the clock, later than a partition input's 0.50 ns. The
top's input buffer and wire to the delivery take up to 94 ps, so
delivery sees it at 650 ps and takes it straight into a flop.

Every port of every level also has a minimum delay of 0 ps from the mean
clock arrival, in both directions, so each side closes hold on its own
against the mean: a partition pads its own inputs (the macro addresses behind
``rd_grant`` get hold buffers inside the slice), and flat timing at FF
covers the skew between partitions. The block's ports count from the mean
arrival of the block's own tree in the same way, so the parser and the
inspection engine balance their trees to that mean (*Clock tree*).

The block's own ports keep the requirements' budgets: ``s_axis`` 0.444 ns in
and out, ``m_axis`` 0.556 ns in and out, and ``ahb_*`` 1.375 ns on ``hclk``.
``core_rst_n`` and ``hresetn`` reach only the first stage of their
synchronizers and get one period of their own clock. In ``shift`` mode every
scan port of every level gets half the 10 ns period in both directions, and
``scan_en`` is left free so that shift paths are timed and repaired.


ECO readiness
-------------

For the next stepping the hold uncertainty rises to 10 ps at both corners
and the data transition limit falls from 80 to 65 ps, with no RTL change,
the clock tree, macros and pins frozen, and at most 3% of each partition's
instances added, resized, swapped or moved. The share counts against the
base's routed instances, fill and tap cells left out: about 1,900 in a slice
and 700 in delivery at run 08's global route (1,230 and 400 at the
synthesized counts). The base layout is built so that this fits:

- hold is repaired with a margin, so the paths that fall below a 10 ps
  uncertainty are few, and macro inputs already have 5 ps to spare,
- data nets are repaired towards a transition below 65 ps where a resize
  does it, so few nets remain above the new limit,
- whitespace is left in every logic band for the new buffers.

The ECO is a script on the frozen database, with its own sign-off
configuration, written while the base closes. Setup, the SLVT share, the
hold-buffer caps and the insertion limits must all still hold after it.

ECO revision
~~~~~~~~~~~~

The revision's constraints (``constraints/LEVEL_eco*.sdc``) read the base's
and add a hold uncertainty of 10 ps on every clock and a 65 ps transition
limit on the design. Clock paths keep their 50 ps.

``make eco-sdc-check`` holds every one of these files to those two values
in CI. It reads each file in the timer on its level's synthesized netlist
and writes the constraints back out as the timer applied them, so sourced
files and variables count. It fails unless every clock has 10 ps of hold
uncertainty and the design's transition limit is 65 ps. A clock
uncertainty on a pin or between two clocks would override the clock's own
value, so it is a form that the check does not read, and fails it. ``make
eco-sdc-selftest`` runs the check on the bad cases in
``tests/cases/eco_sdc`` (80 ps of transition, 5 ps or no hold uncertainty
on one clock, 5 ps on one register's clock pin), each of which must fail
on its own item.

Each level's ECO starts from its signed-off routed database and runs in a
work folder of its own (``build/LEVEL/eco``), so the base flow still
rebuilds the base database. Every step starts from what the step before
saved and can be run again alone:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Step
     - Target
     - Work
   * - Repair
     - ``eco-repair-LEVEL``
     - Transition and load repair with a 5% margin, hold repair at both
       corners where an end misses a 2 ps margin, setup repair only where
       setup fails. Untouched cells go back to their places and stay
       there, new and resized cells are legalized, and their nets are
       routed globally (``eco_1_repair.odb``).
   * - Route
     - ``eco-route-LEVEL``
     - Detailed routing of those nets. Nets that keep a violation lose
       their wires and are routed again, twice at most
       (``eco_2_route.odb``).
   * - Fill
     - ``eco-fill-LEVEL``
     - Fill, then the flow's final report with extraction, and the GDS.
   * - Views
     - ``eco-views-LEVEL``
     - Abstract and timing views of a partition for the top's ECO.
   * - Changes
     - ``eco-changes-LEVEL``
     - Changes against the base by kind, and their share.

``eco-revision-LEVEL`` runs them in order, and the top goes last, on its
partitions' ECO views. While the extracted layout still breaks a transition
limit, another round (``ECO_AGAIN=1``, two rounds in all by default) repairs
the ECO's own layout. A new buffer can land some way from the place that
repair chose for it, so its net is longer than repair assumed: in the
run-06 slice one round left 11 pins over the limit by up to 6 ps, and a
second round cleared them. The clock tree's nets and drivers are marked
untouchable during repair.

The sign-off configurations ``signoff/LEVEL_eco.toml`` include the same
limits, and ahead of them a file of the revision's clock entries with a
hold uncertainty of 10 ps (``signoff/LEVEL_eco.clocks.toml``). Those
entries do not bind ahead of the locked 5 ps, because an SDC with 5 ps
still passed the sdc check in that order, so the 10 ps rests on the
revision's constraints and on ``make eco-sdc-check``.

The configurations also hold the layout to the base in ``[frozen]``
(ports, logic, clock tree, pins, pin order and outline), and bound the
changed instances at 3% of the base's placed cells as a goal on the frozen
check's figures. The slice and the top start from the base's DEF. The
delivery's ECO changed nothing, so its base DEF equals its final layout,
which the check refuses as a start. Its start is the base's routed
database instead, which the check cannot read because the layout tool
writes a newer schema, so the delivery's frozen check and goal stay open
and its own change count stands in. The frozen check's figures do not
split every kind of change:

- Any change of cell master counts as a resize, so a Vt swap is counted
  but cannot be told from a resize. In the release run (run 10) the check
  gave ``cells_resized`` 123 for the slice's 57 resizes and 66 Vt swaps,
  and 22 for the top's 9 and 13.
- A change of place or orientation counts as a move. A moved macro shows
  only among all moved cells, so the goal cannot show that no macro moved.
- A cell that is both resized and moved counts in both figures, and fill
  is left out.

The goal therefore errs on the high side. ``scripts/eco_changes.py``
(``make eco-changes-LEVEL``) compares the two DEFs, counts added, removed,
resized, Vt-swapped and moved cells and moved macros apart, counts each
changed instance once, and fails when a macro moved or the share is over
the limit. ``make eco-changes-selftest`` runs it on the cases in
``tests/cases/eco_changes``.

``make eco-table-LEVEL ECO_BEFORE=DIR ECO_AFTER=DIR`` gives the figures
before and after from two runs of the revision's sign-off: one on the base
layout (``-D revision=layout``, and ``-D views=views`` at the top) and one
on the ECO layout. TNS, failing ends and the latest sink come from the
timing check's own tables beside each report.


RTL freeze and outline
----------------------

The RTL is frozen from the commit that adds this section. A later change to
``rtl/`` needs a reason from a report, a review or a failing test, named in
its commit.

The outline below is what ``flow/plan.tcl`` derives from the synthesized
areas (Floorplan and clocking). Every level's core is its whole die.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Level
     - Die and core (um)
     - Derivation
   * - ``reasm_slice``
     - 217.728 x 91.800
     - Width: 18 macro places of 12.096 um. Height: 340 rows, a planned
       figure that starts the slice at 56.7% and keeps a copy placed MX on
       the top's M4 grid.
   * - ``reasm_delivery``
     - 139.968 x 34.560
     - Width: the slice less the beat's 77.760 um of M7. Height: 128 rows,
       for its cells at 47.7% and the stream's horizontal tracks.
   * - ``reasm_engine``
     - 235.872 x 412.560
     - Width: west strip 14.256, slices 217.728 and margin 3.888 um.
       Height: four slices, the band row, four channels and the margins,
       rounded up to a row.

The die area that joins the limits is therefore 97,311 um2 for the block
(51.0% at synthesis), 19,987 um2 for a slice and 4,837 um2 for the
delivery. The first outline at freeze (run 06, 130,316 um2 at 38.1%) had
strips sized by their wires and was redrawn to this one.


Sizing
------

``FLOWS``, the number of flow contexts per slice, is the main size
parameter. It may be 16, 32 or 48, and throughput does not depend on it.
Every width that depends on it (the flow index, the user fields, the policy
table and its registers) follows from ``FLOWS`` in the RTL package.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - ``FLOWS``
     - Banks B
     - Payload macros
     - Bitmap macros
     - Rows used per macro
   * - 16
     - 2
     - 16
     - 2
     - 64 of 128
   * - 32
     - 2
     - 16
     - 2
     - 128
   * - 48
     - 3
     - 24
     - 3
     - 128

A beat always spans two rows, which must sit in different banks, so there
are never fewer than two banks, and at 16 flows each macro is half used. At
48 flows the macro row grows to 27 macros, about 318 um, which widens the
slice.

Size at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~

The cell counts are measured at the first synthesis, and ``FLOWS`` is then
set to the value that comes nearest the requirements' size. The counts below
come from the project's synthesis at the slow corner with every register
kept.

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 16 16 20

   * - Level
     - ``FLOWS``
     - Cells (estimate)
     - Cells
     - Registers
     - Cell area (um2)
   * - ``reasm_slice``
     - 32
     - 22,000
     - 52,726
     - 13,549
     - 8,089
   * - ``reasm_delivery``
     - 32
     - 20,000
     - 14,003
     - 4,046
     - 2,376
   * - ``reasm_engine`` own logic
     - 32
     - 11,000
     - 15,084
     - 4,284
     - 2,206
   * - ``reasm_slice``
     - 16
     - 22,000
     - 37,691
     - 9,848
     - 5,859

At 32 flows the block came to about 240,000 cells against the 119,000 of the
requirements (run 01, *First placement of every level*). Most of the slice's registers carry the 512-bit beat
through the input queue and P1 to P4, so the count falls slowly with
``FLOWS``. At 16 flows the slice was 37,691 cells and the block about
180,000, which comes nearest, so ``FLOWS`` is 16.

The timing fixes that followed in the RTL (a shallow grant-to-notice count,
a shallow outstanding-read count in delivery, and the TKEEP count moved
ahead of the P1 register) brought the slice to 40,953 cells (6,266 um2),
delivery to 13,467 and the top's own logic to about 13,800. These are the
figures in the levels table above.


Verification
------------

The Python reference model applies accepted beats in arrival order and
gives each flow's released bytes, its fin and the counters, and its own
tests check the worked examples of this document and of *Interface of
reasm_engine*. The pipeline model checks P1 to P4 cycle by cycle with the
bypasses above, and the message model checks notices, grants and read-out
between a slice and delivery. The self-checking testbench is written from
*Interface of reasm_engine* by an author other than the RTL's. Its runs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``workload``
     - Sustained traffic over 64 flows with one flow at line rate and an
       unaligned ``seq``. Delivered bytes against accepted bytes, no
       beyond-window drop, and ``FIGURE ingress_gbps`` (512 bits per beat
       accepted and delivered, over the time from the first to the last
       accepted beat) at 460 or more. It also gives the activity for power.
   * - ``reorder``
     - Segments out of order within flows of every slice, across the
       sequence wrap, with the far chunk and the fin chunk first.
   * - ``overlap_first``, ``overlap_last``
     - Retransmissions one, two, three, four, six and nine cycles behind the
       original under each policy.
   * - ``window``
     - Window end, wrap of the sequence number, a full window with the
       output stopped, and a beat across head + 2^31.
   * - ``backpressure``
     - Random ``m_axis_tready`` patterns and the hold of ``s_axis``, with
       counters read and cleared while traffic runs.
   * - ``open_close``
     - Unaligned open, bare SYN and FIN, syn on an open flow, segments for a
       closed flow, reuse of a flow index, fin offsets below the head.
   * - ``core_reset``, ``ahb_reset``
     - Each reset alone in mid-traffic, during a policy write and during a
       snapshot, with an access in the first cycle after it.
   * - ``registers``
     - The register map and its responses, back-to-back and queued
       snapshots.
   * - ``line_rate``
     - Flows of one slice in turn at one beat a cycle, and a reordered flow
       that drains while another slice streams.
