r006: first clock tree and global route
=======================================

Run r006 took the placed design of r005 (plus the first draft of the clock
tree, repair and routing stages) through clock tree synthesis, repair and
global routing. It showed three faults, each fixed before the next run.

Clock tree latency
------------------

With a buffer every 100 um along the tree, the core trees were 4.2 to 4.5 ns
deep: each branch of the H-tree was a string of five ``sg13g2_buf_8`` at about
0.13 ns each. A spacing of 300 um brought them to 3.5 to 3.7 ns, with the
spread inside one tree unchanged (about 0.3 ns between the 10th and 90th
percentile). Mean clock arrival at the registers, slow corner, placement
parasitics::

  spacing  core tree (groups 0..3)      link tree (groups 0..3)
  100 um   4.21  4.43  4.47  4.44 ns    2.71  2.67  2.71  2.68 ns
  300 um   3.53  3.67  3.60  3.60 ns    2.15  2.12  2.16  2.10 ns

Core and link trees of one group
--------------------------------

In the test modes scan_clk<k> feeds both muxes of group k, so the link
registers of a slot were clocked 0.5 to 1.0 ns before its core registers.
Every path from a link register to a core register of the same group (the
synchronizer inputs and the response words) would have needed a hold fix of
that size in capture mode. ``flow/cts_balance.tcl`` now adds buffers after
each link mux until the link registers' mean arrival meets the core mean under
the shift clocks. In functional mode clk_link is asynchronous to clk_core and
its port budgets follow the mean arrival, so the added latency costs nothing
there::

  group 0: core 3.187 ns, link 2.677 ns before, 3.174 ns after 6 buffers
  group 1: core 3.198 ns, link 2.409 ns before, 3.204 ns after 9 buffers
  group 2: core 3.450 ns, link 2.498 ns before, 3.495 ns after 11 buffers
  group 3: core 3.741 ns, link 2.753 ns before, 3.782 ns after 12 buffers

After setup and hold repair (78 hold buffers, 1.1% of the cell area), the
slow corner with placement parasitics read::

  func     clk_core     WNS -0.361 TNS -1.354 failing endpoints 18 of 12224
  func     clk_link     WNS 1.967 TNS 0.000 failing endpoints 0 of 10601
  func     hold fast    worst 0.008 ns
  shift    asynchronous WNS -0.095 TNS -8.094 failing endpoints 327 of 9057
  capture  scan_clk0    WNS -0.040 TNS -0.455 failing endpoints 22 of 8073
  capture  scan_clk1    WNS -0.031 TNS -0.282 failing endpoints 21 of 8727

The clk_core misses all ended in the crossbar root's configuration read-back
from slot 2::

  u_xbar/u_slice2/u_hop_up/g_latch.g_bit[1].u_latch/Q (sg13g2_dllrq_1)  0.294
  u_xbar/_480_/Y (sg13g2_nor2_2)   cap 0.213 pF, slew 1.365 ns         0.964
  u_xbar/_482_/Y (sg13g2_nand2_2)  cap 0.199 pF, slew 1.155 ns         1.361
  u_xbar/cfg_rdata[1]/D                                       slack   -0.361

The root merged the four slices' words with an OR straight after the lockup
latches of their hops, which give the wire half a cycle, and the OR gate sat
1.2 mm from the flop. Repair did not buffer that wire, and a long-wire repair
below the kit's 1471 um repeater distance (RSZ-0065) made the reset nets worse
(-1.65 ns). The RTL fix lands every upstream hop in a root register per slice
and merges one stage later. The first version delayed only the merged words,
and the ``failed_stage`` run caught the engine taking an OUT word beyond the
1,024 buffered for slot 1, because a response then arrived a cycle after the
credits it used to precede. All upstream signals now take the extra stage
together, and the bench passes with read64k_cycles unchanged at 27,514.

Global route
------------

Global routing with adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to
Metal5 overflowed::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          347923        176273           50.66%             2 /  3 / 4655
  Metal3          578732        269632           46.59%            10 /  2 / 10561
  Metal4          851625        258631           30.37%             2 /  6 / 28941
  Metal5          916927        236987           25.85%            10 /  1 / 10847
  Total          2695207        941523           34.93%            24 / 12 / 55004

Adjustments of 0.3 on Metal2 and Metal3 changed little (47,917). The
overflow lay only over and between the SRAMs, and the east column, which no
traffic crosses, was as bad as the west one. Each slot's P0 and P1 stood back
to back with their pins in two different channels, so the nets that they
share (port-B address, write data and enables) ran straight up over the
macros between the channels, where no vertical layer is free. The floorplan
now puts each slot's P0 and P1 face to face across one channel, with the two
R macros at the ends of each stack. The stage also dropped a macro extension
of two global-routing cells, which narrowed every channel by about 14 um.

r007: pairs in one channel, one R on top
----------------------------------------

Run r007 (commit bb7ec38, with the crossbar landing registers) faced each
slot's P0 and P1 across one channel and put slot b's R at the top of its
column. After the tree and repair the placement parasitics gave clk_core
-0.103 ns (10 endpoints, all from ``usb_in_ready``), clk_link +2.343 ns, shift
and capture met (worst +0.061 ns, ``scan_en`` in capture), and hold met at both
corners with 427 hold buffers. Global routing, ten rounds::

  Metal2          361734        170508           47.14%             1 /  2 / 692
  Metal3          626338        288616           46.08%             6 /  1 / 1176
  Metal4          883445        333737           37.78%             2 /  7 / 4388
  Metal5         1012892        284845           28.12%             8 /  1 / 4471
  Total          2884409       1077706           37.36%            17 / 11 / 10727

The overflow fell to a fifth. What was left lay mostly around the lower
channels and on two kinds of net: the crossbar root's wires by the west
column, and slot 3's R read data, which ran from the top of the east column
to the lane logic 1,400 um below. Since nothing lies east of that column, the
wires had to leave it sideways first. The next floorplan puts both R macros
lowest again, the upper one facing a channel of its own under the back of
slot a's P0.
