Run E6: the ECO's detailed route with the base held
===================================================

E6 is the patch of commit 3858f27 (the chip identifier, the four repairs and
the synchronized clear of the settings exchange) laid out again on R13's
finished block, with the detailed route of commits 8ab2aab to 316f6aa
(*fretsaw-TRM plan*, section First ECO): every net that keeps its wire is
held as a special net, which the router treats as an obstacle, and only the
held nets that a round's violations name are released. Run E5 routed the
same 782 nets with every net free and changed the wires of 1,304 nets
before its fanout stage, against the goal of at most 1,236 nets routed
again. E6 ran in a scratch clone at 4 threads, by hand and with ``make``,
and did not reach a finished block in this session: it is recorded to the
point that it reached.

Functional stage and hold
-------------------------

The functional stage up to its global route is E5's, and gave the same
counts: 286 new cells, repair changing 176 nets, 782 nets to route, 18 of
them guided over their pins' box. A scratch copy of E5's functional stage
saved its database before the detailed route, as the committed stage now
does in ``6_5_eco1_groute``.
``flow/eco1/eco1_hold.py`` then held the block::

   ECO hold: 80458 routed nets held as special nets (560866 segments, 603416 vias, 143684 patches), 785 nets without a wire left to route

Rounds
------

Violations after each iteration of the router, each round in a session of
its own with 8 iterations at most:

======= ====================================================== ============ ==========
Round   Violations after iterations 0 to 8                      Released     Time
======= ====================================================== ============ ==========
1       2,576 843 741 525 480 459 449 436 419                   176          20 min
2       696 132 99 13 11 11 9 9 7                               1 (177)      21 min
3       7 8 9 9 6 6 5 5 5                                       0 (177)      9 min
======= ====================================================== ============ ==========

After round 3, 959 of the nets that were not held had new or changed wires
against R13's ``6_final.odb``: the 782 that the functional stage left
unrouted (381 of them new nets) and the 177 released. The five violations
left are shorts of regular nets to the supply straps over bank 4's SRAM, on
Metal4 at (2,336, 1,398) to (2,457, 1,410) um and on Metal2 at (2,457,
1,368) um; they name no held net, so no round can release anything for
them.

The nets still held had lost their regular wires, which ``eco1_hold.py`` had
left on them: the global-route and hold databases agree on every net's wire,
while in round 3's database each held net has only the special copy. The
router drops the regular wire of a special net. The figure of 959 is
therefore what the rounds changed, not a count of the block's changed
wires, since the held nets' wires would have had to be put back.

How the rounds came to run as they did
--------------------------------------

The first tries showed four faults of the held route, each mended before
the rounds above:

* With held nets in the block, the router's write-back of access points
  stopped with a segmentation fault in ``dbITerm::setAccessPoint``. Each
  round now clears every cell's pin access first.
* A second ``detailed_route`` in the same session stopped with DRT-0218
  (guide not connected) on the released nets, also after the pin access
  was cleared and with guides over each net's whole box; released before
  the first route of a session, the same nets passed. Each round is now a
  session of its own.
* Guides over a released net's whole box kept one guide-tile worker busy
  for over ten minutes; guides over the cells of its wire did not.
* The violations' net names were taken without their bracket escapes, so
  the 32 bracketed nets among the 176 that round 1 named stayed held.

Round 1 ran under the first two fixes only. Its routed database was kept,
and a session of the fixed code's release gave the 32 bracketed nets their
release and every released net the wire's guides, from the held database's
copies of their wires, which is what the fixed round 1 does after the same
route. Rounds 2 and 3 ran the committed code.

Last session
------------

The committed last session made the 80,281 nets still held regular again
and, with five violations left, ran the router with every net free. Its
first iteration read 10,110 violations at 30% of the block and 19,194 at
60%, after 14 minutes, where E5's first iteration had ended at 5,269: with
their wires gone, the 80,281 nets were being routed afresh. The session was
stopped unfinished, and no antenna, fanout or final stage, sign-off run or
own check ran on E6.

The stage as last committed detaches each held net's wire in
``eco1_hold.py``, keeps it in the block and lists its id, and the detail
stage attaches it again when it releases the net. A shortened round 1 of
that code (2 router iterations, 8 threads) on a new hold database left
843 violations and released 348 nets; in its database the kept wires of
all 80,110 nets still held equalled their wires in the global-route
database, opcode for opcode, and the 348 released nets had theirs attached
(``e6_reports.txt``). Rounds 2 on and the last session of that code have not
run.

Unchecked
---------

The held route's copy of each wire was not compared shape by shape with the
wire; the router judged the rounds' violations against the copies. Rounds 1
to 3 ran once; the patched round 1 was not repeated with the fixed code
from the start, and none of them kept the held nets' wires.
