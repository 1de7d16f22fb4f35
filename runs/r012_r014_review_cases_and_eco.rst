r012 to r014: ECO on wires, review cases R21 to R24, and a clean build
=====================================================================

Run r012 takes r010's routed database through one round of the rewritten ECO.
Run r013 is ``make signoff`` in a fresh clone of f9cee5d, stopped after
placement. Run r014 is ``make signoff`` in a fresh clone of 9e05231 with an
empty build folder, with the RTL changes of review cases R21 and R24, the scan
clocks at their minimum high time (R23), the new ECO and the SRAM ties at
their pins.

ECO rounds that see wires (r012)
--------------------------------

In r010 the second ECO round repaired nets that it had just created with no
parasitics at all (EST-0027), and rebuilt part of the scan_en tree with a
``sg13g2_buf_1`` that then drove 0.45 pF. Slew and capacitance misses also
survived every round: a ``nand3_1`` in the channel of slot 3 drove a flop in
the channel of slot 2, 480 um below it, and its wire ran round the east
column (1,400 um in the global route). Global routing had estimated it under
the slew limit, the extraction put it at 3.28 ns against 2.51.

Each round now starts from global-route estimates for every net and reads
the extraction over them. Routed nets are then judged on their extraction,
and a net that repair creates or changes is estimated again from its
incremental global route, so no repair decision is taken on a net without
wires. Repair meets slew and load limits with 20% margin, after global routing
as well. The nets of the scan_en tree are set dont_touch during repair, so
that its buffers may be resized but the tree is not rebuilt. The delay cells
for hold misses that repair leaves now get names of their own: without them,
``insert_buffer`` crashed in its first use (signal 11 in
``makeNewInstName``). One round on r010's routed database (r012)::

  repair_design: 107 slew, 8 fanout and 265 capacitance violations (20% margin),
                 175 buffers in 309 nets, no EST-0027 warning
  repair_timing: 5 setup endpoints, -0.528 to +0.179 ns; hold -0.391 to -0.052 ns
  ECO: 1 delay cells on hold misses left by repair
  ECO: 2245 nets routed again

===================================== ==================== ====================
Extracted, flow SDC                   r010 round 1         r012 round 1
===================================== ==================== ====================
Setup WNS / TNS                       +0.151 / 0 ns        +0.165 / 0 ns
Hold WNS                              -0.202 ns            -0.056 ns (10 endpoints)
Slew pins over                        about 20, to 3.31 ns 1 (an SRAM pin, 0.63 ns of 0.60)
Capacitance pins over                 not counted          18
===================================== ==================== ====================

Every extraction now writes these figures, and ``flow/eco_compare.tcl``
fails a round that makes setup WNS or TNS, hold WNS, the hold endpoint count
or the slew or capacitance count worse. It was seen to fail on r010's second
round (``tests/cases/eco_round_*.figures``).

Crossing clears in the test modes (r013)
----------------------------------------

The first version of the crossing clears of R21 passed the reset pins
straight to the clears in the test modes, as the reset synchronizers do. The
clears reach about 2,700 data pins, and the tester's reset pins have the
4.5 ns capture window of every tester input. At placement in r013::

  capture  scan_clk0    WNS -2.144 TNS -570.280 failing endpoints 814 of 8162
  582 rst_core_n -> D
  287 rst_link_n -> D

Placement repair also strung 25 ``rebuffer`` cells on one of those paths. The
synchronizers of the clears are scan flops, so the bypass served no test
purpose and was taken out (9e05231). The run was stopped in the clock balance
stage and started again as r014. At r014's placement::

  func     clk_core     WNS 0.102 TNS 0.000 failing endpoints 0 of 13228
  capture  scan_clk0    WNS 0.782   scan_clk1 0.189   scan_clk2 0.232   scan_clk3 0.153

Lockup latches at the minimum high time
---------------------------------------

With every scan clock falling 9 ns after it rises, ``flow/lockup_report.tcl``
on r010's final layout gives these worst hops (capture mode)::

  slow  scan_clk0 to scan_clk3   hold   1.060 ns  u_xbar/u_slice0/u_hop_up/... -> u_xbar/land_cfg_rdata[15]
  fast  scan_clk0 to scan_clk3   hold   1.214 ns
  slow  scan_clk1 to scan_clk3   hold   3.672 ns
  slow  scan_clk0 to scan_clk2   hold   3.971 ns

The hop from group 0 to group 3 has 1.5 ns less the difference between the
two trees, here about 0.45 ns.

Where the hold buffers and the long clock wires come from
---------------------------------------------------------

These readings of r010's final database are for the next runs; no fix in
r014 rests on them.

Of r010's 1,489 buffers named by hold repair, most serve paths inside a
slot's buffer unit (531 into data pins), shift paths into scan inputs (about
400) and link-to-core paths of a slot (142). In capture mode the core and
link trees of one group reach their flops at different times after routing
(mean clock arrival less the group's offset, slow corner)::

  group   0       1       2       3
  core    2.864   3.084   2.816   2.940 ns
  link    2.795   3.090   2.996   3.288 ns

so the crossing paths of groups 2 and 3 need 0.18 to 0.35 ns of hold delay
that balanced trees would not. The clock stage moves tree cells out of the
SRAM columns, which leaves 148 clock nets with a load more than 300 um from
its driver, up to 1,661 um. Two of them carry the clock-pin slew misses of
r010 (``clknet_6_7_0_clk_core_g[1]``, 4 loads over 731 um, 353 ps at the
slow corner on ``u_xbar/u_slice1/cmd_code[2]``) and one the late port
register of scan_clk1 (``clknet_6_6_0_clk_core_g[1]``, 6 loads over
796 x 1028 um, ahead of the leaf that clocks ``slice_rd_data[15]``).

Mistakes in this session
------------------------

While r012's ECO ran, a ``make lockup-report`` with ``BUILD`` set to r010's
kept build folder rebuilt that folder's synthesis, floorplan, placement and
the first two clock stages from the new RTL and flow before it was stopped.
r010's routed, ECO and final databases, its SPEF files and its sign-off
folders were not touched, and every r010 figure in this record comes from
them, but its netlist and early databases are now those of the new RTL.

Clean build (r014)
------------------

Run r014 is ``make signoff`` in a fresh clone of 9e05231 with an empty build
folder. Its second ECO round stopped on an error of the resizer::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
  'u_slot1/u_link/u_packet_tx/_2731_/Y' and net 'u_slot1/u_link/u_packet_tx/_0933_'
  at grid (1278000, 219600): found route to 2 pins, expected 3

The net is driven by a ``nand2_1`` and feeds three ``fanout`` buffers that
repair had added; no antenna diode is on it, although the commit message of
c1c3e47 says so, and why the incremental route missed one buffer was not
found. The second round now estimates the nets it changes from placement
(c1c3e47), and the first keeps the global-route estimates. The same
command then went on in the same clone at c1c3e47: the stages up to the
routed database and its extraction had unchanged inputs and were kept, and
both ECO rounds, the views and the sign-off ran again.

===================================== ==================== ====================
Figure                                r010                 r014
===================================== ==================== ====================
Cells in synthesis                    46,726               49,398
Setup at placement (func, clk_core)   --                   +0.102 ns
Setup after the tree, flow SDC        -0.088 ns            -0.429 ns
Global-route overflow                 0                    0
Setup at global route, after repair   -0.224 ns            -0.238 ns
Router markers, first to last round   34,902 to 0 in 6     36,020 to 0 in 5
Extracted setup / hold, flow SDC      -0.807 / -0.264 ns   -0.549 / -0.134 ns
After ECO round 1                     +0.151 / -0.202 ns   +0.051 / -0.081 ns
After ECO round 2                     -1.335 / -0.042 ns   +0.061 / -0.080 ns
Slew / capacitance pins, round 2      about 20 / --        1 / 0
===================================== ==================== ====================

The figures that each extraction wrote, and the comparison of each round::

  round        setup WNS  TNS     hold WNS  hold ends  slew  cap  fanout
  5_route      -0.549     -2.768  -0.134    43         7     52   14
  6_1_eco      +0.051      0.000  -0.081     2         5     17   15
  6_final      +0.061      0.000  -0.080     2         1      0    5
  ECO round 6_1_eco: no figure worse
  ECO round 6_final: no figure worse

The two hold endpoints left are both B_DIN[25] of slot 2's payload buffers,
fed by one register at the slow corner (-0.080 and -0.058 ns). Hold repair
added one buffer and stopped, and the delay-cell fallback skipped them because
their setup slack was under the 1.0 ns that it asks for.

Sign-off (r014)
---------------

Both variants ended ``SIGNOFF OPEN ... 25 passed; open: antenna, slack,
clocks, electrical``. Routing, DRC (main rules), LVS, crossings, gate
simulation, equivalence, coverage (98.0% lines, 96.3% branches) and mutants
(28 of 30, 19 of 20) passed::

  slack       func setup -0.435 ns slow (17 endpoints, engine state to E0
              A_DIN); func hold -0.037 / -0.034 / -0.017 ns slow / typical /
              fast (2 endpoints, slot 2 b_wdata[25] to P0 and P1 B_DIN[25]);
              capture and shift met at every corner
  clocks      port skew met everywhere (slow: clk_core 0.123, clk_link 0.144,
              scan_clk0 to 3 0.335 / 0.453 / 0.321 / 0.343 ns); clock-pin
              slew 334 ps at typical on 14 of 11,928 pins (limit 150)
  electrical  slew over on 1 pin (slot 3 R A_ADDR[0], 0.837 ns of 0.595),
              capacitance over on 13 (worst 332.6 fF of 300), slow corner
  antenna     3 nets on Metal3 (ratios 235, 287 and 309)

Power 95.2 mW (func) and 86.6 mW (shift), static drop 0.490% and 0.406%.

The ECO read +0.061 ns of setup on this database and the sign-off -0.435 ns.
The sign-off takes the slow corner at 1.12 times the nominal capacitance and
the fast corner at 0.88 (the capacitance unit of its SPEF files), while the
flow read one nominal extraction for every corner. On the path to E0 the
driver ``_3787_`` (o21ai_1) sees 134 fF in the flow and 150 fF in the
sign-off, and the path is 0.71 ns longer there. The flow's extraction now
writes a copy per corner with the same unit (fd0b9bc); on r014's final
database it gives -0.435 ns (TNS -3.698), hold -0.037 ns on 2 endpoints, one
slew and 13 capacitance pins, the sign-off's own figures. No run has repaired
on it yet.

The project checks (``make -k check-final ir-points ir-summary`` in the
recipe)::

  utilization 53.5%, die 2931.36 x 1954.26 um   check_floorplan: FAIL (bar 53.0%)
  scan_clk0 22.7%, scan_clk1 25.4%, scan_clk2 25.3%, scan_clk3 26.7%   flop_share: pass
  crossing_list: pass        tm2_spacing: pass
  shift_sim: pass, 16 chains, 2608 shift cycles
  standard cells 1321554.5 um2, hold buffers 1850, 30209.8 um2, 2.29%   hold_share: pass
  four_state: pass
  slow  scan_clk0 to scan_clk3   hold   1.116 ns (lockup report, nominal extraction)
  ir_points: pass, at most 0.335% at the four farthest points (func, VSS)

After the recipe, ``make check-cases`` and ``make views-readback`` ran in the
same clone at c1c3e47, without redoing a stage: every project check failed on
its bad input (13 cases), and every view read back (the abstract, the nine
timing models, the netlist with each mode's SDC and the three SPEF files, and
the GDS in KLayout with the die as its bounding box). Not run: the kit's
extra DRC rules and density, as in every run.
