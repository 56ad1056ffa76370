Run E7: the held detailed route on a routed copy of the base
============================================================

E7 ran the ECO's stages from the patch to the end of the detailed route
(``6_5_eco1.odb``) on a copy of run R15's ``5_2_route_unrepaired.odb``,
whose md5 f403000f8179822a075b41775d5906e2 is R10's, to run the detail
stage of commits 4dafadd, a0443dd and f3d6ade (held nets keep their wires;
a violation that names no held net releases the held nets round it) on an
ECO block before R15's finished block exists. It ran in a scratch clone at
commit cae3218 with the ECO's own 4 threads, beside R15's antenna rounds,
from 00:28 to 01:23 on 31 December.

The copy has neither the antenna repair nor the two ECO rounds of release
1.0, so E7's cells, nets and counts are near those of the ECO on the
finished block but not equal to them, and its slack is the unfinished
base's. Its figures decide nothing about the ECO's goals; they show how the
detail stage behaves.

Set-up
------

The scratch clone's ``build/fretsaw_trm`` held R15's synthesis netlist and
scan-chain report and the copy as ``6_final.odb``, with that copy's own
extraction written by ``write_corner_parasitics 6_final`` after
``set_wires`` in a session of the flow's ``common.tcl``. The stages then
ran with ``make -o build/fretsaw_trm/6_final.odb -o
build/fretsaw_trm/1_synth.v -o build/fretsaw_trm/reports/scan_chains.rpt
build/fretsaw_trm_eco1/6_5_eco1.odb``.

One change was made in the scratch clone only: the detail stage's last
session saved its database and stopped after its route, before the antenna
repair, which on this copy would have repaired release 1.0's own 148 nets
over the ratio (the finished base has none).

Stages before the route
-----------------------

The patch and functional stages gave E5's and E6's counts where they do not
depend on the base's last stages: 286 cells added (170 gates, 38 registers,
8 tie cells, 44 buffers), 361 base pins moved, repair changing 176 nets.
773 nets were left to route (E6: 782), 5 of which had detoured in the
global route and took their pins' box as guides. ``eco1_hold.py`` then
held the block::

   ECO hold: 78823 routed nets held as special nets (552847 segments, 594144 vias, 141841 patches), 776 nets without a wire left to route

Rounds
------

Violations after each router iteration, each round a session of its own:

======= ================================================= ===================== ======
Round   Violations after iterations 0 to 8                Released              Time
======= ================================================= ===================== ======
1       2,192 980 872 608 532 501 482 464 461             196 (20 within 0.5 um 12 min
                                                          of 19 violations that
                                                          name no held net)
2       463 461 463 55 38 33 21 21 9                      5 (3 within 0.5 um)   11 min
3       9 9 9 8 8 2 2 2                                   7 (within 1 um)       9 min
4       2 2 2 2 0                                         0                     7 min
======= ================================================= ===================== ======

Round 3 left two shorts of ``eco1_net_196`` to ``VDD`` on Metal4 at
(2,278.0, 1,360.7) and (2,278.0, 1,368.2) um, over bank 4's SRAM, the kind
of violation that ended run E6. No held net lay within 0.5 um of them; the 7
held nets within 1 um were released, and round 4 ended with no violation.
The last session made the 78,615 nets still held regular again with their
own wires (208 released in all), found no violation left and ran no free
route.

Changed wires
-------------

Against the copy, ``flow/eco1/eco_report.py`` counts 398 cells added (no
diode and no fanout tree yet: those stages did not run) and 965 nets with
new or changed wires. A comparison of every net's wire, opcode for opcode,
in the scratch clone found that those 965 are the 773 routed nets and 192
of the 208 released ones, and that no net that stayed held changed. Two
changed nets run longer than twice their pins' half perimeter and 100 um:
``eco1_net_1`` (``run_n``, 1,183 um for pins 441 um apart, which the fanout
stage buffers) and ``net14197`` (428 um for 164 um).

What it shows and what it does not
----------------------------------

The detail stage as committed reached a route with no violation in four
rounds and 39 minutes, changing no held net, and the release round a
violation that names no held net mended a short to a supply strap. On the
finished base the ECO also needs its antenna and fanout stages, which E5
added 28 changed nets to, and its own timing; none of that, and no own check
or sign-off, ran on E7. The scratch clone and its build folder are not
part of the repository.
