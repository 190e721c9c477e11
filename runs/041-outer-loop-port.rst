Run 041: the outer-loop port's capacity and rst_n in memory test
================================================================

Release 2.0's RTL (commit 0d41acd, run 040) had two faults at the
outer-loop port and in the memory-test sequencer. This run shows each on
that RTL with new tests and then on the mended RTL (commit b5ec754). It
ran the benches only and has no row in the table of layout runs.

Cause
-----

The outer-loop memory is one single-port 256 x 48 array with two words per
user, so a CRC update needs three port cycles: word 1 read, word 0 read and
word 0 written. The port ran a round of three cycles, one update a round,
and the decoder's bound in the interface was 16 results in 48 cycles, one a
round. At that rate the updates took every port cycle. The walk's target
reads and indirect reads were granted only in a cycle without an update
access, so they waited as long as the results went on, and an indirect
write, which held the updates for about two rounds, made the FIFO grow
until results were dropped.

The memory-test sequencer cleared the SRAMs' test enable asynchronously
with ``rst_n``. A reset in the cycle after a test access had reached a
macro moved the test enable one edge after that access, which the macros'
datasheet rule (and the wrappers' assertion
``no_access_at_test_enable_change``) forbids.

Mend
----

Commit b5ec754. The port runs a round of five cycles: phases 0 and 1 read
an update's words, phase 2 writes the target of the update started one
round earlier, phase 3 belongs to the walk and phase 4 to indirect
accesses. An indirect write is made in the first free cycle once the
updates ahead of it in CRC order have started, and cancels the write and
the forward of an update ahead of it on the same word, so it no longer
holds an update. One update starts a round, so the decoder's bound becomes
16 results in any 80 cycles, and the FIFO holds at most 13 of its 16
entries. The walk's last command leaves at most ``GUARD`` + 680 cycles
after the strobe under any traffic (the plan derives ``GUARD`` + 652). The
interface and the plan were changed in the same commit.

``memory_test``'s test enable lost its asynchronous reset. The strobes are
still cut at once, and the test enable holds until a two-flop synchronizer
has sampled ``rst_n`` and falls two edges later, inside the reset's eight
cycles.

How the runs were made
----------------------

The control bench's new runs (commits 398c466 and 7a7a1ce) were written
from the interface and the plan at b5ec754. They were built and run as
``make cross-bench`` builds the benches (Verilator 5.046, sign-off's
options, ``+verilator+seed+1 +period_ns=9.645``), once around commit
839ae7c's RTL (release 2.0's, unchanged since 0d41acd) and once around
b5ec754's. Figures of the runs that stop at the bench's limit of 25 errors
come from a copy of the bench with that limit raised, which was not
committed.

- ``walk_crc``: ``GUARD`` = 0x100, CRC results from 88 cycles before the
  walk to the next legal strobe (``GUARD`` + 1,025), at one result every
  fifth cycle (five phases), in bursts of 16 every 80 cycles (ten offsets),
  at one every third cycle (beyond the bound, three phases), and with
  indirect reads and writes beside two of the cases. It checks 128 commands
  after each strobe, the last at most ``GUARD`` + 680 cycles after it, and
  that the strobe at ``GUARD`` + 1,025 is taken. The bounds that grew with
  the results (``+ 3 * walk_crc_count``) are gone.
- ``crc_writes``: N = 1, 4, 8, 12, 16, 24 and 40 indirect writes to
  outer-loop words of users 0 to 63 while results for users 64 to 127 come
  at the bound (two patterns) and at one every third cycle; six more
  writes to a user whose target each result steps, each of which must land
  at one place among the results taken during its ``MEM_CMD``.
- ``crc_read``: an indirect read of an outer-loop word under 3,000 cycles
  of results at one every third cycle, and at the bound. ``pready`` must
  return within 60 ``pclk`` cycles.
- ``memtest_reset``: 48 points of ``rst_n`` falling one cycle before, in
  and after the cycle that follows a test access (``mbist_write`` or
  ``mbist_read``) over memories 0, 3, 4 and 5, with ``mbist_en`` high and
  already low, then the block's start-up after the reset.

Results
-------

.. code-block:: text

   run             RTL 839ae7c                              RTL b5ec754
   walk_crc        FAIL                                     PASS
   crc_writes      PASS                                     PASS
   crc_read        FAIL                                     PASS
   memtest_reset   FAIL                                     PASS
   other nine control runs, main bench (10 runs)   PASS     PASS

On 839ae7c:

.. code-block:: text

   ERROR at 26782000 ns, cycle 2777: slot strobe 1281 cycles after the one before came during its walk, user 0 next, and is ignored
   ERROR at 39602000 ns, cycle 4106: walk: expected the last TPC at most GUARD + 680 cycles after the strobe, saw GUARD + 2354
   ERROR at 39606000 ns, cycle 4106: walk_crc, one result every third cycle, offset 0: 1 walks of 2, the strobe at GUARD + 1025 after the first was not taken
   ERROR at 41163000 ns, cycle 4267: crc_read, one result every third cycle, read of outer-loop word 34: MEM_CMD 1 took 1403 pclk cycles to pready, expected at most 60
   [54884] memtest_reset, memory 0, mbist_write at edge X, mbist_en high, rst_n falling between X + 1 and X + 2: mbist_en raised
   [529831000] %Error: sram_1024x64.sv:58: Assertion failed in ul_track_pc_ctl_tb.dut.u_finger_state: 'assert' failed.

.. code-block:: text

   figure                                            RTL 839ae7c          RTL b5ec754
   last TPC after the strobe, less GUARD
     one result every third cycle                    2,353 to 2,354       645 to 649
     one result every fifth cycle                    645 to 649           645 to 649
     bursts of 16 every 80 cycles                    760 to 888           645 to 649
     with indirect traffic beside                    670 to 888           645 to 649
   longest MEM_CMD, pclk cycles
     one result every third cycle                    1,403                48
     at the bound                                    30                   36
   CRC_OVERFLOWS rise at the bound                   0                    0
   dropped of 400 results at one every third cycle   0, 0, 1, 10, 16,     145 for every N
     (N = 1, 4, 8, 12, 16, 24, 40)                   15, 15

The old RTL also missed the fixed walk bound with bursts of 16 at the new
decoder bound. ``crc_writes`` passes on the old RTL: at 16 results in 80
cycles its port, which served 16 in 48, keeps up, so that run does not
show the fault by itself; ``walk_crc`` and ``crc_read`` do. Beyond the
bound, at one result every third cycle, the mended RTL drops 145 of 400
results, every one counted in ``CRC_OVERFLOWS``: the request's case of 400
results at that rate with indirect writes cannot be met by any schedule
of three port cycles a result on this memory, and the interface states the
bound at which no result is dropped.

The outer loop's unit testbench (``make outer-loop-unit``, commit
fa0fbf4) checks the mended unit against a model written from the plan:
148,710 cycles with seed 1, 39,202 results (16,971 dropped in the phases
beyond the bound, each with its ``crc_overflow`` pulse, none within the
bound, the FIFO at 13 entries at most), 2,559 indirect writes (839 to a
user with an update in flight), 2,536 indirect reads, 17,664 walk reads
acknowledged within 6 cycles, and all 256 words read back against the
model. Seeds 1 to 9 pass. ``make outer-loop-unit-fault`` runs three wrong
models of the write order (a result late, a cycle late, a cycle early),
and each fails on the values alone. Three changes of the unit in a scratch
copy (no forward, no cancelled write, a FIFO of 15 entries) were each
caught by the unit testbench; they were not committed.

Not covered: ``run`` falling, resets during traffic, ``test_mode`` and a
sweep during traffic in the unit testbench; the control bench covers
resets and memory tests at the block's ports.
