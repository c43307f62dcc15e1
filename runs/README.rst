Runs
====

One row for each level of each run that decided something. Setup figures
are at SS with 5% OCV and 33 ps uncertainty, hold at FF, both from the
flow's reports unless the record says sign-off. Area is standard-cell area
without macros. A dash means the stage did not measure it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `01 <r01_first_placement.rst>`_
     - 678c13d
     - slice (FLOWS = 32)
     - global placement
     - -16.0
     - -56
     - -
     - -
     - -
     - 8,089 (synthesis)
   * - 01
     - 678c13d
     - delivery
     - global placement
     - -14.6
     - -16
     - -
     - -
     - -
     - 2,376 (synthesis)
   * - 01
     - 678c13d
     - top
     - global placement
     - +39
     - 0
     - -
     - -
     - -
     - 2,206 (synthesis)
   * - `02 <r02_partitions_to_gds.rst>`_
     - 27b512d
     - slice
     - GDS
     - +34.6
     - 0
     - +10.1
     - 78 at global route
     - 0
     - 8,876
   * - 02
     - 27b512d
     - delivery
     - GDS
     - +17.0
     - 0
     - +10.7
     - 0
     - 0
     - 4,102
   * - 02
     - 27b512d
     - top
     - clock tree
     - -91.2
     - -113
     - -24.8
     - -
     - -
     - 4,534
   * - `03 <r03_delivery_signoff.rst>`_
     - 27b512d
     - delivery
     - sign-off
     - +37.0 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0
     - 4,102
   * - `04 <r04_slice_outline_and_equivalence.rst>`_
     - 640b787
     - slice
     - GDS, sign-off
     - +33.5
     - 0
     - +10.3
     - 0
     - 0
     - 8,909
   * - 04
     - 640b787
     - top
     - clock tree
     - +101.4
     - 0
     - +10.1
     - -
     - -
     - -
   * - `05 <r05_scan_reorder_fix.rst>`_
     - 6e943e4
     - slice
     - global route
     - +16.1
     - 0
     - +10.3
     - 1
     - -
     - -
   * - 05
     - 6e943e4
     - delivery
     - GDS
     - +21.7
     - 0
     - +9.7
     - 0
     - 0
     - 3,960
   * - `06 <r06_every_level_routed.rst>`_
     - 5410889
     - slice
     - GDS, sign-off PASS
     - +42.1 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 8,929
   * - 06
     - 9fa8f2c
     - delivery
     - GDS, ECO, sign-off PASS
     - +44.8 (sign-off)
     - 0
     - +11.9 (sign-off)
     - 0
     - 0
     - 4,083
   * - 06
     - 12c22a0
     - top
     - GDS, ECO, sign-off
     - +46.8 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 2 at global route
     - 0
     - 4,078
   * - `07 <r07_global_route.rst>`_
     - 9af7432
     - top (run-06 floorplan)
     - detailed route
     - +10.2
     - 0
     - +8.8
     - 0 before repair, 10 after
     - 0
     - 4,015
   * - `07 <r07_power_grid.rst>`_
     - 82eebfe
     - top (run-06 layout, grid redrawn)
     - static drop only
     - -
     - -
     - -
     - -
     - -
     - -
   * - `07 <r07_eco_trial.rst>`_
     - 57ff2af
     - ECO revision (run-06 databases)
     - ECO, partial sign-off
     - see record
     - 0
     - see record
     - -
     - -
     - -
   * - `08 <r08_outline_at_52.rst>`_
     - 458b5d2
     - slice
     - GDS, ECO, sign-off PASS
     - +32.1 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 7 before repair, 5 after
     - 0
     - 9,076
   * - 08
     - 458b5d2
     - delivery
     - GDS, ECO, sign-off PASS
     - +55.4 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0
     - 3,422
   * - 08
     - 458b5d2
     - top
     - GDS, ECO, sign-off
     - +95.9 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 8 before repair, 6 after
     - 0
     - 3,419
   * - `09 <r09_release.rst>`_
     - 80c2d35
     - slice
     - release run: GDS, ECO, sign-off PASS
     - +31.9 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 7 before repair, 5 after
     - 0
     - 9,076
   * - 09
     - 80c2d35
     - delivery
     - release run: GDS, ECO, sign-off PASS
     - +23.1 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 0
     - 0
     - 3,406
   * - 09
     - 80c2d35
     - top
     - release run: GDS, ECO, sign-off OPEN (tool item)
     - +49.5 (sign-off)
     - 0
     - +14.0 (sign-off)
     - 0
     - 0
     - 3,712
   * - 09
     - 80c2d35
     - slice, ECO revision
     - release run: sign-off PASS
     - +29.5 (sign-off)
     - 0
     - +6.8 (sign-off, 10 ps uncertainty)
     - -
     - 0
     - 9,082
   * - 09
     - 80c2d35
     - delivery, ECO revision
     - release run: sign-off OPEN (tool items)
     - +23.1 (sign-off)
     - 0
     - +6.5 (sign-off, 10 ps uncertainty)
     - -
     - 0
     - 3,406
   * - 09
     - 80c2d35
     - top, ECO revision
     - release run: sign-off OPEN
     - +49.6 (sign-off)
     - 0
     - +9.0 (sign-off, 10 ps uncertainty)
     - -
     - 0
     - -
   * - `10 <r10_release.rst>`_
     - 59acd0b
     - slice
     - release 1.0 run: GDS, ECO, sign-off PASS
     - +23.5 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 1 before repair, 1 after
     - 0
     - 9,242
   * - 10
     - 59acd0b
     - delivery
     - release 1.0 run: GDS, ECO, sign-off PASS
     - +23.1 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 0
     - 0
     - 3,406
   * - 10
     - 59acd0b
     - top
     - release 1.0 run: GDS, ECO, sign-off OPEN (tool item)
     - +101.6 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 0
     - 0
     - 3,652
   * - 10
     - 59acd0b
     - slice, ECO revision
     - release 1.0 run: sign-off PASS
     - +23.6 (sign-off)
     - 0
     - +6.6 (sign-off, 10 ps uncertainty)
     - -
     - 0
     - 9,250
   * - 10
     - 59acd0b
     - delivery, ECO revision
     - release 1.0 run: sign-off OPEN (tool items)
     - +23.1 (sign-off)
     - 0
     - +6.5 (sign-off, 10 ps uncertainty)
     - -
     - 0
     - 3,406
   * - 10
     - 59acd0b
     - top, ECO revision
     - release 1.0 run: sign-off OPEN
     - +101.7 (sign-off)
     - 0
     - +5.9 (sign-off, 10 ps uncertainty)
     - -
     - 0
     - -
   * - `11 <r11_eco_signoff_items.rst>`_
     - 59acd0b (layouts)
     - delivery, ECO revision
     - sign-off items frozen, goals and sdc retried: OPEN (tool items)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `11 <r11_mutant_proofs.rst>`_
     - dbecc8e
     - slice, delivery, top
     - mutant proofs: top 17, delivery 106 and 108 proved under their rules, slice 13 for every read with bytes, top 93 shown only where the RTL departs from the interface
     - -
     - -
     - -
     - -
     - -
     - -
   * - `11 <r11_far_wires.rst>`_
     - 1a482a8
     - slice (beat repeated for the far slice)
     - trial to GDS and the late change
     - +12.6
     - 0
     - +10.6
     - 1 first route, 0 final
     - 0
     - 9,304
   * - 11
     - 1a482a8
     - delivery
     - trial to GDS and the late change
     - +32.8
     - 0
     - +11.3
     - 0
     - 0
     - 3,412
   * - 11
     - 1a482a8
     - top
     - trial to GDS; sign-off electrical PASS (base), 36 pins over 65 ps (ECO)
     - +105.9 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0
     - 3,687
   * - `12 <r12_release.rst>`_
     - 2cff5b0
     - slice
     - release run, stopped at the slice: sign-off FAIL (ir 0.543%, shift slack -149 ps on beat_through)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 12
     - f0bbee6
     - slice
     - release 1.1 run: GDS, ECO, sign-off PASS
     - +22.8 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0 before repair, 0 after
     - 0
     - 9,264
   * - 12
     - f0bbee6
     - delivery
     - release 1.1 run: GDS, ECO, sign-off PASS
     - +52.5 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 3,412
   * - 12
     - f0bbee6
     - top
     - release 1.1 run: sign-off OPEN (electrical, 1 pin)
     - +100.8 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 0
     - 0
     - 3,611
   * - 12
     - f0bbee6
     - top, ECO revision
     - release 1.1 run: sign-off OPEN (electrical, 49 pins)
     - +100.7 (sign-off)
     - 0
     - +5.1 (sign-off, 10 ps uncertainty)
     - -
     - 0
     - 3,612
   * - 12
     - ded9541
     - top (spacing trial)
     - far read-out spaced after detailed route: sign-off electrical PASS (base), 4 pins over 65 ps (ECO constraints)
     - +100.3 (sign-off)
     - 0
     - +8.2 (sign-off)
     - -
     - 0
     - -
   * - `13 <r13_mutant_survivors.rst>`_
     - 1630c0c
     - top
     - mutant survivors: 1 caught by a new case, 97 proved under P1's byte rule, 102 (top 100) equivalent again, 94 (top 93) proved under the slice's facts on closed flows
     - -
     - -
     - -
     - -
     - -
     - -
   * - `14 <r14_release.rst>`_
     - f0bbee6's RTL, 38b79f0's constraints
     - top (release 1.1 rebuilt, four threads)
     - shift-mode hold across the domains restored: flat shift hold -129.1 ps FF, -200.1 ps SS before, +11.1 ps FF after repair
     - +102.7
     - 0
     - +11.1
     - 0
     - 0
     - 3,642
   * - 14
     - working tree before 22fe551
     - top (trial A)
     - new RTL, read-out pins clear of the straps, kept output buffers, six threads: GDS; sign-off electrical 2 pins over 80 ps (one net)
     - +76.3 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0
     - 3,712
   * - 14
     - a00fcec
     - top
     - first release run: sign-off FAIL (electrical, far read-out pin 90.0 ps); stopped
     - -
     - -
     - -
     - 0
     - 0
     - -
   * - 14
     - 6b233e3
     - slice
     - release 1.2 run: GDS, ECO, sign-off PASS
     - +8.9 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 1 before repair, 0 after
     - 0
     - 9,436
   * - 14
     - 6b233e3
     - delivery
     - release 1.2 run: GDS, ECO, sign-off PASS
     - +50.6 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 3,404
   * - 14
     - 6b233e3
     - top
     - release 1.2 run: sign-off PASS
     - +70.6 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 3,637
   * - 14
     - 6b233e3
     - top, ECO revision
     - release 1.2 run: sign-off OPEN (electrical, 1 pin)
     - +70.9 (sign-off)
     - 0
     - +4.5 (sign-off, 10 ps uncertainty)
     - -
     - 0
     - 3,639
