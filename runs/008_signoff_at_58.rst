008: whole sign-off of both levels with the tile at 58%
=======================================================

Run 007 showed that a tile outline sized for 58% routes clean but leaves the
top with one overflowing grid cell beside the west spin bank's corridor edge,
where the cell straddled the bank's edge and kept only the few tracks outside
it. The gaps between tiles and column now grow so that the bank's edge lies on
the router's 7.2 um grid (75.6 um instead of 70), and global and detailed
routing of the top end clean. Both levels were rebuilt from commit 510bb43 in
71 s and signed off whole, tile and then top, with ``--record``.

.. image:: mce_tile_routed.png

mce_tile::

    PASS  slack    setup/func/slow_1p08V_125C  0.46176 ns, run to u_root_gate.u_cell/GATE
                   hold/func/fast_1p32V_m40C   0.10166 ns, op_bond_ym[4] to g_lane[4].u_lane.bond[3]
    figures        utilisation 58.5%, IR drop 0.034%, clock slew 83.6 ps, 10.29 mW
    SIGNOFF PASS mce_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

mce_top::

    PASS  slack    setup/func/slow_1p08V_125C  1.2883 ns, u_host.hw_valid to u_feeder.g_spin[2].write_addr_q[6]
                   hold/func/fast_1p32V_m40C   0.090471 ns, scan_in[17] to u_network.g_tile[0].bond_q[76]/SCD
    figures        IR drop 0.125%, clock slew 102.5 ps, 59.30 mW, die 2,344.00 x 2,547.72 um
    SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, rebuilt, faults, record

========================  =================  =================
figure                    run 006            run 008
========================  =================  =================
tile outline (um)         512.16 wide        477.60 wide
tile utilization          53.9%              58.5%
tile setup / hold (ns)    +0.666 / +0.086    +0.462 / +0.102
top die (um)              2,404.80 wide      2,344.00 wide
top setup / hold (ns)     +1.032 / +0.072    +1.288 / +0.090
flat setup / hold (ns)    +0.543 / +0.072    +0.182 / -0.038
idle power ratio          2.3%               2.4%
========================  =================  =================

The project's own checks on these layouts: floorplan (56 and 11 items), scan
shift through all 20 chains, four-state reset and TopMetal2 spacing pass, and
the idle ratio is 3.49 against 148.6 mW (2.4%). Flat timing fails hold by
38 ps at the fast corner in both modes, from ``scan_in[16]`` and
``scan_in[17]`` to the first flops of their chains. The top alone meets the
same paths by 90 ps. The port budgets count from the mean clock arrival at the
registers, and in the flat design that mean takes in the tiles' 10,800
registers, which the top alone sees as a block, so the reference moves. The
miss is listed as open; the next step is a hold margin on those two chain
heads, then both whole runs again.
