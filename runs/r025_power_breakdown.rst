Run r025: where release 1.1's power goes
========================================

Run r025 measures release 1.1 before any power work. It reads release 1.1's
final database from run r024's build (``build/host/final.odb`` of that run,
the database that was signed off) and the per-instance power that r024's
sign-off wrote for both workloads (``power/instances.tsv``, READ(10) activity
from the sign-off's own simulation of the final netlist, typical corner,
extracted parasitics). Nothing was rebuilt. Two project scripts did the rest:

* ``make gating-report FINAL=...`` (``scripts/clock_gating_report.tcl``)
  traces every clock pin back to its clock port and writes a map of the cells
  by kind (clock network, register or latch, clock gate, SRAM, logic), clock
  and unit, with the share of flops behind a clock gate.
* ``scripts/power_breakdown.py`` sums the sign-off's instance power over that
  map. The clock network is every buffer, inverter, clock mux and clock gate
  on a clock path, with its switching power, which covers the clock wires and
  the clock pins that they charge. A clock cell's power is shared out among
  the units in proportion to the sinks that it clocks. A register's internal
  power includes what its own clock pin draws, and logic takes the clock of
  the registers that its output reaches.

READ(10) workload
-----------------

The sign-off gave 88.654 mW (``power_mw``), the figure that the release 2.0
goal is set from (at most 79.8 mW, 10% lower).

=================== ======== ======
Group               mW       Share
=================== ======== ======
clock network       31.936   36.0%
registers           46.110   52.0%
combinational logic 4.045    4.6%
SRAM macros         6.542    7.4%
leakage             0.021    0.0%
=================== ======== ======

The sign-off's own split counts about 1 mW more as clock (``clock_power_mw``
32.926, ``sequential_power_mw`` 46.118, ``combinational_power_mw`` 3.065,
``macro_power_mw`` 6.546). Our map stops at the clock ports and the clock pins.

=================== ======== ======
Clock               mW       Share
=================== ======== ======
clk_core            61.649   69.5%
clk_link            25.969   29.3%
no register reached 1.036    1.2%
=================== ======== ======

By unit, with each unit's share of the clock tree (``u_slotN/u_link`` sums
the slot's link units):

==================== ======= ===== =============
Unit                 mW      Flops Behind a gate
==================== ======= ===== =============
``u_xbar``           18.557  1,629 0
slot 0 ``u_buffer``  11.470  1,014 476
``u_usb_port``       10.558  1,240 0
``u_bot_engine``     6.595   760   0
slot 3 ``u_buffer``  5.349   1,014 476
slot 1 ``u_buffer``  5.313   1,014 476
slot 2 ``u_buffer``  5.280   1,014 476
slot 0 ``u_link``    4.634   855   44
slot 3 ``u_link``    3.556   855   44
slot 1 ``u_link``    3.554   855   44
slot 2 ``u_link``    3.355   855   44
``u_reg_port``       2.248   230   0
group hops           1.588
top level            1.539
==================== ======= ===== =============

The lines from ``make gating-report``:

::

   clk_core: 400 of 6150 flops behind a clock gate (6.5%)
   clk_link: 1680 of 5217 flops behind a clock gate (32.2%)
   gated share: 2080 of 11367 flops behind a clock gate (18.3%)

The gated flops are the held words of the slot crossings in ``slot_buffer``
(100 on the core side and 376 on the link side of each slot) and the held
settings in ``link_ctrl`` (44 a slot).

Random-fill shift
-----------------

The shift workload gave 83.838 mW. In shift every gate is open, so gating
cannot lower it, and logic toggles with the random data.

=================== ======== ======
Group               mW       Share
=================== ======== ======
clock network       21.352   25.5%
registers           47.327   56.5%
combinational logic 13.189   15.7%
SRAM macros         1.948    2.3%
leakage             0.021    0.0%
=================== ======== ======

What it shows
-------------

Clocking is 88% of the READ(10) power: the clock network and the flops' own
clock pins. Logic is under 5% and the SRAMs 7%, so neither can give 8.85 mW.
Nearly every flop is clocked in every cycle, although most hold their value:
three slots only idle on tokens, and in the busy one the crossbar carries one
direction at a time. Each clk_core flop costs about 7 to 11 uW with its share
of the tree (``u_xbar`` 11.4, ``u_usb_port`` 8.5, ``u_bot_engine`` 8.7 uW a
flop), and a clk_link flop about 5 uW. The gating plan (plan, section Clock
gating) starts from these lines.

Not done here: the typical corner is the only one (as in the sign-off's power
check), and no breakdown was made of release 1.0, whose sign-off power is
88.62 mW.
