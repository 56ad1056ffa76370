fretsaw-TRM plan
================

fretsaw-TRM is the digital readout of a 32-channel drift-tube TDC chip in IHP
SG13G2. It wraps around the delay-line TDC macro, takes its edge times, pairs
them into hits, buffers 64 hits per channel in SEC-DED coded SRAM ring
buffers, matches them against L0 triggers and sends each event on a 32-bit
valid/ready link at 137.5 MHz. It is one flat block, ``fretsaw_trm``, with
nine two-port 256x32 SRAMs and about 55,000 standard cells after synthesis
(the first estimate was 32,000, see Sizing), closed in three
modes: functional, scan shift and at-speed capture. The behaviour at the ports
and registers is specified in the *fretsaw-TRM interface specification*. This document gives the
structure, the clocking, the floorplan and the budgets behind them.

Data flow
---------

A hit travels through four units in ``clk_hit`` and three in ``clk_core``:

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 60

   * - Unit
     - Copies
     - Clock
     - Function
   * - ``hit_encoder``
     - 32
     - ``clk_hit``
     - Input registers for the channel's 7 TDC pins, edge stamp, pairing into
       a 26-bit hit, timeout of an open leading edge.
   * - ``coarse_counter``
     - 8 + 1
     - ``clk_hit``
     - Free-running bunch and quarter count. One copy per bank beside its
       encoders, and a 24-bit copy beside the TTC inputs. All leave reset in
       the same cycle and are kept through synthesis.
   * - ``bank_stage``
     - 8
     - both
     - Round-robin arbiter over 4 encoders, SEC-DED encoder, dual-clock FIFO
       of ``STAGING_DEPTH`` words.
   * - ``trigger_queue``
     - 1
     - both
     - TTC input registers, event number and bunch identifier, 16-entry
       dual-clock trigger FIFO, Gray-coded current time into ``clk_core``.
   * - ``ring_buffer``
     - 8
     - ``clk_core``
     - One SRAM, 64 words per channel, write pointers and port A.
   * - ``match_bank``
     - 8
     - ``clk_core``
     - Read pointers, the window loop on port B, look-ahead pointer update,
       idle drop scan, 4-entry output queue whose head is the output
       register.
   * - ``match_control``
     - 1
     - ``clk_core``
     - Trigger sequencing: window, wait and over-age rules, start of all
       eight banks, event information for the derandomizer. The windows of
       the queue head and the next entry are formed in parallel from
       registered settings.
   * - ``derandomizer``
     - 1
     - ``clk_core``
     - A two-entry queue per bank, round-robin collection of matched hits
       into one SRAM, event descriptors.
   * - ``formatter``
     - 1
     - ``clk_core``
     - Header, hits, mask and trailer onto the link through a registered
       output.
   * - ``ahb_regs``, ``settings_port``
     - 1, 2
     - ``hclk``, fast
     - Registers and the continuous settings and counter exchange with each
       fast domain.
   * - ``occ``
     - 2
     - per fast domain
     - On-chip clock controller.
   * - ``reset_sync``, ``reset_bridge``, ``reset_stop``
     - 3, 4, 1
     - per domain
     - Own resets, carried resets and the FIFO stop acknowledge. The
       carried hit reset reaches each ``clk_core`` unit through a registered
       copy of its own (``clear_copy``), one cycle after the bridge.

SRAMs, clock gates, clock multiplexers and synchronizers sit behind the
wrappers ``sram_2p_256x32``, ``clock_gate``, ``clock_mux`` and ``sync_2ff``.

Pipeline and budgets
--------------------

Hit latency
~~~~~~~~~~~

A trailing edge at the pins is readable in its ring buffer within 70 ns when
nothing contends for the path:

========================================================= ========== ============
Step                                                      Edges      Worst case
========================================================= ========== ============
Input register, pairing, arbiter register, FIFO write     4 clk_hit  24.95 ns
``clk_hit`` insertion delay                               \          2.70 ns
Write pointer synchronizer into ``clk_core``              3 clk_core 21.82 ns
Port A write and one edge to be readable                  2 clk_core 14.55 ns
Total                                                     \          64.02 ns
========================================================= ========== ============

The measured figure comes from the hit-path testbench (``make latency``).

Window loop
~~~~~~~~~~~

Each bank decides on one hit per ``clk_core`` cycle. A port B address sampled
at edge t gives data before edge t+1 (5.3 ns clock to output at the slow
corner), where it is registered. In cycle t+1 the raw word's 14-bit coarse
time is compared with registered copies of the window start and end, the
next trigger's window start and the age limit, and the next address is
chosen among the same word, the next word and a new channel for edge t+2.
The syndrome is formed beside this path and never selects the address. A
word with a code error is not decided on in that pass: its slot keeps lane
and pointer, the corrected hit is held in a register and takes the place of
the slot's next read word, and the decision is made one pass (two cycles)
later on the corrected copy. Each channel is therefore read every second
cycle, and the bank alternates two channels so that port B reads once per
cycle. The port B enable comes from registers only, so a channel that ends
with nothing else to take costs one unused read.

With correction, three subtractions and the address choice in series, the
loop took about 12 ns of logic at the slow corner (run P1). In its present
form the address path has 3.5 ns of slack at synthesis, and the placed design
meets the clock once each bank's matcher sits beside its SRAM (run P4).

Throughput
~~~~~~~~~~

The block must take one trigger every 32 ``clk_core`` cycles with 24 matched
hits, three per channel at most:

=================== =========================================== ===========
Stage               Work per trigger                            Cycles
=================== =========================================== ===========
Link                header, 24 hits, mask, trailer              27
Derandomizer        24 writes, event closed in one cycle        25
Bank (12 hits)      12 matches and 4 terminating reads, in two  about 20
                    phases of two cycles, plus trigger set-up
=================== =========================================== ===========

Without the look-ahead pointer update, hits sent for the previous trigger
would be read again and a bank would need 28 reads and more than 30 cycles.
The measured figure is ``cycles_per_trigger`` from the bench's workload run.

Compare range
~~~~~~~~~~~~~

Hit times are compared in 14 bits, which is exact within 8,192 quarters
(2,048 bunches) of the window start. Triggers carry a 24-bit time, so their
age is known exactly up to 2\ :sup:`22` bunches (105 ms). A trigger whose
window start lies 7,936 quarters or more behind the current time goes out
empty and flagged. While no search runs, hits older than the same limit are
dropped, and the drop scan visits every channel at least once in 8 cycles, so
no stored hit can drift out of the compare range. The banks take the current
time a cycle later than the launch's over-age and wait registers do. The last
idle decisions before a search, which come in the cycle after the launch,
then judge the window's hits against the time that decided the launch, and a
hit at the window start or later is never dropped ahead of a search that
needs it. A link stall longer than
105 ms could wrap the trigger age, and is outside the block's operating range.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Insertion, skew
     - Source
   * - ``clk_hit``
     - 6.2375 ns
     - 0.19 / 0.05 ns
     - at most 2.7 ns, 0.5 ns
     - TDC macro's delay-locked loop
   * - ``clk_core``
     - 7.2727 ns
     - 0.22 / 0.05 ns
     - at most 3.5 ns, 0.5 ns
     - clock pad
   * - ``hclk``
     - 20 ns
     - 0.6 / 0.05 ns
     -
     - fabric
   * - ``scan_clk``
     - 40 ns
     - 0.6 / 0.05 ns
     -
     - test pad

Insertion and skew count from the block's clock port through the OCC to every
register and SRAM clock pin, at the slow corner. The SDC of each mode creates
clocks on these four ports only, and case analysis selects the path through
each OCC, so the clock names stay the same in every mode.

Modes
-----

=========== ============= =========== =================================================
Mode        ``test_mode`` ``scan_en`` Clocks at the registers
=========== ============= =========== =================================================
``func``    0             0           ``clk_hit``, ``clk_core``, ``hclk``
``shift``   1             1           ``scan_clk`` in all three domains
``capture`` 1             0           ``clk_hit`` and ``clk_core`` through their OCCs,
                                      ``scan_clk`` in the ``hclk`` domain
=========== ============= =========== =================================================

Each OCC has a clock gate (``sg13g2_slgcp_1``) on the fast clock and a clock
multiplexer at its tree root. In ``func`` the gate is open and the
multiplexer passes the fast clock because ``test_mode`` is low. In ``shift``
the multiplexer passes ``scan_clk``. In ``capture`` the multiplexer select is
registered on the falling edge of ``scan_clk`` while the gate is closed. Once
the fast domain has seen the select through two flip-flops, a counter opens
the gate for exactly two fast cycles, which gives the launch and capture
pulses at the functional period. The select returns to ``scan_clk`` only
after the counter is done. Because the done flag crosses back through two flip-flops on the falling edge
of ``scan_clk``, ``scan_en`` must stay low for at least three ``scan_clk``
periods in each capture, and high for at least three between captures. The ``hclk`` domain has a plain test
multiplexer selected by ``test_mode``.

Because the select of each OCC multiplexer is a register, the ``shift`` and
``capture`` SDCs hold it by case analysis on the multiplexer's select pin, at
the value that the register keeps for the whole mode.

Through ``shift`` and ``capture`` the resets stay released and, in
``capture``, ``scan_in`` is held low, since a chain's first register samples
it only while ``scan_en`` is high.

In ``shift`` every register runs on ``scan_clk`` through the three
multiplexers, and the registers on port paths must lie near their mean
arrival (R10). The ``hclk`` tree is much shorter than the fast clocks' trees
(1.32 ns against 3.02 ns at the slow corner on run R1's tree), and each
OCC's falling-edge registers run on an inverter of ``scan_clk`` near its
port. The shift stage of the flow therefore puts delay cells ahead of the
``hclk`` tree's root, and a buffer beside each OCC's falling-edge registers
with delay cells ahead of it, until each group's mean arrival in ``shift``
reaches the fast trees' mean within 0.2 ns. ``hclk``'s insertion in
``func`` grows by the same delay; its port budgets count from the mean
arrival at its registers, so they follow.

The flow's own timing after routing reads the extracted wires with the
capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one,
the spread at which sign-off extracts its corners.

Paths between ``clk_hit`` and ``clk_core`` are asynchronous in ``capture`` as
in ``func``. Every such path ends in a two-flop synchronizer or in a register
that is enabled by one, so at-speed capture leaves them untimed by design.
They are listed with their reasons in the *fretsaw-TRM integration notes*,
section Crossings left untimed by at-speed capture.

Scan
----

Sixteen chains, each within one domain, are allocated by register count at
scan insertion so that the longest chain is shortest. No chain ends on a
synchronizer's first stage. SRAM enables are forced off while ``scan_en`` is
high.

Floorplan
---------

The block is an L whose bounding box is 1.4 wide to 1 high, with the
lower-left quarter notched for the TDC macro. The core lies 10 um inside the
die. Utilization is the standard-cell area without fill plus the SRAM area,
over the L's core area, and the target is 52% in the routed block. The die's
bounding box must stay within 5,700,000 um2. You can check the outline, the
SRAM places and the keep-outs of a placed database with ``make
check-floorplan``, and ``make clock-check`` prints the insertion, the skew
and the utilization of a routed one. The figures in this section are at the
slow corner, and the measured ones come from run R5 after its first ECO round
unless another run is named.

Outline
~~~~~~~

Standard cells grow a great deal after synthesis. In run R5 they took
893,485 um2 at synthesis and 1,299,172 um2 once scan, the clock trees and
their repair were in, 1.45 times as much, so the outline is sized on a layout
after the trees. For a box of height H, the core L holds (1.4 H - 20)(H -
20) - 0.7 H x 0.5 H = 1.05 H\ :sup:`2` - 48 H + 400 um2.

============================================================= ==========
Sizing step                                                   mm2
============================================================= ==========
Nine SRAMs of 702.83 x 136.97 um                              0.866
Standard cells after the trees and their repair (run F3)      1.260
2% more for routing repair and antenna diodes                 0.025
Cells and SRAMs                                               2.152
Core L at 52%                                                 4.138
============================================================= ==========

The core L reaches 4.138 mm2 at H = 2,008 um. Rounded up, the die is
2,814 x 2,010 um with a notch of 1,407 x 1,005 um, and its core L is
4,146,025 um2, or 4,139,387 um2 as the rows are laid, since the floorplan
moves the core's lower-left corner to (10.08, 11.34) um. The bounding box is
5,656,140 um2, 43,860 um2 under the goal. The largest 1.4:1 box within the
goal is 2,824 x 2,017 um, whose core L holds 4.175 mm2.

=================== ============== ===========
Run R5 stage        Cell area      Utilization
                    (um2)
=================== ============== ===========
Synthesis           893,485        42.5%
Placement           1,197,362      49.9%
Trees, repaired     1,299,172      52.3%
Global route        1,301,955      52.4%
Routed              1,315,825      52.7%
First ECO round     1,338,450      53.3%
=================== ============== ===========

R5's cells after the trees are 3.1% over run F3's 1.26 mm2, and they grew
another 3.0% by the first ECO round against the 2% allowed, so R5 ends 1.3
points over the target. At 52% the present L takes 1,286,081 um2 of cells,
52,368 um2 (3.9%) fewer than R5's. A larger L cannot make up the difference
within the goal: at R5's 2.205 mm2 of cells and SRAMs, 52% needs a core L of
4.240 mm2 and a box of 2,846 x 2,033 um (5.79 mm2), and the largest L within
the goal holds R5 at 52.8%. Run R3's sign-off measured the die at
5,656,140 um2 and its final layout at 52.5%.

Hit band
~~~~~~~~

Each channel's 7 TDC pins go straight into its encoder's input registers,
which are timed from ``clk_hit`` at the pin, and each bank's four encoders
feed its arbiter and staging FIFO. The encoders, the bank coarse counters,
the staging FIFOs and the ``clk_hit`` OCC are therefore fenced in a band
along both notch edges, beside their pins.

The notch carries 225 pins, 112 TDC pins on each edge (16 channels of 7)
and ``clk_hit`` at the inner corner. Inside the 10 um margins the top edge
has 1,387 um, which gives a pitch of 12.38 um and 347 um per bank, and the
right edge has 985 um, a pitch of 8.79 um and 246 um per bank.

A band of width w covers w (2,412 + w) um2, made of the top edge's 1,407 + w
by w and the right edge's 1,005 by w. The fenced units took 357,148 um2 at
synthesis, and 1.42 times that once the scan flops, the TDC inputs' hold
delay cells and the ``clk_hit`` tree were in. A 150 um band (384,300 um2)
would be 93% full at synthesis. At 300 um the band covers 813,600 um2
(813,174 um2 as the rows are laid) and stays under the placer's density
target of 0.60 at placement. Only a band of 310 um would stay under it after
the trees as well. The staging depth sets the band's size most (Sizing). At
4 entries a bank takes a burst of 4 hits in any 10 ``clk_hit`` cycles,
64 million hits per second, without a drop at the FIFO (*fretsaw-TRM
interface specification*, section Staging and ring buffers).

=================== ======== ============ ===========
Run R5 stage        Cells    Area (um2)   Band filled
=================== ======== ============ ===========
Synthesis           22,809   357,148      43.9%
Placement           28,006   457,835      56.3%
Trees, repaired     30,555   505,577      62.2%
First ECO round     30,216   500,918      61.6%
=================== ======== ============ ===========

The first row is the floorplan stage's own count. The others count the
fence's cells without fill in R5's ``3_place``, ``4_cts`` and ``6_2_eco``
databases.

SRAMs
~~~~~

Four channels share a bank, so the 32 channels take eight banks. A bank
keeps 64 hits for each of its channels, 256 words of 26 hit bits and 6
check bits, in one two-port 256x32 SRAM. Port A takes the staging FIFO's
writes while port B serves the matcher's reads in the same cycle. The
derandomizer collects up to two events at once and keeps 96 words free for
each (32 channels of 3 hits), 192 of its 256 words. That makes nine SRAMs of
702.83 x 136.97 um, 866,400 um2 in all.

A hit stays in its ring buffer for at least the trigger latency. At the
longest latency that the 11-bit ``LATENCY`` allows, 2,047 bunches or
51.1 us, 64 words hold every hit of a channel whose hits average under
64 / 51.1 us = 1.25 MHz.

Three columns of 702.83 um take 2,108.5 um of the core's 2,793.6 um width,
which leaves 342.6 um for each of the two gaps between them. The top arm
holds two rows of three (banks 0 to 4 and the derandomizer), and the right
arm holds banks 7, 6 and 5 in the third column, flush with the right edge
from the bottom edge up. The top arm's height is divided as follows:

============================================== =========
Top arm, from the notch up                     um
============================================== =========
Hit band                                       300.0
Row 2 matcher box                              170.68
Row 2 halo                                     20.0
Row 2                                          136.97
Channel (halo, row 1 matcher box, halo)        220.0
Row 1, flush with the top edge                 136.97
Total, notch edge to core top                  984.62
============================================== =========

In the right arm each SRAM has 220 um above it, a 180 um matcher box between
two halos, so the column rises 3 x 356.97 = 1,070.9 um from the core's
bottom edge to 1,082 um. The right-edge pins fill the 383 um above it, up to
40 um below bank 4.

Every SRAM's pins lie along one long edge, at the bottom in R0. The top
arm's SRAMs stay in R0, so row 1 faces down into the channel and row 2 faces
down into its box above the hit band. The right arm's SRAMs are mirrored
(MX) and face up into the box above each. Each SRAM thus faces its own
bank's matcher box, and no bank's SRAM nets cross another SRAM. SRAMs keep
R0 and MX only. ``banks.tcl`` spreads each bank's matcher and ring-buffer
cells evenly over its box, and each read-data pin gets a ``sg13g2_buf_4``
3 um outside the halo.

The banks' own cells took 36,916 to 37,311 um2 at synthesis, 29.3 to 31.1%
of boxes of 119,959 um2 in row 2 and 126,509 um2 elsewhere. After R5's first
ECO round they take 39,302 to 40,779 um2, and with other logic placed there
the boxes are 38.5 to 53.5% full, except bank 4's at 70.5%, which lies
beside the right-edge pins and the centre. R5's worst setup path after that
round lies in bank 4 (``write_pointer[11]`` to its SRAM's ``B_ADDR[1]``,
-0.228 ns), and so do the largest slews in that stage's electrical report
(1.38 ns against the repair's 0.8 ns bound). R5 routed with no violation and
no read-data pin over its 64 fF limit (before its ECO). The read-data
buffers add to the read path, and two reads of bank 2 missed by 0.070 and
0.032 ns after the first ECO round.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - Hit band, 300 um wide along both notch edges
     - The 224 TDC pins and ``clk_hit``, 32 encoders, 8 bank coarse counters
       and the staging FIFOs, the ``clk_hit`` OCC at the inner corner.
       Channels 0 to 15 run along the notch's top edge from its left end to
       the corner, channels 16 to 31 along its right edge from the corner
       down, 7 pins each, in bank order.
   * - Top arm, three SRAM columns
     - Row 1 flush with the top edge and row 2 across the channel, both R0.
       The channel holds row 1's matchers, and the box between row 2 and
       the hit band holds row 2's. Columns 1 and 2 hold banks 0 to 3 (0 and
       2 in row 2). Column 3 holds bank 4 (row 2) and the derandomizer
       (row 1).
   * - Right arm
     - Banks 7, 6 and 5 flush with the right edge, from the bottom edge up,
       each MX with its matcher box above it.
   * - Centre, above the right arm
     - Trigger queue, registers, reset synchronizers, derandomizer arbiter,
       and the ``clk_core`` OCC just right of the hit band.
   * - Top edge, between columns 2 and 3
     - ``clk_core`` 30% along the gap, and the link pins at the gap's right
       end, beside the derandomizer.
   * - Right edge, between bank 5's box and bank 4
     - TTC, test, reset and AHB pins, the AHB data pins lowest to keep the
       AHB registers clear of bank 4's box. The TTC input registers sit
       beside their pins on a branch of the ``clk_hit`` tree.

Power grid
~~~~~~~~~~

Static IR drop must stay within 3% on each rail. Sign-off measures it at
the bench workload's power at the typical corner's 1.2 V, so the limit is
36 mV. The chip feeds the block from above at its TopMetal1 pins and keeps
TopMetal2, so the grid ends at TopMetal1. Signals route on Metal2 to
TopMetal1, and clocks on Metal3 to TopMetal1.

=========== ================================== ======== ====================
Layer       Shapes                             Width    Pitch of each net
=========== ================================== ======== ====================
Metal1      rails on every row                 0.44 um  row
TopMetal1   vertical straps and block pins     10 um    60 um, VDD and VSS
                                                        30 um apart
Metal5      horizontal straps over each SRAM   4 um     20 um
=========== ================================== ======== ====================

The rails join the TopMetal1 straps through via stacks where they cross,
and the Metal5 straps join the SRAMs' Metal4 supply pins below and the
TopMetal1 straps above. The TopMetal1 straps take 2 x 10 / 60 = 33% of that
layer.

A Metal1 rail has 0.135 ohm per square, 0.31 ohm/um at 0.44 um. Every rail
meets a strap of its net every 60 um, so no cell is more than 30 um of rail
from a via stack. In run R3 the grid lost 49 via stacks on two VSS rails
under the SRAM columns, and the cells there returned their current along up
to 740 um of rail, which read 19.1 mV (1.60%). Under the same load per um, a
rail fed at one end drops with L\ :sup:`2` / 2 and a span fed at both ends
with S\ :sup:`2` / 8, so a 60 um span drops (60\ :sup:`2` / 8) /
(740\ :sup:`2` / 2) = 1/608 of that, about 0.03 mV. The SRAM grid's halo is
19 um, 1 um inside the rows' 20 um cut, because at the full halo pdngen
dropped those stacks without a warning. The floorplan stage stops on any
stack that pdngen leaves out.

================================== ============ ============
Run                                VSS          VDD
================================== ============ ============
R3 sign-off, 49 stacks missing     1.60%        0.07%
R3 with the 49 stacks added        0.04%        0.07%
R5                                 \-           \-
R9 sign-off, first ECO round       0.073%       0.118%
R9 sign-off, second ECO round      0.074%       0.118%
R9 sign-off, routed ECO stage      0.074%       0.118%
R10 sign-off, finished block       0.074%       0.118%
================================== ============ ============

The second row is OpenROAD's own analysis of a copy of R3 (0.45 and
0.83 mV). R5's floorplan left out no stack, and no IR drop has been measured
on it. R9's grid left out no stack either; sign-off reads 0.892 mV on VSS and
1.42 mV on VDD after its second ECO round, the latter at a ``clk_core`` tree
buffer.

Clock trees
~~~~~~~~~~~

Each tree must reach every register and SRAM clock pin behind its OCC within
the insertion and skew limits given under Clocks. The ``clk_hit`` pin and OCC
sit at the notch's inner corner, where the
band's two arms meet. From there the tree reaches 1,407 um along the top
edge, 1,005 um down the right edge, and the TTC input registers at the
right-edge pins, about 1,400 um to the right. The ``clk_core`` sinks cover
the whole L, so its OCC belongs at the L's centroid, (7/12 x 2,814,
7/12 x 2,010) = (1,641.5, 1,172.5) um. That point lies inside the hit band,
so the OCC is placed 15 um right of the band, at (1,732, 1,172) um. The
``clk_core`` pin is on the top edge, 30% along the gap between columns 2 and
3 and 838 um above the OCC, and a ``sg13g2_buf_16`` at the pin drives that
wire.

Each OCC's gate and multiplexer are placed side by side and fixed. The trees
are built with sinks clustered 8 to a leaf within 60 um, a leaf of their own
for each SRAM and tree buffers 400 um apart. The delay that the tree builder
adds to balance the OCC's own registers with the rest is removed, since
those registers run on the undivided clock and exchange no data with the
registers behind the OCC. Leaves more than 0.4 ns before a clock's latest
sink get a ``sg13g2_buf_2`` (up to 3 rounds) after the tree, and the ECO
trims again on the extracted wires with a 0.42 ns target. Both targets lie
under the 0.5 ns limit, because routing the block again moved ``clk_core``'s
skew by up to 0.17 ns (run F6).

The latest pin of each clock splits its insertion as follows:

====================================== ============ ============
Latest path, R5 first ECO round (ns)   ``clk_hit``  ``clk_core``
====================================== ============ ============
Pin to the OCC, root buffers           0.304        0.429
OCC gate and multiplexer               0.471        0.599
Trunk and branches                     1.338        1.575
Trim buffers of the ECO                \-           0.730
Leaf                                   0.151        0.163
Latest pin                             2.264        3.496
Limit                                  2.7          3.5
Earliest pin                           1.907        2.702
Skew (limit 0.5)                       0.357        0.795
====================================== ============ ============

Without trims, the ``clk_core`` path takes 0.429 + 0.599 + 1.575 + 0.163 =
2.766 ns, which leaves 0.734 ns of its 3.5 ns for trimming. The ECO put two
trim buffers ahead of this leaf (``g_bank[4].u_match_bank``), 0.730 ns
together, which made it the latest pin with 4 ps to spare. One
``sg13g2_buf_2`` takes 0.29 to 0.39 ns here, close to the target itself, so
a leaf trimmed in two rounds can overshoot. The earliest ``clk_core`` pin is
the derandomizer SRAM's ``A_CLK``. ``clk_hit`` ends 0.436 ns under its limit
at a TTC input register. These figures come from ``make clock-check``'s
script on R5's ``6_2_eco`` database with the extraction that the next round
made of it (``6_3_eco_shift_slow.spef``).

=================================== ================= =================
Run, stage                          ``clk_hit``       ``clk_core``
                                    insertion / skew  insertion / skew
                                    (ns)              (ns)
=================================== ================= =================
R3 final                            2.354 / 0.411     3.500 / 0.462
R5 tree stage, estimated wires      \-                3.446 / 0.392
R5 routed, before its ECO           2.218 / 0.298     3.275 / 0.727
R5 first ECO round                  2.264 / 0.357     3.496 / 0.795
R8 final                            2.383 / 0.379     3.313 / 0.706
R9 routed and filled                2.180 / 0.338     2.697 / 0.398
R9 first ECO round                  2.206 / 0.369     2.758 / 0.485
R9 second ECO round                 2.181 / 0.338     2.770 / 0.432
R9 routed ECO stage                 2.181 / 0.338     2.811 / 0.472
R10 routed ECO stage, 7fda82a       2.186 / 0.345     2.930 / 0.592
R10 final, routed ECO 59541a8       2.186 / 0.345     2.785 / 0.447
=================================== ================= =================

R5's ``clk_core`` skew misses the 0.5 ns limit after its first ECO round,
and R8's after its own. R9 keeps R8's trees but routes their long wires on
TopMetal1 (resistance-aware global routing), which took ``clk_core``'s latest
pin 0.69 ns earlier; its latest pin after the ECO rounds is a register behind
two useful-skew buffers of the first round, and after the routed ECO stage
``g_bank[4].u_match_bank.out_data[20]``, behind that stage's useful-skew
buffer, which came out 0.06 ns later than the stage's estimate
(``runs/r9_rebuild.rst``). R10, the clean rebuild, first missed the skew
limit: its routed ECO stage of commit 7fda82a left the legalizer to place
each useful-skew buffer, which put an ``sg13g2_buf_4`` 66 um from
``g_bank[4].u_match_bank.queue_entry[36]``, where it added about 0.27 ns
against the stage's 0.138 ns before legalization. The stage of commit
59541a8 places each buffer itself in a free row gap within 12 um of its
register and times it there; on the same database it put four buffers 5.5
to 9.5 um from their registers, and ``clk_core``'s latest pin is
``queue_entry[78]`` behind one of them, at 2.785 ns
(``runs/r10_rebuild.rst``).

Sizing
------

``STAGING_DEPTH`` (4, 8 or 16) sets the block's size most, at 8 x 34 flops
per step of one entry in each bank. It was chosen at the first synthesis so
that the cell count came nearest the planned 32,000. A quick generic synthesis
(``synth`` with the kit's cells, no delay target) counted 34,710 cells at 4,
39,987 at 8 and 47,884 at 16, so the depth is 4.

The planned 32,000 cells do not hold for the flow's synthesis, which maps for
delay at the ``clk_hit`` period. Run S1 counted 45,977 standard cells without
the mapper's buffers and 8,185 flip-flops at depth 4, before the RTL was
restructured for timing. Run R5 counted 54,709 cells and 10,059 flip-flops.
Run R7 counted 56,823 cells and 10,315 flip-flops after commit 772c502 had
added a reported-limit flag and pointer to each matcher channel. The present
RTL gives 56,814 standard cells without the mapper's 4,350 buffers
(925,035 um2) and 10,315 flip-flops, besides the nine SRAMs (run R8,
``reports/synth_area.txt``). This is the size of the block.

The table below splits the present RTL by unit and is generated by
``make unit-sizes`` (``scripts/unit_sizes.tcl``), which you run again after
every change to the RTL. The script repeats the flow's synthesis with every
unit under ``fretsaw_trm`` kept as a module of its own, and counts the units
nested in a unit (``async_fifo`` in ``bank_stage``, for example) as part of
it. Cells are standard cells without the mapper's buffers (``sg13g2_buf_*``)
and without the SRAMs. A range is given where the instances differ, through
their constants or the mapper's choices.

.. include:: unit_sizes.rst

The units reach 58,071 cells and 10,340 flip-flops, 1,257 cells (2.2%) and
25 flip-flops more than the flow's synthesis, because the flow flattens most
units and can then share logic and drop unused registers across them.

For run R5's RTL the hand-made table had 1,036 cells and 25 flip-flops more
than the flow's synthesis, and the difference split as below. The flow then
kept only ``hit_encoder``, ``bank_stage``, ``coarse_counter``,
``ring_buffer``, ``match_bank`` and ``clear_copy`` apart (``kept_modules`` in
``flow/fretsaw_trm/setup.tcl``) and mapped the rest as one module. The same steps with only that list kept give 54,707 cells before the
final flatten, and the steps after it add the two tie cells. Finished, that run
matched ``synth_stat.txt`` of the flow cell type by cell type. The difference
therefore splits as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Cells
     - Flip-flops
   * - Units, each mapped as a module of its own
     - 55,745
     - 10,084
   * - Units that the flow flattens, mapped as one module (16,453 to 15,431
       cells)
     - -1,022
     - -25
   * - Units that the flow keeps, mapped in the flow (39,292 to 39,276 cells)
     - -16
     - 0
   * - Tie cells added after the final flatten
     - +2
     - 0
   * - Flow's synthesis
     - 54,709
     - 10,059

The 25 flip-flops are the bits of the next-entry register in the trigger queue
beyond its 24-bit time. ``match_control`` reads only the time of the second entry, so
the flat synthesis removes that register's event number, bunch identifier and
lost flag, together with the selects that load them. The same synthesis with
only ``trigger_queue`` and ``match_control`` flattened into the top saves 676
cells and these 25 flip-flops. With only the settings ports and population
counts flattened it saves 167 cells, because the upper increment bits of most
counters are tied to 0 at the top. The rest comes from mapping the flattened
units together. The mapper's result for a unit also moves with the netlist
around it. An unchanged bank stage mapped to between 1,347 and 1,401 cells in
the runs behind this section, so the cells of a unit carry about 3% of such
variation. Flip-flops do not vary. Counted by register name in the netlist of
the flow, they agree with the table unit by unit except for those 25 in the
trigger queue.

First ECO: chip identifier and four repairs
-------------------------------------------

Release 1.1 adds the 6-bit ``CHIP_ID`` register and carries it in bits 29:24
of every event header (*fretsaw-TRM interface specification*, sections Events
and the link, and Registers). It also repairs four defects of release 1.0 in
the matcher and the settings exchange. The change is made as an ECO on
release 1.0's routed block, whose RTL and flow scripts stay frozen. The RTL,
model, bench and case changes are patches in ``eco/``, which
``make eco-source`` applies to a copy of the sources in ``build/eco1``.

The register lives in ``ahb_regs`` on ``hclk``. The core settings exchange
carries it to ``clk_core`` with ``LATENCY``, ``WINDOW_OFFSET`` and
``WINDOW_WIDTH``, so the core transfer register and the ``clk_core``
settings register grow from 29 to 35 bits. The new bits are part of the
existing qualified crossing ``u_ahb_regs.core_transfer`` to
``u_settings_core.settings`` and add no crossing. The formatter takes the
identifier when it builds a header word, so the change reaches no search,
SRAM or FIFO.

The repairs are:

========================================== =============================================================
Defect                                     Repair
========================================== =============================================================
An over-age event took the ring-overflow   The end marker of a skipped trigger carries neither flag and
and double-error flags pending in a bank   leaves both pending for the next search (``match_bank``)
A searched event near the age limit lost   ``match_control`` gives the banks ``now`` a cycle late (Compare
the hit at its window start                range)
After a fast reset with ``hclk`` stopped,  The port answers the request level that it finds after its own
a port took the old settings               reset without taking settings, and ``hclk`` holds a request low
                                           while its domain is in reset, so that the first exchange after
                                           a fast reset is one toggle away
``hresetn`` reloaded the transfer words    The ``hclk`` side of both exchanges clears on a copy of
while a fast domain took them              ``hresetn`` whose assertion is synchronized to ``hclk``, and
                                           the transfer registers hold while it is low
========================================== =============================================================

A port's answer after its reset waits for its request synchronizer to show the
level, in its third cycle. With the hold, the next toggle comes once the
register domain's own bridge shows the reset ended. The first exchange after
a fast reset alone with ``hclk`` running then loads settings at most 68.6 ns
(``clk_hit``) and 72.7 ns (``clk_core``) after the domain leaves reset, in the
worst of 160 release phases of ``make settings-race`` (commit 11e2af9). A late synchronizer in
``hclk`` and one in the port add 20 ns and a fast cycle, which stays within
the specification's 110 ns. The worst case is a fast reset during which
``hresetn`` came. The register side has then not seen the domain running
since ``hresetn``, so it does not hold the request low, and the port's answer
without taking settings costs a round trip before the first exchange, still
within the specification's 110 ns. The hold starts only once a domain has been seen
running since ``hresetn``, because the bridges read a reset for two cycles
after it, and a hold then would delay the first exchange after ``hresetn``.

The constraints bound the asserting ``hresetn`` only by its 5 ns
``set_max_delay``, so it can clear some registers several nanoseconds before
it reaches others. A transfer register that loads at an edge inside that
spread takes a word that is partly cleared, and a load condition that the
reset itself opens can change a word while a fast domain takes it. In
``ahb_regs`` the address phase, the settings registers, the requests, the
running flags and both acknowledge synchronizers therefore clear on
``run_n``, which falls just after the second ``hclk`` edge after the reset
asserts (a two-flop synchronizer with no reset) and rises with the register
reset itself, so the first exchange after ``hresetn`` comes at the same edge
as before. Each transfer register loads only while ``run_n`` is high. Every
input of a transfer register and of its load condition then changes only
just after an ``hclk`` edge, and none depends on the order in which the
asserting reset reaches the flip-flops. What remains is that the fall of
``run_n`` must reach every clear it drives well within an ``hclk`` period.
It takes the same buffers as the release, whose recovery check sign-off
times, and its path into each transfer register's load condition is a timed
register-to-register path; the clear's own delay through a flip-flop is not
a timed check. The exchange side clears only with ``hclk`` running, at its
second edge after the reset asserts, which the 2-cycle minimum length of
``hresetn`` covers.

The change adds 38 registers: ``u_ahb_regs.chip_id[5:0]``,
``u_ahb_regs.core_transfer[34:29]``, ``u_settings_core.settings[34:29]``,
``u_match_control.now_quarter[13:2]``, ``settle[1:0]`` in each settings port,
``hit_seen_running``, ``core_seen_running``, ``run_stage1`` and ``run_stage2``
in ``ahb_regs``.

Patch netlist
~~~~~~~~~~~~~

``flow/eco1/patch_netlist.py`` compares the synthesis of the patched RTL,
made with the flow's own settings, with release 1.0's. Synthesis maps the
whole block afresh, so the two netlists differ in structure at 4,912 register
inputs, of which 310 change in function. The script therefore finds the
changed endpoints by simulating both netlists on the same 32,768 random
patterns, with registers, memory outputs and input ports as the variables
under their names. Every input of a new register changes, and so does every
register input or output port whose function differs: 388 endpoints.

An endpoint is mended in one of two ways. Where replacing a single net of its
base cone by a new function gives the patched function on every pattern, the
base gates that read that net for the endpoint take the new net instead, and
the rest of the base cone stays. The replacement is kept only when every such
gate reaches no other endpoint. Where a buffer of the old net's tree feeds only
such gates, the buffer's input takes the new net instead, so that the base's
buffers and wires to them stay in use. This covers the transfer and settings
registers, whose enables change, and the banks' flags and queue words, whose
marker bits change. Otherwise the endpoint's fan-in cone is copied from the
patched netlist. A copied cone stops at a register or port and at a base net
of the same structure or the same function, and the synthesis buffers in it
are left out, since placement and repair buffer the new nets for themselves.
Before the database is written, the patched block is simulated on the same
patterns, cell by cell, and every register input and output port must equal
the patched synthesis. A gate input put back on its old net fails this check.

Run E2a, the patch on a copy of R13's ``4_2_cts_shift`` database, gave:

========================================================= ==========
Patch, on R13's placed and clocked block (run E2a)        Count
========================================================= ==========
Endpoints that change                                     388
Endpoints mended by a replaced net (55 replacements)      219
Base gate and buffer inputs moved to a new net            185
Gates copied or built for the new nets                    164
New scan registers (``sg13g2_sdfrbpq``)                   36
Tie cells for the transfer bits, which have no reset      6
Buffers from base signals to several new inputs           46
Cells added in all                                        279
New nets, and base nets touched                           279, 342
Base cells left without a load                            82
========================================================= ==========

The ECO's targets follow from the patch stage's counts on the finished
block and from run E2c, which ran the ECO's stages on a routed copy of the
base. The clear on ``run_n`` made the patch larger: on R13's finished block
its patch stage adds 286 cells, 38 of them registers, and the functional
stage routes 782 nets (run E5), against 279 cells and 731 nets before it
(run E4). ``cells_added`` may reach 467: the patch's 286 cells, the 121 that
repair added in E2c (108 buffers for the slew and fanout of the new nets,
most of them on the twelve ``now_quarter`` nets that cross the core to all
eight banks), two antenna diodes for each of the 23 patch nets that E2c left
over the ratio, and 3% more. ``nets_rerouted`` may reach 1,236, the 782 nets
that the functional stage routes and 58% more for the neighbours that the
detailed router moves. That ratio is run E3's, the first layout of the
chip identifier and the four repairs on the finished block, which routed 731
nets and changed the wires of 1,153. ``cells_moved`` stays 0. These limits stand
in ``signoff/fretsaw_trm_eco1.toml``, with the ``[frozen]`` table that holds
ports, pins, pin order, outline, placement and clock trees to the base. The
82 cells that drive nothing after the patch stay where they
are, since no base cell may move or go. The next base release drops them.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Each new cell is placed in the nearest free row gap to the mean of its
connections, and each new register beside the other bits of its bus. Every
base cell is locked, and a legalization that would move one stops the stage.
A base signal that feeds several new inputs feeds them through one new
buffer, so that its base net takes a single load more. Each new register
joins the nearest leaf of its clock tree with room under the fanout limit of
8, and is stitched into the scan chain of a nearby register of its clock,
ahead of that register, so the chains keep their domains. The ``hclk`` chain
grows by 14 registers, a ``clk_core`` chain by 20 and a ``clk_hit`` chain by 2 (run E2a).

Repair runs with the base held: every base cell and every net that the patch
did not touch is ``dont_touch``. Hold in ``shift`` comes first, for the new
scan links, then slew, capacitance, fanout, setup and hold in ``func`` on
placement estimates, with the base's own extraction read for the rest. Only
the changed nets are routed again, with the base's global-route guides put
back for every other net, as in the routed ECO stage.

That global route routes the held base nets too, since the router needs
their demand, and their new routes fill the crowded cells as the base's did.
A changed net between two close cells there goes round them, and in run E3
three such nets under bank 4's SRAM, one of them 1,136 um long for pins
128 um apart, cost their path 3.2 ns. A smaller global-route reserve left
them detoured (``runs/e4_eco1.rst``). The stage therefore measures each
changed net's guides after the global route, and a net whose guides run
longer than twice its pins' half perimeter and 100 um gets guides over its
pins' bounding box instead, one global-route cell wider all round, on
Metal2 to TopMetal1, with its pins' own cells on Metal1
(``flow/eco1/eco1_guides.tcl``).

The detailed router rips up and routes again any regular net near a
violation, and in run E5 it changed the wires of 67% more nets than it
routed while it settled the crowd along bank 4's SRAM. The detailed route is
therefore a stage of its own (``flow/eco1/eco1_detail.tcl``) on a copy of
the block in which every net that still has its wire is held as a special
net, its shapes copied as special wires, which the router treats as
obstacles, and its own wire detached and kept in the block, since the
router drops a special net's regular wire (``flow/eco1/eco1_hold.py``, run
E6). It routes the unrouted nets for 8
iterations, then releases the held nets that its remaining violations name,
regular again with their own wires attached and with guides over the global-route
cells of their wires and one cell round them and over their pins' cells on
Metal1, and routes again, for up to six rounds, each in a session of its
own, since a router that has run in a session keeps the nets that it read,
until a round leaves no violation or releases no net. A violation that
names no held net, such as a short to a supply strap, is boxed in by held
wires that the router cannot move, so the round releases the held nets with
a wire shape on the violation's layer or a layer next to it within 0.5 um
of it, or within 1 or 2 um when the nearer ones are released already. Round
the five shorts to the supply straps that run E6's rounds left, release
1.0's detailed route has 4, 20 and 61 nets within those distances, where one
global-route cell round them would hold 366. The nets still held
then become regular again with their wires unchanged, and should violations
remain, the router runs once more with no net held. With held
nets in the block the router writes back no pin access for their pins, so
each round clears the pin access of every cell and the router computes all
of it afresh.

The detailed router also moves wires of neighbouring nets, so a held base net
can come out over the antenna ratio, and the antenna repair cannot give a
held net a diode. A stage of its own (``flow/eco1/eco1_antenna.tcl``) frees
each net that the antenna check names, and no other, gives it diodes, routes
the changed nets again and fills the rows anew.

Repair cannot buffer a new net ahead of a held base pin, and ``repair_design``
stops at the first such net (RSZ-3006). With the clear on ``run_n`` that net
is ``run_n`` itself, whose one gate drives the clear pins of 82 registers in
``ahb_regs`` (run E5). A last stage (``flow/eco1/eco1_fanout.tcl``) gives
every output of the ECO's own cells that drives more than 8 loads a tree of
``sg13g2_buf_4`` buffers, built by halving the loads along the longer side of
their box until each buffer takes at most 8 and placed at the middle of its
loads, with every other cell locked. Only the tree's nets are routed again,
and their antennas are repaired as in the antenna stage.

Spare cells
~~~~~~~~~~~

Release 1.0 has no spare cells, so the change is not metal-only: the new
cells take free sites, and their wires change Metal2 to TopMetal1 and the
vias between them (``reports/eco1_changes.txt`` of the ECO block). A later
base release should add spare cells spread over the core, at least as many
of each kind as this ECO used in run E2a: 36 scan flip-flops, 32 each of
``nand2`` and ``a22oi``, 20 inverters, 16 ``a21oi``, 15 ``nor2``, 12 each
of ``o21ai`` and ``a21o``, 9 ``nand3``, about 50 buffers and a few of each
other gate, some 280 cells in all.

