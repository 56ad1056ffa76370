Run E5: the ECO with the exchange's synchronized clear
======================================================

E5 is the first layout of the ECO patch of commit 3858f27, which adds to the
chip identifier and the four repairs the clear of the settings exchange's
``hclk`` side on ``run_n`` (*fretsaw-TRM plan*, section First ECO). It ran
``make eco1-finish`` at that commit with commit f799911's scripts (the same
ECO scripts as run E4) on R13's finished block, at 4 threads, with E4's ECO
build moved aside first.

The patch stage found the clear as a change of the reset pins of the base
registers that now clear on ``run_n`` and of the transfer registers' load
condition, and added the two registers of ``run_n``'s synchronizer:

=============================== ============= =============
Patch stage                     E4            E5
=============================== ============= =============
Cells added                     279           286
Registers among them            36            38
Buffers among them              46            44
Base pins moved                 282           361
Base cells left without a load  76            91
=============================== ============= =============

The shift stage left setup at 3.41 ns and hold at 0.10 ns. The functional
stage's repair changed 176 nets, its legalizer moved new cells 53.0 um at
most, and before routing it read 0.06 ns of setup and 0.10 ns of hold. It
routed 782 nets (E4: 731), 18 of which had detoured in the global route and
took their pins' box as guides::

   ECO guides: u_settings_core.settings\[29\] took 972 um of guides for pins 432 um apart, now guided over its pins' box
   ECO guides: 18 of 782 routed nets detoured in the global route and now take their pins' box

The run was stopped in the functional stage's detailed route (40 violations
at 80% of the first pass), so it has no
routed database, antenna stage, final report or sign-off. Its databases
were not kept. The ECO's goals for cells added and nets routed again were
not derived again for this patch, since that needs the routed block's
counts.

Unchecked: every figure of the routed block (slack, nets routed again,
cells added with diodes), the views, the own checks on the ECO block and
both release runs.
