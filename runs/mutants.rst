Mutant check
============

The first mutant check on the passing bench caught 24 of 30 mutants over all
modules and 13 of 20 in control logic, short of the bars of 26 and 14::

  FAIL  mutants      0 of 2 items passed, 479 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
          fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Most survivors sat in the logic of slots 1 to 3, where the runs sent little
traffic and no errors, or in behaviour that no run looked at: the spacing of
repeated RESTART tokens, tokens that straddle a SYN cycle, the FC limit of a
full buffer, STATUS bit 3 during the memory initialization, a resent duplicate
burst, and the block in test mode. The bench gained card controls for a late
RESTART_ACK, tokens across SYN and lost ACKs, failed stages and corrupted
bursts on every slot, counter checks after error-free runs, and a test-mode
phase in the ``registers`` run. Each new check was first seen to fail on a
deliberately broken copy of the bench. The design was not changed.

::

  PASS  mutants      2 of 2 items passed, 303 s
          note: survivor 17 (all): rtl/sram_2p_256x32.sv:18: ... '~test_mode', in the logic of u_slot3.u_link.u_r.b_men
          note: survivor 96 (control): rtl/slot_buffer.sv:834: u_slot0.u_buffer.p1_b_en stuck at 1

============== ============ =============
Draw           Before       After
============== ============ =============
all modules    24 of 30     29 of 30
control logic  13 of 20     19 of 20
============== ============ =============

Two survivors remained. Survivor 17 leaves slot 3's retransmit buffer enabled
in test mode. The ``registers`` run now checks it: after a resend from R in
functional mode, a WRITE(10) to LUN 3 is taken into capture mode once its burst
is out, the bench drives a NAK on slot 3's receive lanes on the shift clocks,
and every payload word of the burst resent from R must equal the word R last
read in functional mode, since the SRAMs neither read nor write in test mode.
The check was first seen to fail with a wrong expected word
(``tests/cases/bench_resend_expected_broken.patch``). Run with the bench at
this change::

  PASS  mutants      2 of 2 items passed, 278 s
    all:     100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    note: survivor 96 (control): rtl/slot_buffer.sv:834: u_slot0.u_buffer.p1_b_en stuck at 1

Survivor 96 holds P1's core-port enable high. P1 is then read in every idle
cycle at the held address, and each even OUT word that goes to P0 is also
written into P1 at the same address, where the odd word overwrites it in the
next cycle, before the block pointer lets the link side read the block. Read
data is captured only on the second core edge after a real read, so no port
or register value changes. It stays a survivor, because the mutant check's own
analysis of idle SRAM accesses does not finish on this design.
