005: the project's own checks on the routed layouts
===================================================

These are the checks that the sign-off command does not make. Each was first
seen to fail on a bad input made by its own fault target.

==========================  =====================================================  ===========================================
check                       result on the routed layouts                           fault that it was seen to fail on
==========================  =====================================================  ===========================================
scan shift                  20 chains, 15,172 flops, every chain measured at       two chain links swapped (288 mismatches),
                            its length, 0 mismatches (``final.v`` of both levels)  one link cut (133)
four-state reset            no control output unknown after both resets at their   one error flop without reset: ``stat_error``
                            minimum lengths, on RTL and netlists                   unknown on 196 of 300 edges
TopMetal2 spacing           0 pairs; no TopMetal2 line wider than 5 um             a 3 um pair over 60 um
flat timing                 setup +0.543 ns (func, slow), hold +0.072 ns (func,    clock cut to 4 ns: -3.912 ns (placed views)
                            fast), top and four tiles with their SPEF
idle power                  idle 3.37 mW against 144.37 mW sustained, ratio        every clock gate held open: ratio 0.528
                            0.023 (limit 0.15)
floorplan                   56 of 56 items at the top, 11 of 11 at the tile        a pin moved to the wrong edge
==========================  =====================================================  ===========================================

The idle ratio comes from the bench's idle run (stopped, both clocks running,
thresholds rewritten) and its sustained run, simulated on the flat routed
netlists with the clock trees, priced at the typical corner with extracted
wires. Macro power is left out, as the requirement asks. Before the clock
trees the same check gave 0.013 on the synthesized netlists.

The clock-path slew limit is not set in the constraints, so no own slew check
is needed; the sign-off's clock check holds register clock pins to 150 ps at
typical (92.8 ps at the top, 94 ps in the tile).
