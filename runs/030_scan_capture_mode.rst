030: the scan capture mode
==========================

Release 1.5 times the capture cycle of a stuck-at pattern as a mode of its
own, ``capture``: ``scan_en`` low, ``test_mode`` high, both resets held
released, the tester's clock at 40 ns. We wrote the constraints
(``constraints/mce_tile.capture.sdc`` and ``mce_top.capture.sdc``), added the
mode to all four sign-off configurations and ran the sign-off's timing,
constraint and crossing checks (``--only timing,crossings``) on the 1.4
layouts, rebuilt unchanged in the working build from the commits of run 029
with the new constraints beside them (commits 4597239 to 8de197e). Flat
timing, the hand-off views and their checks ran on the same layouts.

Both clocks in one capture cycle
--------------------------------

The first capture constraints timed ``clk`` and ``clk_reg`` as one clock, as
a tester that pulses both from one edge would need. The top failed hold at
every corner, on the register port's crossings from ``clk_reg`` into
``clk``::

    fail hold/capture/slow_1p08V_125C: -1.7271 ns (at least 0), u_regport.hold_wdata[1]$_DFFE_PP_/Q
         to u_regport.acc_wdata[1]$_DFFE_PN0P_/D; 44 of 9981 endpoints miss, by 70.14 ns in all
    fail hold/capture/typ_1p20V_25C: -1.0551 ns (at least 0), u_regport.cross_req$_DFFE_PN0P_/Q
         to u_regport.u_req_sync.first$_DFF_PN0_/D; 44 of 9981 endpoints miss, by 43.1 ns in all
    fail hold/capture/fast_1p32V_m40C: -0.67289 ns (at least 0), u_regport.cross_req$_DFFE_PN0P_/Q
         to u_regport.u_req_sync.first$_DFF_PN0_/D; 44 of 9981 endpoints miss, by 27.32 ns in all

The 44 endpoints are ``cross_req``, ``hold_we``, ``hold_addr`` (10) and
``hold_wdata`` (32) into the ``clk`` side. ``clk`` reaches the top's
registers at a mean of 2.77 ns after its pin at slow and ``clk_reg`` at
0.53 ns, so a ``clk_reg`` launch arrives long before the ``clk`` edge that
should not yet see it. In functional mode these paths are asynchronous
crossings with a ``set_max_delay`` bound and no hold check, which is why no
earlier run saw it. The miss is largest at slow, where the trees are
slowest.

Mending the hold would take about 2 ns of delay cells on 44 paths that a
functional crossing does not want, and new masks, for one test cycle. We
chose the tester's procedure instead: a capture cycle pulses one clock, the
other stays low, and a crossing is launched by the other clock's last shift
edge a tester period before. The constraints bound each crossing to half a
tester period (20 ns) with ``set_max_delay -ignore_clock_latency`` and no
hold check, which leaves the other half for the 2.2 ns of insertion
difference. The plan's Scan section gives the procedure and design review
S14 the finding.

======================  =====================  =====================
top, capture            both clocks together   one clock a cycle
======================  =====================  =====================
setup at slow (ns)      +26.128                +18.674
hold at slow (ns)       -1.727                 +0.302
hold at typical (ns)    -1.055                 +0.168
hold at fast (ns)       -0.673                 +0.084
======================  =====================  =====================

The setup at slow falls because the crossings now count against the 20 ns
bound. The worst hold at fast is a bond bank's write data pin, the same
path as in functional mode.

The capture mode at every level
-------------------------------

With one clock a cycle, every timing check passed in all four
configurations (``slack``, ``clocks``, ``electrical``, ``sdc``,
``constrained``, ``exceptions``, ``corners``, ``parasitics``, and
``crossings``, which searched the capture mode and found the same schemes as
in functional mode). Setup / hold in capture, ns:

==============  ===================  ===================  ===================
level           slow                 typical              fast
==============  ===================  ===================  ===================
mce_tile        +28.137 / +0.250     +28.776 / +0.137     +29.138 / +0.077
mce_top         +18.674 / +0.302     +19.217 / +0.168     +19.504 / +0.084
mce_top_eco     +18.675 / +0.302     +19.217 / +0.168     +19.504 / +0.084
mce_tile_eco    +28.137 / +0.250     +28.776 / +0.137     +29.138 / +0.077
==============  ===================  ===================  ===================

The tile's capture figures equal its shift figures to the picosecond. The
kit's scan flops keep the same setup arcs at their data and scan pins
whichever way the scan enable is held, so both modes time the same paths.
Flat timing in capture reads +18.655 / +0.287 ns at slow and +19.497 /
+0.076 ns at fast, and the worst of every mode stays that of functional
mode (+0.486 / +0.076 ns). The early sign-off runs of both levels on their
placed layouts pass with the new mode.

Hand-off
--------

``make handoff`` now writes capture timing models at three corners for both
levels, and ``make eco`` writes them for the changed level. The views check
held every capture model to its layout within 6 ps at every compared port,
for the release and both ECO builds. The first fault run put the tile's
fast shift view in place of its fast capture view and passed it, for the
reason above, so the fault target uses the tile's slow capture view at fast
(wrong corner) and the top's slow functional view as its slow capture view
(wrong mode). The check then failed both and nothing else::

    FAIL mce_top capture slow rst_n setup: only one side has the check
    FAIL mce_tile capture fast cfg_data[31] hold: the model is off by 0.578 ns
    views check of a faulted copy of the release (mce_top mce_tile): FAIL, 30 faults
    handoff-check-capture-fault: PASS, the check failed both bad capture views and no other

Each level's ``capture.txt`` lists what the tester needs from the routed
layout at slow::

    registers that capture a bank output: 512
        384  u_feeder.g_bond.g_slice.capture_slice_q
        128  u_feeder.g_spin.capture_q
    scan_en to mce_tile: 4 pins, latest arrival 7.998 ns at u_tile1/scan_en
    scan_en to register: 4049 pins, latest arrival 9.987 ns at u_feeder.hr_data[30]$_DFF_P_/SCE
    (tile) scan_en to register: 2702 pins, latest arrival 5.435 ns at u_lfg.g_word[59].g_byte[2].byte_q[2]$_DFF_P_/SCE

The clock gates' enables were counted on the routed netlists with
``flow/reports/clock_gate_enables.py``: 1,211 gates on 376 enables, whose
enable-only logic (421 cells, 4,764 stuck-at sites) capture does not
observe while ``test_mode`` holds every gate open. The plan's Scan section
gives the counts by level and what ``scan_en`` on the test enable would
change.

Not checked
-----------

No ATPG or fault simulation was run, so the coverage lost to the open gates
and the held resets is a structural count, not a measured one. The delay of
``scan_en`` is measured, not timed, since every mode holds it by case
analysis. No dynamic drop was analyzed for a capture edge. Launch-off-capture
at 117.6 MHz is not timed.
