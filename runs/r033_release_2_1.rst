Run r033: the release 2.1 run
=============================

Release 2.1 mends three faults of release 2.0's function that the host sees at
the ports: a host pause longer than RSP_TIMEOUT failed READ(10) and WRITE(10)
with a response timeout, a CSW part way out was dropped when the next command
stalled the IN pipe, and a restart abandoned by a link loss gave its number to
the next one. The mends are in df2317c, the specification in 00df31e and the
bench ``port_cases_tb`` in 225e13e. Each run of that bench fails on release
2.0's RTL (778cc77) and passes on the mended RTL. Release 2.1 is a new layout
of the mended RTL, not an ECO, because release 2.0's database was not on the
machine and the response timer's hold needs logic in all four slots.

Run r033 is ``make signoff`` in a fresh clone of df2317c with an empty build
folder (a link to a new folder under ``/var/cache``), started at 14:43. It
stopped in the second ECO round. After the fix below (e318882) it went on in
the same clone and build folder at 17:33, and at 17:41, during the second
round, the clone moved to 225e13e, which adds only the new bench and its
sign-off entry. No make stage reads either. The run ended at 19:11 with exit status 2.
Both workloads failed one check, the port skew of two clocks at the slow
corner, and passed every other, and every project check passed. Release 2.1 is
therefore not signed off, and release 2.0 stays the signed-off release. The
routed design is in ``runs/r033_route.png``.

One more thing ran that the run did not need. To see which rounds make would
redo, we ran ``make -n signoff`` at 17:16. Its recipe for the sign-off holds a
``$(MAKE)`` line, so make ran that recipe for real: both sign-off runs started
on the unfinished build, failed on the missing final database, and wrote four
figures to ``runs/signoff.csv``. The run's own sign-off later overwrote them.

============================================== =========
Stage (end time)
============================================== =========
synthesis and floorplan                        14:44
placement                                      15:32
clock tree                                     15:56
global and detailed routing, extraction        16:30
first ECO round                                16:59
second ECO round (stopped on GRT-0703)         17:04
second ECO round, again                        18:00
third ECO round (nothing left to repair)       18:01
views and GDS                                  18:13
sign-off, both workloads                       19:00
project checks                                 19:11
============================================== =========

Placement
---------

Synthesis gave 48,102 cells without buffers and ties (release 2.0: 48,209).
Placement took 47 minutes, against about five for release 2.0's netlist, all
of it in ``repair_timing``. On placement estimates it started from a worse
point than release 2.0 did::

   r033, df2317c:  -4.059 ns, TNS -9243.9, 3342 endpoints (u_slot2/u_buffer/blocks_left[11])
   778cc77:        -3.364 ns, TNS -4344.4, 2771 endpoints (u_slot2/u_buffer/blocks_left[10])

The worst path is the same kind in both, a chain of unsized ``buf_1`` fanout
buffers from the crossing clear of slot 2 into a counter of its buffer, and
the 778cc77 figures come from our own placement of that commit at four
threads. A placement of df2317c at four threads started from the same -4.059
ns on 3,342 endpoints, so the thread count does not change it. A run of the
repair on the saved database with ``-verbose`` took about 2 s a move, each in
a full timing update after the move was undone. We did not find why this
netlist makes those updates slower. The repair ended at -0.047 ns on 19
endpoints (E0's A_MEN), which the clock stage's repair and the ECO rounds
closed.

The ECO rounds
--------------

The routed design was further from closure than run r031's, and the rounds
closed it (flow's extraction, ns, slow corner for setup and fast for hold):

============ ========= ========= ======== ============== ===== ===== ====== ======== =======
Database     Setup WNS Setup TNS Hold WNS Hold endpoints Slew  Cap   Fanout Antennas Markers
============ ========= ========= ======== ============== ===== ===== ====== ======== =======
routed       -1.534    -27.632   -0.241   20             37    81    13     86       0
round 1      -0.435    -1.933    -0.023   1              0     24    8      0        0
round 2      +0.018    0         +0.022   0              0     0     3      0        0
final        +0.018    0         +0.022   0              0     0     3      0        0
r031 routed  -0.984    -11.567   -0.170   14             36    90    9      92       0
r032 final   +0.089    0         +0.039   0              0     0     7      0        0
============ ========= ========= ======== ============== ===== ===== ====== ======== =======

The second round stopped at 17:04 in ``repair_timing -setup``, after its
first iteration::

   ECO: 153 drivers within the capacitance margin, 93 sized up, 60 buffered
   ECO: clock driver clkbuf_4_6_0_clk_link_g\[0\] from sg13g2_buf_8 to sg13g2_buf_16, 0.305 ns at a load pin
          0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -0.435 | -1.0 | -1.9 | 19 | u_bot_engine/u_e0/u_mem/A_DIN[14]
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The round runs the repair inside an incremental global route. Its first move
on a path is a buffer removal, which merges the global routes of the two nets
round the buffer. The relief step before it had just buffered 60 drivers and
resized 93, so some of those routes no longer ended at their pins, and the
merge found no segment there. We read this from the order of the moves and the
message, and did not trace the net. The fix (e318882) keeps buffer removal out
of the repair in the rounds on placement estimates, as the frozen mode already
did. The first round, on global-route estimates, is unchanged, so its database
was kept: after pulling the fix we touched ``6_1_eco.odb`` and its extraction
so that make would not redo it. A clean run would redo it with the same
commands.

The second round again sized up one clk_link tree driver for clock-pin slew,
a different one from run r032's, and left nothing for the third round.

Sign-off
--------

Both workloads ended ``SIGNOFF FAIL`` with 27 checks passed and ``clocks``
failed, on 33 of its 36 items::

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.51088 ns (at most 0.5), u_usb_port/u_in/usb_in_last$_DFFE_PN0P_/CLK at 4.665, mean 4.154; 8 of 156 port registers over
   fail port_skew/shift/slow_1p08V_125C/scan_clk3: 0.79429 ns (at most 0.6), u_xbar/land_cfg_rdata[27]$_DFF_PN0_/CLK at 3.456, mean 2.661; 58 of 2593 port registers over
   fail port_skew/capture/slow_1p08V_125C/scan_clk3: 0.79429 ns (at most 0.6), u_xbar/land_cfg_rdata[27]$_DFF_PN0_/CLK at 3.456, mean 2.661; 59 of 3057 port registers over

At the typical corner the same registers read 0.305 ns (clk_core) and 0.547 ns
(scan_clk3), and every other clock passes at every corner. In release 2.0 the
worst was 0.548 ns on scan_clk0. The late scan_clk3 registers are the xbar's
group 3 landing registers, which the plan places with the xbar root in the west
band. After the sign-off we timed one of them in shift mode at the slow corner
on the final database and its slow extraction (our own reading with OpenSTA).
Its clock passes ten buffers of group 3's core tree after the clock mux, which
has six levels where group 0's has five, with a second buffer at level 1
(``clkbuf_1_0_1_clk_core_g[3]``) and a 0.47 pF net at level 2::

   u_cmux_core3/u_cell/X (sg13g2_mux2_2)          28.454
   clkbuf_1_0_0_clk_core_g[3]/X (sg13g2_buf_8)   28.773
   clkbuf_1_0_1_clk_core_g[3]/X (sg13g2_buf_8)   29.051
   clkbuf_2_0_0_clk_core_g[3]/X (sg13g2_buf_8)   29.305   (0.471 pF)
   clkbuf_6_8__f_clk_core_g[3]/X (sg13g2_buf_16) 30.446
   u_xbar/land_cfg_rdata[27]$_DFF_PN0_/CLK       30.779   (3.28 ns after the edge at 27.5)

We have not yet found why the clock stage left this branch deeper than the
others, and that is the next work. The row in ``signoff/pending`` holds the figures.

================================ ====================== ======================
Figure                           Release 2.1, run r033  Release 2.0, run r032
================================ ====================== ======================
power, READ(10) / shift          74.14 / 81.21 mW       74.06 / 80.67 mW
setup, func slow                 +0.018 ns              +0.090 ns
hold, func slow / typ / fast     +0.018 / +0.018 /      +0.069 / +0.058 /
                                 +0.016 ns              +0.041 ns
capture setup on scan_en, slow   +0.648 ns              +0.161 ns
port skew, worst                 0.794 ns (scan_clk3)   0.548 ns (scan_clk0)
clock-pin slew, typical          124.6 ps               105.1 ps
IR drop, READ(10) / shift        0.455% / 0.386%        0.402% / 0.377%
cell area, utilization           1,280,373 um2, 52.81%  1,270,131 um2, 52.63%
hold buffers                     3,123, 3.98%           2,616, 3.36%
placed cells                     66,412                 65,842
coverage, lines / branches       98.1% / 96.6%          98.1% / 96.6%
mutants caught                   27 of 30, 18 of 20     27 of 30, 18 of 20
================================ ====================== ======================

The project checks passed on the final netlist and layout: floorplan (52.8%),
flop shares (22.6, 25.4, 25.2 and 26.7%), crossings by scan group, TopMetal2
spacing, spares (65 clusters), shift simulation (16 of 16 chains, 2,635 shift
cycles), hold share, the four-state simulation, the lockup-latch report (worst
+0.977 ns, scan_clk0 to scan_clk3, slow) and the IR points. The mutant and
coverage figures include the new bench, which catches no mutant that the others
miss (survivors 2, 24, 26, 91 and 107, as in release 2.0).

What was not run or not met
---------------------------

* The port skew above, so release 2.1 is not signed off.
* Because it is not signed off, the release runs (``--release``), the views'
  readback and the release digests were not run, and the integration notes
  still describe release 2.0.
* The run is not one clean run: the second round was repeated after a fix
  with the first round's database kept, and the clone moved twice while it
  ran (to e318882 and to 225e13e).
* The placement repair's slowness and the GRT-0703 stop were read from the
  logs and the move order, not traced to a cell or a net.
* The final netlist is no longer proved against release 1.1's RTL, since
  release 2.1 changes the function on purpose. The clock gates did not change
  from release 2.0, where that proof passed (run r032).
