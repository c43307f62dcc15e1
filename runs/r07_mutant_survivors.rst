Run 07: the mutant survivors of the run-06 sign-off, and two interface cases settled
====================================================================================

The run-06 sign-off left seven mutants alive across the three levels: slice
mutants 3 and 13, delivery mutants 106 and 108, and top mutants 17, 93 and
100. The delivery's draw had shown four survivors in its control logic in
run 05 (101, 103, 106 and 108). In the run-06 draw 101 and 103 are caught
by the ``backpressure`` run, so 106 and 108 are the two left there.

For each survivor we first ran the whole testbench on the sign-off's own
mutated netlist of the level, with that mutant switched on, to see it
survive, and then either looked for a test that shows it at the ports or
ran an equivalence proof of the mutated RTL against the original. Every
survivor survived all twelve runs before the new tests, and every run
passed with no mutant on.

Commands
--------

The mutated netlists are copies of ``mutants/mutated.v`` from the three
sign-off folders of run 06, kept in ``$(MUTANT_DIR)/netlists/``
(``build/mutants`` by default). The rules are in ``tools/mutants.mk``::

    make -f tools/mutants.mk mutant-sim MUTANT_LEVEL=reasm_engine \
        MUTANT_NETLIST='$(MUTANT_DIR)/netlists/top_mutated.v' MUTANT=93 \
        [MUTANT_RUNS='+test=cases,+cases=tests/cases/close_race.txt']

    make -f tools/mutants.mk mutant-equiv MUTANT_NAME=slice_3 MUTANT_UNIT=slice_flow_context \
        MUTANT_FILES='rtl/reasm_pkg.sv rtl/clock_gate.sv rtl/slice_flow_context.sv' \
        MUTANT_PATCH=tests/cases/mutants/slice_3.patch MUTANT_CLOCKS=clk \
        MUTANT_RESET='rst_n: 0' MUTANT_CONSTANTS='scan_en: 0'

The other runs change these settings (SLICE_FILES stands for
``rtl/reasm_pkg.sv rtl/clock_gate.sv rtl/sram_1r1w_128x64.sv rtl/slice_*.sv
rtl/reasm_slice.sv``, ENGINE_FILES for the design's file list)::

    top_100:      MUTANT_UNIT=slice_banks MUTANT_CLOCKS=clk MUTANT_CONSTANTS='scan_en: 0'
                  MUTANT_FILES='rtl/reasm_pkg.sv rtl/clock_gate.sv rtl/sram_1r1w_128x64.sv
                  rtl/slice_banks.sv sim/fakeregfile_128x64.sv' MUTANT_LIBS='$(SYNTH_LIBS)'
                  MUTANT_MEMORY_BITS=8192 (committed RTL: from a copy made by git archive,
                  without MUTANT_CONSTANTS)
    delivery_108: MUTANT_UNIT=delivery_in_engine MUTANT_CLOCKS=core_clk MUTANT_RESET='core_rst_n: 0'
                  MUTANT_CONSTANTS='scan_en: 0, scan_mode: 0' MUTANT_FILES='rtl/reasm_pkg.sv rtl/clock_gate.sv rtl/delivery_*.sv
                  rtl/reasm_delivery.sv tests/cases/mutants/delivery_in_engine.sv'
    slice_13, top_93: MUTANT_UNIT=reasm_slice MUTANT_FILES=SLICE_FILES MUTANT_CLOCKS=core_clk
                  MUTANT_RESET='core_rst_n: 0' MUTANT_CONSTANTS='scan_en: 0, scan_mode: 0'
    top_17:       MUTANT_UNIT=reasm_engine MUTANT_FILES=ENGINE_FILES MUTANT_CLOCKS='core_clk, hclk'
                  MUTANT_RESET='core_rst_n: 0, hresetn: 0' MUTANT_CONSTANTS='scan_en: 0, scan_mode: 0'
                  MUTANT_JOB=control_rule=off MUTANT_WALL_S=3600

``mutant-equiv`` copies the unit's files, applies the mutant as a patch
from ``tests/cases/mutants/``, synthesizes the mutated copy with every
register kept and proves it against the reference of the original RTL,
from a reset and with scan held off. Only exit 0 counts as a proof. The
patches restate each mutant in the RTL. A mutant that a module-level
patch proves harmless is harmless in every instance of that module, which
covers the one instance that the sign-off mutated. The proofs read the RTL
of the working tree, which differs from the run-06 commit only in clock
gates on the SRAM wrapper's ports. Mutant 100, the one that sits behind
that wrapper, was also proved on the committed RTL. The tools' own result lines
are in ``tools/mutant_log_excerpts.rst``.

The rule was seen to fail on a bad input: ``slice_3_visible.patch`` forces
bit 6 of the same sum instead of bit 0, which does change ``leaves_row``,
and the proof returns not equivalent (exit 1).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 10 30 22 38

   * - mutant
     - change
     - shown by a test
     - equivalence proof
   * - slice 3
     - ``slice_flow_context.sv:105``, flow 5: bit 0 of
       ``tail_q[5:0] + bytes`` stuck at 1 before the compare with 63
     - cannot be: the compare gives the same answer for every sum,
       because 63 is odd
     - ``slice_flow_context`` with the patch: equivalent, exit 0, 3 s
   * - slice 13
     - ``slice_readout.sv:228``: bit 9 of the read gap of flows 0 to 8
       stuck at 0 in ``rd_seq``
     - no (below)
     - ``reasm_slice``: no answer, exit 2, after 1,011 s
   * - delivery 106
     - ``delivery_skid.sv:70``: a read without bytes and without fin is
       never discarded
     - no (below)
     - not run; the delivery alone is not equivalent (below)
   * - delivery 108
     - ``delivery_merge.sv:61``: ``read_valid`` not reset
     - cannot be with legal resets (below)
     - ``delivery_in_engine``: no answer, exit 2, after 1,269 s
   * - top 17
     - ``top_policy_table.sv:29``: the core copy of the policy table resets
       to 0x40 instead of 0
     - cannot be (below)
     - ``reasm_engine``: no answer, exit 2, after 2,863 s
   * - top 93
     - ``slice_release.sv:220``: ``snap_open`` stuck at 1 (the patch
       loads it with 1, the same from the first clock on)
     - no (below)
     - ``reasm_slice``: not equivalent, exit 1, after 118 s, but only with
       grants that delivery never makes (below)
   * - top 100
     - ``slice_banks.sv:115``, bank 0, macro 1: payload ``wr_en`` stuck at 1
     - cannot be: the byte mask is zero whenever the enable was low
     - ``slice_banks`` with the macro model read as RTL: equivalent,
       exit 0, 242 s (working tree) and 125 s (committed RTL)

Slice 3 and top 100 are proved harmless. The other five stay survivors.
The sign-off's own mutant check was not run again, so its figures stay
those of run 06:

.. list-table::
   :header-rows: 1
   :widths: 14 20 30 36

   * - level
     - draw
     - run 06 (survivors)
     - after this run
   * - slice
     - all, 30
     - 28 caught (3, 13)
     - 3 proved harmless, 13 open
   * - delivery
     - control, 20
     - 18 caught (106, 108)
     - both open
   * - top
     - all, 30
     - 29 caught (17)
     - 17 open
   * - top
     - control, 20
     - 18 caught (93, 100)
     - 100 proved harmless, 93 open

Why the rest survive
--------------------

Slice 13 changes ``rd_seq`` only where the picked flow's gap after the
read is 512 or more. A valid read leaves at most 511, since the head never
passes floor64(tail) + 512, so only the slice's ``rd_seq`` in cycles
without ``rd_valid`` changes, for example while a full window waits with
``m_axis_tready`` low. Delivery masks ``rd_seq`` with ``rd_valid``, so it
cannot reach the block's ports, but the slice alone is not equivalent. The
proof on the slice found neither a difference nor a relation that excludes
one, and the engine is too large for a proof that needs this invariant.

Delivery 106 shows only if a slice returns a read that found nothing. With
a correct count of reads this never happens, and a probe on the discard
found none in any of the twelve runs, the two new case files included. The delivery alone is not equivalent, since its inputs could carry
such a read.

Delivery 108 lets a read that was in flight when the reset came reach the
skid buffer in the first reset cycle. The skid buffer is itself reset in
the second cycle, so the beat is lost unless the reset lasts a single
cycle, which the specification forbids. ``delivery_in_engine``
(``tests/cases/mutants/``) wraps the delivery as the engine drives it:
every reset lasts at least two cycles and ``rd_valid`` is low in the cycle
after each reset edge. The proof needs a relation that holds only outside
reset, and the checker found none within its budget.

Top 17 changes the core copy of the policy table only from a core reset to
the first table load, and ``s_axis_tready`` stays low until that load, so
no syn can take the changed bit. Only ``in_policy`` towards the slices
differs meanwhile, with no beat valid, so the top with the slices as boxes
is not equivalent and the proof has to include the slices. The proof on
the whole engine (185,435 cells after synthesis) ran out of its hour
without an answer.

Top 93 changes the running count of reads ready only for a beat in P4
whose flow is closed or closes in that cycle. We found no reachable case in
which the count then differs, because a closed flow keeps the fin state
that makes its old and new reads cancel, and neither new test moves it.
The proof on the slice found a difference in ``notice_reads`` after 18
cycles, but its trace grants reads while ``notice_reads`` is 0, which
delivery never does, so it says nothing about the engine.

New tests
---------

``tests/cases/close_race.txt`` and ``tests/cases/fin_below_head.txt``
(both in ``+test=cases``) cover the two interface cases that the
specification now settles (*Interface of reasm_engine*, Fin below the head
and Segments that race the close). Their first parts hold read-out back with
six packets of another flow while ``m_axis_tready`` is low, so that every
outcome is fixed, and both files check the counters against figures worked out
by hand as well as against the reference model. A third part of
``close_race.txt`` spaces a segment's beats 20 cycles apart so that the
flow closes between them. The testbench's model had cleared the fin offset
at the close and took those bytes as accepted (1,282 accepted against the
706 the engine counts), and it now keeps the closed flow's head and fin
offset, as the engine does.

The case language gained ``delivered FLOW BYTES`` and a spacing argument
for ``segment``. ``tests/cases/bench_checks/delivered_wrong.txt`` is the
bad input that the new check fails on.

Neither case file kills any of the survivors, which were all run on both.

Testbench
---------

``make sim`` passes all twelve runs on the RTL of the working tree with the
new cases, and so does the sign-off's bench check::

    signoff run signoff/reasm_engine.toml --only bench -j 4 --out build/so_bench
    PASS  bench        16 of 16 items passed, 66 s
    figures: bench_ingress_gbps=460.5

Not done
--------

No proof was run for delivery 106, and none of 13, 17, 93, 106 and 108 was
proved at the engine level, where we expect them to be harmless. An open
model checker, tried as a stand-in on the delivery wrapper, did not finish
within ten minutes even on two copies of the unchanged delivery, and was
dropped.
