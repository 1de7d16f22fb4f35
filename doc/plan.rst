Sukhothai-UHS2 design plan
==========================

Sukhothai is the link and bulk-only-transport engine of a four-slot UHS-II card
reader, built as one flat block, ``sukhothai``, in IHP SG13G2. A USB controller
elsewhere on the chip feeds it 32-bit bulk OUT and IN streams at 125 MHz. Each
slot runs its own two-lane link at 78 MHz to one card, and each card is one
logical unit. The engine runs one command at a time. The first estimate was
about 30,000 cells. With its full function the block synthesizes to about
46,700 cells, 11,241 of them flops, at ``DESKEW_DEPTH`` 4 (RTL freeze,
62fd181), and that is its planned size. The synchronous crossing clears of review case R21 then added
about 2,700 cells, one gate for each register that the other domain's reset
clears, and the block now synthesizes to 49,398 cells with 11,367 flops
(buffers and ties aside). It has 14 SRAMs. What is seen at its ports is specified in the
interface specification. This document explains how the inside is organised
and derives the main sizes and margins.

We keep one level. The payload and retransmit SRAMs are 685 to 703 um wide, so
four of them never fit side by side, and a hardened slot could not sit over its
own PHY ports. A flat run of this size fits an 8-thread flow in about two hours.

Data flow
---------

A READ(10) goes like this. The host's CBW arrives on the OUT stream, passes the
pin registers of ``usb_port`` and lands in the engine (``bot_engine``), which
checks it, writes it into E0 and decodes the SCSI command. The engine sends a
card command through the crossbar (``xbar``) to the slot of the LUN. The slot's
core side (``slot_buffer``) hands the command to its link side, which sends a
command packet to the card. The card answers with data bursts of 512 bytes.
Each burst is deskewed, checked and written word by word into the slot's
payload buffers P0 (even words) and P1 (odd words). Once a burst is whole and
good, the link side moves its block pointer, which reaches the core side in
Gray code. The core side reads P0 and P1 together every second core cycle and
streams one word per cycle back through the crossbar to the IN FIFO of
``usb_port``, but only against credits from that FIFO. After the last burst
the card sends a response packet, the engine writes the CSW and the host reads
it.

A WRITE(10) runs the other way: OUT words go through the crossbar into P0 and
P1, the link side sends each whole block as a burst and keeps a copy in the
retransmit buffer R until the card acknowledges it.

Units
-----

=================== ============ =====================================================
Unit                Clock        Job
=================== ============ =====================================================
``usb_port``        core         a register on every USB pin; OUT skid FIFO of 8 words
                                 with a credit counter so that ready is a flop at the
                                 pin; IN FIFO of 16 words whose free space is handed to
                                 the slots as read credits
``bot_engine``      core         CBW check, SCSI decode, card commands, data-stage
                                 control, CSW and residue, sense, stalls; owns E0, E1
``reg_port``        core         request/acknowledge registers, E0/E1 window, stall
                                 clear, registered hops to the slot registers
``xbar``            core         root at the engine and one slice per slot, registered
                                 hops only, two or more stages across the die
``slot_buffer``     core + link  P0, P1, block pointers, command and response held
                                 words, slot settings, status and counters
``lane_rx``         link         PHY input register and token detector, one per lane
``deskew``          link         one FIFO of DESKEW_DEPTH entries per lane, aligned on
                                 SYN
``packet_rx``       link         framing, CRC-16, bursts into P0/P1, responses
``packet_tx``       link         idle, SYN, tokens, command packets, bursts from P0/P1
                                 with a copy into R, resends from R
``retry``           link         sequence numbers, ACK/NAK, two outstanding bursts,
                                 ACK timeout, retry limit
``flow_control``    link         credit limits in both directions
``link_ctrl``       link         link up and down, restart exchange, command
                                 sequencing, response timeout
wrappers            any          ``sram_*``, ``clock_gate``, ``clock_mux``,
                                 ``lockup_latch``, ``reset_sync``, ``sync_2ff``,
                                 ``group_hop``
=================== ============ =====================================================

Kit cells appear only inside the wrappers. The sizing parameter is
``DESKEW_DEPTH`` in the RTL package: 8 in the first estimate, 4 to 16
allowed, and 4 as built, the smallest setting. It moves the cell count most
and does not change the throughput. Nothing is cut or added to move the count.

Memories
--------

======== ================================ ==================== ================================
Name     Macro                            Ports                Use
======== ================================ ==================== ================================
P0, P1   RM_IHPSG13_2P_512x32_c2_bm_bist  A link, B core       eight striped blocks, 64 words
(8)                                                            per block in each
R (4)    RM_IHPSG13_2P_256x32_c2_bm_bist  A write, B read,     two bursts of 128 words
                                          both link
E0 (1)   RM_IHPSG13_1P_256x32_c2_bm_bist  core                 CBW, CSW, card response, inquiry
E1 (1)   RM_IHPSG13_1P_256x32_c2_bm_bist  core                 per-LUN sense, capacity, identity
======== ================================ ==================== ================================

The slow-corner read access is 6.56 ns for the 512x32 two-port, 5.27 ns for the
256x32 two-port and 5.14 ns for the single-port, plus 5% OCV. The core-port read
of P0 and P1 is the binding path: 6.89 ns against 8.00 - 0.24 = 7.76 ns leaves
0.87 ns for the wire and the capture flop's setup, which is not enough on a die
where the SRAMs stand far from the logic. We therefore read P0[i] and P1[i]
together and capture them two cycles later. One read every second cycle gives
two USB words, so the port still delivers one word per cycle. The multicycle
(setup 2, hold 1, from the SRAM clock pin to the capture flops) is backed by an
assertion in the ``sram_2p_512x32`` wrapper that the port is idle in the cycle
between a read and its capture, and by a testbench run that reads at the full
rate. Every other SRAM port is single-cycle, with its data captured by a flop at
the pin: R has 5.53 ns of 12.82 ns and E0/E1 5.40 ns of 8.00 ns. The delay
inputs are tied to 1, the BIST pins are tied off, and the macro enable is held
low in the test modes.

Throughput
----------

A link carries 2 lanes x 2 bytes x 78 MHz = 312 MB/s. A burst costs 131 link
cycles (start, header, 128 payload words, end), so with a gap of a few cycles
for tokens and one SYN cycle in 256 a card delivers about 295 MB/s. The USB
needs 0.5 words x 4 bytes x 125 MHz = 250 MB/s, which leaves about 15% for
gaps. The specification allows a card gap of 20 link cycles: 128 bursts x 151
cycles x 12.82 ns = 248 us, or 31,000 core cycles against the limit of 32,768.

The receiver grants at most two bursts ahead (two outstanding), and the ACK of
a burst returns in about 15 link cycles while the next burst takes 131, so the
card never waits for credit while the core side drains the buffer. Eight blocks
of buffer cover that round trip many times over. They matter for WRITE, where
the host can run ahead of the card.

On the IN side the slot reads only against credits from the 16-word IN FIFO.
The round trip is the credit's way down the crossbar (3 stages), the two-cycle
read, and the word's way back (3 stages plus the FIFO input register), about
10 cycles, so 16 words keep the stream at one word per cycle with room for
usb_in_ready to drop without losing a word.

Latency budgets
---------------

============================================ ========= ===================================
Path                                         Limit     Plan
============================================ ========= ===================================
NAK last symbol in to resent start word out  12 link   6: input register, token CRC,
                                                       retry decision, TX output register.
                                                       An SYN cycle (1) and a token in
                                                       progress on the TX lane (3) can add.
Last free payload word to usb_out_ready low  4 core    1: the credit counter and ready flop
                                                       sit in ``usb_port`` at the pin
============================================ ========= ===================================

Port budgets
------------

============ ======== ================= ======================================
Interface    Clock    External delay    Inside the block
============ ======== ================= ======================================
USB          clk_core 5.2 ns (65%)      8.0 - 5.2 - 0.24 = 2.56 ns, so a flop
                                        at every pin, against the west edge
UHS-II PHY   clk_link 5.1 ns            12.82 - 5.1 - 0.385 = 7.3 ns
Register     clk_core 4.0 ns            8.0 - 4.0 - 0.24 = 3.76 ns
Scan         scan_clk 8.0 ns            20 - 8 - 0.6 = 11.4 ns
============ ======== ================= ======================================

Clocks, resets and crossings
----------------------------

======================= ========== ================ =========================
Clock                   Period     Rising edge      Setup / hold uncertainty
======================= ========== ================ =========================
clk_core                8.000 ns   0                0.240 / 0.050 ns
clk_link                12.820 ns  0                0.385 / 0.050 ns
scan_clk0 to scan_clk3  20.000 ns  0, 2.5, 5, 7.5   0.600 / 0.050 ns
======================= ========== ================ =========================

clk_link serves all four slots and is asynchronous to clk_core. Each reset is
asserted asynchronously and released through a two-flop synchronizer
(``reset_sync``) in its own domain and scan group, and no other reset clears a
register asynchronously.

Each slot crossing has two ends, and either reset must clear both of them.
Without this, a link reset alone in the middle of a READ(10) clears the link's
write pointer while the core still holds its read pointer, and the core counts
thirteen blocks of old data as ready. The other domain's reset must not clear
them asynchronously, though. It would change the Gray pointers, the toggles and
their copies at any point of a clock cycle, while the engine, the USB port and
the slot's read control go on sampling them. Each slot therefore takes the
other domain's reset pin through a ``sync_2ff`` on its own clock and in its own
group, and uses the result as a synchronous clear (``xing_clear_core``,
``xing_clear_link``). It clears the pointers, toggles and the registers behind
the synchronizers, and on the link side the whole protocol logic as well. From
the same cycle, the core logic that reads them and is not cleared with them is
held off: no command is forwarded, and no response, release or event is taken
or started while the clear is on. The clear synchronizers are scan flops, so
the test modes keep them: a bypass there would take the tester's reset pins to
every data pin that the clear reaches, about 2,700 of them, inside the 4.5 ns
capture window of a tester input. Run r013 showed that at placement (capture
setup -2.1 ns on 869 endpoints from rst_core_n and rst_link_n), and the
bypass was taken out.

A pointer or toggle that the other domain's reset clears reaches our data
synchronizer after the pin has reached our clear synchronizer, because it first
passes that domain's reset synchronizer, its reset tree and a register. Either
synchronizer may still resolve a cycle later than the other, so every data path
across a slot has a third register after its two-flop synchronizer, cleared
with the rest, while the clear has only its two flops. The clear is then on no
later than the cycle in which a changed value first leaves the third register,
it wins at the next edge, and no logic that runs on acts on the value.

The core clear starts two or three clk_core edges after rst_link_n falls and
ends two or three edges after it rises, and the link clear does the same on
clk_link for rst_core_n. The link-alive flags of the slots and of the engine
are cleared only by the link reset and reach the core through ``sync_2ff``
reset by the core reset, so they follow the same rule. The slot's flag is made
sticky there and lets it end a command in flight with a link-reset failure.
After a clear the link side keeps its link down for four more cycles. A core
reset that cuts off a token is therefore followed by at least eight idle
words: six to eight cycles of clear in 100 ns, those four, and a cycle before
the next RESTART, less up to three words that still belong to the cut token.
Each reset must be held for 100 ns for this, which also covers one cycle of the
slower clock for the other domain's synchronizer to see the pin.

The crossings are:

* payload data through P0 and P1, whose ports sit in different domains;
* block pointers in Gray code through two-flop synchronizers and a third
  register;
* commands, responses and settings as held words with a toggle handshake, the
  toggles through the same three stages;
* per-event toggles for the counters through the same three stages (the core
  clock is the faster, so every toggle is seen);
* link status bits through two-flop synchronizers.

A failed WRITE's blocks are freed by the link side a link cycle after its
response, and their releases must not overtake that response on the way to the
OUT path, which takes credit from releases only until the response arrives.
Each release therefore leaves the slot one register later than a response
would, so that the two stay in order even when their synchronizers resolve a
cycle apart. The crossbar gives both the same number of stages.

Each crossing is bounded by ``set_max_delay 8.0 -ignore_clock_latency`` with
``set_false_path -hold``.

A held word does not have to settle before its toggle flips. The response
header, for example, loads on the very ``clk_link`` edge that flips
``response_toggle``. What keeps it safe is the distance on the core side: the
toggle passes the two synchronizer flops and ``response_late`` before
``rsp_take`` is asserted, so the header is taken at the fourth core edge after
the flip at the earliest. That is at least three core periods (24 ns) after it
loaded, against a data path of at most 8 ns. The header then stays as it is
until the next response, and that needs a new command, which the core sends
only after it has taken this one. In release 1.1 the assertion
``response_header_settled`` in ``slot_buffer`` checks in every bench run that
the header held its value at the three core edges before it was taken.

Clock trees
-----------

Each functional clock reaches its registers through four ``clock_mux`` cells,
one per scan group, so the block has eight trees. The clock stage moves each
mux to the mean position of the registers, latches, gates and SRAM ports that
it clocks, which puts the link muxes in the south strip under their slots
instead of by the north pins. The tree builder then clusters at most 8 sinks
per leaf, the fanout limit of the kit's Liberty, with a buffer every 300 um
along the branches. SRAM clock pins are taken off the clock nets before the
trees are built and hung back on afterwards, each from a buffer of its own on
the input net of the nearest leaf buffer, so that an SRAM sees as many stages
as the registers beside it rather than a macro tree of its own.

In the test modes scan_clk<k> feeds both muxes of group k. The link tree of a
slot covers the south strip only and is about 1 ns shorter than the core tree,
which spans the SRAM column and the hub units. Buffers after each link mux
bring the link registers' mean arrival to the core registers' under the shift
clocks, so that link-to-core paths of one group need no hold fix in capture.
In functional mode clk_link is asynchronous to clk_core and its port budgets
count from the mean arrival, so the added latency costs nothing there. After
the trees the SDC is read again with ``clock_tree_built`` set, and setup and
hold are repaired at both corners with a hold margin of 0.08 ns.

No vertical wire crosses an SRAM column, but placement parasitics assume a
straight wire between any two points. A clock cell inside a column, in one of
its channels, therefore reaches its loads later than estimated. In run r009
the tree builder put 213 clock cells and one mux there, and after routing the
four clk_core group trees reached their registers between 3.15 and 4.00 ns,
against 3.52 to 3.57 ns estimated. The clock stage now moves every mux and
tree cell that lies in a column out of it before legalization. A mux goes to
the nearer side. A tree cell goes to the side or end of the column that is
nearest to the pin that drives it and the pins that it drives, counting the
way round the column for a wire that would cross it and reaching a pin in a
channel from the side of its column, and the cells are placed in turn until
none moves. Counted straight through the macros, a channel pin drew two SRAM
clock buffers to the foot of their column in run r034, 1,236 um below their
pins. Moved
to the nearer side alone, as in run r033, a branch whose branch points the
builder had set between its loads crossed a column again at each level: a
group 3 branch to the xbar landing registers crossed column 1 five times and
reached them 0.83 ns after the group's mean at the slow corner. The move still
judges each cell by its own neighbours, so a branch can cross a column at one
level and come back at the next (run r038, group 1's branch to the USB port).
After the move, each tree buffer, level by level from the root, therefore goes
to the buffer of its driver's level that reaches it by the shortest way, when
that buffer has fewer than eight loads and the way is at least 200 um shorter.
A column flush with the core edge has no way round on that side, and the
distances count none: run r040's trees, counted with one, put a leaf over
slot 3's channel at the north end of column 2 and wired it back down the west
side, 1,538 um to its loads.

The builder clusters sinks without seeing the columns either, and the move
can leave a cell on one side of a column with its registers on the other. In
run r014, clock nets reached registers up to 1,012 um from their driver, and
14 register clock pins were over the 150 ps slew limit at typical. After the
move, every register, latch or clock-gate clock pin more than 200 um from its
driver is taken off the net, and each group of up to eight such pins gets a
buffer of its own at the group's centre, which may be in a channel. Leaves are
``buf_4``, since a leaf drives at most eight pins within 100 um.

A clock pin sees the slew of all the wire on its net, so a long branch to
another buffer slows the pins beside the driver as well. In run r038 a
``buf_16`` west of column 2 drove a register clock pin 193 um away, three
buffers beside it and, over about 2,860 um of wire, a leaf and two split
buffers, and the register pin read 161.1 ps at typical. On a net that has register, latch, gate or SRAM clock
pins, every buffer more than 400 um away by way of the columns now takes its
clock from one ``buf_16`` beside the driver. In run r040 the clock stage
placed 11 of them, and no register clock pin was then over 0.18 ns at the
slow corner on placement parasitics.

The clock stage judges slew on placement parasitics, and a routed clock net
can carry more wire than that. In run r031 a fourth-level clk_link buffer
drove a flop beside it and an SRAM clock buffer 750 um away over 0.28 pF of
wire, and the flop's clock pin read 152.3 ps at typical. The ECO rounds
therefore give the driver of any register or latch clock pin over 0.215 ns at
the slow corner one buffer size more. Slow slews run 1.55 to 1.86 times the
typical ones there, so this keeps a pin under 139 ps at typical (run r032).

The four group trees of one functional clock are built separately, so their
insertion delays differ too. After the link trees are balanced under the scan
clocks, buffers go ahead of the functional input of each earlier group's mux
until its mean arrival is within half a buffer stage of the latest group's
mean as first measured. The target is fixed because a moving one let two
groups overtake each other in turn: in run r040 every group took the limit of
16 buffers, 1.58 ns of added insertion, and the means still spread over
0.24 ns. The scan clocks do not pass through those buffers, so the test modes
are unchanged. This keeps the registers on port paths within the skew that the
port budgets allow (0.5 ns from the mean for clk_core and clk_link, 0.6 ns
for the scan clocks).

Clock gating
------------

Release 1.1 clocks nearly every flop in every cycle. On the READ(10)
workload it draws 88.65 mW, and the breakdown of its final database (run
r025) puts 31.9 mW in the clock network and 46.1 mW in the registers, most of
that the flops' own clock pins, against 4.0 mW of logic and 6.5 mW in the
SRAMs. Only the held crossing words, 2,080 of the 11,367 flops (18.3%), sit
behind a gate. Three slots only idle on tokens, and in the busy one most banks
hold their value for the whole data stage. Release 2.0 gates those banks, with
a goal of at most 79.8 mW on this workload, 10% below release 1.1.

A new gate follows the rules of the present ones and four more:

* It is a ``clock_gate`` wrapper (``sg13g2_slgcp_1``) with scan_en as its test
  enable, so it is open in shift and follows its enable in capture.
* Its enable comes only from registers of the gated clock's own scan group,
  through a few levels of logic. In capture, an enable launched by scan_clk0
  reaches a scan_clk3 gate about 7 ns before its latch closes, so it would
  change the gated bank's capture, and a lockup latch on the enable costs half
  a cycle in func. The landing register of a group hop therefore keeps its
  enable multiplexer and gets no gate. ``crossing_list`` fails on any path
  from another group into a gate's enable, not only on an early-to-late one.
* Function stays release 1.1's in every state, not only in the reachable
  ones. Release 2.0's sign-off proved its final netlist register by register
  against the synthesis of release 1.1's RTL as well as against its own (run
  r032). Release 2.1 changes the function, so that proof is not run for it. A
  bank that loads under a condition of its own takes that condition as its
  enable, or a broader one that keeps its multiplexer. A pipeline stage with no
  load condition can be gated only where its next value equals its present one
  whenever the enable is low, as in a stage that zeroes its word while its
  valid is low (enable: the valid, or any bit of the word set). Registers keep
  their names, and no register is added.
* A gate serves a bank of 8 flops or more, and at most 64: it drives up to
  eight ``buf_4`` leaves of up to eight sinks, the kit's fanout limit, so a
  larger bank takes several gates with the same enable. The gate is 30.84
  um2, and a flop's hold multiplexer 18.14 um2.

The subtree below a gate is built by a step of our own in the clock stage,
before the register trees: the gate's sinks are grouped by place into leaves
of at most eight within 100 um, each a ``buf_4`` driven by the gate, and the
builder then takes the gate's clock pin as one of its sinks. Left to the
builder, a gated net gets a tree of ``buf_16`` cells: in run r024 the 56 gates
of release 1.1 drove 490 buffers (488 ``buf_16``), 22,183 um2 for 2,080 flops,
10.7 um2 a flop against 2.0 um2 a sink on the ungated leaves. The step also
rebuilds those 56 subtrees, which gives back about 22,183 - 260 x 14.52 =
18,400 um2. A gated flop then sees one gate and one leaf where an ungated flop
sees its leaf, so it would be clocked later. The gate's output is four times
weaker than a ``buf_4``, so each leaf moves from the middle of its pins toward
the gate for as long as its farthest pin stays within 190 um, and a gate that
is still late takes its clock from a ``buf_4`` tap beside it, fed from the
buffer of its group's tree whose arrival best makes up the lateness: one up
its own branch, or any other within 400 um of the gate. A gate whose leaves
spread wide is slow on its own. Its load is estimated from the leaves' pins
and the half perimeter of their wire, and past 35 fF a ``buf_8`` beside the
gate drives the leaves. From the slow Liberty the gate adds 4.7 ns/pF and
``buf_8`` 0.6, so the extra stage is the faster path there. In run r029 41
gates took such a driver and 135 of the 136 a tap, and gated flops were late
by 0.15 ns on average and 0.57 ns at most, against 0.18 and 1.33 ns in run
r028. Without the drivers (run r028) the ``link_cmd`` gates of the slot
buffers drove eight leaves over up to 561 um with a 0.94 ns output slew, and
their flops missed the scan clocks' port skew. The builder is told that these
leaves are its own, so it leaves the gated nets alone, and the stage fails if
it changes one.

The enable must meet the gate's setup in every mode at every corner. The
gate's clock pin sits one leaf ahead of its flops' clock pins, so an enable has
one leaf delay less than a register's data input, and the deepest enable below
is about five gate levels after its register.

Where the enable is exactly the bank's load condition and the data input is
quiet while the bank holds, the multiplexer goes, and its area pays for the
spare cells. Where the data input keeps toggling, the multiplexer stays,
because a closed flop whose data pin toggles still draws about 1.5 uW (slot
0's held response words in run r025, whose data follows every payload word).
The deskew entries are the one exception we take: the lane pin register loads
in every link cycle, so slot 0's 144 entries hold with a toggling data pin
three cycles in four, about 144 x 1.5 uW x 0.75 = 0.16 mW, against 10,400 um2
given back over the four slots.

The sites, with the line of the breakdown that each answers (run r025, flops
at their share of the clock tree). The saving is estimated from the
per-instance power and the net activity of release 1.1's sign-off, as the
bank's power with its leaf share times the share of cycles in which it holds,
less the gates:

============================ ===== ===== ===== ================================ =========== ===========
Bank                         Group Flops Gates Enable                           Multiplexer Saving (mW)
============================ ===== ===== ===== ================================ =========== ===========
``usb_in_path`` FIFO entries 1     560   16    push to that entry               kept        3.1
(``u_usb_port``, 10.6 mW)
``bot_engine`` CBW, command  2     383   8     the one-hot state bits of the    kept        2.7
and outcome fields                             states that load them
(``u_bot_engine``, 6.6 mW)
``slot_buffer`` event        k     384   24    register write to that counter,  kept        2.6
counters (slot core sides)                     or its event
``xbar_slice`` response and  k     256   8     the word's valid, or any bit of  none        2.0
read-back words (``u_xbar``,                   the word set
18.6 mW)
``usb_out_path`` skid FIFO   0     296   8     push to that entry               removed     2.0
entries (``u_usb_port``)
``deskew`` entries           k     576   16    write pointer at that entry      removed     1.8
(slot link sides)
total                              2,455 80                                                 14.2
============================ ===== ===== ===== ================================ =========== ===========

Each ``bot_engine`` bank is listed in its RTL with the states in which its
registers load, and a register that also loads outside the state machine
(the response words, the IN push words, the memory read word) is left out
of the banks, as is ``taken_words``, which lands the abort counts from the
USB paths' hops. The counters saturate at FFFF, so an event at FFFF must leave
a counter as it is. Their hold is merged into the increment logic and stays,
which keeps them exact under the broader enable.

The crossbar is the largest line of the breakdown, but most of its flops are
landing registers of hops, which the second rule leaves clocked: about 8 mW of
flops in the block cannot be gated for that reason, more than two thirds of
them in the crossbar. With these sites, 4,535 flops (39.9%) sit behind a gate.
The SRAM ports are already enabled only on access (``MEN`` follows the
access), and what an idle macro draws from its clock, about 0.8 mW in all,
could only be removed by driving its read and write enables differently,
which the equivalence check compares at the macro inputs, so the SRAMs are
left as they are.

The estimate is the bank's own power and its leaf share, since the tree above
the gates keeps running. It leaves out what pulls the other way: the subtrees
while their gates are open (the deskew gates open in a quarter of the link
cycles), the spare flops, which are clocked in every cycle (about 65 x 5 uW =
0.3 mW), and the gates' enable logic. It also leaves out the buffers that the
tree no longer needs above the gates. The margin over the 8.87 mW needed is
5.3 mW, and the first gated build is measured with the sign-off's power check
before the spare count is fixed. The goal is 10% below 88.654 mW, 79.789 mW,
so the sign-off goal reads 79.78 mW.

Area: the removed multiplexers give back 872 x 18.2 = 15,900 um2, the rebuilt
subtrees of the existing gates about 18,400 um2, and the new gates and their
enable logic take about 80 x 30.84 + 1,000 = 3,500 um2. The newly gated flops
move from their ungated leaves to leaves under their gates at about the same
area. About 30,800 um2 comes back before the spares, to be confirmed on the
first gated clock-tree database.

Test
----

============ ========== ============= =======================
Mode         test_mode  scan_en       Clocks
============ ========== ============= =======================
func         0 (case)   0 (case)      clk_core, clk_link
shift        1 (case)   1 (case)      scan_clk0 to scan_clk3
capture      1 (case)   timed input   scan_clk0 to scan_clk3
============ ========== ============= =======================

Every flop is scanned. In the test modes, group k is clocked by scan_clk<k>
through ``clock_mux`` wrappers, one per functional clock and group. Group k
holds all of slot k (both domains, its settings and counters, its crossbar
slice) and whole hub units chosen so that each group has 22 to 28% of the scan
flops. Every core-link crossing stays inside one group. Each group has four of
the sixteen chains (chain c in group c / 4), stitched by location. A chain
never leaves its group and holds flops of one functional clock only, so no
chain step is a functional crossing or needs a lockup latch. Clock gates are
``sg13g2_slgcp_1`` with SCE tied to scan_en, and the reset synchronizers are
bypassed by test_mode.

The tester offsets the shift clocks by 0, 2.5, 5 and 7.5 ns to spread the
supply current. Scan clock k rises at 2.5k ns and stays high for 9 to 11 ns. In capture every
flop must take what its source held before the cycle began. A path from an
earlier group to a later one would take the new value, and a hold fix of up to
7.5 ns cannot live beside an 8 ns functional path. Every such hop therefore
leaves its launching register through a ``lockup_latch`` (``sg13g2_dllrq_1``,
transparent while the launching clock is low), placed by the ``group_hop``
wrapper. The latch opens at 2.5i + H, where H is the high time, so the hold
margin is H minus the offset and the setup window 20 ns minus H plus the
offset. The shortest pulse sets the hold margin, so the test-mode constraints
put the falling edge at the minimum, 9 ns, which leaves the hop from group 0
to group 3 1.5 ns for the difference between the two trees. At the longest
pulse, 11 ns, the setup window is still at least 11.5 ns. Default timing holds:
no multicycle is written between scan clocks. In func mode the latch
costs half a cycle of setup, so such hops carry only wire. At the crossbar root
each slice's upstream hop therefore lands in a register of its own, and the
four slices are merged with an OR one stage later. With the OR straight after
the latches, the configuration read-back from slot 2 missed setup by 0.361 ns
once the clock tree was built (run r006). A path from a later
group to an earlier one has the offset as its hold margin.

The hub units start in these groups, to be balanced from the first netlist:
``usb_port`` OUT path in group 0, IN path in group 1, ``bot_engine`` in
group 2, ``reg_port`` and the crossbar root in group 3 (``sukhothai_pkg``).

Floorplan
---------

Outline. We estimate 6,000 scan flops at 64 um2 and 24,000 other cells at
12 um2, plus 18% for the clock tree and repair: 0.79 mm2 of cells. The macros
take 1.689 mm2 (eight 685.49 x 219.77 um, four 702.83 x 136.97 um and two
416.64 x 118.78 um). At 52% utilization the core is
(0.79 + 1.689) / 0.52 = 4.77 mm2, about 2675 x 1783 um at 1.5:1. The outline
was recomputed from the first placed design at full size and is fixed from RTL
freeze on: die 2931.36 x 1954.26 um, core 2911.20 x 1931.58 um (511 rows). The
floorplan script takes these figures as settings, so a change of the RTL or of
the cell count never moves the outline. Utilization is then whatever the
design fills, and area is recovered at its cause (hold and repair buffers),
not by growing the die. Ties are shared: pins of one level within 50 um of
each other take one tie, up to the fanout limit of 8, which leaves about
1,200 ties where one per pin gave 5,440 (0.55 points of utilization).

Release 2.0 keeps this outline. ``check_floorplan`` holds the placed and the
final design to a band of 42.1% to 53.0%: the upper edge is the 52% target
plus one point, and the lower edge leaves room for the tree and repair
(0.52 / 1.18 - 0.02). Gating takes out area and the spares put some back, so
the gated design with its spares must still fill the core within that band.
Only if the recovered area took placement below 42.1% would the outline be
derived again from the new cell area, at 1.5:1 and 52%, with the same pin sides
and orders and the same floorplan, and the old and the new die recorded. Release 1.1's placed
design fills 50.6% (the placed-design check in CI), so that would take a loss
of 8.5 points, about 478,000 um2, which no gating plan here comes near.

::

   north: reg_*  clk_core rst_*        scan_* test_mode
   +--------+-----------+-----------+-----------+
   | E0 E1  | P1 slot1  |  middle   | P1 slot3  |
   | engine | P0 slot1  |  band     | P0 slot3  |
   | xbar   | P1 slot0  |  slices   | P1 slot2  |
   | usb    | P0 slot0  |           | P0 slot2  |
   |        | R  slot1  |           | R  slot3  |
   |        | R  slot0  |           | R  slot2  |
   +--------+-----------+-----------+-----------+
   | lane logic, slot 0 | slot 1 | slot 2 | slot 3 |
   +--------------------------------------------+
   south: uhs0_* uhs1_* clk_link uhs2_* uhs3_*   (west: usb_*)

Two SRAM columns each hold two slots' P0, P1 and R in one stack of six macros,
703 um wide: the west column at about x = 580 to 1283 um, the east one flush
with the east core edge. Macros stay R0 or MX, so that horizontal Metal5 straps
cross their vertical Metal4 supply pins. All SRAM signal pins sit on one long
edge. The R macros are lowest, next to the lane logic that alone uses them: the
lowest faces the south strip and the second a channel of its own under the
back of the macro above. The four above them are the two slots' P0 and P1, and
each slot's pair faces one shared channel of at least 80 um, because P0 and P1
share their port-B address, write data and enables. Backs meet with gaps of at
least 20 um. Our first floorplan split each slot's pair over two channels, and
global routing sent the shared nets straight over the macros between them,
where no vertical layer is free (about 48,000 overflow, run r006). A second one
kept the pairs together but put one R on top, which sent that slot's R data
down the whole column (run r007). A column, with the north band, is then
1153 + 3 x 80 + 2 x 20 + 80 = 1513 um tall, which leaves a south strip of about
400 um for the link logic of each slot under its own ports.

A channel carries only the wires of the SRAM pins that face it, with their ties
and enable gates. Logic with no pin in a channel would have to reach the rest
of its unit round the column, so each channel is a soft keep-out over its whole
length, and global placement treats it as a region that admits only those
cells (run r009). Repair may still put buffers there. The SRAMs block Metal4
only in strips between their supply pins, so a Metal4 routing obstruction
covers each SRAM and no signal crosses a column on Metal4. The west band holds
``usb_port`` against the west edge, the engine, E0 and E1, ``reg_port`` near
its north pins and the crossbar root.

Spare cells
~~~~~~~~~~~

From release 2.0 the base carries spare cells, so that the next small
functional change can be made in the metal layers alone. They are placed after
global placement, in clusters spread over the standard-cell area in proportion
to each region's logic: the engine band beside E0 and E1 (``bot_engine`` and
``reg_port``), the USB paths in the west band (``usb_port``), the crossbar
(``xbar`` with its hops), the channels and each slot's link strip. A cluster
holds what a small logic fix needs:

============== ===== ============================ ==========
Cell           Count Use                          Area (um2)
============== ===== ============================ ==========
``nand2_1``    2     NAND                         14.52
``nor2_1``     2     NOR                          14.52
``xor2_1``     1     XOR, a compare bit           14.52
``inv_1``      2     inversion                    10.89
``a21o_1``     1     AND-OR                       12.70
``o21ai_1``    1     OR-AND with inversion        9.07
``mux2_1``     1     a select or a hold term      18.14
``buf_2``      1     a buffer for a longer wire   9.07
``sdfrbpq_1``  1     a register                   63.50
``tielo``      3     gate and data inputs low     21.77
``tiehi``      1     the flop's reset high        7.26
total          16                                 195.96
============== ===== ============================ ==========

The kit has no OR-AND gate without an output inverter, so the cluster takes
``o21ai_1``. Every gate input is tied low, outputs stay open, and the gates and
ties are ``dont_touch``. The spare flop is a scan flop on its cluster's group
clock: its clock pin joins the functional clock net of the cluster's scan group
and domain (the group and domain of most flops within 100 um) before the
trees are built, it is stitched into that group's chains like any other flop,
and it counts in the flop shares. A metal-only change that uses it therefore
needs no clock wiring and no new chain. It is not ``dont_touch``, since that
stops the tree builder.

Spares take about 1% of the standard-cell area, and that area must come out of
what the gating recovers. Release 1.1 fills 52.90% of the core (run r024),
against the upper edge of ``check_floorplan``'s band at 53.0%, and the die
cannot grow, because the die-area goal leaves 60 um2. The upper edge allows
0.530 x 5,623,216 - 1,689,245 = 1,291,059 um2 of standard cells, 5,578 um2 more
than release 1.1's 1,285,481 um2. We keep a margin of 0.1 points (5,623 um2)
for the change that the spares themselves bring to repair, so 65 clusters
(12,737 um2, 1% of release 1.1's standard-cell area) need about 12,800 um2
back from the gating. The plan above expects about 30,800 um2. The count is
fixed once the gated design's area is known: if the room under 53.0% less the
margin cannot carry the clusters that the grid below gives, the pitch grows
until it can, and the plan records the smaller count and why.

Clusters stand on a grid of 300 um over the core, one in every square that
holds standard cells, at the cell nearest to the mean position of that
square's cells. Every standard cell counts, whichever unit it belongs to,
top-level buffers and channel cells too, so a square over an SRAM column
whose only cells are a channel's gets its cluster in that channel. A cell and
the cluster of its own square lie in one 300 um square, so no cell is farther
than its diagonal, 425 um, from a cluster, and that is the reach that the
project script checks on the placed and the final design. On release 1.1's
final layout the grid gives 65 clusters (12,737 um2), and the farthest cell
is 224 um from its nearest cluster (99% of cells within 185 um). Placement
fills the standard-cell area at a nearly even density (target 0.62), so a
cluster per square shares the spares out among the engine band, the west band,
the crossbar, the channels and each slot's link strip in proportion to their
logic. The spare map, a hand-off view, lists every cluster with its place,
region, clock and cells.

The spares are the one place where cells serve no function of the design as
it stands. They serve the next one: a change that the base layers already
carry costs a metal mask set instead of a full one, and that is the reason
they are kept, in this plan, the design review and the integration notes.

The placement script counts the signal pins as cells, because the port buffers
that repair puts at them come after the spares, and it moves a centre that
falls on a macro or in the gap between two backs to the nearest free point. A
square takes the region of most of its cells, and a square of pins and cells
of no unit (clock muxes, reset synchronizers) counts as top level. On the
gated design's placement (run r026) the grid gives 65 clusters: 6 in the
engine band, 4 in the west band's USB paths, 4 in the crossbar, 7, 12, 10 and
17 in slots 0 to 3 (slots 1 and 3 reach into the east column's channels), and
5 at top level, with the farthest cell 242.3 um from its nearest cluster.

Power grid and IR
-----------------

Metal1 carries the follow-pins. Metal5 straps run horizontally over the whole
core and join the SRAM supply pins (VDD and VDDARRAY to VDD, VSS to VSS).
TopMetal1 straps run vertically and TopMetal2 straps horizontally, with one
pair along the north edge and one along the south edge. Each rail is fed only
at six TopMetal2 taps, at x = W/6, W/2 and 5W/6 on the north and the south edge.
The points farthest from the taps are at mid-height on x = 0, W/3, 2W/3 and W,
about 1340 um of grid from a tap; the strap pitch and the width of the edge
straps are set from the drop there.

Static drop scales with current, so 2% at 1.25 times the power is 1.6% at the
workload's power. The limit is therefore 1.6% per rail, checked for two
workloads: the sustained READ(10) with the other links idle on tokens, and
random-fill shift at 20 ns. TopMetal2 lines wider than 5 um keep 5 um apart
where they run side by side for over 50 um.

Flow
----

ORFS synthesis (hierarchical, so that modules keep their names for the groups
and placement), then our own OpenROAD Tcl stages, each saving a database:
floorplan (outline, macros by table, pins by query, scan replace, grid),
placement (global placement, chain stitching, repair, detailed placement),
clock tree (then the SDC again with ``clock_tree_built``, timing repair at both
corners), global route with repair on its parasitics, routing (global route
again, antennas, fill, detailed route) and a scripted metal ECO with the GDS.
The ECO repairs on the extracted parasitics and runs three times, since the
nets that it routes again have no parasitics until the next extraction; a
round with nothing to repair leaves the database as it is. Each round first
reads the load of every driver from the extraction. A driver within the
capacitance margin of its limit moves to a stronger cell of its family, and
one without a stronger twin (an SRAM output, a delay cell, the strongest mux)
gets a buffer at its pin. Design and timing repair follow. This starts in the
second round, because the first estimates from its incremental global route,
and on those estimates both the sizing and the buffers stopped the tools. Over an
SRAM the Metal5 straps drop vias onto its Metal4 supply pins, which reach the
pin edge, so a gcell along a macro's edge has fewer free Metal4 and Metal5
tracks than the global router counts. The rounds' global route therefore keeps
new routes on those two layers out of every macro and the ring of gcells round
it. A round that still ends on router markers at a net that it made is traced
back to the driver that the net came from and run again from its input, with
that driver's net left without buffers (neither the relief nor repair may
buffer it) in that round and the next, so the driver keeps the load that the
extraction gave it. The driver itself can still be resized. Every
extraction runs in a session of its own, because ``extract_parasitics``
rewrites the wires that it reads. The flow runs on eight threads with one pinned seed.
