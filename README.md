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

![Top level routed: four slices around the band row of T1 and the delivery, the west strip](runs/pictures/r08_reasm_engine_routed.png)

The design is **not signed off**. Every level is routed to GDS on an
outline within the die-area goal (run 08). The slice and the delivery each
gave SIGNOFF PASS in a whole sign-off run; the top's whole run fails on
the items listed under *Open* below. The RTL is frozen (see the
specification, *RTL freeze and outline*), with the SRAM clock gates added
since for the static drop.

## Targets and results

Figures come from run 08 (see [runs/](runs/README.rst) and
`runs/r08_outline_at_52.rst`), on layouts built from commit 458b5d2 (every level; the slice and the top with the route allowances of `mk/layout.mk`); the
sign-off figures are in `runs/signoff.csv`. "Sign-off" marks the `signoff`
command's own figures, "script" one of the project's checks.

| target | limit | measured | source |
|---|---|---|---|
| outline | die area 93,700 to 97,400 um2, 52% starting utilization | 235.872 x 412.560 um, 97,311 um2; cells and macros at synthesis 51.0% (script) | run 08 |
| core clock at SS, setup | 1.111 ns, WNS >= 0 | slice +32.1 ps, delivery +55.4 ps, top +95.9 ps (sign-off) | run 08 |
| hold at FF | WNS >= 0 | slice +11.8 ps, delivery +11.0 ps, top +11.1 ps (sign-off) | run 08 |
| flat timing, both modes, SS and FF | WNS >= 0 | passes: func SS setup +36.3 ps, hold +10.7 ps; func FF hold +1.8 ps (`s_axis` into T0); shift passes (script) | run 08 |
| ingress throughput | >= 460 Gb/s | 460.5 Gb/s (testbench workload) | sign-off bench, run 08 |
| testbench mutants | 85% of all, 70% in control logic | slice 93.3% and 100%, delivery 100% and 90%, top 96.7% / 90% | sign-off, run 08 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage, run 08 |
| insertion inside a partition | <= 350 ps | slice 334.3 ps SS, 198.4 ps FF; delivery 215.0 ps, 124.3 ps (script) | run 08 |
| skew within a partition | <= 80 ps (plan: 40 ps) | slice 28.1 ps SS, 23.2 ps FF; delivery 13.7 ps, 7.6 ps (script) | run 08 |
| insertion from `core_clk`, skew across the block | <= 595 ps, <= 100 ps | 501.2 ps and 85.4 ps at SS, 297.0 ps and 57.0 ps at FF (script, flat) | run 08 |
| clock net transition | <= 50 ps | slice 50.8 ps SS; delivery 44.5 ps; top trunk nets 71.5 ps SS, 61.7 ps FF (script) | run 08 |
| starting utilization | block 52%; partitions as planned | block 51.0%; slice 56.7% (planned 56.7%); delivery 47.6% (planned 47.7%) (script) | run 08 |
| channels between partitions | <= 12 um | 2.136 and 2.160 um (script) | run 08 |
| SLVT share | <= 35% of cells | slice 9.8%, delivery 1.2%, top 0.8% (script) | run 08 |
| hold buffers | < 10% slice, < 8% elsewhere | slice 4.7%, delivery 2.8%, top 4.6% (script) | run 08 |
| power | (reported) | slice 48.1 mW (37.1 mW in its 18 macros), delivery 12.6 mW, block 218.9 mW (estimates: typical-only SRAM view) | sign-off, run 08 |
| static IR drop | 2.5% top, 0.5% partition | slice 0.475%, delivery 0.351%, top 1.36% (worst rail) from the assumed bump array (estimates) | sign-off, run 08 |
| scan chains | <= 512 registers, flushed | 156 chains of 91 to 383 registers, all flushed (script) | run 08 |
| four-state reset | no unknown control output | every level passes (script) | run 08 |
| size | about 119,000 cells, 72 macros | 191,000 cells at synthesis (slice 41,076 x 4, delivery 13,467, top 13,744), 72 macros; the plan's size is corrected to this | synthesis |
| sign-off | SIGNOFF PASS at every level | slice PASS (27 checks), delivery PASS (26), top SIGNOFF FAIL, 28 checks pass; fails: electrical | run 08 |


## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its tests,
the protocol models (`make model`), the RTL at full size (frozen since its
outline, with the SRAM clock gates added for the static drop), the
testbench, synthesis of every level, and the layout of every level to GDS
on the outline of the die-area goal (run 08), each ending with the scripted
ECO stage; the hand-off views (`make handoff`), and the ECO revision's
flow, configurations and change count (tried on the run-06 databases,
run 07).

Signed off by the sign-off command on run 08's layouts: `reasm_slice`
(SIGNOFF PASS, 27 checks) and `reasm_delivery` (SIGNOFF PASS, 26 checks).
The project's own checks pass on every level (targets, scan flush of all
156 chains, four-state reset, flat timing in both modes at SS and FF)
except the clock check's transition limit.

Open, each in `signoff/pending` with its figure, or below:

- The top's electrical check: 836 pins over their slew limit at SS, nearly
  all the beat's pins on slices 0 and 3 (up to 281 ps), whose wires from
  the split buffers in T1's rows detour through the west strip instead of
  running straight up M7; and 907 ports (the stream and the partitions'
  chains) with no buffer of the top's, since those nets were kept plain to
  spare the east margin's tracks (run 08 record).
- Clock net transition: the top's trunk nets in the west strip reach
  71.5 ps at SS and 61.7 ps at FF against 50 ps (three attempts listed in
  `signoff/pending`), and one leaf of the slice's tree 50.8 ps at SS.
- Global routing: the slice's and the top's final routes kept one track
  over the derated capacity on 5 and 6 edges after their repairs, with
  free tracks on every one, and were routed with that allowance
  (`mk/layout.mk`); detailed routing ended with no violations. The
  requirement that detailed routing start from no overflow is therefore
  not met at those two levels.
- Two of the sign-off command's own limits, with the project's stand-ins:
  the frozen check's counting of an ECO's changes, and clock entries of
  the ECO revision that do not bind ahead of the locked hold uncertainty
  ('tool:' rows).
- The ECO revision has not been run on run 08's layouts, and release 1.0
  (one clean-clone `make signoff` of both revisions) has not been made.
  `make signoff` from a clean clone was not run at this commit.

Weaknesses found and not settled: mutant survivors slice 13, delivery 106
and 108, and top 17 and 93, whose equivalence runs gave no answer or a
difference under inputs the engine never produces (`runs/r07_mutant_survivors.rst`);
slice 3 and top 100 are proved equivalent. Flat hold at FF into T0 from
`s_axis` keeps only 1.8 ps. A fin offset below the head loses the bytes
already released above it (settled in the interface as the RTL does it).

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
| `make eco-LEVEL` | the base's timing ECO stage on a level's routed database |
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
| `tools/` | the tool layer: make include, synthesis script, equivalence job, hooks and log excerpts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; the locked limits |
| `runs/` | the table of runs, a record of each, and layout pictures |
