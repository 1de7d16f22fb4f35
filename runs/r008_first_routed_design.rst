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

@SIGNOFF@
