Skowhegan-MCE plan
==================

Skowhegan-MCE is the Monte Carlo engine of the statistical-physics node ASIC.
It runs heat-bath sweeps of a 32x32x32 Ising spin glass with periodic
boundaries and +/-1 couplings, two replicas interleaved cycle by cycle, at
117.6 MHz (8.5 ns) on IHP SG13G2. It is hardened in two levels: ``mce_tile``,
the update tile, placed four times, and ``mce_top``, which holds the 14 SRAM
banks, the feeders, the neighbor network, control and the four tiles. The
ports and registers are in the interface document.

Lattice and banks
-----------------

A site is (x, y, z), each 0 to 31, and its color is (x + y + z) mod 2. A spin
is one bit (1 = +1) and a coupling is one bit (1 = -1).

Spin bank b (``u_spin_bank0`` to ``u_spin_bank7``, two-port 512x16) holds the
planes z with z mod 8 = b. A spin word holds the 16 sites of one color in one
row (y, z) of one replica.

.. list-table::
   :header-rows: 1

   * - item
     - spin bank
     - bond bank
   * - bank
     - z mod 8
     - direction d: x+, x-, y+, y-, z+, z- (0 to 5)
   * - address
     - {replica, color, z[4:3], y}
     - {color, g, y}, g = z[4:2]
   * - bit
     - i, the site with x = 2i + ((color + y + z) mod 2)
     - 16 t + i, where t = z[1:0] and x as for spins

Bond bank d holds, for every site, its coupling to the neighbor in direction
d. Each coupling is therefore stored twice, once from each end, and the host
loads both copies. The engine uses the copy stored with the site that it
updates.

Update rule
-----------

A site of color c has its six neighbors in words of color 1 - c. With
p = (c + y + z) mod 2:

.. list-table::
   :header-rows: 1

   * - direction
     - word
     - bit for lane i
   * - x+
     - row (y, z)
     - i if p = 0, else (i + 1) mod 16
   * - x-
     - row (y, z)
     - (i - 1) mod 16 if p = 0, else i
   * - y+, y-
     - row ((y +/- 1) mod 32, z)
     - i
   * - z+, z-
     - row (y, (z +/- 1) mod 32)
     - i

For each direction the term is satisfied when spin XOR bond is 1, which is a
product J s of +1. The count k of satisfied terms (0 to 6) gives the local
field h = 2k - 6. The site's replica r selects threshold T[r][k], and the new
spin is 1 exactly when the site's random word is below T[r][k], compared as
unsigned 32-bit numbers. T = 0 always gives -1 and T = 0xFFFFFFFF gives +1
except for the random word 0xFFFFFFFF.

Generator
---------

Each tile has a lagged-Fibonacci generator of 32-bit words,

    x[n] = (x[n-24] + x[n-55]) mod 2^32 XOR x[n-61].

Its state is the 61 newest words, held as SEED words 0 (oldest, x[n-61]) to 60
(newest, x[n-1]). Each update of the tile makes LANES new words at once, since
every tap lies at least 24 words back: lane i gets x[n+i], for i = 0 to
LANES - 1, and the state then moves on by LANES words. The generator moves only
on updates, never on idle cycles, pre-read cycles or configuration writes.

Seeding writes state word j of tile t directly (SEED register 0x100 + 64t + j).
With words 0 to 60 written as s[0] to s[60], the first update of the tile
compares lane i with x[61 + i] computed from x[0..60] = s[0..60]. A seed in
which every word is even gives only even words, so at least one word should be
odd. START does not reseed: a run carries on from the state the previous run
left.

Sweep order and schedule
------------------------

A sweep updates color 0 and then color 1. Within a color it takes groups g = 0
to 7; within a group, rows y = 0 to 31 of the planes z = 4g + t, one plane for
each tile t; and at each row, replica 0 and then replica 1 on consecutive
cycles. This order sets the sequence of updates of each tile and so the random
word that each site gets. The reference model follows it.

The sequencer issues one slot per cycle. A group starts with four pre-read
slots and then has 64 update slots (at 16 lanes):

.. list-table::
   :header-rows: 1

   * - cycle in group
     - slot
     - spin reads (replica r, color 1 - c)
   * - 0, 1
     - pre-read r = 0, 1
     - row 31 of planes 4g to 4g + 3
   * - 2, 3
     - pre-read r = 0, 1
     - row 0 of planes 4g to 4g + 3
   * - 4 + 2y + r
     - update (y, r)
     - row (y + 1) mod 32 of planes 4g to 4g + 3, and row y of planes
       (4g - 1) mod 32 and (4g + 4) mod 32

Plane 4g + t lives in bank 4 (g mod 2) + t, plane 4g - 1 in bank 7 or 3 and
plane 4g + 4 in bank 4 or 0, so the six reads of an update always hit six
different banks. The sequencer asks for the bond words of row y (address {c,
g, y} in all six bond banks) once, in the cycle before update (y, 0), and
they serve both replicas.

The row windows keep, for each replica and each of the four planes, the two
rows read before the current one (rows y - 1 and y at update y), 256 flops in
all. An update therefore reads only its new row and the two edge planes.

At 8 lanes each update slot takes two cycles, half 0 (bits 7:0) and half 1
(bits 15:8), so the order at a row is (r 0, half 0), (r 0, half 1), (r 1, half
0), (r 1, half 1). Reads happen in half 0 and the windows move after half 1.
Each half writes back its eight bits under the bank's bit mask.

Sweep length

=========  ==========================  ============  =====
lanes      update cycles               group starts  total
=========  ==========================  ============  =====
16         2 colors x 8 x 32 x 2        16 x 4        1,088
8          2 colors x 8 x 32 x 4        16 x 4        2,112
=========  ==========================  ============  =====

The bounds are 1,152 and 2,304 cycles. Sweeps follow each other with no gap,
and a run ends with the drain of the pipeline. At 16 lanes ``stat_busy`` is
sampled high at exactly 1,088 N + 11 rising edges of ``clk`` for a run of N
sweeps, and at 8 lanes at 2,112 N + 11.

Pipeline
--------

Edges are counted from the edge at which a slot's bank address is registered.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - where
   * - -1
     - slot registered in the sequencer; bond read request registered
     - north of the band
   * - 0
     - bank address and enables registered
     - beside the bank pins
   * - 1
     - bank clocks the read
     - bank
   * - 2
     - read data registered (6.4 ns access at slow)
     - beside the bank
   * - 3
     - haul register
     - network band
   * - 4
     - row windows, x rotation, plane selection; operand registers of each tile
     - network band, at the tile's end
   * - 5
     - operands registered
     - tile, at its pin edge
   * - 6
     - satisfied-term count k registered
     - tile
   * - 7
     - threshold T[r][k] selected and compared; new spins registered
     - tile
   * - 8
     - result registered
     - network band
   * - 9
     - write address, data and enable registered
     - beside the bank's port B
   * - 10
     - bank clocks the write
     - bank

A bank read at edge 1 is written back at edge 10, nine cycles against the
bound of 13, so one more haul stage each way still fits. The bond words go
through the same edges as the spin words: the feeder registers the
sequencer's request once more at edge -1, so the bond address is registered
at edge 0, and one haul register brings the words to the operand registers
at edge 4. Up to release 1.3 the bond address was registered at edge -1 and
the words took a second haul register, which held 384 flops for no timing
need: the longest haul, from bond bank 0's capture registers to the band's
end, is about 1 mm, and the top's worst setup at slow is +0.84 ns with one
haul (run 029).

Read-after-write distance. Within a color every read is of the other color,
so reads and write-backs never meet on one address. The first reads of a color
that touch rows written in the previous color are those of plane 31 (bank 7)
by group 0, whose row y is read at update (y, r) of group 0. That row was
written at update (y, r) of group 7 of the previous color, 68 cycles earlier
by issue, so 68 - 9 = 59 cycles after its write-back. Every other pair is
further apart, so no drain is needed at a color switch or between sweeps. An
assertion in the RTL checks that no read address meets a write-back pending in
the same bank, and that every write-back lands at most 13 cycles after its
read.

Control
-------

START (with SWEEPS = N) begins a run of N sweeps, or an endless one for N = 0.
STOP ends the run at the end of the current sweep. BUSY is high from START
until the last write-back of the run, and the tiles' ``run`` input follows it.
SWEEP_COUNT counts sweeps whose last update has been issued. DONE rises one
cycle after BUSY falls. The outcome of every collision is in the interface
document.

Threshold writes go to all four tiles at once, seed writes to one. Both are
discarded while BUSY is high, so a table never changes inside a run.

The register port crosses each access from ``clk_reg`` into ``clk`` and its
acknowledge back. Each side's handshake flops are cleared by the side's own
reset and by a synchronized copy of the other side's reset. The copy of the
register reset into ``clk`` drops a request that is half way across when the
host resets the port, and the compute reset's copy into ``clk_reg`` keeps
the port from acknowledging while the register file is in reset. At the
specified clocks the request synchronizer already clears the compute side
before the register reset's copy arrives, and the access pulse is zero
throughout a compute reset even without its own reset. Both are kept so
that the port does not depend on the ratio of two asynchronous clocks
(design review, M2 and M3).

Revision code
-------------

CONFIG bits 23:16 carry the revision of the design (``REVISION`` in
``mce_pkg``): 0x14 in releases 1.4 and 1.5, which share their masks, 0x15
in releases 1.6 and 1.7, which share their masks and whose clock gates take
their test enable from ``scan_en``, and 0x18 in release 1.8, whose layouts
time the compute reset through the clear pins. The interface document gives
the field. Each
bit comes from ``mce_revision``, which holds a tie-high cell (sg13g2_tiehi,
``u_high_0`` to ``u_high_7``) and a tie-low cell (sg13g2_tielo, ``u_low_0``
to ``u_low_7``) for every bit. The bit is joined to one cell of its pair and
the other cell's output is left open. Synthesis keeps all sixteen cells and
the nets from them, so the value never enters the read logic as a constant and
each bit stays a single wire from its tie cell to a gate of the CONFIG read.
The layout places the two cells of a pair side by side.

A new revision is then a change of metal and vias alone. For 0x19, bit 0
moves from ``u_low_0`` to ``u_high_0``. Only the wires from those tie cells
to their read gates are routed again, and no cell moves. ``REVISION``
changes with them, so the changed netlist still checks equal to the RTL, and
so does the expected revision that ``design.json`` gives every testbench run
(``+expected_revision``). The testbench and the reference model do not
change. In the synthesized netlist the
cells keep their names under ``u_revision``, and the net in use for bit i keeps
its name too (``u_revision.high_i`` or ``u_revision.low_i``). The open twin's
net gets a generated name, because nothing reads it.

Clocking and power
------------------

``clk`` enters at the north edge and runs as a trunk down the center column to
the band. Every group of registers sits behind a clock gate (``mce_clock_gate``,
sg13g2_slgcp_1) enabled by the valid bit of the stage that feeds it.

.. list-table::
   :header-rows: 1

   * - gate
     - enabled by
   * - tile root
     - ``run``, ``cfg_wake`` registered on the free clock, or the registered
       configuration write
   * - tile threshold word (14)
     - its decoded configuration write
   * - tile configuration address and data
     - ``cfg_valid``
   * - tile generator byte (244, four to a word)
     - an update, or the word's decoded seed write
   * - top pipeline stages
     - the valid bit of the stage before, with a gate for each tile's slice
       of the bond capture and haul registers, for each direction of a
       tile's operands, for each plane's row window and for each tile's
       results
   * - network bond operands (one for each direction and tile)
     - an update of replica 0 (at 16 lanes), since a row's bonds serve both
       replicas; every update at 8 lanes
   * - bank-pin registers
     - a slot or a host access
   * - host path
     - an active transfer
   * - SWEEPS, HOST_BASE, HOST_COUNT, configuration address and data
     - their register writes

With the engine stopped only the trunk, the control state, the status and
command bits of the register file, the synchronizers and the register port
are clocked, plus a few cycles for
each configuration write. That is what keeps standard-cell power at idle under
15% of full load, measured on the testbench's idle and sustained runs.

The banks' clock pins are clocked ahead of their capture registers. The
useful skew helps the 6.4 ns read path and covers the banks' input hold, which
is 1.0 to 1.16 ns at slow for clock slews of 0.19 to 0.35 ns, so the skew and
any delay cells on address and data are sized from the slew measured at the
bank clock pins. The tree of run 013 clocks each bank 0.90 to 1.10 ns
ahead of its capture registers at slow (late arrivals on the flow's
extraction), with slews of 0.10 to 0.20 ns at the bank clock pins, for which
the input hold is about 0.82 to 1.0 ns, and no delay cells are needed.

Reset timing
~~~~~~~~~~~~

The compute reset leaves its synchronizer just after an edge of ``clk`` and
clears the valid bits and enables through the flops' clear pins. Where a
cleared flop enables a clock gate or drives a bank pin, its output must
settle before the next edge, or a gate could see its enable change at that
edge. The timer leaves the arcs from a clear pin to the flop's output off,
so the flow turns them on from the clock tree on and repairs these paths
like any other (``flow/common/clear_paths.tcl``). Only the paths that leave
at an output port are cut. From a tile they end in the network band, whose
valid bits the same reset clears, and the top's outputs are qualified by
valid and acknowledge signals that the reset holds low.

The period leaves 8.24 ns after the setup uncertainty. The tile's ``rst_n``
gets 3.0 ns of it, counted like every tile budget from the mean clock
arrival at the tile's registers, for the top's synchronizer and tree. The
tile keeps 5.24 ns to clear ``operand_valid`` and ``config_valid`` and
settle the enables of its 244 generator gates, its longest clear paths to a
gate. The tile's timing views are written with the arcs on, so their reset
pin carries these paths and the top's tree is built for them. The tile's
``run`` input buffer keeps its size (sg13g2_buf_4), because an ECO that
changes the root gate's enable hangs a spare cell on that net (run 036).

Clock trees
~~~~~~~~~~~

Liberty's fanout limit of 8 holds on clock nets too, so a leaf of either
tree drives at most eight clock pins, and the register groups below a gate
need a leaf of their own. Each tree is built by the tree builder from the
gates' positions, aiming at 140 ps at the registers at slow, which keeps the
sign-off's bound of 150 ps at typical with room for the routed wires.

In the tile the root gate drives the 244 generator byte gates and their
1,952 flops, the 14 threshold word gates and their 448 flops, the
configuration gate and about 300 flops of the lanes. The generator's state
is placed in bit slices: bit b of every word stands with the adders of bit
b, so that the shift from word j + 16 to word j and the lanes' taps stay
short. A word therefore spans the generator, about 1,000 um, and with one
gate a word the 61 gated nets each ran across it. In release 1.3 the word
buffers below those gates and their leaves, 295 of them sg13g2_buf_8, drew
7.1 of the tree's 8.6 mW. Each byte now has its own gate, and placement keeps
a gate with its eight flops, so a gate drives a single leaf buffer over a few
tens of microns, and the tree above the gates reaches 244 gate pins in place
of 1,952 flop pins. A byte's gate could drive its flops itself only at about
200 ps at slow, so the leaf buffer stays. Grouping whole words in placement
cut the tree further but lengthened the data wires by more (run 026).

The tile's tree by level, from the ``clk`` pin, with the power of each level
at typical (tree buffers and gates):

=========  ==================================  =====  =================================  =====
level      release 1.3                         mW     release 1.4                        mW
=========  ==================================  =====  =================================  =====
1 to 4     16 (buf_8 9, root gate)             0.21   20 (buf_8 14, root gate)           0.38
5          44 (buf_8 11, 18 gates)             0.30   55 (buf_8 36, 15 gates)            0.80
6          88 (buf_8 18, 57 gates)             0.96   270 (buf_8 21, 244 gates)          1.13
7          169 (buf_8 105, buf_4 31)           3.40   349 (buf_2 280, buf_8 65)          2.02
8 to 10    286 (buf_8 190, buf_4 62)           3.71   3                                  0.03
all        603                                 8.58   697                                4.35
=========  ==================================  =====  =================================  =====

The builder gives an insertion delay of 1.53 to 1.62 ns at slow before and
1.54 to 1.62 ns after, a skew of 92 and 80 ps, and 169 and 57 mm of clock
wire. The worst register clock pin reads 148, 95 and 62 ps at slow, typical
and fast before, and 148, 93 and 60 ps after, on the flow's extraction
(runs 025 and 029).

At the top ``clk`` enters at the north edge and runs down the center column.
Its sinks are the 22 clock pins of the 14 banks, which the tree builds about
0.8 ns early as skew, the four tile clock pins, behind which the tiles' own
trees add about 1.5 ns, and 3,922 flops in the feeders beside the banks, in
the network band and in the north strip. The flops are balanced against the
tiles' inner flops, which puts them about 2.5 ns down the tree at slow, 13 to
15 levels deep. In release 1.3 each bond bank's 64-bit capture and haul
registers, each tile's operand registers and each replica's row windows had
one gate for registers up to 1.1 mm apart, because a word spreads along the
bank's pin edge and then parts for the four tiles, and each such gate built
a tree of its own across that span. The gates now follow where their
registers lie (see the table above), and placement keeps each gate of at
most 16 registers with them, as in the tile, which holds 138 of the 171
gates. The builder's own settings, such as the slew aim, load ratio, buffer
list and wire rules, moved the tree by under 0.5 mW and broke the slew aim
where they gained, and groups of up to 32 registers lengthened the data
wires by more than the tree gained (run 028).

=========  ==================================  =====  =================================  =====
level      release 1.3                         mW     release 1.4                        mW
=========  ==================================  =====  =================================  =====
1 to 8     63 (buf_8 41, 1 gate)               1.05   70 (buf_8 45, 8 gates)             1.19
9, 10      99 (buf_8 41, 35 gates)             1.01   291 (buf_8 80, 163 gates)          2.02
11         106 (buf_8 74, 12 gates)            1.00   527 (buf_2 346, buf_4 164)         2.00
12         315 (buf_4 136, 25 gates)           2.08   17 (buf_4 9, buf_2 8)              0.00
13 to 15   428 (buf_2 216, buf_4 160)          2.19   none                               0
all        1,011                               7.33   905                                5.21
=========  ==================================  =====  =================================  =====

The builder gives 1.11 to 2.71 ns at slow before and 0.83 to 2.44 ns after,
the spread being the banks' early clock, with 194 and 105 mm of clock wire.
The worst flop clock pin reads 155, 94 and 60 ps at slow, typical and fast
before, and 144, 90 and 59 ps after, and the worst bank clock pin 317, 189
and 113 ps before and 148, 93 and 62 ps after, on the flow's extraction
(runs 025 and 029).

Scan
----

Full scan replaces every flop by a scan flop. Chains stay within one clock
domain and hold at most about 1,000 flops: three in each tile, seven in the
top's ``clk`` domain and one in its ``clk_reg`` domain, 20 in all. Two test
inputs control the design in test:

* ``scan_en`` selects the scan data of every flop, opens every clock gate
  through its test enable (SCE of sg13g2_slgcp_1), and holds the bank enables
  off. It is high while the chains shift and low in every capture cycle, so in
  capture and at speed each gate follows its functional enable.
* ``test_mode`` bypasses the four reset synchronizers (``u_rst_sync`` and the
  three in ``u_regport``), so the reset pins reach the clear pins directly. It
  does nothing else. The tile has no synchronizer, so its ``test_mode`` pin has
  no load inside the tile. The pin stays, because the tile's pins are frozen
  at release 1.0's.

In functional operation both inputs are 0. Up to release 1.5 the gates' test
enable was ``test_mode``, so every gate was open in every capture cycle, no
pattern could observe a gate's enable logic, and every flop was clocked by
every capture pulse (design review S16). Release 1.6 moves the test enable to
``scan_en`` for those reasons and for the at-speed mode below, in which an
open gate would launch and capture registers that the function never clocks
on consecutive edges.

Tester procedure
~~~~~~~~~~~~~~~~

A stuck-at pattern is a load of the chains, one capture pulse and an unload,
which overlaps the next load. An at-speed pattern has a launch and a capture
pulse at the functional period in place of the one capture pulse.
``test_mode`` stays high and both resets stay released from the first load to
the last unload. The tester runs at 25 MHz (40 ns), the clock that the
specification gives for scan.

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
     - two pulses on ``clk`` 8.5 ns apart, or on ``clk_reg`` 20 ns apart, the
       other held low
   * - other inputs
     - operating
     - any value
     - the pattern's values, within the port budgets below
     - the pattern's values, within the functional port budgets

**scan_en.** ``scan_en`` changes only in a cycle without a pulse, at least
half a tester period (20 ns) after the last rising edge of either clock and at
least one tester period (40 ns) before the next. It falls that way between
the last shift pulse and a capture or launch pulse, and rises that way between
the capture pulse and the first unload pulse. Changed on a clock edge instead,
it would race that edge down the trees: a flop whose scan enable falls before
its clock rises takes its functional data in place of the last scan bit, and
a gate whose test enable falls first closes on the last shift edge. The
gates' latches are transparent while the clock is low, so a gate passes the
first pulse after the change with its new test enable. ``scan_en`` is held by
case analysis in every mode, so no mode times it, and its arrivals are
measured instead. Its latest arrival at slow
is 6.54 ns at a tile's flop (through the top's tree and the tile's), 6.54 ns
at a gate and 4.75 ns at a bank enable, and its earliest at fast is 0.96 ns.
Against a change 20 ns after the last rising edge and 40 ns before the next,
the worst margins on the flat routed design are +34.17 ns for setup and
+19.66 ns for hold (``make scan-enable``, run 033). Changed on the clock edge
itself, the check fails hold by up to 0.343 ns (``make scan-enable-fault``).
In release 1.5, with the trees that repair had built, the latest arrival was
9.99 ns at a top register and 13.4 ns at a tile's flop.

``scan_en`` is a planned net at both levels. After the chains are stitched,
the flow takes out whatever buffers synthesis and placement put on it, splits
its pins in halves across the longer side of their spread until a group has
at most eight (the kit's fanout limit), places a buffer at the center of each
group, and groups the buffers' inputs in the same way, level by level
(``flow/common/scan_enable_tree.tcl``). The later repairs would buffer the
net again from its root, so the tree's cells and nets are kept as built. The
top's buffers are sg13g2_buf_4. The tile's leaves, which drive at most eight
pins close by, are sg13g2_buf_1 and the next level sg13g2_buf_2, which holds
the tile's area to that of the tree that repair built before. In run 033 the
tile's tree has 2,962 pins (2,702 flops and 260 gates), 584 buffers and three
levels below the pin, and the top's has 4,246 pins (the top's own flops and
gates, the 22 bank enable gates and the four tiles' pins), 808 buffers and
four levels below the port's buffer. A tile's own tree hangs below its pin,
so a flop in a tile sees the top's arrival at the pin plus the tile's own.

**Resets.** Both resets are held released. Under ``test_mode`` they
bypass their synchronizers and reach the clear pins straight from the
pins, so a pulse would clear the chains and a release would need recovery
and removal budgets against both trees. Held at 1, they create no path in
capture or at speed, and the constraints hold them there. The synchronizer
flops themselves are in the chains and shift like any other. The cost is
coverage: stuck-at faults of the clear network (the synchronizers, their
bypass multiplexers and the reset buffers) are not observed by these
patterns.

**Clocks.** Each pattern pulses ``clk`` or ``clk_reg``, never both.
Pulsed together, the 44 crossings of the register port from ``clk_reg``
into ``clk`` (``cross_req``, ``hold_we``, ``hold_addr``, ``hold_wdata``)
miss hold by up to 1.727 ns at slow and 0.673 ns at fast (run 030),
because ``clk`` reaches the top's registers 2.77 ns after its pin at slow
and ``clk_reg`` 0.53 ns after its own. With one clock a pattern, a crossing
is launched by the other clock's last shift edge, at least a tester period
before the capture edge. The capture constraints bound each crossing to half
a tester period (20 ns) and the at-speed ones to the compute period (8.5 ns),
as in functional mode, and neither gives it a hold check.

Capture cycle
~~~~~~~~~~~~~

With ``scan_en`` low, each gate's latch takes its functional enable from the
loaded state, so the capture pulse reaches only the registers whose gates
that state opens. A register behind a closed gate keeps its loaded value and
unloads it unchanged, which is what the function does, so a pattern sees a
wrong enable whenever the register's data differs from its loaded value.

**Masks.** The domain that is not pulsed receives no edge and needs no mask.
After a pulse on ``clk`` the 512 registers that take a bank's output (384
bond capture slices and 128 spin capture registers) may hold whatever the
bank drove, which no pattern sets. Whether they capture depends on their
gates, so a pattern generator that simulates the gates can unmask those whose
gate the pattern keeps closed, and a tester without that masks all 512.
``make handoff`` lists them in ``mce_top.masks.txt``, the file of every
mask list, which counts the flops off the chains as unknown sources as well,
and ``make eco`` writes it again for the level it changes. The banks are clocked
and enabled as the loaded state decides, so a capture may write them, and
their contents belong to no pattern. A pulse on ``clk_reg`` clocks the 127
registers of chain 19 only, and needs no mask.

**Port budgets in capture.** In the node chip's capture cycle our ports
come from and go to its scan registers on the same tester clock. They keep
their functional budgets, as in shift, and the scan ports keep the shift
budgets.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - clock
     - input (ns)
     - output (ns)
   * - ``host_*``
     - ``clk``
     - 3.8
     - 3.8
   * - ``reg_*``
     - ``clk_reg``
     - 8.0
     - 8.0
   * - ``stat_*``
     - ``clk``
     -
     - 3.4
   * - ``scan_in``, ``scan_out``
     - their chain's clock
     - 10.0
     - 10.0
   * - tile ``op_*``, ``res_*``
     - ``clk``
     - 4.0
     - 4.0
   * - tile ``cfg_*``, ``run``
     - ``clk``
     - 5.5
     -

Capture is signed off as its own mode at both levels and both ECOs, and
flat timing runs it at both corners. Its constraints are the levels' files
named ``capture``, and the hand-off carries its timing models. The gates'
enable paths are timed in capture as in functional mode, against the 40 ns
period.

At-speed capture
~~~~~~~~~~~~~~~~

An at-speed pattern tests transition faults by launch off capture:

1. The chains are loaded at 25 MHz with ``scan_en`` high.
2. ``scan_en`` falls in a cycle without a pulse, at least 20 ns after the
   last shift edge and at least one tester period before the launch pulse, as
   above. Its latest arrival leaves more than 33 ns of that period.
3. The launch pulse and the capture pulse come on ``clk`` 8.5 ns apart, or on
   ``clk_reg`` 20 ns apart. The other clock stays low for the whole pattern.
   The launch pulse loads each register that its gate opens from the loaded
   state, and the capture pulse takes the result one functional period later.
4. ``scan_en`` rises at least 20 ns after the capture pulse and at least one
   tester period before the first unload pulse, and the chains are unloaded
   at 25 MHz.

The block has no clock controller of its own. The node chip's controller
must, at our ``clk`` and ``clk_reg`` pins: pass the tester's 25 MHz clock
while ``scan_en`` is high; take from the tester, for each pattern, whether it
is a stuck-at pattern (one pulse of the tester's clock) or an at-speed one,
and which of the two clocks it pulses; for an at-speed pattern, after
``scan_en`` has fallen, give exactly two pulses of the functional clock (8.5 ns or 20 ns from rising edge to rising
edge, each pulse within the kit's pulse width limits as in functional
operation), cut from its functional clock source without a glitch or a
shortened pulse; hold the other clock low through the pattern; and keep the
clock's jitter within the functional uncertainty (0.26 ns for setup, 50 ps for
hold), which our budgets already hold. Our clock trees then carry the two
pulses as they carry the functional clock.

At speed the gates follow their enables exactly as in functional operation,
and the launch pulse starts from a loaded state rather than from a state the
function reached, so every path is timed as in functional mode: the
constraints (the levels' files named ``atspeed``) are the functional ones with
``test_mode`` at 1, ``scan_en`` at 0 and both resets held at 1. The port
budgets are the functional ones, the scan ports keep a quarter of the
functional period, and the crossings keep the functional bound of one compute
period, without hold checks since one clock pulses. The mode is signed off at
both levels and at both ECOs (the rehearsed ECO of the top and the tile's
ECO example, see Spare cells), and flat timing runs it with setup at slow and
hold at slow and fast.

**Masks after an at-speed pattern.** After the launch pulse the registers
that take a bank's output hold unknown data, and at the capture pulse every
register whose data or clock gate enable is reached from a bank output or
from one of those registers captures an unknown too. A flop outside the
chains is an unknown source in the same way, in capture and at speed. The
release has none with a load (the spare flops are unconnected), but an ECO
that uses a spare flop adds its fanout to both mask lists. ``make eco`` does
not write the lists again, so such an ECO needs the trace of ``make
handoff`` run on its layout. After a pattern on ``clk`` that gives 1,088
registers of the top (run 033): the 512 that take a bank's output, the 512
haul registers behind them (384 bond haul slices and 128 spin haul
registers) and the 64 bits of the host read data register
(``u_feeder.hr_data``). No tile register needs a mask, because an unknown
needs more than two edges to reach a tile's pin. ``make handoff`` lists them
in ``mce_top.masks.txt`` and by group in ``mce_top.atspeed.txt``. A pattern on ``clk_reg`` reaches no bank and
needs no mask. The same trace over the launch edge alone gives exactly the
512 registers of the capture list, so no gate's enable is reached from a
bank output and the capture masks need nothing more.

Clock gates in test
~~~~~~~~~~~~~~~~~~~

The table counts the logic that feeds only the gates' enables, in the routed
netlists of release 1.5 (run 031) and of release 1.6 (run 033), with
``flow/reports/clock_gate_enables.py``. A cone runs back from a gate's enable
pin to flops and ports, a cell is enable-only when it reaches nothing but
enable pins and other such cells, and a pin counts as two fault sites. These
are structural counts: no pattern generator or fault simulator has been run
on the design.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - routed netlists
     - tile, 1.5
     - tile, 1.6
     - top's own, 1.5
     - top's own, 1.6
     - whole, 1.5
     - whole, 1.6
   * - clock gates
     - 260
     - 260
     - 171
     - 171
     - 1,211
     - 1,211
   * - enables (nets on the gates' enable pins, through buffers)
     - 77
     - 77
     - 68
     - 68
     - 376
     - 376
   * - cells in the enable cones
     - 312
     - 299
     - 209
     - 208
     - 1,457
     - 1,404
   * - cells that feed only enables
     - 94
     - 97
     - 45
     - 35
     - 421
     - 423
   * - their stuck-at sites, enable pins included
     - 1,054
     - 1,066
     - 548
     - 506
     - 4,764
     - 4,770
   * - flops behind a gate, spares left out
     - 2,701 of 2,702
     - 2,701 of 2,702
     - 3,818 of 4,049
     - 3,818 of 4,049
     - 14,622 of 14,857
     - 14,622 of 14,857
   * - test enable from
     - ``test_mode``
     - ``scan_en``
     - ``test_mode``
     - ``scan_en``
     - ``test_mode``
     - ``scan_en``

The cones differ a little between the releases because the layouts' repairs
buffered and sized them differently; the logic is the same.

Up to release 1.5 none of these sites was observed, and neither were the
stuck-at-1 faults of the test enable pins and of the buffers that carried
``test_mode`` to them (about 1,700 sites), since ``test_mode`` never falls
during the test. With the gates on ``scan_en`` a wrong enable loads or holds
the registers behind its gate wrongly, which a pattern sees whenever their
data differs from their loaded value. Every cone starts at flops or ports,
which the patterns control, so only faults whose sole effect is to reload
unchanged data stay unseen. A test enable pin stuck at 0 keeps its gate
closed in shift whenever its functional enable is low, which breaks the
chain's flush. A test enable stuck at 1 leaves the gate open in capture,
which a pattern sees once it closes the gate with data that differs. The
register write decodes open their gates in under 2% of random states, so
their patterns must set the address bits.

What the patterns still do not observe:

* the clear network, since the resets are held released (above);
* ``test_mode`` itself, its buffers and the bypass multiplexers' select legs,
  since ``test_mode`` never falls during the test;
* the ``scan_en`` tree's stuck-at-1 faults only through the flush and the
  capture, as for any scan enable.

**Capture power.** ``make capture-power`` measures it on the routed
netlists: it loads random states through all 20 chains, gives one pulse on
``clk`` (40 patterns) or a launch and capture pair 8.5 ns apart (10
patterns), checks every gate and every flop after each pulse, and prices
each pulse's window at typical with the routed parasitics, as the
idle-power check prices its windows.

A gate counts as open in a pulse only if its output rose in that pulse.
Before the pulse the bench takes each gate's enable as the latch will hold
it, and the gate must pulse exactly when that enable is high and the clock
reaches it, which is when the gate above it pulsed or, for a gate with none
above it, when it hangs on ``clk``. The bench fails on every gate that
pulsed with its enable low or stayed low with it high, and names the first
five. Each flop must then hold its D if every gate above it pulsed and its
loaded value otherwise. ``make capture-power-tree-fault`` hangs the 24 bond
capture gates below the sweep count's gate in a copy of the top's netlist
and must fail on the gate rule alone, since the flops below follow their
gates.

The activity is zero-delay without glitches, so the figures are
estimates. Standard cells only, with the banks apart (0.789 nJ a capture
pulse on average in release 1.6):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - energy a pulse, typical
     - release 1.5 netlists (run 031)
     - release 1.6 (runs 033 and 034)
     - full load
   * - capture pulse on ``clk``, mean / worst (nJ)
     - 1.600 / 1.637
     - 0.798 / 1.356
     - 1.068 a cycle
   * - flop clock edges a capture pulse, mean
     - 14,730
     - 6,188
     - 
   * - launch and capture pair, mean / worst (nJ)
     - 3.019 / 3.061
     - 1.584 / 2.129
     - 2.136 for two cycles

With the gates open, a capture pulse cost 1.50 full-load cycles. With the
gates following their enables it costs 0.75 on average and 1.27 at worst,
since a loaded state that opens most gates clocks nearly every flop. At most
1,107 of the 1,211 gates pulsed in one capture pulse and 1,038 in one pulse
of an at-speed pair (run 034). A capture pulse opened 517 gates on average,
where run 033 counted 572 with their enables high, because a closed gate
stops the clock of the gates below it. No load opened every gate, and 32
gates never pulsed in any of the 50 loads, so a pattern that opens them all
can cost somewhat more. An at-speed pair costs at most what two full-load
cycles do (1.00 times at worst, 0.74 on average), but its pulses are a
functional period apart, so its static drop follows the costlier pulse. Held
against each level's own full-load cycle, a pulse costs up to 1.25 times in
a tile and 1.80 times in the top's own cells, and 1.42 and 2.36 times with
every gate open. Scaled from the full-load drops (0.056% in the tile and
0.271% at the top, run 033), a pulse drops at most 0.070% and 0.49%, and
0.079% and 0.64% with every gate open, against the 1.5% of each level. These
figures are scaled, not analyzed, and leave out the banks. The 1.5 column is
the same test run on release 1.5's routed netlists with the gates taken as
open;
its pair is what an at-speed pattern would have cost there. No dynamic drop analysis
was run for a capture or launch edge.

**Checks.** The scan shift simulation shifts through every chain with the
tile's ``test_mode`` held low, so ``scan_en`` alone opens the tile's gates,
and with ``test_mode`` high at the top, as the procedure has it. The
clock-stop check's fault takes the tile's RTL, finds the instance
``u_root_gate`` and ties its ``scan_en`` connection high, and the check must
fail on that copy. ``make capture-masks`` runs random loads and the four
patterns in four states on the routed netlists and fails on any register that
unloads unknown outside its list (*Skowhegan-MCE integration notes*, Masks
and coverage).


Spare cells
-----------

Both levels carry clusters of spare cells, so that a fault found after
tape-out can be mended in the metal and via layers alone. Every cluster holds
the cells below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - cell
     - count
     - typical use in a fix
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - a missed term in a decode or an enable
   * - sg13g2_inv_1
     - 2
     - a polarity, or the inverted input of a term
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - a set or clear term of a sticky bit in one cell
   * - sg13g2_mux2_1, sg13g2_xor2_1
     - 1 each
     - a select in the datapath, a compare or a parity bit
   * - sg13g2_buf_4
     - 1
     - a new long net or one with many loads
   * - sg13g2_sdfrbpq_1
     - 2 (top), 1 (tile)
     - a new state bit or pipeline stage, with the same reset as the rest

The mix follows the faults that we would expect in this design: a missed
condition in the control (a decode, an enable, an error bit) takes two or
three gates and often a flop, and a datapath fix is a select or an XOR. The
top holds the control and the ports, so its clusters get two flops. The
tile's logic is datapath, and its utilization was held at the figure of
release 1.0, so its clusters get one.

Each spare input is held low by a tie-low cell, one for every eight inputs
because of the kit's fanout limit, and every output is left open. A spare
flop has its clock, reset and scan pins tied low, so it sits in reset and
never toggles. It is in no scan chain, because a flop with a tied clock cannot
shift, and the scan checks list such flops as spares. A flop used by an ECO
stays out of the chains. Gates and ties are dont_touch. Flops are not, because
the clock tree builder stops on a dont_touch flop, but nothing in the flow
touches a flop that no clock reaches.

The clusters are placed after global placement. The tile has one at the
centre of each cell of a 2 x 5 grid over its core. The top has one in every
250 um square that holds 16 of its own registers or more, at the register
nearest their centre, and then one more wherever a register is still over
150 um from every cluster, which adds clusters in the banks' pin channels.
The floorplan check measures the straight-line distance from each register to
the nearest cluster and fails above 200 um.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``mce_top``
     - the top level
   * - ``mce_sequencer``
     - slot order, sweep and run control, bank read addresses
   * - ``mce_feeder``
     - bank-pin registers, capture and haul, host access to the banks
   * - ``mce_network``
     - row windows, alignment, operand registers, result and write-back path
   * - ``mce_control``
     - register file, START and STOP, status, configuration writes to the tiles
   * - ``mce_regport``
     - the ``clk_reg`` side of the register port and its crossing
   * - ``mce_host``
     - host stream transfers
   * - ``mce_tile``
     - update tile: lanes, threshold tables, generator
   * - ``mce_spin_bank``, ``mce_bond_bank``
     - bank wrappers (DLY tied high, BIST tied off)
   * - ``mce_revision``
     - revision code, a tie-high and a tie-low cell for each bit
   * - ``mce_clock_gate``, ``mce_sync``, ``mce_reset_sync``
     - cell wrappers

RTL freeze
----------

The RTL is frozen as of the commit that adds this section: both levels have
been routed and signed off against it, and no run calls for a change. The
tile outline is 477.60 x 1,247.40 um and the top's die 2,344.00 x 2,547.72
um. A later RTL change needs a reason from a report, a review or a failing
test. Release 1.4 changed the RTL for power, each change on the reason that
its run record gives (runs 026 to 028), and both floorplans hold the
outlines and pins of release 1.0. Release 1.6 changes the RTL again, for the
reason of design review S16 and the at-speed mode: every clock gate's test
enable moves from ``test_mode`` to ``scan_en``. It is a release of all layers
(new synthesis, placement and the planned ``scan_en`` tree, about 3,100
buffers), not a metal ECO, with ``REVISION`` 0x15. Release 1.8 keeps the
RTL but for ``REVISION`` 0x18 and lays out both levels again, so that the
compute reset's paths through the flops that it clears meet (see Reset
timing, design review S35). The rehearsed metal-only ECO that follows it
(revision 0x19) stays a patch in ``eco/``, applied to a copy, so the frozen
sources are unchanged.

Size
----

The first synthesis at the slow corner gave 17,142 cells a tile (15,426
without buffers and ties, 2,702 flops, 76 clock gates) and 8,573 in the top's
own logic, 77,141 in all against the estimate of 78,000. At 8 lanes a tile
would have 12,379 and the whole 58,226, so ``LANES`` is 16. About 3,900 of a
tile's cells are the seed write muxes in front of the generator's 1,952 flops.

The synthesis of run 029 (release 1.4) gives these counts, with the tile's
260 clock gates and the top's 171, and without the second bond haul. The
top's includes the sixteen tie cells of the revision code. Spare cells are
placed later by the layout and are not counted here (see Spare cells).

================  ========  ========  ======
level             estimate  measured   flops
================  ========  ========  ======
``mce_tile``        16,500    17,222   2,702
``mce_top`` own     12,000     8,278   4,049
whole design        78,000    77,166  14,857
================  ========  ========  ======

The tile is within 5% of its estimate. The top's own logic comes out at 69%
of its estimate, and half of it is flops. In release 1.2 these were 2,249 in
the feeders' read and write-back pipelines, 1,199 in the network, 571 in
the host stream, 208 in the register port and 200 in control and the
sequencer. Release 1.4 has 378 fewer, mostly the 384 of the second bond
haul.
The network is registers and wiring more than gates, because each tile's operands are
picked by position and registered with little logic between them, and the
feeders' pipelines are wide but shallow. No logic was added to reach the
estimate and no function was cut. The cell limit of each level's sign-off
(33,000 for the tile, 24,000 for the top) is a ceiling at twice the estimate
that catches runaway growth, since synthesis settings alone move the count
by half.

Floorplan
---------

The sizes below are those of the floorplan scripts at RTL freeze.

The spin bank is 402.61 x 219.77 um and the bond bank 784.48 x 191.34 um,
each with all signal pins on one long edge. The center column holds, north to
south, an 85 um strip with the ports, control and register port; bond banks 0
to 2, two of them facing each other across an 80 um pin channel; spin banks 0
to 3, turned 90 degrees in one row; the network band, 180 um tall; spin banks
4 to 7; and bond banks 3 to 5. Across the column, two 90 um corridors, four
turned spin banks (879 um) and two 70 um pin channels, each shared by the pin
edges of two banks, and a 10 um gap between the backs of the two pairs give
1,209 um. The channels were first 50 um, as the plan
had them, but global routing overflowed at their band ends by 1,359 tracks at
50 um and 817 at 60, where the read and write buses of two banks meet the
operand registers. The column is 2,514 um tall.

A tile stands on each side of the column, two to a side, half the column high
in whole rows (1,247.4 um) with a 22.7 um channel between them, and 75.6 um
from the column. That gap carries the operand wires that turn from the band
into the tiles; at 20 um global routing overflowed there by 84 tracks. It is 70
um rounded up so that the west spin bank's edge lies on the router's 7.2 um
grid, because a grid cell astride that edge keeps only a few tracks.

The tile's width comes from its cell area with scan, plus 7% for the clock
tree, port buffers and repair (as the first routed tile measured), at 58%
utilization: 477.60 um. The operand, result and configuration pins sit on the
tile's east edge near one end. ``u_tile0`` (north-west) is placed as drawn,
``u_tile1`` mirrored about the x axis, ``u_tile2`` about the y axis and
``u_tile3`` turned 180 degrees, so every pin window faces the band. The die is
2,344.00 x 2,547.72 um (1.09:1).

Tiles route on Metal1 to Metal5 with supply pins on Metal5. The top routes on
Metal1 to TopMetal2 and carries its grid over the banks on Metal5 and
TopMetal1. The bond banks keep their vertical Metal4 supply stripes, crossed by
horizontal Metal5 straps. The turned spin banks have their stripes horizontal,
so vertical TopMetal1 straps join them through via stacks onto Metal5 pads.
TopMetal2 straps are 4 um wide, so the kit's wide-line spacing rule for
TopMetal2 (5 um beside a line wider than 5 um over 50 um) never applies to
them. The static IR-drop limit of 3% is shared, 1.5% to the tile and 1.5% to
the top.
