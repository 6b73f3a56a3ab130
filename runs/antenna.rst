Antenna diodes at the SRAMs
===========================

The GDS of both revisions built by commit f7ceeac's flow broke the kit's
antenna rule on one net, when the rule was applied to the GDS with the
SRAMs' own layout and with a diode or driver counted only from the metal
that joins it:

::

  gen_lane[2].u_lane/u_reorder/u_macro/B_ADDR[7] (net gen_lane[2].u_lane/u_reorder/net3265):
  275 on Metal4, against 200

Sign-off's antenna check and the router's check_antennas passed that
layout. Neither counts the wire inside the macro, which the kit's LEF views
give (ANTENNAMAXAREACAR) as up to 70 times the pin's gate area on Metal2 for
the single-port macros and 82 for the two-port reorder buffer, against the
limit of 200. The kit's own KLayout antenna deck
passes such a net as soon as any diffusion lies on it, at whatever metal
that diffusion joins, so it counts a driver that only Metal5 reaches.

Cause and fix
-------------

An SRAM input's net was protected only by its driver, and a route that
reached the pin on Metal4 before the driver joined left the gate with the
macro's wire and the routed Metal2 to Metal4 on it. We now place an
sg13g2_antennanp beside every SRAM input, in the first row beyond the
macro's halo, straight out from the pin, and beside every gate that an SRAM
output drives (flow/sram_diodes.tcl). The diodes go into openings made by
shifting movable cells sideways, as the post-route rules place their
buffers. Registers and other cells on clock nets stay where they are.

This runs at the end of the global-route stage (flow/grt_diodes.tcl), after
the stage's own antenna repair, with the placement padding off, and
incremental global routing takes in the new connections. Each post-route
round runs it again and adds a diode only where a pin has none within
reach, which covers a buffer that a round inserts at an SRAM pin.

Trials on the clock-tree database
---------------------------------

Each trial ran the diode placement of its version alone on the 4_cts.odb that commit
f7ceeac's flow built in the run clone of run runAB, and stopped before
global routing.

=====  ==============================================  ======  =========  ===============  ===========
trial  placement of the diodes                          diodes  hook time  legalizer's max  pins out
                                                                           displacement     of reach
=====  ==============================================  ======  =========  ===============  ===========
D1     legalizer only, inputs driven by logic           764     4 s        49.5 um          89 of 789
D2     openings within 20 um, then the legalizer        765     340 s      43.8 um          46 of 789
D2b    openings within 20 um, then 50 um                758     320 s      0.0 um           0 of 789
D3     as D2b, every input (tied inputs too)            2,219   1,295 s    23.2 um          0 of 2,250
D4     as D3, openings searched on a row index          2,219   71 s       23.2 um          0 of 2,250
=====  ==============================================  ======  =========  ===============  ===========

Reach is 60 um from an input pin and 20 um from a gate in D1 and D2, and
90 um and 60 um from D2b on. D4 placed the same diodes in the same
openings as D3 (2,216 in openings, 5,042 cells shifted, three left to the
legalizer).

D1 and D2 gave tied inputs no diode, taking the tie cell's own diffusion
as the protection. The tie cells turned out to stand where placement left
them, 40 to 1,265 um from their pins (1,412 of 1,461 over 40 um), so from
D3 on every input gets a diode.

The check
---------

scripts/strict_antenna.py writes a copy of the kit's deck at run time with
three changes: every net is judged against the limit for a net without a
diode (200), each layer's ratio is taken with the diffusion joined through
the metals up to that layer only, and a layer at which the gate already
reaches a diffusion over 0.16 um2 adds nothing. A cumulative metal ratio up
to 220 stands. Any other item fails the check, and so does a deck that does
not match the expected text, a KLayout failure or an unreadable report.

``make check-strict-antenna-cases`` (in ``make ci``) runs it on three
layouts of one 0.25 um2 gate under a 100 um2 Metal2 plate:

=============  ===================================  ==================  =============
layout         diode                                 strict copy         kit's deck
=============  ===================================  ==================  =============
bare           none                                  fails, 401.4 on     6 items
                                                     Metal2
diode_m1       1 um2, joined on Metal1               passes              (not run)
diode_m3       1 um2, joined only through Metal3     fails, 401.4 on     0 items
                                                     Metal2
=============  ===================================  ==================  =============

First attempt in run runAB
--------------------------

The first version (f82b011, c73fe81) placed the diodes in the setup hook
before global routing. Two faults showed in run runAB:

- The stage's antenna repair legalizes the whole design with the flow's
  one-site padding. The diodes and the cells shifted for them abut, so it
  moved them. On 5_1_grt.odb, 1,311 of 2,250 pins had their diode beyond
  reach, up to 191 um away. The first ECO round then added 1,376 diodes.
- The open-net reroute (flow/eco_reroute.tcl) and the revision's rounds read
  the setup hook too, for its routing settings. On the first round's filled
  database the hook placed 21 diodes and legalized beside the fill, which
  failed (DPL-0036 on 213 cells), and the make stopped.

The routed GDS of that attempt (base variant, before the ECO) passed the
strict antenna check with no item at all, in 30.7 minutes.

Since 71af338 the setup hook holds the routing settings alone, and the
diodes have their hook at the end of the stage.

Second attempt in run runAB (71af338)
-------------------------------------

The clone started again from the clock tree at 07:22 on 2026-12-26. The
tree repeated the first build's (4_1_cts.odb, same checksum 0caca9a0). At
the end of global routing:

::

  [INFO GRT-0015] Inserted 2 diodes.
  [INFO GRT-0012] Found 0 antenna violations.
  [INFO FLW-1003] 2201 SRAM antenna diodes made (1881 at SRAM inputs, 320 at gates that SRAMs drive),
   2198 of them in openings (5005 cells shifted), the rest left to the legalizer.
  [INFO FLW-1005] 2250 pins at the SRAMs have a diode within reach; farthest 89.6 um
   (u_scheduler/u_table/u_macro/A_BM[10]).
  Took 77 seconds: source .../flow/grt_diodes.tcl

The global route had no overflow (40.57% of the resources used), and
detailed routing ended with no violation in 37 minutes. On the routed
database (6_final.odb of the base variant, before the ECO) every one of
the 2,250 pins still had its diode within reach, the farthest 89.6 um.

The strict antenna check on that routed GDS (make's
``check-strict-antenna`` script by hand, 30.9 minutes on one thread)
passed, with one input standing:

::

  Ant.b_Metal4     2
      stands: cell cowbird_enc, gate (1129.06,1004.04;...) sum_m1_m4 201.0
      stands: cell cowbird_enc, gate (1129.06,1002.48;...) sum_m1_m4 201.0
  ... the same two gates at 201.0 from Metal5 to TopMetal2
  STRICT ANTENNA PASS: no item fails, 8 stand

Both gate polygons lie in one cell, the clock gate of lane 1's interleaver,
coder 3, byte gate 0 (sg13g2_slgcp_1), one finger over the n and p
diffusions. Which of its inputs they belong to was not traced. No SRAM pin
appears. The first attempt's routed GDS had passed with no item.

Whole run runAB
---------------

The same make went on through the post-route ECO stage, both revisions and
the strict antenna check on each final GDS (runs/runAB.rst):

=======================  ===========  ====================================
round                    diodes       SRAM pins with a diode within reach
                         added        after the round
=======================  ===========  ====================================
base ECO round 1         84           2,243 of 2,250: seven new gates, on
                                      buffers that the round put at SRAM
                                      outputs, lay 62 to 167 um from a
                                      diode
base ECO round 2         26           2,250
base ECO round 3         2            2,250
revision rounds 1 to 4   0 each       2,250
=======================  ===========  ====================================

The strict antenna check (``make check-strict-antenna`` and ``make
check-eco-strict-antenna``, inside ``make signoff``, four threads each):

::

  base, eco/6_final.gds        STRICT ANTENNA PASS: no item fails, 8 stand   (14:53 to 15:33)
  revision, revision/6_final.gds STRICT ANTENNA PASS: no item fails, 0 stand (15:58 to 16:37)

The base's eight standing items are the same two gate polygons of lane 1's
clock gate at 201.0 as on the routed GDS. Run runAC built the same routed
database and the same first two ECO rounds from an empty build
(runs/runAC.rst).
