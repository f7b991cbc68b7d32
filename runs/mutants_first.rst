Coverage and mutants
====================

Coverage passed from its first run on the RTL of the passing bench: 98.5% of
lines and 95.9% of branches. Two default arms of full case statements are
excluded, each with its reason in the sign-off configuration.

The mutants check could not start: with no mutant on, every bench run failed
on the RTL as Yosys reads it, with every interval record reading empty. Yosys
dropped the write ``entry_merged[e][16*s3_field[s] +: 16] = ...`` in
``ibank``, a part-select with a variable offset, which Verilator and
synthesis read as the language defines it. The merge was rewritten with a
loop over the four constant fields (commit 95c5bfd); the bench then passed on
the RTL as the mutants check reads it.

On the bench of that time the draw gave 21 of 30 over all modules (70%,
against 85%) and passed the control logic. The survivors were answered with
tests: a run of its own for the vote banks' increment queue (exact counts,
seeds at the threshold, LOST reports), single-cycle rpt_ready pulses around
a full report queue, and interval checks that decide every bit of both window
bounds.

================================ ============ ============
Figure (sign-off)                Before       After
================================ ============ ============
lines                            98.50%       99.22%
branches                         95.93%       98.39%
mutants, all modules             21 of 30     27 of 30
mutants, control logic           passed       18 of 20
bench runs                       11           12
================================ ============ ============

Three survivors stand: the reset of one slice of the bypass data (that slice
always loads 0 while the stage before it is held in reset, so no port shows
it), the clock gate's test pin stuck at 1 (one extra clock edge just before
the domain's reset asserts), and one bit of a slot's held sum in slot 9,
which only the loosely checked workload run tracks. In the control draw the
decay sweep of one vote bank never starting survives, because the bench does
not model decay. The "after" figures come from a run of lock, design, bench,
coverage and mutants on commit e6d8558.
