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
     - open (below)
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

Mutants 94 and 102
------------------

Both have the same change text as run 07's top 93 and top 100, and their
patches (``top_93.patch``, ``top_100.patch``) still apply to the new RTL,
the latter at line 118. Top 100 was run again in its run-07 form and is
still equivalent::

    [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Top 93's proof was run again on the new RTL and still fails at cycle 8 of
its base case, on ``total_idle`` and ``total_read``. Run 11 traced that
failure to a fin offset just under 2^31 ahead of a head at a lane above 0,
which the old P4 took as below the head. That band is mended, and
``fin_offset_boundary.txt`` now passes, with mutant 94 on too, so the new
failing trace is a different one. It was not read in this run, so 94 has
neither test nor proof.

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
   * - mutant-prove ``top_93``
     - exit 2 at cycle 8 (not equivalent)
     - 261 s
   * - ``make sim``, twelve runs
     - 12 of 12 BENCH PASS
     -

Not done
--------

- Mutant 94 (top 93) is open: the new failing trace of its proof was not
  analysed, and no sequence at the ports is known.
- The rule of ``release_fin_lap`` is argued from P1 and checked by the
  probe, not proved on the slice.
- ``top_93`` was not run without its rules, and the sign-off's mutant check
  was not run again, so its figures stay those above.
