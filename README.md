# Cowbird-ENC

Cowbird-ENC is the wavelet bit-plane image encoder of the lander camera processor. It codes the camera's wavelet coefficients one segment of 2,048 coefficients at a time, in three parallel lanes, with context modelling and 16 run-length bin coders whose words are interleaved in decoder order. Every segment is coded on its own, so a lost downlink packet costs one segment. The block is `cowbird_enc`, one flat level of 2,142.24 x 1,538.46 um in IHP SG13G2 at 120 MHz, with seven SRAM macros. It comes in two revisions: the base revision for the engineering model, and a hold-and-transition ECO revision for the flight model (60 ps hold uncertainty, 0.8 ns transition), made by a script on the routed base database.

![Routed cowbird_enc, cells coloured by unit](runs/units.png)

Base revision's final database of run `runY` (commit ae092dc, after its post-route ECO stage), drawn by scripts/unit_picture.py. Lane 0 blue, lane 1 green, lane 2 orange, each in its strip with its coefficient bank (grey) at the west end and its reorder buffer at the east end; ingest purple in the west channel, the merger red in the east channel, scheduler, registers and resets teal in the south band beside the descriptor table, clock tree black. runs/clock-tree.png shows the clock tree alone (run runI).

## Status

**Neither revision is signed off at present.** The last whole `make signoff`, run `runY` (RTL of ea3c77f, sign-off at ae092dc), gave `SIGNOFF FAIL` for the base revision (27 checks passed, electrical failed on 4 pins of one net at 1.211 ns against 1.2 ns) and `SIGNOFF OPEN` for the ECO revision (28 passed, electrical open on 6 pins of three clock-gate nets). Its own clock check failed on both (3.331 ns of insertion against 2.7 ns). Main's flow has changed twice since, for those misses, and has not run as a whole: the clock tree now puts each gate's tree root beside its gate (6515500), and the post-route ECO stage runs three rounds (1c962c2). Run runZ (the first change, base only) passes electrical and the own clock check but misses setup by 0.332 ns, and trial E30 (a third ECO round by hand on runZ) passes all three, each with only part of sign-off (runs/runY.rst). The last base revision to give `SIGNOFF PASS` is run `runX` (commit d561173), before the RTL mends below. **Release 1.0 is commit 1f068f2, run `runJ`** (runs/release-1.0.rst); no new release has been marked.

runY was `make signoff SIGNOFF_FLAGS=--record THREADS=8` with HOME an empty folder, from 00:25 to 03:01 on 2026-12-24, in a clone whose flow stages up to the post-route ECO stage had been built by `make eco` at ea3c77f (22:48 to 00:25); ae092dc changes no input of a flow stage. runs/signoff.csv holds its recorded figures for both revisions, and runs/runY-signoff.txt its statuses and misses. Since ea3c77f the RTL mends two faults that the new bench tests found (doc/plan.rst, RTL freeze): a register access in the first cycle of a core reset was carried out on cleared state, and ingest took beats of a new segment while no lane was free.

- Base revision, runY: setup +0.005 ns at slow, hold +0.051 ns at fast, DRC (main and extra decks), LVS, equivalence, bench (16 of 16 with the new tests), coverage, mutants and every other sign-off check pass; electrical fails (now a row of signoff/pending). Own checks: the clock check fails, every other one passes.
- ECO revision, runY: setup +0.052 ns, hold +0.033 ns (60 ps), DRC, LVS, frozen tree and the rest pass; electrical is open on the clock-gate nets, which the revision may not touch. Own targets pass (2.01% added and moved, hold buffers 0.87%, delay cells of every round counted); the clock check fails and the touched-instance list differed from the committed one, which is now runY's.
- runZ (6515500, base only, from runY's placement): own clock check 2.545 ns and skew 0.468 ns on sign-off's extraction, electrical 19 of 19, setup -0.332 ns at slow on 5 endpoints; its whole base sign-off read `SIGNOFF FAIL`, 28 passed, slack and record failed (DRC, LVS and the rest passed).
- E30 (a third ECO round on runZ's result): setup +0.066 ns, hold +0.052 ns, electrical 19 of 19, clock check 2.546 ns (parasitics, slack and electrical only).
- CI (`.ci/run`, which installs pytest and runs `make ci THREADS=8`, HOME empty) passed in a clean clone of bd2eb7e (exit status 0, about 13 minutes).

### Base revision

Figures from run `runY` (ae092dc) unless the source names another run.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 120 MHz (8.333 ns) at slow | func setup +0.005 ns at slow; +1.839 ns at typical, +2.526 ns at fast; shift +2.198 ns. runZ -0.332 ns (5 endpoints), E30 +0.066 ns | signoff slack, runY; runs/runY.rst |
| hold | 40 ps uncertainty | +0.051 ns at fast, +0.059 ns at typical, +0.068 ns at slow | signoff slack, runY |
| max transition, load, fanout | 1.2 ns; cells' and SRAMs' own limits | **fails**: 4 pins of one net of lane 0's coder 7 at 1.211 ns at slow, both modes; runZ and E30 pass (19 of 19) | signoff electrical; runs/runY-signoff.txt |
| clock-pin slew | 150 ps at typical | passes (16 of 16 clock items) | signoff clocks, runY |
| insertion delay, skew | at most 2.7 ns and 0.6 ns at slow | **fails**: core_clk 3.331 ns, cfg_clk 2.432 ns, skew over both clocks' 7,725 sinks 1.260 ns, on sign-off's extraction; runZ 2.545 ns, 2.390 ns and 0.468 ns | scripts/clock_tree.tcl, runY and runZ |
| equivalence | netlist equal to the RTL | equiv (6 of 6) and rtl (6 of 6) pass | signoff, runY |
| parasitics, routing, antenna | every net whole, no violation | pass | signoff, runY |
| LVS | layout equal to the netlist | passes (12 of 12) | signoff lvs, runY |
| IR drop | 3% per rail | passes (worst 0.164%) | signoff ir, runY |
| DRC | clean | main and extra decks pass (3 of 3, 82 minutes on a loaded machine); density not checked | signoff drc, runY |
| throughput | segment_cycles x lanes at most 13,000 | 4,284.17 x 3 = 12,852.5 | signoff bench, runY |
| size | about 31,500 instances (specification's estimate) | 61,305 cells at synthesis with three lanes (sign-off counts 61,298); doc/plan.rst, Size, derives the count by unit | scripts/cell_budget.py, runY |
| outline | die at most 3,296,000 um2 | 3,295,750 um2 | signoff goals, runY |
| starting utilization | 53% | 53.86% at placed sizes on the routed database | scripts/check_floorplan.tcl, runY |
| aspect, pin sides, halos, chains | 1.4:1; clocks SW, coefficients W, output E, AXI4-Lite S | 1.4000:1; 231 ports, none off its side; 8 chains of 964 to 965 flops, 4,825 shifts through all eight | scripts/check_floorplan.tcl, scripts/scan_shift.sh, runY |
| hold buffers | under 8% of cell area | 621, 0.87%; none unnamed | scripts/hold_buffers.tcl, runY |
| power | (no limit) | 68.3 mW (typical, the workload test) | signoff power, runY |

### ECO revision

`make eco-revision` built runY's revision from its base database in four rounds, each timed on sign-off's extraction of the round before (2,889, 249, 75 and 21 cells changed).

| target | specification | measured | source |
|---|---|---|---|
| hold | 60 ps uncertainty | +0.033 ns at fast, +0.042 ns at typical, +0.044 ns at slow | signoff slack, runY's revision |
| setup at slow, both modes | zero or better | func +0.052 ns, shift +2.222 ns | signoff slack, runY's revision |
| max transition | 0.8 ns | **fails**: 6 pins at slow in each mode, all clock-gate outputs and the tree roots they drive (lane 1's coder 0 byte gates 0 and 1, coder 11 byte gate 3), worst 1.005 ns; every data net passes | signoff electrical, runY's revision |
| insertion delay, skew | at most 2.7 ns and 0.6 ns at slow | **fails**: core_clk 3.327 ns, skew over both clocks 1.253 ns, on sign-off's extraction | `make check-eco-clock-tree`, runY |
| instances added or moved | at most 4% of the base's | 787 added and 689 moved, 2.01% of the base's instances | make eco-checks, runY |
| hold buffers | under 8% of cell area | 631, 0.87%, every round's delay cells counted, none unnamed | make eco-checks, runY |
| equivalence, frozen logic and tree | sign-off equiv, rtl, frozen | pass (6 of 6 each) | signoff, runY's revision |
| LVS, DRC, routing, IR drop | as the base | lvs (12 of 12), drc (main and extra decks, 3 of 3, 75 minutes), routing and ir (0.183%) pass | signoff, runY's revision |

The touched-instance list (eco/touched_instances.tsv) is written by `make eco-touched` from the base and revision databases; runY's own check failed against the list committed before it (E29's), and the committed list is now runY's. A whole run of main's flow will change it again.

## Closed

- Specification (doc/plan.rst), interface (doc/interface.rst) and integration notes (doc/integration.rst). Four design reviews (doc/design_review.rst); the fourth, of the pair split and the two-cycle pad, by a reading from the requirements and the specification alone, settled eleven findings and sixteen cases with model tests and bench vectors. The interface now gives a limit at the ports for resets of both domains, the registers' unnamed bits, strobes and read latency, and the timing of the abort words.
- Reference model with decoder, and generated vectors. RTL of every unit at full size, frozen at 8c110cf and changed since five times, each listed with its reason in doc/plan.rst, RTL freeze. In runY's sign-off bench (16 of 16, with the tests reset_access and lanes_busy), coverage, mutants (2 of 2, two survivors that change no output, as proofs/mutant_proof.py proves with `make mutant-proofs`), gatesim (24 of 24), equiv and rtl pass.
- The two RTL faults of ea3c77f: each new bench test fails on the RTL before the mend (da269eb) and passes after it (runs/own-checks.rst). The base was laid out again from the mended RTL (runY); the flow's ECO scripts are generic, and no script or patch was written for the earlier layout alone.
- The ECO revision's four rounds mend every data net to 0.8 ns (runY's revision: all 6 slew pins are clock-gate nets).
- Own checks, each seen to fail on a bad input (runs/own-checks.rst and the records named there). The clock check now reads sign-off's extraction for both revisions, and the revision's hold share counts every round's delay cells and fails on any that its pattern does not name.
- Power grid: every Metal1 rail meets every TopMetal1 strap of its net; IR passes sign-off.
- Hand-off views by make (`make views`, flow/views.mk): GDS, LEF abstract, Liberty at slow, typical and fast (one session each), netlist, SPEF per corner and the SDC of both modes, with a Liberty check; built last on runX's databases of both revisions, whose insertion tables are in doc/integration.rst.

## Open (signoff/pending and own checks)

- Base electrical: 4 pins over 1.2 ns at slow in runY (1.211 ns, one net). The ECO stage's last round routes nets again with no extraction after it. Main now runs a third round (1c962c2), which passed electrical and setup in trial E30 only.
- ECO revision electrical: 6 pins over 0.8 ns at slow in runY, all on clock-gate output nets, whose long wires the tree builder left (roots up to 256 um from their gates). Fixed in the flow at 6515500 (runZ: worst gate output slew 0.209 ns at slow); no revision has been built on it.
- Insertion delay and skew (own check, both revisions): 3.331 ns and 1.260 ns in runY, from the same gate nets; runZ 2.545 ns and 0.468 ns.
- Base setup with the gate-root fix: -0.332 ns at slow in runZ (two ECO rounds), +0.066 ns in E30 (a third round by hand).
- Main's flow as committed (gate roots beside their gates and three base ECO rounds) needs a whole `make signoff`; then the pending rows go, the views and their insertion tables are built again, and both revisions can be released.

## Weaknesses

- runY was not a clean clone: its flow stages up to the post-route ECO stage were built at ea3c77f and its sign-off ran at ae092dc (no flow input differs). Its clone had no lock folder beside it, so sign-off's lock check read N/A there; CI's and the release run's lock checks compare the lock.
- runZ ran the base only, from runY's placed database, in a build seeded with runY's stages 1 to 3; E30 ran one ECO round by hand and parasitics, slack and electrical only. Neither is a whole run, and the three-round ECO stage of main has not run through make.
- The clock check passed on the CTS stage's placement estimate in runY (2.529 ns) and read 3.182 ns once routed: the estimate takes clock nets as Metal4, and a long gate output routed lower reads far slower. No check before routing catches a gate far from its tree root; the CTS stage now moves the roots instead.
- The test lanes_busy judges from the ports when a lane frees: a segment counts as holding its lane until 600 cycles before the header of its last packet leaves, a margin taken from the flush, the reorder buffer and one packet of each other lane. A beat taken less than about 600 cycles too early would not be caught.
- The test reset_access accepts SLVERR for a read at any offset around the start of a core reset, because the documents give no edge before the reset after which a read must be answered OKAY. CONTROL and IRQ_STATUS writes are not swept, since done or refused they leave the same state and both responses fit.
- The register read latency in the interface (ten core_clk cycles) was derived from the RTL's pipeline, not measured by a test.
- The revision's hold margin at fast is 0.033 ns with the 60 ps uncertainty.
- Trials E24 to E28 ran on copies of databases of other runs, with their ORFS steps by make on copied builds or by hand, and with parasitics, timing and electrical only; their figures are not those of a whole run. runQ was cut off by the machine's shutdown and its reports were lost.
- The views of runX were built in copies of runX's build, not inside a run; none were built from runY, runZ or E30.
- The ECO stages read sign-off's SPEF again onto nets that a buffer has split since (about 1,000 STA-1651 and STA-1655 warnings a round); the driver's part then carries the old route's whole wire, which errs towards slow.
- The useful-skew step measures clock arrival with the timer's pin property, which reads about 0.23 ns above sign-off's report for the same pin; the ceiling is taken in the same measure.
- Trials E17, E18 and E19's first attempt ran on copies of databases with the ORFS steps called by scripts outside the repository; E18 was lost with the machine before its result.
- The trials E3 to E9b, E9I and R1 ran at four threads (E3 six, E9I three, E7 two), from runH's placed or routed database or, for R1, from synthesis; their figures are not those a whole run at the pinned eight threads would give.
- The mutant at coder 2's entries 5 and 6 of the same fill-test sum is neither tested nor proved: no searched segment had another coder's reservation in between.
- Antenna diodes that the post-route stage's antenna loop adds after repair are not seen by that round's repair (E17's worst slew miss).
- The gate-term proof for the RTL before 7da7dd1 (cc4c60b) holds only under four assumptions on the lane's environment, not proved on the block. Its mutant is not drawn on 7da7dd1, and the proof was removed with it.
- The cycle difference once seen in `test=fullbuffer` with the first interleaver attempt did not come back in four seeds; we take it to have come from a scratch monitor, which is not proved.
- The core reset's last synchronizer stage drives every synchronous clear across the die; copying it per region failed the crossings check (one first stage may feed only one flop), so those paths stay long.
- A hand-made mutation of the skid buffer (runs/trials/skid-abort-delay.patch), which delays the first word after the abort words by a cycle, survived the bench of release 1.0; since 825ca35 the bench times the stream around abort words and fails on it (runs/skid-abort.rst). The hand-made mutant was run on the RTL bench only.
- Cycle counts of single split pairs were checked by a scratch simulation of the interleaver, not by a kept test.
- The bench does not see which lane takes a segment, and cannot time a DONE clear against DONE being set in the same cycle.
- The scan shift simulation is zero-delay and tests shifting only.
- The SDC files source the sign-off command's helper /opt/signoff/sdc.tcl, so the SDC views are not self-contained.
- The router changed clock nets that the ECO stage did not touch and left them open in runH and earlier runs; the open-net step finds and mends that, but the router's changes to untouched nets are otherwise not controlled.
- Once, in CI, the sign-off command's mutant check stopped inside the command (FileNotFoundError on a proof log) and passed when run again.
- The chip's TopMetal2 strap pitch (100 um per net pair) behind the feed points is assumed, as the integration notes state.

## Test command

```
make ci
```

This runs the model's tests, `signoff run signoff/cowbird_enc.toml --only lock,design,bench,coverage,mutants`, the mutant proofs, the four-state reset check, the flow through global placement with its constraint checks, the cells-by-unit count, the check of the SDC written between stages, `signoff run --early` on the placed database and the floorplan check. `.ci/run` installs what is missing and then runs this command.

`make signoff` rebuilds everything from the committed files to GDS, runs the post-route ECO stage (`make eco`), runs `signoff run signoff/cowbird_enc.toml` whole on its result and the own checks, and then builds the ECO revision (`make eco-revision`), signs it off with signoff/cowbird_enc_eco.toml and runs its own checks (`make eco-checks`). It fails if any of them fails. `make views` writes the hand-off views of a revision into build/views/.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed off. It also needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with read_slang and ABC, OpenROAD, Verilator 5, Icarus Verilog, KLayout, rsync, patch, and Python 3 with pytest.

The level is flat, so its timing is flat timing: `signoff`'s slack checks on the whole layout are the flat timing, and no separate flat timing script exists.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | the self-checking testbench, the four-state reset bench and the scan shift bench |
| model/ | the Python reference model with decoder, and the vector generator |
| tests/cases/ | generated vectors (with their generator) |
| proofs/ | proofs that the surviving mutants change no output |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS settings (config.mk for synthesis to placement, late_stages.mk for the tree and routing), the project's hooks and the views |
| eco/ | the ECO revision: script, constraint patch, make targets and the list of touched instances |
| scripts/ | own checks and generators |
| signoff/ | sign-off configurations of both revisions, locked limits, feed points (generated by scripts/power_sources.py) and open items |
| doc/ | plan, interface, design review, integration notes |
| runs/ | run table, run records, pictures, report excerpts, and signoff.csv (figures of run `runY`, both revisions, written by `signoff run --record`) |

`make place` runs the flow through global placement, `make detail-place` through detailed placement, `make cts`, `make global-route`, `make route` and `make final` through the later stages, `make eco` through the post-route ECO stage, `make bench` the function checks, and `make cases` regenerates the vectors. Build results go to build/, which may be a link to a cache folder. The flow reads a copy of its sources that rsync updates by content, so a stage is redone only when the content of its inputs changes.
