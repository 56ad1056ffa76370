Run E3: the ECO with the chip identifier and four repairs on R13's block
=========================================================================

Run E3 is ``make THREADS=12 eco1-finish`` on run R13's finished block,
which is release 1.0's (R10's ``6_final.odb`` byte for byte,
``r13_rebuild.rst``), with the patches and scripts of commit 2d94f25, whose
antenna stage was added during the run and ran on its saved functional
stage. It started at 02:08 on 28 December, once R13's GDS was written.
The ECO block came out with a setup miss of 3.229 ns in ``clk_core``, so it
is not signed off.

Patch
-----

The patch gave the same counts as on R13's placed block (run E2a), except
for the base nets that it touches and the base cells that it leaves
without a load::

   ECO patch: 388 endpoints change, 142 of them with no new register in their cone
   ECO patch: 219 endpoints mended by 185 replaced gate inputs
   ECO patch: 23541 register inputs and outputs checked, 0 differ
   ECO patch: 279 cells added (164 gates, 36 registers, 6 tie cells, 46 buffers), 282 base pins moved, 76 base cells left without a load

Repair and routing
------------------

=================================== ========= ==================================================
Stage                               Time      Result
=================================== ========= ==================================================
Patch (``6_5_eco1_patch``)          2 min     279 cells, 636 nets of the patch
Repair in ``shift``                 4 min     no change: 53 endpoints below the 0.15 ns hold
(``6_5_eco1_shift``)                          margin, the worst at 0.081 ns, none below 0
Repair in ``func``, then routing    26 min    32 new cells resized, 95 buffers on 24 nets (28
(``6_5_eco1``)                                slew and 18 fanout misses), no base cell resized;
                                              setup 0.06 ns and hold 0.10 ns on placement
                                              estimates; 731 nets routed, global route left
                                              congestion (GRT-0115), 0 router violations; 25
                                              nets over the antenna ratio, repair stopped
Antenna repair                      18 min    40 diodes in two rounds, 0 nets over the ratio
(``6_5_eco1_antenna``, new)
Final (``6_final``)                 2 min     414 cells added, 1,153 nets with new or changed
                                              wires; ``clk_core`` setup -3.229 ns
=================================== ========= ==================================================

Antenna repair
~~~~~~~~~~~~~~

The functional stage's antenna repair stopped on its first round::

   Antennas: 25 nets over the ratio after routing
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net14115
   Antennas: round 1 undone, the repair stopped: ODB-0373

Twenty-four of the 25 nets are the patch's. ``net14115`` is a base net that
the stage holds: the detailed router moved its wires beside the patch's
nets, as it moves neighbouring nets in every ECO, and it came out over the
ratio. The new stage ``flow/eco1/eco1_antenna.tcl`` frees each net that the
antenna report names, and only those, then runs the shared antenna repair
on the routed block and fills the rows again::

   ECO antennas: 25 nets over the ratio, 1 of them held and now freed
   Antennas: round 1 inserted 39 diodes (0 in fences), 1 nets over the ratio
   Antennas: round 2 inserted 1 diodes (0 in fences), 0 nets over the ratio

Setup
~~~~~

The final report misses setup in ``clk_core`` at the slow corner, with hold
met at both corners:

============== ======== ========== ========== ==========
Clock          Corner   WNS (ns)   TNS (ns)   Hold (ns)
============== ======== ========== ========== ==========
``clk_hit``    slow     0          0          0.238
``clk_hit``    fast     0          0          0.146
``clk_core``   slow     -3.229     -14.763    0.306
``clk_core``   fast     0          0          0.101
``hclk``       slow     0          0          0.462
``hclk``       fast     0          0          0.160
============== ======== ========== ========== ==========

Two endpoints fail, ``g_bank[4].u_match_bank.queue_entry[1]`` and
``out_data[1]``, both from ``read_pointer[22]`` through two of the patch's
cells in the crowded box under bank 4's SRAM::

     1    0.24    3.14    2.36    8.97 ^ eco1_cell_90/Y (sg13g2_a22oi_1)
     4    0.21    1.77    2.68   11.66 v eco1_cell_178/Y (sg13g2_inv_1)
                                -3.23   slack (VIOLATED)

``eco1_cell_90`` stands 124 um from its one load and ``eco1_cell_178``
within 70 um of its four, yet their nets load them with 0.24 and 0.21 pF:
their routed wires are 1,136 and 963 um long, and the net of
``eco1_cell_88``, another of the slew misses, 1,029 um. The placement estimate before routing gave
this path 0.06 ns. The ECO's global route holds every base net to its old
guides and finished with congestion, so these nets were routed on long
detours around the full box. The next endpoint has 0.024 ns.

The final electrical report also lists five slew misses (the nets of
``eco1_cell_90``, ``eco1_cell_88`` and their loads, up to 3.16 ns against
2.51 ns) and seven fanout misses. Five of the seven nets have exactly the
loads that they have in release 1.0's block, whose antenna diodes count as
loads (``wire21261`` drives 6 gates and 18 diodes). The other two gained
diodes in the ECO: the held base net ``net14115`` (``fanout14131``, 8 loads
before and 12 after, four of them the antenna stage's diodes), and the
clock net ``clknet_7_73__leaf_core_clock_regs``, which took the new
register ``u_match_control.now_quarter[6]`` as its eighth load and the
diode ``eco1_ANTENNA_827`` as its ninth.

Sign-off's ``electrical`` check, which counts diodes as capacitance and not
as fanout, finds the 5 slew misses alone, in every mode::

   fail slew/func/slow_1p08V_125C: 5 pins over; worst eco1_cell_178/A 3.158 ns (at most 2.507), eco1_cell_90/Y 3.143 ns (at most 2.507)

What it decided
---------------

* The ECO's antenna repair needs held nets freed where the router moved
  them, so the stage stays in the flow.
* The ECO block is not signed off. Its setup miss, its slew misses and the
  count of nets routed again (1,153 in the ECO's report, against the goal
  of 1,050) are open. The patch's nets need room, or a repair on the routed
  block's own wires. No fix was tried in this run.
* Sign-off's ``frozen``, ``goals``, ``antenna``, ``slack`` and
  ``electrical`` checks ran on the block (``--only``): frozen (7 of 7
  items) and antenna passed, ``cells_added`` (374) and ``cells_moved`` (0)
  met their goals, and slack, ``nets_rerouted`` and slew failed. The whole sign-off runs, the own checks of the ECO
  block and the release runs did not run.
