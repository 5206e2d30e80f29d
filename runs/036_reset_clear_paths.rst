036: the compute reset through the clear pins
=============================================

The interface promises that the compute reset, which falls just after an
edge, clears the valid bits and bank enables through the flops' clear pins
well before the next edge, so that no clock gate sees its enable change near
an edge. Nothing checked that promise. The sign-off times the reset's arrival
at each clear pin (recovery and removal), but its timer leaves the arcs from a
clear pin to the flop's output off, and so did our flow and our flat timing.

We added the check first and ran it on release 1.7's layouts, built afresh
from its sources (commit 2e7e4cc). Each mode and corner of ``make
flat-timing`` now turns the arcs on after its ordinary reports and times every
path from the four reset synchronizers and both reset ports, through a clear
pin, to a clock gate's enable or a bank pin::

    source                                   endpoints  setup_ns   failing   hold_ns
    u_rst_sync.second$_DFF_P_                     1261    -4.556       982     2.139
    u_regport.u_reg_rst_in_core.second$_DFF_P_         4     2.239         0     3.368

982 of the 1,261 gate enables and bank pins that the compute reset reaches
this way missed at slow, and none at fast (+3.401 ns). The worst path::

    3.393  u_rst_sync.second$_DFF_P_/CLK
    3.775  u_rst_sync.second$_DFF_P_/Q
    8.260  rebuffer7649/X              (17 buffers, most of them sg13g2_buf_1 and _2)
    8.620  u_tile2/input_port5395/X
    8.987  u_tile2/operand_valid$_DFF_PN0_/Q
   14.646  u_tile2/_14699_/Y           (8 buffers in a chain, then a nand2)
   14.674  u_tile2/u_lfg.g_word[18].g_byte[1].u_gate.u_cell/GATE
   10.118  required                    -4.556 slack

Two causes add up. The top's reset tree is a chain of repair buffers, 4.5 ns
from the synchronizer to the far tile, because the repairs only had to meet
recovery at the clear pins. Inside the tile, ``operand_valid`` and
``config_valid`` enable the generator's 244 byte gates through chains of
buffers, 5.7 ns, which an ordinary path from their clock pin can afford. The
976 generator gates of the four tiles are the bulk of the misses. The rest
are top gates behind the host path and the sequencer, up to -0.527 ns.

What we tried
-------------

Each attempt was a full layout of both levels on a scratch build of the
same commit, judged by the flat check, the views check and both ECO
rehearsals.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - flow
     - tile setup, flow (ns)
     - tile area (um2)
     - flat setup / hold, clear setup (ns)
     - why it was not kept
   * - release 1.7
     - +0.375
     - 331,542
     - +0.375 / +0.055, -4.556
     - the misses above
   * - arcs on in the tile's repairs, no cut, budget 5.5 ns
     - -2.521
     - not read
     - not run
     - paths from the reset pin through a cleared flop to an output port
       need 5.5 + 4.0 ns of budget
   * - arcs on, every end cut but gate enables and bank pins, budget 5.5 ns
     - +0.036
     - 336,207
     - +0.036 / +0.063, +1.720
     - 1.4% more area, and the tile's tree moved, since the tree builder
       spends skew on failing paths (input hold cells 207 against 81); the
       views check failed, because a timing view takes no exception
   * - the same with the tile's reset budget at 3.0 ns
     - +0.316
     - 333,831
     - +0.386 / +0.060, +1.275
     - the tree still moved
   * - arcs on after the tree only, and REVISION 0x18
     - +0.337
     - 331,353
     - -0.206 / +0.062, -0.046
     - the views carry the cut paths, so the top built its reset tree for
       4.72 ns of setup at the tile's pin, and its own worst setup fell to
       +0.071 ns
   * - only the paths to output ports cut, every register kept
     - +0.139
     - 332,030
     - +0.139 / +0.070, +1.097
     - the tile's ECO example missed by 0.021 ns at the run pin
   * - the same, the run pin's buffer kept at sg13g2_buf_4
     - +0.296
     - 332,621
     - +0.296 / +0.048, +0.800
     - kept

Fix
---

From the clock tree on, every stage of both levels turns the arcs from the
clear pins on in functional mode (``flow/common/clear_paths.tcl``), and cuts
only the paths that leave at an output port: from the tile they end in the
top's network band, whose valid bits the same reset clears, and the top's
outputs are qualified by valid and acknowledge signals that it holds low.
The tree is built before they count. The tile's timing views are written
with the arcs on, so the reset pin's setup arc carries the tile's clear
paths and the top's repairs build its tree for them. The views check times
the tile the same way.

The tile's reset budget falls from 5.5 to 3.0 ns of the 8.24 ns that the
period leaves after the setup uncertainty. The top's tree now reaches the
tiles about 2 ns after their registers' clock, and the tile keeps 5.24 ns to
clear its flops and settle the generator's enables. The ``run`` pin's input
buffer stays at sg13g2_buf_4: the tile's ECO example hangs a spare
multiplexer on it, and with the repairs' sg13g2_buf_1 it took 0.594 ns to
drive the 115 fF of new wire.

On the kept layouts the sign-off's timing alone (``--only timing``) gave
the tile +0.425 / +0.075 ns and the top +1.060 / +0.069 ns. The clear paths
meet with +0.800 ns at slow and +0.835 ns of hold at fast. Both ECO
rehearsals end without a new violation (tile +0.296 ns, top hold +0.061 ns
at the flow's extraction).

The layouts change, so release 1.8 reads REVISION 0x18, and the rehearsed
ECO moves it to 0x19. Run 037 builds it from a clean checkout.

The check's fault
-----------------

``make flat-timing-clear-fault`` gives the clear arc of one flop, tile 0's
``config_valid``, a whole period (8.5 ns) in a copy of the functional
constraints. On release 1.7's layouts the clear paths then read -11.781 ns
at slow while the ordinary setup stayed +0.375 ns, and the fault passed.

Also found
----------

The control and datapath unit tests had not built since release 1.6. The
control test connected ``test_mode`` to the control and host units, whose
port is ``scan_en`` now, and expected revision 0x14, and the datapath
stand-ins declared ``test_mode`` too. Nothing ran them. Both pass again
(control: five clock phases, about 56,300 checks each; datapath: 24,576
operand sets and 9,216 host reads) and run in ``make ci``. The unit test of
the tile (``tests/tile``) has no runner and was not run.
