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

![Top level routed: four slices, the band row of T1 and the delivery between slices 1 and 2, the west strip; the beat runs on M7 over slices 1 and 2](runs/pictures/r10_reasm_engine_routed.png)

The block is delivered in two revisions: the **base**, signed off to the
locked limits, and the **ECO revision** for the next stepping, a timing
ECO of the base under a stricter method (10 ps of hold uncertainty at SS
and FF, 65 ps of data transition), with the outline, pins, macros and clock
tree frozen. **Release 1.0 is commit 59acd0b**: one `make signoff` from a
clean clone at that commit rebuilt every level of both revisions to GDS,
ran the sign-off command and the project's checks on each, and is recorded
as run 10 (`runs/r10_release.rst`). The slice (both revisions) and the
delivery (base) gave SIGNOFF PASS. The top gave SIGNOFF OPEN in both
revisions and the delivery's ECO revision SIGNOFF OPEN, each only on items
listed in `signoff/pending`: in the base, the sign-off's extraction of the
beat's far wires (a 'tool:' item); in the ECO revision, one read-out pin
0.8 ps over 65 ps, after five attempts, and two items of the sign-off
command's own at the delivery. Every project check passes in the base; in
the ECO revision all pass but the top's electrical check on that pin.
Release 1.0 is therefore not signed off at every level: it is handed off
with those items open, as below.

## Targets and results

Figures come from the release run (run 10, commit 59acd0b, `make -k -j4
signoff THREADS=4 SIGNOFF_ARGS=--record` from a clean clone, 4 h 5 min);
the sign-off figures are in `runs/signoff.csv`. "Sign-off" marks the
`signoff` command's own figures, "script" one of the project's checks. The
ECO column gives the ECO revision under its own constraints.

| target | limit | base | ECO revision |
|---|---|---|---|
| outline | die area 93,700 to 97,400 um2, 52% starting utilization | 235.872 x 412.560 um, 97,311 um2; cells and macros at synthesis 51.0% (script) | the same (frozen) |
| setup at SS | 1.111 ns with 33 ps uncertainty and 5% OCV, WNS >= 0 | slice +23.5 ps, delivery +23.1 ps, top +101.6 ps (sign-off) | slice +23.6 ps, delivery +23.1 ps, top +101.7 ps (sign-off) |
| hold at FF (and SS) | base 5 ps uncertainty, ECO 10 ps; WNS >= 0 | slice +11.7 ps, delivery +11.5 ps, top +10.7 ps (sign-off) | slice +6.6 ps, delivery +6.5 ps, top +5.9 ps (sign-off) |
| flat timing, both modes, SS and FF | WNS >= 0 | func SS setup +36.2 ps, hold +19.3 ps; func FF hold +5.3 ps, setup +280.8 ps; shift passes at SS and FF (script) | func SS setup +36.4 ps; func FF hold +0.1 ps with 10 ps uncertainty; shift passes (script) |
| data transition | base 80 ps (Liberty's limits where lower), ECO 65 ps | slice, delivery pass; top: the project's check on the layout tool's extraction: no pin over, least margin 7.0 ps SS, 19.8 ps FF (script); the sign-off reads 324 beat pins over, up to 91.0 ps, on its own extraction (`signoff/pending`) | slice, delivery pass (sign-off and script); top: one pin over at SS, the delivery's `rd_data[2113]` at 65.7 ps against its view's 64.9 ps, none at FF (script, layout tool's extraction); the sign-off reads 473 pins over at SS, up to 91.0 ps, on its own extraction (`signoff/pending`) |
| clock net transition | <= 50 ps | slice 47.2 ps SS, delivery 45.0 ps, top 47.2 ps SS, 30.9 ps FF (script) | slice 47.2 ps, delivery 45.0 ps, top 47.2 ps SS, 30.7 ps FF (script) |
| insertion inside a partition | <= 350 ps | slice 303.8 ps SS, 181.2 ps FF; delivery 208.8 ps, 121.5 ps (script) | slice 303.8 ps, 181.3 ps; delivery the same (script) |
| skew within a partition | <= 80 ps (plan: 40 ps) | slice 20.3 ps SS, 18.0 ps FF; delivery 10.6 ps, 9.0 ps (script) | slice 20.2 ps, 18.0 ps; delivery the same (script) |
| insertion from `core_clk`, skew across the block | <= 595 ps, <= 100 ps | 419.6 ps and 34.7 ps at SS, 247.6 ps and 21.8 ps at FF (script, flat) | 419.6 ps and 34.6 ps at SS, 247.6 ps and 21.9 ps at FF (script, flat) |
| starting utilization | block 52%; partitions as planned | block 51.0%; slice 56.7% (planned 56.7%); delivery 47.7% (planned 47.7%) (script) | the same |
| SLVT share | <= 35% of cells | slice 11.0%, delivery 1.0%, top 0.6% (script) | slice 11.1%, delivery 1.0%, top 0.7% (script) |
| hold buffers | < 10% slice, < 8% elsewhere | slice 6.3%, delivery 3.0%, top 3.4% (script) | slice 6.3%, delivery 3.0%, top 3.4% (script) |
| ECO changes | <= 3% of a partition's instances | - | slice 251 of 66,964 (0.375%), delivery 0 of 23,711, top 45 of 22,440 (0.201%: 23 added, 9 resized, 13 Vt-swapped) (script; `signoff/pending` for the sign-off's count) |
| ingress throughput | >= 460 Gb/s | 460.5 Gb/s (testbench workload, sign-off bench) | the same |
| testbench mutants | 85% of all, 70% in control logic | top (drawn over every module) 96.7% and 90% in control logic (sign-off) | the same RTL |
| coverage | 90% of lines and branches | 100% and 100% (sign-off) | the same RTL |
| power | (reported) | slice 49.0 mW (37.1 mW in its 18 macros), delivery 12.6 mW, block 225.3 mW (208.4 mW in the 72 macros) (estimates: typical-only SRAM view) | slice 49.0 mW, delivery 12.6 mW, block 225.3 mW |
| static IR drop | 2.5% top, 0.5% partition | slice 0.498%, delivery 0.326%, top 1.60% (worst rail, estimates, from the assumed bump array) | slice 0.488%, delivery 0.326%, top 1.60% |
| scan chains | <= 512 registers, flushed | 156 chains: slice 32 of 316 to 317, delivery 16 of 252 to 253, top's own chains included, 156 chains of 91 to 383; all flushed (script) | all 156 chains flushed (script) |
| four-state reset | no unknown control output | every level passes (script) | every level passes (script) |
| size | about 119,000 cells, 72 macros | 191,000 cells at synthesis (slice 41,076 x 4, delivery 13,479, top 13,688), 72 macros; the plan's size is corrected to this | the same |
| sign-off | SIGNOFF PASS at every level | slice PASS (27 checks), delivery PASS (26), top OPEN (28 pass; electrical open on its 'tool:' item) | slice PASS (29), delivery OPEN (26 pass; `frozen`, `goals`: tool items), top OPEN (28 pass; electrical open on the listed 65 ps miss, levels on the delivery's open revision) |


## Release notes, 1.0

Release 1.0 (commit 59acd0b, run 10) is the first release. Against the
run-09 layouts it keeps the kit's hold cells for hold repair alone at the
top, which took three delay cells off the delivery's chain tail to
`scan_out[129]` and closed flat timing, and it stands the slice's beat
input buffers under their pins, so that each beat pin carries about 1 fF
(runs/r10_release.rst).

The ECO revision changes, on the base's routed databases and under its
own constraints (10 ps of hold uncertainty at SS and FF, 65 ps of data
transition), with the outline, pins, macros and clock tree frozen:

| level | added | resized | Vt-swapped | moved | share of instances |
|---|---|---|---|---|---|
| `reasm_slice` | 128 | 57 | 66 | 0 | 0.375% of 66,964 |
| `reasm_delivery` | 0 | 0 | 0 | 0 | 0 of 23,711 |
| `reasm_engine` (the top's own) | 23 | 9 | 13 | 0 | 0.201% of 22,440 |

The added cells are the transition repair's buffers; hold needed no
buffer, since the base already met 10 ps of uncertainty. No macro moved.
The counts are the project's own (`make eco-changes-LEVEL`). The
sign-off's frozen check counts a Vt swap as a resize and cannot show that
no macro moved (the specification, *ECO revision*).

## Since release 1.0: the far wires (not released)

Release 1.0's top misses on the sign-off's own extraction of its M7 wires to
slices 0 and 3, which it reads as one resistor with all the coupling at the
far end (324 beat pins over 80 ps, 473 over 65 ps). The specification's
*Far wires* section measures that model on trial wires
(`scripts/wire_trial.py`): only spacing helps, and a minimum-spaced wire
stays under 60 ps up to 79 um, against the 94 to 101 um of the far wires.
Of six candidates, double spacing with the slice's edge split anew failed
its trials (the delivery at 80% of its rows, then the top's global route
919 tracks over), and the chosen one repeats the shared beat across the near
slice: the slice has 616 new outputs, `beat_through`, driven from its own
beat inputs to M6 pins inside its band (an RTL change after freeze, for the
sign-off's electrical report of release 1.0), and slices 0 and 3 take their
beat from slices 1 and 2. The far slices' single beat wires keep a free M7
track on either side, and the read-out's and `in_ready`'s output buffers,
and the delivery's grant buffers, stand under their pins. The testbench
passes on the changed RTL (`make sim`, 12 runs, 460.5 Gb/s).

Trials of this base on every level (run 11, `runs/r11_far_wires.rst`, with
the layout files of commit 1a482a8; layout flow's figures unless marked):

| figure | slice | delivery | top |
|---|---|---|---|
| setup at SS | +12.6 ps | +32.8 ps | +105.9 ps (sign-off) |
| hold at FF | +10.6 ps | +11.3 ps | +11.7 ps (sign-off) |
| global route, before and after repair | 1, 0 tracks | 0, 0 | 0, 0 |
| SLVT, hold buffers | 10.5%, 5.97% | 1.0%, 2.86% | - |
| electrical on the sign-off's extraction | - | - | base PASS; ECO revision 36 read-out pins over 65 ps, worst 78.9 ps |
| late change's trial | 113 of 67,322 (0.168%) | 1 of 23,547 (0.004%) | 24 of 22,749 (0.105%) |

The slice now routes with no allowance. No whole sign-off and no release
run of this base has been made; release 1.1 waits for one `make signoff`
from a clean clone. Still open there: the far slices' read-out keeps
neighbours at one pitch on its 95 um wires, so the ECO revision's top reads
36 pins over 65 ps on the sign-off's extraction (`signoff/pending`, with
three attempts: a spacing rule, blocked tracks, and tracks of their own,
whose top kept 280 shorts in detailed routing), and the top's ECO `levels` row waits for the delivery's
revision in that run.

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its tests,
the protocol models (`make model`), the RTL at full size (frozen since its
outline, with the SRAM clock gates added for the static drop), the
testbench, synthesis of every level, the layout of every level to GDS on
the outline of the die-area goal, the base ECO stage, the ECO revision's
stage and sign-off configurations, the hand-off views of both revisions
(`make handoff`), the integration notes (`doc/integration.rst`), and
release 1.0 with its recorded run.

Signed off by the sign-off command in the release run: `reasm_slice`
(SIGNOFF PASS, 27 checks), `reasm_slice` ECO revision (SIGNOFF PASS, 29
checks) and `reasm_delivery` (SIGNOFF PASS, 26 checks). The project's own
checks (targets, scan flush, reset, clock, electrical, and flat timing in
both modes at SS and FF) pass on every level of the base, and on every
level of the ECO revision but the top's electrical check.

Open in release 1.0 (run 10); the first three are closed in run 11's
trials of the new base above, whose `signoff/pending` no longer lists them:

- Top, base: the sign-off's electrical item on the beat's wires to slices
  0 and 3 (324 pins over at SS, up to 91.0 ps), where the sign-off's
  extraction lumps each 95 um M7 wire's coupling at its far end (a
  'tool:' row in release 1.0; passed on the new base).
- Top, ECO revision: one read-out pin at 65.7 ps against 64.9 ps on the
  layout tool's extraction, 473 pins over on the sign-off's (on the new
  base 36 read-out pins, still open).
- Delivery, ECO revision: nothing to repair, so its layout was the
  base's, and the sign-off's change check could not compare it ('tool:'
  rows `frozen` and `goals`). On the new base the revision changes one
  cell, and both items pass with the base's DEF as the start (run 11).

Open on main, each in `signoff/pending` with its figure, or below:

- The far slices' read-out in the ECO revision (above), and the top's ECO
  `levels` item until the delivery's revision signs off.
- The ECO's clock entries of 10 ps do not bind ahead of the locked 5 ps,
  even from a file of their own read ahead of the locked limits: an SDC
  with 5 ps still passes the sign-off's sdc check (a 'tool:' row). The
  revision's constraints stand in, and `make eco-sdc-check` holds them
  to 10 ps.
- The top's congestion map of the release run was not drawn: the picture
  program's own global route of the top, cut to 3 rounds, ran 45 minutes
  without ending (on a trial's top it ended in 3 minutes). The flow's own
  route of the top has no overflow before or after repair.

Mutant survivors of the sign-off's check: four of the five left after run
10 do not show at the engine's ports under the interface. Top 17 and
delivery 108 are proved harmless given resets of two cycles or more,
delivery 106 given that every read carries bytes or fin, and slice 13 on
its delivery side and, for every read that takes bytes, on its slice side.
Top 93 shows at the ports only with a fin offset just under 2^31 ahead of
the head, where the RTL itself departs from the interface, so it has
neither test nor proof (`runs/r11_mutant_proofs.rst`).
Slice 3 and top 100 are proved equivalent (`runs/r07_mutant_survivors.rst`).

Weaknesses found and not settled: a core reset held exactly two cycles can
reach the core as one cycle through the synchronizer, and after a
one-cycle reset the ingress takes beats before the policy table is
reloaded (run 11). A fin offset below the head loses the bytes already
released above it (settled in the interface as the RTL does it). A fin
offset between 2^31 - l and 2^31 - 1 bytes ahead of a head at lane l is
taken as below the head, so the flow closes at its next read, against the
interface (run 11, `tests/cases/fin_offset_boundary.txt`, which is not in
the testbench's runs).

## Use

The test command is `make ci` (what `.ci/run` calls): lock, design and
testbench checks at every level with mutants and coverage at the top,
synthesis, placement and equivalence of the slice, the early sign-off of
every level, the floorplan and scan check of the placed slice, the
self-tests of the targets script and the ECO change count, and the check
of the ECO revision's constraints with its self-test. It passed at d22a7af in a clean clone with an empty HOME (10 of 10 steps,
1,168 s; the later commits change only documents and records).

| command | what it does |
|---|---|
| `make sim` | the testbench's runs on the RTL |
| `make model` | the two protocol models (needs the Debian package `rumur`) |
| `make synth-LEVEL` | synthesis of `reasm_slice`, `reasm_delivery` or `reasm_engine` |
| `make layout-LEVEL` | the layout of a level through every stage, the base ECO and its views |
| `make eco-revision-LEVEL` | the ECO revision of a level on its base layout (the top on its partitions' ECO views) |
| `make eco-before-LEVEL`, `eco-table-LEVEL` | the base timed by the ECO revision's method, and the table of before and after |
| `make eco-sdc-check` | every ECO constraint file read by the timer: 10 ps of hold uncertainty on each clock, 65 ps of data transition |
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
