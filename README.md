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

![Top level routed: west strip, four slices, delivery strip](runs/pictures/r06_reasm_engine_routed.png)

The design is **not signed off**. Every level is routed to GDS (run 06).
The slice and the delivery each gave SIGNOFF PASS in a whole sign-off run;
the top's whole run fails on the items listed under *Open* below. The RTL
is frozen (see the specification, *RTL freeze and outline*).

## Targets and results

Figures come from run 06 (see [runs/](runs/README.rst)), on layouts built
from commits 5410889 (slice), 9fa8f2c (delivery) and 12c22a0 (top); the
sign-off figures are in `runs/signoff.csv`. "Sign-off" marks the
`signoff` command's own figures, "script" one of the project's checks.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, setup | 1.111 ns, WNS >= 0 | slice +42.1 ps, delivery +44.8 ps, top +46.8 ps (sign-off) | run 06 |
| hold at FF | WNS >= 0 | slice +10.1 ps, delivery +11.9 ps, top +12.0 ps (sign-off) | run 06 |
| flat timing, both modes, SS and FF | WNS >= 0 | shift passes; func SS setup -12.7 ps (one delivery-to-port path), FF hold -4.3 ps (`s_axis` into T0) (script) | run 06 |
| ingress throughput | >= 460 Gb/s | 460.5 Gb/s (testbench workload) | sign-off bench, run 06 |
| testbench mutants | 85% of all, 70% in control logic | slice 93.3% and 100%, delivery 100% and 90%, top 96.7% and 90% | sign-off, run 06 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage, run 06 |
| insertion inside a partition | <= 350 ps | slice 333.5 ps SS, 205.0 ps FF; delivery 246.7 ps, 151.1 ps (script) | run 06 |
| skew within a partition | <= 80 ps (plan: 40 ps) | slice 30.0 ps SS, 24.9 ps FF; delivery 12.1 ps, 13.7 ps (script) | run 06 |
| insertion from `core_clk`, skew across the block | <= 595 ps, <= 100 ps | 506.7 ps and 58.2 ps at SS, 314.7 ps and 45.1 ps at FF (script, flat) | run 06 |
| clock net transition | <= 50 ps | partitions 48.8 ps and 41.7 ps; top trunk nets 65.7 ps (script) | run 06 |
| starting utilization | 52% | slice 51.8%, delivery 12.7%, block 38.1% (script) | run 06 |
| channels between partitions | <= 12 um | 6.048 um and 5.976 um (script) | run 06 |
| SLVT share | <= 35% of cells | slice 8.2%, delivery 12.4%, top 14.0% (script) | run 06 |
| hold buffers | < 10% slice, < 8% elsewhere | slice 3.4%, delivery 1.4%, top 8.3% (script) | run 06 |
| static IR drop | 2.5% top, 0.5% partition | slice 0.458%, delivery 0.372%, top 10.9% on VDD, 9.9% on VSS from the assumed bump array (sign-off) | run 06 |
| scan chains | <= 512 registers, flushed | 156 chains of 91 to 383 registers, all flushed (script) | run 06 |
| four-state reset | no unknown control output | every level passes (script) | run 06 |
| size | about 119,000 cells, 72 macros | 191,000 cells at synthesis (slice 40,953 x 4, delivery 13,467, top 13,761), 72 macros; the plan's size is corrected to this | synthesis |
| sign-off | SIGNOFF PASS at every level | slice PASS, delivery PASS, top FAIL (structure, crossings, ir, electrical; the first two since mended and passing alone) | run 06 |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its tests,
the protocol models (`make model`), the RTL at full size (frozen), the
testbench, synthesis of every level, the layout of every level to GDS
with the scripted ECO stage, the hand-off views (`make handoff`), and the
sign-off of both partitions.

Open, each in `signoff/pending` with its figure:

- The top's whole sign-off run failed on four checks. Two were its own
  configuration (crossing entries that named synchronizer instances, and
  `ahb_htrans[0]` unlisted as unread) and pass in a run of those checks
  alone since. Two stand: static drop of 10.9% on VDD and 9.9% on VSS
  against 2.5%, since 546 mW enters through M8 and M9 straps of 1.6 um at
  a 21.6 um pitch from one point a bump; and two pins of the beat's
  fan-out at 90.1 ps and 85.9 ps of slew against 80 ps after the ECO
  rerouted their nets. The whole run was not repeated (its DRC alone takes
  110 minutes).

- Starting utilization: the delivery strip (12.7%) and the block (38.1%)
  are sized by the wires that cross the strips, not by their cells. Only
  the slices start at 52%.
- The top's hold buffers, 8.3% of its cell area against 8%, nearly all on
  the `s_axis` inputs into T0.
- The top's clock trunk nets, 65.7 ps of transition at SS against 50 ps,
  on wires up to 150 um along the west strip.
- Flat timing: one functional path from the delivery to `m_axis_tkeep`
  12.7 ps short at SS, and `s_axis` into T0 4.3 ps short of hold at FF.
  The top's own sign-off, which times the partitions by their views, meets
  both.

Weaknesses found and not settled: survivors of the mutant draws that
cannot show at the ports (slice 3 and 13, delivery 106 and 108, top 17,
93 and 100; the records give the reasons). The interface leaves the
outcome open for a segment that races its flow's close and for a fin
offset below the head. Global routing at the top reads the clock trunks
far slower than extraction, so the top is routed with up to 48 tracks of
global-route overflow allowed at the gate (run 06 record); detailed
routing ends with no violations.

## Use

The test command is `make ci` (what `.ci/run` calls): lock, design and
testbench checks at every level with mutants and coverage at the top,
synthesis, placement and equivalence of the slice, the early sign-off of
every level, the floorplan and scan check of the placed slice, and the
self-test of the targets script.

| command | what it does |
|---|---|
| `make sim` | the testbench's runs on the RTL |
| `make model` | the two protocol models (needs the Debian package `rumur`) |
| `make synth-LEVEL` | synthesis of `reasm_slice`, `reasm_delivery` or `reasm_engine` |
| `make layout-LEVEL` | the layout of a level through every stage, the ECO and its views |
| `make eco-LEVEL` | the timing ECO on a level's routed database |
| `make handoff` | GDS, LEF, Liberty, netlist, parasitics and constraints of every level |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's checks |
| `make targets-LEVEL`, `clock-check-LEVEL`, `scanflush-LEVEL`, `xprop-LEVEL`, `flat-timing` | the project's own checks |

Required tools: the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), with their versions.
`build/` holds all results and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `reasm_pkg.sv` holds the sizes |
| `sim/` | simulation model of the SRAM macro |
| `tb/`, `tests/cases/` | the top-level testbench, the netlist benches, and the case files and bad inputs of the checks |
| `model/` | Python reference model and its tests; `model/murphi/` the protocol models |
| `doc/` | the specification (`plan.rst`), the interface, the integration notes, the review table, the protocol models |
| `constraints/` | SDC of each level: the flow's, and one per sign-off mode |
| `flow/`, `mk/` | layout scripts and settings of each level, and the make rules of the layout and the checks |
| `scripts/` | the project's own checks and the bump array of the top's drop analysis |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; the locked limits |
| `runs/` | the table of runs, a record of each, and layout pictures |
