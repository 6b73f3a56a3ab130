# Cowbird-ENC

Cowbird-ENC is the wavelet bit-plane image encoder of the lander camera processor. It codes the camera's wavelet coefficients one segment of 2,048 coefficients at a time, in three parallel lanes, with context modelling and 16 run-length bin coders whose words are interleaved in decoder order. Every segment is coded on its own, so a lost downlink packet costs one segment. The block is `cowbird_enc`, one flat level of 2,142.24 x 1,538.46 um in IHP SG13G2 at 120 MHz, with seven SRAM macros. It comes in two revisions: the base revision for the engineering model, and a hold-and-transition ECO revision for the flight model (60 ps hold uncertainty, 0.8 ns transition), made by a script on the routed base database.

![Routed cowbird_enc, cells coloured by unit](runs/units.png)

Base revision's final database of run `runX` (commit d561173, after its post-route ECO stage), drawn by scripts/unit_picture.py. Lane 0 blue, lane 1 green, lane 2 orange, each in its strip with its coefficient bank (grey) at the west end and its reorder buffer at the east end; ingest purple in the west channel, the merger red in the east channel, scheduler, registers and resets teal in the south band beside the descriptor table, clock tree black. runs/clock-tree.png shows the clock tree alone (run runI).

## Status

**The base revision gives `SIGNOFF PASS`, and every own check of the base passes, in one `make signoff` from a clean clone** (run `runX`, commit d561173). **The ECO revision is not signed off**: `SIGNOFF FAIL` in runX, 28 checks passed and electrical failed on 4 pins of one net at 0.837 ns against 0.8 ns (signoff/pending). Its own targets pass; its touched-instance check failed in runX against the list committed before it; the committed list is now trial E29's, for the four-round revision. **Release 1.0 is commit 1f068f2, run `runJ`** (runs/release-1.0.rst); its figures are kept there, and no new release has been marked.

The figures below are from **run `runX`**: `make signoff SIGNOFF_FLAGS=--record THREADS=8`, HOME an empty folder, in a clean clone of d561173, on 2026-12-23 from 08:58 to 12:01. It built every stage, both ECO stages, both sign-offs with the kit's extra rule decks, and all own checks. runs/signoff.csv holds its recorded figures for both revisions. Main has changed since in the bench (the mixed case gained 15 segments for a mutant that a trial's draw left alive, runs/interleaver-timing.rst), in documents, and in the ECO revision's make (c6c92f2): the revision is now built in four rounds instead of two, each on sign-off's extraction of the round before, and eco/touched_instances.tsv is trial E29's list. The base revision's flow is d561173's.

- Base revision: `SIGNOFF PASS`, 28 passed: setup +0.072 ns at slow, hold +0.033 ns at fast, electrical, DRC (main and extra decks), LVS, equivalence and every other check. Every own check passes.
- ECO revision: `SIGNOFF FAIL`, 28 passed; setup +0.103 ns and hold +0.010 ns (60 ps) pass, electrical fails. Own targets pass: 2.16% added and moved, hold buffers 0.83%, setup in both modes.
- Trials on runX's databases since: E27 (no shift of a cell on a net over 0.55 ns) read 13 pins at up to 0.917 ns and is not taken; E28 (a third revision round) read 2 pins at 0.804 ns, and E29 (a fourth round on E28's result, 5 cells changed) passes electrical at 0.8 ns, 19 of 19 items, with setup +0.103 ns, hold +0.010 ns and its own targets passing (2.24%, 0.83%). Main's make has the four rounds since c6c92f2; no whole run has used them, so the revision stays open (runs/eco-rounds.rst).
- CI at 805318b (the bench with the new mixed case) passed as well (exit status 0).
- CI (`.ci/run`, which installs pytest and runs `make ci THREADS=8`, HOME empty) passed in a clean clone of d561173 (exit status 0, about 10 minutes).

### Base revision

Every figure is from run `runX` (d561173) unless the source names another run.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 120 MHz (8.333 ns) at slow | func setup +0.072 ns at slow (lane 2's coder 13 fill_q[2] to words_reserved[11]); +1.908 ns at typical, +2.567 ns at fast; shift +1.835 ns | signoff slack, runX; runs/runX-base-timing.txt |
| hold | 40 ps uncertainty | +0.033 ns at fast, +0.073 ns at typical, +0.094 ns at slow | signoff slack, runX |
| max transition, load, fanout | 1.2 ns; cells' and SRAMs' own limits | no miss at any corner, either mode (19 of 19 items) | signoff electrical, runX |
| clock-pin slew | 150 ps at typical | passes (16 of 16 clock items) | signoff clocks, runX |
| insertion delay, skew | at most 2.7 ns and 0.6 ns at slow | core_clk 2.589 ns, cfg_clk 2.359 ns, skew over both clocks' 7,723 sinks 0.496 ns (2.094 to 2.589 ns) | scripts/clock_tree.tcl, runX |
| equivalence | netlist equal to the RTL | equiv (6 of 6) and rtl (6 of 6) pass | signoff, runX |
| parasitics, routing, antenna | every net whole, no violation | pass | signoff, runX |
| LVS | layout equal to the netlist | passes (12 of 12) | signoff lvs, runX |
| IR drop | 3% per rail | passes (worst 0.155%) | signoff ir, runX |
| DRC | clean | main and extra decks pass (3 of 3, 61 minutes); density not checked | signoff drc, runX |
| throughput | segment_cycles x lanes at most 13,000 | 4,283.5 x 3 = 12,850.5 | signoff bench, runX |
| size | about 31,500 instances (specification's estimate) | 60,539 cells at synthesis with three lanes (sign-off counts 60,532); doc/plan.rst, Size, derives the count by unit | scripts/cell_budget.py, runX |
| outline | die at most 3,296,000 um2 | 3,295,750 um2 | signoff goals, runX |
| starting utilization | 53% | 53.69% | scripts/check_floorplan.tcl, runX |
| aspect, pin sides, halos, chains | 1.4:1; clocks SW, coefficients W, output E, AXI4-Lite S | 1.4000:1; 231 ports, none off its side; 8 chains of 964 to 965 flops, 4,825 shifts through all eight | scripts/check_floorplan.tcl, scripts/scan_shift.sh, runX |
| hold buffers | under 8% of cell area | 585, 0.83%; none unnamed | scripts/hold_buffers.tcl, runX |
| power | (no limit) | 67.3 mW (typical, the workload test) | signoff power, runX |

### ECO revision

`make eco-revision` built runX's revision from its base database in two rounds. In round 2, 26 cells that the legalizer had moved over 20 um were put back into openings near where repair put them, 25 of them.

| target | specification | measured | source |
|---|---|---|---|
| hold | 60 ps uncertainty | +0.010 ns at fast, +0.048 ns at typical, +0.064 ns at slow | signoff slack, runX's revision |
| setup at slow, both modes | zero or better | func +0.103 ns (lane 2's coder 8 fill_q[2] to over_budget), shift +2.487 ns | signoff slack, runX's revision; runs/runX-revision-timing.txt |
| max transition | 0.8 ns | **fails**: 4 pins over at slow in each mode, all on lane 1's words_drained[2] (sg13g2_nor2_2 _357_, about 440 um of net), worst wire3812/A 0.837 ns; none at typical and fast; no capacitance miss | signoff electrical, runX's revision |
| instances added or moved | at most 4% of the base's | 819 added and 750 moved (217 of them also resized), 2.16% of the base's 72,481 instances; 906 resized in all; 2,259 touched (eco/touched_instances.tsv) | make eco-checks, runX |
| hold buffers | under 8% of cell area | 594, 0.83% | make eco-checks, runX |
| equivalence, frozen logic and tree | sign-off equiv, rtl, frozen | equiv, rtl and frozen (6 of 6) pass | signoff, runX's revision |
| LVS, DRC, routing, IR drop | as the base | lvs (12 of 12), drc (main and extra decks, 3 of 3, 57 minutes), routing and ir pass | signoff, runX's revision |

The touched-instance list (eco/touched_instances.tsv) is written by `make eco-touched` from the base and revision databases; runX's own check failed against the list committed before it (E25's), and the committed list is now trial E29's, for the revision's four rounds.

## Closed

- Specification (doc/plan.rst), interface (doc/interface.rst) and integration notes (doc/integration.rst). Four design reviews (doc/design_review.rst); the fourth, of the pair split and the two-cycle pad, by a reading from the requirements and the specification alone, settled eleven findings and sixteen cases with model tests and bench vectors.
- Reference model with decoder, and generated vectors. RTL of every unit at full size, frozen at 8c110cf and changed since five times, each listed with its reason in doc/plan.rst, RTL freeze. In runX's sign-off bench (16 of 16), coverage, mutants (2 of 2, two survivors that change no output, as proofs/mutant_proof.py proves with `make mutant-proofs`), gatesim (24 of 24), equiv and rtl pass.
- A mutant that trial R1's draw left alive (bit 3 of the fill-test sum in an m = 1 coder) is now caught by the mixed case at entries 3 to 6 of coder 1 and 3 and 4 of coder 2, in every lane (runs/interleaver-timing.rst); `make function` on that bench passed 16 of 16, with the draw's survivors unchanged.
- Base sign-off: `SIGNOFF PASS` in runX, every check, DRC with the extra decks included, and every own check in the same run.
- Base setup: +0.072 ns in runX (runN2: +0.096 ns) by the post-route ECO stage's sizing in passes on sign-off's extraction and the last round's useful skew (runs/eco-rounds.rst, trials E21 and E22).
- Base electrical: no slew, capacitance or fanout miss at any corner in runL, runM, E19b, runN2 and runX.
- Clock tree designed by script (flow/clock_trunk.tcl, doc/plan.rst, Clock tree), with the ECO stage's useful-skew buffers kept under the latest register clock. Insertion and skew over both clocks pass the own check, and clock-pin slew passes sign-off.
- Post-route ECO stage (flow/eco.tcl, flow/eco_rules.tcl, flow/eco_route.tcl, flow/useful_skew.tcl) as the base revision's last step of `make signoff`, in two rounds on sign-off's extraction of the database each starts from; changed cells legalized with the rest locked.
- ECO revision setup and hold: +0.103 ns and +0.010 ns in runX, and its own targets.
- The flow repeats at eight threads: the base stages of runN, runP and runQ, and the ECO and revision databases of E25 and runQ, were equal byte for byte, and runX's base gave E25's figures (setup, hold, clock tree, hold buffers) to the picosecond.
- Power grid: every Metal1 rail meets every TopMetal1 strap of its net; IR passes sign-off.
- Hand-off views by make (`make views`, flow/views.mk): GDS, LEF abstract, Liberty at slow, typical and fast (one session each), netlist, SPEF per corner and the SDC of both modes, with a Liberty check; built and checked on runX's databases of both revisions (copies of runX's build at d561173), whose insertion tables are in doc/integration.rst.
- Own checks, each seen to fail on a bad input (runs/own-checks.rst and the records named there).

## Open (signoff/pending)

- ECO revision transition: 4 pins over 0.8 ns at slow in runX (worst 0.837 ns, one net), the last whole run. Trial E29, a third and a fourth round on runX's revision, passes at 0.8 ns (parasitics, timing and electrical only), and main's make builds four rounds since c6c92f2; a whole `make signoff` with them has not run. The revision's last round routes nets again (its buffers, cells shifted to make room for them, and their neighbours), and a net that read 0.618 ns in the round's view read 0.837 ns on sign-off's extraction of the result; no extraction follows the last round. Before the fourth round, four different attempts missed the target since runN2 (openings beside drivers, E24 and runQ; far moves into openings, E26 and runX; no shift of cells on nets near the limit, E27; a third round, E28).

## Weaknesses

- eco/touched_instances.tsv is E29's list, written from runX's base and E29's revision; make's four-round chain differs from E28 and E29 in two details (round 2's database copied rather than written by the report step, and its parasitics extracted under the base configuration), so the list and the figures of a whole run may differ from E29's.
- runX's bench is d561173's; main's mixed case has 15 more segments since, run by `make function` on the branch that added them, not in a whole run.
- The revision's hold margin at fast is 0.010 ns with the 60 ps uncertainty.
- Trials E24 to E28 ran on copies of databases of other runs, with their ORFS steps by make on copied builds or by hand, and with parasitics, timing and electrical only; their figures are not those of a whole run. runQ was cut off by the machine's shutdown and its reports were lost.
- The views of runX were built in copies of runX's build, not inside a run.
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
- One delay cell of runX's revision (hold12233) found no opening and stayed 181 um from where repair put it; its net passed.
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
| runs/ | run table, run records, pictures, report excerpts, and signoff.csv (figures of run `runX`, both revisions, written by `signoff run --record`) |

`make place` runs the flow through global placement, `make detail-place` through detailed placement, `make cts`, `make global-route`, `make route` and `make final` through the later stages, `make eco` through the post-route ECO stage, `make bench` the function checks, and `make cases` regenerates the vectors. Build results go to build/, which may be a link to a cache folder. The flow reads a copy of its sources that rsync updates by content, so a stage is redone only when the content of its inputs changes.
