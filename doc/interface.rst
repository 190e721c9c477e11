Interface of ul_track_pc
========================

This document defines what is seen at the ports and in the registers of the
uplink tracking and power-control block. It is the reference for the
testbench and for the Python model in ``model/``. The block runs on two
asynchronous clocks, ``clk`` at 103.68 MHz and ``pclk`` at 50 MHz. Every
port other than the APB, ``pclk`` and ``presetn`` is synchronous to ``clk``.
``pclk`` may stop between APB transfers once every configuration write has
taken effect in the core. It must run while either reset is asserted, and
after a core reset or a memory test until the initialization sweep has started.

Ports
-----

Every input is captured in a register next to its pin, and every output is
driven from a register next to its pin. A valid/ready transfer takes place at
a rising edge of ``clk`` at which both valid and ready are high.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 103.68 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asserted asynchronously
   * - ``rake_rep_valid``, ``rake_rep_ready``
     - in, out
     - 1, 1
     - west
     - finger report handshake
   * - ``rake_rep_data``
     - in
     - 160
     - west
     - finger report
   * - ``rake_cmd_valid``, ``rake_cmd_ready``
     - out, in
     - 1, 1
     - west
     - delay command handshake
   * - ``rake_cmd_data``
     - out
     - 32
     - west
     - delay command
   * - ``srch_valid``, ``srch_ready``
     - in, out
     - 1, 1
     - north
     - profile bin handshake
   * - ``srch_user``, ``srch_bin``, ``srch_power``
     - in
     - 7, 8, 16
     - north
     - user, half-chip bin index and power of one profile bin
   * - ``crc_valid``, ``crc_user``, ``crc_ok``
     - in
     - 1, 7, 1
     - east
     - CRC result of one transport block, no handshake
   * - ``slot_strobe``, ``frame_strobe``
     - in
     - 1, 1
     - east
     - one-cycle pulses at the start of a slot and of a frame
   * - ``tpc_valid``, ``tpc_user``, ``tpc_up``
     - out
     - 1, 7, 1
     - east
     - TPC command, one per user per slot
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     - south
     - APB clock, 50 MHz, and its reset, active low
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - in
     - 1, 1, 1, 12, 32
     - south
     - APB3 request
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - south
     - APB3 response
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - scan chains 0 to 6 on ``clk``, chain 7 on ``pclk``
   * - ``mbist_en``, ``mbist_sel``, ``mbist_addr``, ``mbist_wdata``
     - in
     - 1, 3, 10, 64
     - south
     - memory test control, memory select, address and write data
   * - ``mbist_write``, ``mbist_read``, ``mbist_rdata``
     - in, in, out
     - 1, 1, 64
     - south
     - memory test write and read strobes, read data

Finger reports
--------------

A report carries the despread pilot values of one finger for one pilot
symbol. The rake removes the pilot pattern before it sends the report, so the
prompt values of consecutive pilot symbols add coherently. All values are
signed two's complement.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0
     - user
     - user, 0 to 127
   * - 9:7
     - finger
     - finger of that user, 0 to 7
   * - 10
     - parity
     - slot parity. It toggles at every slot, also across frame boundaries.
   * - 11
     - last
     - last pilot symbol of this finger in this slot
   * - 14:12
     - symbol
     - pilot symbol index, informative only
   * - 15
     - generation
     - generation of the last birth command that the rake applied to the finger
   * - 27:16, 39:28
     - early I, Q, antenna 0
     - 12 bits each
   * - 51:40, 63:52
     - prompt I, Q, antenna 0
     -
   * - 75:64, 87:76
     - late I, Q, antenna 0
     -
   * - 99:88, 111:100
     - early I, Q, antenna 1
     -
   * - 123:112, 135:124
     - prompt I, Q, antenna 1
     -
   * - 147:136, 159:148
     - late I, Q, antenna 1
     -

Report rate and command latency
-------------------------------

``rake_rep_ready`` comes from a register. It rises only in the cycle whose
report can go straight into the tracker's next read slot, so while the rake
offers reports back to back one is accepted every three cycles. The two
entries of the input skid buffer are used only when a report must wait.

The command latency of a report is the number of ``clk`` cycles from the edge
that accepts it to the edge at which its command is first offered with
``rake_cmd_valid`` high. It is 14 cycles whenever ``rake_cmd_ready`` has been
high and no interlock has held the report, also at the full report rate,
against the bound of 15.

A report is accepted only while the command queue has room for the commands
of every report and operation in flight, so back-pressure on
``rake_cmd_ready`` stalls the rake and never drops a command. A report on a
finger that has a birth, kill or APB write in flight waits in the skid buffer
until that write has been made, and ``rake_rep_ready`` stays low meanwhile.
A report on a finger whose earlier report has not yet been written back also
waits there, so every report sees the update of the report before it. The
report rate and the latency above therefore hold while the reports of any one
finger are at least 15 cycles apart. The rake's schedule gives far more, one
report a pilot symbol (256 chips, 6,912 cycles).

``rake_cmd_ready`` is the one input that is not taken into a register first.
It drives the enable of the command output register and the queue's read
pointer directly, because a registered ready would halve the command rate.

Delay commands
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0
     - user
     -
   * - 9:7
     - finger
     -
   * - 11:10
     - operation
     - 0 update, 1 birth, 2 kill. The value 3 is never sent.
   * - 12
     - generation
     - the finger's generation after this command
   * - 13
     - locked
     - lock state of the finger
   * - 23:14
     - delay
     - prompt delay in 1/8-chip steps, 0 to 1023
   * - 31:24
     - reserved
     - zero

The block sends exactly one update for every report that it keeps, and no
command for a report that it drops. An indirect write to finger state stores
the 64 bits as written and sends no command. Commands leave in the order in which the
finger-state memory was written, so for one finger the rake receives its
commands in the order of the reports and operations that caused them.

Searcher profiles
-----------------

A profile is 256 beats of one user, with ``srch_bin`` counting 0 to 255. The
beats of a profile may have idle cycles between them, and a new profile may
start in the cycle after bin 255. ``srch_user`` must stay the same within a
profile. A beat with bin 0 starts a profile, and bin 255 ends it. Beats that
break this order give undefined candidate updates but never stall the port.

``srch_ready`` is low only while the core is in reset, initializing, or in
memory test. It never depends on the command output or on the APB.

Decoder results and strobes
---------------------------

A CRC result is a one-cycle pulse of ``crc_valid`` with the user and
``crc_ok`` (1 for a pass). The decoder sends at most 16 results in any 80
consecutive cycles. Results queue in a 16-entry FIFO in front of the outer
loop, which applies them in arrival order. A result that arrives while the
FIFO is full is dropped and counted in ``CRC_OVERFLOWS``. Within the stated
burst bound no result is dropped.

``slot_strobe`` marks the first cycle of a slot, 69,120 cycles apart in
service. The block requires at least ``GUARD`` plus 1,024 cycles between two
strobes. ``frame_strobe`` marks the first cycle of a frame and coincides with
a slot strobe. It only advances ``FRAME_COUNT``.

TPC commands
------------

After every slot strobe the block emits 128 TPC commands, one for each user in
ascending order, each as a one-cycle pulse of ``tpc_valid``. ``tpc_up`` is 1
to ask the user for more power. Counting from the cycle in which
``slot_strobe`` is high at the pin, the first command leaves exactly
``GUARD`` + 11 cycles later, and the last one at most 400 cycles after the
first, when no CRC result and no indirect access of the outer-loop memory
comes in the 64 cycles before the walk or during it. Finger reports and their
folds do not change these times.

The walk reads each user's SIR target from the outer-loop memory, which it
shares with CRC results and indirect accesses (see Outer loop). Under any
traffic of both, within the decoder's bound or beyond it, the first command
leaves no earlier than ``GUARD`` + 11 cycles after the strobe and the last
one at most ``GUARD`` + 680 cycles after it, so every walk ends before the
next strobe can come.

A slot strobe during a walk is ignored, except that ``FRAME_COUNT`` still
counts a frame strobe. A memory test that starts during a walk ends it, and
the remaining users get no TPC command in that slot. Commands already formed
still leave, the last in the fifth cycle after the edge that samples
``mbist_en`` high at the latest. A memory test that starts between a taken
strobe and its walk cancels that walk.

Finger tracking
---------------

The finger-state memory holds one 64-bit word for each of the 1,024 fingers,
at address ``user * 8 + finger``.

.. list-table:: Finger state word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23:0
     - delay
     - prompt delay, unsigned, in 1/131,072 chip (bits 23:14 are 1/8-chip steps)
   * - 39:24
     - integrator
     - loop-filter integrator, signed
   * - 55:40
     - energy
     - filtered prompt energy, unsigned
   * - 59:56
     - count
     - reports since the energy was last at or above the lock threshold, saturating at 15
   * - 60
     - locked
     -
   * - 61
     - generation
     -
   * - 62
     - alive
     -
   * - 63
     - reserved
     - zero

A report is taken in three steps. Let ``s`` be the finger's word.

1. If ``s.alive`` is 0 the report is dropped and ``DEAD_REPORTS`` counts it.
2. Otherwise, if the report's generation differs from ``s.generation``, the
   report is dropped and ``STALE_REPORTS`` counts it. The rake despread it
   before the latest birth took effect.
3. Otherwise the report is kept. The tracker updates the word and sends an
   update command, and pilot statistics take the prompt values.

All arithmetic on a kept report is exact integer arithmetic. ``>>>`` is an
arithmetic shift (the floor of the division), ``sat16`` saturates to a signed
16-bit value and ``/`` truncates toward zero.

.. code-block:: text

   E = sum over antennas of EI^2 + EQ^2
   L = sum over antennas of LI^2 + LQ^2
   P = sum over antennas of PI^2 + PQ^2
   D = 0                                  if E + L = 0
   D = (512 * (E - L)) / (E + L)          otherwise, so -512 <= D <= 512
   integrator' = sat16(integrator + ((D * KI) >>> 6))
   u = ((D * KP) >>> 2) + integrator'
   delay' = min(max(delay - u, 0), 2^24 - 1)
   Pn = min(P >> 8, 65535)
   energy' = energy + ((Pn - energy) >>> LOCK_SHIFT)
   if energy' >= LOCK_THRESHOLD:  count' = 0, locked' = 1
   else:                          count' = min(count + 1, 15)
                                  locked' = 0 if count' >= LOCK_LOSS else locked

Early power above late power means the path arrives earlier than the prompt
correlator, so a positive ``D`` lowers the delay. The update command carries
``delay'[23:14]``, ``locked'`` and the generation.

Pilot statistics
----------------

Each antenna has a 64-bit word for every finger, at the finger-state address.

.. list-table:: Pilot statistics word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 14:0
     - sum I
     - coherent sum of prompt I over the slot's pilots, signed
   * - 29:15
     - sum Q
     - coherent sum of prompt Q, signed
   * - 55:30
     - energy
     - sum of PI^2 + PQ^2, unsigned
   * - 59:56
     - pilots
     - pilot symbols summed, saturating at 15
   * - 60
     - skip
     - the finger was born during this slot
   * - 63:61
     - reserved
     - zero

A kept report adds its prompt values to both words. When the report has the
last flag, the finger folds its slot into the user's slot accumulator, unless
``skip`` is set, and both words are cleared in the same write. For each
antenna ``a``, with the sums after this report:

.. code-block:: text

   Sig_a = sumI^2 + sumQ^2
   Int_a = max(pilots * energy - Sig_a, 0)
   fold signal       = (Sig_0 + Sig_1) >> 6
   fold interference = (Int_0 + Int_1) >> 6
   fold terms        = 2

Both terms carry the factor pilots squared, which cancels in their ratio.
The fold is skipped when either antenna's word has ``skip`` set. Sum I and
sum Q wrap modulo 2^15 and energy modulo 2^26, which holds eight full-scale
pilots.

Slot accumulators and the SIR estimate
--------------------------------------

The slot-accumulator memory has two banks of 128 words, at address
``bank * 128 + user``. A fold goes to the bank given by the report's parity.

.. list-table:: Slot accumulator word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 27:0
     - signal
     - sum of fold signal terms, saturating
   * - 55:28
     - interference
     - sum of fold interference terms, saturating
   * - 60:56
     - terms
     - number of interference terms summed, saturating at 31
   * - 63:61
     - reserved
     - zero

The block keeps the current slot parity. Every accepted report, kept or
dropped, sets it to the report's parity. At each slot strobe the current
parity names the closed bank, and the current parity then toggles, so that a
slot in which no report arrives still moves it on. After a core reset it
starts at 0. A report counts for the closed bank if the edge that accepts it
comes before the edge that samples ``slot_strobe``. The walk starts ``GUARD`` + 2
cycles after the strobe cycle. From then on
the closed bank takes no fold: a fold for it is dropped and counted in
``LATE_FOLDS``. The bank opens again at the next slot strobe. Folds that
arrive before the walk starts, within the guard time, are still added. A
fold is added if its last-pilot report is accepted at the edge that ends cycle
``GUARD`` - 13 after the strobe cycle or earlier and did not wait in the skid
buffer, so ``GUARD`` must be at least 12 for every report accepted before the
strobe to count in that slot.

The walk visits users 0 to 127. For each it reads the word and the user's SIR
target, emits the TPC command and clears the word. The estimate is formed in
units of 1/16 of a log2 step, with ``Lg(x) = 16 * e + m`` for ``x >= 1``,
where ``e`` is the position of the leading one of ``x`` and ``m`` the four
bits below it (zero-filled where ``e < 4``).

.. code-block:: text

   if terms = 0 or signal = 0:
       tpc_up = 1       if TPC_ALTERNATE = 0
       tpc_up = bank    if TPC_ALTERNATE = 1
   elif interference = 0:        tpc_up = 0
   else:
       sir = Lg(signal) - Lg(interference) + Lg(terms)
       tpc_up = 1 if sir < (target >>> 12) else 0

Adding ``Lg(terms)`` divides the summed interference by the number of terms,
so the estimate is the sum of the fingers' signal over the mean interference.
With interference common to the fingers, this is the SIR after maximal-ratio
combining, and a new finger raises it.

The first rule covers every user for whom the walk finds no estimate: a word
with no terms or with zero signal, which includes a word that reads as zero
because no fold has reached it since it was last cleared. ``bank`` is the number of the closed bank being
walked, and ``TPC_ALTERNATE`` is bit 16 of ``GUARD``. With the bit at 0 such a
user asks for more power in every slot. A user whose fingers have all been
lost is then driven to full power and raises the interference of every other
user in the cell. With the bit at 1 the user gets up in a walk of bank 1 and
down in a walk of bank 0. The closed bank changes at every slot in normal
operation, so the user's commands alternate and its power holds on average.
Users with an estimate get the same command with the bit at either value, and
with the bit at 0 the block behaves exactly as release 1.3.

A memory test and the sweep after it keep the current parity as the last
report and strobe before the test left it, because neither reports nor strobes
are taken while they run. The sweep opens both banks. The first report
accepted after the sweep sets the parity as usual. If a slot strobe comes
first, it closes the bank that the parity named before the test. That bank
holds no fold, so the parity then only selects the command of users without an
estimate while ``TPC_ALTERNATE`` is 1.

Outer loop
----------

The outer-loop memory holds two 48-bit words for each user, at
``user * 2`` and ``user * 2 + 1``.

.. list-table:: Outer-loop words
   :header-rows: 1

   * - word, bits
     - field
     - meaning
   * - 0, 23:0
     - target
     - SIR target, signed, in 1/65,536 of a log2 step
   * - 0, 47:24
     - reserved
     - zero
   * - 1, 15:0
     - step up
     - unsigned, in 1/65,536 of a log2 step
   * - 1, 31:16
     - step down
     - unsigned, same unit, programmed as step up times BLER over one minus BLER
   * - 1, 39:32
     - minimum
     - lower clamp, signed, in 1/16 of a log2 step
   * - 1, 47:40
     - maximum
     - upper clamp, signed, in 1/16 of a log2 step

A CRC result for user ``u`` applies:

.. code-block:: text

   target' = target + step_up      if crc_ok = 0
   target' = target - step_down    if crc_ok = 1
   target' = max(target', minimum << 12)
   target' = min(target', maximum << 12)

The sum is exact, without wrapping at 24 bits.
A CRC update writes bits 47:24 of word 0 as zero. When the minimum is above
the maximum, the target becomes ``maximum << 12``. Results apply in arrival
order. Two results for one user in consecutive
cycles both count. The slot walk reads the target as it stands when the walk
reaches the user. A walk read and a CRC result for one user meet in either
order.

Path management
---------------

The candidate memory holds ``CANDIDATES`` words for each user, at
``user * 8 + c``. Words with ``c >= CANDIDATES`` stay zero.

.. list-table:: Candidate word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - bin
     - half-chip bin
   * - 23:8
     - power
     - filtered power, unsigned
   * - 27:24
     - persistence
     - profiles in a row with a matching peak, saturating at 15
   * - 28
     - valid
     -
   * - 31:29
     - reserved
     - zero

Peak picking
~~~~~~~~~~~~

The peak picker keeps a list of at most eight (bin, power) entries, sorted by
descending power, equal powers by ascending bin. ``insert(list, b)`` adds bin
``b`` if the list has fewer than eight entries, or replaces the weakest entry
if ``b`` is strictly stronger than it, and otherwise leaves the list as it was.
Let ``list[b]`` be the list after bin ``b``, with ``list[-1]`` and ``list[-2]``
empty:

.. code-block:: text

   if bin b-1 was inserted at its own step:
       if power[b] > power[b-1]:  list[b] = insert(list[b-2], b)
       else:                      list[b] = list[b-1]
   else:
       list[b] = insert(list[b-1], b)

A bin that beats a held neighbour is inserted into the list as it stood before
that neighbour, so the neighbour leaves and any entry that it had displaced
comes back. Bins 6, 7 and 8 with powers 80, 85 and 90 keep bins 6 and 8, as
the powers 90, 85 and 80 do. ``list[255]`` is the profile's peak list.

Candidate filter
~~~~~~~~~~~~~~~~

For a profile of user ``u`` with peak list ``K``:

1. Match. Take the peaks in list order. Each is matched to the lowest valid,
   not yet matched candidate whose bin differs from the peak's by at most 1.
   A matched candidate takes ``power += (peak - power) >>> FILTER_SHIFT``,
   ``persistence = min(persistence + 1, 15)`` and the peak's bin.
2. Decay. An unmatched valid candidate takes
   ``power -= power >> FILTER_SHIFT`` and ``persistence = 0``. If its power is
   then below ``DROP_THRESHOLD`` the word becomes zero.
3. Enter. Each unmatched peak, in list order, takes the lowest invalid
   candidate, or else replaces the candidate of lowest power (lowest index
   on a tie) if the peak's power is strictly greater. It enters with the
   peak's bin and power, persistence 1.

Finger decisions
~~~~~~~~~~~~~~~~

The path manager then reads the user's eight finger states. A finger is free
if it is not alive. Decisions are made in this order, each one against the
state that the earlier decisions of this profile left:

1. Kill every alive finger that is not locked and has a nonzero ``count`` of
   at least ``LOCK_LOSS``, in ascending finger order.
2. Merge. For every pair ``i < j`` of alive fingers not yet killed, in
   ascending order of ``i`` then ``j``, whose delays (bits 23:14) differ by
   at most 4 (half a chip), kill the one of lower energy, ``j`` on a tie.
3. Birth. Take the candidates, strongest power first and lowest index on a
   tie, that are valid, have persistence of at least ``BIRTH_PERSISTENCE``
   and power of at least ``BIRTH_THRESHOLD``, and are untracked: no alive
   finger that is not killed (fingers born in this step included) has a
   delay within 4 of ``4 * bin``. Each goes to the lowest free finger. When
   none is free, the replacement is chosen among the alive fingers that were
   neither killed nor born in this profile, as the one of lowest energy
   (highest index on a tie). If that finger is locked, no replacement is
   made. At most one replacement is made in a profile.

Fingers killed in this profile are not free until the next profile, and
fingers born in this profile are never replaced in it. A replacement sends the
birth command alone. A deferred decision leaves the finger as it was, so a
deferred kill leaves the finger alive for the merge step, and a deferred
replacement does not use up the one replacement of the profile. From 160
cycles after the peak list is taken, every further kill or birth of that
profile is deferred and counted, so that a profile always ends within its 256
cycles. An operation already offered is held until it is taken. A kill
clears ``alive`` alone and leaves the other fields. A birth writes the whole
word: delay ``(4 * bin) << 14``, integrator, energy and count zero, not
locked, alive, and the generation inverted. A kill command carries the
finger's delay, lock state and generation as read. A birth command carries
the new delay and generation and is not locked.

Every kill and birth needs a command-queue entry. When none is free at the
moment of that decision, the decision is not applied, ``DEFERRED`` counts it,
and the path manager goes on with the next one. The same decision is made
again at the user's next profile if it still holds. Back-pressure on
``rake_cmd_ready`` therefore never stalls ``srch_ready``. Births and kills also
clear both pilot-statistics words of the finger, and a birth sets ``skip``.

Initialization
--------------

After ``rst_n`` rises, and after a memory test ends, the core waits for the
configuration to arrive from the APB side and then writes every word of the
six memories: zero in all but the outer-loop memory, whose words take
``DEFAULT_TARGET << 8`` and the default steps and clamps. The sweep takes
1,024 cycles. ``rake_rep_ready`` and ``srch_ready`` stay low, and no CRC
result or strobe is taken, until it ends. ``STATUS.ready`` then reads 1.
The first CRC result or strobe taken is one at the pins two cycles before
``srch_ready`` first reads high.

Registers
---------

The APB slave decodes ``paddr[11:0]`` as a byte address of 32-bit registers.
Configuration registers are held on the APB side and respond with no wait
state. Status registers and indirect memory accesses are answered by the core
and hold ``pready`` low until the answer arrives, also while the core is in
reset or initializing. An access to an undefined address, or a write to a
read-only register, completes with ``pslverr`` high, no wait state, and changes
nothing. An address with ``paddr[1:0]`` not zero is undefined. A read of
``MEM_CMD`` returns zero with no error and no wait state. A transfer whose
setup phase is sampled at the first ``pclk`` edge after ``presetn`` rises
completes with two wait states, and one sampled at the second edge with one.
A configuration write takes effect in the core within
100 ``pclk`` cycles, and one that completes before the core has loaded after a
reset is used by the initialization sweep. Each stage of the tracker uses the
configuration that the core holds when it acts, so a report in the tracker
while a change arrives can use fields of both.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 0x554C5450
   * - 0x004
     - ``LOOP_GAIN``
     - RW
     - 7:0 KP, unsigned (0x20), 15:8 KI, unsigned (0x04)
   * - 0x008
     - ``LOCK``
     - RW
     - 15:0 LOCK_THRESHOLD (0x0400), 19:16 LOCK_SHIFT (3), 23:20 LOCK_LOSS (8)
   * - 0x00C
     - ``FILTER``
     - RW
     - 3:0 FILTER_SHIFT (2), 7:4 BIRTH_PERSISTENCE (3), 31:16 BIRTH_THRESHOLD (0x0200)
   * - 0x010
     - ``DROP``
     - RW
     - 15:0 DROP_THRESHOLD (0x0040)
   * - 0x014
     - ``GUARD``
     - RW
     - 15:0 GUARD, cycles from slot strobe to walk (0x0100), 16 TPC_ALTERNATE (0)
   * - 0x018
     - ``DEFAULT_TARGET``
     - RW
     - 15:0 default SIR target, signed, 1/256 log2 (0x0200)
   * - 0x01C
     - ``DEFAULT_STEPS``
     - RW
     - 15:0 step up (0x2A85), 31:16 step down (0x006E)
   * - 0x020
     - ``DEFAULT_CLAMPS``
     - RW
     - 7:0 minimum (0xE0), 15:8 maximum (0x60)
   * - 0x040
     - ``STALE_REPORTS``
     - RO, core
     - 15:0 reports dropped for their generation
   * - 0x044
     - ``DEAD_REPORTS``
     - RO, core
     - 15:0 reports dropped for a finger that is not alive
   * - 0x048
     - ``LATE_FOLDS``
     - RO, core
     - 15:0 folds dropped for a bank being walked
   * - 0x04C
     - ``CRC_OVERFLOWS``
     - RO, core
     - 15:0 CRC results dropped at a full FIFO
   * - 0x050
     - ``DEFERRED``
     - RO, core
     - 15:0 path-manager decisions deferred for want of a queue entry
   * - 0x054
     - ``FRAME_COUNT``
     - RO, core
     - 15:0 frame strobes since the core reset, wrapping
   * - 0x058
     - ``STATUS``
     - RO, core
     - 0 ready, 1 memory test active
   * - 0x080
     - ``MEM_ADDR``
     - RW
     - 2:0 memory, 17:8 word address (0)
   * - 0x084
     - ``MEM_WDATA_LO``
     - RW
     - 31:0 write data bits 31:0 (0)
   * - 0x088
     - ``MEM_WDATA_HI``
     - RW
     - 31:0 write data bits 63:32 (0)
   * - 0x08C
     - ``MEM_CMD``
     - WO, core
     - write 1 to read the word, 2 to write it
   * - 0x090
     - ``MEM_RDATA_LO``
     - RO
     - 31:0 read data bits 31:0, from the last indirect read (0)
   * - 0x094
     - ``MEM_RDATA_HI``
     - RO
     - 31:0 read data bits 63:32 (0)

The counters saturate at 0xFFFF and clear on a core reset. Reads of unused
bits return zero.

Alternating TPC
~~~~~~~~~~~~~~~

``GUARD.TPC_ALTERNATE`` selects the TPC command of users without an estimate,
as defined in Slot accumulators and the SIR estimate. The bit exists from release 1.4.
In release 1.3 bits 31:16 of ``GUARD`` read zero and writes to them are
ignored. Bits 31:17 still read zero. Software written for release 1.3 keeps
the release 1.3 behaviour as long as it writes 0 to bit 16. Because the guard
time and the bit share one word, you must write both in the same access.

A write of the bit reaches the core like any configuration write, within 100
``pclk`` cycles after the write completes. A walk in progress uses the value
that the core holds when it forms each user's command. In the walk during
which a change arrives, the users before some point therefore follow the old
value and the users after it the new one. Where that point falls depends on
the crossing and is defined only by the 100-cycle bound.

A reset of one domain alone acts on the bit as follows:

.. list-table::
   :header-rows: 1

   * - reset
     - effect on ``TPC_ALTERNATE``
   * - ``presetn``
     - The bit is cleared at once and reads 0. The core keeps the value that
       it holds, and its walks go on using it, until the APB side sends the
       configuration again after ``presetn`` rises. The core then holds 0, at
       the latest 100 ``pclk`` cycles after the release. If ``presetn`` is
       asserted while the core is still taking a configuration that was sent
       just before, the core takes that configuration whole or keeps the one
       that it held, and holds it until the load after the release.
   * - ``rst_n``
     - The core's copy is cleared with the rest of its configuration, and the
       bit in ``GUARD`` keeps its value. The core takes the bit again with the
       whole configuration before the initialization sweep starts. No TPC
       command is formed in between, so every walk after a core reset uses
       the value in ``GUARD``.

The bit keeps its value while ``test_mode`` is high, like the other bits of
``GUARD``. In release 1.4 it followed ``pwdata[16]`` in test mode.

Indirect memory access
~~~~~~~~~~~~~~~~~~~~~~

``MEM_ADDR.memory`` selects 0 finger state, 1 pilot statistics antenna 0,
2 pilot statistics antenna 1, 3 candidates, 4 slot accumulators and 5
outer-loop state. A write to ``MEM_CMD`` holds ``pready`` low until the core
has done the access, which waits until ``STATUS.ready`` is 1. A status read is
answered while ``STATUS.ready`` or ``STATUS`` bit 1 is high. Any memory can be read. Only finger state and outer-loop
state can be written, and a write command to another memory, a command
value other than 1 or 2, or a memory number above 5 completes with
``pslverr`` and does nothing. A write takes ``MEM_WDATA_HI`` and
``MEM_WDATA_LO`` as the 64-bit word, of which the outer-loop memory keeps bits
47:0. Memories 4 and 5 use word-address bits 7:0.

Where a software access meets traffic on one word, the outcome is:

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - finger state
     - report, path-manager birth or kill, APB write
     - One writer applies them in pipeline order. A write waits for the
       write-back of a report in flight on that finger, and a report on a
       finger with a write in flight waits at the input. The final word is
       that of the last in that order. An APB write between the path
       manager's read and its birth or kill on that finger is overwritten by
       the birth, or loses ``alive`` to the kill.
   * - finger state
     - APB read and report
     - The order is free. The read returns the word before or after the
       report's write-back.
   * - pilot statistics, candidates, slot accumulators
     - APB read and traffic
     - The order is free.
   * - slot accumulators
     - fold and walk
     - A fold before the walk starts is added before the walk reads the word.
       A fold for a bank being walked is dropped.
   * - outer-loop state
     - CRC result, APB write
     - Applied in the order in which they reach the CRC FIFO. An APB write
       lands after every result whose ``crc_valid`` came before the cycle in
       which the core takes the write, and before every later result.
   * - outer-loop state
     - APB read, walk read, CRC result
     - The order is free.

Resets
------

Both resets assert asynchronously and release through a synchronizer in their
own domain. In test mode the synchronizers are bypassed from the pins.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect when it acts alone
   * - ``rst_n``
     - 8 cycles of ``clk``
     - Clears the core: pipelines, queues, counters and status, the closed
       bank, the core's copy of the configuration and its side of both
       crossings. The ports go not-ready, ``rake_cmd_valid`` and
       ``tpc_valid`` fall, and commands and TPC commands in flight are lost.
       After release the APB side sends the whole configuration again, with
       every write completed before or during the reset. The core holds it
       before the sweep runs, and the ports then come ready. An APB access to the core that
       was waiting completes after the sweep, so a waiting indirect write is
       made on the swept memory. A core reset never makes the APB side issue
       an access twice. An access that the core finished before the reset
       completes with that result if its acknowledge reached the APB side,
       and is otherwise made again after the sweep.
   * - ``presetn``
     - 4 cycles of ``pclk``
     - Returns the APB registers to their reset values and ends any APB
       transfer. The core keeps running on the configuration that it holds
       until the APB side, after release, sends the reset values, which the
       core holds at the latest 100 ``pclk`` cycles after ``presetn`` rises.
       A configuration write that completed before ``presetn`` fell and has
       not yet reached the core is taken whole or not at all, so the core
       holds either that configuration or the one before it until the reset
       values arrive, never a mix of the two. Words in the memories are not
       touched. An indirect access that the core has already issued to a
       memory completes, and one not yet issued is dropped.

Both clocks must run while either reset is asserted. Both resets together
act as a power-on reset. The words that a crossing holds stable while the
other side captures them have no reset, and each changes only while the other
side cannot be capturing it, whatever either reset does and in whichever
cycle. The configuration and an indirect access load only while their request
and acknowledge are both low, and the configuration also not while
``presetn`` is asserted. A request that ``presetn`` withdraws can still be
seen by the core for three ``clk`` cycles, which the minimum length of
``presetn`` outlasts. The answer to an access loads only in the cycle that
raises its acknowledge.

Memory test
-----------

While ``mbist_en`` is high the memory test owns the six SRAMs through their
test ports. It is entered and left in this order:

1. The functional ports go not-ready and the core stops issuing accesses.
   Commands of reports accepted before the test may still leave, in order,
   during the test and the sweep. Path-manager decisions not yet made are
   dropped.
2. No enable of either port is high at the two edges before and the two
   edges after the first edge at which the macros sample the new test enable.
3. In test, a cycle with ``mbist_write`` high writes ``mbist_wdata`` at
   ``mbist_addr`` of memory ``mbist_sel`` (numbered as in ``MEM_ADDR``), and a
   cycle with ``mbist_read`` high reads it. Strobes are served only if
   ``mbist_en`` is sampled high at the same edge, from the 22nd edge after the
   one that first samples ``mbist_en`` high. ``mbist_rdata`` changes at the
   third rising edge of ``clk`` after the edge that samples ``mbist_read`` high
   and holds the word until the next read. A cycle with both strobes writes
   the word and returns it. Memory numbers 6 and 7 access nothing and read as
   zero.
4. After ``mbist_en`` falls, the test enable is released with the same
   window, and the initialization sweep runs.

The test enable of the SRAMs stays low while ``test_mode`` is high, and the
functional enables stay low while ``scan_en`` or ``mbist_en`` is high.

Scan
----

Scan is full, with mux-D scan flip-flops in eight chains. Chains 0 to 6 hold
the ``clk`` registers and chain 7 the ``pclk`` registers. With ``test_mode``
high the clock gates pass the clock and the reset synchronizers follow their
pins. With ``scan_en`` high every chain shifts one bit for each rising edge of
its clock, from ``scan_in[n]`` to ``scan_out[n]``.

``test_mode`` is a static pin for scan test. While it is high every clock gate
passes the clock, so core registers are not held and functional operation is
undefined. The APB registers keep their values unless an APB write or a scan
shift changes them. After ``test_mode`` falls,
apply ``rst_n``, or complete a memory test so that the initialization sweep
runs, before the block is used. The sweep then uses the configuration held in
the APB registers. After a scan shift, apply ``presetn`` and write the
configuration again before you apply ``rst_n``.
