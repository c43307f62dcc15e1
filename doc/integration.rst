Integration notes for reasm_engine
==================================

``reasm_engine`` is delivered as a hardened block: a rectangle of
304.128 x 428.490 um with its signal pins on its four edges, its supply on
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
     - ``s_axis_*``, ``core_clk`` and ``core_rst_n``, within 50 um of the
       middle of the edge.
   * - East
     - M4
     - ``m_axis_*``, within 30 um of the middle of the edge, facing the
       delivery partition's own stream pins.
   * - North
     - M5
     - ``hclk``, ``hresetn`` and ``ahb_*``, on the west quarter.
   * - South
     - M5
     - ``scan_en`` and ``scan_mode``, under the west strip.

The chain pins of each slice stand on the west edge (M4), level with that
slice's own test pins, and those of the delivery partition on the east edge
(M4), level with its test pins. The pins of the top's own 12 chains stand
on the west edge beside each chain's first and last register. A chain's
last register then reaches its block pin within the functional budget of
the test ports.

Signals use M1 to M7 inside the block. The chip may route over it on M8
and M9 only where its own supply mesh leaves room, and not at all on M1 to
M7.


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
``VSS``. Its top grid has M7 straps at a pitch of 10.8 um and an M8 and M9
mesh of 1.6 um straps, ``VDD`` and ``VSS`` in each 21.6 um pitch, with M9
running north to south. The chip feeds the mesh from a flip-chip bump
array over the block, at a pitch of 45 um or less for each rail. The
project's analysis assumes 43.2 um, a bump on every second M9 strap of its
net in x and every 43.2 um in y, each ``VSS`` bump on the next ``VSS``
strap east of a ``VDD`` bump and half a pitch north of it
(``scripts/bump_points.py`` writes them). The static drop limit of 3% per rail is shared out as 2.5% from
the bumps to the partition pins and 0.5% inside each partition.
