Run 10: the delivery's chain tail in flat timing, the slice's beat pins, release 1.0
======================================================================================

The release run of run 09 left flat timing failing at func SS by 10.1 ps
on ``scan_out[129]``, and the top's ECO revision with 28 beat pins over
65 ps. This run finds the cause of each in trials on run 09's databases,
fixes both in the flow, and ends with one ``make signoff`` from a clean
clone that rebuilds and signs off both revisions of every level.

The delivery's chain tail
-------------------------

In run 09 the path from the delivery's ``u_arbiter.last[1]`` (the tail of
its chain 1) to ``scan_out[129]`` crossed three HB2xp67 cells of the top's
before the port buffer, 125 ps of the 241 ps that the top took:

.. code-block:: text

    689.3 v rebuffer4723/Y (BUFx2_ASAP7_75t_L)
    730.3 v output2836/Y (HB2xp67_ASAP7_75t_L)
    770.9 v rebuffer4941/Y (HB2xp67_ASAP7_75t_L)
    817.5 v rebuffer4942/Y (HB2xp67_ASAP7_75t_L)
    903.3 v scan_out[129] (out)        slack -10.1 (flat, func SS)

None of them was a hold buffer. They were already there after global
placement: the top had freed the kit's hold cells for every repair, so the
flow's port buffering took HB1xp67 for all 829 input and 191 output
buffers, and the placer's repair took them as plain buffers too. The top's
own sign-off saw the same path at +49.5 ps, because its port budgets count
from the mean of the top's own registers (434.7 ps at the reference pin),
where flat timing counts from the mean of all 48,492 registers, most of them
in the slices (364.9 ps at the capture pin, with the early derate).

The top now bars the hold cells like every level and frees them only around
hold repair (``flow/hold_cells.tcl``). On run 09's partitions, with the top
laid out again (layout tool's figures and the project's checks):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 09
     - Trial 1
   * - port buffers
     - 1,020 HB1xp67
     - 1,020 BUFx3
   * - flat timing func SS, setup
     - -10.1 ps
     - +36.3 ps
   * - flat timing func FF, hold
     - +11.7 ps
     - +4.4 ps (``s_axis_tdata[234]`` into T0)
   * - the top's hold buffers
     - 4.6% of cell area
     - 4.2%
   * - electrical at SS (project check)
     - least margin 5.1 ps
     - 1 pin over: slice 3's ``in_data[478]``, 74.5 ps against 72.0 ps

The beat's pins on the slice
----------------------------

``in_data[478]`` is a far pin, on a 100.9 um wire from a BUFx24 in the
band row, the same length in both layouts; only its M7 track had changed.
Its limit is the lowest of the slice's view because the pin itself carries
6.6 fF: inside the slice its input buffer stood 20 um from the pin, on
30 um of wire. The placer draws every port's input buffer towards its
loads, and 114 of the 617 beat pins carried more than 2 fF (up to 6.6 fF),
each lowering its view limit to between 72 and 79 ps and loading the top's
far wire. Run 09's trial 3 had met the same pin cost on ``in_flow[2]``
(6 fF) and worked round it at the top.

The slice now moves each ``in_*`` buffer to the row under its pin after
global placement (``flow/port_buffers.tcl``). Trials on run 09's delivery,
each slice laid out anew, the top laid out on it where said:

.. list-table::
   :header-rows: 1
   :widths: 14 42 44

   * - Trial
     - Change
     - Result
   * - 2
     - BUFx4 under each pin; buffer and pin net kept from repair
     - every beat pin at most 1.2 fF, limits at least 79.7 ps; the slice's
       setup in the flow +13.4 ps (+22.6 ps in run 09), the worst path
       ``in_flow[3]`` to ``u_admit.gap_now[0]`` through the unsized
       BUFx4; hold buffers 6.1% of the slice's cell area (4.7%)
   * - 3
     - the same, buffer left to repair's sizing, pin net kept from repair
     - pins at most 2.7 fF (``in_flow[1]``), limits at least 79.3 ps;
       setup +21.0 ps, hold +11.4 ps at FF; hold buffers 6.3%; no slew
       or load over its limit; sign-off ``--only
       timing,placement,equiv``: placement, equivalence, parasitics,
       electrical, slack and corners pass
   * - 3, top
     - the top of trial 1 on trial 3's slice
     - global route 0 tracks over before and after repair; setup +95.1
       ps, hold +12.9 ps at FF in the flow; project checks: electrical
       least margin 8.8 ps at SS and 15.3 ps at FF, flat timing func SS
       +36.2 ps and FF hold +11.7 ps, clock insertion 449.9 ps and skew
       33.4 ps at SS (transition 47.2 ps), targets pass (hold buffers
       4.3%)
   * - 3, ECO
     - the ECO revision of every level on trial 3
     - changes: slice 251 (0.375%), delivery 0, top 32 (0.142%); the
       top's electrical check at 65 ps: 3 pins over at SS (delivery
       ``rd_data[378]`` 66.7 ps against 64.9 ps, slice 0 ``in_data[480]``
       66.1 ps, slice 3 ``in_data[305]`` 64.92 ps), none at FF; run 09
       left 28, up to 72.0 ps
   * - 4
     - the buffers fixed where they were put
     - detailed placement failed on their overlaps; dropped

Trial 3's hold buffers rise by 1.6 points of the slice's cell area: with
the pin's net kept from repair, hold repair pads each input's loads behind
the buffer rather than the pin's net once. The slice stays under its 10%.

The slice's global route
------------------------

The slice is still routed with an allowance of 5 tracks of global-route
overflow. In run 09 its last route kept one track over on 5 edges after
repair (7 before). Read from the route guides of run 09's slice, the
overflow is through-traffic in the lowest 13 um of the logic band over the
bitmap macros: at x 100.3 um 592 nets cross, 327 of them payload write data
of lanes 32 to 63 and 153 read data, because the merge's last stages sit
west at x 12 to 82 um and their write data can only use the rows between
the macro tops and about y 47 um; at x 141.9 um the read-out's first mux
stage gathers the 1,024 read-data bits. Trials on the slice's placement
(global route overflow before and after repair):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Overflow
   * - run 09
     - 7, 5
   * - one tie cell a bitmap macro for its 64 tied write-mask pins
     - 1, 2 (repair after placement splits the ties again)
   * - that, and a 65% limit on the next 12 um over the bitmap macros
     - 3, 0
   * - that, with both regions reaching east to macro 14
     - 6, 9
   * - that, with the 60% region reaching east to macro 13
     - 1, 7
   * - the second, and a 60% limit on the band's first 12 um west of the
       merge region
     - 1, 2
   * - the 65% limit alone
     - 0, 2
   * - the beat's buffers under their pins (trial 3)
     - 1, 1
   * - trial 3 and the 65% limit
     - 2, 1

The last 0 to 3 tracks move with any change of placement, and no change
closed both routes, so none was kept. The allowance stays as an open item.

The delivery's setup margin
---------------------------

Run 09 found the delivery's setup margin at +23.1 ps against run 08's
+55.4 ps, with a synthesis of 13,479 cells against 13,467, and did not
trace it. Synthesized again at two commits, the delivery gives 13,467
cells before the commit that holds its inputs to 4 fF
(``set_max_capacitance 4`` on every input, so that the slices' straight
read-out wires keep their slew) and 13,479 cells from that commit on, the
second netlist identical to the release run's. Run 08's delivery had
therefore been laid out from a netlist synthesized before that limit. Its
worst path now starts at ``rd_valid[1]``, which selects 512 read-data bits:
the input buffer that the limit allows is a BUFx3, and the fan-out behind
it takes nine buffer stages (from 0.730 to 1.032 ns), where the earlier
netlist could start with a larger one. The margin is the price of the
limit and stays positive.

The release run
---------------

One ``make -k -j4 signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean
clone at 59acd0b (``build/`` a fresh folder) rebuilt every level of both
revisions, from synthesis to GDS, ran the sign-off command on each and
the project's checks after it. It started at 2026-12-21 20:56:17 UTC and
ended at 2026-12-22 01:01:30 UTC: 4 h 5 min, make's exit status 2 (the top's ECO
revision fails the project's electrical check; see below). The top's
DRC took 9,037 s.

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
     - 29 checks pass; 251 instances changed (0.375%)
   * - ``reasm_delivery``
     - SIGNOFF PASS
     - 26 checks pass
   * - ``reasm_delivery`` ECO
     - SIGNOFF OPEN
     - ``frozen`` and ``goals`` on their 'tool:' items: the revision
       found nothing to repair
   * - ``reasm_engine``
     - SIGNOFF OPEN
     - 28 checks pass; ``electrical`` open on its 'tool:' item (324 beat pins over at SS on the sign-off's extraction, worst 91.0 ps)
   * - ``reasm_engine`` ECO
     - SIGNOFF OPEN
     - 28 checks pass; ``electrical`` open on the listed 65 ps miss (the sign-off's extraction reads 473 pins over at SS, worst 91.0 ps), ``levels`` on the delivery's open revision; 45 instances changed (0.201%)

The sign-off's electrical item at the top, from its report:

.. code-block:: text

    fail slew/func/SS: 324 pins over; worst g_slice[0].u_slice/in_flow[3]
        0.09103 ns (at most 0.07972), g_slice[3].u_slice/in_keep[49] 0.0908 ns
        (at most 0.07977) [open: tool: ...]

The project's checks on the base, each as it prints its result:

.. code-block:: text

    flat func SS: setup WNS 36.2 ps TNS 0.0 ps, hold WNS 19.3 ps TNS 0.0 ps, 314079 cells, 0 unannotated: PASS
    flat func FF: setup WNS 280.8 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps, 314079 cells, 0 unannotated: PASS
    flat shift SS: setup WNS 252.2 ps TNS 0.0 ps, hold WNS 19.3 ps TNS 0.0 ps, 314079 cells, 0 unannotated: PASS
    flat shift FF: setup WNS 641.4 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps, 314079 cells, 0 unannotated: PASS
    clock reasm_engine SS: core_clk insertion 419.6 ps skew 34.7 ps, hclk insertion 223.3 ps skew 4.6 ps, transition 47.2 ps: PASS
    clock reasm_engine FF: core_clk insertion 247.6 ps skew 21.8 ps, hclk insertion 142.0 ps skew 3.8 ps, transition 30.9 ps: PASS
    electrical reasm_engine SS: 0 pins over their slew limit, 0 over their load limit, least slew margin 7.0 ps: PASS
    electrical reasm_engine FF: 0 pins over their slew limit, 0 over their load limit, least slew margin 19.8 ps: PASS
    clock reasm_slice SS: core_clk insertion 303.8 ps skew 20.3 ps, transition 47.2 ps: PASS
    electrical reasm_slice SS: 0 pins over their slew limit, 0 over their load limit, least slew margin 2.8 ps: PASS
    clock reasm_delivery SS: core_clk insertion 208.8 ps skew 10.6 ps, transition 45.0 ps: PASS
    electrical reasm_delivery SS: 0 pins over their slew limit, 0 over their load limit, least slew margin 5.0 ps: PASS
    scan flush: 156 of 156 chains deliver 640 random bits with the traced delay and polarity, 91 to 383 cycles
    XPROP PASS: 5 control outputs known for 200 cycles after reset
    TARGETS PASS: 4 passed, 0 failed      (top: utilization 51.0%, SLVT 0.6%, hold buffers 3.4%, channels 2.160 um)

On the ECO revision:

.. code-block:: text

    flat func SS: setup WNS 36.4 ps TNS 0.0 ps, hold WNS 13.0 ps TNS 0.0 ps, 314614 cells, 0 unannotated: PASS
    flat func FF: setup WNS 280.5 ps TNS 0.0 ps, hold WNS 0.1 ps TNS 0.0 ps, 314614 cells, 0 unannotated: PASS
    electrical reasm_engine SS: 1 pins over their slew limit, 0 over their load limit, worst u_delivery/rd_data[2113] 65.7 against 64.9: FAIL
    electrical reasm_engine FF: 0 pins over their slew limit, 0 over their load limit, least slew margin 9.3 ps: PASS
    electrical reasm_slice SS: 0 pins over their slew limit, 0 over their load limit, least slew margin 0.5 ps: PASS

Flat timing now passes in both modes at both corners, in both revisions.
The worst flat setup path at func SS runs inside slice 2 (``snap_head``
to ``notice_reads``), and ``scan_out[129]`` is no longer among the worst.
The ECO revision's flat hold at FF is +0.1 ps with its 10 ps of
uncertainty.

Against the README's figures before this run (run 09): the slice's setup
margin fell from +31.9 to +23.5 ps and its hold buffers rose from 4.7% to
6.3% of its cell area, with its drop from 0.475% to 0.498%, the price of
the beat's buffers under their pins (trial 3). The delivery is unchanged.
The top's setup margin rose from +49.5 to +101.6 ps and its hold margin
fell from +14.0 to +10.7 ps; its drop fell from 1.66% to 1.60%. Block
insertion fell from 438.4 to 419.6 ps and skew rose from 31.1 to
34.7 ps at SS.

Before and after the ECO
------------------------

Each table is ``scripts/eco_table.py`` (``make eco-table-LEVEL``) on two
sign-off runs of the revision's configuration: "before" is the base
layout timed by the revision's method (``make eco-before-LEVEL``, the
timing checks only), "after" is the ECO layout's whole sign-off in the
release run. Hold is judged with 10 ps of uncertainty at SS and FF,
transition against 65 ps. The before column's verdict is that of the
partial run (``FAIL`` where the base breaks the revision's 65 ps).

Slice:

.. code-block:: text

    reasm_slice: before (base under the revision's constraints) and after the ECO
                                                           before                    after
    hold WNS func SS (ps)                                    22.2                     22.2
    hold TNS func SS (ps)                                     0.0                      0.0
    hold failing ends func SS                                   0                        0
    hold ends under 5 ps func SS                                0                        0
    hold WNS func FF (ps)                                     6.7                      6.6
    hold TNS func FF (ps)                                     0.0                      0.0
    hold failing ends func FF                                   0                        0
    hold ends under 5 ps func FF                                0                        0
    setup WNS func SS (ps)                                   23.5                     23.6
    setup TNS func SS (ps)                                    0.0                      0.0
    worst transition func (ps)                71.2 at hold33638/Y  63.5 at rebuffer21369/A
    pins over the transition limit func                        56                        0
    insertion, latest sink func SS (ps)                     284.9                    284.9
    hold WNS shift SS (ps)                                   22.2                     22.2
    hold TNS shift SS (ps)                                    0.0                      0.0
    hold failing ends shift SS                                  0                        0
    hold ends under 5 ps shift SS                               0                        0
    hold WNS shift FF (ps)                                    6.7                      6.6
    hold TNS shift FF (ps)                                    0.0                      0.0
    hold failing ends shift FF                                  0                        0
    hold ends under 5 ps shift FF                               0                        0
    setup WNS shift SS (ps)                                4262.7                   4260.5
    setup TNS shift SS (ps)                                   0.0                      0.0
    worst transition shift (ps)               71.2 at hold33638/Y  63.5 at rebuffer21369/A
    pins over the transition limit shift                       56                        0
    insertion, latest sink shift SS (ps)                    284.9                    284.9
    insertion, mean SS (ps)                                 273.2                    273.3
    clock pin transition TT (ps)                             30.0                     30.0
    SLVT share (%)                                           11.0                     11.1
    hold-buffer area share (%)                               6.32                     6.32
    verdict                                                  FAIL                     PASS
    added                                                       0                      128
    removed                                                     0                        0
    resized                                                     0                       57
    vt swapped                                                  0                       66
    moved                                                       0                        0
    macros moved                                                0                        0
    changed instances (%)                              0 of 66964               251 (0.37)
    sign-off cells_added                                                               128
    sign-off cells_removed                                                               0
    sign-off cells_resized                                                             123
    sign-off cells_moved                                                                 0
    sign-off eco_changed_pct                                                          0.37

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

Top (the transition rows are the sign-off's extraction, whose item is in
``signoff/pending``; on the layout tool's extraction the project's check
finds one pin over 65 ps after the ECO, as above):

.. code-block:: text

    reasm_engine: before (base under the revision's constraints) and after the ECO
                                                                         before                                  after
    hold WNS func SS (ps)                                                  26.8                                   26.8
    hold TNS func SS (ps)                                                   0.0                                    0.0
    hold failing ends func SS                                                 0                                      0
    hold ends under 5 ps func SS                                              0                                      0
    hold WNS func FF (ps)                                                   5.7                                    5.9
    hold TNS func FF (ps)                                                   0.0                                    0.0
    hold failing ends func FF                                                 0                                      0
    hold ends under 5 ps func FF                                              0                                      0
    setup WNS func SS (ps)                                                101.6                                  101.7
    setup TNS func SS (ps)                                                  0.0                                    0.0
    worst transition func (ps)            91.0 at g_slice[0].u_slice/in_flow[3]  91.0 at g_slice[0].u_slice/in_flow[3]
    pins over the transition limit func                                     473                                    473
    insertion, latest sink func SS (ps)                                   396.1                                  396.1
    hold WNS shift SS (ps)                                                 26.8                                   26.8
    hold TNS shift SS (ps)                                                  0.0                                    0.0
    hold failing ends shift SS                                                0                                      0
    hold ends under 5 ps shift SS                                             0                                      0
    hold WNS shift FF (ps)                                                  5.7                                    5.9
    hold TNS shift FF (ps)                                                  0.0                                    0.0
    hold failing ends shift FF                                                0                                      0
    hold ends under 5 ps shift FF                                             0                                      0
    setup WNS shift SS (ps)                                               249.4                                  249.7
    setup TNS shift SS (ps)                                                 0.0                                    0.0
    worst transition shift (ps)           91.0 at g_slice[0].u_slice/in_flow[3]  91.0 at g_slice[0].u_slice/in_flow[3]
    pins over the transition limit shift                                    473                                    473
    insertion, latest sink shift SS (ps)                                  396.1                                  396.1
    insertion, mean SS (ps)                                               391.7                                  391.7
    clock pin transition TT (ps)                                           15.4                                   15.4
    SLVT share (%)                                                          0.6                                    0.7
    hold-buffer area share (%)                                             3.36                                   3.36
    verdict                                                             PARTIAL                                   OPEN
    added                                                                     0                                     23
    removed                                                                   0                                      0
    resized                                                                   0                                      9
    vt swapped                                                                0                                     13
    moved                                                                     0                                      0
    macros moved                                                              0                                      0
    changed instances (%)                                            0 of 22440                              45 (0.20)
    sign-off cells_added                                                                                            23
    sign-off cells_removed                                                                                           0
    sign-off cells_resized                                                                                          22
    sign-off cells_moved                                                                                             0
    sign-off eco_changed_pct                                                                                      0.20

Hand-off
--------

``make handoff -o handoff-views`` in the release run's checkout, after
``views-reasm_engine`` and ``eco-views-reasm_engine``, wrote the views of
both revisions of every level and ``build/handoff/manifest.txt``
(84 files, 2.3 GB, in 19 s). The manifest names commit 59acd0b "with
uncommitted changes": the release run's own update of ``runs/signoff.csv``
(``--record``), which is committed after it.

Pictures
--------

``pictures/r10_reasm_engine_routed.png``, ``r10_reasm_slice_routed.png`` and
``r10_reasm_slice_congestion.png`` are the release run's layouts. The
delivery's layout is run 09's, unchanged (its pictures are
``r09_reasm_delivery_routed.png`` and ``r09_reasm_delivery_congestion.png``,
byte for byte the same as this run's). The top's congestion map was not
drawn: the picture program's own global route of the release's top, cut
to 3 rounds, ran 45 minutes without ending and was stopped, where on trial
3's top it had ended in 3 minutes.

Not done
--------

- The ECO revision's top keeps one pin over 65 ps; a fix would have to
  lower the read-out's slew at the slices' outputs or shorten the far
  wire, neither of which the revision allows.
- The slice's global route keeps its allowance (above).
- The mutant survivors slice 13, delivery 106 and 108, and top 17 and 93
  stay as run 07 left them.
- CI (``make ci``, 8 steps) passed in a clean clone with an empty HOME at
  c997712, which differs from the release commit only in the picture
  rule, in 1,181 s.
