Interface of reasm_engine
=========================

``reasm_engine`` reassembles the TCP segments of one 400GbE port. Segments
arrive as beats of 64 byte lanes on the ingress stream (``s_axis``). Each
payload byte is placed by its sequence number in a 512-byte window of its
flow, and every flow's contiguous prefix is released in order and sent on the
delivery stream (``m_axis``). The engine holds 64 flows, 16 in each of four
slices. The number of flows in a slice (``FLOWS``) is a build parameter that
may also be 32 or 48, and the few widths and addresses that follow it are
given for every value. Overlap policies, counters and flags are reached
through an AHB-Lite slave on its own clock.

This document gives what is seen at the block's ports and registers. It is
written so that a testbench can be built from it without the RTL. The
reference model in ``model/`` follows the same rules.


Ports
-----

The core ports run on ``core_clk`` (1.111 ns). The AHB-Lite ports run on
``hclk`` (2.5 ns), which is asynchronous to ``core_clk``.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 8 6 12 56

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 900 MHz.
   * - ``core_rst_n``
     - in
     - 1
     - none
     - Core reset, active low. It may change at any time and is
       synchronized inside.
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low. It may fall at any time and must rise
       synchronously to ``hclk``, as AHB-Lite requires.

.. list-table:: Ingress stream (west edge)
   :header-rows: 1
   :widths: 18 8 6 12 56

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - Beat accepted when high together with ``s_axis_tvalid``. Driven
       from a flop.
   * - ``s_axis_tdata``
     - in
     - 512
     - ``core_clk``
     - Payload, lane j at bits 8j+7 to 8j.
   * - ``s_axis_tkeep``
     - in
     - 64
     - ``core_clk``
     - Bit j set when lane j carries a payload byte.
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - Last beat of a segment.
   * - ``s_axis_tuser``
     - in
     - 35 + W
     - ``core_clk``
     - Segment header, see below.

.. list-table:: Delivery stream (east edge)
   :header-rows: 1
   :widths: 18 8 6 12 56

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - Beat valid.
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - The receiver takes the beat.
   * - ``m_axis_tdata``
     - out
     - 512
     - ``core_clk``
     - Released bytes from lane 0 up, lane j at bits 8j+7 to 8j.
   * - ``m_axis_tkeep``
     - out
     - 64
     - ``core_clk``
     - Lanes 0 to n-1 set for a beat of n bytes, zero for a fin beat
       without bytes.
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - Always 1 while ``m_axis_tvalid`` is high. Every beat is a packet.
   * - ``m_axis_tuser``
     - out
     - 33 + W
     - ``core_clk``
     - Packet header, see below.

.. list-table:: AHB-Lite slave (north edge)
   :header-rows: 1
   :widths: 18 8 6 12 56

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - Byte address within the block.
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type. IDLE and BUSY get OKAY and have no effect.
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - Write when high.
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size. Only 2 (32 bits) is served.
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - Previous transfer complete on the bus.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - Low only in the first cycle of an ERROR response.
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data.
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 1 for ERROR.

.. list-table:: Test (south edge; every chain on the west edge)
   :header-rows: 1
   :widths: 18 8 6 12 56

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in test mode. 0 in functional mode.
   * - ``scan_en``
     - in
     - 1
     - static
     - Shift enable. 0 in functional mode.
   * - ``scan_in``
     - in
     - 156
     - see text
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 156
     - see text
     - Scan chain outputs, undefined in functional mode.

Bits ``32s`` to ``32s+31`` of ``scan_in`` and ``scan_out`` belong to slice
``s``, bits 128 to 143 to delivery and bits 144 to 153 to the top's core
domain. These chains shift on ``core_clk``. Bits 154 and 155 are the top's
``hclk`` chains and shift on ``hclk``. Every clock runs at 10 ns in shift
mode.

.. list-table:: Port budgets in functional mode
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Budget outside the block
   * - ``s_axis_*``
     - ``core_clk``
     - 0.444 ns input delay, and 0.444 ns output delay on ``s_axis_tready``
   * - ``m_axis_*``
     - ``core_clk``
     - 0.556 ns output delay, and 0.556 ns input delay on ``m_axis_tready``
   * - ``ahb_*``
     - ``hclk``
     - 1.375 ns input and output delay
   * - ``scan_*``
     - shift clock
     - half the 10 ns period, both directions


Ingress stream
--------------

Segments and beats
~~~~~~~~~~~~~~~~~~

A segment is one or more beats, from a beat with ``sop`` to a beat with
``s_axis_tlast``. The header in ``s_axis_tuser`` is read only on the ``sop``
beat. Later beats of the segment reuse it, and their TUSER is ignored apart
from ``sop``. The flow index takes the low W bits, with W = 6, 7 or 8 for
16, 32 or 48 flows in a slice. The table gives the bit places for W = 6, and
at 32 or 48 flows the fields above the flow index keep their order and move
up by W - 6.

.. list-table:: ``s_axis_tuser``
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 40
     - ``sop``
     - First beat of a segment.
   * - 39
     - ``fin``
     - The segment's end closes the flow.
   * - 38
     - ``syn``
     - The segment opens the flow.
   * - 37:6
     - ``seq``
     - Sequence number of the segment's first payload byte. For a SYN this
       is ISN + 1, since the parser has already counted the SYN's own
       number.
   * - 5:0
     - ``flow``
     - Flow index (bits W-1:0). Bits 1:0 select the slice, and the bits above
       them the flow within it. At 48 flows the parser must not send a flow
       within a slice of 48 to 63, and the engine's response to one is not
       specified.

Beat k of a segment (k = 0 on the ``sop`` beat) starts at sequence number
``seq + 64k`` modulo 2^32, and lane j of that beat carries byte
``seq + 64k + j``. TKEEP must be contiguous from lane 0 and all ones on every
beat but the segment's last. A segment without payload (a bare SYN or bare
FIN) is one beat with TKEEP zero. The block does not check the TKEEP rule. It
applies each kept lane as the byte that its position gives.

For example, a segment of 100 bytes at seq 1,000,040 is two beats. The first
starts at 1,000,040 with all 64 lanes kept, and the second starts at
1,000,104 with lanes 0 to 35 kept and ``s_axis_tlast`` set.

A ``sop`` beat always starts a new segment. A segment that had not seen
``s_axis_tlast`` ends there, and its fin (carried only by its last beat) is
lost. After power-up and after every core reset, accepted beats are
discarded until one carries ``sop``. A beat without ``sop`` that follows a
beat with ``s_axis_tlast`` is a protocol error: it is discarded, together
with every beat up to the next ``sop``. Discarded beats are counted nowhere.

Flow control
~~~~~~~~~~~~

``s_axis_tready`` is high in a cycle only when all of these held in the
cycle before:

- the core domain is out of reset,
- the policy table has been loaded into the core since that reset
  (``CORE_READY`` in ``STATUS``),
- no slice has a beat waiting behind one that it holds.

The block never drops an accepted beat for lack of room. A beat is held
when its accepted bytes reach beyond what the flow's ring can take before
earlier bytes have been read out (see Hold below). Beats of other slices
go on while a slice holds a beat, until the next beat for that slice
arrives behind it. That beat stops the whole ingress, so beats of every
flow and slice then wait.

A stream of beats of one flow in sequence order, one beat a cycle, is never
held while ``m_axis_tready`` stays high and no other flow has released bytes
waiting for ``m_axis``, whatever the alignment of its ``seq``. Otherwise the
stream can be held until delivery has caught up. The engine sustains one
beat a cycle (460 Gb/s) on such traffic, including back-to-back beats of one
flow.

On an idle engine with ``m_axis_tready`` high, the first packet of the bytes
that a beat releases is taken on ``m_axis`` at the 12th ``core_clk`` rise
after the one that accepted the beat on ``s_axis``.


Flows
-----

Every flow is closed after a core reset. A flow is opened by an accepted syn
segment and closed when its fin has been delivered.

Open
~~~~

A ``sop`` beat with ``syn`` for a closed flow opens it. The flow's head (the
first byte not yet released) and its read position are set to the beat's
``seq``. The flow takes its overlap policy from the core copy of the policy
table, and no fin offset is known. The beat's payload bytes, if any, are then
handled like those of any other beat. The open is counted in the flows-opened
counter.

The opening ``seq`` need not be a multiple of 64. A bare SYN at 1,000,040
opens a flow whose first released byte will be 1,000,040, and the bytes
1,000,040 to 1,000,511 (472 bytes) are in its window at once.

Rejected segments
~~~~~~~~~~~~~~~~~

A segment is rejected as a whole in two cases:

- its ``sop`` beat has ``syn`` and the flow is open (counted in the rejected
  syn counter),
- its ``sop`` beat has no ``syn`` and the flow is closed (counted in the
  rejected closed-flow counter).

Every beat of a rejected segment is dropped. Its bytes appear in none of the
byte counters, and the counter and its flag in ``FLAGS`` count the segment
once. A syn at seq 9,000 for flow 21 while flow 21 is still open is rejected,
so the open flow's ring and its pending output are untouched.

Fin and close
~~~~~~~~~~~~~

The last beat of a segment with ``fin`` sets the flow's fin offset
F = (beat's start + last kept lane + 1) mod 2^32, or the beat's start when
no lane is kept, if the segment was not rejected and no fin offset is known
yet. For a contiguous TKEEP this is the beat's start plus its number of kept
lanes. A later fin for the same flow is ignored. A bare FIN at 6,000,010
sets F = 6,000,010. A fin segment of 10 bytes at 6,000,000 sets the same F,
and so does a last beat at 6,000,000 that keeps lanes 0, 1 and 9 only.

The fin is due when the head equals F. The flow then delivers every
released byte that it still holds, and the last of its packets carries
``fin``. When no released byte remains, the fin leaves as a packet of its
own with no bytes. The flow is closed as soon as the slice has read out this
last packet (counted in the flows-closed counter), and a syn that reaches
the slice after that opens it again.

A flow without a fin stays open until a core reset. Its index cannot be
reused before then.

Fin below the head
~~~~~~~~~~~~~~~~~~

F can also land below the head, that is with (head - F) mod 2^32 between 1
and 2^31 - 1. This happens with a fin segment that retransmits bytes which
were already released, or with a sender that sent bytes past its own fin.
The fin segment's bytes are then duplicates or beyond the window, like those
of any beat. From then on the flow releases no byte, and each of its bytes
is classified by the table in *Window, duplicates and drops*. Its next read
closes it. That read takes up to 64 released bytes from the read position
and carries ``fin``, and every released byte that it leaves behind is
discarded and never delivered. When no released byte is left, the fin
leaves as a packet without bytes whose ``seq`` is the read position. The
close counts once in the flows-closed counter, and the flow is then closed
like any other.

Reads made before the slice has applied the fin segment are ordinary reads,
so how much of the released data leaves depends on how far read-out had got.
A testbench that does not hold read-out back therefore checks only that the
delivered bytes are a prefix of the released ones and that the fin packet
carries at most 64 bytes.

Two examples, in which no read is made between the open and the fin segment:

- Flow 5 opens at 7,000,000 and releases 300 bytes. A fin segment of 20
  bytes at 7,000,080 sets F = 7,000,100 and counts 20 duplicates. Flow 5
  then sends one packet, bytes 7,000,000 to 7,000,063 with ``fin``, and the
  other 236 bytes are discarded. A bare FIN at 7,000,100 that follows is a
  segment for a closed flow, and a syn at 7,000,300 opens the flow again.
- Flow 9 has delivered all of 8,000,000 to 8,000,099 when a retransmitted
  fin segment of 10 bytes at 8,000,040 arrives. It counts 10 duplicates,
  F = 8,000,050 lies below the head, and the flow closes with a packet
  without bytes at ``seq`` 8,000,100.

Segments that race the close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice reads a flow's fin packet out some cycles after the fin is due,
and the packet leaves ``m_axis`` a few cycles later. A segment of the same
flow that arrives around then meets either the open or the closed flow. This
is decided once for the whole segment, by its ``sop`` beat, which meets the
closed flow when the slice read the fin packet out before it applied that
beat.

- A segment that meets the open flow is taken if it has no ``syn``. Since F
  is known and lies at or below the head, each of its bytes is classified
  by the table in *Window, duplicates and drops* and nothing is released or
  delivered. A syn is rejected (rejected syn counter).
- A segment that meets the closed flow is rejected if it has no ``syn``
  (rejected closed-flow counter), and a syn opens the flow.

The later beats of a segment that met the open flow are classified in the
same way even when the flow closes while they arrive, because a closed flow
keeps its head and F until it opens again. Their bytes are counted as
duplicates or beyond the window (with the flag), and they never reach a flow
opened later, since a syn starts a new segment.

Seen from the ports, a segment whose ``sop`` beat is accepted after the fin
packet has left ``m_axis`` meets the closed flow. One whose ``sop`` beat is
accepted while the fin packet cannot be read out meets the open flow. That
is the case, for example, while ``m_axis_tready`` is low and six packets of
other flows already wait for it, because delivery makes no further read
then. In between, either can happen, and the counters show which.

For example, flow 6 in slice 2 holds bytes 4,000,000 to 4,000,099 and a bare
FIN at 4,000,100 while read-out is held back. A retransmission of 60 bytes at
4,000,040 counts 60 duplicates, 100 bytes at 4,000,100 count 100 beyond the
window, 200 bytes at 4,000,020 count 80 duplicates and 120 beyond, and a syn
at 4,000,500 is rejected. Once the fin packet has left, 10 bytes at
4,000,100 are one rejected closed-flow segment and a syn at 4,000,040 opens
the flow again. In flow 10, with F = 5,000,064 and nothing received below
it, a segment of 640 bytes at 5,000,000 fills the hole with its first beat.
The flow closes while the segment's nine later beats arrive, and they count
576 bytes beyond the window.


Byte outcome
------------

All sequence arithmetic is modulo 2^32. The outcome of every byte depends
only on the order in which beats were accepted at ``s_axis``, never on the
spacing between them or on ``m_axis_tready``. The two exceptions are a
segment that races its flow's close and the released bytes that a fin below
the head discards (Fin and close).

Window, duplicates and drops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each beat of a flow, let H be the flow's head after every earlier beat
of that flow has been applied, and let E = floor64(H) + 512, where floor64
clears the low six bits. Each kept byte b of the beat, with
d = (b - H) mod 2^32, is classified in this order:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Condition
     - Class
     - Effect
   * - d >= 2^31
     - duplicate
     - Dropped. Counted in the duplicate counter.
   * - d >= (E - H) mod 2^32
     - beyond the window
     - Dropped. Counted in the beyond-window counter and flagged.
   * - F known and (b - F) mod 2^32 < 2^31
     - beyond the window
     - As above. No byte at or after the fin offset is taken.
   * - otherwise
     - accepted
     - Counted in the accepted counter and written, subject to the overlap
       policy.

All bytes of one beat are classified against the same H. The window thus
always holds 449 to 512 bytes from the head, depending on the head's lane.

.. list-table:: Examples
   :header-rows: 1
   :widths: 24 22 54

   * - Head H
     - Beat
     - Outcome
   * - 1,000,040
     - 64 bytes at 1,000,480
     - E = 1,000,512. Bytes 1,000,480 to 1,000,511 are accepted (32) and
       1,000,512 to 1,000,543 are beyond the window (32).
   * - 2,000,100
     - 64 bytes at 2,000,064
     - 36 duplicates (2,000,064 to 2,000,099) and 28 accepted.
   * - 4,294,967,200
     - bytes 383 and 384
     - E = 4,294,967,168 + 512 = 384 modulo 2^32. Byte 383 is accepted and
       byte 384 is beyond the window.
   * - 4,294,967,200
     - byte 4,294,967,199
     - Duplicate, one below the head.
   * - H
     - byte H + 2^31, byte H + 2^31 - 1
     - The first is a duplicate and the second is beyond the window.

Overlap policy
~~~~~~~~~~~~~~

An accepted byte that an earlier beat of the same flow already wrote is an
overlap. Under policy 0 (first copy wins) the stored byte stays. Under policy
1 (last copy wins) the new byte replaces it and the byte is also counted in
the overwritten counter. Overlapping bytes are counted as accepted under
both policies. A flow keeps the policy it took at its syn until it closes.

Bytes below the head never change, because they are duplicates by the rule
above. A retransmission therefore changes a byte only while that byte is
still waiting for a hole below it to fill, whatever the number of cycles
between the original and the retransmission.

Take a flow with head 2,999,900 and a hole from 2,999,900 to 2,999,999.
Beat A brings 64 bytes of value 0x61 at 3,000,000, then beat B brings 64
bytes of 0x62 at the same place. Under policy 0 the flow later releases
0x61 and the counters show 128 accepted bytes. Under policy 1 it releases
0x62, with 128 accepted and 64 overwritten. Had the hole been filled between
A and B, B would be 64 duplicates under either policy.

Release
~~~~~~~

After a beat is applied, the head moves forward over every byte that is now
present without a gap. The bytes it passes are released and will be
delivered. Each beat that moves the head counts once in the notices counter.
Opening a flow does not count as a release.

Hold
~~~~

A flow's ring can store bytes up to floor64(R) + 512, where R is the flow's
read position (the first byte not yet read out towards ``m_axis``). A beat
with an accepted byte at or beyond that point is held at the slice's input
until enough bytes have been read out. Hold changes timing only. The beat is
then applied with the same outcome as if it had not waited.

For example, open a flow at 5,000,000 with ``m_axis_tready`` low and send
nine beats of 64 bytes in order. The first eight fill 5,000,000 to
5,000,511 and are released. The ninth, at 5,000,512, is inside the window
(E = 5,001,024), but it needs R >= 5,000,064. If the first 64 bytes have not
been read out yet, it is held and ``s_axis_tready`` falls. Once
``m_axis_tready`` rises and those bytes leave, the ninth beat is applied and
nothing is lost. A beat at 5,001,024 or
later in the same situation is beyond the window and is dropped without
waiting.

A held beat always makes progress when ``m_axis_tready`` is high, because
the bytes it waits for are released bytes that are read out independently
of the ingress.


Delivery stream
---------------

Packets
~~~~~~~

Every ``m_axis`` beat is a packet of its own, with ``m_axis_tlast`` set. A
beat carries 1 to 64 consecutive released bytes of one flow from lane 0, or
no bytes and ``fin``.

.. list-table:: ``m_axis_tuser``
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 38
     - ``fin``
     - This packet ends the flow. It carries the flow's last bytes or none.
   * - 37:6
     - ``seq``
     - Sequence number of the byte on lane 0. On a packet without bytes, the
       flow's read position (the fin offset F for a consistent sender).
   * - 5:0
     - ``flow``
     - Flow index, as on ``s_axis``. At 32 or 48 flows it takes bits W-1:0
       and the fields above it move up by W - 6.

``m_axis_tkeep`` has lanes 0 to n-1 set for n bytes. The contents of lanes
beyond n are not specified. For each flow, packets leave in sequence order
with no gap and no repeat: each packet's ``seq`` is the previous packet's
``seq`` plus its byte count. The first packet after an open starts at the
opening ``seq``.

How a flow's released bytes are cut into packets depends on timing. A
testbench compares the concatenated bytes of each flow, between its open and
its fin, with the reference model, and it accepts the fin either on the
packet with the last bytes or on a packet of its own.

Order
~~~~~

Only the order within one flow is fixed. Packets of different flows,
whether in one slice or in different slices, may leave in any order and
interleave packet by packet. In particular, when two slices both have reads
ready, which slice's read leaves first is free.

Between slices the delivery takes turns, so no slice waits behind another.
Between two packets of one slice, every other slice sends at most one
packet, and exactly one if it had a read ready all that time. For example,
with slices 0 and 2 both backlogged and slices 1 and 3 idle, their packets
alternate 0, 2, 0, 2. Within a slice the flows with reads ready take turns
in the same way, in order of their flow index.

Backpressure
~~~~~~~~~~~~

The block follows the AXI4-Stream rule on ``m_axis``: once
``m_axis_tvalid`` is high, the beat stays unchanged until it is taken. No
packet is lost whatever the pattern of ``m_axis_tready``. While it is low
the flows keep accepting beats until their rings are full, and then the
ingress is held.


Register map
------------

The registers sit on ``hclk``. Only 32-bit transfers (``ahb_hsize`` = 2) at
an aligned address are served. Any other transfer, and any transfer to an
address not in the table, gets an ERROR response, as do the transfers that
*Resets* names. A write to a read-only register is ignored and gets OKAY.
OKAY responses have no wait state. ERROR takes the standard two cycles, the
first with ``ahb_hreadyout`` low. Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5245_0100
     - Constant.
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``SNAPSHOT``: write 1 to take a counter snapshot, reads 0.
       Bit 1 ``CLEAR``: stored, and reads back as written. When the write
       that sets ``SNAPSHOT`` also has ``CLEAR`` set, the counters and flags
       restart from zero as the snapshot is taken.
   * - 0x008
     - ``STATUS``
     - RO
     - live
     - Bit 0 ``CORE_READY``: the core is out of reset and has loaded the
       policy table since. Bit 1 ``SNAPSHOT_BUSY``. Bit 2 ``TABLE_BUSY``.
   * - 0x00C
     - ``FLAGS``
     - RO
     - none
     - From the last snapshot. Bit s (3:0): beyond-window drop seen in
       slice s. Bit 4+s: rejected syn seen. Bit 8+s: rejected closed-flow
       segment seen.
   * - 0x010 + 4k
     - ``POLICYk``
     - RW
     - 0
     - Bit i is the policy of flow 32k + i, for k = 0 to FLOWS/8 - 1 (two
       registers at 16 flows, four at 32 and six at 48). 0 first copy wins,
       1 last copy wins.
   * - 0x100 + 0x40s + 4c
     - ``COUNT``
     - RO
     - none
     - Counter c of slice s from the last snapshot, s = 0 to 3, c = 0 to 8.

The ``COUNT`` addresses are 0x100 to 0x120 for slice 0, 0x140 to 0x160 for
slice 1, 0x180 to 0x1A0 for slice 2 and 0x1C0 to 0x1E0 for slice 3. Every
other address from 0x010 + FLOWS/2 up (0x018 at 16 flows) is unmapped.

.. list-table:: Counters of one slice
   :header-rows: 1
   :widths: 8 30 62

   * - c
     - Counter
     - Counts
   * - 0
     - accepted bytes
     - Bytes classified accepted, overlaps included.
   * - 1
     - duplicate bytes
     - Bytes below the head.
   * - 2
     - beyond-window bytes
     - Bytes at or beyond the window end or the fin offset.
   * - 3
     - overwritten bytes
     - Overlapping bytes replaced under last copy wins.
   * - 4
     - notices
     - Beats that moved a head (releases).
   * - 5
     - flows opened
     - Accepted syn segments.
   * - 6
     - flows closed
     - Fin packets read out.
   * - 7
     - rejected syn
     - Syn segments for an open flow.
   * - 8
     - rejected closed
     - Segments without syn for a closed flow.

Counters are 32 bits wide, wrap, and live in the core domain. Bytes of
discarded beats and of rejected segments are counted nowhere. The flags are
sticky: each is set by the first event of its kind and cleared only by a
core reset or a snapshot with ``CLEAR``.

Snapshot
~~~~~~~~

``FLAGS`` and ``COUNT`` read a held copy. A write of ``CONTROL`` with
``SNAPSHOT`` set copies all 36 counters and the flags in one core cycle, so
the copy is consistent. ``SNAPSHOT_BUSY`` reads 1 in every ``STATUS`` read
after that write until the copy can be read, including a read whose address
phase falls in the write's data phase. While it is 1, ``FLAGS`` and
``COUNT`` read 0.

A write that sets ``SNAPSHOT`` while a snapshot is under way is queued as one
more snapshot, taken after the one under way. Further such writes before it
starts join it, so there is at most one queued snapshot, and it clears the
counters if any of the writes that wait for it had ``CLEAR`` set.

With ``CLEAR``, the snapshot holds the counts up to the copy and the live
counters restart from zero after it, so every event is counted exactly once,
in this snapshot or in the next. An event in the same core cycle as the copy
may fall in either.

``FLAGS`` and ``COUNT`` read 0 after an AHB reset (power-up included) until
a snapshot has been taken. A snapshot taken before a core reset stays
readable after it, although reads of ``FLAGS`` and ``COUNT`` get ERROR while
the core is in reset.

Policy table
~~~~~~~~~~~~

The ``POLICY`` registers are the AHB copy of the table, one bit for each
flow. A write updates the copy at once (a read right after it returns the
new value), and the whole table is then sent to the core copy, also when the
written value equals the old one. ``TABLE_BUSY`` reads 1 in every ``STATUS``
read after the write until that transfer has landed, starting with a read
whose address phase falls in the write's data phase. It also reads 1 during
the reload that follows a reset of either domain. A write while a transfer
is under way is sent by a second transfer after it, and ``TABLE_BUSY`` stays
1 until that one is done.

A flow takes its policy from the core copy when its syn beat passes the
ingress. A syn that arrives while a transfer is under way may take the old
or the new policy of its flow. A syn accepted after ``TABLE_BUSY`` has read 0
takes the new one.


Resets
------

Either reset must be held low for at least two cycles of its clock.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset empties every pipeline and queue, closes every flow (without
delivering what they held), clears the counters and flags and returns the
core copy of the policy table to all zeros. While it lasts, and until the
whole table has been loaded again from the AHB copy, ``s_axis_tready`` and
``m_axis_tvalid`` are low and ``CORE_READY`` reads 0. A beat that was being
offered on ``m_axis`` when the reset came is withdrawn. The AHB registers,
the held snapshot and the AHB copy of the table are not touched.

The reset passes a two-flop synchronizer and a pipeline. ``s_axis_tready`` is
low from the fourth ``core_clk`` rise after ``core_rst_n`` falls (the fifth if
the synchronizer resolves late), and the core logic takes the reset at the
next rise. Every beat taken from the first rise after ``core_rst_n`` falls up
to and including the rise at which ``s_axis_tready`` falls is lost with the
reset and counted nowhere. A beat offered on ``s_axis`` in the first cycle
after ``core_rst_n`` rises is not taken, since ``s_axis_tready`` is still
low. After ``s_axis_tready`` rises, beats up to the first ``sop`` beat are
discarded.

On the AHB side, reads of ``FLAGS`` and ``COUNT`` and writes of ``CONTROL``
get ERROR while the core is in reset. Other registers are served as usual,
and a ``POLICY`` write is sent to the core once it is out of reset. The AHB
side sees both edges of ``core_rst_n`` about four ``core_clk`` plus two
``hclk`` cycles late (about 10 ns), and ``CORE_READY`` follows as late or
later. So, for a reset held longer than that:

- an access in the first ``hclk`` cycle after ``core_rst_n`` rises gets
  ERROR, as does every access after ``CORE_READY`` has read 0 while
  ``core_rst_n`` is still low,
- an access in the first ``hclk`` cycle after ``core_rst_n`` falls is
  served as before the reset,
- every access after ``CORE_READY`` has read 1 is served,
- within that lag of either edge, either response can occur.

AHB reset alone
~~~~~~~~~~~~~~~

An AHB reset returns ``CONTROL`` and the ``POLICY`` registers to 0 and
clears ``SNAPSHOT_BUSY``. ``FLAGS`` and ``COUNT`` read 0 from then until the
next snapshot. When the reset ends, the whole table (now zeros) is sent to
the core copy, and ``TABLE_BUSY`` reads 1 until it has landed. Open flows
keep the policy they took at their syn. Traffic on both streams goes on, and
the live counters and flags in the core keep counting. A syn that arrives
between the AHB reset and the end of the reload may take its old or its new
policy.

``hresetn`` reaches the registers through a two-flop synchronizer, which
delays both of its edges. While ``hresetn`` is low the master drives IDLE, as
AHB-Lite requires. A NONSEQ or SEQ transfer gets ERROR when its address phase
is sampled from the third ``hclk`` rise after ``hresetn`` falls (the fourth if
the synchronizer resolves late) to the second rise that samples ``hresetn``
high. A transfer sampled at the first or second rise after the fall may
still be served, and from the third rise that samples ``hresetn`` high every
transfer is served. IDLE and BUSY transfers get OKAY throughout.

Reset during a policy write or a snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing between the domains lands whole or not at all:

- A core reset during a policy transfer leaves the core copy equal to the
  AHB copy once ``CORE_READY`` reads 1, since the whole table is reloaded.
- An AHB reset during a policy transfer leaves the core copy all zeros once
  the reload is done. The transfer in flight either lands whole first or is
  lost.
- A core reset during a snapshot lets the snapshot finish after the core
  leaves reset. The held copy then holds either the counts from before the
  reset or those counted after it from zero, never a mix.
- An AHB reset during a snapshot clears ``SNAPSHOT_BUSY``, and ``FLAGS``
  and ``COUNT`` read 0 until the next snapshot. If the snapshot in flight
  was taken with ``CLEAR``, the counters may have been cleared by it, and
  the counts up to it are then lost. The next snapshot is whole.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two beats of one flow write the same byte, at any spacing
     - Decided by arrival order and the flow's policy (Overlap policy). A
       byte below the head is never changed.
   * - A syn for a flow that is still open
     - Rejected as a whole. The open flow is not touched.
   * - A segment for a flow after its fin is due but before its fin packet
       has left ``m_axis``
     - Races with the close. The segment's ``sop`` beat meets either the
       open flow, which rejects a syn and counts every other byte as a
       duplicate or beyond the window, or the closed flow, which rejects the
       segment unless a syn opens it (Segments that race the close). A
       segment whose ``sop`` beat enters ``s_axis`` after the fin packet has
       left meets a closed flow.
   * - A fin segment that ends below the flow's head, such as a
       retransmitted FIN whose bytes were released
     - Its bytes are duplicates. The flow's next read carries up to 64
       bytes and ``fin``, and the released bytes after it are discarded
       (Fin below the head).
   * - A held beat and beats of other slices
     - The other slices' beats go on until a beat of the held beat's slice
       arrives behind it, and then wait. Their outcome does not change.
   * - Reads of several flows or slices ready together
     - Order of their packets is free, apart from the turns of slices and
       of flows within a slice (Order). Each flow's own packets stay in
       order.
   * - A ``POLICY`` write and a syn of that flow
     - Old or new policy while ``TABLE_BUSY`` is 1, new after it reads 0.
   * - A ``POLICY`` write during a table transfer
     - Sent by a second transfer. Last value written wins.
   * - A ``SNAPSHOT`` write while ``SNAPSHOT_BUSY`` is 1
     - One more snapshot after the one under way. Several such writes make
       one snapshot, with ``CLEAR`` if any of them had it.
   * - A counted event in the cycle of a snapshot copy
     - Counted once, in this snapshot or the next.
   * - A read of ``FLAGS`` or ``COUNT`` while ``SNAPSHOT_BUSY`` is 1
     - Reads 0.
   * - A write then a read of the same register
     - The read returns the written value (``SNAPSHOT`` reads 0).
   * - A ``POLICY`` or ``SNAPSHOT`` write then at once a ``STATUS`` read
     - ``TABLE_BUSY`` or ``SNAPSHOT_BUSY`` already reads 1.
