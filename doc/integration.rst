Skowhegan-MCE integration notes
===============================

The engine reaches the node chip as one hard macro, ``mce_top``. It holds the
four update tiles (``mce_tile``), the 14 SRAM banks, the feeders, the neighbor
network, control and the register port. The chip places it, feeds its supply
at the TopMetal2 straps, brings ``clk`` and ``clk_reg`` to two pins on the
north edge and wires the host stream, register port, status, resets and scan
to the same edge. What the ports do is in *Skowhegan-MCE interface*, and the
floorplan and clocking are in *Skowhegan-MCE plan*.

These notes cover release 1.4, which rests on run 029, a whole ``make
signoff`` from a clean checkout at commit 6f5f771 in which ``mce_tile``,
``mce_top``, the rehearsed ECO of the top and the ECO example of the tile
gave SIGNOFF PASS and every one of the project's own checks passed, the
strict antenna deck on both GDS among them. Release 1.4 keeps the ports,
registers and function of 1.3 and draws less power at full load: the tiles'
generator has a clock gate for each byte of a state word, the top's gates
follow where their registers lie, a row's bonds take one haul instead of
two, and registers that reloaded unused or unchanged data hold
(*Skowhegan-MCE plan*, Clocking and power). Its masks are new, and REVISION
reads 0x14.
Releases 1.1 to 1.4 keep release 1.0's outline and pins shape for shape.
The sections from Views to IR drop were written for release 1.0 and give
its figures, from run 013. The figures of later releases that differ are
below. The sections on spare cells, revision and ECOs (release 1.1), on
antennas and on scan shift
timing (release 1.2) are new. The scan shift figures come from the layouts
of run 018, whose tile is that of release 1.2 byte for byte. They were not
read again on release 1.4's layouts, whose shift models the hand-off check
of run 029 held to the layouts.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - release 1.0 (run 013)
     - release 1.1 (run 018)
     - release 1.2 (run 022)
     - release 1.4 (run 029)
   * - top, setup at slow / hold at fast (ns)
     - +0.994 / +0.085
     - +0.290 / +0.104
     - +0.597 / +0.069
     - +0.844 / +0.084
   * - tile, setup at slow / hold at fast (ns)
     - +0.462 / +0.102
     - +0.545 / +0.086
     - +0.545 / +0.086
     - +0.539 / +0.077
   * - flat timing, setup / hold (ns)
     - +0.182 / +0.071
     - +0.124 / +0.065
     - +0.407 / +0.061
     - +0.486 / +0.076
   * - power at full load, top with tiles (mW)
     - 198.3 (estimate)
     - 195.5 (estimate)
     - 195.6 (estimate)
     - 173.9 (estimate)
   * - static IR drop, top, VDD / VSS
     - 0.314% / 0.337%
     - 0.301% / 0.315%
     - 0.292% / 0.304%
     - 0.269% / 0.283%
   * - static IR drop, tile, VDD / VSS
     - 0.118% / 0.108%
     - 0.145% / 0.140%
     - 0.145% / 0.140%
     - 0.063% / 0.049%
   * - standard-cell idle ratio
     - 2.33% (3.46 of 148.50 mW)
     - 2.36% (3.44 of 145.72 mW)
     - 2.48% (3.61 of 145.80 mW)
     - 2.76% (3.46 of 125.31 mW)

In release 1.1 the top's worst setup path ran from the ``host_out_ready``
pin to the 64 ``host_out_data`` registers. In release 1.2 ``host_out_data``
is read from the head of the dump FIFO through a multiplexer, so the port
reaches only the FIFO's pointer, count and valid flops (+1.435 ns at slow),
and the worst path is internal (run 021). The chip's budgets are unchanged:
3.8 ns outside for every host stream port, inputs and outputs alike. XFER
in STATUS now falls two cycles after the last beat of a transfer.

In release 1.4 the top's worst setup path at slow runs from the load beat's
bank number to the gate of bond bank 5's write data pins (+0.844 ns), again
a path of the host stream inside the block. Full-load power falls from
195.6 to 173.9 mW (estimates at typical, runs 025 and 029), nearly all of it
in clock power: the tiles' trees draw 3.32 mW each against 8.23, and the
top's 4.31 mW against 6.98 (runs 025 and 028). The ports, their budgets and
the register map are those of release 1.3.

Views
-----

``make handoff`` collects the views of each level from its routed layout into
``build/handoff/mce_top/`` and ``build/handoff/mce_tile/``. The top's views
refer to the tile by name, so the chip needs both folders. Each folder has a
``README.txt`` that lists every file with its corner, mode and source, and the
commit that the views were built from (with ``-dirty`` if the working tree had
changes).

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - file
     - contents
     - corner, mode
   * - ``mce_top.gds``
     - layout, merged with the cells', banks' and tiles' layouts
     - 
   * - ``mce_top.lef``
     - abstract with outline, pins, obstructions and supply pins
     - 
   * - ``mce_top.v``
     - netlist
     - 
   * - ``mce_top.pwr.v``
     - netlist with supply connections and without fill cells, for the
       chip's LVS and power checks
     - 
   * - ``mce_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models written from the extracted parasitics
     - each corner, functional mode
   * - ``mce_top_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models for scan shift, written in the same way
     - each corner, shift mode
   * - ``mce_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics, with the wire capacitance scaled by corner
     - each corner
   * - ``mce_top.func.sdc``, ``mce_top.shift.sdc``
     - constraints exactly as the sign-off read them, with the clock-tree
       flag set in the first line
     - each mode
   * - ``mce_top.MODE.CORNER.sdc``
     - the same constraints with the reference pins of the port budgets named
     - each mode and corner

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The kit has no -40 C view of the banks, so the fast corner
times them with their -55 C view and figures at that corner are estimates.

The kit's extraction rules are nominal, so the flow scales the wire
capacitance of both levels by corner (1.12 at slow, 0.88 at fast). The SPEF
files and the timing models of the tile and the top carry that scaling. The
sign-off extracts the same layouts again and scales them in the same way, and
the timing figures in these notes use the sign-off's extraction unless they
say otherwise. The plain constraint files need the sign-off command's SDC
helper, while the copies named by a corner need nothing else and time every
port path as the plain ones do.

``make signoff`` builds these views and then runs ``make handoff-check``,
which compares each level's timing models with its routed layout at a few
ports of every group, measures the clock insertion delays and reads the
abstract back. In run 013 the models agreed with the layouts within 5 ps at
every compared port.

The sign-off's DRC ran every rule of the kit except density, which is left to
the chip's own fill and checks. The banks are the kit's own macros and were
not checked inside.

Outline and pins
----------------

The outline is 2,344.00 x 2,547.72 um, and every signal pin sits on the north
edge above the center column. Each pin is a 0.20 x 0.72 um shape on Metal2 or
Metal4 at the edge. The table gives their places from the south-west corner of
the block in R0 (run 013).

.. list-table::
   :header-rows: 1
   :widths: 20 38 8 17 17

   * - group
     - ports
     - pins
     - x (um)
     - layers
   * - host load
     - ``host_in_valid``, ``host_in_data``, ``host_in_ready``
     - 66
     - 713.28 to 762.24
     - Metal2, Metal4
   * - scan and test
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 42
     - 812.16 to 1,043.52
     - Metal2, Metal4
   * - register port
     - ``reg_*``
     - 77
     - 1,054.08 to 1,252.80
     - Metal2, Metal4
   * - compute clock
     - ``clk``
     - 1
     - 1,169.76
     - Metal4
   * - register clock
     - ``clk_reg``
     - 1
     - 1,209.60
     - Metal4
   * - resets
     - ``rst_n``, ``rst_reg_n``
     - 2
     - 1,268.16 to 1,283.52
     - Metal2
   * - status
     - ``stat_busy``, ``stat_done``, ``stat_error``
     - 3
     - 1,296.00 to 1,296.96
     - Metal2, Metal4
   * - host dump
     - ``host_out_valid``, ``host_out_data``, ``host_out_ready``
     - 66
     - 1,588.80 to 1,730.88
     - Metal2, Metal4

The block routes on every layer from Metal1 to TopMetal2, and the abstract
obstructs all seven over the core. The chip must route nothing across the
block. It should keep a placement halo of at least 10 um around the outline,
as the block does around its own macros, and leave room north of the block
for the 258 signal wires and along the west and east edges for the supply.

The supply pins are the block's own TopMetal2 straps (run 013). The banks'
periphery and array supplies both run from ``VDD``, so there is one supply
pair.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - centers, y (um)
     - pitch (um)
     - extent, x (um)
   * - ``VDD``
     - TopMetal2
     - 50
     - 4.0
     - 52.92 to 2,522.52
     - 50.40
     - 12.00 to 2,331.84
   * - ``VSS``
     - TopMetal2
     - 50
     - 4.0
     - 27.72 to 2,497.32
     - 50.40
     - 12.00 to 2,331.84

The chip's grid must meet every strap at both ends, at the west and east
extents above, because the block's IR-drop figures assume exactly that feed.
The block's TopMetal2 stays 12.00 um inside the west and east edges and at
least 23.20 um inside the north and south edges, so a wide TopMetal2 line of
the chip outside the outline keeps the kit's 5 um wide-line spacing (TM2.bR)
to it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - frequency
     - mode
     - pin capacitance in the slow model
   * - ``clk``
     - 8.5 ns
     - 117.6 MHz
     - functional
     - 35.0 fF
   * - ``clk_reg``
     - 20 ns
     - 50 MHz
     - functional
     - 28.7 fF
   * - ``clk``, ``clk_reg``
     - 40 ns
     - 25 MHz
     - scan shift
     - 

The two clocks are asynchronous to each other in both modes, and every
crossing between them is inside the block. The block was closed with 0.26 ns
of setup uncertainty, 50 ps of hold uncertainty and 5% derates on cells and
wires, early and late.

The insertion delay below runs from the clock edge at a sg13g2_buf_4 that
drives the pin, as the sign-off times it, to the clock pins of the sinks. It
is the midpoint between early and late arrival. The driver accounts for
0.05 ns of it at slow and 0.02 ns at fast. We measured it on the routed top of
run 013 with the sign-off's parasitics, and the tile registers on both
levels' netlists linked flat with each level's parasitics. In the flat link
the short wire inside each tile from its ``clk`` pin to its first buffer has
no parasitics, so the tile figures are estimates.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - count
     - slow: min, mean, max (ns)
     - slow spread
     - fast: min, mean, max (ns)
     - fast spread
   * - ``clk``
     - top registers
     - 4,237
     - 2.577, 2.718, 2.879
     - 0.302
     - 1.017, 1.066, 1.123
     - 0.106
   * - ``clk``
     - tile registers (estimate)
     - 10,808
     - 2.245, 2.290, 2.361
     - 0.116
     - 0.878, 0.902, 0.932
     - 0.053
   * - ``clk``
     - bank clock pins
     - 22
     - 1.735, 1.772, 1.823
     - 0.088
     - 0.652, 0.681, 0.711
     - 0.059
   * - ``clk_reg``
     - registers
     - 127
     - 0.467, 0.470, 0.474
     - 0.007
     - 0.190, 0.193, 0.195
     - 0.005

The port budgets count from the mean of the first row for ``clk`` and of the
last row for ``clk_reg``. The chip's tree should therefore reach the block's
clock pins that much earlier than the chip's own registers that talk to the
block. The block's delay does not scale between corners exactly as the chip's
tree will, and what is left over at a corner is skew that the port budgets
must absorb. The banks are clocked ahead of their capture registers on
purpose (*Skowhegan-MCE plan*, Clocking and power). The hand-off views rest
on the flow's own extraction, which is scaled in the same way but was made
separately. Read with them, as ``make handoff-check`` does, the mean of the
top registers is 2.741 ns at slow and 1.043 ns at fast, and the constraint
copies named by a corner choose their reference pins from those views.

Resets
------

Both resets are active low, asserted asynchronously at the pins and taken
through a two-flop synchronizer in their own domain, so the chip needs no
timing relation between a reset and either clock. Both clocks must run while
either reset is asserted. *Skowhegan-MCE interface*, Resets, gives the full
behavior and the outcome of a reset in mid-transfer.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - reset
     - minimum length
     - alone, it
   * - ``rst_n``
     - 16 ``clk`` cycles
     - stops the engine and any host transfer, clears the control, status
       and host registers, and holds the register port idle. The banks,
       threshold tables and generator states keep their contents.
   * - ``rst_reg_n``
     - 6 ``clk_reg`` cycles
     - clears the register port on both sides of its crossing. The engine,
       the registers and the host stream carry on.

Each reset works alone, so the two can be released in either order. While
either side of the register port is in reset, ``reg_ack`` stays low and no
request is taken, and a request still high when both are released is taken as
a new access. While ``rst_n`` is asserted, ``host_in_ready``,
``host_out_valid`` and the status outputs are low. No reset clears the banks,
the thresholds or the seeds, so after power-up the host loads spins,
couplings, thresholds and seeds before the first START, and after a reset in
mid-sweep it writes the seeds again.

In scan shift both resets must be held high, because under ``test_mode`` the
synchronizers are bypassed and the pins reach the flops' clear pins directly.

Port timing
-----------

Every port budget is an external delay counted from the mean clock arrival at
the top's registers, not from the clock pin. In the constraint copies named by
a corner this shows as a ``-reference_pin`` on the register whose clock
arrival is nearest that mean. As an example, at slow ``host_in_data`` must
settle no later than 3.8 ns after ``clk`` reaches that register (about the
mean insertion delay plus 3.8 ns after the edge at the block's pin) and must
not change before the edge reaches it. On the output side, ``host_out_data``
is valid no later than 8.5 - 0.26 - 3.8 = 4.44 ns after that edge and does not
change before it. Once the chip's tree clocks its own registers together with
the reference, each budget is the time the chip has for its part of the path,
in either direction, before its own uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 12 16 30 10 16 16

   * - mode
     - interface
     - ports
     - clock
     - input, min and max (ns)
     - output, min and max (ns)
   * - functional
     - host stream
     - ``host_in_*``, ``host_out_*``
     - ``clk``
     - 0, 3.8
     - 0, 3.8
   * - functional
     - status
     - ``stat_*``
     - ``clk``
     - 
     - 0, 3.4
   * - functional
     - register port
     - ``reg_*``
     - ``clk_reg``
     - 0, 8.0
     - 0, 8.0
   * - functional
     - scan, chains 0 to 18
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 0, 2.125
     - 0, 2.125
   * - functional
     - scan, chain 19
     - ``scan_in[19]``, ``scan_out[19]``
     - ``clk_reg``
     - 0, 5.0
     - 0, 5.0
   * - shift
     - scan, all chains
     - ``scan_in``, ``scan_out``
     - own chain's
     - 0, 10.0
     - 0, 10.0
   * - shift
     - other ports
     - as in functional mode
     - 
     - 
     - 

Every input was closed with a sg13g2_buf_4 driving it and every output with a
20 fF load. A weaker driver or a heavier load must be timed again on the
netlist and SPEF.

A flat timing run that links the tiles' netlists into the top resolves the
plain constraints over every register, and because the clock reaches the
tiles' registers before the top's, the reference moves earlier and the inputs
on ``clk`` lose hold. The top was closed with 0.15 ns of extra hold margin at
the registers behind those inputs to cover this. In the flat timing of run
010 every port budget is met, and the inputs on ``clk`` keep at least
0.129 ns of hold at fast.

The reset pins have no budget against a clock. The constraints bound the wire
from ``rst_n`` to its synchronizer by one ``clk`` period and the wire from
``rst_reg_n`` by one ``clk_reg`` period, without a hold check. A Liberty setup
arc can only count from the clock pin, so the timing models show these two
inputs with arcs that are short by the clock latency of their synchronizers,
and the chip must time them against the bounds in the constraints instead.
``scan_en`` and ``test_mode`` are held at 0 in functional mode, and in shift
``scan_en``, ``test_mode``, ``rst_n`` and ``rst_reg_n`` are all held at 1.

Scan
----

Every flop of both levels is a scan flop, 15,172 in all, in 20 chains that
each stay within one clock domain. The scan shift check of run 013 shifted
through every chain and measured each at the length below.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - held in
   * - 0 to 11
     - ``clk``
     - 900 (chains 0, 3, 6, 9) or 901
     - tile t holds chains 3t to 3t + 2
   * - 12 to 18
     - ``clk``
     - 605 or 606 (chains 15 and 18)
     - the top
   * - 19
     - ``clk_reg``
     - 127
     - the top's register port

The tiles' chains are not joined to the top's. The top wires each tile's three
chains straight from its own ``scan_in`` and ``scan_out`` pins to the tile's
ports, so the tester sees 20 separate chains. The tiles are ``u_tile0``
(north-west), ``u_tile1`` (south-west), ``u_tile2`` (north-east) and
``u_tile3`` (south-east). A chip that joins chains must keep chain 19 apart
or shift both clocks from one source, because it shifts on ``clk_reg``.

``test_mode`` stays high for the whole test. It opens every clock gate and
bypasses both reset synchronizers. ``scan_en`` is high while the chains shift,
and the bank enables are held off while it is.

Power
-----

Both sets of figures below are at the typical corner (1.20 V, 25 C) and come
from zero-delay gate-level runs of the testbench, so glitches are not counted.
Full load is the sustained window of the workload run, four sweeps back to
back (84,643 to 121,729 ns). Idle is the engine stopped between runs for 2,290
cycles with both clocks running while the threshold tables are rewritten three
times, as a host does when it swaps temperatures (148,822 to 168,292 ns).

The project's idle-power check links the routed netlists of both levels flat,
with their clock trees and the flow's typical extraction, and prices both
windows. The sign-off prices full load only, on each level's layout with its
own typical extraction. The tile's timing model carries no power, so the
sign-off's top figure counts each tile at the 35.23 mW of the tile's own run,
which takes the activity of ``u_tile0``.

.. list-table::
   :header-rows: 1

   * - power at typical (mW)
     - check, full load
     - check, idle
     - sign-off, full load
   * - standard cells, top
     - 25.18
     - 2.94
     - 30.07
   * - standard cells, four tiles
     - 123.32
     - 0.52
     - 140.93
   * - standard cells, total
     - 148.50
     - 3.46
     - 171.01
   * - banks (14 macros)
     - 27.29
     - 0.004
     - 27.29
   * - standard-cell idle ratio (limit 15%)
     - 
     - 2.33%
     - 

The ratio leaves the banks out, as the specification's limit asks. With the
engine stopped the banks draw leakage only. The sign-off's standard-cell
figure is higher than the check's. Nearly all of the difference lies in the
flops, for the reason given under Known weaknesses.

IR drop
-------

The drops of the two levels add, so the specification's 3% per rail is shared
out equally between the tile and the top (*Skowhegan-MCE plan*, Floorplan).
The sign-off of run 013 measured the static drop of each level at its
full-load power above, and the top's analysis draws the currents of the tiles
and banks as well as its own.

.. list-table::
   :header-rows: 1

   * - level
     - ``VDD``
     - ``VSS``
     - share
     - fed at
   * - ``mce_tile``
     - 0.118% (1.41 mV)
     - 0.108% (1.29 mV)
     - 1.5%
     - its Metal5 supply pins (30 ``VDD``, 31 ``VSS``)
   * - ``mce_top``
     - 0.314% (3.77 mV)
     - 0.337% (4.04 mV)
     - 1.5%
     - both ends of every TopMetal2 strap (100 points a net)

Added, the two levels come to 0.43% on ``VDD`` and 0.44% on ``VSS`` at full
load. The top's worst drop lies near the center of the die, farthest from the
strap ends. Both analyses take the feed points as ideal supplies. The top's
feed points are generated from the routed layout, one at each end of every
strap, so the figures hold only if the chip's grid meets every strap at both
ends, and the chip's own drop up to those points comes on top of them.

Spare cells, revision and ECOs
------------------------------

Release 1.1 is a drop-in replacement for release 1.0. It has the same
outline and the same 260 pins, shape for shape (``make handoff-check``
compares both abstracts with tables written from the 1.0 abstracts and
prints any difference), and the same function apart from the revision code.
What it adds is the means to mend a fault later in the metal layers alone,
so that the base-layer masks of the node chip are kept.

Both levels carry spare cell clusters, placed with the rest of the logic.
*Skowhegan-MCE plan*, section Spare cells, gives the mix and the rules.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - level
     - clusters
     - cells
     - where
   * - ``mce_tile``
     - 10
     - 160
     - a 2 x 5 grid over the core, one flop a cluster
   * - ``mce_top``
     - 62
     - 1,054
     - the control and register-port strip, the host path, the feeders and
       row windows in the banks' pin channels, the network band and the
       status outputs, two flops a cluster

No register is more than 179 um (tile) or 154 um (top) from a cluster (run
018). Spare inputs are tied low, outputs are open, and spare flops are held
in reset with their clocks tied and are in no scan chain.

CONFIG bits 23:16 read REVISION, the major release in the high nibble and the
minor in the low one: 0x14 in release 1.4, 0x12 in releases 1.2 and 1.3,
which share their masks, 0x11 in release 1.1, and 0 in release 1.0, which had
no such field. Every bit is wired to one of its own pair of tie cells
(``u_revision.u_high_N`` and ``u_revision.u_low_N``), placed side by side, so
an ECO sets a new code by moving short wires.

An ECO is a script on the routed database (``make eco``). It takes a patch
to the RTL, the testbench and the runs' settings in ``design.json`` from
``eco/``, synthesizes the patched copy,
finds the logic that differs from the routed netlist, maps it onto the
nearest spares, reroutes only the nets whose pins changed and writes the
GDS, netlist, parasitics, abstract and timing views again, and it fails if
the new abstract differs from release 1.0's in pins or outline. It adds,
removes and moves no cell, so the base layers (wells,
active, poly, implants and contacts) stay as they are. A change in the top
can touch Metal1 to Metal5, Via1 to Via4, and in principle TopVia1 to
TopMetal2, which the top also routes on. A change inside the tile touches
Metal1 to Metal5 and Via1 to Via4 only. The rehearsal of run 016 (REVISION
0x12 and a one-cycle pulse on ``stat_done``, which took two spare gates and
one spare flop) changed 15 nets on nine masks, Metal1 to Metal5 and Via1 to
Via4, and no cell, and its sign-off with the base layers, pins, pin order and
outline frozen passed. In release 1.2 the rehearsal moves REVISION from 0x12
to 0x13 with the same pulse (12 nets, nine masks, run 022), in release 1.4
from 0x14 to 0x15, and the tile has
an example of its own (``eco/tile_example.patch``: six spare gates, 20
nets, the same nine masks). Both run in ``make signoff`` with a sign-off of
their own that freezes the base layers, pins, pin order and outline, and
both passed in run 022. Neither is part of a release.

After an ECO the chip's owner receives the views of the changed level again:
the merged GDS, whose base layers are those of the release it mends, the
netlists plain and with supplies (the spares in use now appear connected),
SPEF and Liberty at each corner, the constraints if they changed, and the
list of changed masks from the ECO's layer report. The abstract must compare
equal to the release it replaces, and the sign-off report of the ECO, with
its frozen checks, comes with the views. The new REVISION value tells the
parts apart on the board.

``make eco`` writes the changed level's scan shift models beside its
functional ones, with the scripts of ``make handoff`` and one corner a
session, and the top's ECO reads the shift models of the released tiles.
``make handoff-check`` then holds each ECO build named in
``HANDOFF_ECO_DIRS`` to its own layout, in both modes at slow and fast and
under the released constraints, which an ECO leaves as they are. ``make
signoff`` names both ECO folders. Without them the check covers the release
alone and says so, and a named folder without finished views fails it. On
copies of the ECO layouts of run 022 the models agreed with their layouts
within 6 ps at the top and 3 ps in the tile (run 024). The tile's example ECO
delays ``res_valid`` by 0.175 ns at fast, so only its own views are right
there. ``make handoff-check-shift-fault`` also swaps each ECO's fast shift
model for the released functional one, and the check must then fail on that
view and no other.

The top's GDS holds less metal than the kit's density rules ask for, so the
chip's fill must add to every layer. The figures below were measured over the
top's merged GDS (tiles and banks included) by ``make metal-density`` on the
layout of release 1.1. The global minimum and maximum come from the kit's
rules (M1.j to M5.j, TM1.c and TM2.c; M1.k to M5.k, TM1.d and TM2.d), and the
windows are 800 um at a 400 um step (MFil.h, MFil.k).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 18 24

   * - layer
     - density
     - kit min
     - kit max
     - fill to min
     - sparsest window
   * - Metal1
     - 26.8%
     - 35%
     - 60%
     - 0.49 mm2
     - 22.3% (6 under 25%)
   * - Metal2
     - 16.9%
     - 35%
     - 60%
     - 1.08 mm2
     - 9.2% (24 under 25%)
   * - Metal3
     - 19.4%
     - 35%
     - 60%
     - 0.93 mm2
     - 10.3% (21 under 25%)
   * - Metal4
     - 25.7%
     - 35%
     - 60%
     - 0.55 mm2
     - 18.4% (13 under 25%)
   * - Metal5
     - 16.5%
     - 35%
     - 60%
     - 1.11 mm2
     - 10.7% (27 under 25%)
   * - TopMetal1
     - 18.8%
     - 25%
     - 70%
     - 0.37 mm2
     - 
   * - TopMetal2
     - 15.9%
     - 25%
     - 70%
     - 0.55 mm2
     - 

Antennas
--------

The block is clean against the kit's antenna rules in its GDS. Its abstract
gives each pin's gate area and the metal behind it, so the chip's router can
judge the nets that it brings to the pins. Two kinds of net need
care inside the block. A net from the top into a tile is judged by the top's
router through the tile's abstract, so each tile input has a diode beside
the first gate it drives. A bank input pin carries the macro's own metal
(the spin bank's address pins 65 times their gate area on Metal2), which the
router leaves out, so the top places a diode beside each bank input whose
net spans more than 50 um (708 of them).

Beside the sign-off's check of the database, ``make antenna`` runs a
stricter form of the kit's antenna deck on the tile's GDS and on the merged
top's. In it a diffusion protects a gate only from the metal on which it
joins the net, so it also sees a tile input whose only diffusion is the
top's driver, reached on a high metal. In releases 1.2 and 1.3 it finds no
marker at either level (runs 022 and 025). Without the tile's port diodes
the merged top of release 1.3 would have 45 nets over the limit of 200, up
to 576 on ``op_spin_zp[13]`` of ``u_tile1`` (run 025).

Scan shift timing
-----------------

Both levels have timing models for scan shift beside the functional ones,
and the chip closes shift at 25 MHz with them. ``make handoff`` writes them
from the routed layouts in the same way as the functional models, one corner
a session and from constraints without their driving cells, but under the
shift constraints (``constraints/mce_top.shift.sdc`` and
``constraints/mce_tile.shift.sdc``). The top's shift models are written with
the tiles as their shift models.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - file
     - use
   * - ``mce_top/mce_top_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the block in the chip's own shift timing
   * - ``mce_top/mce_top.shift.slow.sdc``, ``.typ.sdc``, ``.fast.sdc``
     - the block's shift budgets with the reference pins named
   * - ``mce_tile/mce_tile_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the tiles, where the chip times the top from its netlist

For its own shift timing the chip loads ``mce_top_shift_CORNER.lib`` with
that corner's libraries alone in the session, and holds ``scan_en``,
``test_mode``, ``rst_n`` and ``rst_reg_n`` at 1, as the block's shift
constraints do. The shift models have no arcs at those four pins. To time
the block from its netlist instead, read ``mce_top.v`` with the corner's SPEF,
the tiles' shift models and ``mce_top.shift.CORNER.sdc``.

A Liberty arc carries no period, and the scan flops check their data and
scan inputs whatever ``scan_en`` is, so the shift models differ from the
functional ones only at the pins that shift holds. At the ports that both
modes compare, ``make handoff-check`` gives the same figures in both. What
makes shift different is the constraints.

Both ``clk`` and ``clk_reg`` run at 40 ns in shift, each from its own tester
source, and they stay asynchronous. Chains 0 to 18 shift on ``clk`` and chain
19 on ``clk_reg``, so no chain crosses between them. The uncertainty (0.26 ns
for setup, 50 ps for hold) and the 5% derates are those of the functional
mode. ``test_mode`` opens every clock gate without changing the tree, so the
insertion delays are the functional ones. With the views, ``make
handoff-check`` reads the mean arrival at the top's registers in shift as
2.712 ns at slow and 1.046 ns at fast on ``clk``, and 0.504 ns and 0.199 ns
on ``clk_reg`` (on the layouts of run 018). Here too the top's figures at
fast are estimates, because the banks are timed with their -55 C view.

Every scan port has the shift budget given under Port timing, 10.0 ns outside
at most and 0 at least, counted from that mean arrival on the chain's own
clock. The block keeps 40 - 0.26 - 10 = 29.74 ns of each period for its side.

.. list-table::
   :header-rows: 1
   :widths: 16 26 12 46

   * - chains
     - ports
     - clock
     - inside the block
   * - 0 to 11
     - ``scan_in[0]`` to ``[11]``, ``scan_out[0]`` to ``[11]``
     - ``clk``
     - wired through the top to tile t's chains 0 to 2 (chains 3t to 3t + 2)
   * - 12 to 18
     - ``scan_in[12]`` to ``[18]``, ``scan_out[12]`` to ``[18]``
     - ``clk``
     - the top's own chains
   * - 19
     - ``scan_in[19]``, ``scan_out[19]``
     - ``clk_reg``
     - the register port

``make handoff-check`` times each scan port on the shift model and on the
routed layout at slow and fast, with every port at zero delay from the clock
edge at the block's clock pin. The two agreed within 6 ps at slow and 1 ps at
fast on the layouts of run 018. The table gives the worst port of each group.
Setup and hold are how long before and after that edge a scan input must be
stable, and a negative setup means the input may arrive after the edge. The
output columns give the latest and the earliest change of a scan output after
the edge.

.. list-table::
   :header-rows: 1

   * - chains
     - input setup, slow (ns)
     - input hold, fast (ns)
     - output latest, slow (ns)
     - output earliest, fast (ns)
   * - 0 to 11
     - 0.574 (``scan_in[11]``)
     - 0.482 (``scan_in[1]``)
     - 7.329 (``scan_out[10]``)
     - 1.737 (``scan_out[3]``)
   * - 12 to 18
     - -0.290 (``scan_in[12]``)
     - 0.661 (``scan_in[18]``)
     - 4.868 (``scan_out[12]``)
     - 1.421 (``scan_out[17]``)
   * - 19
     - 0.217
     - 0.001
     - 1.292
     - 0.447

Setup has plenty of room at 40 ns. In the sign-off of run 018 the worst
shift setup slack was +25.291 ns at the top (``u_tile3/scan_out[1]`` to
``scan_out[10]``) and +28.280 ns in the tile.

Hold is the part to watch, at the fast corner and wherever a chain crosses a
boundary. Inside the block the tiles' chains cross into the top at the tiles'
pins, and there a scan input of the tile needs at most 0.381 ns of hold at
fast (``make handoff-check``, tile alone). The top's sign-off times those
crossings with the tiles' models, and the flat timing links the tiles'
netlists. In run 018 the sign-off gave shift hold slacks of +0.109 ns at the
top and +0.086 ns in the tile at fast, and its flat timing (``make
flat-timing``) gave +0.110 ns at the scan inputs and +0.230 ns at the scan
outputs.

At the chip's boundary the budgets hold if the chip clocks the register that
drives a scan input no earlier than the block's reference register, and the
register that captures a scan output no later. Any time by which the chip's
tree misses that comes off the margins above. For example, at fast
``scan_in[18]`` must hold 0.661 ns after the edge reaches the block's ``clk``
pin, and the reference register sees that edge 1.046 ns after it. A chip
register clocked together with the reference therefore changes the input late
enough. Clocked 0.3 ns ahead of the reference, it would take 0.3 ns from a
hold margin of +0.110 ns and miss by 0.19 ns.

Chain 19 leaves the least room at its output. At fast ``scan_out[19]`` can
change 0.447 ns after the edge reaches the block's ``clk_reg`` pin, only
0.248 ns after the reference register sees it, so the register that captures
it should sit early on the chip's ``clk_reg`` tree. A chip that joins chain
19 to a chain on ``clk`` must shift both clocks from one source and put a
lockup latch at the join, because the views time the two clocks as
asynchronous.

``make handoff-check`` fails when a shift model differs from its layout by
more than 10 ps at a compared port, or has a check at a port where the layout
has none. ``make handoff-check-shift-fault`` shows this on a copy of the views
in which the tile's fast shift model is its functional one and the top's fast
shift model is its slow one. The check found 2 faults in the first (the reset
arcs) and 89 in the second.

The capture cycle (``test_mode`` high, ``scan_en`` low) is still not timed,
as Known weaknesses says, and none of the figures here cover it.

Known weaknesses
----------------

Nothing is left open from run 022. The points below are known limits of the
views, the checks and the ECO stage.

* The ECO's route rips up every net that it touches in full, so a spare flop
  joined to a clock or reset net reroutes that net end to end. That is why
  the rehearsal changed Metal4 and Metal5 as well as the lower layers.
* Every clock leaf already holds eight sinks, the kit's fanout limit, so a
  spare flop taken by an ECO is clocked from a net higher in the tree and
  sees an earlier clock than its neighbours. The ECO's sign-off times it.
* The ECO finds changed logic by random signatures, which stand for
  equality without proving it. The sign-off's equivalence and rtl checks on
  the result are the proof.

* The merged GDS holds the shapes of every standard cell that the tile uses
  twice, because the merge reads the tile's GDS into cells already read from
  the kit's. DRC, LVS and the antenna ratios are the same either way, but the
  file is larger than it needs to be.
* The top's diodes at the banks' inputs follow a rule of thumb (a net that
  spans more than 50 um), because the router's antenna check leaves out the
  banks' own pin metal. The sign-off and the strict deck both pass them.
* Only the functional and shift modes are signed off, so the capture cycle
  (``test_mode`` high, ``scan_en`` low) has not been timed as a mode of its
  own.
* An ECO (``make eco``) writes the functional timing models of the changed
  level only. Its shift models are not yet among the views that an ECO
  hands over.
* The clock tree path tables (min and max) in the timing models end below the
  latest clock arrival at the routed registers. At slow the tile's max table
  gives 1.575 ns against 1.744 ns at its latest register, and the top's gives
  2.887 ns against 3.075 ns. The port arcs of the models match the layout, so
  only a tool that balances its own tree to those tables is affected.
* The sign-off's timer prices the clock pin of a scan flop higher than the
  idle-power check does, which accounts for the gap between the two
  standard-cell figures under Power. The idle ratio comes from the check
  alone.
* The idle-power check has a fault test that holds every clock gate open and
  must see the check fail. It runs on the synthesized netlists only, because
  on the routed netlists its gate-opening script takes the output of a clock
  buffer for a load below the gate.
