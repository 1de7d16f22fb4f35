Runs r031 and r032: the release 2.0 run
=======================================

Run r031 is the closing ``make signoff`` of the second attempt at the scan
clocks' port skew, the gate drivers and wider taps of
``runs/r029_gate_drivers.rst``. It started at 15:31 in a fresh clone of
9f5f18a with an empty build folder (a link to a new folder under
``/var/cache``). At 16:03, while it was in detailed routing, the clone moved to
a53aeba, which only empties ``signoff/pending``. No make stage reads that
file. The sign-off reads it at its end, and there a row with nothing failing
under it fails, so we emptied it on the routed estimate below.

The port skew passed in r031, and one clock pin missed its slew limit by 2.3
ps. Run r032 is ``make signoff`` in the same clone and build folder at
2dac03a, whose ECO rounds size up the clock driver of such a pin. Its stages
through routing are r031's, because their inputs did not change, and it
rebuilt everything from the first ECO round on. It started at 17:51 and ended
with exit status 0 at 19:50. It gave ``SIGNOFF PASS`` in both workloads, and
every project check passed, so release 2.0 is signed off. Its routed design
is in ``runs/r032_route.png`` and is the README picture.

=============================================== ========= =========
Stage (end time)                                r031      r032
=============================================== ========= =========
synthesis, floorplan and placement              15:36     (r031's)
clock tree                                      15:50     (r031's)
global and detailed routing, extraction         16:16     (r031's)
first ECO round                                 16:34     18:20
second ECO round                                16:49     18:37
third ECO round                                 16:53     18:50
views and GDS                                   17:01     18:59
sign-off, both workloads                        stopped   19:45
equivalence with release 1.1, project checks    --        19:50
=============================================== ========= =========

Run r031
--------

Every stage through routing repeated run r030, with the same stage digests and
the same routed figures. The clock stage printed::

   gated subtrees: 136 gates, 852 leaves, 12367.0 um2 for 4535 pins, 43 gates with a leaf over 100 um
   gate drivers: 41, 967.1 um2
   gate clock taps: 135 of 136 gates, gated flops late by 0.147 ns on average, 0.571 ns before

Before emptying the pending list we timed run r030's routed database in shift
mode at the slow corner with its slow extraction. For each scan clock we took
the registers that a timed path joins to a port and compared their clock
arrival with the mean of all the clock's registers. This is our own reading
with OpenSTA, not the sign-off's check. On r028's routed database the same
reading gave 1.254 ns for scan_clk0, where r028's sign-off measured 1.208 ns::

   r028 routed: scan_clk0 1.254 ns (lk_cmd_lba[25]), scan_clk2 0.968, scan_clk3 0.764
   r030 routed: scan_clk0 0.562 ns (u_slot0/u_buffer/counter[10]), scan_clk1 0.522, scan_clk2 0.450, scan_clk3 0.436
   r030 routed, func: clk_core 0.425 ns, clk_link 0.358 ns

The ECO rounds went better than r028's, at the flow's own extraction (ns,
slow corner for setup and fast for hold, and pin counts):

============ ========= ========= ======== ============== ===== ===== ====== ======== =======
Database     Setup WNS Setup TNS Hold WNS Hold endpoints Slew  Cap   Fanout Antennas Markers
============ ========= ========= ======== ============== ===== ===== ====== ======== =======
routed       -0.984    -11.567   -0.170   14             36    90    9      92       0
round 1      -0.285    -3.219    +0.018   0              1     30    14     0        0
round 2      +0.089    0         +0.039   0              0     0     7      0        0
final        +0.089    0         +0.039   0              0     0     7      0        0
r028 final   +0.064    0         +0.013   0              0     0     5      0        0
============ ========= ========= ======== ============== ===== ===== ====== ======== =======

Both sign-off runs passed every check that they finished but the clock check,
whose port skew items all passed. The clock-pin slew at the typical corner
failed on one pin in every mode::

    FAIL  clocks       33 of 36 items passed, 1910 s
      fail slew/func/typ_1p20V_25C: 152.3 ps (at most 150), u_slot0/u_buffer/tx_odd$_DFFE_PN0P_/CLK; 1 of 11993 pins over
      fail slew/shift/typ_1p20V_25C: 152.3 ps (at most 150), ...
      fail slew/capture/typ_1p20V_25C: 152.3 ps (at most 150), ...

We stopped r031 at 17:51, with both sign-off runs in their last checks and the
equivalence with release 1.1 and the project checks not yet run. Power was
already measured: 74.05 mW on the READ(10) workload and 80.64 mW in shift.

Cause and fix
~~~~~~~~~~~~~

The flop ``tx_odd`` of slot 0's buffer hangs directly on a fourth-level
clk_link tree net, ``clknet_4_15_0_clk_link_g[0]``. Its ``buf_8`` drives five
leaves, a load cell, the flop and ``clkbuf_sram_2``, the clock buffer of an
SRAM 750 um away, over 0.276 pF of wire. The flop sits beside the driver, so
its slew is the driver's own::

    driver clkbuf_4_15_0_clk_link_g[0]/X sg13g2_buf_8 slew 0.144   (typical, routed)
    u_slot0/u_buffer/tx_odd$_DFFE_PN0P_/CLK                 0.152

This was r028's worst clock pin too (138.3 ps, with 0.262 pF of wire). The
ECO rounds did not look at clock-pin slew, which the sign-off holds at the
typical corner and the rounds do not time. They now do, from the second round
on: the driver of any register or latch clock pin whose slew is over 0.215 ns
at the slow corner goes up one buffer size (``flow/final.tcl``, section ECO).
On r031's final database the slow slew at a register clock pin was 1.55 to
1.86 times the typical one, so 0.215 ns keeps a pin under 139 ps at the
typical corner. There it picked only this driver, and sizing it to
``buf_16`` took the flop from 0.270 to 0.148 ns at the slow corner on r031's
extraction.

Run r032
--------

The first round repeated r031's. The second round sized the one driver::

   ECO: 186 drivers within the capacitance margin, 103 sized up, 83 buffered
   ECO: clock driver clkbuf_4_15_0_clk_link_g\[0\] from sg13g2_buf_8 to sg13g2_buf_16, 0.270 ns at a load pin
   ECO: 1 clock drivers sized up for clock-pin slew
   ECO: 946 nets routed again, 0 of them for changed pins alone

It left one pin over its capacitance limit, which the third round repaired
(335 nets routed again):

============ ========= ========= ======== ============== ===== ===== ====== ======== =======
Database     Setup WNS Setup TNS Hold WNS Hold endpoints Slew  Cap   Fanout Antennas Markers
============ ========= ========= ======== ============== ===== ===== ====== ======== =======
round 1      -0.285    -3.219    +0.018   0              1     30    14     0        0
round 2      +0.090    0         +0.037   0              0     1     7      0        0
final        +0.090    0         +0.050   0              0     0     5      0        0
============ ========= ========= ======== ============== ===== ===== ====== ======== =======

On the final database, with the typical Liberty and extraction, ``tx_odd``'s
clock pin reads 87.2 ps, and the worst register clock pin 105.1 ps. The
port-skew reading above gives 0.572 ns for scan_clk0.

Sign-off
~~~~~~~~

Both workloads passed every check that applied::

    PASS  clocks       36 of 36 items passed, 1649 s
    SIGNOFF PASS sukhothai-func: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sukhothai-shift: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... power_mw=74.062 period_ns=8 setup_slack_ns=0.090191 hold_slack_ns=0.040687 ...
    figures: ... power_mw=80.672 ...

The clock check's worst items::

    port_skew/shift/slow_1p08V_125C/scan_clk0: 0.54846 ns (at most 0.6), u_slot0/u_buffer/counter[10]$_DFFE_PN0P_/CLK at 3.319, mean 2.77; 0 of 2136 port registers over
    port_skew/func/slow_1p08V_125C/clk_core: 0.3678 ns (at most 0.5), u_usb_port/u_out/pin_data[2]$_DFF_PN0_/CLK at 3.789, mean 4.156
    port_skew/func/slow_1p08V_125C/clk_link: 0.27819 ns (at most 0.5), u_slot3/u_link/u_packet_tx/tx_data[9]$_DFF_PN0_/CLK at 2.503, mean 2.782
    slew/func/typ_1p20V_25C: 105.05 ps (at most 150), u_bot_engine/host_length[26]$_DFFE_PN0P_/CLK; 0 of 11993 pins over

The ``link_cmd`` flops no longer lead the port skew. The worst port
register of scan_clk0 is now a gated counter of slot 0's buffer, 0.05 ns
inside the limit, so the margin there is small. Our own reading on the
routed database had put it at 0.572 ns.

The final netlist is also proved equal to the synthesis of release 1.1's
RTL::

    PASS  equiv        6 of 6 items passed

The project checks on the final design (``make check-final``, then ``make
ir-points ir-summary``) passed::

    check_floorplan: pass
    flop_share: pass                      (22.6 / 25.4 / 25.2 / 26.8% of 11,432 flops)
    crossing_list: pass
    tm2_spacing: pass
    spare_check: 65 clusters, 1040 cells, 12737.1 um2 of spares (1.01% of the logic's 64802 cells and 1257393.7 um2)
    spare_check: worst distance: clkload19 is 248.8 um from the nearest spare cluster (spare3), reach 425 um
    spare_check: pass
    shift_sim: pass, 16 chains, 2638 shift cycles
    standard cells 1270130.8 um2, hold buffers 2616, 42701.9 um2, 3.36%
    hold_share: pass
    four_state: pass, 1000 core cycles after reset, no unknown control output, usb_out_ready high from cycle 262
    lockup latches: 561                   (worst hop scan_clk0 to scan_clk3, +1.177 ns slow, +1.350 ns fast)
    ir_points: pass

Static drop is 0.402% on VSS at 74.1 mW and 0.377% at 80.7 mW in shift, 25%
and 24% of the block's limit.

Before and after
----------------

Release 1.1's figures are those of run r024 and, by group, run r025.

====================================== ================= ================= =================
Figure                                 Release 1.1       r028              Release 2.0 (r032)
====================================== ================= ================= =================
READ(10) workload power                88.654 mW         74.050 mW         74.062 mW (-16.5%)
  clock network                        31.936 mW         27.582 mW         27.705 mW
  registers                            46.110 mW         35.959 mW         35.964 mW
  combinational logic                  4.045 mW          3.945 mW          3.831 mW
  SRAM macros                          6.542 mW          6.544 mW          6.544 mW
  leakage                              0.021 mW          0.020 mW          0.020 mW
random-fill shift power                83.838 mW         80.807 mW         80.672 mW (-3.8%)
flops behind a clock gate              2,080 of 11,367   4,535 of 11,432   4,535 of 11,432
cells in synthesis (buffers aside)     49,075            48,209            48,209
spare cells                            none              1,040             1,040 in 65 clusters
placed cells (sign-off)                66,022            66,552            65,842
standard-cell area                     1,285,481 um2     1,281,324 um2     1,270,131 um2
utilization                            52.90%            52.83%            52.63%
func setup, slow                       +0.047 ns         +0.064 ns         +0.090 ns
hold, worst (func, fast)               +0.050 ns         +0.013 ns         +0.041 ns
port skew, worst (scan_clk0, slow)     0.518 ns          1.208 ns (over)   0.548 ns
clock-pin slew, typical                93.6 ps           138.3 ps          105.1 ps
hold buffers                           2.52% (1,987)     4.32% (3,396)     3.36% (2,616)
IR drop, READ(10)                      0.470%            0.397%            0.402%
IR drop, shift                         0.386%            0.380%            0.377%
bench (cycles, NAK, ready)             27,517 / 6 / 1    27,517 / 6 / 1    27,517 / 6 / 1
coverage, lines and branches           98.1 / 96.4%      98.1 / 96.6%      98.1 / 96.6%
mutants caught                         28/30, 19/20      27/30, 18/20      27/30, 18/20
====================================== ================= ================= =================

Power by group is the sign-off's per-instance power over the cell map of
``make gating-report`` on the final database (``scripts/power_breakdown.py``),
as in run r025. By clock, clk_core draws 50.163 mW and clk_link 22.915 mW.
The gating report gives the same shares as r028::

    clk_core: 2279 of 6197 flops behind a clock gate (36.8%)
    clk_link: 2256 of 5235 flops behind a clock gate (43.1%)
    gated share: 4535 of 11432 flops behind a clock gate (39.7%)

Hold repair placed 780 fewer buffers than in r028. The gated subtrees'
lateness fell from 0.180 to 0.147 ns on average at the clock stage, which we
take to be the main cause; it was not traced path by path.

After the run
-------------

The release runs (``--release``) of both workloads ran side by side on the
same build, each with ``-j 8`` and its own ``--out``, from 19:53 to 20:40.
Both passed, with the record check comparing 19 figures with the rows of
``runs/signoff.csv`` that r032's sign-off wrote::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sukhothai-func: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sukhothai-shift: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Their figures equal those of the sign-off runs above. The pair peaked at
44.6 GB in use (``free``, sampled every 10 s). Both state that the kit's
extra DRC rules were not run ("this is a release of over 10,000 cells") and
that density was not checked.

``make release-digest RELEASE=2.0`` then recorded the digests of the final
DEF and GDS in ``runs/release_digests.txt``, and ``make release-check
RELEASE=2.0`` held the build to them::

    release_digest: def build/sukhothai/views/sukhothai.def is release 2.0
    release_digest: gds build/sukhothai/final.gds is release 2.0

``make views-readback`` read back every view of the build and passed::

    readback abstract: pass
    readback spares: pass
    readback models func: pass
    readback netlist func: pass
    ... (shift and capture the same)
    readback gds: pass

``make check-cases`` passed on the same build at 3010cc8, whose changes
since 2dac03a are records and documents: every project check failed on each
of its 36 bad inputs with the line of the rule that the input plants, among
them the two lockup cases on r032's final database::

    lockup_no_margin: FAIL scan_clk0 to scan_clk3: slow hold -0.323 ns
    lockup_short_pulse: FAIL scan_clk0 to scan_clk3: latches open at 7.00 ns, before scan_clk3 rises at 7.50 ns
    release_digest_def: release_digest: FAIL def .../bad.def is af7bd536..., release case ...
    eco_diff_timeout: eco_diff: FAIL yosys ran past its time-out of 0.5 s

Not run
-------

The kit's extra DRC rules and the density checks, as for the earlier
releases. Run r031's sign-off
was stopped before its last checks, so it has no verdict line and no
recorded figures. Our port-skew and clock-slew readings above use OpenSTA on
the flow's own extraction and are not the sign-off's measure.
