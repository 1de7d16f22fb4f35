Run r028: the release 2.0 run
=============================

Run r028 is the closing run of release 2.0. ``make signoff`` ran once, with no
stop and no change, in a fresh clone of 86c52ce with an empty build folder (a
link to a new folder under ``/var/cache``). It started at 05:37 and ended with
exit status 2 at 08:46, 3 h 9 min, since the sign-off failed one
check. It built the gated design with its
spares to the final database, views and GDS, synthesised release 1.1's RTL
(1fec0ee's sources) for the equivalence check, ran the sign-off in both
power workloads, and ran the project checks on its netlist and layout. The
sign-off failed on the port skew of the scan clocks, so release 2.0 is not
signed off. The
routed design is in ``runs/r028_route.png`` and is the README picture.

============================================== =====
Stage (end time)
============================================== =====
synthesis, floorplan and placement             05:44
clock tree                                     06:04
global and detailed routing, extraction        06:44
first ECO round                                07:09
second ECO round                               07:26
third ECO round (nothing left to repair)       07:31
views and GDS                                  07:42
release 1.1 synthesis for the equivalence      07:43
sign-off, both workloads                       08:37
equivalence with release 1.1, project checks   08:46
============================================== =====

Placement put the 65 spare clusters on their grid (7 in slot 0, 12 in slot 1,
9 in slot 2, 17 in slot 3, 6 in the engine band, 4 in the USB paths, 5 in the
crossbar and 5 at top level), and the clock stage built the gated subtrees as
in run r026::

   gated subtrees: 136 gates, 852 leaves, 12367.0 um2 for 4535 pins, 43 gates with a leaf over 100 um
   gate clock taps: 132 of 136 gates, gated flops late by 0.180 ns on average, 0.649 ns before

ECO rounds
----------

The routed database has run r027's figures exactly, and r026's to within
18 ps of TNS. The
rounds, at the flow's own extraction (ns, slow corner for setup and fast for
hold, and pin counts), against run r026's, which repaired setup with no
margin:

============ ========= ========= ======== ============== ===== ===== ====== ======== =======
Database     Setup WNS Setup TNS Hold WNS Hold endpoints Slew  Cap   Fanout Antennas Markers
============ ========= ========= ======== ============== ===== ===== ====== ======== =======
routed       -1.071    -11.251   -0.193   11             38    104   8      89       0
round 1      -0.462    -0.726    -0.017   3              2     28    16     0        0
round 2      +0.064    0         +0.013   0              0     0     5      0        0
final        +0.064    0         +0.013   0              0     0     5      0        0
r026 final   -0.021    -0.021    +0.021   0              0     0     4      0        0
============ ========= ========= ======== ============== ===== ===== ====== ======== =======

With the margin of 0.05 ns (e290b8c), the first round's setup repair took its
39 endpoints from -1.059 to +0.062 ns on global-route estimates, and the
second round closed setup with 64 ps to spare once routed. The third round
found nothing to repair and only placed fill. Antenna repair in the first
round took four of its six rounds (115, 9, 1, 1 and 0 nets), which is what
stopped run r027 at three. The second round put three delay cells at routed
hold misses and relieved 177 loaded drivers (99 sized up, 78 buffered)::

   ECO: 3 delay cells on routed hold misses
   ECO: 177 drivers within the capacitance margin, 99 sized up, 78 buffered
   ECO: 913 nets routed again, 2 of them for changed pins alone

Sign-off
--------

Both sign-off runs failed on one check, the clock check, and passed every
other (27 of 28 checks that applied, in each workload)::

    FAIL  clocks       28 of 36 items passed, 2196 s
      fail port_skew/shift/slow_1p08V_125C/scan_clk0: 1.208 ns (at most 0.6), u_slot0/u_buffer/lk_cmd_lba[25]$_DFF_PN0_/CLK at 4.093, mean 2.886; 56 of 2136 port registers over
      fail port_skew/shift/slow_1p08V_125C/scan_clk2: 0.88479 ns (at most 0.6), u_slot2/u_buffer/lk_cmd_lba[16]$_DFF_PN0_/CLK at 3.634, mean 2.749; 56 of 2435 port registers over
      fail port_skew/shift/slow_1p08V_125C/scan_clk3: 0.72502 ns (at most 0.6), u_slot3/u_buffer/lk_cmd_lba[6]$_DFF_PN0_/CLK at 3.502, mean 2.777; 56 of 2593 port registers over
      fail port_skew/shift/typ_1p20V_25C/scan_clk0: 0.70774 ns (at most 0.6), ...
      (the same four in capture mode)
    SIGNOFF FAIL sukhothai-func (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL sukhothai-shift (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... power_mw=74.05 period_ns=8 setup_slack_ns=0.064187 hold_slack_ns=0.01324 ...

The 56 flops in each failing group are those behind the link_cmd clock gate
of a slot buffer (``lk_cmd_lba`` and the other link-side command words). In
shift and capture mode they count among the port registers (2,136 of
scan_clk0's 2,585 flops do in shift). In func mode clk_link's port skew
passes; whether they are port registers there was not looked up. The clock
stage had already measured these subtrees as the latest of all::

   u_slot0/u_buffer/u_link_cmd_gate/u_cell: flops 1.329 ns late, 1.319 ns before the taps
   u_slot2/u_buffer/u_link_cmd_gate/u_cell: flops 1.019 ns late, 1.130 ns before the taps
   u_slot3/u_buffer/u_link_cmd_gate/u_cell: flops 0.769 ns late, 0.863 ns before the taps
   u_slot1/u_buffer/u_link_cmd_gate/u_cell: flops 0.572 ns late, 0.900 ns before the taps

The first three are the latest of all 136 gates after the taps, which moved
them by -0.010, +0.111 and +0.094 ns. The next latest, slot 0's
link_settings gate at 0.688 ns by the clock stage's measure, did not show in
the check. Run r026's clock stage printed the same summary lines, so it
had these subtrees too. Only its slack and power checks were run, so the
clock check did not see them. The miss stands in ``signoff/pending`` as
``sukhothai:clocks``. This is the first attempt at the target. A fix
belongs in the clock stage, where these gates' subtrees need a tap that
actually brings them forward, or a split of their leaves, and it needs a
new closing run.

The final netlist is also proved equal to the synthesis of release 1.1's
RTL::

    PASS  equiv        6 of 6 items passed, 77 s

The project checks on the final design (``make check-final``, then ``make
ir-points ir-summary``) passed::

    check_floorplan: pass
    flop_share: pass                      (22.6 / 25.4 / 25.2 / 26.8% of 11,432 flops)
    crossing_list: pass
    tm2_spacing: pass
    spare_check: 65 clusters, 1040 cells, 12738.9 um2 of spares (1.00% of the logic's 65512 cells and 1268584.9 um2)
    spare_check: worst distance: clkload18 is 249.7 um from the nearest spare cluster (spare3), reach 425 um
    spare_check: pass
    shift_sim: pass, 16 chains, 2638 shift cycles
    standard cells 1281323.8 um2, hold buffers 3396, 55400.9 um2, 4.32%
    hold_share: pass
    four_state: pass, 1000 core cycles after reset, no unknown control output, usb_out_ready high from cycle 262
    lockup latches: 561                   (worst hop scan_clk0 to scan_clk3, +1.282 ns slow, +1.377 ns fast)
    ir_points: pass
    ir_summary: wrote build/sukhothai/views/ir_summary.txt

Static drop is 0.398% on VSS at 74.1 mW and 0.380% at 80.8 mW in shift, 25%
and 24% of the block's limit.

Before and after
----------------

Release 1.1's figures are those of run r024 and, by group, run r025.

====================================== ================= =================
Figure                                 Release 1.1       Release 2.0 (r028)
====================================== ================= =================
READ(10) workload power                88.654 mW         74.050 mW (-16.5%)
  clock network                        31.936 mW         27.582 mW
  registers                            46.110 mW         35.959 mW
  combinational logic                  4.045 mW          3.945 mW
  SRAM macros                          6.542 mW          6.544 mW
  leakage                              0.021 mW          0.020 mW
random-fill shift power                83.838 mW         80.807 mW (-3.6%)
flops behind a clock gate              2,080 of 11,367   4,535 of 11,432
cells in synthesis (buffers aside)     49,075            48,209
spare cells                            none              1,040 in 65 clusters
placed cells (sign-off)                66,022            66,552
standard-cell area                     1,285,481 um2     1,281,324 um2
spare cell area                        none              12,739 um2 (1.00%)
utilization                            52.90%            52.83%
die                                    2931.36 x 1954.26 2931.36 x 1954.26
func setup, slow                       +0.047 ns         +0.064 ns
hold, worst (func, fast)               +0.050 ns         +0.013 ns
port skew, worst                       0.518 ns          1.208 ns (over 0.6)
clock-pin slew, typical                93.6 ps           138.3 ps
hold buffers                           2.52% (1,987)     4.32% (3,396)
IR drop, READ(10)                      0.470%            0.397%
IR drop, shift                         0.386%            0.380%
bench (cycles, NAK, ready)             27,517 / 6 / 1    27,517 / 6 / 1
coverage, lines and branches           98.1 / 96.4%      98.1 / 96.6%
mutants caught                         28/30, 19/20      27/30, 18/20
====================================== ================= =================

Power by group is the sign-off's per-instance power over the cell map of
``make gating-report`` on the final database (``scripts/power_breakdown.py``),
as in run r025. By clock, clk_core draws 50.220 mW and clk_link 22.798 mW
(release 1.1: 61.649 and 25.969 mW). The gating report gives::

    clk_core: 2279 of 6197 flops behind a clock gate (36.8%)
    clk_link: 2256 of 5235 flops behind a clock gate (43.1%)
    gated share: 4535 of 11432 flops behind a clock gate (39.7%)

After the run
-------------

``make views-readback`` read back the abstract, the nine timing models, the
netlist with each mode's SDC and a SPEF, the spare map against the final
database and the GDS. Its first pass failed on the spare map alone: its
reader took no cluster of the region ``top``, which the map and the
integration notes both use, so it stopped on the five top-level clusters::

    readback: FAIL, spare_map.txt: unread line 'spare34    935.64  1938.67 top      3     clk_core spare34_a21o_0=...

The reader now takes that region, and the second pass passed every view::

    readback abstract: pass
    readback spares: pass
    readback models func: pass
    readback netlist func: pass
    ... (shift and capture the same)

Not run
-------

The release runs (``--release``) and ``make release-digest RELEASE=2.0``,
since release 2.0 is not signed off. The kit's extra DRC rules and the
density checks, as for the earlier releases. ``make check-cases`` was not run
on this build.
