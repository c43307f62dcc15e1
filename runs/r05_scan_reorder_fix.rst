Run 05: the scan reorder moved functional loads; the delivery routed and equal to its RTL
========================================================================================

Runs 03 and 04 left routed partitions that no longer matched their RTL
after the clock-tree stage. The flow's equivalence check had placed the
change inside that stage, and run 03 had suspected the repair's rebuilt
cones of logic. That suspicion did not hold: with the repair keeping the
logic, run 04's slice still differed.

Cause
-----

A comparison of the netlists before and after the stage, following every
net back through buffers and inverters, found no cell added or removed
except buffers, and twelve functional pins driven by another register
than before, besides the scan inputs. For example, buffer ``rebuffer7300``
was driven by the QN of ``u_input.g_entry[5].entry_q[564]`` and fed both
an OA222 of the datapath and the chain's way to ``scan_out``; after the
stage it hung on ``u_input.g_entry[0].entry_q[564]``. The scan reorder
after the tree moved each chain's tail (the cell toward ``scan_out``) from
the old last register to the new one, and where the repair had made that
cell drive functional loads too, those loads moved with it.

Fix
---

``flow/scan_reorder.tcl`` now puts the clock leaf that holds a chain's last
register last in the new order, so every chain ends on the register it
ended on, and the tail never moves; the script stops with an error if a
chain's end would change. The number of leaves along the chains is the
same as before (2,198 in the slice). The slice's clock-tree stage then
proves equivalent to the synthesized netlist (setup +4.1 ps, hold
+10.0 ps at that stage).

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - overflow
     - equivalence with synthesis
   * - ``reasm_slice``
     - global route
     - +16.1
     - +10.3
     - 1 track on 1 gcell edge
     - clock-tree stage equivalent
   * - ``reasm_delivery``
     - final
     - +21.7
     - +9.7
     - 0
     - equivalent (final netlist)

The delivery (clock tree, global and detailed route, fill and GDS again
from its run-02 placement, so on its old outline of 43.2 x 411.21 um) has
3,960 um2 of cells, 495 hold buffers (1.0%) and 11.7% SLVT. Its whole
sign-off run on this layout passed every check that judges the design::

    PASS  slack        30 of 30 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  equiv        fail pending/*: nothing fails under the pending row
                       reasm_delivery:equiv: remove the row
    figures: power_mw=14.438 setup_slack_ns=0.046032 hold_slack_ns=0.009733
    SIGNOFF FAIL reasm_delivery (not signed off): 23 passed; failed: equiv,
    rtl, electrical; open: record

Equivalence with synthesis and with the RTL, and the electrical check,
failed only because the pending rows of run 03 still said they would: the
design itself now passes them, and the rows are gone. ``record`` needs a
run with ``--record``. Sign-off setup slack is +46.0 ps and hold slack
+9.7 ps; the partition draws 14.4 mW on the workload, and its static drop
is 0.368% on VDD and 0.424% on VSS against its 0.5% share. The mutants drawn in the delivery's own logic
leave two survivors in the arbiter's round-robin pointer.

The slice's global route came out with one track of overflow on one gcell
edge at the lower edge of the band, near the bitmap macros, so detailed
routing was not started, as the project's rule says. Its last routed
database (run 04) still has the moved loads and is not to be used.

The repair after the tree still keeps the logic (``SKIP_PIN_SWAP = 1``),
which run 03's suspicion introduced; it is no longer known to be needed.

A second whole run with ``--record`` wrote ``runs/signoff.csv``, and all 26
checks that judge the design passed, equivalence and electrical included::

    SIGNOFF FAIL reasm_delivery (not signed off): 26 passed; failed: record
            fail pending/*: nothing fails under the pending row
            reasm_delivery:record: remove the row

That row is now removed. The run was not repeated on the cleaned list
within this session, so the delivery's SIGNOFF PASS is expected but not
yet seen. Its mutants draw left four survivors in control logic (the
arbiter's round-robin pointer, a fin flag in the skid buffer's discard,
and a reset term of the merge register), within the bar but still owed a
better test.
