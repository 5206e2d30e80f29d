001: first synthesis and the lane count
=======================================

Both levels were synthesized at full size at the slow corner with registers
kept, as ``make synth-tile synth-top`` does. The requirements estimate 16,500
cells a tile and 78,000 in all, and accept 8 to 16 lanes a tile.

==================  ==========  ===========  =====  ===========  ============
netlist             cells       logic cells  flops  clock gates  area (um2)
==================  ==========  ===========  =====  ===========  ============
tile, 16 lanes      17,142      15,426       2,702  76           269,288
top's own, 16       8,573       8,014        4,364  84           252,638
tile, 8 lanes       12,379      11,181       2,574  76           216,747
top's own, 8        8,710       8,092        4,086  84           242,910
==================  ==========  ===========  =====  ===========  ============

Four tiles and the top give 77,117 cells at 16 lanes and 58,226 at 8, so
``LANES`` stays at 16. The 8-lane figures come from a copy of the RTL with the
package changed; the sources keep 16.

The synthesis estimate meets 8.5 ns by 0.04 ns in the tile. The slowest path
is the generator's add loop, one 32-bit add and an XOR between state words, and
the tool reports that a build for speed would have about 2.36 ns to spare,
since it traded time for area. The seed write muxes in front of the 1,952
generator flops come out as about 3,900 cells (a22oi and an inverter each).

The top's first build missed by 2.6 ns on the 32-bit sweep counters. They were
split into two 16-bit halves, the upper one stepping when the lower one wraps,
which brought the top to +1.03 ns.

Not run here: timing with wires, hold, scan.
