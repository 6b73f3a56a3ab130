Setup repair after legalization
===============================

Runs ``legal-repair`` and ``legal-sizing`` repeated run ``core-resized``
(commit 809f10e, core of 2,122.08 x 1,515.78 um) with a second setup repair
after detailed placement (``flow/legal_repair.tcl``, the detailed placement
step's POST hook), followed by another legalization.

Cause
-----

In run ``core-resized`` the repair after repair_design reached -0.21 ns, and
the detailed placer, which moved cells by up to 138 um, left -0.44 ns.

Fix
---

The first attempt (``legal-repair``) allowed the same moves as the first
repair. It reached +0.10 ns on the 78 failing endpoints with 72 new buffers
and 42 resized cells, and the second legalization took it back to -0.33 ns.
From the detailed placement log:

::

    [INFO RSZ-0094] Found 78 endpoints with setup violations.
        final |  0 |  42 |  72 |  0 |  47 |  +0.0% |  0.098 |  -26.8 |  0.0 |  1 | gen_lane\[2\].u_lane/u_interleaver/buffer_data\[28\]$_DFF_PN0_/D
    [INFO RSZ-0040] Inserted 72 buffers.
    worst slack max -0.332

New buffers are placed on occupied sites, and moving them to free ones cost
more than the repair gained. We therefore allow only sizing and pin swaps
after legalization (``-sequence sizeup,swap``). Run ``legal-sizing`` reran
only the detailed placement step of run ``core-resized`` with that hook, from
its resized database. It resized 60 cells and swapped pins on 54, and the
second legalization moved no cell more than 44 um:

::

    [INFO RSZ-0051] Resized 60 instances: 60 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0941] Setup repair after legalization took 14 s.
    worst slack max 0.048
    tns max 0.000

=======================  =============  =============  =============
quantity                 core-resized   legal-repair   legal-sizing
=======================  =============  =============  =============
WNS (ns)                 -0.44          -0.33          +0.05
TNS (ns)                 -2.5           -4.0           0
failing endpoints        23             22             0
standard cells           66,049         66,121         66,049
buffers (of them buf_1)  7,871 (6,503)  7,943 (6,549)  7,871 (6,481)
cell area (um2)          988,311        989,049        988,560
second repair            none           42 s           14 s
=======================  =============  =============  =============

The figures are func mode at the slow corner with the mode's own constraints.
Hold at the fast corner is -0.62 ns in all three, read before the second
repair.

Not checked
-----------

- The aim of -0.42 ns is met by ``legal-sizing`` only, on the placement
  estimate. Setup after the clock tree and at global routing is not known.
- ``legal-sizing`` started from the resized database of ``core-resized``
  rather than from synthesis. Its settings up to that step are the same, so
  the result is expected to match a full run, but no full run was made.
- Hold is not repaired before the clock tree, and nothing past detailed
  placement has been run.
