Run 09: the top's electrical and clock misses at their causes, both revisions, release 1.0
==========================================================================================

Run 08 left the top failing on electrical alone (836 beat pins over their
slew limit, 907 ports without a buffer) and the project's clock check
failing on the top's trunks and one slice leaf. This run finds and fixes
the causes in trials on the top over run 08's partitions, builds the ECO
revision and its sign-off, the hand-off of both revisions, and ends with
one ``make signoff`` from a clean clone that rebuilds and signs off both
revisions of every level: the release run below.

Trials (top over run 08's partitions)
-------------------------------------

Figures are the layout tool's reports and the project's checks on each
trial's routed layout, unless marked sign-off.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Trial
     - Change
     - Result
   * - run 08
     - split buffers placed freely
     - global route 8 tracks over after repair; 252 of slice 0's beat pins
       over their limit, up to 281 ps: the buffers stood up to 80 um west
       of their pins and the wires ran back along the band row and the
       channels on M2 to M4 (net ``beat_north_400814``: 56 um in the band
       row, then M7 at x 106 um instead of 83 um)
   * - 1
     - split buffers fixed under their pins in T1's rows; the beat routed
       first on M5 to M7 with a length bound (the global route had put at
       most four of its wires on a 0.57 um column of M7, half the tracks);
       the stream's port buffers fixed in the east margin
     - global route 0 tracks over before and after repair; detailed route
       clean in 42 s; 1,229 of 1,236 beat wires within one 10 um column;
       2 beat pins over (86 ps). New: 710 clock pins over 50 ps (trunks
       79.6 ps), and 45 data pins up to 142 ps on nets to 23 counter
       registers that global placement had put in the east margin
   * - clock tree
     - the tree builder, in the strip's narrow rows, builds for 1.6 times
       its aim; aims and options tried on trial 1's placement (placement
       estimate, clock pins over 50 ps, worst)
     - aim 40 ps: 2,398, 73.9 ps; 40 with buffers at most 60 or 30 um
       apart: 2,367 and 3,887; 40 with 60 ps skew: 2,138; aim 30: 1,459;
       30 with clusters of 12 in 20 um: 1,472; aim 25: 61, 60.6 ps; aim
       20: 5, 55.2 ps
   * - 2
     - aim 20 ps; a soft blockage keeps global placement out of the east
       margin
     - no clock pin over 50 ps routed; 8 beat pins 0.5 to 5.2 ps over
       limits of 72 to 79 ps on straight 95 um wires from BUFx12f. Swapped
       on trial 2's parasitics, BUFx16f and BUFx24 took the worst from
       80.3 to 75.3 and 72.3 ps
   * - 3
     - split buffers BUFx24, in 16 rows a side
     - one pin over: slice 3's ``in_flow[2]``, 76.5 ps against 76.0 ps; it
       takes 6 fF, against 1 fF on most beat pins
   * - 3, ECO
     - the 80 beat wires over 60 ps routed again in an ECO with M7 five
       times as wide
     - 55,739 router violations on M7 after five passes; stopped
   * - 4
     - the beat wires over 55 ps in the placement estimate (144) routed
       from the start with M7 five times as wide
     - the wide wires went round on M5 and M6 through the west strip: 177
       pins over, up to 455 ps; dropped
   * - 3, timer
     - slice 2's pin taken off the wire to slice 3's ``in_flow[2]``
     - 76.5 to 72.5 ps; ``in_data[478]`` 70.9 to 66.0 ps
   * - 5
     - the far pins of 4 fF or more (36 bits a side) on buffers of their
       own
     - global route 0 over before and after repair; detailed route clean;
       no pin over a slew or load limit (project electrical check: least
       margin 2.6 ps at SS, 13.0 ps at FF); the top's own clock nets all
       at or under 50 ps, the worst clock pin the slice's write-gate leaf
       (50.8 ps, run 08's slice); 19 beat pins over 65 ps
   * - 5, sign-off
     - ``--only electrical,slack,clocks`` on trial 5
     - slack passes; electrical fails on 255 pins, up to 102 ps, all the
       beat's far pins and four far read-out pins (see below)
   * - slice
     - the base ECO stage sizes up the driver of any clock net over
       47.5 ps, on a copy of run 08's slice
     - four write and read gates ICGx1 to ICGx2; the leaf from 50.8 to
       46.5 ps; clock check passes (insertion 334.3 ps, skew 28.1 ps at
       SS)

The sign-off's extraction of the beat's wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On trial 5 the sign-off read 102.2 ps at slice 0's ``in_data[286]``, where
the layout tool's extraction gave 71.6 ps. Both parasitic files were timed
with the same timer and libraries on the same database: 71.5 ps with the
layout tool's file, 102.2 ps with the sign-off's. The net's totals agree
(1,536 against 1,527 Ohm, 27.0 against 25.8 fF). The difference is where
the coupling sits: the sign-off's file has the 95 um of M7 as one resistor
of 1,196 Ohm with the whole 22 fF of coupling to its two neighbours on one
node, its far end, where the layout tool's file has the same wire as 29
resistors of 50 Ohm with the coupling spread along them. The item stands
in ``signoff/pending`` with a 'tool:' reason, and the project's electrical
check on the layout tool's extraction stands in for it.

The ECO revision on run 08's partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's ECO changed 199 instances (90 added, 47 resized, 62 Vt-swapped,
1 moved, 0.306%), the delivery's 2 (Vt swaps). Their whole sign-off runs
under the revision's configuration passed every check but ``record``, which
had no row for them yet. The frozen check reported ``cells_resized`` 109 for
the slice, the 47 resizes and 62 swaps together. Under signoff 1.6d an ECO
constraint file with 5 ps of hold uncertainty still passed the ``sdc``
check. Both 'tool:' rows stay.

The first release run
~~~~~~~~~~~~~~~~~~~~~

A first ``make -k -j4 signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean
clone at 77276d9 was stopped after its partitions' sign-offs, for two
faults of the ECO stages that it showed and that the release would have
carried:

- The top's base ECO stage ended with a hold buffer (``hold10293``,
  HB1xp67) driving ``u_ingress.in_data[329]`` at 86.0 ps against 80 ps:
  the stage repairs slews first and then adds its hold buffers, whose
  wires it never sees again. Run once more on that database, the stage
  resized the buffer and left no pin over its limit.
- The slice's ECO revision kept two pins over 65 ps after its two rounds
  (``rebuffer9023/A`` at 71.4 ps on the layout tool's extraction, 66.4 ps
  in the sign-off's electrical check): ``load_slew30278`` stood 29 um from
  its load and the detailed route took 45.5 um. With rounds until the
  extraction is clean, the third round left no pin over (86, 5, 2, then 0
  pins over after each round) at 201 instances changed, 0.309%, where a
  wider slew margin instead (15%) left three pins over after two rounds at
  1.074%.

Both stages now repeat while the extraction shows a pin over a slew or
load limit (the base stage up to three rounds, the revision up to four),
and the top's route allowance was removed, since its route has no
overflow. A second run started again from a clean clone at that commit
(805738f); see the release run below for how it ended.

The release run
---------------

``make -k -j4 signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean clone
at 80c2d35, with ``build/`` empty: it synthesized and laid out every level,
made both revisions (the base ECO stage, then the ECO revision on the
base's routed databases, the top on its partitions' ECO views), and ran the
sign-off command and the project's checks (targets, scan flush, reset,
clock, electrical, and flat timing at the top) on each of the six. Start
2026-12-21 15:21:45 UTC; the top's base sign-off ended at 19:08 UTC (its DRC alone took 9,195 s), the top's ECO revision at 19:30, and the run at 19:32:59 UTC: 4 h 11 min, make's exit status 2 (the failures below). A second run at 805738f had been stopped
when its top's ``parasitics`` check failed on the stream's port buffers:
their names kept the bus index's brackets (``port_m_axis_tdata[0]1321``),
the sign-off's timer found no instance of that name when it read the
extraction, and 1,230 nets counted as without parasitics. The buffers now
take names without brackets; nothing else changed between the two runs.
Every partition figure of the two runs is the same, apart from run times.

.. list-table:: Verdicts
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Base
     - ECO revision
   * - ``reasm_slice``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks (201 instances changed, 0.309%)
   * - ``reasm_delivery``
     - SIGNOFF PASS, 26 checks
     - SIGNOFF OPEN, 26 checks pass; ``frozen`` and ``goals`` open on
       their 'tool:' items (the revision found nothing to repair, so its
       layout is the base's)
   * - ``reasm_engine``
     - SIGNOFF OPEN, 28 checks pass (setup +49.5 ps, hold +14.0 ps, 221.7 mW, drop 1.66%, mutants 96.7% and 90%); electrical open on its 'tool:' item (237 beat pins, up to 102.5 ps)
     - SIGNOFF OPEN, 28 checks pass (setup +49.6 ps, hold +9.0 ps at FF with 10 ps, frozen, goals, 22 instances changed, 0.095%); electrical open (546 pins over at SS on the sign-off's extraction, up to 102.7 ps, against the listed 65 ps miss and the 'tool:' item) and levels open on the delivery's revision

The project's own checks:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Slice, base / ECO
     - Delivery, base / ECO
   * - targets
     - utilization 56.7%, SLVT 9.8% / 9.9%, hold buffers 4.7%: pass
     - utilization 47.7%, SLVT 1.0%, hold buffers 3.0%: pass
   * - scan flush
     - 32 chains of 316 to 317 registers flushed
     - 16 chains of 252 to 253 flushed
   * - reset (four-state)
     - 13 control outputs known: pass
     - 3 control outputs known: pass
   * - clock, SS
     - insertion 334.3 ps, skew 28.1 ps, transition 46.5 / 46.6 ps: pass
     - 208.8 ps, 10.6 ps, 45.0 ps: pass
   * - clock, FF
     - 198.4 / 198.5 ps, 23.2 / 23.3 ps, 34.1 ps: pass
     - 121.5 ps, 9.0 ps, 29.7 ps: pass
   * - electrical (layout tool's extraction)
     - no pin over; least margin 3.5 / 3.4 ps SS, 15.9 / 13.9 ps FF
     - no pin over; least margin 5.0 ps SS, 20.3 ps FF

The top's base, after its sign-off: targets pass (utilization 51.0%
against 52%, SLVT 0.9%, hold buffers 4.6%, channel 2.160 um); scan flush of
all 156 chains (91 to 383 registers); reset check (5 control outputs);
clock check (``core_clk`` insertion 438.4 ps, skew 31.1 ps, transition
46.5 ps at SS; 265.7, 28.6 and 34.4 ps at FF; ``hclk`` 211.3 ps and 5.3 ps);
electrical check on the layout tool's extraction (no pin over, least
margin 5.1 ps at SS, 10.8 ps at FF). Flat timing fails at func SS, setup
-10.1 ps on ``scan_out[129]``: the path leaves the delivery's chain tail
``u_arbiter.last[1]`` and crosses three HB2xp67 hold buffers of the top's
before the port, whose budget in the functional mode is 556 ps; func FF
(hold +11.7 ps) and shift at SS and FF pass. The levels' own timing
passes (the top +49.5 ps on its views), so the budget and the top's hold
padding on that port disagree; no attempt has been made yet.
``runs/signoff.csv`` holds this run's rows of every level and revision.

The top's ECO revision, after its sign-off: targets, scan flush of the
156 chains, reset and clock check pass (insertion 438.5 ps, skew 31.1 ps,
transition 46.6 ps at SS). The electrical check fails at the 65 ps of the
revision: 28 pins over at SS, worst ``g_slice[3].u_slice/in_data[478]`` at
67.0 ps against its view's 57.0 ps, and 4 at FF, all of them beat pins of
slices 0 and 3 (``signoff/pending``). Flat timing fails at func SS on the
same ``scan_out[129]`` path as the base (-10.1 ps); func FF hold is
+6.7 ps with 10 ps of uncertainty, and shift passes.

Against the README's figures before this run (run 08): the slice's figures are run 08's within 0.2 ps
(setup +31.9 against +32.1 ps; the base ECO stage now sizes up four clock
gates). The delivery's setup margin fell from +55.4 to +23.1 ps and its
hold rose from +11.0 to +11.5 ps, with a synthesis of 13,479 cells against
13,467; that change of synthesis was not traced. Its drop fell from 0.351%
to 0.326% and its power from 12.6375 to 12.5636 mW. The top's setup margin
is +49.5 ps against +95.9 ps, with the sharper clock tree of this run.

Before and after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

Each table is ``scripts/eco_table.py`` (``make eco-table-LEVEL``) on two
sign-off runs of the revision's configuration: "before" is the base
layout timed by the revision's method (``make eco-before-LEVEL``, the
timing checks only), "after" is the ECO layout's whole sign-off in the
release run. Hold is judged with 10 ps of uncertainty at SS and FF,
transition against 65 ps. The before column's verdict is that of the
partial run (``FAIL`` where the base breaks the revision's 65 ps).

Delivery (the revision changed nothing):

.. code-block:: text

   reasm_delivery: before (base under the revision's constraints) and after the ECO
                                                           before                     after
   hold WNS func SS (ps)                                     23.6                      23.6
   hold TNS func SS (ps)                                      0.0                       0.0
   hold failing ends func SS                                    0                         0
   hold ends under 5 ps func SS                                 0                         0
   hold WNS func FF (ps)                                      6.5                       6.5
   hold TNS func FF (ps)                                      0.0                       0.0
   hold failing ends func FF                                    0                         0
   hold ends under 5 ps func FF                                 0                         0
   setup WNS func SS (ps)                                    23.1                      23.1
   setup TNS func SS (ps)                                     0.0                       0.0
   worst transition func (ps)            58.8 at m_axis_tdata[70]  58.8 at m_axis_tdata[70]
   pins over the transition limit func                          0                         0
   insertion, latest sink func SS (ps)                      193.4                     193.4
   hold WNS shift SS (ps)                                    23.6                      23.6
   hold TNS shift SS (ps)                                     0.0                       0.0
   hold failing ends shift SS                                   0                         0
   hold ends under 5 ps shift SS                                0                         0
   hold WNS shift FF (ps)                                     6.5                       6.5
   hold TNS shift FF (ps)                                     0.0                       0.0
   hold failing ends shift FF                                   0                         0
   hold ends under 5 ps shift FF                                0                         0
   setup WNS shift SS (ps)                                 4412.1                    4412.1
   setup TNS shift SS (ps)                                    0.0                       0.0
   worst transition shift (ps)           58.8 at m_axis_tdata[70]  58.8 at m_axis_tdata[70]
   pins over the transition limit shift                         0                         0
   insertion, latest sink shift SS (ps)                     193.4                     193.4
   insertion, mean SS (ps)                                  188.2                     188.2
   clock pin transition TT (ps)                              29.6                      29.6
   SLVT share (%)                                             1.0                       1.0
   hold-buffer area share (%)                                2.98                      2.98
   verdict                                                PARTIAL                      OPEN
   added                                                        0                         0
   removed                                                      0                         0
   resized                                                      0                         0
   vt swapped                                                   0                         0
   moved                                                        0                         0
   macros moved                                                 0                         0
   changed instances (%)                               0 of 23711                  0 (0.00)

Slice:

.. code-block:: text

   reasm_slice: before (base under the revision's constraints) and after the ECO
                                                          before                    after
   hold WNS func SS (ps)                                    23.3                     23.3
   hold TNS func SS (ps)                                     0.0                      0.0
   hold failing ends func SS                                   0                        0
   hold ends under 5 ps func SS                                0                        0
   hold WNS func FF (ps)                                     6.8                      6.8
   hold TNS func FF (ps)                                     0.0                      0.0
   hold failing ends func FF                                   0                        0
   hold ends under 5 ps func FF                                0                        0
   setup WNS func SS (ps)                                   31.9                     29.5
   setup TNS func SS (ps)                                    0.0                      0.0
   worst transition func (ps)                70.1 at hold30045/Y  61.8 at rebuffer21606/A
   pins over the transition limit func                        38                        0
   insertion, latest sink func SS (ps)                     314.2                    314.2
   hold WNS shift SS (ps)                                   23.3                     23.3
   hold TNS shift SS (ps)                                    0.0                      0.0
   hold failing ends shift SS                                  0                        0
   hold ends under 5 ps shift SS                               0                        0
   hold WNS shift FF (ps)                                    6.8                      6.8
   hold TNS shift FF (ps)                                    0.0                      0.0
   hold failing ends shift FF                                  0                        0
   hold ends under 5 ps shift FF                               0                        0
   setup WNS shift SS (ps)                                4190.2                   4187.8
   setup TNS shift SS (ps)                                   0.0                      0.0
   worst transition shift (ps)               70.1 at hold30045/Y  61.8 at rebuffer21606/A
   pins over the transition limit shift                       38                        0
   insertion, latest sink shift SS (ps)                    314.2                    314.2
   insertion, mean SS (ps)                                 298.9                    298.9
   clock pin transition TT (ps)                             30.0                     29.9
   SLVT share (%)                                            9.8                      9.9
   hold-buffer area share (%)                               4.68                     4.68
   verdict                                                  FAIL                     PASS
   added                                                       0                       91
   removed                                                     0                        0
   resized                                                     0                       47
   vt swapped                                                  0                       63
   moved                                                       0                        1
   macros moved                                                0                        0
   changed instances (%)                              0 of 65055               201 (0.31)
   sign-off cells_added                                                                91
   sign-off cells_removed                                                               0
   sign-off cells_resized                                                             110
   sign-off cells_moved                                                                 1
   sign-off eco_changed_pct                                                          0.31

Top (the sign-off's own extraction; "before" reads the partitions' base views,
"after" their ECO views, whose beat pins carry the revision's lower limits):

.. code-block:: text

   reasm_engine: before (base under the revision's constraints) and after the ECO
                                                                           before                                     after
   hold WNS func SS (ps)                                                     26.5                                      26.5
   hold TNS func SS (ps)                                                      0.0                                       0.0
   hold failing ends func SS                                                    0                                         0
   hold ends under 5 ps func SS                                                 0                                         0
   hold WNS func FF (ps)                                                      9.0                                       9.0
   hold TNS func FF (ps)                                                      0.0                                       0.0
   hold failing ends func FF                                                    0                                         0
   hold ends under 5 ps func FF                                                 0                                         0
   setup WNS func SS (ps)                                                    49.5                                      49.6
   setup TNS func SS (ps)                                                     0.0                                       0.0
   worst transition func (ps)            102.5 at g_slice[0].u_slice/in_data[286]  102.7 at g_slice[0].u_slice/in_data[286]
   pins over the transition limit func                                        535                                       546
   insertion, latest sink func SS (ps)                                      412.0                                     412.0
   hold WNS shift SS (ps)                                                    26.5                                      26.5
   hold TNS shift SS (ps)                                                     0.0                                       0.0
   hold failing ends shift SS                                                   0                                         0
   hold ends under 5 ps shift SS                                                0                                         0
   hold WNS shift FF (ps)                                                     9.0                                       9.0
   hold TNS shift FF (ps)                                                     0.0                                       0.0
   hold failing ends shift FF                                                   0                                         0
   hold ends under 5 ps shift FF                                                0                                         0
   setup WNS shift SS (ps)                                                  362.6                                     362.7
   setup TNS shift SS (ps)                                                    0.0                                       0.0
   worst transition shift (ps)           102.5 at g_slice[0].u_slice/in_data[286]  102.7 at g_slice[0].u_slice/in_data[286]
   pins over the transition limit shift                                       535                                       546
   insertion, latest sink shift SS (ps)                                     412.0                                     412.0
   insertion, mean SS (ps)                                                  405.6                                     405.7
   clock pin transition TT (ps)                                              16.8                                      16.8
   SLVT share (%)                                                             0.9                                       0.9
   hold-buffer area share (%)                                                4.58                                      4.58
   verdict                                                                PARTIAL                                      OPEN
   added                                                                        0                                         7
   removed                                                                      0                                         0
   resized                                                                      0                                         3
   vt swapped                                                                   0                                        12
   moved                                                                        0                                         0
   macros moved                                                                 0                                         0
   changed instances (%)                                               0 of 23072                                 22 (0.10)
   sign-off cells_added                                                                                                   7
   sign-off cells_removed                                                                                                 0
   sign-off cells_resized                                                                                                15
   sign-off cells_moved                                                                                                   0
   sign-off eco_changed_pct                                                                                            0.10

Hand-off
~~~~~~~~

``make handoff -o handoff-views`` in the release clone, on the views that
the run had built (the top's base and ECO views made by ``make
views-reasm_engine`` and ``make eco-views-reasm_engine``), wrote 84 files
for the two revisions and three levels (2.3 GB) and the manifest; its
header reads "commit 80c2d35... with uncommitted changes", the change being
``runs/signoff.csv``, which the run's ``--record`` had written.

Pictures
~~~~~~~~

``runs/pictures/r09_reasm_engine_routed.png`` (the top, routed),
``r09_reasm_slice_routed.png``, ``r09_reasm_slice_congestion.png``,
``r09_reasm_delivery_routed.png`` and ``r09_reasm_delivery_congestion.png``,
from the release clone's layouts. The top's congestion map was not drawn:
the picture program's own global route of the top ran 40 minutes without
ending and was stopped.
