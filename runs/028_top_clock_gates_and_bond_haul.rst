028: the top's gates where their registers lie, one bond haul, port registers on their writes
=============================================================================================

The third attempt at the power goal plans the top's clock tree. Commits
bae6bd8, ac58524, 48bd9da, 322149a, 6f5f771 and 3bf219d hold it, on top of
runs 026 and 027. Every
figure is at typical by the sign-off's power step unless a row says
otherwise.

The tree builder's settings
---------------------------

Before any RTL change, 29 settings of the top's tree stage and placement
were tried on run 025's databases and priced by
``flow/reports/tree_power.tcl`` with run 025's activity (placement wires,
standard cells of the top only, 25.03 mW for run 025's own tree stage):

=============================================  =========  =======  ===================
setting                                        change     setup    worst flop slew,
                                               (mW)       (ns)     slow (ps)
=============================================  =========  =======  ===================
run 025's tree stage                           0          1.504    142
slew aim 140 ps at slow                        +0.01      1.485    168
load ratio 0.8 to 0.9, wide rules everywhere   -0.42      1.44     170
load ratio 0.5 to 0.85                         -0.01 to   1.37 to  117 to 171
                                               +1.72      1.50
wide rules on every level                      -0.17      1.504    137
only sg13g2_buf_2 and _4                       +0.30      1.406
each gate placed with its registers            +5.70      1.440
placement density 0.7                          -0.10      1.383    160
=============================================  =========  =======  ===================

Wide rules on every level were taken through routing: after extraction they
saved 0.002 mW. The others either broke the 140 ps aim where they gained or
gained nothing, and the load ratio's effect jumps from point to point with
no trend.

Cause
-----

Of the 4,320 sinks of ``clk`` in run 025, 4,102 sit behind the 84 gates, and
the gated branches hold 765 of the 927 buffers, 150 of 186 mm of clock wire
and 4.8 of 7.1 mW. The gates sit close to the middle of their registers, but
the registers spread: a bond bank's 64-bit capture and haul registers run
along the bank's 784 um pin edge and then part for the four tiles, and each
tile's 193 operand registers span up to 1.1 mm across the band's end. A gate
builds its own tree over that span and shares no buffer with its
neighbours. The busy families in run 025's placement:

=======================================  =====  =====  =======  =====  =====
gate family                              gates  sinks  buffers  wire   mW
                                                                (mm)
=======================================  =====  =====  =======  =====  =====
feeder, bond capture and two hauls       18     1,152  211      58.9   1.51
network, tile operands                   4      772    128      18.5   1.49
network, row windows                     2      256    42       8.3    0.32
feeder, valid bits and enables           1      67     19       7.2    0.30
feeder, spin write pins                  8      200    41       6.6    0.21
network, results                         1      64     11       3.0    0.21
=======================================  =====  =====  =======  =====  =====

In run 027's placement a bond bank's 16 bits for one tile span 40 to 280 um
at each stage, and most of a tile's operands for one direction lie within
20 to 50 um in x and 250 um in y, while the whole word or the whole operand
set spans up to 1 mm.

The changes
-----------

* A gate for each tile's 16-bit slice of a bond word at capture and haul,
  for each direction of a tile's spin and bond operands, for each plane's
  row window and for each tile's results: 171 gates in all against 84.
* One bond haul. The feeder registers the sequencer's bond read once more,
  so the bond address is registered at edge 0 with the spin addresses and
  a single haul brings the words to the operand registers at edge 4. The
  second haul's 384 flops go. The longest haul, from bond bank 0's capture
  to the band's end, is about 1 mm.
* SWEEPS, HOST_BASE, HOST_COUNT and the configuration address and data
  behind gates opened by their writes, which take the place of the flops'
  enables.
* Each byte of a generator word is a register of its own (``byte_q``), so
  that no vector has several clocks.
* The new placement left one bond bank output at 64.5 fF against its 64 fF
  limit at the sign-off. The route stage now buffers a bank output at its
  pin from 75% of the limit instead of 85% (38 outputs then, 45 in the
  final placement).

The bench passes on the RTL, the datapath test passes at 16 and 8 lanes,
the control unit test passes, lint findings are as in release 1.3, and the
synthesized top and the placed tile prove equal to the RTL.

A trial sign-off of this state failed the tile's die area limit: the tile
script sized the core from the netlist's cell area, and the byte gates of
run 026 had widened the tile from 477.60 to 482.40 um (601,750 um2 against
at most 595,800). The floorplan now keeps the outline fixed at RTL freeze
(commit 322149a), and the top's tree lost part of its gain in the new
placement. Grouping each gate of at most 16 registers with them in the
top's global placement, as the tile does for its bytes (commit 6f5f771),
brought it back and more: 138 of the 171 gates form such groups. At the
tree stage, from this design's scan netlist and with its activity, the
top's own cells read 22.67 mW without groups, 20.55 with groups of up to
16 registers and 22.07 with groups of up to 32, where the logic's wires
grew by 1.5 mW.

A first clean ``make signoff`` of that state then failed the tile's ECO
example, whose compare of the ECO's abstract with release 1.0's found 240 of
the tile's 265 pins moved: the pin placer follows the netlist, and the new
gates changed its choice. The tile's floorplan now places every signal pin
at the layer and shape of the 1.0 pin table, as the top's already does
(commit 3bf219d), and its abstract equals 1.0's again.

Results
-------

=========================  ========  ==========  ==========  ==========  ==========
figure (mW)                run 027   tile 482.4  tile 477.6  and groups  and the
                                     um wide     um wide     at the top  tile's pins
=========================  ========  ==========  ==========  ==========  ==========
top: flops                 17.27     15.32       15.25       15.55       15.53
top: clock tree            7.89      5.94        6.84        4.57        4.31 (760)
top: clock gates           0.46      1.08        1.01        1.00        1.02 (171)
top: other logic           4.17      4.16        4.15        4.22        3.99
top: banks (estimate)      27.28     27.29       27.25       27.25       27.25
top: own cells and banks   57.07     53.76       54.50       52.60       52.10
tile                       30.68     30.54       30.52       30.52       30.46
whole design (estimate)    179.79    175.92      176.60      174.70      173.93
=========================  ========  ==========  ==========  ==========  ==========

The whole design reads 173.93 mW against run 025's 195.56 mW, 11.1% lower,
and the tile's tree 3.32 mW against 8.23. The top's tree moved by up to
0.9 mW with the tile's outline and pins alone, so the last column's margin
under the goal is no more than that spread. Layouts built at 3 and at 8
threads came out the same, and so did their figures.

The top's tree by level (routed, ``clk`` only, buffers and gates):

=========  ==================================  =====  =================================  =====
level      run 025                             mW     this run                           mW
=========  ==================================  =====  =================================  =====
1 to 8     63 (buf_8 41, 1 gate)               1.05   70 (buf_8 45, 8 gates)             1.19
9, 10      99 (buf_8 41, 35 gates)             1.01   291 (buf_8 80, 163 gates)          2.02
11         106 (buf_8 74, 12 gates)            1.00   527 (buf_2 346, buf_4 164)         2.00
12         315 (buf_4 136, 25 gates)           2.08   17 (buf_4 9, buf_2 8)              0.00
13 to 15   428 (buf_2 216, buf_4 160)          2.19   none                               0
all        1,011                               7.33   905                                5.21
=========  ==================================  =====  =================================  =====

The builder gives 1.11 to 2.71 ns at slow before and 0.83 to 2.44 ns after
(the spread is the banks' early clock) and 194 against 105 mm of clock
wire. Clock slews on the flow's extraction, worst pin (ps):

=========  ================  ================  ================  ================
corner     tile flops,       tile flops,       top flops,        top flops,
           run 025           this run          run 025           this run
=========  ================  ================  ================  ================
slow       148               148               155               144
typical    95                93                94                90
fast       62                60                60                59
=========  ================  ================  ================  ================

The bank clock pins read 317, 189 and 113 ps before and 148, 93 and 62 ps
after.

Timing by the sign-off's timing step, setup at slow and hold at fast:

=======  ===============  ===============
level    run 025 (ns)     this run (ns)
=======  ===============  ===============
tile     +0.545 / +0.086  +0.539 / +0.077
top      +0.597 / +0.069  +0.844 / +0.084
=======  ===============  ===============

The tile's setup at slow is 0.006 ns and its hold at fast 0.009 ns below
run 025's. Flat timing, mutants, the idle ratio and the rest of the
sign-off are run on this design in run 029.
