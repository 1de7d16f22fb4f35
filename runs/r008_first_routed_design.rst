r008: first routed design and sign-off
======================================

Run r008 is the third floorplan (both R macros lowest, each slot's P0 and P1
facing one channel) taken through the clock tree, routing and the whole
sign-off. It is the first routed database and GDS of the design.

Clock tree and repair
---------------------

The link trees were balanced to the core trees under the shift clocks with 5,
8, 11 and 11 buffers. After setup and hold repair (254 hold buffers) the
placement parasitics at the slow corner gave::

  func     clk_core     WNS -0.060 TNS -0.060 failing endpoints 1 of 13072
  func     clk_link     WNS 2.100 TNS 0.000 failing endpoints 0 of 10601
  func     hold fast    worst 0.056 ns
  shift    asynchronous WNS 0.092 TNS 0.000 failing endpoints 0 of 9481
  capture  scan_clk0    WNS 0.099 TNS 0.000 failing endpoints 0 of 8073
  capture  hold fast    worst 0.080 ns

Global route
------------

With the layer adjustments of r007 (0.65, 0.5, 0.15, 0.15) this floorplan
left 7,029 overflow after ten rounds, and 25,376 after twenty, since the
rounds do not converge here. Adjustments of 0.3, 0.25, 0.1 and 0.1 left 1,907
after ten rounds, which the stage now uses::

  Total          3676978        870826           23.68%            14 /  4 / 1907

On the global-route parasitics the flow SDC read -4.059 ns of setup and
-1.359 ns of hold. The worst paths were reset and test_mode nets whose
drivers had been sized on placement parasitics: a ``sg13g2_buf_1`` drove
0.871 pF with a 5.5 ns slew, because the routed wire detours round the SRAM
columns. Repair on these parasitics was tried and stopped: the incremental
global route after ``repair_design`` had not finished after 25 minutes, and
neither had the first round of antenna repair, which reroutes the same way.
Both moved to the final ECO, which works on the detailed routes.

Detailed route
--------------

Detailed routing on 14 threads, markers after each round::

  41,779  13,935  12,143  1,343  949  878  798  783  774  765  716

A first attempt with 30 rounds went on from 765 to 713 in three rounds of
about five minutes each and was stopped, so the stage now ends after ten
rounds. The 716 markers left (599 shorts, 111 metal spacing, 6 cut spacing)
lie on Metal4 (640), Metal5 (65), Via4 (6) and Metal2 (5), all in the strip
of the four R macros and the P0 just above them, and 635 of them name VDD or
VSS as the other net. Their cause has not been traced yet; they are the first
item of the next run. After routing,
602 nets still broke the antenna rule (680 pins), since antenna repair moved
to the ECO.

Final and sign-off
------------------

The final stage ran with ``FINAL_ECO=0`` (commit e16f7af), so the routed
database went to sign-off as it was: on its extracted parasitics the flow SDC
read -6.659 ns of setup and -0.751 ns of hold. The views and the GDS followed
(``make views gds``; 299,721 Via1 shapes, no via of the DEF missing). Then
``signoff run signoff/sukhothai.toml -D power=func`` ran whole and
``-D power=shift --only power,ir`` ran the shift workload::

  SIGNOFF FAIL sukhothai-func (not signed off): 22 passed; failed: routing,
  antenna, drc, lvs, slack, clocks, electrical, record

Passed: lock, design, size, structure, equiv, placement, bench, crossings,
coverage, power, grid, parasitics, corners, ir, gatesim, macros, mutants,
exceptions, constrained, sdc, rtl, goals. Failed, per mode and corner:

=============== ========================= ========================= =========================
Check           slow 1.08 V 125 C         typical 1.20 V 25 C       fast 1.32 V -40 C
=============== ========================= ========================= =========================
func setup      -7.969 ns, 196 endpoints  -1.170 ns, 45              met, +1.732 ns
func hold       -0.804 ns, 189            -0.579 ns, 360             -0.466 ns, 568
func recovery   -1.555 ns, 18             met                       met
func out hold   met                       -0.017 ns, 10              -0.035 ns, 15
shift hold      -0.731 ns, 76             -0.713 ns, 200             -0.676 ns, 341
shift recovery  -0.842 ns, 886            met                       met
capture setup   -1.620 ns (scan_en), 1291 met                       met
capture hold    -0.731 ns                 -0.713 ns                  -0.676 ns
capture recov.  -0.842 ns, 886            met                       met
=============== ========================= ========================= =========================

The other failures: 716 router markers and 19,437 min-area markers; 601
antenna nets; DRC M2.b 12, M4.b 32, M4.e 14, M5.b 17, V4.b 2; LVS 2 shorts;
port skew (clk_core 0.725 ns, clk_link 0.510 ns, scan_clk1 0.919 ns,
scan_clk3 1.351 ns); clock-pin slew 931 ps on seven pins; 680 pins over the
slew limit (the worst the clock-mux select pins on test_mode, 6.99 ns), 346
over capacitance, 23 over fanout; and no ``--record`` row yet.

Diagnosis. The timing, clock and electrical misses share one cause: nothing
was repaired after global routing, and the routed wires detour round the SRAM
columns. The min-area markers come from writing ``final.odb`` after an
extraction, which drops the router's patches; ``flow/final.tcl`` now writes
the database first. The router's shorts, the DRC markers and the two LVS
shorts all sit in the strip of the R macros and are the next thing to trace.

Project checks on the same database (``make check-final ir-points``)::

  utilization 52.7%, die 2931.36 x 1954.26 um         check_floorplan: pass
  scan_clk0 22.6%, scan_clk1 25.4%, scan_clk2 25.2%, scan_clk3 26.7%   flop_share: pass
  crossing_list: pass        tm2_spacing: pass (closest pair 6.00 um)
  shift_sim: pass, 16 chains, 2581 shift cycles
  standard cells 1276541.1 um2, hold buffers 1833, 29932.2 um2, 2.34%   hold_share: pass
  four_state: pass
  IR, func: worst 0.432% (VSS), shift: 0.428% (VSS); at the four points
  farthest from the taps at most 0.372%           ir_points: pass
