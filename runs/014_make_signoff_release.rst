014: make signoff again, for the release
========================================

After run 013 the text that ``make handoff`` writes into the top's
``README.txt`` was corrected (commit f3b1a04), since it still said that the
top's parasitics were one extraction for every corner. That script is a
source of the hand-off, so ``make signoff`` ran again from a fresh clone of
f3b1a04 with an empty build folder, in 41 min 32 s. Release 1.0 rests on this
run.

===================  =======  =======
step                 verdict  seconds
===================  =======  =======
layouts and views    PASS     120
mce_tile sign-off    PASS     391
mce_top sign-off     PASS     1,164
floorplan check      PASS     10
scan shift           PASS     147
four-state reset     PASS     2
TopMetal2 spacing    PASS     1
flat timing          PASS     12
idle power           PASS     394
hand-off check       PASS     4
register port proof  PASS     135
clock stop           PASS     113
===================  =======  =======

::

    SIGNOFF PASS mce_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures that the sign-off recorded are the same as run 013's to the last
digit, and so are the routed DEF files and parasitics of both levels and the
own checks' result lines (flat timing +0.182 / +0.071 ns, idle ratio 0.0233,
20 chains and 15,172 flops shifted, both proofs, the clock stop). Only the
step times differ, and the tile's GDS, whose records carry the time it was
written. The figures of run 013 therefore stand for this run too.
