Run 08: the outline at 52%
==========================

Run 08 redrew the block to its die-area goal and routed every level on
the new outline. Run 06's strips were sized by the wires that ran along
them and gave 130,316 um2 at 38.1%. The new outline is 235.872 x
412.560 um, 97,311 um2, with 51.0% of it cells and macros at synthesis
(specification, *Floorplan and clocking*).

Floorplan variants
------------------

Each variant was judged at global route, on the first route (before
repair) and on the route after the repairs that detailed routing starts
from. Figures are overflow in tracks against the derated capacity, and
setup and hold at SS and FF from the stage's estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 10 10

   * - level
     - change
     - overflow, before / after
     - setup (ps)
     - hold (ps)
   * - slice
     - 340 rows (56.6%), beat and read-out on the north edge
     - 10 / 10
     - +1.0
     - +10.5
   * - slice
     - mouths beside the bitmap macros kept free over 24 rows
     - 17 / 8
     - +12.7
     - +10.1
   * - slice
     - the band over the bitmap macros held to 60%
     - 4 / 9
     - +18.1
     - +9.8
   * - slice
     - beat pins on M3 and M5
     - 5 / 7
     - +12.4
     - +9.0
   * - slice
     - every mouth kept free over 24 rows
     - 4 / 8
     - +19.2
     - +10.4
   * - slice
     - M3 and M5 keep 5% for the gap exits
     - 0 / 2
     - +21.1
     - +9.3
   * - delivery
     - band row, 139.968 x 34.560 um
     - 14 / 16
     - +16.8
     - +9.2
   * - delivery
     - M4 and M6 keep 10% for the stream
     - 0 / 0
     - +14.3
     - +9.5
   * - top
     - slices' abstracts as written
     - no pin access
     -
     -
   * - top
     - abstracts clipped to the die on M3 to M6
     - 59,447
     -
     -
   * - top
     - beat kept unbuffered
     - 7,410
     -
     -
   * - top
     - west strip 14.256 um, stream unbuffered to its ports, T1 in a region
     - 841 / 912
     - -109.0
     - +10.5
   * - top
     - beat split in T1's rows
     - 5 / 8
     - +109.6
     - +10.7
   * - top
     - grid's via stacks taken out where the beat enters T1 and along the
       pair outside the slices' west edge
     - 0 / 0
     - +100.4
     - +6.0

The slice's rows sit at 67% after placement and 72% at global route, with
the macros' hold buffers. Its remaining overflow was always one track on a
handful of edges: at the tops of the macros' pin gaps, where each macro's
nets leave for the band, and in the gcell row under the beat's pins. The
mouths of the gaps keep 24 rows free of cells through global placement,
M3 and M5 keep 5% of their tracks (the gaps hold no cells that need pin
access), and the four rows under the beat's pins stay free. The slice's
final route, on the netlist with its SRAM clock gates, still kept one
track over on two edges after the repairs (4 before), over the first
bitmap macro, with free tracks on both. It was routed with that allowance
(``ROUTE_OVERFLOW_MAX_reasm_slice=2``), and detailed routing ended with no
violations.

At the top, the slices' abstracts first had obstructions that reached
0.023 um past their north and south edges, from the edge rows' rails, and
the router found no access to 7,472 pins there; the obstructions on M3 to
M6 are now clipped to the die. The beat, buffered like any net, had its
repeaters placed in the nearest rows, the west strip beside slices 0 and
3, and 1,230 nets then climbed the 10.8 um strip against 688 tracks.
Unbuffered, each bit carried 97 fF over four slices and reached slice 0
with 1.3 ns of slew. It is now split in T1's rows into one buffer for each
pair of slices. Held free, the counters had taken T1's rows and pushed
T1's registers up and down the strip, so T1 and the split buffers stand
in a placement region of T1's middle 16 um. The last overflow was where
the beat crosses into T1: the strap pairs by the slices' west edge put a
via stack down to the rails in every row, which left their column one
vertical track.

Routed layouts
--------------

Every level was then laid out in full from commit 458b5d2 (the slice on
its netlist with the SRAM clock gates), each ending with the base's ECO
stage on its routed database. Figures are the flow's final reports;
sign-off's are below.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS (ps)
     - hold at FF (ps)
     - cell area (um2)
     - hold buffers
     - SLVT
     - router violations
   * - slice
     - +21.9
     - +12.0
     - 9,076
     - 4.7%
     - 9.8%
     - 0
   * - delivery
     - +38.3
     - +11.8
     - 3,422
     - 2.8%
     - 1.2%
     - 0
   * - top
     - +97.4
     - +8.0
     - 3,419
     - 4.6%
     - 0.8%
     - 0

The slice's first full layout on this outline failed the sign-off's drop
check on 53 cell pins of the north edge's ``VSS`` rail under the beat
(1.20% against 0.5%): beside the beat's M3 pins the grid had left that rail
without its via stacks down from the M5 straps. The beat's M3 pins now keep
0.25 um from the straps, and the slice and the top were laid out again.

The project's checks on the final layouts:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - targets
     - slice 56.7% against its planned 56.7%, delivery 47.6% against
       47.7%, block 51.0% against 52%; SLVT 9.8%, 1.2%, 0.8%; hold buffers
       4.7%, 2.8%, 4.6%; plain channels 2.160 um at most (T1's rows between
       slices 1 and 2 counted as the top's region). All pass.
   * - clock, SS / FF
     - slice: insertion 334.3 / 198.4 ps, skew 28.1 / 23.2 ps, transition
       50.8 / 34.1 ps (SS fails by 0.8 ps). Delivery: 215.0 / 124.3 ps,
       13.7 / 7.6 ps, 44.5 / 29.1 ps. Block, flat: insertion 501.2 / 297.0
       ps, skew 85.4 / 57.0 ps, transition 71.5 / 61.7 ps (fails on the top's
       trunk nets in the west strip).
   * - flat timing
     - passes in both modes at SS and FF. Worst setup at SS +36.3 ps
       (``u_release.snap_fin_seq`` to ``u_readout.notice_reads`` inside a
       slice); worst hold at FF +1.8 ps (``s_axis_tdata[466]`` into T0).
   * - scan flush
     - 156 of 156 chains, 91 to 383 registers.
   * - four-state reset
     - every level passes.

Sign-off
--------

The whole sign-off command ran on every level after the last change, the
partitions first (the top takes their power from their own runs), each
with ``--record``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - static drop
     - mutants, all / control
   * - ``reasm_slice``
     - SIGNOFF PASS, 27 checks
     - +32.1
     - +11.8
     - 48.1 (37.1 in its macros)
     - 0.475%
     - 93.3% / 100%
   * - ``reasm_delivery``
     - SIGNOFF PASS, 26 checks
     - +55.4
     - +11.0
     - 12.6
     - 0.351%
     - 100% / 90%
   * - ``reasm_engine``
     - SIGNOFF FAIL, 28 checks pass; fails: electrical
     - +95.9
     - +11.1
     - 218.9
     - 1.36% (worst rail)
     - 96.7% / 90%

The top's whole run took 70 minutes, most of it the DRC deck, which the
command ran on 202 of the die's 1,008 windows (44 of 220 for the slice).
Its goals passed, the die area among them. Each run wrote its figures to
``runs/signoff.csv``.

Power and drop rest on the SRAM's typical-only view and on the
partitions' abstracts, so they are estimates. The block's power fell from
546 mW (run 06) with the SRAM clock gates, and the top's drop from 10.9%
with the denser mesh and the bumps fed over their pads (run 07).

The top's electrical check failed::

    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 836 pins over; worst g_slice[0].u_slice/in_data[460] 0.281 ns (at most 0.07749)
            fail port_buffers: 907 ports meet logic with no buffer or pad between: hresetn, m_axis_tdata[0], ...

Nearly every slew miss is a beat pin of slice 0 or 3. The split buffers
had been placed up to 80 um west of their pins, and their wires to the far
slice detoured through the west strip and channel 0-1 (``in_data[460]``:
217 um of wire for a 113 um span). A trial with the buffers fixed under
their pins left the slews near 300 ps, with the wires still detouring
(``in_data[111]``: 200 um), so the route, not the buffers' places, is the
cause; the trial's script is not kept. The port misses are the stream and
the partitions' chains, whose nets were kept plain to spare the east
margin's tracks; with their buffers back, the trial's global route kept 47
tracks of overflow before repair. Both stand as open items.

Pictures: ``runs/pictures/r08_reasm_slice_routed.png``,
``r08_reasm_slice_congestion.png``, ``r08_reasm_delivery_routed.png``,
``r08_reasm_delivery_congestion.png`` and ``r08_reasm_engine_routed.png``.
The top's congestion map was not drawn: the picture's own global route of
the top, in the picture program, had not ended after three hours and was
stopped.

Not run
-------

The ECO revision on run 08's layouts, so the counts of nets over 65 ps and
of hold endpoints under 5 ps at either corner are those of run 07's trial
on the run-06 databases, not of run 08. ``make signoff`` from a clean
clone was not run at this commit.
