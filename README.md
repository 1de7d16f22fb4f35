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

The picture is the routed design of run r014 (commit c1c3e47): the two SRAM
columns each hold two slots' payload buffers P0/P1, which face each other
across one channel per slot, and the two slots' retransmit buffers R at the
bottom; E0 and E1 sit in the west band by the USB pins, and each slot's link
logic sits in the south strip under its own UHS-II ports.

**Status: not signed off.** `make signoff` ran from a clean checkout to GDS
and through the whole sign-off in both power variants (run r014, commit
c1c3e47, `SIGNOFF OPEN`: every check that fails stands in `signoff/pending`).
Routing, DRC (the kit's main rules), LVS, bench, gate simulation, equivalence,
coverage, mutants, crossings, power, the grid, IR drop, port skew on every
clock, and capture and shift timing at every corner pass. Open are one
functional setup path group (-0.435 ns, engine to E0), two hold endpoints
(-0.037 ns), three antenna nets, 14 clock pins over the clock-slew limit,
one slew and 13 capacitance pins, and the final utilization (53.5% against
the floorplan check's 53.0%).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| func setup, slow corner (clk_core 8.000 ns, clk_link 12.820 ns) | >= 0 | -0.435 ns (17 endpoints, engine state to E0 write data) | r014, c1c3e47 |
| func hold, slow / typical / fast | >= 0 | -0.037 / -0.034 / -0.017 ns (2 endpoints, slot 2 write data to P0/P1) | r014, c1c3e47 |
| shift mode, every corner | met | met | r014, c1c3e47 |
| capture mode, every corner | met | met (setup, hold, recovery) | r014, c1c3e47 |
| Port skew, every corner | 0.5 ns (clk_core, clk_link), 0.6 ns (scan clocks) | slow: clk_core 0.123, clk_link 0.144, scan_clk0 to 3: 0.335 / 0.453 / 0.321 / 0.343 ns | r014, c1c3e47 |
| Clock-pin slew, typical corner | 150 ps | 334 ps on 14 of 11,928 pins | r014, c1c3e47 |
| Slew, capacitance, slow corner | Liberty limits | 1 pin over slew (an SRAM address pin), 13 over capacitance (worst 332.6 fF of 300) | r014, c1c3e47 |
| Router markers, DRC, LVS | clean | clean | r014, c1c3e47 |
| Antennas | ratio 200 | 3 nets over (worst 309, Metal3) | r014, c1c3e47 |
| Cells | about 30,000 (ceiling 60,000) | 49,398 in synthesis (53,756 with buffers and ties, as the sign-off counts) | r014, c1c3e47 |
| Outline | 1.5:1 at 52%, die at most 5,728,700 um2 | 2931.36 x 1954.26 um die (5,728,640 um2), 53.5% routed | r014, c1c3e47 |
| Flops per shift clock, final netlist | 22 to 28% | 22.7 / 25.4 / 25.3 / 26.7% | r014, c1c3e47 |
| Shift simulation, final netlist, staggered clocks | every chain carries its patterns | 16 of 16 pass, 2,608 shift cycles | r014, c1c3e47 |
| Crossings by scan group, final netlist | earlier to later only through a lockup latch | pass | r014, c1c3e47 |
| Lockup-latch hold at the 9 ns minimum high time | >= 0 | +1.116 ns worst (scan_clk0 to scan_clk3, slow) | r014, c1c3e47 |
| Hold buffers | < 10% of cell area | 2.29% (1,850 buffers) | r014, c1c3e47 |
| TopMetal2 wide-line spacing | 5 um over 50 um of run | pass | r014, c1c3e47 |
| Four-state simulation | no unknown control output after reset | pass | r014, c1c3e47 |
| Static IR drop, READ(10) workload | <= 1.6% per rail | 0.490% (95.2 mW); at most 0.335% at the farthest grid points | r014, c1c3e47 |
| Static IR drop, random-fill shift | <= 1.6% per rail | 0.406% (86.6 mW) | r014, c1c3e47 |
| 64 KB READ(10), core cycles first to last IN word | <= 32,768 | 27,517 | r014, c1c3e47 |
| NAK last symbol to resent start word | <= 12 link cycles | 6 | r014, c1c3e47 |
| Last free payload word to usb_out_ready low | <= 4 core cycles | 1 | r014, c1c3e47 |
| Coverage, lines and branches | 90% | 98.0% and 96.3% | r014, c1c3e47 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | r014, c1c3e47 |

The routed figures come from `make signoff` in a fresh clone with an empty
build folder (run r014, `runs/r012_r014_review_cases_and_eco.rst`). The run
started at 9e05231 and stopped in the second ECO round on a resizer error
(RSZ-0074). The same command then went on in the same clone at c1c3e47, which
changes only the ECO's second round, the hand-off views, the testbench and
documents: the stages up to the routed database kept their inputs and were
not redone. It ran `signoff run signoff/sukhothai.toml --record` with
`-D power=func` and `-D power=shift`, which wrote `runs/signoff.csv`, and the
project checks. The commits after c1c3e47 change the flow's extraction (each
corner as the sign-off takes it), which no run has used yet, and documents.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the review table (`doc/design_review.rst`, R1 to R24), the integration notes
(`doc/integration.rst`), the protocol models (`make model`), the full RTL with
all 14 SRAMs, the testbench (all twelve runs pass, also on the netlist), the
reset-domain test, the three mode SDCs, the flow to GDS with the hand-off
views, `make signoff` from a clean checkout, and the project checks on the
final netlist and layout. The review cases of the second reading are in the
design: reset-domain crossing (R21), the scan_en window (R22, capture setup
now met), the scan-clock high time of 9 to 11 ns (R23), the medium change
(R24) and the order of responses and releases (R18, with an assertion).

Open, each also in `signoff/pending` (run r014):

* func setup -0.435 ns (engine state to E0 write data) and electrical misses.
  The ECO judged every corner on the nominal extraction, while the sign-off
  takes 1.12 times that capacitance at the slow corner (+0.061 ns against
  -0.435 ns on the same database). The flow's extraction now writes each
  corner the same way (fd0b9bc), and on r014's final database it gives the
  sign-off's own figures; no run has repaired on it yet.
* Hold -0.037 ns on slot 2's P0/P1 B_DIN[25]: repair stopped, and the
  delay-cell fallback asks for more setup slack than the path has.
* Three antenna nets on Metal3 that the ECO routed again. The tied SRAM pins
  of r010 are clean since their ties sit under their pins.
* Clock-pin slew of 334 ps on 14 pins: the clock stage moves tree cells out
  of the SRAM columns, which leaves clock nets up to 1,600 um long.
* The final utilization (53.5%) is above the floorplan check's bar of
  53.0%; the crossing clears of R21 added about 2,700 cells, and hold buffers
  fell from 2,598 to 1,850.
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
