Run E5: the ECO with the exchange's synchronized clear
======================================================

E5 is the first layout of the ECO patch of commit 3858f27, which adds to the
chip identifier and the four repairs the clear of the settings exchange's
``hclk`` side on ``run_n`` (*fretsaw-TRM plan*, section First ECO). It ran
``make eco1-finish`` at commit 8425c91 on R13's finished block, at 4 threads,
with the same ECO scripts as run E4, and then the fanout stage and final
stages of commit a28707d on that build. An earlier try was stopped in the
functional stage's detailed route, and its databases were not kept.

Patch and functional stages
---------------------------

The patch stage found the clear as a change of the reset pins of the base
registers that now clear on ``run_n`` and of the transfer registers' load
condition, and added the two registers of ``run_n``'s synchronizer:

=============================== ============= =============
Patch stage                     E4            E5
=============================== ============= =============
Cells added                     279           286
Registers among them            36            38
Buffers among them              46            44
Base pins moved                 282           361
Base cells left without a load  76            91
=============================== ============= =============

The shift stage left setup at 3.41 ns and hold at 0.10 ns. In the functional
stage ``repair_design`` stopped at ``eco1_net_1``, which is ``run_n``::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_ahb_regs.u_hit_acknowledge_sync.stage2$_DFF_PN0_/RESET_B' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net eco1_net_1
   Functional ECO: repair_design stopped: RSZ-3006

Timing repair then changed 176 nets, the legalizer moved new cells 53.0 um at
most, and before routing the stage read 0.06 ns of setup and 0.10 ns of hold.
It routed 782 nets (E4: 731), 18 of which had detoured in the global route and
took their pins' box as guides.

Detailed route
--------------

The detailed route reached no violations, but took 2 h 25 min against E4's
17 minutes:

==================== ============== ===============
Iterations           Violations     Time
==================== ============== ===============
0 to 3, optimization 5,269 to 58    about 12 min
4 to 6, guide tiles  58 to 39       26, 23, 24 min
7 to 21              39 to 0        about 60 min
==================== ============== ===============

In each guide-tile iteration a single worker ran for over 20 minutes on one
thread. A copy of the functional stage at the same commit, stopped after the
fourth iteration with the router's report after each iteration, placed 41 of
the 58 violations after the third in the box from (2,280, 1,350) to
(2,460, 1,400) um, along the pin edge of bank 4's SRAM, 17 of them shorts of
``eco1_net_98``, one of the nets guided over its pins' box. A guide-tile
worker covers the union of the guides of the nets in a violation, and there
those guides are pins' boxes in the most crowded part of the block. A second copy
that guided those nets along a spine through their pins (a trunk and a branch
to each pin, five global-route cells wide) still spent 28 minutes in one
stubborn-tile worker and was stopped at 9 violations in its ninth iteration.
It was not adopted.

The antenna stage left 19 nets over the ratio after the functional stage's
repair stopped on a held net (ODB-0373), freed them and added 38 diodes, after
which no net was over the ratio.

Sign-off of the routed block
----------------------------

The recording run of ``signoff/fretsaw_trm_eco1.toml`` (every check but
lock, DRC and ``rebuilt``, 5 jobs) on the antenna stage's block failed two
checks and passed 26::

   FAIL  electrical   19 of 28 items passed, 479 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail nets_rerouted: 1304 (at most 1236)
   SIGNOFF FAIL fretsaw_trm_eco1 (not signed off): 26 passed; failed: electrical, goals; not applicable: levels, faults, record; not run: lock, drc, rebuilt

Slack passed in every mode and corner (setup 0.026 ns, hold 0.101 ns at
the worst), and so did frozen (38 new clock sinks), equivalence, crossings,
LVS, antenna, gatesim and mutants (86.7% and 85.0% by the own bench). The
electrical misses are all ``run_n``: its ``sg13g2_or2_1`` drives 82 loads,
604.8 fF against 300 fF, and 83 clear pins see a slew of 3.745 ns against
2.507 ns at the slow corner. ``make eco1-views`` and ``make eco1-checks``
(15 of 15) passed on that block, but in a build folder that still held the
own checks' outputs of E4's block, so that pass is not counted.

Fanout stage
------------

The electrical misses follow from ``repair_design``'s stop, so a stage was
added after the antenna stage (``flow/eco1/eco1_fanout.tcl``, commit a28707d, *fretsaw-TRM
plan*, section First ECO). It found one output of the ECO's cells over the
fanout limit and gave it a tree of 18 ``sg13g2_buf_4`` buffers, 16 at the
loads and 2 above them, placed with every other cell locked (the furthest
moved 73.7 um in legalization)::

   ECO fanout: eco1_net_1 drives 82 loads from eco1_cell_1
   ECO fanout: eco1_net_1 now drives its loads through 18 buffers
   ECO fanout: 19 nets to route

The detailed route of the 19 nets reached no violations in its fifth
iteration, no net was over the antenna ratio, and the stage's own report
reads no setup miss at either corner, with hold at least 0.101 ns. The ECO's
final report (``make eco1-report``) counts 437 cells added, 38 of them
diodes and 36 ``sg13g2_buf_4``, and 1,338 nets with new or changed wires. The
cells that the ECO added are shown in ``layout_e5_cells.png``.

The hand-off views and own checks of the ECO are made in the ECO's build
folder with the final database held as old, so after the fanout stage
``make eco1-views`` first returned the views of the antenna stage's block
unchanged. The final stage now removes them and the own checks' folder
before it writes a new block, and both were made again.

The release run of ``signoff/fretsaw_trm_eco1.toml`` from a clean checkout
at 4882eaf, with the locked files beside it (6 jobs, 20 minutes), then
passed 31 checks, electrical (28 of 28), DRC (3 of 3 decks), LVS, ``rebuilt``
and record among them, and failed the ECO's goal for nets routed again::

   PASS  electrical   28 of 28 items passed, 320 s
   PASS  slack        51 of 51 items passed, 330 s
   PASS  lvs          10 of 10 items passed, 932 s
   PASS  drc          3 of 3 items passed, 1037 s
   PASS  mutants      2 of 2 items passed, 1162 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail nets_rerouted: 1332 (at most 1236)
   SIGNOFF FAIL fretsaw_trm_eco1 (not signed off): 31 passed; failed: goals; not applicable: levels, faults

Setup slack is 0.026 ns and hold slack 0.101 ns at the worst of every mode
and corner, against E4's 0.045 ns and 0.102 ns. The own bench catches 26 of
30 mutants (86.7%) and 17 of 20 in control logic (85.0%), and covers 98.5% of
the lines and 98.1% of the branches. ``make eco1-views`` wrote the views now
in ``views/eco1``, and ``make eco1-checks`` passed 15 of 15 own checks on this
block, in a fresh folder. The full excerpts are in ``e5_reports.txt``, with
the release run of ``signoff/fretsaw_trm.toml`` on R13's build from a clean
checkout at 8425c91, which passed 31 checks as before.

Goals
-----

The plan derived ``nets_rerouted`` at most 1,236 from the 782 routed nets and
E3's 58% of moved neighbours before this run's detailed route finished. The
21 iterations moved more neighbours: 1,304 nets had changed their wires
after the antenna stage, 67% more than were routed, and 1,332 after the
fanout stage. The goal stays as derived, and the ECO block of E5 is not
signed off while it misses it. Fewer moved neighbours need a detailed route
that settles the crowd along bank 4's SRAM in fewer iterations, which
neither E5 nor the copy with spine guides found.

Unchecked
---------

The spine guides of the second copy were judged on one run stopped at 9
violations, not on a finished route. The recording run's rows of
``signoff.csv`` for the block before the fanout stage were not kept, and no
recording run ran on the final block, so ``signoff.csv`` still holds E4's
rows for the ECO configuration; the release run's record check compared E5's
figures with them and passed. E5 was not repeated from a fresh clone, as E4b
did for E4.
