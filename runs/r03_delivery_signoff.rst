Run 03: first full sign-off of the delivery partition
====================================================

The routed delivery of run 02 (RTL 1f1e951, flow 27b512d) went through a
whole ``signoff run signoff/reasm_delivery.toml``. The testbench checks
(bench, coverage, mutants, gate-level simulation, power and IR, which need
the workload's activity) did not build, because the working tree held a
testbench edit in progress; they say nothing about the design. Of the
rest, timing and the layout checks pass, and the netlist no longer matches
its RTL::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  equiv        3 of 5 items passed
            fail registers: 60 of 4039 registers' next states differ from the
            synthesised netlist: u_skid.fifo[0][226], u_skid.fifo[0][242], ...
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst m_axis_tdata[65] 0.08594 ns
    FAIL  structure    5 of 6 items passed
            fail unread_input: 33 unread inputs not listed under [[allow]]
    figures: setup_slack_ns=0.037044 hold_slack_ns=0.010634 cell_area_um2=4101.7

Equivalence
-----------

The equivalence checker of the flow gave the same answer on the netlists of
the stages: the resized placement (3_4) is equal to the synthesized
netlist, the clock-tree stage (4_1) is not. Its diagnosis named cells that
the timing repair after the tree had made when it rebuilt 320 cones of
logic (the log lines are kept in ``tools/log_excerpts.rst``).

The repair now keeps the logic and its pin order (``SKIP_PIN_SWAP = 1`` in
``flow/common.mk``). With that, the delivery's clock-tree stage was run
again: the global route that followed had one track of overflow on one
gcell edge at the west pin column (slice 3's read data) and -15.4 ps of
setup, so detailed routing was not started, as the project's rule says.
The routed layout and GDS of run 02 therefore still stand, with the
equivalence failure above. Run 05 later traced the change to the scan
reorder after the tree, not to the rebuilt cones.

Other items
-----------

- Unread inputs: byte 71 of each slice's 72-byte read (the realigner
  shifts by at most seven bytes) and ``scan_mode``, which drives nothing in
  the partition. They are now listed under ``[[allow]]`` with that reason.
- ``m_axis_tdata[65]`` leaves the partition at 86 ps of transition against
  80 ps; the port's driver needs upsizing in the flow.
- ``record`` needs ``runs/signoff.csv``, written once a run passes.
