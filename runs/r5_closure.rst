R5: closing run R3's misses at their causes
===========================================

Run R3 left setup 79 ps short in ``func`` and ``capture``, one hold miss at
an SRAM address pin, five SRAM read-data pins over their capacitance limit,
seven scan inputs without a port buffer, one antenna net, ``clk_core``
insertion at its limit and VSS with 23 times the drop of VDD. Each class is
fixed where it arises, and run R5 rebuilds the block from synthesis with all
of the fixes (8 threads). The figures before each change come from R3's
sign-off run unless stated.

Setup
-----

Sign-off's slow-corner report on R3 named three structures::

   -0.0787  u_trigger_queue.u_fifo.u_read_pointer_sync.stage2[4] -> u_fifo.storage[13][19]
   -0.0742  u_trigger_queue.u_time_sync.stage2[21] -> u_trigger_queue.now_bunch[0]
   -0.0591  u_derandomizer.stage_count[15] -> u_derandomizer.stage_head[5][16]

- **Time conversion.** Synthesis shared the 22 per-bit XOR reductions of
  the Gray-to-binary conversion into one chain of 21 gates. The conversion
  is now written as a parallel suffix XOR (shifts of 1, 2, 4, 8 and 16),
  five gates deep, with the same function and no added cycle.
- **Trigger queue full flag.** The flag compared the synchronized read
  pointer with the write pointer and fed the write enables of 784 storage
  flops through four levels of ``sg13g2_buf_1`` fanout buffers (0.48 to
  0.76 ns each on 40 to 125 fF). The trigger queue's FIFO now registers the
  flag: the register compares the write pointer's next value with the read
  pointer as synchronized now. It can stay set one cycle longer than the
  combinational flag and never clears early, so no entry is overwritten;
  the queue frees an entry one ``clk_hit`` cycle later after a pop. The
  staging FIFOs keep the combinational flag (parameter ``REGISTERED_FULL``).
  The bench passes 16 of 16 items on the changed RTL.
- **Estimates.** R2's estimate after the tree met setup within 17 ps and
  the routed block read -1.33 ns. The correlation study
  (``correlation_r3.rst``) measured each estimate against the extraction.
  Every stage now scales wire capacitance by the corner (1.12 slow, 0.88
  fast, as sign-off's extraction), repair estimates signal wires with a
  detour scale of 1.25 on top and bounds slew at 0.8 ns, global routes are
  estimated with layer values fitted to R3's extraction, and the margins
  are 0.3 ns at global route and 0.5 ns in the ECO, from the optimism that
  the study measured there.

Hold
----

R3 missed hold by 0.5 ps at the fast corner on
``g_bank[6].u_match_bank.read_pointer[10]`` to its SRAM's ``B_ADDR[3]``,
after the ECO had repaired to 0.1 ns and routing moved the path. The SRAM
asks up to 0.85 ns of hold at its inputs. After the tree's hold repair and
after the ECO's, every SRAM input under 0.25 ns of hold slack at either
corner, with more than 1 ns of setup slack, now gets a delay cell
(``sg13g2_dlygate4sd3_1``) beside the pin.

Electrical
----------

- **SRAM read data.** Each ``B_DOUT`` pin drove one ``sg13g2_mux2_1`` of the
  read-word register that the placer had put at the middle of the SRAM's
  pin row, up to 260 um away (``g_bank[0]`` ``B_DOUT[1]``: pin at x = 30 um,
  load at x = 291 um, 80.6 fF against 64 fF). Placement now puts a
  ``sg13g2_buf_4`` 3 um outside the SRAM's halo under every ``B_DOUT`` pin
  and keeps the pin's net through repair.
- **Scan inputs.** ``buffer_ports`` passed over the scan inputs, whose only
  load is a flop's scan pin, on every run (R3's placed netlist has none of
  the 16 buffered; later repair had buffered nine). Placement now buffers
  every ``scan_in`` port that still drives a cell directly.
- **Port buffers in the hit band.** R5's first placement put the new scan
  input buffers in the hit band's fence, 1,100 um from their pins, and the
  port buffers of ``scan_out`` and the link outputs sat there too, 1,160 to
  1,250 um away. A buffer placed at its pin lies across the core's edge and
  counted as outside the core, and ``join_regions`` gave every such cell to
  the nearest fence, however far. Port buffers are now placed 5 um inside
  the core, and a cell outside the core joins only a fence within 20 um. On
  R5's global placement all 380 port buffers then lie within 60 um of their
  pins. Earlier runs had the same fault for the output ports on the top and
  right edges.

Antenna
-------

The net over the ratio, ``u_trigger_queue.time_held_history[1]``, is a scan
stitch: it runs on Metal2 to the scan input of
``u_count_unpaired.group_count[1]`` (ratio 280.7 against 200). The ECO
routes every net again from new global routes, and it had no repair on
those routes::

   global-route stage (R2):  52 nets over the ratio after routing, 0 after 2 rounds
   ECO round (R2):          175 nets over, 0 after 3 rounds
   ECO round (R3):          229 nets over, 1 after 3 rounds

The ECO now repairs antennas on its global routes with jumpers and diodes
before detailed routing, as the global-route stage does.

Clock insertion
---------------

``make clock-check`` now prints the path to each clock's latest pin. On R3
(extracted wires, slow corner)::

   stage                             cell               wire     cell   arrival
   clk_core                          port             0.4797   0.0000
   clkbuf_0_clk_core                 sg13g2_buf_16    0.0026   0.3022   0.7819
   clkbuf_1_0__f_clk_core            sg13g2_buf_16    0.0009   0.1146   0.8991
   u_occ_core.u_clock_gate.u_cell    sg13g2_slgcp_1   0.0003   0.1387   1.0387
   u_occ_core.u_clock_mux.u_cell     sg13g2_mux2_2    0.0209   0.3707   1.4097
   clkbuf_regs_2_clk_core            sg13g2_buf_16    0.0007   0.2144   1.6449
   clkbuf_0_core_clock_regs ... 7_94 (7 levels)       0.2914   1.3233   3.1069
   clkbuf_leaf_674_core_clock_regs   sg13g2_buf_8     0.0010   0.2384   3.4995

=============================== ========
Part                            ns
=============================== ========
Pin to the controller           0.899
Controller (gate and mux)       0.511
Root buffers                    0.366
Trunk and branches (7 levels)   1.615
Leaf                            0.239
=============================== ========

The pin sits on the top edge between the second and third SRAM columns and
the controller near the L's centroid, 840 um below it, as the plan places
them. The tree builder put the port net's first buffer at its sinks, beside
the controller, so the port itself drove 345 fF of wire (0.48 ns, with
0.55 ns of slew into that buffer, which then took 0.30 ns). A
``sg13g2_buf_16`` now sits at the pin and drives the long wire.

The tree builder puts each tree's root at the middle of its sinks' bounding
box, which for ``clk_core`` is the notch's inner corner, 450 um from the
controller, so the controller's ``sg13g2_mux2_2`` drives that distance
(0.37 to 0.40 ns). A trial on R5's placement moved the controller to the
notch corner before the tree was built (``make clock-check`` on the
estimated wires, 8 threads for R5 and 4 for the trial):

============================== ============ ===========================
``clk_core`` at the tree stage R5           Controller at the notch corner
============================== ============ ===========================
Pin buffer's output wire       0.207 ns     0.370 ns
Controller's multiplexer       0.402 ns     0.277 ns
Latest pin                     3.446 ns     3.426 ns
Skew                           0.392 ns     0.392 ns
============================== ============ ===========================

The 0.13 ns gained at the multiplexer is lost, all but 20 ps, on the longer
wire from the pin and its slower first buffer,
so the controller stays where the plan puts it.

IR drop
-------

R3 read 1.60% on VSS and 0.07% on VDD. The grid's SRAM halo (20 um) equalled
the rows' cut, and two VSS rails whose edges reach 0.08 um past the cut kept
their full length while pdngen dropped their 49 via stacks to TopMetal1
under the SRAM columns, without a warning. The cells along those rails
returned their current along up to 740 um of 0.44 um Metal1; the worst
point was 19.1 mV at (2,700, 1,485.5) um. The grid's halo is now 1 um
inside the cut, and the floorplan stage stops on any via stack that pdngen
reports as left out (it fails on the old halo with 147 report lines).
OpenROAD's own analysis of a copy of R3 with the 49 stacks added read
0.45 mV (0.04%) on VSS and 0.83 mV (0.07%) on VDD.

Results
-------

Run R5 ran from commit 558b283's scripts and RTL (8 threads), from synthesis,
restarted from placement twice where a fault was found there (the scan
inputs' buffers without supplies, then the port buffers in the hit band);
its clock wires used the platform's values. The stage reports give the
flow's own figures, at the slow corner in ``func``; the routed figures come
from the first ECO round's extraction of the routed block, read with the
flow's scripts (``make clock-check``'s script on ``6_2_eco_shift`` and an
OpenSTA session on the same wires), not from ``signoff``.

=================== ============ ============ ============ ==================
Stage               Cells        Cell area    clk_core     clk_hit
                                 (um2)        WNS/TNS (ns) WNS (ns)
=================== ============ ============ ============ ==================
Synthesis           54,709       893,485      \-           \-
Placement           72,222       1,197,362    -0.410/-0.68 0.000
Trees, repaired     77,450       1,299,172    -0.550/-31.3 0.000
Global route        77,741       1,301,955    -0.580/-1.26 0.000 (0.30 margin)
Routed (extracted)  \-           1,315,825    -0.45        met
=================== ============ ============ ============ ==================

Global routing had no overflow, detailed routing ended with no violation,
and 20 nets were over the antenna ratio after routing (52 in R2); one round
of 43 diodes cleared them. The synthesized cell count is the unit table's in
the plan.

Against R3 (R2's routed block before its first ECO round read -1.33 ns):

======================================= ================== ==================
Figure                                  R3 (final)         R5 (routed, before
                                                           its ECO)
======================================= ================== ==================
Setup, ``func`` slow                    -0.079 ns          -0.45 ns
``clk_hit`` insertion / skew            2.354 / 0.411 ns   2.218 / 0.298 ns
``clk_core`` insertion / skew           3.5005 / 0.462 ns  3.275 / 0.727 ns
SRAM ``B_DOUT`` over 64 fF              5                  0
Scan inputs without a port buffer       7                  0
Pins over their slew limit              (in sign-off)      1 (an SRAM address)
Utilization                             52.5%              52.7%
======================================= ================== ==================

The worst routed paths before the ECO were ``now_bunch`` to
``u_match_control.waited`` (-0.45 ns) and ``over_age`` (-0.21 ns), through a
24-bit subtraction of three operands (30 cells, 5.6 ns of logic), then the
banks' ``pending`` registers and an SRAM address (-0.17 to -0.19 ns). The
matcher now registers the time less each window shift (commit 075bc13), one
subtraction fewer on those paths, with the same decisions in every cycle.

After the first ECO round (repair on the extraction, every net routed
again, the flow's report at the end of the round):

======================================= ==================
Figure                                  R5, first ECO round
======================================= ==================
Standard cells / area                   80,477 / 1,338,450 um2 (53.3%)
Setup, ``clk_core`` slow                -0.228 ns, TNS -0.74 ns
Setup, ``clk_hit`` slow                 met, 0.822 ns on the worst group
Hold, fast corner                       -0.009 ns (``clk_core``)
Antennas after routing again            22 nets, 0 after one round of 39 diodes
Route violations                        0
======================================= ==================

R3's first round had read -0.392 ns. The worst paths left are
``g_bank[4].u_ring_buffer.write_pointer[11]`` to its SRAM's ``B_ADDR[1]``
(-0.228 ns, 6.16 ns of logic), ``now_bunch`` to ``over_age`` (-0.136 ns, on
the RTL before commit 075bc13), and two SRAM reads of ``g_bank[2]``
(``B_DOUT[31]`` and ``B_DOUT[24]`` to ``read_word``, -0.070 and -0.032 ns).
The last pair is new: the buffer now placed under each read-data pin adds
its delay to the read path, which had little slack to give. The read-word
register itself belongs at the pin, which the next placement must do by
query. The second ECO round was running when this record was written and
gave no figure.

These figures of the first round are wrong. The round's report timed the
nets it had not changed on the extraction read before the repair, and the
changed nets on placement estimates, so it never saw the new routes. An
OpenSTA session on the routed round's own extraction (``6_3_eco_before``,
written by the second round) read ``clk_core`` at -1.126 ns, TNS -34.9 ns,
slow corner:

.. code-block:: text

   Startpoint: g_bank[4].u_ring_buffer.write_pointer[10]$_DFFE_PN0P_
   Endpoint: g_bank[4].u_ring_buffer.u_sram.u_macro
      1    0.008    0.145    0.263    4.136 v g_bank[4].u_match_bank.cell_220379/X (sg13g2_xor2_1)
      1    0.106    1.893    1.694    6.248 v g_bank[4].u_match_bank.cell_220386/Y (sg13g2_nand4_1)
                                    -1.126   slack (VIOLATED)

The round routed every net again from a fresh global route, and the output
net of ``cell_220386``, 153 um long before the round, came back at 413 um.
``make clock-check``'s script on the same database read ``clk_core`` from
2.702 to 3.496 ns, a skew of 0.795 ns: the round's trim put two buffers
ahead of a leaf that then became the latest (0.730 ns later). The ECO has
since kept every unchanged net's global route and delays only leaves whose
latest pin stays within the clock's latest (commit ddc7fa8).

``clk_core``'s skew came from the tree stage's trim: on the platform's clock
wire (2.49 ohm/um) it delayed leaves that the routed wires then made the
latest, and the latest path runs through one of its buffers. The clock wire
estimate is now the one fitted to R3's extraction (commit c3e475e). The
ECO's own trim works on the extracted wires, but in R5's first round it
overshot, as above.
