# Sukhothai-UHS2

Sukhothai is the link and bulk-only-transport engine of a four-slot UHS-II card
reader, one flat block in IHP SG13G2. It takes 32-bit bulk OUT and IN streams
from a USB controller at 125 MHz, runs SCSI READ(10), WRITE(10), INQUIRY,
REQUEST SENSE, READ CAPACITY(10) and TEST UNIT READY on one of four logical
units, and turns them into command packets and 512-byte data bursts on four
two-lane UHS-II links at 78 MHz, with CRC-16, flow-control tokens and ACK/NAK
go-back-N retry. It has about 46,700 cells and 14 SRAMs, full scan with clock
gating in 16 chains on four staggered 50 MHz shift clocks.

![layout](doc/layout.png)

The picture is the routed design of run r010 (commit 0ed471a): the two SRAM
columns each hold two slots' payload buffers P0/P1, which face each other
across one channel per slot, and the two slots' retransmit buffers R at the
bottom; E0 and E1 sit in the west band by the USB pins, and each slot's link
logic sits in the south strip under its own UHS-II ports. The channels carry
only the SRAMs' own wires, ties and enable gates, and some repair buffers.

**Status: not signed off.** `make signoff` has run from a clean checkout to
GDS and through the whole sign-off in both power variants (run r010,
`SIGNOFF OPEN`: every check that fails stands in `signoff/pending`).
Routing, DRC (the kit's main rules) and LVS are clean, and so are bench, gate
simulation, equivalence, coverage, mutants, crossings, power, the grid and
the IR drop of both workloads. Open are capture-mode setup on the scan enable,
a few functional setup and hold paths, slew and capacitance on nets that the
last ECO round routed again, five antenna nets, port skew on scan_clk1 and
clock-pin slew on seven pins.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| func setup, slow corner (clk_core 8.000 ns, clk_link 12.820 ns) | >= 0 | -0.413 ns (24 endpoints, engine to E0 write data) | r010, 0ed471a |
| func hold, slow / typical / fast | >= 0 | met / met / -0.048 ns (3 endpoints) | r010, 0ed471a |
| shift mode, every corner | met | met | r010, 0ed471a |
| capture mode, slow corner | met | setup -1.721 ns (990 endpoints, scan_en); hold and recovery met | r010, 0ed471a |
| Port skew, slow corner | 0.5 ns (clk_core, clk_link), 0.6 ns (scan clocks) | clk_core 0.260, clk_link 0.092, scan_clk0 to 3: 0.373 / 0.722 / 0.284 / 0.566 ns | r010, 0ed471a |
| Clock-pin slew, typical corner | 150 ps | 295 ps on 7 of 11,802 pins | r010, 0ed471a |
| Slew, capacitance, slow corner | Liberty limits | 75 pins over slew, 154 over capacitance | r010, 0ed471a |
| Router markers, DRC, LVS | clean | clean | r010, 0ed471a |
| Antennas | ratio 200 | 5 nets over (BM pins of slot 2's R) | r010, 0ed471a |
| Cells | about 30,000 (ceiling 60,000) | 46,726 in synthesis (50,940 with buffers and ties, as the sign-off counts) | r010, 0ed471a |
| Outline | 1.5:1 at 52% | 2931.36 x 1954.26 um die, 53.3% routed | r010, 0ed471a |
| Flops per shift clock, final netlist | 22 to 28% | 22.6 / 25.4 / 25.2 / 26.7% | r010, 0ed471a |
| Shift simulation, final netlist, staggered clocks | every chain carries its patterns | 16 of 16 pass, 2,581 shift cycles | r010, 0ed471a |
| Crossings by scan group, final netlist | earlier to later only through a lockup latch | pass | r010, 0ed471a |
| Hold buffers | < 10% of cell area | 3.24% (2,598 buffers) | r010, 0ed471a |
| TopMetal2 wide-line spacing | 5 um over 50 um of run | pass (closest pair 6.0 um) | r010, 0ed471a |
| Four-state simulation | no unknown control output after reset | pass | r010, 0ed471a |
| Static IR drop, READ(10) workload | <= 1.6% per rail | 0.461% (96.2 mW); at most 0.339% at the farthest grid points | r010, 0ed471a |
| Static IR drop, random-fill shift | <= 1.6% per rail | 0.397% (87.2 mW) | r010, 0ed471a |
| 64 KB READ(10), core cycles first to last IN word | <= 32,768 | 27,514 | r010, 0ed471a |
| NAK last symbol to resent start word | <= 12 link cycles | 6 | r010, 0ed471a |
| Last free payload word to usb_out_ready low | <= 4 core cycles | 1 | r010, 0ed471a |
| Coverage, lines and branches | 90% | 98.0% and 96.6% | signoff coverage, 62fd181 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | r010, 0ed471a |

The routed figures come from `make signoff` in a fresh clone of 0ed471a with
an empty build folder (run r010, `runs/r010_clock_columns_and_clean_build.rst`).
It ran `signoff run signoff/sukhothai.toml --record` with `-D power=func` and
`-D power=shift`, which wrote `runs/signoff.csv`. The run was stopped once by
mistake in the clock balance stage and started again with the same command,
which went on from that stage. Its recipe then stopped on a `tail` option
before the project checks, so `make -k check-final ir-points` ran in the same
clone at 2915d65, which fixed the recipe and changes no stage.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the review table (`doc/design_review.rst`, R1 to R20), the integration notes
(`doc/integration.rst`), the protocol models (`make model`), the full RTL with
all 14 SRAMs, the testbench (all twelve runs pass, also on the netlist), the
three mode SDCs, the flow to GDS with the hand-off views, `make signoff` from a
clean checkout, and the project checks on the final netlist and layout.
Routing, DRC and LVS are clean since run r009, after the channels were kept
free of unrelated logic and the SRAMs covered on Metal4 (R19, R20).

Open, each also in `signoff/pending` (run r010):

* Capture setup on scan_en (-1.721 ns, 990 endpoints) and the electrical
  misses. The second ECO round repairs with no parasitics on the nets that it
  creates (EST-0027), and it chose a `sg13g2_buf_1` for a fanout repair on the
  scan_en tree that then drove 0.45 pF. Banning buf_1 and buf_2 there made it
  choose a delay cell instead (run r011, -1.78 ns), so that change was taken
  back. The next step is a repair that sees the new nets' wires.
* func setup -0.413 ns (engine state to E0 write data) and fast hold
  -0.048 ns (crossbar root to slice 0).
* Five antenna nets on the tied BM pins of slot 2's R.
* Port skew on scan_clk1 (0.722 ns, 2 of 2,421 registers: the crossbar
  slice's read-data landing) and clock-pin slew of 295 ps on seven pins.
* The final utilization (53.3%) is above the floorplan check's bar of
  53.0% (the 52% target plus one point), from the ECO's hold and repair
  buffers; `check_floorplan` fails on it.
* The cell count is 56% above the estimate (`runs/r001_r003_size.rst`).
* Survivor 96 of the mutant check, which no port or register shows
  (`runs/mutants.rst`).
* The four-state simulation converts `packet_rx` and `packet_tx` with Yosys
  first, because Icarus does not parse them.
* The OUT path depends on responses reaching the engine no later than the
  credits that follow them (R18), which the specification does not state.
* `usb_in_path` and `usb_out_path` each carry FIFO storage and pointer logic of
  the same shape, which one parameterized FIFO could serve.

The RTL last changed at 62fd181, and no failing check above calls for an RTL
change so far.

## Building and testing

The tools are those installed on the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with slang, KLayout, Icarus Verilog, the IHP
SG13G2 kit (`$PDK_ROOT`), rumur for the protocol models, and the `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off's lock, design, bench, mutant and coverage checks, synthesis through placement, `signoff run --early` on the placed database, the placed-design checks, the four-state simulation, the TopMetal2 spacing check and the reset-domain test |
| `make synth floorplan place cts groute route final` | the flow stages into `build/sukhothai/`, each saving a database |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, the whole sign-off with `-D power=func` and `-D power=shift`, and the project checks on the final netlist and layout |
| `make views gds` | DEF, netlists, abstract LEF, SPEF per corner, Liberty per mode and corner, stand-alone mode SDCs, the chain map traced through the netlist, and the GDS |
| `make views-readback` | every view read back: LEF, Liberty, netlist with each SDC and SPEF in OpenROAD, GDS in KLayout |
| `make place-modes STAGE=...` | setup and hold of a stage's database in func, shift and capture |
| `make check`, `make check-final` | floorplan and scan targets, flop share per shift clock, crossings by scan group (and, on the final design, TopMetal2 spacing, shift simulation, hold share, four-state, the lockup-latch report) |
| `make reset-domains` | the bench's reset run with every flip-flop of the RTL watched: no register of the running domain may change off its clock edge while the other domain's reset is asserted |
| `make lockup-report` | hold slack of the worst lockup-latch hop per pair of scan groups, with the scan clocks at their 9 ns minimum high time |
| `make sources` | the IR taps of the sign-off (`signoff/power_sources.toml`) from the floorplan's supply pins |
| `make ir-points` | drop at the farthest grid points, from the sign-off's IR files |
| `make ir-summary` | IR drop, power and taps of both workloads for integration (`views/ir_summary.txt`) |
| `make check-cases` | every project check against its bad input in `tests/cases/` |
| `make model` | the Murphi models (outside CI, about 70 s) |

`.ci/run` runs `make ci` from a clean checkout. `build/` is kept out of git; a
stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit cells only inside the wrappers |
| `tb/`, `model/` | testbench, card model, link monitor, reference model, protocol models |
| `constraints/` | `func.sdc`, `shift.sdc`, `capture.sdc` |
| `flow/` | ORFS synthesis settings, our OpenROAD stages and the hand-off views |
| `scripts/`, `tests/cases/` | project checks and the bad inputs they are seen to fail on |
| `signoff/` | sign-off configuration, locked limits, IR taps, pending list |
| `doc/` | specification, plan, design review, protocol models |
| `runs/` | runs table, run records, layout pictures, and the figures that `signoff run --record` writes (`signoff.csv`) |
