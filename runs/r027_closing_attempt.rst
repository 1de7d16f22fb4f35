Run r027: first closing attempt of release 2.0
==============================================

Run r027 was the first attempt at release 2.0's closing run: ``make signoff``
in a fresh clone of e290b8c with an empty build folder. It stopped in the
first ECO round on one antenna net, after 1 h 25 min.

Its commit adds a setup margin of 0.05 ns to the ECO rounds, for setup repair
and for the delay that hold repair adds. Run r026's last round had left an
engine path to E0 at zero on placement estimates, and its extraction then put
it at -0.021 ns. The spare gates get their supplies when they are made
(72d51ab), which r026 lacked.

Stages
------

============================================== =====
Stage (end time)
============================================== =====
synthesis, floorplan and placement             04:17
clock tree                                     04:34
global and detailed routing                    05:06
first ECO round, stopped                       05:36
============================================== =====

The routed database is run r026's to within 18 ps of TNS (setup -1.071 ns,
TNS -11.251 ns, hold -0.193 ns on 11 endpoints, 38 slew, 104 capacitance and
8 fanout pins, 89 antenna nets, no router marker). The spare fix left timing
where it was.

In the first round, setup repair with its new margin took 39 endpoints from
-1.059 to +0.062 ns on global-route estimates. Hold repair changed nothing on
those estimates (RSZ-0064), as in r026. Then antenna repair ran out of rounds::

    ECO: 1148 nets routed again, 12 of them for changed pins alone
    [INFO GRT-0012] Found 115 antenna violations.
    [INFO GRT-0015] Inserted 182 diodes.
    [INFO GRT-0012] Found 9 antenna violations.
    [INFO GRT-0015] Inserted 17 diodes.
    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 1 net violations.
    Error: final.tcl, 181 ECO: 1 antenna nets left after 3 rounds of antenna repair

Cause and fix
-------------

Each round of antenna repair and routing leaves about a tenth of the nets
before it. Run r026's first round had gone 114, 8, 2 and 0, so the limit of
three rounds had been met with none to spare. Here the third round's diode
left its net still over the ratio, and the stage stopped. The limit is now six
rounds (86c52ce). Each costs about two minutes of detailed routing. The
closing run started again from a fresh clone of that commit (run r028).

Not run
-------

Everything after the first ECO round. The net that was left was not named
by the log, and it was not looked up.
