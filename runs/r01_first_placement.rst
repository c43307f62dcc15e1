Run 01: first placement of every level, FLOWS = 32
===================================================

Every level was synthesized at the slow corner and taken through global
placement on its designed floorplan, at the real clock (1.111 ns, 5% OCV,
33 ps setup uncertainty, ideal clocks). The RTL was that of commit 678c13d,
with FLOWS = 32. This run decided two things: the value of FLOWS, and the
widths of the west and delivery strips.

Size at first synthesis
-----------------------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - plan's estimate (cells)
   * - ``reasm_slice`` (each of four)
     - 52,726
     - 13,549
     - 8,089
     - 22,000
   * - ``reasm_delivery``
     - 14,003
     - 4,046
     - 2,376
     - 20,000
   * - ``reasm_engine`` own logic
     - 15,084
     - 4,284
     - 2,206
     - 11,000

With four slices that is about 240,000 cells against the 119,000 of the
plan. The slice's registers are mostly the 512-bit beat carried through the
input queue and P1 to P4, not the flow contexts, so the count falls slowly
with FLOWS. FLOWS = 16 gave 37,691 cells for the slice in the same flow
(about 180,000 in all), which comes nearest the planned size, so FLOWS was
set to 16. The macro count stays at 18 a slice, because a beat always
covers two rows that must sit in different banks.

Placement
---------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - rows filled
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - ``reasm_slice``
     - 213.84 x 117.72
     - 61.5%
     - -16.0
     - -56
     - ``rd_grant`` through a ten-stage ripple adder into ``notice_reads``
   * - ``reasm_delivery``
     - 43.2 x 488.97
     - 18.9%
     - -14.6
     - -16
     - ``notice_reads`` of slice 3 over the long wire into the skid buffer's
       outstanding-read adder
   * - ``reasm_engine``
     - 300.24 x 497.61
     - 23.1% (own rows)
     - +39
     - 0
     - counter increment (partitions by their placed views)

From the slice's path report::

     450.000  450.000 v input external delay
      21.381  471.381 v rd_grant (in)
     ...ten FAx1 carry stages with rebuffers...
      11.537 1068.701 ^ _060996_/Y (AOI21x1_ASAP7_75t_SL)
            1052.686   data required time
             -16.0     slack (VIOLATED)

The delivery strip of the plan (26 um) was crossed at its middle by 1,355
nets against about 1,220 vertical tracks, and its first global route
overflowed, so the strip was widened to 43.2 um. The west strip grew from 18
to 32.8 um, because about 1,000 nets of the beat cross its busiest row on
their way to the four slices. Both changes make the top about twice the
plan's 75,000 um2.

Pictures: ``pictures/r01_reasm_slice_placed.png``,
``pictures/r01_reasm_delivery_placed.png``,
``pictures/r01_reasm_engine_placed.png``.

Not checked in this run: clock tree, routing, hold, IR drop. The top's
figures rest on partition views of placed blocks without a clock tree, so
they are estimates.

Fixes that followed
-------------------

FLOWS = 16. In the slice, the count of ready reads became a register updated
each cycle instead of a ripple adder behind the grant, and the ``in_keep``
popcount left the input path (the project's synthesis had reported it at
-223 ps at FLOWS = 16). In the delivery, the grant decision became a plain
OR of the requests, and the output registers load through a clock gate so
that ``m_axis_tready`` meets one gate. Commit 1f1e951; run 02 shows the
result.
