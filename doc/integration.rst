Integration notes
=================

Sukhothai is handed to chip integration as one hard block. ``make views gds``
writes everything below into ``build/sukhothai/views/`` and
``build/sukhothai/final.gds`` from the final database.

Views
-----

=========================== =====================================================
File                        Contents
=========================== =====================================================
``final.gds``               layout, with the kit's cell and SRAM layouts merged
``sukhothai.lef``           abstract, pins and obstructions
``sukhothai.def``           placed and routed design
``sukhothai.v``             netlist without fill cells
``sukhothai_pg.v``          netlist with supply connections and every instance
``sukhothai_slow.spef``,    extracted parasitics (the kit has one set of rules, so
``sukhothai_fast.spef``     both corners carry the same values)
``sukhothai_slow.lib``,     timing models, each written in a session that loads
``sukhothai_fast.lib``      only its own corner
``func.sdc``, ``shift.sdc``, the mode constraints with their port budgets resolved
``capture.sdc``             to numbers at the slow corner
``scan_chains.txt``         chain, scan group, functional clock, length, first flop
=========================== =====================================================

The timing models are written from the functional SDC, whose input driving
cells (``sg13g2_buf_4``) are counted into the input arcs.

Clocks and test
---------------

clk_core enters on the north edge and clk_link on the south edge between the
ports of slots 1 and 2. Each passes four clock muxes, one per scan group,
before its trees. The port budgets count from the mean clock arrival at the
port registers, so the chip's clock tree should deliver clk_core and clk_link
to these pins with its own insertion delay only.

In the test modes (test_mode high) scan_clk0 to scan_clk3 clock groups 0 to 3.
The test controller must offset them by 0, 2.5, 5 and 7.5 ns in a 20 ns cycle
and hold each high for 9 to 11 ns. Every hop from an earlier group to a later
one leaves through a lockup latch, which opens when its group's clock falls.
Its hold margin is the high time less the offset, so the shortest pulse sets
it, and the constraints of both test modes put every falling edge at the
minimum of 9 ns. The longest pulse shortens the latch's setup window to
20 ns less the high time plus the offset, at least 11.5 ns, for hops that carry
only wire. scan_in[c] and scan_out[c] belong to chain c, which lies
in group c / 4. After shift the block returns to functional mode only through
a core and link reset.

Power
-----

The block has VDD and VSS pins on TopMetal2 only, six per rail: at x = W/6,
W/2 and 5W/6 on a strap pair along the north edge and one along the south edge
(``signoff/power_sources.toml`` gives their positions). The chip's grid must
land on all twelve. The block's own static drop is held to 1.6% per rail at
the workload power, which is 2% at 1.25 times that power; the chip's grid
drop adds to it, so the chip budget must leave the block that share.
