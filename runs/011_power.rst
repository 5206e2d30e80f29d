011: power figures reconciled
=============================

Run 008 gave 59.30 mW for the top and 10.29 mW for each tile in the sign-off,
and 148.6 mW of standard cells at full load in the idle-power check. Adding
59.30 and four times 10.29 counts the tiles twice. The tile's timing view has
no power, so the sign-off prices the four tile instances at 0 W and adds each
tile's own figure itself ("each mce_tile counts with the 10.29 mW of its own
run"). Its 59.30 mW is the whole design, of which 55.49 mW are standard
cells, so the real gap to the check's 148.6 mW was 93.1 mW. Two causes make
it up, each measured on run 008's layouts.

1. The window. Neither level named a power window, so the sign-off averaged
   the whole workload run of 131.7 us (reset, loading over the host stream,
   four sweeps and the dump). The sustained sweeps, 84,643 to 121,729 ns, are
   28% of it, and the tiles sit stopped for most of the rest. The check
   prices only the sustained window. In one session the same netlists give
   46.43 mW over the whole run and 148.47 mW over the sustained window
   (+102.0 mW).
2. The flops' clock pins. The sign-off's timer prices a scan flop's clock
   pin at about twice the rate of the check's timer (-9.1 mW over the whole
   run, -22.5 mW over the sustained window). Clock trees, clock gates, other
   logic and banks agree within 0.1 mW level by level. One
   sg13g2_sdfrbpq_1 at 117.6 MHz with still data gives 5.04 uW in one and
   2.50 uW in the other, with the same Liberty, load and slew. The cell's
   clock pin has seven power tables under state conditions and one without,
   and one table alone gives 2.5 uW. We have not settled from a reference
   which reading the format intends.

The top's source of parasitics adds 0.13 mW and glitches count in neither.
Tile activity is no cause: the tile's sign-off runs the top's bench with the
tile as ``u_tile0``, and the four tiles are within 0.02 mW of each other.

Both sign-off configurations now count power over the sustained window, so
power and the IR drop that rests on it are at full load (commit 86cd9f7). The
idle-power check prints each level's share and its basis. Figures of run 013,
the whole ``make signoff`` at commit 34ad20d, typical corner, in mW:

==============================  ==========================  ==================
figure                          sign-off (sustained)        idle-power check
==============================  ==========================  ==================
top, standard cells             30.07                       25.18
one tile, standard cells        35.23                       30.83
four tiles                      140.93 (estimate)           123.32
all standard cells              171.01 (estimate)           148.50
banks                           27.29                       27.29 (left out)
whole design                    198.29 (estimate)           175.79
idle, standard cells                                        3.46
idle ratio                                                  2.33%
==============================  ==========================  ==================

The sign-off's four tiles rest on the tile's own run rather than on a power
model of the tile, which it marks itself, so the sums that hold them are
estimates. The check's lines::

    workload: window 84643 to 121729 ns, standard cells 148.4962 mW (top 25.1758, u_tile0 30.8326,
      u_tile1 30.8229, u_tile2 30.8293, u_tile3 30.8356), banks 27.2930 mW left out
    idle: window 148822 to 168292 ns, standard cells 3.4628 mW (top 2.9417, u_tile0 0.1303,
      u_tile1 0.1299, u_tile2 0.1303, u_tile3 0.1305), banks 0.0037 mW left out
    idle power: PASS, idle 3.4628 mW, full load 148.4962 mW, ratio 0.0233 (limit 0.15)

The idle ratio is standard-cell power at idle over standard-cell power at
full load, both at the typical corner, on the routed netlists of both levels
linked flat (the tile four times) with each level's typical extraction and
propagated clocks, from zero-delay runs of the bench without glitches. It
holds every standard cell of the top and of the four tiles and leaves the
banks out: 175.79 - 27.29 = 148.50 = 25.18 + 4 x 30.83 at full load. A sign-off
power run over the idle window on the same layouts (``--only power``, before
run 013) gave 4.08 mW, so with the sign-off's pricing of the flops the ratio
would be 2.4%, and with the banks in it is 2.0%.
Most of the idle power is the top's clock trunk and the logic that stays
clocked while stopped (2.94 of 3.46 mW); each tile draws 0.13 mW with its
root gate closed.

Not run: the routed variant of the check's fault target stops in the script
that opens the gates, which takes the output of the first tree buffer below a
gate for a load. The fault runs on the synthesized netlists, where it fails
the check as it must (ratio 0.53).
