Run 11: proofs for the five mutant survivors
============================================

The release run (run 10) left five survivors of the sign-off's mutant check
with neither a test nor a proof: slice 13, delivery 106 and 108, and top 17
and 93 (run 07 has their changes). For each one we first worked out the
input sequence that shows it at its level's ports and then at the engine's
ports. Four of the five cannot reach the engine's ports through a sequence
that the interface allows, so we proved the mutated unit equal to the
original under the rule that keeps the sequence out, with the smallest unit
that carries the rule. Top 17, delivery 106 and delivery 108 are closed that
way, delivery 106 under an assumed behaviour of the slice. Slice 13 is proved
on its delivery side and, for every read that takes bytes, on its slice side.
Its reads without bytes stay open. Top 93 does reach the engine's ports, but
only with a fin offset just under 2^31 ahead of the head, where the original
RTL itself departs from the specification. No passing test can kill it, and
it is not harmless (see Weaknesses found).

How the proofs are built
------------------------

Each proof is a wrapper ``tests/cases/mutants/NAME_proof.sv`` that holds the
original unit and a copy with the mutant's patch from run 07, whose modules
take the suffix ``_mutant``. Both copies get the same inputs and start in
the same power-up state, and the delivery and the input queue are reset at
the first edge. The wrapper states the rule as assumptions on the
inputs and asserts in every cycle, valid or not, that every output of the
two copies agrees. It also asserts, as strengthening for the induction, that
the copies' registers agree, apart from the few that the mutant is allowed
to change. The rule sits between ``ifndef WITHOUT_RULE`` lines, so the same
wrapper run with that define must fail, which shows that the assumption
matters. A proof without a patch (slice 13, and the slice side of top 17)
compares two copies of the original unit whose inputs differ only where the
rule allows.

The three delivery proofs share ``delivery_pair.sv``, which holds both
deliveries, their power-up state, the port comparison and the register
strengthening, with a ``may_differ`` input for the registers that a proof
lets part. Each of their wrappers keeps only its rule and its own
strengthening. Without the rule the pair compares the ports alone, so the
failing trace always ends in a difference at the delivery's outputs.
``proof_start.sv`` holds the first-cycle assumptions for these proofs and
for ``slice_policy``.

The two slice proofs (slice 13 on its slice side, and top 93) hold one whole
slice and, beside it, a copy of the mutated module alone, the read-out or
the release, fed from the slice's own signals. The copy drives nothing, so
as long as its registers match the slice's, which the wrapper asserts, the
copy's outputs are those that the mutated slice would have. The kit's macro
is read as an empty box (``macro_free.sv``), so every macro's read data are
free in every cycle. A proof may cut further signals of the slice to free
values in the same way (``PROOF_NAME_SCRIPT`` in the make rule). Each cut
only adds behaviour, so a proof with cuts also holds without them, while a
failure may come from a value that the real logic never gives.

The command is::

    make -f tools/mutants.mk mutant-prove MUTANT_PROOF=NAME [MUTANT_PROOF_DEFINES=WITHOUT_RULE] \
        [MUTANT_PROOF_DEPTH=N] [MUTANT_PROOF_SKIP=N]

It proves by k-induction (depth 1 to 10 cycles) and stops after 30
minutes unless ``MUTANT_WALL_S`` says otherwise. Only exit 0 is a proof. A
run may take a deeper base case, and skip the checks of its first cycles,
which serves the runs without the rule. The clock gates' latches are taken
as register enables, so the proofs run on ``core_clk`` alone. The proof
tool's own result lines are in ``tools/mutant_log_excerpts.rst``.

Top 17
------

The mutant resets the core copy of the policy table to 0x40 instead of 0,
so flow 6 reads policy 1 (last copy wins) from a core reset until the first
table load. In the engine ``s_axis_tready`` stays low until that load, so
no syn can take the wrong bit. With a core reset of one cycle it can: the
ready flop sees the reset at one edge only and is high again in the next
cycle, while the table's own reset comes a cycle later and clears
``table_loaded``. A syn beat of flow 6 offered then is accepted and reaches
slice 2 with policy 1 in the mutant and 0 in the original, which shows in
the overwritten counter and in the bytes of any overlap. The interface
forbids that sequence (*Resets*: "Either reset must be held low for at
least two cycles of its clock").

``top_17_proof.sv`` holds the reset pipe, the two tables and an ingress
behind each table, with the engine's equal reset copies of the table and
the ingress taken as one, and with the AHB side's request and held table
as free inputs. It assumes every core reset lasts two cycles or more and
compares ``in_policy`` only while ``in_valid`` is high. ``slice_policy_proof.sv``
closes the other half: two copies of the slice's input queue, the only
reader of ``in_policy`` in the slice, agree in every output and register
when ``in_policy`` differs only while ``in_valid`` is low. Without that
assumption the queues part at the first edge.

Delivery 106
------------

The mutant never discards a read that has neither bytes nor fin, so such a
read would leave as a packet with TKEEP zero and no fin. The sequence at
the delivery's ports is a slice that answers a grant with ``rd_valid``,
``rd_bytes`` = 0 and ``rd_fin`` = 0. A slice returns that only for a grant
that finds nothing ready, and delivery grants only the reads that
``notice_reads`` shows (plan, *Delivery* and *Release and read-out*).
``delivery_106_proof.sv`` assumes that every read carries bytes or fin and
proves the two deliveries equal in every register. Without it the mutant
sends the empty packet (``m_axis_tlast`` differs in the third cycle of the
failing trace).

Delivery 108
------------

The mutant takes the reset off ``read_valid`` in the merge register. A
read in flight when the delivery's reset falls is then held there in the
first reset cycle. If the reset lasts one cycle, that stale read is pushed
into the emptied skid buffer and ``m_axis_tvalid`` rises right after the
reset. If it lasts two or more, the read is written only into FIFO entry 0
while the FIFO is empty, and the next beat overwrites it before it can be
read. The delivery's reset is an equal copy of the port's reset four
cycles later, so the sequence at the engine's ports is a one-cycle
``core_rst_n`` pulse during read-out, again forbidden by *Resets*.
``delivery_108_proof.sv`` assumes two-cycle resets and, from the engine,
that ``rd_valid`` is low in every cycle after a reset cycle, because each
slice's read-out flops take an equal copy of the same reset register. Its
strengthening lets the copies differ in ``read_valid`` during the first
reset cycle and in FIFO entry 0 while the FIFO is empty and its write
pointer is 0. Without the reset rule, ``m_axis_tvalid`` differs two cycles
after a one-cycle reset.

Slice 13
--------

The mutant drops 512 from the picked flow's gap in the slice's ``rd_seq``
for flows 0 to 8, which changes ``rd_seq`` only when the gap after a read
is 512 or more. At the slice's ports that happens in cycles without
``rd_valid``: open local flow 1 of slice 0 (engine flow 4) at a multiple of
64, hold ``m_axis_tready`` low with six packets of another flow waiting so
that delivery makes no grant, and send eight beats of 64 bytes in order.
The ring is then full, ``rd_seq`` is 512 higher in the mutant in each
cycle that follows a pick of flow 1, and ``rd_valid`` stays low. Delivery
ANDs ``rd_seq`` with ``rd_valid`` before its merge register, so nothing
reaches ``m_axis``.

``slice_13_proof.sv`` proves the delivery half: two deliveries whose
``rd_seq`` inputs differ wherever ``rd_valid`` is low agree in every output
and register. Without the assumption (``rd_seq`` of slice 0 free even with
``rd_valid``) ``m_axis_tuser`` differs two cycles after the read.

``slice_13_window_proof.sv`` proves the slice half for every read that
takes bytes. The mutated read-out beside the slice agrees with the slice's
own read-out in every output and register, and in ``rd_seq`` in every cycle
with ``rd_valid`` high and ``rd_bytes`` above 0. The proof rests on the
window invariant, asserted for every open flow: the tail is the head less
the gap, and the gap plus the tail's lane is at most 512, so the head is
never past floor64(tail) + 512. A read of b bytes then leaves at most
512 - b, and a P4 move of the same flow in the same cycle cannot take the
head past the window end of its snapshot, which is taken from the tail one
cycle earlier. The other strengthening asserts are these:

- the P4 snapshot of an open flow holds the flow's head and gap, reaches at
  most 512 bytes past its tail's row start, has the tail within that reach,
  and has no row current past the window end,
- the pick is one-hot or empty and only picks open flows, ``picked_p3`` and
  ``picked_p4`` follow it, and the P4 flow's one-hot copy and
  ``p4_after_p3`` follow the stage flows,
- P1's ``open_now`` is the open state that the context will have at the
  next edge,
- an opening finds its flow closed and no beat of it in P3 or P4.

Besides the macros, the proof cuts what P3 writes into the row summaries
(write enables and leads), the P3 head distance, P4's lane masks and fin
state, the running count of reads and P1's hold decision for beats that open
no flow (``fast`` and ``wait_tail``). The window invariant holds for any
values of these, and the cuts take the bitmap arithmetic and P1's window
bounds out of the proof. P4's own step, that a snapshot inside the window
gives a new head inside it and that a chained snapshot keeps no row past the
next window end, is proved on ``slice_release`` alone from every state
(``release_window_proof.sv``) and assumed in the slice proof. Before the
cuts and that split the same invariants gave no answer within the 25-minute
limit at depth 2, and none in 40 minutes at depth 1, when we stopped it.
With them the proof takes about three minutes at depth 1.

Without the rule, ``rd_seq`` is compared in every cycle from the fourth on,
and the base case fails at cycle 10. Local flow 3 opens at 512, and four
more beats of it, whose row summaries are free, fill the ring, so the gap
reaches 512 in cycle 9 while flow 3 is picked. In cycle 10 ``rd_seq`` is 512
higher in the mutant, with ``rd_valid`` low. This is the full ring above,
reached sooner because the row summaries are free.
``release_window`` fails in its first cycle on each of its three bad
inputs, a window one byte short (``WINDOW_511``, so a new head exactly at
the window end fails), a window one row short (``WINDOW_7_ROWS``) and a new
head one byte on (``HEAD_ONE_ON``).

Reads without bytes stay open. Such a read is a fin packet of a flow whose
gap is 0. It would carry the mutant's change only if P4 moved the same
flow's head by a full 512 bytes in that cycle, which needs all eight rows
from an aligned head to be full while the fin is due at the head or lies
below it, so that no byte at the head can be accepted. With free macros and
free row summaries the proof cannot rule that out, and the same wrapper
with the condition on ``rd_bytes`` removed fails in the induction, on a read
without bytes. A proof needs the bitmap contents and the fin offset carried
from P1 to P3, which this one does not model.

Top 93
------

The mutant keeps ``snap_open`` at 1, so P4 counts the reads of a flow that
is closed, or closes by a read while its beat is in P3, as if it were open.
For a flow whose fin state is consistent the old and new reads then cancel:
a closed flow keeps the fin state (fin due with no bytes left, or fin below
the head) that gives one read before and after the beat.

``top_93_proof.sv`` puts the mutated release beside the slice's own release
and compares every output. Its rules are those of the slice's neighbours in
the engine. The top sends whole segments: after a reset the first beat of a
slice has sop, and a beat without sop follows a beat of the same segment
that carried no fin, with the same flow, 64 bytes on and without syn.
Delivery grants a slice only when its notice, less the grant already on
``rd_grant``, still shows a read (plan, *Delivery*). Without the rules the
check fails at cycle 5: a first beat without sop after a reset passes P4
against a closed flow's stale context, and the mutant counts its reads. With
the rules it still fails, at cycle 8, on this sequence for one flow:

1. A syn segment at a multiple of 64 that leaves the head at lane 32.
2. A bare FIN that sets F 2^31 - 16 bytes ahead of the head.
3. Segments at the head that meet the open flow while its first read is
   granted.

P4 measures F from the head's row start (``snap_fin_seq`` less
floor64(``snap_head``)), and for F between 2^31 - lane and 2^31 - 1 bytes
ahead of the head that difference has bit 31 set. The slice therefore takes
F as below the head and closes the flow at its next read with a fin packet.
*Fin below the head* counts F as below only when the head less F is
between 1 and 2^31 - 1, so F here is ahead and the flow should stay open. P1
measures F from the beat, so it accepts the segment's bytes, and a beat of
it that reaches P4 after the close moves the head of the closed flow. P4
then finds F ahead of the new row start. The original leaves the count
alone, since the flow is closed. The mutant takes the flow's bytes as reads,
so ``notice_reads`` keeps one read too many for good, and delivery grants
that slice, for as long as the engine runs, reads that find nothing and that
it drops.

The case file ``tests/cases/fin_offset_boundary.txt`` does this in seven
flows of slice 1, with a segment of 128 bytes 0 to 6 cycles behind the FIN,
in the engine testbench. The original RTL gives 12 errors against the
reference model and the case:

.. code-block:: text

    BENCH ERROR output flow 5 seq 3b9aca00: fin with read end 3b9aca20, head 3b9acaa0, fin offset bb9aca10
    ... (the same for flows 9, 13, 17, 21, 25 and 29)
    BENCH ERROR ... line 43: flow 5 delivered 32 bytes since its open, the case expects 160
    BENCH ERROR ... FLAGS 00000200, expected 00000000
    BENCH ERROR ... COUNT slice 1 accepted = 736, expected 1120
    BENCH ERROR ... COUNT slice 1 notices = 15, expected 21
    BENCH ERROR ... COUNT slice 1 rejected_closed = 3, expected 0

The mutant gives the same 12. A probe of slice 1's read port, added for this
run only, shows the difference:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - slice 1, end of the case
     - original
     - mutant
   * - ``notice_reads``
     - 0
     - 4
   * - reads without bytes and fin
     - 0
     - 424
   * - core cycles of the first four flows followed by 8,192 bytes of a
       flow of slice 2 (a separate run)
     - 588
     - 723

In the last run the empty grants take turns with slice 2, whose packets
then leave at about half the line rate. So the mutant shows at the engine's
ports through a sequence that the interface allows, but on that sequence the
original fails the testbench too, and the case file is kept out of
``index.txt``. No test that passes on the RTL as it stands can kill the
mutant. We know of no sequence that shows it outside this band of fin
offsets, but have not proved that none exists.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 10 30 22 14 12 12

   * - mutant
     - sequence that shows it
     - rule
     - proof (``MUTANT_PROOF``)
     - with the rule
     - without it
   * - top 17
     - one-cycle core reset, then a syn for flow 6
     - *Resets*, two cycles; slices read ``in_policy`` with ``in_valid``
     - ``top_17``, ``slice_policy``
     - exit 0, 3 s; exit 0, 946 s
     - exit 2 at cycle 7; exit 2 at cycle 1
   * - delivery 106
     - a read with no bytes and no fin
     - every grant finds a read (plan, *Delivery*)
     - ``delivery_106``
     - exit 0, 324 s
     - exit 2 at cycle 3
   * - delivery 108
     - one-cycle core reset during read-out
     - *Resets*, two cycles; ``rd_valid`` reset with delivery
     - ``delivery_108``
     - exit 0, 342 s
     - exit 2 at cycle 2
   * - slice 13
     - a full ring of flows 0 to 8 with no grant
     - delivery reads ``rd_seq`` only with ``rd_valid``
     - ``slice_13`` (delivery side)
     - exit 0, 1,317 s
     - exit 2 at cycle 2
   * - slice 13
     - none with ``rd_valid`` and bytes (window invariant)
     - none: every read that takes bytes
     - ``slice_13_window``, with ``release_window`` assumed
     - exit 0, 189 s
     - exit 2 at cycle 10
   * - slice 13
     - P4's window step
     - none: every state
     - ``release_window``
     - exit 0, 0 s
     - exit 2 at cycle 0 (each bad input)
   * - slice 13
     - a read without bytes as P4 moves the head by 512
     - none found
     - none
     - open
     - -
   * - top 93
     - fin offset 2^31 - 16 ahead of a head at lane 32, then a segment that
       races the close
     - whole segments from the top, grants follow ``notice_reads``
     - ``top_93``
     - exit 2 at cycle 8, 167 s (not equivalent)
     - exit 2 at cycle 5

The make rule's own result lines::

    mutant-prove top_17 exit 0, 3 s
    mutant-prove slice_policy exit 0, 946 s
    mutant-prove delivery_106 exit 0, 324 s
    mutant-prove delivery_108 exit 0, 342 s
    mutant-prove slice_13 exit 0, 1317 s
    mutant-prove slice_13_window exit 0, 189 s
    mutant-prove release_window exit 0, 0 s
    mutant-prove top_93 exit 2, 167 s

and with ``MUTANT_PROOF_DEFINES=WITHOUT_RULE``, or the bad inputs named for
``release_window``, and with depth 13 and the first 10 cycles skipped for ``slice_13_window``::

    mutant-prove top_17 exit 2, 2 s
    mutant-prove slice_policy exit 2, 179 s
    mutant-prove delivery_106 exit 2, 32 s
    mutant-prove delivery_108 exit 2, 20 s
    mutant-prove slice_13 exit 2, 32 s
    mutant-prove slice_13_window exit 2, 776 s
    mutant-prove release_window exit 2, 1 s    (HEAD_ONE_ON)
    mutant-prove release_window exit 2, 1 s    (WINDOW_511)
    mutant-prove release_window exit 2, 1 s    (WINDOW_7_ROWS)
    mutant-prove top_93 exit 2, 15 s

These are the runs of the wrappers on the shared files, made with at most
three side by side, each pinned to one core. On one core the proof tool runs
the base case and the induction one after the other, which is why the proofs
take longer than the first runs of this record (slice 13 took 785 s then).
The delivery proofs fail sooner without their rule because only the ports
are checked. Two earlier forms of ``slice_13_window``, with the macros as the
only cut, ended without an answer (exit 124 at the limit of 1,500 s at
depth 2, and stopped by hand after 40 minutes at depth 1), which is not a
proof. The run of ``slice_13_window`` without the rule at depth 14, with
no cycle skipped, failed alike at cycle 10 after 1,706 s.
The sign-off's mutant check was not run again, so its figures stay those
of run 10.

Weaknesses found
----------------

The counterexample of ``top_17`` without its rule is a trace of the
original engine too: after a core reset of one cycle, ``s_axis_tready`` is
high again while ``table_loaded`` is 0, so the original takes beats before
the table reload, against *Core reset alone*. The interface's two-cycle
minimum keeps this out, but ``core_rst_n`` is asynchronous, and a pulse of
exactly two cycles whose edges both fall in the synchronizer's sampling
window can reach the core as a one-cycle reset. The same one-cycle reset is
what would show delivery 108. A rule of three cycles, or a reset pipe that
stretches every pulse to two, would leave margin. The RTL is frozen, so
this stays a note for the next revision.

The boundary of the fin offset is a fault of the original RTL. P4 works
out fin due and fin below from ``snap_fin_seq`` less floor64(``snap_head``),
so when the head is at lane l > 0 and F is between 2^31 - l and 2^31 - 1
bytes ahead of it, P4 sets fin below while *Fin below the head* says that F
is ahead. The flow then closes at its next read with a fin packet, where the
reference model keeps it open and takes the bytes up to F
(``tests/cases/fin_offset_boundary.txt``, 12 errors). P1 measures F from
the beat itself and takes the bytes, so P1 and P4 disagree, which is also
what shows top mutant 93. Measuring from the head itself in P4, or a
rule in the interface that keeps F within 2^31 - 64 bytes of the head,
would close the band. The RTL is frozen, so this also stays for the next
revision.

Not done
--------

- Slice 13, slice side: reads without bytes are argued above, not proved.
- Delivery 106, slice side: that a slice never answers a grant with
  nothing (a correct ``notice_reads`` count) is the assumption of the proof
  and is not proved. A slice with top mutant 93 breaks it, on the sequence
  above.
- Top 93: shows at the engine's ports only where the original fails the
  testbench, so it has neither a test nor a proof.
- The mutants were not run again through the sign-off's own check, and
  ``fin_offset_boundary.txt`` is not in the testbench's runs.
