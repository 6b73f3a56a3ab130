# Cowbird-ENC

Cowbird-ENC is the wavelet bit-plane image encoder of the lander camera processor. It codes the camera's wavelet coefficients one segment of 2,048 coefficients at a time, in three parallel lanes, with context modelling and 16 run-length bin coders whose words are interleaved in decoder order. Every segment is coded on its own, so a lost downlink packet costs one segment. The block is `cowbird_enc`, one flat level of 2,142.24 x 1,538.46 um in IHP SG13G2 at 120 MHz, with seven SRAM macros. It comes in two revisions: the base revision for the engineering model, and a hold-and-transition ECO revision for the flight model (60 ps hold uncertainty, 0.8 ns transition), made by a script on the routed base database.

![Routed cowbird_enc, cells coloured by unit](runs/units.png)

Routed database of run `runI` after its post-route ECO stage (commit 5a5eeca), drawn by scripts/unit_picture.py; release run `runJ` built the same database bit for bit. Lane 0 blue, lane 1 green, lane 2 orange, each in its strip with its coefficient bank (grey) at the west end and its reorder buffer at the east end; ingest purple in the west channel, the merger red in the east channel, scheduler, registers and resets teal in the south band beside the descriptor table, clock tree black. runs/clock-tree.png shows the clock tree alone.

## Status

The design is **not signed off**, in either revision. **Release 1.0 is commit 1f068f2, run `runJ`**: `make signoff SIGNOFF_FLAGS=--record THREADS=8` in a clean clone of 1f068f2 with build/ a link to an empty cache folder, started 00:39 UTC and run to the end (runs/release-1.0.rst). Both revisions' sign-offs end in SIGNOFF FAIL: setup and slew are open in the base revision, setup and transition in the ECO revision (each in signoff/pending with its cause), and lvs failed in both because magic crashed on start (signal 11): the run was started with HOME unset, which magic does not survive. `signoff run ... --only lvs` on the same files with HOME set to an empty folder then passed lvs in both revisions (12 of 12 each). Every other check of both sign-offs passes or is not applicable. The own checks that `make signoff` runs after them all pass but two: the routed database's utilization (54.02% against 53% +/- 1) and the revision's own setup target. runJ built the routed, ECO and revision databases of run runI (5a5eeca, the same flow) bit for bit, so the views made on runI's databases hold for release 1.0.

1f068f2 differs from 5a5eeca only in records and in leaving the kit's extra rule decks out of sign-off (`decks.extra_rules = false`, as a release of a block over 10,000 cells does): the fifth extra deck had not finished after 2 h 40 min in runs runH and runI, so no whole `make signoff` could end in a session. The main decks pass; five of the six extra decks passed on runI's base revision with no marker, and the sixth has never finished here.

Since release 1.0, main (this commit) builds the post-route ECO stage and the ECO revision in two rounds, each round timed on sign-off's extraction of the database it starts from, and the last round places buffers at SRAM inputs, at the drivers of detoured nets and at gates of the kit's only drive on failing paths (flow/eco_rules.tcl, runs/eco-rounds.rst). Trial E15 ran main's base stage as committed (both rounds) on runJ's routed database: setup -0.150 ns on 3 endpoints, 16 slew misses at slow (worst 1.28 ns), none at typical and fast, one SRAM output at 69.89 fF against 64, antenna passing. On runI's databases the revision's second round (without the rules) took its setup from -0.701 to -0.275 ns and its misses at slow from 316 to 79 (trial E12). Those trials had parasitics and timing only; the two-round flow has not run whole, so release 1.0's figures below are those of record.

### Base revision

Every figure is from release run `runJ` (1f068f2) unless the source names another run; runJ's databases are runI's bit for bit.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 120 MHz (8.333 ns) at slow | func setup -0.579 ns at slow (27 of 16,352 endpoints, TNS -6.82 ns), all in lane 1's interleaver, coder 15's fill_q[1] to words_reserved[7] worst; shift +1.790 ns. Best so far -0.149 ns (trial E14) and -0.150 ns with main's base flow as committed (trial E15), parasitics and timing only | signoff slack, runJ; runs/eco-rounds.rst |
| hold | 40 ps uncertainty | +0.046 ns at fast, +0.072 ns at typical, +0.093 ns at slow, both modes | signoff slack, runJ |
| max transition, load | 1.2 ns; cells' and SRAMs' own limits | 79 pins over at slow (worst 2.458 ns, a lane 0 interleaver gate input behind a detoured net), 10 at typical (worst 1.455 ns, the same pin), 8 at fast (SRAM A_DIN of lane 0's bank, worst 0.4695 ns against 0.38 ns); no load miss. Best so far 16 at slow (worst 1.28 ns), none at typical and fast, one SRAM output at 69.89 fF against 64 (trial E15, main's base flow) | signoff electrical, runJ; runs/eco-rounds.rst |
| clock-pin slew | 150 ps at typical | passes | signoff clocks, runJ |
| insertion delay, skew | at most 2.7 ns and 0.6 ns at slow | core_clk latest 2.546 ns, cfg_clk 2.395 ns, skew over both clocks' 7,723 sinks 0.445 ns (flow SPEF of the ECO database); sign-off's own figures on its SPEF 2.317 ns mean arrival, 0.494 ns skew | scripts/clock_tree.tcl (make signoff), runJ |
| equivalence | netlist equal to the RTL | equiv (6 of 6) and rtl (6 of 6) pass | signoff equiv, rtl, runJ |
| parasitics, routing, antenna | every net whole, no violation | pass | signoff, runJ |
| LVS | layout equal to the netlist | passes 12 of 12 when run again with HOME set; in runJ itself magic crashed on start (HOME unset) | signoff lvs, run again on runJ's files |
| IR drop | 3% per rail | passes | signoff ir, runJ |
| DRC | clean | the kit's main decks pass (3 of 3); extra decks left out (`decks.extra_rules = false`), five of six passed on runI's base; density not checked | signoff drc, runJ |
| throughput | segment_cycles x lanes at most 13,000 | 4,283.5 x 3 = 12,850.5 | signoff bench, runJ |
| size | about 31,500 instances (specification's estimate) | 60,539 cells at synthesis with three lanes; doc/plan.rst, Size, derives the count by unit | scripts/cell_budget.py (make signoff), runJ |
| outline | die at most 3,296,000 um2 | 3,295,750 um2 | signoff goals, runJ |
| starting utilization | 53% | 53.69% on the placed database (passes 53 +/- 1). On the routed ECO database, runJ's own check (which counted the own tree's clock cells and repair's upsizing) read 54.02% and failed by 0.02 point; the check as changed after release 1.0 counts each cell at its placed size, as the specification defines the figure, and reads 53.69% on runJ's ECO database (53.83% at present sizes) | scripts/check_floorplan.tcl, runJ |
| aspect, pin sides, halos, chains | 1.4:1; clocks SW, coefficients W, output E, AXI4-Lite S | 1.4000:1; 231 ports, none off its side; 8 chains of 964 to 965 flops | scripts/check_floorplan.tcl (make signoff), runJ |
| scan, reset, feed points | eight chains flush; four-state reset | 4,825 shifts through all 8 chains pass; 9 control outputs known from cycle 4 of reset; feed points equal the committed list | own checks (make signoff), runJ |

### ECO revision

`make eco-revision` built runJ's revision from its ECO database (1,373 cells changed, 2,784 nets rerouted, no net left open), bit for bit runI's.

| target | specification | measured | source |
|---|---|---|---|
| hold | 60 ps uncertainty | +0.009 ns at fast, +0.044 ns at typical, +0.055 ns at slow, both modes | signoff slack, runJ |
| max transition | 0.8 ns | 316 pins over at slow (worst 2.241 ns, the enable input of a copy of lane 1's descriptor gate), 42 at typical, 8 at fast (SRAM A_DIN over its 0.38 ns, worst 0.4717 ns); 2 pins over 300 fF at slow (worst 355.5 fF), 1 at typical. Best so far 79 at slow, 14 at typical (trial E12, two rounds) | signoff electrical, runJ; runs/eco-rounds.rst |
| instances added or moved | at most 4% of the base's | 530 added and 102 moved, 0.87% of 72,285 (874 resized) | make eco-checks, runJ |
| hold buffers | under 8% of cell area | 581, 0.82% | make eco-checks, runJ |
| setup at slow, both modes | zero or better | func -0.701 ns (28 endpoints, TNS -9.07 ns, the base's class), shift +2.503 ns: the own target fails. Best so far -0.275 ns (trial E12) | signoff slack and make eco-checks, runJ |
| equivalence, frozen logic and tree | sign-off equiv, rtl, frozen | equiv, rtl and frozen (6 of 6) pass | signoff, runJ |
| LVS | as the base | passes 12 of 12 when run again with HOME set; crashed in runJ as the base's did | signoff lvs, run again on runJ's files |
| DRC, routing, IR drop | as the base | drc (main decks), routing and ir pass | signoff, runJ |

The touched-instance list (eco/touched_instances.tsv) is written by `make eco-touched` from the base and revision databases: 530 instances added and 874 resized (102 of them moved) of the base's 72,285; runJ's check-eco-touched found it equal to its own databases.

## Closed

- Specification (doc/plan.rst), interface (doc/interface.rst) and integration notes (doc/integration.rst). Four design reviews (doc/design_review.rst); the fourth, of the pair split and the two-cycle pad, by a reading from the requirements and the specification alone, settled eleven findings and sixteen cases with model tests and bench vectors.
- Reference model with decoder, and generated vectors. RTL of every unit at full size, frozen at 8c110cf and changed since five times, each listed with its reason in doc/plan.rst, RTL freeze: the skid buffer behind m_cmp_tready (332ddbc, review finding R-1), the lane's own register of the merger's reads (0bb0908), the interleaver and coder timing work (7da7dd1), and the removal of register pairs that always held equal values (995c8b4, 5b89ca3). In runJ's sign-off bench (16 of 16), coverage, mutants (2 of 2, two survivors that change no output, as proofs/mutant_proof.py proves with `make mutant-proofs`, which passes in runJ), gatesim (24 of 24), equiv and rtl pass.
- Clock tree designed by script (flow/clock_trunk.tcl, doc/plan.rst, Clock tree): trunk, branches and taps by query, cfg_clk balanced to core_clk, a copy of each clock gate at each group of its registers that lies more than 300 um from the rest (since 4ccce31). Insertion and skew over both clocks pass the own check in runJ (2.546 ns and 0.445 ns, flow SPEF of the ECO database), and clock-pin slew passes sign-off.
- Post-route ECO stage (flow/eco.tcl, flow/eco_route.tcl) as the base revision's last step of `make signoff`: repair on sign-off's extraction, changed cells legalized with the rest locked, only touched nets routed again (763 cells and 1,560 nets in runJ, one round), ports and SRAM outputs buffered, and every open net found after routing routed again (none in runJ; scripts/open_nets.py). Since the release it runs in two rounds, the second on sign-off's extraction of the first's result, with the last-round rules of flow/eco_rules.tcl; that flow has not run whole (runs/eco-rounds.rst).
- Power grid: every Metal1 rail meets every TopMetal1 strap of its net; IR passes sign-off in runJ, both revisions.
- Hand-off views by make (`make views`, flow/views.mk): GDS, LEF abstract, Liberty at slow, typical and fast (one session each), netlist, SPEF per corner and the SDC of both modes, with a Liberty check; built and checked on runI's databases of both revisions (`make views views-clocks`, Liberty check passing), and before on runD's; doc/integration.rst gives their clock insertion.
- Own checks, each seen to fail on a bad input (runs/own-checks.rst and the records named there): floorplan, utilization, aspect and pin sides, constraints and reset entry, the SDC written between stages, clock insertion and skew over both clocks, hold-buffer area, feed points, the four-state reset simulation, the scan shift simulation, cells by unit, and the ECO revision's targets. In runJ all ran inside `make signoff`; all pass but the routed database's utilization and the revision's setup target (below).

## Open (signoff/pending)

- Setup at slow: -0.579 ns on 27 endpoints in runJ, all in lane 1's interleaver, from the coders' fill registers through the reservation terms, the OR of sixteen coders' reservations and the count to words_reserved, span_floor, over_budget and room. The data path takes 7.71 ns from the clock pin through about 27 cells, several of them of the kit's only drive on 40 to 50 fF. repair_timing can only size on routed nets (every rebuffer fails, RSZ-0075; a probe found why, RSZ-0074); main's second ECO round places buffers at such gates itself and reached -0.150 ns on 3 endpoints (trial E15, main's base flow on runJ's routed database), not yet in a whole run. Trial R1 (registered fill tests) moved the depth to the run counter's terms.
- Slew: 79 pins over 1.2 ns at slow in runJ, 10 at typical, and 8 SRAM data inputs over the macro's own limit at fast. repair_design on routed nets plans on Steiner trees, cannot size one-drive gates, and sizes its own new buffers for no wire; main's two rounds took this to 16 pins at slow (worst 1.28 ns), none at typical or fast, with one SRAM output at 69.89 fF against its 64 fF (trial E15).
- The ECO revision: in runJ, setup -0.701 ns in func (28 endpoints, the base's own class; the own setup target fails too) and 316 pins over 0.8 ns at slow, 42 at typical, 8 SRAM inputs at fast, and 2 outputs over 300 fF; hold (with 60 ps), frozen, equiv and the own targets for instances and hold buffers pass. A revision in two rounds reached -0.275 ns and 79 pins at slow (trial E12).
- LVS inside the release run: magic crashed in both revisions' sign-offs of runJ, which ran with HOME unset; run again with HOME set, lvs passes in both (12 of 12). No whole run has yet passed lvs with the extra decks left out.
- Utilization on the routed database: runJ's own check read 54.02% against the specification's 53% starting utilization with the own check's tolerance of one point, and failed. It counted every synthesized cell at its final size and the own tree's clock cells (clock_*, added after placement) as starting cells. The specification counts the figure at placement, before the tree and repair, so the check now counts each cell of the routed database at its size on the placed database and sets the tree's cells apart; a routed cell that the placed database lacks fails it. Run on runJ's databases it reads 53.69% (53.83% at present sizes). It has not yet run inside a whole `make signoff`.
- The extra rule decks: the fifth has never finished here, so the kit's extra rules have not all been run on any layout; release runs leave them out by the command's own rule.

## Weaknesses

- The trials E3 to E9b, E9I and R1 ran at four threads (E3 six, E9I three, E7 two), from runH's placed or routed database or, for R1, from synthesis; runH, runI and runJ ran at eight. Their figures are not those a whole run at the pinned eight threads would give, though runI's tree stage gave E6b's figures to the digit.
- Trial R1's mutant draw, on RTL whose m = 1 coders are those of main, found a survivor that main's draws have not: bit 3 of the sum in coder 1's short_after stuck at 0 (survivor 25). It was not analysed, so the bench may not see a wrong reservation test in the m = 1 coders.
- The ECO stage's repair_design gives a net it splits a buffer sized for no wire, since a new net has no extraction; such buffers hold all but one of the slew misses that trial E9 left on runH's database, and the ECO revision's worst (wire11725, a sg13g2_buf_1 on 311 fF).
- The gate-term proof for the RTL before 7da7dd1 (cc4c60b) holds only under four assumptions on the lane's environment, not proved on the block. Its mutant is not drawn on 7da7dd1, and the proof was removed with it.
- The cycle difference once seen in `test=fullbuffer` with the first interleaver attempt did not come back in four seeds; we take it to have come from a scratch monitor, which is not proved.
- The core reset's last synchronizer stage drives every synchronous clear across the die; copying it per region failed the crossings check (one first stage may feed only one flop), so those paths stay long.
- A hand-made mutation of the skid buffer (runs/trials/skid-abort-delay.patch), which delays the first word after the abort words by a cycle, survived the bench of release 1.0. Since 825ca35 the bench times the stream around abort words and fails on it (runs/skid-abort.rst, RTL bench only); the sign-off command's coverage, mutants and gatesim checks were not run again on that bench until the run named in the table.
- Cycle counts of single split pairs were checked by a scratch simulation of the interleaver, not by a kept test.
- The bench does not see which lane takes a segment, and cannot time a DONE clear against DONE being set in the same cycle.
- The scan shift simulation is zero-delay and tests shifting only.
- The SDC files source the sign-off command's helper /opt/signoff/sdc.tcl, so the SDC views are not self-contained.
- Run runB was cloned at 45996de and pulled to c556cba for its ECO stage, which changed only the ECO scripts and make files. The open-net step of runB-eco2 was run by hand with the recipe's commands, in a checkout of c94e89c whose RTL, tests and proofs were set back to c556cba's.
- The router changed clock nets that the ECO stage did not touch and left them open in runH and earlier runs; the open-net step finds and mends that (none in runI or runJ), but the router's changes to untouched nets are otherwise not controlled.
- Once, in CI, the sign-off command's mutant check stopped inside the command (FileNotFoundError on a proof log) and passed when run again.
- The trials E10 to E15 ran at four threads, on runI's (E15 runJ's) databases, with parasitics and timing only (E15 antenna too; no DRC, LVS or equivalence); their figures are not those of a whole run at the pinned eight threads.
- The last-round rules place a buffer "beside" an SRAM pin or a driver; legalization can move it far (E14's buffer for lane 0's reorder B_DOUT[3] stood 193 um from the pin), since the macros' halos leave no rows within 68 um of their pin edges.
- runJ was started with HOME unset, which the README's CI note does not cover (CI runs with an empty HOME folder); magic needs HOME set.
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
| runs/ | run table, run records, pictures, report excerpts, and signoff.csv (figures of release run `runJ`, both revisions, written by `signoff run --record`) |

`make place` runs the flow through global placement, `make detail-place` through detailed placement, `make cts`, `make global-route`, `make route` and `make final` through the later stages, `make eco` through the post-route ECO stage, `make bench` the function checks, and `make cases` regenerates the vectors. Build results go to build/, which may be a link to a cache folder. The flow reads a copy of its sources that rsync updates by content, so a stage is redone only when the content of its inputs changes.
