Runs r042 and r043: release 2.1's clean build and a tap trial
=============================================================

Run r041 lost its build folder with the machine before its sign-off, so run
r042 repeats it. It is ``make signoff THREADS=8`` in a fresh clone with an
empty build folder, started at 15:29 at d7778bd, whose stage inputs are those
of 17af5cc. During its routing the clone was brought to 7d4ddc3, which
changes only the timing-view step and the integration notes: the models are
now written from the hand-off SDC without its driving cells, because
``write_timing_model`` counted the clock port's ``sg13g2_buf_4`` into every
arc of that clock. No stage that the run reached has an input that changed.
The run stopped before its views.

Stages
------

Every figure up to the first ECO round equals run r041's, as it should at the
same thread count. Detailed routing and the ECO rounds took longer than in
run r041 because the clock-stage trials below shared the machine with them.

==================================== ====== =========================================
Stage                                End    Note
==================================== ====== =========================================
synthesis                            15:32
placement                            15:40
clock stage (trees, balance, repair) 16:02  setup +0.110 ns, hold +0.080 ns
global route                         16:17  repair to -0.120 ns, hold +0.004 ns, no overflow
detailed route                       17:05
extraction                           17:09
ECO round 1                          17:54
ECO round 2                          19:03  stopped on 4 router markers
ECO round 2 at 53df437               20:08  detailed route crashed (signal 11)
==================================== ====== =========================================

The ECO rounds, on the flow's extraction at the slow corner:

============ ========= ========= ======== ============== ===== ===== ====== ========
Database     Setup WNS Setup TNS Hold WNS Hold endpoints Slew  Cap   Fanout Antennas
============ ========= ========= ======== ============== ===== ===== ====== ========
routed       -0.639    -15.280   -0.118   81             36    83    16     84
round 1      -0.098    -0.507    +0.014   0              2     27    18     0
============ ========= ========= ======== ============== ===== ===== ====== ========

Router markers in the second ECO round
--------------------------------------

The second round relieved 164 drivers within the capacitance margin (93 sized
up, 71 buffered) and routed 872 nets again. Four Metal4 shorts were left on
one of the new nets, and six rounds of rerouting left them where they were::

   violation type: Short
        srcs: net:VDD net:u_slot3/u_link/u_packet_tx/eco_6_2_eco_load_net4921301
        bbox = (2298.6200, 706.7150) - (2298.8200, 711.5300) on Layer Metal4
   violation type: Short
        srcs: obstruction:  net:u_slot3/u_link/u_packet_tx/eco_6_2_eco_load_net4921301
        bbox = (2298.6200, 706.7150) - (2298.8200, 711.5300) on Layer Metal4
   Error: final.tcl, 209 ECO: 4 router markers left after 6 rounds of rerouting

We repeated the round's edits on the same database with the round's own
script, stopped before detailed routing, and read the net. Slot 3's
retransmit SRAM drives ``r_rd_data[6]`` from ``B_DOUT[6]`` on its top edge
to a ``buf_4`` in the channel west of the macro. The round put a ``buf_2``
load buffer 8 um above the pin, and the global route of the buffer's new net
ran west on Metal5 along the gcell row from y = 705.6 to 712.8 um, which
holds the macro's top edge (711.53 um). Where that run meets a Metal5 strap
of the SRAM grid, the router steps down to Metal4, and under it lies the
macro's supply pin and obstruction. Routing the net afresh used the same
guides each time. In the round before, the same net ran from the SRAM pin
itself and routed clean.

53df437 took out a load buffer of the current round whose net still had
markers after one reroute, put its loads back on the driver's net, and
routed that net again from a new incremental global route. Round 1 had no
router marker, so the change could not alter it, and we kept its database
and repeated round 2 alone at 53df437. The round rerouted the net once, took
the buffer out as intended and then crashed in the next detailed route::

   ECO: load buffer u_slot3/u_link/u_packet_tx/eco_6_2_eco_load4921318 taken out after router markers on its net
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   Signal 11 received

The crash was not traced. The router keeps its own copy of the design
between calls in one session, and the buffer was destroyed and the global
route redone between two of them, so the cause may lie in either. 8515c43
takes the change out again. Run r042 ends here, with no third round, GDS,
views or sign-off.

Run r043: gate clock taps from far drivers
-------------------------------------------

The largest port-register offset that run r040 left at the clock stage was
xbar slice 1's gated flops under scan_clk1, 0.58 ns late, behind a tap 893 um
from its driver ``clkbuf_3_1_0_clk_core_g[1]``. That buffer fed five taps
between 777 and 1,035 um away. Of run r042's 136 taps, 64 stand more than
400 um (Manhattan) from their drivers. Run r043 tried two changes to the tap step, each
as ``make cts`` on a copy of run r042's build through placement. We read each
scan group's registers (all of them, which include the sign-off's port
registers) at the end of the clock stage on placement parasitics with the
probe script of run r040, rewritten for this machine.

* Wire counted. The choice of a tap's driver added 0.2 ns/mm of input wire.
  The step then chose earlier and so farther drivers, up to 1,576 um from
  the root buffer of group 1, and the loaded branch buffers made every
  register below them later. Group 1's mean moved 0.09 ns later and the USB IN
  FIFO flops ended 0.642 ns early.
* Far taps beside their drivers. A tap more than ``GATE_TAP_REACH`` from its
  driver became a ``buf_8`` beside the driver, so that the long wire hangs on
  the tap and not on the branch buffer. This lowered every scan clock's worst
  offset, but setup after the stage's repair fell from +0.110 to -0.119 ns,
  and xbar slice 1's gated flops were still 0.463 ns late.

========= ================ ================ ================
Clock     Run r042         Wire counted     Far taps beside
                                            their drivers
========= ================ ================ ================
scan_clk0 -0.448 / +0.492  -0.346 / +0.492  -0.374 / +0.450
scan_clk1 -0.371 / +0.560  -0.642 / +0.455  -0.338 / +0.462
scan_clk2 -0.511 / +0.396  -0.528 / +0.432  -0.488 / +0.390
scan_clk3 -0.399 / +0.503  -0.443 / +0.463  -0.370 / +0.477
setup     +0.110           -0.072           -0.119
========= ================ ================ ================

Offsets are in ns from each scan clock's mean at the slow corner. Neither
change went through routing or sign-off, and neither is in the flow. The
second is the candidate for the next layout if this one misses.

Not run or not met
------------------

* Release 2.1 is not signed off. Run r038 is still its last finished
  layout, and its clock misses stay in ``signoff/pending``.
* The router markers of run r042's second round have no working fix. Next
  candidates are a load buffer at an SRAM pin placed so that its net does not
  run along the gcell row over the macro's edge, and taking a buffer out in a
  session of its own before the route.
* The timing models without input drivers (7d4ddc3) were written only on the
  placed database, as a test of the step. No final database of release 2.1
  has been through the views stage with them.
* The tap trials of run r043 were judged at the clock stage only.
* The probe script that reads the port registers is not part of the
  repository. It counts every register of a scan group, a superset of the
  sign-off's port registers, and its functional figures count every
  register of a clock, so only its scan figures are given here.
