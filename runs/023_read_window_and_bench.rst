023: the register read window under test, and the bench made ready to be held fixed
====================================================================================

Mutant 108 of the top loads the register port's read data in every compute
cycle instead of only in the access cycle, so a read returns its register a
few cycles later than it should. It survived every bench run of release 1.2,
because no run read a register while the register changed, and the
specification did not say in which cycle a read takes its value. The
interface document now gives the window that the RTL has: with C0 the first
``clk`` edge after the ``clk_reg`` edge that follows the one at which
``reg_req`` is first sampled high, the read returns the register as it
stands in the cycle from C2, or from C3 when the synchronizer takes one more
cycle. The status outputs show STATUS one cycle later, and XFER falls at the
second edge after the last beat.

The bench
---------

The bench now places STATUS reads against changes that it can predict from
the ports. In ``collide`` it holds the last beat of a one- to three-beat load
or dump and lets it move so that XFER falls at C0 + 4 (the read must see 1)
or at C0 + 2 (it must see 0), for both directions and with margins of 0 to 2
edges (12 reads). In ``thresholds`` and ``collide`` it predicts the end of a
run from its length (1,088 cycles a sweep and 11 of drain) and reads STATUS
wholly before or wholly after BUSY falls (13 reads), judged against the edge
at which ``stat_busy`` falls. Every other STATUS read away from a reset must
match the status outputs in cycle C0 + 3 or C0 + 4 (39 reads in
``collide``). The new random choices come from a random source of their own,
so the earlier runs' traffic is unchanged.

With mutant 108, from its own command file under the sign-off's mutant
folder::

    BENCH FAIL STATUS 0x002 read with C0 at edge 16469, but stat_error/done/busy were 001 and 001 in cycles C3 and C4 (collide, 140066.6 ns)

A copy of the RTL whose STATUS is read one cycle early fails too (``XFER at
the end of a load 1 read with C0 at edge 27125, after it changes at edge
27127``).

================================  =====================  ========
mutants caught                    release 1.2 (run 022)  this run
================================  =====================  ========
top, over all modules (bar 26)    28 of 30               28 of 30
top, control logic (bar 14)       18 of 20               19 of 20
tile, over all modules (bar 26)   30 of 30               30 of 30
tile, control logic (bar 14)      19 of 20               19 of 20
================================  =====================  ========

The survivors are the top's 1, 22 and 99 and the tile's 106. They were read
again. 1 and 106 hold a tile's root clock gate open, and every flop under it
either reloads a value that nothing reads or waits for a valid bit, so only
clock power changes (``clock-stop`` counts 2,235 stray root edges a tile in
the idle window, run 010). 22 leaves the access pulse without a reset: the
address, write enable and data are still cleared, so a stray pulse reads
CTRL and its data is overwritten before an acknowledge carries it, and the
proof in ``regport-mutants`` finds the port equal. 99 sticks the register
reset's copy into ``clk``, which would matter only if the register reset
cleared the request between C0 and C1; C1 comes at most 17 ns after the
request rises and the next ``clk_reg`` edge 20 ns after it, so the specified
clocks never allow it, and the proof refutes it only with unrelated clocks.
The design review keeps each as a finding.

Read against the specification
------------------------------

The bench was read as a new user of the block would, against the interface
document and the plan. Already checked were the handshake, 0 after a write,
random write data on reads, reads that change nothing, field masks, read-only
and write-only registers, unlisted addresses, CONFIG, the error bits and
their clearing, beat order and wrap, the missing bond banks, exact beat
counts, no beat outside a transfer, refused table writes, START and
HOST_CMD, the STOP cases, base and count stored while busy, every reset in
every cycle of an access, and the length of a run. Added:

- every STATUS read matched with the status outputs, and reads timed against
  XFER's fall and against the end of a run, as above;
- ``stat_done`` rising exactly one cycle after ``stat_busy`` falls;
- ``reg_rdata`` held while ``reg_ack`` is high;
- ``reg_we``, ``reg_addr`` and ``reg_wdata`` driven with random values
  between accesses, since they are free while ``reg_req`` is low;
- the outputs that a reset holds low judged from the third edge of the
  reset, as specified, instead of the fourth;
- SWEEP_COUNT cleared by START, SWEEPS written while BUSY or XFER used by
  the next START, START and STOP in one write while BUSY or XFER, and
  THRESHOLD and SEED writes during a transfer, checked by the sweep after;
- a 300-beat load and a 600-beat dump carried on through ``rst_reg_n``;
- figures for a later power job: ``sustained_cycles`` (4,363),
  ``sustained_site_updates`` (262,144), ``sustained_spin_flips`` (59,825),
  ``sustained_register_accesses`` (1), ``sustained_host_beats`` (0),
  ``idle_cycles`` (2,290), ``idle_config_writes`` (28),
  ``idle_register_accesses`` (28) and ``idle_host_beats`` (0). The window
  figures that the idle-power check reads are unchanged (sustained 84,643 to
  121,729 ns, idle 148,822 to 168,292 ns).

Reading the bench against the plan also showed that DONE rises one cycle
after BUSY falls, while the plan said that it rises when BUSY falls. A STATUS
read whose value is taken in that cycle sees neither bit. The specification
now gives that cycle and the bench checks it. A copy of the RTL with DONE one
cycle later still failed six runs (``stat_done not high one cycle after
stat_busy fell``).

The control unit test's comment named revision 1.1 and now names 1.2.

Runs
----

``signoff run --only lock,design,bench`` passed on the RTL at both levels
(16 and 15 items), coverage and mutants at the tile, and ``--only gatesim``
with this bench on the synthesized and routed netlists of run 022 at both
levels (24 items each). ``make bench-revision-fault``, the control unit test
(5 of 5) and the clock-stop check pass. The twelve runs took 7.2 s of
simulator time together before and 7.5 to 9.0 s after, with more machine
load. Simulated time grew in ``collide`` (332 to 381 us), ``reset_reg``
(134 to 158 us) and ``thresholds`` (603 to 604 us).

Not checked
-----------

The C3 case of the window never occurs in a zero-delay simulation, so the
bench accepts both but sees only C2. XFER's one cycle for a transfer of
zero beats, BUSY's rise and SWEEP_COUNT's steps are not timed by a read,
because the specification does not give the cycle in which a write takes
effect. How soon ``reg_ack`` falls after ``rst_n`` falls is not specified,
and the bench keeps its bound of four ``clk`` and four ``clk_reg`` periods.
A STATUS write while error bits are being set cannot be reached from the
port, since errors are set only by accesses, which are serialized.
