004: the top routed, with the bank clock skew
=============================================

``make top-backend`` took the top from the placement of run 002 through the
clock trees, repair in both modes, global and detailed routing, fill and the
GDS merge with the banks' and the routed tile's layouts, in about two minutes
on four threads.

.. image:: mce_top_routed.png

Global route. The placed top overflowed on 80 edges by 84 tracks, in the
corridors beside the south tiles' pin windows below the band and at the north
edge. The zoomed congestion pictures showed the vertical tracks running short
where the operand wires turn from the band up into the tiles. Widening the gap
between each tile and the column from 20 to 70 um took the overflow from 80
edges to 10 and then 1; putting the tile pin edges on the router's 7.2 um cell
grid, where a cell straddling the edge had kept only four tracks, removed the
last one. The north margin grew from 11.34 to 15.12 um for the port wires,
Metal2 is held back by 0.25 (at 0.4 and 0.3 a few edges overflowed again once
the clock tree and hold buffers were in), and only the clock root keeps the
wide routing rule. The die is now 2,404.80 x 2,547.72 um (1.06:1).

Clock. The ``clk`` tree has 893 buffers for 4,263 sinks, with 0.85 to 2.45 ns
of latency at slow and the tiles' insertion delay (1.3 to 1.7 ns, from the
routed tile's views) taken into account. A latency of -0.8 ns was asked for
at the bank clock pins; the tree built 0.52 to 0.68 ns ahead of the capture
registers at slow (0.20 to 0.28 ns at fast). The slews measured at the bank
clock pins are 0.10 to 0.18 ns at slow, sharper than the 0.19 to 0.35 ns the
review assumed, so the banks' input hold is 0.82 to 0.98 ns, and it holds with
0.24 to 0.39 ns to spare at slow and 0.08 to 0.14 ns at fast without delay
cells. The synchronized compute reset drives 742 clear pins through a
fanout-8 buffer tree; recovery and removal pass.

========================  ============  ===========  ============  ===========
stage                     setup, slow   hold, slow   setup, fast   hold, fast
========================  ============  ===========  ============  ===========
placed, ideal clocks      +0.58         -0.68        +3.08         -0.28
tree, before repair       +0.92         -0.11        +2.96         -0.10
tree and repair           +1.51         +0.22        +3.34         +0.07
routed, extracted         +1.345        +0.236       +3.155        +0.072
========================  ============  ===========  ============  ===========

Functional mode, ns; shift mode holds the same hold figures. The first whole
sign-off of this layout (45 minutes, 2,710 s of them in DRC with the extra
rules) passed timing, placement, routing, antennas, DRC, power (18.0 mW on the
sustained workload), IR drop (0.049% fed over all straps) and the electrical
checks. It failed on items outside the layout: the register port's crossings
were not listed, an assertion block that did not read with synthesis defined
stopped the mutants and RTL checks, the tile had no whole run of its own on
its current GDS (levels, and LVS inside the tile), and the run record had no
row. Each was mended before the next whole run.
