Partitions to GDS and their first whole sign-off runs
=====================================================

The lane slice and the memory port were taken from placement through the clock tree, timing repair at
the slow and fast corners, global and detailed routing, an ECO stage, fill and GDS, and each had one
whole ``signoff run``. RTL of commit 3369227 (QUEUE_DEPTH 14, six descriptors); flow scripts as they
stood then, committed later with this record. The whole runs ended at 17:45 (lane_slice) and 18:10
(memory_port).

==================== ================ ================ ===============================
figure               lane_slice       memory_port      limit
==================== ================ ================ ===============================
die (um)             51.6 x 75.6      211.0 x 59.9
utilization          68.4 %           56.5 %           54 % / 46 % at synthesis
setup WNS, SS        +31.7 ps         +6.6 ps          0
hold WNS, FF         +7.5 ps          +9.8 ps          0
shift setup, SS      +6.42 ns         +6.47 ns         0
clock latency, SS    195 ps           196 ps           partition share of 595 ps
clock skew           17 ps            22 ps            100 ps over the assembly
router markers, DRC  0, 0             0, 0             0
power (workload)     21.0 mW          79.6 mW
static IR drop       0.78 %           0.79 %           1 % per partition
line / branch cov.   100 / 100 %      100 / 99.3 %     90 %
mutants caught       90 % / 85 %      96.7 % / 85 %    85 % / 70 %
==================== ================ ================ ===============================

Verdict of both runs: FAIL, on two checks.

- gatesim: every run failed from the all-ones start on ``a_free_rows`` in the memory port's line
  buffer, an assertion that held the free-row count within 64 from the first cycle, before reset had
  acted. The assertion is now written as a step from a counted state. Not yet rerun.
- record: runs/signoff.csv did not exist yet. It is written by ``signoff run --record``, which needs
  a passing run first.

Decisions on the way, from the flow's own runs:

- Hold margin. A 20 ps margin took 1,839 hold buffers after the tree and 2,095 more at global route,
  mostly on band inputs, whose budget is a minimum delay of 0 at the registers' mean arrival. A 10 ps
  margin (the 4 to 6 ps that flat timing loses inside a block, and some room) took 1,106 + 380, with
  hold +9.7 ps at global route.
- Pins beside the strap vias. Detailed routing of the slice ended at 13 markers, each where a pin
  stood on an M5 strap pair (Corner Spacing M4, Cut Spacing V4, EolKeepOut M5). Pins now keep 0.25 um
  clear of each strap pair. 0 markers since.
- Scan enable in the memory port. After the tree, WNS was -112.9 ps and TNS -26,050 ps, nearly all on
  SE pins and the clock gates' SE and ENA, with scan_en entering at the west end of a 204 um block.
  Its pin moved beside clk at the middle of the north edge: TNS at global route -19,232 to -123 ps.
- South-edge congestion in the memory port. 752 overflows at global route, where the L2 pins stood in
  packets at each macro and M2 to M4 are closed over the macros. The L2 pins of macro m now spread
  over the m-th eighth of the edge, with layer adjustments of 0.2 on M2 and 0.15 on M4 and M6: 40 to
  53 overflows, and detailed routing was clean.
- Macro clock pins. One BUFx6f drove both macros of the slice (112 ps slew, skew 47.7 ps). One
  BUFx16f per macro clock pin brought skew to 24 ps.
- Port buffers. sign-off's electrical check failed on 120 ports with no buffer. Ports are now buffered
  after the chains are stitched.
- Clock gates ahead of their registers in the memory port: -20.0 ps after the ECO on ``st_valid`` to
  a row clock gate's ENA. Cloning the clock gates (410 copies) brought the gates 46 ps ahead and the
  slack to +1.8 ps after the ECO stage.

Second whole run of the lane slice
----------------------------------

After both assertions were corrected, the partitions were rebuilt by ``make place LEVEL=segment_lsu``
and ``make final`` at commit d499d32, and the lane slice had a second
whole run with ``--record`` (ended 18:55). The layout figures equal the first run's (the flow repeats
exactly): setup +31.7 ps at SS, hold +7.5 ps at FF, 195 ps latency, 17 ps skew, 0.78 % IR drop,
21.0 mW, no router or DRC marker.

Every check passed except two, and both failed only because their pending rows had become stale::

    FAIL  gatesim      24 of 25 items passed, 596 s
            fail pending/*: nothing fails under the pending row lane_slice:gatesim: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row lane_slice:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared

Both rows are removed, and runs/signoff.csv holds the slice's figures. Mutants passed with six
survivors, each a reset stuck-at or a reset-forced clock-gate enable in the slice (``read_wb_q`` and
``read_valid_q`` reset in lane_slice.sv, the write gate's enable, a write-back entry's gate enable)
and one constant bit of the store-data queue's ready threshold. They need sharper reset tests.

Second whole run of the memory port
-----------------------------------

On the same rebuild (commit d499d32), with the stale pending rows removed, the memory port's second
whole run with ``--record`` ended at 19:19::

    PASS  gatesim      24 of 24 items passed, 461 s
    PASS  mutants      2 of 2 items passed, 569 s
    PASS  ir           2 of 2 items passed, 787 s
    PASS  clocks       10 of 10 items passed, 1423 s
    SIGNOFF PASS memory_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +6.6 ps at SS, hold +9.8 ps at FF, 196 ps latency, 22 ps skew, 0.79 % IR drop at 79.6 mW, no
router or DRC marker, 100 % of lines and 99.3 % of branches covered, 96.7 % and 85 % of mutants
caught. Four mutants survived: bit 4 of the store aligner's rows-left counter stuck at 0 (only a
sixteen-row store sets it) and three reset-forced clock-gate enables in the fill aligner and its
rotator. The first wants an unaligned eight-field store at full length in the random mix. The
others change registers only while reset is held, which lasts at least four cycles, so no legal
input shows them.

The memory port is signed off on this layout. Its figures are in runs/signoff.csv.

Third whole run of the lane slice
---------------------------------

With the stale rows gone, the lane slice's third whole run on the same layout ended at 19:28::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lane_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The lane slice is signed off on this layout, with the figures of the second run.
