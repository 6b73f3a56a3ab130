# Cowbird-ENC

Cowbird-ENC is the wavelet bit-plane image encoder of the lander camera processor. It codes the camera's wavelet coefficients one segment of 2,048 coefficients at a time, in three parallel lanes, with context modelling and 16 run-length bin coders whose words are interleaved in decoder order. Every segment is coded on its own, so a lost downlink packet costs one segment. The block is `cowbird_enc`, one flat level of 2,142.24 x 1,538.46 um in IHP SG13G2 at 120 MHz, with seven SRAM macros. It comes in two revisions: the base revision for the engineering model, and a hold-and-transition ECO revision for the flight model (60 ps hold uncertainty, 0.8 ns transition), made by a script on the routed base database.

![Routed cowbird_enc, cells coloured by unit](runs/units.png)

Base revision's final database of run `runAB` (the flow of b569d9b, after its post-route ECO stage), drawn by scripts/unit_picture.py. Lane 0 blue, lane 1 green, lane 2 orange, each in its strip with its coefficient bank (grey) at the west end and its reorder buffer at the east end; ingest purple in the west channel, the merger red in the east channel, scheduler, registers and resets teal in the south band beside the descriptor table, clock tree black. runs/clock-tree.png shows the clock tree alone (run runI).

## Status

**Both revisions of the mended flow are signed off in run runAB: `SIGNOFF PASS cowbird_enc: 29 passed` and `SIGNOFF PASS cowbird_enc_eco: 30 passed`, and the strict antenna check passes on both final GDS.** The layout of release 1.1 (commit b739f70) breaks the kit's antenna rule on one net in both revisions: lane 2's reorder buffer input B_ADDR[7] reads 275 on Metal4 against 200, counted on the GDS with the SRAM's own wire and with a diode or driver counted only from the metal that joins it. Sign-off's antenna check and the router's check_antennas do not see it. Release 1.1 must therefore not be taped out.

The flow now places an antenna diode beside every SRAM input and beside every gate that an SRAM output drives, at the end of global routing and again in every post-route round where a pin has none (flow/sram_diodes.tcl, runs/antenna.rst). An own check, scripts/strict_antenna.py, runs the kit's antenna rules in that stricter form on each revision's final GDS as part of `make signoff`. It fails on two small layouts built to fail it (`make check-strict-antenna-cases`, in CI).

Run `runAB` is `make signoff SIGNOFF_FLAGS=--record THREADS=8` of the mended flow in a clone beside the lock folder, HOME empty, build/ a link to an empty cache folder (runs/runAB.rst). The end of a session stopped it once, in the revision's third ECO round, and its make was started again on the same build in a new clone of b569d9b at 14:50 on 2026-12-26. The flow of b569d9b is that of 71af338, at which routing and the ECO rounds were built; synthesis and placement were built at f7ceeac, whose inputs to them are the same. Run `runAC`, `make signoff` of b569d9b from an empty build (runs/runAC.rst), built byte-identical databases to runAB's from synthesis through the base's second ECO round, and was then stopped to leave the machine to runAB's sign-offs.

In run runAB:

- Global routing placed 2,201 diodes at the SRAMs, every one of the 2,250 SRAM pins with a diode within reach, and detailed routing ended clean. The base's three ECO rounds added 84, 26 and 2 diodes; the revision's four added none.
- The strict antenna check passed on both revisions' final GDS: the base with one clock-gate input of lane 1 standing at 201.0 against 200 (up to 220 may stand), the revision with no item at all.
- Base revision: `SIGNOFF PASS cowbird_enc: 29 passed` (14:50 to 17:31; lock, DRC with the main and extra decks, LVS, equivalence, bench 16 of 16, coverage, mutants, electrical 19 of 19, slack 39 of 39, antenna and the rest). Its rule decks took 8,424 s: the extra deck of the latch-up rules (LU.c, LU.c1) ran about 2 h 20 min, against about 68 minutes on run E19b's layout (runs/extra-decks.rst); the cause was not traced. The base's own checks, run by hand in the run's clone at 17:35 (`make -k own-checks`, exit status 0) while the revision signed off, all pass: clock tree, hold buffers, floorplan on the routed database, feed points, scan shift, four-state reset, written SDC, mutant proofs and cell count.
- ECO revision: `SIGNOFF PASS cowbird_enc_eco: 30 passed` (15:58 to about 18:15; frozen logic and tree 6 of 6, DRC with both decks in 7,745 s, LVS, electrical 19 of 19 at 0.8 ns, slack 39 of 39 with 60 ps of hold uncertainty and the rest). Its targets check and clock check pass. Its touched-instance check failed, as it must after a new base: runAB's list differs from the one committed before it (runAA's), and the committed list is now runAB's. The make's own checks of the base then passed again. So `make signoff` exited 2, on that check alone.

### Base revision, run runAB

Figures from run `runAB` (flow of b569d9b), on its base revision's final database after the three post-route ECO rounds (1,604, 322 and 58 cells changed).

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 120 MHz (8.333 ns) at slow | func setup +0.127 ns at slow; +1.846 ns at typical, +2.534 ns at fast; shift +2.232 ns | signoff slack |
| hold | 40 ps uncertainty | +0.053 ns at fast, +0.090 ns at typical, +0.119 ns at slow | signoff slack |
| max transition, load, fanout | 1.2 ns; cells' and SRAMs' own limits | passes (19 of 19); worst slew 1.117 ns at slow | signoff electrical |
| clock-pin slew | 150 ps at typical | passes (16 of 16 clock items; 86 ps) | signoff clocks |
| insertion delay, skew | at most 2.7 ns and 0.6 ns at slow | core_clk 2.568 ns, cfg_clk 2.385 ns, skew over both clocks' 7,725 sinks 0.522 ns, on sign-off's extraction | scripts/clock_tree.tcl |
| equivalence | netlist equal to the RTL | equiv (6 of 6) and rtl (6 of 6) pass | signoff |
| parasitics, routing, antenna | every net whole, no violation | pass | signoff |
| antenna on the GDS, SRAMs' own wire counted | 200, up to 220 may stand | passes; one clock-gate input at 201.0 stands | scripts/strict_antenna.py |
| LVS | layout equal to the netlist | passes (12 of 12) | signoff lvs |
| IR drop | 3% per rail | passes (worst 0.143%) | signoff ir |
| DRC | clean | main and extra decks pass (3 of 3, 140 minutes); density not checked | signoff drc |
| throughput | segment_cycles x lanes at most 13,000 | 4,284.17 x 3 = 12,852.5 | signoff bench |
| size | about 31,500 instances (specification's estimate) | 61,298 cells at synthesis with three lanes (sign-off's count); doc/plan.rst, Size, derives the count by unit | signoff size; scripts/cell_budget.py |
| outline | die at most 3,296,000 um2 | 3,295,750 um2 | signoff goals |
| starting utilization | 53% | 53.86% at placed sizes on the routed database | scripts/check_floorplan.tcl |
| aspect, pin sides, halos, chains | 1.4:1; clocks SW, coefficients W, output E, AXI4-Lite S | 1.4000:1; 231 ports, none off its side; 8 chains of 964 to 965 flops, all 7,715 scan flops stitched; 4,825 shifts | scripts/check_floorplan.tcl, scripts/scan_shift.sh |
| hold buffers | under 8% of cell area | 524, 0.73%; none unnamed | scripts/hold_buffers.tcl |
| power | (no limit) | 68.3 mW (typical, the workload test) | signoff power |

### ECO revision, run runAB

`make eco-revision` built runAB's revision from its base database in four rounds, each timed on sign-off's extraction of the round before (3,024, 216, 38 and 6 cells changed); no round added an SRAM diode.

| target | specification | measured | source |
|---|---|---|---|
| hold | 60 ps uncertainty | +0.031 ns at fast, +0.070 ns at typical, +0.098 ns at slow | signoff slack |
| setup at slow, both modes | zero or better | func +0.079 ns, shift +2.210 ns | signoff slack |
| max transition | 0.8 ns | passes (19 of 19); worst 0.762 ns at slow | signoff electrical |
| insertion delay, skew | at most 2.7 ns and 0.6 ns at slow | core_clk 2.566 ns, cfg_clk 2.384 ns, skew over both clocks 0.516 ns, on sign-off's extraction | `make check-eco-clock-tree` |
| instances added or moved | at most 4% of the base's | 799 added and 758 moved, 2.06% of the base's instances | make eco-checks |
| hold buffers | under 8% of cell area | 535, 0.74%; every round's 533 delay cells named | make eco-checks |
| equivalence, frozen logic and tree | sign-off equiv, rtl, frozen | pass (6 of 6 each) | signoff |
| antenna on the GDS, SRAMs' own wire counted | 200, up to 220 may stand | passes, no item | scripts/strict_antenna.py |
| LVS, DRC, routing, IR drop | as the base | lvs (12 of 12), drc (main and extra decks, 3 of 3, 129 minutes), routing and ir (0.183%) pass | signoff |

The touched-instance list (eco/touched_instances.tsv) is written by `make eco-touched` from the base and revision databases; the committed list is runAB's (2,223 instances).

### Release 1.1, run runAA

Release 1.1 is commit b739f70, run `runAA` (runs/runAA.rst), a whole `make signoff SIGNOFF_FLAGS=--record THREADS=8` from an empty build on 2026-12-24. Both its revisions passed sign-off (`SIGNOFF PASS cowbird_enc: 29 passed`, `SIGNOFF PASS cowbird_enc_eco: 30 passed`; release runs 30 and 31 passed), but its layout carries the antenna fault above, which sign-off does not see. It carries the RTL mends of ea3c77f (doc/plan.rst, RTL freeze): a register access in the first cycle of a core reset is no longer carried out on cleared state, and ingest no longer takes beats of a new segment while no lane is free. Release 1.0 is commit 1f068f2, run `runJ` (runs/release-1.0.rst), which was not signed off. runs/runAA.rst and runs/runAA-signoff.txt hold release 1.1's figures. CI (`.ci/run`, HOME empty) passed in clean clones of b739f70 and of c91738a.

## Closed

- Release 1.1's antenna fault: the flow places a diode at every SRAM input and every gate that an SRAM drives, and both revisions of run runAB pass sign-off and the strict antenna check on their final GDS (runs/runAB.rst, runs/antenna.rst).
- Specification (doc/plan.rst), interface (doc/interface.rst) and integration notes (doc/integration.rst). Four design reviews (doc/design_review.rst); the fourth, of the pair split and the two-cycle pad, by a reading from the requirements and the specification alone, settled eleven findings and sixteen cases with model tests and bench vectors. The interface gives a limit at the ports for resets of both domains, the registers' unnamed bits, strobes and read latency, and the timing of the abort words.
- Reference model with decoder, and generated vectors. RTL of every unit at full size, frozen at 8c110cf and changed since five times, each listed with its reason in doc/plan.rst, RTL freeze. In runAA's sign-off bench (16 of 16, with the tests reset_access and lanes_busy), coverage, mutants (2 of 2, two survivors that change no output, as proofs/mutant_proof.py proves with `make mutant-proofs`), gatesim (24 of 24), equiv and rtl pass.
- The two RTL faults of ea3c77f: each new bench test fails on the RTL before the mend (da269eb) and passes after it (runs/own-checks.rst). Both revisions were laid out again from the mended RTL by runAA and signed off; the flow's ECO scripts are generic, and no script or patch was written for an earlier layout alone, so none is left outside the build.
- Clock gate tree roots: since 6515500 the CTS stage puts each gate's tree root beside its gate, which took runY's 3.331 ns of insertion and 1.260 ns of skew to runAA's 2.546 ns and 0.468 ns. Since 1c962c2 the post-route ECO stage runs three rounds, the last on sign-off's extraction of the second, which took runY's last base slew miss away.
- Own checks, each seen to fail on a bad input (runs/own-checks.rst and the records named there). The clock check reads sign-off's extraction for both revisions, and the revision's hold share counts every round's delay cells and fails on any that its pattern does not name.
- Power grid: every Metal1 rail meets every TopMetal1 strap of its net; IR passes sign-off.
- Hand-off views by make (`make views`, flow/views.mk): GDS, LEF abstract, Liberty at slow, typical and fast (one session each), netlist, SPEF per corner and the SDC of both modes, with a Liberty check; built on runAA's databases of both revisions (every Liberty check passed), whose insertion tables are in doc/integration.rst. Those databases carry release 1.1's antenna fault, and the views have not been built from the mended flow.

## Open

- The hand-off views and the insertion tables of doc/integration.rst are release 1.1's, and must be built again from the mended flow's signed-off databases.
- signoff/pending is empty: sign-off judged nothing open in either revision of run runAB.
- The weaknesses below are the project's own list of what no check covers.

## Weaknesses

- The strict antenna check is the project's own run-time copy of the kit's antenna deck with three changes (runs/antenna.rst), not a sign-off deck. It lets a cumulative metal ratio up to 220 stand against the limit of 200, and fails every other item. It names each failing gate by its cell and polygon, not by its net.
- The strict antenna check has not been run on release 1.1's GDS, in which the fault was found, since no build of that layout exists on this machine. It was seen failing only on the small layouts of scripts/antenna_cases.py.
- The diodes at the 1,461 tied SRAM inputs protect their gates, but the tie cells stay where placement left them, up to 1,265 um from their pins, so those nets stay long.

- The post-route ECO stages' make rules read scripts/open_nets.py, the revision's scripts (eco/revision.tcl, flow/eco_*.tcl, flow/sram_diodes.tcl), eco/constraints.patch and constraints/*.sdc from the clone by date, not through the flow's content mirror, so in a new clone on an existing build make redoes the ECO rounds although nothing changed. Run runAB's fourth start set its new clone's file dates back by hand to resume (runs/runAB.rst).
- Run runAB's layout was built in four starts of its make, in two clones, from synthesis and placement at f7ceeac to the last rounds at b569d9b. An empty build (run runAC) was seen to give the same databases only through the base's second ECO round.

- runAA's clone was fast-forwarded from 0304805 to b739f70 about two minutes after its make started. b739f70 changes signoff/pending alone, which no flow stage reads, and sign-off read the b739f70 copy; the flow's source mirror was taken at 0304805, whose rtl/, constraints/, flow/ and design.json are those of b739f70.
- The release runs ran in runAA's clone after its whole run, on its built databases, not in a clone of their own; the revision's release run overlapped the revision's whole sign-off.
- The views (release 1.1's) were built by `make views` in runAA's clone while the revision signed off, not by `make signoff`.
- The clock check passed on the CTS stage's placement estimate in runY (2.529 ns) and read 3.182 ns once routed: the estimate takes clock nets as Metal4, and a long gate output routed lower reads far slower. No check before routing catches a gate far from its tree root; the CTS stage now moves the roots instead.
- The test lanes_busy judges from the ports when a lane frees: a segment counts as holding its lane until 600 cycles before the header of its last packet leaves, a margin taken from the flush, the reorder buffer and one packet of each other lane. A beat taken less than about 600 cycles too early would not be caught.
- The test reset_access accepts SLVERR for a read at any offset around the start of a core reset, because the documents give no edge before the reset after which a read must be answered OKAY. CONTROL and IRQ_STATUS writes are not swept, since done or refused they leave the same state and both responses fit.
- The register read latency in the interface (ten core_clk cycles) was derived from the RTL's pipeline, not measured by a test.
- The revision's hold margin at fast is 0.031 ns with the 60 ps uncertainty in run runAB, and its core_clk insertion 2.566 ns on sign-off's extraction, 2.695 ns late-derated (the 2.7 ns limit applies to the figure without derate).
- The base's setup margin at slow is 0.127 ns in run runAB, from the core reset's last synchronizer stage to lane 0's reorder buffer A_DIN[29]; its hold margin at fast is 0.053 ns, and its late-derated core_clk insertion 2.696 ns (the 2.7 ns limit applies to the figure without derate, 2.568 ns).
- Trials E24 to E28 ran on copies of databases of other runs, with their ORFS steps by make on copied builds or by hand, and with parasitics, timing and electrical only; their figures are not those of a whole run. runQ was cut off by the machine's shutdown and its reports were lost.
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

This runs the model's tests, `signoff run signoff/cowbird_enc.toml --only lock,design,bench,coverage,mutants`, the mutant proofs, the four-state reset check, the flow through global placement with its constraint checks, the cells-by-unit count, the check of the SDC written between stages, `signoff run --early` on the placed database, the floorplan check and the antenna check's three known cases. `.ci/run` installs what is missing and then runs this command.

`make signoff` rebuilds everything from the committed files to GDS, runs the post-route ECO stage (`make eco`), runs `signoff run signoff/cowbird_enc.toml` whole on its result and the own checks, and then builds the ECO revision (`make eco-revision`), signs it off with signoff/cowbird_enc_eco.toml and runs its own checks (`make eco-checks`). Beside both sign-offs it runs the antenna check on each revision's GDS (`make check-strict-antenna`, `make check-eco-strict-antenna`). It fails if any of them fails. `make views` writes the hand-off views of a revision into build/views/.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed off. It also needs OpenROAD-flow-scripts with the IHP SG13G2 platform and the kit's KLayout rule decks, Yosys with read_slang and ABC, OpenROAD, Verilator 5, Icarus Verilog, KLayout, rsync, patch, and Python 3 with pytest and the klayout module.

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
| runs/ | run table, run records, pictures, report excerpts, and signoff.csv (figures of run `runAB`, both revisions, written by `signoff run --record`) |

`make place` runs the flow through global placement, `make detail-place` through detailed placement, `make cts`, `make global-route`, `make route` and `make final` through the later stages, `make eco` through the post-route ECO stage, `make bench` the function checks, and `make cases` regenerates the vectors. Build results go to build/, which may be a link to a cache folder. The flow reads a copy of its sources that rsync updates by content, so a stage through the final GDS is redone only when the content of its inputs changes; the post-route ECO stages also read some files of the clone by date (Weaknesses).
