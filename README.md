# Cowbird-ENC

Cowbird-ENC is the wavelet bit-plane image encoder of the lander camera processor. It codes the camera's wavelet coefficients one segment of 2,048 coefficients at a time, in three parallel lanes, with context modelling and 16 run-length bin coders whose words are interleaved in decoder order. Every segment is coded on its own, so a lost downlink packet costs one segment. The block is `cowbird_enc`, one flat level in IHP SG13G2 at 120 MHz with seven SRAM macros.

![Placed layout of cowbird_enc](runs/placed.png)

The picture is the detailed placement of run `detail-place-full` (commit 277af82): the three coefficient banks on the west side and the three reorder buffers on the east side, one lane strip each with lane 0 at the bottom, and the descriptor table in the south band.

## Status

The figures below come from commit 277af82 (RTL of 809f10e), unless a row says otherwise. The block is **not signed off**. It has been taken through detailed placement only, with the flow's placement estimate of parasitics. No clock tree, routing, GDS or whole `signoff` run exists yet.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C | func WNS +0.05 ns, TNS 0 after detailed placement (placement estimate, ideal clocks) | run `detail-place-full` |
| hold | 40 ps uncertainty, fast corner | -0.62 ns before any hold repair | run `detail-place-full` |
| throughput | segment_cycles x lanes at most 13,000 | 4,283.5 x 3 = 12,850.5 | bench run `test=workload` |
| size | about 31,500 instances | 59,091 cells at synthesis, 66,049 after placement repair | run `core-resized` |
| lanes | four planned, three accepted | three | run `first-synthesis` |
| utilization | 53% on the scan-replaced netlist at placement | 53.07% | floorplan check, run `core-resized` |
| aspect | 1.4:1 | 1.400:1 (2122.08 x 1515.78 um core) | floorplan check, run `core-resized` |
| pin sides | clocks SW, coefficients W, output E, AXI4-Lite S | 231 of 231 on their side | floorplan check, run `core-resized` |
| scan | eight chains, balanced within one flop | 8 chains of 938 flops | floorplan check, run `core-resized` |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, supply pins on TopMetal1 (settings) | floorplan check |
| insertion delay, skew | at most 2.7 ns and 0.6 ns | not measured, no clock tree yet | |
| max transition | 1.2 ns | not measured after a tree | |
| IR drop | 3% per rail | not measured | |
| hold buffers | under 8% of cell area | not measured | |
| ECO revision | 60 ps hold uncertainty, 0.8 ns transition, at most 4% of instances | not started | |

Closed:

- The specification (doc/plan.rst), interface (doc/interface.rst) and review table (doc/design_review.rst), with a second review of the detailed specification.
- The bit-exact reference model with its decoder, and the generated test vectors (seven cases).
- RTL of every unit at full size, and the self-checking testbench. `signoff run signoff/cowbird_enc.toml --only lock,design,bench,mutants` passes: ten bench runs, mutants 27 of 30 and 19 of 20. Coverage also passes (99.8% of lines, 99.2% of branches, commit 1a805e1).
- Constraints for both modes, and the flow through detailed placement with the floorplan, pin, power-grid, scan and repair hooks. The floorplan check and `signoff run --early` pass on the placed database.
- Placed func timing at the slow corner within the aim of -0.42 ns (5% of the period).
- The four-state reset check (`make reset-x`, Icarus): no control output is unknown from the fourth cycle of reset through 50 cycles after it. Data outputs are not checked, and only a reset of both domains together is run.

Open (in signoff/pending):

- Clock tree, routing, GDS and the whole sign-off run, the own scripts for scan shift, insertion delay and skew, IR drop at the chip's feed points and hold-buffer area, and the ECO revision.
- The size is about 1.9 times the specification's 31,500 instances even with three lanes. The 16 coders of a lane each keep a 32-bit word in clock-gated byte registers, two slot numbers, a run counter and registered reservation tests, which alone is several times the plan's estimate of 140 cells a coder. The registered accept tests that closed placement timing added 18% to each lane.

Weaknesses found and not yet fixed:

- m_cmp_tready drives the output register's enable directly, without the skid buffer that the plan asks for on both ready signals. Its timing has slack, but the port does not have a register right behind it.
- Mutants of the default draw that survive: a lost reset on a lane's status_top (reloaded by every start, so not observable at the ports), two bits of the fill test of coders 11 and 3 (not analysed), and in control logic an inverted bit of the interleaver's queue-ready tree (not analysed). The bars are met, but these have no test yet.
- The testbench does not see which lane takes a segment, and cannot time a DONE clear against DONE being set in the same cycle.
- The split of a pair that gives one coder more than 8 bits, and the two cycles a pad takes, were added to the plan after its reviews and have not been reviewed again.

## Test command

```
make ci
```

This runs the model's tests, `signoff run signoff/cowbird_enc.toml --only lock,design,bench,mutants`, the four-state reset check, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan check. `.ci/run` installs what is missing and then runs this command.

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
