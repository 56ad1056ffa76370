Run R13: release 1.0 from an empty build folder, the ECO's start
================================================================

Run R13 builds release 1.0's block again from an empty build folder, at
12 threads, in a fresh clone at commit d45d9d8:
``make THREADS=12 ECO_ROUNDS=2 build/fretsaw_trm/6_final.gds``, started at
15:57 on 27 December. R11 had repeated R10 at every saved stage through the
final database, but its build folder went with its machine before sign-off
ran on it, and R12's with it. Commits after d45d9d8 change no RTL,
constraint, base flow script or setup file, so R13 builds release 1.0's
sources. Its finished block is the start of the ECO with the chip identifier
and the four repairs.

Stages
------

=================================== ================================ ================================
Stage                               R10 and R11                      R13
=================================== ================================ ================================
Synthesis (``1_synth.v``)           md5                              byte-identical (15:58)
                                    c7d1d88eaf9294d6cfdff3d1525f47de
Floorplan, placement, trees,        md5 7d261ea5..., 6acd8879...,    byte-identical, every one
global route (``2_floorplan`` to    5c53a1aa..., 7c40ef3a...,        (global route at 16:35)
``5_1_grt``)                        1a4493a0..., 5ad3fb3d...
Detailed routing                    md5                              byte-identical (17:47, 1 h 12 min)
(``5_2_route_unrepaired``)          f403000f8179822a075b41775d5906e2
Antenna rounds (``5_2_route``)      md5                              byte-identical (20:18)
                                    060eba02b41d5cd69ef560128e9c1382
Fill (``6_1_fill``)                 md5                              byte-identical (20:19)
                                    df3c58b053043ff038267a6f1c43c28c
First ECO round's shift repair      md5                              byte-identical (20:21)
(``6_2_eco_shift``)                 a89529357043d99b9857187f0dca470a
First ECO round's functional        md5                              byte-identical (23:30 on 27
repair (``6_2_eco``)                c360aae96acf38c97563d48155154b93 December, 2 h 33 min from the
                                                                     restart)
Second ECO round's shift repair     md5                              byte-identical (23:34)
(``6_3_eco_shift``)                 bd023dae2b4e0c4594e5d7d23f8204c4
Second ECO round's functional       md5                              byte-identical (01:47 on 28
repair (``6_3_eco``)                91ae2bb23c1d7bc323a2ff8c961a4d07 December, 2 h 13 min)
Routed ECO stage                    md5                              byte-identical (02:03)
(``6_4_routed_eco``)                23c0d959f12f1789cb48b15aaedaaac1
Final database and netlist          md5                              byte-identical (02:06); GDS
(``6_final``)                       15ab6d5d5eaf4e8ca947794063bc2d4f written at 02:08
                                    (odb), md5
                                    b518a36b236d44e90225e68a011624c8
                                    (netlist)
=================================== ================================ ================================

Its antenna rounds found 148, 15 and 4 nets over the ratio and inserted 316,
36 and 4 diodes, as R9's, R10's and R11's did. They took 2 h 31 min, while
runs E2a, E2b and E2c and the checks of the ECO shared the machine.

Run E2a put the ECO's patch on a copy of R13's ``4_2_cts_shift.odb``
(``e2a_patch.rst``).

The session that started R13 stopped during the first ECO round's
functional repair, which ended that stage. The next session started the same
make again (``make THREADS=12 ECO_ROUNDS=2 build/fretsaw_trm/6_final.gds`` in
the same clone, at 20:57 on 27 December), which went on from the saved
``6_2_eco_shift.odb``. Every stage from there repeated R10's database byte
for byte, so R13's finished block is release 1.0's, R10's, and the ECO runs
on it (``e3_eco1.rst``).

Views and checks
----------------

``make views`` on R13's block, in the ECO's checkout, wrote an abstract
and six Liberty models equal byte for byte to the committed ones in
``views/``. Every own check in ``make signoff``'s list then passed on R13's
build, run one by one from 02:35 to 03:02 on 28 December: ``clock-check``
and its fault run, ``scan-sim``, the OCC simulations on the RTL, the
netlist and with routed delays, ``crossings-table``, ``fifo-race``,
``xprop``, ``latency``, ``latency-netlist``, ``views``, ``views-fault`` and
``pin-table-fault``, each fault run failing as it must.

A whole ``signoff`` run of ``signoff/fretsaw_trm.toml`` on the same build
(3 jobs, signoff 1.6d) started at 02:35. When this record was written, 26
checks had given a result: 25 passed, DRC among them (3 of 3 decks), and
``rtl`` failed::

   FAIL  rtl          4 of 6 items passed, 4885 s
         fail registers: 3183 of 10351 registers' next states differ from the RTL: g_bank[0].u_match_bank.pending, ...
         fail macros: 80 of 2772 macro inputs differ from the RTL: g_bank[7].u_ring_buffer.u_sram.u_macro/A_MEN, ...
         note: 153 registers of the RTL have no partner: u_trigger_queue.u_fifo.after_select[1], ...
         note: 80 registers of the final netlist have no partner: g_bank[0].u_bank_stage.u_fifo.head_select[0], ...

R10's sign-off passed the same check on the same databases with 7 of 7
items (``r10_reports.txt``). The run went on to its verdict, SIGNOFF FAIL
with 30 checks passed and ``rtl`` failed. Its ``rtl`` folder holds two
readings of the RTL, the second an hour after the first and with Yosys's
coarse optimisation, which merges and renames registers, and 3,175 of the
3,564 points that it lists are registers without a partner.

The same check alone (``--only rtl``, signoff 1.6d, 05:20 on 28 December)
passed on the same build in 159 s, with the RTL read once::

   PASS  rtl          7 of 7 items passed
         note: not a full proof: 40 of 34030 compare points rest on 20000 random cycles (u_derandomizer.stage_head[0][28], ...)

Why the whole run read the RTL a second time was not found. The release
run that followed, from a clean checkout at a43e13f with the locked
files beside it (3 jobs, 36 minutes), passed every check, ``rtl`` among
them (7 of 7 items, 1,693 s into the run)::

   PASS  lvs          10 of 10 items passed, 1232 s
   PASS  drc          3 of 3 items passed, 1356 s
   PASS  slack        51 of 51 items passed, 1603 s
   PASS  rtl          7 of 7 items passed, 1693 s
   PASS  mutants      2 of 2 items passed, 2008 s
   figures: ... setup_slack_ns=0.059853 hold_slack_ns=0.10368 ...
   SIGNOFF PASS fretsaw_trm: 31 passed; not applicable: frozen, levels, faults

So release 1.0's block, rebuilt from an empty build folder in R13, is signed
off again under signoff 1.6d.
