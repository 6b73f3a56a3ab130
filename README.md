# Cowbird-ENC

Cowbird-ENC is the wavelet bit-plane image encoder of the lander camera processor. It codes the camera's wavelet coefficients one segment of 2,048 coefficients at a time, in three parallel lanes, with context modelling and 16 run-length bin coders whose words are interleaved in decoder order. Every segment is coded on its own, so a lost downlink packet costs one segment. The block is `cowbird_enc`, one flat level of 2,142.24 x 1,538.46 um in IHP SG13G2 at 120 MHz, with seven SRAM macros. It comes in two revisions: the base revision for the engineering model, and a hold-and-transition ECO revision for the flight model (60 ps hold uncertainty, 0.8 ns transition), made by a script on the routed base database.

![Routed cowbird_enc, cells coloured by unit](runs/units.png)

Routed database of run `runD` after its post-route ECO stage (commit 565035d), drawn by scripts/unit_picture.py: lane 0 blue, lane 1 green, lane 2 orange, each in its strip with its coefficient bank (grey) at the west end and its reorder buffer at the east end; ingest purple in the west channel, the merger red in the east channel, scheduler, registers and resets teal in the south band beside the descriptor table, clock tree black. runs/clock-tree.png shows the clock tree alone.

## Status

The design is **not signed off**, in either revision, and release 1.0 is not marked.

The last whole run is `runD`: `make signoff SIGNOFF_FLAGS=--record THREADS=8` in a clean clone of 565035d (runs/release-1.0.rst). It rebuilt everything from the committed files and repeated run runC-eco to the digit. Its base sign-off reported 22 checks passing (DRC's extra decks, goals, levels, faults and record had not reported), slack and electrical open, and clocks and rtl failing. The machine stopped before the ECO revision's sign-off and the own checks had reported, and its build did not survive, so runs/signoff.csv still holds older figures.

Since runD:

- The rtl check's cause is found and fixed in the RTL (995c8b4, 5b89ca3): three register pairs always held equal values, synthesis merged each pair and simplified the logic behind it, and the check, which takes the RTL's registers as free values, read that logic as different. The RTL now holds each value once; `signoff run --only rtl` passes on the synthesized netlist of 5b89ca3, and bench, coverage, mutants and the mutant proofs pass on it.
- The floorplan has a corridor east of the reorder buffers and the tree holds clock-pin slew to 0.15 ns on the estimate (f145716). In run E1 that took the routed setup on sign-off's extraction from -3.709 ns (runC) to -2.589 ns and the ECO stage's repair from -1.409 ns to -0.486 ns (TNS -7.6 ns), with 59 slew violations instead of 134 (runs/route-detours.rst). E1's tree fails the own clock check (core_clk insertion 2.741 ns, skew over both clocks 0.640 ns, flow SPEF), its latest sinks being the registers behind the new clock-slew buffers. E1 had no whole sign-off.

Figures below are from run `runD` (commit 565035d) unless the source says otherwise.

### Base revision

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 120 MHz (8.333 ns) at slow | func setup -1.199 ns at slow (52 of 16,302 endpoints, TNS -13.86 ns), worst lane 2's interleaver coder_select to span_over; E1 (f145716): -0.486 ns from the ECO stage's own timing | signoff slack, runD |
| hold | 40 ps uncertainty | +0.037 ns at fast, +0.069 ns at typical, +0.084 ns at slow, both modes | signoff slack, runD |
| max transition, load | 1.2 ns; cells' and SRAMs' own limits | 102 pins over at slow (worst 2.233 ns), 23 at typical, 7 at fast (SRAM A_DIN over its 0.38 ns); 8 pins over their load limit (reorder B_DOUT[8] 83.2 fF against 64) | signoff electrical, runD |
| clock-pin slew | 150 ps at typical | 171.3 ps on 3 of 7,723 pins (lane 1 coder 11's word_slot) | signoff clocks, runD |
| insertion delay, skew | at most 2.7 ns and 0.6 ns at slow | core_clk 2.232 ns mean, 2.551 ns latest, cfg_clk 2.144 ns mean (sign-off SPEF, views' report); own check over both clocks not run in runD; runC, same tree: 2.451 ns and 0.573 ns | views-clocks and scripts/clock_tree.tcl |
| equivalence | netlist equal to the RTL | equiv passes; rtl fails on 157 registers (the merged pairs above, fixed after runD) | signoff equiv, rtl, runD |
| parasitics, routing, LVS, antenna | every net whole, no violation | pass | signoff, runD |
| IR drop | 3% per rail | passes | signoff ir, runD |
| DRC | clean | not reported in runD (machine stopped); passed in route7-signoff | signoff drc |
| throughput | segment_cycles x lanes at most 13,000 | 4,283.5 x 3 = 12,850.5 | bench `test=workload`, make function on 5b89ca3 |
| size | about 31,500 instances (specification's estimate) | about 60,500 cells at synthesis with three lanes; doc/plan.rst, Size, derives the count by unit | scripts/cell_budget.py |
| outline | die at most 3,296,000 um2 | 3,295,750 um2 | flow/config.mk |
| aspect, pin sides | 1.4:1; clocks SW, coefficients W, output E, AXI4-Lite S | 1.4000:1; every port on its side | floorplan check, runB-eco |

### ECO revision

The revision of runD was built by `make eco-revision` (its GDS step written by hand after a make ordering fault, fixed in ec469e2), and its views passed their Liberty check; its sign-off had not reported when the machine stopped. The last revision with a sign-off is `runB-rev` (on runB-eco2, c94e89c), with `--only` every check except drc and record (runs/runB-rev-signoff.txt): 26 passed, slack and electrical failed, frozen, equiv, rtl, LVS, routing and parasitics passing.

| target | specification | measured | source |
|---|---|---|---|
| hold | 60 ps uncertainty | +0.028 ns at fast, both modes | signoff slack, runB-rev |
| max transition | 0.8 ns | 395 pins over at slow (worst 2.32 ns), 87 at typical, 24 at fast; 10 pins over 300 fF | signoff electrical, runB-rev |
| instances added or moved | at most 4% of the base's | 491 added and 86 moved, 0.81% (585 resized) | scripts/eco_targets.tcl, runB-rev |
| hold buffers | under 8% of cell area | 0.91% | scripts/eco_targets.tcl, runB-rev |
| setup at slow, both modes | zero or better | func -1.826 ns, shift +1.615 ns | signoff slack, runB-rev |
| equivalence, frozen logic and tree | sign-off equiv, rtl, frozen | pass | signoff, runB-rev |

The touched-instance list (eco/touched_instances.tsv) was written by `make eco-touched` from runB-eco2 and runB-rev.

## Closed

- Specification (doc/plan.rst), interface (doc/interface.rst) and integration notes (doc/integration.rst). Four design reviews (doc/design_review.rst); the fourth, of the pair split and the two-cycle pad, by a reading from the requirements and the specification alone, settled eleven findings and sixteen cases with model tests and bench vectors.
- Reference model with decoder, and generated vectors. RTL of every unit at full size, frozen at 8c110cf and changed since five times, each listed with its reason in doc/plan.rst, RTL freeze: the skid buffer behind m_cmp_tready (332ddbc, review finding R-1), the lane's own register of the merger's reads (0bb0908), the interleaver and coder timing work (7da7dd1), and the removal of register pairs that always held equal values (995c8b4, 5b89ca3). On 5b89ca3, `make function` (`signoff run signoff/cowbird_enc.toml --only lock,design,bench,coverage,mutants`) passes: 16 bench items, coverage 3 of 3, mutants 2 of 2 with two survivors, which change no output, as proofs/mutant_proof.py proves (`make mutant-proofs`), each proof seen to fail on an observable mutation.
- Clock tree designed by script (flow/clock_trunk.tcl, doc/plan.rst, Clock tree): trunk, branches and taps by query, cfg_clk balanced to core_clk; in runD insertion reads 2.232 ns mean and 2.551 ns latest for core_clk at slow on sign-off's extraction (clock-pin slew is open, above).
- Post-route ECO stage (flow/eco.tcl, flow/eco_route.tcl) as the base revision's last step of `make signoff`: repair on sign-off's extraction, changed cells legalized with the rest locked, only touched nets routed again (1,237 cells and 2,628 nets in runB-eco, clean after four router iterations and two antenna rounds), ports buffered, and every open net found after routing routed again (scripts/open_nets.py, seen to find the one open net of runB-eco and none elsewhere).
- Power grid: every Metal1 rail meets every TopMetal1 strap of its net; static drop 0.245% at worst in runB-eco.
- Hand-off views by make (`make views`, flow/views.mk): GDS, LEF abstract, Liberty at slow, typical and fast (one session each), netlist, SPEF per corner and the SDC of both modes, with a Liberty check; built and checked on the database of clean-585ef88 only.
- Own checks, each seen to fail on a bad input (runs/own-checks.rst and the records named there): floorplan, utilization, aspect and pin sides, constraints and reset entry, the SDC written between stages, clock insertion and skew over both clocks, hold-buffer area, feed points, the four-state reset simulation, the scan shift simulation, cells by unit, and the ECO revision's targets.

## Open (signoff/pending)

- Setup at slow: -1.199 ns on 52 endpoints in runD, all in the interleaver and coders (rule picks such as span_over and room). The ECO stage can only size cells on routed nets (every rebuffer fails there, RSZ-0075). E1's floorplan corridor reaches -0.486 ns before sign-off.
- Slew and load: 102 pins over 1.2 ns at slow and SRAM pins over their own limits in runD. repair_design on routed nets judges its new wires by placement estimates, so the longest routed nets stay over.
- Clock-pin slew: 3 register clock pins at 171 ps against 150 ps at typical in runD, on a 1,100 um leaf of a coder's gated word clock. The tighter estimate of f145716 removes those in E1 but puts a buffer stage in front of some sinks, and the own clock check then fails on insertion (2.741 ns) and skew (0.640 ns).
- The rtl check failed in runD; the RTL fix (995c8b4, 5b89ca3) passes it on the synthesized netlist, not yet on a routed one.
- The ECO revision: its last sign-off (runB-rev) misses transition (395 pins over 0.8 ns at slow) and setup (-1.826 ns in func); runD's revision was not signed off.
- DRC has not reported on a database of main's RTL; runs/signoff.csv still holds the figures of route-pass2 (the record check fails until a whole run with `--record` completes).
- Release 1.0 is not marked: no `make signoff` from a clean clone has completed with both revisions.

## Weaknesses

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
