027: bank enables, register loads and the largest logic
=======================================================

The second attempt at the power goal reads the banks' enables and the
registers' loads in the sustained window of the bench's workload run
(84,643 to 121,729 ns, 4,363 cycles), in the activity and the per-instance
power tables of run 025, and changes the RTL where a register loads data
that nothing uses or that has not changed. Commit 00e3ed7 holds it, on top
of run 026's tile.

Banks
-----

Each enable's share of the window, from the bank pins' duty, beside the
share that the plan's schedule needs for four sweeps:

=====================  ============  ======  =============  ======  ========
banks                  read enable   plan    write enable   plan    mW each
=====================  ============  ======  =============  ======  ========
bond banks 0 to 5      0.4694        0.4694  0              0       1.84
spin banks 0, 3, 4, 7  0.9681        0.9681  0.4694         0.4694  2.82
spin banks 1, 2, 5, 6  0.4987        0.4987  0.4694         0.4694  1.23
=====================  ============  ======  =============  ======  ========

A row's bonds are read once for both replicas (2,048 reads), banks 0, 3, 4
and 7 are read as a plane of their group and as an edge plane of the other
group (4,224), and the rest only as a plane (2,176). Every read is used: the
only repeated reads are the planned ones of rows 31 and 0, which are read
before a group and again at its last updates (5.9% of a plane bank's reads),
and keeping them would take 256 more window flops. Counted cycle by cycle
in a simulation of the same run, no address, data or mask pin of any bank
moves while its enable is low, since every pin register sits behind its
bank's own gate. Nothing is to be gained at the banks.

Registers and logic
-------------------

The largest entries of the tables, grouped by the registers they feed,
and what was done:

=============================================  ======  =====================================
entry (run 025)                                mW      finding
=============================================  ======  =====================================
top: cells feeding ``u_feeder.hr_data``         1.07   the host read AND-OR is selected by
                                                       the capture valid bits, which every
                                                       sweep read sets, so sweep data
                                                       ripples through it; ``hr_data``
                                                       loads only in a host read
top: network ``bond_q``, 384 flops              2.37   reloaded with the same bonds at
                                                       every replica-1 update
tile: ``config_addr``, ``config_data``          0.20   clocked in every cycle of a run,
                                                       read only with ``config_valid``
tile: generator adders, seed selects,           6.7    needed in every update (1.9, 1.4,
threshold selects, compares                            2.8 and 0.6 mW)
=============================================  ======  =====================================

The AND-OR's selects now also wait for the host read, the network's bond
operands have a gate of their own that opens for replica 0 only at 16 lanes
(every update at 8), and the tile's configuration address and data sit
behind a gate opened by ``cfg_valid``. An assertion in ``mce_network``
checks at every replica-1 update that the held bonds equal those that
replica 1 would have loaded. A copy with the gate opened for replica 1 in
place of replica 0 fails it in every bench run. The bench passes on the
RTL, and the synthesized top and the placed tile prove equal to the RTL.

A fourth change was tried and dropped: the tile's lanes loading their bonds
with replica 0 only (about 0.23 mW a tile). It makes the tile rely on its
inputs carrying the same bonds for both replicas, a rule that its pins did
not have, and the tile's unit test, whose random operands do not follow
that rule, fails with it (804 of 4,384 checks). The tile keeps accepting any
operands.

By the sign-off's power step at typical:

==============================  ========  =========
figure (mW)                     run 026   this run
==============================  ========  =========
top: flops                      17.95     17.27
top: clock tree                 7.16      7.89
top: clock gates                0.46      0.46
top: other logic                5.23      4.17
top: own cells and banks        58.08     57.07
tile                            31.00     30.68
whole design                    182.07    179.79
==============================  ========  =========

The top's tree grew by 0.73 mW with four more gates whose registers lie as
far apart as those of the gates they split, which run 028 takes up.

The banks' figures
------------------

The bank rows are estimates from the kit's typical Liberty. They agree
within 1% with a count by hand from the Liberty's clock energies that takes
a port's enables (MEN, REN, WEN) as unrelated signals. In the wrappers they
are one net, and counted as such the same energies give 46.70 mW for the 14
banks against 26.73 mW. The whole design's figure may therefore read about
20 mW low. The count was not checked against the kit's datasheet.
