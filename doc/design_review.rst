Design review
=============

The plan was reviewed by reading it against the requirements, with concrete
cases worked through it step by step. Each row below is a fault that a case
showed, the fix that the specification now carries, and the test or run that
covers it. Rows R1 to T7 were found by reading, not by simulation. Rows R1 to
R10 come from the first review of the plan and rows S1 to S4 from a second
one. Rows T1 to T7 come from a review of the floorplan that replaced the first
one after run C2 (each SRAM facing its own matcher box, a 2,856 x 2,040 um L,
later shrunk to 2,814 x 2,010 um). Row V1 was found by simulation, by the
SEC-DED error injection of the coverage bench. Rows W1 to W11 come from a
reading of the specification's chip identifier (``CHIP_ID``, release 1.1) as
a new user would read it, and from writing its tests. Rows X1 to X4 are
defects of release 1.0's RTL that simulation with legal inputs showed after
its sign-off. Release 1.1's ECO repairs them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A bunch reset once per 3,564-bunch orbit cleared the coarse count, so
       stamps never reached 4,096 and a window straddling the reset read hits
       532 bunches stale. About 12% of events lost hits.
     - high
     - The coarse count runs free and only ``rst_hit_n`` clears it. The bunch
       reset clears only the header's bunch identifier.
     - Bench run ``test=orbit``: bunch resets an orbit apart, the 14-bit
       wrap and windows straddling both, every expected hit sent.
   * - R2
     - With no time base in ``clk_core``, a noise hit that waited 2,600 bunches
       for a trigger wrapped to 1,896 bunches after the window, ended its
       channel and hid the hits behind it. A long ``link_ready`` stall did the
       same.
     - high
     - The 22-bit bunch count crosses into ``clk_core`` in Gray code. With no
       search running, hits stale against a trigger accepted now, less 2
       bunches, or older than the age limit are dropped. Over-age triggers go
       out empty and flagged.
     - Bench runs ``test=orbit`` (sparse triggers) and ``test=stall`` (long
       ``link_ready`` stall, noise that must age out).
   * - R3
     - Sent hits stayed in the ring buffer and were read again as stale by the
       next trigger, so a bank needed 28 reads per trigger and missed the
       32-cycle budget.
     - high
     - A sent hit also moves the read pointer when it lies before the next
       trigger's window start. The compare loads the pointer register and
       stays off the address loop.
     - Bench run ``test=workload``: ``cycles_per_trigger`` at most 32, with
       back-to-back triggers whose windows overlap.
   * - R4
     - Overwriting a full channel wrote the word that port B read in the same
       edge, and the undefined read could pass SEC-DED as a false hit. Two
       units moved the same read pointer.
     - medium
     - A hit for a full channel is dropped and counted. Only the write side
       moves write pointers and only the matcher moves read pointers.
     - Bench run ``test=overflow``: one channel past 64 unexpired hits while
       triggers search it, no false hit, drop counter as the model gives.
   * - R5
     - ``scan_en`` changes while ``scan_clk`` is high. A select that followed
       it gave an extra edge to both fast trees, and a second ``clk_core``
       capture pulse could be cut short.
     - high
     - The select is registered on the falling edge of ``scan_clk`` with the
       gate closed. Pulses start only once the multiplexer reports the fast
       input, and the select returns only after both pulses.
     - OCC simulation (``make occ-sim``) on the RTL and the netlist, with
       ``scan_en`` at many phases of both clocks.
   * - R6
     - A reset carried into a running domain asserted asynchronously, so the
       FIFO read side that drives SRAM port A could write a valid code word at
       a half-changed address.
     - medium
     - A carried reset is synchronized on assertion and release and clears
       its side at a clock edge. Only a domain's own reset asserts
       asynchronously.
     - Bench runs ``test=reset_sweep`` (each domain alone, in each cycle of
       a transfer) and ``test=reset_lengths``, and the crossings check on the
       final netlist.
   * - R7
     - After ``rst_core_n`` alone, the ``clk_core`` settings fell back to
       their reset values while the register still read the written latency.
     - medium
     - Settings are exchanged continuously, so a domain leaving reset takes
       the current values in its first exchange.
     - Bench run ``test=settings``: settings written, each fast domain reset alone,
       next events matched with the written window.
   * - R8
     - Window offset and width written on consecutive ``hclk`` cycles could be
       captured half-updated in ``clk_core``.
     - low
     - The fast domain takes a transfer register that changes only between
       exchanges. Writes complete with no wait.
     - Bench run ``test=settings``: zero-wait back-to-back writes followed at once
       by triggers.
   * - R9
     - A 150 um hit band (0.32 mm2) could not hold 4,300 to 4,500 scan
       registers with the encoders, hold delay cells and the ``clk_hit`` tree.
     - medium
     - The hit band is about 300 um wide along both notch edges, sized from
       the first synthesis.
     - First placement's density map and layout picture in ``runs/``.
   * - R10
     - In ``shift`` the ``hclk`` chain's port registers see ``scan_clk`` about
       1.5 ns before the mean of the fast trees, past the 1.2 ns allowed.
     - medium
     - The ``hclk`` test branch is delayed to match the fast trees.
     - Sign-off clocks check in ``shift`` at every corner: every item passed
       on run R2 (the ``hclk`` tree and each controller's select registers
       delayed to the fast trees' mean by the shift stage).
   * - S1
     - After ``rst_hit_n`` alone, old hits in the ring buffers read 1,800
       bunches ahead of the new time base, ended their channels and were sent
       47 us later as real hits, without a flag.
     - high
     - The carried hit reset clears the ring pointers, the matcher and its
       trigger at a clock edge. An event already begun closes with the
       ``hit reset`` flag.
     - Bench run ``test=hit_reset``: an event in collection ends with the
       flag, and hits stored before the reset neither block nor join the
       two later windows.
   * - S2
     - A trigger delayed by a long stall discarded a hit that belonged to a
       later, unflagged event, and a wait past 4,096 bunches wrapped its
       12-bit age so that even its own flag could be missed.
     - high
     - Triggers carry a 24-bit time. Over-age triggers go out empty and
       flagged without a search, and while triggers wait, hits beyond the
       same age limit are dropped.
     - Bench run ``test=stall``: triggers held about 8,000 and 16,700
       quarters go out empty and flagged, and a later trigger gets its 25
       hits, some stored during the stall, with no flag.
   * - S3
     - A reset of ``clk_hit`` cleared an empty FIFO's write pointer before the
       read side stopped, so the read side saw a nonempty FIFO and popped an
       old trigger or hit.
     - high
     - The write side holds its exported pointer until the read side has
       stopped, then clears it. The minimum reset length covers the handshake.
     - Bench run ``test=hit_reset``: the trigger queue and every staging
       FIFO empty at nonzero pointers when the reset comes, no unrequested
       event and no stale hit. That run does not show the race: a copy of the
       RTL that clears the pointer without waiting for the read side also
       passes it. ``make fifo-race`` shows it on ``async_fifo`` alone, with
       both ``REGISTERED_FULL`` settings at depths 4 and 16: the bench builds
       the block's reset network around the FIFO with the carried clear, the
       stop flag and the carried read reset each one flop shorter than the
       block's, as long and one flop longer, so that the pointer crossing
       lands a cycle before or after them, and sends traffic through resets
       of either side, both, and one right after the other, each at least
       the minimum length. No word is read twice, read after a reset that
       made it old, or lost without a reset (216 runs pass).
       ``make fifo-race-fault`` must fail two patched copies: one that clears
       the pointer as soon as the write side is held (it fails whenever the
       clear reaches the read side no earlier than the pointer, the block's
       own lengths included) and one that trusts the stop flag without the
       ten held cycles.
   * - S4
     - A second settings write waited for an acknowledge from a domain held
       in reset, which blocked the bus for the length of the reset.
     - medium
     - Writes never wait. A continuous exchange delivers them after the
       reset.
     - Bench run ``test=settings``: writes while ``rst_hit_n`` is held low
       complete with zero wait states and OKAY, and are in force after the
       reset.
   * - T1
     - The link outputs have 3.3 ns at the port. Measured from the
       ``clk_core`` pin, a register clocked 3.5 ns after the pin misses them
       by 0.52 ns.
     - medium
     - None needed. Port budgets are taken from the block's mean register
       arrival, which the chip balances to (integration notes, section
       Port budgets), so the link registers need only lie within the tree's skew.
     - ``signoff`` timing of the ports in ``func`` and ``capture``, run F6.
   * - T2
     - The ``clk_core`` controller near the centroid makes the path from the
       pin to bank 1's registers 3.4 mm long, against 2.9 mm with the
       controller at the pin.
     - medium
     - None needed. The tree builder starts the tree at the sinks' centre
       either way, so the pin to controller wire replaces the wire from the
       pin to that centre.
     - ``make clock-check``: ``clk_core`` insertion 3.42 ns at placement
       parasitics (run F3).
   * - T3
     - The 224 TDC inputs need 1.95 to 2.72 ns of hold delay each, 670 to
       1,120 delay cells in the hit band, which the sizing did not budget.
     - medium
     - The sizing counts them in the 3% allowed after the tree, and the band
       keeps 56% of its area free at placement.
     - Hold met at both corners after the tree (run F3) and in sign-off.
   * - T4
     - The 64 AHB data pins land beside bank 4's matcher box, so their nets
       cross its logic.
     - medium
     - The AHB data pins were moved lowest on the right edge, below the test
       and TTC pins. Run F4, which shrank the L to 2,814 x 2,010 um before
       this fix, ended global route with 2,512 overflow in that corner.
     - Global route of runs F5 and F6 ends with no overflow.
   * - T5
     - The plan placed row 2's matchers next to their staging FIFOs, but the
       FIFOs of banks 1 to 4 lie under other banks' boxes.
     - low
     - The claim was removed from the plan. The FIFO to port A paths keep
       their slack.
     - Slow-corner timing after the tree (run F3).
   * - T6
     - The plan did not say at which stage 52% is measured, and the new L
       gives 41% at synthesis.
     - low
     - The plan measures it in the signed-off layout and gives the figures
       expected at placement and after the tree.
     - ``make clock-check`` on the routed database.
   * - T7
     - The latency table added up to 63.9 ns where its rows give 64.02 ns.
     - low
     - The table was corrected.
     - ``make latency`` and ``make latency-netlist``.
   * - V1
     - A word with a double-bit error behind a sent hit that the next trigger
       may need is dropped by the search but stays in the ring buffer, since
       the read pointer stops at the kept hit. The idle scan drops it again
       once the hit ahead of it goes: ``SEC_UNCORRECTED`` counts the one
       word twice and the next event carries the ``double error`` flag,
       against Matching rule 4 (a dropped hit is removed).
     - low
     - Each channel of ``match_bank`` keeps the pointer past the last double
       error that a search dropped without removing it, and such a word is
       counted and flagged only when first decided. The mark is dropped when
       the read pointer reaches it, and a hit reset clears it.
     - Coverage bench run ``test=secded_kept``, among the sign-off runs. On
       the RTL before the fix it failed (``SEC_UNCORRECTED`` read 2 for one
       injected word, and the next event carried the flag). The sign-off run ``test=secded`` places
       its double errors where the search removes them (lookahead past the
       window), and checks single errors in hit, check and parity bits
       corrected in the sent hit and counted, double errors dropped, counted
       and flagged in their own event only, and the words stored with the
       specification's code at ``{lane, write pointer}``.
   * - W1
     - After ``hresetn`` alone, or after ``rst_core_n`` before the first
       exchange, events go out with identifier 0, and a back end that gave
       0 to a chip takes them for that chip's.
     - high
     - 0 is the reset value and marks an unset identifier; chips take 1 to
       63.
     - Bench run ``test=reset_sweep``: after each ``hresetn``, ``CHIP_ID``
       reads 0 in the first cycle and the next header carries 0. Coverage
       bench run ``test=registers`` checks both again.
   * - W2
     - ``CHIP_ID`` reaches ``clk_core`` and ``CONTROL.enable`` reaches
       ``clk_hit`` in separate exchanges, so with the enable set in the next
       transfer the first event could carry the old identifier.
     - medium
     - The change procedure waits 200 ns after the write before setting
       ``CONTROL.enable``.
     - Bench run ``test=settings``: the identifier changes from 0x2A to 0x15
       with ``CONTROL.enable`` low, the enable is set about 310 ns after the
       write, and the next three events carry 0x15.
   * - W3
     - No register shows that every accepted trigger has been sent, so "no
       event is queued or being sent" could not be checked by firmware.
     - medium
     - The procedure gives a time: 100 us with ``link_ready`` high after the
       enable is cleared, from the age limit, the trigger queue and the link
       time.
     - Bench run ``test=settings`` waits for its known events instead of the
       full 100 us; the bound itself is derived, not simulated.
   * - W4
     - "The value held when the header is sent" did not say which value a
       header stalled on ``link_data`` carries when the identifier changes
       during the stall.
     - medium
     - The header carries the value held when the formatter builds the word,
       at least two ``clk_core`` cycles before it shows, and a stall leaves
       the word as it is.
     - Every bench run checks that a link word never changes before it
       moves; run ``test=stall`` stalls the link for long spells. A change
       during a stall is left free by the model (either value) and is not
       decided by a test.
   * - W5
     - A mask word with channels 30 and 31 set has a trailer's bits 31:30,
       and one with channel 31 alone reads as a header with identifier 0.
     - medium
     - The format is release 1.0's and stays. The specification gives the
       framing rule by word count and event number.
     - None. The benches frame events by the expected word count, not by
       the receiver's rule.
   * - W6
     - The row "Settings change during a search" said the running search
       keeps its settings, against the header taking the identifier when it
       is built.
     - low
     - The row names the matcher's settings, and a row of its own gives the
       identifier's outcome.
     - Bench run ``test=settings`` (change between events).
   * - W7
     - "A read returns the written value" is not true of bits above 5.
     - low
     - Unused fields ignore writes, as for every register.
     - Bench run ``test=settings`` writes 0xFFFFFFC0 with the identifier and
       reads back the identifier alone.
   * - W8
     - A write in the first cycle after ``hresetn`` left open which value the
       first exchange carries.
     - low
     - Headers carry 0 from the first exchange after ``hresetn`` until the
       first exchange after a new write.
     - Bench run ``test=reset_sweep``.
   * - W9
     - Both releases read 0 at 0x018 after reset, and nothing told them apart.
     - low
     - The specification names release 1.1 and the read-back that tells them
       apart.
     - Bench run ``test=settings`` (read back of 0x2A and 0x15).
   * - W10
     - After ``rst_core_n`` the identifier is 0 until the first exchange,
       which only a stopped ``hclk`` makes visible, and the specification did
       not say whether ``hclk`` may stop.
     - low
     - ``hclk`` may stop; each fast domain keeps its last settings, and after
       ``rst_core_n`` with ``hclk`` stopped they stay 0 until it runs again.
     - Bench run ``test=settings``: ``hclk`` stopped, a core reset, and a
       trigger whose header carries 0; the identifier returns once ``hclk``
       runs.
   * - W11
     - The drain time counted a trigger waiting the longest latency (51.1 us),
       but at that latency every window start lies past the age limit, so the
       trigger is sent over age at once.
     - low
     - The bound counts the age limit (49.5 us).
     - None; the figure is derived.
   * - X1
     - An over-age event took the ring-overflow or double-error flag pending
       in a bank (flags 0x0C), and the next searched event lost it (0x00).
     - medium
     - The end marker of a skipped trigger carries neither flag and leaves it
       pending for the next search.
     - Bench run ``test=over_age`` (ring overflow), coverage bench run
       ``test=over_age_double`` (double error).
   * - X2
     - A searched event near the age limit lost the hit at its window start
       without a flag or a count. The launch judged the age against ``now`` of
       one cycle, and the idle scan, until the search started, against the
       next.
     - high
     - The banks take ``now`` a cycle late, so both judge the same ``now``.
     - Bench run ``test=over_age``: ``4*LATENCY - WINDOW_OFFSET`` from 7,930 to
       7,940 quarters, 12 trials each, and 48 triggers that turn old while a
       stopped link holds them in the queue, every event over age or holding
       all four hits.
   * - X3
     - After a fast reset with ``hclk`` stopped, a domain took the old settings
       in half the cases, as the request toggle had been left at 1.
     - medium
     - After its own reset a port answers the request level that it finds
       without taking settings, and ``hclk`` holds a request low while its
       domain is in reset.
     - Bench run ``test=settings``: 16 trials for each fast reset with
       ``hclk`` stopped at each edge of an exchange. ``make settings-race``:
       first exchange after each fast reset within 110 ns at its worst phase.
   * - X4
     - ``hresetn`` reloaded the transfer words while a fast domain took them,
       so a domain could hold a mix of two settings words.
     - high
     - The ``hclk`` side of both exchanges clears on a copy of ``hresetn``
       whose assertion is synchronized to ``hclk``, and the transfer
       registers hold while it is low.
     - ``make settings-race``: ``hresetn`` at 320 phases of both exchanges, no
       take within 5 ns of a change and no mixed settings, also with the
       transfer bits delayed and with ``hresetn`` 3 ns late at the transfer
       registers' load condition (``make settings-race-gate-fault`` shows
       the mixed words without the synchronized clear).
