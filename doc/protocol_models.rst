Protocol models
===============

The slice holds the state of 32 flows and changes it from two sides: beats
arrive through the merge pipeline, and reads leave on delivery's grants.
Before writing the slice RTL we checked both protocols with the explicit
state model checker Rumur, in two small Murphi models:

- ``model/murphi/messages.m`` covers the messages between one slice and
  delivery: beats into the slice, the release notice, grants, reads and the
  ``m_axis`` stream.
- ``model/murphi/pipeline.m`` covers the merge pipeline P1 to P4 cycle by
  cycle, with its tables, stalls and bypasses as the specification gives
  them, and read-out moving ``tail`` in any cycle.

Both models carry a reference that applies beats in their order of arrival,
as the specification's reference model does, and compare the design with
it. A message or state that the design does not expect stops the run with
an error and a trace.

``make model`` builds and runs them (``mk/model.mk``). It needs the Debian
package ``rumur`` and a C compiler. The generated verifier is compiled with
``-O2 -mcx16`` and runs two threads. Each run must end within 300 s and
report no error, or the target fails. CI does not run it.

Results
-------

All runs below passed with the design as the specification states it,
including the fixes in the last section. Times are for two threads.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 14 10

   * - Run
     - Configuration
     - States
     - Rules fired
     - Time
   * - ``messages``
     - two flows, four beats
     - 6,784,579
     - 16,867,705
     - 138 s
   * - ``pipeline_syn``
     - one flow from reset, a syn and two beats
     - 902,115
     - 1,906,524
     - 41 s
   * - ``pipeline_open``
     - one open flow, three beats
     - 451,767
     - 1,186,038
     - 18 s
   * - ``pipeline_flows``
     - two open flows, two beats
     - 301,519
     - 925,197
     - 22 s

Message model
-------------

The slice is modeled at the level of its ports. A beat waits in a one-entry
input queue, is held there while it has an accepted byte at or beyond
floor(tail) + ring, and is otherwise merged in one step. Ring slots record
which sequence number they hold. ``notice_reads`` is a register that counts
the reads ready over all flows after the grants of the previous cycle. On a
grant the slice picks the next ready flow round-robin, takes min(row, A)
bytes from ``tail``, moves ``tail`` in the same cycle and presents the read
two cycles later.

Delivery loads its grant register when the notice less the grant of the
current cycle is at least one and ``m_axis_tready`` is high in that cycle.
Reads enter a buffer whose first entry drives ``m_axis``. The sender sends
at most one beat a cycle, a syn only for a flow whose fin packet has left
``m_axis``, and drives ``m_axis_tready`` freely. At any point it may stop
sending and hold ``m_axis_tready`` high, and from then on the model must
drain.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Size
     - Value
   * - flows
     - 2 (flow 0 keeps the first copy, flow 1 the last)
   * - row, and bytes per read
     - 2 bytes
   * - ring
     - 2 rows (4 bytes)
   * - beats
     - 0 to 2 bytes, starting from one byte below to three bytes above the
       reference head, with or without fin
   * - syn
     - at byte 0 or 1 with 0 to 2 bytes
   * - beats in a run
     - 4, syns included
   * - reads in flight
     - up to 4, counting the one that arrives in the buffer
   * - delivery buffer
     - 4 entries

These sizes let two flows' reads meet in the notice, reads of one flow go
out in consecutive cycles, a flow close and reopen with reads of the other
flow in flight, and beats collide with the hold.

The run stops on any of these:

- a message out of place: read data without a grant, a grant that finds
  nothing to read, a beat on ``m_axis`` for a flow that is not open, a syn
  for an open flow, an overflow of the delivery buffer;
- ownership: a write into a ring slot that holds an unread byte, or a
  released byte that leaves its slot or changes;
- data: a byte on ``m_axis`` that differs from the reference, or that the
  reference has not released;
- order: a flow's packet whose first byte is not the next byte of that
  flow, or a fin on a packet that does not end at the fin offset;
- deadlock: while draining, four cycles in a row without a byte leaving, a
  read or a merge, before every released byte and every due fin has left.

The model leaves out the merge pipeline (the next model covers it), more
than one slice and delivery's arbitration between slices, the realigner,
the counters, the four-cycle lag of ingress flow control and the input
queue depth it sets, resets and the AHB side.

Pipeline model
--------------

The model steps one slice's merge pipeline a clock cycle at a time. Its
tables are the flow context flops (``head``, ``tail``, policy, fin offset,
and ``current`` and ``lead`` of each row), one bitmap word per ring row in a
macro whose registered read returns the old word when the same word is
written in that cycle, and the payload bytes. Each stage register keeps what
its stage has worked out. In every cycle a new beat may enter P1 and
read-out may take min(4, A) bytes from ``tail``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule or bypass
     - As modeled
   * - Context read for P1
     - P1 sees the context after every write of the previous edge, so the
       opening state and fin offset that P1 writes reach the next beat.
   * - Opening syn
     - Writes head, ``tail`` and policy and clears every ``current`` at the
       end of P1. Its head-row word (ones below the head's lane, its own
       bytes) goes down the pipeline like any other, and the head row turns
       current when P3 writes it. Its second row reads as empty.
   * - Bitmap words into P2
     - The word that P3 writes in this cycle, else the word that P4 wrote
       in the previous cycle, else the macro word if the row is current.
       Only words that are really written are forwarded.
   * - Bitmap and summary writes
     - In P3, except to rows wholly below the head flop.
   * - Payload writes
     - Lanes below the latest head (the head that P4 writes in this cycle
       for the same flow, else the head flop) are suppressed.
   * - ``lead`` and ``current`` into P4
     - P4 reads the summary flops that P3 wrote at the previous edge.
   * - Second tree level
     - Rows at or beyond floor(tail) + ring count as not full.
   * - Tail clear
     - A read that moves ``tail`` out of a row clears its ``current``, and
       wins over a P3 set in the same cycle.
   * - Hold at P1
     - A beat waits while it has a byte at or beyond floor(tail) + ring that
       is not below the head flop or past the fin offset, as long as the
       byte lies below floor(head) + ring or older beats of its flow are in
       P2 to P4.

The sizes are a ring of 4 rows of 4 bytes, beats of up to 4 bytes that
start from one row below to two rows above the reference head, a sequence
space of 24 bytes, and both policies. The three runs cover what a single
run cannot fit into five minutes:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Start and beats
   * - ``pipeline_syn``
     - Flow closed, every flop and macro word stale (all ones). A syn at
       byte 0 or 2 with 0, 2 or 4 bytes, then two beats of any start and
       size or a bare fin, at any spacing.
   * - ``pipeline_open``
     - Flow open at byte 0 or 2, one or two rows released and not read.
       Three beats whose starts and sizes are multiples of 2 bytes.
   * - ``pipeline_flows``
     - As ``pipeline_open`` with two flows, two beats in all.

The run stops when the head after a beat's P4 differs from the reference
head after that beat, when a released byte differs from the reference,
when a payload write reaches a released byte or a byte at or beyond
floor(tail) + ring, when the head leaves [tail, floor(tail) + ring], or when
a current row holds a bit that the reference has not accepted or a ``lead``
that does not match its word.

The model leaves out P0, P5, the notice and delivery (read-out takes bytes
in any cycle instead), the counters, reuse of a flow index (stale state
comes from power-up instead), sequence numbers modulo 2^32, beats wholly
below the head flop or wholly past the window end, and in the open runs
starts and sizes of odd bytes. Without the modulo there is no head + 2^31,
so the P1 wait of a beat that starts within 1,024 bytes of that point is
left out too.

Decisions
---------

Writing the models forced these choices. The specification states each of
them.

1. A syn's second row reads as empty in the syn's own P2. Clearing
   ``current`` at the end of P1 does not reach the syn itself.
2. P2 takes a forwarded word only from a stage that really writes it. A
   word whose write is suppressed may belong to the last lap of a row that
   read-out has just left.
3. The fin offset is written at the end of the fin beat's P1, so the next
   beat's window check sees it. Read-out and the second tree level use it
   only from the fin beat's own P4 on, because a younger fin can set it
   while an older beat is still in P2 to P4.
4. The head never passes the fin offset, and a fin offset that lies below
   the head when its beat is applied is raised to the head. Delivery of
   every released byte then no longer depends on timing. The specification
   instead lets such a flow deliver a prefix and counts its next read as
   its only ready read, which also keeps the notice exact. The models check
   the first rule.
5. The hold covers bytes at or beyond floor(tail) + ring only. A beat below
   that never waits, and the window end is exact for any beat that waits,
   because the pipeline drains while it does.
6. Delivery's buffer must hold every read in flight when
   ``m_axis_tready`` falls. In the model a read reaches ``m_axis`` L = 3
   cycles after its grant and ``m_axis_tready`` feeds the grant register
   directly, so L + 1 = 4 entries, output register included, are enough and
   3 overflow. The specification puts ``m_axis_tready`` into a flop first,
   which adds one cycle and gives its L + 2.
7. Whether a retransmission that arrives after its flow closed counts as a
   duplicate or as a rejected closed-flow segment depends on when the fin
   packet was read, so on ``m_axis_tready``. The specification must say
   that this outcome depends on timing, or define the close by the order of
   arrival.

Counterexamples
---------------

Each fix above was found by taking it out of a model, and each fix was
checked by the passing runs. The tables give the beats in model units. In
the pipeline model cycle 0 is the cycle in which the first beat is in P1. In
the message model it is the cycle in which the first beat enters the input
queue. A test case of the same name in
``tests/cases`` replays each one at full size, in the commands of the
engine testbench. There one model byte of the pipeline model becomes 16
bytes and one of the message model 32 bytes, so a model row is a ring row
of 64 bytes.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Test case
     - Rule taken out
     - Failure
   * - ``model_syn_stale_head_row``
     - the syn's whole head-row word (only ``lead`` set)
     - the syn's bytes merge into the stale word and the head passes 2
       bytes never received
   * - ``model_syn_stale_second_row``
     - the syn's second row read as empty (decision 1), or the head row's
       ones below the head's lane
     - the head passes the stale half of row 1, or never moves from an
       unaligned opening sequence number
   * - ``model_retransmit_behind_release``
     - payload writes against the latest head (the head flop only, or the
       P1 mask only)
     - a retransmission one cycle behind the release overwrites a released
       byte under last copy wins
   * - ``model_fin_then_data``
     - fin offset from P1 (decision 3, written at P4 instead)
     - a beat right behind a bare fin is accepted past the fin offset
   * - ``model_fin_behind_release``
     - fin offset in P4 only after the fin beat's P4 (decision 3)
     - a bare fin two cycles behind the syn stops the syn's own release
   * - ``model_forward_after_tail_clear``
     - forwarding of written words only (decision 2)
     - a word from the last lap of row 0 is merged into the next lap, whose
       stale bytes are later released
   * - ``model_full_window``
     - the window clip of the second tree level
     - a full window wraps onto row 0 and releases its unread last lap
   * - ``model_fin_inside_received``, ``model_fin_below_head``
     - the fin rule of decision 4
     - the notice counts a read that finds nothing, and the fin packet ends
       past the fin offset
   * - ``model_delivery_buffer``
     - a delivery buffer of 3 entries (decision 6)
     - the fourth read in flight overflows it
   * - ``model_retransmit_after_close``
     - not found by a model (decision 7)
     - the counters depend on ``m_axis_tready``

Beat sequences
~~~~~~~~~~~~~~

Stale head-row word. One flow, first copy wins, every macro word stale.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Flow
     - Seq
     - Bytes
     - Note
   * - 0
     - 0
     - 0
     - 2
     - syn, head row word stale
   * - 3
     -
     -
     -
     - P4 moves the head to 4, the reference to 2

Syn into a stale second row: syn at seq 2 with 4 bytes in cycle 0. Its P4 in
cycle 3 moves the head to 8 against 6. With the head row's ones left out, a
syn at seq 2 with 2 bytes never moves the head from 2.

Retransmission one cycle behind its release, last copy wins:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Flow
     - Seq
     - Bytes
     - Note
   * - 0
     - 0
     - 0
     - 2
     - syn
   * - 1
     - 0
     - 0
     - 1
     - in P3 in cycle 3, when the syn's P4 releases bytes 0 and 1
   * - 3
     -
     -
     -
     - with the head flop (still 0), byte 0 is written after its release

Fin offset written at P4: a bare syn at seq 0 in cycle 0, a bare fin at
seq 1 in cycle 1 and a beat at seq 0 with 2 bytes in cycle 2. The beat's P1
does not see the fin offset, so byte 1 is accepted and released past it.

Younger fin: a syn at seq 0 with 2 bytes in cycle 0 and a bare fin at seq 0
in cycle 2. The fin's P1 in cycle 2 sets the offset 0 while the syn is in
P3, and a scan clipped at that offset in the syn's P4 keeps the head at 0.
The reference releases bytes 0 and 1 and raises the fin offset to 2.

Forwarded word of a suppressed write, first copy wins:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Flow
     - Seq
     - Bytes
     - Note
   * - 0
     - 0
     - 0
     - 4
     - syn, P4 in cycle 3 moves the head to 4
   * - 3
     - 0
     - 3
     - 2
     - P1 still sees head 0 and takes byte 3 of row 0
   * - 4
     -
     -
     -
     - read takes bytes 0 to 3, ``tail`` leaves row 0
   * - 5
     - 0
     - 13
     - 4
     - reaches row 0's next lap (byte 16)
   * - 6
     -
     -
     -
     - P2 of the beat at 13 takes the row 0 word of the beat at 3 from P4,
       whose write was suppressed, so bytes 17 to 19 read as present

Once bytes 5 to 12 arrive, the head passes bytes 17 to 19, which were never
received. At full size the read must come in the cycle after the release of
the bytes before it, which needs a grant already pending, so the test case
sweeps the rise of ``m_axis_tready``.

Full window: the flow is open at 0 with bytes 0 to 7 released and not read.
Beats at 8 and 12 with 4 bytes each arrive in cycles 0 and 1. Without the
clip, the P4 of the second beat scans on into row 0, which is current and
full from the last lap, and moves the head to 20 against 16.

Fin inside bytes received earlier (message model, flow 1 keeps the last
copy):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Flow
     - Seq
     - Bytes
     - Note
   * - 1
     - 1
     - 0
     - 1
     - syn
   * - 2
     - 1
     - 2
     - 1
     - past a hole at 1
   * - 3
     - 1
     - 0
     - 2
     - fin, offset 2, fills the hole, and the head passes to 3
   * - 5, 6
     -
     -
     -
     - two grants for the notice of 2; the first read closes the flow, the
       second finds nothing

With a bare fin at seq 0 after a syn at 0 with 1 byte, the read that closes
the flow carries byte 0, past the fin offset.

Delivery buffer of 3 entries: syns of flows 0 and 1 at seq 0 with 1 byte in
cycles 0 and 2, and beats of flow 0 at seq 1 and 3 with 2 bytes each in
cycles 4 and 6.
``m_axis_tready`` is high in cycles 5 to 8 and low from cycle 9. Grants in
cycles 6 to 9 put four reads in flight, and the fourth finds the buffer
full in cycle 11.
