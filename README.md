# Sukhothai-UHS2

Sukhothai is the link and bulk-only-transport engine of a four-slot UHS-II card
reader, one flat block in IHP SG13G2. It takes 32-bit bulk OUT and IN streams
from a USB controller at 125 MHz, runs SCSI READ(10), WRITE(10), INQUIRY,
REQUEST SENSE, READ CAPACITY(10), TEST UNIT READY, MODE SENSE(6) and PREVENT
ALLOW MEDIUM REMOVAL on one of four logical units, and turns them into command
packets and 512-byte data bursts on four two-lane UHS-II links at 78 MHz, with
CRC-16, flow-control tokens and ACK/NAK go-back-N retry. It has about 48,200
cells and 14 SRAMs, full scan with clock gating in 16 chains on four staggered
50 MHz shift clocks, and 65 clusters of spare cells for metal-only changes.

![layout](doc/layout.png)

The picture is release 2.0's routed design from run r032. The two SRAM
columns each hold two slots' payload buffers P0/P1, which face each other
across one channel per slot, and the two slots' retransmit buffers R at the
bottom; E0 and E1 sit in the west band by the USB pins, and each slot's link
logic sits in the south strip under its own UHS-II ports.

**Status: release 2.0 is signed off; release 2.1, which the sources now
hold, is not.** Release 2.1 mends five faults of release 2.0's function seen
at the ports (interface, sections Retransmission, Data stage and Link up and
restart): the response timer is held at zero while the slot holds the card
back for a host that pauses, so such a pause no longer fails a READ(10) or
WRITE(10); a stall of the IN pipe that the next command raises comes only
after the whole previous CSW; a restart abandoned by a link loss or a core
reset uses up its number; a WRITE that its card ends with a good RES before
all of its blocks have gone out is a failed data stage, so the link restarts
before the next card command; and the engine fails such a WRITE (CSW status
1, sense 0Bh/4Bh/00h) also when the RES comes after the block has taken all
of its data, judging it by the same blocks-not-sent rule as the link side.
The bench `tb/port_cases_tb.sv` (an extra bench) has a run for each, which
fails on the RTL before its mend and passes after it; the last two live in
`tb/write_res_restart.sv` and `tb/write_res_late.sv`, bound into that bench.
Release 2.1 is a new layout, not an ECO. Run r038
(`runs/r038_release_2_1.rst`), one `make signoff` of all five mends from an
empty build (`make route` at a981c72, then the rest at cf5529d), ended
`SIGNOFF FAIL` in both power workloads on the clock check alone: the port
skew of clk_core (0.542 ns against 0.5, at the USB IN pin registers, whose
group 1 tree crosses SRAM column 1 twice), of scan_clk0 (0.716 ns against
0.6) and of scan_clk1 (0.621 ns), and a clock-pin slew of 161.1 ps against
150 at the typical corner at one pin. Setup, hold, slew, capacitance,
antennas, DRC, LVS, IR and every project check passed. Those misses stand in
`signoff/pending`. The release runs, the views' readback and the digests of
release 2.1 were not run, since they wait for a layout that passes. Earlier
layouts of release 2.1 (runs r033 to r037, `runs/r033_release_2_1.rst`,
`runs/r034_release_2_1.rst`, `runs/r036_r037_release_2_1.rst`) held fewer
mends and missed port skew, slew at SRAM clock pins, or stopped in the ECO
rounds; run r034 is the one that met the port skew.

Release 2.0 stands at commit 3010cc8 (RTL as at 778cc77), where `make
signoff` rebuilds it. Run r032 (`runs/r032_release_2_0.rst`) is its release
run: `make signoff` at 2dac03a ended `SIGNOFF PASS` in both power workloads
with every project check passing, and the release runs (`--release`) of both
workloads passed on the same build. Its stages through routing are those of
run r031, one `make signoff` from a fresh clone of 9f5f18a. Release 2.0 is a
new spin of the base layers with release 1.1's function, with clock gating
(80 more gates over 2,455 flops, plan, section Clock gating) and spare cells
for metal-only changes (plan, section Spare cells). It draws 74.06 mW on the
READ(10) workload, 16.5% below release 1.1's 88.65 mW and within the goal of
79.78 mW, and 80.67 mW in shift. Its final netlist was proved equal to release
1.1's RTL as well as its own, a proof that `make signoff` no longer runs, since
release 2.1 changes the function on purpose. The digests of its final DEF and
GDS are in `runs/release_digests.txt`, and the integration notes describe it.

Release 1.1 stands at commit 1fec0ee, where `make signoff` from a clean
checkout rebuilds its layout and hand-off views. Run r024
(`runs/r024_release_1_1.rst`) is its release run, one uninterrupted `make
signoff` from a fresh clone of 680afee that ended `SIGNOFF PASS` in both
power workloads, and the release runs of both configurations passed on the
same build. The release 1.1 bench later gained link and core resets in the
two new commands and card swaps before them on LUNs 1 and 3 (5d22239 and
21e9d6f); the design did not change.

## Targets and results

The release 2.1 column is run r038's (`make route` at a981c72 and `make
signoff` at cf5529d), its sign-off and the project checks on its final
design, which holds all five mends. Release 2.0's are from run r032 at
2dac03a, and release 1.1's from run r024 at 680afee. Release 1.0's figures
are in its release run record, `runs/r022_signoff.rst`.

| Target | Limit | Release 2.1 (run r038, not signed off) | Release 2.0 (run r032) | Release 1.1 |
|---|---|---|---|---|
| func setup, slow corner (clk_core 8.000 ns, clk_link 12.820 ns) | >= 0 | +0.075 ns (+0.075413) | +0.090 ns (+0.090191) | +0.047 ns (+0.046943) |
| func hold, slow / typical / fast | >= 0 | +0.033 / +0.048 / +0.045 ns | +0.069 / +0.058 / +0.041 ns | +0.130 / +0.092 / +0.051 ns |
| shift and capture, every corner | met | met; capture setup +0.625 ns (slow); hold +0.045 ns (fast) | met; capture setup on scan_en +0.161 ns (slow); hold +0.050 ns (fast) | met; capture setup on scan_en +0.494 ns (slow); hold +0.050 ns (fast) |
| Port skew, every corner | 0.5 ns (clk_core, clk_link), 0.6 ns (scan clocks) | **missed**: clk_core 0.542 ns (func, slow, 26 of 156 port registers), scan_clk0 0.645 ns in shift and 0.716 ns in capture, scan_clk1 0.621 ns (slow); clk_link, scan_clk2 and scan_clk3 met | met, worst 0.548 ns (scan_clk0, shift and capture, slow); clk_core 0.368, clk_link 0.278 ns | met, worst 0.518 ns |
| Clock-pin slew, typical corner | 150 ps | **missed**: 161.1 ps at one pin (slot 2 buffer), every mode | 105.1 ps worst | 93.6 ps worst |
| Slew, capacitance, fanout, every corner | Liberty limits | met | met | met |
| Router markers, DRC (kit's main rules), LVS | clean | clean | clean | clean |
| Antennas | ratio 200 | 0 nets over | 0 nets over | 0 nets over |
| Cells | about 30,000 (ceiling 60,000) | 48,213 in synthesis (52,349 with buffers and ties), and 1,040 spare cells | 48,209 in synthesis (52,368 with buffers and ties), and 1,040 spare cells | 49,075 in synthesis (53,430 with buffers and ties) |
| Outline | 1.5:1 at 52%, die at most 5,728,700 um2 | 2931.36 x 1954.26 um die, 52.82% routed, spares included | 2931.36 x 1954.26 um die, 52.63% routed, spares included | 2931.36 x 1954.26 um die, 52.90% routed |
| Flops per shift clock, final netlist | 22 to 28% | 22.6 / 25.4 / 25.3 / 26.7% (11,445 with the spare flops) | 22.6 / 25.4 / 25.2 / 26.8% (11,432 with the spare flops) | 22.7 / 25.4 / 25.3 / 26.7% |
| Shift simulation, final netlist, staggered clocks | every chain carries its patterns | 16 of 16 pass, 2,635 shift cycles | 16 of 16 pass, 2,638 shift cycles | 16 of 16 pass, 2,608 shift cycles |
| Crossings by scan group, final netlist | earlier to later only through a lockup latch | pass | pass | pass |
| Lockup-latch hold at the 9 ns minimum high time | >= 0 | +1.455 ns worst (scan_clk0 to scan_clk3, fast) | +1.177 ns worst (scan_clk0 to scan_clk3, slow) | +1.086 ns worst (scan_clk0 to scan_clk3, slow) |
| Hold buffers | < 10% of cell area | 3.84% (3,013 buffers) | 3.36% (2,616 buffers) | 2.52% (1,987 buffers) |
| TopMetal2 wide-line spacing | 5 um over 50 um of run | pass | pass | pass |
| Four-state simulation of the RTL | no unknown control output after reset | pass | pass | pass (patched RTL) |
| Static IR drop, READ(10) workload | <= 1.6% per rail | 0.518% (73.7 mW); at most 0.249% at the farthest grid points | 0.402% (74.1 mW); at most 0.245% at the farthest grid points | 0.470% (88.7 mW); at most 0.312% at the farthest grid points |
| Static IR drop, random-fill shift | <= 1.6% per rail | 0.436% (80.8 mW) | 0.377% (80.7 mW) | 0.386% (83.8 mW) |
| READ(10) workload power | <= 79.78 mW (10% below release 1.1) | 73.66 mW | 74.06 mW | 88.65 mW |
| 64 KB READ(10), core cycles first to last IN word | <= 32,768 | 27,517 | 27,517 | 27,517 |
| NAK last symbol to resent start word | <= 12 link cycles | 6 | 6 | 6 |
| Last free payload word to usb_out_ready low | <= 4 core cycles | 1 | 1 | 1 |
| Coverage, lines and branches | 90% | 98.1% and 96.6% | 98.1% and 96.6% | 98.1% and 96.4% |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 28 of 30, 19 of 20 |
| ECO: cells moved / added / removed, nets rerouted | 0 / <= 700 / <= 500 / <= 2,000 | not an ECO | not an ECO | 0 / 493 / 297 / 1,744 |
| ECO: frozen pins, pin order, outline, placement, clock tree | kept | not an ECO | not an ECO | pass, with the 297 removed cells as listed exceptions |

Release 1.1's figures are from its own sign-off at 1fec0ee (configuration
`sukhothai_host`, on the ECO's netlist and layout) and from the project checks
on them. The bench, coverage and mutant figures are those of release 1.1's
RTL, which the sources now hold.

## Release 1.1

MODE SENSE(6) and PREVENT ALLOW MEDIUM REMOVAL are specified in
`doc/interface.rst` (section Mode sense and medium removal). At 1fec0ee they
were a functional ECO on release 1.0's final database: patches of the frozen
sources in `eco/`, a logic difference of the two syntheses proved by SAT
sweeping (`flow/eco_diff.py`, 435 new cells), its application to the
database with no release cell moved (`flow/host_eco.tcl`), two repair rounds
(`flow/final.tcl` in its frozen mode), and a sign-off configuration with a
`[frozen]` table of its own. `runs/r023_release_1_1_eco.rst` tells how that
flow was built, and `doc/integration.rst` (section Release 1.1) what changed
for chip integration. The patches are now part of the sources. The ECO
scripts (`flow/host_eco.tcl`, `flow/functional_eco.tcl`, `flow/eco_diff.py`)
stay in the tree for a functional change on a release's database, outside
`make signoff` and CI. They ran in full at 1fec0ee; the fixes made to them
since (open items) have not run, and release 2.1, a new layout, did not use
them.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, brought to release 2.1 and
completed where a reader had to guess: the register port's wait during memory
initialization, the LUN byte, SYN after a core reset, deskew errors, burst
acknowledgement, framing errors, the E0 response word, the retry count, the
timeout settings, LINK_STATUS and the slot's own status codes), release 2.1's five RTL mends and the bench runs that show them
(`tb/port_cases_tb.sv`, `tb/write_res_restart.sv`, `tb/write_res_late.sv`), the plan
(`doc/plan.rst`, with release 2.0's clock gating, spare cells and outline),
the review table (`doc/design_review.rst`, R1 to R55), the integration notes
(`doc/integration.rst`), the protocol models (`make model`), the full RTL with
all 14 SRAMs, the testbench (all twelve runs pass, also on the netlist), the
reset-domain test, the three mode SDCs, the flow to GDS with the hand-off
views, release 1.0 (run r022, repeated by r024), the release review's findings
on it (R25 to R31), the release 1.1 change and its ECO, release 1.1's `make
signoff` from a clean checkout (run r024), the release runs of both
configurations on r024's build, the fold of release 1.1 into the sources
(395e1df), and the measurement of release 1.1's power by group, unit and clock
(run r025), the release review's findings on the ECO scripts (R37 to R42),
release 2.0's gated RTL with its extra bench `tb/read_hold.sv`, the port skew that
run r028 missed (gate drivers and wider taps at the clock stage, run r029)
and the clock-pin slew that run r031 missed (clock drivers sized in the ECO
rounds), and release 2.0's sign-off and release runs (run r032), with its
DEF and GDS digests, and the slew at SRAM pins, the setup and the hold that
release 2.1's runs r034 and r036 missed, which run r038 met. `signoff/pending` holds run r038's clock misses, listed below. `.ci/run`
took 1,156 s in a clean clone of 395e1df, the fold commit, and 1,489 s in
one of 0126fe2 with release 2.0's gated RTL and its extra bench, where the
mutant check alone took 692 s. Since e28c4ec the function checks (bench,
coverage, mutants) run beside the flow through placement, as the two share
no files, and `.ci/run` took 894 s in a clean clone of 97cf4b3 with nothing
beside it (the mutant check, 734 s, is the longest part), 797 s in one of
2dac03a at the lowest priority, with run r032's ECO rounds beside it, and 641
s in one of 3010cc8 with `make check-cases` on r032's build beside it, which
also passed on its 36 bad inputs. It passed in 1,217 s in a clean clone of
e6f676d, at the lowest priority beside run r036's routing, in 811 s in
one of cf5529d, at the lowest priority beside run r038's ECO rounds, and in
1,203 s in one of e75b8a8 with the machine otherwise idle, over the 20-minute
aim, with the mutant check at 1,193 s.

Open:

* Release 2.1 is not signed off, and its release runs, views' readback and
  digests wait for a layout that passes. Run r038 missed, in both power
  workloads, the port skew of clk_core (0.542 ns against 0.5 at the slow
  corner, 26 USB IN pin registers of scan group 1 up to 0.54 ns late), of
  scan_clk0 (0.645 ns in shift, 0.716 ns in capture) and of scan_clk1
  (0.621 ns), and the clock-pin slew at the typical corner (161.1 ps against
  150 at one pin). The builder sets a branch point between its loads, and a
  group with loads on both sides of an SRAM column gets branch points in the
  column. The clock stage moves each such cell to the side of most of its
  own neighbours (db56cee), which can send a branch across the column at one
  level and back at a later one: group 1's path to the USB port crosses
  column 1 twice. Run r034 met the port skew with the same move on another
  placement. 51e601f moves each tree buffer to the nearest driver of its
  driver's level; on run r038's placement this brings the worst
  port-register offsets at the clock stage from +0.687 to +0.317 ns
  (clk_core), +0.590 to +0.313 ns (scan_clk0) and -0.679 to -0.351 ns
  (scan_clk1, whose late side is +0.581 ns against 0.6), read on placement
  parasitics. Run r039, `make signoff` at 51e601f from a copy of run r038's
  build through placement, was stopped before its sign-off finished. Run
  r040 read the clock stage again from an empty build
  (`runs/r040_r041_release_2_1.rst`). The slew pin's `buf_16` also carried
  2,860 um of branches to far buffers, and the functional group balance gave
  every group its limit of 16 buffers without closing the spread. 17af5cc
  puts far buffers of a net with clock pins behind a repeater, counts no way
  round a column on the core edge, and fixes the balance target. At its
  clock stage no register clock pin is over 0.180 ns at the slow corner, and
  the worst port-register offset is 0.582 ns (scan_clk1, shift, against
  0.6), read on placement parasitics. Run r041, `make signoff` at 17af5cc in
  a fresh clone with an empty build folder, lost its build with the machine
  during the ECO rounds. Run r042 repeated it to the same figures and then
  stopped in the second ECO round on four Metal4 shorts that six reroutes
  left at slot 3's retransmit SRAM, on the net of a load buffer placed above
  the macro (`runs/r042_release_2_1.rst`). Taking that buffer out again
  (53df437) crashed the detailed router, and 8515c43 reverts it, so the
  rounds have no fix for those markers yet. No layout of 17af5cc or later has
  reached sign-off.
* The timing models are written without the hand-off SDC's input drivers
  since 7d4ddc3, because `write_timing_model` counted the clock port's driver
  into every arc of that clock. The step has run only on a placed database as
  a test, not in the views of a final database.
* The USB IN pin registers' load enable from `usb_in_ready` reaches 37
  registers through 1.77 ns of logic, with four `buf_16` in series that
  repair built, against about 1.7 ns of budget once the 5.2 ns input delay,
  uncertainty, setup and OCV are taken off. Run r034's global-route repair
  stopped there at -0.358 ns, and the ECO rounds closed it only to the
  sign-off's limit. Run r033 met it because those registers were clocked
  0.36 to 0.54 ns late, the same lateness that failed its port skew.
* Runs r033, r034 and r037 are not clean runs; run r038 is. Run r037 redid
  the clock stage from run r036's placement in run r036's clone.
  Runs r033 and r034 were not clean either. Run r033's second ECO round was
  repeated after a fix (e318882) with the first round's database kept, and
  its clone moved twice while it ran. Run r034 began from run r033's
  placement, its first ECO round stopped on GRT-0228 and was repeated after
  f0148ed, and its views stopped once on a file that the copied build lacked.
  Repair now removes no buffers in any ECO round, since both stops came from
  a removal after the same round had buffered.
* Placement of release 2.1's netlist took about 47 minutes in run r033
  (df2317c), all of it in `repair_timing`, 5 minutes in run r036 (2f70228) and 6 in run r038 (a981c72), against about
  five for release 2.0's. The cause of the long
  run was not found (`runs/r033_release_2_1.rst`).
* The five new bench runs are an extra bench, since the sign-off allows
  twelve runs in the design's own bench, which has them. Extra benches count
  for mutants and coverage but not at a release, and gate simulation does not
  run them. Three of them rest on behaviour that the specification allows but
  does not require (the block taking the next CBW during a CSW) or on the card
  model's internals (its RESTART repeat check is silenced during a lock
  loss, and `write_res_restart` and `write_res_late` end the card's WRITE early by
  setting the locked card model's command state from the bench, since the
  model has no control for it; `write_res_late` also holds the card's credit
  at two bursts by lowering its credit setting from the bench, and checks
  that the limit that the card sends never moves), and no run covers a core
  reset that abandons a restart.
* `tb/port_cases_tb.sv` repeats the locked bench's harness (the DUT and card
  model instances, clocks, the USB host and register tasks) and types in the
  symbol, token and register codes it needs rather than importing them, since
  the locked bench cannot be changed to share them.
* The two sign-off runs that `make signoff` starts side by side peaked at
  45.4 GB of the machine's 47 GB in run r024 (sampled every 10 s), so no other
  large job may run beside them.
* Mutant survivors 24, 26 and 103, reset and stuck mutants in synchronizers
  that no specified behaviour shows at the ports (`runs/mutants.rst`), the
  same on release 1.0's RTL and on the folded release 1.1 RTL. On release
  2.0's gated RTL 103 is drawn as 107.
* Mutant survivors 2 and 91 of release 2.0's RTL, in the engine's handling of
  a good READ response that comes before its data stage ends. The slot holds
  every such response until its last data word has left, so no port reaches
  them, and the held `write` run of `tb/read_hold.sv` checks the case should
  that change (`runs/mutants.rst`).
* The four-state simulation converts `packet_rx` and `packet_tx` with Yosys
  first, because Icarus does not parse them.
* `usb_in_path` and `usb_out_path` each carry FIFO storage and pointer logic of
  the same shape, which one parameterized FIFO could serve.
* The kit's extra DRC rules and the density checks were not run. The release
  run states that the extra rules are left out for a release of over 10,000
  cells.
* Release 1.0's own layout keeps the input that the stricter antenna deck
  flags at 200.4 (R26); release 1.1 mends it.
* The port skew of scan_clk0 in shift and capture mode is 0.548 ns against
  0.6 ns in run r032, at a gated counter of slot 0's buffer, so its margin is
  small. The gated subtrees come 0.147 ns after the flops beside them on
  average at the clock stage, and the latest bank 0.57 ns.
* Clock-pin slew is judged at the clock stage on placement parasitics and in
  the ECO rounds at the slow corner only, against a bound (0.215 ns) taken
  from the slow-to-typical ratio on run r031's database (1.55 to 1.86). A
  net whose ratio falls below 1.55 could pass the rounds and still fail the
  sign-off at the typical corner, and a driver that is already a `buf_16` is
  only reported. Such a driver also makes every later round run its repair
  again, with nothing that it can mend. The cause in run r031 sits in the
  clock stage, which feeds an SRAM clock buffer from a tree buffer 750 um
  away. That net is still there in release 2.0; the ECO rounds only made its
  driver a `buf_16`.
* Release 2.0's mutant figures are 27 of 30 and 18 of 20 (release 1.1: 28 and
  19), because of survivors 2 and 91 above. Both sign-off bars (26 and 14)
  hold, but the release's aim of staying at or above release 1.1's figures is
  not met, since no test at the ports can reach those two mutants.
* Hold buffers in release 2.0 take 3.36% of the standard-cell area (2,616
  buffers, run r032), against 2.52% in release 1.1: gated flops are clocked
  later on average than the ungated ones beside them. The limit is 10%.
* `flow/cts.tcl` builds its leaf, driver, tap and split buffers in steps of
  the same shape that one procedure could serve, and the test of whether a
  cell lies in a column is written both in `beside_columns` and in the move of
  tree cells out of the columns. `bot_engine` repeats some of its state
  machine's branch conditions. These were left as they are, since a change
  there rebuilds the layout.
* The `luns` run of the release 1.1 bench puts a link reset alone and a core
  reset alone in every core cycle of a MODE SENSE(6) and a PREVENT ALLOW
  MEDIUM REMOVAL, but a link reset never meets the IN stall of PREVENT ALLOW
  MEDIUM REMOVAL with dH > 0.
* No run puts a link reset in the window of a command that reports a medium
  change. The reference model then keeps 06h/28h/00h, which the
  specification allows only where the reset does not count, and would reject
  the 06h/29h/00h that it gives for a reset that counts (interface, section
  Resets). Such a window is too short for the outcome to be fixed, so a bench
  case there could not tell the design right from wrong.
* The ECO rounds' antenna fallback (cf5529d), which spreads diodes along a
  net that `repair_antennas` leaves over its ratio, has run only on run
  r037's database, as a probe; run r038 did not need it.
* The first ECO round puts no delay cell at a routed hold miss: on
  global-route estimates `insert_buffer` crashed the placer in runs r019 and
  r026, so those cells wait for the later rounds.
* Weaknesses of the ECO rounds that no run has met yet: delay cells after the relief's
  `replace_cell` may stop on EST-0104; the relief judges loads at the slow and
  fast corners only (`runs/r019_r020_extracted_loads.rst`); and in frozen mode
  a release cell that repair sized to another width is sized back with no
  timing check after it. The sign-off times and checks the result in every
  case.
* Fixed in the ECO scripts but not yet run (R37 to R40). The first stage of a
  functional ECO routes again the existing net that a moved register input
  takes, takes the wire off a net whose last load moved while its driver holds
  state, and holds the DEF of its start database and the release's GDS to the
  digests in `runs/release_digests.txt` before any edit. Every ECO round routes
  again each net whose pins changed, so pin swaps, cloned gates and removed
  buffers are covered as well as the nets of changed cells. The next
  functional ECO runs the first stage. The rounds' part has run in runs r028
  and r032, whose first rounds routed 12 and 7 nets again for changed pins
  alone. The next ECO's make targets must give the first stage
  `START_RELEASE` and `START_GDS`, and count `flow/functional_eco.tcl`,
  `flow/release_digest.py` and the digest file among their inputs.
* `flow/eco_diff.py` takes an undecided proof as a change, which is safe but
  can make the ECO larger; its simulation only picks candidate pairs.

The RTL changed after the freeze (62fd181) for review cases R21 and R24, with
their reasons in the commits and in `doc/design_review.rst`.

## Building and testing

The tools are those installed on the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with slang, KLayout, Icarus Verilog, the IHP
SG13G2 kit (`$PDK_ROOT`), rumur for the protocol models, and the `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off's lock, design, bench, mutant and coverage checks, and beside them synthesis through placement, `signoff run --early` on the placed database, the placed-design checks, the four-state simulation of the RTL, the TopMetal2 spacing check and the reset-domain test |
| `make synth floorplan place cts groute route final` | the flow stages into `build/sukhothai/`, each saving a database |
| `make signoff` | everything from a clean checkout: the flow to GDS and the hand-off views, the whole sign-off with `-D power=func` and `-D power=shift`, and the project checks |
| `signoff run signoff/sukhothai.toml --release -D power=func` (and `shift`) | the release bars on a build that `make signoff` finished, compared with `runs/signoff.csv` (give each its own `--out`) |
| `make release-digest RELEASE=2.0` | once a release is signed off, the sha256 of its final DEF and GDS (GDS time stamps left out) into `runs/release_digests.txt`, which is committed with it |
| `make release-check RELEASE=1.1 HANDOFF=build/host` | a build's final DEF and GDS held to a release's recorded digests |
| `make views gds` | DEF, netlists, abstract LEF, SPEF per corner, Liberty per mode and corner, stand-alone mode SDCs, the chain map traced through the netlist, the spare map, and the GDS |
| `make views-readback` | every view read back: LEF, Liberty, netlist with each SDC and SPEF in OpenROAD, the spare map against the final database, GDS in KLayout |
| `make place-modes STAGE=...` | setup and hold of a stage's database in func, shift and capture |
| `make check`, `make check-final` | floorplan and scan targets, flop share per shift clock, crossings by scan group, spare clusters whole and within reach of every cell (and, on the final design, TopMetal2 spacing, shift simulation, hold share, the lockup-latch report, and the four-state simulation, which runs on the RTL) |
| `make reset-domains` | the bench's reset run with every flip-flop of the RTL watched: no register of the running domain may change off its clock edge while the other domain's reset is asserted |
| `make lockup-report` | hold slack of the worst lockup-latch hop per pair of scan groups, with the scan clocks at their 9 ns minimum high time, failing on a slack below 0 ns or on latches that open before the capturing clock rises |
| `make sources` | the IR taps of the sign-off (`signoff/power_sources.toml`) from the floorplan's supply pins |
| `make ir-points` | drop at the farthest grid points, from the sign-off's IR files |
| `make ir-summary` | IR drop, power and taps of both workloads for integration (`views/ir_summary.txt`) |
| `make check-cases` | every project check against its bad inputs in `tests/cases/`, one fault to a case, where a case passes only when its check fails with the line of the rule it plants (the lockup cases, `make check-case-lockup`, need the final database; `make check-case-header` runs the release 1.1 bench on a copy that takes card responses one core edge early) |
| `make model` | the Murphi models (outside CI, about 70 s) |

`.ci/run` runs `make ci` from a clean checkout. `build/` is kept out of git; a
stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit cells only inside the wrappers |
| `tb/`, `model/` | testbench, card model, link monitor, reference model, protocol models (release 1.1's, locked) |
| `constraints/` | `func.sdc`, `shift.sdc`, `capture.sdc` |
| `flow/` | ORFS synthesis settings, our OpenROAD stages and the hand-off views |
| `scripts/`, `tests/cases/` | project checks and the bad inputs they are seen to fail on |
| `signoff/` | sign-off configuration (`sukhothai.toml`, including `sukhothai_common.toml`), locked limits, IR taps, pending list |
| `doc/` | specification, plan, design review, protocol models |
| `runs/` | runs table, run records, layout pictures, and the figures that `signoff run --record` writes (`signoff.csv`) |
