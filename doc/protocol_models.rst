Protocol models
===============

The burst retry, credit and restart rules of the link, and the slot transmitter
that carries them out, are checked with two Murphi models before the retry RTL
is written. ``model/retry_messages.m`` follows the messages between a slot that
sends WRITE bursts and a card. ``model/retry_pipeline.m`` follows the slot's
transmitter cycle by cycle, with its payload blocks and the two halves of R.
Both take their rules from the Link protocol section of the interface
specification, plus the decisions listed below, which the RTL must keep.
``make -C model model`` checks them with rumur, outside CI.

Message model
-------------

The slot numbers its bursts modulo 4, keeps at most two sent and not
acknowledged, starts a burst it has never sent only within the card's credit
limit, and goes back to the oldest unacknowledged burst on a NAK or an ACK
timeout. A burst in progress at that moment is abandoned, which the card sees as
a packet ended by an abort word and drops. The ACK timeout may fire at any time
after the oldest burst's end word, so early timeouts are covered too. Each
resend of the oldest burst counts a retry, and the (RETRY_LIMIT + 1)-th ends
the data stage instead. Before its first command, and after a failed data stage or a
link reset, the slot runs the RESTART exchange. A link reset cuts the burst in
progress short (the card gets a bad CRC) and keeps the link down until
everything in flight has arrived, and the slot ignores what it receives while
the link is down.

The card applies the receiver rules for E, E - 1, E - 2 and bad bursts, with one
NAK until the next stored burst. It writes stored blocks to flash at any time
and sends FC with L = E + min(free, 2) mod 4 whenever the token channel has
room. Each direction is an ordered channel of two messages, which may lose any
message and corrupt any burst. A token that finds the channel full is lost.

========================== ===== =============================================
Constant                   Value Use
========================== ===== =============================================
BURSTS                     3     bursts per WRITE
COMMANDS                   2     WRITE commands in a row
RETRY_LIMIT                2     resends of one burst before the stage fails
CARD_BLOCKS                3     card buffer, so that the min(free, 2) clamp acts
DATA_SLOTS, TOKEN_SLOTS    2     messages in flight each way
LINK_RESETS                1     link resets of the slot
========================== ===== =============================================

Two WRITEs of three bursts wrap the sequence numbers inside the second one
(3, 0, 1) when the first succeeds. Every burst carries a tag (command, burst)
that the checks use. The model checks these properties:

* The card stores the bursts of each command in order, each once, starting at
  burst 0, and never a burst of an older command.
* A command ends as done only when the card holds all its bursts.
* The card never receives the expected burst without a free block.
* At most two bursts are sent and not acknowledged.
* The slot never gets a token it cannot place, such as an ACK of a burst not
  sent, a NAK outside the window, or an FC limit behind its next sequence
  number.
* A burst aborted by a go-back can start again within the credit it had.
* From every state the slot can still end its last command (liveness).

With the retry limit and the link reset switched off (``messages_no_failures``)
the liveness check means that every WRITE can still complete.

Pipeline model
--------------

Each rule firing is one link cycle. The state is the TX output register (idle,
start, header, payload, end or abort word), the two R halves, two payload
blocks, and the slot's oldest unacknowledged burst, the next burst to start and
the first burst not yet sent. A half holds the table the RTL keeps, its sequence
number and count of valid words, plus the words themselves for the checks. The
USB side fills a free payload block with the next burst at any time, and credit
for a new burst is a free input in every cycle.

A burst from its payload block is copied into its R half (half = sequence bit 0)
word by word as the words go out. It counts as sent in the cycle its end word is
loaded into the output register, and its payload block is freed in that cycle.
A go-back while a start, header or payload word is in the output register puts
an abort word next, and the start word of the resend follows one cycle later.
Bursts counted as sent are resent from R, and the aborted burst is sent again
from its payload block into a fresh R copy.

The card takes the word in the output register each cycle and answers at the
end word into a queue of two tokens. A token can be delivered or lost in any
later cycle, and the ACK timeout can fire in any cycle once the oldest burst's
end word is out, so a NAK or timeout lands on every word of every burst.

============ ===== ==============================================
Constant     Value Use
============ ===== ==============================================
WORDS        4     payload words per burst
BURSTS       5     bursts in all, so each R half is reused
BLOCKS       2     payload blocks
TOKEN_SLOTS  2     tokens in flight from the card
============ ===== ==============================================

The model checks these properties:

* A new burst never takes an R half whose burst is not acknowledged.
* The card never stores a burst with a word of another burst or a missing word.
* Every burst counted as sent has a whole copy in R.
* Every burst not yet sent still holds its payload block.
* The card stores the bursts in order, and every burst can still be
  acknowledged (liveness).

Results
-------

The figures come from ``make -C model model``. The models run on 4 threads.
Each variant runs on one thread, so that its trace is the shortest one and the
same on every run. Times are the verifiers' own. Compiling each verifier adds
about 3 s, and the whole target takes about 70 s.

================================ ======================== ========= ========== ====== ================================================
Run                              Change                   States    Rules      Time   Result
================================ ======================== ========= ========== ====== ================================================
messages                         none                     1,481,865 12,106,197 13 s   holds
messages_no_failures             no retry limit, no reset 879,539   6,769,042  10 s   holds
pipeline                         none                     57,331    439,053    3 s    holds
messages_untagged_restart        RESTART_TAGGED = false   17,265    79,238     < 1 s  fails, "ACK of a burst not sent"
messages_no_restart              USE_RESTART = false      73,132    392,176    1 s    fails, "command data stored without its first burst"
messages_no_restart_link_reset   as above, no retry limit 1,299,559 10,837,079 21 s   fails, liveness "every command ends"
pipeline_partial_resend          RESEND_PARTIAL = true    840       3,397      < 1 s  fails, "card stores a burst with wrong data"
================================ ======================== ========= ========== ====== ================================================

Most of the time of the message runs goes to the liveness proof, not to the
search. The traces are in ``build/model/<run>.log``.

Rules the RTL must keep
-----------------------

The specification leaves these points open or, in the first case, falls short.
The models were written with these rules and hold with them.

1. RESTART carries a restart number in bits 1:0 of its argument, which the slot
   increments for every restart. The card copies it into its RESTART_ACK, and
   the slot starts only on a RESTART_ACK with its own number. Without the
   number the exchange fails (counterexample 2). A restart that a link loss or
   a core reset abandons once its RESTART has gone out uses up its number too,
   since the card may still answer it.
2. While restarting, the slot drops ACK, NAK and FC tokens and any RESTART_ACK
   with another number. Once running it drops every RESTART_ACK, because a
   repeated RESTART is answered again. While the link is down it drops
   everything.
3. A receiver that takes a RESTART sets E to 0 and also clears its record of a
   NAK sent.
4. The slot drops ACK(n) for the burst just before its oldest unacknowledged
   one, which is the answer to a duplicate. With tokens in order no other ACK,
   NAK or FC falls outside the window. The RTL may ignore such a token, but the
   bench flags it as an error.
5. A NAK(n) for a burst not yet sent only acknowledges the bursts before n. A
   first send of burst n in progress goes on, and no retry is counted.
6. An ACK or NAK that covers the burst being resent lets it run to its end
   word, and the card drops it as a duplicate.
7. The ACK timer runs for the oldest unacknowledged burst only once its latest
   copy has ended. It restarts at every end word of that burst, resends
   included, and does not run while the burst is being resent.
8. An aborted burst restarts within the credit it had when it first started,
   because the credit limit never moves back. It never waits for an FC token,
   so the NAK latency does not depend on the card's credit (finding R7 of the
   design review).
9. A burst counts as sent from the cycle its end word is loaded into the TX
   output register. Its payload block is freed in that same cycle, and a
   go-back decided in that cycle resends the burst from R. A go-back one cycle
   earlier replaces the end word with the abort word, and the burst goes again
   from its payload block.
10. Only bursts counted as sent are resent from R, and each resend finds its
    own sequence number and all 128 words valid in its half. An aborted burst
    restarts its half at 0 valid words.
11. The two-burst window is enough to protect R. A new burst takes the half of
    the burst two before it, and the window only lets it start once that burst
    is acknowledged, so no separate interlock is needed.

The RTL counts a burst as sent when its end word is fetched, two cycles before
the end word is in the output register. A go-back decided in those two cycles
lets the end word go out and resends the burst from R, whose copy is whole by
then. This is the model's behaviour for a token that arrives two cycles later,
which the model allows, so the rule holds for the RTL as built.

Counterexamples and bench cases
-------------------------------

Each counterexample below is a testbench case. The case checks the data the
card model stores, block by block.

1. **Resend from a partial copy** (``pipeline_partial_resend``, design review
   finding R2). The card stores burst 0, but the ACK timeout of burst 0 fires
   before its ACK arrives, while the start word of burst 1 is in the output
   register. Burst 1 is aborted with no words in R. ACK(0) arrives in the next
   cycle, and the variant resends burst 1 from R, so the card stores words that
   were never written, under a good CRC. Bench case: a WRITE of two blocks with
   a NAK(0) (the card model corrupts burst 0), and separately an ACK timeout
   with ACK(0) held back, placed so that they land while burst 1 is at its
   start word, its header, each payload word, and its end word. Expect an abort
   word, burst 0 resent from R unless it was acknowledged meanwhile, then burst 1
   from the payload buffer, and the card storing both intact. At the end word
   burst 1 is already sent, and both are resent from R.
2. **Stale RESTART_ACK** (``messages_untagged_restart``). The slot sends
   RESTART twice, and the card answers the first at once. Its answer to the
   second is still on its way when the slot has resent burst 0 twice, fails the
   data stage on the third ACK timeout and restarts. The slot takes the old
   answer, starts at sequence 0 while the card's E is 1 (it stored burst 0
   late), and then receives ACK(0) for a burst it has not sent. Bench case:
   ACK_TIMEOUT set low, and a card model that holds its answer to a repeated
   RESTART and its ACK of burst 0 until the slot has failed the data stage and
   begun the next restart. Expect the slot to ignore the held answer, to keep
   sending RESTART until the answer with its new number arrives, and the next
   WRITE to be stored whole.
3. **No restart after a failed data stage** (``messages_no_restart``). The
   first copy of burst 0 reaches the card corrupted, and its NAK(0) ends the
   data stage on the retry limit while a good resend is still on its way. The
   slot clears its own sequence and credit and starts the second WRITE at
   sequence 0. The card stores the old copy of burst 0 (E becomes 1), drops
   the new block 0 as a duplicate and acknowledges it, then stores block 1 of
   the second WRITE as the first. Bench case: a data stage that fails on the
   retry limit after the card has stored burst 0 with its ACK withheld,
   followed by a second WRITE. Expect the RESTART exchange before the second
   WRITE, and every block of it stored, block 0 included.
4. **No restart after a link reset** (``messages_no_restart_link_reset``). The
   card has stored bursts 0 and 1 (E = 2) when the slot's link resets. Without
   the exchange the slot starts again at sequence 0, and the card's limit
   (E + min(free, 2)) cannot let the WRITE finish, so it hangs until the
   response timeout. Bench case: ``rst_link_n`` pulsed after the card has
   stored two blocks of a WRITE. Expect UNIT ATTENTION for that WRITE, the
   RESTART exchange once the link is up, and a second WRITE stored whole.

What the models leave out
-------------------------

The message model has one direction only. A READ uses the same rules with the
roles swapped, so the slot's receiver must follow the card rules modeled here.
CMD and RES packets, the response timeout, SYN and idle words, and timing are
left out. Tokens stay in order. The lane skew can swap two tokens sent within
DESKEW_DEPTH - 1 lane cycles of each other, which happens only for the ACK and
FC of one stored burst or for two FC tokens, and a swapped FC only lowers the
slot's limit until the next one. There are fewer than four restarts, so the
wrap of the restart number is not exercised.

The pipeline model has no token path latency, because a token may arrive in any
cycle. R and the payload blocks are read in the cycle the word is loaded, which
is safe because only a burst from its payload block writes R and only a resend
reads it. Tokens carry burst numbers rather than sequence numbers, as the
message model covers the modulo 4 arithmetic. The retry limit is left out, a NAK
and a timeout in the same cycle make one go-back, and corruption is decided at
the end word.
