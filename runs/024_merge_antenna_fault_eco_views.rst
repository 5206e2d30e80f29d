024: one copy of each cell in the top's GDS, the antenna fault by measure, shift models from the ECO
======================================================================================================

Three changes to the back end of the flow, none of which touches a layout.
Each was tried on copies of the layouts of run 022 (release 1.2), which were
only read. The release run repeats every step on a fresh build.

One copy of each cell in the merged GDS
---------------------------------------

The top's GDS is streamed from its routed DEF, with the kit's standard cells,
the two banks and the tile read in from their own GDS. The reader adds a
file's shapes to any cell of that name that it already holds, so every cell
that came in twice held its shapes twice. That was not only the tile's
standard cells, as run 020 had it:

==========================================  =====  ============
cells held twice in 1.2's GDS               cells  extra shapes
==========================================  =====  ============
kit standard cells that the tile uses       51     3,815
cells in both bank files                    36     1,701
tile vias named as the top's DEF vias       13     62
==========================================  =====  ============

Each GDS is now read with later copies of a cell skipped, so the first file
that holds a cell defines it, and the kit's file is read first. Cells cleared
before the reads are marked as ghost cells, because the reader also skips a
copy whose name an empty cell holds, which would have left the tile empty.
Skipping could hide a real difference, for example a tile via that shares its
name with another via of the top. So each skipped copy is compared with the
cell it leaves in place, layer by layer, and the stream stops on a
difference. All 100 copies compared equal. A tile GDS with one Metal1 box
added to ``sg13g2_inv_1`` stops it::

    ERROR: cell sg13g2_inv_1 of .../tile_bad.gds differs from the one already read
    wrote .../bad.gds: 364 cells, 1 faults

``flow/reports/gds_compare.py`` compares two GDS of one top cell: cell
counts, the shapes of one standard cell against the kit's, file sizes, and
an XOR of the flattened top over every layer (texts compared as sets). It
exits 1 on any difference and 2 where it cannot judge. On the inputs of
run 022:

=============================================  ===========  ===========
figure                                         1.2's GDS    new stream
=============================================  ===========  ===========
cells                                          364          364
``sg13g2_sdfrbpq_1`` shapes (kit's file: 247)  494          247
shapes in all cell definitions                 435,044      429,466
cells whose shapes differ from their source    100          0
file size (bytes)                              60,470,990   60,068,156
XOR, polygons and texts, 38 layers             reference    0 and 0
=============================================  ===========  ===========

The file is only 0.7% smaller. A cell's shapes are stored once for its
definition, not once for each placement, and the file is nearly all routing.
The compare took 345 s at 4 threads. It was seen to fail on a copy with one
Metal3 box added and one label removed (``2 differences on 2 of 38
layers``), and to refuse a missing file or top cell (exit 2). The old
script, run on the same inputs, gave 1.2's file byte for byte, so the inputs
were those of the make rule.

The antenna fault chosen by measure
-----------------------------------

``make antenna-fault`` used to remove the port diode of ``cfg_data[21]``,
which run 020 had picked by hand. It now runs the strict deck first on a
copy of the top without any of the tile's 244 port diodes. A diode sits on
one input's net only, so each input's ratio there is its ratio without its
own diode. The input with the highest metal ratio over the four tiles is
chosen, the checks that the top joins no two tile inputs in one net and that
the input has one port diode are made on the DEFs, and a second copy without
that diode alone must fail with a marker on that net at the same ratio.

On the 1.2 layouts the first copy gave 374 markers on 45 nets (34 inputs,
ratios 200.2 to 576.1):

====  ==================  ======  ==========================
rank  input               ratio   tiles
====  ==================  ======  ==========================
1     ``op_spin_zp[13]``  576.1   u_tile1 (u_tile3 218.7)
2     ``op_bond_zm[15]``  537.1   u_tile2
3     ``op_bond_zm[14]``  458.6   u_tile1
4     ``cfg_addr[5]``     451.1   u_tile1
5     ``op_spin_ym[6]``   450.9   u_tile3
====  ==================  ======  ==========================

``cfg_data[21]`` ranks 11th at 328.6, the figure that its own fault copy gave
in run 022. The final copy::

    Result: FAIL, 18 markers on 2 nets
    Ant.b_Metal4  468.115 1186.120  u_tile1/input_port4625  sg13g2_dlygate4sd2_1  A  u_tile1/op_spin_zp[13]  576.1
    antenna fault: PASS, the check fails with 10 markers on u_tile1/op_spin_zp[13] at ratio 576.1 (query 576.1), 18 markers in all

Each deck run took 1,061 s on one core, 35 min 49 s for the target, which
runs beside the sign-off steps in ``make signoff``. A scratch copy whose
final GDS kept the chosen diode made the target fail (``the check passed
without the port diode of u_tile1/op_spin_zp[13]``), and the choice step
refused a query report without markers, a ratio that differs between the
two copies, and a top DEF that joins two tile inputs.

Shift models from the ECO
-------------------------

``make eco`` now writes the changed level's scan shift models with the
hand-off's own scripts, one corner a session, and the top's ECO reads the
released tiles' shift models. ``make handoff-check`` times each ECO build
named in ``HANDOFF_ECO_DIRS`` against its own layout, in both modes at slow
and fast, and ``make signoff`` names both. On copies of run 022's ECO
builds::

    views check of the release (mce_top mce_tile): PASS
    views check of the ECO in .../eco (mce_top): PASS
    views check of the ECO in .../eco_tile (mce_tile): PASS

=========  ==========  ========================================
ECO        mode        worst model against layout, slow / fast
=========  ==========  ========================================
mce_top    functional  6 ps / 1 ps
mce_top    shift       6 ps / 2 ps
mce_tile   functional  3 ps / 1 ps
mce_tile   shift       3 ps / 1 ps
=========  ==========  ========================================

The tile's example ECO moves ``res_valid``'s clock-to-output at fast from
0.859 to 1.034 ns, since a spare mux now loads that flop, so the released
views would be wrong there. ``make handoff-check-shift-fault`` now also swaps
each ECO's fast shift model for the released functional one, and the check
failed on 2 arcs of the top's ECO and 4 of the tile's, and on no other view.
The views and checks add about 30 s to ``make signoff``.

Not checked here
----------------

DRC, LVS and the antenna deck on the new top GDS, which the release run
does. The timeout path of the antenna targets was not exercised. A
``handoff-check`` without ECO builds named checks the release alone and
prints that it checked no ECO views.
