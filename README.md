# Cowbird-ENC

Cowbird-ENC is the wavelet bit-plane image encoder of the lander camera processor. It codes the camera's wavelet coefficients one segment of 2,048 coefficients at a time, in three parallel lanes, with context modelling and 16 run-length bin coders whose words are interleaved in decoder order. Every segment is coded on its own, so a lost downlink packet costs one segment. The block is `cowbird_enc`, one flat level of 2,142.24 x 1,538.46 um in IHP SG13G2 at 120 MHz, with seven SRAM macros. It comes in two revisions: the base revision for the engineering model, and a hold-and-transition ECO revision for the flight model (60 ps hold uncertainty, 0.8 ns transition), made by a script on the routed base database.

![Routed cowbird_enc, cells coloured by unit](runs/units.png)

Base revision's database of run `runL` (commit 77aacbf, after its post-route ECO stage), drawn by scripts/unit_picture.py. Lane 0 blue, lane 1 green, lane 2 orange, each in its strip with its coefficient bank (grey) at the west end and its reorder buffer at the east end; ingest purple in the west channel, the merger red in the east channel, scheduler, registers and resets teal in the south band beside the descriptor table, clock tree black. runs/clock-tree.png shows the clock tree alone (run runI).

## Status

The design is **not signed off**, in either revision. **Release 1.0 is commit 1f068f2, run `runJ`** (runs/release-1.0.rst); its figures are kept there. The figures below are from the latest whole run, **run `runL`**: `make signoff SIGNOFF_FLAGS=--record THREADS=8` in a clean clone of commit 77aacbf with build/ a link to an empty cache folder and HOME an empty folder, started 11:47 UTC on 2026-12-22 (routed database 12:27, base sign-off done 13:06). runL is the first whole run of the post-route stage in two rounds with every rule in every round and setup repaired with scan_en held (trial E16, runs/eco-rounds.rst).

- Base revision: `SIGNOFF FAIL`, 26 checks passed, setup open (-0.350 ns at slow, 34 endpoints), and electrical "failed" only because nothing failed under its pending row any more: every electrical item passes (no slew, capacitance or fanout miss at any corner). That row is removed since e6042e4, so the same result now reads SIGNOFF OPEN on slack alone. lvs passes (12 of 12) inside the run. All own checks pass, utilization included (53.69%).
- ECO revision: inside runL its sign-off stopped at once with SIGNOFF ERROR, because signoff/pending ran the key cowbird_enc_eco:electrical into its reason with no space (a fault of 3bbfd7b). After that file was mended (e6042e4's format), `make signoff-revision THREADS=6 SIGNOFF_FLAGS=--record` was run in runL's clone on runL's revision database (built inside runL; nothing was rebuilt): `SIGNOFF OPEN`, 27 passed, open slack (-0.025 ns, 4 endpoints) and electrical (18 pins over 0.8 ns at slow). Its own checks: instances and hold buffers pass, setup fails (-0.025 ns); check-eco-touched failed because the committed list was runJ's; e6042e4 commits the list written from runL's databases.
- CI's test command (`make ci THREADS=4`, HOME empty) passed on 77aacbf in a clean clone.

### Base revision

Every figure is from run `runL` (77aacbf) unless the source names another run.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 120 MHz (8.333 ns) at slow | func setup -0.350 ns at slow (34 of 16,352 endpoints, TNS -4.00 ns), all in lane 1's interleaver, coder 10's fill_q[4] to words_reserved[8] worst; +2.432 ns at typical, +3.235 ns at fast; shift +3.816 ns. Best base sign-off figure -0.150 ns (trial E15, parasitics and timing only) | signoff slack, runL; runs/runL-timing.txt |
| hold | 40 ps uncertainty | +0.052 ns at fast, +0.076 ns at typical, +0.097 ns at slow, both modes | signoff slack, runL |
| max transition, load, fanout | 1.2 ns; cells' and SRAMs' own limits | no miss at any corner, either mode (19 of 19 items) | signoff electrical, runL |
| clock-pin slew | 150 ps at typical | passes | signoff clocks, runL |
| insertion delay, skew | at most 2.7 ns and 0.6 ns at slow | core_clk 2.552 ns, cfg_clk 2.359 ns, skew over both clocks' 7,723 sinks 0.458 ns | scripts/clock_tree.tcl (make signoff), runL |
| equivalence | netlist equal to the RTL | equiv (6 of 6) and rtl (6 of 6) pass | signoff, runL |
| parasitics, routing, antenna | every net whole, no violation | pass | signoff, runL |
| LVS | layout equal to the netlist | passes (12 of 12) | signoff lvs, runL |
| IR drop | 3% per rail | passes | signoff ir, runL |
| DRC | clean | the kit's main decks pass (3 of 3); extra decks left out (`decks.extra_rules = false`), five of six passed on runI's base; density not checked | signoff drc, runL |
| throughput | segment_cycles x lanes at most 13,000 | 4,283.5 x 3 = 12,850.5 | signoff bench, runL |
| size | about 31,500 instances (specification's estimate) | 60,539 cells at synthesis with three lanes; doc/plan.rst, Size, derives the count by unit | scripts/cell_budget.py (make signoff), runL |
| outline | die at most 3,296,000 um2 | 3,295,750 um2 | signoff goals, runL |
| starting utilization | 53% | 53.69%, each cell at its placed size, the own tree's clock cells set apart | scripts/check_floorplan.tcl (make signoff), runL |
| aspect, pin sides, halos, chains | 1.4:1; clocks SW, coefficients W, output E, AXI4-Lite S | 1.4000:1; 231 ports, none off its side; 8 chains of 964 to 965 flops | scripts/check_floorplan.tcl (make signoff), runL |
| scan, reset, feed points | eight chains flush; four-state reset | 4,825 shifts through all 8 chains pass; 9 control outputs known from cycle 4 of reset; feed points equal the committed list | own checks (make signoff), runL |
| power | (no limit) | 67.0 mW | signoff power, runL |

### ECO revision

`make eco-revision` built runL's revision from its base database in two rounds (2,633 cells changed in round 1, 352 in round 2). Sign-off and own checks as described under Status.

| target | specification | measured | source |
|---|---|---|---|
| hold | 60 ps uncertainty | +0.033 ns at fast, +0.048 ns at typical, +0.059 ns at slow, both modes | signoff slack, runL's revision |
| max transition | 0.8 ns | 18 pins over at slow in each mode (worst 1.265 ns, lane 0's interleaver gate _06558_/Y into the round-2 buffer eco2_slew212057), none at typical and fast; no capacitance miss | signoff electrical, runL's revision |
| instances added or moved | at most 4% of the base's | 735 added and 188 moved, 1.27% of 72,411 (1,013 resized) | make eco-checks, runL's revision |
| hold buffers | under 8% of cell area | 588, 0.82% | make eco-checks, runL's revision |
| setup at slow, both modes | zero or better | func -0.025 ns (4 endpoints, TNS -0.069 ns, lane 1's coder_select[52] to queue_ready), shift +3.815 ns: the own target fails | signoff slack and make eco-checks, runL's revision |
| equivalence, frozen logic and tree | sign-off equiv, rtl, frozen | equiv, rtl and frozen (6 of 6) pass | signoff, runL's revision |
| LVS, DRC, routing, IR drop | as the base | lvs (12 of 12), drc (main decks), routing and ir pass | signoff, runL's revision |

The touched-instance list (eco/touched_instances.tsv) is written by `make eco-touched` from the base and revision databases; the committed list is runL's.

## Closed

- Specification (doc/plan.rst), interface (doc/interface.rst) and integration notes (doc/integration.rst). Four design reviews (doc/design_review.rst); the fourth, of the pair split and the two-cycle pad, by a reading from the requirements and the specification alone, settled eleven findings and sixteen cases with model tests and bench vectors.
- Reference model with decoder, and generated vectors. RTL of every unit at full size, frozen at 8c110cf and changed since five times, each listed with its reason in doc/plan.rst, RTL freeze: the skid buffer behind m_cmp_tready (332ddbc, review finding R-1), the lane's own register of the merger's reads (0bb0908), the interleaver and coder timing work (7da7dd1), and the removal of register pairs that always held equal values (995c8b4, 5b89ca3). In runL's sign-off bench (16 of 16, with the abort-word timing of 825ca35), coverage, mutants (2 of 2, two survivors that change no output, as proofs/mutant_proof.py proves with `make mutant-proofs`), gatesim (24 of 24), equiv and rtl pass.
- Base electrical: no slew, capacitance or fanout miss at any corner in runL (79 pins at slow in runJ).
- Clock tree designed by script (flow/clock_trunk.tcl, doc/plan.rst, Clock tree): trunk, branches and taps by query, cfg_clk balanced to core_clk, a copy of each clock gate at each group of its registers that lies more than 300 um from the rest. Insertion and skew over both clocks pass the own check in runL, and clock-pin slew passes sign-off.
- Post-route ECO stage (flow/eco.tcl, flow/eco_rules.tcl, flow/eco_route.tcl) as the base revision's last step of `make signoff`, in two rounds, each on sign-off's extraction of the database it starts from: sizing, pin swaps and buffers at SRAM pins, detoured nets and one-drive gates on failing paths, setup repaired with scan_en held at 0; changed cells legalized with the rest locked, only touched nets routed again (1,347 cells in round 1 and 203 in round 2 in runL), open nets found and routed again.
- Power grid: every Metal1 rail meets every TopMetal1 strap of its net; IR passes sign-off in runL, both revisions.
- Hand-off views by make (`make views`, flow/views.mk): GDS, LEF abstract, Liberty at slow, typical and fast (one session each), netlist, SPEF per corner and the SDC of both modes, with a Liberty check; built and checked on runI's databases of both revisions, not on runL's.
- Own checks, each seen to fail on a bad input (runs/own-checks.rst and the records named there): floorplan, utilization, aspect and pin sides, constraints and reset entry, the SDC written between stages, clock insertion and skew over both clocks, hold-buffer area, feed points, the four-state reset simulation, the scan shift simulation, cells by unit, and the ECO revision's targets. In runL all base checks pass inside `make signoff`; of the revision's, setup fails and the touched list differed (above).

## Open (signoff/pending)

- Base setup at slow: -0.350 ns on 34 endpoints in runL, all in lane 1's interleaver, from the coders' fill registers through the reservation terms, the OR of sixteen coders' reservations and the count to words_reserved. The data path takes about 7.9 ns through some 30 cells; the worst runs through coder 10's sg13g2_nor3_2 on 79.7 fF (0.70 ns), a gate of the kit's largest size of its function. The ECO rounds' own view reads the paths passing after repair (+0.007 ns in runL's round 2) and the routed result does not keep it. A third round on runL's result (trial E17, 98 cells changed) read -0.250 ns with 20 new slew misses at slow (worst at an antenna diode's net, 1.785 ns); trial E18 (the one-drive-gate rule before setup repair, on paths within 0.3 ns) was started on runL's routed database and had no result when this was written. Best base figure: -0.150 ns (E15). Deeper fix not yet tried on a whole run: pipelining the reservation path in the RTL (trial R1 history in runs/interleaver-timing.rst).
- ECO revision setup at slow: -0.025 ns on 4 endpoints (lane 1's coder_select to queue_ready, ending in an sg13g2_nand3_1 on 50 fF); the revision's own setup target fails with it.
- ECO revision transition: 18 pins over 0.8 ns at slow (worst 1.265 ns), on nets of the last round's buffers, which only sign-off extracts.
- The extra rule decks: the fifth has never finished here, so the kit's extra rules have not all been run on any layout; release runs leave them out by the command's own rule.
- The views were not built on runL's databases.

## Weaknesses

- runL's revision sign-off and own checks ran after the run, in its clone, with signoff/pending mended (and 6 threads): not inside the whole `make signoff`.
- runL's base sign-off reads FAIL, not OPEN, only for the pending row under which nothing failed; it was not run again with the row removed.
- Trials E17 and E18 ran on copies of runL's databases with the ORFS steps of flow/flow.mk called by a script outside the repository, and with parasitics, timing, antenna, electrical and slack checked only.
- The trials E3 to E9b, E9I and R1 ran at four threads (E3 six, E9I three, E7 two), from runH's placed or routed database or, for R1, from synthesis; their figures are not those a whole run at the pinned eight threads would give.
- Trial R1's mutant draw, on RTL whose m = 1 coders are those of main, found a survivor that main's draws have not: bit 3 of the sum in coder 1's short_after stuck at 0 (survivor 25). It was not analysed, so the bench may not see a wrong reservation test in the m = 1 coders.
- The ECO stages' repair_design gives a net it splits a buffer sized for no wire, since a new net has no extraction; the last round leaves out the two weakest buffers for that reason, but nets it changes are first extracted by sign-off.
- Antenna diodes that the post-route stage's antenna loop adds after repair are not seen by that round's repair (E17's worst slew miss).
- The gate-term proof for the RTL before 7da7dd1 (cc4c60b) holds only under four assumptions on the lane's environment, not proved on the block. Its mutant is not drawn on 7da7dd1, and the proof was removed with it.
- The cycle difference once seen in `test=fullbuffer` with the first interleaver attempt did not come back in four seeds; we take it to have come from a scratch monitor, which is not proved.
- The core reset's last synchronizer stage drives every synchronous clear across the die; copying it per region failed the crossings check (one first stage may feed only one flop), so those paths stay long.
- A hand-made mutation of the skid buffer (runs/trials/skid-abort-delay.patch), which delays the first word after the abort words by a cycle, survived the bench of release 1.0; since 825ca35 the bench times the stream around abort words and fails on it (runs/skid-abort.rst). The sign-off command's own mutant draw on runL's bench passed (2 of 2); the hand-made mutant was run on the RTL bench only.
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
| runs/ | run table, run records, pictures, report excerpts, and signoff.csv (figures of release run `runJ`, both revisions, written by `signoff run --record`) |

`make place` runs the flow through global placement, `make detail-place` through detailed placement, `make cts`, `make global-route`, `make route` and `make final` through the later stages, `make eco` through the post-route ECO stage, `make bench` the function checks, and `make cases` regenerates the vectors. Build results go to build/, which may be a link to a cache folder. The flow reads a copy of its sources that rsync updates by content, so a stage is redone only when the content of its inputs changes.
