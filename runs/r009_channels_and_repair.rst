r009: logic out of the channels, repair after global route, ECO
================================================================

Run r009 took the design from placement to a whole sign-off again with three
changes, each from a cause read in run r008.

Causes read in r008
-------------------

The worst routed path (-7.969 ns) ran through three nets of 259 to 287 fF in
slot 0's buffer unit. A ``nor2_1`` in the channel under P0 of slot 0 drove a
gate 314 um below it, past both R macros, and the wire went round the column
because no vertical layer crosses one. Global placement had put about 4,500
cells of logic that has no pin in a channel into the middle of the channels
(the soft keep-outs covered only their mouths, 80 um at each end).

The 599 Metal4 shorts of the router sat over the R macros. The SRAM views
block Metal4 only in strips, and the router ran wires between the strips
beside the macros' Metal4 supply pins.

Changes
-------

* Each channel is a soft keep-out over its whole length and, during global
  placement, a region that admits only the ties and enable gates of the SRAMs
  facing it (R19 in the review table).
* A Metal4 routing obstruction covers every SRAM (R20).
* Routing is two stages: global route and repair of slew, capacitance, setup
  and hold on its parasitics, then a second full global route, antenna repair
  and detailed route. The final stage is a metal ECO on the extracted
  parasitics, with extraction in a session of its own.

Results
-------

==================================== ====================== ======================
Figure                               r008                   r009
==================================== ====================== ======================
Cells in channels after placement    6,366                  3,261, of them 2,600
                                                            SRAM ties and 540
                                                            repair buffers
Global-route overflow                1,907                  0
Setup / hold at global route         -4.059 / -1.359 ns     -0.580 / -0.191 ns
  after repair on those parasitics   (no repair)            -0.054 / -0.106 ns
Router markers per round             41,779 ... 716         34,791, 12,702, 11,026, 357, 12, 6, 6, 0
Antenna nets after detailed route    602                    85 (570 before the
                                                            three repair rounds)
Extracted setup / hold, flow SDC     -6.659 / -0.751 ns     -0.726 / -0.517 ns
  after the ECO                      --                     -0.071 / -0.254 ns
==================================== ====================== ======================

The ECO (``flow/final.tcl``) buffered 129 nets, resized 7 cells and added 301
hold buffers, then routed 1,698 nets again (8,119 markers down to 0 in five
rounds), put 261 diodes on 131 nets over the antenna ratio and routed once
more (5,058 to 0 in five rounds). Its first attempt stopped in detailed routing with
DRT-1010 (non-orthogonal wire) on nets at SRAM and port pins:
``extract_parasitics`` had rewritten the wires in the same session. Since
then every extraction runs in a session that writes nothing back.

Sign-off
--------

``make signoff`` ran on the kept build at commit ee0610e, both power
variants in parallel.

Both variants ended ``SIGNOFF FAIL ... 22 passed; failed: routing, drc,
lvs; open: antenna, slack, clocks, electrical, record``. Routing, DRC and LVS
failed only because their pending rows from r008 had nothing left under them:
the router's markers, the kit's DRC (main rules) and LVS were clean. The open
items::

  slack       func setup -0.901 ns slow, 24 endpoints (rd_valid of slot 3 to
              the crossbar slice); func hold -0.174 / -0.224 / -0.237 ns
              (slow, typical, fast), 3 / 8 / 15 endpoints, crossbar root to
              slice 0; shift and capture met at every corner
  electrical  slew over on 47 pins (worst 4.3 ns on a net in slot 3's buffer
              unit), capacitance over on 154 pins, slow corner
  antenna     13 nets (worst ratio 357.9 on Metal3, limit 200)
  clocks      port skew clk_core 0.524 ns (limit 0.5, usb_in_data registers),
              scan_clk1 0.727 ns (limit 0.6); clock-pin slew 253 ps at
              typical on 4 pins of reg_port (limit 150)
  record      no row in runs/signoff.csv

Power 95.7 mW (func) and 86.8 mW (shift); static drop 0.525% and 0.413%
(limit 1.6%).

The project checks on the final database, run by hand on the kept build
because the sign-off's failing exit ended the ``make signoff`` recipe before
them (fixed since)::

  utilization 53.1%, die 2931.36 x 1954.26 um   check_floorplan: FAIL (bar 53.0%)
  scan_clk0 22.6%, scan_clk1 25.4%, scan_clk2 25.2%, scan_clk3 26.7%   flop_share: pass
  crossing_list: pass        tm2_spacing: pass (closest pair 6.00 um)
  shift_sim: pass, 16 chains, 2581 shift cycles
  hold buffers 2444, 39905.9 um2, 3.07% of 1298722.1 um2   hold_share: pass
  four_state: pass           ir_points: pass

The floorplan check holds the final utilization to the 52% target plus one
point, and the ECO's 301 hold buffers and the repair buffers took it to 53.1%.

What r009 leaves, and why:

* Every net that the ECO routed again was repaired with no parasitics
  (EST-0027), so a few long reroutes broke slew, capacitance and setup. The
  ECO now runs a second round on the first round's extraction.
* Port skew and clock slew. The four clk_core group trees, balanced by the
  tree builder on placement parasitics to within 0.05 ns, reached their
  registers between 3.15 and 4.00 ns after routing. The tree builder had put
  213 clock cells, and one clock mux, inside the columns' channels, whose
  wires then went round the columns. The clock stage now moves them beside
  the column and balances the group trees of each functional clock ahead of
  their muxes (run r010).
