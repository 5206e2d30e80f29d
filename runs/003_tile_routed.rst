003: the tile routed and through its first whole sign-off
=========================================================

``make tile-routed`` took the tile from placement through the clock tree,
repair, global and detailed routing, fill, GDS and the hand-off views in about
35 s on four threads. The whole sign-off of that layout (``make
tile-signoff``) took 10 minutes.

.. image:: mce_tile_routed.png

=====================  =============  ==============  =============  ==============
stage                  setup, slow    hold, slow      setup, fast    hold, fast
=====================  =============  ==============  =============  ==============
placed, ideal clock    -0.121         +0.255          +2.507         +0.075
tree, before repair    -0.271         +0.096          +1.681         +0.012
after repair           +0.658         +0.173          +1.857         +0.053
routed, extracted      +0.543         +0.207          +1.894         +0.061
sign-off               +0.666         +0.248          +1.921         +0.086
=====================  =============  ==============  =============  ==============

Slack in ns, functional mode; the shift mode has the same hold figures and
28.3 ns of setup slack. The tree holds 510 buffers with no clock net over a
fanout of 8; latency is 1.52 ns at slow and skew 148 ps. Sign-off reads 94 ps
of clock slew at the registers at typical (limit 150), no DRC or router marker,
no antenna fault, LVS clean, an IR drop of 0.036% and 10.0 mW on the sustained
workload. Utilization ended at 53.9%, since the tree and repair took about 7%
of the 15% that the outline allowed.

Four faults were found and fixed on the way:

- The first sign-off failed ``port_buffers`` on the 17 result outputs, which
  leave their registers directly, and then on ``run``. Every port now gets a
  buffer, kept through repair.
- A tree aimed at 170 ps of slew on the flat wire values read 152 ps at
  typical once routed. Estimates from the kit's extraction rules and an aim of
  140 ps gave 94 to 103 ps.
- Global routing overflowed on a few cells among the generator's 61 gated
  clock roots. The wide routing rule now applies to the root net only, and
  Metal2 is held back by 0.45 (Metal3 0.5, above 0.15).
- Gate-level runs failed from random starts, first on RTL assertions that
  judged the state before the reset had acted, then on a sweep count that
  never cleared: the simulator clears a flop behind a closed clock gate only at
  a falling reset edge. The assertions now start at the first reset edge, and
  the bench lowers both resets once the clocks run. All 22 gate-level runs
  pass.

The same whole run still failed on mutants (25 of 30, bar 26) and on the run
record. A bench run with chosen random words then caught all 30, and the
record is written by the next whole run.
