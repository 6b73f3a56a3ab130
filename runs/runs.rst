Runs
====

Every run that decided something, with the figures of the stage it reached.
Timing is func mode at the slow corner (8.333 ns, 0.25 ns setup uncertainty,
5% derates), from the flow's own estimate at that stage. Area is standard
cells without macros.

=====================  ==========  =====  ===============  ========  ========  ======  ========  ================  ==========================================
run                    commit      lanes  stage reached    WNS (ns)  TNS (ns)  hold    overflow  cells             note
=====================  ==========  =====  ===============  ========  ========  ======  ========  ================  ==========================================
region-overlap         before      4      global place     n/a       n/a       n/a     n/a       n/a               detailed placement failed (first-synthesis.rst)
                       9d93581
first-synthesis        9d93581     4      detailed place   -10.03    -5,988    n/a     n/a       96,770 placed     count decides LANES (first-synthesis.rst)
three-lanes            6330d46     3      detailed place   -7.05     -6,152    -0.61   n/a       54,127 placed     accept path too deep (three-lanes.rst)
timing-driven          6330d46     3      detailed place   -2.22     -496      n/a     n/a       n/a               57.4% at global placement, rejected
                                                                                                                   (timing-driven.rst)
timing-virtual         6330d46     3      detailed place   -5.94     -5,165    n/a     n/a       n/a               placement 12 min, rejected (timing-driven.rst)
place-repair           1197bdf     3      detailed place   -2.11     -881      -0.62   n/a       54,225 placed     setup repair at placement (place-repair.rst)
accept-ahead           809f10e     3      detailed place   -0.67     -9.4      -0.62   n/a       66,434 placed     56.80% at global placement (accept-ahead.rst)
core-resized           809f10e     3      detailed place   -0.44     -2.5      -0.62   n/a       66,049 placed     core 2122 x 1516 um, 53.07% (accept-ahead.rst)
legal-repair           809f10e     3      detailed place   -0.33     -4.0      -0.62   n/a       66,121 placed     buffers after legalization, rejected
                                                                                                                   (legal-repair.rst)
legal-sizing           809f10e     3      detailed place   +0.05     0         -0.62   n/a       66,049 placed     sizing after legalization, detailed-place
                                                                                                                   step rerun (legal-repair.rst)
detail-place-full      277af82     3      detailed place   +0.05     0         -0.62   n/a       66,049 placed     full make detail-place with the final
                                                                                                                   settings, repeats legal-sizing
trial-tree             703b92d     3      clock tree       -0.55     -31       +0.08   n/a       n/a               insertion 4.08 ns with three gate levels
                                                                                                                   (clock-tree.rst)
clear-arcs             b28b489     3      detailed place   -4.07     -10,654   n/a     n/a       n/a               clear paths with test_mode free
                                                                                                                   (clear-paths.rst)
one-gate-level         a577131     3      global route     -0.57     -13.7     +0.08   10,280    n/a               tree 2.58 ns, 0.49 ns; routing stopped
                                                                                                                   (global-route.rst)
channel-regions        8497ac4     3      global route     -1.20     -156      +0.08   10,284    n/a               ingest and merger in their channels,
                                                                                                                   overflow unchanged (global-route.rst)
route-pass1            f52e8a9     3      global route     -2.64     -98       +0.08   10,633    71,660 after      density 0.55, macro blockage; 55,711
                                                                                                 tree              total overflow (global-route.rst)
route-pass2            56645bc     3      GDS, sign-off    -8.82     -2,746    -0.40   0         71,027 after      via walls gone; routed clean, sign-off
                                                                                                 tree              whole (route-pass2.rst)
clean-585ef88          585ef88     3      GDS, sign-off    -8.82     -2,746    -0.40   0         71,027 after      make signoff from a clean clone; repeats
                                                                                                 tree              route-pass2 to the digit (flow-view.rst)
grt-repair1            4dc6caa     3      global route     -1.10     -53       +0.08   0         n/a               clear exceptions kept; flow's repair at
                       (working)                                                                                   global routing stopped with GRT-0232
grt-repair2            working     3      global route     n/a       n/a       n/a     0         n/a               own repair hook; EST-0104 at repair_design
grt-repair3            working     3      global route     n/a       n/a       n/a     0         n/a               same order as the flow's; EST-0104 again,
                                                                                                                   after the flow's antenna repair
grt-repair4            working     3      global route     -0.13     -0.1      -0.14   0         n/a               antennas after the repair; crashed in
                                                                                                                   remove_buffers (GlobalRouter::removeNet)
grt-repair5            ba8d912     3      global route     -0.13     -0.1      -0.14   yes       n/a               no chain removal at global routing;
                                                                                                                   antenna repair did not finish in 50 min,
                                                                                                                   stopped (grt-repair.rst)
grt-repair6            6f7c5c8     3      global route     n/a       n/a       n/a     yes       n/a               slew, capacitance and gate enables only;
                                                                                                                   antenna repair stalled again, stopped
route7                 b55e2ca     3      detailed route   -1.10     -53       +0.08   0         n/a               global route as in route-pass2;
                                                                                                                   23,789 then 3,969 violations in detailed
                                                                                                                   routing; stopped in its third iteration
route7-signoff         0a4f797     3      GDS, sign-off    -4.20     -1,432    -0.36   0         70,888 routed     route7's stages continued; hold -0.51 at
                                                                                                                   slow; 1,424 slew pins (route7-signoff.rst)
trunk3, trunk5         working     3      clock tree       n/a       n/a       n/a     n/a       n/a               scripted trunk trials on placed databases
                                                                                                                   (clock-trunk.rst)
run2                   84de1cd     3      GDS, sign-off    -4.69     -1,238    -0.03   0         71,230 routed     scripted clock trunk, grid without Metal5
                                                                                                                   straps; IR 0.16 and 0.18%; 762 slew pins
run3                   ae4122b     3      GDS              -2.84     -298      n/a     0         n/a               taps balanced, skid buffer, fanout limit;
                                                                                                                   flow's SPEF (run2's flow SPEF: n/a); tree
                                                                                                                   2.588 and 0.611 ns routed; -0.36 ns after
                                                                                                                   the tree; no sign-off run
probe-noedit           ae4122b     3      detailed route   n/a       n/a       n/a     n/a       n/a               run3's routed database, no edits: 70,806
                                                                                                                   nets kept their guides, two router
                                                                                                                   iterations in 934 s, 1 violation
                                                                                                                   (post-route-eco.rst)
eco1                   24fa5b5     3      GDS              -1.18     -36       +0.04   0         n/a               post-route ECO on run3: 1,207 cells
                       (on run3)                                                                                   changed, routed clean; sign-off --only
                                                                                                                   (post-route-eco.rst)
eco2                   24fa5b5     3      detailed route   n/a       n/a       n/a     n/a       n/a               eco1 with every wire rerouted from the
                       (on run3)                                                                                   guides; stopped after its first iteration
runB                   45996de     3      GDS              -3.59     -612      -0.03   0         n/a               main's RTL; the ECO stage's own timing on
                                                                                                                   sign-off's extraction; tree skew 0.819 ns
                                                                                                                   routed (flow SPEF)
runB-eco               c556cba     3      GDS, sign-off    -0.45     -2.1      -0.03   0         n/a               ECO stage: 1,237 cells changed; sign-off
                                                                                                                   --only without drc and record; one clock
                                                                                                                   net open (post-route-eco.rst)
runB-eco2              c94e89c     3      GDS, sign-off    -0.45     -2.1      +0.03   0         71,141 placed     runB-eco's open clock net routed again by
                       (by hand)                                                                                   the open-net step; sign-off --only without
                                                                                                                   drc and record: 22 passed
runC                   c94e89c     3      GDS              -3.71     -267      -0.04   0         n/a               main's RTL (interleaver 7da7dd1); -1.085 ns
                                                                                                                   after the tree; routed tree 2.451 and
                                                                                                                   0.573 ns (flow SPEF); ECO stage's repair
                                                                                                                   ends at -1.409 ns (TNS -26), worst room
runB-rev               c94e89c     3      GDS              -0.61     n/a       +0.03   0         n/a               ECO revision on runB-eco2 (script's own
                                                                                                                   timing before routing): 1,050 cells
                                                                                                                   changed, 504 pins over 0.8 ns
runC-eco               c94e89c     3      GDS, sign-off    -1.20     -13.9     >0      0         n/a               make eco whole; the open-net step mended
                                                                                                                   three clock nets; sign-off --only, partial
                                                                                                                   report (runs/post-route-eco.rst)
runD                   565035d     3      GDS, sign-off    -1.20     -13.9     +0.04   0         n/a               release attempt, clean clone, make signoff
                                                                                                                   --record: repeats runC-eco to the digit;
                                                                                                                   base sign-off partial (clocks and rtl fail,
                                                                                                                   slack and electrical open), machine stopped
                                                                                                                   before drc and the revision's sign-off
                                                                                                                   (release-1.0.rst)
x3-rtl                 565035d     3      sign-off rtl     n/a       n/a       n/a     n/a       n/a               rtl alone on runD with [[retimed]] entries:
                                                                                                                   same failure, not kept (release-1.0.rst)
E1                     f145716     3      GDS, ECO         -0.49     -7.6      n/a     0         n/a               corridor east of the reorder buffers,
                                                                                                                   clock-slew 0.15 ns: 24 detoured nets at
                                                                                                                   global route (-0.690 ns), routed -2.589 ns,
                                                                                                                   ECO stage's repair -0.486 ns; own clock
                                                                                                                   check fails, 2.741 ns and 0.640 ns
                                                                                                                   (route-detours.rst)
E2                     9d0e287     3      global route     n/a       n/a       n/a     732       n/a               wider gap (200 um) at the reorder
                                                                                                                   buffers: overflow, rejected
                                                                                                                   (route-detours.rst)
runH                   91d89d3     3      GDS, sign-off    -0.47     -4.8      +0.05   0         n/a               release run, clean clone, make signoff
                                                                                                                   --record: base slack and electrical open,
                                                                                                                   clocks and rtl pass; own clock check fails
                                                                                                                   on the ECO database, 2.628 ns and 0.822 ns
                                                                                                                   (release-1.0.rst)
runI                   5a5eeca     3      GDS, sign-off    -0.58     -6.8      +0.05   0         n/a               release run, clean clone, make signoff
                                                                                                                   --record, flow with E6b: own clock check
                                                                                                                   passes on the ECO database, 2.546 ns and
                                                                                                                   0.445 ns; base slack and electrical open
                                                                                                                   (release-1.0.rst)
E3                     a2988ec+    3      GDS              -0.65     -17.4     n/a     0         n/a               runH's placement; clock-pin slew groups on
                                                                                                                   a copy of their leaf driver: routed tree
                                                                                                                   2.671 ns, 0.867 ns, no gain
                                                                                                                   (clock-gates.rst)
E4                     a2988ec+    3      global route     -0.64     -18.7     n/a     0         n/a               gates FIRM for the tree builder: 3.236 ns,
                                                                                                                   1.163 ns on the estimate, rejected
                                                                                                                   (clock-gates.rst)
E5                     a2988ec+    3      global route     -0.61     -15.0     n/a     0         n/a               gate buffers follow the moved gates, clone
                                                                                                                   balanced apart: 2.597 ns, 0.532 ns on the
                                                                                                                   estimate (clock-gates.rst)
E6                     a2988ec+    3      global route     -0.62     -17.0     n/a     0         n/a               E5 and gate copies per register group:
                                                                                                                   0.694 ns over both clocks (copies of one
                                                                                                                   register run early) (clock-gates.rst)
E6b                    a2988ec+    3      global route     -0.69     -19.9     n/a     0         n/a               E6, no copy for a register alone: 2.421
                                                                                                                   ns, 0.423 ns on the estimate
                                                                                                                   (clock-gates.rst)
E7                     a2988ec+    3      ECO stage        -0.35     -2.1      +0.05   n/a       n/a               runH's routed database, post-route ECO
                                                                                                                   stage with a buffer beside each SRAM input
                                                                                                                   whose slow slew is over 0.446 ns: 31
                                                                                                                   buffered, 60 slew misses after repair
                                                                                                                   against runH's 68; stopped in detailed
                                                                                                                   routing, not signed off; in the flow
                                                                                                                   with E9 in d70540b, out again
E8                     5a5eeca+    3      global route     -0.74     -24.6     n/a     0         n/a               runH's placement; E6b and each gated tree's
                                                                                                                   root buffer moved beside its gate: core_clk
                                                                                                                   0.246 ns spread on the estimate (0.324 in
                                                                                                                   E6b), 0.421 ns over both clocks; not kept
                                                                                                                   (clock-gates.rst)
R1                     5a5eeca+    3      global route     -0.53     -7.1      +0.07   0         n/a               registered fill tests in the coders with
                       (RTL)                                                                                       m of 2 to 5: -0.747 ns after the tree,
                                                                                                                   -0.533 ns on global routes, clock spread
                                                                                                                   0.588 ns on the estimate; new mutant
                                                                                                                   survivor; not kept
                                                                                                                   (interleaver-timing.rst)
E9                     a2988ec+    3      GDS (ECO stage)  -0.08     n/a       n/a     0         n/a               runH's routed database; E7 and a buffer
                                                                                                                   beside the driver of each net still over
                                                                                                                   its slew limit: 44 slew misses at slow
                                                                                                                   against 65 (flow SPEF); in the flow with
                                                                                                                   d70540b, out again after E9I
                                                                                                                   (post-route-eco.rst)
E9b                    a2988ec+    3      GDS (ECO stage)  -0.36     -1.0      n/a     0         n/a               E9 with buf_1 and buf_2 kept out of
                                                                                                                   repair_design: 60 misses, rejected
                                                                                                                   (post-route-eco.rst)
E9I                    d70540b     3      GDS (ECO stage)  -1.04     -55.2     n/a     0         n/a               the ECO stage with E9 on runI's routed
                                                                                                                   database: 54 slew misses at slow against
                                                                                                                   runI's 39 (flow SPEF), setup -1.036 ns
                                                                                                                   against -0.894 ns; E9 taken out again
                                                                                                                   (post-route-eco.rst)
runJ                   1f068f2     3      GDS, sign-off    -0.58     -6.8      +0.05   0         72,285 routed     release 1.0: make signoff from a clean
                                                                                                                   clone; runI's databases bit for bit; lvs
                                                                                                                   crashed (HOME unset), passes run again
                                                                                                                   (release-1.0.rst)
E10                    1f068f2+    3      GDS (2nd ECO)    -0.28     n/a       +0.05   0         n/a               second ECO round on runI's ECO database:
                                                                                                                   34 slew misses at slow against 79
                                                                                                                   (eco-rounds.rst)
E13                    1f068f2+    3      GDS (2nd ECO)    -0.29     n/a       +0.04   0         n/a               E10 with SRAM-input and detour-driver
                                                                                                                   rules: 28 slew misses at slow, none at
                                                                                                                   typical and fast (eco-rounds.rst)
E14                    1f068f2+    3      GDS (2nd ECO)    -0.15     -0.3      +0.04   0         n/a               E13 with buffers at one-drive gates on
                                                                                                                   failing paths: 21 slew misses, 1 SRAM
                                                                                                                   output over 64 fF; on main since 0c78944
                                                                                                                   (eco-rounds.rst)
E12                    1f068f2+    3      GDS (revision)   -0.28     -1.4      +0.03   0         n/a               the ECO revision in two rounds on E10:
                                                                                                                   79 misses of 0.8 ns at slow against
                                                                                                                   316 (eco-rounds.rst)
E15                    8a6b149     3      GDS (2 rounds)   -0.15     -0.3      +0.04   0         n/a               main's base ECO stage as committed, both
                                                                                                                   rounds, on runJ's routed database: 16
                                                                                                                   slew misses at slow, antenna passing
                                                                                                                   (eco-rounds.rst)
runK                   3bbfd7b     3      base sign-off    -0.15     n/a       n/a     0         60,532 synth      make signoff from a clean clone, E15's
                                                                                                                   flow: base SIGNOFF OPEN (slack,
                                                                                                                   electrical), lvs passing; cut off in the
                                                                                                                   revision by the machine's shut-down
E16                    52e44b1     3      GDS (2 rounds)   +0.007    n/a       n/a     0         n/a               every rule in every round, setup with
                                                                                                                   scan_en held: the stage's own view, 2
                                                                                                                   slew misses; sign-off cut off
                                                                                                                   (eco-rounds.rst)
runL                   77aacbf     3      whole sign-off   -0.35     -4.0      +0.05   0         60,539 synth      make signoff from a clean clone (E16's
                                                                                                                   flow): base electrical passes, lvs
                                                                                                                   passes; revision -0.025 ns, 18 slew
                                                                                                                   misses (eco-rounds.rst)
E17                    77aacbf     3      GDS (3rd round)  -0.25     -1.4      n/a     0         n/a               a third base round on runL's result: 98
                                                                                                                   cells; 20 slew misses at slow
                                                                                                                   (eco-rounds.rst)
runM                   b076100     3      whole sign-off   -0.35     -4.0      +0.05   0         60,539 synth      make signoff from a clean clone, both
                                                                                                                   revision sign-offs inside it: base OPEN
                                                                                                                   on slack alone, revision OPEN (-0.025 ns,
                                                                                                                   18 slew misses); every figure as runL's
                                                                                                                   (eco-rounds.rst)
E19                    beb6c41     3      base sign-off    -0.45     -4.6      +0.02   0         60,539 synth      placement estimates under sign-off's
                                                                                                                   SPEF in the ECO rounds: revision slew
                                                                                                                   misses 18 to 0, setup worse through
                                                                                                                   rebuffer chains (eco-rounds.rst)
E19b                   ba0bd5b     3      whole sign-off   -0.22     -3.9      +0.02   0         60,539 synth      E19 with setup by sizing and pin swaps:
                                                                                                                   base OPEN on slack alone; revision
                                                                                                                   -0.007 ns, 2 slew misses; runM's base
                                                                                                                   stages copied (eco-rounds.rst)
runN                   938b91f     3      ECO (stopped)    n/a       n/a       n/a     0         60,539 synth      make signoff from a clean clone; stopped
                                                                                                                   in its sign-off for the trials; its base
                                                                                                                   stages serve runN2 (eco-rounds.rst)
E20                    861c18e     3      base timing      -0.29     n/a       n/a     0         60,539 synth      useful skew in both rounds, 933 clock
                                                                                                                   buffers; not taken; figure read from the
                                                                                                                   running sign-off (eco-rounds.rst)
E21                    f7bb17a     3      base sign-off    -0.11     n/a       n/a     0         60,539 synth      sizing in passes with the parasitics read
                                                                                                                   again; stopped in the revision (eco-rounds.rst)
E22                    eaddc0a     3      base timing      +0.05     0         +0.03   0         60,539 synth      E21 plus useful skew in the last round (95
                                                                                                                   clock buffers) and changed pins rerouted
                                                                                                                   alone; round 2 on E21's round 1;
                                                                                                                   parasitics and timing only (eco-rounds.rst)
runN2                  065a88e     3      whole sign-off   +0.10     0         +0.03   0         60,539 synth      runN's clone moved to 065a88e, make from
                                                                                                                   the ECO stage on: base SIGNOFF PASS, own
                                                                                                                   naming check fails; revision +0.071 ns, 22
                                                                                                                   slew misses (eco-rounds.rst)
E23                    18d4135     3      base timing      +0.10     0         +0.03   0         60,539 synth      delay cells out of the ECO repairs: naming
                                                                                                                   check passes; parasitics and timing only
                                                                                                                   (eco-rounds.rst)
E24                    4bab30b     3      revision timing  +0.11     0         +0.01   0         60,539 synth      rule buffers in openings beside their
                                                                                                                   drivers; the revision's two rounds on
                                                                                                                   runN2's base: transition passes at 0.8 ns;
                                                                                                                   parasitics, timing, electrical only; WNS and
                                                                                                                   hold are the revision's (eco-rounds.rst)
E25                    2814b0e     3      base timing      +0.07     0         +0.03   0         60,539 synth      make eco and eco-revision on runN's base
                                                                                                                   stages: databases equal runQ's; base
                                                                                                                   parasitics, timing, electrical, clocks
                                                                                                                   pass; touched list (eco-rounds.rst)
runQ                   2814b0e     3      sign-off (cut)   +0.07     0         +0.03   0         60,539 synth      clean clone, make signoff, cut off in DRC
                                                                                                                   by the machine: base checks so far pass;
                                                                                                                   revision electrical 4 pins, 0.950 ns;
                                                                                                                   WNS, hold are E25's (eco-rounds.rst)
E26                    c555336     3      revision timing  n/a       n/a       n/a     0         60,539 synth      far moves, round 2 on E25's round 1:
                                                                                                                   wire12207 mended, wire12208 no opening,
                                                                                                                   new miss 0.808 ns; E26b stopped, E26c
                                                                                                                   lost with the machine (eco-rounds.rst)
runX                   d561173     3      whole sign-off   +0.07     0         +0.03   0         60,539 synth      clean clone, make signoff: base SIGNOFF
                                                                                                                   PASS and every own check; revision 4
                                                                                                                   slew pins at 0.837 ns after a far move's
                                                                                                                   shift; touched list stale (eco-rounds.rst)
E27                    0d7dcb3     3      revision timing  +0.10     0         +0.01   0         60,539 synth      no shift of cells on nets over 0.55 ns,
                                                                                                                   round 2 on runX's round 1: 13 pins, 0.917
                                                                                                                   ns; not taken (eco-rounds.rst)
E28                    3ea8ecd     3      revision timing  +0.10     0         +0.01   0         60,539 synth      third revision round on runX's revision:
                                                                                                                   2 pins at 0.804 ns; not taken; WNS and
                                                                                                                   hold are the revision's (eco-rounds.rst)
E29                    3ea8ecd     3      revision timing  +0.10     0         +0.01   0         60,539 synth      fourth revision round on E28's result:
                                                                                                                   transition passes at 0.8 ns; parasitics,
                                                                                                                   timing, electrical only (eco-rounds.rst)
runY                   ae092dc     3      whole sign-off   +0.01     0         +0.05   0         61,298 synth      mended RTL (ea3c77f), stages built at
                                                                                                                   ea3c77f: base FAIL, 4 slew pins at
                                                                                                                   1.211 ns; own clock check 3.331 ns;
                                                                                                                   revision OPEN, 6 pins on clock gate
                                                                                                                   nets (runY.rst)
runZ                   6515500     3      base sign-off    -0.33     -1.32     +0.05   0         61,298 synth      gate tree roots beside their gates, from
                                                                                                                   runY's placement: clock 2.545 ns,
                                                                                                                   electrical passes, setup fails (runY.rst)
E30                    6515500     3      base timing      +0.07     0         +0.05   0         61,298 synth      third ECO round by hand on runZ: setup,
                                                                                                                   electrical and clock check pass;
                                                                                                                   parasitics, slack, electrical only
runAA                  b739f70     3      whole sign-off   +0.07     0         +0.05   0         61,298 synth      clean clone, gate roots beside their
                                                                                                                   gates, three base ECO rounds: base
                                                                                                                   PASS, revision PASS; clock 2.546 ns;
                                                                                                                   release 1.1 (runAA.rst)
runAB                  71af338,    3      whole sign-off   +0.13     0         +0.05   0         61,298 synth      SRAM antenna diodes: 2,201 placed at
                       b569d9b                                                                                     global route, routed clean; base PASS,
                                                                                                                   revision PASS; strict antenna check
                                                                                                                   passes both final GDS; resumed after a
                                                                                                                   stop (runAB.rst, antenna.rst)
runAC                  b569d9b     3      base ECO         n/a       n/a       n/a     0         61,305 budget     empty build: same databases as runAB
                                          round 3                                                                  through the base's second ECO round;
                                                                                                                   stopped (runAC.rst)
=====================  ==========  =====  ===============  ========  ========  ======  ========  ================  ==========================================

Runs E3 to E6b and E8 give scripts/grt_timing.tcl's setup on global-route
parasitics (slow corner), all from runH's placed database, and R1 the same
from its own placement; E9 and E9b give the setup on the flow's own
extraction of the ECO stage's result (their row's hold column is not read);
run runH gives
sign-off's figures after the post-route ECO stage, as do runJ, runK, runL, runM, E17, E19, E19b, E21 and runN2 (runK's
from the command's verdict lines, read while it ran: the machine was shut
down before its reports were copied; its base sign-off read 26 passed,
open slack and electrical, 15 of 19 electrical items passed); E16's WNS is
the ECO stage's own figure with scan_en held, on the stage's own
extraction; E10, E12,
E13, E14 and E15 give sign-off's figures (parasitics and timing only) on their
results, E12's in the revision's own constraints (hold with 60 ps). Hold is the worst hold slack at the fast corner, before any hold repair up to
run detail-place-full and after the repair that follows the clock tree from
run trial-tree on. Overflow is the number of overflowing gcells at the end
of global routing (yes where the incremental route after a repair ended
congested). WNS and TNS of the runs with a clock tree are the flow's
own figures after the tree's repair, placement estimate, except run
route-pass2, clean-585ef88, route7-signoff and run2, whose figures are
sign-off's on the routed, extracted layout at the slow corner (hold at the
fast corner). The runs
grt-repair4 and grt-repair5 give the flow's figures on global-route
parasitics after its repair there (hold: worst at either corner). Runs eco1 and runB-eco give
sign-off's figures on the layout after the post-route ECO stage, and runB
the stage's own timing on sign-off's extraction of the routed database
before it, as does runC.

From run trial-tree up to run route-pass2 the flow's own figures leave out
every clock gate enable: the SDC that the flow wrote after the floorplan had
turned the clear exception into a false path to all of them (flow-view.rst).
