012: hand-off views and their check
===================================

``make handoff`` collects each level's views from its routed layout into
``build/handoff/mce_top/`` and ``build/handoff/mce_tile/``: the merged GDS,
the abstract, the plain netlist and one with supply connections (fill cells
left out, antenna diodes and ties kept), Liberty and SPEF at slow, typical
and fast, and each mode's constraints as the sign-off reads them with the
clock-tree flag set as the first line. Each mode's constraints are also
written per corner with the reference pins of the port budgets named, and
each such copy, read again without the sign-off's SDC helper, must give the
same worst slacks and the same 40 worst port paths each way as its source.
All 12 do. A ``README.txt`` in each folder lists every file with its corner,
mode, source and commit. The figures below come from run 013 (commit
34ad20d), in which ``make signoff`` built the views and ran the check.

The check times each level's Liberty alone, one instance in a wrapper
netlist, with every port at zero delay from its clock's edge at the clock
port and the constraints' derates, and the routed level the same way with
the corner's Liberty and SPEF. At the fast corner the top's figures are
estimates, since the banks are timed with their -55 C view.

==========  ======  ===============  ===================
level       corner  ports compared   largest difference
==========  ======  ===============  ===================
mce_top     slow    48               5 ps
mce_top     fast    48               1 ps (estimate)
mce_tile    slow    30               1 ps
mce_tile    fast    30               1 ps
==========  ======  ===============  ===================

A few of the top's lines at slow (ns)::

    port               check                clock    model   layout  latency off  difference
    host_in_data[0]    setup                clk      -1.069  -1.069  -            0.000
    host_in_data[0]    hold                 clk      1.642   1.642   -            0.000
    scan_in[16]        hold                 clk      1.664   1.664   -            0.000
    rst_n              setup                clk      -2.161  0.424   2.585        0.000
    host_out_data[63]  clock_to_output_max  clk      4.084   4.084   -            0.000
    scan_out[0]        clock_to_output_max  clk      5.267   5.263   -            0.005

``rst_n`` and ``rst_reg_n`` are bounded in the constraints by
``set_max_delay -ignore_clock_latency``, while a Liberty setup arc counts from
the clock pin. Their arcs in the view are therefore short by the latency of
their synchronizer's clock (2.585 and 0.367 ns at slow), and with that taken
off they agree to the ps. The top's ``README.txt`` tells the chip to time
these two inputs against the bounds in the constraints. Neither has a hold
check on either side.

The abstract read back: 2,344.00 x 2,547.72 um with 258 signal pins, all on
the north edge (155 on Metal2, 103 on Metal4), exactly the timing model's
pins. ``VDD`` and ``VSS`` are 50 horizontal TopMetal2 straps each, 4 um wide
at a 50.40 um pitch (``VDD`` at y = 52.92 to 2,522.52 um, ``VSS`` at 27.72 to
2,497.32 um), running from x = 12.00 to 2,331.84 um. Obstructions cover
Metal1 to TopMetal1 (484 to 8,904 rectangles a layer) and one rectangle on
TopMetal2.

Clock insertion delay from the clock port to the sinks, from the flow's
extraction (ns, min / mean / max, spread):

========  ======  =========================  =====  ==============================
clock     corner  sinks                      count  insertion
========  ======  =========================  =====  ==============================
clk       slow    top registers              4,237  2.604 / 2.741 / 2.911, 0.307
clk       slow    tile registers, routed     2,702  2.475 / 2.514 / 2.580, 0.105
clk       slow    bank clock pins            22     1.761 / 1.802 / 1.852, 0.091
clk_reg   slow    registers                  127    0.466 / 0.468 / 0.471, 0.005
clk       fast    top registers              4,237  0.997 / 1.043 / 1.097, 0.100
clk       fast    tile registers, routed     2,702  0.944 / 0.968 / 0.998, 0.054
clk_reg   fast    registers                  127    0.187 / 0.188 / 0.190, 0.002
========  ======  =========================  =====  ==============================

The tile registers are the tile's pin arrival in the top plus the routed
tile's own latency, so they are estimates, and so is every figure at fast.
The tile's latency is inside its view's setup, hold and clock-to-output
arcs. The views also carry it as min and max clock-tree-path tables, which
read below the routed tile (1.481 ns midway against a mean of 1.575 ns at
slow). The timer adds those tables to no path, so only a tool that balances a
tree to them is affected.

Not run: the netlist with supplies has not been through an LVS or power
check of its own, the copied GDS files were not read back, and the scan
shift mode has no timing model, so the shift constraints serve the chip's
own timing with the netlist and SPEF.
