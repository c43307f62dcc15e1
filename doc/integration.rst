Integration notes for reasm_engine
==================================

``reasm_engine`` is delivered as a hardened block in two revisions:

- the **base** revision, signed off to the locked limits, and
- the **ECO revision** for the next stepping: the base layout with a timing
  ECO under a stricter method (hold uncertainty of 10 ps at SS and FF, data
  transition of at most 65 ps), made without an RTL change and with the
  outline, pins, macros and clock tree frozen.

Both are the same rectangle of 235.872 x 412.560 um with the same signal
pins on its four edges, the same supply mesh on M8 and M9 and timing views
at three corners. The chip takes one of them whole; they are not mixed
level by level. This note gives what the chip team needs to place the
block, feed it, clock it and time it, for both. The ports and their
behaviour are in *Interface of reasm_engine*, the floorplan and clock
budgets in the specification (*Floorplan and clocking*). Figures name the
run that made them; the release run is recorded in the runs folder
(*Run 14*, release 1.2).


Hand-off views
--------------

``make handoff`` writes, under ``build/handoff/REVISION/LEVEL/`` for
``base`` and ``eco`` and for every level, the files below, and
``build/handoff/manifest.txt`` with each file's SHA-256 checksum and the
make target that built it. The chip needs those of ``reasm_engine``; the
partitions' own files serve a flat analysis. Nothing of the hand-off is
committed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout, partitions and cells merged; the SRAM macros as the kit's
       abstract (the kit has no SRAM layout).
   * - ``LEVEL.lef``
     - Abstract: pins, and obstructions on M1 to M7 over the whole die.
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing views, each written in a session of its own corner from the
       constraints without the slow library's driving cells; the ECO
       revision's from its own constraints.
   * - ``LEVEL.v``
     - Routed netlist; at the top, the partitions are cells of their own.
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics of the level's own nets. The kit has one set of
       extraction rules for every corner, so the three files are one
       extraction under three names, and the manifest says so.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of the functional and scan shift modes. The ECO
       revision adds ``LEVEL_eco_func.sdc`` and ``LEVEL_eco_shift.sdc``,
       which read the base files from beside them.
   * - ``LEVEL.odb``, ``LEVEL.def``
     - The routed database in the layout tool's own form, and as DEF for
       other tools.


Placement and routing
---------------------

The block is placed R0 or MX, so that its ingress stays on the side that
faces the parser and its delivery on the side that faces the inspection
engine. Its die is its outline; there is no keep-out ring inside it, and
the chip keeps its own spacing to the block's edge as for any hard macro.

.. list-table:: Pins by edge (both revisions)
   :header-rows: 1
   :widths: 12 12 42 34

   * - Edge
     - Layers
     - Pins
     - Faces
   * - West
     - M4, M6
     - ``s_axis_*``, ``core_clk`` and ``core_rst_n``, within 50 um of
       206.2 um, the middle of the band row; every ``scan_in`` and
       ``scan_out`` bit of the partitions' chains (M4), level with each
       partition's own test pins
     - the parser
   * - East
     - M4, M6
     - ``m_axis_*``, from 189.4 to 223.0 um, each level with the delivery
       partition's own stream pin and with its port buffer
     - the inspection engine
   * - North
     - M5
     - ``hclk``, ``hresetn`` and ``ahb_*``, over the west strip (x below
       13.3 um)
     - the AHB fabric
   * - South
     - M5
     - ``scan_en``, ``scan_mode`` and the top's own 12 chains, under the
       west strip
     - test

Every port meets one buffer of the block's own before any logic: the
stream's ports a BUFx2 fixed in the east margin, the others the flow's port
buffers (sign-off's port check). Signals use M1 to M7 inside the block. M8
and M9 carry its supply mesh over 63% of their area, so the chip routes no
signal over the block.

Port budgets
~~~~~~~~~~~~

Each port's budget counts from the mean arrival of its clock at the block's
registers. The share below is the chip's side: the constraints' input or
output delay, within which the parser, the inspection engine or the AHB
fabric launches or captures, wire included. The block keeps the rest of the
period, less 33 ps of uncertainty. Minimum delays are 0 at every port, so
hold across the boundary rests on the two sides' clock arrivals, as below.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Ports
     - Clock
     - Chip's share
     - Chip's side
   * - ``s_axis_*`` in
     - ``core_clk``
     - 444 ps
     - The parser's clock-to-output and wire.
   * - ``s_axis_tready`` out
     - ``core_clk``
     - 444 ps
     - The parser's wire and setup.
   * - ``m_axis_*`` out
     - ``core_clk``
     - 556 ps
     - The inspection engine's wire and setup.
   * - ``m_axis_tready`` in
     - ``core_clk``
     - 556 ps
     - The inspection engine's clock-to-output and wire.
   * - ``ahb_*`` in and out
     - ``hclk``
     - 1,375 ps
     - The AHB fabric, of the 2.5 ns period.
   * - ``core_rst_n``, ``hresetn``
     - asynchronous
     - one period
     - Asserted at any time; ``hresetn`` rises synchronously to ``hclk``.
   * - ``scan_*``
     - shift clocks
     - 5 ns
     - Half the 10 ns shift period.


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
     - Insertion from the port to any register at most 595 ps at SS.
   * - ``hclk``
     - 2.5 ns
     - Asynchronous to ``core_clk``; every crossing is synchronized inside.
   * - scan shift
     - 10 ns
     - Both clock ports carry the shift clock in test, with ``scan_mode``
       at 1.

The parser and the inspection engine balance their own trees to the
block's register arrivals, which the timing views carry as clock latency.
Both revisions share the clock tree, so the figures below hold for both
(the project's clock check, ``make clock-check-reasm_engine``, flat, on the
release run's base layout):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Figure
     - SS
     - FF
     - Note
   * - ``core_clk`` arrival at the block's registers
     - latest 464.2 ps, 27.8 ps earliest to latest
     - latest 283.9 ps, 27.9 ps earliest to latest
     - earliest to latest sink, the partitions' registers included
   * - skew across the block
     - 27.8 ps
     - 27.9 ps
     - limit 100 ps
   * - ``hclk`` arrival
     - latest 194.1 ps, 4.2 ps spread
     - latest 123.1 ps, 5.5 ps spread
     - the AHB slave and the crossings

A parser or inspection engine whose clock reaches its registers at the
middle of the block's range meets both the block's port budgets and zero
minimum delay: the hold margin across the boundary is then half the block's
spread less the uncertainty, which the chip's tree must not eat into.


Resets and test
---------------

``core_rst_n`` may fall and rise at any time, and ``hresetn`` must rise
synchronously to ``hclk``. Each is synchronized inside, and each must stay
low for at least two cycles of its own clock; the effects of each on the
other domain are in *Interface of reasm_engine* (*Resets*).

The block has 156 scan chains of at most 512 registers: 32 through each
slice, 16 through the delivery partition, 10 in the top's ``core_clk``
domain and 2 in its ``hclk`` domain (``scan_in`` and ``scan_out`` bits, in
that order). Test mode holds ``scan_mode`` at 1 for the whole test; the
chains shift while ``scan_en`` is 1, at 10 ns on both clock ports, on the
rising edge, and capture with ``scan_en`` at 0. Both clock ports take the
same shift clock, so a capture pulse may clock both domains on one edge:
the shift-mode constraints time every path between ``core_clk`` and
``hclk`` registers, hold included, and the layout meets them (flat shift
timing below). Flops with no scan twin
are not used, so every register is on a chain. The chains are stitched by
location, so their lengths are set by the layout; the release run's scan
flush lists each chain's length and flushed every chain of both revisions
(slice 32 chains of 316 to 317 registers, delivery 16 of 252 to 253; the whole block's 156 chains, 91 to 383 registers, flushed in the base).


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
to the partition pins and 0.5% inside each partition. Power and drop of the
release run, at the typical corner with the testbench's activity (each SRAM
macro at its typical-only view plus the 1.5 mW that the requirements
assume, so these are estimates):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Level
     - Power, base
     - Worst drop, base
     - Power, ECO
     - Worst drop, ECO
   * - ``reasm_slice`` (each)
     - 50.9 mW
     - 0.456%
     - 50.9 mW
     - 0.456%
   * - ``reasm_delivery``
     - 12.6 mW
     - 0.331%
     - 12.6 mW
     - 0.331%
   * - ``reasm_engine`` (block)
     - 230.3 mW, 216.4 mW of it in the 72 macros
     - 1.70%
     - 230.4 mW
     - 1.70%


What is open
------------

Both revisions are laid out, extracted and timed, and the hand-off views
of both are built by ``make handoff``. The figures here are those of
release 1.2 (run 14). The base passes the sign-off at every level. What
stays open, with its figures in the README and ``signoff/pending``:

- ECO revision, top: one read-out pin of the delivery, ``rd_data[291]``,
  reads 66.6 ps against its limit of 64.9 ps at SS in the sign-off's
  extraction, at the end of a 95 um M7 wire from slice 0 that keeps a free
  track on either side. The revision may not move pins or add rows in the
  channels, where a repeater would have to stand. A chip team that times
  the block with its own extraction should check that pin.
- The slice's setup slack is +8.9 ps at SS, and flat timing of the whole
  block +3.2 ps, so a chip-level extraction that is more pessimistic than
  the sign-off's may show setup misses inside the block first there.
- Every figure that rests on the SRAM's typical-only timing and power view
  is an estimate (power, static drop, and the macros' arcs at SS and FF).
