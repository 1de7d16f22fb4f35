Run r023: release 1.0 rebuilt, and the release 1.1 ECO on it
===============================================================

Run r023 rebuilt release 1.0 in an empty build folder on a new machine and
then ran the release 1.1 ECO on its final database for the first time. It is a
development run: the flow scripts changed while it ran (each change is named
below with the stage it redid), so it is not the release run, which must be
one uninterrupted ``make`` from a fresh clone.

Release 1.0 rebuilt
-------------------

``make route`` and the three ECO rounds ran at the commits of this session,
whose changes to the release's flow are the review's fixes: each ECO round now
fails when router markers or antenna nets are left after its last round, a
round that repairs nothing passes its marker report on, and every extraction
writes the antenna net and router marker counts that ``eco_compare`` holds
the next round to. The procedures of the rounds moved to
``flow/eco_procs.tcl``, and a frozen mode for the release 1.1 ECO is off for
release 1.0. Every round repeated run r022's figures to the last digit:

============ ========= ========= ======== ============== ===== ===== ====== ======== =======
Database     Setup WNS Setup TNS Hold WNS Hold endpoints Slew  Cap   Fanout Antennas Markers
============ ========= ========= ======== ============== ===== ===== ====== ======== =======
5_route      -1.749    -10.399   -0.258   158            76    109   13     79       0
6_1_eco      -0.440    -0.661    +0.032   0              2     30    23     0        0
6_2_eco      +0.053    0         +0.014   0              0     2     8      0        0
final        +0.047    0         +0.038   0              0     0     5      0        0
============ ========= ========= ======== ============== ===== ===== ====== ======== =======

(ns at the flow's own extraction, slow corner for setup and fast for hold; pin
counts of slew, capacitance and fanout; the last two columns are new.) The
sign-off of the rebuilt database (``make release-signoff``) was not run in
this session, so its record check, which would show the same, is still owed.

The release 1.0 synthesis counts 49,317 cells with buffers and ties aside
(53,756 with them, as the sign-off counts). The README had said 49,398; the
sign-off's count of run r022 was also 53,756, so that figure was wrong and
not the netlist.

The lockup report of the rebuilt database passes at +1.088 ns (scan_clk0 to
scan_clk3, slow), as in r022, and both of its new bad inputs fail on it with
their own lines::

    lockup_no_margin: FAIL scan_clk0 to scan_clk3: slow hold -0.412 ns
    lockup_short_pulse: FAIL scan_clk0 to scan_clk3: latches open at 7.00 ns, before scan_clk3 rises at 7.50 ns

Release 1.1: the logic difference
---------------------------------

The patched sources (``eco/rtl.patch``) were synthesized with the release's
settings. ABC restructures every module when any of them changes, so the two
netlists have the same registers but almost no gate in common: a comparison
by structure marked 20,218 cells as new. ``flow/eco_diff.py`` therefore
compares by function. Both netlists go into one miter over shared register,
macro and port outputs, with one output per register, macro or port input,
and ABC's SAT sweeping (``&fraig``) proves which of them are equal. Random
simulation on 65,536 vectors alone had found 39 changed inputs; the proof
found 65, since a MODE SENSE(6) that passes needs opcode 1Ah, page 3Fh and
several state bits at once, about one vector in 350,000. The equivalence check
of a first ECO built on the 39 failed on 31 registers, which is how the gap
showed.

For the 65 changed register inputs (``state``, ``op``, ``status``,
``sense_word``, ``short_length`` and ``in_push_data`` in ``bot_engine``) the
new netlist's cones are copied, except where a net is proved equal to one of
the old netlist's (574 of 1,117 nets in the cones), which is then taken from
the database. That leaves 435 new cells. A first version that matched nets
by their simulation signature alone built a loop, which the sign-off's
equivalence check found.

=========================================== =========== ==========
ECO size                                    Goal        First stage
=========================================== =========== ==========
cells added (logic, diodes not counted)     <= 700      435
cells removed (logic no register reads)     <= 500      297
cells moved                                 0           0
nets rerouted                               <= 2,000    1,568
=========================================== =========== ==========

The goals were set from the logic difference on the placed database (435
added, 297 removed) before the first ECO on a routed database; the figures
are the sign-off's ``frozen`` check on the first ECO stage (``-D
stage=7_1_logic``), which passed with the 297 removed cells listed as
exceptions (``signoff/sukhothai_host_removed.toml``, written by ``make
host-except``). ``equiv`` passed on that stage against the patched synthesis.
The check counts no antenna diode, so the first stage's diode beside the
flagged flop and the 27 that antenna repair added after its routing are not
among the 435.

The antenna finding of the release review
-----------------------------------------

The stricter antenna deck had flagged the scan flop
``u_slot0/u_buffer/response_status[0]``. Its gates on the long Metal2 wire are
those of the D pin, on net ``u_slot0/lk_rsp_status[0]`` from the slot's link
controller; the flop's output net is short (a first try of run r023 put the
diode on that net by mistake and was stopped). The ECO places a diode in the
free site next to the flop and routes the net again. The router's antenna
report of the D pin, before and after (from the log of ``7_1_logic``)::

    before  Metal2  partial area ratio 199.42, cumulative 199.42 (limit 200)
                    side area ratio 898.13
            Metal3  cumulative 205.20 (limit 93264, with the diode credit)
    after   Metal2  partial area ratio   0.65, cumulative   0.65 (limit 200)
                    side area ratio   3.68
            Metal3  cumulative   8.39
            Metal4  cumulative  77.56

After the reroute the router's report gives the pin's net little Metal2
(0.65) and most of its area on Metal4 (77.56), so no layer's cumulative ratio
comes near 200 even without a diode's credit, which is what the stricter deck
counts. The report does not say which metals join the new diode.

The stricter deck itself (the kit's antenna deck with diode credit only on the
gate's own layers, a probe outside the flow, 34 minutes in KLayout) was then
run on the ECO's GDS. Its report holds all 31 rule categories, through Ant.i,
and no item, where release 1.0's GDS had one (200.4). The probe ran detached,
so its exit status was not kept; the complete list of categories is what shows
that it ran to the end.

Release 1.1: routing and repair
-------------------------------

``host_eco.tcl`` routed 879 nets again; detailed routing went from 2,787
markers to 0 in five passes, and two rounds of antenna repair left no antenna
net. The first repair round then stopped twice, and each stop changed the
flow:

* With the release cells dont_touch, ``repair_design`` refused to buffer a net
  whose loads include one (``[ERROR RSZ-3006] Failed to insert buffer before
  loads for net u_bot_engine/_2395_``, after ``ODB-1211 ... Load pin
  'u_bot_engine/fanout5963/A' is dont_touch``). The frozen mode now keeps the
  release cells in place another way: repair may not remove a buffer, and a
  release cell that it sizes is sized back unless the width is the same. In
  this run it sized none.
* On the global-route estimates ``repair_design`` stopped with RSZ-0074 on a
  net in slot 1's packet_tx, as the release's own second round did in run
  r014. Both rounds of the ECO now estimate from placement.

Because ``final.tcl`` changed after release 1.0's rounds had run, its stages
were marked up to date by hand (``make -t``) rather than run again; the
changes leave release 1.0's path through the rounds as it was, and the release
run will show it.

======================== ========= ========= ======== ===== ===== ====== ======== =======
Database                 Setup WNS Setup TNS Hold WNS Hold  Slew  Fanout Antennas Markers
======================== ========= ========= ======== ===== ===== ====== ======== =======
release 1.0 final        +0.047    0         +0.038   0     0     5      0        0
7_1_logic (new logic)    +0.046    0         +0.026   0     31    25     0        0
7_2_eco (repair)         +0.047    0         +0.050   0     0     3      0        0
final (nothing to do)    +0.047    0         +0.050   0     0     3      0        0
======================== ========= ========= ======== ===== ===== ====== ======== =======

The repair round added 48 buffers for 12 slew and 23 fanout misses of the new
logic, 6 hold buffers and 4 buffers at loaded drivers, and routed 220 nets
again. No capacitance pin was over in any round. ``eco_compare`` found no
figure of the ECO's final database worse than release 1.0's.

Release 1.1: sign-off in parts
------------------------------

With the ECO's final database, its views (``make host-views``) and GDS built,
the sign-off of ``signoff/sukhothai_host.toml`` ran in three parts so that
they could run beside the views: ``-D power=func --record --only
function,logic,timing,layout,project`` (28 checks pass; rebuilt, levels,
faults and record not applicable), ``-D power=func --only decks`` (DRC on the
kit's main rules and LVS pass) and ``-D power=shift --record --only power,ir``
(both pass). No single run covered every check, so none gave ``SIGNOFF
PASS``, and the checks that the two workloads share were run once::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 297 changes
    PASS  goals        8 of 8 items passed
    PASS  slack        63 of 63 items passed
    PASS  electrical   28 of 28 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    figures: ... setup_slack_ns=0.046943 hold_slack_ns=0.049561 power_mw=88.654 synth_cells=53430

=================================== ============ ============
Figure                              Release 1.0  Release 1.1
                                    (r022)       (r023)
=================================== ============ ============
func setup, slow                    +0.047237    +0.046943
hold, fast (worst mode)             +0.037982    +0.049561
capture setup, slow                 +0.512       +0.494
cell area (um2)                     1,283,603    1,285,481
utilization                         52.87%       52.90%
hold buffers                        2.52%        2.52% (1,987)
IR, READ(10) / shift                0.470% /     0.470% /
                                    0.386%       0.386%
power, READ(10) / shift (mW)        88.6 / 83.7  88.65 / 83.84
bench, read64k / NAK / ready fall   27,517/6/1   27,517/6/1
lockup hops, worst (slow)           +1.088       +1.086
=================================== ============ ============

The project checks on the ECO's layout all pass (``make check-final
FINAL=build/host/final.odb FOUR_STATE_PATCH=eco/rtl.patch``): floorplan,
flop shares 22.7 / 25.4 / 25.3 / 26.7%, crossings by scan group, TopMetal2
spacing, the shift simulation of all 16 chains, hold buffers, the four-state
simulation of the patched RTL and the lockup report. ``make views-readback
HANDOFF=build/host`` read back the abstract, the nine timing models, the
netlist with each mode's SDC and a SPEF, and the GDS; the netlist with supply
pins and the DEF were not read back.

The drop at the farthest grid points passes in both workloads
(``scripts/ir_points.py``; at most 0.270% on VDD and 0.284% on VSS in the
shift workload). ``make ir-summary`` failed on the shift run's report::

    ir_summary: FAIL, no power or die figures in build/signoff/sukhothai_host-shift/report.json: 'die_width_um'

A run limited to power and IR measures no die, so the IR summary view of
release 1.1 waits for a whole sign-off run.

The sign-off of the rebuilt release 1.0 database, the release runs
(``--release``) and the clean ``make`` from a fresh clone were not run. The
clean ``make`` and both sign-offs followed in run r024
(``r024_release_1_1.rst``).

Weaknesses found by reading the rounds
--------------------------------------

Two cases in ``flow/final.tcl`` have not been met by a run. In frozen mode a
release cell that repair sized to another width is sized back after repair,
and nothing times the design again before routing (r023 sized none). And a
round routes again only the nets of cells whose master or place changed, so a
pin swap by ``repair_timing`` would leave the swapped nets on their old pins;
this holds for release 1.0's rounds too. LVS was clean in r022 and on the
ECO in r023.
