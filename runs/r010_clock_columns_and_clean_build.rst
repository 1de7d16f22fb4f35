r010 and r011: clock cells out of the columns, clean build, two ECO rounds
==========================================================================

Run r010 is ``make signoff`` in a fresh clone of commit 0ed471a with an empty
build folder, the first time the whole target ran from a clean checkout. It
was stopped once by mistake during the clock balance stage and started again
with the same command, which went on from that stage. Run r011 takes r010's
routed database through the ECO again after one change to the ECO (commit
991ceb6) and through the sign-off.

Clock trees
-----------

Run r009 had left port skew on clk_core and scan_clk1. After routing, its
four clk_core group trees reached their registers between 3.15 and 4.00 ns at
the slow corner, while the tree builder had balanced them on placement
parasitics to 3.52 to 3.57 ns. The tree builder had put 213 clock cells and
the mux of core group 1 into the channels of the SRAM columns, and their wires
went round the columns, which the estimate does not see. A first attempt to
balance the trees on global-route parasitics instead was dropped: those gave
3.36 to 4.06 ns for the same trees, no closer to the routed figures.

The clock stage now moves every mux and tree cell that lies in a column
beside it (213 cells), and the balance stage, after matching link to core
under the scan clocks, puts buffers ahead of the functional input of the
earlier groups' muxes::

  func, core: group means 4.082 4.048 4.068 4.053 ns, buffers 4 0 4 4
  func, link: group means 3.425 3.407 3.429 3.446 ns, buffers 6 2 2 0

On r010's routed database, before the ECO, the registers on port paths lay
within 0.45 ns of their mean on clk_core, 0.39 ns on clk_link and 0.55 ns on
the scan clocks (limits 0.5, 0.5 and 0.6), from a script of our own that is
not committed; the sign-off's figures follow below.

Routing and ECO rounds (r010)
-----------------------------

===================================== ==================== ====================
Figure                                r009                 r010
===================================== ==================== ====================
Setup after the tree (placement)      +0.060 ns            -0.088 ns
Global-route overflow                 0                    0
Setup at global route, after repair   -0.054 ns            -0.224 ns
Router markers, first to last round   34,791 to 0 in 8     34,902 to 0 in 6
Extracted setup / hold, flow SDC      -0.726 / -0.517 ns   -0.807 / -0.264 ns
After ECO round 1                     -0.071 / -0.254 ns   +0.151 / -0.202 ns
After ECO round 2                     --                   -1.335 / -0.042 ns
===================================== ==================== ====================

The second round made setup worse. Its ``repair_design`` fixed a fanout
miss on the scan_en tree with a ``sg13g2_buf_1``, since a net that the round
creates has no parasitics (EST-0027), and after routing that buffer drove
0.453 pF with a 2.86 ns slew::

  8    0.453    2.855    1.930   21.336 ^ fanout21840/X (sg13g2_buf_1)
  8    0.217    0.702    1.533   22.869 ^ place17456/X (sg13g2_buf_2)
  -1.335 scan_en -> u_xbar/u_slice0/slice_rsp_data[23]$_DFF_PN0_/SCE

The ECO now keeps buf_1 and buf_2 for hold repair only (r011).

Sign-off (r010)
---------------

Both variants ended ``SIGNOFF OPEN ... 25 passed; open: antenna, slack,
clocks, electrical``, so every failing check stood on the pending list.
Routing, DRC (main rules) and LVS passed::

  slack       capture setup -1.721 ns slow (990 endpoints, scan_en, above);
              func setup -0.413 ns slow (24 endpoints, bot_engine state to
              E0 A_DIN); func hold -0.048 ns fast (3 endpoints, crossbar
              root to slice 0); shift met
  clocks      port skew clk_core 0.260 ns (r009 0.524), clk_link 0.092 ns,
              scan_clk0 to 3 0.373 / 0.722 / 0.284 / 0.566 ns (limit 0.6;
              scan_clk1 fails on 2 of 2,421 registers, the slice 1 read
              data); clock-pin slew 295 ps on 7 pins at typical (limit 150)
  electrical  slew over on 75 pins (worst 3.68 ns), capacitance over on 154
  antenna     5 nets, tied BM pins of slot 2's R (worst ratio 534)

Power 96.2 mW (func) and 87.2 mW (shift), static drop 0.461% and 0.397%.
``runs/signoff.csv`` holds the recorded figures of both variants.

The project checks (``make -k check-final ir-points``, run by hand in the
same clone after the recipe stopped on ``tail -3``)::

  utilization 53.3%, die 2931.36 x 1954.26 um   check_floorplan: FAIL (bar 53.0%)
  scan_clk0 22.6%, scan_clk1 25.4%, scan_clk2 25.2%, scan_clk3 26.7%   flop_share: pass
  crossing_list: pass        tm2_spacing: pass (closest pair 6.00 um)
  shift_sim: pass, 16 chains, 2581 shift cycles
  hold buffers 2598, 42409.8 um2, 3.24% of 1307242.5 um2   hold_share: pass
  four_state: pass
  ir_points: pass, at most 0.339% at the four farthest points (func, VSS)

ECO with weak buffers banned (r011)
-----------------------------------

Run r011 redid both ECO rounds on r010's routed database in a separate build
folder, with buf_1 and buf_2 kept out of the slew, fanout and setup repair
(commit 991ceb6). The first round ended at +0.041 / -0.194 ns and the second
at -1.780 / -0.015 ns (flow SDC, extracted), again on scan_en: the fanout
repair now chose a ``sg13g2_dlygate4sd3_1``, which drove 0.433 pF with a
2.72 ns slew. The sign-off was not run on it, and the change was taken back
(fdd7d91), so the flow is that of r010. The cause stays open: a round's
repair sees no wire on the nets that it creates.
