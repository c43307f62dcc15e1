Design review
=============

The plan was reviewed against the requirements alone before any design work.
The reviewers worked concrete cases through it, recomputed its budgets, and
reported only faults they could show. A second review of the fixed plan
found six more cases, and the changes to the architecture since then were
reviewed in the same way. Each row gives the failing case, its severity, the
fix now in the specification, and the test or run that covers it. Testbench
runs are named by their ``+test`` name. Whether a run passes today is kept
in the run records and the sign-off list of open items, not here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A SYN at 1,000,040 puts the head at lane 40 of row 1. Lanes 0 to 39
       were never valid, so nothing is released and every byte beyond the
       first 472 is dropped.
     - serious
     - The syn beat makes the head row current with ``lead`` equal to the
       head's lane and clears ``current`` on the other rows.
     - ``open_close``, pipeline model, reference model tests
   * - R2
     - With ``m_axis_tready`` low, eight beats fill [S, S+512). The second
       tree level finds row 0 full from the unread lap and moves the head to
       S+960, releasing 448 bytes never received.
     - serious
     - Rows at or beyond floor64(tail) + 512 count as not full.
     - ``window``, ``backpressure``, pipeline model
   * - R3
     - A flow at line rate with ``seq`` 52 modulo 64 needs beat k read out
       before beat k+7 reaches P1. With a notice, a read and a consume
       across two registered boundaries the loop was one cycle too long, so
       every beat lost its last bytes while the throughput figure still read
       460.8.
     - serious
     - The slice reads on delivery's grant and moves ``tail`` itself, a loop
       of seven cycles against eight. The workload counts delivered bytes
       and fails on any beyond-window drop.
     - ``workload``, ``line_rate``, message model
   * - R4
     - Under last copy wins, a retransmission one cycle behind the original
       wrote at the edge at which the original was released and reached
       ``m_axis``. Two cycles behind it was a duplicate.
     - serious
     - The head from P4 is bypassed into the write enables of the beat in
       P3, so a released byte never changes. The bypass from P4 into P1 is
       removed.
     - ``overlap_last``, pipeline model
   * - R5
     - The platform's Verilog model of the macro has one port and ORs each
       write into the old word, so a last-copy rewrite reads back wrong.
     - moderate
     - The project simulates with its own masked 1R1W model, which returns
       the old word on a read of the address being written.
     - ``overlap_last`` on RTL and on the netlists in sign-off
   * - R6
     - Flow 21's fin chunk waits under backpressure when a syn at 9,000 for
       index 21 arrives. The new bytes overwrite the ring, and the pending
       read carries them under the old header.
     - serious
     - A flow stays open until its fin has been read out. A syn for an open
       flow and a segment for a closed flow are rejected, counted and
       flagged.
     - ``open_close``, reference model tests
   * - R7
     - A bare FIN moves nothing, so its flow never becomes ready and never
       closes. With ``seq`` taken from a SYN's header, byte ISN was a hole.
     - serious
     - ``seq`` is the first payload byte. A segment without payload is one
       beat with TKEEP zero. A flow is ready when its fin is due, and the
       fin can leave as a packet without bytes.
     - ``open_close``, reference model tests
   * - R8
     - A core reset alone cleared the core copy of the policy table while
       the AHB side still read the written value.
     - serious
     - The whole table is sent each time either domain leaves reset,
       ``s_axis_tready`` stays low until it has landed, and a flow keeps
       the policy it took at its syn.
     - ``core_reset`` and ``ahb_reset``, each followed by overlap probes
       under last copy wins
   * - R9
     - ``hresetn`` one ``hclk`` after a policy write clears the held data
       while the core may be capturing it.
     - serious
     - Held-data and snapshot registers take no reset. Only the request and
       acknowledge flops do, so a transfer lands whole or not at all.
     - ``core_reset`` and ``ahb_reset`` with a reset during a policy write
       and during a snapshot, the sign-off crossing check
   * - R10
     - 26 + 6 + 220 + 6 + 20 um exceeded the 269 um side, and a slice's logic
       band was 56% full before scan with about half the real flop count.
     - serious
     - The outline is derived strip by strip from the synthesized area at
       52% starting utilization. The strips of run 06 (32.8 and 43.2 um),
       sized by their wires, missed it, so the outline was redrawn around a
       band row (R14).
     - the floorplan check in CI, and ``make targets-LEVEL`` (run 08: slice
       56.7% against its planned 56.7%, delivery 47.6% against 47.7%, block
       51.0% against 52%, die 97,311 um2 within the goal)
   * - R11
     - A 20 um delivery strip offers about 950 vertical tracks on M3 and M5
       against about 1,600 nets at its middle cut for a 512-bit rotator and
       a four-way merge.
     - serious
     - The slice reads nine 8-byte words from the word that holds the read
       position, so delivery shifts by at most seven bytes. The merge runs
       lane by lane in the band row under the slices' read-out pins, which
       stand in lane order.
     - run 08: the delivery in the band row routes globally with no
       overflow before or after its repairs, congestion map in
       ``runs/pictures/r08_reasm_delivery_congestion.png``
   * - R12
     - Flops within 40 ps and macros clocked 40 ps early take the whole
       80 ps skew limit before OCV, and the 40 ps built at SS is about 22 ps
       at FF against a macro hold of 50 ps.
     - serious
     - Macros sit on the flops' balanced tree. Macro hold is met by a gate
       after each register where the function has one and by hold buffers,
       about 1% of the slice's cell area, with 5 ps of slack at FF.
     - sign-off hold at FF, and run 08's ``make clock-check`` at SS and FF
       (slice skew 24.0 and 21.8 ps, delivery 13.7 and 7.6 ps) and
       ``make targets-LEVEL`` (hold buffers: slice 4.8%, delivery 2.8%,
       top 5.2%)
   * - R13
     - Scaled from a slice's power density, the top's mesh needs about 2.4%
       of the supply against a share of 2%.
     - moderate
     - 2.5% at the top and 0.5% in each partition, with bumps at a pitch of
       45 um or less for each rail.
     - sign-off ir check at every level, run 08 (the partitions' figures
       and the top's, fed from the assumed bump array of the Integration
       notes, are in ``runs/r08_outline_at_52.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The notice named one flow. When a slice served two flows in
       consecutive cycles, a grant issued on the first flow's count met the
       second flow, and reads were lost.
     - serious
     - ``notice_reads`` counts the reads ready over all the slice's flows,
       and the slice picks the flow at each grant, round-robin.
     - ``line_rate``, message model, reference model tests
   * - S2
     - Flow 10 used bytes 100 to 299, closed, and was reopened by a bare SYN
       at 662 (row 2, lane 22). The next beat at 700 met row 2's old word,
       all ones, so the head skipped the hole from 662 to 699 and released
       38 stale bytes.
     - serious
     - Every accepted syn beat writes the whole bitmap word of the head row
       (ones below the head's lane, its own payload mask, zeros elsewhere),
       forwarded like any other bitmap write.
     - ``open_close`` with reuse of a flow index, pipeline model, reference
       model tests
   * - S3
     - A reordered flow whose hole fills releases 512 bytes at once. Its
       reads hold back ``tail`` of an in-order flow at line rate, whose
       beats then reach beyond floor64(tail) + 512 and were dropped because
       the ingress never waited.
     - serious
     - An input queue between P0 and P1 holds such a beat and backpressure
       reaches ``s_axis``. The window end is floor64(head) + 512 from the
       head after the earlier beats, so every byte's outcome depends only on
       arrival order.
     - ``reorder``, ``line_rate``, message model, reference model tests
   * - S4
     - Under last copy wins, a retransmission two or three cycles behind the
       original passed P1 with the head from before the release, and its
       writes landed on bytes already released.
     - serious
     - P3 finds the flow's latest head (the head flop, or the head that P4
       is writing), and the payload write in P4 clears every lane below it.
       Bitmap and summary writes in P3 leave rows wholly below the head flop
       alone. When a read moves ``tail`` out of a row in the cycle in which
       P3 sets that row's ``current``, the clear wins.
     - ``overlap_first`` and ``overlap_last`` at two and three cycles,
       pipeline model
   * - S5
     - A flow at line rate formed one long packet with TLAST only at its
       end, and delivery granted reads of other slices in between, so their
       beats landed inside that packet.
     - serious
     - TLAST is set on every output beat, and every read leaves as a packet
       of one beat.
     - ``line_rate``, ``workload``
   * - S6
     - A core reset in mid-segment left the segment's later beats on
       ``s_axis``. The first of them was taken as a segment's first beat and
       its TUSER as a header.
     - serious
     - TUSER gains a ``sop`` bit. After a core reset, and after a TLAST beat,
       beats are discarded until one carries ``sop``.
     - ``core_reset``, ``open_close``, reference model tests

Review of the changes
---------------------

Three changes to the architecture came after the plan. For each, the review
looked for the faults listed. Where none could be shown, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Case
     - Failing case
     - Severity
     - Change
     - Covered by
   * - C1
     - None shown. Looked for: a field still sized for 128 flows (a 7-bit
       flow index, a 128-bit table, ``POLICY2`` and ``POLICY3``) that would
       alias flows 32 to 63 or steer them to the wrong slice, the two rows
       of a beat falling in one bank (rows 7 and 0 of a flow are global rows
       8f + 7 and 8f, one odd and one even), and addresses beyond 63 in a
       bank.
     - none
     - ``FLOWS`` = 16, 64 flows. Two banks and 18 macros a slice remain,
       each bank using 64 of its 128 rows, and every width follows from the
       RTL package. 0x018 and 0x01C are unmapped.
     - ``workload`` (all 64 flows), ``registers`` (``POLICY0`` and
       ``POLICY1``), reference model tests (field layout, every flow index,
       0x018 and 0x01C)
   * - C2
     - None shown. Looked for: the top's 222 ps and 172 ps wire shares and
       the 244 ps to the east edge stretched by the wider strips, a channel
       beyond 12 um, and a port budget that the new strip widths change.
       Every hop between partitions still crosses one channel only.
     - none
     - West strip 32.8 um and delivery strip 43.2 um, from the nets that
       cross their busiest cut in run 01.
     - run 01 (top placement at +39 ps on the placed partition views), the
       floorplan check in CI. No global route of the 43.2 um strip has a
       run record yet.
   * - C3
     - None shown. Looked for: the queue overflowing from the four beats
       that the top sends after ``in_ready`` falls (one held and five
       behind it fit in six entries), a held beat that waits for itself
       (a hold needs floor64(tail) < floor64(head), so released bytes are
       there to read once ``m_axis_tready`` is high), a held beat meeting a closed flow (with the fin due
       or below the head no byte is accepted, so no beat is held), and an
       outcome that depends on the hold.
     - none
     - An input queue between P0 and P1 holds a beat whose accepted bytes
       reach floor64(tail) + 512, and backpressure reaches ``s_axis``.
     - message model, ``backpressure``, ``line_rate``, ``workload``,
       ``core_reset``

Review of the closure plan
--------------------------

The first full pass (run 06) routed every level on an outline of
130,316 um2 at 38.1%, and its closure plan was reviewed before the outline
was redrawn.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - The west strip counted the beat's 1,000 vertical nets on its own M7
       and needed at least 15.6 um even fully used. With 100.4 um slices
       and a 21 um delivery band, the die-area goal left about 4 um for it.
     - serious
     - T1 stands in the band row and the beat runs on the top's M7 over
       the slices' west 77.76 um. The strip holds only cells (14.256 um), and
       the slice's height is a planned 340 rows (56.6%), shown to route at
       the slice's global route.
     - run 08 (slice, delivery and top global routes, congestion maps)
   * - R15
     - A register on the way to the outer slices, for their notice or
       grant, makes the release loop eight cycles, and a flow at line rate
       loses bytes as in R3.
     - serious
     - No register is added: the outer slices' read-out and grant run
       unbuffered on M7 over the inner slices (about 95 um), inside the top
       shares of 222 and 172 ps.
     - ``line_rate``, ``workload``, flat timing of run 08
   * - R16
     - The channel between slices 1 and 2 carried the clock trunk to the
       delivery with its buffers, and over a slice the top has only
       vertical M7.
     - serious
     - Every partition takes its clock on the edge that faces the west
       strip or T1's rows, so the tree never crosses a channel. Channels
       are plain (2.136 and 2.160 um, no rows) and counted in the area.
     - clock check and top global route of run 08
   * - R17
     - The top's overflow moved between 19 and 70 tracks on changes that
       touched no strip, and its clock estimate was 100 to 150 ps slower
       than extraction, so it could not rank floorplans.
     - serious
     - Global route estimates wires with the extraction rules (slice clock
       pins within 1.4 ps of the routed figure). Floorplans are ranked on
       the first route, before repair, which repeats exactly at a fixed
       thread count; detailed routing starts only from a final route with
       no overflow.
     - run 07 (global route record)
   * - R18
     - Two separate sign-off runs, and a README that opened on the release,
       would not match the acceptance: one ``make signoff`` run, ECOs
       included, and the README's fixed opening.
     - moderate
     - One clean-clone ``make signoff`` run rebuilds and signs off both
       revisions, and the README keeps its opening with a column for each
       revision.
     - the release run (run 10, at 59acd0b, release 1.0)

Review of the revised floorplan
-------------------------------

The outline of *Floorplan and clocking* was reviewed against the
requirements and the revised specification alone, by two reviewers, one on
areas, pins and routing, one on clocks, hold, power and hazards.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The port budgets gave only maximum delays. The read-out and grant
       cross plain channels or M7 with no top rows, so a hold fix at the
       top is impossible, and a ``rd_grant`` into a slice's macro address
       at FF (about 63 ps of data against 81 ps of macro hold, uncertainty
       and OCV) would show only in flat timing.
     - serious
     - Every port has a minimum delay of 0 ps from the mean clock arrival
       (already in the constraints, now stated), so each partition pads its
       own side. Flat timing at FF covers the skew between partitions.
     - partition sign-off hold at FF, flat timing at FF (run 08)
   * - R20
     - A slice's read-out port drives about 95 um of M7, and the beat from
       T1 about 227 um with four loads, with no room for repeaters. Sized
       for a pin load, the drivers break 80 ps (65 ps in the ECO) at the
       top.
     - moderate
     - The read-out and grant outputs carry an 18 fF load in the
       partitions' constraints. The beat is the top's own net, sized by the
       top's repair in T1's rows.
     - electrical check at every level (run 08)
   * - R21
     - The block's skew budget is the top's 60 ps plus 40 ps in a
       partition, with no spare, and balancing partitions on their mean
       insertion can reach 128 ps between two sinks.
     - moderate
     - The project's clock check measures the real sink-to-sink skew at SS
       and FF on every level; the top balances on the partitions' views.
     - clock check of run 08
   * - R22
     - Two scan chains of 512 cannot hold 1,216 ``hclk`` registers if the
       held snapshot is on ``hclk``.
     - none
     - None needed: the snapshot is held in the core domain, and ``hclk``
       has 183 registers in two chains of 91 and 92.
     - floorplan check of the top (run 08)
   * - R23
     - The text put P0 and the notice and read-out registers on the west
       and east edges, gave two counts for the late change's share, and the
       band's start as 55% where 6,266 / 12,463 um2 is 50.3%.
     - minor
     - Corrected: both pin groups are on the north edge, the share counts
       routed instances (about 1,900 in a slice), and the band starts at
       50.3% before scan.
     - this specification
   * - R24
     - The macro hold estimate of one buffer a net is low: a macro input
       needs about 77 ps after the clock at FF, so two or three buffers.
     - minor
     - Re-estimated at 120 to 180 um2 (2 to 3%) against the 10% cap, with
       hold repaired at a 10 ps margin at both corners.
     - the project's hold-buffer target check (run 08)

Review of the far-wire revision
-------------------------------

The far-wire study in *Floorplan and clocking* (*Far wires*) was reviewed
twice against the requirements and the specification: once as a plan, before
the study, and once as a choice, by a reviewer with no part in it, who ran
the trial wires again with heavier loads and weaker drivers.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - Top rows in the channel in front of a far slice put every far pin
       near a driver, yet the beat still crosses the near slice from T1 in
       one 94 um M7 run, the run that reads 91 ps. The channels have no
       rows, and every micron of height costs 236 um2 against 89 um2 left
       in the die-area goal.
     - serious
     - Every top segment between two drivers, over a partition too, is held
       to the longest run that the trial extraction allows, and each
       candidate's area is counted against the goal.
     - the study's trial wires; the top's electrical item (run 11 trials,
       release run)
   * - R26
     - A wide or double-spaced rule for the whole beat does not fit the west
       77.76 um of M7: 618 wires at two tracks need about 1,236 of 957
       usable tracks, and spreading the slice's beat pins further east puts
       the near slices' pins over the delivery, out of T1's reach.
     - serious
     - Width gains nothing in the sign-off's rules, so a rule could only be
       spacing. Spread over 100.224 um with the band row rearranged, the
       beat's feed from T1 overflowed the top's global route by 919 tracks
       (run 11). The shared beat is repeated across the near slice instead,
       and the spacing rule stays on the far slices' single beat wires.
     - the top's global route (run 11)
   * - R27
     - Feedthrough lanes would put about 1,243 repeaters and 2,486 inner
       pins into the slice's logic band, whose lowest rows keep one track of
       overflow, with the drop at 0.498% against 0.5%.
     - serious
     - Only the shared beat is repeated (616 bits), from the slice's own
       input buffers to pins 39 to 44 um from its north edge, above the
       lowest 13 um; the read-out stays on the top. The slice's route and
       drop are judged with the repeaters switching.
     - the slice's global route and drop (run 11, release run)
   * - R28
     - A count of nets over 60 ps does not bound the late change: run 10's
       slice spent about 4.5 changes a pin over 65 ps, so 450 such pins
       would take about 3% before hold repair.
     - serious
     - A trial of the late change on the chosen base, transition and hold
       repair together, changes at most 1.5% of each level's instances.
     - the ECO trial (run 11)
   * - R29
     - The top's late change is judged on the partitions' late-change
       views, where a pin can allow 64.9 ps, and the 65 ps rests on the
       revision's constraints alone, since every locked file binds 80 ps.
     - serious
     - Every top net stays 5 ps under its own pin's limit on those views,
       and a check in CI holds every late-change constraint file to 65 ps
       of transition and 10 ps of hold uncertainty on every clock, seen to
       fail on one with 80 ps.
     - the late change's electrical item; the ECO constraints check in CI
   * - R30
     - The trial's far pin is a BUFx4 input of 0.53 fF, while the design's
       far pins carry up to 2.7 fF (beat) and 2.4 fF (read-out), and a
       heavy pin of 6 fF at 101 um reads about 62 ps from a BUFx24 against a
       bar of 52 to 59 ps.
     - serious
     - The study adds the heaviest far pins' load to its figures (2.7 fF on
       the beat, 2.4 fF on the read-out, about 4 ps at 55 um and 7 ps at
       100 um), which the beat's input buffers under their pins keep small
       since run 10.
     - the electrical item of both revisions
   * - R31
     - ``rd_grant`` to slices 0 and 3 and ``in_ready`` back from them are
       far nets with no named driver. From a BUFx5 they read 62 to 65 ps at
       97 to 101 um on a 1 fF pin.
     - moderate
     - Output buffers under the pins drive ``in_ready`` in the slice
       (BUFx10) and each ``rd_grant`` in the delivery (BUFx12f).
       ``in_ready`` carries the far wires' spacing rule; the grants, like
       the read-out, do not yet (run 11).
     - the layouts of run 11; the electrical item
   * - R32
     - Narrowed to the read-out's width, the delivery starts at 57.2%, and
       with the growth seen so far it would be about 82% at global route.
     - moderate
     - Confirmed by a trial (80.0% at placement), and (b2) was dropped. The
       chosen revision keeps the delivery's outline of release 1.0.
     - the floorplan check of run 11
   * - R33
     - The delivery's outline was set at RTL freeze, and the outline tables
       and the floorplan script still gave the old figures (and 625 beat
       nets for 618).
     - moderate
     - With (b2) dropped, no outline changes. The beat count in the
       floorplan script is corrected to 618.
     - this specification; the floorplan check
   * - R34
     - Some figures of the study were off: 661 read-out slots where it gave
       673, far read-out wires that jog round the straps where it said
       every wire runs straight, and a read-out margin of 14 ps where it
       gave 17 ps.
     - minor
     - Corrected for (b2) before it was dropped.
     - this specification
   * - R35
     - Thinner slices (d) were rejected for their slew, which double
       spacing would fix. Their real cost is the band: 10,408 um2 of rows
       against 12,463 um2, about 86% at global route.
     - minor
     - The reason is corrected; the choice stands.
     - this specification
