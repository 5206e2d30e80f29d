032: the gates' test enable on scan_en, the scan_en tree and the at-speed mode
==============================================================================

Release 1.6 moves every clock gate's test enable from ``test_mode`` to
``scan_en`` (design review S16) and adds the mode ``atspeed``, launch and
capture at the functional periods. We changed the RTL (commit e40eb02),
built both levels again in the working build, and ran the sign-off's slack,
clock and electrical checks after each layout change, then the whole
sign-off of both levels and both ECOs and every own check on the last
layouts. The review of the new Scan section gave rows S18 to S24 of the
design review.

Function
--------

With ``scan_en`` and ``test_mode`` at 0 the gates follow their enables as
before. The sign-off's function checks on the new RTL (``--only
lock,design,bench,coverage,mutants``) passed at both levels, with every
bench run bit-exact, the revision read as 0x15, and mutants caught as in run
031: tile 29 of 30 and 19 of 20 control mutants, top 28 of 30 and 19 of 20.
The survivors are the same pieces of logic (*Design review*, M1 to M3).

The scan_en tree
----------------

Until now repair buffered ``scan_en`` as it does any large net. The first
layout with the planned tree (``flow/common/scan_enable_tree.tcl``) built it
after the chains were stitched, but the repairs of the clock tree stage
buffered the net again from its root: 186 cells in the tile and 259 at the
top, with pins up to 15 buffers deep. The tree's cells and nets other than
the port's are now kept as built, and every pin sits three buffers below the
tile's port and five below the top's (one of them the port's buffer).

With sg13g2_buf_4 at every level the tile's cell area rose from 331,094 to
335,626 um2 and its utilization to 58.9%. ``scan_en`` has a tester period to
settle, so the tile's leaves are now sg13g2_buf_1 and the next level
sg13g2_buf_2. The top tried the same and failed the slew limit at the tiles'
``scan_en`` pins::

    fail slew/func/slow_1p08V_125C: 33 pins over; worst u_tile1/scan_en 2.95 ns (at most 2.104)

so the top keeps sg13g2_buf_4 throughout. The top has no utilization target.

``make scan-enable`` now times the change of ``scan_en`` against both
clocks on the flat routed design (review S18). On the layout with
sg13g2_buf_4 throughout::

    setup flop    14857 pins  worst slack   35.307 ns; latest arrival 5.912 ns (slow)
    setup gate     1211 pins  worst slack   34.524 ns; latest arrival 5.911 ns (slow)
    hold  flop    14857 pins  worst slack   19.951 ns; earliest arrival 0.886 ns (fast)
    scan enable fault: PASS, a change on the clock edge fails hold as it must

Changed on the edge, the worst pin misses hold by 0.049 ns at fast. With the
tile's smaller leaves the latest arrival is 6.54 ns and the margins +34.17
and +19.66 ns, and the fault misses by up to 0.343 ns (run 033). In release
1.5 the latest arrival was 9.99 ns at a top register and about 13.4 ns at a
tile's flop.

The top's worst path
--------------------

The first layout of the new RTL gave the top +0.353 ns of setup at slow,
against +0.844 ns in run 031. The path is the known one, from the host
stream's valid register to the gate of bond bank 5's write data pins across
the column, and here it ran through four sg13g2_inv_1 and a sg13g2_nor2_1
driving 111 fF with 1.44 ns of slew. The flow estimated it at +0.715 ns and
so left it alone. Repair at global route now keeps 0.4 ns in hand
(``flow/mce_top/global_route.tcl``).

The tile's ECO example
----------------------

On the new tile the ECO example missed setup at the root gate's enable by
0.19 ns in the flow's estimate. Its new ``operand_valid`` term read the
nearest net of the same signature, a NAND five buffers deep in the
generator gates' fanout tree, carrying 218 fF. The mapping now takes the net
with the fewest gates behind it and then the nearest
(``flow/eco/eco_map.py``), and the example reads ``operand_valid``'s Q. Its
first version also read ``run`` straight from the port, which the sign-off
failed (``port_buffers: 1 ports meet logic with no buffer or pad between:
run``), so a port's own net now comes after every other net of the
signature. The top's rehearsal now reads ``u_control.done``'s Q in place of
a buffer.

=========================  =================  =================
figure                     run 031            run 032, last
=========================  =================  =================
tile setup / hold (ns)     +0.539 / +0.077    +0.556 / +0.075
top setup / hold (ns)      +0.844 / +0.084    +1.099 / +0.078
tile cell area (um2)       331,094            331,542
tile utilization           58.1%              58.2%
tile power (mW)            30.457             30.407
top own and banks (mW)     24.85 + 27.25      25.26 + 27.25
tile ECO, root enable      +0.104 ns          +0.079 ns
scan_en latest arrival     13.4 ns (tile)     6.54 ns (tile)
=========================  =================  =================

Slack is the sign-off's at slow (setup) and fast (hold). The power figures
are the sign-off's at typical, the top's own logic with the banks from a
``--only power`` run, so the whole design comes to about 174.1 mW here
against 173.93 mW in run 031. In the top's whole sign-off below, its cell
area was 398,680 um2 against 385,264, mostly the 808 sg13g2_buf_4 of its
tree.

Other findings
--------------

* The tile no longer reads ``test_mode``, and the sign-off's structure check
  failed on it as an unread input. It is listed under ``[[allow]]`` in both
  tile configurations with its reason (the pins are frozen at release 1.0).
* The at-speed masks on the new netlists: 1,088 registers after a pattern on
  ``clk`` and none on ``clk_reg``, as on release 1.5's netlists. The trace
  over the launch edge alone gives the 512 registers of the capture list,
  so no gate's enable is reached from a bank output.
* The logic that feeds only the gates' enables is now observed by capture
  patterns: 423 cells and 4,770 stuck-at sites by the structural count on
  the last layouts (421 and 4,764 in run 031; repair buffers and sizes the
  cones a little differently in each layout).
* The whole sign-off of the tile on the last layouts, and of the top on the
  layouts before the tile's leaves were made smaller, passed every check but
  ``record``, whose figures moved with the new mode and the tree (22,741
  timed endpoints in the tile against 17,057 recorded), and, for the top,
  ``levels``, which read a tile run that had failed on ``record``. The
  release run records the figures.
* Both ECOs on the last layouts passed every check of their sign-off but
  ``record`` (and, at the top, ``levels``). The tile example keeps
  +0.079 ns of setup at slow on the path from ``run`` through its input
  buffer (sg13g2_buf_1, now driving 106 fF) and the spare multiplexer into
  the root gate's enable, as in run 031 (+0.104 ns). The top's rehearsal
  keeps +1.099 ns.
* Every own check passed on the last layouts, the scan shift with the
  tile's ``test_mode`` low among them. The idle ratio is 2.92% (3.673 of
  125.661 mW).

Not run here: the strict antenna deck and its fault, which the release run
runs.
