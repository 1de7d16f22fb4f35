# Sukhothai-UHS2

Sukhothai is the link and bulk-only-transport engine of a four-slot UHS-II card
reader, one flat block in IHP SG13G2. It takes 32-bit bulk OUT and IN streams
from a USB controller at 125 MHz, runs SCSI READ(10), WRITE(10), INQUIRY,
REQUEST SENSE, READ CAPACITY(10) and TEST UNIT READY on one of four logical
units, and turns them into command packets and 512-byte data bursts on four
two-lane UHS-II links at 78 MHz, with CRC-16, flow-control tokens and ACK/NAK
go-back-N retry. It has about 46,600 cells and 14 SRAMs, full scan with clock
gating in 16 chains on four staggered 50 MHz shift clocks.

![layout](doc/layout.png)

@PICTURE@

**Status: not signed off.** @STATUS@

## Targets and results

@TABLE@

## What is closed and what is open

@OPEN@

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
