# Cowbird-ENC

Cowbird-ENC is the wavelet bit-plane image encoder of the lander camera processor. It codes the camera's wavelet coefficients one segment of 2,048 coefficients at a time, in three parallel lanes, with context modelling and 16 run-length bin coders whose words are interleaved in decoder order. Every segment is coded on its own, so a lost downlink packet costs one segment. The block is `cowbird_enc`, one flat level of 2,142.24 x 1,538.46 um in IHP SG13G2 at 120 MHz, with seven SRAM macros. It comes in two revisions: the base revision for the engineering model, and a hold-and-transition ECO revision for the flight model (60 ps hold uncertainty, 0.8 ns transition), made by a script on the routed base database.

![Routed cowbird_enc, cells coloured by unit](runs/units.png)

Routed database of run `runH` after its post-route ECO stage (commit 91d89d3), drawn by scripts/unit_picture.py: lane 0 blue, lane 1 green, lane 2 orange, each in its strip with its coefficient bank (grey) at the west end and its reorder buffer at the east end; ingest purple in the west channel, the merger red in the east channel, scheduler, registers and resets teal in the south band beside the descriptor table, clock tree black. runs/clock-tree.png shows the clock tree alone.

## Status

The design is **not signed off**, in either revision. Release 1.0 is not marked: run `runH`, the whole `make signoff` from a clean clone of 91d89d3, had not completed when this was written (17:40 UTC): the base revision's sign-off had not yet reported drc, goals, levels, faults and record, the ECO revision's not lvs, drc, goals, levels, faults and record, and the own checks of both revisions run after those. Everything else of both sign-offs had reported: the base revision has setup and slew open, the ECO revision setup and transition open, and every other check that reported passes; the own clock check fails on runH's databases (run by hand).

The figures below come from run `runH`: `make signoff SIGNOFF_FLAGS=--record THREADS=8` in a clean clone of 91d89d3 (runs/release-1.0.rst), unless the source says otherwise. 91d89d3 has the RTL of 5b89ca3 and the flow of f145716; later commits change records, documents and signoff/pending only, except where the list below says otherwise.

Since runH was cloned:

- The clock tree's skew has a found cause (runs/clock-gates.rst): the four last_plane registers of each lane lie 1,500 um from the other 53 registers of their descriptor gate, and the tree builder moves such a gate to the middle of its registers or clones it and leaves the clone without a tree; those registers are the latest and the earliest of the 7,614 sinks. Trial E6b gives every gate whose registers lie in groups more than 300 um apart a copy at each further group (70 gates, 72 copies) and moves the large gates' buffers after their gates: on runH's placement the own check then reads 2.421 ns and 0.423 ns over both clocks on the placement estimate, against runH's 2.602 ns and 0.616 ns there. The change is in the flow since 4ccce31 (flow/clock_trunk.tcl, flow/cts_repair.tcl, doc/plan.rst, Clock tree), judged at global routing only: setup on global routes read -0.694 ns against runH's -0.568 ns there. E6b's detailed routing had not finished when this was written, so its routed tree is not measured, and no whole run has used the change.
- The post-route ECO stage's slew repair leaves SRAM data inputs over the macro's limit because the write-data nets reach all three banks and their buffers stand far from the pins. Trial E7 buffers each such SRAM input beside its pin. Its ECO stage buffered 31 inputs and reported the same setup as runH's before legalization (-0.350 ns) with 60 slew violations against 68; its rerouting had not finished after an hour at two threads and it was stopped, so it has no sign-off figure. It stays a patch (runs/trials), not in the flow.

### Base revision

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 120 MHz (8.333 ns) at slow | func setup -0.466 ns at slow (25 of 16,281 endpoints, TNS -4.83 ns), all in lane 1's interleaver, coder 15's fill_q[1] to words_reserved; shift +1.956 ns | signoff slack, runH |
| hold | 40 ps uncertainty | +0.046 ns at fast, +0.074 ns at typical, +0.094 ns at slow, both modes | signoff slack, runH |
| max transition, load | 1.2 ns; cells' and SRAMs' own limits | 88 pins over at slow (worst 2.011 ns, a lane 0 interleaver gate), 7 at typical and 6 at fast (SRAM A_DIN of lanes 0 and 1, worst 0.611 ns against 0.476 ns at typical); no load miss | signoff electrical, runH |
| clock-pin slew | 150 ps at typical | passes | signoff clocks, runH |
| insertion delay, skew | at most 2.7 ns and 0.6 ns at slow | core_clk latest 2.628 ns, skew over both clocks 0.822 ns (flow SPEF of the ECO database); 2.770 ns and 0.880 ns on sign-off's SPEF of the routed database before the ECO stage | scripts/clock_tree.tcl, runH |
| equivalence | netlist equal to the RTL | equiv and rtl pass | signoff equiv, rtl, runH |
| parasitics, routing, LVS, antenna | every net whole, no violation | pass | signoff, runH |
| IR drop | 3% per rail | passes | signoff ir, runH |
| DRC | clean | not reported when this was written (runH's base sign-off was in its extra rule decks); passed in route7-signoff | signoff drc, runH |
| throughput | segment_cycles x lanes at most 13,000 | 4,283.5 x 3 = 12,850.5 | bench `test=workload`, make function on 5b89ca3 |
| size | about 31,500 instances (specification's estimate) | about 60,500 cells at synthesis with three lanes; doc/plan.rst, Size, derives the count by unit | scripts/cell_budget.py |
| outline | die at most 3,296,000 um2 | 3,295,750 um2 | flow/config.mk |
| aspect, pin sides | 1.4:1; clocks SW, coefficients W, output E, AXI4-Lite S | 1.4000:1; every port on its side | floorplan check, runB-eco |

### ECO revision

`make eco-revision` built the revision of runH from its ECO database (1,368 cells changed, 2,757 nets rerouted). Its sign-off had reported all but lvs, drc, goals, levels, faults and record when this was written (runs/release-1.0.rst); the own targets were read by hand with scripts/eco_targets.tcl.

| target | specification | measured | source |
|---|---|---|---|
| hold | 60 ps uncertainty | +0.017 ns at fast, +0.049 ns at typical, +0.066 ns at slow, both modes | signoff slack, runH |
| max transition | 0.8 ns | 270 pins over at slow (worst 1.856 ns), 17 at typical, 6 at fast (SRAM A_DIN over its 0.38 ns); no load miss | signoff electrical, runH |
| instances added or moved | at most 4% of the base's | 522 added and 99 moved, 0.86% of 71,952 (872 resized) | scripts/eco_targets.tcl by hand, runH |
| hold buffers | under 8% of cell area | 575, 0.82% | scripts/eco_targets.tcl by hand, runH |
| setup at slow, both modes | zero or better | func -0.451 ns (34 endpoints), shift +2.355 ns | signoff slack, runH |
| equivalence, frozen logic and tree | sign-off equiv, rtl, frozen | pass | signoff, runH |

The touched-instance list (eco/touched_instances.tsv) was written by `make eco-touched` from runB-eco2 and runB-rev; it is not rewritten from runH's databases, so `make check-eco-touched` fails on runH until it is.

## Closed

- Specification (doc/plan.rst), interface (doc/interface.rst) and integration notes (doc/integration.rst). Four design reviews (doc/design_review.rst); the fourth, of the pair split and the two-cycle pad, by a reading from the requirements and the specification alone, settled eleven findings and sixteen cases with model tests and bench vectors.
- Reference model with decoder, and generated vectors. RTL of every unit at full size, frozen at 8c110cf and changed since five times, each listed with its reason in doc/plan.rst, RTL freeze: the skid buffer behind m_cmp_tready (332ddbc, review finding R-1), the lane's own register of the merger's reads (0bb0908), the interleaver and coder timing work (7da7dd1), and the removal of register pairs that always held equal values (995c8b4, 5b89ca3). In runH's sign-off bench (16 of 16), coverage, mutants (2 of 2, two survivors that change no output, as proofs/mutant_proof.py proves with `make mutant-proofs`), gatesim (24 of 24), equiv and rtl pass.
- Clock tree designed by script (flow/clock_trunk.tcl, doc/plan.rst, Clock tree): trunk, branches and taps by query, cfg_clk balanced to core_clk; clock-pin slew passes sign-off in runH (f145716 holds it to 0.15 ns on the estimate). Insertion and skew are open (below).
- Post-route ECO stage (flow/eco.tcl, flow/eco_route.tcl) as the base revision's last step of `make signoff`: repair on sign-off's extraction, changed cells legalized with the rest locked, only touched nets routed again (704 cells and 1,464 nets in runH), ports and SRAM outputs buffered, and every open net found after routing routed again (three clock nets in runH, none left; scripts/open_nets.py).
- Power grid: every Metal1 rail meets every TopMetal1 strap of its net; IR passes sign-off in runH.
- Hand-off views by make (`make views`, flow/views.mk): GDS, LEF abstract, Liberty at slow, typical and fast (one session each), netlist, SPEF per corner and the SDC of both modes, with a Liberty check; built and checked on the databases of clean-585ef88 and runD, not on runH's.
- Own checks, each seen to fail on a bad input (runs/own-checks.rst and the records named there): floorplan, utilization, aspect and pin sides, constraints and reset entry, the SDC written between stages, clock insertion and skew over both clocks, hold-buffer area, feed points, the four-state reset simulation, the scan shift simulation, cells by unit, and the ECO revision's targets.

## Open (signoff/pending)

- Setup at slow: -0.466 ns on 25 endpoints in runH, all in lane 1's interleaver (rule picks from coder 15 to words_reserved, over_budget and room). The ECO stage can only size cells on routed nets (every rebuffer fails there, RSZ-0075); it took runH from -1.744 ns to its final figure.
- Slew: 88 pins over 1.2 ns at slow in runH, and SRAM data inputs over the macro's own limit at typical and fast. repair_design on routed nets judges its new wires by placement estimates, so the longest routed nets stay over; trial E7 treats the SRAM inputs.
- Clock insertion and skew (own check): 2.628 ns and 0.822 ns in runH against 2.7 ns and 0.6 ns, from the descriptor gates' split registers; trial E6b addresses the cause.
- The ECO revision: in runH, setup -0.451 ns in func (34 endpoints, the base's own path) and 270 pins over 0.8 ns at slow, 17 at typical, 6 SRAM inputs at fast; hold, frozen, equiv, rtl and routing pass; lvs and drc had not reported.
- The record check: runs/signoff.csv is rewritten only by a whole run with `--record` that completes. runH's had not completed when this was written, so the file still holds the figures of route-pass2 and the record check fails.

## Weaknesses

- The tree builder's clone of lane 1's descriptor gate in runH is named in the flow's SPEF and in sign-off's extraction by names that the database does not have (STA-1648 and STA-1650, 19 lines), so STA reads that net without its wire; the clock figures of runH carry that error, and whether sign-off's timing checks carry it too was not traced. With the gate copies of the flow since runH the builder cloned no gate (trial E6b).
- The placement estimate read runH's routed clock spread (0.854 ns) as 0.616 ns; trial E6b is judged on that estimate only.
- The trials E3 to E7 ran at four threads (E3 six, E7 two) from runH's placed database, which runH made at eight, so their figures are not those a whole run at the pinned eight threads would give.
- The gate-term proof for the RTL before 7da7dd1 (cc4c60b) holds only under four assumptions on the lane's environment, not proved on the block. Its mutant is not drawn on 7da7dd1, and the proof was removed with it.
- The cycle difference once seen in `test=fullbuffer` with the first interleaver attempt did not come back in four seeds; we take it to have come from a scratch monitor, which is not proved.
- The core reset's last synchronizer stage drives every synchronous clear across the die; copying it per region failed the crossings check (one first stage may feed only one flop), so those paths stay long.
- One hand-made mutation of the skid buffer survives: it delays the first word after the abort words by a cycle, which the bench does not time.
- Cycle counts of single split pairs were checked by a scratch simulation of the interleaver, not by a kept test.
- The bench does not see which lane takes a segment, and cannot time a DONE clear against DONE being set in the same cycle.
- The scan shift simulation is zero-delay and tests shifting only.
- The SDC files source the sign-off command's helper /opt/signoff/sdc.tcl, so the SDC views are not self-contained.
- Run runB was cloned at 45996de and pulled to c556cba for its ECO stage, which changed only the ECO scripts and make files. The open-net step of runB-eco2 was run by hand with the recipe's commands, in a checkout of c94e89c whose RTL, tests and proofs were set back to c556cba's.
- The router changed a clock net that the ECO stage did not touch and left it open; the open-net step finds and mends that, but the router's changes to untouched nets are otherwise not controlled.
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
