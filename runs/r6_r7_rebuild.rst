Runs R6 and R7: a clean rebuild, and ECO rounds that left nets unrouted
=======================================================================

Run R6 rebuilt the block from synthesis at commit 5b0bf09 (12 threads) and
was stopped after placement. Run R7 rebuilt it at commit 016ee73 (12
threads). Its stages up to fill equal what a clean checkout of any commit
from 016ee73 to 27e6da1 builds, since those commits change only the ECO
scripts, make's rules, the tests and the documents; its ECO stages ran the scripts that
were committed while it routed, as section Run R7 lists.

Registered window bases (R6)
----------------------------

Commit 075bc13 registered the time less each window shift from the next
value of the time, so that the age and wait rules took one subtraction each.
The next value is the Gray-to-binary conversion of the synchronized time,
and R6's placement put that conversion and a 24-bit subtraction into one
``clk_core`` cycle:

.. code-block:: text

   Startpoint: u_trigger_queue.u_time_sync.stage2[20]$_DFF_PN0_
   Endpoint: u_match_control.end_base[23]$_DFF_PN0_
        2    0.01    0.07    0.08    6.32 ^ _51186_/Y (sg13g2_nand2_2)
                                     -1.13   slack (VIOLATED)

The carry runs through 45 cells. Without the bases, R5's placement had read
-0.410 ns on the age and wait rules, so commit 016ee73 takes them back and R6
was stopped.

=================== ============ ============ ==============
Placement           Cells        Cell area    clk_core
                                 (um2)        WNS/TNS (ns)
=================== ============ ============ ==============
R5 (558b283)        72,222       1,197,362    -0.410/-0.68
R6 (5b0bf09)        74,781       1,236,842    -1.133/-8.17
R7 (016ee73)        74,450       1,232,560    -0.051/-0.08
=================== ============ ============ ==============

ECO rounds
----------

R5's first ECO round routed every net again from a fresh global route. Its
report at the end of the round read ``clk_core`` at -0.228 ns, but that
report timed the unchanged nets on the extraction from before the round and
the new ones on placement estimates. The extraction of the round's own
routes, read when its second round started, gave -1.126 ns and a TNS of
-34.9 ns. A two-pin net of ``g_bank[4]``'s write address that had been
routed at 153 um came back at 413 um, and its ``sg13g2_nand4_1`` drove
0.106 pF with a 1.89 ns slew. The round had also removed every antenna diode
before extracting, so the extraction named 1,000 and more removed pins
(STA-1645).

Commit ddc7fa8 made the rounds keep every unchanged net's global route:

- The shift round legalizes with unchanged cells locked and removes the
  wires of the nets it changed.
- The functional round keeps the diodes, times the unchanged nets on their
  extraction, repairs, legalizes with unchanged cells locked, and lists the
  nets that the repair changed (new nets, nets whose pins changed, the nets
  of new, resized or moved cells) for an incremental global route, started
  after the repair, since removing a buffer chain stopped it while running
  (GRT-0703).
- Detailed routing then routes every net again along the global routes.
  Kept detailed wires had stopped the router at the SRAMs' and the ports'
  off-grid pins (DRT-1010, at ``B_DOUT`` pins and ``link_data[0]``).
- Antennas are repaired on the detailed routes, since repair_antennas takes
  no incremental global route (GRT-0045).
- The round reports on its own extraction.

The clock trim delayed whole leaves by their earliest pin, and in R5's first
round made a trimmed leaf the latest (skew 0.795 ns). It now delays a leaf
only where its latest pin stays within the clock's latest and every path
that its registers launch keeps the 0.37 ns in setup slack, in one round.
Removing the repair's buffer chains is undone by a buffered repair where it
cost slack.

A trial of the new rounds ran on R5's routed database (``6_1_fill``, commit
558b283's RTL; 3 threads, detailed routing at 8):

======================================== ================== ==================
Figure                                   R5's own round     Trial on R5
======================================== ================== ==================
Nets routed globally again               every net          4,897
``clk_core`` at the round's end, report  -0.228 ns          \-
``clk_core``, extraction of the round    -1.126 / -34.9 ns  -0.407 / -0.41 ns
Estimate after the repair                -0.39 ns           -0.39 ns
Route violations                         0                  0
Antenna nets after routing               22, 0 after 1      9, 0 after 1
Signal nets without a wire               0                  1,929
======================================== ================== ==================

The trial's routed figure is not a result: the incremental global route in a
new session starts from no route at all (``startIncremental`` builds an empty
router), and routed none of the repair's new nets, so 1,929 nets had no wire
and were timed without one. The router counts no violation for a net that
it never routes. This was found only by sign-off's parasitics and routing
checks on R7 (below), after R7 had run both rounds this way. The rounds now
route every net from a new global route again, keep the diodes, the locked
legalization, the new trim and the report on their own extraction, and stop
on any signal net without a wire (``eco_check_routed``, seen to fail on R7's
final database with 2,172 nets and to pass on R5's routed one).

Run R7
------

R7 rebuilt the block from synthesis with 12 threads. Its first ECO round ran
commit 70c89c8's ``eco.tcl``, which still took the repair's buffer chains
off, and its second round ran commit 27e6da1's, which keeps them. Since the
first round's database predates the change, make would build that round
again from a clean checkout of 27e6da1; R7 kept it (its files were touched
so that make went on with the second round), so R7 is not a clean build of
one commit from its ECO on.

=================== ======== ============ ============== ============== ===========
Stage               Cells    Cell area    clk_core       clk_hit        Utilization
                             (um2)        WNS/TNS (ns)   WNS/TNS (ns)
=================== ======== ============ ============== ============== ===========
Synthesis           56,823   924,751      \-             \-             43.3%
Placement           74,450   1,232,560    -0.051/-0.08   met            50.7%
Trees, repaired     79,030   1,325,231    -0.326/-18.7   met            52.9%
Global route        79,861   1,334,139    -2.257/-41.1   met            53.2%
First ECO round     82,252   1,368,607    -0.477/-19.8   -0.391/-3.03   54.0%
Second ECO round    83,358   1,382,310    -0.813/-14.2   met            54.3%
=================== ======== ============ ============== ============== ===========

Synthesis counts cells without the mapper's 4,307 buffers, and its
utilization takes the same core. The ECO rows are each round's report on its
own extraction; routing ended each time with no violation, and antennas
cleared in one round (14 and 2 nets), but both rounds left nets that were
never routed, so these figures time an open block (see ECO rounds above).

Global route. The stage's repair read -0.618 ns, then took three chains of
101 buffers off the Gray-to-binary conversion of the time and its long first
net, and read -1.999 ns with no buffering allowed to mend it:

.. code-block:: text

   Buffer chains: 3 of 4 or more, 101 buffers removed
       final |       0 |      18 |      239 |      0 |    50 |    +0.0% |   -1.729 |      -42.1 |       -8.5 |     39 | u_trigger_queue.now_bunch\[0\]$_DFF_PN0_/D

The first ECO round started from -2.16 ns on the routed wires. The stage now
repairs with buffers again where removing the chains costs slack (commit
36bdbe1, after R7).

First ECO round. Removing the chains merged nets that kept the extraction
of one of their pieces, so no repair saw their load. The first round's
routed report read ``clk_hit`` at -0.391 ns through an ``sg13g2_inv_1`` of
``u_trigger_queue.event_number[9]`` that drove 0.47 pF (2.97 ns of slew).
The second round keeps the chains.

Second ECO round. Its repair estimated -0.636 ns, and its routed report read
-0.813 ns. The worst endpoints are ``u_trigger_queue.now_bunch``: synthesis
maps the five-level suffix XOR of the Gray-to-binary conversion into a chain
of 20 XOR gates (about 0.33 ns each), which leaves no room in one
``clk_core`` cycle once the routed wires are in. Keeping the suffix tree
through mapping is the next fix. The age and wait rules, 6.5 ns of logic
through a three-operand subtraction and the age compare, follow.

The final layout (``runs/layout_r7_routed.png``, from the flow's picture of
``6_final``) shows the densest horizontal wiring in the top arm's right
half, between row 2 and the hit band.

.. image:: layout_r7_routed.png
   :width: 560
   :alt: routed layout of run R7

Clocks and utilization
----------------------

``make clock-check`` on the final database (slow corner, extracted wires):

=========================== ============== ============== =========
Figure                      R3             R7             Limit
=========================== ============== ============== =========
``clk_hit`` insertion       2.354 ns       2.3442 ns      2.7 ns
``clk_hit`` skew            0.411 ns       0.4022 ns      0.5 ns
``clk_core`` insertion      3.5005 ns      3.1784 ns      3.5 ns
``clk_core`` skew           0.462 ns       0.5689 ns      0.5 ns
Utilization                 52.5%          54.3%          52%, 2 points
=========================== ============== ============== =========

These clock figures are not results: 913 of the nets without a wire are
the outputs of the ECO's trim buffers, timed without their wires, so the
trimmed leaves read early. In the second round 37 early leaves were left
untrimmed because their registers launch paths with less than the trim's
0.37 ns of slack, and the earliest pin
(``u_count_uncorrected.bits_register[1]``) arrives at 2.609 ns against
3.178 ns. Utilization misses since the repairs of the failing paths added
cells (83,358 against R3's 78,397); it does not depend on the wires.

Sign-off
--------

``make signoff`` ran ``signoff`` on R7's final database (12 jobs). Its
verdict was SIGNOFF FAIL: 21 checks passed, crossings, routing, antenna, LVS,
parasitics and record failed, and slack and electrical stayed open. The
checks that read the layout judge an open block:

========================= ======= ==============================================
Check                     Verdict Item
========================= ======= ==============================================
routing                   FAIL    2,172 of 82,687 signal nets open
parasitics                FAIL    2,172 of 82,684 loaded nets without parasitics,
                                  each corner
lvs                       FAIL    2,172 opens
slack                     OPEN    setup -0.813 ns, stage2[20] of the time
                                  synchronizer to ``now_bunch[0]``, 67 endpoints
electrical                OPEN    5 pins over the slew limit, 2 over 300 fF in
                                  ``shift``, on the routed scan-enable tree
crossings                 FAIL    4 chain ends in ``clk_hit`` registers that
                                  reach ``scan_out`` ports timed on ``clk_core``
                                  in ``func`` (12 in ``capture``), and the
                                  trigger queue's top write-pointer bit
antenna                   FAIL    nothing fails under the pending row
ir                        PASS    VDD 0.04% (0.525 mV), VSS 0.12% (1.44 mV),
                                  against R3's 0.07% and 1.60%
drc                       PASS    3 of 3 items, 47 minutes
record                    FAIL    11 of 18 figures within 2% of R3's in
                                  ``runs/signoff.csv``
goals                     PASS    die area within 5.7 mm2
========================= ======= ==============================================

The crossing of the trigger queue's top pointer bit moved: the top bits of
the Gray and binary pointers are equal, and synthesis kept the binary
register in R3 but not in R7, so ``make crossings-table`` also fails on its
row "Trigger queue write pointer, top bit". Both the table and the sign-off
configuration name one of the two registers and must take either.

Not run or not judged
---------------------

The hand-off views of R7 were built by ``make views``, but an open block
gives no abstract to commit, so no view is committed and ``[[rebuilt]]``
lists none. No ECO round with the routing of commit 1ab8bb9 has run.
