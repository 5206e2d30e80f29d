007: trial of a tile outline sized for 58% (not adopted)
========================================================

Run 006 ended with the tile at 53.9% utilization against the target of 58%,
because the outline allowed 15% growth for the clock tree, port buffers and
repair, and run 003 measured 7%. A trial on a separate checkout of commit
7fe571a changed only that allowance (``growth`` in the tile's floorplan script,
0.15 to 0.07) and rebuilt both levels with ``make tile-routed top-backend
top-handoff``, in 2 minutes 42 seconds.

=====================  ==========================  ==========================
figure                 run 006                     trial
=====================  ==========================  ==========================
tile outline           512.16 x 1,247.40 um        477.60 x 1,247.40 um
tile utilization       53.9%                       58%
tile setup, slow       +0.666 ns (sign-off)        +0.182 ns (flow)
tile hold, fast        +0.086 ns (sign-off)        +0.073 ns (flow)
top die                2,404.80 x 2,547.72 um      2,332.80 x 2,547.72 um
top setup / hold       +1.032 / +0.072 ns          +0.798 / +0.104 ns (flow)
top global route       no overflow                 1 track on 1 edge left
top detailed route     0 markers                   1 Metal2 spacing marker
=====================  ==========================  ==========================

The tile itself routes clean at 58% and keeps its timing. The top does not:
one gcell edge keeps an overflow, and detailed routing leaves a spacing marker
on Metal2. The cause was not analysed in this trial. Run 004 found the place of
the tile pin edges on the router's 7.2 um cell grid decisive beside the pin
windows, and a narrower tile moves those edges, so that is the first thing to
check. The trial was not adopted, so the signed-off layouts of run 006 stand
and the utilization stays open. The next step is to find the overflowing edge, mend
its cause and rerun both whole sign-offs.
