Runs
====

Each row is a run of the flow, with its figures at the slow corner in
``func`` (WNS and TNS in ns, ideal clocks before the tree), the fast-corner
hold, global-route overflow, the router's DRC count and the standard-cell
area. A record of each run that decided something stands beside this table.
A dash marks a figure that was not measured at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_hit WNS/TNS
     - clk_core WNS/TNS
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - 84a6862
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 736,954
     - ``p1_first_placement.rst``
   * - P1
     - 84a6862
     - placement
     - -6.85/-3229
     - -11.59/-10984
     - \-
     - \-
     - \-
     - 895,927
     - ``p1_first_placement.rst``
   * - P2
     - c44d888
     - placement
     - -6.35/-3238
     - -6.37/-8110
     - \-
     - \-
     - \-
     - 970,822
     - ``p2_scan_and_repair.rst``
   * - C1
     - c44d888
     - GDS
     - -4.02/-2384
     - -5.61/-5990
     - -0.09
     - 0
     - 0
     - 1,104,090
     - ``c1_first_tree_and_global_route.rst``
   * - P3
     - 79d7e64
     - placement
     - 0.000/0
     - -0.107/-0.201
     - \-
     - \-
     - \-
     - 1,165,745
     - ``p3_timing_restructure.rst``
   * - P4
     - 0cd9653
     - placement
     - 0.000/0
     - -0.164/-0.494
     - \-
     - \-
     - \-
     - 1,166,343
     - ``p4_closed_placement.rst``
   * - P4
     - 0cd9653
     - clock tree
     - 0.000/0
     - -0.979/-27.6
     - +0.05
     - \-
     - \-
     - 1,285,306
     - ``p4_closed_placement.rst``
   * - C2
     - 0cd9653
     - global route (not converged)
     - \-
     - \-
     - \-
     - 12,352
     - \-
     - 1,285,306
     - ``c2_global_route_congestion.rst``
   * - F1
     - before 7519629
     - clock tree
     - 0.000/0
     - -3.191/-27.5
     - +0.05
     - \-
     - \-
     - 1,268,590
     - ``f1_floorplan_and_trees.rst``
   * - F2
     - before 7519629
     - global route, no repair
     - \-
     - \-
     - \-
     - 0
     - \-
     - 1,162,744
     - ``f1_floorplan_and_trees.rst``
   * - F3
     - 7519629
     - global route
     - 0.000/0
     - -0.875/-3.07
     - +0.06
     - 0
     - \-
     - 1,266,898
     - ``f1_floorplan_and_trees.rst``
   * - F3
     - 7519629
     - detailed route
     - \-
     - \-
     - \-
     - 0
     - 0
     - 1,266,898
     - ``f4_shrink_route_eco.rst``
   * - F4
     - before 76c113a
     - global route (not converged)
     - \-
     - \-
     - \-
     - 2,512
     - \-
     - \-
     - ``f4_shrink_route_eco.rst``
   * - F5
     - 76c113a
     - GDS
     - -0.103/-0.10
     - -0.700/-21.2
     - -0.14
     - 0
     - 0
     - 1,271,571
     - ``f4_shrink_route_eco.rst``
   * - F6
     - 2aadc5b
     - GDS, sign-off
     - -0.188/-0.28
     - -0.708/-13.8
     - -0.10
     - 0
     - 0
     - 1,271,865
     - ``f4_shrink_route_eco.rst``
   * - R1
     - 14e75dc
     - global route
     - \-
     - -0.634/\-
     - \-
     - 0
     - \-
     - \-
     - ``r1_r2_rebuild_and_eco.rst``
   * - R2
     - 957da3a
     - GDS, sign-off
     - 0.000/0
     - -1.075/-27.0
     - +0.04
     - 0
     - 0
     - 1,274,805
     - ``r1_r2_rebuild_and_eco.rst``
   * - R3
     - 86c3a88
     - GDS, sign-off
     - -0.079/-0.14
     - -0.074/-0.35
     - -0.0005
     - 0
     - 0
     - 1,305,145
     - ``r1_r2_rebuild_and_eco.rst``
   * - R4
     - 51042cc
     - GDS (third ECO round on R3)
     - 0.000/0
     - -0.109/-0.24
     - -0.050
     - 0
     - 0
     - 1,308,583
     - ``r1_r2_rebuild_and_eco.rst``
   * - R5
     - 558b283
     - first ECO round
     - 0.000/0
     - -0.228/-0.74
     - -0.009
     - 0
     - 0
     - 1,338,450
     - ``r5_closure.rst``
   * - R6
     - 5b0bf09
     - placement
     - 0.000/0
     - -1.133/-8.17
     - \-
     - \-
     - \-
     - 1,236,842
     - ``r6_r7_rebuild.rst``
   * - R7
     - 016ee73 to 27e6da1
     - GDS, 2,172 nets without a wire
     - 0.000/0
     - -0.813/-14.2
     - see record
     - 0
     - 0
     - 1,382,310
     - ``r6_r7_rebuild.rst``
   * - R8
     - d1ae985 to 33ad04d
     - GDS, one ECO round, every net routed
     - -0.615/-1.80
     - -1.422/-66.0
     - -0.008
     - 0
     - 0
     - 1,365,996
     - ``r8_rebuild.rst``
   * - R9
     - 8d84a46 to 0691f01
     - GDS, two ECO rounds, every net routed
     - 0.000/0
     - -0.203/-0.33
     - 0.102
     - 0
     - 0
     - 1,361,083
     - ``r9_rebuild.rst``
   * - R9, routed ECO
     - 9c6f1c4
     - GDS, the routed ECO stage after the second round
     - 0.000/0
     - 0.066/0
     - 0.102
     - 0
     - 0
     - 1,361,205
     - ``r9_rebuild.rst``
   * - R10
     - 7fda82a
     - GDS, two ECO rounds and the routed ECO stage, one commit's scripts
     - 0.000/0
     - 0.056/0
     - 0.106
     - 0
     - 0
     - 1,361,232
     - ``r10_rebuild.rst``
   * - R10, placed skew buffers
     - 59541a8
     - GDS, R10's second round with the routed ECO stage that places its skew buffers
     - 0.000/0
     - 0.060/0
     - 0.104
     - 0
     - 0
     - 1,361,123
     - ``r10_rebuild.rst``
   * - R11
     - e85c7c2, then f44bb2f
     - GDS (byte-identical to R9 and R10 at every saved stage, the GDS's dates aside), rebuild of release 1.0 from an empty build folder at 12 threads; build lost before sign-off
     - \-
     - -0.092/-0.094 (global route)
     - 0.058 (global route)
     - 0
     - \-
     - 1,328,963 (global route)
     - ``r11_rebuild.rst``
   * - R12
     - f44bb2f
     - detailed routing (byte-identical to R10 and R11 at every saved stage), release 1.1's ``make signoff`` from an empty build folder at 12 threads; build lost in the antenna rounds
     - \-
     - -0.092/-0.094 (global route)
     - 0.058 (global route)
     - 0
     - \-
     - 1,328,963 (global route)
     - ``r12_release11.rst``
   * - R13
     - d45d9d8
     - GDS (byte-identical to R10 at every saved stage through the final database), rebuild of release 1.0 from an empty build folder at 12 threads, the ECO's start
     - 0.000/0
     - 0.000/0
     - 0.104
     - 0
     - 0
     - 1,361,123
     - ``r13_rebuild.rst``
   * - R14
     - c5aa15a
     - detailed routing (byte-identical to R10 at every saved stage), rebuild of release 1.0 from an empty build folder at 12 threads; antenna rounds unfinished
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r14_rebuild.rst``
   * - R15
     - cae3218
     - first ECO round's shift repair (byte-identical to R10 at every saved stage, antenna rounds and fill among them), rebuild of release 1.0 from an empty build folder at 12 threads; its functional repair unfinished
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r15_rebuild.rst``
   * - E2a
     - 328f438
     - patch only, the chip identifier and four repairs on a copy of R13's ``4_2_cts_shift``: 279 cells added
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``e2a_patch.rst``
   * - E2c
     - be5393f
     - ECO stages on a copy of R13's ``5_2_route_unrepaired`` (no antenna repair, no base ECO rounds), third try: 400 cells added, 742 nets routed
     - -0.150/-0.154
     - -0.416/-9.701
     - 0.009
     - \-
     - 0
     - 1,335,520
     - ``e2c_trial_route.rst``
   * - E3
     - 2d94f25
     - GDS, the chip identifier and four repairs on R13's finished block, with the new antenna stage: 414 cells added, 1,153 nets with new or changed wires
     - 0.000/0
     - -3.229/-14.763
     - 0.101
     - \-
     - 0
     - 1,367,484
     - ``e3_eco1.rst``
   * - E4
     - 6ae485f
     - GDS, E3's ECO with detoured nets guided over their pins' box: 408 cells added, 1,141 nets with new or changed wires
     - 0.000/0
     - 0.045/0
     - 0.102
     - \-
     - 0
     - 1,367,452
     - ``e4_eco1.rst``
   * - E5
     - 8425c91
     - GDS, the ECO with the exchange's synchronized clear on R13's finished block, with the new fanout stage: 437 cells added, 1,338 nets with new or changed wires
     - 0.000/0
     - 0.000/0
     - 0.101
     - \-
     - 0
     - 1,367,920
     - ``e5_eco1.rst``
   * - E6
     - 02a6637
     - detailed route with the base held, three rounds: 959 nets outside the held ones with new or changed wires, the held nets' own wires lost; stopped in the last session
     - \-
     - \-
     - \-
     - \-
     - 5
     - \-
     - ``e6_eco1.rst``
   * - E7
     - cae3218
     - patch to detailed route on a copy of R15's ``5_2_route_unrepaired``, held route with kept wires: four rounds, no violation left, 965 nets with new or changed wires
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``e7_trial_detail.rst``
   * - E1
     - 63fa2e5
     - GDS, the chip identifier ECO on R10's finished block
     - 0.000/0
     - 0.047/0 (sign-off)
     - 0.104
     - \-
     - 0
     - 1,364,601
     - ``eco1.rst``

C1 ran the RTL of P1 and P2, from before the timing restructure, through
every stage to learn what the later stages cost. Its timing is not a result
of the current RTL. S1's area is the synthesized standard-cell area without
the mapper's buffers, and the other rows give placed or routed cell area.
F1 to F6 take run P4's synthesized netlist (same RTL and synthesis
settings). Routed rows give the flow's own report on the extracted wires;
R1 to R3 read the same RTL and synthesis settings as F6 but keep the
registers' names through synthesis; R3 continues R2's databases. Sign-off's
figures for R3 stand in the README and ``signoff/pending``. R5 rebuilds from
synthesis with the fixes to R3's misses; its row gives the block after its
first ECO round as the flow reported it (-0.45 ns routed before that
round); that report did not read the round's new routes, whose extraction
gave -1.126 ns (``r5_closure.rst``).

R6 rebuilt from synthesis and was stopped after placement, where the
registered window bases of commit 075bc13 missed by 1.133 ns. R7 rebuilt
from synthesis without them and with ECO rounds that routed only the changed
nets globally; those rounds left 2,172 of the repair's new nets without a
wire, so R7's routed figures are those of an open block (``r6_r7_rebuild.rst``).
R6 and R7 ran with 12 threads.

R8 rebuilt from synthesis with the time conversion mapped as a tree, went on
after three stops before routing, each mended in its own commit, and ran one
ECO round (12 threads, ``r8_rebuild.rst``). It is the first clean rebuild
whose every net is routed: sign-off's routing, LVS, parasitics, antenna and
crossing checks pass on it. Its ECO round routed the whole block again, and
the new routes detoured nets in the crowded box under ``g_bank[4]``'s SRAM,
so it reads -1.422 ns where its repair had reached 0.11 ns on the earlier
routes. Its hold figure is sign-off's at the fast corner.

R9 starts from R8's trees with the new global-route stage (resistance-aware
layers, every net routed again after the repair, incremental repair passes;
12 threads, ``r9_rebuild.rst``). Its routed and filled block reads
-0.445 ns before the ECO round, against -3.52 ns on R8's, and its clock
trees pass insertion and skew on it (``clk_core`` 2.697 ns and 0.398 ns).
Its first ECO round (commit 7e7b36d's script) finished at -0.222 ns on 4
endpoints, through a chain of 25 repair buffers; its second (commit
0691f01's, which takes such chains out on the round's global routes)
finished at -0.203 ns on 2 endpoints. Its row gives the flow's report on the
finished block and sign-off's hold at the fast corner; sign-off reads the
same setup figures. Every other sign-off check that judges the block passes
on it but ``record``: clock trees, electrical limits, hold, antennas, DRC,
LVS and IR drop included.

R9's routed ECO row is the same block carried one stage further: the routed
ECO stage (``6_4_routed_eco``) of commit 9c6f1c4 on R9's second-round
database, in a copy of R9's build folder (10 threads), then the final views
and GDS. Its row gives the flow's report on the finished block; sign-off's
own timing reads 0.066 ns and hold 0.102 ns (``shift``, fast corner). The
stage's earlier forms, tried on the same database, are in
``r9_rebuild.rst`` (section Routed ECO stage).

R10 is the clean rebuild at one commit's scripts (``r10_rebuild.rst``):
synthesis to detailed routing at 8 threads, the rest at 12. Its synthesis
netlist and its detailed routing are byte-identical to R9's, so R9's
antenna rounds and fill, whose inputs had not changed, stand for its own.
Both of its ECO rounds ran the committed script: -0.016 ns after the first
and -0.042 ns after the second (R9: -0.222 and -0.203 ns). Its routed ECO
stage with commit 7fda82a's ``sg13g2_buf_4`` skew buffers gave 0.056 ns on
the stage's own extraction; its row gives that report and the stage's own
fast-corner hold. Sign-off passes on it at commit 294c8f5 (``make signoff``
and the release run), and the project's clock check reads ``clk_core`` skew
0.592 ns against 0.5 ns, so release 1.0 was not made there.

R10's second routed ECO row runs the stage of commit 59541a8 on the same
second-round database: it places each useful-skew buffer in a free row gap
within 12 um of its register and times it there, so 4 of the 11 registers
got one (5.5 to 9.5 um away) and two launching registers were advanced;
0.060 ns and 0.104 ns of hold on the stage's own extraction. Its finished
block is release 1.0 (commit fe960d1): ``make signoff`` and the release run
give SIGNOFF PASS, and ``make clock-check`` reads ``clk_core`` skew
0.4468 ns.

R11 rebuilds release 1.0 from an empty build folder at commit e85c7c2, at
12 threads throughout (``r11_rebuild.rst``); its checkout moved to f44bb2f,
whose base scripts are the same, before the first round's functional
repair. Its synthesis netlist, its placement, tree and global-route
databases, its detailed routing, its three antenna rounds, its fill, both
ECO rounds, the routed ECO stage and the final database are byte-identical
to R9's and R10's; the row gives the global route's own report, as sign-off
had not run on R11's block when this table was written.

R12 is release 1.1's ``make signoff`` in a fresh clone at f44bb2f with an
empty build folder (``r12_release11.rst``). Every database it has saved,
through detailed routing, is R10's and R11's byte for byte; the row gives
the global route's report, which is R11's.

R13 builds release 1.0 again from an empty build folder at commit d45d9d8,
since R11's and R12's build folders went with their machine
(``r13_rebuild.rst``). Its row gives the global route's report, which is
R10's database byte for byte. E2a put the ECO's patch, the chip identifier
and the four repairs, on a copy of R13's placed and clocked block to size it
(``e2a_patch.rst``); it ran no repair or routing. E2b planted ten mutants
of the repairs by hand, each caught by a test (``e2b_hand_mutants.rst``).
E2c ran the ECO's stages on a routed copy of R13's unfinished base
(``e2c_trial_route.rst``); its slack is that base's, before its antenna
repair and ECO rounds. R13's row gives its final report, whose slack reads
0 where it is positive.

E3 is the ECO with the chip identifier and the four repairs on R13's
finished block (``e3_eco1.rst``), with the antenna stage that it needed
added to the flow. Its row gives the ECO's final report. The setup miss is
on two of the patch's nets in bank 4's matcher, routed on long detours.

E4 is E3's ECO again, with each changed net whose global-route guides
detoured guided over its pins' box (``e4_eco1.rst``). Its row gives the
ECO's final report. E4b, ``make eco1-finish`` from a fresh clone at 745e420,
repeated E4's databases byte for byte, so it has no row of its own.

E5 is the ECO of commit 3858f27, which adds the clear of the settings
exchange on ``run_n`` to E4's patch (``e5_eco1.rst``). Its detailed route took
21 iterations, and a fanout stage after the antenna stage buffers ``run_n``,
which repair could not. Its row gives the ECO's final report, in which the
fanout stage's 18 buffers and 19 nets are counted.

E6 is E5's patch with the detailed route that holds every routed net as a
special net and releases only the nets that a round's violations name
(``e6_eco1.rst``). Its row gives the router's count after the third round;
it has no finished block.

R15 builds release 1.0 again from an empty build folder at commit cae3218,
since R14's build folder went with its machine (``r15_rebuild.rst``). E7
ran the ECO's stages up to the end of the held detailed route on a copy of
R15's detailed route before its antenna repair (``e7_trial_detail.rst``);
its row gives the router's count after its last round, and its figures are
that unfinished base's.

E1 is the chip identifier ECO on R10's finished block (``eco1.rst``): 268
cells added in free sites, no base cell moved, 629 nets routed again. Its
row gives sign-off's worst setup slack, in ``g_bank[4]``'s matcher, and its
hold; the ECO stage's own report reads no setup miss in any clock. Two
further builds of the ECO stages from fresh clones on the same base files,
E1b at 4 threads and E1c at 12, gave byte-identical databases and netlist.
