Skowhegan-MCE interface
=======================

The engine is controlled through a register port on its own clock and fed
through a 64-bit stream in each direction. This document gives everything that
is visible at the ports of ``mce_top`` and ``mce_tile``: signals, register map,
transfer protocols, what each reset does, and the outcome wherever two requests
meet on one resource. The lattice, the bank word layout and the sweep order are
in the plan.

Top-level ports
---------------

All ports sit on the north edge of ``mce_top``. Outputs leave a register of
their own clock domain, except ``host_out_data``, which is the head entry of
the dump FIFO, picked from its registers by a registered read pointer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - 
     - compute clock, 8.5 ns
   * - ``rst_n``
     - in
     - async
     - compute-domain reset, active low
   * - ``clk_reg``
     - in
     - 
     - register port clock, 20 ns, asynchronous to ``clk``
   * - ``rst_reg_n``
     - in
     - async
     - register-domain reset, active low
   * - ``host_in_valid``
     - in
     - ``clk``
     - load beat offered
   * - ``host_in_data[63:0]``
     - in
     - ``clk``
     - load beat
   * - ``host_in_ready``
     - out
     - ``clk``
     - load beat accepted when high together with ``host_in_valid``
   * - ``host_out_valid``
     - out
     - ``clk``
     - dump beat offered
   * - ``host_out_data[63:0]``
     - out
     - ``clk``
     - dump beat
   * - ``host_out_ready``
     - in
     - ``clk``
     - dump beat taken when high together with ``host_out_valid``
   * - ``reg_req``
     - in
     - ``clk_reg``
     - access request, four-phase
   * - ``reg_we``
     - in
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr[9:0]``
     - in
     - ``clk_reg``
     - word address
   * - ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - ``clk_reg``
     - access done, four-phase
   * - ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
   * - ``stat_busy``
     - out
     - ``clk``
     - engine running, including the final drain
   * - ``stat_done``
     - out
     - ``clk``
     - copy of STATUS.DONE
   * - ``stat_error``
     - out
     - ``clk``
     - OR of the STATUS error bits
   * - ``scan_en``
     - in
     - both
     - scan shift enable: scan data into every flop, clock gates open, bank enables off
   * - ``test_mode``
     - in
     - static
     - test mode: resets taken straight from the ports
   * - ``scan_in[19:0]``
     - in
     - both
     - chain inputs; 0 to 11 feed the tiles (tile t, chain j is 3t + j), 19 is the ``clk_reg`` chain
   * - ``scan_out[19:0]``
     - out
     - both
     - chain outputs, numbered as ``scan_in``

``scan_en`` and ``test_mode`` must be 0 in functional operation.

Register port
-------------

The port runs a four-phase handshake on ``clk_reg``. The master drives
``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``, and
holds all four until it sees ``reg_ack`` high. It then lowers ``reg_req`` and
must not raise it again until ``reg_ack`` is low. ``reg_rdata`` is valid while
``reg_ack`` is high and is 0 after a write. ``reg_we``, ``reg_addr`` and
``reg_wdata`` are free while ``reg_req`` is low, and ``reg_wdata`` means
nothing in a read. A read never changes a register.

A read takes its value in one ``clk`` cycle, which follows from the edge at
which the request is seen. Let edge C0 be the first rising edge of ``clk``
after the ``clk_reg`` rising edge that follows the one at which ``reg_req`` is
first sampled high. The read returns what the register holds in the ``clk``
cycle that begins at edge C2, or in the one that begins at C3 when the
request's synchronizer takes one more cycle. So a register that changes at
edge C2 or earlier and then holds is read with its new value, and one that
changes at C4 or later is read with its old value. For example, with the
``clk_reg`` edges at 0, 20, 40 ns and ``reg_req`` sampled high at 20 ns, a
``clk`` edge at 44.25 ns is C0, and the value is that of the cycle from C2
(61.25 ns) or from C3 (69.75 ns).

A write acts in that same cycle. It is refused or taken on BUSY and XFER as
a read in that cycle would see them, and the register holds the new value
from the next edge. For example, a START whose cycle is the first with BUSY
low is taken, and one a cycle earlier is refused with ERR_START.

One access takes about six ``clk_reg`` cycles (120 ns) from the rise of
``reg_req`` to the rise of ``reg_ack``: the port registers, the request's
two-flop synchronizer into ``clk``, the access itself, and the acknowledge's
synchronizer back. The master may sample ``reg_ack`` at any ``clk_reg`` edge.

Register map
~~~~~~~~~~~~

Addresses are word addresses. An address not listed reads 0 and ignores
writes. Fields not listed read 0, and so do the write-only registers.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 66

   * - address
     - name
     - access
     - fields
   * - 0x000
     - CTRL
     - W, R
     - bit 0 START, bit 1 STOP (write 1 to act). Reads give bit 1 = stop
       pending. It reads 1 from the second cycle after a STOP that acts
       while the run's updates are still being issued, also when START and
       STOP come in one write, and 0 again from the cycle after the run's
       last update is issued, which is 10 cycles before BUSY falls. A STOP
       while stopped or during the final drain leaves it 0.
   * - 0x001
     - SWEEPS
     - RW
     - bits 31:0, sweeps to run after START; 0 runs until STOP
   * - 0x002
     - STATUS
     - R, W1C
     - bit 0 BUSY, bit 1 DONE, bit 2 XFER (host transfer active),
       bit 8 ERR_CFG, bit 9 ERR_START, bit 10 ERR_XFER. Writing 1 to an
       error bit clears it.
   * - 0x003
     - SWEEP_COUNT
     - R
     - sweeps whose last update has issued since the last START, which
       is the number completed once BUSY is low
   * - 0x004
     - HOST_BASE
     - RW
     - bits 11:0, first beat of a transfer
   * - 0x005
     - HOST_COUNT
     - RW
     - bits 12:0, beats in a transfer (0 to 4096)
   * - 0x006
     - HOST_CMD
     - W, R
     - a write starts a transfer: bit 0 DUMP (0 loads), bit 1 BONDS (0
       spins). Reads give the last command in bits 1:0.
   * - 0x007
     - CONFIG
     - R
     - bits 7:0 LANES, bits 15:8 number of tiles (4), bits 23:16
       REVISION
   * - 0x010 + 8r + k
     - THRESHOLD
     - W
     - threshold of replica r (0 or 1) for k = 0 to 6 satisfied bonds
   * - 0x100 + 64t + j
     - SEED
     - W
     - word j (0 to 60) of the generator state of tile t (0 to 3)

REVISION gives the release of the design, with the major number in bits
23:20 and the minor number in bits 19:16. Release 1.8 reads 0x18.
Releases 1.6 and 1.7, which share their masks, read 0x15, releases 1.4 and
1.5 read 0x14, releases 1.2 and 1.3, which share theirs, read 0x12, and release 1.1 reads 0x11. Release 1.0 has no such field and reads 0
in bits 23:16, so software can tell the releases apart by that byte. Bits 31:24 of CONFIG read 0.

STATUS bits BUSY and XFER follow the hardware. DONE is set at the ``clk``
edge after the one at which BUSY falls, and cleared by START. A START that
acts in the cycle between those two edges wins, and DONE does not rise for
the run that ended. A read whose
value is taken in the cycle between those edges sees neither bit, so
software that waits for the end of a run should poll DONE. ``stat_busy``,
``stat_done`` and ``stat_error`` show BUSY, DONE and the OR of the error
bits one ``clk`` cycle later than STATUS holds them. The error bits are sticky and are set as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bit
     - set by
   * - ERR_CFG
     - a THRESHOLD or SEED write while BUSY is high; the write is discarded
   * - ERR_START
     - START while BUSY or XFER is high; the START is ignored
   * - ERR_XFER
     - a HOST_CMD write while BUSY or XFER is high; the write is ignored

Host stream
-----------

Both streams are 64-bit valid/ready channels on ``clk``. A beat moves at a
rising edge at which valid and ready are both high. Valid, once high, stays
high with its data until the beat moves. Ready may rise and fall at any time.

A transfer is set up while the engine is stopped: write HOST_BASE and
HOST_COUNT, then HOST_CMD. XFER is then high until the last beat has moved,
and falls at the second ``clk`` edge after the edge at which that beat moves.
Beat i of a transfer is beat HOST_BASE + i of the chosen space, wrapping modulo
1024 for spins and 4096 for bonds.

Spin space (1024 beats). Beat b holds the words at address ``b[8:0]`` of spin
banks 4 ``b[9]`` to 4 ``b[9]`` + 3, bank 4 ``b[9]`` + q in bits 16q + 15 to
16q.

Bond space (4096 beats). Beat b holds the word at address ``b[8:0]`` of bond
bank ``b[11:9]``. Banks 6 and 7 do not exist: a load there is dropped and a
dump gives 0.

A load accepts exactly HOST_COUNT beats on ``host_in``. A dump offers exactly
HOST_COUNT beats on ``host_out``, in order. ``host_in_ready`` is low whenever
no load is active, so beats offered outside a load stay waiting.
``host_out_valid`` is low whenever no dump is active.

Tile ports
----------

``mce_tile`` is driven only by the neighbor network. Its operand, result and
configuration pins face the center of the top.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - compute clock
   * - ``rst_n``
     - in
     - reset from the top's synchronizer, asserted and released just after a
       clock edge
   * - ``run``
     - in
     - engine active; opens the tile's root clock gate
   * - ``op_valid``
     - in
     - an update of ``LANES`` sites
   * - ``op_replica``
     - in
     - its replica
   * - ``op_spin_xp``, ``_xm``, ``_yp``, ``_ym``, ``_zp``, ``_zm`` [LANES-1:0]
     - in
     - neighbor spin of lane i in direction x+, x-, y+, y-, z+, z-
   * - ``op_bond_xp`` to ``op_bond_zm`` [LANES-1:0]
     - in
     - bond of lane i in that direction (1 = -1)
   * - ``res_valid``
     - out
     - new spins valid
   * - ``res_spin[LANES-1:0]``
     - out
     - new spin of lane i
   * - ``cfg_wake``
     - in
     - a configuration write follows in the next cycle
   * - ``cfg_valid``
     - in
     - configuration write
   * - ``cfg_addr[6:0]``
     - in
     - bit 6 = 1, seed word ``cfg_addr[5:0]``; bit 6 = 0, threshold
       ``8r + k`` in bits 3:0
   * - ``cfg_data[31:0]``
     - in
     - the word written
   * - ``scan_en``, ``test_mode``
     - in
     - as at the top
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     - the tile's three chains

``res_valid`` and ``res_spin`` for an update captured at edge n leave their
registers at edge n + 2. ``op_valid`` is only high while ``run`` is high, and
``cfg_valid`` only follows a cycle of ``cfg_wake``.

Resets
------

Both resets are asserted asynchronously at the pins and are sampled by a
two-flop synchronizer in their own domain, so each takes effect at the second
or third rising edge of its clock after the fall and is released in the same
way. Both clocks must run during a reset. Outside a reset, ``clk_reg`` may
stop while no access is in progress, and ``clk`` while no run or transfer is
active. A request made while ``clk`` is stopped completes once ``clk`` runs
again. Under ``test_mode`` the synchronizers
are bypassed and the pins reset the flops directly.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - reset
     - minimum length
     - what it does
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Stops the engine and any host transfer, and clears CTRL, SWEEPS,
       STATUS, SWEEP_COUNT, HOST_BASE, HOST_COUNT and HOST_CMD. A copy,
       synchronized into ``clk_reg``, holds the register port idle. The bank
       contents, threshold tables and generator states are not cleared.
   * - ``rst_reg_n``
     - 6 ``clk_reg`` cycles
     - Clears the register port on both sides of the crossing. A copy,
       synchronized into ``clk``, holds the ``clk`` side of the handshake. The
       engine, the registers and the host stream carry on.
   * - both
     - both lengths
     - The sum of both.

The minimum lengths cover the synchronizer in the reset's own domain (3
cycles), the copy into the other domain (3 cycles of that clock) and the
staging of the compute reset described below, with margin: 16 cycles of 8.5 ns
are 136 ns, more than the 60 ns that three ``clk_reg`` cycles need.

The compute reset is asserted synchronously. The synchronizer output falls
just after a clock edge and clears the pipeline valid bits, the bank enables
and the other compute flops through their clear pins well before the next
edge. Recovery and removal on that net, and the paths on from each cleared
flop to a clock gate's enable or a bank pin, are timed like any other path. No
clock gate can see its enable change near a clock edge, and no bank can see a
half-changed address, which an asynchronous assertion would allow.

While either side of the register port is in reset, ``reg_ack`` is low and no
request is taken. A request that is still high when both sides are out of
reset is taken as a new access, whether or not it was acknowledged before the
reset. While the compute domain is in reset, ``host_in_ready``,
``host_out_valid``, ``stat_busy``, ``stat_done`` and ``stat_error`` are low.

A compute reset during a sweep ends it. Each row whose write-back was in flight
keeps its old word, and every other row holds the value from its last
completed write-back. At 8 lanes a row is written in two halves, so a reset
between them leaves bits 7:0 new and bits 15:8 old. The generator states have then moved by an unknown
number of updates, so seeds must be written again before results can be
compared with the reference model.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - THRESHOLD or SEED write while BUSY
     - acknowledged at once, discarded, ERR_CFG set. The tables never change
       inside a run, and STOP and STATUS stay reachable.
   * - START while BUSY or XFER
     - ignored, ERR_START set
   * - STOP while BUSY
     - the current sweep completes, then the engine stops and DONE is set.
       The engine stops after sweep n + 1, where n is SWEEP_COUNT in the
       cycle after the STOP acts, or at the end of a counted run if that
       comes first.
   * - STOP while stopped
     - no effect
   * - START and STOP in one write while stopped
     - exactly one sweep runs
   * - HOST_CMD while BUSY or XFER
     - ignored, ERR_XFER set
   * - host beats while BUSY or with no transfer active
     - not accepted (``host_in_ready`` low) and not offered (``host_out_valid`` low)
   * - SWEEPS, HOST_BASE or HOST_COUNT written while BUSY or XFER
     - stored; used by the next START or HOST_CMD
   * - STATUS write with error bits while they are being set
     - setting wins in that cycle
   * - ``rst_n`` in any cycle of a register access
     - the access is performed or not; after the reset a still-high request
       is performed again and acknowledged
   * - ``rst_reg_n`` in any cycle of a write
     - the write is performed or not; the register port is then idle
   * - ``rst_n`` in any cycle of a host beat
     - the transfer ends when the reset takes effect, at the second or third
       ``clk`` edge after ``rst_n`` falls. A load beat that moves in those
       cycles may or may not be written. Earlier beats were written (load) or
       sent (dump).
   * - THRESHOLD or SEED write during a host transfer
     - performed, since the engine is stopped
   * - HOST_CMD with HOST_COUNT = 0
     - XFER is high for two cycles and no beat moves
   * - START and STOP in one write while BUSY or XFER
     - START is refused with ERR_START; STOP acts if BUSY
