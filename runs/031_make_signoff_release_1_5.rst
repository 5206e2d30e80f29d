031: one make signoff from a clean checkout, release 1.5
========================================================

This run decides release 1.5. Commit 8de197e was cloned afresh, with an
empty build folder under /var/cache, and ``make signoff`` ran every step in
one command, as in run 029, now with the capture mode in all four
sign-offs, in flat timing and in the hand-off views, and with the new fault
case of the views check. It took 89 min 48 s, and 25 of 25 steps passed.
CI (``.ci/run`` with an empty HOME) ran on the same commit beside it: 15
passed, 16 min 17 s.

==============================  =======  =======
step                            verdict  seconds
==============================  =======  =======
layouts and views               PASS     205
mce_tile sign-off               PASS     591
mce_top sign-off                PASS     1,262
ECO, top (rehearsal)            PASS     46
mce_top_eco sign-off            PASS     1,247
ECO, tile (example)             PASS     27
mce_tile_eco sign-off           PASS     438
floorplan check                 PASS     12
floorplan fault                 PASS     2
scan shift                      PASS     168
four-state reset                PASS     3
TopMetal2 spacing               PASS     2
flat timing                     PASS     23
idle power                      PASS     652
hand-off check                  PASS     21
hand-off pin fault              PASS     0
hand-off shift view fault       PASS     19
hand-off capture view fault     PASS     9
metal density                   PASS     96
register port proofs            PASS     169
clock stop                      PASS     202
clock stop gate fault           PASS     192
revision fault                  PASS     2
antenna (beside)                PASS     1,344
antenna fault (beside)          PASS     2,043
==============================  =======  =======

From the reports::

    SIGNOFF PASS mce_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS mce_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS mce_tile_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    antenna fault: PASS, the check fails with 4 markers on u_tile1/cfg_data[15] at ratio 4109.0 (query 4109.0), 4 markers in all
    handoff-check-capture-fault: PASS, the check failed both bad capture views and no other
    flat timing: PASS, worst setup 0.486 ns (func slow), worst hold 0.076 ns (func fast), routed, 23 s

The masks are those of release 1.4
----------------------------------

Only constraints, sign-off settings and hand-off scripts changed since run
029, and none of them feeds the layout. Both synthesized netlists, both
routed DEF and netlists, all six extractions and both ECOs' DEF are byte
for byte those of run 029. ``flow/reports/gds_compare.py`` against run
029's GDS::

    mce_tile      gds_compare: PASS, no difference on 23 layers (24 s)
    mce_top       gds_compare: PASS, no difference on 38 layers (510 s)
    ECO, top      gds_compare: PASS, no difference on 38 layers (455 s)
    ECO, tile     gds_compare: PASS, no difference on 23 layers (23 s)

So REVISION stays 0x14 (0x15 after the rehearsed ECO), and release 1.5 is
a drop-in replacement for 1.4. The hand-off check found the pins and
outline of both abstracts equal to release 1.0's.

Capture
-------

Setup / hold in the capture mode, ns, by the sign-off:

==============  ===================  ===================  ===================
level           slow                 typical              fast
==============  ===================  ===================  ===================
mce_tile        +28.137 / +0.250     +28.776 / +0.137     +29.138 / +0.077
mce_top         +18.674 / +0.302     +19.217 / +0.168     +19.504 / +0.084
mce_top_eco     +18.675 / +0.302     +19.217 / +0.168     +19.504 / +0.084
mce_tile_eco    +28.137 / +0.250     +28.776 / +0.137     +29.138 / +0.077
flat            +18.655 / +0.287                          +19.497 / +0.076
==============  ===================  ===================  ===================

The capture models agree with their layouts within 6 ps at every compared
port, for the release and both ECOs. Each level's ``capture.txt`` gives the
512 registers to mask and the scan_en arrivals of run 030 unchanged.

Figures
-------

Every figure of run 029 recurs, since the layouts and the bench do:

====================================  =================  =================
figure                                run 029            run 031
====================================  =================  =================
top setup at slow / hold at fast      +0.844 / +0.084    +0.844 / +0.084
tile setup at slow / hold at fast     +0.539 / +0.077    +0.539 / +0.077
flat setup / hold (ns)                +0.486 / +0.076    +0.486 / +0.076
whole design at full load (mW)        173.93             173.93
idle / full load (mW, the check)      3.4574 / 125.3065  3.4574 / 125.3065
IR drop, tile / top (worst rail)      0.063% / 0.283%    0.063% / 0.283%
mutants caught, top (all / control)   28 / 19            28 / 19
mutants caught, tile (all / control)  29 / 19            29 / 19
scan flops in the chains              14,857             14,857
====================================  =================  =================

The sign-off's record now lists more exceptions and timed endpoints at each
level, which the capture mode brings: 8 exceptions and 17,057 endpoints in
the tile (5 and 11,373 before), 26 and 30,499 in the top (18 and 20,396),
with 478 endpoints under exceptions (324).

Not checked
-----------

No ATPG was run. The delay of ``scan_en`` is measured in ``capture.txt``,
not timed, and launch-off-capture at 117.6 MHz is not timed. The banks'
planning figure (integration notes, Bank power) rests on the kit's models
alone.
