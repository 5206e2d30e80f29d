037: one make signoff from a clean checkout, release 1.8
========================================================

This run decides release 1.8. Commit ae06eeb was cloned afresh, with an
empty build folder under /var/cache, and ``make signoff`` ran every step in
one command. Beside the steps of release 1.7 it ran the flat timing's new
table of the resets through the clear pins and its fault
(``flat-timing-clear-fault``). It took 92 min 29 s, and 41 of 41 steps passed.
CI (``.ci/run`` with an empty HOME) ran on 437c8e3, which differs from
ae06eeb in the tile ECO's configuration alone: 17 passed, 16 min 17 s, with
the control and datapath unit tests among them, and on the "Release 1.8"
commit (9a8b736): 17 passed, 18 min 4 s.

Two earlier attempts failed on a configuration each, and both were read
before the next:

- on 50748d3 the tile's sign-off failed its bench, because the tile's own
  design file (``designs/mce_tile.json``) still expected REVISION 0x15. We
  stopped that run after the tile's sign-off, and 437c8e3 gives the new
  value;
- on 437c8e3 40 of 41 steps passed, and ``mce_tile_eco`` failed only its
  sdc check: the ECO's configuration repeats the tile's port budgets and
  still gave ``rst_n`` 5.5 ns. ae06eeb gives it 3.0 ns. The layouts, the
  netlists and the GDS of both levels are byte for byte those of this run.

==============================  =======  =======
step                            verdict  seconds
==============================  =======  =======
layouts and views               PASS     231
mce_tile sign-off               PASS     512
mce_top sign-off                PASS     1,188
ECO, top (rehearsal)            PASS     46
mce_top_eco sign-off            PASS     1,238
ECO, tile (example)             PASS     42
mce_tile_eco sign-off           PASS     533
mask check, both ECOs           PASS     348
floorplan check                 PASS     12
floorplan fault                 PASS     1
scan shift                      PASS     203
four-state reset                PASS     3
TopMetal2 spacing               PASS     2
GDS streamed twice              PASS     30
GDS time stamp fault            PASS     5
flat timing, clear paths        PASS     46
late clear fault                PASS     44
scan_en change                  PASS     8
scan_en change fault            PASS     9
hand-off check                  PASS     96
hand-off pin fault              PASS     0
hand-off shift view fault       PASS     89
hand-off capture view fault     PASS     46
hand-off at-speed view fault    PASS     45
hand-off tree table fault       PASS     49
metal density                   PASS     112
register port proofs            PASS     190
clock stop                      PASS     206
clock stop gate fault           PASS     212
revision fault                  PASS     3
mask check (beside)             PASS     322
mask fault, one left out        PASS     15
mask fault, wrong clock         PASS     15
idle power (beside)             PASS     740
idle power fault, routed        PASS     955
capture energy (beside)         PASS     1,124
capture energy fault            PASS     790
capture gate rule fault         PASS     22
capture gate tree fault         PASS     820
antenna (beside)                PASS     1,497
antenna fault (beside)          PASS     2,465
==============================  =======  =======

From the reports::

    SIGNOFF PASS mce_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS mce_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS mce_tile_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    func    slow        0.800      2.207      1265
    func    fast        5.533      0.835      1265
    flat timing: PASS, worst setup 0.296 ns (func slow), worst hold 0.048 ns (func fast), routed, 45 s
    flat timing clear fault: PASS, the late clear fails the clear paths in func at slow, and ordinary setup passes
    capture masks mce_top: PASS, every unknown unloaded in 4000 loads is in its list, 1210 of 1211 gates opened (capture clk 512 listed, capture clk_reg 0 listed, atspeed clk 1088 listed, atspeed clk_reg 0 listed)
    idle power: PASS, idle 3.6484 mW, full load 126.0966 mW, ratio 0.0289 (limit 0.15), netlists with wires and clock trees, 248 s
    capture pulse, worst by level against that level's full-load cycle: top's own cells 1.64, a tile 1.22

The fifth and sixth lines are the flat timing's rows of the clear paths
(setup, hold and ends reached, in functional mode at slow and fast). Its
other rows show no path, since the test modes hold the resets released.
In the fault the clear paths read -6.969 ns at slow. The sign-offs ran with
``--record``, and ``runs/signoff.csv`` is this run's.

The layouts of run 036
----------------------

Both routed DEF, both netlists and both GDS are byte for byte those of the
kept layouts of run 036, so its figures hold here. Against release 1.7:

==============================  ====================  ====================
figure                          release 1.7 (035)     release 1.8 (037)
==============================  ====================  ====================
tile setup / hold, slow         +0.556 / +0.245 ns    +0.425 / +0.247 ns
tile hold, fast                 +0.075 ns             +0.075 ns
top setup / hold, slow          +1.099 / +0.223 ns    +1.060 / +0.224 ns
top hold, fast                  +0.078 ns             +0.069 ns
flat setup / hold               +0.375 / +0.055 ns    +0.296 / +0.048 ns
clear paths, slow setup         not timed (-4.556)    +0.800 ns
clear paths, fast hold          not timed (+0.805)    +0.835 ns
tile ECO example, setup         +0.079 ns             +0.429 ns
tile utilization                58.2%                 58.4%
top's cell area                 393,734 um2           400,707 um2
full load, whole design         174.14 mW             174.64 mW
idle ratio                      2.92%                 2.89%
IR drop, tile / top             0.056 / 0.271%        0.061 / 0.264%
REVISION                        0x15                  0x18
==============================  ====================  ====================

The clear path figures of release 1.7 are those of run 036's first
measurement on its layouts, which no release check made. The top's cells
grew by 6,973 um2 (1.8%), mostly in buffers (about 660 more) and hold delay
cells (79 more), with its faster reset tree and the repairs of the clear
paths. Its placement moved as well, so the share of each cause was not
measured.

Views
-----

The tile's timing views are written with the arcs from the clear pins on,
so ``rst_n`` now has a setup arc of 3.30 ns at slow where it had a
negative one from the recovery checks alone, and the views check times the
tile the same way. The views check passed for the release and both ECOs.
The masks files hold the same counts as release 1.7 (512 and 1,088 at the
top, 513 and 1,089 after the rehearsed ECO, none in the tile), and the
four-state check found each listed register unknown in some load and no
unknown outside the lists.

Not run: a pattern generator or fault simulation, a dynamic drop analysis,
an analysis of the static drop of a single pulse (its figures are scaled
from the full-load drop), and the flat clear path check on the ECO builds,
which their own stages' timing holds instead.
