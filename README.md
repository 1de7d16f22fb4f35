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

The picture is the routed design of run r008 (commit e16f7af): the two SRAM
columns each hold two slots' payload buffers P0/P1, which face each other
across one channel per slot, and the two slots' retransmit buffers R at the
bottom; E0 and E1 sit in the west band by the USB pins, and each slot's link
logic sits in the south strip under its own UHS-II ports.

**Status: not signed off.** The design has been routed and streamed to GDS, and the whole
sign-off has run on it once (run r008, `SIGNOFF FAIL`). Bench, gate
simulation, equivalence, coverage, mutants, crossings, structure, power, the
grid and the IR drop of both workloads pass; routing, antennas, DRC, LVS,
timing, clocks and electrical rules fail, because the run went to sign-off
without the post-route repair and ECO. Every miss is in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| func setup, slow corner, routed (clk_core 8.000 ns, clk_link 12.820 ns) | >= 0 | WNS -7.969 ns (196 endpoints, worst on clk_core) | r008, e16f7af |
| clk_core setup, after the tree, placement parasitics | | WNS -0.060 ns (1 endpoint) | r008, e6804df |
| Hold, func, slow / typical / fast | >= 0 | -0.804 / -0.579 / -0.466 ns | r008, e16f7af |
| shift mode, slow corner | met | hold -0.731 ns, recovery -0.842 ns; setup met (+1.774 ns) | r008, e16f7af |
| capture mode, slow corner | met | setup -1.620 ns (scan_en), hold -0.731 ns, recovery -0.842 ns | r008, e16f7af |
| Cells | about 30,000 (ceiling 60,000) | 46,726 in synthesis (50,940 with buffers and ties, as the sign-off counts), 65,278 placed | r008, 62fd181 |
| Outline | 1.5:1 at 52% | 2931.36 x 1954.26 um die, 52.7% routed | r008, e16f7af |
| Flops per shift clock, final netlist | 22 to 28% | 22.6 / 25.4 / 25.2 / 26.7% | r008, e16f7af |
| Scan chains, final netlist | 16, one group and one clock each | 16 (627 to 855 flops) | r008, e16f7af |
| Shift simulation, final netlist, staggered clocks | every chain carries its patterns | 16 of 16 pass, 2,581 shift cycles | r008, e16f7af |
| Crossings by scan group, final netlist | earlier to later only through a lockup latch | pass | r008, e16f7af |
| Hold buffers | < 10% of cell area | 2.34% (1,833 buffers) | r008, e16f7af |
| TopMetal2 wide-line spacing | 5 um over 50 um of run | pass (closest pair 6.0 um) | r008, e16f7af |
| Four-state simulation | no unknown control output after reset | pass | r008, e16f7af |
| Static IR drop, READ(10) workload | <= 1.6% per rail | 0.432% (95.6 mW) | r008, e16f7af |
| Static IR drop, random-fill shift | <= 1.6% per rail | 0.428% (87.0 mW) | r008, e16f7af |
| 64 KB READ(10), core cycles first to last IN word | <= 32,768 | 27,514 | r008, e16f7af |
| NAK last symbol to resent start word | <= 12 link cycles | 6 | r008, e16f7af |
| Last free payload word to usb_out_ready low | <= 4 core cycles | 1 | r008, e16f7af |
| Coverage, lines and branches | 90% | 98.0% and 96.6% | signoff coverage, 62fd181 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | r008, e16f7af |
| Router markers, DRC, LVS, antennas | clean | 716 markers; DRC 77; LVS 2 shorts; 601 antenna nets | r008, e16f7af |

The routed figures come from `signoff run signoff/sukhothai.toml -D power=func`
on the database and GDS that the flow wrote at e16f7af with `FINAL_ECO=0`,
and from `make check-final ir-points` on the same database. The shift
workload ran as `-D power=shift --only power,ir`; its other checks are the same
as those of the func variant and were not run a second time.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the review table (`doc/design_review.rst`, R1 to R18), the integration notes
(`doc/integration.rst`), the protocol models (`make model`), the full RTL with
all 14 SRAMs, the testbench (all twelve runs pass, also on the netlist), the
three mode SDCs, the flow to GDS with the hand-off views, and the project
checks on the final netlist and layout.

Open, each also in `signoff/pending` (run r008, `runs/r008_first_routed_design.rst`):

* Timing, clocks and electrical rules. No repair ran after global routing:
  the incremental global router took over 25 minutes after `repair_design`,
  and the final ECO was switched off (`FINAL_ECO=0`) to reach a routed GDS
  and a whole sign-off in one session. Drivers sized on placement parasitics
  now meet wires that detour round the SRAM columns (a `sg13g2_buf_1` on
  0.87 pF). The ECO stage exists (`flow/final.tcl`) but has not run on this
  design.
* Routing, DRC and LVS. 716 router markers remain after ten rounds, all by
  the R macros, most of them Metal4 shorts to VDD and VSS; their cause is not
  traced yet. The 19,437 min-area markers come from writing the final
  database after an extraction, which drops the router's patches; the final
  stage now writes it first, and that fix has not been run yet.
* Antennas: 601 nets, since antenna repair moved to the ECO.
* Port skew on clk_core, clk_link, scan_clk1 and scan_clk3, and 931 ps of
  clock slew on one gated branch in slot 3.
* `runs/signoff.csv` has no `--record` row yet.
* `make signoff` has not yet run as one target from a clean checkout. For
  r008 its steps ran one by one on the kept build, and the shift variant ran
  only its power and ir checks.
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
| `make ci` | the test command: the sign-off's lock, design, bench, mutant and coverage checks, synthesis through placement, `signoff run --early` on the placed database, the placed-design checks, the four-state simulation and the TopMetal2 spacing check |
| `make synth floorplan place cts route final` | the flow stages into `build/sukhothai/`, each saving a database |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, the whole sign-off with `-D power=func` and `-D power=shift`, and the project checks on the final netlist and layout |
| `make views gds` | DEF, netlists, abstract LEF, SPEF and Liberty per corner, resolved mode SDCs, and the GDS |
| `make place-modes STAGE=...` | setup and hold of a stage's database in func, shift and capture |
| `make check`, `make check-final` | floorplan and scan targets, flop share per shift clock, crossings by scan group (and, on the final design, TopMetal2 spacing, shift simulation, hold share, four-state) |
| `make sources` | the IR taps of the sign-off (`signoff/power_sources.toml`) from the floorplan's supply pins |
| `make ir-points` | drop at the farthest grid points, from the sign-off's IR files |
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
| `runs/` | runs table, run records and layout pictures |
