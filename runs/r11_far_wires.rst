Run 11: the far wires, trials of the study's candidates
======================================================

Release 1.0 left the top's ``electrical`` item on a 'tool:' row: the
sign-off extracts each straight M7 wire to a far slice as one resistor
with its whole coupling at the far end, and read 324 beat pins over 80 ps
at SS (473 over the late change's 65 ps). This run measured that model on
trial wires, tried two of the study's candidates on every level, and
settled on repeating the shared beat across the near slice (*Far wires*
in the specification). All trials ran from a clone of main at four to ten
threads; the last one ran the RTL and layout files of commit 1a482a8.

Trial wires
-----------

``scripts/wire_trial.py`` extracts one M7 wire between two neighbours
with the sign-off's command, rules and via resistances and reads the
slew at the far pin at SS. It reproduces the release's worst wire: at
100.9 um of minimum wire from a BUFx24 it reads 90.5 ps where the sign-off
read 90.2 ps on slice 3's ``in_data[478]``. Some of its rows (rule,
width, neighbours, length, driver, far slew ps, driver slew ps, resistance
ohm, grounded and coupling capacitance fF):

.. code-block:: text

    min,0.032,0.064,0.064,100,BUFx24_ASAP7_75t_L,89.1,18.7,1416.9,3.35,23.77
    double_spacing,0.032,0.128,0.128,100,BUFx24_ASAP7_75t_L,42.9,16.1,1416.9,5.64,8.29
    wide_0p16,0.16,0.192,0.192,100,BUFx24_ASAP7_75t_L,35.0,16.1,1418.5,7.16,4.89

The resistance does not change with width, so only spacing helps. The
longest run at 60 ps is 79 um at minimum spacing and 123 um double-spaced.

Double spacing with the edge split anew (dropped)
-------------------------------------------------

With the beat over 100.224 um of the slice's edge and T1 under it, the
delivery under the read-out alone (116.640 x 34.560 um) placed at 80.0% of
its rows, over the floorplan check's 70%:

.. code-block:: text

    reasm_delivery: standard cells 3224 um2 in rows of 4031 um2 (80.0%)
    FAIL reasm_delivery: rows 80.0% full, over 70%

With the band row rearranged around a wide, low delivery (T1's registers
in the west 30.24 um, the delivery 187.488 um wide between two strips of
T1's rows for the beat's buffers), the delivery placed at 60% and closed
(setup +15.0 ps; its clock pin in the middle of its north edge, since from
the west edge its tree spread over 79.4 ps). The top's global route then
overflowed where the beat leaves T1's registers for the strips:

.. code-block:: text

    M2   ...  4 /  0 / 454
    M4   ...  2 /  0 / 295
    M6   ...  2 /  0 / 167
    Tightest area (44.5, 184.7) (46.7, 187.0) um: 169% of what detailed routing can fill

East of T1's registers the top has only the strips for horizontal wires,
since over the delivery it owns M7 alone. The candidate was dropped.

The shared beat repeated across the near slice
----------------------------------------------

The chosen revision gives the slice 616 outputs, ``beat_through``, which
repeat its shared beat inputs from M6 pins 39 to 44 um inside its band, and
the top connects slices 0 and 3 to the repeats of slices 1 and 2. Each
trial fixed the cause that the one before showed:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - trial
     - result
     - cause and fix
   * - BUFx12f on the read-out and on the repeats, and an enable to hold
       the far slices' copies at 0
     - slice placed at 70.6% of its rows
     - 616 AND gates and BUFx12f: the enable goes (the far slices' copies
       drive nothing), BUFx10 on the read-out, BUFx8 on the repeats
       (69.8%)
   * - repeat output delay 478 ps
     - slice setup -16.4 ps on the repeats
     - both ports count from the mean clock arrival, which the timer
       takes late at one and early at the other, 45 ps at SS: output
       delay 400 ps (+1.7 ps)
   * - repeats on the M7 tracks nearest the beat's pins
     - top global route: edges of capacity 0 beside the straps, 16 tracks
       over
     - the top has M7 alone over a slice: each bit gets a track of its own,
       clear of the straps
   * - read-out with a non-default spacing on its 1,254 nets
     - first global route 87,000 gcell edges over; the router dropped the
       rule from more than 1,000 nets
     - every other M7 track blocked over the near slices' read-out
       instead: global route 0 before and after repair
   * - repeats spread over the tracks, beat pins where release 1.0 had them
     - 5,400 M7 shorts in the far slices' channels, where every wire jogs
       to its pin
     - the beat's pins beside their bits' tracks
   * - tracks clear of the top's straps only (65% used)
     - capacity-0 edges at repeats 0.1 um from a strap
     - tracks 0.3 um clear of the top's straps and of the slice's M5
       straps (79% used), the far wires routed first on M5 to M7 as the
       beat's were in run 08
   * - blocked tracks over the read-out (the routed top)
     - sign-off electrical: 83 read-out pins over at SS, up to 172.4 ps;
       the wires went round through the channels, up to 160 um
     - blockages removed; the read-out routes as in release 1.0 with its
       stronger drivers, and its spacing stays open

The last configuration, which this record's commit holds:

.. code-block:: text

    reasm_slice: standard cells 8655 um2 in rows of 12463 um2 (69.4%)
    global route: overflow 1 tracks before repair, 0 after      (slice, 6 and 4 threads)
    global route: overflow 0 tracks before repair, 0 after      (top)
    [INFO DRT-0199]   Number of violations = 0.                 (top)
    signoff run signoff/reasm_engine.toml --only electrical,slack
    PASS  electrical   13 of 13 items passed, 120 s
            note: nothing fails under the pending row reasm_engine:electrical
    PASS  slack        36 of 36 items passed, 120 s

    signoff run signoff/reasm_engine_eco.toml -D root=build --only electrical,slack
    OPEN  electrical   9 of 13 items passed, 120 s
            fail slew/func/SS: 36 pins over; worst u_delivery/rd_data[335] 0.07885 ns (at most 0.06491)
    PASS  slack        36 of 36 items passed, 120 s

Every one of the 36 is a read-out pin of the delivery from slice 0 or 3; no
beat pin is over in either revision, where release 1.0 had 324 over 80 ps
and 473 over 65 ps.

One more trial after this record's figures put every far read-out bit on a
track of its own, two apart, with the slice's pin a track east of it and the
delivery's far pin on it, and blocked every other track over the near
slices' read-out. The slice and the delivery routed with no global overflow
(0 and 0 tracks) and the top's global route with none, but the top's detailed
route kept 280 M7 shorts through 17 iterations, most over slice 1's west part
between its repeats and its back edge, and was stopped. It is not in the
committed flow.

Figures
-------

From the layout flow's final reports, except where marked sign-off; the
late change's trial on each level (``make eco-revision-LEVEL``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - slice
     - delivery
     - top
   * - setup WNS at SS
     - +12.6 ps (release 1.0 run +23.5)
     - +32.8 ps
     - +105.9 ps (sign-off)
   * - hold WNS at FF
     - +10.6 ps
     - +11.3 ps
     - +11.7 ps (sign-off)
   * - rows full at placement, final
     - 69.4%, 74.7%
     - 67.6%, 70.5%
     - -
   * - SLVT, hold buffers
     - 10.5%, 5.97% (release 11.0%, 6.3%)
     - 1.0%, 2.86%
     - -
   * - global route overflow before, after repair
     - 1, 0
     - 0, 0
     - 0, 0
   * - late change's trial
     - 113 of 67,322 (0.168%)
     - 1 of 23,547 (0.004%)
     - 24 of 22,749 (0.105%)
   * - electrical, sign-off's extraction
     - -
     - -
     - base PASS; ECO revision 36 read-out pins over 65 ps at SS, worst 78.9 ps

Pictures
--------

.. image:: pictures/r11_reasm_engine_routed.png
   :alt: Top routed in the last trial: the repeats' wires start halfway up slices 1 and 2 and run on M7 to slices 0 and 3

.. image:: pictures/r11_reasm_slice_routed.png
   :alt: Slice routed in the last trial

Not done
--------

No whole sign-off of the new base and no release run: the next release run
builds and signs off both revisions from a clean clone. The top's congestion
map of this base was not drawn. The far slices'
read-out keeps no spacing to its neighbours yet. The sign-off's extraction
of the top was read only for ``electrical`` and ``slack``; drop, DRC and
the project's own checks were not run on these trials.
