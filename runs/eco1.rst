Run E1: the chip identifier ECO on release 1.0's block
======================================================

Run E1 applies the first functional ECO (*fretsaw-TRM plan*, section First
ECO) to run R10's finished block, the database of release 1.0, with
``make eco1-finish`` at 4 threads. The patched RTL was synthesized with the
flow's settings, the changed cones were copied into a copy of the routed
block, and only the changed nets were routed again. R11, the rebuild of
release 1.0 from an empty build folder, had not finished when E1 ran, so E1's
base is R10's ``6_final.odb`` (R10's antenna rounds and fill are R9's
databases, ``runs/r10_rebuild.rst``). The ECO runs again on R11's block once
that is finished.

Patch
-----

The patched synthesis has 10,333 flip-flops, 18 more than release 1.0's.
Synthesis maps the whole block afresh, so 2,669 register inputs of the
patched netlist have another structure than in release 1.0's netlist, in
units the change does not reach (the window arithmetic of the matchers among
them). The patch therefore takes its endpoints from the registers that the
change adds, and the equivalence check of sign-off holds the result to the
patched synthesis::

   ECO patch: 18 new registers
   ECO patch: 48 endpoints change
   ECO patch: 203 gates copied, 19 base nets reused
   ECO patch: 12 new registers placed beside the other bits of their bus
   ECO patch: new cells placed in free sites, 125.1 um from their anchor at most, 9.9 um median
   ECO patch: 14 buffers feed new inputs from base signals with several new loads
   ECO patch: 6 registers of core_clock stitched ahead of u_match_control.window_width_out\[6\]$_DFFE_PN0P_
   ECO patch: 12 registers of register_clock stitched ahead of u_ahb_regs.channel_enable\[2\]$_DFFE_PN0P_
   ECO patch: 241 cells added (203 gates, 18 registers, 6 tie cells, 14 buffers), 12 base pins moved, 112 base cells left without a load

The rows around ``u_ahb_regs`` are full, so the new registers stand 50 to
112 um from the middle of their buses, in the nearest gaps wide enough for a
scan flip-flop. They are on ``hclk`` (20 ns) and on ``clk_core`` as static
settings, and join the nearest clock leaf with room after they are placed.

Two faults of the stage's first runs were mended before this run:

* Legalization chose the places only after the patch had joined each cell to
  its clock leaf and base nets, and moved the new registers up to 160 um from
  the nets that they had taken. The patch now places every cell in a free row
  gap itself and joins the nets afterwards.
* ``repair_design`` stopped on a base net that had taken several new loads
  and whose base loads are held (``RSZ-3006``, ``u_ahb_regs.data_address[3]``).
  A base signal with several new loads now feeds them through one new
  buffer, so its base net takes a single load more.

Repair and routing
------------------

=================================== ============ ===============================================
Session                             Time         Result
=================================== ============ ===============================================
Patch (``patch_netlist.py``)        1 min        241 cells, 438 nets of the patch
Repair in ``shift``                 3 min        no change: the new scan links keep hold
Repair in ``func``, then routing    29 min       12 new cells resized and 27 buffers on 18
of the changed nets                              nets (23 slew and 7 fanout misses on
                                                 placement estimates), no base cell resized;
                                                 465 nets routed, 0 violations, 1 antenna
                                                 net, which one diode repaired
=================================== ============ ===============================================

Sign-off on the ECO block
-------------------------

Five separate runs of ``signoff`` on ``signoff/fretsaw_trm_eco1.toml`` judged E1's
block:

* every check but coverage, mutants, drc, rebuilt and record (``--only``,
  4 jobs): 26 passed, lock among them, and ``frozen`` failed on its first except pattern
  (``eco1_*``, which matched no change, since added cells break no kept
  item);
* with that pattern taken out, ``--only frozen,goals``: frozen passed
  (7 of 7 items) and the ECO's three goals with it;
* the recording run, every check but lock, drc and rebuilt (``--record``,
  4 jobs): 28 passed, among them frozen, goals (5 of 5), coverage and
  mutants, and it wrote the ECO's rows of ``runs/signoff.csv``;
* ``--only rebuilt`` with ``views/eco1`` committed: passed (7 of 7);
* ``--only drc`` (2 jobs, 1 h 52 min): passed, 3 of 3 decks, the SRAMs as
  black boxes and density not checked, as for the base.

A whole run of the configuration followed on the same block (6 jobs,
57 minutes, DRC 3 of 3 decks in 56 of them) and gave SIGNOFF PASS: 32
checks passed, levels and faults not applicable, record within 2% of the
recorded figures. The release run (``--release``, 8 jobs,
the kit's main DRC deck alone at this size, coverage and mutants by the
design's own bench alone) then gave SIGNOFF PASS with 32 checks too: 98.4%
of lines and 97.7% of branches, 26 of 30 mutants and 16 of 20 in control
logic, the survivors being release 1.0's eight (0, 16, 24, 26, 93, 96, 98
and 110). Both are sign-offs of E1's block, whose base is R10's database; release 1.1 still needs the ECO on R11's base and both levels'
``make signoff`` from a clean checkout and an empty build folder.

Coverage on the patched sources reached 100% of lines and branches with
every bench, and 98.4% and 97.7% with the design's own bench alone;
mutants: 30 of 30 and 18 of 20 in control logic with every bench, 26 of 30
and 16 of 20 with the design's own bench alone.

========================== ============== ============== ==============
Figure                     Release 1.0    E1             ECO goal
                           (R10)
========================== ============== ============== ==============
Setup slack, every mode    0.060 ns       0.047 ns       0 ns
Hold slack, every mode     0.104 ns       0.104 ns       0 ns
Cells added                \-             268            300
Cells moved or removed     \-             0              0
Cells resized              \-             0              \-
Nets rerouted              \-             629            700
Cell area                  1,361,123 um2  1,364,601 um2  \-
Power, workload            122.0 mW       122.1 mW       \-
========================== ============== ============== ==============

Equivalence of the final netlist to the patched synthesis, the random-cycle
comparison with the patched RTL, gate-level simulation, crossings,
structure, electrical limits, clock trees, routing, antennas, IR drop and
LVS all passed. The worst setup path is now
``g_bank[4].u_match_bank.read_word[12]`` to ``queue_entry[98]``, in the
matcher box under bank 4's SRAM, at 0.047 ns against 0.071 ns on release
1.0's block (OpenSTA on both databases with their extraction, slow corner).
Its launch clock comes 8.7 ps later, from ``clkbuf_4_15_0_core_clock_regs``
on: a new ``clk_core`` register joined a leaf below the same
``clkbuf_3_7_0`` branch, whose wires were routed again. The data path loses
15 ps more, 10 ps of it at ``cell_231812`` (``sg13g2_nand3_1``), whose
neighbouring wires the router moved while it routed the new nets. Release
1.0's worst path, ``window_start[0]`` to ``reference_end[13]``, keeps its
0.060 ns.

.. image:: layout_e1_cells.png
   :width: 480
   :alt: the ECO's new cells highlighted on the finished block, formatter above bank 4's SRAM and AHB registers below it

The new cells stand in two groups (``reports/eco1_cells.png``): the header
multiplexer beside the formatter, above bank 4's SRAM, and the register,
transfer and read cones beside the AHB registers below it.

The changed wires lie on Metal2 to Metal5 (598, 601, 436 and 189 nets) and
on TopMetal1 for one net, with their vias (``reports/eco1_changes.txt``).
The new cells change the device layers in the sites that they take from the
fill.

What was not run
----------------

* No run has yet built the ECO on R11's base.

A second run, E1b, built every ECO stage again in a fresh clone at commit
4f12400 from the sources (``make eco1-finish``, 4 threads), beside links to
the same base files. Its patched synthesis, patch database, ECO database,
final database and netlist are byte-identical to E1's (``6_final.odb`` md5
1ee8d8e768dc89a06ecab0019af88214, ``6_final.v`` 2b3a4e8a202ff38d03d81c08ba32901d),
so the stage repeats exactly at a fixed thread count.

A third run, E1c, built the ECO stages once more in a fresh clone at commit
f44bb2f, at 12 threads (the thread count of ``make signoff`` in the release
runs), beside links to R10's base files. Its patch, shift, ECO and final
databases and netlist are byte-identical to E1's at 4 threads
(``6_5_eco1_patch.odb`` c309e20a324c1404f2bb054b414ce49f,
``6_5_eco1_shift.odb`` 68117a8bd2d207298067891da64c81ab, ``6_final.odb``
1ee8d8e768dc89a06ecab0019af88214, ``6_final.v``
2b3a4e8a202ff38d03d81c08ba32901d). The stage took 22 minutes from the
patched synthesis's JSON to the final database. The thread count therefore
does not change the ECO block, and the committed ECO views stand for a
rebuild at 12 threads.
