Integration notes
=================

Sukhothai is handed to chip integration as one hard block of 2931.36 x 1954.26 um
in IHP SG13G2. ``make views`` writes the views below into
``build/sukhothai/views/`` from the final database, ``make gds`` writes
``build/sukhothai/final.gds``, and ``make views-readback`` reads every one of
them back. Figures marked run r032 are release 2.0's, from its release run,
``make signoff`` at commit 2dac03a. Figures marked run r022 come from release
1.0's release run at 6522a4e and hold for release 2.0 where the text says so
(the pins and the port budgets, which did not change).

Views
-----

==================================== ============================================== ============================================
File                                 Contents                                       Read back with
==================================== ============================================== ============================================
``final.gds``                        layout, with the kit's cell and SRAM layouts   KLayout: top cell, layers, bounding box
                                     merged
``sukhothai.lef``                    abstract: outline, pins, obstructions, supply  OpenROAD, with the technology LEF
                                     taps
``sukhothai.def``                    placed and routed design                       the GDS is written from it
``sukhothai.v``                      netlist without fill and decap cells, with the OpenROAD, linked against the kit's views
                                     576 antenna diodes (release 2.0, run r032)
``sukhothai_pg.v``                   netlist with supply connections and every      not read back
                                     instance
``sukhothai_<corner>.spef``          extracted parasitics at the slow, typical and  OpenROAD, against the netlist
                                     fast corner
``sukhothai_<mode>_<corner>.lib``    timing model in func, shift and capture mode   OpenROAD, pins against the abstract
                                     at each corner
``func.sdc``, ``shift.sdc``,         mode constraints that stand alone              OpenROAD, against the netlist
``capture.sdc``
``scan_chains.txt``                  chains traced through the netlist, with        its generator fails on a chain that does not
                                     groups, clocks, lengths and flops per scan     trace or differs from the stitching
                                     clock
``ir_summary.txt``                   IR drop, power and taps of both workloads,     its generator fails on a missing file or an
                                     from ``make ir-summary`` after the sign-off    unread line
``spare_map.txt``                    spare clusters with their centres, regions,    OpenROAD, against the final database
                                     clocks and placed cells (from release 2.0)
==================================== ============================================== ============================================

The kit has one set of extraction rules. The typical SPEF holds them as they
are, and the slow and fast files scale every capacitance by 1.12 and 0.88 (the
``*C_UNIT`` line), as the sign-off does; resistance is the same in all three. The slow corner
is the kit's slow_1p08V_125C, typical is typ_1p20V_25C and fast is
fast_1p32V_m40C for the cells (fast_1p32V_m55C for the SRAMs).

Each timing model is written in an OpenROAD session that loads only its own
corner, because with several corners loaded ``write_timing_model`` gives the
fast model the slow corner's clock-to-output delays. It is timed against the
hand-off SDC of its mode without its ``set_driving_cell`` commands, so its case
settings and output loads apply (the shift model has no functional arcs). The
``sg13g2_buf_4`` that the SDC puts on every input is left out because
``write_timing_model`` would count the driver of a clock port into every arc of
that clock, and integration times the block behind its own drivers. Release
2.0's models (run r032) were written with the drivers, so their arcs include
that ``sg13g2_buf_4``. VDD and VSS are supply pins of the model.

The hand-off SDCs need no procedure of ours. The project SDCs place each port
budget from the mean clock arrival at the block's registers, and the hand-off
copy names the register clock pin nearest that mean with ``-reference_pin``.
The budgets therefore count from the clock as it reaches the registers at every
corner, and the SDC can be read only against the netlist.

The abstract keeps Metal1 to Metal5 obstructed over the whole block. On
TopMetal1 and TopMetal2 it obstructs only the block's grid straps, with the
taps cut out of the TopMetal2 edge straps, so that the chip grid can land on
them and route TopMetal1 between the straps.

Pins
----

Signal pins are 0.2 um wide and reach 0.8 um into the block from its edge, on
Metal4 on the north and south edges and on Metal3 on the west edge. The east
edge has no pins. Positions are pin centres, as x on the north and south edges
and as y on the west edge. Bit 0 of a bus comes first along the edge, and the
step between bits varies by one routing track, so the LEF gives the position of
each bit. The table is generated from the abstract by ``scripts/pin_table.py``
(``make pin-table``, run r022). Release 2.0's abstract gives the same table
line for line (run r028).

============= ===== ====== ===== ====== ============== ============= ==============
Port          Width Dir    Edge  Layer  First bit (um) Last bit (um) Pitch (um)
============= ===== ====== ===== ====== ============== ============= ==============
reg_ack       1     output north Metal4 13.92
reg_addr      8     input  north Metal4 21.60          75.36         7.68
reg_rdata     32    output north Metal4 83.04          321.60        7.68 to 8.16
reg_req       1     input  north Metal4 329.28
reg_wdata     32    input  north Metal4 336.96         575.52        7.68 to 8.16
reg_we        1     input  north Metal4 583.20
clk_core      1     input  north Metal4 903.84
rst_core_n    1     input  north Metal4 936.96
rst_link_n    1     input  north Metal4 970.56
scan_clk0     1     input  north Metal4 1302.24
scan_clk1     1     input  north Metal4 1326.72
scan_clk2     1     input  north Metal4 1351.20
scan_clk3     1     input  north Metal4 1375.20
scan_en       1     input  north Metal4 1399.68
scan_in       16    input  north Metal4 1424.16        1790.88       24.00 to 24.48
scan_out      16    output north Metal4 1815.36        2181.60       24.00 to 24.48
test_mode     1     input  north Metal4 2206.08
usb_in_data   32    output west  Metal3 422.52         851.76        13.44 to 13.86
usb_in_keep   4     output west  Metal3 865.62         907.20        13.86
usb_in_last   1     output west  Metal3 920.64
usb_in_ready  1     input  west  Metal3 934.50
usb_in_stall  1     output west  Metal3 948.36
usb_in_valid  1     output west  Metal3 962.22
usb_out_data  32    input  west  Metal3 976.08         1405.32       13.44 to 13.86
usb_out_keep  4     input  west  Metal3 1418.76        1460.34       13.86
usb_out_last  1     input  west  Metal3 1474.20
usb_out_ready 1     output west  Metal3 1488.06
usb_out_stall 1     output west  Metal3 1501.92
usb_out_valid 1     input  west  Metal3 1515.78
uhs0_rx_data  32    input  south Metal4 24.48          314.88        9.12 to 9.60
uhs0_rx_k     4     input  south Metal4 324.48         352.32        9.12 to 9.60
uhs0_rx_lock  2     input  south Metal4 361.92         371.04        9.12
uhs0_tx_data  32    output south Metal4 380.64         670.56        9.12 to 9.60
uhs0_tx_k     4     output south Metal4 680.16         708.00        9.12 to 9.60
uhs1_rx_data  32    input  south Metal4 757.44         1047.84       9.12 to 9.60
uhs1_rx_k     4     input  south Metal4 1056.96        1085.28       9.12 to 9.60
uhs1_rx_lock  2     input  south Metal4 1094.40        1104.00       9.60
uhs1_tx_data  32    output south Metal4 1113.12        1403.52       9.12 to 9.60
uhs1_tx_k     4     output south Metal4 1413.12        1440.96       9.12 to 9.60
clk_link      1     input  south Metal4 1465.92
uhs2_rx_data  32    input  south Metal4 1490.40        1780.80       9.12 to 9.60
uhs2_rx_k     4     input  south Metal4 1789.92        1818.24       9.12 to 9.60
uhs2_rx_lock  2     input  south Metal4 1827.36        1836.96       9.60
uhs2_tx_data  32    output south Metal4 1846.08        2136.48       9.12 to 9.60
uhs2_tx_k     4     output south Metal4 2145.60        2173.92       9.12 to 9.60
uhs3_rx_data  32    input  south Metal4 2223.36        2513.28       9.12 to 9.60
uhs3_rx_k     4     input  south Metal4 2522.88        2550.72       9.12 to 9.60
uhs3_rx_lock  2     input  south Metal4 2560.32        2569.44       9.12
uhs3_tx_data  32    output south Metal4 2579.04        2869.44       9.12 to 9.60
uhs3_tx_k     4     output south Metal4 2878.56        2906.88       9.12 to 9.60
============= ===== ====== ===== ====== ============== ============= ==============

Clocks
------

============ ========== ================ ========== =======================================
Clock        Period     Rising edge      High time  Insertion delay, slow / typical / fast
============ ========== ================ ========== =======================================
clk_core     8.000 ns   0                4.000 ns   3.66 to 4.70 / 2.28 to 3.03 / 1.53 to 2.06 ns
clk_link     12.820 ns  0                6.410 ns   2.32 to 3.38 / 1.45 to 2.19 / 0.97 to 1.50 ns
scan_clk0    20.000 ns  0                9 to 11 ns 2.36 to 3.32 / 1.48 to 2.09 / 1.00 to 1.40 ns
scan_clk1    20.000 ns  2.5 ns           9 to 11 ns 2.29 to 3.33 / 1.44 to 2.17 / 0.94 to 1.49 ns
scan_clk2    20.000 ns  5.0 ns           9 to 11 ns 2.17 to 3.02 / 1.34 to 1.88 / 0.88 to 1.26 ns
scan_clk3    20.000 ns  7.5 ns           9 to 11 ns 2.33 to 3.15 / 1.46 to 2.04 / 0.97 to 1.40 ns
============ ========== ================ ========== =======================================

clk_core and clk_link are asynchronous to each other, and every crossing
between them is inside the block. The scan clocks have one period and fixed
offsets and are timed together. The insertion delays are the minimum and
maximum clock tree paths of the func and shift timing models (release 2.0,
run r032). The minimum is lower than in release 1.0 (4.01 ns for clk_link
at the slow corner), which we put down to the clock gates that take their
clock from taps higher up the tree. It was not traced path by path. The
maximum is lower than in run r028 (4.10 ns for scan_clk0 at the slow corner),
because the gates with long leaf wires now drive them through a buffer (plan,
section Clock gating). clk_core enters on the
north edge and clk_link on the south edge between the ports of slots 1 and 2.
Each passes four clock muxes, one per scan group, before its trees, and in the
test modes scan_clk<k> drives both muxes of group k.

Port budgets
------------

Every input is driven by ``sg13g2_buf_4`` in every mode, and the fanout limit
is 8. Delays are external delays from the clock edge as it reaches the block's
registers. Outputs carry a load of 0.020 pF on the USB port and 0.010 pF on all
others.

Functional mode (``func.sdc``), with test_mode and scan_en held at 0:

================================================= ========= ============== ==============
Ports                                             Clock     Input max/min  Output max/min
================================================= ========= ============== ==============
usb_out_data, usb_out_keep, usb_out_last,         clk_core  5.2 / 0.0 ns
usb_out_valid, usb_in_ready
usb_out_ready, usb_out_stall, usb_in_data,        clk_core                 5.2 / 0.0 ns
usb_in_keep, usb_in_last, usb_in_valid,
usb_in_stall
reg_req, reg_we, reg_addr, reg_wdata              clk_core  4.0 / 0.0 ns
reg_ack, reg_rdata                                clk_core                 4.0 / 0.0 ns
uhs<s>_rx_data, uhs<s>_rx_k, uhs<s>_rx_lock       clk_link  5.1 / 0.0 ns
uhs<s>_tx_data, uhs<s>_tx_k                       clk_link                 5.1 / 0.0 ns
================================================= ========= ============== ==============

rst_core_n and rst_link_n are asynchronous. They are bounded by a maximum
delay of 8.0 ns from the pin, ignoring clock latency, and have no hold check.
The scan ports carry no function in this mode. scan_in is given an arrival of
0 ns on both functional clocks, and paths from scan_in and to scan_out are
bounded by 8.0 ns with no hold check.

Shift mode (``shift.sdc``), with test_mode and scan_en held at 1, and capture
mode (``capture.sdc``), with test_mode held at 1:

================================================= ========================= ============== ==============
Ports                                             Clock                     Input max/min  Output max/min
================================================= ========================= ============== ==============
scan_in[c]                                        scan_clk<c / 4>           8.0 / 0.0 ns
scan_out[c]                                       scan_clk<c / 4>                          8.0 / 0.0 ns
scan_en (capture only), rst_core_n, rst_link_n,   scan_clk3                 8.0 / 0.0 ns
and every functional input
every functional output                           scan_clk0                                8.0 / 0.0 ns
================================================= ========================= ============== ==============

A pin that may reach every group changes after the last group's edge
(scan_clk3) and is sampled before the first group's next edge (scan_clk0),
which covers whichever group it reaches.

Resets
------

rst_core_n resets the USB port, the engine, the register port and the core
side of every slot, and rst_link_n the link side of every slot. Each is
asserted asynchronously and released through a two-flop synchronizer in its
own domain, and it reaches the other domain through a two-flop synchronizer on
that domain's clock, which clears that domain's end of every slot crossing.
Each reset must be held low for at least 100 ns (8 clk_link cycles,
13 clk_core cycles), with both functional clocks running, so that the other
domain's synchronizer sees it. The interface specification gives the effect of
each reset (section "Resets"). In the test modes test_mode bypasses the release
synchronizers, so each pin acts directly as the asynchronous reset of its own
domain. The other domain's two-flop synchronizer is a scan register like any
other, so there the pin acts as a synchronous clear two scan clock edges later.
The tester times both pins against the scan clocks as in the table above.

Test
----

============ ========== ============= =======================
Mode         test_mode  scan_en       Clocks
============ ========== ============= =======================
func         0          0             clk_core, clk_link
shift        1          1             scan_clk0 to scan_clk3
capture      1          timed input   scan_clk0 to scan_clk3
============ ========== ============= =======================

Every flop is scanned, in 16 chains of four scan groups. test_mode is static:
it is set before the scan clocks start and held for the whole test. With
test_mode high every register runs on the scan clock of its group, the reset
synchronizers are bypassed and the SRAMs neither read nor write. Their outputs
keep the data of the last functional read.

The test controller must offset scan_clk0 to scan_clk3 by 0, 2.5, 5 and 7.5 ns
in a 20 ns cycle and hold each high for 9 to 11 ns. Every hop from an earlier
group to a later one leaves through a lockup latch, which opens when its
group's clock falls. Its hold margin is the high time less the offset, so the
shortest pulse sets it, and the constraints of both test modes put every
falling edge at the minimum of 9 ns. The longest pulse shortens the latch's
setup window to 20 ns less the high time plus the offset, at least 11.5 ns,
for hops that carry only wire.

A test runs like this:

1. With test_mode high and scan_en high, shift for as many cycles as the
   longest chain has flops (874 in release 2.0, run r032). scan_in[c] changes between 0 and
   8 ns after the rising edge of its group's clock, and scan_out[c] is strobed
   in the last 8 ns before the next one. These times count from the clock edge at
   the registers, which is the edge at the pin plus the insertion delay.
2. Take scan_en low for the capture cycles and high again for the next shift.
   scan_en is sampled like the functional inputs: it changes between 0 and
   8 ns after scan_clk3 rises, so it leads the next scan_clk0 edge by at least
   4.5 ns. The block then has 20 - 7.5 - 8.0 - 0.6 = 3.9 ns to spread it.
   The 8 ns budget is the specification's and is not narrowed here; where a
   run misses capture setup on scan_en, the README lists it as open.
3. Unload the last response while the next pattern shifts in.
4. To return to functional mode, take scan_en and test_mode low, start
   clk_core and clk_link, and assert rst_core_n and rst_link_n for at least
   100 ns. The block returns to functional mode only through this reset.

The chains, traced through the final netlist (release 2.0, run r032, ``scan_chains.txt``):

====== ============= ============== ===== ========== ========== ======
Chain  Scan in       Scan out       Group Scan clock Clock      Length
====== ============= ============== ===== ========== ========== ======
0      scan_in[0]    scan_out[0]    0     scan_clk0  clk_core   639
1      scan_in[1]    scan_out[1]    0     scan_clk0  clk_core   638
2      scan_in[2]    scan_out[2]    0     scan_clk0  clk_link   654
3      scan_in[3]    scan_out[3]    0     scan_clk0  clk_link   654
4      scan_in[4]    scan_out[4]    1     scan_clk1  clk_core   798
5      scan_in[5]    scan_out[5]    1     scan_clk1  clk_core   797
6      scan_in[6]    scan_out[6]    1     scan_clk1  clk_link   654
7      scan_in[7]    scan_out[7]    1     scan_clk1  clk_link   654
8      scan_in[8]    scan_out[8]    2     scan_clk2  clk_core   789
9      scan_in[9]    scan_out[9]    2     scan_clk2  clk_core   789
10     scan_in[10]   scan_out[10]   2     scan_clk2  clk_link   654
11     scan_in[11]   scan_out[11]   2     scan_clk2  clk_link   653
12     scan_in[12]   scan_out[12]   3     scan_clk3  clk_core   874
13     scan_in[13]   scan_out[13]   3     scan_clk3  clk_core   873
14     scan_in[14]   scan_out[14]   3     scan_clk3  clk_link   656
15     scan_in[15]   scan_out[15]   3     scan_clk3  clk_link   656
====== ============= ============== ===== ========== ========== ======

The four scan clocks drive 22.6, 25.4, 25.2 and 26.8% of the 11,432 flops,
the 65 spare flops included (release 2.0, run r032).

Power
-----

The block has VDD and VSS pins on TopMetal2 only, six per rail: taps at
x = W/6, W/2 and 5W/6 on a strap pair along the north edge and one along the
south edge. The chip grid must land on all twelve. The sign-off fed each
rail at these taps only. Each tap is 20 x 20 um, centred at:

==== ===== ======= =======
Rail Edge  x (um)  y (um)
==== ===== ======= =======
VDD  south 495.28  32.34
VDD  south 1465.68 32.34
VDD  south 2436.08 32.34
VDD  north 495.28  1895.92
VDD  north 1465.68 1895.92
VDD  north 2436.08 1895.92
VSS  south 495.28  58.34
VSS  south 1465.68 58.34
VSS  south 2436.08 58.34
VSS  north 495.28  1921.92
VSS  north 1465.68 1921.92
VSS  north 2436.08 1921.92
==== ===== ======= =======

Static IR drop was analysed at 1.20 V for two workloads: the sustained READ(10)
with the other links idle on tokens, and random-fill shift at 20 ns. The
farthest grid points lie at mid-height on x = 0, W/3, 2W/3 and W.

======================= ========= ================== ================== ==============================
Workload (run r032)     Power     Worst drop, VDD    Worst drop, VSS    Worst at the farthest points
======================= ========= ================== ================== ==============================
READ(10)                74.1 mW   4.05 mV (0.337%)   4.82 mV (0.402%)   2.94 mV (0.245%), VSS at x = W/3
random-fill shift       80.7 mW   4.09 mV (0.341%)   4.52 mV (0.377%)   3.37 mV (0.281%), VSS at x = 0
======================= ========= ================== ================== ==============================

Static drop scales with current, so the block's limit of 1.6% per rail at the
workload power is 2% at 1.25 times that power. In run r032 the worst drop at
1.25 times the power is 0.502%, about 25% of that allotment (0.588% in
release 1.0, run r022). The chip grid's
drop up to the taps adds to the block's own, so the chip's static budget must
leave the block its 2% at 1.25 times the power, and the chip grid can take the
rest.

Spare cells
-----------

From release 2.0 the block carries spare cells, so that a small functional
change can be made in the metal layers alone. They serve no function of the
design as it stands, and are kept because such a change then costs a set of
metal masks instead of a full one. They sit in clusters over the
standard-cell area, one in every 300 um square that holds cells, and every
standard cell lies within 425 um of a cluster's centre (the square's
diagonal). A cluster holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one
``sg13g2_xor2_1``, two ``sg13g2_inv_1``, one each of ``sg13g2_a21o_1``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_1`` and ``sg13g2_buf_2``, and one scan flop
``sg13g2_sdfrbpq_1``. Every gate input and the flop's D are tied low by the
cluster's own three ``sg13g2_tielo`` cells, the flop's RESET_B is tied high
by its ``sg13g2_tiehi``, and the gate outputs are open. The flop is clocked by
the functional clock of the scan group and domain that most flops around it
have, and it sits on one of that group's chains like any other flop. Its cells
are named after the cluster, so ``spare12_nand2_0`` is the first NAND gate of
cluster ``spare12``.

``spare_map.txt`` has one line a cluster:

============ ==========================================================
Column       Contents
============ ==========================================================
cluster      name, which its cells' names begin with
x, y         centre, the mean of its cells' centres (um)
region       the units that most of its square's cells belong to:
             ``engine`` (``bot_engine`` and ``reg_port``), ``usb``,
             ``crossbar``, ``slot0`` to ``slot3``, or ``top`` for a
             square of pins and top-level cells
group, clock scan group and functional clock of its flop
cells        each cell as instance=master@x,y,orientation, with the
             cell's placed origin in um
============ ==========================================================

A metal-only change uses the map like this:

1. Pick a cluster near the logic to change, and for a register one whose
   flop has the register's group and clock.
2. Disconnect the tie from the inputs that the change needs and connect them
   to their new nets. Inputs that the change does not use stay tied.
3. Connect the outputs that the change uses, and route only the changed nets.

The flop is already clocked and on its chain. The chain order and the chain
map therefore change only if the flop's scan path (SCD, SCE and the chain
net on Q) is rewired, which a change should not do. Its D, and Q as a
further load, are free for the change.

Release 1.1
-----------

Release 1.1 adds MODE SENSE(6) and PREVENT ALLOW MEDIUM REMOVAL to the
engine (the interface specification, section Mode sense and medium removal).
It is a functional ECO on release 1.0's final database, so nothing that chip
integration placed around the block moves:

* The outline, the pins and their order, the macros, the power grid and its
  taps, and the clock trees are those of release 1.0. The ports, registers,
  clocks, resets, modes and port budgets do not change.
* The new logic sits inside ``bot_engine`` in the west band by the USB pins.
  It changes no register: no flop is added or removed, so the scan chains,
  their lengths and the chain map stay as they are.
* Every view is written again from the ECO's database into
  ``build/host/views/`` (``make host-views`` at release 1.1's commit,
  1fec0ee), and the GDS is
  ``build/host/final.gds``. The timing models and the netlist change inside
  the block only. The IR summary of both workloads
  (``build/host/views/ir_summary.txt``) is written again from the ECO's
  sign-off: 0.470% on VSS at 88.7 mW, and 0.386% at 83.8 mW in shift (run
  r024), as in release 1.0.
* In run r024, the release run of 1.1, every view of the ECO was read back
  (``make views-readback HANDOFF=build/host``): the abstract, the nine timing
  models, the netlist with each mode's SDC and a SPEF, and the GDS. The
  netlist with supply pins and the DEF are not read back, as for release 1.0.
* The ECO adds 493 cells (435 of new logic, 48 repair buffers, 6 hold
  buffers and 4 buffers at loaded drivers) and removes 297 cells of release
  1.0, all in free sites, with no release cell moved. These are the
  sign-off's counts, which leave out antenna diodes and fill. The ECO also
  placed 35 antenna diodes: one beside the scan flop input that the stricter
  antenna deck flagged, 27 from antenna repair after its first routing and 7
  in its repair round. Its sign-off gives setup +0.047 ns at the slow corner
  and hold +0.050 ns at the fast corner (release 1.0: +0.047 and +0.038 ns,
  run r024).

Release 2.0
-----------

Release 2.0 is a new spin of the base layers with release 1.1's function,
signed off in run r032 (``make signoff`` at 2dac03a). What changes for chip
integration:

* The outline, the pins and their order, the macros, the power grid and its
  taps do not change. The ports, registers, clocks, resets, modes and port
  budgets do not change either. The final netlist is proved equal to the
  synthesis of release 1.1's RTL as well as to its own.
* 136 clock gates (56 in release 1.1) hold 4,535 of the 11,432 flops. Every
  gate is open in shift and follows its enable in capture, as before, so the
  test protocol does not change. The clock insertion delays above are release
  2.0's.
* The READ(10) workload draws 74.06 mW, against 88.65 mW for release 1.1,
  and random-fill shift 80.67 mW, against 83.84 mW. The IR table above and
  ``ir_summary.txt`` are release 2.0's: 0.402% and 0.377% at the
  workload power, within the 1.6% that leaves the block its 2% at 1.25 times
  the power.
* The block carries 65 spare clusters (section Spare cells), and
  ``spare_map.txt`` is a new view.
* The scan chains keep their count and scan ports. The 65 spare flops join
  their groups' chains, so the chains are longer, and ``scan_chains.txt``
  gives their lengths.
* Every view of run r032's build was read back (``make views-readback``),
  the spare map among them. The digests of the final DEF and GDS are in
  ``runs/release_digests.txt`` under 2.0. The first stage of a functional
  ECO holds its start database to them, once its make targets pass it the
  release (README, open items).

Open items
----------

Release 1.0 is signed off in run r022, release 1.1 in run r024 and release
2.0 in run r032, each with no pending item. The kit's extra DRC
rules and its density deck were not run on the block, so density is left to
the chip's fill and its own check. The SRAMs are black boxes to DRC and LVS.
The README lists the remaining open items, none of which changes a view.
