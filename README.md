# Sukhothai-UHS2

Sukhothai is the link and bulk-only-transport engine of a four-slot UHS-II card
reader, one flat block in IHP SG13G2. It takes 32-bit bulk OUT and IN streams
from a USB controller at 125 MHz, runs SCSI READ(10), WRITE(10), INQUIRY,
REQUEST SENSE, READ CAPACITY(10) and TEST UNIT READY on one of four logical
units, and turns them into command packets and 512-byte data bursts on four
two-lane UHS-II links at 78 MHz, with CRC-16, flow-control tokens and ACK/NAK
go-back-N retry. It has about 49,300 cells and 14 SRAMs, full scan with clock
gating in 16 chains on four staggered 50 MHz shift clocks.

![layout](doc/layout.png)

The picture is the routed design of run r022, the release run: the two SRAM
columns each hold two slots' payload buffers P0/P1, which face each other
across one channel per slot, and the two slots' retransmit buffers R at the
bottom; E0 and E1 sit in the west band by the USB pins, and each slot's link
logic sits in the south strip under its own UHS-II ports.

**Status: release 1.0, signed off; release 1.1 in progress, not signed off.**
Release 1.0 (figures of run r022, commit 6522a4e) ended `SIGNOFF PASS` with
29 checks passing in both power workloads and in the release runs
(`signoff run signoff/sukhothai.toml --release`, `-D power=func` and `-D
power=shift`). Run r022 was not one clean run: `make signoff` started in a
fresh clone of 5e98f75 with an empty build folder, stopped in the hand-off
views, and went on in the same folder once the ECO's net names were fixed in
6522a4e (below). Release 1.1 adds MODE SENSE(6) and PREVENT ALLOW MEDIUM
REMOVAL as a functional ECO on release 1.0's layout (`eco/`,
`signoff/sukhothai_host.toml`). In run r023, a development run in which the
flow scripts changed between stages, the ECO was built on a rebuilt release
1.0 database, its views were read back, and its sign-off passed every check
that was run: all but DRC and LVS with `-D power=func`, then DRC and LVS,
and power and IR with `-D power=shift`, with every project check passing on its
layout. It is not signed off: no single `signoff run` has given `SIGNOFF PASS`
for it, and the release run is owed (see below).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| func setup, slow corner (clk_core 8.000 ns, clk_link 12.820 ns) | >= 0 | +0.047 ns | r022, 6522a4e |
| func hold, slow / typical / fast | >= 0 | +0.116 / +0.077 / +0.038 ns | r022, 6522a4e |
| shift and capture, every corner | met | met; capture setup on scan_en +0.512 ns (slow); hold +0.046 ns (fast) | r022, 6522a4e |
| Port skew, every corner | 0.5 ns (clk_core, clk_link), 0.6 ns (scan clocks) | slow: clk_core 0.170, clk_link 0.149, scan_clk0 to 3: 0.519 / 0.486 / 0.358 / 0.375 ns (capture) | r022, 6522a4e |
| Clock-pin slew, typical corner | 150 ps | 93.6 ps worst, 0 of 11,928 pins over | r022, 6522a4e |
| Slew, capacitance, fanout, every corner | Liberty limits | met; worst capacitance 50.61 fF of 64 (an SRAM output), worst slew 0.551 ns of 0.595 | r022, 6522a4e |
| Router markers, DRC, LVS | clean | clean | r022, 6522a4e |
| Antennas | ratio 200 | 0 nets over | r022, 6522a4e |
| Cells | about 30,000 (ceiling 60,000) | 49,317 in synthesis (53,756 with buffers and ties, as the sign-off counts) | r022, 6522a4e (count from r023) |
| Outline | 1.5:1 at 52%, die at most 5,728,700 um2 | 2931.36 x 1954.26 um die (5,728,640 um2), 52.87% routed (check bar 53.0%) | r022, 6522a4e |
| Flops per shift clock, final netlist | 22 to 28% | 22.7 / 25.4 / 25.3 / 26.7% | r022, 6522a4e |
| Shift simulation, final netlist, staggered clocks | every chain carries its patterns | 16 of 16 pass, 2,608 shift cycles | r022, 6522a4e |
| Crossings by scan group, final netlist | earlier to later only through a lockup latch | pass | r022, 6522a4e |
| Lockup-latch hold at the 9 ns minimum high time | >= 0 | +1.088 ns worst (scan_clk0 to scan_clk3, slow) | r022, 6522a4e |
| Hold buffers | < 10% of cell area | 2.52% (1,981 buffers) | r022, 6522a4e |
| TopMetal2 wide-line spacing | 5 um over 50 um of run | pass | r022, 6522a4e |
| Four-state simulation of the RTL | no unknown control output after reset | pass | r022, 6522a4e |
| Static IR drop, READ(10) workload | <= 1.6% per rail | 0.470% (88.6 mW); at most 0.312% at the farthest grid points | r022, 6522a4e |
| Static IR drop, random-fill shift | <= 1.6% per rail | 0.386% (83.7 mW) | r022, 6522a4e |
| 64 KB READ(10), core cycles first to last IN word | <= 32,768 | 27,517 | r022, 6522a4e |
| NAK last symbol to resent start word | <= 12 link cycles | 6 | r022, 6522a4e |
| Last free payload word to usb_out_ready low | <= 4 core cycles | 1 | r022, 6522a4e |
| Coverage, lines and branches | 90% | 98.0% and 96.3% | r022, 6522a4e |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | r022, 6522a4e |

The figures come from run r022 (`runs/r022_signoff.rst`), `make signoff` in a
fresh clone of 5e98f75 with an empty build folder. Its first attempt stopped
in the hand-off views, because the netlist writer left the ECO's new net names
(`6_2_eco_load_net0`) unescaped. The names were changed in the ECO script
(6522a4e), the clone was brought to that commit, and `make signoff` ran on in
the same folder: the stages up to the extraction of the routed design kept
their inputs and were not redone, and the ECO, the views, the GDS, the
sign-off (with `--record`, which wrote `runs/signoff.csv`) and the project
checks all ran at 6522a4e. So r022 was a resumed run, not one clean run. The
release runs (`--release`, which compares its figures with `runs/signoff.csv`
and refuses `--record`), `make views-readback` and `make check-cases`
followed on the same build. The synthesis count of 49,317 cells (buffers and
ties aside) is that of run r023, whose netlist is the same as r022's (53,756
cells with them in both); this table had said 49,398.

In run r023 (`runs/r023_release_1_1_eco.rst`) release 1.0 was rebuilt in an
empty build folder on a new machine, at the commits that carry the release
review's fixes to the ECO rounds. Every ECO round repeated r022's figures to
the last digit, and the lockup report repeated +1.088 ns. Its sign-off was not
run in r023.

## Release 1.1

MODE SENSE(6) and PREVENT ALLOW MEDIUM REMOVAL are specified in
`doc/interface.rst` (section Mode sense and medium removal, marked release
1.1). The frozen sources of release 1.0 stay as they are. The change is in
`eco/`: the RTL patch (`bot_engine`, and an assertion in `slot_buffer` for the
response header crossing), the reference model and the bench. `make
host-sources` applies it to a copy, `make host-synth` synthesizes the copy
with the release's settings, and `make host-eco` implements the difference on
a copy of release 1.0's final database:

1. `flow/eco_diff.py` proves which register inputs change (65, all in
   `bot_engine`) by SAT sweeping on a miter of the two syntheses, and builds
   their new logic from the new netlist, taking a net from the database
   wherever it is proved equal to one of the old netlist's. That gives 435
   new cells, listed in `build/host/eco_diff.txt`.
2. `flow/host_eco.tcl` creates them, moves the changed register inputs to
   them, removes the 297 cells that no register reads any more, places the
   new cells in free sites beside the pins they join with every release cell
   locked, and routes only the changed nets. It also puts a diode beside the
   flop input that the stricter antenna deck flagged (R26).
3. Two repair rounds (`flow/final.tcl` in its frozen mode) follow, which may
   buffer but never move or remove a release cell.

The ECO has its own sign-off configuration, `signoff/sukhothai_host.toml`,
with the same limits and both power workloads, and a `[frozen]` table that
keeps the pins, their order, the outline, the placement and the clock tree of
release 1.0 (the 297 removed cells are its listed exceptions) with goals of
0 cells moved, at most 700 added, 500 removed and 2,000 nets rerouted.

| Release 1.1 figure | Limit or goal | Measured | Run, commit |
|---|---|---|---|
| Bench on the patched RTL, 12 runs with 102 new table cases and 40 random commands | pass | pass | r023 (bench), c792d87 |
| Mutants caught, patched RTL | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | r023, c792d87 |
| Coverage, lines and branches, patched RTL | 90% | 98.1% and 96.4% | r023, c792d87 |
| Response header assertion on its bad input | fires | fires (`make check-case-header`) | r023, c792d87 |
| Four-state simulation, patched RTL | no unknown control output | pass | r023, cd1313f |
| Sign-off of the ECO, `-D power=func`, every check but DRC and LVS (`--only function,logic,timing,layout,project`) | pass | 28 pass, 4 not applicable (rebuilt, levels, faults, record) | r023, b6b8344 |
| func setup, slow corner | >= 0 | +0.047 ns (+0.046943; release 1.0 +0.047237) | r023, b6b8344 |
| Hold, fast corner, func / shift and capture | >= 0 | +0.051 / +0.050 ns | r023, b6b8344 |
| Capture setup, slow corner | >= 0 | +0.494 ns | r023, b6b8344 |
| Equivalence with the patched synthesis, and with the patched RTL | proved | pass (equiv, rtl) | r023, b6b8344 |
| Frozen: pins, pin order, outline, placement, clock tree | kept | pass, with the 297 removed cells as listed exceptions | r023, b6b8344 |
| Cells moved / added / removed, nets rerouted | 0 / <= 700 / <= 500 / <= 2,000 | 0 / 493 / 297 / 1,744 | r023, b6b8344 |
| Static IR drop, READ(10) workload | <= 1.6% per rail | 0.470% (88.65 mW) | r023, b6b8344 |
| Utilization | 52% (check bar 53.0%) | 52.90% | r023, b6b8344 |
| DRC (kit's main rules) and LVS | clean | pass | r023 (`--only decks`), b6b8344 |
| Views read back (abstract, nine timing models, netlist with each SDC and a SPEF, GDS) | pass | pass | r023, b6b8344 |
| Project checks on the ECO's netlist and layout (`make check-final FINAL=build/host/final.odb`) | pass | floorplan, flop share (22.7 to 26.7%), crossings by scan group, TopMetal2 spacing, shift simulation 16 of 16 chains, hold buffers 2.52% (1,987), lockup hops +1.086 ns worst | r023, b6b8344 |
| Static IR drop, random-fill shift (`-D power=shift --only power,ir`) | <= 1.6% per rail | 0.386% (83.84 mW); farthest points (`scripts/ir_points.py`) pass; `make ir-summary` failed, since the partial shift run's report has no die figures | r023, b6b8344 |
| Strict antenna deck's flop input, router's Metal2 ratio | 200 | 199.42 before, 0.65 after; the stricter deck (a probe outside the flow) reports no item on the ECO's GDS | r023, b6b8344 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, with release 1.1), the plan
(`doc/plan.rst`), the review table (`doc/design_review.rst`, R1 to R36), the
integration notes (`doc/integration.rst`), the protocol models (`make
model`), the full RTL with all 14 SRAMs, the testbench (all twelve runs pass,
also on the netlist), the reset-domain test, the three mode SDCs, the flow to
GDS with the hand-off views, release 1.0's `make signoff` from a clean
checkout (now `make release-signoff`), the project checks on the final
netlist and layout, and release 1.0. The release review's
findings on 1.0 have their fixes (R25 to R31): the README says what r022 was,
the antenna finding is mended in the ECO's routing, the response header
crossing has its real argument and an assertion, the lockup report fails
below 0 ns, every bad input plants one fault and is held to its rule's line,
the four-state simulation is named as an RTL check, and the ECO rounds stop
when markers or antenna nets are left. `signoff/pending` is empty.

Open:

* Release 1.1 is not signed off. Run r023 ran its sign-off in parts on a
  database built by changing scripts, so the release run is owed: one
  uninterrupted `make` from a fresh clone with an empty build folder, ending
  `SIGNOFF PASS` for both configurations in both workloads, then `--release`
  runs of both, with `runs/signoff.csv` holding the figures of both. The
  `sukhothai_host-func` rows in `runs/signoff.csv` are r023's (`--record` on
  the partial run); the release run writes them again. The sign-off of the
  rebuilt release 1.0 database was not run in r023.
* CI now also runs the release 1.1 copy's function checks. It took 32.5
  minutes with both configurations in sequence and 28.8 minutes with them side
  by side (the current `make ci`), both on a machine loaded by the flow and
  the sign-off, against an aim of 20; an unloaded run has not been timed.
* Mutant survivors 24, 26 and 103 of release 1.0, which no specified
  behaviour shows at the ports (`runs/mutants.rst`). The patched copy's three
  survivors are reset mutants in synchronizers outside `bot_engine`.
* The four-state simulation converts `packet_rx` and `packet_tx` with Yosys
  first, because Icarus does not parse them.
* `usb_in_path` and `usb_out_path` each carry FIFO storage and pointer logic of
  the same shape, which one parameterized FIFO could serve.
* The kit's extra DRC rules and the density checks were not run.
* Release 1.0's own layout keeps the input that the stricter antenna deck
  flags at 200.4 (R26); release 1.1 mends it.
* The ECO has three weaknesses that no run has met yet
  (`runs/r019_r020_extracted_loads.rst`): delay cells for hold in the first
  round would go in on global-route estimates, where `insert_buffer` crashed
  the placer; delay cells after the relief's `replace_cell` may stop on
  EST-0104; and the relief judges loads at the slow and fast corners only.
* A link or core reset during one of the two new commands is not tested, and
  card swaps before them are tested on LUNs 0 and 2 only.
* Two weaknesses of the ECO rounds found by reading them, which no run has met
  yet: in frozen mode a release cell that repair sized to another width is
  sized back with no timing check after it (run r023 sized none), and a round
  routes again only the nets of cells whose master or place changed, so a pin
  swap by `repair_timing` would leave its nets on the old pins (release 1.0's
  rounds too; LVS was clean in r022 and the ECO's r023 run).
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
| `make ci` | the test command: the sign-off's lock, design, bench, mutant and coverage checks of release 1.0 and of the release 1.1 copy, synthesis through placement, `signoff run --early` on the placed database, the placed-design checks, the four-state simulation of the RTL, the TopMetal2 spacing check and the reset-domain test |
| `make synth floorplan place cts groute route final` | the flow stages into `build/sukhothai/`, each saving a database |
| `make signoff` | everything from a clean checkout: release 1.0 to GDS and the hand-off views, its whole sign-off with `-D power=func` and `-D power=shift` and the project checks (`make release-signoff`), then the release 1.1 ECO on that database with its own views, sign-off and checks (`make host-signoff`) |
| `make host-sources host-synth` | the release sources patched by `eco/*.patch` into `build/host/src/`, and their synthesis with the release's settings |
| `make host-eco` | the logic difference of the two syntheses (`flow/eco_diff.py`), applied to a copy of release 1.0's final database with no release cell moved (`flow/host_eco.tcl`), and two repair rounds |
| `make views gds` | DEF, netlists, abstract LEF, SPEF per corner, Liberty per mode and corner, stand-alone mode SDCs, the chain map traced through the netlist, and the GDS |
| `make views-readback` | every view read back: LEF, Liberty, netlist with each SDC and SPEF in OpenROAD, GDS in KLayout |
| `make place-modes STAGE=...` | setup and hold of a stage's database in func, shift and capture |
| `make check`, `make check-final` | floorplan and scan targets, flop share per shift clock, crossings by scan group (and, on the final design, TopMetal2 spacing, shift simulation, hold share, the lockup-latch report, and the four-state simulation, which runs on the RTL) |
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
| `rtl/` | SystemVerilog, one module per file; kit cells only inside the wrappers (release 1.0, frozen) |
| `tb/`, `model/` | testbench, card model, link monitor, reference model, protocol models (release 1.0, frozen) |
| `constraints/` | `func.sdc`, `shift.sdc`, `capture.sdc` (release 1.0, frozen) |
| `eco/` | release 1.1 as patches of the frozen sources: `rtl.patch`, `tb.patch`, `model.patch` |
| `flow/` | ORFS synthesis settings, our OpenROAD stages and the hand-off views |
| `scripts/`, `tests/cases/` | project checks and the bad inputs they are seen to fail on |
| `signoff/` | sign-off configurations (`sukhothai.toml` for release 1.0, `sukhothai_host.toml` for the release 1.1 ECO, both including `sukhothai_common.toml`), locked limits, IR taps, pending list |
| `doc/` | specification, plan, design review, protocol models |
| `runs/` | runs table, run records, layout pictures, and the figures that `signoff run --record` writes (`signoff.csv`) |
