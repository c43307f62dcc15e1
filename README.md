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

![Top level routed in release 1.2: four slices, the band row of T1 and the delivery between slices 1 and 2, the west strip; the beat runs on M7 to slices 1 and 2 and from their repeats on to slices 0 and 3, and the far read-out runs on M7 over slices 1 and 2 to the delivery](runs/pictures/r14_reasm_engine_routed.png)

The block is delivered in two revisions: the **base**, signed off to the
locked limits, and the **ECO revision** for the next stepping, a timing
ECO of the base under a stricter method (10 ps of hold uncertainty at SS
and FF, 65 ps of data transition), with the outline, pins, macros and clock
tree frozen. **Release 1.2 is commit 6b233e3**: one `make -k -j2 signoff
THREADS=6 SIGNOFF_ARGS=--record` from a clean clone at that commit, beside
the locked files, rebuilt every level of both revisions to GDS, ran the
sign-off command and the project's checks on each, and is recorded as run
14 (`runs/r14_release.rst`, from 02:39 to 04:18 UTC). The slice and the
delivery gave SIGNOFF PASS in both revisions (27, 29, 26 and 28 checks),
and the top's base SIGNOFF PASS (29 checks). The top's ECO revision gave
SIGNOFF OPEN (29 checks pass), on its `electrical` item, which `signoff/pending` lists: one far
read-out pin, `u_delivery/rd_data[291]`, at 66.6 ps against 64.9 ps.
The project's checks pass on every level of both revisions but the top ECO revision's electrical check, which reads the same pin over on the layout tool's extraction (65.4 ps), so `make signoff` exits 2. Release 1.2 is therefore not signed off at every level. It is
handed off with that item open, as below.

## Targets and results

Figures come from the release run (run 14, commit 6b233e3); the sign-off
figures are in `runs/signoff.csv`. "Sign-off" marks the `signoff`
command's own figures, "script" one of the project's checks. The ECO column
gives the ECO revision under its own constraints. Release 1.1's figure
follows in brackets where it differs by more than a little.

| target | limit | base | ECO revision |
|---|---|---|---|
| outline | die area 93,700 to 97,400 um2, 52% starting utilization | 235.872 x 412.560 um, 97,311 um2; cells and macros at synthesis 51.3% (script) | the same (frozen) |
| setup at SS | 1.111 ns with 33 ps uncertainty and 5% OCV, WNS >= 0 | slice +8.9 ps (+22.8), delivery +50.6 ps, top +70.6 ps (+100.8) (sign-off) | slice +9.0 ps, delivery +49.7 ps, top +70.9 ps (sign-off) |
| hold at FF (and SS) | base 5 ps uncertainty, ECO 10 ps; WNS >= 0 | slice +10.5 ps, delivery +10.0 ps, top +9.6 ps (sign-off) | slice +4.6 ps, delivery +4.9 ps, top +4.5 ps (sign-off) |
| flat timing, both modes, SS and FF | WNS >= 0 | func SS setup +3.2 ps (+20.1), hold +27.0 ps; func FF hold +11.0 ps, setup +286.4 ps; shift SS hold +27.0 ps, shift FF hold +10.0 ps, hold now timed across the two domains (script) | func SS setup +3.3 ps; func FF hold +3.0 ps with 10 ps uncertainty; shift FF hold +3.0 ps (script) |
| data transition | base 80 ps (Liberty's limits where lower), ECO 65 ps | every level passes, the top's far read-out included (sign-off); the project's check: no pin over, least margin 3.4 ps (slice), 6.9 ps (delivery), 6.0 ps (top) at SS (script) | slice, delivery pass; top: one far read-out pin over at SS, `rd_data[291]` at 66.6 ps against 64.9 ps (sign-off, `signoff/pending`; release 1.1: 49 pins); the project's check: the same pin over at SS on the layout tool's extraction, 65.4 ps against 64.9 ps, and it fails; none at FF (script) |
| clock net transition | <= 50 ps | slice 46.6 ps SS, delivery 43.1 ps, top 46.6 ps SS, 34.8 ps FF (script) | the same (script) |
| insertion inside a partition | <= 350 ps | slice 334.5 ps SS, 201.1 ps FF; delivery 208.1 ps, 121.4 ps (script) | the same (script) |
| skew within a partition | <= 80 ps (plan: 40 ps) | slice 18.2 ps SS, 16.5 ps FF; delivery 13.7 ps, 10.0 ps (script) | the same (script) |
| insertion from `core_clk`, skew across the block | <= 595 ps, <= 100 ps | 464.2 ps and 27.8 ps at SS (444.4 ps and 26.2 ps), 283.9 ps and 27.9 ps at FF (script, flat) | the same (script, flat) |
| starting utilization | block 52%; partitions as planned | block 51.3%; slice 57.0% (planned 56.7%); delivery 47.6% (planned 47.7%) (script) | the same |
| SLVT share | <= 35% of cells | slice 7.2% (5.1%), delivery 1.0%, top 0.9% (script) | slice 7.3%, delivery 1.0%, top 1.0% (script) |
| hold buffers | < 10% slice, < 8% elsewhere | slice 6.3% (5.4%), delivery 2.8%, top 5.3% (3.3%; the shift mode's crossings now take hold buffers) (script) | slice 6.3%, delivery 2.8%, top 5.3% (script) |
| ECO changes | <= 3% of a level's instances | - | slice 59 added and 76 resized (0.20%), delivery 1 added and 3 resized (0.02%), top 26 added and 32 resized (0.26%) (sign-off) |
| ingress throughput | >= 460 Gb/s | 460.5 Gb/s (testbench workload, sign-off bench) | the same |
| testbench mutants | 85% of all, 70% in control logic | top (drawn over every module) 100% and 85% in control logic (sign-off) | the same RTL |
| coverage | 90% of lines and branches | 100% and 100% (sign-off) | the same RTL |
| power | (reported) | slice 50.9 mW (37.1 mW in its 18 macros), delivery 12.6 mW, block 230.3 mW (216.4 mW in the 72 macros) (estimates: typical-only SRAM view) | the same within 0.1 mW |
| static IR drop | 2.5% top, 0.5% partition | slice 0.456% (0.424%), delivery 0.331%, top 1.70% (worst rail, estimates, from the assumed bump array) | the same |
| scan chains | <= 512 registers, flushed | slice 32 chains of 316 to 317, delivery 16 of 252 to 253; with the top's own, 156 chains of 91 to 383; all flushed (script) | all 156 chains flushed (script) |
| four-state reset | no unknown control output | every level passes (script) | every level passes (script) |
| global route | no overflow, no allowance | slice 1 track before repair and 0 after, delivery and top 0 and 0 | - |
| size | about 119,000 cells, 72 macros | 194,263 cells at synthesis (slice 41,777 x 4, delivery 13,437, top 13,718), 72 macros; the plan's size is corrected to this | the same |
| sign-off | SIGNOFF PASS at every level | slice PASS (27 checks), delivery PASS (26), top PASS (29) | slice PASS (29), delivery PASS (28), top OPEN (29 pass; `electrical` open on its listed pin) |

## Release notes, 1.2

Release 1.2 (commit 6b233e3, run 14) mends five faults that the testbench
now shows at the engine's ports, removes an unused read byte, restores a
hold check of the shift mode, and lays out every level of both revisions
again. Each RTL mend came with a test that fails on release 1.1:

- After a core reset, `s_axis_tready` and `CORE_READY` wait for a policy
  table sent after the reset, so POLICY writes made while the core was in
  reset, at power-up or in service, reach the core before any flow opens
  (`core_reset` run). A reset that the synchronizer sees at one edge is
  stretched to two cycles, and the ingress's ready also takes its own reset
  copy, so no reset lets a beat in before the reload and none leaves a
  counted event behind (`core_reset` run).
- The POLICY registers follow FLOWS: POLICYk at 0x010 + 4k for
  k = 0 to FLOWS/8 - 1 (`registers` run, and `make sim-sizes` at 32 and 48
  flows).
- Fin offsets near 2^31 from the head are judged byte by byte in the
  slice's release and admission (`fin_offset_boundary.txt`,
  `fin_offset_above_head.txt`).
- A beat whose start lies within 1,024 bytes of head + 2^31 waits, at most
  three cycles, for earlier beats of its flow in P2 to P4, so its duplicate
  test sees the latest head (`head_move_window.txt`).
- Each slice read is 71 bytes: byte 71, which the realigner never used, is
  no longer registered, driven or routed, and the delivery's sign-off
  configuration allows no read-out input as unread.
- The shift mode times hold between `core_clk` and `hclk` (both clock ports
  carry the shift clock in test), and the layout meets it.

The reference model and the interface were corrected where they departed
from each other on fin offsets just under 2^31 (`fin_offset_half_space.txt`).
In the layout, the slice's read-out pins stand clear of the top's M7
straps, its read-out and beat_through output buffers keep their size, both
ECO stages repair slew again after hold repair, and the top's far read-out
wires that run beside another at one pitch are routed again with spacing,
in the base and in the ECO revision. Every layout runs at six threads: at
four, the new top's detailed route stayed at 188 shorts on two beat wires
(run 14).

The ECO revision changes, on the base's routed databases and under its own
constraints, with the outline, pins, macros and clock tree frozen (the
project's count, `make eco-changes-LEVEL`; the sign-off counts a Vt swap as
a resize):

| level | added | resized | Vt-swapped | moved | share of instances |
|---|---|---|---|---|---|
| `reasm_slice` | 59 | 13 | 63 | 0 | 0.198% of 68,053 |
| `reasm_delivery` | 1 | 0 | 3 | 0 | 0.017% of 23,576 |
| `reasm_engine` (the top's own) | 26 | 11 | 21 | 0 | 0.257% of 22,562 |

No macro moved, and the top's ECO also routed its far read-out wires that
ran beside another at one pitch again with spacing.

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
the protocol models (`make model`), the RTL at full size, the testbench
(also at 32 and 48 flows a slice, `make sim-sizes`), synthesis of every
level, the layout of every level to GDS on the outline of the die-area
goal, the base ECO stage, the ECO revision's stage and sign-off
configurations, the hand-off views of both revisions (`make handoff`), the
integration notes (`doc/integration.rst`), and releases 1.0, 1.1 and 1.2
with their recorded runs.

Signed off by the sign-off command in release 1.2's run: `reasm_slice` (SIGNOFF PASS, 27 checks) and its ECO revision (29), `reasm_delivery` (26) and its ECO revision (28), and the top `reasm_engine` in its base (29). The top's ECO revision passes every sign-off check but `electrical` (29 checks). The project's own checks (targets, scan flush, reset, clock, electrical, and flat timing in both modes at SS and FF) pass on every level of both revisions but the top ECO revision's electrical check.

Open in release 1.2, in `signoff/pending` with its figure and attempts:

- The ECO revision's 65 ps on one far read-out wire at the top. The
  sign-off reads `u_delivery/rd_data[291]` (slice 0's bit 291) at 66.6 ps
  against its limit of 64.9 ps. Its 95 um M7 wire keeps its spacing, a
  free track on either side, so what is left is the wire's own length
  behind a BUFx10. The base reads every far read-out pin under 80 ps.
- The ECO's clock entries of 10 ps do not bind ahead of the locked 5 ps,
  even from a file of their own read ahead of the locked limits: an SDC
  with 5 ps still passed the sign-off's sdc check in run 12 (a 'tool:'
  row). A retry in run 14 did not finish within 15 minutes and gave no
  answer. The revision's constraints stand in, and `make eco-sdc-check`
  holds them to 10 ps.

Mutant survivors of the sign-off's check (run 13's draw,
`runs/r13_mutant_survivors.rst`): mutant 1 is now caught by
`tests/cases/beats_past_fin.txt`; mutant 102 is proved equivalent (run
07's top 100); mutants 94 (run 07's top 93) and 97 are proved harmless
under facts about closed flows and fin offsets that are argued from the
RTL and held in simulation, but not proved on the slice. Older proofs
stand as their records give them (`runs/r11_mutant_proofs.rst`,
`runs/r07_mutant_survivors.rst`).

Weaknesses found and not settled:

- The top's detailed route depends on the thread count. At four threads
  the release's top kept 188 shorts on two beat wires whose global-route
  guides stood a column off their own tracks, so every layout runs at six
  threads (run 14).
- The slice's setup margin is small: +8.9 ps at SS in the sign-off, after
  its output buffers were kept at their size.
- A fin offset below the head loses the bytes already released above it
  (settled in the interface as the RTL does it). No testbench run reaches a
  closed flow whose fin was below the head.
- At 48 flows a slice, flow numbers 48 to 63 within a slice must not be
  sent; the RTL indexes past its tables for them (synthesis lint SV-276),
  and the interface leaves the response unspecified.
- Known duplicates: the slice-side proof wrappers and
  `tests/cases/mutants/release_fin_lap_proof.sv` repeat the release's
  instance and ports, and a few testbench checks share their shape.

## Use

The test command is `make ci` (what `.ci/run` calls): lock, design and
testbench checks at every level with mutants and coverage at the top,
synthesis, placement and equivalence of the slice, the early sign-off of
every level, the floorplan and scan check of the placed slice, the
self-tests of the targets script and the ECO change count, and the check
of the ECO revision's constraints with its self-test. It passed at 6b233e3,
the release commit, in a clean clone with an empty HOME (10 of 10 steps,
14 minutes at four threads; the later commits change only documents and
records).

| command | what it does |
|---|---|
| `make sim` | the testbench's runs on the RTL |
| `make sim-sizes` | the testbench's runs that depend on FLOWS, at 32 and 48 flows a slice |
| `make model` | the two protocol models (needs the Debian package `rumur`) |
| `make synth-LEVEL` | synthesis of `reasm_slice`, `reasm_delivery` or `reasm_engine` |
| `make layout-LEVEL` | the layout of a level through every stage, the base ECO and its views |
| `make eco-revision-LEVEL` | the ECO revision of a level on its base layout (the top on its partitions' ECO views) |
| `make eco-before-LEVEL`, `eco-table-LEVEL` | the base timed by the ECO revision's method, and the table of before and after |
| `make spacing-trial-reasm_engine` | the far read-out spacing on the top's routed database, into a folder of its own (the flow runs it as a stage, `spacing-reasm_engine`) |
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
