Run 02: every level placed at FLOWS = 16, the partitions routed to GDS
=====================================================================

The RTL was that of commit 1f1e951 (FLOWS = 16, with the timing fixes that
followed run 01), and the flow that of commit 27b512d. Every level was
placed; the slice and the delivery went on through the clock tree, global
and detailed routing, fill and GDS, and the top through its clock tree.
Figures are from the flow's own reports at SS (setup, 5% OCV, 33 ps
uncertainty) and FF (hold, 5 ps), with the flow's estimated parasitics up
to global route and extracted ones at the final stage. They are the flow's,
not sign-off's.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup WNS / TNS (ps)
     - hold WNS at FF (ps)
     - overflow (tracks)
     - router DRC
     - cell area (um2)
     - hold buffers (share of cell area)
   * - ``reasm_slice``
     - placed
     - +26 / 0
     -
     -
     -
     -
     -
   * - ``reasm_slice``
     - global route
     - +16.0 / 0
     - +10.5
     - 78
     -
     - 8,876
     - 3,506 (3.3%)
   * - ``reasm_slice``
     - final
     - +34.6 / 0
     - +10.1
     -
     - 0
     - 8,876
     - 3,506 (3.3%)
   * - ``reasm_delivery``
     - global route
     - -11.4 / -23
     - +8.8
     - 0
     -
     - 4,102
     - 478 (1.0%)
   * - ``reasm_delivery``
     - final
     - +17.0 / 0
     - +10.7
     -
     - 0
     - 4,102
     - 478 (1.0%)
   * - ``reasm_engine``
     - placed
     - +142.7 / 0
     -
     -
     -
     -
     -
   * - ``reasm_engine``
     - clock tree
     - -91.2 / -113
     - -24.8
     -
     -
     - 4,534
     - 6,890 (14.1%)

Outlines: slice 213.84 x 98.28 um (364 rows, 51.9% at the start),
delivery 43.2 x 411.21 um, top 300.24 x 419.85 um.

Slice
-----

The macro pitch was 11.772 um in the first route, which put every fourth
macro's pins 8 nm off an M5 track; detailed routing then left 1,349
violations, all at those macros. At a pitch of 11.808 um it finishes with
none. The floorplan's first timing repair had run before the cell
restrictions were set and turned most flops into RVT (placed WNS -252 ps);
setting them before the floorplan brought it to +40 ps.

Each SRAM clock pin loads about 25 fF, so each gets its own buffer, hung at
the depth of the registers' tree. Reordering the scan chains by clock leaf
after the tree cut the hold buffers at that stage from 6,617 to about 2,600.
Clock latency at the final stage, from the report::

    242.7         network latency u_input.g_entry[3].entry_q[345]$_DFF_P_/CLK
            312.5 network latency u_banks.g_bank[1].g_macro[5].u_payload.u_macro/rclk
    242.7   312.5 latency
             69.8 skew

Detailed routing was started with 78 tracks of overflow left (one track on
each of 78 gcell edges, at the macro pin gaps and above the read-out),
which the project's rule does not allow; it ended without violations, but
the congestion map (``pictures/r02_reasm_slice_congestion.png``) shows the
logic band at 80 to 100% almost everywhere. Two clock pins read 50.7 and
50.8 ps of slew against the 50 ps limit. The netlist that was routed
(6,266 um2 of cells after the RTL fixes) needs about 380 rows at 52%, so
the outline of 364 rows started at 53.8%.

Top
---

The delivery's clock pin faces a channel without rows, so the tree ran
220 um to it unbuffered (1,318 ps of slew), and the tree came out at 712 to
1,023 ps of latency with 311 ps of skew. Its worst setup path is the
``core_rst_n`` input into the first synchronizer stage (-21.8 ps), whose
zero input delay meets the long tree. Moving the pin to the north edge
raised the delivery's own insertion to 347 to 350 ps against 350, so it
went back. The top was not routed.

Sign-off
--------

Not run in full in this run. A timing-only sign-off of the delivery passed
slack (30 of 30) and corners, and failed electrical on one pin
(``m_axis_tdata[65]``, 86 ps against 80); its clock checks were stopped by a
time limit before they gave a verdict.

Fixes that followed
-------------------

The slice outline re-derived from the routed netlist at 52%, with the
overflow cleared before detailed routing; a buffered clock path to the
delivery's pin in the top's channel.

Pictures: ``pictures/r02_reasm_slice_routed.png``,
``pictures/r02_reasm_slice_congestion.png``,
``pictures/r02_reasm_delivery_routed.png``,
``pictures/r02_reasm_engine_placed.png``.
