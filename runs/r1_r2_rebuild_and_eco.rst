R1 and R2: the rebuild from committed files, names, shift balance and the ECO
==========================================================================

The build folders of runs F1 to F8 were lost with their machine, so run R1
rebuilt the block from commit 14e75dc's files (8 threads, ``make finish``),
and run R2 carried the changes that R1's reports called for (8 threads,
commits 2137d41 to e594252, the stages after synthesis started again where a script changed). Both read the same RTL.

What R1 showed
--------------

- **Register names.** ``signoff``'s RTL comparison, run alone on R1's placed
  netlist, could not pair 2,535 registers: synthesis named eight 33-bit
  stage registers of the derandomizer as two of 132 bits (the memory passes
  had merged their write ports into wide words), and named the one-hot
  pointer flops of every FIFO after a rotated alias (``after_select``).
  Synthesis now maps register arrays word by word before the memory passes
  and marks each register's output wire, so that it names its flop. The same
  comparison on R2's placed netlist passed every item; 40 of 33,259 compare
  points rest on random cycles.
- **Shift clock balance.** In ``shift`` the AHB registers' tree reached its
  registers at 1.32 ns and the fast trees at 3.02 ns (slow corner, R1's
  tree), and each OCC's falling-edge registers ran on one ``sg13g2_inv_1``
  of ``scan_clk`` shared by both controllers, with 0.41 ns of slew at the
  typical corner. Sign-off had found 281 port registers outside its 1.2 ns
  window and those six clock pins over 150 ps in run F6. The shift stage now
  delays the ``hclk`` tree and each controller's registers to the fast
  trees' mean: on R1's tree, 3.20 ns for the ``hclk`` registers and 2.88 and
  3.37 ns for the two controllers' registers, against 3.02 ns.
- **Repair buffers.** Setup repair at global route strung 40 single-fanout
  buffers (5.5 ns) on ``clk_core``'s worst path (-0.634 ns); such runs are now
  removed after the repairs at global route and in the ECO. After placement,
  slew exceeded the limit at the output ports' buffers (up to 3.13 ns
  against 2.51 ns), since setup repair also removes repeaters; the ECO now
  repairs slew and capacitance after its setup repair too.
- **Parasitics.** The flow read the extracted wires at nominal capacitance in
  both corners, and run F6's own report was 0.54 ns more optimistic than
  sign-off, which scales capacitance by 1.12 at the slow corner and 0.88 at
  the fast one. The ECO and final reports now do the same. On R1's routed
  block the ECO then started from -1.51 ns of setup and -0.36 ns of hold.

The ECO's robustness
--------------------

R2's first functional round stopped twice before routing: with the
unchanged cells locked, and again with every cell free, 13 hold buffers in
the hit band found no site (DPL-0036), since the ECO, unlike the earlier
stages, did not let new cells join the fence they fall in. A trial of the
ECO on R1's database stopped after its antenna repair on a diode lying partly
in a fence (DPL-0033). The ECO now lets new cells join their fences, and an
antenna round that leaves a cell across a fence's edge legalizes again.

R2's routed block
-----------------

R2 ran to GDS with one shift-mode and one functional ECO round (commit
957da3a's scripts). Its flow figures, slow corner, on the extracted wires
with the corner's capacitance scale:

- Synthesis: 54,491 standard cells without the mapper's buffers,
  890,702 um2, 10,057 flip-flops.
- Global route: no overflow; ``clk_hit`` met, ``clk_core`` -0.569 ns, worst
  ``u_trigger_queue.u_time_sync.stage2`` to ``now_bunch`` through the
  22-gate XOR chain that turns the Gray time base into binary.
- ECO round 1: setup -1.33 ns and hold -0.17 ns on the extracted wires
  before repair; the repair's own estimate then met setup with its 0.2 ns
  margin, but after the block was routed again the final report read
  -1.075 ns of setup in ``func`` and hold of +0.04 ns or more.
- Final: 76,902 standard cells, 1,274,805 um2 of cells and 866,400 um2 of
  SRAMs in the core L of 4,139,387 um2 (utilization 51.7%); bounding box
  2,814 x 2,010 um.
- ``make clock-check``: ``clk_hit`` insertion 1.937 to 2.353 ns (skew
  0.416 ns), ``clk_core`` 2.853 to 3.365 ns (skew 0.512 ns, over the 0.5 ns
  limit).
- Own checks on the final netlist: scan shift simulation of the 16 chains,
  OCC simulation and the latency bench pass, each fault run fails as it
  must.

Sign-off (``signoff run --record``, ``runs/signoff.csv`` from this run
unless a later record replaces it): 23 checks passed, among them DRC, LVS,
antenna, IR, routing, equivalence, gate-level simulation and power
(121.2 mW). Open or failed:

- slack: setup -1.075 ns in ``func`` and ``capture`` at the slow corner
  (104 endpoints, worst ``u_match_control.head_ready`` to
  ``g_bank[6].u_match_bank.reference_start[3]``); recovery -0.372 ns
  (21 endpoints, ``u_reset_core.u_release.stage2`` to the banks' resets);
  hold in ``shift`` -0.094 to -0.109 ns (1 to 6 endpoints,
  ``scan_in[12]`` to ``u_trigger_queue.u_fifo.head_select[7]``'s scan input).
- electrical: 11 pins over the slow corner's slew limit (worst
  ``output300/A`` 2.713 ns against 2.507 ns), 28 pins over their
  capacitance limit (worst ``fanout18442/X`` 751.9 fF against 600 fF).
- crossings failed on names from before synthesis kept register names; the
  entries were renamed after the run, and ``signoff run --only crossings``
  on R2's final layout then passed 16 of 16 items. The full run was not
  repeated with them.
- rtl and clocks failed only because their pending rows had nothing left
  under them: the RTL comparison passed all items (40 of 33,259 compare
  points rest on random cycles), and so did every clock item.

Why R2's setup moved by a nanosecond after the ECO
--------------------------------------------------

Read from R2's sign-off paths and its final database: both the worst setup
and the worst recovery path run through chains of single-strength fanout
buffers (``sg13g2_buf_1``) on nets of 130 to 275 fF, each stage taking 0.7 to
1.5 ns with 0.8 to 1.7 ns of slew. The setup path's four buffers were new in
the ECO (``fanout18375`` to ``fanout18378``); their nets run 700 um or more
past the right arm's SRAMs. Timed on R2's final database with placement
estimates, that path met with +0.51 ns; on its extracted wires it missed by
1.075 ns. The estimate's signal wire carries 0.173 fF/um, while R2's routed
two-pin nets carried 0.15 to 0.21 fF per um of bounding box at nominal
(1.12 times that at the slow corner) and the new fanout nets 1.6 to 1.8
times their estimate. On the final wires, 3,419 pins exceeded 0.8 ns of slew
at the slow corner and 2,004 exceeded 1.0 ns, all under Liberty's 2.5 ns.

The second functional round (``make eco-round2`` then) did not finish: its
legalization moved routed cells and the router stopped (segmentation fault),
and a retrial stopped in antenna repair on three diodes across a fence's
edge (DPL-0033), which the fallback legalization, moving only new diodes,
could not mend.

R3: a second ECO round on R2's routed block
-------------------------------------------

R3 started from R2's databases up to its first functional ECO round
(``6_2_eco``, commit 957da3a's scripts) and ran the second round of the
main line, now ``6_3_eco_shift`` and ``6_3_eco``, with the scripts of commit
COMMIT (8 threads). A rebuild from the committed files runs the first
round with these scripts too, which no run here has done. The second round
differs from R2's first in what R2 showed:

- it removes the last round's antenna diodes before the repair, since every
  net is routed again and antenna repair places its own; then it removes the
  four single-strength buffers whose loads an earlier repair had moved away,
  which drove diodes alone (the router stopped on their pins, DRT-0222, in
  R3's first try);
- nets that the repair changes are estimated with the platform's signal
  wire at 1.4 times its capacitance, and the repair bounds slew at 0.8 ns
  (3,030 pins over it before the repair, 84 after);
- the skew trim aims at 0.42 ns, and the shift round before it repairs hold
  with 0.15 ns of margin;
- the shift round lets cells join their fences before it legalizes: in R3's
  first try, 16 of the first round's hold buffers in the hit band found no
  site (DPL-0036).

R3's figures, slow corner unless stated, on the extracted wires with the
corner's capacitance scale:

- The second round started from -1.18 ns of setup and -0.02 ns of hold.
  Repair design then sized 648 cells and added 1,200 buffers on 778 nets; the
  repair's own estimate, with the scaled wires, ended at -0.52 ns on the
  Gray-to-binary chain into ``u_trigger_queue.now_bunch``. Legalization
  moved 2,253 new or resized cells, at most 283 um.
- Final: 78,397 standard cells, 1,305,145 um2 of cells and 866,400 um2 of
  SRAMs in the core L of 4,139,387 um2 (utilization 52.5%).
- The flow's final report: ``clk_hit`` WNS -0.079 ns (TNS -0.135 ns),
  ``clk_core`` -0.074 ns (TNS -0.346 ns); the worst hold is -0.0005 ns on
  ``clk_core`` at the fast corner. Routed, the Gray-to-binary chain came out
  at -0.074 ns, better than its estimate.
- ``make clock-check``: ``clk_hit`` insertion 1.943 to 2.354 ns (skew
  0.411 ns), ``clk_core`` 3.039 to 3.500 ns (skew 0.462 ns, which meets);
  the check fails ``clk_core`` insertion, printed as 3.500 ns, over the
  3.5 ns limit.
- Own checks on the final netlist: scan shift simulation of the 16 chains
  (after the scan chain report from the placement stage was copied into the
  build folder, which the restart had left out), OCC simulation, the
  latency bench (51.93 ns at most, limit 70 ns) and the hand-off views
  pass; each fault run fails as it must.

R3's sign-off (``signoff run --record``, ``runs/signoff.csv``):

- slack: setup -0.079 ns in ``func`` and ``capture`` at the slow corner,
  11 endpoints, 0.48 ns in all (worst
  ``u_trigger_queue.u_fifo.u_read_pointer_sync.stage2[4]`` to
  ``u_trigger_queue.u_fifo.storage[13][19]``, then the Gray-to-binary chain
  and one derandomizer path); hold -0.0005 ns at the fast corner on one
  endpoint (``g_bank[6].u_match_bank.read_pointer[10]`` to its SRAM's
  ``B_ADDR[3]``). Recovery, removal and shift-mode hold now meet.
- electrical: five SRAM data outputs over their 64 fF limit at the slow
  corner (worst ``g_bank[0]`` ``B_DOUT[1]``, 80.6 fF), two at the typical
  and one at the fast; and seven ``scan_in`` ports that meet a chain's
  first scan input with no buffer between, since the chains are stitched
  after the ports are buffered.
- antenna: one net over the rule, ``u_trigger_queue.time_held_history[1]``
  on Metal2 at a scan input (ratio 280.7 against 200); the flow's own check
  also left one net over after three repair rounds.
- Every other check passed: 25 in all, DRC and LVS among them; static IR
  drop 1.60% on VSS and 0.07% on VDD; 122.2 mW on the bench's workload.
  ``SIGNOFF FAIL``: failed antenna; open slack and electrical.

R4: a third round, left out of the main line
--------------------------------------------

R4 ran the same round once more on R3's ``6_3_eco`` (commit 51042cc,
8 threads): 207 pins over 0.8 ns of slew and -0.08 ns of setup before the
repair, 98 pins over it after. Its antenna repair left no net over the
rule, and ``clk_hit`` met; but the flow's final report read ``clk_core``
setup at -0.109 ns (the Gray-to-binary chain, then -0.052 ns on the trigger
FIFO's head), hold at -0.050 ns at the fast corner, and five pins a few
picoseconds over the slow corner's slew limit, with 78,562 cells
(1,308,583 um2). It was not signed off, and the main line returned to two
rounds, as R3 ran.

A patch stage that kept the routed wires
----------------------------------------

A stage that would buffer the ``scan_in`` ports, size cells for setup and
repair hold on R3's routed block, and route only the nets it touched, was
tried on R3's ``6_3_eco`` and left out of the flow. The router refused 39
kept wires with short diagonal pieces at the SRAMs' pins and at a port
(DRT-1010); with those nets and every other net on an SRAM pin or a port
routed again as well (3,471 nets), its first pass counted 373,083
violations, against 24,608 in R3's full routing, and the trial was
stopped. The functional rounds therefore route every net again, as before.

What limits the remaining setup
-------------------------------

The Gray-coded time base crosses into ``clk_core`` through a two-flop
synchronizer and is turned into binary by the reduction XORs that the RTL
writes per bit (``u_trigger_queue``); synthesis shares them into one chain
of 22 XOR gates, about 6 ns of logic at the slow corner against the 7.27 ns
period. The skew trim and sizing brought it from -0.25 ns (R2) to
-0.074 ns (R3), but it stays within a few tens of picoseconds of the
limit whatever the routing. A balanced XOR tree, or a pipeline register
after the synchronizer, would give it slack, but both change the netlist
ahead of placement, and no run here has made that change.
