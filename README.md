# gemsbok-tre

gemsbok-tre is a TCP segment reassembly engine for one 400GbE port, built in
ASAP7 for a 900 MHz core clock. It takes one 512-bit AXI4-Stream beat a
cycle from the parser, places each payload byte by its sequence number in a
512-byte ring of its flow, and sends every flow's contiguous prefix, in
order, to the inspection engine on a second 512-bit stream. Four hardened
slices of 16 flows each hold the rings in 18 SRAM macros apiece, a hardened
delivery partition merges and realigns what they release, and the top holds
the ingress registers, steering, the AHB-Lite registers and the clock-domain
crossings.

![Top level placed: west strip, four slices, delivery strip](runs/pictures/r04_reasm_engine_placed.png)

The design is **not signed off**. Every level is placed. The delivery is
routed to GDS and its final netlist is proved equal to its RTL; the slice
has its clock tree, proved equal, and stops at global route on one track
of overflow; the top has its clock tree and is not routed.

## Targets and results

Figures come from the run named in each row (see [runs/](runs/README.rst))
and the commit given there. "Flow" marks the layout flow's own report, not
sign-off.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, setup | 1.111 ns, WNS >= 0 | delivery +46.0 ps (sign-off); slice +16.1 ps at global route (flow); top +101.4 ps after its clock tree (flow) | runs 04 and 05 |
| hold at FF | WNS >= 0 | delivery +9.7 ps (sign-off); slice +10.3 ps at global route, top +10.1 ps after its tree (flow) | runs 04 and 05 |
| placed WNS at SS, every level (trial netlist) | no worse than -56 ps | slice +18.1 ps, delivery +7.5 ps, top +96.8 ps | runs 02 and 04 |
| ingress throughput | >= 460 Gb/s | 460.5 Gb/s (testbench workload) | bench, d5e2c25 |
| testbench mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 (survivors listed below) | sign-off mutants, testbench of f3eb685 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage, d5e2c25 |
| insertion inside a partition | <= 350 ps | slice 261 to 333 ps, delivery 188 to 225 ps (flow, SS) | runs 02 and 04 |
| skew within a partition | <= 80 ps | slice 72 ps at SS, 49 ps at FF; delivery 34 ps (flow) | runs 02 and 04 |
| insertion from core_clk, skew across the block | <= 595 ps, <= 100 ps | 405.6 to 492.5 ps, 86.8 ps at SS (top after its tree, flow) | run 04 |
| clock net transition | <= 50 ps | slice and delivery: the sign-off clocks check passes; top 38.3 ps at registers (flow) | runs 04 and 05 |
| starting utilization | 52% | slice 51.8% (372 rows); the top's strips are sized by wiring | run 04 |
| channels between partitions | <= 12 um | 6.05 um and 5.98 um | run 02 |
| SLVT share | <= 35% of cells | slice 9.3%, delivery 10.8% (routed); top 24.5% (synthesis) | runs 02 and 04 |
| hold buffers | < 10% slice, < 8% elsewhere | slice 3.4%, delivery 1.0%, top 5.2% after its tree (flow) | runs 02 and 04 |
| static IR drop | 2.5% top, 0.5% partition | delivery 0.368% VDD, 0.424% VSS (sign-off); slice and top not measured | run 05 |
| size | about 119,000 cells, 72 macros | 191,000 cells at synthesis (slice 40,953 x 4, delivery 13,467, top 13,761), 72 macros | synthesis, 1f1e951 |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | delivery: 26 checks pass, and the only failure was a pending row for record that nothing failed under any more (row removed; the run was not repeated); slice and top not reached | run 05 |

## What is closed and what is open

Closed: the specification (doc/), the reference model and its tests, the
protocol models (`make model`, no error found), the RTL at full size, the
testbench (twelve runs pass on the RTL, 100% of lines and branches
covered), synthesis of every level, placement of every level within the
trial target, and the delivery routed to GDS with no router violations and
proved equal to its RTL.

Open, each with its figure in the table above or in `signoff/pending`:
the slice's global route (one track of overflow on one gcell edge, so no
detailed routing yet, run 05); a repeat of the delivery's sign-off on the cleaned pending list; the delivery and the top laid out
again on the top's new outline, and the top routed; IR drop of the slice
and the top; and the
size, which is 1.6 times the planned cell count at the smallest accepted
FLOWS.

Weaknesses found and not yet settled: three mutants survive, and none of
them can show at the ports: a slice's read count that a closed flow's beat
cancels, a payload write enable whose mask is zero whenever it is off, and
the reset value of the core's policy table, which a reload always replaces
before `s_axis_tready` rises. The delivery's own draw of mutants leaves two
survivors in the arbiter's round-robin pointer, which need a better test.
The interface leaves the outcome open for a segment that races its flow's close and for a fin
offset below the head, and the protocol models check a stricter rule for
the latter than the RTL keeps.

## Use

The test command is `make ci` (what `.ci/run` calls): lock, design and
testbench checks at every level, synthesis, placement and equivalence of
the slice, the early sign-off check of every level, and the floorplan and
scan check of the placed slice.

| command | what it does |
|---|---|
| `make sim` | the testbench's twelve runs on the RTL |
| `make model` | the two protocol models (needs the Debian package `rumur`) |
| `make synth-LEVEL` | synthesis of `reasm_slice`, `reasm_delivery` or `reasm_engine` |
| `make layout-LEVEL` | the layout of a level through every stage to GDS |
| `make equiv-reasm_slice` | proves the slice's last netlist equal to its RTL |
| `make signoff` | every level through layout and the full sign-off run |

Required tools: the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), with their versions.
`build/` holds all results and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `reasm_pkg.sv` holds the sizes |
| `sim/` | simulation model of the SRAM macro |
| `tb/`, `tests/cases/` | the top-level testbench and the case files it replays |
| `model/` | Python reference model and its tests; `model/murphi/` the protocol models |
| `doc/` | the specification (`plan.rst`), the interface, the review table, the protocol models |
| `constraints/` | SDC of each level: the flow's, and one per sign-off mode |
| `flow/`, `mk/` | layout scripts and settings of each level |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; the locked limits |
| `runs/` | the table of runs, a record of each, and layout pictures |
