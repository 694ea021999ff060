First synthesis and queue depth
===============================

Synthesis at the slow corner (RVT and LVT, no SLVT), every level at full size, run with
``make synth`` on the RTL of commit acd9169 and, for the depth sweep, on copies of the lane slice
with QUEUE_DEPTH changed.

=============== ============ ========== ================ =====================
level           cells        registers  plan (estimate)  sign-off's planned size
=============== ============ ========== ================ =====================
lane_slice      7,146        3,752      19,000           38,000
memory_port     23,900       7,180      21,000           42,000
segment_lsu     14,482       4,484      12,000           24,000
=============== ============ ========== ================ =====================

The top's count is its own logic, with the partitions left as black boxes. It includes the AXI4-Lite
register file (about 330 cells) and the stall counters (about 980).

=========== ====================
QUEUE_DEPTH lane_slice cells
=========== ====================
8           5,233
10          6,102
12          7,146
14          7,829
=========== ====================

Every accepted depth leaves the slice far under the planned 19,000 cells, so we set the depth that
comes nearest, 14 (commit 3369227). The slice then synthesizes to 7,701 cells with 4,296 registers.
The estimate is off because the write-back and store-data queues load through clock gates, so their
3,584 data flops carry no enable multiplexers, and because the zip interleave sits in the band, below
the destination slice. Nothing was added to reach the estimate.

The memory port is 14 % over its estimate and the top's own logic 25 % over. Both stay well under the
planned sizes that sign-off holds them to (1.5 times the locked figure).

After the deeper descriptor queue (commit 3369227) the memory port has 23,839 cells and 7,724
registers, and the top 14,985 cells.
