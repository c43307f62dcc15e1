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

![Top level routed in release 1.1: four slices, the band row of T1 and the delivery between slices 1 and 2, the west strip; the beat runs on M7 to slices 1 and 2, and from their repeats halfway up on to slices 0 and 3](runs/pictures/r12_reasm_engine_routed.png)

The block is delivered in two revisions: the **base**, signed off to the
locked limits, and the **ECO revision** for the next stepping, a timing
ECO of the base under a stricter method (10 ps of hold uncertainty at SS
and FF, 65 ps of data transition), with the outline, pins, macros and clock
tree frozen. **Release 1.1 is commit f0bbee6**: one `make signoff` from a
clean clone at that commit, beside the locked files, rebuilt every level of
both revisions to GDS, ran the sign-off command and the project's checks on
each, and is recorded as run 12 (`runs/r12_release.rst`). The sign-off
compared the lock at every level (its `lock` check passed). The slice and the delivery gave SIGNOFF PASS in both revisions. The top gave SIGNOFF OPEN in both, on its `electrical` item alone, which `signoff/pending` lists: in the base one far read-out pin at 99.9 ps against 80 ps, in the ECO revision 49 pins over 65 ps. Every other sign-off check passes at the top, `drc`, `lvs`, `ir`, `levels` and `mutants` among them. The project's checks pass on every level of both revisions but the top's ECO electrical check, which reads 2 pins over 65 ps. Release 1.1 is therefore not signed off at every level. It is handed off with that item open, as below.

## Targets and results

Figures come from the release run (run 12, commit f0bbee6, `make -k -j4
signoff THREADS=4 SIGNOFF_ARGS=--record` from a clean clone, 1 h 48 min); the
sign-off figures are in `runs/signoff.csv`. "Sign-off" marks the `signoff`
command's own figures, "script" one of the project's checks. The ECO column
gives the ECO revision under its own constraints. Release 1.0's figure
follows in brackets where it differs.

| target | limit | base | ECO revision |
|---|---|---|---|
| outline | die area 93,700 to 97,400 um2, 52% starting utilization | 235.872 x 412.560 um, 97,311 um2; cells and macros at synthesis 51.0% (script) | the same (frozen) |
| setup at SS | 1.111 ns with 33 ps uncertainty and 5% OCV, WNS >= 0 | slice +22.8 ps (+23.5), delivery +52.5 ps (+23.1), top +100.8 ps (+101.6) (sign-off) | slice +22.8 ps, delivery +52.3 ps, top +100.7 ps (sign-off) |
| hold at FF (and SS) | base 5 ps uncertainty, ECO 10 ps; WNS >= 0 | slice +11.3 ps (+11.7), delivery +11.1 ps (+11.5), top +10.7 ps (sign-off) | slice +6.3 ps (+6.6), delivery +6.1 ps (+6.5), top +5.1 ps (sign-off) |
| flat timing, both modes, SS and FF | WNS >= 0 | func SS setup +20.1 ps (+36.2), hold +27.7 ps; func FF hold +9.3 ps (+5.3), setup +261.6 ps; shift SS setup +257.6 ps, shift FF hold +9.3 ps (script) | func SS setup +20.1 ps; func FF hold +2.5 ps with 10 ps uncertainty (+0.1); shift SS setup +257.7 ps, shift FF hold +2.5 ps (script) |
| data transition | base 80 ps (Liberty's limits where lower), ECO 65 ps | slice, delivery pass; top: the sign-off reads one far read-out pin over, `rd_data[2296]` at 99.9 ps at SS (`signoff/pending`); the project's check on the layout tool's extraction: no pin over, least margin 7.3 ps SS, 15.5 ps FF (script) | slice, delivery pass (sign-off and script); top: the sign-off reads 49 pins over at SS, 45 far read-out pins and 4 beat pins, worst 99.9 ps (`signoff/pending`; release 1.0: 473); the project's check: 2 pins over at SS (`rd_data[2296]` 72.7 ps against 65.0 ps, `rd_data[7]` 66.7 ps against 64.9 ps), none at FF; release 1.0 read 1 (script) |
| clock net transition | <= 50 ps | slice 46.5 ps SS, delivery 42.7 ps, top 46.5 ps SS, 35.1 ps FF (script) | the same (script) |
| insertion inside a partition | <= 350 ps | slice 318.4 ps SS, 191.1 ps FF; delivery 209.7 ps, 121.7 ps (script) | the same (script) |
| skew within a partition | <= 80 ps (plan: 40 ps) | slice 17.9 ps SS, 12.7 ps FF; delivery 13.6 ps, 9.8 ps (script) | the same (script) |
| insertion from `core_clk`, skew across the block | <= 595 ps, <= 100 ps | 444.4 ps and 26.2 ps at SS (419.6 ps and 34.7 ps), 269.8 ps and 20.7 ps at FF (script, flat) | the same (script, flat) |
| starting utilization | block 52%; partitions as planned | block 51.0%; slice 57.0% (planned 56.7%); delivery 47.7% (planned 47.7%) (script) | the same |
| SLVT share | <= 35% of cells | slice 5.1% (11.0%), delivery 1.0%, top 0.9% (0.6%) (script) | slice 5.2%, delivery 1.0%, top 0.9% (script) |
| hold buffers | < 10% slice, < 8% elsewhere | slice 5.4% (6.3%), delivery 2.9% (3.0%), top 3.3% (3.4%) (script) | slice 5.4%, delivery 2.9%, top 3.3% (script) |
| ECO changes | <= 3% of a level's instances | - | slice 88 added and 80 resized (0.252%), delivery 1 resized (0.004%), top 10 added and 11 resized (0.096%) (sign-off) |
| ingress throughput | >= 460 Gb/s | 460.5 Gb/s (testbench workload, sign-off bench) | the same |
| testbench mutants | 85% of all, 70% in control logic | top (drawn over every module) 96.7% and 90% in control logic (sign-off) | the same RTL |
| coverage | 90% of lines and branches | 100% and 100% (sign-off) | the same RTL |
| power | (reported) | slice 50.1 mW (37.1 mW in its 18 macros), delivery 12.6 mW, block 227.3 mW (213.2 mW in the 72 macros) (estimates: typical-only SRAM view) | the same within 0.1 mW |
| static IR drop | 2.5% top, 0.5% partition | slice 0.424% (0.498%), delivery 0.340% (0.326%), top 1.72% (1.60%) (worst rail, estimates, from the assumed bump array) | the same |
| scan chains | <= 512 registers, flushed | slice 32 chains of 316 to 317, delivery 16 of 252 to 253; with the top's own, 156 chains of 91 to 383; all flushed (script) | all 156 chains flushed (script) |
| four-state reset | no unknown control output | every level passes (script) | every level passes (script) |
| global route | no overflow, no allowance | slice, delivery and top 0 tracks before and after repair (release 1.0: the slice kept 1 under an allowance of 5) | - |
| size | about 119,000 cells, 72 macros | 194,053 cells at synthesis (slice 41,734 x 4, delivery 13,479, top 13,638), 72 macros; the plan's size is corrected to this | the same |
| sign-off | SIGNOFF PASS at every level | slice PASS (27 checks), delivery PASS (26), top OPEN (28 pass; `electrical` open on its listed read-out pin) | slice PASS (29), delivery PASS (28), top OPEN (29 pass; `electrical` open on the listed 49 pins) |

## Release notes, 1.1

Release 1.1 (commit f0bbee6, run 12) changes the base where release 1.0's
top missed on the sign-off's own extraction of its far wires, which it reads
as one resistor with all the coupling at the far end (324 beat pins over
80 ps in release 1.0, 473 pins over 65 ps in its ECO revision). The
specification's *Far wires* section measures that model on trial wires
(`scripts/wire_trial.py`), compares six candidates, and chooses to repeat
the shared beat across the near slice:

- The slice has 616 new outputs, `beat_through`, driven from its own beat
  inputs to M6 pins inside its band, and slices 0 and 3 take their beat
  from the repeats of slices 1 and 2. This is an RTL change after freeze,
  for the sign-off's electrical report of release 1.0. It adds no
  register, and the testbench passes on it at 460.5 Gb/s.
- Each beat bit has an M7 track of the top's to itself, with its slice
  pin beside it. The read-out's and `in_ready`'s output buffers, and the
  delivery's grant buffers, stand under their pins.
- The slice routes with no global-route allowance, and a new strap pair
  at its west edge feeds the root clock buffer (drop 0.424%, against
  0.498%).
- In shift mode the repeats keep the functional mode's output budget.
- The ECO revision's clock entries have a file of their own, included
  ahead of the locked limits, and `make eco-sdc-check` holds every ECO
  constraint file to 10 ps of hold uncertainty and 65 ps of data
  transition (in CI, with a self-test on an 80 ps file).

No beat pin is over 80 ps in the base now, and the ECO revision reads 49
pins over 65 ps where release 1.0 read 473. What stays open is the far
read-out (below). The ECO revision changes, on the base's routed databases
and under its own constraints, with the outline, pins, macros and clock
tree frozen (the project's count, `make eco-changes-LEVEL`; the sign-off's
count takes a Vt swap as a resize and gives the same shares):

| level | added | resized | Vt-swapped | moved | share of instances |
|---|---|---|---|---|---|
| `reasm_slice` | 88 | 26 | 54 | 0 | 0.252% of 66,769 |
| `reasm_delivery` | 0 | 0 | 1 | 0 | 0.004% of 23,547 |
| `reasm_engine` (the top's own) | 10 | 4 | 7 | 0 | 0.096% of 21,917 |

The added cells are the transition repair's buffers. No macro moved.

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

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its tests,
the protocol models (`make model`), the RTL at full size (frozen since its
outline, with the SRAM clock gates and the shared beat's repeats added
after it, each for a sign-off report), the testbench, synthesis of every
level, the layout of every level to GDS on the outline of the die-area
goal, the base ECO stage, the ECO revision's stage and sign-off
configurations, the hand-off views of both revisions (`make handoff`), the
integration notes (`doc/integration.rst`), and releases 1.0 and 1.1 with
their recorded runs.

Signed off by the sign-off command in release 1.1's run: `reasm_slice` (SIGNOFF PASS, 27 checks) and its ECO revision (29), and `reasm_delivery` (26) and its ECO revision (28). The top passes every sign-off check but `electrical` in both revisions (28 and 29 checks). The project's own checks (targets, scan flush, reset, clock, electrical, and flat timing in both modes at SS and FF) pass on every level of the base, and on every level of the ECO revision but the top's electrical check.

Open in release 1.1, each in `signoff/pending` with its figure and
attempts:

- The far read-out at the top. Its 94 um M7 wires from slices 0 and 3 to
  the delivery keep neighbours at one pitch where they bunch beside the
  top's straps. In the base one wire has neighbours on both sides for its
  whole length, and the sign-off reads its pin, `rd_data[2296]`, at
  99.9 ps against 80 ps. In the ECO revision 45 more read-out pins read
  over 65 ps, each with a neighbour at one pitch along one side (the worst
  of them 79.7 ps), and 4 beat pins of the repeats' wires up to 66.3 ps.
  The project's electrical check on the ECO revision reads 2 of these pins
  over on the layout tool's extraction and fails with them. Attempts: a spacing
  rule on every far read-out net, every other track blocked, tracks of
  their own two apart, and BUFx10 drivers, which repair after the clock
  tree sizes down (run 12). A trial on run 12's top
  (`make spacing-trial-reasm_engine`, not yet a stage of the flow) routes
  the 49 far read-out wires that run beside another at one pitch again
  with a free track on either side: the sign-off then reads no pin over in
  the base, and under the ECO revision's constraints only the 4 beat pins,
  whose repeats repair had sized down. A second trial keeps the slice's
  output buffers at their size, for 2.4% more cell area (run 12).
- The ECO's clock entries of 10 ps do not bind ahead of the locked 5 ps,
  even from a file of their own read ahead of the locked limits: an SDC
  with 5 ps still passes the sign-off's sdc check, tried again in run 12
  (a 'tool:' row). The revision's constraints stand in, and `make
  eco-sdc-check` holds them to 10 ps.

On main after release 1.1, with the release's layout files and
sign-off configuration: the spacing trial's script and make rule, the
slice-side mutant proofs (run 11's record), run 12's record, and the
pending rows' wording.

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
interface. It is a listed miss: `tests/cases/fin_offset_boundary.txt` is in
the regression's index and fails against the reference model until the RTL
is mended (run 11). A beat whose start lies 2^31 to 2^31 + 63 bytes below
F (modulo 2^32) has every lane dropped, also the lanes from the head on
that the interface's rule for each byte accepts, and
`tests/cases/fin_offset_above_head.txt` fails on it.

## Use

The test command is `make ci` (what `.ci/run` calls): lock, design and
testbench checks at every level with mutants and coverage at the top,
synthesis, placement and equivalence of the slice, the early sign-off of
every level, the floorplan and scan check of the placed slice, the
self-tests of the targets script and the ECO change count, and the check
of the ECO revision's constraints with its self-test. It passed at 89dbb9d
in a clean clone with an empty HOME (10 of 10 steps, 848 s at four
threads; the later commits change only documents and records).

| command | what it does |
|---|---|
| `make sim` | the testbench's runs on the RTL |
| `make sim-sizes` | the testbench's runs that depend on FLOWS, at 32 and 48 flows a slice |
| `make model` | the two protocol models (needs the Debian package `rumur`) |
| `make synth-LEVEL` | synthesis of `reasm_slice`, `reasm_delivery` or `reasm_engine` |
| `make layout-LEVEL` | the layout of a level through every stage, the base ECO and its views |
| `make eco-revision-LEVEL` | the ECO revision of a level on its base layout (the top on its partitions' ECO views) |
| `make eco-before-LEVEL`, `eco-table-LEVEL` | the base timed by the ECO revision's method, and the table of before and after |
| `make spacing-trial-reasm_engine` | the far read-out spacing trial on the top's routed database, into a folder of its own (not yet a stage of the flow) |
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
