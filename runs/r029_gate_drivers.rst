Runs r029 and r030: gate drivers and wider taps for the port skew miss
======================================================================

Run r028 failed one sign-off target, the port skew of the scan clocks (1.208
ns against 0.6 ns on scan_clk0 at the slow corner), on the 56 flops behind the
``link_cmd`` clock gate of slots 0, 2 and 3. This is the second attempt at
that target. Run r029 rebuilt the clock stage of 5a94fd0 on r028's placement
and judged it there. Run r030 is the closing ``make signoff`` of 5a94fd0 in a
fresh clone with an empty build folder. It was stopped unfinished in its first
ECO round (see the end).

Cause
-----

We read the routed clock paths of r028's final database in shift mode at the
slow corner, with the slow extraction. The four ``link_cmd`` gates each drive
eight ``buf_4`` leaves spread over 242 to 561 um of half perimeter, since the
command words of a slot buffer lie along its whole link strip. The gate's
``sg13g2_slgcp_1`` output is weak (4.7 ns/pF in the slow Liberty, against 0.6
for ``buf_8``), so its output slew reached 0.94 ns, and the leaves behind it
slowed too::

  u_slot0/u_buffer/u_link_cmd_gate/u_cell CLK 2.883/0.095  GCLK 3.710/0.936
    clkbuf_gated_152 sg13g2_buf_4 A 3.739/0.938 X 4.276 flops 4.28 ...
    u_slot0/u_link flops: 860, mean 2.848 min 2.516 max 3.509

The gate and its leaf took 1.36 ns, where an ungated flop's leaf takes about
0.25. The tap step could not make that up. It looked only up the gate's own
branch, and in slot 0 every buffer there already drove eight loads, so the
gate got no tap at all.

Fix
---

The clock stage (``flow/cts.tcl``, section gated subtrees) now estimates each
gate's load from its leaves' input pins and the half perimeter of their wire
at the platform's 0.145 fF/um. Past 35 fF a ``buf_8`` beside the gate drives
the leaves, since from the slow tables the extra stage is then the faster
path. 41 of the 136 gates took one, 967 um2 in all. A gate's tap may now also
come from any buffer of its own group's tree within 400 um of the gate, not
only from its own branch.

Results at the clock stage
--------------------------

Both runs are from the same placement, so these figures are from r029. Run
r030's trees log gives the same lateness for every gate. Lateness is the mean clock
arrival of a gate's flops less that of the ungated scan flops of its group,
in func mode on placement parasitics, as the trees log gives it.

============================== ============== ==============
Trees log                      r028 (86c52ce) r029 (5a94fd0)
============================== ============== ==============
slot 0 ``link_cmd`` flops late 1.329 ns       0.463 ns
slot 1 ``link_cmd`` flops late 0.572 ns       0.234 ns
slot 2 ``link_cmd`` flops late 1.019 ns       0.315 ns
slot 3 ``link_cmd`` flops late 0.769 ns       0.257 ns
latest gated bank              1.329 ns       0.574 ns
mean over the 136 gates        0.180 ns       0.147 ns
gates with a tap               132            135
gate drivers                   --             41 (967 um2)
============================== ============== ==============

The same arrivals in shift mode at the slow corner after the tree's repair
(``4_cts.odb``, placement parasitics, the hand-off shift SDC) read as follows,
in ns. For r028 the estimate came within 0.1 ns of the routed sign-off figure.

====== ==================================== ====================================
Slot   r028: link_cmd max / link flop mean  r029: link_cmd max / link flop mean
====== ==================================== ====================================
0      4.334 / 3.059 (+1.28)                3.392 / 2.986 (+0.41)
1      6.166 / 5.606 (+0.56)                5.772 / 5.534 (+0.24)
2      9.219 / 8.338 (+0.88)                8.468 / 8.215 (+0.25)
3      11.490 / 10.780 (+0.71)              11.010 / 10.740 (+0.27)
====== ==================================== ====================================

A tap from another branch adds up to 400 um of wire to that buffer's net, which
could raise the clock-pin slew. On the same ``4_cts.odb`` with the typical
Liberty, the func SDC and placement parasitics, the worst register clock-pin
slew is 112.3 ps, against 114.4 ps for r028 (routed, r028 read 138.3 ps
against 150). Nothing routed has measured it for r029's tree yet.

Every ``link_cmd`` bank is now within 0.41 ns of its group, against 0.6 ns
allowed. The port skew target is still not met by any run: r029 stopped at
the clock stage, and routing, extraction and sign-off are left to r030's
successor.

The first trial of the new tap search stopped with ``invalid command name
"NULL"``. The builder's load cells are buffers with no output net, and the
search took them as candidates. It now skips a buffer with no output net.

Run r030
--------

``make signoff`` started at 14:22 in a fresh clone of 5a94fd0 with an empty
build folder. Its clock stage gave the same lateness for every gate as r029. Global
routing and its repair went a little better than r028's, on the flow's
global-route parasitics at the slow and fast corners:

=========================== ============ ============
Global route                r028         r030
=========================== ============ ============
overflow                    0            0
wire length                 6,654,045 um 6,635,275 um
setup before repair         -0.823 ns    -0.635 ns
setup after repair          +0.003 ns    +0.001 ns
hold after repair           -0.165 ns    +0.033 ns
cells                       65,666       64,878
=========================== ============ ============

Detailed routing ended with no router markers, and the flow's extraction of
the routed design (``5_route.figures``, before any ECO round) read as r028's
did::

  r030: setup_wns -0.984  hold_wns -0.170  hold_endpoints 14  antenna_nets 92  router_markers 0
  r028: setup_wns -1.071  hold_wns -0.193  hold_endpoints 11  antenna_nets 89  router_markers 0

In r028 the ECO rounds took such a start to +0.064 ns of setup and no
antenna net. Run r030 was stopped in its first ECO round, so it gives no
sign-off figures. Runs r031 and r032 (``runs/r032_release_2_0.rst``) took the
same inputs to sign-off.

Not done
--------

Neither run reached the sign-off. Runs r031 and r032 give the routed and
signed-off figures of this clock stage.
