035: one make signoff from a clean checkout, release 1.7
========================================================

This run decides release 1.7. Commit fdc4384 was cloned afresh, with an
empty build folder under /var/cache, and ``make signoff`` ran every step in
one command. Beside the steps of release 1.6 it ran the new checks of run
034: the four-state mask check with its two faults, on the release and on
both ECO builds, the second GDS streams and their fault, the clock tree
table fault of the views check, the idle check's fault on the routed
netlists and the capture power check's tree fault. It took 86 min 44 s, and
40 of 40 steps passed. CI (``.ci/run`` with an empty HOME) ran on 46e49eb,
which differs from fdc4384 in one run record: 15 passed, 17 min 13 s, and
on the "Release 1.7" commit (70848fa): 15 passed, 14 min 36 s.

==============================  =======  =======
step                            verdict  seconds
==============================  =======  =======
layouts and views               PASS     217
mce_tile sign-off               PASS     532
mce_top sign-off                PASS     1,158
ECO, top (rehearsal)            PASS     44
mce_top_eco sign-off            PASS     1,183
ECO, tile (example)             PASS     35
mce_tile_eco sign-off           PASS     511
mask check, both ECOs           PASS     304
floorplan check                 PASS     13
floorplan fault                 PASS     2
scan shift                      PASS     185
four-state reset                PASS     3
TopMetal2 spacing               PASS     2
GDS streamed twice              PASS     30
GDS time stamp fault            PASS     7
flat timing                     PASS     35
scan_en change                  PASS     7
scan_en change fault            PASS     7
hand-off check                  PASS     82
hand-off pin fault              PASS     0
hand-off shift view fault       PASS     88
hand-off capture view fault     PASS     44
hand-off at-speed view fault    PASS     43
hand-off tree table fault       PASS     41
metal density                   PASS     101
register port proofs            PASS     180
clock stop                      PASS     175
clock stop gate fault           PASS     172
revision fault                  PASS     3
mask check (beside)             PASS     345
mask fault, one left out        PASS     14
mask fault, wrong clock         PASS     12
idle power (beside)             PASS     678
idle power fault, routed        PASS     892
capture energy (beside)         PASS     988
capture energy fault            PASS     740
capture gate rule fault         PASS     18
capture gate tree fault         PASS     740
antenna (beside)                PASS     1,347
antenna fault (beside)          PASS     2,123
==============================  =======  =======

From the reports::

    SIGNOFF PASS mce_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS mce_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS mce_tile_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    capture masks mce_top: PASS, every unknown unloaded in 4000 loads is in its list, 1209 of 1211 gates opened (capture clk 512 listed, capture clk_reg 0 listed, atspeed clk 1088 listed, atspeed clk_reg 0 listed)
    capture masks mce_top: PASS, every unknown unloaded in 4000 loads is in its list, 1209 of 1211 gates opened (capture clk 513 listed, capture clk_reg 0 listed, atspeed clk 1089 listed, atspeed clk_reg 0 listed)
    capture masks fault left-out: PASS, the check fails on the faulty list as it must
    capture masks fault clock: PASS, the check fails on the faulty list as it must
    gds repeat: PASS, both levels stream to the same bytes twice
    handoff-check-tree-fault: PASS, the check failed the short max table of the top's slow view and nothing else
    idle power fault: PASS, the check fails without the clock gates (tile '*', top '*', routed netlists)
    capture pulse, worst by level against that level's full-load cycle: top's own cells 1.80, a tile 1.25

The second of the two mask lines is the rehearsed top ECO with its own
lists. The sign-offs ran with ``--record``, and ``runs/signoff.csv`` came out
as run 033 left it.

The masks are release 1.6's
---------------------------

Both routed DEF and both netlists are byte for byte those of run 033. The
top's GDS is byte for byte 1.6's as well, since it was already streamed
without time stamps. The tile's GDS differs from 1.6's in its time stamps
alone (one BGNLIB and 65 BGNSTR records, ``flow/reports/gds_records.py``),
and an XOR by ``flow/reports/gds_compare.py`` against run 033's GDS finds no
difference on any layer of either level (23 layers of the tile, 38 of the
top). So REVISION stays 0x15, which the testbench read, and every figure of
run 033 holds: setup at slow +0.556 ns in the tile and +1.099 ns at the top,
hold at fast +0.075 and +0.078 ns, flat +0.375 / +0.055 ns, tile utilization
58.2%, full load 174.14 mW, idle ratio 2.92%, IR drop 0.056% in the tile and
0.271% at the top.

Views
-----

The views check held every model's clock tree path tables to the layout in
every mode at slow, typical and fast, for the release and both ECOs. The
worst margins are 1 ps under the latest delay at the driver's slew (the top's
``clk`` at slow, 3.301 against 3.302 ns) and 2 ps in the tile at typical,
between two slew indices, within the check's allowance. The masks files
stated every list, and the four-state check found each listed register
unknown in some load and no unknown outside the lists. On the ECO the top's
lists hold ``u_control.stat_done``, the fanout of the spare flop it takes.

Not run: a pattern generator or fault simulation, a dynamic drop analysis,
and an analysis of the static drop of a single pulse (its figures are scaled
from the full-load drop).
