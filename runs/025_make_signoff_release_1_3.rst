025: one make signoff from a clean checkout, release 1.3
========================================================

This run decides release 1.3. Commit 8065a9d was cloned afresh, with an
empty build folder under /var/cache, and ``make signoff`` ran every step in
one command, as in run 022: synthesis, both layouts to GDS with the hand-off
views, the sign-off of the tile and of the top (``-j 8 --record``), the
rehearsed ECO of the top and the ECO example of the tile, each with its own
sign-off, every own check, and beside them the strict antenna deck on both
GDS and its fault case. It took 80 min 57 s, and 23 of 23 steps passed. CI
(``.ci/run`` with an empty HOME) ran on the same commit beside it: 15
passed, 15 min 10 s.

==========================  =======  =======
step                        verdict  seconds
==========================  =======  =======
layouts and views           PASS     145
mce_tile sign-off           PASS     576
mce_top sign-off            PASS     1,201
ECO, top (rehearsal)        PASS     32
mce_top_eco sign-off        PASS     1,191
ECO, tile (example)         PASS     23
mce_tile_eco sign-off       PASS     497
floorplan check             PASS     12
floorplan fault             PASS     1
scan shift                  PASS     175
four-state reset            PASS     2
TopMetal2 spacing           PASS     2
flat timing                 PASS     16
idle power                  PASS     543
hand-off check              PASS     13
hand-off pin fault          PASS     0
hand-off shift view fault   PASS     13
metal density               PASS     96
register port proofs        PASS     150
clock stop                  PASS     168
revision fault              PASS     1
antenna (beside)            PASS     1,391
antenna fault (beside)      PASS     1,973
==========================  =======  =======

From the sign-off reports::

    SIGNOFF PASS mce_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS mce_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS mce_tile_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    Strict antenna check of mce_tile  Result: PASS, no marker of any of the deck's 31 rules (361 s)
    Strict antenna check of mce_top   Result: PASS, no marker of any of the deck's 31 rules (1030 s)
    antenna fault: chose op_spin_zp[13] (u_tile1/op_spin_zp[13], ratio 576.1, port_diode_224)
    antenna fault: PASS, the check fails with 10 markers on u_tile1/op_spin_zp[13] at ratio 576.1 (query 576.1), 18 markers in all

The masks are those of release 1.2
----------------------------------

Nothing that shapes a layout changed since release 1.2, and the build shows
it. Both synthesized netlists, both routed DEF, both routed netlists and the
top's slow extraction are byte for byte those of run 022. The tile's GDS
differs from run 022's only in the time stamps that its stream writes, and
the top's GDS is the new one-copy merge. ``flow/reports/gds_compare.py``
against run 022's files::

    mce_tile  gds_compare: PASS, no difference on 23 layers (26 s)
    mce_top   gds_compare: PASS, no difference on 38 layers (333 s)

                                first       second          kit
    size (bytes)               60,470,990   60,068,156      626,688
    cells                             364          364           84
    sg13g2_sdfrbpq_1 shapes           494          247          247

So REVISION stays 0x12, and release 1.3 is a drop-in replacement for 1.2
with the same masks. ``make handoff-check`` found the pins and outline of
both abstracts equal to release 1.0's.

Figures
-------

The figures equal run 022's, since the layouts do, except two that follow
the bench's new stimulus (register inputs that change between accesses):
the top's power at typical, 195.556 mW against
195.555, and the idle window's standard-cell power, 3.6154 mW against
3.6118 (the ratio stays 2.48%).

====================================  =================  =================
figure                                run 022            run 025
====================================  =================  =================
top setup at slow / hold at fast      +0.597 / +0.069    +0.597 / +0.069
tile setup at slow / hold at fast     +0.545 / +0.086    +0.545 / +0.086
flat setup / hold (ns)                +0.407 / +0.061    +0.407 / +0.061
top power (mW, typical, estimate)     195.555            195.556
idle / full load (mW)                 3.6118 / 145.7966  3.6154 / 145.7972
idle ratio                            2.48%              2.48%
mutants caught, top (all / control)   28 / 18            28 / 19
mutants caught, tile (all / control)  30 / 19            30 / 19
====================================  =================  =================

The new steps and checks ran as in runs 023 and 024: the ECOs wrote their
shift models (4 s at the top, 2 s at the tile), the hand-off check
held both ECOs' views to their layouts, the shift fault failed every bad
view and no other, and the antenna fault chose the same input as on the 1.2
layouts, at the same ratio.

Not checked
-----------

The tile's GDS stream still writes time stamps, so two streams of one tile
layout differ in bytes, and the XOR is the judge of equal masks. The top's
power rests on the banks' typical-only models and is an estimate.
