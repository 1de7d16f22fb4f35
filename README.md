# Sukhothai-UHS2

Sukhothai is the link and bulk-only-transport engine of a four-slot UHS-II card
reader, one flat block in IHP SG13G2. It takes 32-bit bulk OUT and IN streams
from a USB controller at 125 MHz, runs SCSI READ(10), WRITE(10), INQUIRY,
REQUEST SENSE, READ CAPACITY(10) and TEST UNIT READY on one of four logical
units, and turns them into command packets and 512-byte data bursts on four
two-lane UHS-II links at 78 MHz, with CRC-16, flow-control tokens and ACK/NAK
go-back-N retry. It has about 49,400 cells and 14 SRAMs, full scan with clock
gating in 16 chains on four staggered 50 MHz shift clocks.

![layout](doc/layout.png)

The picture is the routed design of run r015 (commit 73922a8): the two SRAM
columns each hold two slots' payload buffers P0/P1, which face each other
across one channel per slot, and the two slots' retransmit buffers R at the
bottom; E0 and E1 sit in the west band by the USB pins, and each slot's link
logic sits in the south strip under its own UHS-II ports.

**Status: not signed off.** `make signoff` ran from a clean checkout to GDS
and through the whole sign-off in both power variants (run r015). Both end
`SIGNOFF OPEN` with 28 checks passing and one open: electrical, where 9 pins
are over their capacitance limit at the slow corner (worst 354.7 fF against
300) and 1 at typical. Setup and hold in every mode at every corner, clock-pin
slew and port skew, antennas, routing, DRC (the kit's main rules), LVS, bench,
gate simulation, equivalence, coverage, mutants, crossings, power, the grid and
IR drop pass, and so does every project check.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| func setup, slow corner (clk_core 8.000 ns, clk_link 12.820 ns) | >= 0 | +0.078 ns | r015, 73922a8 |
| func hold, slow / typical / fast | >= 0 | +0.100 / +0.079 / +0.050 ns | r015, 73922a8 |
| shift and capture, every corner | met | met; capture setup on scan_en +0.416 ns (slow); hold +0.050 ns (fast) | r015, 73922a8 |
| Port skew, every corner | 0.5 ns (clk_core, clk_link), 0.6 ns (scan clocks) | slow: clk_core 0.146, clk_link 0.140, scan_clk0 to 3: 0.522 / 0.490 / 0.358 / 0.385 ns (capture) | r015, 73922a8 |
| Clock-pin slew, typical corner | 150 ps | 93.7 ps worst, 0 of 11,928 pins over | r015, 73922a8 |
| Slew, capacitance, slow corner | Liberty limits | slew met; 9 pins over capacitance (worst 354.7 fF of 300), 1 at typical (319.8 fF) | r015, 73922a8 |
| Router markers, DRC, LVS | clean | clean | r015, 73922a8 |
| Antennas | ratio 200 | 0 nets over | r015, 73922a8 |
| Cells | about 30,000 (ceiling 60,000) | 49,398 in synthesis (53,756 with buffers and ties, as the sign-off counts) | r015, 73922a8 |
| Outline | 1.5:1 at 52%, die at most 5,728,700 um2 | 2931.36 x 1954.26 um die (5,728,640 um2), 52.9% routed (check bar 53.0%) | r015, 73922a8 |
| Flops per shift clock, final netlist | 22 to 28% | 22.7 / 25.4 / 25.3 / 26.7% | r015, 73922a8 |
| Shift simulation, final netlist, staggered clocks | every chain carries its patterns | 16 of 16 pass, 2,608 shift cycles | r015, 73922a8 |
| Crossings by scan group, final netlist | earlier to later only through a lockup latch | pass | r015, 73922a8 |
| Lockup-latch hold at the 9 ns minimum high time | >= 0 | +1.091 ns worst (scan_clk0 to scan_clk3, slow) | r015, 73922a8 |
| Hold buffers | < 10% of cell area | 2.50% (1,970 buffers) | r015, 73922a8 |
| TopMetal2 wide-line spacing | 5 um over 50 um of run | pass | r015, 73922a8 |
| Four-state simulation | no unknown control output after reset | pass | r015, 73922a8 |
| Static IR drop, READ(10) workload | <= 1.6% per rail | 0.470% (88.7 mW); at most 0.312% at the farthest grid points | r015, 73922a8 |
| Static IR drop, random-fill shift | <= 1.6% per rail | 0.388% (83.7 mW) | r015, 73922a8 |
| 64 KB READ(10), core cycles first to last IN word | <= 32,768 | 27,517 | r015, 73922a8 |
| NAK last symbol to resent start word | <= 12 link cycles | 6 | r015, 73922a8 |
| Last free payload word to usb_out_ready low | <= 4 core cycles | 1 | r015, 73922a8 |
| Coverage, lines and branches | 90% | 98.0% and 96.3% | r015, 73922a8 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | r015, 73922a8 |

The routed figures come from `make signoff` in a fresh clone with an empty
build folder (run r015, `runs/r015_r016_ties_clock_pins_eco.rst`). The run
started at b7984cb. Its ECO was started again from the routed database
several times while the fixes in the record were made, and ran to the end at
73922a8; the commits between change only the ECO script and its settings, so
the stages up to the extraction of the routed design kept their inputs and
were not redone. The sign-off then ran once more at fa70b50, which changes
only `signoff/pending`, with `-D power=func` and `-D power=shift` and
`--record` (which wrote `runs/signoff.csv`), followed by the project checks.
The commits after fa70b50 change documents, the run records, a duplicate
ECO hold margin in `flow/route.mk` (the 0.05 ns in `flow/final.mk` was the
one in force), and the ECO. From its second round on, the ECO now reads every
driver's load from the extraction before repair, and moves a driver within
the capacitance margin to a stronger cell, or buffers it at its pin where
there is none (an SRAM output); repair then uses no `buf_1`. In run r019,
`make signoff` from a clean checkout of 3311518 with the ECO at 4250bb7, the
relief took the capacitance class from 30 pins to 2 in the second round, but
a `buf_1` that repair built in that round left 9 slew pins, and the round
check stopped the build. Run r021 repeated the second and third rounds with
`buf_1` kept out (`runs/r019_r020_extracted_loads.rst`). No sign-off has run
on the new ECO yet, so the figures above stay those of r015.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the review table (`doc/design_review.rst`, R1 to R24), the integration notes
(`doc/integration.rst`), the protocol models (`make model`), the full RTL with
all 14 SRAMs, the testbench (all twelve runs pass, also on the netlist), the
reset-domain test, the three mode SDCs, the flow to GDS with the hand-off
views, `make signoff` from a clean checkout, and the project checks on the
final netlist and layout. The review cases of the second reading are in the
design: reset-domain crossing (R21), the scan_en window (R22), the scan-clock
high time of 9 to 11 ns (R23), the medium change (R24) and the order of
responses and releases (R18, with an assertion). Setup, hold, clocks,
antennas and utilization, open in run r014, pass in r015.

Open, also in `signoff/pending` (run r015):

* Capacitance on 9 pins at the slow corner (worst 354.7 fF against 300) and
  1 at typical, in r015. They are nets that ECO repair left as they were,
  because `repair_design` judges a routed net on its Steiner estimate, which
  misses the detour round an SRAM column: a `buf_1` that drives flops beside
  slot 3's R, a diode left 550 um from its net, channel muxes and USB read
  registers at 300 to 310 fF, and three SRAM outputs at 68 fF against 64.
  The ECO now relieves such drivers on the extraction. In run r019 that left
  2 pins after the second round, and 9 slew pins from a repair `buf_1`;
  run r021, with `buf_1` kept out of repair, ended its third round with setup
  +0.047 ns, hold +0.038 ns, and no slew, capacitance or antenna miss on the
  flow's check at the slow and fast corners. The sign-off's electrical check
  alone, run on that database, passed every slew, capacitance and fanout item
  in all modes at all three corners (worst capacitance 50.61 fF of 64 at an
  SRAM output). A complete `make signoff` with this ECO is the next work.
* Release 1.0 waits for that class.
* Mutant survivors 24, 26 and 103, which no specified behaviour shows at the
  ports (`runs/mutants.rst`).
* The four-state simulation converts `packet_rx` and `packet_tx` with Yosys
  first, because Icarus does not parse them.
* `usb_in_path` and `usb_out_path` each carry FIFO storage and pointer logic of
  the same shape, which one parameterized FIFO could serve.
* The kit's extra DRC rules and the density checks were not run.

The RTL changed after the freeze (62fd181) for review cases R21 and R24, with
their reasons in the commits and in `doc/design_review.rst`.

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
