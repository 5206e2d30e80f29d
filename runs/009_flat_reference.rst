009: input hold against the flat clock reference
================================================

Run 008 left flat timing 38 ps short of hold at the fast corner, from
``scan_in[16]`` and ``scan_in[17]`` to the first flops of their chains,
while the top alone met the same paths. The port budgets count from the
register nearest the mean clock arrival. The top alone sees each tile as a
block, so its mean is that of the top's 4,237 registers. In the flat design
the tiles' 10,800 registers join the mean, and the clock reaches them earlier
(0.92 ns at fast against 1.09 ns for the top's), so the reference moves and
every compute-clock input loses hold. The outputs gain hold and lose setup by
the same amount, which they have to spare. The register-port group runs on
``clk_reg``, which the tiles don't use, and does not move.

We kept the budgets and their reference and gave the top's own flow the
margin instead. From the clock tree on, the repairs see the 178 registers
behind ``host_*`` and the compute scan inputs with 0.15 ns more hold
uncertainty, in both modes, against a measured shift of 0.11 ns at fast.
The sign-off reads the constraints unchanged. The top was rebuilt from the
clock tree in 45 s at commit 747af62, and the timing group of the sign-off
passed (setup +0.994 ns, hold +0.085 ns).

Worst slack of each port group in functional mode, setup at slow and hold
at fast, in ns, before (run 008 layout) and after. Both columns are timed
by the flat timing script on the flow's own extracted wires, so they differ
from the sign-off's figures by a few ps.

==========  ===============  ===============  ===============  ===============
group       top alone, 008   flat, 008        top alone, 009   flat, 009
==========  ===============  ===============  ===============  ===============
host_in     +1.641 / +0.119  +1.853 / +0.007  +1.008 / +0.274  +1.204 / +0.166
host_out    +2.912 / +0.204  +2.682 / +0.251  +2.848 / +0.150  +2.629 / +0.249
reg_in      +10.99 / +0.103  +10.99 / +0.103  +10.95 / +0.104  +10.95 / +0.104
reg_out     +10.86 / +0.166  +10.86 / +0.166  +10.82 / +0.168  +10.82 / +0.168
stat_out    +3.725 / +0.211  +3.495 / +0.284  +3.724 / +0.183  +3.504 / +0.281
scan_in     +2.763 / +0.074  +2.969 / -0.038  +2.734 / +0.134  +2.930 / +0.134
scan_out    +2.393 / +0.246  +2.205 / +0.246  +2.413 / +0.232  +2.253 / +0.232
rst_n       +8.027 / none    +8.027 / none    +8.044 / none    +8.044 / none
rst_reg_n   +19.52 / none    +19.52 / none    +19.52 / none    +19.52 / none
==========  ===============  ===============  ===============  ===============

In shift mode the hold figures are the same as in functional mode, and setup
has over 25 ns to spare in every group. The resets have no hold check, since
both are asynchronous at the pins and only their synchronizers sample them.
After the change the worst ``scan_in`` hold is ``scan_in[19]``, the chain on
``clk_reg``.

The flat design's worst setup path lies inside each tile: from
``u_lfg.g_word[11].word[1]`` to ``u_lfg.g_word[50].word[31]``, the carry
chain of the generator's lagged add, about 45 cells long. It reads +0.182 ns in
the flat check and the same in the tile's own flow report, because both use
the flow's extraction. The sign-off extracts the tile again and gives the
same path +0.494 ns. The fall from +0.543 ns in run 006 came with the
tile's denser outline in run 007, where the tile's own flow figure went to
+0.182 ns, and not from the top. The flat check's figures after the change:

=====  ======  ========  =======
mode   corner  setup_ns  hold_ns
=====  ======  ========  =======
func   slow    +0.182    +0.202
func   fast    +3.114    +0.079
shift  slow    +25.878   +0.310
shift  fast    +28.217   +0.079
=====  ======  ========  =======

These are step-by-step figures. The sign-off of record is the whole
``make signoff`` run that follows.
