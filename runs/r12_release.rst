Run 12: release 1.1
===================

Release 1.1 is the base of run 11, where slices 1 and 2 repeat the shared
beat for slices 0 and 3, with its ECO revision. Its first full sign-off
found two faults in the slice and one far read-out wire at the top. The
slice's were fixed and the read-out wire is listed, and one ``make
signoff`` from a clean clone at f0bbee6 then rebuilt and signed off both
revisions of every level.

Three runs from clean clones
----------------------------

Each run was ``make -k -j4 signoff THREADS=4 SIGNOFF_ARGS=--record`` in a
fresh clone beside the locked files, with ``build/`` a new, empty folder.
The layouts repeat exactly between runs at the same thread count: the
delivery's final DEF of the first two and every level's final DEF of the
last two are byte for byte the same.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Commit
     - Time (UTC)
     - Result
   * - 2cff5b0
     - 12:56 to 13:31
     - delivery SIGNOFF PASS in both revisions; the slice failed ``ir``
       and ``slack`` in both, so make built no top
   * - 0d7bb39
     - 13:50 to 14:38, stopped
     - slice and delivery SIGNOFF PASS in both revisions; at the top the
       base failed ``electrical`` on one far read-out pin and passed every
       other check that ended before the stop (``lvs``, ``ir``,
       ``levels``, ``slack`` among them; ``drc`` and ``mutants`` were cut
       off); the ECO revision read 49 pins over 65 ps
   * - f0bbee6
     - 14:38 to 16:26
     - the release run, below

The slice's two faults
----------------------

The sign-off's static drop of the slice's VSS was 0.543% against 0.5%, at
the root clock buffer ``clkbuf_0_core_clk`` at (0.594, 50.76) um on the
west edge:

.. code-block:: text

    fail drop/VSS: 0.54286 % (at most 0.5), 3.8 mV at clkbuf_0_core_clk (0.594, 50.76)

The slice's M5 straps stand in pairs over each macro column, and the first
pair is 4.98 um in from the west edge, where the clock pin and its root
buffer are. That strip was fed over the M1 and M2 rails alone. Away from
it the worst was 2.66 mV on VSS (0.38%). A pair of straps at 1.5 um now
feeds the edge, and the beat's M7 tracks and pins keep clear of it as they
do of the others. The slice's drop is 0.424% (release 1.0 0.498%).

In shift mode every port of the slice took half the 10 ns period, input
and output alike. That left nothing for the 616 repeats of the shared beat,
which pass straight from ``in_*`` to ``beat_through``:

.. code-block:: text

    fail output_setup/shift/SS: -0.149 ns (at least 0), in_keep[21] to beat_through[25]; 616 of 1306 endpoints miss

The shift constraints now give ``beat_through`` the functional mode's
400 ps of output delay, and the sign-off's port entries ask for the same.
Run 11's trials had run the sign-off's ``electrical`` and ``slack`` items
at the top only, so neither fault had been seen.

The far read-out at the top
---------------------------

The base's top failed ``electrical`` on one pin of slice 3's read-out:

.. code-block:: text

    fail slew/func/SS: 1 pins over; worst u_delivery/rd_data[2296] 0.09993 ns (at most 0.08)
    fail slew/func/FF: 1 pins over; worst u_delivery/rd_data[2296] 0.08025 ns (at most 0.08)

Its 93.8 um M7 wire runs for its whole length between two other read-out
wires at one pitch, beside a strap of the top. The sign-off extracts
25.5 fF on it, 22.0 fF of them coupling, where a far read-out wire with
free tracks on both sides has about 5 fF of coupling. Among the 1,244 far
read-out nets it is the only one with neighbours on both sides.

The ECO revision's 65 ps splits the same nets by their coupling. The
sign-off reads 49 pins over at SS: 45 far read-out pins, each with at
least 11.0 fF of coupling (a neighbour at one pitch along one side), and
four beat pins of slices 0 and 3 at up to 66.3 ps on the repeats' wires.
Of the 1,199 far read-out nets under 65 ps, 4 have 10 fF of coupling or
more. 22 of the 45 lie within 0.4 um of a strap's edge, where 15% of the
nets lie, because the wires bunch where they pass a strap.

The drivers do not decide it. The slice places a BUFx10 under each
read-out pin, and repair after the clock tree sizes most of them down
(576 ``rd_data`` drivers: 241 BUFx5 SLVT, 234 BUFx6f, 51 BUFx5, 36 BUFx10,
14 BUFx6f SLVT). Among the 45 pins over, the drivers come in about the same
shares. The pin's net is kept from repair but its buffer is not, so the
BUFx10 attempt of run 11 never reached the layout.

Both items are listed in ``signoff/pending`` with the attempts at spacing
the far read-out. What the figures point to is a free track beside each
far read-out wire over its whole length, which the 1,244 nets can have,
since they take about a third of the M7 tracks over the near slice.

A trial of spacing for the next release
---------------------------------------

``flow/readout_spacing.tcl`` (``make spacing-trial-reasm_engine``) takes the
top's routed database, finds every far read-out wire that runs beside
another M7 wire at one pitch for more than 20 um, and routes it again with
the ``far_m7`` rule, which keeps a free track on either side. Spaced wires
move onto free tracks and can end beside another far wire, so the search
runs again on the new wires, three times at most. It is not yet a stage of
the flow. On this run's top (its ``5_route.odb``, four threads):

.. code-block:: text

    readout spacing: pass 1, 49 far wires run beside a wire at one pitch
    readout spacing: _04907_ routed without spacing
    readout spacing: _08585_ routed without spacing
    readout spacing: 4 nets with violations routed again
    readout spacing: pass 2, 1 far wires run beside a wire at one pitch
    readout spacing: pass 3, 1 far wires run beside a wire at one pitch
    [INFO DRT-0199]   Number of violations = 0.

Two of the 49 could not keep the rule. Each landed on its neighbour's track
beside a strap and stayed short with it along 92 um through every
iteration, and again when both were routed anew, so those two nets lose
the rule and are routed plainly. The sign-off's ``electrical`` and
``slack`` on the trial's DEF, with the rest of this run's build:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, SS)
     - Run 12
     - Spacing trial
   * - base, pins over their limit
     - 1 (99.9 ps)
     - 0
   * - base, setup and hold WNS at FF
     - +100.8 ps, +10.7 ps
     - +100.3 ps, +8.2 ps
   * - base timed by the ECO revision's constraints and views, pins over
     - 49 (45 read-out, 4 beat)
     - 4 beat pins, up to 66.3 ps against 64.8 ps

The four beat pins left are ``in_data[310]`` and ``in_data[277]`` of slices
0 and 3, on the 55 um wires from the repeats of slices 1 and 2. Repair after
the clock tree sized the repeats' BUFx8 down as it did the read-out's
BUFx10 (of the 616 ``beat_through`` drivers, 502 are BUFx6f, 74 BUFx5 and
9 BUFx4).

The same script was then tried as a step of the top's flow, sourced after
the detailed route of the release run's top (its global route kept), and
not kept. In that session the third pass found 3 more crowded wires, which
stayed short with their neighbours and lost the rule, and one of them,
``rd_data[1816]``, ended between two neighbours: the sign-off read it at
106.8 ps against 80 ps, the only pin over in the base. The base's own ECO
stage after it also left the top at 21,510 instances where the release run
has 21,917, so the ECO revision on it changed 3.07% and failed the count;
that difference was not traced. A wire that loses the rule needs its
neighbours moved rather than itself routed plainly.

A second trial laid the slice out again with the output port buffers kept
from repair as well as their nets (``set_dont_touch`` on the buffer, a
line in ``flow/port_buffers.tcl`` that is not committed), to its final
report, at four threads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (layout flow, slice)
     - Run 12
     - Buffers kept
   * - ``rd_data`` drivers at the final stage
     - 36 BUFx10, 540 smaller
     - 576 BUFx10
   * - setup WNS at SS, hold WNS at FF
     - +11.7 ps, +11.8 ps
     - +11.9 ps, +11.1 ps
   * - standard-cell area, rows full
     - 9,264 um2, 74.3%
     - 9,488 um2, 76.1%
   * - SLVT, hold buffers (share of cell area)
     - 5.1%, 5.43%
     - 9.6%, 6.71%
   * - global route overflow before and after repair
     - 0, 0
     - 1, 0

The sizes hold at the cost of 2.4% of the slice's cell area, and the hold
buffers' share rises above release 1.0's 6.3%, under the 10% limit. The
two trials show the way for the next release: the spacing as a stage of
the top's flow after detailed routing, and the port buffers kept at their
size.

The release run
---------------

One ``make -k -j4 signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean
clone at f0bbee6 (``build/`` a fresh folder, the locked files beside the
clone) rebuilt every level of both revisions, from synthesis to GDS, ran
the sign-off command on each and the project's checks after it. It started
at 2026-12-22 14:38:22 UTC and ended at 16:26:01 UTC, 1 h 48 min, with
make's exit status 2: the top's ECO revision fails the project's electrical
check (below).

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Level
     - Verdict
     - Open or failed
   * - ``reasm_slice``
     - SIGNOFF PASS
     - 27 checks pass
   * - ``reasm_slice`` ECO
     - SIGNOFF PASS
     - 29 checks pass; 88 instances added, 80 resized (0.252%)
   * - ``reasm_delivery``
     - SIGNOFF PASS
     - 26 checks pass
   * - ``reasm_delivery`` ECO
     - SIGNOFF PASS
     - 28 checks pass; 1 instance resized (0.004%)
   * - ``reasm_engine``
     - SIGNOFF OPEN
     - 28 checks pass, ``drc``, ``lvs``, ``ir``, ``levels`` and
       ``mutants`` among them; ``electrical`` open on its listed row (one
       far read-out pin at 99.9 ps against 80 ps)
   * - ``reasm_engine`` ECO
     - SIGNOFF OPEN
     - 29 checks pass, ``frozen`` and ``levels`` among them;
       ``electrical`` open on its listed row (49 pins over 65 ps); 10
       instances added, 11 resized (0.096%)

Each level's ``lock`` check compared the project with the locked files
and passed. The sign-off's electrical item at the top, from its reports:

.. code-block:: text

    base  fail slew/func/SS: 1 pins over; worst u_delivery/rd_data[2296] 0.09993 ns (at most 0.08)
    ECO   fail slew/func/SS: 49 pins over; worst u_delivery/rd_data[2296] 0.09994 ns (at most 0.065),
              u_delivery/rd_data[337] 0.07969 ns (at most 0.06491)
    ECO   fail slew/func/TT: 21 pins over; ...  fail slew/func/FF: 1 pins over

The project's checks on the base, each as it prints its result:

.. code-block:: text

    flat func SS: setup WNS 20.1 ps TNS 0.0 ps, hold WNS 27.7 ps TNS 0.0 ps, 312612 cells, 0 unannotated: PASS
    flat func FF: setup WNS 261.6 ps TNS 0.0 ps, hold WNS 9.3 ps TNS 0.0 ps, 312612 cells, 0 unannotated: PASS
    flat shift SS: setup WNS 257.6 ps TNS 0.0 ps, hold WNS 27.7 ps TNS 0.0 ps, 312612 cells, 0 unannotated: PASS
    flat shift FF: setup WNS 642.1 ps TNS 0.0 ps, hold WNS 9.3 ps TNS 0.0 ps, 312612 cells, 0 unannotated: PASS
    clock reasm_engine SS: core_clk insertion 444.4 ps skew 26.2 ps, hclk insertion 196.6 ps skew 3.5 ps, transition 46.5 ps: PASS
    clock reasm_engine FF: core_clk insertion 269.8 ps skew 20.7 ps, hclk insertion 124.3 ps skew 4.5 ps, transition 35.1 ps: PASS
    electrical reasm_engine SS: 0 pins over their slew limit, 0 over their load limit, least slew margin 7.3 ps: PASS
    electrical reasm_engine FF: 0 pins over their slew limit, 0 over their load limit, least slew margin 15.5 ps: PASS
    clock reasm_slice SS: core_clk insertion 318.4 ps skew 17.9 ps, transition 46.5 ps: PASS
    electrical reasm_slice SS: 0 pins over their slew limit, 0 over their load limit, least slew margin 3.5 ps: PASS
    clock reasm_delivery SS: core_clk insertion 209.7 ps skew 13.6 ps, transition 42.7 ps: PASS
    electrical reasm_delivery SS: 0 pins over their slew limit, 0 over their load limit, least slew margin 7.3 ps: PASS
    scan flush: 156 of 156 chains deliver 640 random bits with the traced delay and polarity, 91 to 383 cycles
    XPROP PASS: 5 control outputs known for 200 cycles after reset
    TARGETS PASS: 4 passed, 0 failed      (top: utilization 51.2%, SLVT 0.9%, hold buffers 3.3%, channels 2.160 um)

On the ECO revision:

.. code-block:: text

    flat func SS: setup WNS 20.1 ps TNS 0.0 ps, hold WNS 22.5 ps TNS 0.0 ps, 312974 cells, 0 unannotated: PASS
    flat func FF: setup WNS 264.8 ps TNS 0.0 ps, hold WNS 2.5 ps TNS 0.0 ps, 312974 cells, 0 unannotated: PASS
    electrical reasm_engine SS: 2 pins over their slew limit, 0 over their load limit, worst u_delivery/rd_data[2296] 72.7 against 65.0: FAIL
    electrical reasm_engine FF: 0 pins over their slew limit, 0 over their load limit, least slew margin 15.5 ps: PASS
    electrical reasm_slice SS: 0 pins over their slew limit, 0 over their load limit, least slew margin 3.3 ps: PASS

The project's electrical check on the layout tool's extraction reads the
same wire, and ``rd_data[7]`` at 66.7 ps against 64.9 ps. Flat hold at FF
with 10 ps of uncertainty is +2.5 ps, against +0.1 ps in release 1.0.
Flat setup at func SS fell from +36.2 ps to +20.1 ps.

The hand-off views of both revisions were written afterwards in the same
checkout (``make views-reasm_engine eco-views-reasm_engine``, then ``make
handoff -o handoff-views``): 84 files, 2.3 GB, with a manifest that names
commit f0bbee6 "with uncommitted changes", the run's own update of
``runs/signoff.csv`` (``--record``), which is committed after it.


Before and after the ECO
------------------------

Each table is ``scripts/eco_table.py`` (``make eco-table-LEVEL``) on two
sign-off runs of the revision's configuration: "before" is the base layout
timed by the revision's method (``make eco-before-LEVEL``, the timing checks
only, run in the release checkout after the release run), "after" is the
ECO layout's whole sign-off in the release run. Hold is judged with 10 ps
of uncertainty at SS and FF, transition against 65 ps. The functional
mode's rows and the changes follow; the shift mode's rows agree with them
on transition and hold.

Slice:

.. code-block:: text

    reasm_slice: before (base under the revision's constraints) and after the ECO
                                                           before                    after
    hold WNS func SS (ps)                                    23.6                     23.6
    hold TNS func SS (ps)                                     0.0                      0.0
    hold failing ends func SS                                   0                        0
    hold ends under 5 ps func SS                                0                        0
    hold WNS func FF (ps)                                     6.3                      6.3
    hold TNS func FF (ps)                                     0.0                      0.0
    hold failing ends func FF                                   0                        0
    hold ends under 5 ps func FF                                0                        0
    setup WNS func SS (ps)                                   22.8                     22.8
    setup TNS func SS (ps)                                    0.0                      0.0
    worst transition func (ps)                73.8 at hold33272/Y  62.9 at rebuffer11038/A
    pins over the transition limit func                        50                        0
    insertion, latest sink func SS (ps)                     298.3                    298.3
    clock pin transition TT (ps)                             28.8                     28.8
    SLVT share (%)                                            5.1                      5.2
    hold-buffer area share (%)                               5.43                     5.43
    verdict                                                  FAIL                     PASS
    added                                                       0                       88
    resized                                                     0                       26
    vt swapped                                                  0                       54
    moved                                                       0                        0
    changed instances (%)                              0 of 66769               168 (0.25)

Delivery:

.. code-block:: text

    reasm_delivery: before (base under the revision's constraints) and after the ECO
                                                      before               after
    hold WNS func SS (ps)                               23.2                23.2
    hold TNS func SS (ps)                                0.0                 0.0
    hold failing ends func SS                              0                   0
    hold ends under 5 ps func SS                           0                   0
    hold WNS func FF (ps)                                6.1                 6.1
    hold TNS func FF (ps)                                0.0                 0.0
    hold failing ends func FF                              0                   0
    hold ends under 5 ps func FF                           0                   0
    setup WNS func SS (ps)                              52.5                52.3
    setup TNS func SS (ps)                               0.0                 0.0
    worst transition func (ps)            56.4 at _15843_/B2  56.3 at _15843_/B2
    pins over the transition limit func                    0                   0
    insertion, latest sink func SS (ps)                195.1               195.0
    clock pin transition TT (ps)                        33.4                33.4
    SLVT share (%)                                       1.0                 1.0
    hold-buffer area share (%)                          2.86                2.86
    verdict                                          PARTIAL                PASS
    added                                                  0                   0
    resized                                                0                   0
    vt swapped                                             0                   1
    moved                                                  0                   0
    changed instances (%)                         0 of 23547            1 (0.00)

Top (the partitions as their ECO views in both columns):

.. code-block:: text

    reasm_engine: before (base under the revision's constraints) and after the ECO
                                                                    before                             after
    hold WNS func SS (ps)                                             22.4                              22.4
    hold TNS func SS (ps)                                              0.0                               0.0
    hold failing ends func SS                                            0                                 0
    hold ends under 5 ps func SS                                         0                                 0
    hold WNS func FF (ps)                                              5.7                               5.1
    hold TNS func FF (ps)                                              0.0                               0.0
    hold failing ends func FF                                            0                                 0
    hold ends under 5 ps func FF                                         0                                 0
    setup WNS func SS (ps)                                           100.8                             100.7
    setup TNS func SS (ps)                                             0.0                               0.0
    worst transition func (ps)            99.9 at u_delivery/rd_data[2296]  99.9 at u_delivery/rd_data[2296]
    pins over the transition limit func                                 51                                49
    insertion, latest sink func SS (ps)                              416.2                             416.2
    clock pin transition TT (ps)                                      17.8                              17.8
    SLVT share (%)                                                     0.9                               0.9
    hold-buffer area share (%)                                        3.30                              3.30
    verdict                                                        PARTIAL                              OPEN
    added                                                                0                                10
    resized                                                              0                                 4
    vt swapped                                                           0                                 7
    moved                                                                0                                 0
    changed instances (%)                                       0 of 21917                         21 (0.10)

The slice's revision repairs the 50 pins that the base breaks at 65 ps,
with the hold margin at FF unchanged at +6.3 ps. The delivery's base
already meets the revision's limits. At the top the repairs leave the far
read-out wires as they are, since the revision may not move a wire's
pins, and 49 pins stay over (51 before).

Figures
-------

Sign-off figures (``runs/signoff.csv``), and the layout flow's where
marked:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - slice
     - delivery
     - top
   * - setup WNS at SS
     - +22.8 ps (release 1.0 +23.5)
     - +52.5 ps (+23.1)
     - +100.8 ps (+101.6)
   * - hold WNS at FF
     - +11.3 ps (+11.7)
     - +11.1 ps (+11.5)
     - +10.7 ps (+10.7)
   * - static drop, worst rail
     - 0.424% (0.498%)
     - 0.340% (0.326%)
     - 1.72% (1.60%)
   * - SLVT, hold buffers (project's targets check)
     - 5.1%, 5.4% (11.0%, 6.3%)
     - 1.0%, 2.9% (1.0%, 3.0%)
     - 0.9%, 3.3% (0.6%, 3.4%)
   * - global route overflow before and after repair (flow)
     - 0, 0 (release 1.0: 1 track kept, allowance 5)
     - 0, 0
     - 0, 0
   * - ECO revision: sign-off's count of changed instances
     - 88 added, 80 resized (0.252%)
     - 1 resized (0.004%)
     - 10 added, 11 resized (0.096%)
   * - ECO revision: hold WNS at FF with 10 ps
     - +6.3 ps
     - +6.1 ps
     - +5.1 ps (+5.9)

The ECO's hold uncertainty
--------------------------

The 'tool:' row on the ECO revision's 10 ps of hold uncertainty was tried
again on this run's delivery. Copies of the delivery's ECO constraints that
set 5 ps, read through ``-D constraints=``, still pass the sign-off's
``sdc`` check:

.. code-block:: text

    PASS  sdc          22 of 22 items passed, 514 s
            pass uncertainty/func: holds at 3 corners
            pass uncertainty/shift: holds at 3 corners

The row stays, and ``make eco-sdc-check`` holds the revision's constraints
to 10 ps.

Pictures
--------

``pictures/r12_reasm_engine_routed.png``, ``r12_reasm_slice_routed.png`` and
``r12_reasm_delivery_routed.png`` are the routed layouts, and
``r12_reasm_slice_congestion.png``, ``r12_reasm_delivery_congestion.png`` and
``r12_reasm_engine_congestion.png`` the congestion maps after global routing.
They were drawn from the stopped run's build at 0d7bb39, whose final DEFs
are byte for byte those of the release run. The top's map is the picture
program's own global route of the same placement, cut to 3 rounds, which
this time ended in about 3 minutes with congestion. It cannot take the
flow's layers for each beat net, so it shows more than the flow's own route,
which had no overflow before or after repair. The partitions read full
because the top may use only M7 over them.

.. image:: pictures/r12_reasm_engine_routed.png
   :alt: Top routed in release 1.1

.. image:: pictures/r12_reasm_engine_congestion.png
   :alt: Top congestion map after global routing, drawn from the picture program's own route

Not done
--------

- The far read-out keeps the top open in both revisions (above); the
  spacing and the kept buffer sizes are trials, not yet in the flow.
- The top's ECO revision fails the project's electrical check on the same
  wires.
- Slice 13's reads without bytes and top 93 stay without a full proof
  (``r11_mutant_proofs.rst``), and a fin offset just under 2^31 ahead of
  the head closes a flow early, against the interface; its test case stays
  out of the regression until the RTL is mended.
- Flat setup at func SS is +20.1 ps and the delivery's drop 0.340%, both
  inside their limits but under release 1.0's +36.2 ps and over its
  0.326%; neither was traced.
- The two slice-side proof wrappers of run 11 (``slice_13_window_proof.sv``
  and ``top_93_proof.sv``) repeat the slice's instance and ports, 59
  lines, since the proofs' cut points name the slice by its path in each
  wrapper. They were not factored.
