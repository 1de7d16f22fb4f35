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

============ ========= ========= ======== ============= ===== ===== ====== ======== =======
Database     Setup WNS Setup TNS Hold WNS Hold endpoints Slew  Cap   Fanout Antennas Markers
============ ========= ========= ======== ============= ===== ===== ====== ======== =======
5_route      -1.749    -10.399   -0.258   158           76    109   13     79       0
6_1_eco      -0.440    -0.661    +0.032   0             2     30    23     0        0
6_2_eco      +0.053    0         +0.014   0             0     2     8      0        0
final        +0.047    0         +0.038   0             0     0     5      0        0
============ ========= ========= ======== ============= ===== ===== ====== ======== =======

(ns at the flow's own extraction, slow corner for setup and fast for hold; pin
counts of slew, capacitance and fanout; the last two columns are new.) The
sign-off of the rebuilt database (``make release-signoff``) was not run in
this session, so its record check, which would show the same, is still owed.
