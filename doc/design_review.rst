Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later on the same inputs. Each row is a
failing case that they worked through, with the fix that the specification now
carries and the test or run that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Threshold and seed writes while stopped are lost, because the tile's
       root clock gate is closed when ``run`` is low. The next sweep then
       uses old thresholds or an all-zero generator.
     - serious
     - The root gate also opens for ``cfg_wake``, sent one cycle ahead of
       ``cfg_valid``, and for the registered write. Each threshold word and
       each generator word has its own gate on its decoded write.
     - ``idle``: all 14 threshold and 244 seed words written while
       stopped, then a sweep checked against the model
   * - R2
     - The register port acknowledges during a compute reset, or performs a
       write while its ``clk_reg`` side is held in reset.
     - serious
     - Each side's handshake flops are cleared by its own reset and by a
       synchronized copy of the other's. Read data is captured into a
       ``clk_reg`` register. Minimum lengths are 16 ``clk`` and 6 ``clk_reg``
       cycles.
     - ``reset_core`` (``rst_n`` in every cycle of a read), ``reset_reg``
       (``rst_reg_n`` in every cycle of a write), ``reset_both``,
       ``reset_transfer`` (each reset and both at minimum length in every
       ``clk`` cycle of an access, then an access at once)
   * - R3
     - A center column of 1,000 um leaves about 500 Metal2 and Metal4 tracks
       for about 600 wires past each spin row.
     - serious
     - Column widened to about 1,160 um with two pin channels and two side
       corridors.
     - top global route and congestion map before detailed routing
   * - R4
     - Turned spin banks have horizontal Metal4 supply stripes, parallel to
       every Metal5 strap, so no via reaches them.
     - serious
     - Vertical TopMetal1 straps over the turned banks, with via stacks
       through Metal5 pads onto each stripe.
     - sign-off grid and macros checks, top IR drop
   * - R5
     - The banks' input hold is 1.0 to 1.16 ns at slow for realistic clock
       slews, not the 0.85 ns of a sharp edge.
     - minor
     - Bank clock pins are clocked ahead of their capture registers by a
       skew sized from the slew measured at the bank pins, with delay cells
       where needed.
     - hold at slow and fast in the top's sign-off timing and flat timing
   * - R6
     - A threshold or seed write during a sweep would land at a cycle that
       depends on the synchronizer, so the sweep could not match the model.
     - minor
     - Such writes are discarded while BUSY is high (see S1).
     - ``cfg_busy``
   * - R7
     - A reset in mid-write could change the bank address register inside
       the bank's hold window while the write goes ahead.
     - minor
     - Address and data registers at the bank pins have no reset, and the
       enables fall only at a clock edge (see S2).
     - ``reset_core``: reset in mid-sweep, then every row dumped and checked
   * - R8
     - The plan's drain at each color switch protects nothing, and several
       counts were off.
     - minor
     - No drain. The nearest read after a write-back is 59 cycles; a sweep
       is 1,088 cycles at 16 lanes and 2,112 at 8.
     - RTL assertions on the read-after-write distance and the 13-cycle
       bound; ``workload`` prints ``sweep_cycles``
   * - R9
     - The die was 1.22:1, not near square.
     - minor
     - The wider column gives about 1.13:1.
     - floorplan script and floorplan check
   * - S1
     - Holding a threshold or seed write until the engine stops blocks the
       register port. During an endless or very long run the host can then
       neither write STOP nor read STATUS, and the write waits forever.
     - serious
     - Such writes are acknowledged at once, discarded and flagged in
       STATUS.ERR_CFG. STOP and STATUS stay reachable, and the tables still
       never change inside a run.
     - ``cfg_busy``: endless run, writes while busy, then STOP
   * - S2
     - An asynchronously asserted reset clears the valid bits that enable
       the bank-pin clock gate near a clock edge. The gate can give a runt
       pulse that loads only some address flops while the write enable is
       still set, so an unrelated row is written.
     - serious
     - Both resets are asserted and released synchronously. The
       synchronizer output changes only just after a clock edge, and
       recovery and removal on it are timed.
     - ``reset_core`` and ``reset_both`` (function); recovery and removal
       in sign-off timing (timing)
   * - S3
     - The release cannot be read from the part. A revision code written
       as a constant would be folded into the read logic by synthesis, so
       a later release could not change it with metal alone.
     - minor
     - CONFIG bits 23:16 carry REVISION, 0x12 in release 1.2 and 0x11 in
       release 1.1. Each bit is wired to one of its own tie-high and
       tie-low pair, and synthesis keeps all sixteen cells and their nets.
       Bits 23:16 read 0 in release 1.0.
     - ``collide``, which ends by reading CONFIG after power-on, after
       writes to it and during a sweep, and checks every field; synthesis
       of the top stops unless it finds all sixteen tie cells
   * - S4
     - The tile's abstract carries no antenna areas, so a net that crosses
       the tile's edge is judged by the database check without the gates or
       diffusions on the other side. Such a net could break the antenna
       rule in the merged GDS while every check of the database passes.
     - minor
     - Each tile input has a diode beside the first gate it drives. The
       GDS of both levels is run through a stricter form of the kit's
       antenna deck, derived from it at run time, in which a diffusion
       protects a gate only from the metal on which it joins the net. No
       net is over the ratio limit.
     - ``make antenna`` in ``make signoff`` (run 022); ``make
       antenna-fault`` removes the port diode of the input with the
       highest ratio without it and must see the check fail (run 024)
   * - S5
     - A stream input reached 64 register enables through a hold delay at
       its pin (``host_out_ready`` to ``host_out_data``, ``host_in_valid``
       to ``hw_data``). The fan-out was buffered anew with each placement,
       and the top's setup slack at slow fell to +0.290 ns in run 018.
     - minor
     - ``host_out_data`` is read from the head of the dump FIFO, so
       ``host_out_ready`` reaches only nine flops of the FIFO's pointer,
       count and valid. Credits return from a
       register of the handshake, and load data is taken without an
       enable. The protocol is unchanged and a dump still moves a beat
       each cycle.
     - ``backpressure`` and ``workload`` (function); top setup over three
       placements (run 021) and in the release run (run 022)
   * - S6
     - The specification did not say in which compute cycle a register
       read takes its value. A read port that loads its data a few cycles
       late (mutant 108, the read data register loaded in every cycle)
       passed every bench run, because no run read a register while it
       changed.
     - minor
     - The register port section gives the window: the value of the
       ``clk`` cycle that begins at the second or third edge after the
       request reaches ``clk``. The RTL already had it.
     - ``collide`` (STATUS read with the last beat of a transfer placed so
       that XFER falls two or four edges after C0, and every STATUS read
       against the status outputs) and ``thresholds`` (STATUS read against
       the end of a run); mutant 108 is caught (run 023)
   * - S7
     - The merged top's GDS held the shapes of 100 cells twice (the tile's
       standard cells and vias, and the cells that both banks share),
       because the merge read each file into cells already read from
       another. Masks were unaffected, but every shape of those cells was
       doubled for the chip's merge.
     - minor
     - Each GDS is read with later copies of a cell skipped, and the
       stream stops if a skipped copy draws other shapes than the first.
     - ``flow/reports/gds_compare.py``: 1.2's and the new GDS equal layer
       by layer, one copy of each cell (runs 024 and 025); DRC and LVS
       in run 025
   * - S8
     - The antenna fault case removed the diode of one named tile input,
       so a top that routed that input shorter would have left the check
       without a fault that it must find.
     - minor
     - ``make antenna-fault`` measures every tile input without its diode
       on the routed top and removes the diode of the highest.
     - ``make antenna-fault`` (runs 024 and 025)
   * - S9
     - An ECO wrote the functional timing models of the changed level but
       not its scan shift models, so a part mended by ECO came with shift
       models of the release it replaced.
     - minor
     - ``make eco`` writes the shift models with the hand-off's scripts,
       and ``make handoff-check`` times every ECO's models of both modes
       against the ECO's layout.
     - ``make handoff-check`` and ``handoff-check-shift-fault`` with both
       ECO builds (runs 024 and 025)
   * - S10
     - DONE rises one ``clk`` cycle after BUSY falls, while the plan said
       that it rises when BUSY falls. A STATUS read whose value is taken in
       that cycle sees neither bit, and software that waits for BUSY to
       fall and then takes the same read's DONE as the outcome would see a
       run that neither runs nor has ended.
     - minor
     - The specification now gives the cycle, and tells software to poll
       DONE. The design is unchanged.
     - every bench run: ``stat_done`` must rise exactly one cycle after
       ``stat_busy`` falls, and every STATUS read must match the status
       outputs (run 023)
   * - S11
     - With a gate for each byte of a generator word, a seed write or an
       update could clock some bytes of a word and not others, which would
       split the word between two states, or a byte gate could pass edges
       in cycles without an update and let its byte take the word above.
       Either would change random words that the model predicts.
     - minor
     - The four gates of a word share one enable, and the flops hold their
       RTL names by byte. Placement keeps each gate with its eight flops.
     - ``idle`` (all 244 seed words written while stopped, then a checked
       sweep) and every sweep of the bench; equivalence of the placed tile
       with the RTL; ``clock-stop``'s gate probe, no edge without an enable
       at any of the 1,211 gates (runs 026 and 029)
   * - S12
     - A row's bonds now take one haul, with the read one cycle later. The
       cases looked for: the first update of a group or a replica-1 update
       taking another row's bonds, a bond read meeting a host access at the
       end of a run, and the haul from bond bank 0 missing its cycle.
     - minor
     - The read request is registered once more in the feeder, so the
       words reach the operand registers at edge 4 as before. Bonds are
       read only while the engine runs, and host accesses only while it is
       stopped. The top's setup at slow stays positive.
     - every bench run, bit-exact against the model; ``tests/datapath`` at
       16 and 8 lanes; the top's sign-off timing (runs 028 and 029)
   * - S13
     - Registers that reloaded data that was unused or unchanged now hold:
       the network's bond operands at replica 1, the tile's configuration
       address and data between writes, the feeder's host read AND-OR
       outside a host read, and SWEEPS, HOST_BASE, HOST_COUNT and the
       configuration address and data between their writes. The case looked
       for in each: a cycle that reads the held value where the old design
       had loaded a new one.
     - minor
     - Replica 1's bonds are those of replica 0 by the sweep order, which
       an RTL assertion checks at every replica-1 update (it fails when the
       gate opens for replica 1 in place of replica 0). The tile's address
       and data are read only with ``config_valid``. ``hr_data`` loads only
       in a host read. The port registers' gates replace their enables, so
       a write loads them as before.
     - every bench run with the assertion; ``tests/datapath`` at 16 and 8
       lanes; ``tests/control`` (runs 027, 028 and 029)
   * - S14
     - The capture cycle was timed nowhere. Pulsed together in one capture
       cycle, ``clk`` and ``clk_reg`` fail hold at the 44 register-port
       crossings from ``clk_reg`` into ``clk`` (request, write enable,
       address and write data) by up to 1.727 ns at slow, 1.055 ns at
       typical and 0.673 ns at fast, because ``clk`` reaches the top's
       registers 2.2 ns later than ``clk_reg`` reaches its own.
     - serious
     - The tester pulses one clock in each capture cycle, so a crossing is
       launched a tester period before it is captured. The capture
       constraints bound each crossing to half a tester period with no
       hold check. The masks are unchanged.
     - the sign-off's capture mode at ``mce_top``, ``mce_top_eco``,
       ``mce_tile`` and ``mce_tile_eco``, and flat timing in capture
       (runs 030 and 031)
   * - S15
     - After a capture pulse on ``clk`` the 512 registers that take a
       bank's output hold what the bank drove before the pulse, which no
       pattern sets. Compared at unload, they would fail on good parts.
     - serious
     - The tester masks them. ``make handoff`` lists them from the routed
       top (384 bond capture slices, 128 spin capture registers).
     - ``mce_top.capture.txt`` in the hand-off (runs 030 and 031)
   * - S16
     - With ``test_mode`` on every gate's test enable, no pattern sees a
       functional enable: 4,764 stuck-at sites of enable-only logic and
       about 1,700 on the test enable pins and their buffers are not
       observed. Held-released resets leave the clear network unobserved
       too.
     - minor
     - No change in release 1.5. Release 1.6 puts ``scan_en`` on every
       gate's test enable, so the gates follow their enables in capture and
       at speed. The plan's Scan section recounts what is observed.
     - ``flow/reports/clock_gate_enables.py`` on the routed netlists (runs
       030 and 033); the capture power simulation (run 033)
   * - S17
     - ``scan_en`` is held by case analysis in every mode, so its own
       delay is timed nowhere, and a tester that changes it a few ns
       before a pulse would shift or capture with some flops in the wrong
       mode.
     - minor
     - The tester procedure changes ``scan_en`` a tester period before the
       next pulse. Its latest arrival is measured from the routed layouts
       (9.99 ns at a top register, 8.00 ns at a tile pin plus 5.44 ns
       inside the tile, at slow).
     - ``mce_top.capture.txt`` and ``mce_tile.capture.txt`` in the
       hand-off (runs 030 and 031)
   * - S18
     - Release 1.6 review. With ``scan_en`` allowed to change on the last
       shift edge (the procedure bounded it only against the next pulse), it
       races that edge down the trees. ``clk`` reaches the flops about
       2.5 ns after the pin at slow and ``scan_en`` passes up to seven
       buffers, so a flop whose scan enable falls first takes its functional
       data in place of the last scan bit, and a gate whose test enable
       falls first closes. The same holds when it rises on the capture edge.
     - serious
     - ``scan_en`` changes only in a cycle without a pulse, at least 20 ns
       after the last rising edge and 40 ns before the next. A check times
       that change against both clocks at every flop, gate and bank enable
       of the flat routed design and fails on a negative margin.
     - ``make scan-enable``, and ``scan-enable-fault``, which changes
       ``scan_en`` on the clock edge and fails on hold (run 033)
   * - S19
     - The clock controller's duties gave two functional pulses whenever
       ``scan_en`` fell, which turns every stuck-at pattern into an at-speed
       one and leaves the choice of clock open.
     - minor
     - The controller takes from the tester, for each pattern, whether it
       is a stuck-at or an at-speed pattern and which clock it pulses.
     - the plan's Scan section and the integration notes' Test section;
       the controller is the node chip's and no test of ours covers it
   * - S20
     - Flat timing of the at-speed mode was planned with hold at fast only,
       where the specification asks for hold at slow and fast.
     - minor
     - Flat timing runs at-speed hold at both corners, as it does for the
       other modes.
     - ``make flat-timing`` (run 033)
   * - S21
     - In the routed tile every gate hangs below the ``scan_en`` tree, so
       the clock-stop fault cannot find the root gate by its ``scan_en``
       connection in the netlist.
     - minor
     - The fault works on the RTL: it finds the instance ``u_root_gate``
       and ties its ``scan_en`` connection high.
     - ``clock-stop-gate-fault`` (run 033)
   * - S22
     - A spare flop that an ECO uses is outside the chains and is never
       reset in test, so its fanout captures unknowns that neither mask rule
       covers.
     - minor
     - The at-speed trace counts every flop outside the chains as an
       unknown source, and its first edge gives the capture list. The
       release has no such flop with a load. Since release 1.7 ``make eco``
       traces the lists again on the ECO's netlist and writes them with its
       views, so the rehearsed top ECO lists ``u_control.stat_done`` behind
       its spare flop (513 and 1,089 registers).
     - ``make capture-masks-eco``, four-state patterns on both ECO builds
       against their own lists (run 035)
   * - S23
     - The plan did not record release 1.6 as a change of all layers. It
       adds about 3,100 placed buffers, far more than the spare clusters
       hold, so it cannot be a metal ECO.
     - minor
     - The plan's RTL freeze section records the change, its reason and
       the revision 0x15, and keeps the rehearsed 0x16 ECO a patch in
       ``eco/``.
     - the plan
   * - S24
     - Three figures did not add up: 4 x 17,142 + 8,573 is 77,141 cells,
       not 77,117; the top's flops of release 1.2 less 380 give 4,047,
       not 4,049; the column's parts give 1,199 um, not 1,209.
     - minor
     - Corrected: 77,141 cells, 378 fewer flops, and the 10 um gap between
       the backs of the two pairs of spin banks, which the plan left out.
     - the plan; the column width is that of the floorplan script
   * - S25
     - Release 1.6 layouts. The planned ``scan_en`` tree was buffered again
       from its root by the repairs after the clock tree: 186 cells in the
       tile and 259 at the top, with pins up to 15 buffers deep.
     - minor
     - The tree's cells and nets other than the port's are kept as built,
       so every pin sits three buffers below the tile's port and five
       below the top's.
     - ``make scan-enable`` on the routed layouts (runs 032 and 033)
   * - S26
     - With sg13g2_buf_4 throughout, the tile's ``scan_en`` tree took
       8,477 um2 and the tile's utilization rose from 58.1% to 58.9%.
       sg13g2_buf_1 leaves at the top then broke the slew limit at the
       tiles' ``scan_en`` pins (2.95 ns against 2.104 ns).
     - minor
     - The tile's leaves are sg13g2_buf_1 and the next level sg13g2_buf_2;
       the top keeps sg13g2_buf_4 at every level.
     - the sign-off's utilization and electrical checks at both levels
       (run 033, 58.2%)
   * - S27
     - The tile reads ``test_mode`` nowhere once the gates take
       ``scan_en``, and the sign-off's structure check failed on the unread
       input.
     - minor
     - The pin stays, because the tile's pins are frozen at release 1.0's,
       and both tile configurations allow it with that reason.
     - ``mce_tile`` and ``mce_tile_eco`` sign-offs (run 033)
   * - S28
     - On the first layout of release 1.6 the top's path from the host
       stream's valid register to bond bank 5's data pin gate read
       +0.353 ns at slow, against the flow's estimate of +0.715 ns, because
       repair had left four sg13g2_inv_1 and a sg13g2_nor2_1 driving 111 fF
       on it.
     - minor
     - Repair at global route keeps 0.4 ns in hand. The top's worst path is
       now +1.099 ns.
     - ``mce_top`` sign-off (run 033)
   * - S29
     - The ECO mapping read a patch input from the nearest net of its
       signature. In the tile example that was a NAND five buffers deep in a
       fanout tree (-0.19 ns by the flow's estimate), and with the fix's
       first form it was ``run``'s port net, which the sign-off fails
       because a port must meet logic through its buffer.
     - minor
     - The mapping takes the net with the fewest gates behind it, and a
       port's own net last.
     - ``mce_tile_eco`` sign-off at +0.079 ns and ``mce_top_eco`` (run 033)
   * - S30
     - Release 1.7 views. The hand-off's capture list was traced from the
       bank outputs alone. On the rehearsed ECO, with its spare flop in the
       ``done`` path, a four-state capture left ``u_control.stat_done``
       unknown in 516 of 1,000 patterns, and that list would not have held
       it.
     - minor
     - One trace writes every list (``LEVEL.masks.txt``): the capture list
       is its first edge, which counts the flops off the chains as sources
       as well as the banks. The capture report keeps its bank list under
       that name.
     - ``make capture-masks`` and ``capture-masks-eco`` (run 035)
   * - S31
     - The kit's bank models return known data once a capture has written
       a word, so a four-state check on them would pass lists that are
       short. With them, a mean capture pattern left 114 registers unknown
       against 258 with unknown banks.
     - minor
     - The check drives every bank output unknown at all times, as no
       pattern sets what a bank holds.
     - ``make capture-masks`` (runs 034 and 035)
   * - S32
     - The views check compared the models' clock tree path tables with
       arrivals that hold the sign-off's driving cell and the 5% derate, so
       every max table read 0.06 to 0.22 ns short of the layout.
     - minor
     - The tables start at the clock pin and carry no derate, which is what
       the chip's tree tool balances to. The check times each level from
       its pins without them, at every slew index of the tables, and fails
       where a table misses the layout by more than 1 ps.
     - ``make handoff-check`` and ``handoff-check-tree-fault`` (run 035)
   * - S33
     - The notes bounded an at-speed pair's static drop by the full-load
       figures, which holds only over both pulses together. One pulse can
       cost 1.27 full-load cycles, and 1.53 with every gate open.
     - minor
     - The notes give the per-pulse bound and the bound with every gate
       open, scaled from the full-load drop.
     - ``make capture-power`` (run 035)
   * - S34
     - Two streams of one tile layout differed in bytes, because the tile's
       GDS carried time stamps, so equal masks could only be shown by XOR.
     - minor
     - Both levels stream without time stamps.
     - ``make gds-repeat`` and its fault (run 035)
   * - S35
     - The compute reset's path through the flops that it clears was never
       timed past their clear pins, though the interface promises that no
       gate sees its enable change near an edge. On release 1.7's layouts
       982 of the 1,261 gate enables and bank pins that it reaches so missed
       the next edge at slow, by up to 4.556 ns (a 17-buffer reset chain at
       the top, then the tile's generator enables).
     - serious
     - The flow times these paths from the clock tree on, the tile's reset
       budget is 3.0 ns, the tile's views carry the paths at the reset pin,
       and both levels are laid out again (release 1.8).
     - ``make flat-timing``, every mode at slow and fast, and
       ``flat-timing-clear-fault`` (runs 036 and 037)
   * - S36
     - The capture and shift constraints said that ``test_mode`` opens every
       clock gate, and the functional ones that a low ``test_mode`` lets the
       gates follow their enables. Since release 1.6 ``scan_en`` does both,
       and the hand-off passes these files on as they are.
     - minor
     - The comments of all eight constraint files now give the gates to
       ``scan_en`` and the reset bypass to ``test_mode``. The case analysis
       was right and is unchanged.
     - the eight files read against the RTL's gate and synchronizer
       connections (run 036)
   * - S37
     - The control and datapath unit tests had not built since release 1.6,
       because nothing ran them.
     - minor
     - Their connections follow the units' ports again, and ``make ci`` runs
       both.
     - ``make ci``, steps ``control-unit`` and ``datapath-unit`` (run 037)

Three pieces of logic of the top, and one of the tile, survive every bench
run as mutants, so no port shows them in those runs. Each is a finding of its
own. They were read again for release 1.3, after the register read window
was specified, and none can yet be told apart at the ports (run 023). In
release 1.4 the sign-off draws them again under new numbers (top 0, 24 and
101, tile 108), and the tile's draw adds its root gate's test enable held
high (18), which is M1 again (run 029).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - #
     - finding
     - severity
     - fix or reason for none
     - covered by
   * - M1
     - The tile's root clock gate held open changes nothing at any port, so
       the bench cannot tell whether the tile's clock stops in idle, which
       the idle-power target rests on.
     - minor
     - No change to the design. An own check counts the root gate's edges.
       Every flop under the root gate either reloads a value that nothing
       reads or waits for a valid bit, so only clock power changes. The
       tile's own mutant of the same enable (106 in release 1.3, 108 in
       1.4) is the same case, and so is its mutant of the root gate's test
       enable held high (18 in 1.4).
     - ``clock-stop``: no edge of any tile's root clock in the idle window
       other than the two cycles that each configuration write opens, and
       edges while a sweep runs; its fault run holds the gate open and
       fails. Its gate probe counts edges passed without an enable at every
       gate, and ``clock-stop-gate-fault`` holds the root gate's test
       enable high and fails (run 029)
   * - M2
     - The register port's access pulse needs no reset of its own. Its next
       value is zero while the compute side is in reset, because the request
       synchronizer is reset too, and a compute reset lasts at least 16
       cycles. Without it, a stray pulse after reset would read CTRL, whose
       address the reset sets, and its data is overwritten by the next
       access before an acknowledge can carry it.
     - minor
     - The reset stays. It keeps the pulse defined from the start of a
       reset rather than from the first clock edge in it, at the cost of
       one flop's reset pin.
     - ``regport-mutants``: the port without that reset proved equal at its
       ports from reset
   * - M3
     - The copy of the register reset into ``clk`` is never seen at a port.
       With the specified clocks every ``clk_reg`` period holds two or
       three ``clk`` edges, so the request synchronizer has cleared the
       compute side before the copy arrives.
     - minor
     - The copy stays, because the clocks are asynchronous and the port
       must not rest on their ratio. With the clocks unrelated, the proof
       finds a trace in which the port differs without the copy.
     - ``regport-mutants``: equal with the specified clocks; its fault run
       refutes the stuck copy with unrelated clocks
