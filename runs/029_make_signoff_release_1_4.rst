029: one make signoff from a clean checkout, release 1.4
========================================================

This run decides release 1.4. Commit 4a47278 was cloned afresh, with an
empty build folder under /var/cache, and ``make signoff`` ran every step in
one command, as in run 025: synthesis, both layouts to GDS with the hand-off
views, the sign-off of the tile and of the top (``-j 8 --record``), the
rehearsed ECO of the top and the ECO example of the tile, each with its own
sign-off, every own check, the new fault case of the clock stop check, and
beside them the strict antenna deck on both GDS and its fault case. It took
83 min 23 s, and 24 of 24 steps passed. CI (``.ci/run`` with an empty HOME) ran on
the same commit beside it: 15 passed, 17 min 27 s.

Two earlier clean runs did not decide. The first, of commit 6f5f771,
passed 20 of 24 steps. The tile's ECO example and both hand-off checks found
240 of the tile's 265 pins moved from release 1.0's places, because the pin
placer follows the netlist (commit 3bf219d places them from the 1.0 table),
and the idle-power check stopped because Verilator 5.046 failed with an
internal error on the testbench's clock process with the new top netlist.
The second, of commit f509c9b, left the testbench untraced, which also
dropped the top's own nets from the dump (82.5% of the pins with activity in
a trial of the check), and it was stopped. Commit 4a47278 compiles the top
as a block of its own, like the tile.

==========================  =======  =======
step                        verdict  seconds
==========================  =======  =======
layouts and views           PASS     140
mce_tile sign-off           PASS     474
mce_top sign-off            PASS     1,040
ECO, top (rehearsal)        PASS     32
mce_top_eco sign-off        PASS     1,168
ECO, tile (example)         PASS     35
mce_tile_eco sign-off       PASS     491
floorplan check             PASS     12
floorplan fault             PASS     1
scan shift                  PASS     168
four-state reset            PASS     3
TopMetal2 spacing           PASS     2
flat timing                 PASS     19
idle power                  PASS     676
hand-off check              PASS     17
hand-off pin fault          PASS     0
hand-off shift view fault   PASS     18
metal density               PASS     109
register port proofs        PASS     159
clock stop                  PASS     239
clock stop gate fault       PASS     198
revision fault              PASS     3
antenna (beside)            PASS     1,193
antenna fault (beside)      PASS     1,991
==========================  =======  =======

From the sign-off reports::

    SIGNOFF PASS mce_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS mce_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS mce_tile_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    Strict antenna check of mce_tile  Result: PASS, no marker of any of the deck's 31 rules
    Strict antenna check of mce_top  Result: PASS, no marker of any of the deck's 31 rules
    antenna fault: chose cfg_data[15] (u_tile1/cfg_data[15], ratio 4109.0, port_diode_13)
    antenna fault: PASS, the check fails with 4 markers on u_tile1/cfg_data[15] at ratio 4109.0 (query 4109.0), 4 markers in all

The release's power goals
-------------------------

Two goals were set for this release alone, outside the specification and
its limits: the whole design at most 176 mW, 10% below run 025's
195.56 mW, and the tile's clock tree at most 4.1 mW, half of its 8.23 mW.
Both are read from the sign-off's power tables at typical with the bench's
sustained window, by ``flow/reports/power_groups.py``:

==============================  ==============  ==============
group (mW)                      run 025         this run
==============================  ==============  ==============
tile: generator state flops     16.22           16.57
tile: other flops               2.20            2.05
tile: clock tree                8.23 (527)      3.32 (437)
tile: clock gates               0.35 (76)       1.03 (260)
tile: other logic               7.43            7.49
tile                            34.43           30.46
top: flops                      18.05           15.53
top: clock tree                 6.98 (952)      4.31 (760)
top: clock gates                0.46 (84)       1.02 (171)
top: other logic                5.08            3.99
top: banks (estimate)           27.28           27.25
whole design (estimate)         195.56          173.93
==============================  ==============  ==============

Both goals are met: 173.93 mW, 11.1% below run 025, and 3.32 mW for the
tile's tree (4.35 mW with its gates). Run 025's groups come from its own
tables; the top's tree counts the ``clk_reg`` tree's 25 buffers too. The
trees by level are in runs 026 and 028 and in the plan's clocking
section.

Figures
-------

====================================  =================  =================
figure                                run 025            run 029
====================================  =================  =================
top setup at slow / hold at fast      +0.597 / +0.069    +0.844 / +0.084
tile setup at slow / hold at fast     +0.545 / +0.086    +0.539 / +0.077
top / tile hold at slow               +0.230 / +0.305    +0.302 / +0.250
flat setup / hold (ns)                +0.407 / +0.061    +0.486 / +0.076
idle / full load (mW, the check)      3.6154 / 145.7972  3.4574 / 125.3065
idle ratio                            2.48%              2.76%
IR drop, tile VDD / VSS               0.145% / 0.140%    0.063% / 0.049%
IR drop, top VDD / VSS                0.292% / 0.304%    0.269% / 0.283%
clock slew at registers, typical      90 / 95 ps         88 / 88 ps
mutants caught, top (all / control)   28 / 19            28 / 19
mutants caught, tile (all / control)  30 / 19            29 / 19
scan flops in the chains              15,237             14,857
====================================  =================  =================

The tile's mutants now include its root gate's test enable held high (18),
which only clock power shows, as mutant 108 of the root gate's enable does;
``clock-stop`` and its new gate fault cover both (design review M1). The
top's survivors are those of run 025 under new numbers (0, 24 and 101).

Not checked
-----------

The tile's GDS stream still writes time stamps. The power figures rest on
the banks' typical-only models and are estimates, and the banks' rows may
read about 20 mW low (run 027). The scan shift figures of the integration
notes are those of run 018's layouts; this run's hand-off check held the
new shift models to the new layouts without reading them again.
