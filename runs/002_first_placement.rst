002: first floorplan and placement of both levels
=================================================

``make tile top`` took both levels from the netlists of run 001 through scan
insertion, global and detailed placement, and the top through global route.
Timing is at the slow corner with ideal clocks and placement wire estimates,
with the scan flops, the clock gates, 5% derates and 0.26 ns uncertainty in.

.. image:: mce_top_placed.png

==========  ==========================  ============  ========  ======================
level       outline (um)                utilization   WNS (ns)  global route overflow
==========  ==========================  ============  ========  ======================
tile        512.16 x 1,247.40           52%           +0.938    not run
top         2,293.92 x 2,540.16 (1.11)  see below     +0.849    84 tracks on 80 edges
==========  ==========================  ============  ========  ======================

The tile's outline was sized for 58% once the clock tree and repair add their
usual 15%. Its three chains hold 900, 901 and 901 flops. The top has seven
``clk`` chains of 605 or 606 flops and one ``clk_reg`` chain of 127.

The pin channels of the turned spin banks decided the column's width. At 50 um
the top's global route overflowed by 1,359 tracks and at 60 um by 817, all at
the band end of the channels, where the 16-bit read and write buses of two
banks meet the network's operand registers. At 70 um the overflow fell to 3
edges of one track each, with the Metal2 capacity held back by 0.4 (0.65
overflowed). The column is therefore 1,209 um wide, not the plan's 1,160, and
the die stays near square.

The flow then moved to the flow platform's technology LEF, which the sign-off
reads, because a DEF written with the kit's TopVia rules could not be read by
the sign-off's early run. With it the same placement overflows on 80 edges by
84 tracks, in the corridors beside the north-west and south-east tiles' pin
windows near the band:

.. image:: mce_top_overflow.png

The next run must clear that before detailed routing. The placement gate that
follows global placement was seen to stop the flow on a copy of the tile's
constraints with one budget removed and one port name that matches nothing
(194 inputs without a delay, "port 'no_such_port' not found").
