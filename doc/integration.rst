Skowhegan-MCE integration notes
===============================

The engine reaches the node chip as one hard macro, ``mce_top``. It holds the
four update tiles (``mce_tile``), the 14 SRAM banks, the feeders, the neighbor
network, control and the register port. The chip places it, feeds its supply
at the TopMetal2 straps, brings ``clk`` and ``clk_reg`` to two pins on the
north edge and wires the host stream, register port, status, resets and scan
to the same edge. What the ports do is in *Skowhegan-MCE interface*, and the
floorplan and clocking are in *Skowhegan-MCE plan*.

These notes cover release 1.8, which rests on run 037, a whole ``make
signoff`` from a clean checkout. Release 1.8 lays out both levels again so
that the compute reset, which falls just after an edge, settles every clock
gate's enable and bank pin through the flops that it clears before the next
edge. The flow and the flat timing time those paths, and the tile's reset
budget is 3.0 ns (REVISION 0x18). The RTL is release 1.6's but for the
REVISION. Its clock gates take their test enable from ``scan_en``, so they
follow their functional enables in a capture cycle, and the mode ``atspeed``
of that release gives launch and capture at the functional periods. The
hand-off is release 1.7's: one file of registers to mask a level, checked by
four-state patterns on the routed netlists and written again by an ECO,
clock tree tables held to the layout, and GDS streamed without time stamps.

Every measured figure in these notes comes from run 037 unless it names
another run. A figure that names an earlier run was measured on that run's
layouts and is kept where the check behind it did not run again. The tables are
written from the run's reports by ``flow/reports/integration_figures.py``,
and each names the run it comes from. Releases 1.1 to 1.8 keep release 1.0's
outline and pins shape for shape, which the hand-off check compares on every
release run (see Views). The first table follows the main figures from
release to release.

.. include:: integration_figures.rst
   :start-after: .. begin history
   :end-before: .. end history

The second table gives the commit that the views were built from, the
verdict of each level's sign-off and of each step of ``make signoff``, and
the REVISION code that the testbench read from CONFIG.

.. include:: integration_figures.rst
   :start-after: .. begin run
   :end-before: .. end run

What each release changed for the chip:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - release
     - change
   * - 1.1
     - Spare cell clusters in both levels, the REVISION field of CONFIG, and
       the means to mend a fault in the metal layers alone (see Spare cells,
       revision and ECOs).
   * - 1.2
     - ``host_out_data`` is read from the head of the dump FIFO through a
       multiplexer, so the port reaches only the FIFO's pointer, count and
       valid flops. XFER in STATUS falls two cycles after the last beat of a
       transfer. Antenna diodes sit at the tiles' inputs and at the banks'
       inputs, and the hand-off gained timing models for scan shift.
   * - 1.3
     - Same masks as release 1.2. The merged GDS holds one copy of each
       cell, and an ECO writes scan shift models of the level it changes.
   * - 1.4
     - Less power at full load. The tiles' generator has a clock gate for
       each byte of a state word, the top's gates follow where their
       registers lie, a row's bonds take one haul instead of two, and
       registers that reloaded unused or unchanged data hold
       (*Skowhegan-MCE plan*, Clocking and power). New masks.
   * - 1.5
     - The capture mode is signed off. Its timing models and constraints
       are handed off, with the list of registers that the tester must mask
       after a capture.
   * - 1.6
     - Every clock gate's test enable is ``scan_en``, and ``scan_en`` must
       change in a cycle without a pulse (see Test). The at-speed mode is
       signed off, and its timing models, constraints and masks are handed
       off. ``test_mode`` only bypasses the reset synchronizers. New masks.
   * - 1.7
     - Same masks as release 1.6. Each level's hand-off has a file of
       registers to mask (``LEVEL.masks.txt``), which an ECO writes again,
       and the GDS of both levels carry no time stamps.
   * - 1.8
     - The compute reset's paths through the flops that it clears settle
       every clock gate's enable and bank pin before the next edge. Both
       levels are laid out again, and the tile's views carry these paths at
       ``rst_n``. REVISION 0x18. New masks.

The ports, their budgets and the register map are those of release 1.3.

Views
-----

``make handoff`` collects the views of each level from its routed layout into
``build/handoff/mce_top/`` and ``build/handoff/mce_tile/``. The top's views
refer to the tile by name, so the chip needs both folders. Each folder has a
``README.txt`` that lists every file with its corner, mode and source, and the
commit that the views were built from (with ``-dirty`` if the working tree had
changes). The table below is taken from those two files.

.. include:: integration_figures.rst
   :start-after: .. begin views-files
   :end-before: .. end views-files

Both levels' GDS, the top's merged with the tile's, the cells' and the banks',
are streamed without time stamps, so one layout always gives the same bytes
and two releases with equal masks can be compared by checksum. ``make
gds-repeat`` streams both levels a second time and requires equal bytes.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The kit has no -40 C view of the banks, so the fast corner
times them with their -55 C view, and figures of the top at that corner are
estimates.

Each mode has its own timing models and constraints. The plain constraint
files (``mce_top.func.sdc`` and the like) are exactly those that the sign-off
read, with the clock-tree flag set in the first line, and they need the
sign-off command's SDC helper. The copies named by a corner as well have the
reference pins of the port budgets named, need nothing else, and time every
port path as the plain ones do.

The kit's extraction rules are nominal, so the flow scales the wire
capacitance of both levels by corner (1.12 at slow, 0.88 at fast). The SPEF
files and the timing models of the tile and the top carry that scaling. The
sign-off extracts the same layouts again and scales them in the same way, and
the timing figures in these notes use the sign-off's extraction unless they
say otherwise.

``make signoff`` builds these views and then runs ``make handoff-check``. It
compares each level's timing models with its routed layout at a few ports of
every group, in each mode at slow and fast, measures the clock insertion
delays, reads the abstract back and compares the outline and pins of both
abstracts with release 1.0's. It does the same for the views of both ECO
builds against their own layouts. The check fails where a model differs from
its layout by more than 10 ps at a compared port, or has a check at a port
where the layout has none. The table gives the worst difference of each
model. The check also holds every model's clock tree path tables to its
layout in each mode at all three corners, as described under Clocks.

.. include:: integration_figures.rst
   :start-after: .. begin views-agreement
   :end-before: .. end views-agreement

The sign-off's DRC runs every rule of the kit except density, which is left
to the chip's own fill and checks (see Metal density). The banks are the
kit's own macros and are not checked inside, and the top's checks take the
tile as a black box that its own sign-off has passed. Beside the sign-off,
``make antenna`` runs a stricter antenna deck on both GDS (see Antennas).

.. include:: integration_figures.rst
   :start-after: .. begin checks
   :end-before: .. end checks

Outline and pins
----------------

Every signal pin sits on the north edge above the center column, and the
outline is given under Size. The table gives the pins of the abstract by
group, with their places measured from the south-west corner of the block in
R0.

.. include:: integration_figures.rst
   :start-after: .. begin outline-pins
   :end-before: .. end outline-pins

The block routes on every layer from Metal1 to TopMetal2, and the abstract
obstructs all seven over the core (the obstruction table below). The chip
must route nothing across the block. It should keep a placement halo of at
least 10 um around the outline, as the block does around its own macros, and
leave room north of the block for the signal wires and along the west and
east edges for the supply.

The supply pins are the block's own TopMetal2 straps. The banks' periphery and
array supplies both run from ``VDD``, so there is one supply pair.

.. include:: integration_figures.rst
   :start-after: .. begin outline-supply
   :end-before: .. end outline-supply

The chip's grid must meet every strap at both ends, at the west and east
extents in the table, because the block's IR-drop figures assume exactly that
feed. The last column gives how far the straps stay inside the outline, so
that a wide TopMetal2 line of the chip outside the outline keeps the kit's
5 um wide-line spacing (TM2.bR) to them.

Size
----

The tile's utilization is held to the specification's 58%, and the top's
channels between tiles to 30 um. The counts below are those of the sign-off,
and the utilization after placement and the channels come from the floorplan
check of the placed layouts.

.. include:: integration_figures.rst
   :start-after: .. begin size
   :end-before: .. end size

Clocks
------

The two clocks are asynchronous to each other in every mode, and every
crossing between them is inside the block. The block was closed with 0.26 ns
of setup uncertainty, 50 ps of hold uncertainty and 5% derates on cells and
wires, early and late, in every mode. In shift and capture both clocks run at
the tester's 25 MHz.

.. include:: integration_figures.rst
   :start-after: .. begin clocks-periods
   :end-before: .. end clocks-periods

The insertion delay runs from the clock edge at the block's clock pin, driven
by a sg13g2_buf_4 as the sign-off times it, to the clock pins of the
registers. ``scan_en`` opens every clock gate in shift without changing the
tree, so the modes share their insertion delays. The first table gives the arrival at
every register as the sign-off measured it, and the second the skew among
the registers behind the ports, which the sign-off holds to a limit of each
level and mode.

.. include:: integration_figures.rst
   :start-after: .. begin clocks-signoff
   :end-before: .. end clocks-signoff

The port budgets count from the mean arrival at the top's registers in the
first table. The chip's tree should therefore reach the block's clock pins
that much earlier than the chip's own registers that talk to the block. The
block's delay does not scale between corners exactly as the chip's tree will,
and what is left over at a corner is skew that the port budgets must absorb.
The banks are clocked ahead of their capture registers on purpose
(*Skowhegan-MCE plan*, Clocking and power).

The hand-off views rest on the flow's own extraction, which is scaled in the
same way but was made separately. ``make handoff-check`` reads the insertion
delay with them, as the midpoint between early and late arrival, and also
gives the bank clock pins and the tiles' registers as the top sees them. The
constraint copies named by a corner choose their reference pins from these
figures. The tile's registers are reached either through the tile's timing
model or through the routed tile alone added to the arrival at its clock pin,
and both are estimates.

Each timing model gives the chip's clock tree tool its insertion delay as
min and max clock tree path tables at the clock pins, indexed by the slew at
the pin. The tables start at the pin itself, so the chip's own driver, for
which the sign-off puts in a sg13g2_buf_4, is left to the chip's timing. They
carry no derate. The min table is the earliest delay from the pin to any
register or bank clock pin that the clock reaches, and the max table the
latest. At the top, a tile's registers count through the tile's own tables.
We leave the 5% derate out because the chip's tree tool balances its own
registers to ours at nominal delay, and the chip's timing then puts its own
OCV margin on the whole path, our part included. Tables with our derate in
them would count that margin twice and move the chip's balance point.

For example, the sign-off's driver gives the tile's ``clk`` pin a slew of
0.147 ns at slow. The tile's max table reads 1.478 ns there, and the latest
delay from the pin is 1.479 ns. Timed with the sign-off's driver and
derates, the latest arrival is 1.647 ns, of which 0.093 ns is the driver's
and 0.074 ns the derate's (run 034).

``make handoff-check`` holds the tables to the routed layout in every mode
at slow, typical and fast. It times each level from its clock pins without
the driving cells and without derates, sets the slew at the pin to each slew
index of the tables and to the slew of the sign-off's driver, and fails
where a min table lies above the earliest delay or a max table below the
latest. It allows 1 ps at an index and 5 ps at the driver's slew, because a
table runs straight between its indices while the delay bends. The largest
such shortfall is about 2 ps, in the tile's tables at typical (run 037, and
1.9 ps in run 034). ``make handoff-check-tree-fault`` runs the check on a copy
of the views in which the top's slow functional model has its max tables at
``clk`` 0.1 ns short, and passes only where the check fails on those tables
and on nothing else. The second table below gives the tables at the slew of
the sign-off's driver, with the derated delays from the pin beside them.

.. include:: integration_figures.rst
   :start-after: .. begin clocks-handoff
   :end-before: .. end clocks-handoff

Timing
------

The sign-off times each level in every mode at the three corners, with the
tiles as their timing models inside the top. The worst slack of each is below,
and then the path behind the worst setup at slow and the worst hold at fast.

.. include:: integration_figures.rst
   :start-after: .. begin timing
   :end-before: .. end timing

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

In shift and capture both resets must be held high, because under
``test_mode`` the synchronizers are bypassed and the pins reach the flops'
clear pins directly.

The compute reset's synchronizer output falls just after an edge, and the
flops that it clears change their outputs within that cycle. The paths from
there to every clock gate's enable and bank pin are timed, so that no gate
sees its enable change at the next edge. The sign-off's timer leaves the
arcs from a clear pin to the flop's output off, so ``make flat-timing`` turns
them on and times these paths from all four synchronizers in every mode at
slow and fast (the third table under Port timing). In the test modes the
resets are held and no such path exists. The flow repairs the same paths at
both levels, and the tile's timing views carry them at ``rst_n``, whose
budget is 3.0 ns. Nothing of this reaches the chip, since ``rst_n`` only
feeds the synchronizer inside the block.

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
   * - shift and capture
     - scan, all chains
     - ``scan_in``, ``scan_out``
     - own chain's
     - 0, 10.0
     - 0, 10.0
   * - shift and capture
     - other ports
     - as in functional mode
     -
     -
     -

Every input was closed with a sg13g2_buf_4 driving it and every output with a
20 fF load. A weaker driver or a heavier load must be timed again on the
netlist and SPEF.

A flat timing run that links the tiles' netlists into the top resolves the
plain constraints over every register. Because the clock reaches the tiles'
registers before the top's, the reference moves earlier and the inputs on
``clk`` lose hold. The top was closed with 0.15 ns of extra hold margin at the
registers behind those inputs to cover this. ``make flat-timing`` times the
routed levels flat in every mode at slow and fast, the second table gives
the worst slack of each port group, and the third the compute reset's paths
through the flops that it clears (see Resets).

.. include:: integration_figures.rst
   :start-after: .. begin flat
   :end-before: .. end flat

The reset pins have no budget against a clock. The constraints bound the wire
from ``rst_n`` to its synchronizer by one ``clk`` period and the wire from
``rst_reg_n`` by one ``clk_reg`` period, without a hold check. A Liberty setup
arc can only count from the clock pin, so the timing models show these two
inputs with arcs that are short by the clock latency of their synchronizers,
and the chip must time them against the bounds in the constraints instead.
``scan_en`` and ``test_mode`` are held at 0 in functional mode. In shift
``scan_en``, ``test_mode``, ``rst_n`` and ``rst_reg_n`` are all held at 1,
and in capture and at speed the same but ``scan_en``, which is held at 0.

Scan
----

Every flop of both levels is a scan flop, in 20 chains that each stay within
one clock domain. The scan shift check shifts through every chain on the
routed netlists and measures each at its length.

.. include:: integration_figures.rst
   :start-after: .. begin scan
   :end-before: .. end scan

The tiles' chains are not joined to the top's. The top wires each tile's three
chains straight from its own ``scan_in`` and ``scan_out`` pins to the tile's
ports, so the tester sees 20 separate chains, and tile t holds chains 3t to
3t + 2. The tiles are ``u_tile0`` (north-west), ``u_tile1`` (south-west),
``u_tile2`` (north-east) and ``u_tile3`` (south-east). Chains 12 to 19 are the
top's own, and chain 19 is its register port. A chip that joins chains must
keep chain 19 apart or shift both clocks from one source, because it shifts
on ``clk_reg``.

``test_mode`` stays high for the whole test and bypasses the reset
synchronizers. ``scan_en`` is high while the chains shift; it opens every
clock gate and holds the bank enables off. Between loading and unloading the
chains, ``scan_en`` falls for the capture pulse or the launch and capture
pair, in which each gate follows its functional enable. The tester pulses
``clk`` or ``clk_reg`` in a pattern, never both (see Test).

Power
-----

Both sets of figures below are at the typical corner (1.20 V, 25 C) and come
from zero-delay gate-level runs of the testbench, so glitches are not counted.
Full load is the sustained window of the workload run, four sweeps back to
back. Idle is the engine stopped between runs with both clocks running while
the host rewrites the threshold tables twice, as it does when it swaps
temperatures. The table gives both windows.

The project's idle-power check links the routed netlists of both levels flat,
with their clock trees and the flow's typical extraction, and prices both
windows. The sign-off prices full load only, on each level's layout with its
own typical extraction. The tile's timing model carries no power, so the
sign-off's top figure counts each tile at the figure of the tile's own run,
which takes the activity of ``u_tile0``.

.. include:: integration_figures.rst
   :start-after: .. begin power
   :end-before: .. end power

The idle ratio leaves the banks out, as the specification's limit asks. With
the engine stopped the banks draw leakage only. The sign-off's standard-cell
figures are higher than the check's, and nearly all of the difference lies in
the flops, for the reason given under Known weaknesses. The banks are priced
by the kit's typical-only models, so their figure and every sum that holds it
are estimates. Bank power discusses that figure.

Bank power
~~~~~~~~~~

The kit's datasheets give one "Total Typical Power" per corner, in uW/MHz,
which their unit line defines as 1e-12 J per toggle event, the Liberty's own
unit of internal power. They do not say which operation or which port it
counts (the kit's datasheet of RM_IHPSG13_2P_512x16_c2_bm_bist and that of
RM_IHPSG13_1P_512x64_c2_bm_bist, section Power Characteristics). The typical
Liberty answers it. At all three corners the figure equals the energy of one
rising edge of one port's clock with MEN, WEN and REN all high, which the
operation table calls a write-through:

.. list-table::
   :header-rows: 1

   * - energy per enabled clock edge, typical (pJ)
     - read
     - write
     - write-through
     - datasheet
   * - RM_IHPSG13_2P_512x16_c2_bm_bist, each port
     - 19.57
     - 23.47
     - 25.70
     - 25.70
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 68.90
     - 80.02
     - 91.42
     - 91.42

So the datasheet figure is the costliest access of one port. A clock edge
with MEN low costs nothing in the Liberty, and each port of the two-port
macro carries its own energy (its datasheet gives the same 25.70 as that of
the single-port 512x16 macro). Our wrappers never ask for a write-through at
full load. A spin bank's port A reads with MEN and REN on one enable and WEN
low, and its port B writes with MEN and WEN on one enable and REN low. A bond
bank has MEN and REN on its enable, and its WEN stays low through a sweep.

The power of a bank is then the clock rate times the sum over its ports of
the enable's duty times the energy of that port's operation. For a bond bank
at typical this is 117.6 MHz x 0.4694 x 68.90 pJ = 3.80 mW, so 22.83 mW for
all six. The duties are those of run 027, and the activity of the release
run (run 031) holds the same ones. The sign-off's power step
prices a clock state by multiplying the duties of its pins, as if MEN and
REN were unrelated signals. A bond bank then reads on 22% of cycles instead
of 47%. That rule reproduces the sign-off's bank figure to within the 0.52 mW
that the sign-off adds for the banks' data and address pins and output nets.

.. list-table::
   :header-rows: 1

   * - full load (mW)
     - sign-off, run 031
     - Liberty, enables tied (run 027's count)
     - datasheet figure per access
   * - bond banks 0 to 5, typical
     - 11.04
     - 22.83
     - 30.29
   * - spin banks 0, 3, 4 and 7, typical
     - 11.27
     - 14.10
     - 17.39
   * - spin banks 1, 2, 5 and 6, typical
     - 4.93
     - 9.78
     - 11.71
   * - 14 banks, typical (1.20 V, 25 C)
     - 27.25
     - 46.70
     - 59.38
   * - 14 banks, slow (1.08 V, 125 C)
     - not run
     - 38.02
     - 46.74
   * - 14 banks, fast (1.32 V, -55 C)
     - not run
     - 59.01
     - 70.69
   * - leakage of the 14 banks, typical / slow / fast
     - 0.004
     - 0.004 / 0.023 / 0.009
     - 0.004 / 0.023 / 0.009

The Liberty columns count clock energy only, and the leakage comes from the
Liberty and datasheet of each corner. ``flow/reports/bank_power.py`` prints
both tables from the kit's files and the sign-off's instance table.
All of them are estimates from the kit's models, which are scalar energies
with no dependence on data, mask or slew.

The board's cooling should be planned for 47.2 mW in the banks at typical
(estimate). This is the tied count of 46.70 mW plus the sign-off's 0.52 mW
of pin and output-net power and 4 uW of leakage. With it the whole design
draws 193.9 mW at full load (estimate, typical), so the sign-off's 173.93 mW
reads 20.0 mW (10.3%) low. The datasheet figure per access, 59.38 mW, is not
a planning figure, because it charges every read and write as a
write-through.

The duties are fixed by the sweep schedule and equal the plan's, so the
sustained sweep cannot raise them. The upper bound at this workload is the
fast corner, 59.0 mW of clock energy, or about 59.6 mW with the pin power
scaled by the square of the supply (estimate). Beyond the workload, every
port enabled on every cycle in its wrapper's operation gives 112.7 mW at the
fast corner (6 x 87.03 pJ + 8 x (24.53 + 29.97) pJ at 117.6 MHz), and the
macros' own ceiling, a write-through on every port at every cycle at the
datasheet's fast figure, is 134.3 mW. The standard cells were priced at
typical only, so there is no whole-design figure at the fast corner. Neither
the datasheet nor the Liberty splits the banks' power between ``VDD`` and
``VDDARRAY``.

IR drop
-------

The drops of the two levels add, so the specification's 3% per rail is shared
out equally between the tile and the top (*Skowhegan-MCE plan*, Floorplan).
The sign-off measures the static drop of each level at its full-load power,
and the top's analysis draws the currents of the tiles and banks as well as
its own. The top's figures rest on the banks' typical-only power and are
estimates.

.. include:: integration_figures.rst
   :start-after: .. begin ir
   :end-before: .. end ir

The tile is fed at its Metal5 supply pins and the top at both ends of every
TopMetal2 strap. Both analyses take the feed points as ideal supplies. The
top's feed points are generated from the routed layout, so its figures hold
only if the chip's grid meets every strap at both ends, and the chip's own
drop up to those points comes on top of them.

Spare cells, revision and ECOs
------------------------------

Since release 1.1 the block carries the means to mend a fault later in the
metal layers alone, so that the base-layer masks of the node chip are kept.
Both levels carry spare cell clusters, placed with the rest of the logic.
*Skowhegan-MCE plan*, section Spare cells, gives the mix and the rules. The
tile has one cluster at the centre of each cell of a 2 x 5 grid over its core,
with one flop a cluster. The top has one wherever its own registers gather,
and more in the banks' pin channels, with two flops a cluster. The floorplan
check measures how far each register lies from the nearest cluster.

.. include:: integration_figures.rst
   :start-after: .. begin spares
   :end-before: .. end spares

Spare inputs are tied low, outputs are open, and spare flops are held in reset
with their clocks tied and are in no scan chain.

CONFIG bits 23:16 read REVISION, the major release in the high nibble and the
minor in the low one: 0x18 in release 1.8, 0x15 in releases 1.6 and 1.7,
which share their masks, 0x14 in releases 1.4 and 1.5, which share theirs,
0x12 in releases 1.2 and 1.3, which share theirs too, 0x11 in release 1.1,
and 0 in release 1.0, which had no such field. The table of the release run above gives the value that the
testbench read. Every bit is wired to one of its own pair of tie cells
(``u_revision.u_high_N`` and ``u_revision.u_low_N``), placed side by side, so
an ECO sets a new code by moving short wires.

An ECO is a script on the routed database (``make eco``). It takes a patch to
the RTL, the testbench and the runs' settings in ``design.json`` from
``eco/``, synthesizes the patched copy, finds the logic that differs from the
routed netlist, maps it onto the nearest spares, reroutes only the nets whose
pins changed and writes the GDS, netlist, parasitics, abstract and timing
views again. It fails if the new abstract differs from release 1.0's in pins
or outline. It adds, removes and moves no cell, so the base layers (wells,
active, poly, implants and contacts) stay as they are. A change in the top can
touch Metal1 to Metal5, Via1 to Via4, and in principle TopVia1 to TopMetal2,
which the top also routes on. A change inside the tile touches Metal1 to
Metal5 and Via1 to Via4 only.

``make signoff`` runs two ECOs on the release and signs each off with the
base layers, pins, pin order and outline frozen. The rehearsal of the top
moves REVISION on by one and adds a one-cycle pulse on ``stat_done``. The
tile's example (``eco/tile_example.patch``) keeps the tile's root clock gate
open while an update is in its pipeline. Neither is part of a release. The
table compares each with the release that it was made on.

.. include:: integration_figures.rst
   :start-after: .. begin eco
   :end-before: .. end eco

After an ECO the chip's owner receives the views of the changed level again:
the merged GDS, whose base layers are those of the release it mends, the
netlists plain and with supplies (the spares in use now appear connected),
SPEF and the timing models of every mode at each corner, the registers to
mask on the tester (``LEVEL.masks.txt``, traced again on the ECO's netlist),
the constraints if they changed, and the list of changed masks from the ECO's
layer report. The
abstract must compare equal to the release it replaces, and the sign-off
report of the ECO, with its frozen checks, comes with the views. The new
REVISION value tells the parts apart on the board.

An ECO writes its level's shift and capture models beside the functional ones,
with the scripts of ``make handoff`` and one corner a session, and the top's
ECO reads the test-mode models of the released tiles. ``make handoff-check``
then holds each ECO build named in ``HANDOFF_ECO_DIRS`` to its own layout,
under the released constraints, which an ECO leaves as they are. ``make
signoff`` names both ECO folders (see Views for the agreement). Without them
the check covers the release alone and says so, and a named folder without
finished views fails it. An ECO can move a port's timing, as the last row of
the table shows, so only the ECO's own views are right for the level that it
changes.

Antennas
--------

The block is clean against the kit's antenna rules in its GDS. Its abstract
gives each pin's gate area and the metal behind it, so the chip's router can
judge the nets that it brings to the pins. Two kinds of net need care inside
the block. A net from the top into a tile is judged by the top's router
through the tile's abstract, so each tile input has a diode beside the first
gate it drives. A bank input pin carries the macro's own metal (the spin
bank's address pins 65 times their gate area on Metal2), which the router
leaves out, so the top places a diode beside each bank input whose net spans
more than 50 um.

Beside the sign-off's check of the database, ``make antenna`` runs a stricter
form of the kit's antenna deck on the tile's GDS and on the merged top's (see
Views for its result). In it a diffusion protects a gate only from the metal
on which it joins the net, so it also sees a tile input whose only diffusion
is the top's driver, reached on a high metal. Its fault case first removes
every port diode of the tile from a copy of the merged top and counts the
inputs that go over the kit's limit of 200. It then removes the diode of the
worst of them alone, and the deck must fail on that net.

.. include:: integration_figures.rst
   :start-after: .. begin antenna
   :end-before: .. end antenna

Metal density
-------------

The top's GDS holds less metal than the kit's density rules ask for, so the
chip's fill must add to every layer. ``make metal-density`` measures the
top's merged GDS, tiles and banks included. The global minimum and maximum
come from the kit's rules (M1.j to M5.j, TM1.c and TM2.c; M1.k to M5.k, TM1.d
and TM2.d), and the windows of MFil.h and MFil.k apply to Metal1 to Metal5.

.. include:: integration_figures.rst
   :start-after: .. begin density
   :end-before: .. end density

Scan shift and capture timing
-----------------------------

Both levels have timing models for shift and for capture beside the
functional ones, and the chip closes its test timing at 25 MHz with them.
``make handoff`` writes them from the routed layouts in the same way as the
functional models, one corner a session and from constraints without their
driving cells, but under each mode's own constraints
(``constraints/mce_top.shift.sdc``, ``constraints/mce_top.capture.sdc`` and
the tile's pair). The top's models of a test mode are written with the tiles
as their models of the same mode.

For its own test timing the chip loads ``mce_top_MODE_CORNER.lib`` with that
corner's libraries alone in the session, and holds the pins as the block's
constraints of that mode do: ``test_mode``, ``rst_n`` and ``rst_reg_n`` at 1,
and ``scan_en`` at 1 in shift and at 0 in capture and at speed. The models have no arcs at
the pins that their mode holds. To time the block from its netlist instead,
read ``mce_top.v`` with the corner's SPEF, the tiles' models of the mode and
``mce_top.MODE.CORNER.sdc``.

A Liberty arc carries no period, and the scan flops check their data and
scan inputs whatever ``scan_en`` is, so a test-mode model differs from the
functional one only at the pins that its mode holds. At the ports that the
modes share, ``make handoff-check`` gives the same figures in each. What
makes the test modes different is the constraints.

Both ``clk`` and ``clk_reg`` run at 40 ns in shift and capture, each from its
own tester source. In shift they stay asynchronous. Chains 0 to 18 shift on
``clk`` and chain 19 on ``clk_reg``, so no chain crosses between them. A
capture cycle pulses one clock only, so a path between the two clocks is
launched by the other clock's last shift edge and taken at least one tester
period later. The capture constraints bound each such path by half the period
and leave the other half to the difference between the two trees, with no
hold check. The tester must therefore never pulse both clocks in one capture
cycle. The uncertainty (0.26 ns for setup, 50 ps for hold) and the 5% derates
are those of the functional mode. The insertion delays are the functional
ones (see Clocks), and the top's figures at fast are estimates here too,
because the banks are timed with their -55 C view.

Every scan port has the test budget given under Port timing, 10.0 ns outside
at most and 0 at least, counted from the mean arrival at the top's registers
on the chain's own clock. The block keeps 40 - 0.26 - 10 = 29.74 ns of each
period for its side. The scan inputs stay timed in capture, since a scan
flop checks its scan input whatever ``scan_en`` is.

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

``make handoff-check`` times each scan port on each test-mode model that it
compares and on the routed layout at slow and fast, with every port at zero
delay from the clock edge at the block's clock pin, and the two must agree
(see Views). The table gives the worst of the ports compared in each group,
read from the models. Setup and hold are how long before and after that edge a scan input
must be stable, and a negative setup means the input may arrive after the
edge. The output columns give the latest and the earliest change of a scan
output after the edge. The last column is the earliest change less the mean
arrival at the level's registers on the chain's clock, so it says how soon
after the block's reference register sees the edge an output can change. The
row of the tile alone gives the tile's own ports, which the top's chains pass
through.

.. include:: integration_figures.rst
   :start-after: .. begin test-ports
   :end-before: .. end test-ports

No pattern sets what a bank drives at the capture edge, so every register
whose data input a bank output reaches captures an unknown value after a
capture pulse on ``clk``. The hand-off lists those registers in
``mce_top.masks.txt`` (see Masks and coverage), and the tester must mask them
in the unload that follows. Each level's ``capture.txt`` also gives how late a change of
``scan_en`` at the block's pin reaches the pins it drives at slow, which the
tester must allow between moving ``scan_en`` and the next clock edge.

.. include:: integration_figures.rst
   :start-after: .. begin test-capture
   :end-before: .. end test-capture

Setup has plenty of room at 40 ns. The sign-off's worst slack of each mode is
under Timing, and the flat timing's at the scan ports under Port timing.

Hold is the part to watch, at the fast corner and wherever a chain crosses a
boundary. Inside the block the tiles' chains cross into the top at the
tiles' pins. The top's sign-off times those crossings with the tiles' models,
and the flat timing links the tiles' netlists.

At the chip's boundary the budgets hold if the chip clocks the register that
drives a scan input no earlier than the block's reference register, and the
register that captures a scan output no later. Any time by which the chip's
tree misses that comes off the margins. For example, a chip register that
drives a scan input and is clocked a little ahead of the block's reference
takes that lead from the input's hold margin in the flat timing, and misses
once the lead is larger than the margin. On the output side, the last column
of the table is how long an output holds after the reference register sees
the edge, so the register that captures an output with a small figure there
should sit early on the chip's tree. A chip that joins chain 19 to a chain on
``clk`` must shift both clocks from one source and put a lockup latch at the
join, because the views time the two clocks as asynchronous.

``make handoff-check-shift-fault`` swaps models in a copy of the release:
the tile's fast shift model for its functional one and the top's fast shift
model for its slow one. The views check must then fail on those two models
and on no other. Each ECO build gets the same with its fast shift model
swapped for the released functional one.
``make handoff-check-capture-fault`` does the same with the tile's fast
capture model swapped for its slow one and the top's slow capture model for
its slow functional one. A tile's shift model would not serve there, because
the tile's ports have the same arcs in both test modes.

.. include:: integration_figures.rst
   :start-after: .. begin test-faults
   :end-before: .. end test-faults

Test
----

The block is tested by full scan with stuck-at patterns and with at-speed
(launch-off-capture) patterns. A stuck-at pattern loads the chains, gives
one capture pulse at the tester's rate and unloads them while the next
pattern loads. An at-speed pattern gives a launch and a capture pulse at
the functional period in place of the one capture pulse. ``test_mode`` is
high and both resets are released for the whole test, and the tester's
clock is 25 MHz (40 ns). Since release 1.6 ``scan_en`` opens every clock
gate while the chains shift, and in capture and at speed each gate follows
its functional enable, as in operation.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - pin
     - functional
     - load and unload
     - capture
     - at-speed capture
   * - ``test_mode``
     - 0
     - 1
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
     - 0
   * - ``rst_n``, ``rst_reg_n``
     - as the chip drives them
     - 1
     - 1
     - 1
   * - ``clk``, ``clk_reg``
     - 117.6 and 50 MHz
     - both at 25 MHz, at least 901 pulses
     - one pulse on ``clk`` or on ``clk_reg``, the other held low
     - two pulses on ``clk`` 8.5 ns apart or on ``clk_reg`` 20 ns apart,
       the other held low
   * - other inputs
     - operating
     - any value
     - the pattern's values, within the test budgets
     - the pattern's values, within the functional budgets
   * - outputs
     - operating
     - not compared
     - compared after the pulse, less the masks below
     - compared after the capture pulse, less the masks below

The procedure of one pattern:

#. With ``scan_en`` high, shift both clocks until the longest chain (901
   flops) is loaded.
#. Lower ``scan_en`` in a cycle without a pulse, at least 20 ns after the
   last shift edge and at least one tester period before the next pulse.
#. Give one pulse on ``clk`` or on ``clk_reg`` for a stuck-at pattern, or
   a launch and a capture pulse on one of them at its functional period for
   an at-speed pattern. Never pulse both clocks in one pattern: the register
   port's crossings from ``clk_reg`` into ``clk`` miss hold by up to 1.73 ns
   when both clocks share an edge.
#. Raise ``scan_en`` in the same way, at least 20 ns after the last pulse
   and at least one tester period before the first unload pulse, and unload
   while loading the next pattern.

``scan_en`` races a clock edge if it changes on one, so it changes only in
a cycle without a pulse. ``make scan-enable`` holds every scan enable, gate
test enable and bank enable of the flat routed design to that rule at slow
and fast. Its latest arrival at slow is 6.34 ns (at a tile's gate, through
both levels' trees) and its earliest at fast 0.91 ns, which leaves +34.24 ns
of setup and +19.74 ns of hold (run 037). Changed on the edge itself it
misses hold by up to 0.256 ns, which ``make scan-enable-fault`` shows.
Each level's ``capture.txt`` and ``atspeed.txt`` in the hand-off give the
arrivals at that level alone.

The resets must stay high. Under ``test_mode`` they bypass their
synchronizers and reach every clear pin directly, so a low level clears the
chains. Faults of the clear network are not observed by these patterns.

At-speed patterns
~~~~~~~~~~~~~~~~~

The block has no clock controller of its own. The node chip's controller
must pass the tester's clock while ``scan_en`` is high, take from the tester
whether a pattern is a stuck-at or an at-speed one and which clock it
pulses, and for an at-speed pattern give exactly two pulses of its
functional clock after ``scan_en`` has fallen, without a glitch or a short
pulse, with the other clock held low. Its jitter must stay within the
functional uncertainty (0.26 ns setup, 50 ps hold), which the block's
budgets already hold.

The at-speed constraints (``mce_top.atspeed.sdc`` and the tile's) are the
functional ones with ``test_mode`` at 1, ``scan_en`` at 0 and both resets
held. The port budgets are the functional ones, the scan ports keep a
quarter of the functional period, and the crossings keep the functional
bound of one compute period, without hold checks. The hand-off has timing
models of the mode for each level at slow, typical and fast
(``mce_top_atspeed_slow.lib`` and so on) and the constraints plain and with
the reference pins named at each corner. The models have no arcs at the pins
that the mode holds, and the top's models take the tiles' at-speed models.
Because the gates follow their enables exactly as in operation and the resets
are held, the at-speed slacks equal the functional ones at every corner (see
Timing).

``make handoff-check`` compares the at-speed models of both levels and of
both ECO builds with their routed layouts at slow and fast.
``make handoff-check-atspeed-fault`` swaps the tile's fast at-speed model for
its slow one and the top's slow at-speed model for its slow functional one,
which differ at the reset pins, and the check must then fail on those two
models and on no other. A capture model would not serve as the wrong one,
because the capture and at-speed modes hold the same pins and a Liberty arc
carries no period, so their models agree at every compared port. ``make
flat-timing`` times the mode flat with setup at slow and hold at slow and
fast.

.. include:: integration_figures.rst
   :start-after: .. begin test-atspeed
   :end-before: .. end test-atspeed

Masks and coverage
~~~~~~~~~~~~~~~~~~

The banks are not on the chains, so their outputs are unknown throughout a
pattern, and so is every flop off the chains (the spare flops, which the
release leaves without a load). At each edge a register of the pulsed clock
takes an unknown when one of those, or a register that already holds one,
reaches its data input or the enable of a clock gate that clocks it. The
hand-off traces this on the flat netlists, through the tiles' pins and out
again, and lists every register to mask by its instance name in
``mce_top.masks.txt`` (and ``mce_tile.masks.txt``, which is empty). Each
line there is one register of one list, by the kind of pattern (``capture``
for one pulse, ``atspeed`` for a launch and capture pair) and the pulsed
clock, and a ``pattern`` line states the length of every list, so an empty
list is stated rather than left out. The capture and at-speed reports
(``mce_top.capture.txt``, ``mce_top.atspeed.txt``) give the same registers
by group, with the rule.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - pattern
     - registers to mask
     - list
   * - stuck-at, pulse on ``clk``
     - 512: 384 bond capture slices (``u_feeder.g_bond[d].g_slice[s]``) and
       128 spin capture registers (``u_feeder.g_spin[b].capture_q``)
     - ``capture clk``
   * - at speed, on ``clk``
     - 1,088: those 512, the 512 haul registers behind them and the 64 bits
       of ``u_feeder.hr_data``
     - ``atspeed clk``
   * - either, on ``clk_reg``
     - none
     - ``capture clk_reg``, ``atspeed clk_reg``

No tile register needs a mask. A register behind a gate that the pattern
keeps closed keeps its loaded value, so a pattern generator that simulates
the gates may unmask it; the lists are the structural bound. The banks are
clocked as the loaded state decides, so a pattern may write them, and their
contents belong to no pattern. After a pulse on one clock the other
domain's registers are unchanged and unload as loaded.

The lists are checked in simulation by ``make capture-masks``, which runs
the procedure above in four states and without delays on the routed netlists
of both levels. Each random load is shifted in through every chain with
``scan_en`` and ``test_mode`` high, the inputs take random known values, and
one of four patterns follows: a capture pulse on ``clk``, a launch and capture
pair on ``clk``, and the same two on ``clk_reg``. The chains are unloaded
while the next load shifts in, and each unknown bit is named by its place in
its chain. Every unknown must be in the list of its pattern in the level's
``masks.txt``. The check fails on an unknown that no list holds, on a list
that is missing or malformed, on a load or unload that differs from the flops
and on a simulation that does not finish.

The banks are modeled with every output unknown at all times
(``tests/capture_masks/bank_unknown.v``). The kit's behavioural models read
unknown only from a word that was never written, and once a capture has
written a word they return known data, which no pattern can rely on. With
those models (``CAPTURE_MASKS_BANK_MODEL=kit``) the same 4,000 loads left
114.4 registers unknown in a mean capture pattern and 248.3 in a mean
at-speed one, and the capture figure fell from 179 in the first quarter of
the run to 58 in the last as the banks filled (run 034). A flop off the
chains that drives a load, such as the spare flop of the rehearsed ECO, has
its output forced unknown through the pulses. The tile runs alone, with no
banks. Over 4,000 loads of the top (1,000 of each pattern) and 400 of the
tile, run 037 gave:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - pattern
     - listed
     - unknown in any load
     - most unknown in one load
     - mean unknown in one load
   * - top, capture on ``clk``
     - 512
     - 512
     - 496
     - 254.8
   * - top, at speed on ``clk``
     - 1,088
     - 1,088
     - 1,024
     - 625.8
   * - top, either on ``clk_reg``
     - 0
     - 0
     - 0
     - 0
   * - tile, either on ``clk``
     - 0
     - 0
     - 0
     - 0

Every listed register came out unknown in some load, so the lists hold no
register that could never need a mask. A single pattern still leaves about
half of its list known (254.8 of 512 and 625.8 of 1,088 on average), because
a register behind a gate that the load keeps closed holds its loaded value.
That half is the coverage that a tester without gate simulation gives up.

The loads opened 1,210 of the 1,211 clock gates, the last of them first in
load 1,901. ``u_control.u_count_gate`` never did. Like ``u_base_gate`` and
``u_sweeps_gate`` beside it, it opens only on a write to one register
address (HOST_COUNT, HOST_BASE or SWEEPS), which a random state sets about
once in 4,096 pulses (``acc_valid`` and ``acc_we`` high and all ten address
bits). In run 034, on release 1.7's chains, 4,000 loads left the other
two closed and opened this one. The registers behind them take the
register port's write data, which no bank output reaches. No gate's enable
was unknown at any pulse, which agrees with the trace's finding that no bank
output reaches a gate's enable. The check of the top took 282 s on one
thread and the tile's 14 s.

``make eco`` traces the lists again on the ECO's routed netlist and writes
them with its views. A spare flop that the ECO takes is on no chain, so it
stays an unknown source until a later release stitches it in, and the check
holds its output unknown through the pulses. In the rehearsed top ECO the
spare ``spare18_dff_1`` delays ``done`` into ``stat_done``. With the
release's lists the check fails there, since ``u_control.stat_done`` comes
out unknown in 516 of 1,000 capture patterns and 613 of 1,000 at-speed ones
on ``clk``. The ECO's own lists hold it (513 and 1,089 registers), and the
check passes on them, as it does on the tile's example, which takes no flop
and keeps empty lists (run 034).

``make capture-masks-fault-left-out`` leaves the register that unloads
unknown most often out of the at-speed list (in run 037
``u_feeder.g_spin[5].capture_q[0]``, unknown in 766 of 1,000 loads), and
``make capture-masks-fault-clock`` gives the empty at-speed list of
``clk_reg`` for the at-speed pattern on ``clk``. The check fails on both,
with one unknown outside the lists and with 1,088.

With the gates following their enables, a wrong enable loads or holds the
registers behind its gate wrongly, which a pattern sees when their data
differs from their loaded value. The logic that feeds only the enables is
423 cells with 4,770 stuck-at sites in the whole design (run 033, a
structural count with ``flow/reports/clock_gate_enables.py``; no pattern
generator has been run). Still not observed: the clear network, ``test_mode``
with its buffers and the bypass multiplexers' select legs, since both stay
fixed through the test. A chip that counts coverage over the block should
count those as untestable.

A capture pulse on ``clk`` takes 0.787 nJ of standard-cell energy on average
and 1.234 nJ at worst over 40 random loads, against 1.072 nJ for a full-load
cycle, and a launch and capture pair 1.485 nJ on average and 1.980 nJ at
worst, against 2.144 nJ for two full-load cycles (typical, ``make
capture-power``, run 037). That check counts a gate as open in a pulse only
where its output rose, and fails wherever this differs from what the gate's
latched enable and the gate above it allow. At most 1,084 of the 1,211 gates
pulsed in one capture pulse. With release 1.5's open gates a capture pulse
took 1.600 nJ (run 033).

An at-speed pair costs no more than two full-load cycles, but its pulses
are 8.5 ns apart, so the static drop follows the costlier pulse alone. A
level's drop follows its own current, so each level's worst window is held
against that level's own full-load cycle. A capture pulse costs at most 1.22
full-load cycles of a tile and 1.64 of the top's own cells (run 037). With
every gate open, as in release 1.5, the figures were 1.42 and 2.36 (run
035). Scaled by these from the full-load drops under IR drop, a pulse would
drop the supply by at most 0.075% in a tile and 0.43% at the top, and
0.087% and 0.62% with every gate open, against 1.5% each. These are scaled
figures, not analyzed, and they leave out the banks, whose energy in a pulse
(0.79 nJ on average, up to 1.78 nJ, run 037) is higher than in a full-load
cycle (0.23 nJ, priced by the same timer from the idle check's full-load
window), because a loaded state can enable every port. No dynamic drop
analysis was run for a capture or launch edge.

The timing of the test modes at the block's pins is under Scan shift and
capture timing.

Known weaknesses
----------------

The points below are known limits of release 1.8. None of them is a missed
target. Each names the runs that its figures come from.

Timing and layout
~~~~~~~~~~~~~~~~~

* The top's worst setup path at slow runs from the host stream's read
  pointer to ``host_out_data`` (+1.060 ns, run 037), and in release 1.7 it
  ran from a bond capture register to ``u_feeder.hr_data`` (+1.099 ns, run
  033). The paths across the center column follow placement: the first
  layout of release 1.6 read +0.353 ns on the path from the host stream's
  valid register to bond bank 5's data pin gate, which +0.844 ns had been in
  run 031, until repair at global route kept 0.4 ns in hand (run 032). In
  release 1.2 a path of that kind read +0.597 ns in the release build and
  +0.728 and +1.265 ns in two builds that moved only the placement (run 021).
* The tile's utilization (58.4% with spares, against release 1.0's 58.5%)
  rests on its smaller clock tree, whose 244 byte gates take nearly the area
  that its buffers gave up (runs 026 and 029), and on the smallest buffers
  at the leaves of its ``scan_en`` tree (run 032). The repairs of the clear
  paths and the kept ``run`` buffer added 1,079 um2 (run 036).
* ``make flat-timing`` holds the compute reset's paths through the clear
  pins to the clock gates' enables and the bank pins, as the interface
  promises, and no other end. The flow repairs the paths to every register
  as well, but no check holds those, since a register that captures a
  cleared output in that cycle is cleared itself or holds a value that the
  reset leaves undefined. The check runs on the release's layouts. An ECO
  build is held to these paths only by its own stages' timing, which makes
  ``make eco`` fail on a new violation, at its level alone (runs 036 and
  037).
* The top's 685 diodes at the banks' inputs follow a rule of thumb (a net
  that spans more than 50 um) rather than a ratio, because the router's
  antenna check leaves out the banks' own pin metal that the sign-off counts
  (run 022). The sign-off and the strict deck both pass them.

Power figures
~~~~~~~~~~~~~

* The sign-off's timer prices the clock pin of a scan flop at about twice
  the rate of the idle-power check (run 011), which accounts for the gap
  between the two standard-cell figures under Power. The idle ratio comes
  from the check alone: 2.9% (3.65 of 126.10 mW, run 037).
* The sign-off prices the banks at 27.25 mW, because it takes each port's
  tied enables as unrelated signals. Counted as the one net that they are,
  the kit's typical Liberty gives 46.70 mW, so the whole design draws about
  193.9 mW at full load (estimate, runs 027 and 031). Bank power gives the
  planning figure of 47.2 mW and the datasheet's 59.38 mW beside it.
* The whole design's 174.64 mW (run 037) is 0.50 mW above release 1.7's
  174.14 mW and 1.36 mW under release 1.4's power goal of 176 mW. The top's
  tree alone moved by up to 0.9 mW with the tile's outline and pins (run
  028).
* The tile's lanes still load their bonds at every update, although a row's
  bonds are the same for both replicas. Holding them would save about
  0.9 mW in all, but the tile would then rely on a rule about its inputs
  that its pins do not have (run 027).

Scan test
~~~~~~~~~

* The coverage figures are structural counts of the netlists: no pattern
  generator or fault simulator has been run on the design. The clear
  network and ``test_mode`` with its buffers stay fixed through the test, so
  no pattern observes them (run 032).
* The tester must pulse ``clk`` and ``clk_reg`` in separate patterns.
  Pulsed together, the register port's 44 crossings into ``clk`` miss hold
  by up to 1.727 ns at slow (run 030).
* The block has no clock controller. The node chip's must give the launch
  and capture pulses at the functional period and choose the pattern type
  and clock (see Test), and no test of ours covers it.
* ``make capture-masks`` simulates without delays, so it shows what the
  logic takes at each edge and not a race against one.
* The mask lists are traced from the netlists and bound every pattern, so a
  register behind a gate that a pattern keeps closed is masked all the same.
  About half of each list stays known in a single pattern (see Test).
* No load of the capture power check opened every clock gate, and 25 of the
  1,211 gates never pulsed in its 50 random loads (32 in run 034), among
  them gates that only a register or configuration write opens, so a
  pattern can cost somewhat more than its worst figure (run 037). The mask
  check's 4,000 loads opened all but one (see Test).
* A capture pulse and a launch and capture pair have no dynamic drop
  analysis. Their energy is measured and their static drop is scaled from the
  full-load run by each level's worst pulse, without the banks, whose
  energy in a pulse can be about eight times that of a full-load cycle (see
  Test).
* The views check cannot tell a capture model from an at-speed model,
  because both modes hold the same pins and a Liberty arc has no period. Only
  the library name in each file tells them apart, so the at-speed fault is a
  functional model in place of the at-speed one (run 032).
* The tile's ``test_mode`` pin has no load since release 1.6, and stays only
  so that the pins equal release 1.0's.

Testbench and checks
~~~~~~~~~~~~~~~~~~~~

* Three mutants of the top have survived the testbench since release 1.0,
  and two of the tile since release 1.4, both of which hold its root gate
  open. No port shows them, so the project's own checks ``clock-stop`` and
  ``regport-mutants`` cover them instead (runs 010, 023 and 031, *Design
  review*, M1 to M3). The tile's mutants are caught 29 of 30, against 30 in
  run 025.
* The testbench accepts a register read's value from either cycle of the
  specified window, but a zero-delay simulation only ever shows the first.
  It does not time by a read the two cycles of XFER in a transfer of no
  beats, the rise of BUSY or the steps of SWEEP_COUNT, so the cycle in
  which a write acts is given by the interface but not checked by a test.
* The idle-power check has a fault test that holds every clock gate open,
  gives each gate's flops its enable through an added multiplexer and must
  see the check fail. On the routed netlists, as ``make signoff`` runs it,
  the ratio reads 45.7% (72.50 of 158.69 mW, run 037). The added cells and
  their nets have no wires in the extraction, and the flops' former data
  nets still carry their D pins' wire there, so that figure is an estimate.
* ``make antenna-fault`` runs the strict deck twice on the top, about 17
  minutes each on one core (34 min in all in run 031), because the input
  that it faults is chosen by the deck's own ratios on a copy without any
  port diode (run 024).

ECO stage
~~~~~~~~~

* The ECO's route rips up every net that it touches in full, so a spare flop
  joined to a clock or reset net reroutes that net end to end. That is why
  the rehearsal changes Metal4 and Metal5 as well as the lower layers (the
  masks in the ECO table, runs 016 and 029).
* A spare flop taken by an ECO is clocked from the nearest net of its clock
  that has room for one more load under the kit's fanout limit of eight. That
  net need not be balanced with the flop's neighbours. In the rehearsal it
  is clocked ahead of every other register of the top, which shows as the
  larger clock skew of the ECO in the table (runs 016 and 029). The ECO's
  sign-off times it.
* The ECO finds changed logic by random signatures, which stand for
  equality without proving it. The sign-off's equivalence and rtl checks on
  the result are the proof (runs 016 and 029).
* The tile's ECO example wires a spare multiplexer into the root gate's
  enable, on the net of the ``run`` pin's input buffer, and signs off at
  +0.429 ns setup at slow against the tile's own +0.425 ns (run 037). In
  release 1.7 it kept only +0.079 ns, because the repairs had sized that
  buffer ``sg13g2_buf_1`` for its small load, and in the ECO it drove
  106 fF of new wire to the spare cluster in 0.56 ns (runs 032 and 033). The
  ``run`` buffer now keeps its ``sg13g2_buf_4`` (run 036). The tile's other
  input buffers are still sized by the repairs, and the root gate's clock
  pin sits at the root, 1.5 ns ahead of the registers' mean arrival that
  the port budgets count from, so an ECO that hangs a spare on another
  input's net near a gate's enable can lose 0.3 to 0.5 ns there. It should
  take its spare from the cluster nearest the gate and check the slack at
  the ECO's routing before anything else.
