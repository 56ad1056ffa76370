fretsaw-TRM integration notes
=============================

This note is for you if you place fretsaw-TRM on the TDC chip. It gives the
pin order at the notch, the clocks the block expects, the port budgets it is
closed against, and the crossings that at-speed capture leaves untimed. The
behaviour behind the ports is in the *fretsaw-TRM interface specification*.

Notch pin order
---------------

The 224 TDC inputs sit on the notch's two inner edges, 7 pins per channel in
the order ``tdc_strobe[c]``, ``tdc_lead[c]``, ``tdc_fine[5c]`` to
``tdc_fine[5c+4]``. Channels 0 to 15 run along the notch's top edge from its
left end to the inner corner, and channels 16 to 31 along its right edge from
the corner down, so banks follow each other in order. ``clk_hit`` enters at
the inner corner. The exact pin positions are written by the floorplan
script and listed in the LEF abstract.

================= ============================================== =============================
Edge              Pins                                           Order
================= ============================================== =============================
Notch, top edge   channels 0 to 15                               left to right
Notch, right edge channels 16 to 31                              top to bottom
Notch, corner     ``clk_hit``
Top edge          ``clk_core``                                   between SRAM columns 2 and 3
Top edge, right   ``link_data``, ``link_valid``, ``link_ready``
Right edge        TTC, AHB, test and reset pins
================= ============================================== =============================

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

The block's trees are built from its clock ports through each OCC. Insertion
delay is at most 2.7 ns on ``clk_hit`` and 3.5 ns on ``clk_core``, with skew
at most 0.5 ns on both. The ``hclk`` tree is delayed on purpose to the fast
trees' insertion, about 3 ns at the slow corner, so that in shift the AHB
registers take ``scan_clk`` with the rest; the AHB port budgets count from
the mean arrival at its registers, and the timing models give the latency.

In capture, hold ``test_mode`` high, drop ``scan_en`` for at least three
``scan_clk`` periods, and keep ``clk_hit`` and ``clk_core`` running. Each OCC
then gives exactly two pulses at its functional period. Keep ``rst_hit_n``,
``rst_core_n`` and ``hresetn`` high through shift and capture, since an
asserted reset clears the chains.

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
     - ``g_bank[*].u_bank_stage.u_fifo.write_gray``
     - ``g_bank[*].u_bank_stage.u_fifo.u_write_pointer_sync.stage1``
     - hit to core
     - Gray code into a two-flop synchronizer
   * - Staging FIFO write pointer, top bit (8 banks)
     - ``g_bank[*].u_bank_stage.u_fifo.write_binary``
     - ``g_bank[*].u_bank_stage.u_fifo.u_write_pointer_sync.stage1``
     - hit to core
     - Top bit of the Gray code into a two-flop synchronizer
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
     - ``u_trigger_queue.u_fifo.write_gray``
     - ``u_trigger_queue.u_fifo.u_write_pointer_sync.stage1``
     - hit to core
     - Gray code into a two-flop synchronizer
   * - Trigger queue write pointer, top bit
     - ``u_trigger_queue.u_fifo.write_binary``
     - ``u_trigger_queue.u_fifo.u_write_pointer_sync.stage1``
     - hit to core
     - Top bit of the Gray code into a two-flop synchronizer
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
     - ``g_bank[*].u_bank_stage.u_fifo.read_gray``
     - ``g_bank[*].u_bank_stage.u_fifo.u_read_pointer_sync.stage1``
     - core to hit
     - Gray code into a two-flop synchronizer
   * - Staging FIFO read pointer, top bit (8 banks)
     - ``g_bank[*].u_bank_stage.u_fifo.read_binary``
     - ``g_bank[*].u_bank_stage.u_fifo.u_read_pointer_sync.stage1``
     - core to hit
     - Top bit of the Gray code into a two-flop synchronizer
   * - Trigger queue read pointer
     - ``u_trigger_queue.u_fifo.read_gray``
     - ``u_trigger_queue.u_fifo.u_read_pointer_sync.stage1``
     - core to hit
     - Gray code into a two-flop synchronizer
   * - Trigger queue read pointer, top bit
     - ``u_trigger_queue.u_fifo.read_binary``
     - ``u_trigger_queue.u_fifo.u_read_pointer_sync.stage1``
     - core to hit
     - Top bit of the Gray code into a two-flop synchronizer
   * - FIFO stop flag
     - ``u_reset_stop.core_stopped``
     - ``u_reset_stop.u_stopped.stage1``
     - core to hit
     - Level into a two-flop synchronizer

The top bit of a Gray pointer equals that of the binary pointer, so synthesis
keeps one register for both, and the path into the top flop of each pointer
synchronizer starts at the binary register.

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
