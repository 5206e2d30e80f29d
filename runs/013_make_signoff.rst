013: one make signoff from a clean checkout
===========================================

This run decides sign-off. Commit 34ad20d was cloned afresh, with an empty
build folder under /var/cache, and ``make signoff`` ran every step in one
command: synthesis and both layouts to GDS with the hand-off views, the
sign-off of the tile and then of the top (``-j 8 --record``), and every own
check. It took 43 min 50 s. Thread counts are pinned (3 for synthesis and the
tile's flow, 4 for the top's, 8 for the sign-off), and the layouts came out
the same as those built step by step in runs 009 to 012 and in a trial of
the whole command at commit adcfcf6.

===================  =======  =======
step                 verdict  seconds
===================  =======  =======
layouts and views    PASS     103
mce_tile sign-off    PASS     414
mce_top sign-off     PASS     1,318
floorplan check      PASS     9
scan shift           PASS     130
four-state reset     PASS     2
TopMetal2 spacing    PASS     2
flat timing          PASS     15
idle power           PASS     421
hand-off check       PASS     4
register port proof  PASS     108
clock stop           PASS     104
===================  =======  =======

.. image:: mce_top_routed.png

mce_tile::

    PASS  slack    setup/func/slow_1p08V_125C  0.46176 ns, run to u_root_gate.u_cell/GATE
                   hold/func/fast_1p32V_m40C   0.10166 ns, op_bond_ym[4] to g_lane[4].u_lane.bond[3]/D
    PASS  ir       drop/VDD 0.11767 %, drop/VSS 0.10792 % (at most 1.5)
    PASS  mutants  all 30 of 30, control 19 of 20
    figures        utilisation 58.5%, clock slew 83.6 ps, 35.23 mW, die 477.60 x 1,247.40 um
    SIGNOFF PASS mce_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

mce_top::

    PASS  slack    setup/func/slow_1p08V_125C  0.99415 ns, host_in_valid to u_host.hw_data[29]/D
                   hold/func/fast_1p32V_m40C   0.085436 ns, u_sequencer.drain[3] to u_control.host_base[5]/SCD
                   min_period/func/slow        0.18195 ns, u_tile0/clk
    PASS  ir       drop/VDD 0.31425 %, drop/VSS 0.33667 % (at most 1.5)
    PASS  mutants  all 28 of 30 (1 proved equivalent), control 19 of 20
    figures        clock slew 92.3 ps, 198.3 mW (estimate), die 2,344.00 x 2,547.72 um
    SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both die areas meet the outlines locked at RTL freeze (595,758 against
595,800 um2, and 5,971,856 against 5,972,000 um2).

=========================  =================  =================
figure                     run 008            run 013
=========================  =================  =================
tile setup / hold (ns)     +0.462 / +0.102    +0.462 / +0.102
top setup / hold (ns)      +1.288 / +0.090    +0.994 / +0.085
flat setup / hold (ns)     +0.182 / -0.038    +0.182 / +0.071
tile power, IR drop        10.29 mW, 0.034%   35.23 mW, 0.118%
top power, IR drop         59.30 mW, 0.125%   198.3 mW, 0.337%
idle power ratio           2.4%               2.3%
=========================  =================  =================

The tile is unchanged since run 008. The top's setup fell because the hold
buffers on the host inputs (run 009) lengthen ``host_in_valid``'s path, and
its power and IR drop rose because both are now taken at full load (run 011).
The top's ``min_period`` item is the tile's own worst path seen through its
view, the generator's carry chain (run 009).

The own checks::

    floorplan: 11 passed (tile), 56 passed (top); channels of 22.7 um between the tiles (at most 30)
    scan_shift mce_top: PASS, 20 chains, 15172 flops, every chain measured at its length, 0 mismatches
    fourstate netlist: PASS, 3 runs, no control output unknown after reset
    tm2_spacing: PASS, 0 pairs under 5 um
    flat timing: PASS, worst setup 0.182 ns (func slow), worst hold 0.071 ns (func fast), routed
    idle power: PASS, idle 3.4628 mW, full load 148.4962 mW, ratio 0.0233 (limit 0.15)
    views check: PASS
    regport mutants: 2 proved, 0 refuted, 0 undecided, of 2
    clock stop: PASS, root clock edges of tiles 0/1/2/3: 0/0/0/0 outside configuration writes

Flat timing by port group, setup at slow and hold at fast, functional mode
(ns): host inputs +1.225 / +0.202, host outputs +2.461 / +0.208, register
port inputs +10.92 / +0.104, outputs +10.78 / +0.165, status +3.395 /
+0.243, scan inputs +2.730 / +0.129, scan outputs +2.004 / +0.232. Shift
mode has the same hold figures and over 25 ns of setup in every group.

What this run does not cover: the sign-off's DRC leaves density to the chip,
the fast corner times the banks with their -55 C view, and the top's power
holds the tiles at their own run's figure. The capture cycle of scan is not a
signed-off mode. The three mutants in run 010 still survive the bench, with
the checks named there.
