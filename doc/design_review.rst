Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second review of the
plan added R14 and R15, R16 to R20 are faults that the project's own runs
found in the layout, and R21 to R24 come from a second reading of the plan.
R25 to R31 come from the release review of release 1.0, R32 to R36 from a
review of the release 1.1 interface text by a reader who had no part in the
change, and R37 to R42 from the release review of release 1.1 on the ECO
scripts. R43 to R47 come from the review of the release 2.0 plan (power
recovery, spare cells, new base) before it was written into the plan, and
R48 to R55 from a second reading of that plan, as written, by a reader who
had no part in it.
Each row names the test or run that covers it. Runs are those of the testbench
(``+test=NAME``) or of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A link reset alone during a READ(10) clears the link's block pointer
       while the core keeps its own, so the core counts 13 blocks of old data
       as ready; a cleared response toggle makes the core take a reset word as
       a WRITE(10)'s response.
     - serious
     - Both ends of every slot crossing are reset by either reset, each
       released in its own domain. A sticky link-reset flag ends the command
       with CHECK CONDITION (06h/29h/00h). Each reset lasts at least 100 ns.
     - ``resets``: each reset alone in every core cycle of a block transfer
       and of a command handshake, both together, minimum length
   * - R2
     - With two bursts out, a NAK of the first aborts the second after 39
       words; the second is then resent from a partial copy in R with a good
       CRC and the card stores wrong data.
     - serious
     - A burst counts as sent only when its end word is out and its R copy
       whole; its payload block is freed only then; an aborted burst is resent
       from P0/P1. The retry pipeline is model-checked cycle by cycle.
     - ``nak_offsets``; the protocol models
   * - R3
     - A 64 KB WRITE(10) loses its link at block 40: no credit returns,
       usb_out_ready stays low and the host never reaches the CSW. READ(10)
       hangs the same way on IN.
     - serious
     - A failed data stage stalls its pipe, drops its buffered data and queues
       a CSW with status 1 and the residue; the register port clears the
       stall.
     - ``failed_stage``: removal, link reset and retry limit at block 40 of a
       64 KB WRITE(10) and READ(10)
   * - R4
     - A setup multicycle of 2 between scan clocks moves the hold check of a
       group 0 to group 3 hop to 27.5 ns against a latch that opens at 10 ns.
     - serious
     - No multicycle between scan clocks; the lockup latches and default
       timing give a hold margin of 10 ns minus the offset.
     - shift and capture sign-off at both corners, the crossing-list script,
       the staggered shift simulation
   * - R5
     - A chain step from a clk_link flop into a clk_core flop's scan input is
       timed in func mode, with edges as close as 0.10 ns.
     - minor
     - Each chain holds flops of one functional clock.
     - the floorplan and scan check script (chain clocks)
   * - R6
     - usb_in_ready drops for a cycle while 7 words are already in flight in
       the crossbar; reading against one output register gives 0.22 words per
       cycle.
     - serious
     - A 16-word IN FIFO in ``usb_port``; slots read only against its credits.
     - ``in_backpressure``: ready low one cycle in four and at random
   * - R7
     - A card grants two blocks and NAKs the first of two bursts; if a resend
       needs new credit it waits up to 256 link cycles for the next FC token.
     - serious
     - FC carries a cumulative limit in sequence numbers, so a resend needs no
       credit.
     - ``latency``: NAK-to-resend with the card's credit at zero
   * - R8
     - INQUIRY to an empty slot waits for a card that is not there, so the host
       drops the LUN and never sees a later insertion.
     - serious
     - A LUN with its link down answers INQUIRY and REQUEST SENSE from E0/E1
       and fails media commands with NOT READY, MEDIUM NOT PRESENT; the cached
       capacity and identity clear when the link drops.
     - ``luns``: every command to every LUN with one card, then an insertion
       and a removal
   * - R9
     - The testbench cannot see the P0/P1 core port between a read and its
       capture, so it cannot hold the multicycle to account.
     - minor
     - The assertion sits in the ``sram_2p_512x32`` wrapper.
     - ``workload`` reads at full rate with the assertion live; a fault case
       shows it firing
   * - R10
     - With taps at W/6, W/2 and 5W/6 on both edges, the worst grid point is at
       mid-height on x = 0, W/3, 2W/3 and W, not at the centre.
     - minor
     - The grid is sized from the drop at those points.
     - both IR workloads, read at those points
   * - R11
     - The drawing showed two macros a row in a 700 um column, and R is
       702.83 um wide.
     - minor
     - Single stacks of six, 703 um wide, the east one flush with the core
       edge, a south strip of about 330 um.
     - the floorplan check script in CI
   * - R12
     - ``reg_port`` held every slot's settings and counters, so three slots'
       crossings left their scan group.
     - minor
     - Settings and counters live on each slot's core side, reached over
       registered hops.
     - the crossing-list script by group pair
   * - R13
     - The cell limit of 60,000 is twice the 30,000 estimate.
     - not changed
     - The limit is a ceiling; synthesis settings alone move the count by half.
       The target stays about 30,000 cells, reached with DESKEW_DEPTH.
     - the cell count of each synthesis in the runs table
   * - R14
     - After a link reset while idle, the slot starts again at burst sequence 0
       while the card expects 2; the card takes the first two bursts of the
       next WRITE(10) as repeats, acknowledges them and stores the rest two
       blocks low.
     - serious
     - A restart exchange (RESTART and RESTART_ACK tokens) sets sequence
       numbers and credits to 0 at both ends after every link up, reset,
       failed stage or response timeout, before the next card command.
     - ``resets`` with a card model that is never reset; the message model
   * - R15
     - A corrupted command or response packet is dropped by CRC; no burst is
       outstanding, so no ACK timeout fires, and the engine waits for ever,
       blocking all four LUNs.
     - serious
     - A response timer on every card command ends it as a failed stage
       (0Bh/4Bh/00h) and forces a restart, so a late response is ignored.
     - ``failed_stage``: a corrupted command and a corrupted response
   * - R16
     - Each slot's P0 and P1 stood back to back with their pins in two
       channels. Their shared port-B address, write data and enables then
       ran over the macros between the channels, where no vertical layer is
       free, and global routing overflowed by about 48,000.
     - serious
     - Each slot's P0 and P1 face one channel. Both R macros sit lowest, the
       upper one facing a channel of its own.
     - runs r006 and r007 (global route); the floorplan check in CI
   * - R17
     - The crossbar root merged the four slices' upstream words with an OR
       straight after the lockup latches of their hops, which leave the wire
       half a core cycle; the configuration read-back from slot 2 missed
       setup by 0.361 ns after the clock tree.
     - serious
     - Every upstream hop lands in a root register per slice, and the OR
       follows one stage later.
     - run r006 (clock tree); the testbench, all runs
   * - R18
     - With the merged words one stage later but the write credits and
       releases not, a response reached the engine a cycle after the credits
       that it used to precede, and the OUT path took a word beyond the 1,024
       buffered for a slot after a failed stage.
     - serious
     - Every upstream signal takes the landing stage, so responses, credits
       and releases keep their order. The specification now states the rule:
       a slot's response reaches the engine and the OUT path no later than any
       release or credit that the slot sends after it. A slot sends a release
       one register later than a response, so that the two synchronizers
       cannot reorder them, and the assertion ``release_order`` checks the
       order at the OUT path's inputs in every run.
     - ``failed_stage``; ``release_order`` in every run
   * - R19
     - Global placement filled the middle of each channel with logic of the
       slot's buffer unit that has no pin there. Its wires to the rest of the
       unit ran round the column: a ``nor2_1`` in the channel under P0 of
       slot 0 drove 283 fF to a gate 314 um below, and routed setup missed by
       7.97 ns.
     - serious
     - Each channel is a soft keep-out over its whole length, and a region
       during global placement that admits only the ties and enable gates of
       the SRAMs whose pins face it.
     - run r008 (routed timing), run r009; the floorplan check in CI
   * - R20
     - The SRAMs block Metal4 only in strips. The detailed router ran signal
       wires between the strips over the R macros and broke spacing to their
       Metal4 supply pins (599 shorts, the DRC and both LVS shorts).
     - serious
     - A Metal4 routing obstruction covers every SRAM.
     - run r008 (routing), run r009; the floorplan check in CI
   * - R21
     - The crossing reset of each domain was the AND of both reset pins,
       asserted asynchronously. A link reset therefore cleared the core-side
       Gray pointers, toggles, synchronizers and flags of every slot at any
       point of a clk_core cycle, while the engine, the USB port and the
       slot's read control kept running and sampled them, and a core reset
       did the same to the link side.
     - serious
     - A register is cleared asynchronously only by its own domain's reset.
       The other domain's reset reaches each slot through a two-flop
       synchronizer on the slot's own clock and clears both ends of every
       crossing synchronously, and the logic that reads them is held off from
       the same cycle. Every data path across a slot has a third stage, so a
       changed pointer or toggle is never used before the clear is on. The
       link side stays down four cycles after its clear.
     - ``reset_domains`` (a project test; each reset asserted between the
       other domain's clock edges in mid-traffic)
   * - R22
     - The capture constraints launch scan_en from scan_clk3 and sample it at
       every group's next edge, which leaves a die-wide net 4.5 ns less
       uncertainty. Its buffer tree came from placement repair, and the second
       round of the post-route ECO rebuilt part of it without wire parasitics
       (a buf_1 driving 0.45 pF); capture setup missed by 1.721 ns on 990
       endpoints (run r010).
     - serious
     - The tree from the scan_en pin is built and sized for that window at
       placement and kept whole through the ECO, which may resize its buffers
       but not rebuild it. Every ECO round judges new nets on estimated wires.
       Group registers that take scan_en a shift cycle early remain the
       fallback, which changes the test protocol and would need review.
     - capture setup at the slow corner in the sign-off of the final layout
       (run r022: +0.512 ns on scan_en)
   * - R23
     - The integration notes allowed scan clocks high for 8 ns while the
       constraints used 10 ns. A lockup latch opens when its group's clock
       falls, so a hop from group 0 to group 3 with 1.5 ns more tree on
       scan_clk3 met hold at 10 ns and missed at 8 ns.
     - serious
     - The high time is stated as 9 to 11 ns. The shift, capture and flow
       constraints put every falling edge at the 9 ns minimum, the edge that
       sets the latches' hold margin.
     - shift and capture hold at both corners in the sign-off; the lockup
       report of the final layout (``make lockup-report``; run r022: worst
       hop +1.088 ns, scan_clk0 to scan_clk3 at the slow corner)
   * - R24
     - A card swapped between two host commands is not reported. The new
       card's link comes up and the next READ(10) or WRITE(10) runs on it,
       while the host still works from the old card's capacity and contents.
     - serious
     - Each LUN has a sticky medium-changed flag in the engine, set by every
       link-up after the first since the core reset. The next command other
       than INQUIRY and REQUEST SENSE then fails as with the link down, but
       with UNIT ATTENTION (06h/28h/00h), and clears the flag. The check is
       registered one state ahead of the decode.
     - ``luns``: a card swap between two commands and during a command
   * - R25
     - The release record said that ``make signoff`` ran from a fresh clone
       with an empty build folder at 6522a4e. It ran from 5e98f75, stopped in
       the hand-off views, and went on in the same folder at 6522a4e.
     - moderate
     - The README and the run record say what run r022 was. A later clean
       ``make signoff`` of 685dce0 repeated its figures, so the record stands.
       A release run is one uninterrupted ``make`` from a fresh clone with an
       empty build folder, started again from empty after any fix.
     - run r024, the release 1.1 run: one ``make signoff`` from a fresh
       clone of 680afee with an empty build folder, with no stop
   * - R26
     - The stricter antenna deck (no credit for a diode that only a higher
       metal joins) flags two gate shapes of the scan flop
       ``u_slot0/u_buffer/response_status[0]`` at a cumulative ratio of 200.4
       against 200. They are its D pin, on the long Metal2 wire of net
       ``u_slot0/lk_rsp_status[0]`` (router's ratio 199.42).
     - minor
     - The release 1.1 ECO puts a diode in the free site next to the flop and
       routes the net again.
     - the router's per-layer antenna report of the pin before and after, in
       the log of the ECO's first stage (runs r023 and r024: Metal2 199.42
       before, 0.65 after, no layer above 77.6)
   * - R27
     - The crossing reason said that the response header is written before
       ``response_toggle`` flips. Both load on the same ``clk_link`` edge.
     - moderate
     - The reason and the plan now give the real argument: the core side
       takes the header at the fourth core edge after the flip at the
       earliest, three core periods after it loaded, and ``set_max_delay 8.0``
       bounds the data path.
     - assertion ``response_header_settled`` in ``slot_buffer`` (release 1.1
       RTL), live in every bench run
   * - R28
     - ``lockup_report`` stopped only when no latch or path was found, so a
       negative hold slack passed although the target is >= 0.
     - moderate
     - The report fails when any pair of scan groups has a negative worst
       hop.
     - ``make check-cases``: a capture SDC with a high time shorter than the
       group offset
   * - R29
     - ``floorplan_faults.tcl`` planted six faults at once and
       ``eco_round_worse.figures`` worsened every figure, so either case
       passed if any one rule fired.
     - moderate
     - Each rule has a bad input of its own, and ``make check-cases`` also
       checks that the check names the planted rule.
     - ``make check-cases``
   * - R30
     - The README listed the four-state simulation among the checks on the
       final netlist, but it runs on the RTL.
     - minor
     - The wording says RTL. For release 1.1 it runs on the patched RTL.
     - ``make four-state``
   * - R31
     - When ``reroute_markers`` or the antenna loop of the post-route ECO ran
       out of rounds, the stage ended without an error, and neither count was
       in the round comparison.
     - moderate
     - The stage fails with markers or antenna nets left, and
       ``eco_compare`` holds every round to both counts. Release 1.0's
       path through the rounds is unchanged.
     - ``make check-cases``; runs r023 and r024, in which every round of
       release 1.0 repeated r022's figures, and r024's sign-off of release
       1.0 wrote r022's rows of ``runs/signoff.csv`` unchanged
   * - R32
     - MODE SENSE(6) with dH = 0, flag data-out and page 3Fh could be read
       three ways: dD cut to 0 (a command without data), dD = 4 against
       dH = 0 (phase error), or a direction mismatch (phase error, OUT pipe
       stalled). The medium-changed flag is cleared in the first reading only.
     - moderate
     - The specification states that the cut to dH applies to dH = 0 too, so
       the command has dD = 0 and runs without data, and that the direction
       flag of a CBW with dH = 0 is not read. This is release 1.0's rule for
       INQUIRY, REQUEST SENSE and READ CAPACITY(10) as well.
     - ``luns``: MODE SENSE(6) with dH = 0 at allocation lengths 0 and 4
   * - R33
     - MODE SENSE(6) with allocation length 0, dH = 8 and the flag data-out
       matched both the row dH > 0, dD = 0 (status 0) and the direction row
       (status 2).
     - moderate
     - A command with dD = 0 has no direction, so the direction row applies
       only when dD > 0.
     - ``luns``: data-out flag with dD = 0, link up and down
   * - R34
     - The paragraph on a link that is down did not list the two new
       commands, and the PREVENT ALLOW MEDIUM REMOVAL row said only that a
       Prevent of 0 passes.
     - minor
     - Both commands are listed there, after their field checks, and the row
       points to the new subsection.
     - ``luns``: both commands to LUNs 1 and 3 with their links down, with and
       without field errors
   * - R35
     - The text did not say which bits of PREVENT ALLOW MEDIUM REMOVAL are
       checked (reserved bits of byte 4, bytes 1 to 3 and 5).
     - minor
     - Only bits 1:0 of byte 4 are checked, so byte 4 = 04h passes.
     - ``luns``: Prevent 0 to 3, byte 4 = 04h and the unchecked bytes set
   * - R36
     - Nothing said whether command block bytes beyond cblen are read.
     - minor
     - The fields are read from CBW bytes 15 to 30 whatever cblen is, as in
       release 1.0.
     - ``luns``: cblen 1, 2 and 16 with the new commands
   * - R37
     - In the first stage of a functional ECO (``flow/host_eco.tcl``), a
       changed register input whose new net already exists (another
       register's output, an input port or a net that the difference reuses)
       was connected to that net, but the net was not among those routed
       again. Its wire would not reach the pin, which would be left open. In
       release 1.1 all 65 changed inputs took new nets.
     - moderate
     - The new net of every changed register input is routed again.
     - the next functional ECO, not yet run (its router markers and LVS)
   * - R38
     - A net that lost its last load in that stage kept its wire when its
       driver holds state (a flop, latch, clock gate or SRAM). The wire still
       ends on the pin that moved to the new logic, so it would short the old
       net to the new one.
     - moderate
     - Such a net loses its wire, and any antenna diode on it is removed,
       since no gate is left for the diode to protect. The stage prints how
       many nets lost their wires this way (none for release 1.1's patch).
     - the next functional ECO, not yet run
   * - R39
     - The ECO rounds (``flow/final.tcl``) routed again only the nets of cells
       whose master or place changed, but ``repair_timing`` also swaps pins,
       clones gates and, in the release's own rounds, removes buffers. Each
       of these changes the pins of nets whose cells keep their master and
       place, and such a net kept a wire to the pins it lost. In run r024 the
       first two rounds of release 1.0 swapped pins on 2 and 1 cells and
       removed 1 buffer. After the second round the cell that it swapped (a
       ``nand2_2`` in slot 1) has its wires on the new pins, so the router
       reconnected them unasked. LVS would not have shown a miss there,
       since the swapped inputs are alike. The README named pin swaps only.
     - moderate
     - Each round notes the pins of every signal and clock net (instance and
       terminal names, and ports) before its edits and again after
       placement, and routes again every net whose pins changed as well as
       the nets of changed cells. This covers every edit, removed buffers
       and split loads included. Switching pin swaps and cloning off would
       have left buffer removal uncovered and taken two moves from repair.
     - release 2.0's first ``make final``, not yet run; each round's log
       gives the nets routed again for changed pins alone. Release 1.0's
       second round, run on r024's database and stopped before routing,
       routes the two nets of its pin swap (1,033 nets, against 1,031 in
       r024)
   * - R40
     - A functional ECO, and the ``[frozen] start`` of its sign-off, took
       whatever make rebuilt as the release's final database, and nothing
       held it to the released layout (there was no digest, and the
       sign-off's record check allows 2%). The frozen mode also sat in
       ``flow/final.tcl`` and ``flow/eco_procs.tcl``, inputs of the
       release's own rounds, so editing it for an ECO rebuilt them.
     - moderate
     - ``make release-digest`` records the sha256 of each release's final
       DEF and GDS in ``runs/release_digests.txt``, a generated file
       committed with the release. The DEF is reproducible as written: the
       release 1.0 databases of runs r023 and r024 write the same DEF, and
       the two runs' release 1.1 DEFs are the same file. KLayout stamps each
       GDS with the time of writing (2,682 bytes differ between two streams
       of the same DEF), so the GDS is digested with its BGNLIB and BGNSTR
       time stamps set to zero. The ECO's first stage writes the DEF
       of the database it loads, holds it and the release's GDS to that
       file, and stops on a mismatch before any edit. The frozen mode and
       this check live in ``flow/functional_eco.tcl``, which no release
       stage reads.
     - ``make check-cases``: a small layout streamed twice passes, and a
       moved wire in its DEF or in its GDS fails; ``make release-check`` on
       run r024's build of both releases; the first stage on release 1.0's
       database of r024 passes as release 1.0 and stops as release 1.1. The
       check in a real ECO waits for the next functional ECO
   * - R41
     - TMPDIR was set short only in ``.ci/run``, and yosys-abc hangs on a
       long one. ``flow/eco_diff.py`` called Yosys and yosys-abc with no
       time-out, so ``make signoff`` could hang in the logic difference.
     - moderate
     - The Makefile exports TMPDIR=/tmp. Every tool call of the difference
       has a time-out (600 s unless ``--timeout`` says otherwise), and a
       call that runs past it fails the difference, which then writes no
       patch.
     - ``make check-cases``: a time-out of 0.5 s; release 1.1's difference
       on r024's netlists repeats r024's patch and report, with 5.6 s for
       the longest call
   * - R42
     - The integration notes gave the ECO's 493 added cells as its logic,
       repair buffers and antenna diodes, and the run records' parts (435
       logic cells, 1 diode, 48 repair, 6 hold and 4 load buffers) add to
       494.
     - minor
     - The sign-off counts no antenna diode or fill cell, so its 493 are the
       435 cells of new logic, 48 repair buffers, 6 hold buffers and 4
       buffers at loaded drivers. The ECO also placed 35 diodes. The
       integration notes and both run records say so.
     - run r024: the sign-off's ``cells_added`` (493) and the components of
       both releases' DEF (1,984 new, of which 1,456 are fill cells, 35
       diodes and 493 others)
   * - R43
     - A new gate on a group 3 landing register enabled by a group 0 valid:
       in capture its enable changes about 3.9 ns in, while its latch closes
       about 11 ns in, so the bank takes a value of this cycle (about 7 ns of
       hold) and ``crossing_list`` flags the gate's enable. A lockup latch on
       the enable costs half a cycle in func.
     - serious
     - Every gate's enable comes from registers of its own scan group, and
       landing registers of hops keep their multiplexers (plan, Clock
       gating). ``crossing_list`` fails on a gate enable from any other
       group.
     - ``make check-cases`` (``crossing_gate_enable``); capture-mode gating
       checks of the sign-off at both corners and ``crossing_list`` on the
       final netlist of release 2.0
   * - R44
     - Spares at 1 to 2% of cell area would put release 1.1's 52.90% at 53.13
       to 53.36%, over the band's upper edge of 53.0%, and the die-area goal
       leaves 60 um2, so the outline cannot grow.
     - serious
     - Spares take about 1% of the standard-cell area out of what the gating
       gives back, and go in once that area is known (plan, Spare cells).
     - ``check_floorplan`` on the placed and the final design of release 2.0
   * - R45
     - A plain spare flop fails the floorplan check's scan-flop rule, a scan
       spare off the chains fails the chain count, and a tied clock stops the
       flop-share trace.
     - serious
     - Spare flops are scan flops on their cluster's group clock, stitched
       into that group's chains and counted in the shares.
     - chain map, ``flop_share`` and the shift simulation on release 2.0's
       final netlist
   * - R46
     - Folding release 1.1 into the sources left ``ci-host`` applying the
       release 1.1 patches again, which ``patch`` refuses.
     - moderate
     - The commit that folds the patches removes the ECO's own configuration,
       its removed-cell list, the patches and their make targets.
     - ``.ci/run`` on a clean clone of that commit (395e1df, 1,156 s)
   * - R47
     - Rebuilding release 1.1 to measure it, a gated attempt and the closing
       ``make signoff`` with its release runs add to about 10 hours. SRAM
       clock gating can save at most about 0.8 mW, and an equivalence check
       against release 2.0's own RTL cannot see a gate that drops a clear.
     - minor
     - The measurement runs on run r024's build (run r025). The SRAMs stay as
       they are. ``make signoff`` also proves the final netlist against the
       synthesis of release 1.1's RTL, and registers keep their names.
     - run r025; ``signoff run --only equiv -D synth=build/release_1_1/1_synth.v``
       in ``make signoff``
   * - R48
     - The slot event counters saturate at FFFF. With the planned enable
       (register write or event) and the hold multiplexer removed, a counter
       at FFFF with an event went to 0000 where release 1.1 holds (an Icarus
       run of the two forms printed ``ref ffff plan 0000``), so the
       equivalence with release 1.1 fails on all 384 counter flops.
     - serious
     - The counters keep their hold logic under the broader enable, so an
       event at FFFF leaves them as they are.
     - the equivalence with release 1.1's RTL on release 2.0's netlist
   * - R49
     - The tree stage builds each gated net as a tree of ``buf_16`` cells:
       490 buffers and 22,183 um2 for release 1.1's 2,080 gated flops, 10.7
       um2 a flop. At that rate the 2,411 new flops would cost more area than
       the gating gives back, and the spare count would fall to 0. It also
       puts two buffers between a gate and its bank.
     - serious
     - A step of the clock stage builds every gated net as ``buf_4`` leaves
       of at most eight sinks driven by the gate, before the register trees,
       and a gate serves at most 64 flops.
     - release 2.0's first clock-tree database (area of the gated subtrees)
   * - R50
     - Spares placed at k-means centres per unit cannot meet a 250 um reach:
       a tie in slot 0's P0/P1 channel is 300 um from anything outside the
       column, 10,887 top-level cells belong to no unit, and on run r024's
       placement 125 clusters still left 298 cells beyond 250 um. The count
       had no bound.
     - serious
     - Clusters stand on a 300 um grid, one in every square that holds
       standard cells, so every cell is within the square's diagonal (425 um)
       of one. The count is bounded by area through the pitch. On r024's
       final layout the grid gives 65 clusters and 224 um at worst.
     - the spare check on release 2.0's placed and final design
   * - R51
     - The plan asked for about 7,300 um2 back from the gating, but with its
       own 0.1-point margin 65 clusters need about 12,800 um2. The counters
       have no separate multiplexer (7.9 um2 a flop back, not 18.14), and the
       core is 5,623,216 um2.
     - minor
     - The threshold and the recovery are restated from these figures.
     - release 2.0's first gated placement and clock-tree database
   * - R52
     - The lane pin register loads in every link cycle, so slot 0's 144
       deskew entries hold with a toggling data pin three cycles in four once
       their multiplexer goes, against the plan's own rule.
     - minor
     - The exception is stated with its cost, about 0.16 mW against 10,400
       um2 given back.
     - the sign-off's power check on release 2.0
   * - R53
     - The power estimate left out the subtrees while their gates are open,
       the spare flops clocked in every cycle (about 0.3 mW) and the tree
       above the gates, which keeps running. The goal 10% below 88.654 mW is
       79.789 mW, not 79.8.
     - minor
     - Savings count each bank's own power and its leaf share only, and the
       sign-off goal reads 79.78 mW.
     - the sign-off's power check on the first gated build and on release
       2.0
   * - R54
     - The ``bot_engine`` banks were not defined. Only 339 of the 406 flops
       load inside the state machine, and some load outside it too: in
       ST_CBW with ``rsp_valid_q`` set, release 1.1 loads ``rsp_word``,
       which a gate on the state bits would miss.
     - minor
     - The banks are listed in the RTL with their states, and registers
       that load outside the state machine are left out.
     - the equivalence with release 1.1's RTL, and the bench
   * - R55
     - The requirements ask that every cell serve the function, and over
       1,000 spare cells serve none with no reason written down.
     - minor
     - The reason is written in the plan, here and in the integration
       notes: spares let the next change be made in metal only.
     - the plan, section Spare cells, and the integration notes
