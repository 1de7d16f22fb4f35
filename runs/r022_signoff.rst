r022: the complete run with relief on the extraction
=====================================================

Run r022 is ``make signoff`` in a fresh clone of 5e98f75 with an empty build
folder (``build`` linked to a new folder). That commit carries the ECO of
r021 (relief on the extracted loads from the second round on, ``buf_1`` kept
out of repair in those rounds) and an empty ``signoff/pending``, because r015's
electrical row had nothing left under it on r021's final database, and a stale
row fails the sign-off.

Every stage up to the routed design repeated r015 and r019 exactly, and the
three ECO rounds repeated r019's first round and r021's second and third::

  round        setup WNS  TNS      hold WNS  hold ends  slew  cap  fanout
  5_route      -1.749     -10.399  -0.258    158        76    109  13
  6_1_eco      -0.440      -0.661  +0.032      0         2     30  23
  6_2_eco      +0.053       0.000  +0.014      0         0      2   8
  6_final      +0.047       0.000  +0.038      0         0      0   5

  ECO: 178 drivers within the capacitance margin, 118 sized up, 60 buffered
  ECO: 17 drivers within the capacitance margin, 10 sized up, 7 buffered

A netlist view that did not parse
---------------------------------

The build then stopped in the hand-off views. The chain map reads the netlist
view, and OpenSTA refused it::

  [ERROR STA-0171] .../views/sukhothai.v line 65158, syntax error
   wire 6_2_eco_load_net021489;

The relief names its buffers and nets after the round (``6_2_eco_load0``), and
``write_verilog`` does not escape a name that starts with a digit. The second
round's load buffers and nets were the only such names (the third round's
start with ``final``). They now
start with ``eco_`` (6522a4e), which changes only the ECO script, so the build
was pulled to that commit and ``make signoff`` ran on in the same folder: the
stages up to the extraction of the routed design kept their inputs and were
not redone, and the three rounds ran again from the routed database with the
same figures as above.

The layout picture of the README is drawn from r022's final database by the
flow's extraction script. It is byte for byte the picture of r021
(``r021_route.png``), whose rounds r022 repeated, so no new copy is kept here.

Sign-off
--------

Both power workloads ended ``SIGNOFF PASS`` with nothing in the pending
list::

  SIGNOFF PASS sukhothai-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sukhothai-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The class that r015 left open passes in all three modes at all three corners::

  capacitance/func/slow_1p08V_125C  pass  0 pins over; worst u_slot2/u_link/u_r/u_mem/B_DOUT[1] 50.61 fF (at most 64)
  slew/func/slow_1p08V_125C         pass  0 pins over; worst u_bot_engine/u_e1/u_mem/A_DIN[31] 0.5512 ns (at most 0.5952)
  fanout/func/slow_1p08V_125C       pass  0 pins over; worst fanout21624/X 8 (at most 8)

Against r015, the last complete run:

=========================================== =========================== ===========================
Figure                                      r015                        r022
=========================================== =========================== ===========================
func setup, slow                            +0.078 ns                   +0.047 ns
func hold, slow / typical / fast            +0.100 / +0.079 / +0.050 ns +0.116 / +0.077 / +0.038 ns
capture setup, slow (scan_en)               +0.416 ns                   +0.512 ns
shift and capture hold, fast                +0.050 ns                   +0.046 ns
port skew, worst (scan_clk0, capture, slow) 0.522 ns                    0.519 ns
clock-pin slew, typical                     93.7 ps                     93.6 ps
capacitance pins over, slow / typical       9 / 1                       0 / 0
utilization                                 52.88%                      52.87%
standard-cell area                          1,284,481 um2               1,283,603 um2
wire length                                 5,285,253 um                5,278,397 um
power, READ(10) / shift                     88.65 / 83.74 mW            88.62 / 83.71 mW
IR drop, READ(10) / shift                   0.470 / 0.388%              0.470 / 0.386%
=========================================== =========================== ===========================

Setup at the slow corner lost 31 ps to the sized and buffered drivers, and
fast hold 12 ps. Both stay positive; fast hold is below the ECO's own hold
margin of 0.05 ns, which the flow targets and the sign-off does not ask for. Every other check of the
sign-off passed as in r015: routing with no marker, DRC on the kit's main
rules, LVS, antennas, the grid, power and IR, equivalence, gate simulation,
crossings, the bench, coverage (98.0% of lines, 96.3% of branches) and mutants
(28 of 30 and 19 of 20).

Release runs
------------

The release bars then ran on the same build, once for each power workload
(``signoff run signoff/sukhothai.toml --release -D power=func`` and
``-D power=shift``). The command refuses ``--record`` together with
``--release`` ("CI and releases compare figures with the record; write it in
a run of your own"), so ``runs/signoff.csv`` is the one that r022's
``make signoff`` wrote, and the release runs compared their figures with it::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sukhothai-func: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sukhothai-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs also state that the kit's extra DRC rules were not run ("this
is a release of over 10,000 cells") and that density was not checked.

Project checks
--------------

``make signoff`` runs them after the sign-off, and all passed::

  check_floorplan: pass     utilization 52.9%, slot link logic 98.6 to 99.3% under its pins
  flop_share: pass          22.7 / 25.4 / 25.3 / 26.7% of 11,367 flops
  crossing_list: pass
  tm2_spacing: pass
  shift_sim: pass, 16 chains, 2608 shift cycles
  hold_share: pass          1,981 hold buffers, 2.52% of standard-cell area
  four_state: pass, 1000 core cycles after reset, no unknown control output
  lockup report             worst +1.088 ns, scan_clk0 to scan_clk3 (slow)
  ir_points: pass           at most 0.312% at the farthest points (READ(10), VSS at x = 0)

The IR summary for integration (``make ir-summary``, written into the views
from the sign-off's IR files) reads::

  Workload func: 88.6 mW at 1.20 V
  rail  worst mV  worst %  share of limit  at 1.25 x power
  VDD       5.18    0.432             27%           0.540%
  VSS       5.64    0.470             29%           0.588%

  Workload shift: 83.7 mW at 1.20 V
  rail  worst mV  worst %  share of limit  at 1.25 x power
  VDD       4.43    0.369             23%           0.461%
  VSS       4.63    0.386             24%           0.482%

The drop at the farthest grid points and the twelve TopMetal2 taps are in the
same file and in the integration notes.

``make views-readback`` and ``make check-cases`` then ran in the same clone
without redoing a stage. These views read back: the abstract (outline, 493
signal pins, obstructions on Metal1 to TopMetal2), the nine timing models
against the abstract's pins, the netlist (717 antenna diodes, 14 SRAMs) with
each mode's SDC and one SPEF file each (slow with func, typical with shift,
fast with capture), and the GDS in KLayout with the die as its bounding box.
The netlist with supply connections and the DEF were not read back.
``make check-cases`` saw every project check fail on its bad input (13
cases).

Antennas at the SRAM edges
--------------------------

The sign-off's antenna check reads the router's view, whose abstract of an
SRAM has no antenna values, and the kit's antenna deck counts a diode that
only a higher metal joins. As a probe outside the flow, a copy of the kit's
deck that counts no diode on such a net ran on r022's final GDS, on the GDS
of its first attempt and on r015's (KLayout, four threads, about 15 minutes
each). r022 shows two gate shapes of one scan flop,
``u_slot0/u_buffer/response_status[0]`` (found at those coordinates in the
same layout), with a cumulative ratio of 200.4 against 200 on a long Metal2
wire (Ant.b); r015 had one more gate at 200.6. No net into or out of an SRAM is flagged. The probe is not a
project check and is not part of ``make``.

Not run
-------

The kit's extra DRC rules and its density deck, as in every earlier run.
