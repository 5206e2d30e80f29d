033: one make signoff from a clean checkout, release 1.6
========================================================

This run decides release 1.6. Commit ebbd2c1 was cloned afresh, with an
empty build folder under /var/cache, and ``make signoff`` ran every step in
one command: the layouts with the gates on ``scan_en`` and the planned
``scan_en`` tree, the four sign-offs with the mode ``atspeed`` beside
``func``, ``shift`` and ``capture``, and the new checks (``scan-enable``,
the capture energy and their faults, the at-speed views fault). It took
75 min 35 s, and 31 of 31 steps passed. CI (``.ci/run`` with an empty HOME)
ran on ba55438, which differs from ebbd2c1 in documents only: 15 passed,
15 min 34 s, and on the "Release 1.6" commit: 15 passed, 14 min 30 s.

==============================  =======  =======
step                            verdict  seconds
==============================  =======  =======
layouts and views               PASS     170
mce_tile sign-off               PASS     491
mce_top sign-off                PASS     1,116
ECO, top (rehearsal)            PASS     49
mce_top_eco sign-off            PASS     1,240
ECO, tile (example)             PASS     35
mce_tile_eco sign-off           PASS     507
floorplan check                 PASS     12
floorplan fault                 PASS     1
scan shift                      PASS     164
four-state reset                PASS     3
TopMetal2 spacing               PASS     2
flat timing                     PASS     39
scan_en change                  PASS     11
scan_en change fault            PASS     12
hand-off check                  PASS     32
hand-off pin fault              PASS     1
hand-off shift view fault       PASS     27
hand-off capture view fault     PASS     13
hand-off at-speed view fault    PASS     12
metal density                   PASS     106
register port proofs            PASS     167
clock stop                      PASS     160
clock stop gate fault           PASS     162
revision fault                  PASS     2
idle power (beside)             PASS     669
capture energy (beside)         PASS     903
capture energy fault (beside)   PASS     678
capture gate rule fault         PASS     20
antenna (beside)                PASS     1,260
antenna fault (beside)          PASS     2,148
==============================  =======  =======

From the reports::

    SIGNOFF PASS mce_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS mce_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS mce_tile_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    flat timing: PASS, worst setup 0.375 ns (func slow), worst hold 0.055 ns (func fast), routed, 38 s
    scan enable: PASS, every pin takes the change between the edges at both corners
    scan enable fault: PASS, a change on the clock edge fails hold as it must
    handoff-check-atspeed-fault: PASS, the check failed both bad at-speed views and no other
    capture power: PASS, every load and pulse as expected, 903 s in all
    capture power fault: PASS, the load check fails on the cut chain
    capture power gate fault: PASS, the pulse check fails with gates taken as open
    antenna fault: PASS, the check fails with 4 markers on u_tile2/cfg_data[31] at ratio 3864.3 (query 3864.3), 8 markers in all

The sign-offs ran with ``--record``, and ``runs/signoff.csv`` holds their
figures. The timed endpoints and exceptions grew with the new mode (the
tile's 17,057 to 22,741), which is why the development runs of 032 failed
only ``record``.

The layouts are those of run 032
--------------------------------

Both routed DEF and netlists are byte for byte those of run 032's last
layouts, so every figure of that record's last column holds here. The
masks are new against release 1.5, and the testbench read REVISION 0x15
(0x16 after the rehearsed ECO). The hand-off check found the pins and
outline of both abstracts equal to release 1.0's.

At speed and capture
--------------------

Setup / hold in the modes ``atspeed`` and ``capture``, ns, by the sign-off:

==============  ==========  ===================  ===================  ===================
level           mode        slow                 typical              fast
==============  ==========  ===================  ===================  ===================
mce_tile        atspeed     +0.556 / +0.245      +1.382 / +0.135      +1.867 / +0.075
mce_top         atspeed     +1.099 / +0.223      +2.765 / +0.146      +3.362 / +0.078
mce_top_eco     atspeed     +1.099 / +0.223      +2.765 / +0.146      +3.362 / +0.078
mce_tile_eco    atspeed     +0.079 / +0.245      +1.137 / +0.135      +1.741 / +0.075
mce_tile        capture     +28.329 / +0.245     +28.891 / +0.135     +29.201 / +0.075
mce_top         capture     +18.682 / +0.223     +19.212 / +0.146     +19.509 / +0.078
==============  ==========  ===================  ===================  ===================

The at-speed figures equal the functional ones at every corner, as they
should with the gates following their enables and the resets held. Flat
timing gives the same in both modes (+0.375 / +0.055 ns). The tile ECO's
+0.079 ns is its ``run`` input into the root gate's enable through the spare
multiplexer, as described in run 032.

``scan_en`` against both clocks, flat: latest arrival 6.54 ns at slow (a
tile's flop), earliest 0.96 ns at fast, worst margins +34.17 ns for setup
and +19.66 ns for hold. Changed on the clock edge, the worst flop misses
hold by 0.343 ns at slow and 0.252 ns at fast.

Masks and energy
----------------

After a pattern on ``clk`` the at-speed list has 1,088 registers of the top
and none of the tiles, and the capture list 512, as in run 032. A pattern on
``clk_reg`` needs no mask.

Energy at typical, standard cells, zero-delay activity (estimates):

===============================  =================  =================
figure                           release 1.5 nets   release 1.6
===============================  =================  =================
capture pulse, mean / worst      1.600 / 1.637 nJ   0.798 / 1.356 nJ
flop clock edges a pulse         14,730             6,188
launch and capture pair          3.019 / 3.061 nJ   1.584 / 2.129 nJ
full-load cycle                  1.065 nJ           1.068 nJ
===============================  =================  =================

The 1.5 column is the same check run during this release's development on
release 1.5's routed netlists (run 031) with the gates taken as open. The
cut-chain fault gives ``LOAD FAIL 464 flop loads wrong``, and the gate rule
fault ``PULSE FAIL ... 4844 gate test enables wrong``.

Power and IR
------------

Full load is 174.14 mW at the top with the tiles (run 031: 173.93 mW), the
tile 30.41 mW (30.46). Static IR drop: tile 0.056% / 0.052% (VDD / VSS),
top 0.254% / 0.271% (estimate, the banks' typical-only models). The idle
ratio is 2.92% (3.673 of 125.661 mW).

Not run: a pattern generator or fault simulation, a dynamic drop analysis,
and a simulation that checks the mask lists against unknown bank contents.
