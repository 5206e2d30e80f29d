006: whole sign-off of both levels
==================================

The sign-off command ran whole on the tile and then on the top, with
``--record``, on the sources of commit 4004cce, and both ended in SIGNOFF
PASS. The tile took 6 minutes, the top 20, most of it in DRC with the kit's
extra rules. Short excerpts:

mce_tile::

    PASS  slack        setup/func/slow_1p08V_125C  0.66595 ns, run to u_root_gate.u_cell/GATE
                       hold/func/fast_1p32V_m40C   0.086332 ns, op_spin_xp[6] to g_lane[6].u_lane.spin[0]
    PASS  clocks       slew/func/typ_1p20V_25C     94.086 ps (at most 150)
    PASS  ir           drop/VDD 0.03575 %, drop/VSS 0.030583 % (at most 1.5)
    PASS  mutants      30 of 30 caught; control 19 of 20
    PASS  drc, lvs     862 KLayout rules, 0 port faults
    SIGNOFF PASS mce_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

mce_top::

    PASS  slack        setup/func/slow_1p08V_125C  1.0324 ns, u_feeder.bond_captured_q[4] to u_feeder.hr_data[22]
                       hold/func/fast_1p32V_m40C   0.071694 ns, u_feeder.g_spin[2].read_addr_q[1] to u_spin_bank2.u_mem/A_ADDR[1]
    PASS  clocks       slew/func/typ_1p20V_25C     92.753 ps (at most 150)
    PASS  ir           drop/VDD 0.10858 %, drop/VSS 0.12058 % (at most 1.5), fed at the straps' ends
    PASS  power        58.04 mW on the sustained workload, typical corner
    PASS  mutants      28 of 30 caught; control 19 of 20
    PASS  crossings    8 of 8; levels: mce_tile passed on this GDS
    SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The closest hold is the bank address path at the fast corner, where the
bank clock pins run ahead of the address registers. The static IR drop of
the two levels adds to 0.157% against the shared 3%. The project's own checks
on these layouts are in run 005, and all pass.

Two things stay open. The tile's utilization is 53.9% against the target of
58%, because the outline allowed more growth for the clock tree and repair
than came; it is listed in the pending file. The mutants that survive at the
top are the tile's root gate enable stuck open (it changes only power), the
register port's access pulse without reset, and the copy of the register
reset into ``clk`` stuck at 1; the bench cannot see the last two at the ports,
because the request synchronizer clears the same side one cycle later.

``make signoff`` runs these steps as one command; it has not yet been run end
to end as one command, only step by step as above.
