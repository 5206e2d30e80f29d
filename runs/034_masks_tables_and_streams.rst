034: mask lists in four states, ECO lists, clock tree tables and GDS streams
============================================================================

Release 1.7 keeps the layouts of release 1.6 and changes what the hand-off
gives the chip's test and integration teams. We worked on the build of run
033's layouts and ran each new check on it, with the figures below. Run 035
then rebuilt everything from a clean checkout.

Mask lists
----------

The hand-off now writes one list file a level (``LEVEL.masks.txt``), traced
by ``flow/handoff/atspeed_masks.tcl`` on the flat routed netlists. The
capture list is the trace's first edge and the at-speed list its second.
Both count the flops off the chains as unknown sources beside the 640 bank
outputs. On the release the capture list equals the 512 registers of 1.6's
capture report, and the at-speed list its 1,088. All 122 flops off the
chains are spares without a load. ``make eco`` runs the same trace on the
ECO's netlist::

    atspeed masks: pattern on clk, 513 unknown after launch, 1089 to mask
    # off the chains: spare18_dff_1, driving 1 endpoints

``make capture-masks`` shifts random loads into every chain of the routed
netlists in four states, gives one of four patterns (capture or a launch and
capture pair, on ``clk`` or ``clk_reg``) with every bank output unknown, and
names each bit that unloads unknown from the chain order:

.. list-table::
   :header-rows: 1

   * - pattern
     - listed
     - unknown in any load
     - most in one load
     - mean in one load
   * - top, capture on ``clk``
     - 512
     - 512
     - 480
     - 257.6
   * - top, at speed on ``clk``
     - 1,088
     - 1,088
     - 1,072
     - 621.5
   * - top, on ``clk_reg``
     - 0
     - 0
     - 0
     - 0
   * - ECO top, capture / at speed on ``clk``
     - 513 / 1,089
     - 513 / 1,089
     - 481 / 1,073
     - 258.2 / 622.1

Over 4,000 loads the top's gates opened 1,209 of 1,211. The last,
``u_control.u_count_gate``, first passed an edge in load 3,993, and
``u_control.u_base_gate`` and ``u_control.u_sweeps_gate`` never did, since
each opens only on a write to one register address. The tile's 260 gates
had all opened by load 106 of 400. With the release's lists the rehearsed
ECO fails on ``u_control.stat_done`` (unknown in 516 of 1,000 capture
patterns), as it must, and passes with its own lists. Both faults fail the
check: one register left out (one unknown outside the lists) and the
``clk_reg`` list for the ``clk`` pattern (1,088). The first masks file of
the tile had no ``clk_reg`` lines, which the check then required, so the
check now asks for the lists of the level's own clocks. The hand-off's own
test of the file, in ``flow/handoff/readme.py``, fails on a copy of the
tile's file without its at-speed pattern line (run by hand on run 035's
views)::

    hand-off mce_tile: mce_tile.masks.txt does not state its atspeed list on clk once, with as many registers as it lists

The kit's bank models return known data once a capture has written a word.
With them the mean capture pattern left 114.4 registers unknown against
257.6, so the check drives every bank output unknown (review S31).

Clock tree path tables
----------------------

The views check compared each model's min and max clock tree path tables
with arrivals timed with the sign-off's driving cell and the 5% derate.
Timed from the clock pin without either, in the session that writes the
view, the tables equal the earliest and latest delays at every slew index
within 0.005 ps. The gap was the driver and the derate:

.. list-table::
   :header-rows: 1

   * - row
     - latest late arrival, slow
     - = from the pin + derate + driver
     - fast
   * - ``mce_tile``, ``clk``
     - 1.647 ns
     - 1.479 + 0.074 + 0.093
     - 0.655 = 0.596 + 0.030 + 0.029
   * - ``mce_top``, ``clk``
     - 3.518 ns
     - 3.302 + 0.165 + 0.051
     - 1.306 = 1.227 + 0.061 + 0.018
   * - ``mce_top``, ``clk_reg``
     - 0.598 ns
     - 0.501 + 0.025 + 0.072
     - 0.232 = 0.198 + 0.010 + 0.024

The tables stay as written. The check now times each level from its pins
without the driving cell and the derates, at every slew index and at the
driver's slew, in every mode at slow, typical and fast, and the largest
shortfall is 1.9 ps (the tile's fall table at typical, between two indices).
``make handoff-check-tree-fault`` cuts the top's slow max tables at ``clk``
by 0.1 ns and fails with 20 faults on those tables alone::

    FAIL mce_top slow clk rise: the max clock tree path 3.201 ns is below the latest arrival 3.302 ns at the pin's slew (0.086 ns)

GDS streams
-----------

The tile's GDS carried time stamps in its library and 65 cell headers. Now
both levels stream without them, and ``make gds-repeat`` streams each twice::

    gds_records: PASS, equal byte for byte
    build/pnr/mce_top/final.gds: 6052460 records, 0 with time stamps set, sha256 6dcfe76b024f67f9

Against release 1.6's tile GDS the new stream differs only in those stamps
(1 BGNLIB, 65 BGNSTR records), and the top's GDS is byte for byte 1.6's,
since it was already written without them.

Power checks
------------

The idle check's fault now follows the routed clock trees below each gate
(the first buffer below the tile's configuration gate stopped it before).
On the routed netlists the ratio without clock gating is 45.4% against the
limit of 15%, an estimate since the added cells have no wires. The capture
power check counts a gate as open only where its output rose, and fails
where that differs from its latched enable and the gate above it. Energies
are unchanged (0.798 nJ mean and 1.356 nJ worst a pulse), a pulse opens 517
gates on average and at most 1,107, and a new fault hangs the 24 bond
capture gates below another gate and fails with 56 gate pulses against
their enables. Held against each level's own full-load cycle, the worst
capture pulse costs 1.80 cycles of the top's own cells and 1.25 of a tile.

Not run here
------------

No layout was rebuilt and no whole sign-off was run on this build; run 035
does both.
