Runs r040 and r041: release 2.1's clock stage
=============================================

Run r038 missed sign-off on the clocks check alone: port skew of clk_core,
scan_clk0 and scan_clk1, and 161.1 ps of typical clock-pin slew at one
register of slot 2's buffer. Run r039 added the re-hanging of tree buffers
(51e601f) but was stopped before its sign-off ended. Both build folders were
lost with the machine, so run r040 began again from an empty build.

Run r040: the clock stage read again
------------------------------------

Run r040 is ``make cts`` at a11f827 in a fresh clone with an empty build
folder. Synthesis, floorplan and placement took 6 minutes and gave run r038's
placement again (48,213 cells, the same setup slack per clock). We read the
end of each clock-stage step with a probe script that is not part of the
repository: the slew at every clock-net input pin at the slow corner, and the
clock arrival of every register on a port path in each mode, on placement
parasitics. Its registers are the start points of paths to output ports and
the end points of paths from input ports, clock gates left out, which gives
the sign-off's own counts (156 clk_core port registers in func, 2,138 and
2,588 for scan_clk0 in shift and capture). In the scan modes the resets and
scan_en reach every register, so every register of a group counts against
its scan clock's 0.6 ns.

Three causes showed.

* Slew. The pin of run r038's miss,
  ``u_slot2/u_buffer/rd_odd_word[21]``, read 0.250 ns at the trees. Its
  driver, the ``buf_16`` ``clkbuf_5_29__f_clk_core_g[2]`` at x = 2207 um
  just west of column 2, drove that register pin, an SRAM clock buffer, two
  leaves and a dummy load beside it, and also ``clkbuf_leaf_80`` 1,415 um
  away, ``clkbuf_split_40`` 986 um away and ``clkbuf_split_39`` 441 um away,
  so the register pin carried the slew of about 2,860 um of wire.
* The east side of column 2. The leaf ``clkbuf_leaf_80`` serves slot 3's
  channel, but sat at the north end of the column (2856, 1869), with a split
  buffer back down in the channel, 1,538 um of wire away by the west side.
  The clock stage's distances let a wire pass the column on its east side,
  which is the core edge, so the move scored the north end as the nearest
  exit.
* Group balance. The functional balance chased the latest group's mean,
  and with a buffer stage of 0.098 ns two groups overtook each other in
  turn::

    means 2.780 2.952 3.022 2.977 early 0 1 3 stages 0 0 0 0
    means 2.884 3.057 3.028 3.075 early 0 2 stages 1 1 0 1
    ...
    func, core: group means 4.360 4.532 4.603 4.557 ns, buffers 16 16 16 16
    func, link: group means 4.279 4.215 4.419 4.463 ns, buffers 16 16 16 15

  Every group took the limit of 16 buffers, 1.58 ns more insertion on each
  functional clock, and the spread stayed 0.243 ns (core) and 0.248 ns
  (link). The log lines came from a copy of the step with one print added.

17af5cc mends all three. Distances now pass a column only on a side with room
for a cell. On a net with clock pins, buffers more than 400 um away by way of
the columns hang on one ``buf_16`` beside the driver (``CLOCK_REPEAT_DISTANCE``,
``CLOCK_REPEATER_BUF``). Each functional group is buffered until it is within
half a stage of the latest group's mean as first measured.

At the end of the clock stage (``4_cts``, slow corner):

=========================== ======================== ==================
Figure                      a11f827                  17af5cc
=========================== ======================== ==================
repeaters                   --                       11
worst register clock pin    0.250 ns                 0.180 ns at most
worst SRAM clock pin        0.227 ns                 0.227 ns
functional balance buffers  16/16/16/16, 16/16/16/15 2/1/0/1, 2/5/1/0
group mean spread core/link 0.243 / 0.248 ns         0.093 / 0.063 ns
setup / hold after repair   -0.032 / -0.071 ns       +0.110 / +0.080 ns
clk_core port skew          -0.222 / +0.320          -0.221 / +0.236
clk_link                    -0.186 / +0.494          -0.064 / +0.433
scan_clk0 shift / capture   0.422 / 0.494            0.441 / 0.492
scan_clk1 shift / capture   0.581 / 0.558            0.582 / 0.559
scan_clk2 shift / capture   0.509 / 0.613            0.524 / 0.510
scan_clk3 shift / capture   0.319 / 0.493            0.326 / 0.503
=========================== ======================== ==================

Port skew is the largest offset of a port register from its clock's mean,
in ns, against 0.5 (functional clocks) and 0.6 (scan clocks). The commit
message of 17af5cc has two slips: it gives a11f827's capture figures with the
clock gates counted among the registers (0.500, 0.619 and 0.497 ns for
scan_clk0, 2 and 3), and says that the ``buf_16`` drove eight clock pins,
where it drove one register pin among its eight loads. The table gives the
figures as the sign-off counts them.

The largest offsets left are gated flops of xbar slice 1 late under
scan_clk1 (+0.582 ns). Their gate takes its clock from a tap 893 um from its
driver, ``clkbuf_3_1_0_clk_core_g[1]``, which feeds five such taps; the tap
step picks its driver by arrival without the wire to the tap. In run r040 the
136 taps' input wires added 0.04 ns at 200 to 400 um, 0.11 ns at 600 to
800 um and 0.19 ns beyond. We tried three further changes together on the
same placement: a leaf of its own for registers hung straight on branch
buffers (76 leaves), far pins split from the leaf's driver rather than from
the leaf, and the tap wire counted at 0.2 ns/mm. The gated flops came 0.047
ns late on average instead of 0.124, but the worst offsets grew: scan_clk1
-0.623 ns in capture (USB IN FIFO flops, now early) and scan_clk2 +0.634 ns
(a spare flop in slot 2's channel). Those changes were taken out again, and
17af5cc does not hold them.

Run r041: the clean build
-------------------------

Run r041 is ``make signoff`` at 17af5cc in a fresh clone with an empty build
folder, started at 06:01. It repeated run r038's placement and the clock
stage read above. Global routing's repair ended at -0.120 ns setup and
+0.004 ns hold with no overflow. The routed design read -0.639 ns setup
(TNS -15.28 ns), -0.118 ns hold on 81 endpoints, 36 slew, 83 capacitance, 16
fanout and 84 antenna misses and no router marker, and the first ECO round
brought that to -0.098 ns setup (TNS -0.507 ns), +0.014 ns hold, 2 slew, 27
capacitance, 18 fanout and no antenna miss. The machine was replaced during
the second and third rounds, its build folder went with it, and the run has
no sign-off result. Run r042 repeats it (``r042_release_2_1.rst``).
