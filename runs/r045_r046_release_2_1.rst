Runs r045 and r046: release 2.1 with new ECO routes kept off the macro edges
============================================================================

Both runs are ``make signoff THREADS=8`` in a fresh clone of one commit with
an empty build folder, untouched by hand. Run r045 (51e5475) was stopped in
its first ECO round, once the probes below had shown that its change to the
rounds did not work and another one did. Run r046 (dbf03fe) carries that
change.

Run r045
--------

Run r045 started at 08:48 and reached the routed design at 10:14 with every
figure equal to run r044's (setup -0.639 ns, TNS -15.280 ns, hold -0.118 ns
on 81 endpoints, 36 slew, 83 capacitance, 16 fanout and 84 antenna misses,
no router marker). Its ECO rounds put a Metal4 obstruction over every macro,
meant to keep rerouted nets out of the SRAMs. It was stopped by hand at 10:34
in the first round. Its build was then deleted.

The second round's markers at their cause
-----------------------------------------

We ran the second round alone from run r044's first-round database, in a
folder of its own, with the flow's scripts and variants of ``final.tcl``.
With the obstruction (14 threads, as in the runs), the round did what runs
r042 and r044 did. The same net took the same Metal4 short, now reported
against the obstruction as well::

   violation type: Short
        srcs: obstruction:  obstruction:  net:u_slot3/u_link/u_packet_tx/eco_6_2_eco_load_net4921301
        bbox = (2298.6200, 706.7150) - (2298.8200, 711.5300) on Layer Metal4

The net's guides after the round's incremental global route show where it
goes wrong. Slot 3's retransmit SRAM spans x = 2218.45 to 2921.28 um and y =
574.56 to 711.53 um, with its pins on the top edge. The load buffer sits
above ``B_DOUT[6]`` and its loads lie south-west of the macro. The global
route took the net down to the gcell row from y = 705.6 to 712.8 um, which
holds the macro's top edge, ran it west in that row on Metal5 from x = 2332.8
to 2210.4 um, and then took it south on Metal4 in the gcell column just west
of the macro. In that row the grid has a Metal5 VDD strap from y = 707.56 to
711.56 um, across the whole macro, with vias down to the SRAM's Metal4 VDD
pins, one of them at x = 2295.3 to 2299.7 um. The detailed router could not
pass it on Metal5 and stepped down to Metal4, inside the macro and onto the
pin.

Guides of that net in the variants, with the round stopped after its global
route (3 threads):

============================================================== =========================================
Variant                                                        The net's global route
============================================================== =========================================
Metal4 obstruction, with the supply-net exception (51e5475)    along the edge row on Metal5, as before
Metal4 obstruction without the exception                       the same
region adjustment 1.0 on Metal4 over each macro                the same
region adjustment 1.0 on Metal5 over each macro                the same
region adjustment 1.0 on Metal5 over each macro and one gcell  west on Metal3 in the row from y = 727.2
round it                                                       to 734.4 um, then south
============================================================== =========================================

So the incremental global route does read region adjustments, but an
adjustment over the macro alone misses the edge row, which lies mostly inside
the macro. dbf03fe sets the adjustment on Metal4 and Metal5 over each macro
and the ring of gcells round it (7.2 um, read from the database's gcell
grid), and takes the obstruction out. The whole second round with it (6
threads) put the same 71 relief buffers in, routed the same 872 nets again,
and its first detailed route ended with no violation. Antenna repair went
from 22 nets to 2, 1 and 0 with no diodes spread. Its extraction, against
the first round's and against run r044's second round, which needed three
runs:

================= ======= ============================ ==========================
Figure            Round 1 Round 2, one run, dbf03fe     Round 2, run r044, 3 runs
================= ======= ============================ ==========================
setup WNS (ns)    -0.098  +0.015                       -0.016
setup TNS (ns)    -0.507  0.000                        -0.016
hold WNS (ns)     +0.014  +0.018                       +0.023
slew pins         2       0                            0
capacitance pins  27      0                            0
fanout pins       18      7                            7
antenna nets      0       0                            0
router markers    0       0                            0
================= ======= ============================ ==========================

The probe ran at 6 threads and the flow runs the rounds at 14, so the
detailed routes are not the same to the last wire. The adjustment acts
on the global route, which does not depend on the thread count.

Port-register offsets of the present clock stage
------------------------------------------------

The sign-off's clocks check holds every register on a port path within 0.5
ns (functional clocks) or 0.6 ns (scan clocks) of its clock's mean. A probe
script (not part of the repository) read these offsets at the slow corner,
with late arrivals. In capture, ``scan_en`` is a timed input that reaches
the scan-enable pin of every scan flop, so nearly every flop of a group is a
port register there and the figure is the group tree's whole spread.

================ =============================== =============================== ===============================
Clock, mode      Clock stage, placement est.     Round 2 of run r044, extracted  Round 2 of the dbf03fe probe
================ =============================== =============================== ===============================
clk_core, func   +0.236                          -0.348                          -0.349
clk_link, func   +0.433                          +0.383                          +0.382
scan_clk0 shift  -0.441                          +0.564                          +0.573
scan_clk1 shift  +0.582                          +0.522                          +0.524
scan_clk2 shift  -0.524                          -0.463                          -0.464
scan_clk3 shift  -0.326                          -0.453                          -0.454
scan_clk0 capt.  +0.492                          **+0.634**                      **+0.639**
scan_clk1 capt.  +0.559                          +0.509                          +0.511
scan_clk2 capt.  -0.510                          -0.514                          -0.515
scan_clk3 capt.  +0.503                          +0.520                          +0.520
================ =============================== =============================== ===============================

The clock stage figures are those of run r046's ``4_cts``, the same database
as runs r044 and r045 at that stage. The one offset over its limit is the
spare flop ``spare6_sdfrbpq_0`` in the channel between slot 0's P0 and P1
(782.9, 1069.7 um), in capture. Its clock comes from ``clkbuf_leaf_76``
(a ``buf_4`` at x = 583 um, west of the column) through the far-pin buffer
``clkbuf_split_52`` in the channel, below ``clkbuf_2_1_0_clk_core_g[0]``,
a ``buf_8`` with eight loads. The extraction put 1.5 times the clock
stage's estimated load on those nets. That ``buf_8`` went from 0.248 to
0.382 pF and from 0.338 to 0.375 ns (early arrivals), and the stage after
it from 0.206 to 0.288 ns on the slower edge. Meanwhile the
group's mean fell by 0.124 ns. The clock stage judges its tree on placement
estimates. Estimates from the global route do not show the lateness either:
on run r046's global-route database the probe read scan_clk0's worst capture
offset as +0.498 ns, at a functional register, not the spare flop. So the
extra load appears only in the routed and extracted nets. A mend in the
clock stage was not tried.

Run r046
--------

Run r046 started at 10:34 at dbf03fe, in a fresh clone with an empty build
folder, and nothing in it was touched by hand.

============================ ====== ==========================================
Stage                        End    Note
============================ ====== ==========================================
synthesis, floorplan, place  10:43
clock stage                  11:01  the same database as runs r044 and r045
global route                 11:14
detailed route, extraction   11:54  every figure as in runs r044 and r045
ECO round 1                  12:40  antennas 9, 2, 0 after the route
ECO round 2                  13:17  one run, no marker, antennas 19, 1, 0
ECO round 3                  13:41  no marker, no antenna miss
============================ ====== ==========================================

The first round already differs from run r044's, since the adjustments act
in every round: it routed 1,619 nets again and needed two antenna passes
where run r044's needed one. The second round put 75 relief buffers in
(170 drivers within the margin, 95 sized up), 32 repair buffers in 26 nets
and 10 hold buffers, routed 889 nets again, and its first detailed route
ended with no violation. No driver was listed, so no second run was made.

=========== ========= ========= ======== ============== ===== ===== ====== ========
Database    Setup WNS Setup TNS Hold WNS Hold endpoints Slew  Cap   Fanout Antennas
=========== ========= ========= ======== ============== ===== ===== ====== ========
routed      -0.639    -15.280   -0.118   81             36    83    16     84
round 1     -0.086    -0.388    +0.014   0              3     22    20     0
round 2     +0.031    0.000     +0.012   0              0     1     6      0
final       +0.018    0.000     +0.032   0              0     0     5      0
=========== ========= ========= ======== ============== ===== ===== ====== ========

These are the flow's own figures, on its extraction.

The views and GDS were written by 13:55, and the sign-off pair ran from
13:55 to 15:34. Both workloads ended ``SIGNOFF OPEN`` (27 passed, open:
clocks), with one item of the clocks check left, which stays open::

   OPEN  clocks       35 of 36 items passed, 4394 s
           fail port_skew/capture/slow_1p08V_125C/scan_clk0: 0.60103 ns (at most 0.6),
           spare6_sdfrbpq_0/CLK at 3.326, mean 2.725; 2 of 2588 port registers over
   SIGNOFF OPEN sukhothai-func (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

That is the spare flop that the probe above had named. Run r038's other
clock misses (clk_core, scan_clk0 in shift, scan_clk1, the clock-pin slew at
the typical corner) are gone. The sign-off recorded setup +0.018222 ns, hold
+0.031829 ns, 1.26758e6 um2 of cells and 72.42 mW on the READ(10) workload
(79.46 mW in shift) in ``runs/signoff.csv``. The lock item was not
applicable, because the clone stood outside the checkout that holds the
locked limits; ``signoff run --only lock`` in that checkout passed. The
project checks that follow the sign-off had not ended when this was written,
so the README's table keeps run r038's figures for release 2.1.

At 14:24, while the sign-off ran, ``make -n release-signoff`` with ``BUILD``
set to run r046's build folder was run in /work/main to print the recipe.
``make -n`` runs a recipe line that holds ``$(MAKE)`` in full, so both
sign-offs started there, with no final database in that checkout. They
failed at once, but one recorded bench figures over ``runs/signoff.csv`` in
/work/main, which was put back, and their output replaced the heads of run
r046's two sign-off logs in its build folder, which were open for writing.
The project checks of that recipe had started on r046's final database when
the stray job was stopped at 14:55. The run's own sign-off processes, their
output folders and the clone's ``runs/signoff.csv`` were not touched. This
is the likely way the stray sign-off of run r044 started. c903169 makes the
recipe refuse any build folder but the one that the sign-off configuration
names, and calls the project checks as plain ``make``.

