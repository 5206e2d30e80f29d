Release history
===============

Each release is a commit whose message begins "Release". After the commit
that its ``make signoff`` run was built from, it changes only documents, run
records, pictures and report scripts that ``make signoff`` does not run. The
run record gives the steps, their verdicts and the figures.

.. list-table::
   :header-rows: 1
   :widths: 8 56 12 12 12

   * - release
     - what changed
     - release commit
     - built from
     - ``make signoff``
   * - 1.0
     - first release: both levels at their targets, hand-off views
     - 72cdf04
     - f3b1a04
     - run 014
   * - 1.1
     - spare cell clusters at both levels (runs 015, 018); REVISION in CONFIG
       bits 23:16, 0x11, set by tie cells that metal alone can swap; the
       metal-only ECO stage ``make eco`` and its rehearsal with its own
       sign-off (run 016); the top's pins frozen at 1.0's places and checked
       against 1.0's abstract; metal density for the chip's fill
     - d6ac4b3
     - ddfe12e
     - run 018
   * - 1.2
     - host stream inputs reach only a few flops beside their pins, so the
       top's setup at slow rose from +0.290 to +0.597 ns (runs 021, 022);
       REVISION 0x12, and the testbench takes the expected revision from
       ``design.json``; scan shift timing models at three corners in the
       hand-off; the strict antenna deck on both GDS and diodes at the
       banks' inputs (runs 020, 022); the tile's ECO example under a frozen
       sign-off of its own; power by group at both levels (run 019)
     - 1116d37
     - dd865e2
     - run 022
   * - 1.3
     - the same masks and REVISION as 1.2 (run 025); the specification
       gives the cycle in which a register read takes its value and in
       which DONE rises, and the bench times reads against both, which
       catches the top's read data mutant 108 (run 023); the bench read
       against the specification and given figures for power work; one copy
       of each cell in the merged top GDS; the antenna fault chosen by the
       deck's ratios; scan shift models from ``make eco``, held to the
       ECO's layout (run 024)
     - c657e6f
     - 8065a9d
     - run 025
   * - 1.4
     - full-load power from 195.56 to 173.93 mW (estimate, typical): a clock
       gate for each byte of a generator word, placed with its eight flops,
       which takes the tile's tree from 8.23 to 3.32 mW (run 026);
       registers that reloaded unused or unchanged data hold (run 027); the
       top's gates by tile slice, direction, plane and tile, each small one
       placed with its registers, one bond haul instead of two, and the port
       registers clocked only by their writes (run 028); the tile's outline
       and pins held to release 1.0's by the floorplan; REVISION 0x14; the
       clock stop check probes every clock gate
     - f4ababb
     - 4a47278
     - run 029
   * - 1.5
     - the same masks and REVISION as 1.4 (run 031); the scan capture
       cycle timed as the mode ``capture`` at both levels, both ECOs and in
       flat timing, with the tester pulsing one clock a capture cycle (run
       030); capture timing models and constraints in the hand-off, held to
       the layouts and seen failing on a wrong model, and the 512 registers
       to mask after a capture; the tester's procedure and the gates' test
       enable in the plan; the integration notes' tables written from the
       release run, and the banks' planning figure
     - ecee5cf
     - 8de197e
     - run 031
   * - 1.6
     - every clock gate's test enable on ``scan_en`` (design review S16), so
       the gates follow their enables in capture; REVISION 0x15; ``scan_en``
       a planned buffer tree at both levels, timed against both clocks by a
       new check (runs 032, 033); the mode ``atspeed``, launch and capture at
       the functional periods, signed off at both levels, both ECOs and in
       flat timing, with its models, constraints and masks in the hand-off;
       capture and at-speed energy measured by simulation of the routed
       netlists; the ECO mapping reads the net with the fewest gates behind
       it; the README opens with its targets table
     - "Release 1.6"
     - ebbd2c1
     - run 033
   * - 1.7
     - the layouts and masks of 1.6 (REVISION 0x15), with GDS streamed
       without time stamps; one mask list file a level, traced with the
       flops off the chains as sources, checked by four-state patterns on the
       routed netlists, and written again by ``make eco`` (design review S22,
       S30, S31); the clock tree path tables held to the layout at every
       corner and mode (S32); the static drop of a pulse bounded per level
       (S33); the idle check's fault on the routed netlists and a stricter
       gate rule in the capture energy check (runs 034, 035)
     - "Release 1.7"
     - fdc4384
     - run 035
   * - 1.8
     - the compute reset's paths through the flops that it clears timed to
       every clock gate's enable and bank pin in flat timing, with a fault
       (design review S35); the flow repairs them from the clock tree on,
       the tile's reset budget is 3.0 ns, its views carry the paths, and its
       ``run`` buffer keeps its size; both levels laid out again, REVISION
       0x18; constraint comments give the gates to ``scan_en`` (S36); the
       interface gives the cycle in which a write acts and five more
       outcomes; the control and datapath unit tests build again and run in
       CI (S37) (runs 036, 037)
     - "Release 1.8"
     - ae06eeb
     - run 037

Each release was built in full by the ``make signoff`` run in its row, in a
clean checkout of the commit that it was built from and with the tools
installed at the time. No earlier release has been rebuilt since, so we
cannot say that an older checkout still builds with today's tools. The
tables in ``flow/handoff/release_1.0/``, against which ``make
handoff-check`` holds the pins and outline of later releases, were written
from the abstracts that a checkout of 72cdf04 built with ``make handoff``.
