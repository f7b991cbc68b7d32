Adana-MTK interface
===================

Adana-MTK receives two lanes of 32-bit words from a 256 x 256 event sensor,
tags every ON event with the code of the blinking marker that produced it,
tracks up to ``NUM_SLOTS`` markers (12) and reports their positions. Every word
leaves on the east side of its own lane exactly 8 cycles after it entered,
whether or not it is tagged and whether or not the switched domain is powered.
This document gives what is seen at the ports and configuration registers.
The structure behind it is in the Adana-MTK specification.

All timing is in cycles of ``clk``. Edge n is the n-th rising edge of ``clk``.
A value "sampled at edge n" is the value present at the port just before that
edge.

Ports
-----

============== ===== ===== ===================================================
Port           Dir.  Width Function
============== ===== ===== ===================================================
clk            in    1     clock, 127.5 MHz in mission mode, 25 MHz in shift
rst_n          in    1     reset, asserted low asynchronously, released on
                           the second edge after it rises
ev0_valid      in    1     lane 0 word valid (no ready: the sensor never waits)
ev0_data       in    32    lane 0 word
ev1_valid      in    1     lane 1 word valid
ev1_data       in    32    lane 1 word
pwr_off_req    in    1     1 requests VDD_TRK off; synchronous level
pwr_good       in    1     1 while VDD_TRK is within range; asynchronous
tag0_valid     out   1     lane 0 word valid, 8 cycles after ev0_valid
tag0_data      out   32    lane 0 word, unchanged
tag0_code      out   5     lane 0 tag code (see `Tag codes`_)
tag1_valid     out   1     lane 1 word valid
tag1_data      out   32    lane 1 word, unchanged
tag1_code      out   5     lane 1 tag code
rpt_valid      out   1     report word valid
rpt_data       out   64    report word (see `Report words`_)
rpt_ready      in    1     the receiver takes the report word in this cycle
pwr_rail_on    out   1     1 requests VDD_TRK on
pwr_trk_ready  out   1     1 while the tracking domain is up and unclamped
test_mode      in    1     1 in scan test
scan_en        in    1     1 shifts the scan chains
scan_in        in    10    scan chain inputs
scan_out       out   10    scan chain outputs
============== ===== ===== ===================================================

Every output is driven by a register, except ``pwr_rail_on``, which passes one
gate after its register so that test mode can hold it high, and
``scan_out[9:2]``, which pass their clamp. The ``tag*``
and ``rpt_*`` outputs are 0 from the assertion of ``rst_n``. After the
release, ``tagN_data`` and ``tagN_code`` stay 0 until the first word taken on
lane N leaves, and ``rpt_data`` stays 0 until the first report word. This also
holds in test mode, where ``rst_n`` resets every register directly and may be
pulsed while the clock is stopped.

Latency
~~~~~~~

A word sampled with ``evN_valid`` at edge n is driven on ``tagN_valid``,
``tagN_data`` and ``tagN_code`` from edge n+7 and is sampled by the receiver
at edge n+8. The latency is 8 cycles for every word of every type, tagged or
not, and in every power state. In a cycle with ``evN_valid`` low, the lane
carries no word and ``tagN_valid`` is low 8 cycles later, with ``tagN_data``
and ``tagN_code`` at 0.

The two lanes are independent apart from the order rules below. Where the two
lanes meet on one resource in one cycle, lane 0 goes first.

Word formats
------------

Bits 31..30 of every word give its type.

==== ============= =========================================================
Type Name          Fields
==== ============= =========================================================
0    event         29 polarity (1 is ON), 28..21 x, 20..13 y, 12..0 time low
1    time-high     18..0 time bits 31..13 of this lane
2    configuration 29..22 address, 21 read request, 15..0 write data
3    reserved      none; passes untagged
==== ============= =========================================================

Bits not named are ignored. Each lane keeps its own time base, 0 after reset.
A time-high word sets its lane's time base for the words that follow it on
that lane. The time of an event is ``{time base, time low}``, 32 bits in
microseconds. The interval logic uses bits 14..0 of it, so intervals are
taken modulo 32,768 us.

A configuration word with bit 21 at 0 writes its data to the register at its
address. With bit 21 at 1 it requests a read, and the register's value leaves
as a read-back report. Configuration and time-high words leave east unchanged
and untagged like every other word.

Tag codes
---------

``tagN_code`` is 5 bits. Bit 4 set means the event is tagged with the code in
bits 3..0. With bit 4 clear, bits 3..0 give the reason the word is untagged.

====== ========= =============================================================
Code   Name      Meaning
====== ========= =============================================================
1_cccc TAGGED    ON event whose interval falls in the window of code cccc
0_0000 NOT_ON    OFF event, time-high, configuration or reserved word, or no
                 word
0_0001 NO_MATCH  ON event whose interval matches no enabled window
0_0010 HOLDOFF   ON event within the hold-off of its group's stored time; the
                 stored time is kept
0_0011 FIRST     ON event of a group with no valid stored time; its time is
                 stored
0_0100 BUSY      ON event that its interval bank could not serve; the stored
                 time is kept
0_0101 OFF       ON event while the tracking domain is not ready (powered
                 down, powering up, clearing, or ``pwr_trk_ready`` low) or
                 tracking is disabled (CTRL.track_en 0)
0_0110 TEST      ON event while the memory test runs
====== ========= =============================================================

Interval tagging
----------------

The pixel array is divided into 16,384 groups of 2 x 2 pixels. Each group has
a stored record of a valid bit and a 15-bit time, all invalid after the
tracking domain powers up and after a memory test.

For an ON event at (x, y) with time T, the group is (x[7:1], y[7:1]) and
``interval = (T[14:0] - stored time) mod 32768``. The event is handled in this
order:

1. If tracking is not ready or disabled, the code is OFF. If the memory test
   runs, the code is TEST. The record is not touched.
2. If the bank cannot serve the event (see `Interval bank conflicts`_), the
   code is BUSY and the record is not touched.
3. If the record is invalid, T[14:0] is stored, the record becomes valid, and
   the code is FIRST.
4. If ``interval < HOLDOFF``, the code is HOLDOFF and the record is kept, so
   the record holds the time of the first ON event of a transition.
5. Otherwise T[14:0] is stored and the interval is classified: code n
   matches when bit n of CODE_EN is set and
   ``WIN_MIN[n] <= interval <= WIN_MAX[n]``. The lowest matching n gives code
   1_n; with no match the code is NO_MATCH.

OFF events and other words never touch a record.

Two events of one group in one cycle are applied in lane order: the lane 1
event sees the record that the lane 0 event left. Events of later cycles see
the records left by earlier cycles, whatever their bank state.

A group that stays dark for longer than 32.768 ms keeps its valid bit, so its
next ON event measures an interval taken modulo 32,768 us. Such an event is
tagged falsely when that interval falls in a window. For uniformly distributed
dark times the chance is the sum of the enabled window widths over 32,768 us
(about 3% for sixteen windows of 60 us). The record is not scrubbed, and the
vote threshold filters such single tags.

Interval bank conflicts
~~~~~~~~~~~~~~~~~~~~~~~

The records are held in eight banks, four groups to a 64-bit word. With tile
coordinates ``tx = x[7:2]`` and ``ty = y[7:2]``, the bank is
``{ty[0], tx[0], tx[1] ^ ty[1]}``, the word address ``{ty[5:1], tx[5:2]}`` and
the field ``{y[1], x[1]}``. Field f holds bits 16f+15..16f, with the valid bit
at 16f+15 and the time below it.

Each bank makes one memory access (a read or a write) a cycle and keeps a
buffer of four words. A buffer entry is empty, pending (its read is under
way), clean or dirty. An event hits when its word is in a buffer entry that is
not empty, and misses otherwise. A miss needs the bank's read slot of the
cycle and a buffer entry.

An entry can be taken for a miss when it is empty, or clean and not needed by
any event still in the bank pipeline. The lowest such entry is taken. Dirty
and pending entries are never taken.

The requests of one bank in one cycle are decided in this order:

1. A deferred read from the cycle before takes the read slot. It always wins.
2. The lane 0 event. A hit is served. A miss takes the read slot and an entry
   if both are free. Otherwise it is BUSY.
3. The lane 1 event. A hit is served, including a hit on the entry that the
   lane 0 miss has just taken (both events then share one access). A miss
   takes the read slot and an entry if both are free. If the slot was taken by
   the lane 0 miss of this cycle and an entry is free, the event takes the
   entry and is deferred: its read takes the slot of the next cycle. In every
   other case it is BUSY.

A lane 1 event on the same word as a lane 0 event that is BUSY is also BUSY.
A deferred event still leaves exactly 8 cycles after it entered.

In a cycle in which the read slot is not taken, the lowest dirty entry is
written to memory and becomes clean. An entry that an event updates in the
same cycle stays dirty.

Busy share
~~~~~~~~~~

On the sustained workload at most 2% of ON events are BUSY (figure
``bench_busy_pct``, BUSY ON events over all ON events, in percent). The
sustained workload is 16 markers of 4 x 4 pixels, 64 pixels apart, that blink
at 300 to 750 us of sensor time in steps of 30 us, the sensor time advancing
1 us a cycle, with noise events at uniformly random places, half of them ON, in
every lane cycle that carries no marker event; every code is enabled, with
WIN_MIN and WIN_MAX 6 us either side of its marker's period, HOLDOFF 40,
REPORT_K 11, DECAY_PERIOD 1, SEED_THRESH 6, LOST_LIMIT 4 and GATE 0060
(6 pixels), and the share is taken over 8,192 cycles after 8,192 cycles of
tracking. On uniform random ON traffic with both lanes full the reference
model gives the figure recorded in the run records.

Votes and tracks
----------------

Votes
~~~~~

Every tagged event votes for its code in its 8 x 8 pixel cell
(``cell_x = x[7:3]``, ``cell_y = y[7:3]``) while CTRL.vote_en is 1. Each cell
and code has an 8-bit count that saturates at 255. Votes may be dropped when
the vote banks are busy, and each dropped vote is counted in VOTE_DROP. Every
DECAY_PERIOD x 1024 cycles a sweep halves every count (a right shift by one).
A count that a sweep and a vote meet in one cycle takes both, in either order.
A sweep takes at least 1,536 cycles, and a decay period that ends during a
sweep is skipped, so DECAY_PERIOD 1 acts as 2.

Seeding
~~~~~~~

When a vote leaves a count at or above SEED_THRESH, CTRL.seed_en is 1, and no
slot holds that code or is being given it, the lowest free slot is given the
code with its centre at the middle of the cell (``8 * cell_x + 4``,
``8 * cell_y + 4``) and zero velocity. At most one slot is seeded a cycle.
Requests for other codes in that cycle are dropped, and repeat with the next
vote for that code. When no slot is free, the request is dropped.

Track slots
~~~~~~~~~~~

A slot holds its code, a centre (cx, cy) in 8.4 fixed point, a velocity (vx,
vy) in 8.4 pixels a report period, and the sums of x, y and the count of the
events of the current period.

A tagged event enters a slot's sums when its code is the slot's and both
``|16x - cx| <= GATE`` and ``|16y - cy| <= GATE``, with cx and cy the 12-bit
8.4 centre. Both lanes are gated in every cycle, and one event may enter
several slots only if two slots hold one code, which seeding prevents.

The report period is 2^REPORT_K cycles. The centre advances by the velocity
spread evenly over the period: it is an accumulator with REPORT_K fraction
bits below its 8.4 position, the velocity is added in every cycle, and the
position saturates at 0 and 255.9375 on each axis.

Periods are counted from the release of the tracking domain's reset. The
period timer follows REPORT_K until the memory clear after that release ends,
and afterwards takes a new value only at the end of a period, so every period
has one length. A REPORT_K write sampled at least 16 edges before
``pwr_trk_ready`` rises sets the length of the first period, and so does the
value kept across a power cycle. A later write takes effect at the end of the
current period.

At the end of each period the sums are copied out and cleared, and a shared
divider takes the slots in order. For a slot with events it gives the mean
position ``mx = floor(16 * sum_x / count)`` (likewise my), then:

- Velocity: the first report after seeding sets it to 0. Later ones set it to
  the displacement from the last measured position divided by the number of
  periods between the two measurements, rounded toward zero, so an empty
  period does not double it.
- Centre: the centre is moved by ``m - c_mid``, where c_mid is the 8.4 centre
  at the middle of the measured period. The centre therefore takes the
  measured mean plus the motion since the middle of that period, divider delay
  included.
- A TRACK report is sent.

For a slot without events in a period, the period of its seeding included,
the miss count rises. When it reaches LOST_LIMIT the slot is freed and a LOST
report is sent.

Report words
------------

Reports leave on ``rpt_valid`` and ``rpt_data`` with the usual valid and ready
rules: a transfer takes place at an edge where both are 1, and while
``rpt_valid`` is 1 and ``rpt_ready`` is 0 the word holds. Bits 63..62 give the
type.

==== ========= ===============================================================
Type Name      Fields
==== ========= ===============================================================
0    TRACK     61..58 slot, 57..54 code, 53..42 mean x (mx), 41..30 mean y
               (my), in 8.4, 29..16 event count (saturating at 16383), 15..0
               period number
1    LOST      as TRACK, with the last centre as x and y and a count of 0
2    READBACK  61..54 register address, 15..0 register value, other bits 0
==== ========= ===============================================================

The period number counts report periods from the tracking domain's reset,
the first period after its release being 0. Reports from one slot leave in
the order they were made, and slots of one period in slot order. A read-back
report waits ahead of tracking reports that have not yet entered the east
report slice, the two-entry register stage at the port. A later read request
replaces a read-back that has not yet entered the report slice. Read-backs in
the slice leave. A tracking report that finds the report queue of the tracking
domain full is dropped and counted in RPT_DROP.

Configuration registers
-----------------------

Addresses and reset values are hexadecimal. Bits outside a register's field
are ignored when written and read 0. A write to an address not listed, or to a
read-only register, is ignored, and a read of it returns 0. Registers of the
tracking domain (marked T) read 0 while it is not ready.

==== ============ ==== ======= ===============================================
Addr Name         Acc. Reset   Function
==== ============ ==== ======= ===============================================
00   CTRL         rw   0007    0 track_en, 1 vote_en, 2 seed_en
01   HOLDOFF      rw   0040    14..0 hold-off in us
02   CODE_EN      rw   0000    bit n enables code n
03   SEED_THRESH  rw   0020    7..0 vote count that seeds a slot
04   GATE         rw   0060    11..0 gate half-width, 8.4 pixels
05   REPORT_K     rw   0011    4..0 log2 of the report period in cycles;
                               bits 4..0 of the written value are held
                               within 11 to 18
06   LOST_LIMIT   rw   0004    3..0 empty periods before a slot is lost;
                               0 acts as 1
07   DECAY_PERIOD rw   0400    15..0 decay period in units of 1024 cycles;
                               0 stops the decay
08   BIST_CTRL    w    0000    writing bit 0 as 1 starts the memory test
09   BIST_STATUS  r T  0000    0 running, 1 done, 2 fail
0A   BIST_FAIL    r T  0000    bit i: interval bank i (0 to 7), bit 8+j: vote
                               bank j
0B   STATUS       r    0000    0 pwr_trk_ready
0C   BUSY_COUNT   r T  0000    BUSY ON events, saturating
0D   VOTE_DROP    r T  0000    dropped votes, saturating
0E   RPT_DROP     r T  0000    dropped tracking reports, saturating
0F   SLOT_ACTIVE  r T  0000    bit s: slot s holds a track
10+n WIN_MIN[n]   rw   0000    14..0 lower bound of code n's window, us
20+n WIN_MAX[n]   rw   0000    14..0 upper bound of code n's window, us
==== ============ ==== ======= ===============================================

When both lanes write one register in the same cycle, lane 1's value stays.
When both lanes request a read in the same cycle, only lane 1's read-back
leaves.
A write sampled at edge n is written to the register at edge n+1. Words that
enter from edge n+8 on are handled under the new value, and words that entered
up to edge n-8 under the old one. For the words between the order is free:
each is handled under either value. A read request sampled at edge n returns
the value after edge n+1, so it sees every write that entered before it or in
the same cycle on either lane.

Configuration is always-on, so the code table and settings survive a power
cycle of the tracking domain. The counters, the slots and the vote and
interval records do not.

Memory test
-----------

Writing 1 to BIST_CTRL bit 0 while ``pwr_trk_ready`` is 1 and no test runs
starts a March C- test of all 16 memories through their test ports. While it
runs, ON events leave with code TEST, votes are dropped without counting, and
slots keep tracking without new events. The test takes 5,125 cycles from the
start word. BIST_STATUS then reads done, with fail set if any memory failed,
and BIST_FAIL names the failing memories. The test leaves every record invalid
and every vote count at 0. BUSY_COUNT, VOTE_DROP and RPT_DROP keep counting.
A start during a test is ignored.

Power states
------------

The tracking domain (VDD_TRK) is switched off by the camera between tracking
sessions. The sequencer drives ``pwr_rail_on`` and waits for ``pwr_good``.

========= =========== ======= ======= ============= =========================
State     pwr_rail_on clamps  clock   domain reset  leaves when
========= =========== ======= ======= ============= =========================
RESET     1           on      stopped asserted      pwr_off_req is taken
                                                    after ``rst_n``: to UP if
                                                    it is 0, else to DOWN
UP        1           on      stopped asserted      synchronized pwr_good is 1
START     1           on      running asserted      16 cycles
CLEAR     1           on      running released      520 cycles (memory clear)
READY     1           off     running released      pwr_off_req 1 or
                                                    pwr_good 0
DOWN      1           on      stops   asserts       3 cycles, in order: clamps
                                                    on, clock stopped, reset
                                                    asserted
RAILOFF   0           on      stopped asserted      synchronized pwr_good is 0
OFF       0           on      stopped asserted      pwr_off_req is 0
========= =========== ======= ======= ============= =========================

``pwr_trk_ready`` is 1 in READY only. ``pwr_good`` passes a two-flop
synchronizer. When its synchronized value falls in any state from UP to READY,
the sequencer goes through DOWN, RAILOFF and OFF, and powers up again while
``pwr_off_req`` is 0. Because RAILOFF waits for ``pwr_good`` low, the UP that
follows waits for a new rise. After ``rst_n`` a ``pwr_good`` that is already
high is accepted, since the rail was never switched off.

The clamps close at most 3 edges after ``pwr_good`` falls (two synchronizer
stages and the sequencer's register), and all clamp inputs switch together
from one register. ``pwr_good`` must therefore fall at least 40 ns before any
VDD_TRK output leaves its valid range.

Words pass the always-on bypass in every state. While the domain is not READY
every ON event leaves with code OFF and every other word with NOT_ON. An ON
event sampled within 8 edges before a change of ``pwr_trk_ready`` may leave
with OFF or with the code of a ready domain. One that leaves with OFF has not
touched its record. The report words already in the east report slice, the
one on ``rpt_data`` and at most one behind it, are delivered across a
power-down. Reports still inside the tracking domain are lost.

``pwr_off_req`` is sampled in every cycle, and a value sampled at edge n acts
on the sequencer at edge n+1. A request shorter than the power-down still
completes it: the sequencer always reaches RAILOFF and waits for ``pwr_good``
low before it powers up again.

Resets
------

========== ============= ====================================================
Reset      Minimum       Effect
========== ============= ====================================================
rst_n      2 cycles low  every always-on register, configuration included,
                         goes to its reset value at once; the sequencer goes
                         to RESET, which also resets the tracking domain;
                         ``tag*_valid`` and ``rpt_valid`` are 0 from the
                         assertion; released on the second edge after rst_n
                         rises
domain     16 cycles     the tracking domain's registers (slots, counters,
reset      (sequencer)   buffers, period number) go to reset; the records
                         are cleared by the sweep after release
========== ============= ====================================================

The lanes carry no ready. Words sampled while ``rst_n`` is low, and words
sampled up to and including the edge that releases the reset (the second edge
after ``rst_n`` rises), are not taken: no ``tag*_valid`` follows them. The
first word taken is the one sampled at the edge after the releasing edge.
``pwr_off_req`` is taken in the same way, and the sequencer leaves RESET on the
edge after it takes its first sample. ``rpt_ready`` is ignored while the report
path is in reset. A domain reset alone happens in the power-down and power-up
sequence. During it the lanes keep flowing through the bypass with code OFF.

Test mode
---------

With ``test_mode`` at 1 the clamps are open, the tracking domain's clock gate
is enabled through its test pin, the tracking domain's reset follows
``rst_n``, and ``pwr_rail_on`` is held at 1 so that the rail stays on while
the chains shift. Chains 0 and 1 lie in the always-on domain and chains 2 to 9
in the tracking domain.
