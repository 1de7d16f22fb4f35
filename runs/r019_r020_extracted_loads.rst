r019 to r021: capacitance judged on the extracted wires
=======================================================

Run r015 ended open on capacitance alone: 9 pins over at the slow corner. Read
on its final database they are long nets whose drivers ECO repair left as they
were, and three SRAM outputs (``B_DOUT``, limit 64 fF) driving about 68 fF.
Each ECO round had reported the misses on the extraction and mended almost
none of them::

  [INFO RSZ-0036] Found 79 capacitance violations.
  [INFO RSZ-0038] Inserted 2 buffers in 93 nets.

``repair_design`` rebuilds a routed net from its Steiner tree, which misses
the detour round an SRAM column, so on its own estimate the net is within its
limit and nothing is done. Each round now first reads the load of every
driver from the extraction, at both corners, before anything changes. A
driver within the capacitance margin (20%) of its Liberty limit moves to the
smallest stronger cell of its family; an SRAM output, a delay cell or a
``mux2_2``, which have no stronger twin, gets a buffer at its pin instead.

Run r020: one round on r015's final database
--------------------------------------------

The first version sized the drivers after ``repair_design``, and was tried as
one more round on a copy of r015's final database (commit 3311518)::

  round        setup WNS  TNS    hold WNS  hold ends  slew  cap  fanout
  6_final      +0.078     0.000  +0.050    0          0     9    5
  6_4_eco      +0.083     0.000  +0.038    0          0     4    3

48 drivers were sized up. Left over were ``fanout21543/X`` (315 fF) and the
three SRAM outputs. ``repair_design`` had resized a load of that net, which
put the net back on estimates before the sizing read it; the sizing now runs
ahead of repair, and the SRAM outputs get buffers.

The same round on r018's database (the fifth round of the last record) had
crashed in ``repair_antennas`` (signal 11 in ``RepairAntennas::setDiodeLoc``).
That database holds 736 diodes numbered up to ``ANTENNA_745``: r018 had taken
diodes off, and the router names a new diode by the count, so the name was
taken and the diode was never made. The diode removal of cbd2dc5 is dropped;
the sizing covers the net that it was written for.

Run r019: ``make signoff`` from a clean checkout
-----------------------------------------------

Run r019 is ``make signoff`` in a fresh clone of 3311518. Every stage up to
the routed design repeated r015 exactly (5_route: -1.749 ns, 76 slew and 109
capacitance pins). Its ECO was started again from the routed database four
times while the insertion of load buffers was made to work:

* ``insert_buffer`` stopped with EST-0104 (inconsistent parasitics state)
  once ``replace_cell`` had run in the session, so the buffers now go in first.
* ``insert_buffer -location`` at an SRAM pin, on the global-route estimates of
  the first round, crashed the placer (SIGFPE in ``Opendp::pointOffMacro``).
  Buffers at SRAM pins now go 2 um outside the macro's nearest edge.
* Routing the new nets globally before the first round's estimates (a probe
  on a copy, not committed) made ``repair_design`` stop with RSZ-0074, a net
  whose route reached one of its two pins.
* With the first round on placement estimates instead, it ran, but the second
  round left 9 slew pins where the first had left 8, and the round check
  stopped the build::

    round        setup WNS  TNS      hold WNS  hold ends  slew  cap  fanout
    5_route      -1.749     -10.399  -0.258    158        76    109  13
    6_1_eco      -0.232      -0.232  +0.006      0         8      1  20
    6_2_eco      -0.077      -0.077  +0.029      0         9      0   8
    ECO round 6_2_eco: worse in slew_pins

  Six of the slew pins were on nets from ``bot_engine`` to E0 at 2.54 ns
  (limit 2.51), which r015's first round, on global-route estimates, had
  buffered. The capacitance class itself was closed after two rounds.

The first round went back to the incremental global route's estimates, as in
r015, with the sizing alone (fc65e6f). There ``repair_design`` stopped with
EST-0104 after ``replace_cell``. The first round is now r015's first round
unchanged, and the loaded drivers are relieved from the second round on
(4250bb7), where the placement estimates serve both the sizing and the
buffers. The ECO then ran from the routed database once more.

With that, the first round repeated r015's first round figure for figure, and
the second relieved 178 drivers (118 sized up, 60 buffered)::

  round        setup WNS  TNS      hold WNS  hold ends  slew  cap  fanout
  5_route      -1.749     -10.399  -0.258    158        76    109  13
  6_1_eco      -0.440      -0.661  +0.032      0         2     30  23
  6_2_eco      +0.029       0.000  +0.013      0         9      2   8
  ECO round 6_2_eco: worse in slew_pins

Capacitance fell from 30 pins to 2 and setup closed, but slew rose from 2 pins
to 9 and the round check stopped the build. The slew misses are not on heavy
nets. ``u_bot_engine/_3704_`` (``o21ai_1``) drives 29 fF to E0's write data
and shows 2.54 ns at its output, and the worst pins are around a fanout
buffer and the held response words of slot 3::

  Pin u_slot3/u_buffer/load_slew10821/A ^ (corner slow)
  max slew    2.51
  slew        2.77
  Pin u_slot3/u_buffer/g_response_word[6].held[29]$_DFF_P_/D ^ (corner slow)
  max slew    2.51
  slew        2.75
  Pin fanout21579/X ^ (corner slow)
  max slew    2.51
  slew        2.68

Traced back on that round's database, they share one cause. ``fanout21579``
is a ``buf_1`` in the south strip under slot 3 (2701, 170 um), on the same
spot as r015's stranded-diode net, and drives 425 fF against its limit of
300::

  fanout21579 sg13g2_buf_1 at 2701,170
    X out net net21562 cap 425.2 fF pins 9
  u_slot3/u_buffer/load_slew10821 sg13g2_buf_8 at 2706,718   (on net21562)

Its net climbs 550 um round slot 3's R to a ``buf_8`` that slew repair put at
the far end, and the weak driver's 2.7 ns edge runs on through the buffers
below it into E0's inputs and the held response words. The net was built by
the second round's own repair on placement estimates, after the relief had
read the extraction, so the relief never saw it; it is one of the 2
capacitance pins left. A third round would relieve it from its extraction,
but the round check stops the build first, as it should: a round may not make
a class worse. Repair in the ECO rounds may therefore need drivers with more
headroom than a ``buf_1``, whose 300 fF a detour of this kind exceeds.
No sign-off ran on r019, and the figures of the README stay those of r015.

Not run
-------

The sign-off, the hand-off views and the project checks of r019, since the
build stopped in the ECO. A ``report_checks -through`` on the second round's
database did not end within half an hour and was stopped.

Run r021: the second and third rounds without ``buf_1``
-------------------------------------------------------

Run r021 took r019's first-round database through the second and third
rounds again, with ``buf_1`` kept out of repair (outside the recipe, by
``REPAIR_DONT_USE`` on the command line; the recipe has it since 0203be1 as
``ECO_DONT_USE``, from the second round on)::

  round        setup WNS  TNS      hold WNS  hold ends  slew  cap  fanout
  6_1_eco      -0.440      -0.661  +0.032      0         2     30  23
  6_2_eco      +0.053       0.000  +0.014      0         0      2   8
  6_final      +0.047       0.000  +0.038      0         0      0   5

The third round relieved 17 drivers (10 sized up, 7 buffered) and routed
with no router marker and no antenna net. Every figure of the flow's own
check is met at the slow and fast corners; fanout stays at 5 pins, as in
r015, whose sign-off passed fanout. Cells and macros fill 52.87% of the core
(r015: 52.88%, the same sum read from both final databases; the floorplan
check's bar is 53.0%). The sign-off's electrical check alone then ran on r021's final database
(``signoff run signoff/sukhothai.toml -D power=func --only electrical`` in a
clone of 7228c9c, with that database as ``build/sukhothai/final.odb``). Every
slew, capacitance and fanout item passed in all three modes at all three
corners, 28 of 29 items; the one that failed is the pending row of r015, which
had nothing left under it::

  capacitance/func/slow_1p08V_125C  pass  0 pins over; worst u_slot2/u_link/u_r/u_mem/B_DOUT[1] 50.61 fF (at most 64)
  capacitance/func/typ_1p20V_25C    pass  0 pins over; worst u_slot2/u_link/u_r/u_mem/B_DOUT[1] 45.77 fF (at most 64)
  slew/func/slow_1p08V_125C         pass  0 pins over; worst u_bot_engine/u_e1/u_mem/A_DIN[31] 0.5512 ns (at most 0.5952)
  fanout/func/slow_1p08V_125C       pass  0 pins over; worst fanout21624/X 8 (at most 8)
  fail pending/*: nothing fails under the pending row sukhothai:electrical: remove the row
  SIGNOFF FAIL sukhothai-func (not signed off): 0 passed; failed: electrical

The layout of r021's final database is ``r021_route.png``, drawn by the
flow's extraction script from that database.

No other sign-off check ran on r021, and it is not a complete run: its first
round came from r019, its later rounds ran outside ``make``, and it has no
views or GDS. The row stays in ``signoff/pending`` until a complete run
passes the class.

Weaknesses found on the way
---------------------------

* The delay cells that the ECO puts on at most 20 routed hold misses go in
  with ``insert_buffer`` before repair. In the first round that would run on
  the global-route estimates, where ``insert_buffer`` crashed the placer. The
  first round has always had more than 20 misses (158), so it has not been
  met, but nothing prevents it.
* From the second round on, the delay cells for hold misses that repair leaves
  go in with ``insert_buffer`` after the relief has run ``replace_cell`` in
  the same session, which is the order in which ``insert_buffer`` stopped
  with EST-0104. Repair leaves no hold miss in r021's rounds, so it has not
  been met; if it is, the round stops with that error rather than passing.
* The relief reads the Liberty limits of the slow corner only, and judges the
  load at the slow and fast corners that the ECO loads; the typical corner,
  which the sign-off also checks, is not loaded there.
