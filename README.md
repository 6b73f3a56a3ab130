# Cowbird-ENC

Cowbird-ENC is the wavelet bit-plane image encoder of the lander camera processor. It codes the camera's wavelet coefficients one segment of 2,048 coefficients at a time, in three parallel lanes, with context modelling and 16 run-length bin coders whose words are interleaved in decoder order. Every segment is coded on its own, so a lost downlink packet costs one segment. The block is `cowbird_enc`, one flat level of 2,142.24 x 1,538.46 um in IHP SG13G2 at 120 MHz, with seven SRAM macros. It comes in two revisions: the base revision for the engineering model, and a hold-and-transition ECO revision for the flight model (60 ps hold uncertainty, 0.8 ns transition), made by a script on the routed base database.

![Routed cowbird_enc, cells coloured by unit](runs/units.png)

Routed database of run `runI` after its post-route ECO stage (commit 5a5eeca), drawn by scripts/unit_picture.py: lane 0 blue, lane 1 green, lane 2 orange, each in its strip with its coefficient bank (grey) at the west end and its reorder buffer at the east end; ingest purple in the west channel, the merger red in the east channel, scheduler, registers and resets teal in the south band beside the descriptor table, clock tree black. runs/clock-tree.png shows the clock tree alone.

## Status

The design is **not signed off**, in either revision. Release 1.0 is not marked: run `runI`, the whole `make signoff` from a clean clone of 5a5eeca, had not completed when this was written (23:55 UTC, 5 h 33 min after its start): neither revision's sign-off had yet reported drc (both were in the extra rule decks), goals, levels, faults and record, and the own checks of both revisions run after those. Everything else of both sign-offs had reported: the base revision has setup and slew open, the ECO revision setup and transition open, and every other check that reported passes. The own clock check, which failed in runH, passes on runI's ECO database (run by hand).

The figures below come from run `runI`: `make signoff SIGNOFF_FLAGS=--record THREADS=8` in a clean clone of 5a5eeca, started 18:22 UTC (runs/release-1.0.rst), unless the source says otherwise. 5a5eeca has the RTL of 5b89ca3 and the flow of 4ccce31 (runH's flow with the clock gate copies of trial E6b); later commits change records, documents, signoff/pending and eco/touched_instances.tsv only; the flow is 5a5eeca's.

Since runI was cloned:

- Trials E7 and E9 put two rules into the post-route ECO stage (d70540b): a buffer beside each SRAM data input whose slow slew exceeds three quarters of the macro's limit, and after repair_design a buffer beside the driver of each net still over its slew limit on sign-off's extraction. On runH's routed database they took the slew misses at slow on the flow's own extraction of the rerouted result from 65 to 44; on runI's (trial E9I) from 39 to 54, with setup -1.036 ns against -0.894 ns there. The rules were taken out again, so the flow is 5a5eeca's (runs/post-route-eco.rst).
- Other trials judged and not kept: E8, the gated trees' root buffers moved beside their gates (core_clk's spread 0.246 ns on the estimate against 0.324 ns, setup on global routes -0.740 ns against -0.694 ns; runs/clock-gates.rst); R1, an RTL change that keeps the coders' fill tests in registers (-0.533 ns on global routes but -0.747 ns after the tree, a new mutant survivor and a failing mutant proof; runs/interleaver-timing.rst); E9b, the weakest buffers kept out of the ECO stage's repair (60 slew misses against E9's 44).
- eco/touched_instances.tsv is rewritten by `make eco-touched` from runI's two databases, so runI's own check-eco-touched, which compares against the list committed at 5a5eeca (from runB), fails in that run; the committed list now matches runI's databases.

### Base revision

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 120 MHz (8.333 ns) at slow | func setup -0.579 ns at slow (27 of 16,352 endpoints, TNS -6.82 ns), all in lane 1's interleaver, coder 15's fill_q[1] to words_reserved[7] worst; shift +1.790 ns. Best so far -0.466 ns (runH) | signoff slack, runI |
| hold | 40 ps uncertainty | +0.046 ns at fast, +0.072 ns at typical, +0.093 ns at slow, both modes | signoff slack, runI |
| max transition, load | 1.2 ns; cells' and SRAMs' own limits | 79 pins over at slow (worst 2.458 ns, a lane 0 interleaver gate input), 10 at typical (worst 1.455 ns, the same pin), 8 at fast (SRAM A_DIN of lane 0's bank, worst 0.4695 ns against 0.38 ns); no load miss | signoff electrical, runI |
| clock-pin slew | 150 ps at typical | passes | signoff clocks, runI |
| insertion delay, skew | at most 2.7 ns and 0.6 ns at slow | core_clk latest 2.546 ns, skew over both clocks 0.445 ns (flow SPEF of the ECO database); 2.642 ns and 0.494 ns on sign-off's SPEF of the same database | scripts/clock_tree.tcl, runI |
| equivalence | netlist equal to the RTL | equiv and rtl pass | signoff equiv, rtl, runI |
| parasitics, routing, LVS, antenna | every net whole, no violation | pass | signoff, runI |
| IR drop | 3% per rail | passes | signoff ir, runI |
| DRC | clean | not reported when this was written (runI's base sign-off was in its extra rule decks); passed in route7-signoff | signoff drc, runI |
| throughput | segment_cycles x lanes at most 13,000 | 4,283.5 x 3 = 12,850.5 | signoff bench, runI |
| size | about 31,500 instances (specification's estimate) | about 60,500 cells at synthesis with three lanes; doc/plan.rst, Size, derives the count by unit | scripts/cell_budget.py |
| outline | die at most 3,296,000 um2 | 3,295,750 um2 | flow/config.mk |
| aspect, pin sides | 1.4:1; clocks SW, coefficients W, output E, AXI4-Lite S | 1.4000:1; every port on its side | floorplan check, runB-eco |

### ECO revision

`make eco-revision` built the revision of runI from its ECO database (1,373 cells changed, 2,784 nets rerouted, no net left open). Its sign-off had reported all but drc, goals, levels, faults and record when this was written (runs/release-1.0.rst); the own targets were read by hand with scripts/eco_targets.tcl.

| target | specification | measured | source |
|---|---|---|---|
| hold | 60 ps uncertainty | +0.009 ns at fast, +0.044 ns at typical, +0.055 ns at slow, both modes | signoff slack, runI |
| max transition | 0.8 ns | 316 pins over at slow (worst 2.241 ns, the enable input of a copy of lane 1's descriptor gate), 42 at typical, 8 at fast (SRAM A_DIN over its 0.38 ns, worst 0.4717 ns); 2 pins over 300 fF at slow (worst 355.5 fF), 1 at typical | signoff electrical, runI |
| instances added or moved | at most 4% of the base's | 530 added and 102 moved, 0.87% of 72,285 (874 resized) | scripts/eco_targets.tcl by hand, runI |
| hold buffers | under 8% of cell area | 581, 0.82% | scripts/eco_targets.tcl by hand, runI |
| setup at slow, both modes | zero or better | func -0.701 ns (28 endpoints, TNS -9.07 ns, the base's class), shift +2.503 ns | signoff slack, runI |
| equivalence, frozen logic and tree | sign-off equiv, rtl, frozen | equiv, rtl and frozen pass | signoff, runI |
| LVS, routing, IR drop | as the base | pass | signoff lvs, routing, ir, runI |

The touched-instance list (eco/touched_instances.tsv) is written by `make eco-touched` from runI's base and revision databases: 530 instances added and 874 resized (102 of them moved) of the base's 72,285.

## Closed

- Specification (doc/plan.rst), interface (doc/interface.rst) and integration notes (doc/integration.rst). Four design reviews (doc/design_review.rst); the fourth, of the pair split and the two-cycle pad, by a reading from the requirements and the specification alone, settled eleven findings and sixteen cases with model tests and bench vectors.
- Reference model with decoder, and generated vectors. RTL of every unit at full size, frozen at 8c110cf and changed since five times, each listed with its reason in doc/plan.rst, RTL freeze: the skid buffer behind m_cmp_tready (332ddbc, review finding R-1), the lane's own register of the merger's reads (0bb0908), the interleaver and coder timing work (7da7dd1), and the removal of register pairs that always held equal values (995c8b4, 5b89ca3). In runI's sign-off bench (16 of 16), coverage, mutants (2 of 2, two survivors that change no output, as proofs/mutant_proof.py proves with `make mutant-proofs`), gatesim (24 of 24), equiv and rtl pass.
- Clock tree designed by script (flow/clock_trunk.tcl, doc/plan.rst, Clock tree): trunk, branches and taps by query, cfg_clk balanced to core_clk, a copy of each clock gate at each group of its registers that lies more than 300 um from the rest (since 4ccce31). Insertion and skew over both clocks pass the own check on runI's routed ECO database (2.546 ns and 0.445 ns, flow SPEF), and clock-pin slew passes sign-off.
- Post-route ECO stage (flow/eco.tcl, flow/eco_route.tcl) as the base revision's last step of `make signoff`: repair on sign-off's extraction, changed cells legalized with the rest locked, only touched nets routed again (763 cells and 1,560 nets in runI), ports and SRAM outputs buffered, and every open net found after routing routed again (none in runI; scripts/open_nets.py).
- Power grid: every Metal1 rail meets every TopMetal1 strap of its net; IR passes sign-off in runI.
- Hand-off views by make (`make views`, flow/views.mk): GDS, LEF abstract, Liberty at slow, typical and fast (one session each), netlist, SPEF per corner and the SDC of both modes, with a Liberty check; built and checked on runI's databases of both revisions (`make views views-clocks`, Liberty check passing), and before on runD's; doc/integration.rst gives their clock insertion.
- Own checks, each seen to fail on a bad input (runs/own-checks.rst and the records named there): floorplan, utilization, aspect and pin sides, constraints and reset entry, the SDC written between stages, clock insertion and skew over both clocks, hold-buffer area, feed points, the four-state reset simulation, the scan shift simulation, cells by unit, and the ECO revision's targets.

## Open (signoff/pending)

- Setup at slow: -0.579 ns on 27 endpoints in runI (best -0.466 ns in runH), all in lane 1's interleaver, from the coders' fill registers through the reservation terms, the OR of sixteen coders' reservations and the count to words_reserved, span_floor, over_budget and room. The data path takes 7.71 ns from the clock pin through about 27 cells; the clock skew on it fell from 0.48 ns (runH) to 0.19 ns with the gate copies. The ECO stage can only size cells on routed nets (every rebuffer fails there, RSZ-0075); trial R1 moved the depth to the run counter's terms.
- Slew: 79 pins over 1.2 ns at slow in runI, and SRAM data inputs over the macro's own limit at fast. repair_design on routed nets plans on Steiner trees, so detoured nets keep their slew; an ECO-stage rule that buffered such nets at their driver helped on runH's database and hurt on runI's (trials E9, E9I), and was not kept.
- The ECO revision: in runI, setup -0.701 ns in func (28 endpoints, the base's own class) and 316 pins over 0.8 ns at slow, 42 at typical, 8 SRAM inputs at fast, and 2 outputs over 300 fF; hold (with 60 ps), frozen, equiv and the own targets for instances and hold buffers pass.
- The record check: runs/signoff.csv is rewritten only by a whole run with `--record` that completes. runI's had not completed when this was written, so the file still holds the figures of route-pass2 and the record check fails.

## Weaknesses

- The trials E3 to E9b, E9I and R1 ran at four threads (E3 six, E9I three, E7 two), from runH's placed or routed database or, for R1, from synthesis; runH and runI ran at eight. Their figures are not those a whole run at the pinned eight threads would give, though runI's tree stage gave E6b's figures to the digit.
- Trial R1's mutant draw, on RTL whose m = 1 coders are those of main, found a survivor that main's draws have not: bit 3 of the sum in coder 1's short_after stuck at 0 (survivor 25). It was not analysed, so the bench may not see a wrong reservation test in the m = 1 coders.
- The ECO stage's repair_design gives a net it splits a buffer sized for no wire, since a new net has no extraction; such buffers hold all but one of the slew misses that trial E9 left on runH's database, and the ECO revision's worst (wire11725, a sg13g2_buf_1 on 311 fF).
- The gate-term proof for the RTL before 7da7dd1 (cc4c60b) holds only under four assumptions on the lane's environment, not proved on the block. Its mutant is not drawn on 7da7dd1, and the proof was removed with it.
- The cycle difference once seen in `test=fullbuffer` with the first interleaver attempt did not come back in four seeds; we take it to have come from a scratch monitor, which is not proved.
- The core reset's last synchronizer stage drives every synchronous clear across the die; copying it per region failed the crossings check (one first stage may feed only one flop), so those paths stay long.
- One hand-made mutation of the skid buffer survives: it delays the first word after the abort words by a cycle, which the bench does not time.
- Cycle counts of single split pairs were checked by a scratch simulation of the interleaver, not by a kept test.
- The bench does not see which lane takes a segment, and cannot time a DONE clear against DONE being set in the same cycle.
- The scan shift simulation is zero-delay and tests shifting only.
- The SDC files source the sign-off command's helper /opt/signoff/sdc.tcl, so the SDC views are not self-contained.
- Run runB was cloned at 45996de and pulled to c556cba for its ECO stage, which changed only the ECO scripts and make files. The open-net step of runB-eco2 was run by hand with the recipe's commands, in a checkout of c94e89c whose RTL, tests and proofs were set back to c556cba's.
- The router changed clock nets that the ECO stage did not touch and left them open in runH and earlier runs; the open-net step finds and mends that (none in runI), but the router's changes to untouched nets are otherwise not controlled.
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
| runs/ | run table, run records, pictures, report excerpts, and signoff.csv (figures of run `route-pass2` with four of `clean-585ef88`, written by `signoff run --record`) |

`make place` runs the flow through global placement, `make detail-place` through detailed placement, `make cts`, `make global-route`, `make route` and `make final` through the later stages, `make eco` through the post-route ECO stage, `make bench` the function checks, and `make cases` regenerates the vectors. Build results go to build/, which may be a link to a cache folder. The flow reads a copy of its sources that rsync updates by content, so a stage is redone only when the content of its inputs changes.
