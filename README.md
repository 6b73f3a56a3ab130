# Cowbird-ENC

Cowbird-ENC is the wavelet bit-plane image encoder of the lander camera processor. It codes the camera's wavelet coefficients one segment of 2,048 coefficients at a time, in three parallel lanes, with context modelling and 16 run-length bin coders whose words are interleaved in decoder order. Every segment is coded on its own, so a lost downlink packet costs one segment. The block is `cowbird_enc`, one flat level of 2,142.24 x 1,538.46 um in IHP SG13G2 at 120 MHz, with seven SRAM macros. It comes in two revisions: the base revision for the engineering model, and a hold-and-transition ECO revision for the flight model (60 ps hold uncertainty, 0.8 ns transition), made by a script on the routed base database.

![Routed cowbird_enc, cells coloured by unit](runs/units.png)

Base revision's final database of run `runN2` (commit 065a88e, after its post-route ECO stage), drawn by scripts/unit_picture.py. Lane 0 blue, lane 1 green, lane 2 orange, each in its strip with its coefficient bank (grey) at the west end and its reorder buffer at the east end; ingest purple in the west channel, the merger red in the east channel, scheduler, registers and resets teal in the south band beside the descriptor table, clock tree black. runs/clock-tree.png shows the clock tree alone (run runI).

## Status

**The base revision gives `SIGNOFF PASS`** (run `runN2`, 28 checks passed), but one of its own checks failed in that run (the naming of delay cells, below), so the base does not yet pass every own check in one run. **The ECO revision is not signed off** (`SIGNOFF FAIL` in runN2, 27 passed: electrical open on 22 slew pins, and the slack check failed only on a pending row under which nothing failed, removed since; its own targets all pass). **Release 1.0 is commit 1f068f2, run `runJ`** (runs/release-1.0.rst); its figures are kept there, and no new release has been marked.

The figures below are from **run `runN2`** (commit 065a88e): `make signoff SIGNOFF_FLAGS=--record THREADS=8`, HOME an empty folder, on 2026-12-23, in the clone of run `runN`. runN was a clean clone of 938b91f whose `make signoff` built every stage up to the routed base database and was then stopped; runN2 is the same clone moved to 065a88e, where `make` ran everything from the post-route ECO stage on (the commits between change only the ECO scripts, flow/flow.mk's list of them, documents and signoff/pending, none of them an input of the earlier stages). Both ECO stages, both sign-offs with the kit's extra rule decks, and all own checks ran inside runN2's `make signoff`. Main has changed one thing in the flow since: 18d4135 keeps delay cells out of the ECO stages' repairs ahead of hold repair, for the own check that failed in runN2; its base ECO stage ran as trial E23 (below), not in a whole run.

- Base revision: `SIGNOFF PASS`, 28 passed: setup +0.096 ns at slow, hold +0.032 ns at fast, electrical, DRC (main and extra decks), LVS, equivalence and every other check. Own checks: all pass except the hold-buffer check's naming item, which failed on one delay cell that the last ECO round's repair made of a fanout buffer (fanout9302, sg13g2_dlygate4sd2_1). Trial E23 (18d4135, the base ECO stage alone on a copy of the same base stages, then `signoff run --only parasitics,timing`) gave the same timing (+0.096 ns, +0.032 ns) and the check passed (0 of 598 delay cells unnamed).
- ECO revision: `SIGNOFF FAIL`, 27 passed; setup +0.071 ns and hold +0.011 ns (60 ps) pass, electrical is open (22 pins over 0.8 ns at slow), and the slack check failed only because the pending row for the revision's slack had nothing left under it. Own targets: instances (1.48%), hold buffers (0.84%) and setup in both modes pass; the touched-instance check failed against the committed list, which was E19b's and is now runN2's.
- CI (`.ci/run`, which installs pytest and runs `make ci THREADS=8`, HOME empty) ran in a clean clone of 02911fd to its last target with no error in about 11 minutes (its exit status was not captured); the commits after it change the ECO scripts and documents.

### Base revision

Every figure is from run `runN2` (065a88e) unless the source names another run.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 120 MHz (8.333 ns) at slow | func setup +0.096 ns at slow (lane 1's force_valid to coder_select[29]); +1.905 ns at typical, +2.565 ns at fast; shift +1.810 ns | signoff slack, runN2; runs/runN2-base-timing.txt |
| hold | 40 ps uncertainty | +0.032 ns at fast, +0.073 ns at typical, +0.094 ns at slow | signoff slack, runN2 |
| max transition, load, fanout | 1.2 ns; cells' and SRAMs' own limits | no miss at any corner, either mode (19 of 19 items) | signoff electrical, runN2 |
| clock-pin slew | 150 ps at typical | passes | signoff clocks, runN2 |
| insertion delay, skew | at most 2.7 ns and 0.6 ns at slow | core_clk 2.598 ns, cfg_clk 2.359 ns, skew over both clocks' 7,723 sinks 0.504 ns (E19b: 2.543 and 0.449 ns; the last ECO round's 99 useful-skew buffers take the rise) | scripts/clock_tree.tcl, runN2's databases |
| equivalence | netlist equal to the RTL | equiv (6 of 6) and rtl (6 of 6) pass | signoff, runN2 |
| parasitics, routing, antenna | every net whole, no violation | pass | signoff, runN2 |
| LVS | layout equal to the netlist | passes (12 of 12) | signoff lvs, runN2 |
| IR drop | 3% per rail | passes | signoff ir, runN2 |
| DRC | clean | main and extra decks pass (3 of 3, 72 minutes); density not checked | signoff drc, runN2 |
| throughput | segment_cycles x lanes at most 13,000 | 4,283.5 x 3 = 12,850.5 | signoff bench |
| size | about 31,500 instances (specification's estimate) | 60,539 cells at synthesis with three lanes; doc/plan.rst, Size, derives the count by unit | scripts/cell_budget.py (make signoff) |
| outline | die at most 3,296,000 um2 | 3,295,750 um2 | signoff goals, runN2 |
| starting utilization | 53% | 53.69% | scripts/check_floorplan.tcl |
| aspect, pin sides, halos, chains | 1.4:1; clocks SW, coefficients W, output E, AXI4-Lite S | 1.4000:1; 231 ports, none off its side; 8 chains of 964 to 965 flops | scripts/check_floorplan.tcl |
| hold buffers | under 8% of cell area | 598, 0.84%; naming item fails in runN2 (1 of 599 delay cells unnamed), passes in E23 | scripts/hold_buffers.tcl, runN2 and E23 |
| power | (no limit) | 67.3 mW (typical, the workload test) | signoff power, runN2 |

### ECO revision

`make eco-revision` built runN2's revision from its base database in two rounds (2,856 cells changed in round 1, 184 in round 2).

| target | specification | measured | source |
|---|---|---|---|
| hold | 60 ps uncertainty | +0.011 ns at fast, +0.053 ns at typical, +0.074 ns at slow | signoff slack, runN2's revision |
| setup at slow, both modes | zero or better | func +0.071 ns (lane 2's coder 8 fill_q[2] to over_budget), shift +2.389 ns | signoff slack, runN2's revision; runs/runN2-revision-timing.txt |
| max transition | 0.8 ns | 22 pins (11 nets) over at slow in each mode, worst 1.340 ns (lane 0's interleaver gate _07006_, an sg13g2_nand4_1, into the round-2 detour buffer eco2_slew612262, which legalization left 178 um from it); none at typical and fast; no capacitance miss | signoff electrical, runN2's revision |
| instances added or moved | at most 4% of the base's | 853 added and 219 moved, 1.48% of the base's instances (908 resized, the 219 moved among them); 1,761 instances touched in all (eco/touched_instances.tsv) | make eco-checks, runN2 |
| hold buffers | under 8% of cell area | 603, 0.84% | make eco-checks, runN2 |
| equivalence, frozen logic and tree | sign-off equiv, rtl, frozen | equiv, rtl and frozen (6 of 6) pass | signoff, runN2's revision |
| LVS, DRC, routing, IR drop | as the base | lvs (12 of 12), drc (main and extra decks, 3 of 3, 68 minutes), routing and ir pass | signoff, runN2's revision |

The touched-instance list (eco/touched_instances.tsv) is written by `make eco-touched` from the base and revision databases; the committed list is runN2's.

## Closed

- Specification (doc/plan.rst), interface (doc/interface.rst) and integration notes (doc/integration.rst). Four design reviews (doc/design_review.rst); the fourth, of the pair split and the two-cycle pad, by a reading from the requirements and the specification alone, settled eleven findings and sixteen cases with model tests and bench vectors.
- Reference model with decoder, and generated vectors. RTL of every unit at full size, frozen at 8c110cf and changed since five times, each listed with its reason in doc/plan.rst, RTL freeze. In runN2's sign-off bench (16 of 16), coverage, mutants (2 of 2, two survivors that change no output, as proofs/mutant_proof.py proves with `make mutant-proofs`), gatesim (24 of 24), equiv and rtl pass.
- Base sign-off: `SIGNOFF PASS` in runN2, every check, DRC with the extra decks included.
- Base setup, open since the first routed run: closed in runN2 (+0.096 ns) by two changes to the post-route ECO stage (runs/eco-rounds.rst, trials E21 and E22). Setup is repaired by sizing alone in passes, with sign-off's extraction read again after each pass: repair_timing estimates again every net on a cell it resizes, the clock net of a resized register too, so that its own view read E19b's paths passing that sign-off read at -0.222 ns. And the last round gives a register that captures a path still under 0.2 ns one clock buffer at a time, where that register launches its own paths with the time to spare (flow/useful_skew.tcl): the interleaver's registers were clocked 0.13 to 0.36 ns earlier than the coders' fill registers that launch its longest paths.
- Base electrical: no slew, capacitance or fanout miss at any corner in runL, runM, E19b and runN2.
- Clock tree designed by script (flow/clock_trunk.tcl, doc/plan.rst, Clock tree), with the ECO stage's useful-skew buffers kept under the latest register clock. Insertion and skew over both clocks pass the own check, and clock-pin slew passes sign-off.
- Post-route ECO stage (flow/eco.tcl, flow/eco_rules.tcl, flow/eco_route.tcl, flow/useful_skew.tcl) as the base revision's last step of `make signoff`, in two rounds on sign-off's extraction of the database each starts from; changed cells legalized with the rest locked; a cell whose connections alone changed gives up only its changed pins' nets (runN2's round 2: 216 nets routed again for 295 changed cells; E21: 1,536 for 101).
- ECO revision setup and hold: +0.071 ns and +0.011 ns in runN2 (E19b: -0.007 ns), with the revision's setup guard sizing to a 0.05 ns margin in passes.
- Power grid: every Metal1 rail meets every TopMetal1 strap of its net; IR passes sign-off.
- Hand-off views by make (`make views`, flow/views.mk): GDS, LEF abstract, Liberty at slow, typical and fast (one session each), netlist, SPEF per corner and the SDC of both modes, with a Liberty check; built and checked on runM's and E19b's databases of both revisions. Not built on runN2's databases; the clock insertion tables in doc/integration.rst are E19b's.
- Own checks, each seen to fail on a bad input (runs/own-checks.rst and the records named there).

## Open (signoff/pending)

- ECO revision transition: 22 pins (11 nets) over 0.8 ns at slow in runN2 (worst 1.340 ns; E19b: 2 pins, 1.124 ns). Every one is a driver's net into a buffer that the last round's detour rule placed beside the driver and legalization moved away from it (eco2_slew612262 stands 178 um from its driver). The revision's repair now reads sign-off's extraction again after each repair_design pass, which gives a split net's driver the old route's whole wire and so shows the rule more nets than before. Not yet tried: keeping such a buffer within reach of its driver in legalization, or checking the distance after it.
- Base own check, hold-buffer naming: failed in runN2 on one delay cell made by the last round's repair; fixed in 18d4135 and checked in trial E23 only.
- The revision's slack row and the own-target row in signoff/pending had nothing left under them in runN2 (the slack check failed for the first alone) and have been removed since; no whole run has read signoff/pending as it now stands.
- The touched-instance check failed in runN2 because the committed list was E19b's; the list is now runN2's, written by `make eco-touched` from runN2's databases.

## Weaknesses

- runN2 did not start from a clean clone: its base stages up to the routed database were built by run runN's `make signoff` in the same clone at 938b91f, and `make` ran again from the ECO stage on after the clone moved to 065a88e.
- The revision's hold margin at fast is 0.011 ns with the 60 ps uncertainty.
- The ECO stages read sign-off's SPEF again onto nets that a buffer has split since (about 1,000 STA-1651 and STA-1655 warnings a round); the driver's part then carries the old route's whole wire, which errs towards slow.
- The useful-skew step measures clock arrival with the timer's pin property, which reads about 0.23 ns above sign-off's report for the same pin; the ceiling is taken in the same measure, and the own check's insertion rose from 2.543 to 2.598 ns.
- Trials E20 to E23 ran on copies of E19b's or runN's base stages, and E22 and E23 ran their ORFS steps by hand or by partial make targets; their figures are not those of a whole run.
- Trials E17, E18 and E19's first attempt ran on copies of databases with the ORFS steps called by scripts outside the repository; E18 was lost with the machine before its result.
- The trials E3 to E9b, E9I and R1 ran at four threads (E3 six, E9I three, E7 two), from runH's placed or routed database or, for R1, from synthesis; their figures are not those a whole run at the pinned eight threads would give.
- Trial R1's mutant draw, on RTL whose m = 1 coders are those of main, found a survivor that main's draws have not: bit 3 of the sum in coder 1's short_after stuck at 0 (survivor 25). It was not analysed, so the bench may not see a wrong reservation test in the m = 1 coders.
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
- The last-round rules place a buffer "beside" an SRAM pin or a driver; legalization can move it far (E14: 193 um; runN2's revision: 178 um, the cause of its transition misses).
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
| runs/ | run table, run records, pictures, report excerpts, and signoff.csv (figures of run `runN2`, both revisions, written by `signoff run --record`) |

`make place` runs the flow through global placement, `make detail-place` through detailed placement, `make cts`, `make global-route`, `make route` and `make final` through the later stages, `make eco` through the post-route ECO stage, `make bench` the function checks, and `make cases` regenerates the vectors. Build results go to build/, which may be a link to a cache folder. The flow reads a copy of its sources that rsync updates by content, so a stage is redone only when the content of its inputs changes.
