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
Release 2.1 is a new layout, not an ECO. Run r046
(`runs/r045_r046_release_2_1.rst`) is `make signoff` from a fresh clone of
dbf03fe with an empty build, untouched by hand. Its ECO rounds, whose global
route now keeps new Metal4 and Metal5 routes out of every macro and the ring
of gcells round it (`doc/plan.rst`, section Flow), ran once each with no
router marker. Its sign-off ended `SIGNOFF OPEN` in both power workloads,
with every check passed but one item of the clocks check: the port skew of scan_clk0 in capture at the
slow corner, 0.60103 ns against 0.6 at one spare flop, which stands in
`signoff/pending`. So release 2.1 is not signed off, and its release runs,
the views' readback and its digests wait for a layout that passes.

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
design, which holds all five mends. `runs/signoff.csv` holds the figures of
run r046's sign-off (setup +0.018 ns, hold +0.032 ns, 72.42 mW on the
READ(10) workload), whose project checks had not ended when this table was
last updated. Run r046 is of dbf03fe. Release 2.0's figures are from run r032 at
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

Closed: the specification (`doc/interface.rst`, with release 2.1's five
mends), the plan (`doc/plan.rst`), the review table (`doc/design_review.rst`,
R1 to R55), the integration notes (`doc/integration.rst`), the protocol
models (`make model`), the RTL with all 14 SRAMs, the testbench (all twelve
runs pass, also on the netlist) and the extra benches of release 2.0's held
READ and release 2.1's mends, the reset-domain test, the three mode SDCs, the
flow to GDS with the hand-off views, releases 1.0, 1.1 and 2.0 with their
release runs (runs r022, r024 and r032) and release 2.0's DEF and GDS
digests, and release 1.1's power by group, unit and clock (run r025).

Open:

* Release 2.1 is not signed off. Run r046's sign-off missed, in both power
  workloads, the port skew of scan_clk0 in capture at the slow corner:
  0.60103 ns against 0.6 at the spare flop `spare6_sdfrbpq_0` in slot 0's
  channel (2 of 2,588 port registers over). In capture `scan_en` reaches
  every scan flop, so the figure is the spread of group 0's whole tree. The
  flop takes its clock through a far-pin buffer below a `buf_8` branch
  buffer whose extracted load is 1.5 times the clock stage's placement
  estimate, and neither placement nor global-route estimates show the
  lateness (a probe script that is not part of the repository read +0.492
  and +0.498 ns there). A mend in the clock stage has not been tried.
* A driver whose new net still keeps router markers after rerouting in an
  ECO round gets no buffer on its net from the relief or from repair in that
  round's next run and in the later rounds, though it can still be resized
  (`doc/plan.rst`, section Flow). Its load then stays within the capacitance
  margin of the flow's extraction, and the sign-off judges its capacitance
  and slew against the Liberty limits. With new routes kept off the macro
  edges this has not been needed on run r044's first-round database.
* The timing models are written without the hand-off SDC's input drivers,
  because `write_timing_model` counts a clock port's driver into every arc of
  that clock. No final
  database has been through the views stage since that change.
* Placement of release 2.1's netlist took 47 minutes in run r033, all in
  `repair_timing`, and 5 to 6 minutes in later runs, against about five for
  release 2.0's. The cause was not found.
* The five bench runs of release 2.1's mends are an extra bench, since the
  sign-off allows twelve runs in the design's own bench, which has them.
  Extra benches count for mutants and coverage but not at a release, and gate
  simulation does not run them. Three of them rest on behaviour that the
  specification allows but does not require (the block taking the next CBW
  during a CSW) or on the card model's internals (its RESTART repeat check is
  silenced during a lock loss, and `write_res_restart` and `write_res_late`
  end the card's WRITE early by setting the locked card model's command state
  from the bench, since the model has no control for it; `write_res_late`
  also holds the card's credit at two bursts by lowering its credit setting
  from the bench, and checks that the limit that the card sends never moves),
  and no run covers a core reset that abandons a restart.
* `tb/port_cases_tb.sv` repeats the locked bench's harness (the DUT and card
  model instances, clocks, the USB host and register tasks) and types in the
  symbol, token and register codes it needs rather than importing them, since
  the locked bench cannot be changed to share them.
* The two sign-off runs that `make signoff` starts side by side peak at about
  45 GB of the machine's 47 GB (45.4 GB in run r024, sampled every 10 s), so
  no other large job may run beside them.
* Mutant survivors 24, 26 and 107 (103 on the ungated RTL), reset and stuck
  mutants in synchronizers that no specified behaviour shows at the ports,
  and 2 and 91, in the engine's handling of a good READ response that comes
  before its data stage ends. The slot holds every such response until its
  last data word has left, so no port reaches them, and the held `write` run
  of `tb/read_hold.sv` checks the case should that change
  (`runs/mutants.rst`). The sign-off bars (26 of 30 and 14 of 20) hold, but
  the figures (27 and 18) are below release 1.1's (28 and 19).
* The four-state simulation converts `packet_rx` and `packet_tx` with Yosys
  first, because Icarus does not parse them.
* `usb_in_path` and `usb_out_path` each carry FIFO storage and pointer logic of
  the same shape, which one parameterized FIFO could serve.
* The kit's extra DRC rules and the density checks were not run. The release
  run states that the extra rules are left out for a release of over 10,000
  cells.
* Release 1.0's own layout keeps the input that the stricter antenna deck
  flags at 200.4 (R26); release 1.1 mends it.
* Clock-pin slew is judged at the clock stage on placement parasitics and in
  the ECO rounds at the slow corner only, against a bound (0.215 ns) taken
  from the slow-to-typical ratio on run r031's database (1.55 to 1.86). A
  net whose ratio falls below 1.55 could pass the rounds and still fail the
  sign-off at the typical corner, and a driver that is already a `buf_16` is
  only reported. Such a driver also makes every later round run its repair
  again, with nothing that it can mend.
* Hold buffers take more of the standard-cell area since clock gating (3.36%
  in release 2.0, 3.84% in release 2.1, run r038), against 2.52% in release 1.1, because gated
  flops are clocked later on average than the ungated ones beside them. The
  limit is 10%.
* `flow/cts.tcl` builds its leaf, driver, tap and split buffers in steps of
  the same shape that one procedure could serve, and the test of whether a
  cell lies in a column is written both in `beside_columns` and in the move of
  tree cells out of the columns. `bot_engine` repeats some of its state
  machine's branch conditions. These stay as they are, since a change there
  rebuilds the layout.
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
* The first ECO round puts no delay cell at a routed hold miss, because on
  global-route estimates `insert_buffer` crashed the placer, so those cells
  wait for the later rounds.
* Weaknesses of the ECO rounds that no run has met: delay cells after the
  relief's `replace_cell` may stop on EST-0104; the relief judges loads at the
  slow and fast corners only (`runs/r019_r020_extracted_loads.rst`); and in
  frozen mode a release cell that repair sized to another width is sized back
  with no timing check after it. The sign-off times and checks the result in
  every case.
* The ECO rounds' antenna fallback, which spreads diodes along a net that
  `repair_antennas` leaves over its ratio, has run only as a probe on run
  r037's database.
* The functional ECO scripts (`flow/host_eco.tcl`, `flow/functional_eco.tcl`,
  `flow/eco_diff.py`) have not run since their last fixes (R37 to R40). The
  next functional ECO's make targets must give the first stage
  `START_RELEASE` and `START_GDS`, and count `flow/functional_eco.tcl`,
  `flow/release_digest.py` and the digest file among their inputs.
  `flow/eco_diff.py` takes an undecided proof as a change, which is safe but
  can make the ECO larger; its simulation only picks candidate pairs.
* `.ci/run` takes about 20 minutes on an idle machine (1,203 s in a clean
  clone of e75b8a8, 1,180 s at the last landing, and 1,345 s in one of
  c75a748 at a lower priority beside run r044's third ECO round), at the
  20-minute aim or over it, and the mutant check is nearly all of it.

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
| `make release-check RELEASE=2.0` | a build's final DEF and GDS held to a release's recorded digests |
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
