Two-field load rate
===================

The workload run of the testbench measured two-field loads retiring 10.33 cycles apart (goal 8),
while eight-field loads met their 64. The sequencer's greedy decision reaches 8 whenever the rows are
in the line buffer, so the loss was in the memory port: each descriptor lives about L + 10 cycles
(L is the L2 read latency, about 20 cycles in the testbench), and only three could be outstanding, so
lines for the next loads were requested too late.

Fix (commit 3369227): the number of outstanding descriptors is the package constant DESCRIPTORS = 6,
used by the memory port's descriptor queue and the sequencer, and the micro-op intake has six
entries. Measured with a copy of the testbench whose L2 latency was changed:

=========== ====================== ===================== ======================
L2 latency  three descriptors      six, intake of four   six, intake of six
=========== ====================== ===================== ======================
10          8.00                   8.00                  8.00
20          10.33                  8.00                  8.00
30          13.60                  8.33                  8.00
40          not run                not run               8.42
=========== ====================== ===================== ======================

The eight-field interval stayed at 64 in every case. The sign-off bench now reports
``bench_seg2_load_interval_cycles=8`` and ``bench_seg8_load_interval_cycles=64`` (run
``signoff --only lock,design,bench,goals`` at 17:19 on commit 3369227), and the pending row was
removed.
