Run 11: the ECO revision's open sign-off items, on release 1.0's build
======================================================================

Release 1.0 left four open rows on the ECO revision that were about the
sign-off command rather than the layout: the delivery's ``frozen`` and
``goals``, the hold uncertainty that the revision's clock entries did not
enforce, and the frozen check's change count. This run retries the first
three with changed configurations on release 1.0's build, which is not
rebuilt. Every run took ``-D root`` at that build and wrote to a folder of
its own under ``build/``.

The delivery's start
--------------------

The delivery's ECO found nothing to repair, so its final DEF is the base's
DEF byte for byte, and the frozen check stops on it ("frozen.start is the
final layout itself"). The ECO itself starts from the base's routed
database (``layout/results/asap7/reasm_delivery/base/6_final.odb``), so
the configuration now names that as the start:

.. code-block:: text

    signoff run signoff/reasm_delivery_eco.toml -j 4 -D root=RELEASE --only frozen,placement,goals
    PASS  placement    4 of 4 items passed, 12 s
    OPEN  frozen       0 of 1 items passed, 19 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
    OPEN  goals        0 of 1 items passed, 0 s
            error eco_changed_pct: this run measured no figure cells_added; ...

The layout tool writes its database in a newer schema than the sign-off's
OpenROAD reads, so the check can compare nothing either way. The slice's
and the top's routed databases gave the same error, so their
configurations keep the base's DEF, on which their frozen checks pass. Both
of the delivery's rows stay, with this error in their reasons, and the
project's change count (0 of 23,711 instances) still stands in.

The hold uncertainty
--------------------

The revision's clock entries (10 ps of hold uncertainty) now sit in a file
of their own for each level, ``signoff/LEVEL_eco.clocks.toml``, which the
configuration includes ahead of the locked limits, so that they are the
first entries to match. A copy of the delivery's ECO constraints with
``set_clock_uncertainty -hold 5 [all_clocks]`` in both modes still passed:

.. code-block:: text

    signoff run signoff/reasm_delivery_eco.toml -j 4 -D root=RELEASE \
        -D constraints=build/scratch_hold5/constraints --only sdc
    PASS  sdc          22 of 22 items passed, 1153 s

Its ``uncertainty/func`` and ``uncertainty/shift`` items read "holds at 3
corners", and its effective constraints show ``set_clock_uncertainty -hold
0.005000 core_clk``. The row stays. The 10 ps is now held by a project
check in CI instead, ``make eco-sdc-check``, which reads every ECO
constraint file in the timer and fails on anything but 10 ps of hold
uncertainty on each clock and 65 ps of data transition. Its self-test
fails, as it must, on 80 ps of transition, on 5 ps or no hold uncertainty
on one clock, and on 5 ps on one clock pin.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Row
     - Release 1.0
     - This run
   * - ``reasm_delivery_eco:frozen``
     - open: start equal to the final layout
     - open: the start database cannot be read
   * - ``reasm_delivery_eco:goals``
     - open: no ``cells_added``
     - open: no ``cells_added``
   * - ``eco_hold_uncertainty``
     - open: 5 ps passes (runs 07 and 09)
     - open: 5 ps passes with the entries read first
   * - ``eco_changes``
     - open: a description
     - dropped: the specification's *ECO revision* section gives it

With the real constraints and the new include order, the sdc check passed
on every level's ECO revision (slice 22, delivery 22 and top 23 items), and
so did the lock check. Nothing else was run: no layout was rebuilt, and the
whole sign-off of each revision was not repeated, so the release run's
verdicts stand.
