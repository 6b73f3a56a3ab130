# Cowbird-ENC

Cowbird-ENC is the wavelet bit-plane image encoder of the lander camera processor. It codes the camera's wavelet coefficients one segment of 2,048 coefficients at a time, in three parallel lanes, with context modelling and 16 run-length bin coders whose words are interleaved in decoder order. Every segment is coded on its own, so a lost downlink packet costs one segment. The block is `cowbird_enc`, one flat level of 2,142.24 x 1,538.46 um in IHP SG13G2 at 120 MHz, with seven SRAM macros. It comes in two revisions: the base revision for the engineering model, and a hold-and-transition ECO revision for the flight model (60 ps hold uncertainty, 0.8 ns transition), made by a script on the routed base database.

![Routed cowbird_enc, cells coloured by unit](runs/units.png)

Base revision's database of run `E19b` (commit ba0bd5b, after its post-route ECO stage), drawn by scripts/unit_picture.py. Lane 0 blue, lane 1 green, lane 2 orange, each in its strip with its coefficient bank (grey) at the west end and its reorder buffer at the east end; ingest purple in the west channel, the merger red in the east channel, scheduler, registers and resets teal in the south band beside the descriptor table, clock tree black. runs/clock-tree.png shows the clock tree alone (run runI).

## Status

The design is **not signed off**, in either revision. **Release 1.0 is commit 1f068f2, run `runJ`** (runs/release-1.0.rst); its figures are kept there.

The figures below are from **run `E19b`** (commit ba0bd5b): `make signoff SIGNOFF_FLAGS=--record THREADS=8` with HOME an empty folder, on 2026-12-22, in a worktree whose build/ held a copy of run runM's stages up to the routed base database. runM is a clean clone of b076100 run the same way; the commits between them change only the ECO stage's scripts (flow/eco.tcl, flow/eco_rules.tcl, eco/revision.tcl), which are no input of those stages, so a clean run reaches the same routed database. From the routed database on, everything ran inside E19b's `make signoff`: both ECO stages, both sign-offs, all own checks. E19b's ECO stages are main's since be0b7fa; main has since changed a comment in flow/eco_rules.tcl, which makes `make` run the ECO stages again, and both sign-off configurations now run the kit's extra rule decks, which E19b's sign-offs left out (they passed in runs of their own on E19b's layouts). No clean clone of main's present flow has run whole.

- Base revision: `SIGNOFF OPEN`, 27 checks passed, setup open alone (-0.222 ns at slow, 39 endpoints; -0.350 ns in runL and runM). Electrical, lvs, the main rule decks and every own check pass.
- ECO revision: `SIGNOFF OPEN`, 27 passed, open setup (-0.007 ns, 1 endpoint) and electrical (2 pins over 0.8 ns at slow; 18 in runL and runM). Its own checks: instances (1.13%) and hold buffers pass, setup fails; the touched list differed from the committed one (runL's) and is now E19b's.
- Run runM (b076100, clean clone, 17:50 to 20:00 UTC) repeated runL to the last figure, and signed off both revisions inside one `make signoff` (base OPEN on slack alone, revision OPEN with -0.025 ns and 18 slew misses).
- CI (`.ci/run`, which installs pytest and runs `make ci THREADS=8`, HOME empty) passed on 7a0cf64 in a clean clone in about 11 minutes; the commits after it change documents only.

### Base revision

Every figure is from run `E19b` (ba0bd5b) unless the source names another run.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 120 MHz (8.333 ns) at slow | func setup -0.222 ns at slow (39 of 16,352 endpoints, TNS -3.93 ns), all in the lanes' interleavers, lane 2 coder 8's fill_q[4] to words_reserved[7] worst; +2.435 ns at typical, +3.240 ns at fast; shift +3.821 ns | signoff slack, E19b; runs/E19b-timing.txt, runs/E19b-base-timing.txt |
| hold | 40 ps uncertainty | +0.025 ns at fast, +0.065 ns at typical, +0.082 ns at slow | signoff slack, E19b |
| max transition, load, fanout | 1.2 ns; cells' and SRAMs' own limits | no miss at any corner, either mode (19 of 19 items) | signoff electrical, E19b |
| clock-pin slew | 150 ps at typical | passes | signoff clocks, E19b |
| insertion delay, skew | at most 2.7 ns and 0.6 ns at slow | core_clk 2.543 ns, cfg_clk 2.355 ns, skew over both clocks' 7,723 sinks 0.449 ns | scripts/clock_tree.tcl (make signoff), E19b |
| equivalence | netlist equal to the RTL | equiv (6 of 6) and rtl (6 of 6) pass | signoff, E19b |
| parasitics, routing, antenna | every net whole, no violation | pass | signoff, E19b |
| LVS | layout equal to the netlist | passes (12 of 12) | signoff lvs, E19b |
| IR drop | 3% per rail | passes | signoff ir, E19b |
| DRC | clean | the kit's main decks pass (3 of 3) in E19b's sign-off, which left the extra decks out; run on the same GDS with a copy of the configuration that sets them, main and extra decks pass (3 of 3, 73 minutes), as on runM's base; the configuration sets them since; density not checked | signoff drc, E19b; runs/extra-decks.rst |
| throughput | segment_cycles x lanes at most 13,000 | 4,283.5 x 3 = 12,850.5 | signoff bench, E19b |
| size | about 31,500 instances (specification's estimate) | 60,539 cells at synthesis with three lanes; doc/plan.rst, Size, derives the count by unit | scripts/cell_budget.py (make signoff), E19b |
| outline | die at most 3,296,000 um2 | 3,295,750 um2 | signoff goals, E19b |
| starting utilization | 53% | 53.69%, each cell at its placed size, the own tree's clock cells set apart | scripts/check_floorplan.tcl (make signoff), E19b |
| aspect, pin sides, halos, chains | 1.4:1; clocks SW, coefficients W, output E, AXI4-Lite S | 1.4000:1; 231 ports, none off its side; 8 chains of 964 to 965 flops | scripts/check_floorplan.tcl (make signoff), E19b |
| scan, reset, feed points | eight chains flush; four-state reset | 4,825 shifts through all 8 chains pass; 9 control outputs known from cycle 4 of reset; feed points equal the committed list | own checks (make signoff), E19b |
| hold buffers | under 8% of cell area | 581, 0.82% | scripts/hold_buffers.tcl (make signoff), E19b |
| power | (no limit) | 67.0 mW | signoff power, E19b |

### ECO revision

`make eco-revision` built E19b's revision from its base database in two rounds (2,370 cells changed in round 1, 224 in round 2). Sign-off and own checks as described under Status.

| target | specification | measured | source |
|---|---|---|---|
| hold | 60 ps uncertainty | +0.00016 ns at fast, +0.047 ns at typical, +0.065 ns at slow | signoff slack, E19b's revision |
| max transition | 0.8 ns | 2 pins over at slow in each mode (1.124 ns, lane 1's interleaver gate _06960_/Y into the round-2 repair buffer wire11893), none at typical and fast; no capacitance miss | signoff electrical, E19b's revision |
| instances added or moved | at most 4% of the base's | 606 added and 214 moved, 1.13% of 72,375 (883 resized) | make eco-checks, E19b's revision |
| hold buffers | under 8% of cell area | 582, 0.82% | make eco-checks, E19b's revision |
| setup at slow, both modes | zero or better | func -0.007 ns (1 endpoint, lane 1's span_floor[2] to force_target[4]), shift +2.470 ns: the own target fails | signoff slack and make eco-checks, E19b's revision |
| equivalence, frozen logic and tree | sign-off equiv, rtl, frozen | equiv, rtl and frozen (6 of 6) pass | signoff, E19b's revision |
| LVS, DRC, routing, IR drop | as the base | lvs (12 of 12), drc (main decks; extra decks too in a separate run on the same GDS), routing and ir pass | signoff, E19b's revision; runs/extra-decks.rst |

The touched-instance list (eco/touched_instances.tsv) is written by `make eco-touched` from the base and revision databases; the committed list is E19b's.

## Closed

- Specification (doc/plan.rst), interface (doc/interface.rst) and integration notes (doc/integration.rst). Four design reviews (doc/design_review.rst); the fourth, of the pair split and the two-cycle pad, by a reading from the requirements and the specification alone, settled eleven findings and sixteen cases with model tests and bench vectors.
- Reference model with decoder, and generated vectors. RTL of every unit at full size, frozen at 8c110cf and changed since five times, each listed with its reason in doc/plan.rst, RTL freeze: the skid buffer behind m_cmp_tready (332ddbc, review finding R-1), the lane's own register of the merger's reads (0bb0908), the interleaver and coder timing work (7da7dd1), and the removal of register pairs that always held equal values (995c8b4, 5b89ca3). In E19b's sign-off bench (16 of 16, with the abort-word timing of 825ca35), coverage, mutants (2 of 2, two survivors that change no output, as proofs/mutant_proof.py proves with `make mutant-proofs`), gatesim (24 of 24), equiv and rtl pass.
- Base electrical: no slew, capacitance or fanout miss at any corner in runL, runM and E19b (79 pins at slow in runJ).
- Clock tree designed by script (flow/clock_trunk.tcl, doc/plan.rst, Clock tree): trunk, branches and taps by query, cfg_clk balanced to core_clk, a copy of each clock gate at each group of its registers that lies more than 300 um from the rest. Insertion and skew over both clocks pass the own check in E19b, and clock-pin slew passes sign-off.
- Post-route ECO stage (flow/eco.tcl, flow/eco_rules.tcl, flow/eco_route.tcl) as the base revision's last step of `make signoff`, in two rounds, each on sign-off's extraction of the database it starts from, with placement estimates for the nets that a round makes or changes: sizing and pin swaps, buffers at SRAM pins, detoured nets and one-drive gates on failing paths, setup repaired with scan_en held at 0; changed cells legalized with the rest locked, only touched nets routed again (1,228 cells in round 1 and 225 in round 2 in E19b), open nets found and routed again.
- Power grid: every Metal1 rail meets every TopMetal1 strap of its net; IR passes sign-off in E19b, both revisions.
- Hand-off views by make (`make views`, flow/views.mk): GDS, LEF abstract, Liberty at slow, typical and fast (one session each), netlist, SPEF per corner and the SDC of both modes, with a Liberty check; built and checked on runM's databases of both revisions and on E19b's (the clock insertion of every corner is in doc/integration.rst).
- The kit's extra rule decks, never finished before, pass on runM's base layout and on both of E19b's layouts, all six, in about 73 minutes a revision (runs/extra-decks.rst); both configurations run them since.
- Own checks, each seen to fail on a bad input (runs/own-checks.rst and the records named there): floorplan, utilization, aspect and pin sides, constraints and reset entry, the SDC written between stages, clock insertion and skew over both clocks, hold-buffer area, feed points, the four-state reset simulation, the scan shift simulation, cells by unit, and the ECO revision's targets. In E19b all base checks pass inside `make signoff`; of the revision's, setup fails and the touched list differed (above).

## Open (signoff/pending)

- Base setup at slow: -0.222 ns on 39 endpoints in E19b, in the lanes' interleavers, from the coders' fill registers through the reservation terms, the OR of sixteen coders' reservations and the count to words_reserved. The data path takes about 7.9 ns through some 30 cells; the worst runs through lane 2 coder 8's sg13g2_nand4_1 on 52.5 fF (0.83 ns), the kit's only nand4. The ECO rounds' own view reads the paths passing after repair (+0.002 ns in E19b's round 2) and the routed result does not keep it. Trials E17 (a third round: -0.250 ns with 20 new slew misses) and E19 (rebuffering with estimates: -0.453 ns) were not taken. Deeper fix not yet tried on a whole run: pipelining the reservation path in the RTL (trial R1 history in runs/interleaver-timing.rst).
- ECO revision setup at slow: -0.007 ns on 1 endpoint (lane 1's span_floor[2] to force_target[4], through an sg13g2_nand2_1 on 62.8 fF); the revision's own setup target fails with it. The revision's setup guard (eco/revision.tcl) sizes only where its own view reads a path below zero, with no margin; a margin such as the base rounds' 0.05 ns has not been tried.
- ECO revision transition: 2 pins over 0.8 ns at slow (1.124 ns), on the net into a buffer that the last round's repair_design placed on an estimated wire.

## Weaknesses

- E19b's base stages are a copy of runM's, not built inside its own run; their equality with a clean run rests on the ECO scripts being no input of those stages and on runM having repeated runL to the last figure.
- No clean clone of main's present flow has run `make signoff` whole; in particular no whole run has had the extra rule decks in it (they passed in runs of their own on E19b's layouts).
- The revision's hold margin at fast is 0.16 ps with the 60 ps uncertainty (E19b; +0.033 ns in runL and runM): the placement estimates let its repair work closer to the limit, and any change in extraction may turn it into a miss.
- Trials E17, E18 and E19's first attempt ran on copies of databases with the ORFS steps called by scripts outside the repository; E18 was lost with the machine before its result.
- The trials E3 to E9b, E9I and R1 ran at four threads (E3 six, E9I three, E7 two), from runH's placed or routed database or, for R1, from synthesis; their figures are not those a whole run at the pinned eight threads would give.
- Trial R1's mutant draw, on RTL whose m = 1 coders are those of main, found a survivor that main's draws have not: bit 3 of the sum in coder 1's short_after stuck at 0 (survivor 25). It was not analysed, so the bench may not see a wrong reservation test in the m = 1 coders.
- The ECO stages' new nets are timed on placement estimates until sign-off extracts them; the last round's buffers are placed on estimated wires (E19b's two transition misses), and the rounds' own view reads setup better than sign-off by about 0.2 ns.
- Antenna diodes that the post-route stage's antenna loop adds after repair are not seen by that round's repair (E17's worst slew miss).
- The gate-term proof for the RTL before 7da7dd1 (cc4c60b) holds only under four assumptions on the lane's environment, not proved on the block. Its mutant is not drawn on 7da7dd1, and the proof was removed with it.
- The cycle difference once seen in `test=fullbuffer` with the first interleaver attempt did not come back in four seeds; we take it to have come from a scratch monitor, which is not proved.
- The core reset's last synchronizer stage drives every synchronous clear across the die; copying it per region failed the crossings check (one first stage may feed only one flop), so those paths stay long.
- A hand-made mutation of the skid buffer (runs/trials/skid-abort-delay.patch), which delays the first word after the abort words by a cycle, survived the bench of release 1.0; since 825ca35 the bench times the stream around abort words and fails on it (runs/skid-abort.rst). The sign-off command's own mutant draw on E19b's bench passed (2 of 2); the hand-made mutant was run on the RTL bench only.
- Cycle counts of single split pairs were checked by a scratch simulation of the interleaver, not by a kept test.
- The bench does not see which lane takes a segment, and cannot time a DONE clear against DONE being set in the same cycle.
- The scan shift simulation is zero-delay and tests shifting only.
- The SDC files source the sign-off command's helper /opt/signoff/sdc.tcl, so the SDC views are not self-contained.
- The router changed clock nets that the ECO stage did not touch and left them open in runH and earlier runs; the open-net step finds and mends that, but the router's changes to untouched nets are otherwise not controlled.
- Once, in CI, the sign-off command's mutant check stopped inside the command (FileNotFoundError on a proof log) and passed when run again.
- The last-round rules place a buffer "beside" an SRAM pin or a driver; legalization can move it far (E14's buffer for lane 0's reorder B_DOUT[3] stood 193 um from the pin), since the macros' halos leave no rows within 68 um of their pin edges.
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
| runs/ | run table, run records, pictures, report excerpts, and signoff.csv (figures of run `E19b`, both revisions, written by `signoff run --record`) |

`make place` runs the flow through global placement, `make detail-place` through detailed placement, `make cts`, `make global-route`, `make route` and `make final` through the later stages, `make eco` through the post-route ECO stage, `make bench` the function checks, and `make cases` regenerates the vectors. Build results go to build/, which may be a link to a cache folder. The flow reads a copy of its sources that rsync updates by content, so a stage is redone only when the content of its inputs changes.
