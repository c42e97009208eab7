=====================================
FMA_PIPES choice at first synthesis
=====================================

The tile's FMA pipe count was set from the first synthesis of each value and
from the schedule generator's report. The specification asks for the count
that comes nearest 28,000 cells per tile, as far as the schedule allows.

Runs
====

Both counts used the flow's own synthesis script (``flow/lib/synth.tcl``,
LVT at SS, clock gates inferred, hierarchy kept) on the RTL of commit
adb7bc7. FMA_PIPES = 2 is the stage ``make miu_tile-synth``. FMA_PIPES = 3 ran
the same script with ``-G FMA_PIPES=3`` added to ``read_slang`` in a scratch
copy, since the tile is never built with a parameter override. The schedule
figures are the report of ``python3 -m model.schedule``.

The results are listed below.

===========================  ==============  ==============
Figure                       FMA_PIPES = 2   FMA_PIPES = 3
===========================  ==============  ==============
cells at synthesis           46,052          57,598
miu_fma cells, each          10,739          10,739
miu_opfile cells             12,510          13,465
frame (II)                   64 cycles       48 cycles
frames per job               2               3
JOB_LENGTH                   100 cycles      111 cycles
uncontended latency          135 cycles      146 cycles
jobs per 1000 cycles, 12     187.5           166.7
===========================  ==============  ==============

The three-pipe latency is the two-pipe bench figure plus the difference in
job length. It was not simulated.

At adb7bc7 the generator printed 168.5 jobs per 1000 cycles for three pipes.
Its window ran over 31 start intervals, which alternate between 48 and 96
cycles, so it held half a period too many short intervals. The generator now
measures over whole periods and prints 166.7 (two jobs in three frames), the
figure in the table. The schedule tables that it writes did not change.

Decision
========

FMA_PIPES stays 2. It is the nearer of the two to 28,000 cells, although it
is 1.64 times that estimate. Three pipes are also ruled out by the schedule:
a job then spans three frames while the tile holds two result entries, so a
tile completes only about 0.67 jobs per 48-cycle frame and the block misses the
specification's 187.5 jobs per 1000 cycles. Its latency would also exceed
144 cycles.

The two-pipe tile is larger than the estimate because each FMA pipe is
about 10,700 cells and the operand file, with its two 41-word input slots,
21 working registers and their read and write networks, is 12,500. The
synthesized count is within the sign-off size bar of 84,000 cells (1.5 times
the planned 56,000).
