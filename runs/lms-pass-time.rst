LMS pass time with sparse sense streams
=======================================

The specification gave the LMS pass time only for a sense sample about every
4 slots (12 N + 64 cycles) and said that a gap of more than about 300 slots in
the sense stream lengthens the pass. Sixteen samples 64 to 256 slots apart
lengthen it too, by up to about N/2 cycles at N = 4,096, although no gap
reaches 300 slots. The cause is in ``et_lms``'s scanner. Slot j pairs with the
k-th flagged lane counted from the start of the capture, so the walk waits at
each candidate slot until the scanner has read far enough to know sample k,
or has read every sense word. The first scan reads up to the sixteenth flagged
lane, and the second starts again at word 0. Each reads the N/4 sense words at
most once, one a cycle.

The specification now states the bound for any sense stream, 12 N + N/2 + 64
cycles, and drops the 300-slot figure. No RTL or testbench changed.

Probe
-----

``make lms-pass-time`` copies release 1.1's RTL and testbench (``make
eco1-copy``; release 1.0's ``et_lms`` is the same), adds the test in
``runs/lms_pass_time/probe.svh`` to the copy, and runs ``run.py`` there. Each
run loads the workload's table with the slew limits open, so that no slot is
clamped, captures one burst of N slots with its sense samples on chosen
slots, and makes one pass with ``LMS_DELAY`` = D. It counts the core cycles
in which the LMS is busy (``STATUS[1]``), and the testbench's own pairing
check compares ``LMS_UPDATES`` and ``LMS_FIRST_SENSE`` with its model. The
streams are 12 fixed patterns (15 samples at the start and one in the last
slot, 16 at the end only, none, one, growing gaps and others), a sample
every 1 to 1,024 slots (17 spacings) and random gaps of mean 8 to 1,000
slots (4 seeds each), each at D = 0, 1, 60 and 255 and N = 4,096, 2,000, 400
and 80, 720 runs in all. The check fails when a run does not end with BENCH
PASS and one result line, when a pass exceeds 12 N + N/2 + 64 cycles, or
when a stream with a sample every 4 slots exceeds 12 N + 64.

Results
-------

Run on the working tree over commit ``e0a686b``, 8 runs side by side, in
3 min 16 s::

    cases: 720, with a result: 720, failed to run: 0
    N = 4096: worst 51197 cycles = 12 N + 2045 (first15_from0_last1, D = 255), bound 12 N + 2112
    N = 2000: worst 24997 cycles = 12 N + 997 (first15_from0_last1, D = 255), bound 12 N + 1064
    N = 400: worst 4997 cycles = 12 N + 197 (first15_from0_last1, D = 255), bound 12 N + 264
    N = 80: worst 999 cycles = 12 N + 39 (first15_from0_last1, D = 0), bound 12 N + 104
    a sample every 4 slots: worst 12 N + 57 (N = 400, D = 255)
    runs over their bound: 0
    lms pass time: pass

The worst run at each N is 15 samples in the first 15 slots and the
sixteenth in the last one. Both scans then read every sense word, and the
pass ends N/2 - 3 cycles over 12 N. Worst cycles over 12 N at N = 4,096, over
the four delays (``build/checks/lms_pass_time/results.csv``):

.. list-table::
   :header-rows: 1

   * - sense stream
     - samples
     - cycles over 12 N
   * - 15 in slots 0 to 14, one in the last slot
     - 16
     - 2,045
   * - 14 at the start, two in the last slots
     - 16
     - 2,025
   * - one every 256 slots
     - 16
     - 1,961
   * - one every 200 slots
     - 21
     - 1,751
   * - one every 64 slots
     - 64
     - 1,241
   * - 16 in the last 64 slots only
     - 16
     - 1,043
   * - one every 16 slots
     - 256
     - 294
   * - one every 8 slots
     - 512
     - 136
   * - one every 4 slots
     - 1,024
     - 57
   * - one every slot
     - 4,094
     - 32

Streams with fewer than 16 samples find no n0, and their pass ends after the
first scan, under 12 N. With ``LMS_PASS_CONSTANT=-10`` (a bound 74 cycles
tighter) the same runs give ``runs over their bound: 25`` and ``lms pass
time: FAIL``, among them ``first15_from0_last1 delay 0 seed 1: 999 cycles
over 80 slots, bound 990``. The summary above was made again after that run
and came out the same.

Not run
-------

The probe runs the RTL only, with no clamped slot. A clamped slot is no
candidate, so the walk never waits at it, but streams that mix clamps with
sparse samples were not tried. The bound rests on these runs and on reading
the scanner. It is not a proof.
