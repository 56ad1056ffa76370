fretsaw-TRM interface specification
===================================

fretsaw-TRM takes edge times from the 32-channel delay-line TDC macro, pairs
them into hits, stores 64 hits per channel in coded SRAM ring buffers, matches
them against L0 triggers from the TTC decoder and sends each event on a 32-bit
valid/ready link. Software sets it up over AHB-Lite. This document gives what
you see at the ports and registers, fully enough to verify the block from. The
floorplan, clocking, sizing and port timing budgets are in the *fretsaw-TRM
plan* and the *fretsaw-TRM integration notes*.

Ports
-----

The four clocks are asynchronous to each other. Inputs are sampled by the
clock named in the table, and every output is driven by registers of its clock
or is constant, so no input reaches an output in the same cycle.

======================== ===== ===== ============ ==========================================================
Port                     Dir   Width Clock        Meaning
======================== ===== ===== ============ ==========================================================
``clk_hit``              in    1                  TDC and TTC clock, 6.2375 ns, from the TDC macro's DLL
``tdc_strobe``           in    32    ``clk_hit``  bit c high: an edge on channel c in this cycle
``tdc_lead``             in    32    ``clk_hit``  bit c: 1 for a leading edge, 0 for a trailing one
``tdc_fine``             in    160   ``clk_hit``  bits 5c+4:5c: fine code of channel c's edge
``ttc_accept``           in    1     ``clk_hit``  L0 accept
``ttc_bunch_reset``      in    1     ``clk_hit``  bunch identifier reset
``ttc_event_reset``      in    1     ``clk_hit``  event number reset
``ttc_bunch_strobe``     in    1     ``clk_hit``  first quarter of a bunch
``clk_core``             in    1                  matcher and link clock, 7.2727 ns (137.5 MHz)
``link_data``            out   32    ``clk_core`` event word
``link_valid``           out   1     ``clk_core`` ``link_data`` holds a word
``link_ready``           in    1     ``clk_core`` the receiver takes the word
``hclk``                 in    1                  register clock, 20 ns
``hresetn``              in    1     async        register reset, active low
``hsel``                 in    1     ``hclk``     slave select
``haddr``                in    12    ``hclk``     byte address
``htrans``               in    2     ``hclk``     transfer type, only bit 1 is decoded
``hwrite``               in    1     ``hclk``     1 for a write
``hsize``                in    3     ``hclk``     transfer size, 2 (word) for a write to take effect
``hwdata``               in    32    ``hclk``     write data, in the data phase
``hready``               in    1     ``hclk``     bus ready, an address phase is taken only while it is high
``hrdata``               out   32    ``hclk``     read data, in the data phase
``hreadyout``            out   1     ``hclk``     tied high
``hresp``                out   1     ``hclk``     tied low (OKAY)
``scan_clk``             in    1                  shift clock, and capture clock of the ``hclk`` domain, 40 ns
``test_mode``            in    1     static       1 in the test modes, 0 in functional operation
``scan_en``              in    1     ``scan_clk`` 1 for shift, 0 for capture
``scan_in``              in    16    ``scan_clk`` chain inputs
``scan_out``             out   16    ``scan_clk`` chain outputs
``rst_hit_n``            in    1     async        reset of the ``clk_hit`` logic, active low
``rst_core_n``           in    1     async        reset of the ``clk_core`` logic, active low
======================== ===== ===== ============ ==========================================================

``tdc_lead[c]`` and ``tdc_fine[5c+4:5c]`` are read only in a cycle in which
``tdc_strobe[c]`` is high. Each ``clk_hit`` cycle in which a TTC input is high
counts as one command of its kind. The TDC and TTC inputs are registered at
each rising ``clk_hit`` edge, and the cycle in which an input register holds
an input, as used below, is the cycle that follows that edge. ``hrdata`` is
defined only in the data phase of a read and must be ignored otherwise.

The block has one parameter:

================= ===== =============================================================
Parameter         Value Meaning
================= ===== =============================================================
``STAGING_DEPTH`` 4     entries of each bank's staging FIFO (the RTL takes 4, 8 or 16)
================= ===== =============================================================

Time base
---------

A bunch is 4 ``clk_hit`` periods (24.95 ns). Every time in the block is counted
in one of three units:

========== ============================= =======================
Unit       Size                          Width used
========== ============================= =======================
fine bin   1/32 of a ``clk_hit`` period  5 bits (195 ps)
quarter    one ``clk_hit`` period        2 bits within a bunch
bunch      4 quarters                    12 bits (hits), 22 bits (triggers)
========== ============================= =======================

A time stamp is 19 bits: bunch (12), quarter (2) and fine code (5). Its upper
14 bits are the coarse time. The coarse count runs free from the release of
``rst_hit_n`` and wraps every 4,096 bunches (102 us). Only ``rst_hit_n``
clears it. Triggers are stamped with a 24-bit time: a 22-bit bunch count and the
quarter, whose low 14 bits equal the coarse time of hits in the same cycle. The
trigger time wraps every 2\ :sup:`22` bunches (105 ms).

``ttc_bunch_strobe`` marks the first quarter of a bunch. In the cycle after a
registered strobe the count restarts at quarter 0 of the next bunch, so a
misaligned count skips forward by one to three quarters and the bunch count
steps by exactly one. An aligned count is not disturbed. A strobe held high for
n cycles steps the bunch count n times.

``ttc_bunch_reset`` clears only the 12-bit bunch identifier that the event
header reports. The identifier counts bunches exactly as the bunch count does,
reads 4,095 from the cycle after a registered bunch reset until the next
bunch, which reads 0, and wraps from 4,095 to 0.
``rst_hit_n`` clears it with the coarse count, so it reads 0 in the first
bunch after the reset. A bunch reset in the same cycle as a strobe makes the
bunch that the strobe starts read 0.
The strobe and both TTC resets act whether or not ``CONTROL.enable`` is set.

Hits
----

The TDC macro gives at most one edge per channel per ``clk_hit`` cycle. An
edge is stamped with the coarse time of the cycle in which its input register
holds it, and its fine code.

Each channel pairs edges as follows:

* A leading edge opens the channel. If the channel is already open, the open
  edge is first closed as a hit of width 127.
* A trailing edge closes an open channel with a hit whose width is
  ``floor(((t_trail - t_lead) mod 2**19) / 8)``, limited to 127. The width unit
  is 8 fine bins (1.56 ns).
* An open channel whose elapsed time ``({coarse, 5'b0} - t_lead) mod 2**19``
  reaches 1,016 fine bins (127 width units) is closed with width 127. This
  happens 32 or 33 cycles after the leading edge, depending on its fine code.
  A trailing edge in that cycle is taken by this close and not counted.
* A trailing edge on a closed channel is dropped and counted
  (``TRAILING_UNPAIRED``).
* A disabled channel (``CHANNEL_ENABLE``) or a disabled block (``CONTROL.enable``)
  ignores every edge. Disabling an open channel leaves its open edge to time
  out. Both enables reach ``clk_hit`` in the same settings exchange and act
  from the same cycle. Hits already stored for a channel that is then
  disabled are matched and sent as usual.

Width 127 therefore means that the width saturated or the leading edge timed
out. Hits of one channel reach the ring buffer in leading-time order.

A hit is 26 bits:

====== ===========================
Bits   Field
====== ===========================
25:7   leading time stamp (19)
6:0    width (7)
====== ===========================

Staging and ring buffers
------------------------

Four channels form a bank (bank b holds channels 4b to 4b+3). Each encoder
holds one finished hit until the bank's round-robin arbiter takes it. A hit
can be taken from the cycle after the one in which it finishes. A hit
finished while the previous one still waits is dropped and counted
(``HITS_DROPPED_STAGING``), but a hit finished in the cycle in which the arbiter
takes the waiting one is kept. The arbiter takes one hit per ``clk_hit`` cycle,
starting its search after the channel it served last, and after ``rst_hit_n``
as if channel 4b had been served last, and writes it with its SEC-DED code
into the bank's dual-clock staging FIFO of ``STAGING_DEPTH`` entries. A hit
that finds the FIFO full is dropped and counted in the same counter.

The FIFO drains at one word per ``clk_core`` cycle, and the write side sees a
word leave about 8 ``clk_hit`` cycles after it was written, because the read
pointer crosses back through a synchronizer. A bank that takes at most
``STAGING_DEPTH`` hits, and at most 8, in any 10 consecutive ``clk_hit``
cycles therefore never drops one at the FIFO. The limit of 8 holds for the
deeper FIFOs too, because a bank that takes more than 8 hits in every 10
cycles outruns the drain of 0.86 words per ``clk_hit`` cycle. Denser bursts
may lose hits, and every hit is then either delivered or counted.

A ring-buffer word is the hit and a 6-bit SEC-DED code, a (32,26) Hamming code
with an overall parity bit (distance 4), as in the coded-word checking of
Design for Testability, section 15.6 (Application of Codes):

====== ===========================
Bits   Field
====== ===========================
31:26  check bits (Hamming bit k at 26+k, overall parity 31)
25:0   hit
====== ===========================

The Hamming check bit k (k = 0 to 4) is the even parity of the codeword
positions whose position number has bit k set, where codeword positions 1 to
31 hold the Hamming check bits at positions 1, 2, 4, 8 and 16 and the hit bits
0 to 25 in rising order at the remaining positions. Bit 31 is the even parity
of the other 31 bits.

Each bank owns one two-port 256x32 SRAM, 64 words per channel at addresses
``{channel within bank (2), index (6)}``. A channel's write pointer and read
pointer are 7 bits wide (index and a wrap bit). The staging FIFO's read side
writes the head word at ``{channel, write pointer}`` in the next ``clk_core``
cycle, and the word can be read by the matcher from the cycle after that. A
hit for a channel whose 64 words are all unread is dropped and counted
(``HITS_DROPPED_RING``), so the write port never writes a word that the read
port may read. The drop sets the ring-overflow flag of the first event that the
bank finishes two or more ``clk_core`` cycles after it. Because the end of a
bank's search is not visible at the ports, a drop close to it can show in
either of two neighbouring events. A bank finishes an event when it writes
its end marker, the last entry that it passes to the derandomizer for a
searched trigger, which carries the bank's flags.

Triggers
--------

``ttc_accept`` high in a ``clk_hit`` cycle accepts one L0 trigger. Every
accept taken while ``CONTROL.enable`` is set is counted (``TRIGGERS_ACCEPTED``)
and given the next event number. An accept while the block is disabled is
ignored and uses no number. The number is 12 bits wide, counts from 0 after
``rst_hit_n`` or a registered ``ttc_event_reset`` and wraps from 4,095 to 0. An
event reset in the same cycle as an accept applies to that accept.

The trigger is stamped with the 24-bit trigger time and the bunch identifier
of the cycle in which its input register holds the accept, so an accept in the
same cycle as a bunch reset or a strobe carries the identifier and time from
before them. It is written into a 16-entry dual-clock trigger queue. A trigger
that finds the queue full is dropped and counted (``TRIGGERS_DROPPED``), its
event number is used up, and the next trigger written carries the ``trigger
lost`` flag into its trailer.

Matching
--------

The registers give the window in quarters:

* window start ``S = T - 4*LATENCY + WINDOW_OFFSET`` (``WINDOW_OFFSET`` signed),
* window end ``E = S + WINDOW_WIDTH``,

where T is the 24-bit trigger time. A hit belongs to the event when its coarse
time h satisfies ``0 <= (h - S) < WINDOW_WIDTH``, the difference taken in 14
bits and read as a signed number. It is stale when the difference is negative,
and after the window when it is ``WINDOW_WIDTH`` or more. This compare is
exact while every hit still stored lies within 8,192 quarters (2,048 bunches)
of S, and the rules below keep it so. With ``4*LATENCY - WINDOW_OFFSET`` above
8,184 quarters every trigger is sent over age, and which hits stay stored is
free. With ``WINDOW_WIDTH`` 0 no hit is in a window, and every event is sent
without hits.

Triggers are searched one at a time, in the order they were accepted. The
matcher holds the current time ``now`` as the trigger time base synchronized
into ``clk_core``, in whole bunches. For each trigger:

1. Over age. If ``now - S`` (24 bits, unsigned) is 7,936 quarters (1,984
   bunches) or more, the trigger is sent as an empty event with the ``over
   age`` flag as soon as the derandomizer has room (rule 2), and no ring buffer
   is read. A window that starts after ``now`` wraps in this difference and
   is over age too, so keep ``WINDOW_OFFSET`` at least 8 quarters (the
   trigger queue's delay) below ``4*LATENCY``. The
   test is made in every cycle while the trigger waits, so a trigger can turn
   over age during a long link stall.
2. Wait. The search starts only when ``now - E`` (24 bits, signed) is at least
   64 quarters (16 bunches), and when the derandomizer has room for a full
   event of 96 hits. It has room while it collects fewer than two events and
   holds fewer than four in all, those waiting for the link included and the
   event on the link until its trailer has entered the link's five-word output
   stage, and while its 256-word SRAM keeps 96 free words for each event it
   collects, the new one included. A hit is written when it closes, which for
   a hit that times out is 33 cycles after its leading edge, and then crosses
   into ``clk_core``, so 64 quarters cover every hit whose leading edge lies in
   the window.
3. Search. Every channel is read from its read pointer, oldest hit first.
   A stale hit is skipped. A hit in the window is sent, up to three per
   channel. A fourth or later hit in the window is not sent and sets the
   ``hit limit`` flag. The first hit after the window, or the end of the
   written hits, ends the channel. A word with a single-bit error in any of
   its 32 bits is used as corrected and counted (``SEC_CORRECTED``) each time
   a search decides on it, so a word that two triggers read is counted twice.
   A word with a double-bit error is dropped, counted (``SEC_UNCORRECTED``)
   and sets the ``double error`` flag.
4. Read pointers. A stale or dropped hit is removed from the ring buffer. A
   sent hit, or a hit over the limit, is removed when it also lies before the
   window start of the next trigger, which is the next queued trigger's S when
   one is queued and otherwise ``now - 4*LATENCY + WINDOW_OFFSET - 8``
   quarters (a trigger accepted now, less 2 bunches for the trigger queue's
   synchronizer). A hit that the next trigger may need stays, and is read
   again by that trigger. A dropped word behind such a hit also stays until
   the hit goes, but a double-bit error in it is counted and flagged only
   once, in the event of the search that first dropped it.

While no search runs, the matcher's idle scan removes the oldest hit of each
channel when it is stale against the reference window start, or when it is
7,936 quarters or more older than ``now``. The reference window start is S of a trigger that
waits for its search, or else that of a trigger accepted now, less 2 bunches.
This keeps every stored hit within the exact range of the compare, also during
a long link stall. A single-bit error found by this scan is corrected but not
counted. A word with a double-bit error is dropped, counted
(``SEC_UNCORRECTED``) and sets the ``double error`` flag of the next searched
event.

Settings (``LATENCY``, ``WINDOW_OFFSET``, ``WINDOW_WIDTH``) are taken by the
matcher when it starts a trigger, so they never change during a search. A
change of latency or window reaches triggers started after it. A trigger that
finds the matcher idle is searched, and not sent over age, while
``4*LATENCY - WINDOW_OFFSET + WINDOW_WIDTH`` is below 7,872 quarters (the age
limit less the 64 quarters of rule 2). Beyond that bound, and after a long
wait in the queue, rule 1 decides.

Events and the link
-------------------

Matched hits of one event are collected into the derandomizer SRAM in the
order the banks find them (round robin over banks, and within a bank in read
order), so the order of hits within an event is free, except that the hits of
one channel keep their leading-time order. Each event is then sent as:

========= ===================================================================
Word      Bits
========= ===================================================================
header    31:30 = 2'b10, 29:24 chip identifier, 23:12 event number, 11:0 bunch identifier
hit       31 = 0, 30:26 channel, 25:0 hit
mask      bit c set when the event holds a hit of channel c
trailer   31:30 = 2'b11, 29:24 error flags, 23:12 event number, 11:0 word count
========= ===================================================================

The word count counts every word of the event, header and trailer included
(3 to 99). The mask word directly precedes the trailer, so a receiver finds it
by holding back one word. The error flags are:

===== ============= ==============================================================
Bit   Flag          Set when
===== ============= ==============================================================
0     hit limit     a channel had more than three hits in the window
1     double error  a word with a double-bit error was dropped since the bank's last end marker
2     over age      the trigger was sent empty without a search (rule 1)
3     ring overflow a hit was dropped at a full ring buffer since the bank's last end marker
4     hit reset     ``rst_hit_n`` asserted after the event started and before it closed
5     trigger lost  the trigger queue dropped a trigger just before this one
===== ============= ==============================================================

The hit limit, double error and ring overflow flags come from the banks' end
markers, so an event closed by a hit reset and an over-age event carry none
of them. A double error or ring overflow flag that is pending at an over-age
event goes out with the next searched event. Both fast resets clear the
banks' pending flags, and ``rst_hit_n`` also clears a pending trigger lost
flag. An over-age event holds the header, a mask of 0 and the trailer, with
word count 3.
Headers carry the triggers' own event numbers, so every trigger dropped at the
queue or lost to ``rst_core_n`` leaves a gap in the numbers. After
``rst_hit_n`` the numbers start again at 0.

The chip identifier lets a receiver that merges the links of several chips
tell their events apart. Give each chip a value from 1 to 63, since 0 is the
reset value and marks a chip whose identifier has not been set. Every header,
including that of an over-age event or of an event closed by a hit reset,
carries the value of ``CHIP_ID`` that ``clk_core`` holds when the formatter
builds the header word, at least two ``clk_core`` cycles before the word first
shows on ``link_data``. A stall of the link after that does not change the word. The
value reaches ``clk_core`` through the core settings exchange, at most 200 ns
after the data phase of its write at the nominal clocks, and a header built
while a new value is on its way carries either value. ``CONTROL.enable``
travels in the other exchange, to ``clk_hit``, and may arrive first.

To change the identifier, clear ``CONTROL.enable``, hold ``link_ready`` high
for 100 us so that every accepted trigger is sent, write ``CHIP_ID``, and wait
200 ns before setting ``CONTROL.enable`` again. The next event then carries the
new value. The 100 us cover the age limit (7,936 quarters, 49.5 us), by which
every waiting trigger has been searched or sent over age, a full trigger queue,
and the link time of 16 events of 99 words. ``hresetn`` clears the register to
0, and headers carry 0 from the first exchange after it until the first
exchange after a new write. After ``rst_core_n`` headers carry 0 until the
first exchange. ``hclk`` may stop in functional operation: each fast domain
then keeps the settings of its last exchange, and after a fast reset with
``hclk`` stopped that domain's settings, ``CHIP_ID`` included, stay 0 until
``hclk`` runs again.

Release 1.1 of the block adds ``CHIP_ID``. Release 1.0 has no such register:
its headers carry 0 in bits 29:24 and address 0x018 reads 0, so firmware tells
the releases apart by writing a nonzero value and reading it back.

A mask word can have the bit pattern of a header or a trailer, for example
when channels 30 and 31 have hits. A receiver therefore frames an event from
its header. A word whose bits 31:30 are 2'b11, whose event number is the
header's and whose word count equals the words since the header, both
included, is the trailer unless the next word meets the same test, and the
word before the trailer is the mask.

Events leave in trigger order. A word moves when ``link_valid`` and
``link_ready`` are both high at a rising ``clk_core`` edge. ``link_valid``
stays high and ``link_data`` stays stable until the word moves. With
``link_ready`` held high the link sends one word per cycle. ``link_valid``
rises without waiting for ``link_ready``. While ``link_valid`` is low,
``link_data`` keeps its last word (0 after ``rst_core_n``) and must be ignored.
``link_valid`` is low while ``clk_core``'s logic is in reset.

The block sustains one trigger per 32 ``clk_core`` cycles with 24 matched hits,
three per channel at most, for example 12 hits in each of two banks.

Registers
---------

The registers sit on a 32-bit AHB-Lite slave on ``hclk``. A transfer is taken
when ``hsel``, ``hready`` and ``htrans[1]`` are high in its address phase, so
NONSEQ and SEQ transfers are taken and IDLE and BUSY ones are ignored. A write
takes effect only as a word access (``hsize`` = 2), and byte and halfword
writes are ignored. A read of any size returns the whole register. The register
takes the write data at the clock edge that ends the data phase, so a read in
the next transfer returns the new value. Every transfer completes with zero
wait states and an OKAY response. Writes to read-only or unmapped addresses are
ignored, and reads of unmapped addresses return 0. Addresses are byte
addresses, and bits 1:0 are ignored.

======= ===================== ==== ======== ====================================================
Address Name                  Type Reset    Fields
======= ===================== ==== ======== ====================================================
0x000   CONTROL               RW   0x0      0: enable (hits and triggers are taken)
0x004   CHANNEL_ENABLE        RW   0x0      31:0: one bit per channel
0x008   LATENCY               RW   0x0      10:0: trigger latency in bunches
0x00C   WINDOW_OFFSET         RW   0x0      7:0: window offset in quarters, two's complement
0x010   WINDOW_WIDTH          RW   0x0      9:0: window width in quarters
0x014   STATUS                RO   0x3      0: ``rst_hit_n`` low, 1: ``rst_core_n`` low,
                                            2: hit settings loaded, 3: core settings loaded
0x018   CHIP_ID               RW   0x0      5:0: chip identifier, sent in every event header
0x020   HITS_DROPPED_STAGING  RO   0        15:0, clk_hit
0x024   TRAILING_UNPAIRED     RO   0        15:0, clk_hit
0x028   TRIGGERS_ACCEPTED     RO   0        15:0, clk_hit
0x02C   TRIGGERS_DROPPED      RO   0        15:0, clk_hit
0x030   HITS_DROPPED_RING     RO   0        15:0, clk_core
0x034   SEC_CORRECTED         RO   0        15:0, clk_core
0x038   SEC_UNCORRECTED       RO   0        15:0, clk_core
0x03C   EVENTS_SENT           RO   0        15:0, clk_core
======= ===================== ==== ======== ====================================================

Unused fields read 0 and ignore writes. STATUS bits 0 and 1 read 1 while
``rst_hit_n`` and ``rst_core_n`` are low, as seen through a two-flop
synchronizer on ``hclk``. They also read 1 while ``hresetn`` holds the register
logic and in a read whose address phase is in the first cycle after it leaves
reset, and they read 0 while ``test_mode`` is high. Bits 2 and 3 read 1 once
that domain has taken settings since its own reset, two ``hclk`` cycles late.
``hresetn`` clears them only until then.

The counters count the following:

======================== ==========================================================================
Counter                  Counts
======================== ==========================================================================
HITS_DROPPED_STAGING     hits dropped at an encoder whose previous hit waits, at a full staging FIFO
                         or at one held by ``rst_core_n``
TRAILING_UNPAIRED        trailing edges on a closed channel
TRIGGERS_ACCEPTED        accepts taken while ``CONTROL.enable`` is set, dropped ones included
TRIGGERS_DROPPED         accepts dropped at a full trigger queue or at one held by ``rst_core_n``
HITS_DROPPED_RING        hits dropped at a full ring-buffer channel
SEC_CORRECTED            search decisions on a word with a single-bit error
SEC_UNCORRECTED          words dropped with a double-bit error, in a search or in the idle scan
EVENTS_SENT              events whose trailer has moved on the link
======================== ==========================================================================

A counter adds one for each occurrence, also when several fall in the same
cycle, such as drops in all eight banks. Counters saturate at 0xFFFF and are
cleared only by their own domain's reset.

The RW registers are held in ``hclk``. A settings exchange with each fast
domain runs continuously: ``hclk`` loads a transfer register from the RW
registers and raises a request, the fast domain takes the transfer register as
its settings and returns a snapshot of its counters with the acknowledge, and
``hclk`` keeps the snapshot for reads. The transfer register changes only
between exchanges, so a fast domain never takes a half-written setting. A
write therefore reaches ``clk_hit`` and ``clk_core`` within two exchanges,
at most 200 ns after its data phase at the nominal clocks, and a counter read
is at most that old, counted from the read's data phase, plus up to eight
cycles of the counter's clock between an occurrence and its count. Writes in
consecutive transfers can fall on either side of an exchange, so a domain may
take the first of them one exchange before the others, and a trigger started
in between uses the mixed settings. Change settings that must act together
while ``CONTROL.enable`` is low and no trigger is queued. An exchange takes
three or four ``hclk`` cycles at the nominal clocks, one more when a
synchronizer resolves late, and the four counters of a domain are copied in
one cycle. A fast domain leaving reset gets
the current settings in its first exchange.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Resource
     - Outcome
   * - Encoder output, hit finishing while the previous one waits
     - The new hit is dropped and counted, the waiting one is kept.
   * - Encoder output, hit finishing as the arbiter takes the waiting one
     - Both hits are kept.
   * - Encoder, trailing edge and timeout of the open edge in one cycle
     - The hit closes with width 127, and the edge is not counted.
   * - Bank arbiter, several encoders
     - Round robin, starting after the channel served last.
   * - Staging FIFO full
     - The arriving hit is dropped and counted.
   * - Ring-buffer word, write and read
     - Never the same word, because a full channel drops the hit and the
       matcher reads only words written at least one cycle earlier.
   * - Ring-buffer read pointer
     - Moved only by the matcher. Write pointers only by the write side.
   * - Trigger queue full
     - The arriving trigger is dropped and counted, ``trigger lost`` set.
   * - TTC accept and event reset in one cycle
     - The reset applies to the accept, which gets event number 0.
   * - TTC accept and bunch reset or strobe in one cycle
     - The trigger carries the bunch identifier and time from before them.
   * - Derandomizer, several banks
     - Round robin over banks with hits of the current event. The order of
       hits within an event is free, except within one channel.
   * - Ring-buffer drop and the end of a bank's search in one cycle
     - The drop is reported in the bank's next event.
   * - Hit reset and the start of an event
     - The event is closed with the ``hit reset`` flag and no hits.
   * - Derandomizer SRAM, write and read
     - The link side reads only words of closed events.
   * - Counter increment and snapshot in one cycle
     - The snapshot holds the value before the increment, and the increment
       is kept.
   * - AHB write and settings exchange in one cycle
     - The write always completes. Its value goes out in the next exchange.
   * - AHB write and a read of the same register
     - The read in the next transfer returns the written value.
   * - ``LATENCY``, ``WINDOW_OFFSET`` or ``WINDOW_WIDTH`` change during a search
     - The running search keeps the settings it started with.
   * - ``CHIP_ID`` change while an event is being sent
     - A header word already built keeps its value. The next header built
       carries the value that ``clk_core`` then holds.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through two flip-flops of its own clock. A reset carried into another domain is
synchronized in both directions and acts at a clock edge there. The three
resets are independent and may be asserted and released in any order. While
``test_mode`` is high, each domain's reset follows its own pin directly,
without the synchronizer, and no reset is carried into another domain.

================ ===================================================================================
Reset            What it does
================ ===================================================================================
``rst_hit_n``    Clears the encoders, coarse counters, trigger stamping and event numbering, the hit
                 counters and the write sides of the staging FIFOs and the trigger queue. In
                 ``clk_core`` it clears, at a clock edge, the FIFOs' read sides, the ring-buffer
                 pointers, the matcher and its current trigger, because the stored hits belong to
                 the old time base. An event whose search has started is closed with the ``hit
                 reset`` flag and the hits that the banks had passed on when the reset reached
                 ``clk_core``, which can be any subset of its hits, and the link keeps running.
                 Events already closed are sent normally. Triggers whose search has not started
                 are lost without an event and without being counted. TDC and TTC inputs are
                 ignored until the reset ends. A strobe, bunch reset or event reset registered
                 at the edge that ends the reset acts as usual.
``rst_core_n``   Clears all ``clk_core`` logic: ring buffers, matcher, derandomizer, formatter and
                 the core counters. ``link_valid`` falls as the reset asserts, so an event being
                 sent ends without its trailer. In ``clk_hit`` it clears, at a clock edge, the write
                 sides of the staging FIFOs and the trigger queue. Stored hits, queued triggers and
                 events not yet sent are lost without being counted. Encoders, counters and event
                 numbering keep running.
``hresetn``      Clears the registers to their reset values and the ``hclk`` side of both exchanges
                 just after the second ``hclk`` edge after the reset asserts, so ``hclk`` must run.
                 The counter snapshots and STATUS bits 3:2 clear at once. The next exchanges load
                 the reset values into both fast domains.
================ ===================================================================================

Each side of a dual-clock FIFO stays cleared until both reset pins are high
and have passed the synchronizers of that side's clock, about three of its
cycles, or five when that side's own pin rises last. The write side keeps its exported pointer until the read side has
stopped, and only then clears it, so the read side never sees a cleared write
pointer against an old read pointer. The write side trusts the stop only after
it has itself been held for 10 ``clk_hit`` cycles, because a stop left over
from a reset that has just ended must not clear a pointer that the read side
is using again. Hits and triggers that arrive while ``clk_core``'s reset holds
the FIFOs are dropped and counted as at a full FIFO. The hold ends about
three ``clk_hit`` cycles after the ``rst_core_n`` pin rises, which can be
before ``clk_core``'s logic leaves reset. No register shows it, so allow
100 ns after the pin rises and after ``clk_core``'s logic leaves reset before
you count on hits and accepts being kept.

During a reset of ``clk_hit`` or ``clk_core`` logic, reads of that domain's
counters return 0 with an OKAY response, and writes complete normally and are
delivered after the reset.

Minimum reset lengths, with every clock running:

============== ======================= ==========================================================
Reset          Minimum length          Set by
============== ======================= ==========================================================
``rst_hit_n``  16 ``clk_hit`` cycles   carried reset into ``clk_core`` (4 cycles), stop
               (100 ns)                acknowledged back (3 ``clk_hit`` cycles), pointer clear and
                                       its synchronization into ``clk_core`` (3 cycles), with margin
``rst_core_n`` 16 ``clk_core`` cycles  stop flag set without a clock, carried reset into
               (116 ns)                ``clk_hit`` and the write sides' hold (3 ``clk_hit``
                                       cycles), then 10 held ``clk_hit`` cycles, about 81 ns, so
                                       it also holds with ``clk_core`` stopped
``hresetn``    2 ``hclk`` cycles       synchronizers of its assertion and of its release
============== ======================= ==========================================================

A domain leaves reset at the second rising edge of its own clock after its
reset pin rises, since the release passes a two-flop synchronizer. The first
cycle after the reset ends is the cycle that follows that edge, and accesses
in it behave as follows:

* ``hresetn``: an AHB transfer whose address phase is in that cycle completes
  normally, so a write is kept and a read returns the register. Counter reads
  return 0 until the first exchange after the reset, at most 110 ns later.
* ``rst_hit_n``: the hit domain's settings were cleared by its reset, so the
  block and every channel stay disabled until the first exchange has loaded
  them (STATUS bit 2), at most 110 ns later. An edge or an accept before that,
  and always one in the first two cycles, is ignored and not counted. The
  coarse count starts at 0 in that first cycle.
* ``rst_core_n``: the core settings are reloaded the same way (STATUS bit 3).
  The link is idle, with ``link_valid`` low, and a word can move as soon as
  an event has been collected.

Test ports
----------

``test_mode`` is static in each mode. ``scan_en`` selects shift (1) or capture
(0) while ``test_mode`` is high. ``scan_in[15:0]`` and ``scan_out[15:0]`` are
the 16 chain ports. Before scan insertion ``scan_out`` is tied low. In
functional operation hold ``test_mode``, ``scan_en`` and ``scan_in`` low. SRAM
enables are forced off while ``scan_en`` is high in any mode, so ``scan_en``
high in functional operation loses ring-buffer and event words. The clocking
of each mode is in the plan.
