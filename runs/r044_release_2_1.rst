Run r044: release 2.1 through the second ECO round's router markers
====================================================================

Run r044 is ``make signoff THREADS=8`` in /work/main with an empty build
folder, begun at 3201fa6, whose stage inputs through routing are those of
run r042. The second ECO round of run r042 had stopped on four Metal4 shorts
at slot 3's retransmit SRAM, on the net of a load buffer above the macro.
The ECO rounds changed three times while this run was in its second round,
and the run went on from its kept databases each time, as the table shows.

Stages
------

==================================== ====== ================ ============================================
Stage                                End    Commit           Note
==================================== ====== ================ ============================================
synthesis, floorplan, placement      02:21  3201fa6
clock stage                          02:37  3201fa6          setup +0.110 ns, hold +0.080 ns
global route                         02:49  3201fa6          repair to -0.120 ns, hold +0.004 ns, no overflow
detailed route and extraction        03:28  3201fa6
ECO round 1                          04:03  05d7f92          as in run r042
ECO round 2, first try               04:03  05d7f92          the attempt loop stopped before its first run
ECO round 2, runs 1 and 2            05:15  64e84f7          run 2 stopped by hand on new markers
ECO round 2, run 1                   06:00  be04e33          markers on the relief buffer's net, ``B_DOUT[6]`` listed
ECO round 2, run 2                   06:57  be04e33          markers on ``net21328`` after six reroutes, ``hold18893/X`` listed
ECO round 2, run 3                   07:43  be04e33          no marker, no figure worse
ECO round 3                          08:10  be04e33          stopped by hand in antenna repair (6 nets), to land
==================================== ====== ================ ============================================

Every figure through the first ECO round equals run r042's, as it should at
the same thread count. The first round's database was kept through the
later changes, because none of them can alter a round without router
markers or relief, and the first round has no relief and had no marker.
For be04e33 the stage's digest was brought up to date and its outputs were
marked current by hand (``touch`` in stage order).

=========== ========= ========= ======== ============== ===== ===== ====== ========
Database    Setup WNS Setup TNS Hold WNS Hold endpoints Slew  Cap   Fanout Antennas
=========== ========= ========= ======== ============== ===== ===== ====== ========
routed      -0.639    -15.280   -0.118   81             36    83    16     84
round 1     -0.098    -0.507    +0.014   0              2     27    18     0
round 2     -0.016    -0.016    +0.023   0              0     0     7      0
=========== ========= ========= ======== ============== ===== ===== ====== ========

Router markers in the second round
----------------------------------

The second round's first run did what run r042's did: 164 drivers within
the capacitance margin, 93 sized up and 71 buffered, 872 nets routed again,
and the four Metal4 shorts on the net of the load buffer at slot 3's
retransmit SRAM output ``B_DOUT[6]``. With 05d7f92 the reroute stopped once
it left the same markers, after one pass instead of six, and the round named
the driver::

   router markers on 1 nets: u_slot3/u_link/u_packet_tx/eco_6_2_eco_load_net4921301
   router markers unchanged by rerouting
   ECO: left unbuffered in the next attempt: {u_slot3/u_link/u_r/u_mem/B_DOUT[6]}

The round's second run left that output without a load buffer (70
buffered). Another net that the round made in the same SRAM's wrapper,
``net21328``, then took the same kind of shorts: Metal4 runs from y = 707.1
um up to the macro's top edge at 711.53 um, at x = 2260.7 and 2269.8 um,
over the SRAM's VDD and VSS pins, which run upright on Metal4 through the
whole macro::

   violation type: Short
        srcs: net:VSS net:u_slot3/u_link/u_r/net21328
        bbox = (2269.8200, 707.1350) - (2270.0200, 711.5300) on Layer Metal4

The pins of the mirrored macro there are ``B_DIN[2]`` (x = 2263.3 um),
``B_BM[2]`` (2271.8 um) and their BIST twins, 55 to 65 um west of
``B_DOUT[6]`` (2326.9 um). The net is not in the first round's database, so
the second round's repair made it. The fault lies with new nets at this
macro edge, not with the relief's buffer alone: a new net along the edge
gets a global route in the gcell row from y = 705.6 to 712.8 um, which holds
the edge, and the detailed router dips into the macro on Metal4. In the
first round these pins and ``B_DOUT[6]`` were reached by nets routed in
the full route, and all were clean.

be04e33 therefore traces a marked net that the round made back through the
round's new cells to the driver that it came from, and the next run puts no
buffer on that driver's net: no relief buffer, and ``dont_touch`` on the net
for ``repair_design`` and ``repair_timing`` until antenna repair. The driver
itself can still be resized, which routes its net again. A marked
net that no new cell drives names no driver, and the round stops as before. The list
carries into the third round. Both changes were tried on the placed database
before the run: a marker planted on a new load buffer's net named its SRAM
driver, and the next run left that driver's net with its two pins through
``repair_design``. The first try of 05d7f92's loop stopped at once, because
it counted the list with a pipe from ``cat`` under the recipes' pipefail
while the list did not exist (mended in 64e84f7).

The second round's third run
----------------------------

The third run put no buffer on ``B_DOUT[6]``'s net or on the net of the hold
buffer ``u_slot3/u_link/u_r/hold18893`` (whether ``hold18893`` was resized was
not read), inserted 27 repair buffers in 23
nets and 11 hold buffers, and routed 867 nets again. The detailed route
ended with no marker::

   ECO: left unbuffered: u_slot3/u_link/u_r/u_mem/B_DOUT[6]
   ECO: left unbuffered: u_slot3/u_link/u_r/hold18893/X
   ECO: 867 nets routed again, 4 of them for changed pins alone
   [INFO DRT-0199]   Number of violations = 0.

Antenna repair then went from 22 nets to 2, 1 and 3 in three rounds of
``repair_antennas``, and the fourth round used the fallback of spreading
diodes along each net for the first time in a full run::

   ECO: 6 diodes spread along u_slot0/u_buffer/a_addr\[2\] for u_slot0/u_buffer/hold19021/A
   ECO: 6 diodes spread along u_slot0/u_buffer/a_addr\[5\] for u_slot0/u_buffer/hold19027/A
   ECO: 21 diodes spread along u_xbar/u_slice0/slice_rsp_data\[31\] for u_xbar/u_slice0/u_hop_up/g_latch.g_bit\[104\].u_latch/q$_DLATCH_N_/D

The reroute loop prints "router markers unchanged by rerouting" also after a
clean route, because it compares two empty reports, as it did here. The
message is wrong but the loop then returns with no marker left, as it
should. b77ab2d mended the message and was taken back out, because any
change to the ECO scripts redoes all three rounds of a kept build.

Where the run stands
--------------------

The second round ended with no router marker and no figure worse than the
first round's::

   setup_wns             -0.098     -0.016
   hold_wns               0.014      0.023
   capacitance_pins          27          0
   antenna_nets               0          0
   router_markers             0          0
   ECO round 6_2_eco: no figure worse

The third round began at 07:43. Its detailed route (90 nets routed again)
ended with no marker, and its antenna repair had found 6 nets when it was
stopped by hand at 08:10, so run r044 has no final database, views, GDS,
picture or sign-off result. The build folder is kept through the second
round. A later commit changed a comment in ``flow/eco_procs.tcl``, which is
among the rounds' inputs, so ``make signoff`` on that folder redoes all three
rounds unless they are marked current by hand.

Not run or not met
------------------

* Release 2.1 is not signed off, and no layout of the current clock stage
  (17af5cc and later) has reached sign-off. Run r038's misses stay in
  ``signoff/pending``.
* Setup after the second round is -0.016 ns on the flow's extraction, for
  the third round to mend.
* The round's attempts leave a driver within its capacitance margin, where
  the relief or repair would have buffered it. The sign-off's capacitance and
  slew checks judge it.
* How ``hold18893``'s new neighbour was made (hold repair or design repair)
  was not read, and neither was the reason why run 2's rerouting of
  ``net21328`` changed its markers six times without clearing them.
* The cause of the dips into the macro is read from the markers' places and
  the run r042 probe of the first net. No picture of the routes was taken.
  A fix at the cause, for example keeping new cells out of the gcell row
  that holds an SRAM's pin edge, was not tried.
* The sign-off run that started at 05:15, when the round's second run at
  64e84f7 was stopped by hand, ran without a final database and wrote four
  bench figures over run r038's rows in ``runs/signoff.csv``; b77ab2d put
  them back. How make reached the sign-off recipe there was not found.
* The trace ends where a new cell has no input, and then names that new
  cell, which the next run may not have; that run would then stop on the
  missing pin. A driver named again by a later run is listed twice, and the
  Makefile counts it as progress, so the round can run a third time in vain.
  Neither case was met.
