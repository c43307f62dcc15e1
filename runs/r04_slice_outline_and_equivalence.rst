Run 04: slice outline, the top's clock path, and the slice after its clock tree
===============================================================================

The flow of commit 640b787 took the slice again from the floorplan to GDS
on the netlist of commit 1f1e951, and the top through its clock tree. Then
a whole ``signoff run signoff/reasm_slice.toml`` ran on the routed slice.

Slice layout
------------

The congestion map of run 02 showed the read data of all 16 payload macros
(1,024 nets) running east over the macro row to the read-out, where only
M6 is free, and overflow at the mouths of the macros' pin gaps. The fixes,
all in one run: the outline re-derived from the routed netlist at 52%
(372 rows, 100.44 um), a macro pitch of 12.096 um that widens each pin gap
to 3.736 um and keeps the M3 and M5 tracks aligned, a partial placement
blockage over the lower 40 rows of the band east of the bitmap macros,
removed after global placement, and a global-route reserve of 15% on M2
and 10% on M3 to M6.

.. list-table::
   :header-rows: 1

   * - slice
     - placed
     - clock tree
     - global route
     - final
   * - setup WNS / TNS at SS (ps)
     - +18.1 / 0
     - +5.0 / 0
     - +16.4 / 0
     - +33.5 / 0
   * - hold WNS at FF (ps)
     - -
     - +10.0
     - +4.7
     - +10.3
   * - overflow, router DRC
     - -
     - -
     - 0 (78 in run 02)
     - DRC 0
   * - cell area (um2)
     - 8,401
     - 8,812
     - 8,909
     - 8,909
   * - insertion, skew at SS (ps)
     - -
     - 276 to 343, 67
     - 289 to 366, 77
     - 261 to 333, 72
   * - insertion, skew at FF (ps)
     - -
     - 164 to 211, 48
     - 175 to 227, 52
     - 156 to 205, 49

SLVT is 9.3% of cells and hold buffers 3.37% of cell area. The last one
to three tracks of overflow came down only with the cut of the global
router's reserve, which loosens its model of the tracks.

Top clock
---------

The rows across the slice stack had been clipped, so the tree's repeaters
were legalized far from the delivery's clock pin. The rows of the channel
between slices 1 and 2 now stay whole, and five BUFx12f run along it. The
largest clock slew at a register fell from 1,318 ps to 38.3 ps. The top
tree reaches the slices' clock pins at 156 to 157 ps and the delivery's at
257.7 ps (plan: 245 ps); insertion to any sink is 405.6 to 492.5 ps at SS
(limit 595 ps), and skew across the block 86.8 ps at SS and 55.5 ps at FF
(limit 100 ps, plan 60 ps). After repair: setup +101.4 ps, hold +10.1 ps,
hold buffers 5.16% of the top's cell area. Global route then stopped at
pin access on the delivery's 34 south M5 scan pins, whose abstract has an
obstruction reaching 23 nm below the die edge; the delivery must be laid
out again on the new outline.

Sign-off of the slice
---------------------

Timing and the layout checks pass::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    FAIL  equiv        5 of 6 items passed
            fail registers: 431 of 10122 registers' next states differ from
            the synthesised netlist: u_admit.dropping, u_admit.fin_known_now, ...
    ERROR power        the workload test=workload fails on the final netlist:
            BENCH ERROR output flow 0 seq 24b89d39 lane 14: data 1f, expected 9f
    FAIL  structure    fail unread_input: scan_mode

Also passing: bench, coverage, clocks, sdc, constrained, exceptions,
placement, grid, macros, parasitics, corners and size. The run was stopped
before gatesim, drc and mutants had finished, once run 05 had found the
cause below.

The routed slice does not do what its RTL does, and the workload on the
final netlist shows it. The flow's own equivalence checker placed the
change: the resized placement (3_4) is equal to the synthesized netlist,
the clock-tree stage (4_1) is not, although that stage's repair now keeps
the logic (``-skip_pin_swap``; no cone was rebuilt). The stage also moves
the SRAM clock pins onto the register tree, builds the tree, repairs
timing and hold, and reorders the scan chains; run 05 found that the scan
reorder changes the function.
``scan_mode`` drives nothing inside the partition and is now listed under
``[[allow]]`` with that reason.

Pictures: ``pictures/r04_reasm_slice_routed.png``,
``pictures/r04_reasm_slice_congestion.png``,
``pictures/r04_reasm_engine_placed.png``.
