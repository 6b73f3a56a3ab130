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
=====================  ==========  =====  ===============  ========  ========  ======  ========  ================  ==========================================

Hold is the worst hold slack at the fast corner before any hold repair. No
run has reached global routing, so overflow and DRC counts are not given.
