026: the tile's clock tree, planned from the generator's placement
==================================================================

Release 1.3 spends 8.23 of the tile's 34.43 mW in its clock tree, and 7.10
of that in 333 sg13g2_buf_8 (run 019). This run finds why, tries the fixes
at the tree stage and routes the one that pays. It is the first of three
attempts at the release's power goal (at most 176 mW for the whole design,
10% below run 025's 195.56 mW, and at most 4.1 mW for the tile's tree).
Commits 5119ebb (the placement hook) and 8884c4e (the RTL and the placement
script) hold it.

Cause
-----

The builder's log gives the leaves' aim: 140 ps at the registers at slow
and at most 8 pins (LPN-0154), so the size of the leaves is not set by the
buffer list or by a derate. Reading the routed tree of run 025 by level
(``flow/reports/clock_levels.py``) shows where the power goes:

=====  =====  =====  =====  ===============================================
level  cells  mW     sinks  masters
=====  =====  =====  =====  ===============================================
1-4    16     0.21   2      buf_8 9, buf_1 4, buf_4 2, buf_2 1, root gate
5      44     0.30   0      buf_1 11, buf_8 11, 18 gates
6      88     0.96   0      buf_1 12, buf_8 18, 57 gates
7      169    3.40   0      buf_8 105, buf_4 31, buf_2 25, buf_1 8
8      284    3.70   741    buf_8 190, buf_4 61, buf_2 28, buf_1 5
9-10   2      0.02   1,960
=====  =====  =====  =====  ===============================================

Level 7 is one buffer or a few below each generator word's gate, and level
8 the leaves of eight flops. The generator's state is placed in bit slices:
the flops of word 0 span x = 14 to 400 um and y = 129 to 1,160 um, because
bit b of every word stands with the adders of bit b. So each of the 61 word
nets runs across the whole generator. A level-7 sg13g2_buf_8 draws about
45 uW, of which 35 to 41 uW is the switching of the net it drives, some
240 fF. The tree held 169 mm of clock wire, 62 um a flop.

Trials at the tree stage
------------------------

Each trial ran the tree stage, or placement and the tree stage, on run
025's databases and was priced by ``flow/reports/tree_power.tcl`` at typical
with run 025's activity, on placement estimates. The script prices scan
flops lower than the sign-off does (12.3 against 16.2 mW for the state
flops), so only differences count. Setup is at slow after the tree stage's
repair.

=================================================  =====  =====  ======  =====  ======  =====  =======
trial                                              tree   gates  state   other  logic   total  setup
=================================================  =====  =====  ======  =====  ======  =====  =======
run 025's tree stage                               8.36   0.35   12.29   1.60   7.41    30.01  +0.517
derate of the leaves' capacitance 1.0              8.36   0.35   12.29   1.60   7.41    30.01  +0.517
leaves forced to sg13g2_buf_2                      9.71   0.35   12.30   1.60   7.70    31.67  +0.228
the builder's own copies of the gates (none made)  8.36   0.35   12.29   1.60   7.41    30.01  +0.517
slew aim 210 ps at slow (load ratio 0.9)           7.35   0.36   12.23   1.59   7.61    29.14  +0.558
a gate per byte, no placement groups               6.10   1.25   12.24   1.60   7.62    28.80  +0.417
each word and its gate placed as a group           5.37   0.34   14.56   1.57   9.12    30.96  +0.258
each byte placed as a group, a gate per word       4.72   0.34   12.75   1.58   8.13    27.52  +0.567
a gate per byte, placed with its eight flops       3.44   1.10   12.46   1.58   7.79    26.37  +0.211
a gate per four bits, placed with its flops        1.88   2.88   12.34   1.64   8.25    26.99  +0.407
=================================================  =====  =====  ======  =====  ======  =====  =======

Leaves of sg13g2_buf_2 drive fewer flops at the 140 ps aim, so the tree
grows to 1,403 buffers. A slower aim breaks the slow-corner slew (216 ps).
Grouping whole words shortens the clock (49 mm) but lengthens the data
wires, and the state flops and the adders pay 3.9 mW for the tree's 3.0.
Bytes are the middle ground: eight flops of one word lie in one band of
bits, so a group costs the data wires little, and a gate of its own lets
the tree split above the gate instead of below it. Four-bit groups add 244
more gates (30.8 um2 and 4 uW each) and the design area reaches 58% at
placement. A byte's gate cannot drive its eight flops itself: sg13g2_slgcp_1
gives 163 ps at slow into 23 fF, so the leaf buffer stays.

The change
----------

``mce_lfg`` has four gates a word, one for each byte, all on the word's
enable (an update or its seed write). The placement script lists each
byte gate with the flops it drives, and a router hook keeps each list
together in global placement (``tools/hooks/placement_groups.tcl``). The
gates and groups are found by query, so the script holds no names. The
bench passes on the RTL, and the placed tile proves equal to the RTL.

Routed, by the sign-off's power step at typical (commit 8884c4e):

==============================  ==============  ==============
group                           run 025 (mW)    this run (mW)
==============================  ==============  ==============
generator state flops           16.22           16.63
other flops                     2.20            2.24
clock tree                      8.23 (527)      3.38 (422)
clock gates                     0.35 (76)       1.03 (259)
other logic                     7.43            7.72
tile                            34.43           31.00
whole design                    195.56          182.07
==============================  ==============  ==============

The tree by level, routed:

=====  =====  =====  ==================================================
level  cells  mW     masters
=====  =====  =====  ==================================================
1-4    16     0.32   buf_8 11, buf_4 2, buf_1 2, root gate
5      53     0.79   buf_8 38, buf_4 1, 14 gates
6      269    1.12   buf_8 21, buf_4 3, buf_1 1, 244 gates
7      340    2.15   buf_2 274, buf_8 59, buf_4 6, buf_1 1
8-10   3      0.03
=====  =====  =====  ==================================================

The builder gives an insertion delay of 1.48 to 1.53 ns at slow (1.53 to
1.62 before), a skew of 52 ps (92) and 56 mm of clock wire (169). The worst
register clock pin reads 147, 95 and 63 ps at slow, typical and fast, against
148, 95 and 62 ps in run 025 (the hand-off's slew reports). The design area
after the tree stage is 331,259 um2 against 330,845: the 183 added gates
(5,640 um2) are paid for by smaller and fewer buffers. The tile's setup at
slow by the sign-off's timing step fell from +0.545 to +0.446 ns and hold
at fast from +0.086 to +0.082 ns. The 0.10 ns of setup buys 3.4 mW a tile,
13.7 mW in all, and later runs gained nearly all of it back (+0.539 ns,
run 028).

The generator's state flops
---------------------------

The state stays a shift register. Every update clocks all 1,952 flops of a
tile, which draw 16.6 mW a tile by the sign-off's pricing, 8.5 uW a flop, a
third of the whole design. A form that wrote only the 16 new words in place
(512 flops a step) would need each lane's three taps read through a 61-way
multiplexer: 1,536 of them a tile, about 800 um2 each, or 1.2 mm2 against
the tile's 0.6 mm2 core at 58%.

Not checked here: mutants and the tile's other sign-off steps, which run
029 covers on the release's RTL. The tree-stage figures are estimates on
placement wires.
