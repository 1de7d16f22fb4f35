Run r024: the release 1.1 run
=============================

Run r024 is the release run of release 1.1. ``make signoff`` ran once, with no
stop and no change, in a fresh clone of 680afee with an empty build folder (a
link to a new folder under ``/var/cache``). It started at 12:36 and ended with
exit status 0 at 17:36, 4 h 59 min. It rebuilt release 1.0 to its final
database, views and GDS and signed it off in both power workloads with the
project checks, then built the release 1.1 ECO on that database, wrote its
views and GDS, and signed it off in both workloads with the project checks on
its netlist and layout. The routed ECO is the README picture
(``doc/layout.png``, from ``build/host/final.png``).

============================================== =====
Stage (end time)
============================================== =====
synthesis, floorplan and placement             12:44
clock tree                                     13:00
global and detailed routing, extraction        13:44
three ECO rounds of release 1.0                15:04
release 1.0 views and GDS                      15:14
release 1.0 sign-off, both workloads           16:01
release 1.0 project checks                     16:05
release 1.1 copy, synthesis and difference     16:07
release 1.1 ECO and its two rounds             16:42
release 1.1 views and GDS                      16:51
release 1.1 sign-off, both workloads           17:35
release 1.1 project checks                     17:36
============================================== =====

Release 1.0
-----------

Every stage of release 1.0 repeated runs r022 and r023 to the last digit
(ns at the flow's own extraction, slow corner for setup and fast for hold, and
pin counts):

============ ========= ========= ======== ============== ===== ===== ====== ======== =======
Database     Setup WNS Setup TNS Hold WNS Hold endpoints Slew  Cap   Fanout Antennas Markers
============ ========= ========= ======== ============== ===== ===== ====== ======== =======
5_route      -1.749    -10.399   -0.258   158            76    109   13     79       0
6_1_eco      -0.440    -0.661    +0.032   0              2     30    23     0        0
6_2_eco      +0.053    0         +0.014   0              0     2     8      0        0
final        +0.047    0         +0.038   0              0     0     5      0        0
============ ========= ========= ======== ============== ===== ===== ====== ======== =======

Both sign-off runs of ``signoff/sukhothai.toml`` passed, and the 34 rows that
they wrote into ``runs/signoff.csv`` with ``--record`` are those of run r022,
unchanged to the last digit (``git diff`` of the file shows no
``sukhothai-`` row)::

    SIGNOFF PASS sukhothai-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sukhothai-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=88.623 period_ns=8 setup_slack_ns=0.047237 hold_slack_ns=0.037982 ...

So release 1.0's figures stand as r022 recorded them: setup +0.047237 ns,
hold +0.037982 ns, 53,756 cells, 88.623 and 83.707 mW, IR 0.470% and 0.386%,
bench 27,517 / 6 / 1. The project checks passed (floorplan, flop shares 22.7 /
25.4 / 25.3 / 26.7%, crossings by scan group, TopMetal2 spacing, shift
simulation of 16 chains in 2,608 shift cycles, hold buffers 2.52% (1,981),
four-state, lockup hops +1.088 ns worst, IR at the farthest points, IR
summary).

Release 1.1
-----------

The ECO repeated run r023 too: 65 changed register inputs, 435 new cells with
574 of 1,117 cone nets proved equal to old ones, 297 cells removed, 879 nets
routed again in its first stage, then 48 repair buffers, 6 hold buffers and 4
buffers at loaded drivers in the first round, and nothing to do in the second.
The sign-off's 493 added cells are those 435 and 58. It counts no antenna
diode or fill cell, and the ECO placed 35 diodes (one beside the flop input of
R26, 27 after its first routing and 7 in the first round).

======================== ========= ========= ======== ===== ===== ====== ======== =======
Database                 Setup WNS Setup TNS Hold WNS Hold  Slew  Fanout Antennas Markers
======================== ========= ========= ======== ===== ===== ====== ======== =======
release 1.0 final        +0.047    0         +0.038   0     0     5      0        0
7_1_logic (new logic)    +0.046    0         +0.026   0     31    25     0        0
7_2_eco (repair)         +0.047    0         +0.050   0     0     3      0        0
final (nothing to do)    +0.047    0         +0.050   0     0     3      0        0
======================== ========= ========= ======== ===== ===== ====== ======== =======

The router's antenna report of the flop input that the stricter deck flagged
in release 1.0 (R26) is as in r023: Metal2 cumulative ratio 199.42 before the
ECO and 0.65 after, Metal4 77.56.

Both sign-off runs of ``signoff/sukhothai_host.toml`` passed, frozen and goals
included::

    PASS  frozen       6 of 6 items passed, 508 s
            note: placement: frozen.except allows 297 changes
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS sukhothai_host-func: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sukhothai_host-shift: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=88.654 period_ns=8 setup_slack_ns=0.046943 hold_slack_ns=0.049561 ...

Its ``-D power=func`` rows in ``runs/signoff.csv`` are those that r023's
partial run had written, to the last digit, and the ``-D power=shift`` rows
are now complete.

=================================== ================ ================
Figure (sign-off)                   Release 1.0      Release 1.1
=================================== ================ ================
func setup, slow                    +0.047237        +0.046943
hold, fast, func                    +0.037982        +0.050600
hold, fast, shift and capture       +0.045708        +0.049561
hold, slow / typical, func          +0.116 / +0.077  +0.130 / +0.092
capture setup, slow                 +0.512           +0.494
port skew, worst                    0.519            0.518
clock-pin slew, worst (ps)          93.56            93.57
cells (sign-off count)              53,756           53,430
cell area (um2)                     1,283,603        1,285,481
utilization                         52.87%           52.90%
power, READ(10) / shift (mW)        88.62 / 83.71    88.65 / 83.84
IR, READ(10) / shift                0.470% / 0.386%  0.470% / 0.386%
bench, read64k / NAK / ready fall   27,517 / 6 / 1   27,517 / 6 / 1
lines / branches                    98.0 / 96.3%     98.1 / 96.4%
mutants                             28/30, 19/20     28/30, 19/20
cells moved / added / removed       --               0 / 493 / 297
nets rerouted                       --               1,744
=================================== ================ ================

The project checks on the ECO's netlist and layout passed (``make
host-check-final``): floorplan, flop shares 22.7 / 25.4 / 25.3 / 26.7%,
crossings by scan group, TopMetal2 spacing, the shift simulation of 16 chains
in 2,608 shift cycles, hold buffers 2.52% (1,987), the four-state simulation
of the patched RTL, lockup hops +1.086 ns worst (scan_clk0 to scan_clk3,
slow), the drop at the farthest grid points, and the IR summary, which r023's
partial run could not write::

    ir_summary: wrote build/host/views/ir_summary.txt
    VDD       5.19    0.433             27%           0.541%
    VSS       5.64    0.470             29%           0.588%

Memory
------

The two sign-off runs that ``make signoff`` starts side by side peaked at
45.4 GB of the machine's 47 GB (``free``, sampled every 10 s, at 15:33 in the
1.0 pair). Nothing else ran beside them. A large job beside the pair would
risk the run.

After the run
-------------

``make views-readback HANDOFF=build/host`` then read back the ECO's
abstract, its nine timing models, its netlist with each mode's SDC and a
SPEF, and its GDS, all passing; the netlist with supply pins and the DEF are
not read back. ``make check-cases`` passed on the same build: every
project check failed on each of its 29 bad inputs with the line of the rule
that the input plants, among them the two lockup cases on the rebuilt database
(-0.412 ns, and latches that open at 7.00 ns before scan_clk3 rises at 7.50
ns) and the release 1.1 bench on a copy that takes card responses one core
edge early (``response_header_settled`` fires). The release runs
(``--release``) of ``signoff/sukhothai_host.toml`` ran on the same build
beside it, each with its own ``--out``, and both passed::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sukhothai_host-func: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sukhothai_host-shift: 31 passed; not applicable: rebuilt, levels, faults

Both state that the kit's extra DRC rules were not run ("this is a release of
over 10,000 cells") and that density was not checked.

The release runs of ``signoff/sukhothai.toml`` followed the same day,
an hour after the run ended, on the same build. Both ran side by side
(``-j 8`` each, 18:39 to 19:22) and passed, with the record check comparing 19
figures with the release 1.0 rows of ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sukhothai-func: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sukhothai-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults

Their figures equal those of the sign-off runs above (setup +0.047237 ns,
hold +0.037982 ns, 53,756 cells, 88.6235 and 83.7073 mW). They state the
same two gaps, the kit's extra DRC rules and density. The pair peaked at 43.8
GB in use (``free``, sampled every 10 s).
