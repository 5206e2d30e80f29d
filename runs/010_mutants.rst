010: the top's three surviving mutants
======================================

Three mutants of the top's draw survived every bench run in run 008 (28 of
30 caught over all modules, 19 of 20 in control logic): tile 3's root clock
gate held open (1), the register port's access pulse without its reset (23),
and the register reset's copy into ``clk`` stuck at 1 (100). The draw and the
design stay as they are, so each got a better test (commits 131fc51 and
ebe4166).

The bench run ``reset_transfer`` drops ``rst_n``, ``rst_reg_n`` or both at
their minimum lengths in each ``clk`` cycle of a register access, from the
request to the acknowledge, at a random point of that cycle. Each trial starts
from random register contents, the master drops or holds its request, and the
target is read back in the first ``clk_reg`` cycle after the reset. A sweep
checked against the model ends the run. The bench holds twelve runs at most,
so it takes the place of the second ``reset_core`` run. It takes 0.4 s of the
7.8 s of all runs, passes in both simulators and on the synthesized and final
netlists from every start, and fails on a copy of the RTL in which ``rst_n``
leaves HOST_COUNT as it was::

    BENCH FAIL rst_n 78.2 ns into a write of 0x005 with the request held, acknowledged 41.8 ns
      after the reset fell: target 0x93c, expected 0x0

No run catches 23 or 100, and the cause is the clock relation. Every 20 ns
``clk_reg`` period holds two or three ``clk`` edges, so the request
synchronizer has cleared the compute side by the edge at which the register
reset's copy arrives. The access pulse is zero throughout a compute reset even
without its own reset, because the request synchronizer is reset too. The
check ``regport-mutants`` proves each changed register port equal to the
original at its ports from reset (SymbiYosys, abc pdr). The clocks take any
order of edges, with two or three ``clk`` edges in each ``clk_reg`` period.
Each reset falls at any time and rises after its minimum length in edges of
its own clock. ``reg_ack`` and ``reg_rdata`` are compared in every step, and
the access port whenever the compute side is out of reset. A reach run finds
a trace for each cover, so the assumptions leave room for accesses and for
resets in mid-access. The fault target requires two refutations::

    acc_valid_reset (prove): PASS, equal at the ports from reset, every cover reached, 93 s
    reg_reset_copy (prove): PASS, equal at the ports from reset, every cover reached, 53 s
    access_held (prove): FAIL, the ports differ, 3 s
    reg_reset_copy (unrelated): FAIL, the ports differ, 3 s

Mutant 1 changes nothing at the top's ports, and the bench may not reach
inside the design. The own check ``clock-stop`` runs the bench's idle run on
the RTL with a probe on each tile's root clock. It requires that no edge in
the idle window comes from anything but a configuration write, which opens
the gate for two cycles, and that every tile's root clock runs during the
sweeps::

    clock stop: PASS, idle window 148822 to 168292 ns, root clock edges of tiles 0/1/2/3:
      0/0/0/0 outside configuration writes (56/56/56/56 in the window), 2196/2196/2196/2196 in sweeps, 103 s
    clock stop: FAIL, ... 2235/2235/2235/2235 outside configuration writes ..., 96 s   (root enable stuck at 1)

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - before
     - after
   * - 1
     - tile 3's root gate enable stuck at 1
     - survived
     - survives the bench; caught by ``clock-stop``
   * - 23
     - ``acc_valid`` never reset
     - survived
     - survives the bench; proved equal at the register port's ports
   * - 100
     - ``u_reg_rst_in_core.second`` stuck at 1
     - survived
     - survives the bench; proved equal with the specified clocks, refuted
       with unrelated clocks

The design review lists all three as findings M1 to M3, with the reason
each piece of logic stays. The sign-off's mutant check counts the bench alone,
so it still reports 28 of 30 and 19 of 20, above its bars of 26 and 14.

Left unchecked: the proof's claim that the register file ignores the access
port during a compute reset and uses only the address of a read rests on
reading ``mce_control``, which is not in the proof. Only functional mode is
proved. The idle run never raises ``test_mode`` or ``scan_en``, so the clock
check's exclusion of scan shift was not exercised, and the check runs on the
RTL only.
