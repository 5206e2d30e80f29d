Runs
====

One row per run that decided something. Slack is setup at the slow corner
(1.08 V, 125 C) and hold at the fast one, with 5% derates and the specified
uncertainty; before the clock tree the clocks are ideal and the wires are
placement estimates, so those figures are estimates. Area is standard-cell
area without macros. ``signoff.csv`` holds the figures of the last whole
sign-off runs, which later runs are compared with. Runs 005 (own checks),
010 (mutants), 011 (power), 012 (hand-off views), 019 (power by group),
020 (antennas in the GDS), 023 (the register read window and the bench),
024 (the merged GDS, the antenna fault and the ECO's shift models), and 026
to 028 (the three attempts at release 1.4's power, whose last layouts are
those of run 029), 030 (the capture mode, timed on those layouts) and 032
(the gates on ``scan_en`` and the at-speed mode, whose last layouts are
those of run 033), 034 (mask lists in four states, ECO lists, clock tree
tables and GDS streams, on run 033's layouts) and 036 (the compute reset
through the clear pins, whose last layouts are those of run 037) have no row
of their own.
Runs 013, 014, 017, 018, 022, 025, 029, 031, 033, 035 and 037 are each one ``make signoff`` from
a clean checkout. Release 1.0 rests on run 014, release 1.1 on run 018, in
which the rehearsed ECO of run 016 was signed off too, release 1.2 on run
022, in which the tile's ECO example was signed off as well, release 1.3 on
run 025, whose layouts are those of run 022, release 1.4 on run 029, and
release 1.5 on run 031, whose layouts are those of run 029, release
1.6 on run 033, release 1.7 on run 035, whose layouts are those of run
033, and release 1.8 on run 037. The top's area counts the
spare cells from run 015 on. Each release's commit and what it changed are in
the `release history <releases.rst>`_.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - `001 <001_first_synthesis.rst>`_
     - f737280
     - tile
     - synthesis
     - +0.04 (estimate)
     - 0
     - not run
     - 
     - 
     - 269,288
   * - `001 <001_first_synthesis.rst>`_
     - f737280
     - top
     - synthesis
     - +1.03 (estimate)
     - 0
     - not run
     - 
     - 
     - 252,638
   * - `002 <002_first_placement.rst>`_
     - 9c5091f
     - tile
     - detailed placement
     - +0.938
     - 0
     - not run
     - 
     - not run
     - 315,940
   * - `002 <002_first_placement.rst>`_
     - 9c5091f
     - top
     - global route
     - +0.849
     - 0
     - not run
     - 84 tracks on 80 edges
     - not run
     - see record
   * - `003 <003_tile_routed.rst>`_
     - 376bd02
     - tile
     - whole sign-off, FAIL
     - +0.666
     - 0
     - +0.086
     - 0
     - 0
     - 329,909
   * - `004 <004_top_routed.rst>`_
     - 4004cce
     - top
     - whole sign-off, FAIL
     - +1.032
     - 0
     - +0.072
     - 0
     - 0
     - 395,090
   * - `006 <006_signoff.rst>`_
     - 4004cce
     - tile
     - whole sign-off, PASS
     - +0.666
     - 0
     - +0.086
     - 0
     - 0
     - 329,909
   * - `006 <006_signoff.rst>`_
     - 4004cce
     - top
     - whole sign-off, PASS
     - +1.032
     - 0
     - +0.072
     - 0
     - 0
     - 395,090
   * - `007 <007_tile_at_58.rst>`_
     - 7fe571a, trial
     - top
     - detailed route
     - +0.798
     - 0
     - +0.104
     - 1 track on 1 edge
     - 1
     - not measured
   * - `008 <008_signoff_at_58.rst>`_
     - 510bb43
     - tile
     - whole sign-off, PASS
     - +0.462
     - 0
     - +0.102
     - 0
     - 0
     - 333,178
   * - `008 <008_signoff_at_58.rst>`_
     - 510bb43
     - top
     - whole sign-off, PASS
     - +1.288
     - 0
     - +0.090
     - 0
     - 0
     - 394,757
   * - `009 <009_flat_reference.rst>`_
     - 747af62
     - top
     - sign-off timing group, PASS
     - +0.994
     - 0
     - +0.085
     - 0
     - not run
     - 396,766
   * - `013 <013_make_signoff.rst>`_
     - 34ad20d
     - tile
     - make signoff, PASS
     - +0.462
     - 0
     - +0.102
     - 0
     - 0
     - 333,178
   * - `013 <013_make_signoff.rst>`_
     - 34ad20d
     - top
     - make signoff, PASS
     - +0.994
     - 0
     - +0.085
     - 0
     - 0
     - 396,766
   * - `014 <014_make_signoff_release.rst>`_
     - f3b1a04
     - tile
     - make signoff, PASS
     - +0.462
     - 0
     - +0.102
     - 0
     - 0
     - 333,178
   * - `014 <014_make_signoff_release.rst>`_
     - f3b1a04
     - top
     - make signoff, PASS
     - +0.994
     - 0
     - +0.085
     - 0
     - 0
     - 396,766
   * - `015 <015_spare_cells.rst>`_
     - 0b5006f
     - tile
     - sign-off, record failed (figures of 1.0)
     - +0.545
     - 0
     - +0.086
     - 0
     - 0
     - 331,440
   * - `015 <015_spare_cells.rst>`_
     - 0b5006f
     - top
     - sign-off, moved pins found after it
     - +0.346
     - 0
     - +0.104
     - 0
     - 0
     - 433,750
   * - `016 <016_eco_rehearsal.rst>`_
     - ddfe12e
     - top ECO
     - make eco and its sign-off, PASS
     - +0.290
     - 0
     - +0.104
     - 0
     - 0
     - 429,628
   * - `017 <017_make_signoff_first_1_1.rst>`_
     - 9053fba
     - tile
     - make signoff, PASS
     - +0.545
     - 0
     - +0.086
     - 0
     - 0
     - 331,440
   * - `017 <017_make_signoff_first_1_1.rst>`_
     - 9053fba
     - top
     - make signoff, PASS
     - +0.290
     - 0
     - +0.104
     - 0
     - 0
     - 429,628
   * - `018 <018_make_signoff_release_1_1.rst>`_
     - ddfe12e
     - tile
     - make signoff, PASS
     - +0.545
     - 0
     - +0.086
     - 0
     - 0
     - 331,440
   * - `018 <018_make_signoff_release_1_1.rst>`_
     - ddfe12e
     - top
     - make signoff, PASS
     - +0.290
     - 0
     - +0.104
     - 0
     - 0
     - 429,628
   * - `021 <021_host_path.rst>`_
     - 4356236
     - top, density 0.60
     - route, sign-off slack
     - +0.881
     - 0
     - +0.098
     - 0
     - not run
     - 
   * - `021 <021_host_path.rst>`_
     - 4356236
     - top, density 0.58
     - route, sign-off slack
     - +1.345
     - 0
     - +0.088
     - 0
     - not run
     - 
   * - `021 <021_host_path.rst>`_
     - 4356236
     - top, density 0.62
     - route, sign-off slack
     - +1.303
     - 0
     - +0.101
     - 0
     - not run
     - 
   * - `021 <021_host_path.rst>`_
     - dd865e2
     - top, density 0.60, bank diodes
     - route, sign-off slack
     - +0.597
     - 0
     - +0.069
     - 0
     - not run
     - 
   * - `021 <021_host_path.rst>`_
     - dd865e2
     - top, density 0.58, bank diodes
     - route, sign-off slack
     - +0.728
     - 0
     - +0.077
     - 0
     - not run
     - 
   * - `021 <021_host_path.rst>`_
     - dd865e2
     - top, density 0.62, bank diodes
     - route, sign-off slack
     - +1.265
     - 0
     - +0.070
     - 0
     - not run
     - 
   * - `022 <022_make_signoff_release_1_2.rst>`_
     - dd865e2
     - tile
     - make signoff, PASS
     - +0.545
     - 0
     - +0.086
     - 0
     - 0
     - 331,442
   * - `022 <022_make_signoff_release_1_2.rst>`_
     - dd865e2
     - top
     - make signoff, PASS
     - +0.597
     - 0
     - +0.069
     - 0
     - 0
     - 430,840
   * - `025 <025_make_signoff_release_1_3.rst>`_
     - 8065a9d
     - tile
     - make signoff, PASS
     - +0.545
     - 0
     - +0.086
     - 0
     - 0
     - 331,442
   * - `025 <025_make_signoff_release_1_3.rst>`_
     - 8065a9d
     - top
     - make signoff, PASS
     - +0.597
     - 0
     - +0.069
     - 0
     - 0
     - 430,840
   * - `029 <029_make_signoff_release_1_4.rst>`_
     - 4a47278
     - tile
     - make signoff, PASS
     - +0.539
     - 0
     - +0.077
     - 0
     - 0
     - 331,094
   * - `029 <029_make_signoff_release_1_4.rst>`_
     - 4a47278
     - top
     - make signoff, PASS
     - +0.844
     - 0
     - +0.084
     - 0
     - 0
     - 385,264
   * - `031 <031_make_signoff_release_1_5.rst>`_
     - 8de197e
     - tile
     - make signoff, PASS
     - +0.539
     - 0
     - +0.077
     - 0
     - 0
     - 331,094
   * - `031 <031_make_signoff_release_1_5.rst>`_
     - 8de197e
     - top
     - make signoff, PASS
     - +0.844
     - 0
     - +0.084
     - 0
     - 0
     - 385,264
   * - `033 <033_make_signoff_release_1_6.rst>`_
     - ebbd2c1
     - tile
     - make signoff, PASS
     - +0.556
     - 0
     - +0.075
     - 0
     - 0
     - 331,542
   * - `033 <033_make_signoff_release_1_6.rst>`_
     - ebbd2c1
     - top
     - make signoff, PASS
     - +1.099
     - 0
     - +0.078
     - 0
     - 0
     - 393,734
   * - `035 <035_make_signoff_release_1_7.rst>`_
     - fdc4384
     - top
     - make signoff, PASS
     - +1.099
     - 0
     - +0.078
     - 0
     - 0
     - 393,734
   * - `037 <037_make_signoff_release_1_8.rst>`_
     - ae06eeb
     - tile
     - make signoff, PASS
     - +0.425
     - 0
     - +0.075
     - 0
     - 0
     - 332,621
   * - `037 <037_make_signoff_release_1_8.rst>`_
     - ae06eeb
     - top
     - make signoff, PASS
     - +1.060
     - 0
     - +0.069
     - 0
     - 0
     - 400,707
