Runs
====

Every run that decided something, newest last. Timing is setup slack at the
slow corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty;
before the clock tree the clocks are ideal and the parasitics are estimated
from placement. Hold, overflow and DRC columns stay empty until the clock tree
and routing exist. Area is standard-cell area after the stage, without the
14 SRAMs (1,689,245 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS clk_core / clk_link (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2), utilization
   * - r001
     - 5bb2d91
     - synthesis, DESKEW_DEPTH 8
     - 49,440
     - --
     - --
     - --
     - --
     - --
     - 947,857 (synthesis)
   * - r002
     - 5bb2d91
     - placement, func only
     - 60,528 placed
     - +0.369 / +3.525
     - 0
     - --
     - --
     - --
     - 1,156,880, 50.0%
   * - r003
     - f6fb2f9
     - synthesis, DESKEW_DEPTH 4
     - 46,210
     - --
     - --
     - --
     - --
     - --
     - 894,474 (synthesis)
   * - r004
     - f6fb2f9
     - placement, all modes
     - 56,852 placed
     - +0.646 / +3.533; capture -142.3; recovery in test modes -3.202
     - 0 (func), -1.26e6 (capture)
     - --
     - --
     - --
     - 1,094,829, 50.1%
   * - r005
     - 31cd615
     - placement, all modes
     - 60,238 placed
     - +0.003 / +2.525; shift and capture met (worst +0.114, recovery)
     - 0
     - --
     - --
     - --
     - 1,137,270, 50.9%

   * - r006
     - 480ab79
     - clock tree, repair, global route
     - 65,629 nets routed
     - -0.361 / +1.967 (placement parasitics, after the tree)
     - -1.354 (func)
     - met, 78 hold buffers
     - 55,004
     - --
     - 78 hold buffers, 1.1% of the area
   * - r007
     - bb7ec38
     - clock tree, repair, global route
     - --
     - -0.103 / +2.343 (placement parasitics, after the tree)
     - -0.911 (func)
     - met, 427 hold buffers
     - 10,727 (ten rounds)
     - --
     - --

   * - r008
     - e16f7af
     - routed, GDS, whole sign-off (no ECO)
     - 65,278 placed
     - func setup -7.969, all clocks (signoff, slow); after the tree -0.060 / +2.100 (placement parasitics)
     - -510.7 (func setup, slow)
     - -0.804 slow, -0.466 fast (func)
     - 1,907 (ten rounds)
     - 716 router markers; DRC 77; LVS 2 shorts
     - 1,276,541, 52.7%

   * - r009
     - ee0610e
     - routed, ECO, GDS, whole sign-off in both variants
     - 67,228 placed
     - func setup -0.901 (signoff, slow); after the ECO -0.071 (flow SDC, extracted)
     - -4.88 (func setup, slow)
     - -0.174 slow, -0.237 fast (func); shift and capture met
     - 0
     - 0 router markers; DRC 0; LVS clean
     - 1,298,700, 53.1%
   * - r010
     - 0ed471a
     - ``make signoff`` from a clean checkout: GDS, both variants, project checks
     - 50,940 in synthesis
     - func setup -0.413 (signoff, slow); capture -1.721 (scan_en)
     - -4.67 (func setup), -595.9 (capture setup)
     - met slow, -0.048 fast (func); shift met
     - 0
     - 0 router markers; DRC 0; LVS clean
     - 1,307,243, 53.3%
   * - r011
     - 991ceb6
     - both ECO rounds again on r010's routed database, no sign-off
     - --
     - -1.780 after round 2 (flow SDC, extracted; +0.041 after round 1)
     - --
     - -0.015 (flow SDC, extracted)
     - --
     - --
     - --
   * - r012
     - 0d1d292
     - one round of the rewritten ECO on r010's routed database, no sign-off
     - --
     - +0.165 after the round (flow SDC, extracted)
     - 0
     - -0.056 (10 endpoints)
     - --
     - --
     - --
   * - r013
     - f9cee5d
     - ``make signoff`` from a clean checkout, stopped in the clock balance stage
     - 49,398 in synthesis
     - capture -2.144 at placement (814 endpoints, reset pins through the crossing clears)
     - -570.3 (capture, scan_clk0)
     - --
     - --
     - --
     - --
   * - r014
     - c1c3e47
     - ``make signoff`` from a clean checkout: GDS, both variants, project checks
     - 53,756 in the sign-off (49,398 in synthesis)
     - func setup -0.435 (signoff, slow); capture and shift met
     - -3.70 (func setup)
     - -0.037 slow, -0.017 fast (func, 2 endpoints); shift and capture met
     - 0
     - 0 router markers; DRC 0; LVS clean
     - 1,321,555, 53.5%
   * - r015
     - b7984cb, ECO at 73922a8
     - ``make signoff`` from a clean checkout: GDS, both variants, project checks
     - 49,398 in synthesis
     - func setup met at every corner (+0.078 in the flow); capture and shift met
     - 0
     - met in every mode and corner
     - 0
     - 0 router markers; DRC 0; LVS clean
     - 1,284,481, 52.9%
   * - r016
     - 6e55604
     - one ECO round on r014's routed database, beside r015
     - --
     - setup +0.085 on ECO estimates
     - --
     - 1 delay cell; a second round crashed on stale paths
     - --
     - 12 shorts on one net, cleared by routing it again
     - --
   * - r017
     - 73922a8
     - a fourth ECO round on r015's final database, capacitance margin 35%
     - --
     - +0.119 (flow, slow)
     - 0
     - +0.014 (flow)
     - --
     - --
     - capacitance pins 9 to 5
   * - r018
     - cbd2dc5
     - a fifth ECO round on r017's database, diodes of rerouted nets taken off
     - --
     - +0.118 (flow, slow)
     - 0
     - +0.050 (flow)
     - --
     - 0 markers, 0 antenna nets
     - capacitance pins 5 to 4
   * - r019
     - 3311518, ECO at 4250bb7
     - ``make signoff`` from a clean checkout, ECO with loaded drivers relieved from the extraction
     - 49,398 in synthesis
     - ECO round 2 of 3: +0.029 (flow, slow); stopped on 9 slew pins
     - 0.000
     - +0.013 (flow)
     - 0
     - --
     - capacitance pins 30 to 2
   * - r020
     - 3311518
     - one ECO round on r015's final database, drivers sized after repair
     - --
     - +0.083 (flow, slow)
     - 0
     - +0.038 (flow)
     - --
     - --
     - capacitance pins 9 to 4
   * - r021
     - 4250bb7, buf_1 kept out
     - ECO rounds 2 and 3 again on r019's first-round database
     - --
     - +0.047 (flow, slow)
     - 0
     - +0.038 (flow)
     - --
     - 0 markers, 0 antenna nets
     - capacitance pins 30 to 2 to 0, slew 0; sign-off electrical alone: all items met
   * - r022
     - 5e98f75, ECO and later at 6522a4e
     - ``make signoff`` from a clean checkout: GDS, views, both variants SIGNOFF PASS, project checks; release runs
     - 49,398 in synthesis
     - +0.047 (sign-off, slow); capture and shift met
     - 0
     - +0.038 (sign-off, fast); met in every mode and corner
     - 0
     - 0 router markers; DRC 0; LVS clean; 0 capacitance, slew or fanout pins
     - 1,283,603, 52.87%
   * - r023
     - 685dce0 and the commits after it (a development run, scripts changed between stages)
     - release 1.0 rebuilt to its final database; release 1.1 ECO to its final database, views and a partial sign-off
     - 49,317 in synthesis (1.0), 49,075 (1.1 copy); ECO +435 logic cells, +58 repair buffers, +1 diode, -297 cells
     - +0.047 (flow's extraction, slow) for 1.0 and for the ECO
     - 0
     - +0.038 (1.0), +0.050 (ECO), flow's extraction, fast
     - 0
     - 0 router markers, 0 antenna nets in every round
     - 1.0 as r022; ECO: see ``r023_release_1_1_eco.rst``
   * - r024
     - 680afee
     - the release 1.1 run: ``make signoff`` from a fresh clone with an empty build folder; release 1.0 and release 1.1 to GDS and views, all four sign-off runs SIGNOFF PASS, project checks on both layouts, then the four release runs (``--release``) PASS on the same build
     - 49,317 in synthesis (1.0), 49,075 (1.1 copy); ECO +493 cells, -297 cells, 0 moved
     - +0.047 (sign-off, slow) for both; capture and shift met
     - 0
     - +0.038 (1.0), +0.050 (1.1), sign-off, fast; met in every mode and corner
     - 0
     - 0 router markers; DRC 0; LVS clean; 0 antenna nets
     - 1,283,603, 52.87% (1.0); 1,285,481, 52.90% (1.1)
   * - r025
     - 395e1df
     - measurement only, on r024's release 1.1 final database and its sign-off power: power by group, unit and clock, and the flops behind a clock gate (2,080 of 11,367)
     - 53,430 (release 1.1 final)
     - --
     - --
     - --
     - --
     - --
     - 1,285,481, 52.90% (release 1.1)
   * - r026
     - 7fe7cc6 (RTL f722b8b, spares 560f6b5, clock stage 25f599c)
     - release 2.0's first gated build, stage by stage in one build folder: placement with 65 spare clusters, gated subtrees, routing, the first ECO round crashed (SIGFPE in pointOffMacro) and ran again after 7fe7cc6, three rounds to the final database; power check on the routed database 74.037 mW
     - 48,209 in synthesis; 11,432 flops with the spares
     - -0.021 (flow's extraction, slow; clk_core, usb_in_data)
     - -0.021
     - +0.021 (flow's extraction, fast)
     - 0
     - 0 router markers; 0 antenna nets
     - 1,281,572, 52.8% (spares included; hold buffers 4.34%)
   * - r027
     - e290b8c
     - first closing attempt of release 2.0, ``make signoff`` in a fresh clone: routed as r026, then the first ECO round stopped with one antenna net left after its three rounds of antenna repair (115, 9, 1, 1); limit raised to six in 86c52ce
     - 48,209 in synthesis
     - -1.071 (routed, flow's extraction, slow)
     - -11.251
     - -0.193 (routed, fast)
     - 0
     - 0 router markers; 1 antenna net in round 1
     - --
   * - r028
     - 86c52ce
     - release 2.0's closing run, ``make signoff`` in a fresh clone, 3 h 9 min: three ECO rounds (the third with nothing to repair), views, GDS, sign-off FAIL in both workloads on the clock check alone (scan clocks' port skew 1.208 ns against 0.6, on three slot buffers' link_cmd gates); power 74.050 mW READ(10), 80.807 mW shift; project checks pass
     - 48,209 in synthesis; 1,040 spare cells
     - +0.064 (sign-off, slow)
     - 0
     - +0.013 (sign-off, fast)
     - 0
     - 0 router markers; DRC and LVS clean
     - 1,281,324, 52.83% (spares included; hold buffers 4.32%)
   * - r029
     - 5a94fd0
     - clock stage only, on r028's placement: gates past 35 fF drive their leaves through a ``buf_8`` (41 gates) and taps may come from any buffer of the group's tree within 400 um; the slot buffers' ``link_cmd`` flops 0.23 to 0.46 ns late (r028: 0.57 to 1.33), +0.41 ns at most against their group in shift at the slow corner (r028: +1.28)
     - 48,209 in synthesis; 1,040 spare cells
     - +0.12 (after the tree, placement parasitics, shift SDC)
     - --
     - --
     - --
     - --
     - --
   * - r030
     - 5a94fd0
     - ``make signoff`` in a fresh clone, routed, then stopped unfinished in the first ECO round; clock-stage lateness as r029; global route after repair setup +0.001 and hold +0.033 ns
     - 48,209 in synthesis
     - -0.984 (routed before the ECO rounds, flow's extraction, slow)
     - -11.567
     - -0.170 (routed, fast)
     - 0
     - 0 router markers; 92 antenna nets before the ECO rounds
     - --
   * - r031
     - 9f5f18a, a53aeba from detailed routing on
     - ``make signoff`` in a fresh clone: stages through routing as r030, three ECO rounds, views, GDS; sign-off stopped in its last checks after the clock check failed on the clock-pin slew at the typical corner (152.3 ps against 150 on one flop, a ``buf_8`` clock driver with 0.28 pF of wire); port skew passed; power 74.05 mW READ(10), 80.64 mW shift
     - 48,209 in synthesis; 1,040 spare cells
     - +0.089 (flow's extraction, slow)
     - 0
     - +0.039 (flow's extraction, fast)
     - 0
     - 0 router markers; DRC and LVS clean
     - --
   * - r032
     - 2dac03a
     - release 2.0's release run: ``make signoff`` in r031's clone and build, ECO rounds onward rebuilt, one clock driver sized to ``buf_16`` in the second round; SIGNOFF PASS in both workloads, project checks pass, release runs pass; power 74.062 mW READ(10), 80.672 mW shift; port skew 0.548 ns worst (scan_clk0), clock-pin slew 105.1 ps
     - 48,209 in synthesis (52,368 with buffers and ties); 1,040 spare cells
     - +0.090 (sign-off, slow)
     - 0
     - +0.041 (sign-off, fast)
     - 0
     - 0 router markers; DRC and LVS clean
     - 1,270,131, 52.63% (spares included; hold buffers 3.36%)

   * - r033
     - df2317c, e318882, 225e13e
     - release 2.1's run, mended RTL: ``make signoff`` in a fresh clone, placement repair 47 min, second ECO round stopped on GRT-0703 and repeated after e318882 with round 1 kept; SIGNOFF FAIL in both workloads on port skew only (scan_clk3 0.794 ns against 0.6, clk_core 0.511 against 0.5, slow corner), project checks pass; power 74.137 mW READ(10), 81.211 mW shift
     - 48,102 in synthesis (52,316 with buffers and ties); 1,040 spare cells
     - +0.018 (sign-off, slow)
     - 0
     - +0.016 (sign-off, fast)
     - 0
     - 0 router markers; DRC and LVS clean
     - 1,280,373, 52.81% (spares included; hold buffers 3.98%)
   * - r034
     - db56cee, f0148ed
     - release 2.1's second run: clock-stage move by pins, ``make signoff`` from run r033's placement (not a clean build), first ECO round stopped on GRT-0228 and repeated after f0148ed; SIGNOFF FAIL in both workloads on slew at slot 1's P0/P1 A_CLK (1.194 ns against 0.595, slow), setup -0.052 ns and hold -0.009 ns (one endpoint each); port skew passes (worst 0.549 ns, clk_core 0.194); project checks pass (ir-points by hand after copying the floorplan log); power 73.866 mW READ(10), 80.754 mW shift
     - 48,102 in synthesis (52,316 with buffers and ties); 1,040 spare cells
     - -0.052 (sign-off, slow)
     - -0.052
     - -0.009 (sign-off, fast)
     - 0
     - 0 router markers; DRC and LVS clean
     - 1,277,622, 52.76% (spares included; hold buffers 3.16%)
   * - r035
     - 7b83e24
     - clock stage with SRAM clock buffers reached from the column's side, from run r033's placement through global routing only
     - 48,102 in synthesis
     - -0.074 (global-route estimates)
     - -0.511
     - +0.051
     - 0
     - --
     - --
   * - r036
     - 2f70228, e6f676d, 7a5eb48
     - release 2.1 with the early-RES restart: ``make signoff`` in a fresh clone with an empty build (placement 5 min), ECO rounds at 891add0 (constraints after the extraction); stopped after the second round on its extraction's setup TNS (-1.107 against -1.065), read before the SPEF, where the rounds' order reads +0.023 ns; slew at slot 3's P1 A_CLK 1.05 ns (SRAM clock buffer at the foot of column 2), B_MEN 0.68 ns
     - 48,138 in synthesis
     - -0.116 (extraction, slow; +0.023 read after the SPEF)
     - -1.107
     - +0.035
     - 0
     - 0 router markers
     - --
   * - r037
     - 2193269, e61f56e
     - clock stage from run r036's placement with the SRAM clock buffers beside their columns (390 um or less from their pins), extraction reading the constraints after its SPEF; global routing's repair -0.170 ns on 29 USB IN endpoints, hold +0.019, no overflow; ``make signoff`` from 08:50 stopped at 10:00 in the first ECO round with one antenna net left after six rounds of repair (net10202, Metal2 233 against 200)
     - 48,138 in synthesis
     - -0.832 (routed, extraction)
     - -9.396
     - -0.168
     - 0
     - 0 router markers
     - --
   * - r038
     - a981c72, cf5529d
     - release 2.1 with all five mends: ``make route`` in a fresh clone with an empty build (placement 6 min), then ``make signoff`` at cf5529d (antenna fallback, not needed); ECO rounds to +0.075 ns setup and +0.033 hold with no slew, capacitance or antenna miss; SIGNOFF FAIL in both workloads on ``clocks`` alone: port skew clk_core 0.542 ns (USB IN registers on group 1's tree, which crosses column 1 twice), scan_clk0 0.645/0.716 ns, scan_clk1 0.621 ns, typical clock-pin slew 161.1 ps at one pin; every project check passes; power 73.66 mW READ(10), 80.81 mW shift; IR 0.518% / 0.436%
     - 48,213 in synthesis (52,349 with buffers and ties); 1,040 spare cells
     - +0.075 (sign-off, slow)
     - 0
     - +0.033 (sign-off, slow; +0.045 fast)
     - 0
     - 0 router markers; DRC and LVS clean
     - 1,280,974, 52.82% (spares included; hold buffers 3.84%)
   * - r039
     - 51e601f
     - clock stage with each tree buffer moved to the nearest driver of its driver's level (10 moved), from a copy of run r038's build through placement; clock-stage port-register offsets clk_core +0.317 ns, scan_clk0 +0.313, scan_clk1 -0.351/+0.581 (placement parasitics); global routing's repair -0.118 ns, hold +0.039; ECO rounds to +0.072 ns setup and +0.044 hold (flow's extraction), the buf_16 of r038's slew pin left at 0.268 ns slow; sign-off stopped before it finished, no result
     - 48,213 in synthesis
     - +0.072 (extraction, slow)
     - 0
     - +0.044
     - 0
     - 0 router markers
     - --
   * - r040
     - a11f827, 17af5cc
     - clock stage from an empty build (placement 6 min, as run r038's), read at each step on placement parasitics; at a11f827 the functional group balance took 16 buffers in every group (means spread 0.243 / 0.248 ns) and run r038's slew pin read 0.250 ns on a ``buf_16`` with 2,860 um of branches; at 17af5cc (columns passed only on open sides, 11 repeaters, fixed balance target) 2/1/0/1 and 2/5/1/0 buffers, register pins at most 0.180 ns, worst port-register offset 0.582 ns (scan_clk1, shift)
     - 48,213 in synthesis
     - +0.110 (clock stage, slow)
     - 0
     - +0.080
     - --
     - --
     - --
   * - r041
     - 17af5cc
     - ``make signoff`` from an empty build: placement and clock stage as in run r040, global routing's repair -0.120 ns, hold +0.004, no overflow; routed -0.639 ns (TNS -15.28), hold -0.118 ns; first ECO round -0.098 ns, hold +0.014, no antenna miss; the build was lost with the machine in the second and third rounds, no sign-off result
     - 48,213 in synthesis
     - -0.098 (extraction, slow)
     - -0.507
     - +0.014
     - 0
     - 0 router markers
     - --
   * - r042
     - d7778bd, 7d4ddc3, 53df437
     - ``make signoff`` from an empty build, repeating run r041: every figure through the first ECO round as in run r041; the second round stopped on 4 Metal4 shorts with slot 3's retransmit SRAM on the net of a load buffer above the macro, left by six reroutes; repeated at 53df437, which took the buffer out, and the next detailed route crashed (signal 11); no sign-off result, 53df437 reverted in 8515c43
     - 48,213 in synthesis
     - -0.098 (extraction after round 1, slow)
     - -0.507
     - +0.014
     - 0
     - 4 router markers in round 2
     - --
   * - r043
     - 7d4ddc3 with trial changes
     - clock stage on a copy of run r042's build through placement, two changes to the gate clock taps: with the tap's input wire counted at 0.2 ns/mm, taps went to farther drivers (up to 1,576 um) and scan_clk1's worst offset grew to 0.642 ns; with far taps as ``buf_8`` beside their drivers, every scan clock's worst offset fell (0.450, 0.462, 0.488, 0.477 ns) but setup after the stage fell to -0.119 ns; neither is in the flow
     - 48,213 in synthesis
     - -0.072, -0.119 (clock stage, slow)
     - -0.849, -0.963
     - +0.080
     - --
     - --
     - --
   * - r044
     - 3201fa6, 05d7f92, 64e84f7, be04e33
     - ``make signoff`` from an empty build: every figure through the first ECO round as in run r042; the second round stopped on router markers at new nets by the top edge of slot 3's retransmit SRAM (the relief's buffer at ``B_DOUT[6]``, then a net behind the hold buffer ``hold18893``), and its third run, with no buffer on either driver's net, ended with no marker, no slew, capacitance or antenna miss and no figure worse; the third round was stopped by hand in its antenna repair, no sign-off result
     - 48,213 in synthesis
     - -0.016 (extraction after round 2, slow)
     - -0.016
     - +0.023
     - 0
     - 0 router markers after round 2
     - --
   * - r045
     - 51e5475
     - ``make signoff`` from an empty build in a fresh clone, with a Metal4 obstruction over the macros in the ECO rounds: every figure through routing as in run r044; stopped by hand in the first ECO round once a probe of the second round had shown that the obstruction changed neither the global route nor the shorts, and that region adjustments over each macro and its ring of gcells cleared them
     - 48,213 in synthesis
     - -0.639 (routed, flow's extraction)
     - -15.280
     - -0.118
     - 0
     - 0 router markers (routed)
     - --
   * - r046
     - dbf03fe
     - ``make signoff`` from an empty build in a fresh clone, untouched by hand: each ECO round in one run with no router marker; final database +0.018 ns setup, +0.032 ns hold, no slew, capacitance or antenna miss (flow's extraction); sign-off ``SIGNOFF OPEN`` in both workloads, every check passed but the port skew of scan_clk0 in capture, 0.60103 ns against 0.6 at a spare flop; 72.42 mW READ(10), 79.46 mW shift; project checks not ended when recorded
     - 48,213 in synthesis
     - +0.018 (final, flow's extraction)
     - 0.000
     - +0.032
     - 0
     - 0 router markers; sign-off DRC and LVS pass
     - --

Records: ``r001_r003_size.rst`` (cell count and DESKEW_DEPTH),
``r002_first_placement.rst``, ``r004_placement_modes.rst``,
``r005_test_modes_and_strip.rst``, ``r006_first_tree_and_global_route.rst``
(r006 and r007), ``r008_first_routed_design.rst``, ``r009_channels_and_repair.rst``, ``r010_clock_columns_and_clean_build.rst`` (r010 and r011),
``r012_r014_review_cases_and_eco.rst`` (r012 to r014),
``r015_r016_ties_clock_pins_eco.rst`` (r015 to r018),
``r019_r020_extracted_loads.rst`` (r019 to r021),
``r022_signoff.rst`` (the release run of 1.0), ``r023_release_1_1_eco.rst`` (release 1.0
rebuilt and the release 1.1 ECO), ``r024_release_1_1.rst`` (the release run of 1.1), ``r025_power_breakdown.rst`` (release 1.1's power by group), ``r026_first_gated_build.rst`` (release 2.0's first gated layout), ``r027_closing_attempt.rst`` (the first closing attempt, stopped on an antenna), ``r028_release_2_0.rst`` (release 2.0's closing run), ``r029_gate_drivers.rst`` (the second attempt at the scan clocks' port skew, r029 and r030), ``r032_release_2_0.rst`` (release 2.0's release run, r031 and r032), ``r033_release_2_1.rst`` (release 2.1's first layout, not signed off), ``r034_release_2_1.rst`` (release 2.1's second layout, port skew mended, not signed off, and r035 to global routing), ``r036_r037_release_2_1.rst`` (release 2.1 with the early-RES restart, r036 stopped in the ECO rounds, r037 begun), ``r038_release_2_1.rst`` (release 2.1 with all five mends, not signed off on port skew and clock-pin slew, r037's antenna stop, and r039 begun), ``r040_r041_release_2_1.rst`` (release 2.1's clock stage read again and mended, and its clean build, lost with the machine), ``r042_release_2_1.rst`` (release 2.1's clean build again, the second ECO round's router markers, and r043's trials of the gate clock taps), ``r044_release_2_1.rst`` (release 2.1's clean build through the second ECO round's router markers), ``r045_r046_release_2_1.rst`` (release 2.1 with new ECO routes kept off the macro edges, and the port-register offsets of the present clock stage), ``bench_speed.rst`` for the testbench run
time and ``mutants.rst`` for the mutant check.
