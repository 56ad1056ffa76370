Run R9: routes that the repair has seen
========================================

Run R9 rebuilds the block from run R8's trees (``4_cts``) with a new global
route stage and a new ECO round, 12 threads, in its own worktree and build
folder. The stages before the global route read no file that the new
commits change, so R8's databases of those stages (commit 33ad04d's scripts,
12 threads) stand for them; their dates were set in stage order so that make
rebuilt from the global route on.

=============================== =========== ===============================================
Stages                          Commit      What the commit changed
=============================== =========== ===============================================
Synthesis to the trees          33ad04d     (run R8's databases, unchanged inputs)
Global route to fill            9aa61b7     global route: resistance-aware layers, Metal2
                                            0.5 and Metal3 0.3, route every net again after
                                            the repair, then repair in incremental passes
First ECO round                 7e7b36d     ECO: the same passes after its full route,
                                            critical nets first, useful skew
Second ECO round, final views,  0691f01     ECO: the repair's buffer chains taken out
GDS                                         on the round's global routes
=============================== =========== ===============================================

Why R8's routed block read -3.52 ns
-----------------------------------

R8's routed and filled database (``6_1_fill``), before any ECO, read
-3.52 ns at the slow corner on its own extraction (``clk_core``,
``g_bank[4].u_match_bank.out_data[9]``), -77.8 ns in all; before the antenna
rounds (``5_2_route_unrepaired``) it read -3.53 ns, so the antenna repair
was not the cause. The global-route stage had reported -0.176 ns.

The worst nets carried ten times the capacitance of their bounding box, all
in the box under ``g_bank[4]``'s SRAM (x 2,150 to 2,430 um, y 1,250 to
1,470 um), where the bank's match logic and the trigger FIFO fill 68% of the
area:

================= ====== =========== ========================================== ==========
Net               Pins   Pin box     Routed wire (R8, ``6_1_fill``)             Extracted
================= ====== =========== ========================================== ==========
``_12559_``       2      89 um       885 um Metal5, 268 um Metal4               0.208 pF
``_35037_``       2      110 um      997 um Metal5, 173 um Metal4               0.253 pF
``_08999_``       2      107 um      972 um Metal5, 238 um Metal4               0.232 pF
================= ====== =========== ========================================== ==========

Their global-route guides in R8's ``5_1_grt`` already reached the die's
right edge (``_12559_``: x 2,290 to 2,772 um). A fresh global route of R8's
``4_cts`` gave ``_12559_`` 0.01 pF: the detours came from the stage's last
step, an incremental route of the nets that the repair had changed, started
after the repair, through a box whose tracks the other nets already filled.
The stage's report was made before that route, on the earlier estimate.

Global route
------------

Probes of the global route alone on R8's ``4_cts`` (no repair; the slack is
the estimate on those routes, slow corner, every path group):

=============================================== ======== ========== ======== ====================
Settings                                        Time     Worst      Total    Nets detoured > 100 um
=============================================== ======== ========== ======== ====================
Metal2 0.65, Metal3 0.5 (R8)                    113 s    -1.66 ns   -138.2   300
Metal2 0.5, Metal3 0.3                          40 s     -1.22 ns   -81.4    249
the same, ``-critical_nets_percentage 10``      60 s     -1.22 ns   -81.4    249
the same, ``-resistance_aware``                 131 s    -0.43 ns   -0.89    232
=============================================== ======== ========== ======== ====================

Resistance-aware layer assignment moves long nets to TopMetal1 (usage 1.8%
to 10.5%), whose resistance is a thirtieth of the thin layers'. The stage
now routes with it and with 0.5 and 0.3 on Metal2 and Metal3, repairs,
legalizes, routes every net again, and reports on those routes; where
setup misses by more than half its 0.3 ns margin, it repairs again inside
an incremental route of the changed nets only (up to three passes).

============================================= ========= ========= =========
Global-route stage                            Pass 1    Pass 2    Pass 3
============================================= ========= ========= =========
R9 first trial (every net again each pass)    -0.372    -0.257    -0.453
R9 (incremental passes, resistance-aware)     -0.198    -0.170    -0.092
============================================= ========= ========= =========

Run R9's stage ended at -0.092 ns (``clk_core``, two endpoints, from
``u_trigger_queue.now_bunch[2]`` into ``u_match_control.waited`` and
``over_age``, 28 cells), hold 0.058 ns, 79,543 cells, 53.1%.

ECO round
---------

R8's ECO repaired on the extracted wires and then routed every net again;
its repair had reached 0.11 ns and the routed block read -1.42 ns. The round
now times on its new global route and repairs there in passes, as the
global-route stage does. Trials on R8's shift-round database (1 thread,
stopped before detailed routing; slow corner, estimate on the new routes):

============================================== ======== ======== ======== ======== ========
Trial                                          Pass 1   Pass 2   Pass 3   Pass 4   Pass 5
============================================== ======== ======== ======== ======== ========
every net routed again in each pass            -0.242   -1.790   -0.079   \-       \-
incremental passes                             -0.223   -0.140   -0.398   -0.092   -0.092
incremental passes, critical nets 20%          -0.218   -0.165   -0.103   -0.103   -0.103
============================================== ======== ======== ======== ======== ========

The last two stopped where sizing and buffering no longer helped: the
comparison paths from ``now_bunch`` into ``u_match_control``, whose capture
registers sit on a clock leaf earlier than the launching one (0.55 ns apart
with the corners' derating). Commit 7e7b36d's round therefore repairs on
each new route in up to three passes, each inside an incremental route of
the changed nets, with critical nets first (20%), and gives a register that
sizing leaves failing in its own clock a buffer on its clock pin where its
launched paths and hold keep the delay (useful skew). On R9's global routes
that buffer took ``u_match_control.waited`` from -0.08 ns to 0.02 ns. Two
bugs of the first version stopped the trials, and were mended before the
commit: paths read after a netlist change (freed, signal 11), and a buffer
inserted before the legalizer had been set up in the session (signal 8).

Two trials of a round that keeps every unchanged net's detailed wires, on
R9's routes, ended in the detailed router's first pass: with every net
routed globally it counted 782,743 violations, and with the guides of the
1,231 changed nets and 3,346 nets on SRAM pins and ports alone (the others'
guides cleared) 601,212, against 33,318 when it routes the whole block; both
were stopped. Without the SRAM and port nets the router stopped at once on
37 nets whose kept wires jog to an SRAM pin off the routing grid (DRT-1010).
The round still routes every net again.

Global route against routed extraction
--------------------------------------

The global-route stage's worst path of each register group (its report,
``5_1_grt_worst_paths.txt``) against R9's detailed routes before the antenna
rounds (``5_2_route_unrepaired``, own extraction with the slow corner's
capacitance scale), slow corner, in ns:

========= ========== ========= ====================================================================
Clock     Estimate   Routed    Worst path of the group
========= ========== ========= ====================================================================
clk_hit   0.308      0.589     ``g_bank[5].u_bank_stage.last_lane[0]`` to ``hit_encoder.hit[6]``
clk_hit   0.327      0.628     ``u_count_unpaired.count[1]`` to ``u_settings_hit`` counter
clk_hit   0.368      -0.136    ``u_trigger_queue.event_reset_input`` to ``event_number[11]``
clk_hit   0.612      1.121     ``g_bank[6].u_coarse_counter.count[0]`` to ``hit_encoder.hit[5]``
clk_hit   0.625      0.210     ``u_trigger_queue.u_fifo.write_binary[3]`` to ``storage[9][41]``
clk_core  -0.092     0.312     ``u_trigger_queue.now_bunch[2]`` to ``u_match_control.waited``
clk_core  -0.002     0.232     ``u_trigger_queue.now_bunch[2]`` to ``u_match_control.over_age``
clk_core  0.282      -0.060    ``g_bank[4].u_match_bank.read_word[13]`` to ``queue_entry[36]``
clk_core  0.303      0.710     ``u_derandomizer.descriptor_read_index[1]`` to ``committed_words[8]``
clk_core  0.309      0.625     ``g_bank[3].u_match_bank.current_lane[1]`` to its SRAM's ``B_ADDR[3]``
clk_core  0.321      0.187     ``g_bank[4].u_match_bank.read_word[13]`` to its SRAM's ``B_ADDR[6]``
hclk      5.041      5.196     ``u_ahb_regs.data_address[4]`` to ``hrdata[4]``
========= ========== ========= ====================================================================

Out of the box under ``g_bank[4]``'s SRAM the routed paths read 0.1 to
0.5 ns better than the estimate; inside it (``u_trigger_queue``,
``g_bank[4]``) they read up to 0.5 ns worse. The whole routed block read
-0.39 ns (``g_bank[4].u_match_bank.queue_entry[49]``), -8.43 ns in all,
with 2 pins over Liberty's slew limit, against -3.53 ns, -86.8 ns in all and
10 pins on R8's routes before its antenna rounds. A margin
of 0.5 ns at global route would cover the box's paths; the stage repairs to
0.3 ns and stops at half of it, and the ECO round repairs the rest on the
routed wires.

Clock trees on the routed wires
-------------------------------

``make clock-check``'s script on R9's detailed routes before the antenna
rounds (``5_2_route_unrepaired``, its own extraction, slow corner), against
R8's routed and filled block before its ECO round:

============================ ====================== ====================== ========
Figure                       R8 (``6_1_fill``)      R9 (routed)            Limit
============================ ====================== ====================== ========
``clk_core`` insertion       2.448 to 3.379 ns      2.297 to 2.691 ns      3.5 ns
``clk_core`` skew            0.931 ns (fail)        0.394 ns               0.5 ns
``clk_hit`` insertion        2.009 to 2.382 ns      1.842 to 2.170 ns      2.7 ns
``clk_hit`` skew             0.374 ns               0.328 ns               0.5 ns
Utilization of the L         53.1%                  53.0%                  52 +- 2%
============================ ====================== ====================== ========

The trees are R8's own (the same ``4_cts``); the global route now puts their
long wires on TopMetal1, whose resistance is a thirtieth of the thin layers',
so the latest ``clk_core`` pin came 0.69 ns earlier and its SRAMs' clock pins,
0.5 ns early on R8's routes, now sit within the skew limit. The ECO round's
skew trim, tried on these wires, found no leaf to delay.

Routing stage time
------------------

R9's detailed routing took 1 h 04 min (12 threads) to 0 violations, most of
it in the last iterations, where a few violations remain and every eighth
iteration or so reroutes the whole block (up to 6 minutes each). The first
antenna round (148 nets over the ratio, 316 diodes, 15 nets left) took
2 h 23 min: its router spent 28 and 18 minutes in two such whole-block
iterations while 3 and 2 violations remained. The second and third rounds (36 and 4 diodes, 0 nets left) took
12 minutes together, as R8's rounds did.
Since the ECO round routes every net again and repairs antennas on its own
routes, the routing stage's rounds cost the most time of any step for
wires that the block does not keep; only their diodes stay.

Filled block and the ECO round
------------------------------

R9's routed and filled block (``6_1_fill``, own extraction, slow corner)
reads -0.45 ns (``g_bank[4].u_match_bank.queue_entry[49]``), -11.96 ns in
all, hold 0.01 ns, 2 pins over Liberty's slew limit, and its clock trees
pass ``make clock-check``'s script: ``clk_core`` 2.6968 ns and 0.3976 ns,
``clk_hit`` 2.1798 ns and 0.3375 ns, utilization 53.1%.

Its ECO round (commit 7e7b36d's scripts, ``make finish THREADS=12
ECO_ROUNDS=1``) was first started from commit 4cad893's checkout and
stopped in its detailed routing; it then ran whole from commit 8008173's
checkout, whose scripts are the same, and gave the same figures at each
step:

================================================== ==================
Step                                               Worst setup, slow
================================================== ==================
extracted wires (shift round's nets estimated)     -0.56 ns
after the repair on them (no trim needed)          0.07 ns
pass 1: new full global route                      -0.748 ns
pass 2 (2 useful-skew buffers)                     -0.405 ns
pass 3 (1 useful-skew buffer)                      -0.387 ns
================================================== ==================

The round took 1 h 41 min (21:33 to 23:14 on the run's clock). Its
detailed routing ended with 0 violations; 84 nets over the antenna ratio
took 192 and then 6 diodes to none in two rounds.

First round's finished block
----------------------------

Sign-off on the finished block (``signoff run --only`` every check but DRC,
9 jobs, 10 minutes; DRC in a run of its own), from commit 8008173's
checkout:

=============================== ======================================================
Check                           R9 after one ECO round
=============================== ======================================================
slack                           open: setup -0.222 ns in ``func`` and ``capture`` at
                                the slow corner, 4 of 21,027 endpoints, -0.540 ns in
                                all; hold 0.117 ns (every mode and corner)
drc                             pass, 3 of 3 decks (49 minutes, 3 jobs, in a run
                                of its own; the SRAMs are black boxes)
electrical                      every limit met; the check fails only because
                                ``signoff/pending`` still held a row for it
record                          open (``runs/signoff.csv`` holds run R3's figures)
the other 25                    pass: design, size, bench, structure, placement,
                                antenna, grid, coverage, equiv, crossings, macros,
                                parasitics, routing, ir, rtl, lvs, goals, corners,
                                power (121.9 mW), exceptions, clocks, constrained,
                                sdc, mutants, gatesim
=============================== ======================================================

``make clock-check`` on it passes every part: ``clk_core`` insertion
2.7584 ns and skew 0.4846 ns (R8: 3.3134 and 0.7060, fail), ``clk_hit``
2.2063 ns and 0.3687 ns, utilization 53.7% (81,446 cells, 1,357,153 um2).
The latest ``clk_core`` pin is a register behind two of the round's
useful-skew buffers. The project's other own checks (scan shift, OCC on the
RTL, the netlist and with routed SDF, crossings table, FIFO race, four-state
reset, latency on the RTL and the netlist, views, each with its failing
input) all passed on it.

The worst path, ``u_trigger_queue.now_bunch[2]`` to
``u_match_control.accepted_start[13]`` (-0.222 ns), runs through a chain of
25 single-fanout ``rebuffer`` cells (``rebuffer21336`` to ``rebuffer21360``,
2.9 ns) behind an inverter. The chain is absent from the round's input and
present in its database saved after the repair on the extracted wires: the
setup repair strung it there, and the round no longer took chains out,
since removing them on the extracted wires had left merged nets with the
extraction of one piece (run R7). The other misses are
``u_match_control.over_age`` (-0.188 ns, 9 buffers) and
``g_bank[4].u_match_bank.reference_end[13]`` (-0.082 ns).

Commit 0691f01 takes such chains out on the round's new global routes,
inside an incremental route of the nets that this merges, and again after
each pass's setup repair, as the global-route stage does.

Second ECO round
----------------

The second round ran with commit 0691f01's script from R9's first-round
database (``make finish THREADS=12 ECO_ROUNDS=2`` in a checkout of that
commit, with the first round's databases dated after its script so that
make kept them), 1 h 24 min:

================================================== ==================
Step                                               Worst setup, slow
================================================== ==================
shift round: 110 nets changed                      3.42 ns (``shift``)
extracted wires                                    -0.22 ns
after the repair on them                           -0.14 ns
new full global route, 13 chains (101 buffers)     -1.972 ns
taken out
pass 2 (1 useful-skew buffer)                      -0.537 ns
pass 3                                             -0.509 ns
================================================== ==================

Its detailed routing ended with 0 violations, and 49 nets over the antenna
ratio took 109 and then 4 diodes to none. Taking the chains out cost
1.8 ns on the estimate at first; the pass repairs won most of it back
without stringing new chains.

Sign-off on the finished block (every check but DRC, 9 jobs, from commit
0691f01's checkout; DRC in a run of its own):

=============================== ======================================================
Check                           R9 after two ECO rounds
=============================== ======================================================
slack                           open: setup -0.203 ns in ``func`` and ``capture``
                                at the slow corner, 2 of 21,027 endpoints, -0.325 ns
                                in all: ``u_trigger_queue.now_bunch[2]`` to
                                ``u_match_control.over_age`` (29 cells, 12 buffers)
                                and ``g_bank[4].u_match_bank.read_pointer[22]`` to
                                ``out_data[20]`` (-0.121 ns); hold 0.102 ns
                                (``shift``, fast corner); typical corner 1.925 ns
drc                             pass, 3 of 3 decks (48 minutes, 3 jobs, in a run
                                of its own)
record                          open (``runs/signoff.csv`` holds run R3's figures)
electrical                      every limit met (the checkout's ``signoff/pending``
                                still held a row for it, which the check flags)
the other 25                    pass, as after the first round; IR drop 0.118% on
                                VDD and 0.074% on VSS, 122.0 mW, coverage 100% of
                                lines and branches
=============================== ======================================================

``make clock-check`` passes every part: ``clk_core`` 2.7702 ns and
0.4317 ns, ``clk_hit`` 2.1814 ns and 0.3383 ns, utilization 53.8% (81,724
cells, 1,361,083 um2). The project's 20 other own checks pass on it, and
``make views`` wrote the abstract and the six timing models committed under
``views/``.

The age check is 4.6 ns of logic behind the time base's fanout buffers:
``match_control`` forms ``now_time - start_shift - trigger[23:0]`` for both
candidate heads, three 24-bit operands, and compares it with ``AGE_LIMIT``
in the same cycle. The read path of ``g_bank[4]`` lies in the box under its
SRAM that limited R8 and the first round too. Neither is a routing artefact any more: the next
step is a registered stage in the age compare, for instance the sum
``start_shift + trigger[23:0]`` kept with each queued trigger so that a
cycle holds one subtraction and compare (an RTL change, with this report as
its reason, and one that the model and the specification must follow), or
room for the trigger FIFO outside that box, in a rebuild from placement.

A probe with OpenROAD's timer on the finished block (its own slow and fast
SPEF, propagated clocks) reads the same -0.203 ns and shows room for useful
skew at both failing registers:

=========================================== ========= ============ =============
Register                                    Setup at  Its launched Hold at its
                                            ``D``     paths        inputs
=========================================== ========= ============ =============
``u_match_control.over_age``                -0.203    0.602        0.230 (SCD)
``g_bank[4].u_match_bank.out_data[20]``     -0.121    5.284        0.220 (SCD)
=========================================== ========= ============ =============

A clock-pin delay of 0.25 ns at the slow corner would close both and leave
0.35 ns on ``over_age``'s launched paths. The ECO's useful-skew step left
them alone because it weighs the hold at the inputs against the slow
corner's buffer delay plus the 0.1 ns hold margin (0.25 ns), where the hold
that binds is the fast corner's, with a shorter buffer delay. Judging hold
by the fast corner's delay, or a stage that inserts such buffers on the
routed block, is the cheapest next step.

A trial of such a stage, run outside make on R9's finished block (``6_final``,
12 threads, 17 minutes; the script is not in the flow yet): fillers out, the
extracted wires read for both corners with new nets estimated from
placement, three ``sg13g2_buf_2`` ahead of ``over_age``'s clock pin and two
ahead of ``out_data[20]``'s, legalized with every other cell locked, the
wires of the 7 changed nets (two ``clk_core`` leaf nets and the five new
ones) removed, a global route, which routes only the nets without wires,
every other net's own guides put back, and a detailed route in the same
new session. The router took 4 minutes to 0 violations; 0 nets over the
antenna ratio. On its own extraction of the result, ``func`` mode, slow
corner for setup and fast for hold:

============================================ ========== ==========
Figure                                       Before     After
============================================ ========== ==========
worst setup                                  -0.203     0.01
``over_age`` setup at ``D``                  -0.203     0.082
``out_data[20]`` setup at ``D``              -0.121     0.342
``over_age`` launched paths                  0.602      0.285
worst hold, ``func`` (after: a scan input)     0.11       0.04
============================================ ========== ==========

The new worst setup paths are ``u_trigger_queue.u_fifo.head_entry[28]``
(0.01 ns) and ``g_bank[4].u_match_bank.out_data[16]`` (0.02 ns). The trial's
database was not signed off, and ``shift`` and ``capture`` were not timed
on it: the stage must go into the flow, and the block through sign-off,
before these figures count. At about 0.1 ns a buffer from 2.617 ns, its three
buffers also put ``over_age``'s clock pin some 0.15 ns past ``clk_core``'s
latest (2.770 ns), a skew of about 0.58 ns against the 0.5 ns target; the
stage below bounds that. Unlike the full ECO's 200,000 violations above,
this change (5 new cells, nothing moved) routed as cleanly as the scattered
reroutes did.

Excerpts of the finished block's reports (sign-off's verdict lines, ``make
clock-check``, the flow's last timing report and the own checks) are in
``runs/r9_reports.txt``; the layout picture is ``runs/layout_r9_routed.png``.

Routed ECO stage
----------------

The trial above became a flow stage, ``6_4_routed_eco`` (``flow/lib/routed_eco.tcl``),
between the last ECO round and the final views. It reads the round's routed
block with its extraction for both corners, and first reads, from a timing
run of each of ``shift`` and ``capture`` on the same block
(``flow/lib/mode_probe.tcl``), every register's setup and hold at its inputs
and on the paths that it launches, since the stage itself times ``func``.
It then:

1. puts ``sg13g2_buf_2`` buffers on the clock pin of each register that
   misses setup by less than 0.05 ns in its own clock, one at a time, each
   judged by the delay that it adds at the pin (the slow corner's for setup
   and skew, the fast corner's for hold in every mode), while the pin stays
   0.05 ns inside the clock's skew and insertion targets measured from its
   earliest pin;
2. moves the clock pin of each register that launches a path still under
   the target from its leaf buffer's output to that buffer's input (one
   tree level earlier), where the register's own setup, the hold of the
   paths that it launches in every mode and the skew target have room;
3. sizes and buffers on the extracted wires (registers, buffer removal and
   pin swaps left out), then repairs hold;
4. legalizes the new and resized cells with every other cell locked, routes
   only the changed nets (every other net's wires and global-route guides
   kept), repairs antennas, fills and stops on any net without a wire.

Each attempt ran on R9's second-round block (``6_3_eco``, in a copy of the
build folder from the third row on, so that the earlier result stayed
whole):

.. list-table::
   :header-rows: 1
   :widths: 14 42 24 20

   * - Commit
     - Stage as committed
     - Estimate before routing
     - Routed (own extraction)
   * - 62cc8fd
     - useful skew only, bounded by the clock's latest pin: one buffer on ``over_age``, none on ``out_data[20]``
     - -0.121 ns
     - -0.121 ns, 2 endpoints
   * - 4b799ca, f4d5033, aea8334
     - sizing first (with pin swaps, then without, then before any legalization), then skew
     - OpenROAD stopped (signal 11 in ``grt::GlobalRouter::addDirtyNet``) at the first pin swap, then at the first resize
     - \-
   * - bae46b3, 9365d90
     - skew, then sizing and buffering after a hold repair; then with every guide taken out
     - stopped: RSZ-0074, buffer trees built from global routes
     - \-
   * - dc7df33
     - skew, then sizing and buffering
     - 0.021 ns
     - **-0.030 ns**, 1 endpoint
   * - d034d7c
     - and critical sinks moved past buffer runs, each move timed with ``est::estimate_parasitic_net``
     - every trial read worse (-0.34 to -0.56 ns); stopped before routing
     - \-
   * - 7c09b63
     - the same moves, not timed (taken out again in 66967f7)
     - 0.032 ns
     - -0.040 ns
   * - 9c6f1c4
     - skew, launching registers advanced, sizing and buffering
     - 0.087 ns
     - **0.066 ns**

Trials outside make on the same block found the causes. A resize as the
session's first netlist change stopped OpenROAD, and did not after an
``insert_buffer`` or a hold repair; after a hold repair, the resizer built
its buffer trees from global routes (RSZ-0074), with the guides in the
database or taken out. So the stage lets the resizer work only after a
skew buffer has gone in, and stops with an error where none does. The
first skew-only stage stopped ``over_age`` at one buffer because its pin
then sat within 0.05 ns of ``clk_core``'s latest; the skew target bounds
it instead. With the skew target as the bound, ``over_age``'s pin
(2.723 ns after one buffer) still had no room for a second, and on the
routed block of commit dc7df33 ``out_data[20]``'s pin came out at
2.811 ns, 0.061 ns later than the stage's estimate, with ``clk_core`` skew
at 0.4729 ns against the 0.5 ns target. Moving ``over_age``'s first gate
ahead of the four ``sg13g2_buf_16`` behind ``now_bunch[2]`` read worse once
routed. What closed it is the launch side: ``now_bunch[2]`` had 3.39 ns of
setup on its own input and 0.437 ns of hold on the paths it launches, and
one tree level earlier (0.147 ns at the slow corner) cost it neither.

Commit 9c6f1c4's stage (10 threads, 14 minutes; commit 000e741 changes only
a comment of its script) advanced three launching
registers (``u_trigger_queue.now_bunch[2]``,
``g_bank[4].u_match_bank.read_pointer[22]`` and
``g_hit_reset_copy[1].u_copy.copy``), put four skew buffers in, and its
repair added 7 buffers; 26 nets were routed again, the router took them
from 156 violations to 0, and no net was over the antenna ratio. On its own
extraction: ``clk_core`` 0.066 ns (``now_bunch[0]`` to ``over_age``), hold
0.112 ns at the fast corner in ``func``; the timing runs after it read
``shift`` 3.36 ns and 0.10 ns, ``capture`` 0.07 ns and 0.11 ns.

Sign-off on the finished block (``make finish`` and ``make views`` after the
stage, then three runs of the ``signoff`` command from commit 000e741's tree
on that build, 12 jobs): the full run gave SIGNOFF PASS (31 checks; frozen,
levels and faults not applicable; DRC 3 of 3 decks in 49 minutes): setup
0.066 ns in ``func`` and ``capture`` at the slow corner (2.028 ns typical,
2.361 ns fast), 3.357 ns in ``shift``; hold 0.102 ns (``shift``, fast
corner); IR drop 0.118% on VDD and 0.074% on VSS; 122.0 mW. A run of every
check but DRC with ``--record`` wrote ``runs/signoff.csv``. The release run
(``--release``) passed 30 checks and failed ``mutants``: at a release only
the design's own bench counts, and it catches 25 of 30 mutants (83.3%, at
least 85%). The five it misses are caught by the extra benches: 0
(``match_bank``'s ``current_fix`` stuck at 1) by the coverage bench's
SEC-DED test, 20 (``reset_stop``'s ``core_stopped`` never reset) by its
``core_stop`` test, where 5 events go out again without a trigger, and 16,
24 and 26 (the clock controllers) by the scan bench.

``make clock-check`` passes every part: ``clk_core`` 2.8107 ns and 0.4723 ns,
``clk_hit`` 2.1813 ns and 0.3383 ns, utilization 53.8% (81,735 cells,
1,361,205 um2). The project's other own checks pass; ``scan-sim`` and its
failing input first failed for a report that the copy of the build folder
lacked (``reports/scan_chains.rpt``, written at global placement) and
passed once it was copied from R9's. ``make views`` wrote the abstract and
the six timing models now under ``views/``. Report excerpts are in
``runs/r9_routed_eco_reports.txt``; the layout picture
(``runs/layout_r9_routed.png``) is this block's.

Keeping the routed wires in the ECO
-----------------------------------

An ECO that routes only the changed nets would keep the extraction that its
repair reads. Trials on R9's databases, 3 threads, each stopped once its
router's first iteration showed the outcome:

============================================================= ===============================
Trial                                                         Router's first iteration
============================================================= ===============================
``6_1_fill`` read in a new session, no change                 0 violations
the same with the fillers removed                             0 violations
``6_1_fill``, wires of 528 nets removed (every 150th net),    134 violations at 40%
their guides kept
round 1's repair on ``6_2_eco_shift`` (3,198 changed nets),   stopped with DRT-1010 on 30 kept
incremental global route opened before the repair             nets (a non-orthogonal Metal2
                                                              step at the SRAMs' pin edges)
the same, with the 3,313 nets on SRAM pins or ports routed    208,641 at 30%, 400,216 at 60%
again
the same, new guides only for the 6,512 nets without wires,   209,241 at 30%
every other net's own guides put back
``6_1_fill``, wires of the 3,437 nets on SRAM pins or ports   1,122 after the iteration
removed, their guides kept
============================================================= ===============================

The router reads a routed block back cleanly and reroutes a scattered set of
nets in it, the SRAM and port nets too, with 134 to 1,122 violations in its
first iteration. After the ECO's repair it counts 200,000: the cause lies in what the
repair changes (moved, resized and new cells under kept wires), and is not
yet settled. The ECO round therefore still routes every net again.
