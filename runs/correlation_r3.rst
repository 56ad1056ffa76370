R3 correlation: wire estimates against the routed extraction
============================================================

fretsaw_trm is repaired on wire estimates at every stage before routing:
placement estimates after placement and after the trees, global-route
estimates at global route, and placement estimates with the signal wire's
capacitance scaled by 1.4 for the nets that each ECO round changes. Sign-off
times the routed wires, extracted with the kit's nominal rules and scaled by
1.12 at the slow corner. In run R2 the ECO's estimate met setup and the
routed block read -1.075 ns. This record measures each estimate against the
slow-corner extraction on the same nets and paths, and derives the wire
values and setup margins that the flow should use so that the block enters
detailed routing with setup met at the slow corner.

What was run
------------

Every session was set up as the flow sets up a stage: ``flow/lib/common.tcl``
with R3's setup and constraints, ``read_db``, ``read_constraints func``,
``set_wires``, and ``set ::clock_tree_built 1``. Four databases were read:

=========================== ====================================================
Database                    Use
=========================== ====================================================
R3 ``6_final``              estimates and extraction on the signed-off netlist
R3 ``6_3_eco_before_slow``  the extraction that the last ECO round repaired on
R2 ``5_1_grt``              placement and global-route estimates (guides in the
                            database)
R2 ``5_2_route``            the routed wires of the same cells, extracted here
R2 ``4_cts``                placement estimate after the trees
=========================== ====================================================

The ``4_cts``, ``5_1_grt`` and ``5_2_route`` databases in R3's build folder
are R2's, since R3 continued from them. ``5_2_route`` was extracted with the
flow's own procedure, which gives the nominal SPEF and its slow and fast
copies::

   write_corner_parasitics 5_2_route

Each estimate was written as SPEF and timed at the slow corner::

   source $platform_dir/setRC.tcl
   estimate_parasitics -placement -spef_file 6_final_place.spef
   estimate_parasitics -global_routing -spef_file 5_1_grt_grt.spef
   set_wire_rc -signal -resistance 2.07259e-03 -capacitance [expr {1.73072e-04 * 1.4}]
   estimate_parasitics -placement -spef_file 6_final_eco.spef
   read_spef -corner slow 6_final_slow.spef

``estimate_parasitics -global_routing`` works on ``5_1_grt.odb`` as read,
from the guides stored in it. The SPEF files were compared net by net:
total capacitance, total resistance and the resistance from the driver to
its farthest sink. Routed length per layer and via counts come from the
routed DEF. On R2, only nets with the same name and the same pins in
``5_1_grt`` and ``5_2_route`` were used (74,747 of 74,800, none of whose
bounding boxes changed by more than 0.5 um); the antenna diodes of detailed
routing account for the rest. To repeat a comparison, you read the database
as a stage does and time the same endpoints under each estimate.

For paths, the endpoints are the 50 worst slow-corner setup endpoints of
``clk_core`` and of ``clk_hit`` in R3's sign-off. Read on ``6_final`` with
``6_final_slow.spef``, every slack matched sign-off's to within 0.1 ps. Each
endpoint's worst path was then timed under every estimate::

   find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1

Two views reproduce the ECO. The first estimates every net as the ECO does
and then reads ``6_3_eco_before_slow.spef`` with only the nets whose pins
are unchanged in ``6_final`` (74,036 nets), so that the 3,806 nets that the
round changed or added keep the ECO's estimate. This is the netlist as the
ECO saw it at the end of its repair, on the cells' final positions. The
second view reads the final extraction for the same unchanged nets, which
leaves the estimate of the changed nets as the only error.

Nets
----

Signal nets of R3's ``6_final`` (75,583 nets). The ratios are slow
extraction over estimate, summed over the bin. The Steiner length is the
placement estimate's capacitance over its 0.173 fF/um.

========== ====== ======== ========= ========= ============= ===============
Net HPWL   Nets   C ext    Ext over  Ext over  Nominal C per Sink R, ext
(um)              (fF)     placement ECO (1.4) Steiner um    over placement
========== ====== ======== ========= ========= ============= ===============
0 to 10    26,870   1.15     1.13      0.81      0.175         4.48
10 to 25   18,007   3.19     1.12      0.80      0.173         2.48
25 to 50   12,710   6.97     1.11      0.79      0.171         1.64
50 to 100   8,473  15.75     1.10      0.79      0.171         1.29
100 to 200  5,743  29.14     1.09      0.78      0.168         0.87
200 to 500  3,007  64.89     1.14      0.81      0.176         0.56
over 500      773 197.52     1.21      0.87      0.188         0.37
all        75,583  10.92     1.13      0.81      0.175         1.18
========== ====== ======== ========= ========= ============= ===============

At nominal, the platform's signal wire (0.173 fF/um) matches the extracted
capacitance per Steiner micron to within 1%; the slow corner's 1.12 is what
the placement estimate misses. The spread per net is wide: 10% of nets carry
more than 1.49 times their estimate at the slow corner, and the ratio rises
to 1.21 on nets over 500 um. By fanout the sum ratio stays between 1.11 and
1.14. The 2,259 clock nets carry 0.154 fF per Steiner um at nominal against
the platform's 0.145, and 1.32 to 1.50 times the estimate at the slow
corner on nets over 200 um.

Resistance goes the other way on long nets. The estimate's 2.07 ohm/um is
nearly three times the extracted driver-to-sink resistance of nets over 500 um. The
extraction gives 0.44 ohm/um on each of Metal2 to Metal5 and about 20 ohm per
via. On R3's two-pin signal nets that is 0.95 ohm per Steiner um at 200 to
500 um and 0.70 ohm at over 500 um; short nets are dominated by their vias.

R2's 72,834 unchanged signal nets give the same picture for the placement
estimate (1.12 overall, 0.174 fF per Steiner um). The global-route estimate,
which uses the platform's layer values, reads short nets high and long nets
low:

========== ======================= =======================
Net HPWL   Ext over placement est. Ext over global-route
(um)                               est.
========== ======================= =======================
0 to 10    1.13                    0.47
10 to 25   1.11                    0.70
25 to 50   1.10                    0.81
50 to 100  1.10                    0.88
100 to 200 1.08                    0.98
200 to 500 1.13                    1.20
over 500   1.19                    1.57
all        1.12                    1.00
========== ======================= =======================

Layers
------

A least-squares fit of the nominal extracted capacitance of R3's signal nets
against their routed length per layer (routed length is 1.065 times the
Steiner length and 1.14 times the HPWL):

========== ============ ===== =========== ============ =========== ============
Layer      Routed (mm)  Share C, fit      C, platform  R, fit      R, platform
                              (fF/um)     (fF/um)      (ohm/um)    (ohm/um)
========== ============ ===== =========== ============ =========== ============
Metal2       942.6      21%   0.138       0.169        0.44        2.54
Metal3     1,657.3      37%   0.158       0.183        0.44        1.54
Metal4       873.2      19%   0.163       0.166        0.44        0.63
Metal5       990.3      22%   0.176       0.086        0.44        0.68
TopMetal1     32.3      0.7%  0.137       \-           not fitted  \-
========== ============ ===== =========== ============ =========== ============

The platform's Metal5 capacitance is half the extracted value, and Metal5
carries a fifth of the routed length, mostly on the long nets. That is why
the global-route estimate reads long nets low. The platform's via resistance
is 2 ohm; the fit gives 20 ohm per via.

Paths
-----

Optimism is the estimated slack less the extracted slack at the same
endpoint; positive means the estimate was too hopeful. The figures are the
median, the 90th percentile and the largest over the 50 endpoints of each
clock, and in parentheses the largest without two path families that are
discussed below. The R3 rows time the signed-off netlist; the R2 rows time
``5_1_grt`` against ``5_2_route``, which differ only by antenna diodes, except
``4_cts``, whose paths global-route repair changed afterwards.

=========== ================================= ========================== ==========================
Database    Estimate                          clk_core (ns)              clk_hit (ns)
=========== ================================= ========================== ==========================
R3 6_final  placement, platform RC            +0.56 +0.67 +0.88 (+0.77)  +0.21 +0.93 +1.09 (+0.24)
R3 6_final  placement, platform RC x 1.12     +0.33 +0.44 +0.61 (+0.53)  +0.02 +0.66 +0.86 (+0.04)
R3 6_final  placement, measured RC            +0.30 +0.41 +0.57 (+0.50)  +0.04 +0.67 +0.84 (+0.07)
R3 6_final  placement, signal C x 1.4         -0.18 -0.11 -0.01 (-0.01)  -0.44 +0.08 +0.33 (-0.41)
R3 6_final  ECO view                          +0.29 +0.50 +0.54 (+0.54)  +0.16 +0.67 +0.80 (+0.18)
R3 6_final  ECO view, final wires kept        +0.06 +0.29 +0.32 (+0.32)  +0.00 +0.70 +0.70 (+0.00)
R2 4_cts    placement, platform RC            -0.06 +0.35 +1.22 (+0.92)  +0.11 +1.83 +2.00 (+0.21)
R2 5_1_grt  placement, platform RC            +0.45 +0.59 +1.33 (+0.64)  +0.38 +1.83 +2.00 (+0.39)
R2 5_1_grt  placement, measured RC            +0.18 +0.39 +0.92 (+0.42)  +0.16 +1.53 +1.68 (+0.17)
R2 5_1_grt  placement, signal C x 1.4         -0.31 -0.21 +0.12 (-0.16)  -0.45 +0.84 +1.01 (-0.40)
R2 5_1_grt  global route, platform RC         -0.05 +0.26 +1.21 (+0.41)  +0.07 +1.48 +1.68 (+0.09)
R2 5_1_grt  global route, platform x 1.12     -0.35 -0.04 +0.84 (+0.10)  -0.16 +1.14 +1.38 (-0.14)
R2 5_1_grt  global route, measured layer RC   -0.15 +0.00 +0.26 (+0.03)  -0.13 +0.53 +0.67 (-0.11)
=========== ================================= ========================== ==========================

"Measured RC" is the wire at the values derived below: 0.175 fF/um signal
and 0.153 fF/um clock times the corner's scale, 1.0 ohm/um. For global
route it is the fitted layer table above times the corner's scale, with
20 ohm vias.

Arrival and slack at the five worst endpoints of each clock in R3's
sign-off, data arrival first (ns):

=============================================== ============== ============== ============== ==============
Endpoint                                        Placement,     Placement,     ECO view       Extracted
                                                platform RC    measured RC
=============================================== ============== ============== ============== ==============
``u_trigger_queue.now_bunch[0]``                9.557 / +0.054 9.617 / -0.105 9.028 / +0.214 9.850 / -0.074
``u_derandomizer.stage_head[5][16]``            9.037 / +0.520 9.194 / +0.262 8.933 / +0.322 9.835 / -0.059
``u_trigger_queue.now_bunch[1]``                9.520 / +0.089 9.579 / -0.074 8.982 / +0.247 9.806 / -0.050
``u_derandomizer.stage_head[5][14]``            9.028 / +0.536 9.185 / +0.272 8.918 / +0.343 9.818 / -0.038
``u_derandomizer.stage_head[5][24]``            9.029 / +0.538 9.186 / +0.275 8.920 / +0.344 9.820 / -0.038
``u_trigger_queue.u_fifo.storage[13][19]``      6.771 / +1.012 7.035 / +0.735 7.123 / +0.600 7.825 / -0.079
``u_trigger_queue.u_fifo.storage[10][16]``      6.895 / +0.893 7.196 / +0.579 7.591 / +0.138 7.806 / -0.056
``u_trigger_queue.u_fifo.storage[13][21]``      6.780 / +1.025 7.045 / +0.768 7.133 / +0.766 7.833 / +0.095
``u_trigger_queue.u_fifo.storage[13][32]``      6.763 / +1.042 7.026 / +0.786 7.107 / +0.788 7.811 / +0.117
``u_trigger_queue.u_fifo.storage[10][23]``      6.890 / +0.907 7.192 / +0.607 7.569 / +0.338 7.787 / +0.129
=============================================== ============== ============== ============== ==============

The first five are ``clk_core`` endpoints, the last five ``clk_hit``. In the
ECO view the ``clk_core`` arrivals are about 0.6 ns early at both ends of
the path, because the clock nets that the round changed (408 nets, among
them the ``clk_core`` port net, routed 1,590 um for 957 um of HPWL) are
estimated with the platform's clock wire. Slack moves far less than the
arrivals.

Two families carry the largest errors in both runs. The ``clk_hit`` paths
from ``u_trigger_queue.u_fifo.u_read_pointer_sync.stage2`` to the FIFO's
``storage`` registers run through a NAND and a chain of
``sg13g2_buf_1`` fanout buffers whose nets routed 1.4 to 2.3 times their
estimate (for example 176 fF against 75 fF at the NAND's output), so slew
and delay grow at each stage: 0.6 to 0.84 ns of optimism in R3 and up to
1.68 ns in R2. The single ``clk_core`` path from ``u_match_control.head_ready``
to ``u_trigger_queue.u_fifo.head_select`` reads 0.57 ns (R3) and 0.92 ns (R2)
optimistic. No wire value or margin that the rest of the block can carry
covers these two; they need their own fix in the netlist or placement.

The nets that every ECO round routes again also move: on R3's 72,185
unchanged signal nets the total capacitance changed by 0.9%, but per net
the ratio of the new to the old extraction runs from 0.84 (10th
percentile) to 1.23 (90th). In path terms this is the difference between
the two ECO views, up to about 0.25 ns on the ``clk_core`` endpoints.

Derived values
--------------

The slow corner's 1.12 is the largest single error of the placement
estimate, and the flow must apply it to every estimate. The wire values
below are the extracted nominal values per Steiner micron, times the
corner's scale. They are rounded and were tested as written.

========================== ================ ================ ================
Estimate                   Kind             Resistance       Capacitance
                                            (kohm/um)        (pF/um), slow /
                                                             fast
========================== ================ ================ ================
Placement, all stages      signal wire      1.0e-03          1.96e-04 /
                                                             1.54e-04
Placement, all stages      clock wire       1.0e-03          1.71e-04 /
                                                             1.35e-04
Global route               Metal2           0.44e-03         1.55e-04 /
                                                             1.21e-04
Global route               Metal3           0.44e-03         1.77e-04 /
                                                             1.39e-04
Global route               Metal4           0.44e-03         1.83e-04 /
                                                             1.43e-04
Global route               Metal5           0.44e-03         1.97e-04 /
                                                             1.55e-04
Global route               TopMetal1        0.44e-03         1.53e-04 /
                                                             1.21e-04
Global route               Via1 to Via4     20e-03 per via   \-
========================== ================ ================ ================

The resistance follows the long nets (0.70 to 0.95 ohm per Steiner um over
200 um), where it matters for delay. On R3's paths above, this resistance
alone changes slack by -0.02 to +0.07 ns against the platform's, so
capacitance is the lever that counts.

Setup margins are taken as the largest optimism over both runs and both
clocks, leaving out the two families above:

- **Placement and after the trees**, measured wire values: 0.50 ns (R3's
  derandomizer paths, +0.50 ns; R2's +0.42 ns). The 90th percentile over all
  100 endpoints is 0.41 ns in R3 and 0.39 ns in R2 for ``clk_core``. R2's
  ``4_cts`` row is left out, since global-route repair changed its paths.
- **Global route**, measured layer values: 0.30 ns. Without the two families
  the largest optimism is +0.03 ns; ``head_select`` reads +0.26 ns.
- **ECO**, with the changed nets estimated at 1.4 times the platform's
  signal capacitance: 0.55 ns, from the ECO view (+0.54 ns on ``clk_core``).
  About half of that is the routing of unchanged nets again, which no
  estimate of the changed nets can remove.

The scaled signal wire of the ECO (1.4 times 0.173 fF/um) reads capacitance
23% high on average, and on R3's netlist its placement estimate was
pessimistic at every ``clk_core`` endpoint. It still reads 0.33 ns
optimistic on the FIFO ``storage`` paths, and in R2 up to 1.01 ns.

Not measured
------------

- The ECO view puts the changed cells at their legalized positions. The
  repair itself saw them before legalization, which moved 2,253 cells by up
  to 283 um in R3, and that part of the error was not measured.
- The global-route layer values were fitted against routed length, not
  against global-route length, and were tested on R2's ``5_1_grt`` alone.
  They still read nets under 25 um high, since a global route spans whole
  gcells. TopMetal1's resistance was not fitted (0.7% of the length) and
  was tested at the thin layers' 0.44 ohm/um, which overstates it.
- Whether the resizer re-estimates the nets of a cell that it only resizes
  was not checked. The ECO views assume that it keeps their extraction.
- No stage was rerun with the proposed values, and the ECO's repair was not
  tried with measured rather than 1.4-scaled wires for the changed nets.
- Hold, the fast corner, and the ``hclk`` and ``shift`` paths were not
  compared. Path figures cover the 100 sign-off endpoints only, and most of
  them belong to four path families.
