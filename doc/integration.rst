fretsaw-TRM integration notes
=============================

fretsaw-TRM is one flat L-shaped block of 2,814 x 2,010 um whose lower-left
quarter is cut out for the TDC macro. The TDC inputs and ``clk_hit`` enter on
the notch's two inner edges, the link and ``clk_core`` on the top edge, and
every other signal on the right edge. This note is for you if you place the
block on the TDC chip. The behaviour behind the ports is in the *fretsaw-TRM
interface specification*, and the structure and floorplan in the *fretsaw-TRM
plan*.

Notch pin order
---------------

The 224 TDC inputs sit on the notch's two inner edges, 7 pins per channel in
the order ``tdc_strobe[c]``, ``tdc_lead[c]``, ``tdc_fine[5c]`` to
``tdc_fine[5c+4]``. Channels 0 to 15 run along the notch's top edge from its
left end to the inner corner, and channels 16 to 31 along its right edge from
the corner down, so banks follow each other in order. ``clk_hit`` enters at
the inner corner. The pins are spread evenly over each edge less 10 um at both
ends, about 12.4 um apart on Metal2 along the top edge and 8.8 um apart on
Metal3 down the right edge.

================= ============================================== =============================
Edge              Pins                                           Order
================= ============================================== =============================
Notch, top edge   channels 0 to 15                               left to right
Notch, right edge channels 16 to 31                              top to bottom
Notch, corner     ``clk_hit``
Top edge          ``clk_core``                                   between SRAM columns 2 and 3
Top edge, right   ``link_valid``, ``link_ready``, ``link_data``  left to right
Right edge        TTC, reset, test and AHB pins                  top to bottom, AHB data lowest
================= ============================================== =============================

Every pin's layer and centre are listed in the *fretsaw-TRM pin table*
(``doc/pins.rst``). ``make pin-table`` writes it from the abstract and fails
when the abstract and the RTL port list differ, when a pin has no shape or
lies off the outline, or when the notch pins leave the order above.

Clocks
------

=============== ========== ======================================================
Clock           Period     Notes
=============== ========== ======================================================
``clk_hit``     6.2375 ns  From the TDC macro's DLL, launched with the TDC data.
``clk_core``    7.2727 ns  From the clock pad, asynchronous to ``clk_hit``.
``hclk``        20 ns      Fabric clock, asynchronous to both.
``scan_clk``    40 ns      Test pad. Shift clock for every chain, and the capture
                           clock of the ``hclk`` domain.
=============== ========== ======================================================

The block's trees are built from its clock ports through each OCC. Their
limits on insertion and skew, with the measured figures, are in section
Measured clocks and IR drop. The ``hclk`` tree is delayed on purpose to the
fast trees' insertion, about 3 ns at the slow corner, so that in shift the AHB
registers take ``scan_clk`` with the rest. The AHB port budgets therefore
count from the mean arrival at the AHB registers, and the timing models give
that latency.

Port budgets
------------

================================= ========= =========== =========================
Ports                             Clock     Budget      Counted from
================================= ========= =========== =========================
``tdc_*``                         clk_hit   valid 2.2,  ``clk_hit`` at the pin
                                            held 0.3 ns
``ttc_*``                         clk_hit   3.1 ns in   mean clock arrival
``link_data``, ``link_valid``     clk_core  3.3 ns out  mean clock arrival
``link_ready``                    clk_core  3.3 ns in   mean clock arrival
AHB inputs and outputs            hclk      10 ns       mean clock arrival
``scan_in``, ``scan_out``,        scan_clk  10 ns       mean clock arrival
``scan_en``
``rst_hit_n``, ``rst_core_n``,    none      5 ns        asynchronous, bounded by
``hresetn``                                             ``set_max_delay``
================================= ========= =========== =========================

The chain ports are timed on ``scan_clk`` in shift. In functional operation
hold ``scan_in`` low, as ``test_mode``, ``scan_en`` and ``scan_clk`` are held,
and ``scan_out`` only has a 2 ns bound on ``clk_core``. In capture,
``scan_in`` is ignored while ``scan_en`` is low and is timed as held low.

Inputs are driven by ``sg13g2_buf_4`` and outputs see 20 fF. In capture the
AHB ports are timed on ``scan_clk``.

The TDC macro launches its data with ``clk_hit``, and the input registers see
that clock after the tree's insertion delay, so each TDC input gets hold
delay ahead of its register. The TTC, link, AHB and scan budgets assume that
the chip balances those clocks to the block's mean register arrival.

Measured clocks and IR drop
---------------------------

Insertion and skew are measured at the slow corner on the extracted wires,
from each clock port through its OCC to every register and SRAM clock pin
(``make clock-check``). The IR drop is static, from sign-off, with the
supplies ideal at the block's TopMetal1 pins. All figures are those of run
R10's finished block, the clean rebuild at one commit
(``runs/r10_rebuild.rst``).

========================== ========= ======= ==========================
Clock/rail                 Figure    Limit   Run
========================== ========= ======= ==========================
``clk_hit`` insertion      2.186 ns  2.7 ns  R10, ``make clock-check``
``clk_hit`` skew           0.345 ns  0.5 ns  R10, ``make clock-check``
``clk_core`` insertion     2.785 ns  3.5 ns  R10, ``make clock-check``
``clk_core`` skew          0.447 ns  0.5 ns  R10, ``make clock-check``
VDD drop                   0.118%    3%      R10, ``signoff``
VSS drop                   0.074%    3%      R10, ``signoff``
========================== ========= ======= ==========================

``clk_core`` reaches its registers and SRAMs between 2.338 and 2.785 ns, a
skew of 0.447 ns. The latest pin is ``g_bank[4].u_match_bank.queue_entry[78]``,
behind a useful-skew buffer of the routed ECO stage 7.9 um away; three
registers of ``g_bank[4]``'s matcher and ``u_match_control.over_age`` take
their clock through such a buffer. ``clk_hit`` reaches its registers between
1.840 and 2.186 ns. The
block takes 1.42 mV of drop on VDD and 0.89 mV on VSS at 1.2 V; the chip's
grid adds its own.

Resets
------

Each clock domain has its own active-low reset pin. ``rst_hit_n`` and
``rst_core_n`` clear their domains asynchronously. ``hresetn`` clears the
counter snapshots at once, and the registers and the ``hclk`` side of both
settings exchanges just after the second ``hclk`` edge after it asserts. A
domain leaves reset at the second rising edge of its own clock after the pin
rises. ``rst_hit_n`` and ``rst_core_n`` are also
carried into the other two domains by reset bridges, two-flop synchronizers
there, and act at a clock edge of those domains. ``hresetn`` is carried
nowhere. Lengths are counted from the fall of the pin.

.. list-table::
   :header-rows: 1
   :widths: 14 18 38 30

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - ``rst_hit_n``
     - 16 ``clk_hit`` cycles (100 ns), both fast clocks running
     - At once, the encoders, coarse counters, trigger stamping, event
       numbering, hit counters and the ``clk_hit`` settings. At a
       ``clk_core`` edge, the read sides of the staging FIFOs and the trigger
       queue, the ring-buffer pointers and the matcher. The event being
       collected closes with the ``hit reset`` flag, and queued triggers are
       lost.
     - The derandomizer, formatter and link, which send the events already
       closed, the core counters and the registers.
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles (116 ns), ``clk_hit`` running
     - At once, all ``clk_core`` logic, and ``link_valid`` falls. At a
       ``clk_hit`` edge, the write sides of the staging FIFOs and the trigger
       queue.
     - The encoders, coarse count, event numbering and hit counters, which
       keep running. Hits and triggers that arrive during the reset are
       dropped and counted.
   * - ``hresetn``
     - 2 ``hclk`` cycles (40 ns), ``hclk`` running
     - The registers, the ``hclk`` side of both settings exchanges and the
       counter snapshots.
     - Both fast domains, which keep their settings until the next exchanges
       load the reset values.

The two fast resets are set by the dual-clock FIFOs between ``clk_hit`` and
``clk_core``. The write pointer of a FIFO has no reset, because the read side
must never compare a cleared write pointer with an old read pointer. A held
write side clears its pointer only once the read side has reported its stop
back through two flip-flops, and only after it has itself been held for 10
``clk_hit`` cycles, to avoid acting on a stop left over from an earlier reset.
For ``rst_hit_n``, the reset reaches ``clk_core`` through the bridge and the
stop register (up to 4 ``clk_core`` cycles), the stop comes back (3
``clk_hit`` cycles), and the cleared pointer passes the synchronizer of the
read side (3 ``clk_core`` cycles) before the carried clear ends. This is about
11 ``clk_hit`` cycles at the nominal clocks, and the 10 held cycles run
alongside. ``rst_core_n`` sets the stop flag without a clock, so its handshake
is the bridge into ``clk_hit`` and the hold flag of the write side (3
``clk_hit`` cycles) followed by the 10 held cycles, about 81 ns. Both minimums
leave margin for a synchronizer that resolves a cycle late. ``hresetn`` starts
no handshake, and its minimum covers the two flip-flops that synchronize its
assertion and the two of its release synchronizer. The bench run ``test=reset_lengths`` applies each reset at
exactly its minimum, alone and together with the others.

``rst_hit_n`` needs ``clk_core`` running, because the stop comes from the
``clk_core`` side. ``rst_core_n`` works with ``clk_core`` stopped (bench run
``test=core_stop``, and the coverage bench's run of the same name). If ``clk_core`` can be stopped while you reset
the hit domain, assert ``rst_core_n`` with ``rst_hit_n``. At power-up, keep
all three resets asserted until each clock has run for the minimum length of
its reset, since the FIFO pointers are cleared only by this handshake.

The resets need no order of release. A fast domain leaving reset takes the
current register values in its first settings exchange, which STATUS bits 2
and 3 show. After ``hresetn`` the registers hold their reset values, with
``CONTROL.enable`` low, so write the settings again before you enable the
block.

Scan shift and capture
----------------------

While ``test_mode`` is high, every register shifts on ``scan_clk`` through the
two OCCs and the ``hclk`` multiplexer, and each OCC gives two pulses of its
fast clock for an at-speed capture (*fretsaw-TRM plan*, section Modes). Keep
``clk_hit`` and ``clk_core`` running throughout, because the select
synchronizer and pulse counter of each OCC run on its fast clock. ``hclk`` is
not used. In test mode each reset pin acts on its own domain directly and is
carried into no other, so keep ``rst_hit_n``, ``rst_core_n`` and ``hresetn``
high through shift and capture, since an asserted reset clears the chains.

1. Start in functional operation with ``test_mode``, ``scan_en`` and
   ``scan_clk`` low, the three reset pins high, and ``clk_hit`` and
   ``clk_core`` running for at least four cycles each. The pulse counter
   of each OCC has no reset, and these cycles bring it to its idle state.
2. With ``scan_clk`` low, raise ``test_mode`` and ``scan_en``.
3. Give at least three ``scan_clk`` periods (120 ns) before the first load.
   Each OCC passes ``scan_clk`` after the third falling edge, once the done
   flag of its counter has crossed two falling-edge flip-flops. Until then
   only the ``hclk`` chain shifts. The scan simulation gives eight periods.
4. Shift with ``scan_en`` high, one bit per rising edge of ``scan_clk``, for
   the length of the longest chain (``scan_chains.rpt`` in the reports
   folder).
5. To capture, drop ``scan_en`` while ``scan_clk`` is high, and keep it low for
   at least three ``scan_clk`` periods (120 ns). At the falling edge that
   samples it low, each OCC switches to its gated fast clock. Once the fast
   domain has seen the select through two flip-flops, the gate opens for
   exactly two fast cycles, which give the launch and capture pulses at the
   functional period. The ``hclk`` domain captures at every rising edge of
   ``scan_clk`` while ``scan_en`` is low, three edges in a capture of three
   periods.
6. Raise ``scan_en`` while ``scan_clk`` is high. Each OCC returns to
   ``scan_clk`` at the first falling edge that samples it high, and no earlier
   than the third after the edge that started the capture. Keep ``scan_en``
   high for at least three ``scan_clk`` periods before the next capture.
7. To leave test mode, stop ``scan_clk`` low and drop ``scan_en``. Assert all
   three resets while ``test_mode`` is still high, drop ``test_mode``, and
   release the resets no sooner than their minimum lengths after it falls. The
   chains leave pattern data in every register, the FIFO pointers included,
   and the bridges that start the FIFO handshake act only once ``test_mode`` is
   low. With the resets asserted first, ``link_valid`` stays low while the
   clock multiplexers switch back.

Crossings left untimed by at-speed capture
------------------------------------------

In capture the two OCCs pulse independently, so no pattern launches in one
fast domain and captures in the other. Every path between ``clk_hit`` and
``clk_core`` is bounded by a 5 ns ``set_max_delay`` in both ``func`` and
``capture``, and none is tested at speed. Each one ends in a two-flop
synchronizer, or in a register whose data is used only once a synchronized
pointer shows that it is stable.

The table lists every group of paths that the timer finds between the two
clocks in the routed netlist with ``constraints/capture.sdc``, by start and
end registers. In a register name, ``[*]`` stands for any index and a bare
``*`` for any text. If your chip-level capture constraints cover these paths,
you can take the register names from the table.

.. list-table::
   :header-rows: 1

   * - Path
     - Start registers
     - End registers
     - Direction
     - Reason it needs no at-speed test
   * - Staging FIFO write pointer (8 banks)
     - ``g_bank[*].u_bank_stage.u_fifo.write_*``
     - ``g_bank[*].u_bank_stage.u_fifo.u_write_pointer_sync.stage1``
     - hit to core
     - Gray code into a two-flop synchronizer
   * - Staging FIFO words (8 banks)
     - ``g_bank[*].u_bank_stage.u_fifo.storage``
     - ``g_bank[*].u_bank_stage.word``
     - hit to core
     - Used only once the synchronized write pointer shows them
   * - Staging FIFO channel numbers (8 banks)
     - ``g_bank[*].u_bank_stage.u_fifo.storage``
     - ``g_bank[*].u_bank_stage.word_channel``
     - hit to core
     - Used only once the synchronized write pointer shows them
   * - Trigger queue write pointer
     - ``u_trigger_queue.u_fifo.write_*``
     - ``u_trigger_queue.u_fifo.u_write_pointer_sync.stage1``
     - hit to core
     - Gray code into a two-flop synchronizer
   * - Trigger queue head word
     - ``u_trigger_queue.u_fifo.storage``
     - ``u_trigger_queue.u_fifo.head_entry``
     - hit to core
     - Used only once the synchronized write pointer shows it
   * - Trigger queue next word
     - ``u_trigger_queue.u_fifo.storage``
     - ``u_trigger_queue.u_fifo.following_entry``
     - hit to core
     - Used only once the synchronized write pointer shows it
   * - Current bunch count
     - ``u_trigger_queue.time_gray``
     - ``u_trigger_queue.u_time_sync.stage1``
     - hit to core
     - Gray code into a two-flop synchronizer
   * - Staging FIFO read pointer (8 banks)
     - ``g_bank[*].u_bank_stage.u_fifo.read_*``
     - ``g_bank[*].u_bank_stage.u_fifo.u_read_pointer_sync.stage1``
     - core to hit
     - Gray code into a two-flop synchronizer
   * - Trigger queue read pointer
     - ``u_trigger_queue.u_fifo.read_*``
     - ``u_trigger_queue.u_fifo.u_read_pointer_sync.stage1``
     - core to hit
     - Gray code into a two-flop synchronizer
   * - FIFO stop flag
     - ``u_reset_stop.core_stopped``
     - ``u_reset_stop.u_stopped.stage1``
     - core to hit
     - Level into a two-flop synchronizer

The top bit of a Gray pointer equals that of the binary pointer, so synthesis
keeps one register for both and names it after either one (``write_binary[4]``
in one build, ``write_gray[4]`` in the next). The pointer rows therefore name
``write_*`` and ``read_*``, the pointer registers of each side.

The reset bridges (``u_reset_hit_to_core`` and ``u_reset_core_to_hit``) are
not in the table, because each one synchronizes the other domain's reset pin
and not one of its registers. Their paths start at ``rst_hit_n`` or
``rst_core_n``, are bounded by the ``set_max_delay`` on the reset pins, and
stay constant in capture, where the resets are held high.

``make crossings-table`` checks the table against the routed netlist. It
fails on a group of paths that no row names or that two rows name, and on a
row that names no paths.

The paths between each fast domain and ``hclk`` (settings requests,
transfer registers, acknowledges and counter snapshots) are bounded the same
way. In capture they run between a fast clock and ``scan_clk`` and are not
tested at speed either.

Release 1.1: chip identifier
----------------------------

Release 1.1 adds one register and one header field, and keeps every pin,
budget and clock of release 1.0. Give each chip on a shared back end its own
identifier from 1 to 63, since 0 is the reset value:

======= =========== ==== ===== ==================================================
Address Name        Type Reset Fields
======= =========== ==== ===== ==================================================
0x018   ``CHIP_ID`` RW   0x0   5:0: chip identifier, sent in bits 29:24 of every
                                event header
======= =========== ==== ===== ==================================================

Write it while ``CONTROL.enable`` is low, as the *fretsaw-TRM interface
specification* describes in section Events and the link. Release 1.0 reads 0
at this address and sends 0 in bits 29:24, so writing a nonzero value and
reading it back tells the releases apart.

Release 1.1 also repairs four defects of release 1.0 (*fretsaw-TRM design
review*, rows X1 to X4). A ring-overflow or double-error flag pending at an
over-age event now goes out with the next searched event. A searched event
near the age limit keeps the hit at its window start. After a fast reset with
``hclk`` stopped, that domain's settings stay 0 until ``hclk`` runs again, and
with ``hclk`` running its first exchange loads the settings within the 110 ns
that the interface specification gives. ``hresetn`` clears the settings
registers and the ``hclk`` side of both exchanges just after the second
``hclk`` edge after it asserts, and no transfer word changes while a fast
domain can take it, so no domain ever holds a mix of two settings words.
That part of the reset needs ``hclk`` running for the reset's minimum length
of 2 cycles.

The release 1.1 block is release 1.0's routed block with the change added by
an ECO, with no base cell moved or removed. Its pins are exactly those of
release 1.0, and so is the pin table. The abstract and timing models in
``views/eco1`` are those of run E5's ECO block (``runs/e5_eco1.rst``), which
has the chip identifier, the repairs and the synchronized clear of the
exchange. That block is not signed off yet, since it changes the wires of
more nets than the ECO's goal allows. The pins are the same. Its worst setup
slack is 0.026 ns and its worst hold slack 0.101 ns, against 0.060 ns and
0.104 ns in release 1.0.

Rebuilding the views
--------------------

Every view is rebuilt from a clean checkout with the tools listed in the
README (section Tools), the IHP SG13G2 PDK under ``PDK_ROOT`` and the IHP
platform of the OpenROAD flow scripts under ``FLOW_HOME``. Run make from the
repository root. Build files go to ``build/fretsaw_trm``, or to
``<folder>/fretsaw_trm`` with ``BUILD=<folder>``, and ``THREADS`` sets the
cores that each tool takes (4 by default).

========================= ==============================================================
Command                   Result
========================= ==============================================================
``make views``            Runs every missing stage of the flow, from synthesis through
                          the floorplan, placement, clock trees, routing, fill and two
                          ECO rounds to ``6_final.odb`` and ``6_final.gds``, and writes
                          the views below into ``views``.
``make views-fault``      Shows the timing-model check rejecting five bad models.
``make pin-table``        Checks the abstract and writes ``doc/pins.rst`` from it.
``make pin-table-fault``  Shows the pin table failing on six broken copies of the
                          abstract.
``make signoff``          Rebuilds to the GDS, runs the ``signoff`` command and then
                          the checks of the project, for release 1.0's block and then
                          for the ECO block of release 1.1.
``make eco1-finish``      Applies the ECO to the finished base block: the patched
                          sources in ``build/eco1``, their synthesis, the patch, its
                          repair and routing, to ``build/fretsaw_trm_eco1/6_final.odb``
                          and ``6_final.gds``.
``make eco1-views``       Writes the ECO block's views, as ``make views`` writes the
                          base's, into ``build/fretsaw_trm_eco1/views``.
========================= ==============================================================

====================================== =========================================================
File in ``views``                      Contents
====================================== =========================================================
``fretsaw_trm.gds``                    Layout, streamed by KLayout from the final DEF with the
                                       cell and SRAM layouts of the kit.
``fretsaw_trm.lef``                    Abstract with the signal pins, the VDD and VSS straps on
                                       TopMetal1 and the obstructions of each layer. TopMetal2
                                       is obstructed only over the notch.
``fretsaw_trm.v``                      Final netlist, with the scan chains.
``fretsaw_trm.spef``                   Extracted parasitics at the nominal rules of the kit.
``fretsaw_trm_slow.spef``,             The same with capacitance scaled by 1.12 (slow) and 0.88
``fretsaw_trm_fast.spef``              (fast).
``fretsaw_trm_<mode>.sdc``             Constraints of ``func``, ``shift`` and ``capture`` as the
                                       timer reads them on the routed block.
``fretsaw_trm_<mode>_<corner>.lib``    Timing model of each mode at the slow and fast corner,
                                       checked against the clocks of its mode once written. A
                                       model that fails is removed. The models leave out the
                                       port drivers, so your timer adds those of the chip.
====================================== =========================================================

Only the sources are committed: the RTL, testbenches, constraints, flow
scripts, ``design.json``, the sign-off configuration, the documents and the
run records in ``runs/``. Nothing under the build folder is committed. The pin table is
the one generated file that a view feeds, and it is committed with its
generator. After a change of the floorplan, write it again with ``make
pin-table`` and commit it with the change.
