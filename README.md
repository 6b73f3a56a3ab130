# Cowbird-ENC

Cowbird-ENC is the wavelet bit-plane image encoder of the lander camera processor. It codes the camera's wavelet coefficients one segment of 2,048 coefficients at a time, in three parallel lanes, with context modelling and 16 run-length bin coders whose words are interleaved in decoder order. Every segment is coded on its own, so a lost downlink packet costs one segment. The block is `cowbird_enc`, one flat level in IHP SG13G2 at 120 MHz with seven SRAM macros.

![Routed layout of cowbird_enc](runs/routed.png)

The picture is the routed database of run `route-pass2` (run `clean-585ef88` repeats it), drawn by flow/image.tcl and reduced to 32 colours with ImageMagick: the three coefficient banks on the west side and the three reorder buffers on the east side, one lane strip each with lane 0 at the bottom, ingest in the west channel, the merger in the east channel and the descriptor table in the south band. runs/tree.png shows the placement after the clock tree of run `route-pass1`.

## Status

The block is **not signed off**. The RTL is frozen (below), and the routed design of record is that of run `clean-585ef88`: `make signoff` from a clean clone of commit 585ef88, which rebuilt everything from the committed files to GDS and ran `signoff run signoff/cowbird_enc.toml` whole, in both modes at every corner, and then the own checks. It repeated run `route-pass2` of the working checkout to the digit. The level is flat, so its timing is flat timing: the command's slack, clocks and electrical checks on the whole layout are the flat timing. Its verdict was SIGNOFF FAIL: 25 checks passed, DRC and LVS among them; slack, clocks and electrical miss and stand in signoff/pending with their figures; and the record check failed because runs/signoff.csv lacked four figures of the exceptions and constrained checks, which a run of those two checks with --record then wrote (the whole verdict was not run again). The own checks passed except the clock insertion and skew. The run record is runs/clean-585ef88.rst.

Reading that run's databases found why the flow had reported -2.15 ns after the tree where sign-off found -8.82 ns (run record "The flow's view of the clear exceptions"): the SDC that the flow writes between stages had lost the clear exception's pins at the scan swap, and every stage after the floorplan read it as a false path to all 393 clock gate enables. The flow was also stringing chains of up to 41 rebuffer cells. The flow of 4dc6caa and its successors fixes both, and repairs clock fanout and clock-pin slew after the tree. On the same RTL it reaches -1.10 ns after the tree in sign-off's func view (against -2.60 ns), with every clock gate enable met. Repair on global-route parasitics was tried six times (runs `grt-repair1` to `grt-repair6`, runs/grt-repair.rst) and taken out again: each repair there was followed by legalization moves of up to 250 um, an incremental route that ended with overflow, and an antenna repair that did not converge on it. The flow now routes as run `route-pass2` did. Its run `route7` reached global routing with no overflow and no antenna violation, and detailed routing went from 23,789 violations after the first iteration to 3,969 after the second; it was stopped there so that this work could land, so the new flow has no routed database, GDS or sign-off verdict yet. The figures of the table below are therefore still those of the routed design of record: runs `route-pass2` (flow of 56645bc) and `clean-585ef88` (585ef88), which agree to the digit, with the new flow's tree estimate from run `grt-repair1` (4dc6caa).

The RTL is frozen at commit 8c110cf (doc/plan.rst, RTL freeze): 59,764 cells and 827,279 um2 of standard cells at synthesis, a 2,142.24 x 1,538.46 um die with a 2,122.08 x 1,515.78 um core, 53.13% utilization at global placement. Later RTL changes need a reason from a report, a review or a failing test. None was made since.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C | func setup -8.82 ns at slow (1,679 of 15,868 endpoints), -1.59 ns at typical | signoff, runs `route-pass2` and `clean-585ef88` |
| hold | 40 ps uncertainty, fast corner | -0.40 ns at fast, -0.44 ns at slow (SRAM data inputs) | signoff, runs `route-pass2` and `clean-585ef88` |
| max transition | 1.2 ns | 1,524 pins over at slow, worst 7.88 ns in the merger; 79 pins over 300 fF | signoff, runs `route-pass2` and `clean-585ef88` |
| throughput | segment_cycles x lanes at most 13,000 | 4,283.5 x 3 = 12,850.5 | bench run `test=workload` |
| size | about 31,500 instances | 59,764 cells at synthesis, 71,027 after the tree | run `route-pass2` |
| lanes | four planned, three accepted | three | run `first-synthesis` |
| utilization | 53% on the scan-replaced netlist at placement | 53.13% at global placement, 53.27% counted the same way on the routed database | floorplan check |
| aspect | 1.4:1 | 1.400:1 (2122.08 x 1515.78 um core) | floorplan check |
| pin sides | clocks SW, coefficients W, output E, AXI4-Lite S | 231 of 231 on their side, routed database | floorplan check |
| scan | eight chains, balanced within one flop | 8 chains of 938 or 939 flops; 4,695 shifts through all chains on the final netlist, every bit as shifted in | floorplan check, scripts/scan_shift.sh |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, supply pins on TopMetal1; routing check passes | signoff, run `clean-585ef88` |
| insertion delay, skew | at most 2.7 ns and 0.6 ns | 3.22 ns and 1.01 ns for core_clk, 0.71 ns and 0.04 ns for cfg_clk (slow, extracted); the flow of 4dc6caa gives 2.74 and 0.42 ns for core_clk on its placement (estimate, not routed) | scripts/clock_tree.tcl, runs `route-pass2` and `grt-repair1` |
| IR drop | 3% per rail | 2.22% on VDD, 2.97% on VSS (35.6 mV), fed at the 420 TopMetal2 crossings of each net; ir passes again in run `clean-585ef88` | signoff, run `route-pass2` |
| hold buffers | under 8% of cell area | 823 buffers, 1.18% | scripts/hold_buffers.tcl, runs `route-pass2` and `clean-585ef88` |
| DRC, LVS | no marker, clean | both pass | signoff, runs `route-pass2` and `clean-585ef88` |
| ECO revision | 60 ps hold uncertainty, 0.8 ns transition, at most 4% of instances | not started | |

Closed:

- The specification (doc/plan.rst), interface (doc/interface.rst) and design review (doc/design_review.rst), with a second review of the detailed specification and a third from a reading of the plan (TR-1 to TR-6), each case with its run or check.
- The bit-exact reference model with its decoder, and the generated test vectors (eight cases).
- RTL of every unit at full size, frozen at 8c110cf. `signoff run signoff/cowbird_enc.toml --only lock,design,bench,coverage,mutants` passes on d97e625: twelve bench runs, coverage 99.51% of lines and 99.13% of branches, mutants 28 of 30 and 20 of 20.
- Reset assertion synchronized in each domain, so every clear is launched by a flop and timed. The clear paths into registers of their own domain are false, with the argument in the plan (Resets, Timing of the clears) and the structure checked on every placement by flow/check_constraints.tcl. Since 4dc6caa the flow keeps that exception through the scan swap, and scripts/check_written_sdc.py checks the SDC of every stage for exceptions that lost their objects.
- Constraints for both modes, with 0.2 ns of port skew between core_clk and cfg_clk added to the uncertainty between them. `signoff run --early` passes on the placed database.
- The flow through clock tree, routing and GDS, with hooks for tracks, macros, lane and channel regions, pins, power grid, scan replacement and stitch, setup repair at placement with rebuffer chains removed, clock fanout and clock-pin slew repair after the tree, clock gate enable repair, and macro blockage at global routing. `make signoff` runs it and then the sign-off command and the own checks.
- A `make signoff` from a clean clone (run `clean-585ef88`), which reached a verdict on the routed design in both modes.
- Own checks, each seen to fail on a bad input (runs/own-checks.rst): floorplan, utilization, aspect and pin sides on the placed and the routed database, constraints and reset entry, the SDC written between stages, clock insertion and skew, hold-buffer area, TopMetal2 feed points, the four-state reset simulation in Icarus, and a scan shift simulation through all eight chains, which passes on the final netlist.

Open (in signoff/pending, with figures):

- Setup and hold, slew, capacitance and fanout, and clock-pin slew on the routed design of record, which the flow of 585ef88 routed with the clock gate enables false in its own view and with no repair on global-route or extracted parasitics. The flow of 4dc6caa fixes the first cause; repair on routed parasitics waits for the post-route stage.
- Clock tree: insertion 3.22 ns and skew 1.01 ns on the routed core_clk tree (extracted), against 2.7 and 0.6. The new flow's tree gives 2.74 and 0.42 ns on the placement estimate; the routed tree of route-pass2 read 0.26 ns and 0.33 ns worse than its estimate.
- The size is about 1.9 times the specification's 31,500 instances even with three lanes. The 16 coders of a lane each keep a 32-bit word in clock-gated byte registers, two slot numbers, a run counter and registered reservation tests, which alone is several times the plan's estimate of 140 cells a coder.
- The post-route repair stage (`make eco`, flow/eco.tcl) is not part of `make signoff`. Its one trial matched sign-off's slack to the digit before repair and took setup from -8.82 to -1.64 ns, but left detailed routing with 48,329 violations after 46 minutes and was stopped.
- The ECO revision is not started.

Weaknesses found and not yet fixed:

- m_cmp_tready drives the output register's enable directly, without the skid buffer that the plan asks for on both ready signals. The port does not have a register right behind it.
- Two mutants of the default draw survive. status_top's lost reset cannot reach an output, because every start reloads it before any status word can show it (an argument, not a proof: the mutant check's own proof timed out). A fill-test constant sits in an entry that an m = 2 coder never selects; Yosys proved it equivalent by induction (the script was run from a scratch folder and is not in the repository).
- The bench does not see which lane takes a segment, so two of the skew case's segments reach lane 1 only because consecutive segments go to different lanes. It cannot time a DONE clear against DONE being set in the same cycle.
- The split of a pair that gives one coder more than 8 bits, and the two cycles a pad takes, were added to the plan after its reviews and have not been reviewed again.
- The clock gate enables are not endpoints of the flow's repair_timing. flow/gate_repair.tcl sizes cells on those paths, but it only sizes and never buffers.
- Repair at global routing does not work in this flow yet: legalization after it moved cells by up to 250 um, the incremental routes ended with overflow, and the antenna repair did not converge on that (runs `grt-repair1` to `grt-repair6`). Slew and capacitance of the routed design are therefore repaired by nothing until the post-route stage works.
- Rebuffer chains are removed at placement and after the tree only: remove_buffers crashed with global routes in place (run `grt-repair4`). The fanout count of OpenSTA crashes on the hierarchical database, so the flow's logs count slew and capacitance violations only.
- Runs `grt-repair2` to `grt-repair6` and `route7` reused the placement and clock tree of `grt-repair1` by touching the late-stage stamp by hand after the source mirror was updated; no clean-clone run of the new flow exists yet.
- The scan shift simulation is zero-delay and tests shifting only, not capture.
- Once, in a CI run from a clean clone, the sign-off command's mutant check stopped inside the command itself (FileNotFoundError on one of its proof logs); the same check passed when run again in the same clone and environment. It is the command's fault, not the design's, but CI can fail on it.
- The feed-point pitch of the chip's TopMetal2 straps (100 um per net pair) is assumed, and stated in the integration notes.

## Test command

```
make ci
```

This runs the model's tests, `signoff run signoff/cowbird_enc.toml --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through global placement with its constraint checks, the check of the SDC written between stages, `signoff run --early` on the placed database, and the floorplan check. `.ci/run` installs what is missing and then runs this command.

`make signoff` rebuilds everything from the committed files to GDS, then runs `signoff run signoff/cowbird_enc.toml` whole and the own checks on the routed design (clock tree, hold buffers, floorplan on the routed database, feed points, scan shift, four-state reset, the SDC written between stages). It fails if any of them fails. `make eco` adds the post-route repair stage in flow variant eco, judged with `signoff run signoff/cowbird_enc.toml -D variant=eco`; it is not part of `make signoff` yet.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed off. It also needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, rsync, and Python 3 with pytest.

The level is flat, so its timing is flat timing: `signoff`'s slack checks on the whole layout are the flat timing, and no separate flat timing script exists.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | the self-checking testbench, the four-state reset bench and the scan shift bench |
| model/ | the Python reference model with decoder, and the vector generator |
| tests/cases/ | generated vectors (with their generator) |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS settings (config.mk for synthesis to placement, late_stages.mk for the tree and routing) and the project's hooks |
| scripts/ | own checks |
| signoff/ | sign-off configuration, locked limits, feed points (generated by scripts/power_sources.py) and open items |
| doc/ | plan, interface, design review, integration notes |
| runs/ | run table, run records, the layout pictures, report excerpts, and signoff.csv (the main figures of run `route-pass2`, with four figures of the exceptions and constrained checks added from run `clean-585ef88`, written by `signoff run --record`) |

`make place` runs the flow through global placement, `make detail-place` through detailed placement, `make cts`, `make global-route`, `make route` and `make final` through the later stages, `make bench` the function checks, and `make cases` regenerates the vectors. Build results go to build/, which may be a link to a cache folder. The flow reads a copy of its sources that rsync updates by content, so a stage is redone only when the content of its inputs changes.
