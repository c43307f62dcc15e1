Run 13: mutant survivors after the byte-exact fin logic
=======================================================

The slice's fin-offset logic in P1 and P4 was rewritten to judge distances
byte by byte, and the top's reset and policy table changed. The sign-off's
mutant check on that RTL (``signoff run signoff/reasm_engine.toml --only
mutants -j 4``) passed its thresholds and left four survivors:

.. code-block:: text

    PASS  all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    PASS  control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The draw is numbered afresh, so the numbers of runs 07 and 11 do not carry
over. Two of the survivors are new, in the rewritten fin logic, and two are
mutants that run 07 already met as top 93 and top 100. Every mutant-sim
below runs the sign-off's own flat netlist (``mutants/mutated.v``), and the
same netlist with no mutant on passes ``+test=cases``.

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 36

   * - mutant
     - change
     - run 07
     - settled by
   * - 1
     - ``slice_admit.sv:320``, slice 1: ``fin_none`` stuck at 0
     - new
     - test ``beats_past_fin.txt``
   * - 94
     - ``slice_release.sv:220``, slice 2: ``snap_open`` stuck at 1
     - top 93
     - proof ``top_93`` under the slice's facts on closed flows
   * - 97
     - ``slice_release.sv:325``, slice 1: the fin test of candidate 8 (a
       whole lap of full rows) inverted
     - new
     - proof ``release_fin_lap`` under P1's byte rule
   * - 102
     - ``slice_banks.sv:118``, slice 1, bank 0, macro 1: payload ``wr_en``
       stuck at 1
     - top 100
     - equivalence of ``slice_banks``, run again

Mutant 1
--------

``fin_none`` marks a beat that starts 1 to 2^31 - 64 bytes past the fin
offset F, so that none of its lanes is short of F. With it stuck at 0, the
admission falls back to the count (F - start) mod 64 and takes that many
lanes as short of F. Every beat that starts past F at a whole number of rows
from it gives a count of 0, which is why the testbench's fin cases, whose F
lies at a row start, never saw it. ``tests/cases/beats_past_fin.txt`` opens
flow 37 (slice 1), sets F = H + 100 with a bare FIN and sends 20 bytes at
F + 1 and 30 bytes at F + 100, inside the window. The interface drops all
50 as beyond the window. The mutant takes 48 of them::

    BENCH ERROR tests/cases/beats_past_fin.txt line 19: COUNT slice 1 accepted = 148, expected 100
    BENCH ERROR tests/cases/beats_past_fin.txt line 19: COUNT slice 1 beyond = 2, expected 50

Mutant 97
---------

Candidate 8 stands for a lap of full rows, so the new head is floor64(H) +
512. The inverted term is only reached when F lies 2^31 + x bytes past
floor64(H) with x above the head's lane, that is when F already lies below
the snapshot's head H. There P4 cannot move the head at all. The head moves
only over the byte at H, which the beat in P4 brought in, and P1 accepts
that byte only if (H - F) mod 2^32 >= 2^31. The beat's P1 and its P4
snapshot see the same F, because a fin offset set behind the beat reaches
the context after the snapshot is taken, and one set ahead of it reaches P1
through the context's bypass. An opening clears F for both.

``release_fin_lap_proof.sv`` puts the patched release beside the original,
gives both the same free inputs and assumes that rule (a moving head with
F known has bit 31 of H - F set) and the slice's wiring (``chained`` only
with a beat in P4). Every output and register agree, and ``new_fin_below``
agrees in every cycle with a beat in P4, the only cycles in which it is
written. The rule is not proved on the slice, where the macros' contents
would be needed. A probe on every release, added for this run only, found
it held at each of the 364 head moves with F known in the twelve runs
(one of them a whole lap), on the RTL.

Mutant 102
----------

It has the same change text as run 07's top 100, and ``top_100.patch``
still applies to the new RTL, at line 118. It was run again in its run-07
form and is still equivalent::

    [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Mutant 94
---------

This is run 07's top 93, and ``top_93.patch`` still applies. The old proof
failed on the new RTL at cycle 8 of its base case, on ``total_idle`` and
``total_read``. Its trace, read this time, describes no state that the
slice can reach. Flow 11 of slice 2 opens at H0 = 0x80024B55 with a syn
beat whose lane 3 is not kept, so the head stops at H = 0x80024B58. A bare
FIN at 0x00024B73 sets F, which lies 2^31 - 27 bytes below H, and P4 sets
fin below. A grant in cycle 7 reads the fin packet (3 bytes) and closes the
flow while a 64-byte fin segment at 0x80024B70 is in P3. In cycle 8 that
beat moves the closed flow's head to 0x80024BC0, and the mutated release
counts one read for the closed flow (``total_idle`` 1 against 0).

The move is where the trace leaves the design. Under *Window, duplicates
and drops* the bytes H to F + 2^31 - 1 (0x80024B58 to 0x80024B72) are
beyond the window, because F is known and lies ahead of them, so the hole at
H can never fill. P1 takes lanes 3 to 63 of the beat and drops lanes 0 to 2,
as it should. The head moves only because the proof reads the bitmap macros
as free, and they returned rows 0x80024B40 and 0x80024B80 as full, while the
real bitmap holds holes at 0x80024B58, 0x80024B5F, 0x80024B8A and from
0x80024BB0 on. The trace also keeps TKEEP gaps on last beats, which
*Segments and beats* does not allow.

The mutant changes the count only for a beat in P4 whose flow is closed at
the snapshot, and only if the head then moves, the fin state that P4 works
out differs from the stored one, or the read-out picks that flow. The
wrapper now assumes three facts of the slice that rule all three out, each
argued from the RTL:

- A head H moves with F known only when (H - F) mod 2^32 >= 2^31. This is
  run 13's rule for mutant 97. P4 moves the head only over the byte at H,
  which the beat in P4 brought in, and P1 accepts that byte only then.
- A beat in P4 whose flow is closed sees F known with fin due exactly when
  H = F and fin below exactly when (H - F) mod 2^32 lies between 1 and
  2^31 - 1. A flow closes only at a read that finds one of these two
  states, which P4 set from H and F. F stays until the next opening, so by
  the first fact H stays too, and every later P4 pass recomputes the same
  state.
- A closed flow is never picked. The read-out picks only open flows, and a
  read that closes its flow leaves it out of the next pick, since ``more``
  and ``close`` exclude each other.

With them ``top_93`` passes by k-induction at depth 2 (the make rule's depth
is now 2). It fails on two bad inputs at depth 10: ``WITHOUT_RULE``, which
drops every rule, at cycle 5, and ``FIN_RULE_ONE_BYTE``, which lets a head
move with F 2^31 - 1 bytes below it, at cycle 8, with a trace of the same
kind as above. The facts are not proved on the slice, where the macros'
contents would be needed. A probe in ``slice_release``, added for this run
only, checked them at every P4 pass in the twelve runs on the RTL. It found
no violation in 364 head moves with F known and 156 passes of a closed flow.
All 156 of those were fin-due closes of the ``open_close`` and ``cases``
runs (H = F, no pick, no move), so the fin-below state of a closed flow was
never reached by the testbench.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - run
     - result
     - time
   * - mutant-sim 1, ``+test=cases``, before the new case
     - pass (survives)
     -
   * - mutant-sim 94, 97 and 102, ``+test=cases`` with the new case
     - pass (survive)
     -
   * - mutant-sim 1, ``+test=cases`` with ``beats_past_fin.txt``
     - FAIL (2 errors)
     -
   * - mutant-sim, no mutant, ``+test=cases`` with the new case
     - pass
     -
   * - mutant-prove ``release_fin_lap``
     - exit 0 (k-induction, depth 2)
     - 14 s
   * - the same, ``WITHOUT_RULE``
     - exit 2 at cycle 1
     - 3 s
   * - the same, ``RULE_ONE_BYTE`` (F may lie 2^31 - 1 below a moving head)
     - exit 2 at cycle 1
     - 3 s
   * - mutant-equiv ``top_100`` (``slice_banks``, macro model as RTL)
     - exit 0
     - about 3 min
   * - mutant-prove ``top_93``, old rules, depth 10
     - exit 2 at cycle 8 (trace not reachable)
     - 261 s
   * - mutant-prove ``top_93`` with the slice's facts, depth 2
     - exit 0 (k-induction)
     - 26 s
   * - the same, ``WITHOUT_RULE``, depth 10
     - exit 2 at cycle 5
     - 18 s
   * - the same, ``FIN_RULE_ONE_BYTE``, depth 2
     - exit 4 (induction fails, base case passes)
     - 20 s
   * - the same, ``FIN_RULE_ONE_BYTE``, depth 10
     - exit 2 at cycle 8
     - 164 s
   * - mutant-prove ``top_93`` with the facts, depth 10
     - base case clean to cycle 8, stopped in cycle 9
     - 6 min
   * - twelve runs with the probe of the slice's facts
     - 12 of 12 BENCH PASS, no violation
     -
   * - ``make sim``, twelve runs
     - 12 of 12 BENCH PASS
     -

Not done
--------

- The rule of ``release_fin_lap`` and the three facts that ``top_93``
  assumes are argued from the RTL and checked by the probes, not proved on
  the slice. No run of the testbench reaches a closed flow with fin below.
- Mutant 94 was not run through mutant-sim again, since no test was added
  for it. The run of ``top_93`` with the facts at depth 10 was stopped
  before its induction step, so depth 2 is the only proof.
- The sign-off's mutant check was not run again, so its figures stay those
  above.
