# Cowbird-ENC

Cowbird-ENC is the wavelet bit-plane image encoder of the lander camera processor. It codes the camera's wavelet coefficients one segment of 2,048 coefficients at a time, in three parallel lanes, with context modelling and 16 run-length bin coders whose words are interleaved in decoder order. Every segment is coded on its own, so a lost downlink packet costs one segment. The block is `cowbird_enc`, one flat level in IHP SG13G2 at 120 MHz with seven SRAM macros.

![Placed layout of cowbird_enc](runs/placed.png)

The picture is the placed database of run `three-lanes` (commit 6330d46): the three coefficient banks on the west side and the three reorder buffers on the east side, one lane strip each, lane 0 at the bottom, and the descriptor table in the south band.

## Status

The figures below come from commit 6330d46 unless a row says otherwise. The block is **not signed off**: it has been taken through placement only, and placed timing is far from met. What is closed and what is open is listed after the table.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C | WNS -7.05 ns after detailed placement, before timing repair | run `three-lanes` |
| throughput | segment_cycles x lanes at most 13,000 | 4,283.2 x 3 = 12,850 | bench run `test=workload` |
| size | about 31,500 instances | 47,370 cells at synthesis, three lanes | run `three-lanes` |
| lanes | four planned, three accepted | three | run `first-synthesis` |
| utilization | 53% on the scan-replaced netlist | 52.99% | floorplan check, run `three-lanes` |
| aspect | 1.4:1 | 1.397:1 (2049 x 1467 um core) | floorplan check, run `three-lanes` |
| pin sides | clocks SW, coefficients W, output E, AXI4-Lite S | 231 of 231 on their side | floorplan check, run `three-lanes` |
| scan | eight chains, balanced within one flop | 8 chains of 869 flops | floorplan check, run `three-lanes` |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | Metal2 to Metal5, supply pins on TopMetal1 | floorplan check, run `three-lanes` |
| insertion delay, skew | at most 2.7 ns and 0.6 ns | not measured, no clock tree yet | |
| IR drop | 3% per rail | not measured | |
| hold buffers | under 8% of cell area | not measured | |
| ECO revision | 60 ps hold uncertainty, 0.8 ns transition | not started | |

Closed:

- The specification (doc/plan.rst), interface (doc/interface.rst) and review table (doc/design_review.rst), including a review of the detailed specification.
- The bit-exact reference model with its decoder, and the generated test vectors.
- RTL of every unit at full size, and the self-checking testbench. `signoff run signoff/cowbird_enc.toml --only lock,design,bench` passes (nine runs, 26 s).
- Coverage passes (90% of lines and branches).
- Constraints for both modes, and the flow through placement with the floorplan, pin, power-grid and scan hooks. The floorplan check passes.

Open (each is in signoff/pending where `signoff` judges it):

- Placed timing: WNS -7.05 ns against the aim of -0.42 ns. The accept path of the interleaver is being restructured.
- Mutants: the bench catches 22 of 30 in the "all" draw, below the bar of 26.
- Clock tree, routing, GDS and the whole sign-off run, the own scripts for scan shift, four-state reset, insertion delay, IR drop feed points and hold-buffer area, and the ECO revision.
- The size is about 1.5 times the specification's 31,500 instances even with three lanes. The 16 coders of a lane each hold a 32-bit word, slot numbers and a run counter, which alone is more than the plan's estimate of 140 cells a coder.

## Test command

```
make ci
```

This runs the model's tests, `signoff run signoff/cowbird_enc.toml --only lock,design,bench,mutants`, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan check. `.ci/run` installs what is missing and then runs this command.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed off. It also needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, and Python 3 with pytest.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | the self-checking testbench |
| model/ | the Python reference model with decoder, and the vector generator |
| tests/cases/ | generated vectors (with their generator) |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS settings and the project's hooks |
| scripts/ | own checks (floorplan and scan targets) |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | plan, interface, design review, integration notes |
| runs/ | run table, run records and the layout picture |

`make place` runs the flow through global placement, `make detail-place` through detailed placement, `make bench` the function checks, and `make cases` regenerates the vectors. Build results go to build/, which may be a link to a cache folder.
