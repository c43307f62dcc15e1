Run 07: the ECO revision tried on the run-06 databases
======================================================

The ECO revision (hold uncertainty 10 ps, data transition 65 ps, tree,
macros and pins frozen, at most 3% of a partition's instances changed) was
built as a flow variant and sign-off configurations of its own and tried on
copies of the run-06 routed databases, under the base constraints of run
06. "Before" is the base layout timed by the revision's method, "after"
the ECO layout; figures are the sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - slice before
     - slice after
     - delivery before
     - delivery after
     - top before
     - top after
   * - hold WNS at SS / FF (ps)
     - 20.9 / 5.1
     - 20.9 / 5.1
     - 20.2 / 6.9
     - 20.2 / 6.9
     - 23.9 / 7.0
     - 23.9 / 7.0
   * - hold TNS, failing ends
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup WNS at SS (ps), TNS 0
     - +42.1
     - +42.1
     - +44.8
     - +28.3
     - +46.8
     - +46.4
   * - worst data transition (ps)
     - 71.9
     - 61.0
     - 69.8
     - 60.4
     - 90.1
     - 91.1
   * - pins over 65 ps at SS
     - 34
     - 0
     - 21
     - 0
     - 96
     - 23
   * - worst clock-pin transition, TT (ps)
     - 33.2
     - 33.4
     - 29.1
     - 29.1
     - 30.7
     - 31.8
   * - latest sink at SS (ps)
     - 313.0
     - 313.0
     - 230.1
     - 230.1
     - 477.9
     - 481.7
   * - SLVT share
     - 8.2%
     - 8.3%
     - 12.4%
     - 12.4%
     - 14.0%
     - 14.2%
   * - hold-buffer share
     - 3.36%
     - 3.36%
     - 1.44%
     - 1.44%
     - 8.27%
     - 8.27%
   * - added / resized / Vt-swapped / moved
     -
     - 59 / 38 / 46 / 1
     -
     - 52 / 56 / 11 / 2
     -
     - 88 / 61 / 39 / 1
   * - changed instances (own count)
     -
     - 143 (0.23%)
     -
     - 119 (0.39%)
     -
     - 188 (0.58%, the top's own)

The slice and the delivery passed timing, electrical, clocks, sdc and the
frozen check under the revision's configuration, with no macro moved, in
two rounds. One round was not enough: a new buffer can be legalized away
from where repair put it, and after one round the delivery kept one pin at
71.7 ps in sign-off. The delivery's transition repairs on its output paths
cost 16.5 ps of setup.

The top did not close. With a 5% transition margin 377 instances changed
and detailed routing left 85 violations in the west strip (x 20 to 40 um,
y 200 to 240 um), where run 06's beat fanned out; with no margin it routed
clean but kept 23 pins over 65 ps, and a second round left about 400
violations there. The tree is frozen, so the run-06 top's clock trunk slews
and its 8.27% hold-buffer share stay as they were.

Two things the sign-off command does not do were found. Its frozen check
counts a Vt swap as a resize and a cell both resized and moved twice, and
names a moved macro only among all moved cells, so ``scripts/eco_changes.py``
counts each kind apart and fails on a moved macro. The configuration's
clock entries of 0.010 ns hold uncertainty do not bind ahead of the locked
5 ps (an SDC with 5 ps still passed), so the 10 ps rests on the revision's
constraints. Both stand in ``signoff/pending`` as 'tool:' rows.

Not run: the whole sign-off of any ECO level, flat timing of the ECO top,
and ``make eco-revision`` end to end. The revision was not run on run 08's
layouts.
