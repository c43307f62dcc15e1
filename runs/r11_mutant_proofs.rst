Run 11: proofs for the five mutant survivors
============================================

The release run (run 10) left five survivors of the sign-off's mutant check
with neither a test nor a proof: slice 13, delivery 106 and 108, and top 17
and 93 (run 07 has their changes). For each one we first worked out the
input sequence that shows it at its level's ports and then at the engine's
ports. None of the five can reach the engine's ports through a sequence
that the interface allows, so no new test can kill them, and the testbench
is unchanged. Instead we proved the mutated unit equal to the original
under the rule that keeps the sequence out, with the smallest unit that
carries the rule. Three of the five are closed that way (top 17, delivery
106 and 108), delivery 106 under an assumed behaviour of the slice. Slice
13 is proved on its delivery side only, and top 93 is still open.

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

The command is::

    make -f tools/mutants.mk mutant-prove MUTANT_PROOF=NAME [MUTANT_PROOF_DEFINES=WITHOUT_RULE]

It proves by k-induction (depth 6 to 10 cycles) and stops after 30
minutes. Only exit 0 is a proof. The clock gates' latches are taken as
register enables, so the proofs run on ``core_clk`` alone. The proof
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

``slice_13_proof.sv`` proves that half: two deliveries whose ``rd_seq``
inputs differ wherever ``rd_valid`` is low agree in every output and
register. Without the assumption (``rd_seq`` of slice 0 free even with
``rd_valid``) ``m_axis_tuser`` differs two cycles after the read. The other
half, that the mutant never changes ``rd_seq`` in a cycle with ``rd_valid``,
needs the window invariant of the slice (after a read that takes bytes, the
flow holds at most 511, since the head never passes floor64(tail) + 512 as
P4 saw it) and is not proved.

Top 93
------

The mutant keeps ``snap_open`` at 1, so P4 counts the reads of a flow that
is closed, or closes by a read while its beat is in P3, as if it were open.
For a closed flow the old and new reads then cancel, because a closed flow
keeps the fin state (fin due with no bytes left, or fin below the head)
that gives one read before and after the beat. At the slice's ports run 07
found a difference in ``notice_reads`` after 18 cycles only with grants
while ``notice_reads`` was 0, which delivery never makes (plan,
*Delivery*). We found no sequence at the engine's ports. A proof needs the
slice's own invariants on closed flows and on the P3 snapshot, and was not
attempted within this run.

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
   * - top 93
     - grants while ``notice_reads`` is 0
     - grants follow ``notice_reads`` (plan, *Delivery*)
     - none
     - open
     - -

The make rule's own result lines::

    mutant-prove top_17 exit 0, 3 s
    mutant-prove slice_policy exit 0, 946 s
    mutant-prove delivery_106 exit 0, 324 s
    mutant-prove delivery_108 exit 0, 342 s
    mutant-prove slice_13 exit 0, 1317 s

and with ``MUTANT_PROOF_DEFINES=WITHOUT_RULE``::

    mutant-prove top_17 exit 2, 2 s
    mutant-prove slice_policy exit 2, 179 s
    mutant-prove delivery_106 exit 2, 32 s
    mutant-prove delivery_108 exit 2, 20 s
    mutant-prove slice_13 exit 2, 32 s

These are the runs of the wrappers on the shared files, made with at most
three side by side, each pinned to one core. On one core the proof tool runs
the base case and the induction one after the other, which is why the proofs
take longer than the first runs of this record (slice 13 took 785 s then).
The delivery proofs fail sooner without their rule because only the ports
are checked.
The sign-off's mutant check was not run again, so its figures stay those
of run 10.

Weakness found
--------------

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

Not done
--------

- Slice 13, slice side: that the mutant changes ``rd_seq`` only without
  ``rd_valid`` is argued above, not proved.
- Delivery 106, slice side: that a slice never answers a grant with
  nothing (a correct ``notice_reads`` count) is the assumption of the proof
  and is not proved.
- Top 93: no test and no proof.
- The mutants were not run again through the sign-off's own check, and no
  test was added, since none of the five shows at the engine's ports.
