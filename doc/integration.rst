Integration notes for reasm_engine
==================================

``reasm_engine`` is delivered as a hardened block: a rectangle of
235.872 x 412.560 um with its signal pins on its four edges, its supply on
an M8 and M9 mesh, and timing views at three corners. This note gives what
the chip team needs to place it, feed it, clock it and time it. The ports
and their behaviour are in *Interface of reasm_engine*, the floorplan and
clock budgets in the specification (*Floorplan and clocking*).


Hand-off views
--------------

``make handoff`` collects the views of every level from the routed
layouts. The chip needs those of ``reasm_engine``; the partitions' own views
serve a flat analysis.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``reasm_engine.gds``
     - Layout, partitions and cells merged, SRAM macros as the kit's
       abstract (the kit has no SRAM layout).
   * - ``reasm_engine.lef``
     - Abstract: pins, and obstructions on M1 to M7 over the whole die.
   * - ``reasm_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing views, each written in a session of its own corner from the
       constraints without driving cells.
   * - ``reasm_engine.v``
     - Routed netlist, with the partitions as modules of their own.
   * - ``reasm_engine.spef``
     - Parasitics of the top's own nets; each partition has its own.
   * - ``reasm_engine_func.sdc``, ``reasm_engine_shift.sdc``
     - Constraints of the functional and scan shift modes.


Placement and routing
---------------------

The block is placed R0 or MX, so that its ingress stays on the side that
faces the parser.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Edge
     - Layers
     - Pins
   * - West
     - M4, M6
     - ``s_axis_*``, ``core_clk`` and ``core_rst_n``, within 50 um of
       206.2 um, the middle of the band row.
   * - East
     - M4, M6
     - ``m_axis_*``, from 189.4 to 223.0 um, level with the delivery
       partition's own stream pins.
   * - North
     - M5
     - ``hclk``, ``hresetn`` and ``ahb_*``, over the west strip (x below
       13.3 um).
   * - South
     - M5
     - ``scan_en``, ``scan_mode``, under the west strip.

Every chain pin stands on the west edge (M4): those of each slice level
with that slice's own test pins, those of the delivery level with its test
pins on its west end, and those of the top's own 12 chains beside each
chain's first and last register. A chain's last register then reaches its
block pin within the functional budget of the test ports.

Signals use M1 to M7 inside the block. M8 and M9 carry its supply mesh over
63% of their area, so the chip routes no signal over the block.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 1.111 ns
     - Insertion from the port to any register at most 595 ps at SS. The
       parser and the inspection engine balance their own trees to the
       latency in the timing views.
   * - ``hclk``
     - 2.5 ns
     - Asynchronous to ``core_clk``; every crossing is synchronized inside.
   * - scan shift
     - 10 ns
     - Both clock ports carry the shift clock in test, with ``scan_mode``
       at 1.

The interface budgets count from the mean clock arrival at the block's
registers: ``s_axis`` 444 ps in and out, ``m_axis`` 556 ps, and the AHB
ports 1,375 ps on ``hclk``. Minimum delays are 0 at every port.


Resets and test
---------------

``core_rst_n`` may fall and rise at any time, and ``hresetn`` must rise
synchronously to ``hclk``. Each is synchronized inside, and each must stay
low for at least two cycles of its own clock.

The block has 156 scan chains of at most 512 registers: 32 through each
slice, 16 through the delivery partition, 10 in the top's ``core_clk``
domain and 2 in its ``hclk`` domain (``scan_in`` and ``scan_out`` bits, in
that order). The chains run on the rising edge of the shift clock and are
stitched by location, so their lengths are set by the layout and listed in
the scan report of the run that made it.


Power
-----

The block has one supply pair, ``VDD`` at 0.63 V (SS) to 0.77 V (FF) and
``VSS``. Its top grid has M7 straps of 0.544 um, ``VDD`` and ``VSS`` in
each 10.8 um pitch, and an M8 and M9 mesh of 1.7 um straps, ``VDD`` and
``VSS`` in each 5.4 um pitch, with M9 running north to south. The mesh
covers 63% of M8 and M9 over the whole block. The M7 straps keep 0.072 um
from any signal wire, so each blocks 11 or 12 tracks, and 1,346 of the
1,562 M7 tracks in every 100 um are left to the top's signals (13.9% go to
the straps). The M7 straps stand at fixed places over the slices, the first
``VSS`` strap 0.32 um and the first ``VDD`` strap 1.408 um east of a slice's
west edge, and an extra pair stands 1.7 um out from each partition edge
where rows of the top end. In the band row's rows, the pairs at the slices'
west edge and outside the delivery's west edge keep no vias down to the
rails, so that the beat can cross from T0 to T1.

The chip feeds the mesh from a flip-chip bump array over the block, at a
pitch of 45 um or less for each rail. The project's analysis assumes the
array below, and ``scripts/bump_points.py`` writes its feed points from the
die and the grid script.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Assumed
   * - Pitch
     - 43.2 um in x and y for each rail, ``VSS`` bumps half a pitch east
       and north of ``VDD`` bumps
   * - Pad
     - 15 um across, round
   * - Site
     - a crossing of the bump's own ``VDD`` or ``VSS`` straps on M8 and M9
   * - Feed
     - every M9 strap of the bump's rail under its pad, at points one strap
       width apart along it

Neighbouring bumps of the two rails are 30.5 um apart on the diagonal. A
pad of about half that distance is usual for copper-pillar bumps, so the
analysis takes 15 um, which leaves 15.5 um between pads. A larger pad only
lowers the drop. Because 43.2 um is eight mesh pitches, every bump of an
array that has one bump on a crossing lands on a crossing, and its pad
spans three straps of its rail. A chip array of another pitch still puts
two or three straps of the rail under every pad.

With the stagger, one rail always ends farther from an edge of the block
than the other. The analysis places the array so that the larger of these
gaps is as small as it can be, about three quarters of a pitch, and counts
only the bumps over the block.

The static drop limit of 3% per rail is shared out as 2.5% from the bumps
to the partition pins and 0.5% inside each partition.
