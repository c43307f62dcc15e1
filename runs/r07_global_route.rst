Run 07: the top's global route read against extraction, and its overflow before repair
======================================================================================

Run 07 took the top of run 06 from its clock-tree database (``4_cts.odb``,
the run-06 floorplan and partition views) through the flow's global-route
stage again, and once on through detailed routing and the final report.
Two faults had kept global routing from judging a floorplan: it read the
clock trunks much slower than extraction did, and its overflow after the
repairs moved from run to run.

Clock arrivals at global route
------------------------------

The global-route stage timed on wire values from ``set_wire_rc`` and
``set_layer_rc`` alone, as the router's own estimate note says (tool layer,
``tools/log_excerpts.rst``). These are the platform's fitted layer values, not the rules that the
final report extracts with. On the kept run-06 database the four nets from
the clock port to ``g_slice[0].u_slice/core_clk`` read 13.1, 15.7, 21.1
and 4.4 ps of wire delay at global route, against 4.8, 9.9, 15.0 and
3.7 ps after extraction, and the buffers behind them were slower by their
input slews. The trunks' layers were not the cause. The leaf net into
slice 0 lies mostly on M2 to M4 in the global route (58 of 71 um) and on
M6 and M7 after detailed routing (46 of 57 um), and with the rules read the
global route gives it 4.7 ps against 4.8 ps extracted. The layout tool's
other estimate mode put the slices 25 to 41 ps late even with the rules.

The global-route hooks now read the extraction rules (``RCX_RULES``)
through the tool layer before the stage's first global route, so the stage's repairs and its
figures both work on them. Read on the kept run-06 global route without any
new repair, the rules put every partition clock pin within 2.5 ps of
extraction and 448 of 507 endpoints within 5 ps. The stage was then run
again with the fix, routed and extracted by the flow's final report:

.. list-table::
   :header-rows: 1

   * - figure
     - run 06, global route
     - run 06, routed
     - run 07, global route
     - run 07, routed
   * - clock at ``g_slice[0..3]`` (ps)
     - 197.1, 187.8, 175.4, 183.4
     - 166.3, 156.5, 147.1, 152.7
     - 157.9, 147.6, 155.0, 166.9
     - 158.6, 146.2, 156.3, 167.4
   * - clock at ``u_delivery`` (ps)
     - 242.1
     - 219.3
     - 219.4
     - 219.3
   * - setup WNS at SS (ps)
     - +15.0
     - +27.4
     - +4.9
     - +10.2
   * - hold WNS at FF (ps)
     - +10.1
     - +9.1
     - +10.8
     - +8.8
   * - endpoint slack, global route less routed, median (10% to 90%)
     - +27.0 (+24.3 to +29.7)
     -
     - -2.7 (-25.0 to +4.7)
     -
   * - SLVT share, cell area
     - 14.1%, 4,060 um2
     -
     - 4.6%, 4,015 um2
     -
   * - detailed route violations
     -
     - 0
     -
     - 0

Run 06's routed figures are its ``5_route.odb`` extracted with the final
report's commands, which give its ``6_final`` figures to 0.2 ps. The
endpoint figures count the endpoints within 150 ps of failing after
routing. With the clocks read late, the delivery's output paths
(``m_axis_*``, 421 of those endpoints) read 27 ps better at global route
than routed, and the top's counters 13 to 31 ps worse. The stage's setup
repair changed the threshold voltage of 939 cells, against 175 with the
rules.

Global route still reads the ingress repeater chains into slice 0 too
slow. They run straight up the crowded column of the west strip (x 27 to
33 um), where global routing zig-zags them across M2 to M7 and detailed
routing lays them on M3, so their wire capacitance reads 10 to 34% high
(``net8772``: 6.08 fF against 4.82 fF). Their endpoints
(``g_slice[0].u_slice/in_keep``, ``in_data``, ``in_seq``) read 8 to 20 ps
low on average and up to 77 ps, and the stage's worst path is one of them
(``in_keep[21]``, +4.9 ps, routed +40.0 ps). Over all signal nets the
estimated wire capacitance is 0.93 to 1.02 of the extracted. Variants with
slack within about 30 ps at global route should therefore be ranked on
routed figures.

Repeatability and overflow
--------------------------

The stage repeats exactly. From the same ``4_cts.odb`` it wrote
byte-identical ``5_1_grt.odb`` files at 1, 2 and 4 threads, equal to run
06's at 6 threads, and with the fix twice at 4 threads and once at 2.
Detailed placement and the clock tree, rerun from run 06's global placement
at 2 and 4 threads, wrote the same DEF as run 06. The thread count
therefore did not move the overflow.

The overflow after the repairs did move. The stage's repairs add 2,400 to
3,300 buffers and 2,400 to 3,100 hold buffers, and the incremental routes
and the full route again only clear what they can around them. On one
placement, with only the estimate or the router's seed
(``set_global_routing_random``) changed, the first route ended at 0 or 1
track and the full route after the repairs at 2 to 18:

.. list-table::
   :header-rows: 1

   * - estimate, seed
     - first route
     - after ``repair_design``
     - after ``repair_timing``
     - after power recovery
     - full route again
   * - layer values (run 06)
     - 0
     - 89
     - 51
     - 24
     - 2
   * - extraction rules
     - 0
     - 146
     - 1
     - 2
     - 10
   * - extraction rules, seed 1
     - 1
     - 5
     - 2
     - 3
     - 18
   * - extraction rules, seed 2
     - 1
     - 68
     - 2
     - 4
     - 8

A floorplan is therefore ranked on the first route's overflow, the first
``Final congestion report`` of ``5_1_grt.log``. The router's tightest-area
line beside it (119 to 120% of what detailed routing can fill, 2.5 to 2.6%
of the die above 100% in every route above) can separate floorplans that
both reach 0. The first route's ``congestion.rpt`` is no guide: it holds
seven markers of an earlier global route, as the router warns. The gate
before detailed routing reads the last figure, the route that detailed
routing starts from, and prints the first beside it.

Not run or not fixed
--------------------

The figures quoted for run 06 (246 to 302 ps at global route, setup
-42.9 ps) came from a run whose database was not kept and were not
reproduced; the kept database gives the figures above. Global placement
at other thread counts was not tried, since the current outline no longer
takes run 06's views. Run 07's route got no ECO, GDS or sign-off. The
partitions' global routes still estimate without the rules. In run 07's
route the trunk ``clknet_6_0_0_core_clk`` took 277 um of wire over a
144 um span up the west strip, and ``clkbuf_7_0_0_core_clk/A`` has 122 ps
of slew against the 50 ps clock limit; across the four global routes above
the worst clock pin read 57 to 122 ps. ``set_net_routing -max_length`` on
the 18 longest clock nets left the global route unchanged, and the trunks
were not mended here.
