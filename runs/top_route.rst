The top routes
==============

The top had stopped at global routing (record *The top does not route*). These runs, on 12-20 from
19:50, took it to GDS and a whole sign-off run. RTL of commit 764fde5 (the RTL freeze); flow scripts
as committed with each step. All runs are deterministic at a fixed thread count.

Cause
-----

Read from the placed database of the old floorplan (1.5 um channels) and its global route:

- The top's cells filled 83 % of their rows (3,238 um2 of cells in 3,888 um2 of band and column
  rows). The flow's report of 96 % counts the partitions too and had been misread as the rows' fill.
- In the band under slice 1, 1,581 nets crossed the most crowded gcells. Most of them were the band
  cells' own wiring (slice output data, fill data, the hold, zip and store registers and their
  multiplexers) and the repeaters of the trunks: 95,600 um of horizontal span among the band's nets,
  57 % of it in repeater chains.
- Over a partition the top had no horizontal layer.

Fixes, each judged at global route
----------------------------------

================================================ ========== ======== ======== ==================
run (top only unless named)                      overflow   tightest WNS, GR  result
================================================ ========== ======== ======== ==================
old floorplan (baseline, rerun 19:52)            42,536     333 %    n/a      stops
11.88 um channels with rows, slices M2 to M5,    39,105     264 %    -370 ps  stops, 8,000
M6 open over the slices, density 0.60                                         repair buffers
density 0.85                                     9,492      156 %    -369 ps  stops
density 0.85, adjustments 0.15 above M3          3,887      156 %    -227 ps  stops
grant registers placed by timing                 1,168      180 %    -730 ps  stops
no buffering against crosstalk, port nets kept   748        111 %    -52 ps   routable
================================================ ========== ======== ======== ==================

- Channels. The channels between the slices take the full 11.88 um with rows, and the outline
  solver reshapes the slices (46.0 x 84.8 um) to keep 1.5:1. At density 0.60 the placer spread the
  top's cells over every channel up to the north edge (picture of the trial), and 1,100 nets crossed
  the centre; at 0.85 the cells stay by the band and the column.
- M6 over the slices. The lane slices route signals on M2 to M5, and their abstract keeps M6 open
  between the supply straps, so the top's east-west nets run over the slice row. The views stage
  fails if a slice has anything but straps on M6 (seen to fail on the memory port, which routes on
  M6: 324 shapes).
- Grant registers. Held under their slices, they put the one-cycle issue loop across the die
  (-180 ps at global route, sequencer to ``slice_rd_eew_q``). Placed by timing, they sit by the
  sequencer, and their outputs have the rest of the cycle to reach the slices.
- Crosstalk buffers. With routes over the slices, the router's repair put 8,028 buffers on 6,932
  nets "into or over blocks" at global routing, which no sign-off limit asks for; the rows overflowed
  (DPL-0036). The top now asks for none (a hook in ``tools/``).
- Port nets. Hold repair after the tree put buffers on L2 output nets whose pins stood on the memory
  port's pins at the die edge; the nearest rows were in the column, and those nets ran 200 um over
  the memory port (-730 ps at global route). The nets from a port to its partition pin are now left
  untouched.

Detailed routing
----------------

The first detailed route ended with 9,476 violations after nine rounds, all on M6 and V6 along the
slices' south edges and the memory port's north edge, and the stage went on to GDS: it printed no
count. Two faults:

- The abstracts' obstructions reached 0.023 um past each partition's edge, over every edge pin, so
  the router entered the pins from above through the partition's own layers. The obstructions now
  end at the edge, and M6 stays closed within 1.08 um of a slice's pin edges.
- The route stage now calls the router again while its count falls, and fails, keeping the database
  aside, on any violation or wiring fault that is left.

After both: 0 violations and 0 wiring faults, 40 s of detailed routing.

Flat timing and slice budgets
-----------------------------

The project's flat timing first passed fast-corner hold by mistake: the script took the first path
group's worst end (+12.0 ps) and missed 493 failing endpoints in the clk group. Fixed, it showed
-6.3 ps on paths from the top's register-file and scan inputs into the slices, where the slice's
clock comes through the top's tree and its derate. The slice-budget check found band outputs up to
32 ps over their 200 ps, because the top loads them with up to 20 fF against the budget's 4 fF. The
lane slice's flow now reads a constraints file of its own, never read by sign-off: register-file and
scan inputs changing 20 ps early, 20 fF on the band outputs and 10 ps more on the band inputs. In
shift mode OpenSTA passes no clock through a clock gate whose test enable is held at 1, which left
26,404 flops unclocked; the shift sessions now leave scan_en free and time every path at the shift
period.

Results on the layouts of commit b2b096e (flow) and 764fde5 (RTL), all checks from ``make checks``:

====================================== ============================================================
check                                  result
====================================== ============================================================
scan shift, final netlists             PASS, every chain of every level, 64 bits through
flat timing func, slow                 setup +5.4 ps, hold +17.8 ps
flat timing func, fast                 setup +173.1 ps, hold +0.2 ps
flat timing shift, slow and fast       setup +6.50 ns, hold +17.7 and +1.0 ps, all flops clocked
slice budgets, four placements         PASS, least spare 13.5 ps (u_slice1 scan_in[1])
clock insertion, both clocks           435.3 ps slow, 266.0 ps fast (at most 595)
clock skew, both clocks                39.6 ps slow, 29.2 ps fast (at most 100)
outline, channels                      231.336 x 154.440 um, 1.498:1; channels and band 11.880 um
SLVT share                             9.4 %
====================================== ============================================================

First whole run of the top
--------------------------

On that layout (ended 23:40, 45 minutes, drc most of it), every check passed but six, besides the
rows of ``signoff/pending`` that no longer failed:

- structure: 32 unread AXI inputs (the two low address bits, write data above bit 6, strobes 1 to 3),
  which the register map leaves unused. Now listed under ``[[allow]]`` with that reason.
- parasitics and electrical: 2,239 register-file and L2 ports stood on their partitions' pins, with
  no wire and no buffer at the top. Sign-off asks for a buffer at every port and for parasitics on
  every loaded net.
- gatesim: the gate-level top starts from random register values, and the partitions' RTL
  assertions fired in the first cycle (``a_fill_ready_with_row``), before reset had come through the
  top's reset pipeline.
- ir: 3.44 % on VDD and 3.70 % on VSS (at most 2 %), at the centre of the memory port, which draws
  82 mW of the die's 172 mW.
- drc: 10,696 V6 spacing markers in the grid's via stacks from M2 to M7, which the channel rows
  added, and one M3 corner-to-corner marker at a slice's south edge.

Fixes for these
---------------

- Edge rows. Rows 2.16 um deep along the north and south edges hold the buffers of the register-file
  and L2 ports. Each such port stands on the die edge straight across from its partition pin, and
  its buffer sits between them. The outline solver takes the rows into the height, so the slices
  become 46.872 x 83.160 um and the memory port 223.128 x 56.700 um (die 234.792 x 156.060 um,
  1.504:1).
- Assertions. The partitions' checks start once reset has been held for four edges. Synthesis
  drops the counter, which nothing else reads: the netlists of both partitions are unchanged.
- Grid. M8 and M9 straps every 10.8 um instead of 21.6, a second set of M7 straps over the memory
  port, between the core's, and the via stacks from M2 to M7 at a cut pitch of 0.078 um.

Second whole run of the top
---------------------------

On the layouts of commit 51e524a (flow) and 5926ce7 (RTL), after both partitions' whole runs passed
again on their new shapes (lane_slice 00:05, memory_port 00:31). The run ended at 01:20 after 46
minutes: 26 checks passed, and gatesim, ir and levels failed.

- drc and lvs now pass: the via stacks' cut pitch cleared the V6 markers, and the M3 corner marker
  did not recur. Setup +18.4 ps and hold +9.4 ps at sign-off; clock latency 436 ps, skew 36 ps;
  172.9 mW on the workload; line and branch coverage 99.8 % and 99.6 %.
- levels failed only because commit 2862bb9 changed ``rtl/writeback_queue.sv`` while the run went,
  after both partitions' runs.

- structure, parasitics, electrical and slack now pass: every port has its buffer in the edge rows,
  and every net is routed.
- gatesim still fails, now from the second random start: the immediate assertion of the lane
  slice's write-back queue (``writeback_queue.sv``, queue never overfilled) fires before reset has
  come through, as the concurrent ones did before. It needs the same arming.
- ir fails: VDD 4.04 % at the memory port's centre, VSS 3.33 % at the north-east corner of the north
  edge rows (at most 2 %). The top's analysis draws each partition's whole current (82 mW for the
  memory port) at the partition's centre on each of its supply straps, and the current converges
  there along the M6 straps from the nearest M7 strap; the denser grid did not relieve it. The VSS
  worst point lies on the top rail of the north edge rows, which has via stacks up to the M7 straps
  only in the column and the channels: across slice 3 it is fed over 50 um of M1 and M2. The rows
  beside the slices need stacks of their own.

The project's own checks on this layout (``make checks``, ended 00:25) all pass:

====================================== ============================================================
check                                  result
====================================== ============================================================
scan shift, final netlists             PASS, every chain of every level, 64 bits through
flat timing func, slow                 setup +14.9 ps, hold +25.0 ps
flat timing func, fast                 setup +192.5 ps, hold +8.7 ps
flat timing shift, slow and fast       setup +6.45 and +6.68 ns, hold +25.0 and +8.7 ps
slice budgets, four placements         PASS, least spare 5.9 ps (u_slice2 scan_in[1])
clock insertion, both clocks           453.7 ps slow, 282.5 ps fast (at most 595)
clock skew, both clocks                69.6 ps slow, 54.0 ps fast (at most 100)
outline, channels                      234.792 x 156.060 um, 1.504:1; channels and band 11.880 um
SLVT share                             12.3 % (13,281 of 107,689 cells of the assembly)
====================================== ============================================================

Partitions' whole runs on these shapes:

==================== ================ ================ ===============================
figure               lane_slice       memory_port      limit
==================== ================ ================ ===============================
die (um)             46.872 x 83.160  223.128 x 56.700
setup WNS, SS        +37.0 ps         +1.7 ps          0
hold WNS, FF         +8.4 ps          +8.8 ps          0
clock latency, skew  195 ps, 20 ps    211 ps, 30 ps
power (workload)     21.2 mW          81.5 mW
static IR drop       0.80 %           0.84 %           1 % per partition
line / branch cov.   100 / 100 %      100 / 99.3 %     90 %
mutants caught       93.3 % / 85 %    96.7 % / 95 %    85 % / 70 %
verdict              SIGNOFF PASS     SIGNOFF PASS
==================== ================ ================ ===============================

The memory port's setup margin of 1.7 ps is thin.

Third runs, on the RTL of commit 2862bb9
----------------------------------------

Commit 2862bb9 arms the write-back queue's assertion like the others; the netlists are unchanged, so
the layouts of commit 51e524a stand. All three whole runs were repeated on it, one at a time:

=============== ===== ======================================================================
level           ended verdict
=============== ===== ======================================================================
lane_slice      01:29 SIGNOFF PASS, 27 checks
memory_port     01:55 SIGNOFF PASS, 27 checks
segment_lsu     02:39 SIGNOFF OPEN, 28 checks passed, ir open (pending): VDD 4.04 %, VSS 3.33 %
=============== ===== ======================================================================

Excerpt of the top's run::

    PASS  gatesim      24 of 24 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.038 % (at most 2), 28.3 mV at u_memory_port (123.228, 30.477)
            fail drop/VSS: 3.3333 % (at most 2), 23.3 mV at output3771 (232.848, 156.06)
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN segment_lsu (not signed off): 28 passed; open: ir

Not done: the static IR drop of the top, whose two causes are above, and a second look at the
memory port's 1.7 ps of setup margin.

Overflow at the end of global routing
-------------------------------------

The top's global route ends with 699 tracks of overflow on 671 gcell edges, in the band (y = 59 to
71 um, under slices 1 and 2), with the exchange trunks, clock leaves and band registers' nets on the
crowded edges. The router counts it against the capacity that the layer adjustments leave (30 % kept
back on M2 and M3, 15 % above), and ends its rounds as soon as no edge is short of real tracks::

    [INFO GRT-9038] Overflow: 699 tracks on 671 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 671 gcell edges exceed the adjusted capacity by 699 tracks; all have free tracks.

A trial on 12-21 (07:05, the top's database after the tree, 8 threads) gave the router 100 and 200
rounds in place of the default 50. Both ended at the same round with the same 699 tracks and the same
slack at the end of the stage (-18.1 ps setup, +5.5 ps hold, estimated on the global routes), so the
number of rounds does not bound it. The flow keeps the default. Detailed routing starts on the
router's routability check, which the stage requires, and ends with no violation.
