Run 06: every level routed to GDS, the partitions signed off, the top's first sign-off
==================================================================================

Run 06 took the slice and the delivery through global and detailed route
on the top's outline, wrote their views one corner a session, and then
routed the top on those views. Each level ended with the scripted ECO
stage on its routed database. The whole sign-off command ran on every
level, and the project's own checks ran after it.

Slice
-----

Run 05 stopped on one track of overflow. The congestion report placed it
on an M6 edge at x 100 um, y 17 um: a read-data trunk over the macro row,
beside a VSS strap, at the west edge of the first bitmap macro. Global
routing rounds each cut up to whole tracks in a 0.57 um gcell, so the 10%
reserve took one of the seven M6 tracks in every gcell, also over the
macros, where no cell pin needs access. M6 now keeps no reserve and the
logic band gets its track back by a region cut. Two attempts before that
were dropped: a 5% region cut over the macro row took capacity away
instead of giving it (cuts only remove), and M6 at 0% everywhere moved the
overflow into the band on M4.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - overflow
   * - global route, run 05
     - +16.1
     - +10.3
     - 1
   * - global route, run 06
     - +17.8
     - +9.0
     - 0
   * - final (flow), run 06
     - +36.1
     - +10.3
     - router: 0 violations
   * - sign-off, run 06
     - +42.1
     - +10.1
     - \-

Its sign-off passed every check but mutants (23 of 30 caught in the
slice's own draw, bar 85%). The testbench then gained the checks that the
survivors called for (flows of a slice in turn, a fin inside a held beat,
a release that ends on the fin, a copy behind a long release), and the
draw caught 28 of 30 and all 20 in control logic. The repeated whole run
is recorded below.

Delivery
--------

On the top's outline of 43.2 x 419.85 um the delivery overflowed by one M3
track beside the read-out pins, fixed as on the slice by keeping one M3
track a gcell (5%). Its test pins moved three times for the top's sake:

1. On the south edge, the abstract's obstruction reaches 0.023 um past the
   die with the edge rails, and the top's router found no access point on
   34 pins (DRT-0073).
2. Facing the channel between slices 2 and 3, the top's wires to its test
   pins ran down a channel with no rows, and flat timing found
   ``scan_out`` of its chains 789 ps past the test ports' functional
   budget.
3. Low on its east edge, the top's wires are a few microns long, but a
   chain could end 400 um from its pin, and flat timing still missed by
   34.5 ps.

The pins now follow each chain's first and last register along the east
edge (``SCAN_PIN_EDGE``), and the top places its own pins level with them.
The top also found the delivery's read-out inputs at 77 ps of slew against
the 66 ps that the delivery's own view allows, on the 6 um wires from the
slices that the top cannot buffer: the flow had grown the input buffers to
8.5 fF. The delivery's constraints now hold every input to the 4 fF that
the slices' port budgets assume (3.3 fF at most after the run).

The first ECO on the delivery left two pins at 86 ps of slew against
80 ps in sign-off, on nets it had rerouted, so the ECO stage now keeps a
10% margin on slew and load. It also set no cell list of its own, and
sized a few buffers into RVT; it now takes the flow's list. Both
intermediate delivery layouts (pins facing the channel, pins low on the
east edge) gave SIGNOFF PASS; the one with following pins is recorded
below.

Top
---

The top's first global route overflowed by 3,201 tracks and repair then
added 5,056 buffers and 5,583 hold buffers. The congestion report put the
overflow in the west strip around the ingress and under the south margin,
where the scan pins stood. Each change below came from a report:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - from
   * - Routing reserve 15% on M2 and 10% above, as in the partitions
     - overflow 3,201 to 125 tracks, all in the west strip (rows 25% full)
   * - Test pins beside the partitions' own, and the top's own chains'
       pins beside their ends (``SCAN_PIN_EDGE``)
     - 125 tracks of overflow under the south margin; ``scan_out`` 776 ps
       past its budget from the northern slice
   * - Hold cells (HB1xp67 to HB4xp67) free for hold repair, not for the
       tree (explicit buffer list)
     - 5,611 hold buffers, 10.7% of the top's cell area, nearly all on the
       ``s_axis`` inputs into T0
   * - ``s_axis`` pins over 100 um instead of 50 um
     - T0 and T1 clumped where the M7 straps' via stacks take a column of
       M3, 48 edges over by one or two tracks

Global routing at the top reads the clock trunks much slower than
extraction does: the slices' clock pins came out at 246 to 302 ps at
global route and 138 to 151 ps after routing, in one run, and setup went
from -42.9 to +26.8 ps. Its overflow after repair and a full reroute
varied between 19 and 70 tracks from run to run on changes that touched
no strip. The top was therefore routed with overflow of up to 48 tracks
allowed at the gate (``ROUTE_OVERFLOW_MAX_reasm_engine``) and a setup floor
of -45 ps; detailed routing ended with no violations every time.

After its ECO the top has 4,078 um2 of cells, setup +27.3 ps and hold
+12.5 ps in the flow's report, 14.0% SLVT and hold buffers at 8.27% of
its cell area. An attempt to buffer the clock trunks in the ECO stage
(``repair_clock_nets`` at 60 um) made them worse (95 ps, and hold fell to
+3.3 ps) and was dropped; the router's own tree repair on a copy left five
pins over the limit.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - static drop
   * - ``reasm_slice``
     - SIGNOFF PASS, 27 checks
     - +42.1
     - +10.1
     - 128.0
     - 0.458%
   * - ``reasm_delivery``
     - SIGNOFF PASS, 26 checks
     - +44.8
     - +11.9
     - 14.7
     - 0.372%
   * - ``reasm_engine``
     - SIGNOFF FAIL, 25 checks pass, 4 fail
     - +46.8
     - +12.0
     - 545.5
     - 10.9% VDD, 9.9% VSS

The top's whole run (about 110 minutes, most of it DRC on 267 of 1,333
windows) failed on four checks::

    FAIL  structure    fail unread_input: ahb_htrans[0]
    FAIL  crossings    fail unlisted/func: 1196 crossings with no [[crossing]] entry
    ERROR ir           error drop/VDD: power.sources: ['M9', 2.8, 10.8] lies on no wire of VDD
    FAIL  electrical   fail slew/func/SS: 2 pins over; worst load_slew26261/A 0.0901 ns (at most 0.08)
    SIGNOFF FAIL reasm_engine (not signed off): 25 passed; failed: structure, crossings, ir, electrical

The first three were the configuration's: crossing entries that named the
synchronizer instances where the check matches registers (and the
counters' old register names), an unread ``htrans[0]`` not listed, and a
bump array one strap off (the grid puts VSS on the strap at the offset).
A run of those checks alone on the same layout then gave::

    PASS  structure    7 of 7 items passed
    PASS  crossings    17 of 17 items passed
    FAIL  electrical   11 of 13 items passed
    FAIL  ir           fail drop/VDD: 10.876 % (at most 2.5), 76.1 mV at g_slice[3].u_slice (141.696, 39.142)
                       fail drop/VSS: 9.8817 % (at most 2.5), 69.2 mV at g_slice[3].u_slice (141.753, 43.204)

The static drop misses by four times: the block draws 546 mW (each slice
128 mW, mostly its SRAM views' own power and the 1.5 mW assumed for each
macro), and it enters through M8 and M9 straps of 1.6 um at a 21.6 um
pitch from a single point for each bump. A denser or wider top mesh and
feed points spread over each bump's pad are the next attempt. Two more
passes of the ECO stage on a copy of the top moved the slew misses to
other nets that they rerouted (94 ps, then 106 ps with a 20% margin), and
were not kept.

DRC, LVS, equivalence, gatesim, slack (timed on the partitions' views),
power, clocks and mutants (96.7%, 90% in control logic) passed.

The project's checks
--------------------

::

    clock reasm_slice SS: core_clk insertion 333.5 ps skew 30.0 ps, transition 48.8 ps: PASS
    clock reasm_slice FF: core_clk insertion 205.0 ps skew 24.9 ps, transition 45.0 ps: PASS
    clock reasm_delivery SS: core_clk insertion 246.7 ps skew 12.1 ps, transition 41.7 ps: PASS
    clock reasm_delivery FF: core_clk insertion 151.1 ps skew 13.7 ps, transition 27.5 ps: PASS
    clock reasm_engine SS: core_clk insertion 506.7 ps skew 58.2 ps, hclk insertion 162.5 ps skew 5.2 ps, transition 65.7 ps: FAIL
    clock reasm_engine FF: core_clk insertion 314.7 ps skew 45.1 ps, hclk insertion 99.1 ps skew 3.1 ps, transition 55.5 ps: FAIL
    flat func SS: setup WNS -12.7 ps TNS -12.7 ps, hold WNS 21.3 ps TNS 0.0 ps, 315689 cells, 0 unannotated: FAIL
    flat func FF: setup WNS 248.7 ps TNS 0.0 ps, hold WNS -4.3 ps TNS -162.1 ps, 315689 cells, 0 unannotated: FAIL
    flat shift SS: setup WNS 369.2 ps TNS 0.0 ps, hold WNS 21.3 ps TNS 0.0 ps, 315689 cells, 0 unannotated: PASS
    flat shift FF: setup WNS 698.3 ps TNS 0.0 ps, hold WNS -4.3 ps TNS -162.1 ps, 315689 cells, 0 unannotated: FAIL
    scan flush: 156 of 156 chains deliver 640 random bits with the traced delay and polarity, 91 to 383 cycles
    XPROP PASS: 5 control outputs known for 200 cycles after reset    (top; slice 13, delivery 3)

The worst flat setup path runs from ``u_delivery/u_skid.m_axis_tkeep[20]``
to the block port; the worst flat hold paths are ``s_axis_tdata`` into
``u_ingress.t0_data``, where the block's mean clock arrival, which the
port budgets count from, lies 80 ps before T0's clock at FF once the
partitions' 48,000 registers are counted in it. The top's own sign-off
takes the mean over its own registers and meets both.

The targets script gives starting utilization of 51.8% (slice), 12.7%
(delivery) and 38.1% (block), SLVT of 8.2%, 12.4% and 14.0%, hold buffers
of 3.4%, 1.4% and 8.3%, and channels of 6.048 um. The strips and the
block miss 52% because the strips are sized by wiring.

Not run
-------

The top's whole sign-off run was not repeated after the configuration
fixes. No layout was repeated from a clean checkout with ``make signoff``;
each level's stages ran from the scripts of the commits named in the
table, in the order of this record. The pin scripts were reworked into one
procedure after the runs; a fresh placement of the top and the delivery
gives the same pins.
