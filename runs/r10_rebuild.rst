Run R10: a clean rebuild at one commit
======================================

Run R10 rebuilds the block from synthesis with the committed scripts, so
that the README's figures come from one commit's flow and not from R9's
databases of several commits. It ran in its own worktree and build folder.
Its stages up to detailed routing ran at 8 threads, from commit 62cc8fd's
checkout; the later stages at 12 threads, from commit 02da984's and then
5f307d9's checkout. No commit in that span changes a flow script that a
stage before the routed ECO stage reads, and the later commits change the
bench, its cases and documents only. Synthesis reads ``design.json``, which
commit 5f307d9 changed (a bench run added): synthesis of that commit, run
apart, gives a netlist byte-identical to R10's, so the file's date was set
back and make did not rebuild.

Stages that repeat R9's
-----------------------

R10's synthesis netlist is byte-identical to R9's, its placement, tree and
global-route reports equal R9's, and its detailed routing before the
antenna rounds (``5_2_route_unrepaired``, 8 threads) is byte-identical to
R9's (12 threads; md5 f403000f8179822a075b41775d5906e2 for both). The
router and placer therefore repeat exactly at either thread count on this
block. The antenna rounds, fill and their make rules read no file that
changed between R9's routing commit (9aa61b7) and R10's, so R9's
``5_2_route`` and ``6_1_fill`` databases stand for R10's, as R8's stood for
R9's first stages. This saved the 2 h 23 min of R9's first antenna round.
R10's own run of that stage was started twice: once from the beginning by
make (stopped after a minute, since the routed database was already saved)
and once from the saved routing at 12 threads (stopped in its first antenna
round for the copy).

=================================== ===============================================
Stage                               R10
=================================== ===============================================
Synthesis                           61,164 cells, byte-identical to R9
Global route                        clk_core -0.092 ns, hold 0.058 ns, 53.0%, 79,393
                                    cells (R9's report)
Detailed routing, antenna rounds,   R9's databases (inputs unchanged)
fill
=================================== ===============================================

ECO rounds and the routed ECO stage
-----------------------------------

Both ECO rounds ran with commit 0691f01's script (unchanged since), which
takes the repair's buffer chains out on each round's new global routes. R9
ran its first round with commit 7e7b36d's script, before that change, so
R10 is the first block whose every ECO round is the committed one.

========================= ========== ============= ============ ===========
Stage (own extraction)    Time       clk_core WNS  Hold (fast)  Cells
========================= ========== ============= ============ ===========
R9, first round           1 h 41 min -0.222 ns     \-           81,446
R9, second round          1 h 24 min -0.203 ns     0.112 ns     81,724
R10, first round          2 h 25 min -0.016 ns     0.137 ns     81,355
R10, second round         1 h 47 min -0.042 ns     0.106 ns     81,677
R10, routed ECO stage     7 min      0.055 ns      0.093 ns     81,688
========================= ========== ============= ============ ===========

The second round left one path under target, in the matcher of
``g_bank[4]`` (``read_word[13]`` to ``queue_entry[78]``, -0.042 ns, 19
cells), the box under its SRAM that limited R8 and R9 too. The routed ECO
stage of commit 5f307d9 put one ``sg13g2_buf_2`` on the clock pin of each
of 11 registers within 0.05 ns of the target (each 0.11 to 0.12 ns at the
slow corner), advanced no launching register and routed 20 nets again, to
0.055 ns on its own extraction. Sign-off's recording run on that block
failed one check:

::

   FAIL  clocks       24 of 27 items passed
           fail slew/func/typ_1p20V_25C: 167.9 ps (at most 150), g_bank[4].u_match_bank.queue_entry[36]$_DFFE_PP_/CLK; 1 of 10309 pins over

The legalizer had placed that register's buffer 66 um from it (the other
ten 14 to 52 um), since the box has no free site beside the registers, and
an ``sg13g2_buf_2`` drives that wire too slowly for the typical corner's
150 ps. Commit 7fda82a takes ``sg13g2_buf_4`` for the skew buffers, and the
stage ran again on the same second-round block.

With ``sg13g2_buf_4`` the stage again put one buffer on each of the same 11
registers (0.130 to 0.148 ns each at the slow corner), advanced no
launching register, routed 20 nets again (0 router violations, 0 nets over
the antenna ratio) and read 0.056 ns on its own extraction, hold 0.106 ns
at the fast corner. The clock pin of ``queue_entry[36]`` now sees 105.1 ps
at the typical corner.

Sign-off
--------

The recording run (``signoff run signoff/fretsaw_trm.toml --record``, every
check but DRC, lock and ``rebuilt``, 9 jobs, beside ``make views``) passed
27 checks, with frozen, levels, faults and record not applicable, and wrote
``runs/signoff.csv``:

=============================== ==================================================
Figure                          R10
=============================== ==================================================
Setup, ``func`` and ``capture`` 0.0555 ns (``u_match_control.window_start[0]`` to
                                ``g_bank[4].u_match_bank.reference_end[13]``)
Setup, typical / fast corner    1.810 ns / 2.280 ns (``func``), 2.358 ns (``capture``)
Setup, ``shift``                3.412 ns
Hold                            0.1159 ns at the fast corner in every mode
                                (``queue_entry[69]`` to ``queue_entry[36]``'s
                                scan input)
Clock pin slew, typical         105.1 ps (limit 150)
IR drop, VDD / VSS              0.118% / 0.074%
Power, workload                 122.1 mW at the typical corner
Cells                           61,164 after synthesis, 81,688 placed
Routing                         0 violations, 4.75 m of wire, 52 mm on TopMetal1
Coverage                        100% of lines and branches
Mutants                         30 of 30, and 18 of 20 in control logic
=============================== ==================================================

The views were written beside it (``make views``, 4 threads) and committed
with the new ``runs/signoff.csv`` as commit 294c8f5, then the release
candidate;
the pin table read from the new abstract is unchanged. From a clean
worktree at that commit, on R10's build:

* ``make signoff THREADS=8 ECO_ROUNDS=2``, whose make found every stage up
  to date: the ``signoff`` run gave SIGNOFF PASS (30 checks; frozen,
  levels and faults not applicable, lock as below; DRC 3 of 3 decks in 48
  minutes). Of the project's own checks, ``clock-check`` failed:

  ::

     PASS clk_hit insertion: 2.1857 ns, limit 2.7 ns
     PASS clk_hit skew: 0.3451 ns, limit 0.5 ns
     PASS clk_core insertion: 2.9297 ns, limit 3.5 ns
     FAIL clk_core skew: 0.5918 ns, limit 0.5 ns
     PASS utilization: 53.8%, target 52% within 2 points

  Its latest pin is ``g_bank[4].u_match_bank.queue_entry[36]``, behind the
  ``sg13g2_buf_4`` skew buffer that the legalizer placed 66 um from it: the
  leaf buffer's output is at 2.655 ns, and the skew buffer adds 0.241 ns of
  cell and 0.027 ns of wire delay, where the stage had judged 0.138 ns
  before legalization. The earliest pin is at 2.338 ns. Every other own check passed:
  ``clock-check-fault``, ``scan-sim`` and its failing input, the OCC
  simulations on the RTL, the netlist and with routed delays and their
  failing inputs, ``crossings-table``, ``fifo-race``, ``xprop``, ``latency``
  (51.79 ns on the RTL, 51.93 ns on the final netlist, limit 70 ns),
  ``views``, ``views-fault`` and ``pin-table-fault``. ``make signoff``
  therefore ended with an error.
* the release run (``signoff run signoff/fretsaw_trm.toml --release``, 6
  jobs, beside it): SIGNOFF PASS, 30 checks passing; frozen, levels and
  faults not applicable, and lock not applicable because the worktree has
  no copy of the locked files beside it. At a release the DRC check ran the
  kit's main deck alone (590 rules; the SRAMs as black boxes, density not
  checked), and only the design's own bench counts: 98.4% of lines and
  97.7% of branches, 26 of 30 mutants (86.7%, at least 85%) and 16 of 20 in
  control logic (80%, at least 70%). The design's own bench catches the
  lost reset of ``u_reset_stop.core_stopped`` since commit 5f307d9 (bench
  run ``test=core_stop``), which R9's release run missed at 25 of 30.

Routed ECO stage with placed skew buffers (commit 59541a8)
----------------------------------------------------------

Cause. The stage of commit 7fda82a timed each skew buffer where
``insert_buffer`` put it, on its register, and left its place to the
legalizer. The rows in the box under ``g_bank[4]``'s SRAM keep gaps of 0.48
to 1.92 um (read from the second round's fillers around
``queue_entry[36]``, ``[67]`` and ``[78]``), so the legalizer, with every
other cell locked, put the 11 buffers 7 to 75 um from their registers
(read from the finished database). On the routed block the net from the
buffer to ``queue_entry[36]``'s clock pin, 66 um from it, carried 83.5 fF
of wire, that to ``queue_entry[67]`` (73 um) 35.1 fF. Estimating the moved buffer's
two nets again at its legal place (``est::estimate_parasitic_net``, then
``sta::delays_invalid``, outside make on the second round's database) gave
2.813 ns at ``queue_entry[36]``'s clock pin against the routed 2.930 ns, so
a check after legalization alone would still have passed it: the router's
detour in that box comes on top.

Fix. The stage finds, for each buffer, the nearest free row gap within
12 um of its register (no cell, hard blockage or other group's fence
over it, on the row's site grid) for ``sg13g2_buf_4``, ``_2`` or ``_1``,
the largest that fits; places the buffer there, estimates its two nets
again and times it before the next step; a register with no gap in reach
gets no buffer. The buffers keep their size and place through the repair
and are locked during legalization. After routing, the stage reads each
skewed register's clock pin on its own extraction and fails if one passes
its clock's skew or insertion target. Within 12 um only 4 of the 11
registers had room (read outside make on the same database: at 30 um,
9 of the 10 ``queue_entry`` registers had room, most of them for an
``sg13g2_buf_1`` alone, 20 to 27 um away).

The stage ran at 12 threads on R10's second-round database (12 minutes):

========================================= ===================================
Register (setup before)                   Outcome
========================================= ===================================
``queue_entry[78]`` (-0.042 ns)           ``sg13g2_buf_1`` 7.9 um away, +0.114 ns
``queue_entry[80]`` (0.016 ns)            ``sg13g2_buf_4`` 6.4 um away, +0.143 ns
``queue_entry[73]`` (0.027 ns)            ``sg13g2_buf_2`` 9.5 um away, +0.123 ns
``u_match_control.over_age`` (0.042 ns)   ``sg13g2_buf_2`` 5.5 um away, +0.109 ns
``queue_entry[67]`` (-0.007 ns)           no gap; its launching register
                                          ``read_word[13]`` advanced one tree
                                          level (0.147 ns earlier)
``queue_entry[77]`` (0.024 ns)            no gap; ``reference_start[0]``
                                          advanced (0.157 ns earlier)
``queue_entry[98]``, ``[20]``, ``[96]``,  no gap, slack kept
``[36]``, ``[70]`` (0.005 to 0.045 ns)
========================================= ===================================

The repair then added one buffer and resized one cell, 17 nets were routed
again (0 violations, 0 nets over the antenna ratio), and the stage read
0.060 ns at the slow corner and 0.104 ns of hold at the fast. On the
extracted wires the skewed clock pins lie at 2.688 to 2.785 ns, the
earliest ``clk_core`` pin at 2.338 ns.

Sign-off at the release commit
------------------------------

The views were written beside the recording run (27 checks passed:
setup 0.0599 ns, hold 0.1037 ns, 122.01 mW; ``runs/signoff.csv``) and
committed with it as commit fe960d1, the release commit; the pin table read
from the new abstract is unchanged. Then, side by side on R10's build:

* ``make signoff THREADS=8 ECO_ROUNDS=2`` from a clean worktree at fe960d1,
  whose make found every stage up to date: the ``signoff`` run gave SIGNOFF
  PASS (30 checks; frozen, levels and faults not applicable, lock not
  applicable since that worktree has no copy of the locked files beside
  it; DRC 3 of 3 decks in 50 minutes). Every own check passed:
  ``clock-check`` (``clk_hit`` 2.1855 ns and 0.3450 ns, ``clk_core``
  2.7847 ns and 0.4468 ns, utilization 53.8%), ``clock-check-fault``,
  ``scan-sim`` and its failing input, the OCC simulations on the RTL, the
  netlist and with routed delays and their failing inputs,
  ``crossings-table``, ``fifo-race``, ``xprop``, ``latency`` (51.79 ns on
  the RTL, limit 70 ns), ``latency-netlist`` (51.93 ns on the final
  netlist), ``views``, ``views-fault`` and ``pin-table-fault``; make ended
  with status 0.
* the release run (``signoff run signoff/fretsaw_trm.toml --release``, 6
  jobs) from a clean checkout at fe960d1 with the locked files beside it:
  SIGNOFF PASS, 31 checks, lock included; frozen, levels and faults not
  applicable. At a release the DRC check ran the kit's main deck alone (590
  rules; the SRAMs as black boxes, density not checked), and only the
  design's own bench counts: 98.4% of lines and 97.7% of branches, 26 of 30
  mutants (86.7%, at least 85%) and 16 of 20 in control logic (80%, at
  least 70%).

=============================== ==================================================
Figure (sign-off)               R10 at fe960d1
=============================== ==================================================
Setup, ``func`` and ``capture`` 0.0599 ns (``u_match_control.window_start[0]`` to
                                ``g_bank[4].u_match_bank.reference_end[13]``)
Setup, typical / fast corner    1.810 ns / 2.281 ns (``func``), 2.358 ns (``capture``)
Setup, ``shift``                3.412 ns
Hold                            0.1037 ns at the fast corner in every mode
                                (``u_derandomizer.info_entry[51]`` to
                                ``u_match_control.event_info[16]``'s scan input)
Clock pin slew, typical         65.5 ps (limit 150)
IR drop, VDD / VSS              0.118% / 0.074%
Power, workload                 122.0 mW at the typical corner
Cells                           61,164 after synthesis, 81,682 placed
Routing                         0 violations, 4.75 m of wire, 52 mm on TopMetal1
=============================== ==================================================

Not run
-------

R10's own antenna rounds and fill (R9's databases stand for them, above),
and a second clean rebuild to show that the ECO rounds repeat exactly.
