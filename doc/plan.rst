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
no stored hit can drift out of the compare range. A link stall longer than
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

Each OCC's gate and multiplexer are placed side by side and fixed, the
``clk_hit`` one at the notch's inner corner and the ``clk_core`` one beside the
hit band at the centroid's height. The trees behind them are built with a
leaf of their own for each SRAM, and the delay that the tree builder adds to
balance the OCC's own registers with the rest is removed, since those
registers run on the undivided clock and exchange no data with the
registers behind the OCC. Leaves more than the skew target before a clock's
latest sink get a trim buffer, after the tree and again in the ECO on the
extracted wires. Insertion and skew are measured from the clock port through
the OCC to every register and SRAM clock pin behind it (``make
clock-check``). Through ``shift`` and ``capture`` the resets stay released
and, in ``capture``, ``scan_in`` is held low, since a chain's first register
samples it only while ``scan_en`` is high.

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

The outline is an L whose bounding box is 1.4 wide to 1 high, with the
lower-left quarter notched for the TDC macro. Utilization is the
standard-cell area without fill plus the SRAM area, over the L's core area,
and the target is 52%.

The nine SRAMs of 702.83 x 136.97 um take 0.866 mm2. The synthesis of the
timing-closed RTL gives 0.898 mm2 of standard cells without the mapper's
buffers and 10,073 flip-flops. After scan, placement, the clock trees and
their repair, run F3 measured 1.26 mm2 of cells. With 2% more for routing
repair and antenna diodes, cells and SRAMs take 2.15 mm2, and at 52% the
L's core must hold 4.14 mm2. The core lies 10 um inside the die, so a 1.4:1
box of height H with a quarter notch has a core L of 1.05 H\ :sup:`2` -
48 H + 400 um2. This gives a die of 2,814 x 2,010 um with a notch of
1,407 x 1,005 um and a core L of 4.14 mm2. Utilization is about 49% at
placement and 51% after the trees. The first L (2,760 x 1,972 um,
3.98 mm2) was sized for 15% of growth from synthesis and reached 54% after
the tree. The measured figures of each run are kept in ``runs/``.

The top arm's 985 um of core height is divided from the notch up: the hit
band (300 um), the row 2 matcher boxes (171 um) and the row 2 SRAMs' halo,
row 2 (137 um), the channel (220 um) and row 1 (137 um). Each SRAM faces its
pins to its own bank's matcher box, so no bank's SRAM nets cross another
SRAM. In the right arm each SRAM has a 220 um box above it. The AHB data
pins lie lowest on the right edge, below the test and TTC pins, to keep the
AHB registers clear of bank 4's box.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - Hit band, about 300 um wide along both notch edges
     - The 224 TDC pins, 32 encoders, 8 bank coarse counters and the staging
       FIFOs, the ``clk_hit`` OCC and root at the inner corner. Channels 0 to
       15 run along the notch's top edge from its left end to the corner,
       channels 16 to 31 along its right edge from the corner down, 7 pins
       each, in bank order.
   * - Top arm, three SRAM columns
     - Row 1 flush with the top edge and row 2 below it, both with pins
       facing down (R0). The 220 um channel between the rows holds row 1's
       matchers and read registers, and the box between row 2 and the hit
       band holds row 2's. Columns 1 and 2 hold
       banks 0 to 3. Column 3 holds bank 4 (row 2) and the derandomizer
       (row 1).
   * - Right arm
     - Banks 7, 6 and 5 in a column flush with the right edge, from the
       bottom edge up, each with pins facing up (MX) into a 220 um box that
       holds its matcher.
   * - Centre, above the right arm
     - Trigger queue, registers, reset synchronizers, derandomizer arbiter,
       ``clk_core`` OCC and root near the L's centroid.
   * - Top-right corner
     - Formatter and link pins, beside the derandomizer.
   * - Right edge
     - TTC, AHB, test and reset pins. The TTC input registers sit beside
       their pins on a branch of the ``clk_hit`` tree.

SRAMs keep orientations R0 and MX only. Their supply pins run on Metal4 and
are crossed by Metal5 straps. The grid uses Metal5 and TopMetal1, signals use
Metal1 to TopMetal1, and TopMetal2 is left to the chip. Static IR drop is at
most 3% on each rail.

Sizing
------

``STAGING_DEPTH`` (4, 8 or 16) sets the block's size most, at 8 x 34 flops
per step of one entry in each bank. It was chosen at the first synthesis so
that the cell count came nearest the planned 32,000. A quick generic synthesis
(``synth`` with the kit's cells, no delay target) counted 34,710 cells at 4,
39,987 at 8 and 47,884 at 16, so the depth is 4.

The planned 32,000 cells do not hold for the flow's synthesis, which maps for
delay at the ``clk_hit`` period. Run S1 counted 45,977 standard cells without
the mapper's buffers at depth 4, with 8,185 flip-flops, before the RTL was
restructured for timing. The present RTL gives 54,709 standard cells without
the mapper's 3,920 buffers and 10,059 flip-flops, besides the nine SRAMs
(``make synth``, ``reports/synth_area.txt``). This is the size of the block.

The table splits these cells by unit. It comes from the flow's synthesis with
every unit under ``fretsaw_trm`` kept as a module of its own, followed by
``stat`` of each module with the slow-corner Liberty files. Cells are standard
cells without the mapper's buffers (``sg13g2_buf_*``) and without the SRAMs. A
range is given where the instances differ, through their constants or the
mapper's choices.

.. list-table::
   :header-rows: 1
   :widths: 16 8 11 9 8 7 41

   * - Unit
     - Copies
     - Cells each
     - Flops each
     - Cells
     - Flops
     - What the cells do
   * - ``hit_encoder``
     - 32
     - 346
     - 57
     - 11,072
     - 1,824
     - Input registers for the 7 TDC pins, the time of the open edge and the
       finished hit (46 flops), a 19-bit subtraction each for the elapsed time
       and the width, the timeout compare and the width limit.
   * - ``bank_stage``
     - 8
     - 1,368 to 1,401
     - 237
     - 11,175
     - 1,896
     - FIFO storage of 4 x 34 bits with its write enables (136 flops), the
       head register and its one-hot read select (38), Gray pointers, their
       synchronizers and the reset hold (33), the arbiter and its hit
       register (30), and the six parity trees of the SEC-DED encoder.
   * - ``coarse_counter``, banks
     - 8
     - 70
     - 20
     - 560
     - 160
     - 14-bit count and the register of its incremented upper 6 bits.
   * - ``coarse_counter``, triggers
     - 1
     - 119
     - 40
     - 119
     - 40
     - 24-bit count and the register of its incremented upper 16 bits.
   * - ``ring_buffer``
     - 8
     - 296 to 299
     - 29
     - 2,371
     - 232
     - Four 7-bit write pointers and the drop flag, the full compare of each
       channel against its read pointer, and the port A address.
   * - ``match_bank``
     - 8
     - 1,705 to 1,765
     - 307 to 311
     - 13,914
     - 2,484
     - Output queue and output register (about 120 flops), the read word and
       its corrected copy (58), read pointers (28), window, look-ahead and
       time references (56), two read slots (30), the SEC-DED decoder, four
       14-bit subtractions against the references and the next-address
       choice.
   * - ``match_control``
     - 1
     - 1,460
     - 136
     - 1,460
     - 136
     - Window starts and the age and wait rules for the queue head and the
       next entry in parallel, on 24-bit adders, the settings folded into
       shifts (40 flops), and the launch and event information registers
       (51).
   * - ``trigger_queue``
     - 1
     - 6,193
     - 1,080
     - 6,193
     - 1,080
     - Queue storage of 16 x 49 bits with its write enables (784 flops), three
       one-hot selects over the 16 entries that load the head and next-entry
       registers (98), the Gray code of the current time, its synchronizer and
       binary conversion (88), the TTC input registers, event number and bunch
       identifier.
   * - ``derandomizer``
     - 1
     - 4,027
     - 1,037
     - 4,027
     - 1,037
     - Two-entry queues of 33 bits for each bank (528 flops), four 77-bit
       event descriptors (308) and two event records (52), the round-robin
       grant and 32-bit select over eight banks, the channel mask (32), the
       SRAM write stage (41) and the word accounting.
   * - ``formatter``
     - 1
     - 1,368
     - 298
     - 1,368
     - 298
     - Four-word skid queue (132 flops), the read pipeline beside the SRAM
       (102), the link register (33), the word sequencer and the credits.
   * - ``ahb_regs``
     - 1
     - 1,243
     - 273
     - 1,243
     - 273
     - Settings (62 flops) and transfer registers (62), two 64-bit counter
       snapshots (128), the address phase (11), the handshake and its
       synchronizers (10), the write decode and the read multiplexer.
   * - ``settings_port``
     - 2
     - 580, 588
     - 161, 165
     - 1,168
     - 326
     - Four 16-bit saturating counters and their adders (64 flops), the
       counter snapshot (64), the settings (29 or 33) and the handshake (4).
   * - ``population_count``
     - 5
     - 67 to 371
     - 22 to 96
     - 856
     - 240
     - Pipelined adder trees that count one cycle's drop and error pulses
       for the counters: 40 inputs for staging drops, 32 for unpaired edges
       and 8 each for ring drops and code errors.
   * - Resets and synchronizers
     - 35
     - 3 to 6
     - 1 to 3
     - 116
     - 44
     - Three reset synchronizers with their test bypass, four reset bridges,
       the stop flag and its synchronizer, and 27 registered copies of the
       carried hit reset (``clear_copy``).
   * - ``occ``
     - 2
     - 19
     - 7
     - 38
     - 14
     - Select register, two synchronizers, the two-pulse counter, the clock
       gate and the clock multiplexer.
   * - Top-level glue
     - 1
     - 65
     - 0
     - 65
     - 0
     - The 32 channel enables (``CONTROL.enable`` with each bit of
       ``CHANNEL_ENABLE``) and the ``hclk`` test multiplexer.
   * - Total
     -
     -
     -
     - 55,745
     - 10,084
     -

The table was made from the repository root with the commands below, which
keep every unit apart and stop ``flow/lib/synth.tcl`` after mapping.

.. code-block:: sh

   sed -e '/^foreach pattern $kept_modules/,/^}/c setattr -mod -set keep_hierarchy 1 fretsaw_trm/c:* %M' \
       -e '/^# Name the kept units/,$c tee -o $results/units.json stat -json {*}$liberty_args' \
       flow/lib/synth.tcl > build/units.tcl
   BLOCK_DIR=flow/fretsaw_trm DESIGN_JSON=design.json STAGING_DEPTH=4 \
     RESULTS=build/units REPORTS=build/units yosys -c build/units.tcl

The cells of each unit are then summed over its modules in
``build/units/units.json``, which ``read_slang`` names after their instance
(for example ``match_bank$fretsaw_trm.g_bank[3].u_match_bank``).

The units add up to 1,036 cells and 25 flip-flops more than the flow's
synthesis. The flow keeps only ``hit_encoder``, ``bank_stage``,
``coarse_counter``, ``ring_buffer``, ``match_bank`` and ``clear_copy`` apart
(``kept_modules`` in ``flow/fretsaw_trm/setup.tcl``) and maps the rest as one
module. The same steps with only that list kept give 54,707 cells before the
final flatten, and the steps after it add the two tie cells. Finished, that run
matched ``synth_stat.txt`` of the flow cell type by cell type. The difference
therefore splits as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Cells
     - Flip-flops
   * - Units above, each mapped as a module of its own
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
