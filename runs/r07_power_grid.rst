Run 07: the top's power grid and its bump feed
==============================================

Run 06's first sign-off of the top read a static drop of 10.9% on ``VDD``
and 9.9% on ``VSS`` at 546 mW, against the top's share of 2.5%. Both worst
points were on the supply pins of slice 3, in the middle of the slice::

    FAIL  ir           0 of 2 items passed, 389 s
            fail drop/VDD: 10.876 % (at most 2.5), 76.1 mV at g_slice[3].u_slice (141.696, 39.142)
            fail drop/VSS: 9.8817 % (at most 2.5), 69.2 mV at g_slice[3].u_slice (141.753, 43.204)

This run finds where that drop builds up, measures a denser M8 and M9
mesh and a feed spread over each bump's pad, and changes the top grid and
the feed points to suit.


Cause
-----

The analysis fed each bump at one point, a 1.6 um square on one M9 strap.
The drop solver joins the stretch of M9 strap between two M8 crossings to
the crossing at its north end only, so each ``VDD`` bump, 5.6 um north of a
``VDD`` crossing, sent its whole current 14.4 um north along one 1.6 um
strap, which is 3.6 ohm at the kit's 0.401 ohm a square. The report's
currents show it on the strap under the bump at (134.8, 10.8), over slice 3::

    M9,134.8000,11.5910,M9,134.8000,12.3910,1.415e-02
    ...
    M9,134.8000,25.1910,M9,134.8000,25.9910,1.415e-02
    M9,134.8000,9.9910,M9,134.8000,10.7910,0.000e+00

That stretch alone drops 51 mV, and the median over the 70 bumps is 40 mV.
Spreading the feed over each bump's pad, with the bumps where run 06 had
them, took ``VDD`` from 76.1 to 29.3 mV. ``VSS`` only fell to 48.5 mV, since
its bumps stand 8.8 um from the nearest ``VSS`` crossing, outside their
pads, and still feed through one stretch of strap.

The mesh itself was the second part. Straps of 1.6 um every 21.6 um are
5.4 ohm a square for each rail on each of M8 and M9. With the same spread
feed, the mesh of 2.0 um straps every 6.0 um (placed and routed in a scratch
layout) brought the slices from 29.3 to 8.7 mV.

What is left after that lies between the M7 straps and the partitions'
cells. The drop solver draws a partition's current at the two ends and the
middle of each of its M6 pin shapes, so the last 0.8 to 1.6 um of pin shape
from the nearest M6 to M7 via carries 2 to 3.5 mA and drops 3.7 to 4.7 mV.
The via arrays onto the pins (28 cuts, 0.29 ohm) drop under 1 mV and the M7
straps under 0.5 mV. These figures were rebuilt from the reported currents
with the kit's resistances, and the same rebuild meets the report's cell
pin voltages within 1 mV at the median. They rest on the partitions'
abstracts and are estimates.

.. list-table:: Where the 76.1 mV of run 06 come from (``VDD``, slice 3)
   :header-rows: 1
   :widths: 44 14 42

   * - Part
     - Drop (mV)
     - Found from
   * - M9, from each bump's point to its first M8 crossing
     - 47
     - the same layout fed over 15 um pads (76.1 to 29.3)
   * - M8 and M9 mesh of 1.6 um straps every 21.6 um
     - 21
     - the 2.0 um, 6.0 um mesh with the same feed (29.3 to 8.7)
   * - M6 pin shapes, estimate
     - 4 to 5
     - reported currents and the pins' 0.288 um width
   * - M6 to M7 vias, M7 straps, the rest of the mesh
     - 3 to 4
     - reported currents


Change
------

``flow/pdn_engine.tcl`` keeps the M7 straps at 0.544 um in a 10.8 um pitch
and replaces the M8 and M9 mesh by straps of 1.7 um with 1.0 um between
them (the space that M8 and M9 need above 1 um of width), ``VDD`` and
``VSS`` in every 5.4 um. The pitch is an eighth of the 43.2 um bump pitch,
so every bump of the array stands on a crossing of its own rail and its
pad spans three straps of that rail. The new via arrays keep the kit's cut
pitches, 22 x 7 cuts at 0.078 um from M7 to M8 and 15 x 15 cuts at
0.114 um from M8 to M9, and the partitions' M6 to M7 vias keep their
0.078 um pitch (0.046 um of space against the 0.045 um rule).

Where the M7 straps stand over the slices turned out to matter as much as
the mesh, because the drop solver draws each slice's current at the ends
and middle of its pin shapes. The script now places them from the slices'
west edge: the first ``VSS`` strap 0.32 um and the first ``VDD`` strap
1.408 um in, which puts a via of each rail within 1.4 um of every one of
those points. Each partition edge that rows of the top end at also gets a
strap pair of its own 1.7 um out from the edge, moved clear of the regular
straps, because the top's last cells in those rows (a ``core_clk`` buffer
between slices 0 and 1, for example) had become the worst points on both
rails. The M7 share is the same as before: the straps keep 0.072 um from
any signal wire, block 11 or 12 tracks each, and leave 1,346 of the 1,562
M7 tracks in every 100 um over the slices (13.9% go to the straps). The
edge pairs stand over the top's own rows, not over the slices.

``scripts/bump_points.py`` reads the M8 and M9 straps from the grid script
and the die from ``flow/plan.tcl``, places the staggered array so that the
larger gap between a block edge and either rail's bumps is as small as it
can be, moves each bump onto the nearest crossing of its rail, and feeds it
over a 15 um pad: one point every strap width along every strap of its
rail under the pad, 17 points a bump. The integration notes give the pad
and its reasons, in Power.


Results
-------

Static drop at the top from the sign-off's ``ir`` check, on the run-06
layout with its supply wires drawn again by each grid script (redrawing
the run-06 script itself gave 10.876% and 9.8817% again), except the 2.0 um
mesh, which was placed and routed. The partitions count with the power of
their own runs (``macro_mw``: 128.0 mW a slice, 14.7 mW the delivery); the
390 mW rows scale them to 90.2 and 10.4 mW, which with the top's own
18.8 mW gives the expected power with the macros' clocks gated.

.. list-table::
   :header-rows: 1
   :widths: 30 16 9 22 23

   * - M8 and M9 mesh, M7
     - feed
     - mW
     - ``VDD``, worst place
     - ``VSS``, worst place
   * - 1.6 um every 21.6 um, run 06
     - a point a bump
     - 545.5
     - 10.88%, 76.1 mV, slice 3
     - 9.88%, 69.2 mV, slice 3
   * - 1.6 um every 21.6 um
     - 15 um pads
     - 545.5
     - 4.19%, 29.3 mV, slice 2
     - 6.92%, 48.5 mV, slice 3
   * - 2.0 um every 6.0 um
     - a point a bump
     - 545.4
     - 1.91%, 13.4 mV, slice 0
     - 2.10%, 14.7 mV, top cell at (31.5, 108.5)
   * - 2.0 um every 6.0 um
     - 15 um pads
     - 545.4
     - 1.25%, 8.8 mV, top clock buffer at (31.1, 169.8)
     - 1.34%, 9.4 mV, top cell at (31.5, 231.1)
   * - 1.7 um every 5.4 um, M7 as run 06
     - 15 um pads, bumps on crossings
     - 545.5
     - 1.53%, 10.7 mV, ``clkbuf_7_0_0_core_clk``
     - 1.76%, 12.3 mV, ``clkbuf_7_0_0_core_clk``
   * - same
     - same
     - 390
     - 1.47%, 10.3 mV, same cell
     - 1.71%, 12.0 mV, same cell
   * - 1.7 um every 5.4 um, this grid
     - 15 um pads, bumps on crossings
     - 545.4
     - 1.24%, 8.7 mV, slice 3
     - 1.30%, 9.1 mV, slice 1
   * - same
     - same
     - 390
     - 0.88%, 6.1 mV, slice 3
     - 0.92%, 6.4 mV, slice 1

The M7 placement was measured on its own with the same mesh and feed, on
the run-06 layout with the straps shifted to where each rule would put
them relative to the slices of the present floorplan. Kept at the run-06
offset, which there falls 0.432 um further east relative to the slices and
leaves the east ends of the ``VDD`` pin shapes without a via, the slices
read 16.6 mV (2.38%). Centred on the west strip, for the sake of its rows,
they read 24.6 mV (3.51%). Placed from the slices' west edge, the slices
read 8.8 mV at most, and the edge pairs then brought the top's row-end
cells from 11.9 and 13.7 mV down to 5.0 and 6.3 mV, below the slices. The
sign-off lines of this grid at 546 mW::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 1260 points of power.sources; VSS at the 1190 points of power.sources
    drop/VDD: 1.2426 % (at most 2.5), 8.7 mV at g_slice[3].u_slice (141.696, 39.142)
    drop/VSS: 1.2986 % (at most 2.5), 9.09 mV at g_slice[1].u_slice (141.753, 256.036)

On the floorplan now in ``flow/plan.tcl`` (235.872 x 412.560 um) the same
slices draw their current from 91.8 um instead of 100.44 um of height, so
the current that each bump and each pin shape carries over a slice rises
by about 9%. The array there has 60 ``VDD`` and 50 ``VSS`` bumps and no
edge more than 34.1 um from a bump column or row of either rail, against
30.6 um on the run-06 die. Scaling the slices' figures by 1.09 gives an
estimate of 9.5 mV (1.36%) on ``VDD`` and 9.9 mV (1.42%) on ``VSS`` at
546 mW, and 6.7 and 7.0 mV (0.96% and 1.0%) at 390 mW. With the wider edge
gap, about 1.5% and 1.1% should be expected, against 2.5%.


Not run
-------

- No layout was placed or routed with this grid. Each grid was drawn by
  the grid script on the routed run-06 top, whose signal wires were left
  as they were, and only ``power`` and ``ir`` were run on it. The 2.0 um
  mesh had routed with no router violation and the same M7 straps, but
  the edge pairs, the new via arrays and their DRC are unchecked.
- The floorplan now in ``flow/plan.tcl`` was not measured, so its figures
  are estimates. The grid script was only run on an empty copy of it, with
  stand-in abstracts of the partitions' new outlines that carry the run-06
  pin pattern. There both nets passed ``check_power_grid``, the east margin
  of 3.888 um was fed by its edge pair, and every slice pin shape had a via
  of each rail within 1.4 um of its ends and middle. The delivery's did
  not: the nearest vias are 10.0 um from its west ends and 4.9 um from its
  middles. The delivery draws a ninth of a slice's power, so its own drop
  should stay below the slices', but it was not measured.
- The partitions' power comes from ``macro_mw`` (their own runs), and the
  390 mW figure is an assumption, so every figure above is an estimate, as
  sign-off itself notes. The SRAM views are typical only.
- The drop solver draws a partition's current at its pin shapes' ends and
  middle, from the abstract. The figures that depend on it, the pin-shape
  drops and the M7 placement, are estimates.
- The partitions' own 0.5% was not measured again.
- The run with the M7 straps centred on the west strip was stopped after
  its ``VDD`` result.
