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

![Top level routed: four slices, the band row of T1 and the delivery between slices 1 and 2, the west strip; the beat runs on M7 over slices 1 and 2](runs/pictures/r09_reasm_engine_routed.png)

The block is delivered in two revisions: the **base**, signed off to the
locked limits, and the **ECO revision** for the next stepping, a timing
ECO of the base under a stricter method (10 ps of hold uncertainty at SS
and FF, 65 ps of data transition), with the outline, pins, macros and clock
tree frozen. The release run, one `make signoff` from a clean clone at
commit 80c2d35, rebuilt every level of both revisions to GDS and signed
them off (`runs/r09_release.rst`). The slice (both revisions) and the
delivery (base) gave SIGNOFF PASS; the top's base gave SIGNOFF OPEN, 28
checks passing and electrical open on a 'tool:' item; the delivery's ECO
revision SIGNOFF OPEN on two items of the sign-off command's own. The
top's base fails one of the project's checks: flat timing at SS misses
setup by 10.1 ps on one scan output in the functional mode. The top's
ECO revision gave SIGNOFF OPEN, 28 checks passing, electrical open on the
listed 65 ps miss and levels on the delivery's open revision.
**Release 1.0 is not declared**: the run is recorded, but not every level
of both revisions is signed off, and the open items below stand.

## Targets and results

Figures come from the release run (run 09, commit 80c2d35, `make -k -j4
signoff THREADS=4 SIGNOFF_ARGS=--record` from a clean clone, 4 h 11 min);
the sign-off figures are in `runs/signoff.csv`. "Sign-off" marks the
`signoff` command's own figures, "script" one of the project's checks. The
ECO column gives the ECO revision under its own constraints.

| target | limit | base | ECO revision |
|---|---|---|---|
| outline | die area 93,700 to 97,400 um2, 52% starting utilization | 235.872 x 412.560 um, 97,311 um2; cells and macros at synthesis 51.0% (script) | the same (frozen) |
| setup at SS | 1.111 ns with 33 ps uncertainty and 5% OCV, WNS >= 0 | slice +31.9 ps, delivery +23.1 ps, top +49.5 ps (sign-off) | slice +29.5 ps, delivery +23.1 ps, top +49.6 ps (sign-off) |
| hold at FF (and SS) | base 5 ps uncertainty, ECO 10 ps; WNS >= 0 | slice +11.8 ps, delivery +11.5 ps, top +14.0 ps (sign-off) | slice +6.8 ps, delivery +6.5 ps, top +9.0 ps (sign-off) |
| flat timing, both modes, SS and FF | WNS >= 0 | func SS setup -10.1 ps (one end: `scan_out[129]`, from the delivery's chain tail through the top's hold buffers); func FF hold +11.7 ps, setup +246.3 ps; shift passes at SS and FF (script) | func SS setup -10.1 ps on the same path; func FF hold +6.7 ps with 10 ps uncertainty; shift passes (script) |
| data transition | base 80 ps (Liberty's limits where lower), ECO 65 ps | slice, delivery pass; top: sign-off 237 beat pins over (up to 102.5 ps, extraction item in `signoff/pending`); the project's check on the layout tool's extraction: no pin over, least margin 5.1 ps SS, 10.8 ps FF (script) | slice, delivery pass (sign-off and script); top: 28 beat pins of slices 0 and 3 over their limits at SS, 4 at FF (script, layout tool's extraction, up to 72.0 ps); the sign-off reads 546 pins over at SS, up to 102.7 ps, on its own extraction (`signoff/pending`) |
| clock net transition | <= 50 ps | slice 46.5 ps SS, delivery 45.0 ps, top 46.5 ps SS, 34.4 ps FF (script) | slice 46.6 ps, delivery 45.0 ps, top 46.6 ps SS, 34.4 ps FF (script) |
| insertion inside a partition | <= 350 ps | slice 334.3 ps SS, 198.4 ps FF; delivery 208.8 ps, 121.5 ps (script) | slice 334.3 ps, 198.5 ps; delivery the same (script) |
| skew within a partition | <= 80 ps (plan: 40 ps) | slice 28.1 ps SS, 23.2 ps FF; delivery 10.6 ps, 9.0 ps (script) | slice 28.1 ps, 23.3 ps; delivery the same (script) |
| insertion from `core_clk`, skew across the block | <= 595 ps, <= 100 ps | 438.4 ps and 31.1 ps at SS, 265.7 ps and 28.6 ps at FF (script, flat) | 438.5 ps and 31.1 ps at SS, 265.8 ps and 28.7 ps at FF (script, flat) |
| starting utilization | block 52%; partitions as planned | block 51.0%; slice 56.7% (planned 56.7%); delivery 47.7% (planned 47.7%) (script) | the same |
| SLVT share | <= 35% of cells | slice 9.8%, delivery 1.0%, top 0.9% (script) | slice 9.9%, delivery 1.0%, top 0.9% (script) |
| hold buffers | < 10% slice, < 8% elsewhere | slice 4.7%, delivery 3.0%, top 4.6% (script) | slice 4.7%, delivery 3.0%, top 4.6% (script) |
| ECO changes | <= 3% of a partition's instances | - | slice 201 of 65,055 (0.309%), delivery 0 of 23,711, top 22 of 23,072 (0.095%) (script; `signoff/pending` for the sign-off's count) |
| ingress throughput | >= 460 Gb/s | 460.5 Gb/s (testbench workload, sign-off bench) | the same |
| testbench mutants | 85% of all, 70% in control logic | top (drawn over every module) 96.7% and 90% in control logic (sign-off) | the same RTL |
| coverage | 90% of lines and branches | 100% and 100% (sign-off) | the same RTL |
| power | (reported) | slice 48.1 mW (37.1 mW in its 18 macros), delivery 12.6 mW, block 221.7 mW (205.2 mW in the 72 macros) (estimates: typical-only SRAM view) | slice 48.2 mW, delivery 12.6 mW, block 221.7 mW |
| static IR drop | 2.5% top, 0.5% partition | slice 0.475%, delivery 0.326%, top 1.66% (worst rail, estimates, from the assumed bump array) | slice 0.475%, delivery 0.326%, top 1.66% |
| scan chains | <= 512 registers, flushed | 156 chains: slice 32 of 316 to 317, delivery 16 of 252 to 253, top's own chains included, 156 chains of 91 to 383; all flushed (script) | all flushed (script) |
| four-state reset | no unknown control output | every level passes (script) | every level passes (script) |
| size | about 119,000 cells, 72 macros | 191,000 cells at synthesis (slice 41,076 x 4, delivery 13,479, top 13,727), 72 macros; the plan's size is corrected to this | the same |
| sign-off | SIGNOFF PASS at every level | slice PASS (27 checks), delivery PASS (26), top OPEN (28 pass; electrical open on its 'tool:' item) | slice PASS (29), delivery OPEN (26 pass; `frozen`, `goals`: tool items), top OPEN (28 pass; electrical and levels open on listed items) |


## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its tests,
the protocol models (`make model`), the RTL at full size (frozen since its
outline, with the SRAM clock gates added for the static drop), the
testbench, synthesis of every level, the layout of every level to GDS on
the outline of the die-area goal, the base ECO stage, the ECO revision's
stage and sign-off configurations, the hand-off views of both revisions
(`make handoff`), the integration notes (`doc/integration.rst`), and the
release run.

Signed off by the sign-off command in the release run: `reasm_slice`
(SIGNOFF PASS, 27 checks), `reasm_slice` ECO revision (SIGNOFF PASS, 29
checks) and `reasm_delivery` (SIGNOFF PASS, 26 checks). The project's own checks pass on the slice and the delivery in both revisions (targets, scan flush, reset, clock, electrical); at the top all pass but flat timing's setup at SS (-10.1 ps, above), in both revisions, and, in the ECO revision, the electrical check at 65 ps.

Open, each in `signoff/pending` with its figure, or below:

- Flat timing at SS, both revisions: setup -10.1 ps at `scan_out[129]` in the
  functional mode, on the path from the delivery's scan chain tail through
  three hold buffers of the top's; each level's own timing passes (top
  +49.5 ps). Found by the release run; no attempt made yet.
- Top, base: the sign-off's electrical item on the beat's wires to slices
  0 and 3 (237 pins, up to 102.5 ps at SS), where the sign-off's extraction
  lumps each 95 um M7 wire's coupling at its far end; the layout tool's
  extraction of the same wires reads at most 71.6 ps (a 'tool:' row; the
  project's electrical check stands in).
- Top, ECO revision: 28 beat pins of slices 0 and 3 over 65 ps, up to
  72.0 ps, on straight 95 um M7 wires from BUFx24 drivers under their
  pins. The revision may not move pins or add rows in the channels; three
  attempts and their figures are in `signoff/pending` and run 09's record.
  The top's ECO levels check also counts the delivery's open revision.
- Delivery, ECO revision: nothing to repair, so its layout is the base's,
  which the sign-off's change check refuses to compare ('tool:' rows
  `frozen` and `goals`; the own change count gives 0 changes).
- The sign-off's change count takes a Vt swap as a resize, and the ECO's
  clock entries of 10 ps do not bind ahead of the locked 5 ps ('tool:'
  rows; the own count and the revision's constraints stand in).
- Global routing of the slice: its final route keeps one track over the
  derated capacity on 5 edges after repair (7 before), with free tracks on
  every one, in the logic band over the bitmap macros, which global
  placement fills to 75%; it is routed with that allowance
  (`mk/layout.mk`) and detailed routing ends with no violations. The top
  routes with no overflow and keeps no allowance.
- The top's congestion map of the release run was not drawn: the picture
  program's own global route of the top did not end within 40 minutes.

Weaknesses found and not settled: mutant survivors slice 13, delivery 106
and 108, and top 17 and 93, whose equivalence runs gave no answer or a
difference under inputs the engine never produces (`runs/r07_mutant_survivors.rst`);
slice 3 and top 100 are proved equivalent. A fin offset below the head
loses the bytes already released above it (settled in the interface as the
RTL does it).

## Use

The test command is `make ci` (what `.ci/run` calls): lock, design and
testbench checks at every level with mutants and coverage at the top,
synthesis, placement and equivalence of the slice, the early sign-off of
every level, the floorplan and scan check of the placed slice, and the
self-tests of the targets script and the ECO change count. It passed at
80c2d35 in a clean clone with an empty HOME (8 of 8 steps, 22 minutes).

| command | what it does |
|---|---|
| `make sim` | the testbench's runs on the RTL |
| `make model` | the two protocol models (needs the Debian package `rumur`) |
| `make synth-LEVEL` | synthesis of `reasm_slice`, `reasm_delivery` or `reasm_engine` |
| `make layout-LEVEL` | the layout of a level through every stage, the base ECO and its views |
| `make eco-revision-LEVEL` | the ECO revision of a level on its base layout (the top on its partitions' ECO views) |
| `make eco-before-LEVEL`, `eco-table-LEVEL` | the base timed by the ECO revision's method, and the table of before and after |
| `make handoff` | GDS, LEF, Liberty, netlist, parasitics, constraints and database of every level, both revisions, with a manifest |
| `make signoff` | every level of both revisions from a clean checkout to GDS, the sign-off command and the project's checks |
| `make targets-LEVEL`, `clock-check-LEVEL`, `electrical-check-LEVEL`, `scanflush-LEVEL`, `xprop-LEVEL`, `flat-timing` | the project's own checks (`REVISION=eco` for the ECO revision's layouts) |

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
| `constraints/` | SDC of each level: the flow's, one per sign-off mode, and the ECO revision's |
| `flow/`, `mk/` | layout scripts and settings of each level, the ECO stages, and the make rules of the layout and the checks |
| `scripts/` | the project's own checks, the ECO change count and table, and the bump array of the top's drop analysis |
| `tools/` | the tool layer: make include, synthesis script, equivalence job, hooks and log excerpts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of both revisions; the locked limits |
| `runs/` | the table of runs, a record of each, and layout pictures |
