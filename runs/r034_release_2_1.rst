Run r034: release 2.1, the port skew mended
===========================================

Run r033, release 2.1's first layout, failed the port skew at the slow corner
in both workloads: scan_clk3 0.794 ns against 0.6 at the xbar's group 3
landing registers, and clk_core 0.511 ns against 0.5 at
``u_usb_port/u_in/usb_in_last``. Run r034 mends the clock stage and builds
the layout again from run r033's placement.

Cause
-----

The tree builder does not see the SRAM columns, so it puts some of its cells
inside a column, where vertical wires cannot reach them. The clock stage
then moved each such cell beside the column, to the nearer side. We traced
the late registers' clock paths on run r033's clock-stage database with
OpenSTA (shift mode, slow corner, placement parasitics). The branch to the
group 3 landing registers went from side to side of column 1 (x = 586 to
1290 um) at every level::

   u_cmux_core3/u_cell             (1526, 1070)   8.971 ns
   clkbuf_0_clk_core_g[3]          (1528, 1085)   9.128
   clkbuf_1_0_0_clk_core_g[3]      (1339, 1089)   9.294
   clkbuf_1_0_1_clk_core_g[3]      ( 581, 1085)   9.601
   clkbuf_2_0_0_clk_core_g[3]      ( 587, 1013)   9.749
   clkbuf_3_1_0_clk_core_g[3]      (1294,  696)  10.287
   clkbuf_4_2_0_clk_core_g[3]      (1306,  714)  10.453
   clkbuf_5_4_0_clk_core_g[3]      ( 589,  722)  10.790
   clkbuf_6_8__f_clk_core_g[3]     (1306,  711)  11.116
   clkbuf_leaf_242_clk_core_g[3]   ( 818,  386)  11.584
   u_xbar/land_cfg_rdata[27]                     (0.866 ns after the group's mean)

The builder sets each branch point between the loads of its branch, so a
branch whose loads lie on both sides of a column, or below it, has its
branch points inside the column, and the nearer side alternates from one
level to the next. The late USB register had the same pattern on group 1's
tree (575, 1290 and 587 um for its first three buffers). The deviations read
on placement parasitics at the clock stage matched the sign-off's within
0.03 ns for these registers (0.866 against 0.834 ns), so the clock stage's own
estimate can judge a fix.

Fix
---

The clock stage (db56cee) now moves a tree cell that lies in a column to the
side or end of the column that is nearest to the pins on its nets, counting
the way round the column for a wire that would cross it. Each cell's pins are
its neighbours' places, so the cells are placed in turn until none moves
(three passes in this run, 173 cells). Muxes, clock gates, their leaves and
drivers, and gate taps still go to the nearer side.

On run r033's placement, the spread of each scan group's flops about its mean
in shift mode at the slow corner (the sign-off's port registers of a scan
clock are nearly all of its group's flops, since the tester's resets reach
every flop in test mode) became:

===== ================== ==================
Group r033, clock stage  r034, clock stage
===== ================== ==================
0     -0.318 / +0.612 ns -0.257 / +0.463 ns
1     -0.592 / +0.606    -0.449 / +0.450
2     -0.568 / +0.428    -0.540 / +0.346
3     -0.388 / +0.866    -0.345 / +0.529
===== ================== ==================

In functional mode the USB IN registers moved from +0.36 to +0.54 ns after
the clk_core mean (r033, final database) to -0.27 to -0.05 ns before it
(r034, clock stage).

The run
-------

Run r034 is ``make signoff`` in a clone of main whose build folder (a link to
a new folder under ``/var/cache``) held run r033's synthesis, floorplan and
placement databases. Their inputs did not change after run r033, whose clone
was fresh, so make kept them and began at the clock stage. This saved the 47
minutes of placement, and it makes run r034 an incremental build, not a clean
one. Two files of run r033's that we had not copied were missed later: the
stitching list that placement writes, which stopped the chain map at 01:26
until we copied it from run r033, and the floorplan log, from which
``ir-points`` reads the die, so that check failed inside ``make signoff`` and
passed when run by hand after we copied that log. The clock stage ran at 22:04
with the change above, still uncommitted, and was committed unchanged as
db56cee; the clone was brought to it before ``make signoff`` went on from
global routing at 23:02.

The first ECO round stopped at 23:54 in ``repair_timing -setup``, on the
global-route estimates, before its first iteration line::

   [INFO RSZ-0038] Inserted 125 buffers in 291 nets.
   [INFO RSZ-0094] Found 83 endpoints with setup violations.
          0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -0.943 | -5.9 | -12.5 | 83 | u_bot_engine/u_e0/u_mem/A_DIN[8]
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (1, 124) usage=65535 limit=3400

An edge usage of 65535 is a count that went below zero. This is the same
kind of stop as run r033's GRT-0703: repair_design had just buffered 291
nets, and the repair's first move on a path is a buffer removal, which merges
the global routes of two nets. Run r033's fix kept buffer removal out of the
rounds on placement estimates only. f0148ed keeps it out of every round, and
``make signoff`` went on from the first round at 00:18. We read the cause
from the order of the moves, as before, and did not trace the edge.

============================================== =========
Stage (end time)
============================================== =========
clock tree (trees 22:04, balance 22:21)        22:26
global routing                                 23:22
detailed routing, extraction                   23:50
first ECO round (stopped on GRT-0228)          23:54
first ECO round, again                         00:46
second ECO round                               01:05
third ECO round                                01:17
views (stopped on the missing stitching list)  01:26
views and GDS, again                           01:31
sign-off, both workloads                       02:33
project checks                                 02:39
============================================== =========

Global routing's repair stopped at -0.358 ns on 986 endpoints, against
+0.002 ns in run r033, all of them at the USB IN pin registers
(``u_usb_port/u_in/usb_in_data``), which take their load enable from
``usb_in_ready``. The routed design was nearer closure than run r033's, and
the rounds closed all but those paths (flow's extraction, ns, slow corner for
setup and fast for hold):

============ ========= ========= ======== ============== ===== ===== ====== ======== =======
Database     Setup WNS Setup TNS Hold WNS Hold endpoints Slew  Cap   Fanout Antennas Markers
============ ========= ========= ======== ============== ===== ===== ====== ======== =======
routed       -1.085    -20.930   -0.559   88             37    77    13     100      0
round 1      -0.357    -1.869    -0.093   2              5     21    16     0        0
round 2      -0.170    -1.512    +0.050   0              3     0     5      0        0
final        -0.057    -0.583    +0.050   0              3     0     2      0        0
r033 routed  -1.534    -27.632   -0.241   20             37    81    13     86       0
r033 final   +0.018    0         +0.022   0              0     0     3      0        0
============ ========= ========= ======== ============== ===== ===== ====== ======== =======

Sign-off
--------

Both workloads ended ``SIGNOFF FAIL`` with 25 checks passed and three
failed::

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_slot1/u_buffer/u_p1/u_mem/A_CLK 1.194 ns (at most 0.5952), u_slot1/u_buffer/u_p0/u_mem/A_CLK 1.154 ns (at most 0.5952)
   fail setup/func/slow_1p08V_125C: -0.051575 ns (at least 0), u_bot_engine/state[10]$_DFF_PN0_/Q to u_bot_engine/u_e0/u_mem/A_DIN[8]; 1 of 24412 endpoints miss, by 0.05158 ns in all
   fail hold/func/fast_1p32V_m40C: -0.009462 ns (at least 0), reg_addr[0] to u_reg_port/addr_q[0]$_DFF_PN0_/D; 1 of 24252 endpoints miss, by 0.009462 ns in all
   fail pending/*: nothing fails under the pending row sukhothai:clocks: remove the row

The slew misses repeat in every mode and corner. The last line is the port
skew, which now passes in every mode and at every corner, so the row that run
r033 left in ``signoff/pending`` was stale::

   port_skew/func/slow_1p08V_125C/clk_core: 0.1942 ns (at most 0.5), u_usb_port/u_out/pin_data[11]$_DFF_PN0_/CLK at 3.873, mean 4.067; 0 of 156 port registers over
   port_skew/shift/slow_1p08V_125C/scan_clk1: 0.54883 ns (at most 0.6), u_slot1/u_buffer/counter[5]$_DFFE_PN0P_/CLK at 3.35, mean 2.801; 0 of 2451 port registers over
   port_skew/shift/slow_1p08V_125C/scan_clk3: 0.46264 ns (at most 0.6), u_xbar/land_cfg_rdata[49]$_DFF_PN0_/CLK at 3.027, mean 2.564; 0 of 2593 port registers over
   port_skew/capture/slow_1p08V_125C/scan_clk3: 0.51515 ns (at most 0.6), u_slot3/u_buffer/g_response_word[5].held[30]$_DFF_P_/CLK at 3.079, mean 2.564; 0 of 3057 port registers over

The slew misses come from the fix itself. The clock stage hangs each SRAM
clock pin back on the tree from a buffer of its own, placed 10 um below the
pin, and most SRAM clock pins lie in a channel, inside the column's box. The
move then took those buffers out of the column as well, and it counted the
distance to a pin in a channel as a straight line through the macros. For
slot 1's P0 and P1 (pins at y = 1,558 and 1,641 um) the input's driver and
its other loads lay in the south strip, so both buffers went to the foot of
the column at y = 404 um, and each ``buf_4`` drove about 0.43 pF of wire up
the channel. Run r033's nearer side had kept them level with their pins.
The mend (7b83e24) weighs only the pin that drives a cell and the pins that
it drives, and reaches a pin in a channel from the side of its column. On run
r033's placement it puts every SRAM clock buffer within 394 um of its pin
(1,157 and 1,236 um before), and each group's core flops within -0.46 and
+0.41 ns of the group's mean at the trees (-0.52 and +0.48 ns before).

Run r035 took 7b83e24 from run r033's placement through global routing
(``make groute`` in a clone of 7b83e24, with its build folder seeded as run
r034's), beside the end of run r034. Global routing's repair ended much nearer
closure than run r034's, with no overflow::

   r035, 7b83e24:  final | ... | -0.074 | -0.1 | -0.5 | 21 | u_usb_port/u_in/usb_in_keep[3]$_DFFE_PN0P_/D   (hold +0.051)
   r034, db56cee:  final | ... | -0.358 | -1.1 | -84.7 | 986 | u_usb_port/u_in/usb_in_data[21]$_DFFE_PN0P_/D

Run r035 stopped there, and was not routed in detail or signed off.

The setup miss is one endpoint of 24,412, and the hold miss one of 24,252.
The rounds' own extraction read -0.057 ns setup at the end and no hold miss. Global routing's repair stopped
on the USB IN paths, as above, and the rounds left them within the sign-off's
limits. They met their budget in run r033 only because the group 1 branch
to those registers was 0.36 to 0.54 ns late, which also put usb_in_last
0.511 ns after the clk_core mean. Now they sit within 0.2 ns of it, and the
load enable from ``usb_in_ready`` to 37 registers (1.77 ns of logic, four
``buf_16`` in series among it) has about 1.7 ns once the input delay, the
uncertainty, the setup time and OCV are taken off.

============================== ======================== ======================
Figure                         Run r034                 Run r033
============================== ======================== ======================
port skew, worst               0.549 ns (scan_clk1)     0.794 ns (scan_clk3)
port skew, clk_core            0.194 ns                 0.511 ns
setup, func slow               -0.052 ns (1 endpoint)   +0.018 ns
hold, func slow / typ / fast   +0.116 / +0.074 /        +0.018 / +0.018 /
                               -0.009 ns                +0.016 ns
hold, shift and capture, fast  +0.043 ns                +0.047 ns
capture setup, slow            +0.918 ns                +0.648 ns
clock-pin slew, typical        113.4 ps                 124.6 ps
power, READ(10) / shift        73.87 / 80.75 mW         74.14 / 81.21 mW
IR drop, READ(10) / shift      0.420% / 0.398%          0.455% / 0.386%
cell area, utilization         1,277,622 um2, 52.76%    1,280,373 um2, 52.81%
hold buffers                   2,476, 3.16%             3,123, 3.98%
placed cells                   65,984                   66,412
============================== ======================== ======================

The project checks passed on the final netlist and layout: floorplan, flop
shares (22.6, 25.4, 25.2 and 26.7%), crossings by scan group,
TopMetal2 spacing, spares (65 clusters), shift simulation (16 of 16 chains,
2,635 shift cycles), hold share (3.16%), the four-state simulation, the
lockup-latch report (worst +1.291 ns, scan_clk0 to scan_clk3, slow) and the
IR points (worst 0.238% at the farthest points, READ(10)), the last after the
copied log as above. The routed design is in ``runs/r034_route.png``.

What was not run or not met
---------------------------

* Slew on three SRAM clock pins and one setup and one hold endpoint, so
  release 2.1 is not signed off. ``signoff/pending`` holds both rows, and
  the port skew row is gone.
* The release runs, the views' readback and the release digests were not run.
* Run r034 reused run r033's placement and is not a clean build. It also
  stopped twice, on GRT-0228 in the first ECO round (fixed in f0148ed and
  repeated) and on the missing stitching list (copied and repeated).
* The mend of the SRAM clock buffers (7b83e24) was checked at the clock stage
  and through global routing (run r035) only.
