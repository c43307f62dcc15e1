Run 14: release 1.2
===================

Release 1.2 carries five RTL mends, the read-out without its unused top
byte and the shift mode's hold check across the clock domains, and lays
out every level of both revisions again. The RTL's tests are in the
testbench (``make sim``, ``make sim-sizes``); this record covers the
layouts, the trials that decided the flow's changes and the release run.
Every layout here ran at six threads unless it says otherwise.

Release 1.1 rebuilt
-------------------

The build folder of run 12 was gone, so release 1.1 (f0bbee6's RTL, four
threads) was laid out again as the reference. The top came out with the
same 21,917 instances as in run 12. The sign-off's extraction of its base
read two pins over 80 ps, ``u_delivery/rd_data[2296]`` at 100.0 ps and
``u_delivery/rd_data[178]`` at 81.8 ps. Under the ECO revision's 65 ps, 27
far read-out pins were over. A count of the M7 wires beside each far wire
in the routed DEF gave the cause plainly:

.. list-table::
   :header-rows: 1

   * - far read-out pins, SS slew
     - pins
     - mean length beside another wire at one pitch
   * - over 65 ps
     - 27
     - 95.6 um
   * - 55 to 65 ps
     - 34
     - 5.5 um
   * - under 55 ps
     - 1,091
     - 0 um

Every wire was straight. The ones over sat on tracks beside a top strap
that their pins' positions met, next to a neighbour for the whole 94 um.

Shift-mode hold across the domains
----------------------------------

With the hold exceptions between ``core_clk`` and ``hclk`` taken out of
the shift-mode constraints, flat shift timing of the rebuilt release 1.1
read:

.. code-block:: text

    flat shift FF: setup WNS 3984.2 ps TNS 0.0 ps, hold WNS -129.1 ps TNS -8547.2 ps: FAIL
    flat shift SS: setup WNS 3192.3 ps TNS 0.0 ps, hold WNS -200.1 ps TNS -12238.1 ps: FAIL

The paths run from ``u_ahb`` into ``u_policy_table`` and the synchronizers'
first stages, where ``core_clk`` arrives about 150 ps after ``hclk``. The
layout's own constraints had the same exception written with register
lists, which also caught the shift clocks' paths, so repair never saw
them. Written with the functional clocks instead, the top's repair after
the clock tree inserted 1,037 hold buffers where it had inserted 814, and
flat shift timing passed (hold +11.1 ps at FF, +27.6 ps at SS). The top's
hold buffers went from 3.30% to 4.13% of its cell area.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layout
     - Result
   * - new RTL, read-out pins clear of the top's M7 straps, output buffers
       kept, four threads
     - slice flow setup +3.3 ps. The top's detailed route stayed at 196
       violations from its fifth iteration on (188 M7 shorts): two pairs
       of beat wires over slices 1 and 2, at x = 72.3 and 81.5 um, where
       global routing had put one net of each pair a column off its own
       track, which every other beat bit holds. The run was stopped.
   * - the same at six threads (trial A)
     - every level routed clean. Sign-off ``--only slack,electrical``:
       slice setup +8.9 ps, hold +10.5 ps, electrical pass; top setup
       +76.3 ps, hold +9.5 ps, two pins over 80 ps on one net from a
       repair buffer to a hold buffer added by the base ECO
       (``hold10213/A`` 83.0 ps; 78.1 ps on the layout tool's
       extraction). No far read-out pin over 80 ps (worst 72.3 ps); 47
       over 65 ps, each now beside one other far wire that the router
       had set a pitch away.
   * - spacing on trial A's top (``make spacing-trial-reasm_engine``)
     - 156 far wires took ``far_m7`` spacing and 39 lost it again to
       clear their violations; under 65 ps the sign-off then read 18 pins
       over, 2 of them far read-out pins (67.9 ps).
   * - ECO revision of trial A with the spacing in its route
     - top changes 79 of 23,597 instances (0.335%); the sign-off read one
       pin over 65 ps (``hold10205/A``, 65.5 ps), setup +75.8 ps, hold
       +4.5 ps with 10 ps of uncertainty. The slice's revision passed its
       electrical and slack checks.

From these the flow took the pins clear of the straps, the kept output
buffers, six threads for every layout, a second slew repair after hold
repair in both ECO stages, and the spacing step in the ECO revision's
route.

First release run
-----------------

``make -k -j2 signoff THREADS=6 SIGNOFF_ARGS=--record`` in a clean clone
at a00fcec, from 01:43 UTC. The slice and the delivery gave SIGNOFF PASS
in both revisions (27, 29, 26 and 28 checks). The top's base failed
``electrical``:

.. code-block:: text

    fail slew/func/SS: 1 pins over; worst u_delivery/rd_data[1709] 0.08995 ns (at most 0.07991)

That wire, at the west end of the read-out, had neighbours at one pitch on
both sides. Every other check of the top that ended passed (``mutants``,
``equiv``, ``slack``, ``crossings``, ``clocks``, ``gatesim``, ``power``,
``routing`` among them); ``drc``, ``lvs`` and ``ir`` were still running
when the run was stopped at 02:38. The ECO revision's top read one pin
over 65 ps, ``u_delivery/rd_data[291]`` at 66.6 ps. The spacing script on
this base top spaced 153 wires (17 lost the rule) and the sign-off then
read no pin over 68.6 ps. The spacing became a stage of the top's base
flow between route and final (6b233e3).

Release run
-----------

``make -k -j2 signoff THREADS=6 SIGNOFF_ARGS=--record`` in a clean clone at
6b233e3, beside the locked files, from 02:39 to 04:18 UTC. The slice's and the delivery's
figures equal the first run's, and the top's spacing stage spaced the same
153 wires and dropped the rule from the same 17 as the script had on the
first run's top.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Level
     - Verdict
     - Figures (sign-off, SS setup and FF hold)
   * - ``reasm_slice``
     - PASS, 27 checks
     - setup +8.9 ps, hold +10.5 ps, drop 0.456%, 50.9 mW
   * - ``reasm_slice`` ECO
     - PASS, 29 checks
     - setup +9.0 ps, hold +4.6 ps with 10 ps uncertainty; 59 cells added
       and 76 resized (0.20%)
   * - ``reasm_delivery``
     - PASS, 26 checks
     - setup +50.6 ps, hold +10.0 ps, drop 0.331%, 12.6 mW
   * - ``reasm_delivery`` ECO
     - PASS, 28 checks
     - setup +49.7 ps, hold +4.9 ps; 1 cell added and 3 resized
   * - ``reasm_engine``
     - PASS, 29 checks
     - setup +70.6 ps, hold +9.6 ps, drop 1.70%, 230.3 mW (216.4 mW in
       the macros); mutants 100%, 85% in control logic
   * - ``reasm_engine`` ECO
     - OPEN, 29 checks pass
     - setup +70.9 ps, hold +4.5 ps with 10 ps uncertainty; 26 cells added and 32 resized (0.26%); ``electrical`` open on one pin

The ECO revision's top reads one pin over 65 ps:

.. code-block:: text

    fail slew/func/SS: 1 pins over; worst u_delivery/rd_data[291] 0.06656 ns (at most 0.0649)

That wire carries ``far_m7`` and has no M7 wire at one pitch: its nearest
neighbour runs two pitches away (x = 141.328 um against 141.456 um over
slice 1). What is left is the 95 um wire itself behind the slice's BUFx10,
1.7 ps over.

The project's checks pass on every level of the base: targets, scan flush
(156 chains of 91 to 383 registers), four-state reset, clock trees
(``core_clk`` 464.2 ps and 27.8 ps of skew at SS from the block's port),
electrical (least margin 6.0 ps at the top) and flat timing in both modes
(func SS setup +3.2 ps, shift FF hold +10.0 ps). On the ECO revision they pass but for the top's electrical check, which reads the same pin at 65.4 ps against 64.9 ps on the layout tool's extraction, so make exits 2; flat timing passes there too (func FF hold +3.0 ps with 10 ps uncertainty).

Against release 1.1, the top's setup fell from +100.8 to +70.6 ps and
flat func SS setup from +20.1 to +3.2 ps, mostly on the slice, whose setup
fell from +22.8 to +8.9 ps with its kept output buffers and new RTL; its
drop rose from 0.424% to 0.456%. The top's hold buffers rose from 3.3% to
5.3% of its cell area with the shift mode's hold across the domains.
Not run: the hand-off views (``make handoff``) of release 1.2.
