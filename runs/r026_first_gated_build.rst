Run r026: the first gated build of release 2.0
==============================================

Run r026 is the first layout of release 2.0: the folded release 1.1 RTL with
the 80 new clock gates of the plan (section Clock gating), the spare cells on
their 300 um grid, and the clock stage's own subtrees under every gate. It
ran ``make`` stage by stage in the main build folder, not as one clean run,
and it is a measurement run, not a sign-off. Its purpose was the power of the
gated design and the area that sets the spare count.

Sources and stages
------------------

The RTL is that of 5878a5d to f722b8b (the gates) on the fold, proved equal to
release 1.1's RTL register by register on the floorplan netlist
(``signoff run --only equiv -D stage=2_floorplan -D
synth=build/release_1_1/1_synth.v``, 11,928 of 11,928 next states, 47 s) and
to its own synthesis. The locked bench, coverage, mutants, the four-state
simulation and the reset-domain test passed on it.

Placement ran first without spares (``SPARE_PITCH=0``): the gated design
filled 50.4% of the core, against 50.6% for release 1.1 in CI. With the
clock stage's subtrees measured at 5,719 um2 for release 1.1's 2,080 gated
flops (22,444 um2 with the builder's own ``buf_16`` trees), that left room for
the grid's count, so placement ran again with the spares of 560f6b5:

::

   spares: 65 clusters, worst distance 241.7 um (pin usb_out_valid), reach 425 um

Seven in slot 0, 12 in slot 1, 9 in slot 2, 17 in slot 3, 6 in the engine
band, 4 in the USB paths, 5 in the crossbar and 5 at top level. The placed
design filled 50.6%, and ``check_floorplan``, ``flop_share`` (22.6 / 25.4 /
25.2 / 26.8% of 11,432 flops), ``crossing_list`` and ``spare_check`` passed.

The clock stage ran with the subtree step of 25f599c:

::

   gated subtrees: 136 gates, 852 leaves, 12367.0 um2 for 4535 pins, 43 gates with a leaf over 100 um
   gate clock taps: 132 of 136 gates, gated flops late by 0.180 ns on average, 0.649 ns before

Global and detailed routing followed. The first ECO round then stopped in
the placer:

::

   routed: worst setup -1.071 ns, worst hold -0.193 ns
   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

It was the fault that run r019 met: with 11 routed hold misses, 20 or fewer
for the first time, the first round put delay cells at them on global-route
estimates, and ``insert_buffer`` crashed. The delay cells now wait for the
rounds on placement estimates (7fe7cc6), and the ECO ran again from the routed
database. The stages before it were kept, with the spare and clock scripts
that built them.

Two faults were found on the way and fixed in the scripts after the stages
that they touched had run:

* ``global_connect`` skips a dont_touch cell (ODB-0383), so the spare gates
  and ties kept 1,950 supply pins open in every stage. ``spare_check`` now
  fails on that, as it did on this run's placed design, and the spares get
  their supplies when they are made (72d51ab). This run's layout keeps the
  open pins, so it would fail LVS, and no LVS was run.
* ``make final`` redid placement after that fix, since a stage is redone when
  its inputs change. To finish this run from its routed database, the spare
  and clock scripts of the run were put back in the working tree while it
  ran, and its stage digests were written for them.

Power
-----

The sign-off's power check (``signoff run --only power -D stage=5_route``)
ran on the routed database, before the ECO rounds, with the READ(10) workload
simulated on its netlist:

::

   PASS  power        4 of 4 items passed, 419 s
   figures: power_mw=74.037

That is 14.62 mW (16.5%) below release 1.1's 88.654 mW, against a goal of at
most 79.78 mW. By group, with the cell map of ``make gating-report`` on the
same database and ``scripts/power_breakdown.py``:

=================== ============= ============= =======
Group               Release 1.1   Run r026      Change
                    (r025, mW)    (mW)          (mW)
=================== ============= ============= =======
clock network       31.936        27.596        -4.340
registers           46.110        35.971        -10.139
combinational logic 4.045         3.901         -0.144
SRAM macros         6.542         6.549         +0.007
leakage             0.021         0.020         -0.001
total               88.654        74.037        -14.617
=================== ============= ============= =======

By clock, clk_core fell from 61.649 to 50.213 mW and clk_link from 25.969 to
22.792 mW. By unit, with each unit's share of the clock tree:

======================= ============= ========== =======
Unit                    Release 1.1   Run r026   Change
======================= ============= ========== =======
``u_usb_port``          10.558        5.340      -5.218
``u_bot_engine``        6.595         3.910      -2.685
``u_xbar``              18.557        17.124     -1.433
slot 0 ``u_buffer``     11.470        10.700     -0.770
slots 1 to 3 buffers    15.942        13.287     -2.655
deskew, four slots      4.492         2.376      -2.116
======================= ============= ========== =======

The USB paths, the engine, the idle slots' counters and the deskew entries
gave about what the plan estimated (3.1 + 2.0, 2.7, 2.6 and 1.8 mW). The
crossbar gave 1.4 mW against the 2.0 estimated for its slices' response and
read-back words.

::

   gated share: 4535 of 11432 flops behind a clock gate (39.7%)

Area and hold
-------------

The routed design fills 52.7% of the core, spares included (release 1.1:
52.90% final). Its standard cells take 1,274,843 um2, 10,600 um2 less than
release 1.1's final design although the 65 clusters add 12,737 um2. Hold
buffers grew, though:

::

   standard cells 1274842.8 um2, hold buffers 3319, 54183.4 um2, 4.25%

against 1,987 buffers and 2.52% in release 1.1. Gated flops are clocked 0.18
ns later on average than the ungated ones beside them, so paths into them
need more hold delay. The limit is 10%, so this holds, but it takes about
22,000 um2 of what the gating gave back.

ECO rounds and the final database
---------------------------------

The three rounds at the flow's own extraction (ns, slow corner for setup and
fast for hold, and pin counts), against release 1.1's rounds of run r024:

============ ========= ========= ======== ============== ===== ===== ====== ======== =======
Database     Setup WNS Setup TNS Hold WNS Hold endpoints Slew  Cap   Fanout Antennas Markers
============ ========= ========= ======== ============== ===== ===== ====== ======== =======
routed       -1.071    -11.233   -0.193   11             38    104   8      89       0
round 1      -0.440    -0.741    -0.005   2              2     26    16     0        0
round 2      -0.028    -0.028    -0.004   1              0     0     6      0        0
final        -0.021    -0.021    +0.021   0              0     0     4      0        0
r024 final   +0.047              +0.038                  0     0     5      0        0
============ ========= ========= ======== ============== ===== ===== ====== ======== =======

The final database misses setup by 21 ps on one endpoint at the flow's
extraction, the IN path's ``usb_in_data[27]``, and the flow's combined report
also shows E0's ``A_DIN[7]`` (-0.079 ns) and ``A_WEN`` (-0.069 ns) from the
engine. The engine's field registers now launch from gated clocks, which
arrive later than the SRAM's, so these are the paths that the gating made
tighter. It fills 52.8% of the core with its spares, and its hold buffers
take 4.34% (3,405 buffers):

::

   utilization 52.8%, die 2931.36 x 1954.26 um
   standard cells 1281572.4 um2, hold buffers 3405, 55566.0 um2, 4.34%

The layout is in ``runs/r026_route.png``.

The sign-off's power and slack checks then ran on the final database
(``signoff run --only power,slack``, 326 and 451 s):

::

   FAIL  slack        62 of 63 items passed, 326 s
           fail setup/func/slow_1p08V_125C: -0.021146 ns (at least 0), u_bot_engine/init_index[2]$_DFFE_PN0P_/Q to u_bot_engine/u_e0/u_mem/A_DIN[7]; 1 of 24411 endpoints miss, by 0.02115 ns in all
   PASS  power        4 of 4 items passed, 451 s
   figures: power_mw=74.041 period_ns=8 setup_slack_ns=-0.021146 hold_slack_ns=0.020535

Every other mode and corner meets setup and hold, capture and shift included.
The missing path starts at a register behind the engine's outcome gate, which
is clocked at 4.467 ns through a tap, the gate and its leaf, and it carries
two hold delay cells (1.26 ns together) that hold repair put in for the later
gated clock. Its last gate, an ``o21ai_1`` with no stronger twin, drives
134 fF towards E0 with a 2.0 ns edge (1.71 ns of delay). The ECO's relief
left it, and it is the one path that release 2.0's closing run must mend.
The power at the final database is the routed database's to within 4 uW.
The shift workload (``-D power=shift --only power``) gives 80.804 mW, against
release 1.1's 83.838 mW: every gate is open in shift, so that comes from the
smaller subtrees below the gates.

Not run
-------

No complete sign-off (only its power and slack checks ran), no views, GDS,
DRC, LVS or IR, and no project check on the final
design beyond ``check_floorplan``, ``hold_share`` and ``spare_check``, which
fails there on the open supply pins of the spare gates, as it should.
