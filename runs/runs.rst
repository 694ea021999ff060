Runs
====

One row for each run that decided something. WNS and TNS are setup at the slow corner, hold at the
fast corner. Area is the die. The record of each run is the file named in the last column.

.. list-table::
   :header-rows: 1

   * - date, time
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um)
     - record
   * - 12-20 14:40
     - all
     - before acd9169
     - detailed placement
     - n/a
     - n/a
     - not run
     - not run
     - not run
     - n/a
     - placement_trial (outline counted the macros twice)
   * - 12-20 15:20
     - lane_slice
     - before acd9169
     - detailed placement
     - +55.5
     - 0
     - not run
     - not run
     - not run
     - 49.9 x 71.8
     - placement_trial
   * - 12-20 15:20
     - memory_port
     - before acd9169
     - detailed placement
     - -0.8
     - -0.8
     - not run
     - not run
     - not run
     - 204.1 x 59.9
     - placement_trial
   * - 12-20 15:20
     - segment_lsu
     - before acd9169
     - detailed placement
     - +46.1
     - 0
     - not run
     - not run
     - not run
     - 215.8 x 143.6
     - placement_trial
   * - 12-20 17:45
     - lane_slice
     - 3369227
     - GDS, whole sign-off
     - +31.7
     - 0
     - +7.5
     - 0
     - 0
     - 51.6 x 75.6
     - partition_layout
   * - 12-20 18:10
     - memory_port
     - 3369227
     - GDS, whole sign-off
     - +6.6
     - 0
     - +9.8
     - 40 to 53 at global route
     - 0
     - 211.0 x 59.9
     - partition_layout
   * - 12-20 17:28
     - segment_lsu
     - 3369227
     - global route (stopped)
     - n/a
     - n/a
     - n/a
     - 118,018
     - not run
     - 222.7 x 147.4
     - top_congestion
   * - 12-20 18:14
     - segment_lsu
     - band cells, before 49995fb
     - global route (stopped)
     - +13.9 after tree
     - n/a
     - +1.0 after tree
     - 42,536
     - not run
     - 222.7 x 147.4
     - top_congestion (band cells)
   * - 12-20 18:55
     - lane_slice
     - d499d32
     - GDS, whole sign-off with record
     - +31.7
     - 0
     - +7.5
     - 0
     - 0
     - 51.6 x 75.6
     - partition_layout (second run: only two stale pending rows failed)
   * - 12-20 18:33
     - segment_lsu
     - d499d32
     - detailed placement
     - +52.3
     - 0
     - not run
     - not run
     - not run
     - 222.7 x 147.4
     - placement of the top on the band cells; global route not rerun
   * - 12-20 19:00
     - segment_lsu
     - band cells, trial flow copy
     - global route (stopped)
     - +8.4 after tree
     - n/a
     - -12.2 after tree
     - 79,832
     - not run
     - 253.8 x 147.4
     - top_congestion (channels trial, not kept)
   * - 12-20 19:19
     - memory_port
     - d499d32
     - GDS, whole sign-off with record: SIGNOFF PASS
     - +6.6
     - 0
     - +9.8
     - 28 at global route
     - 0
     - 211.0 x 59.9
     - partition_layout (second run)
   * - 12-20 19:28
     - lane_slice
     - d499d32
     - GDS, whole sign-off: SIGNOFF PASS
     - +31.7
     - 0
     - +7.5
     - 0
     - 0
     - 51.6 x 75.6
     - partition_layout (third run)
   * - 12-20 19:52
     - segment_lsu
     - e80fe58
     - global route (stops)
     - n/a
     - n/a
     - n/a
     - 42,536
     - not run
     - 222.7 x 147.4
     - top_route (old floorplan, rerun)
   * - 12-20 20:07
     - segment_lsu
     - e80fe58, trial flows
     - global route (stops)
     - -370 to -52 at GR
     - n/a
     - n/a
     - 39,105 to 748
     - not run
     - 231.3 x 154.4
     - top_route (channels, density, adjustments, grants, crosstalk)
   * - 12-20 20:35
     - segment_lsu
     - fa2fc8b
     - GDS with 9,476 router violations
     - +4.8
     - 0
     - +6.6
     - 884
     - 9,476 markers
     - 231.3 x 154.4
     - top_route (obstructions past the partition edges)
   * - 12-20 21:22
     - segment_lsu
     - fa2fc8b
     - GDS, router clean
     - +30.3
     - 0
     - +2.2
     - 884
     - 0 markers
     - 231.3 x 154.4
     - top_route
   * - 12-20 22:39
     - memory_port
     - b2b096e
     - GDS, whole sign-off with record: SIGNOFF PASS
     - +18.5
     - 0
     - +9.5
     - 40
     - 0
     - 219.7 x 57.8
     - top_route
   * - 12-20 22:53
     - lane_slice
     - b2b096e
     - GDS, whole sign-off with record: SIGNOFF PASS
     - +25.5
     - 0
     - +7.8
     - 0
     - 0
     - 46.0 x 84.8
     - top_route
   * - 12-20 23:40
     - segment_lsu
     - b2b096e
     - GDS, whole sign-off: SIGNOFF FAIL (6 checks)
     - +0.3
     - 0
     - +4.2
     - 883
     - 2 rules
     - 231.3 x 154.4
     - top_route (first whole run)
   * - 12-21 00:05
     - lane_slice
     - 51e524a
     - GDS, whole sign-off with record: SIGNOFF PASS
     - +37.0
     - 0
     - +8.4
     - 0
     - 0
     - 46.9 x 83.2
     - top_route
   * - 12-21 00:31
     - memory_port
     - 51e524a
     - GDS, whole sign-off with record: SIGNOFF PASS
     - +1.7
     - 0
     - +8.8
     - n/a
     - 0
     - 223.1 x 56.7
     - top_route
   * - 12-21 01:20
     - segment_lsu
     - 51e524a, RTL 5926ce7
     - GDS, whole sign-off: SIGNOFF FAIL (gatesim, ir, levels)
     - +18.4
     - 0
     - +9.4
     - 585
     - 0
     - 234.8 x 156.1
     - top_route (second whole run)
   * - 12-21 01:29
     - lane_slice
     - 51e524a, RTL 2862bb9
     - whole sign-off with record: SIGNOFF PASS
     - +37.0
     - 0
     - +8.4
     - 0
     - 0
     - 46.9 x 83.2
     - top_route (third runs)
   * - 12-21 01:55
     - memory_port
     - 51e524a, RTL 2862bb9
     - whole sign-off with record: SIGNOFF PASS
     - +1.7
     - 0
     - +8.8
     - n/a
     - 0
     - 223.1 x 56.7
     - top_route (third runs)
   * - 12-21 02:39
     - segment_lsu
     - 51e524a, RTL 2862bb9
     - whole sign-off with record: SIGNOFF OPEN (ir)
     - +18.4
     - 0
     - +9.4
     - 585
     - 0
     - 234.8 x 156.1
     - top_route (third runs)
   * - 12-21 03:19
     - segment_lsu
     - 168bf4c, RTL 2862bb9
     - GDS (flow report)
     - +18.6
     - 0
     - +10.3
     - 699
     - 0
     - 234.8 x 156.1
     - top_ir
   * - 12-21 04:09
     - segment_lsu
     - 168bf4c, RTL 2862bb9
     - whole sign-off: SIGNOFF FAIL (levels: the partitions' GDS streamed again with new dates)
     - +26.5
     - 0
     - +10.2
     - 699
     - 0
     - 234.8 x 156.1
     - top_ir
   * - 12-21 04:24
     - lane_slice
     - 6555870, RTL 2862bb9
     - whole sign-off with record: SIGNOFF PASS
     - +37.0
     - 0
     - +8.4
     - n/a
     - 0
     - 46.9 x 83.2
     - top_ir
   * - 12-21 04:46
     - memory_port
     - 6555870, RTL 2862bb9
     - whole sign-off with record: SIGNOFF PASS
     - +1.7
     - 0
     - +8.8
     - n/a
     - 0
     - 223.1 x 56.7
     - top_ir
   * - 12-21 05:23
     - segment_lsu
     - 168bf4c and 6555870, RTL 2862bb9
     - whole sign-off with record: SIGNOFF PASS
     - +26.5
     - 0
     - +10.2
     - 699
     - 0
     - 234.8 x 156.1
     - top_ir
   * - 12-21 06:38
     - all
     - c023b14, RTL 2862bb9
     - make signoff on a fresh clone: three SIGNOFF PASS, own checks pass, GDS identical
     - +26.5
     - 0
     - +10.2
     - 699
     - 0
     - 234.8 x 156.1
     - top_ir (clean rebuild)
   * - 12-21 07:05
     - segment_lsu
     - c5965b5, RTL 2862bb9
     - global route, trial of 100 and 200 congestion rounds
     - -18.1
     - -38.1
     - +5.5
     - 699
     - n/a
     - 234.8 x 156.1
     - top_route
   * - 12-21 09:09
     - all
     - 1d277c9, RTL 2862bb9
     - make signoff on a fresh clone, with the hand-off: three SIGNOFF PASS, own checks pass, GDS identical
     - +26.5
     - 0
     - +10.2
     - 699
     - 0
     - 234.8 x 156.1
     - top_ir (clean rebuild)
   * - 12-21 (before the whole runs)
     - segment_lsu
     - e9ab17f, RTL 2862bb9
     - global route, tree rebalanced on the global routes (adopted; eleven other attempts in the record)
     - -22.4
     - n/a
     - +5.7
     - 348
     - n/a
     - 234.8 x 156.1
     - closure
   * - 12-21 11:27
     - lane_slice
     - 03c5da0, RTL 2862bb9
     - whole sign-off: SIGNOFF PASS
     - +37.0
     - 0
     - +8.4
     - n/a
     - 0
     - 46.9 x 83.2
     - closure
   * - 12-21 11:59
     - memory_port
     - 03c5da0, RTL 2862bb9
     - whole sign-off with the 20 ps band-input hold budget: SIGNOFF PASS
     - +13.6
     - 0
     - +9.3
     - n/a
     - 0
     - 223.1 x 56.7
     - closure
   * - 12-21 12:47
     - segment_lsu
     - 03c5da0, RTL 2862bb9
     - whole sign-off: SIGNOFF PASS; make checks pass
     - +21.9
     - 0
     - +8.1
     - 348
     - 0
     - 234.8 x 156.1
     - closure
   * - 12-21 14:51
     - all
     - 17121e2, RTL 2862bb9
     - release run: clean make signoff RELEASE=1, three SIGNOFF PASS under the release bars, own checks pass, hand-off written, GDS identical to the closure's
     - +21.9
     - 0
     - +8.1
     - 348
     - 0
     - 234.8 x 156.1
     - release
   * - 12-21 16:40
     - top, ECO
     - patched copy (release 1.1)
     - four trial runs of the functional ECO in a scratch folder: chains lost, gates paired by number, unsized gates (-734 ps), the timing ECO's hold padding moving 163 start cells
     - -4.7
     - n/a
     - +7.9
     - n/a
     - 0
     - 234.8 x 156.1
     - release_1_1
   * - 12-21 16:47
     - top, ECO
     - patched copy (release 1.1)
     - sign-off without the bench-based checks: frozen, slack, drc and lvs pass; electrical fails on 28 new inputs without a port buffer
     - +17.2
     - 0
     - +7.5
     - 21 (incremental route)
     - 0
     - 234.8 x 156.1
     - release_1_1
   * - 12-21 18:42
     - top, ECO
     - patched copy (release 1.1)
     - whole run of the ECO'd top with the port buffers: SIGNOFF PASS (recorded); own checks pass on the ECO'd assembly
     - +15.5
     - 0
     - +6.2
     - 48 (incremental route)
     - 0
     - 234.8 x 156.1
     - release_1_1
   * - 12-21 20:24
     - all
     - 313c12e (release 1.1)
     - release run: clean make signoff RELEASE=1, release 1.0's GDS byte for byte, the ECO, three SIGNOFF PASS under the release bars, own checks pass, hand-off written
     - +15.5
     - 0
     - +6.2
     - 48 (incremental route)
     - 0
     - 234.8 x 156.1
     - release_1_1
   * - 12-21 21:57
     - lane_slice, memory_port
     - 9155d94 with spares
     - first layouts with spares: the spare flops' clock pins left open (spare check, structure: undriven 24)
     - +21.9 (flow)
     - 0
     - +9.6 (flow)
     - n/a
     - n/a
     - 46.9 x 83.2, 223.1 x 56.7
     - release_2_0
   * - 12-21 22:16
     - lane_slice
     - 4cc24fc, RTL 9155d94
     - whole sign-off: SIGNOFF PASS
     - +38.1
     - 0
     - +8.8
     - n/a
     - 0
     - 46.9 x 83.2
     - release_2_0
   * - 12-21 22:49
     - memory_port
     - 4cc24fc, RTL 9155d94
     - whole sign-off: SIGNOFF PASS
     - +13.5
     - 0
     - +5.6
     - n/a
     - 0
     - 223.1 x 56.7
     - release_2_0
   * - 12-21 22:12
     - segment_lsu
     - 4cc24fc, RTL 9155d94
     - first top with spares, to GDS
     - +27.6 (flow)
     - 0
     - +7.6 (flow)
     - 657
     - 0
     - 234.8 x 156.1
     - release_2_0
   * - 12-21 22:42
     - segment_lsu
     - trial copies of the flow
     - eleven attempts and diagnostics at global route (table in the record): pin alignment and leaves of 32 adopted
     - -5.2 to +17.1
     - n/a
     - +4.6 to +8.7
     - 445 to 1,461
     - n/a
     - 234.8 x 156.1
     - release_2_0
   * - 12-21 23:05
     - segment_lsu
     - 4d13d06, RTL 9155d94
     - whole sign-off stopped after slack, power and ir (bench changed): setup and hold pass; own checks: flat setup +3.1 on scan_en
     - +22.6
     - 0
     - +9.7
     - 501
     - n/a
     - 234.8 x 156.1
     - release_2_0
   * - 12-21 23:31
     - segment_lsu
     - trial copies of the flow
     - routed trials without a hold cell behind the scan_en port buffer: ECO hold margin 5 ps (hold +5.0 in the flow), then 10 ps (adopted)
     - +39.1 (flow)
     - 0
     - +10.1 (flow)
     - 535
     - 0
     - 234.8 x 156.1
     - release_2_0
   * - 12-22 00:40
     - segment_lsu
     - 438b99b, RTL 9155d94, bench b2d1520
     - whole sign-off with --record: SIGNOFF PASS, faults 8 of 8; own checks of 00:02 pass (flat setup +19.4, flat hold +6.4)
     - +45.0
     - 0
     - +9.0
     - 535
     - 0
     - 234.8 x 156.1
     - release_2_0
   * - 12-22 02:10
     - all
     - 2474b6e (release 2.0)
     - release run: clean make signoff RELEASE=1, three SIGNOFF PASS under the release bars, own checks pass with the spare check, hand-off written (52 files), GDS identical to the whole runs
     - +45.0
     - 0
     - +9.0
     - 535
     - 0
     - 234.8 x 156.1
     - release_2_0
   * - 12-22 03:37
     - segment_lsu_eco
     - plan 3c0e6ec, ECO stage in trial
     - metal-only ECO, first complete run: 24 planned nets routed, no other net changed, no cell changed; the hold's AND2 costs the limiting path 6.1 ps (flow's timing)
     - +33.0
     - 0
     - +10.1
     - 535
     - 0
     - 234.8 x 156.1
     - release_2_1
   * - 12-22 03:40
     - segment_lsu_eco
     - plan 9a7e637
     - hold joined at the ready logic's clear pins: 25 nets, flow's timing as release 2.0's
     - +39.1
     - 0
     - +10.1
     - 535
     - 0
     - 234.8 x 156.1
     - release_2_1
   * - 12-22 04:38
     - segment_lsu_eco
     - b7e875f, RTL patch in trial
     - sign-off of timing, layout and decks groups: all pass; logic groups pass once the frozen exceptions hold the serial flop alone
     - +45.0
     - 0
     - +9.0
     - 535
     - 0
     - 234.8 x 156.1
     - release_2_1
   * - 12-22 08:22
     - all
     - 787d9ae (release 2.1)
     - release run: clean make signoff RELEASE=1, release 2.0's three GDS held to their checksums, the ECO stage (6 s), four SIGNOFF PASS under the release bars, own checks pass on the ECO'd assembly with the spare check reading the plan, hand-off written (52 files), ECO'd GDS identical to the working build's; a first try from 05:37 was cut off with its machine
     - +45.0
     - 0
     - +9.0
     - 535
     - 0
     - 234.8 x 156.1
     - release_2_1
   * - 12-22 22:01
     - all
     - e4f5929 (release 2.1)
     - rebuild from an empty build folder on a new machine: clean make signoff RELEASE=1, every GDS equal to its release checksum, four SIGNOFF PASS, own checks pass, hand-off written; then the flat report of the ECO'd assembly (partition input arrivals and hold, clk and axi_aclk paths)
     - +45.0
     - 0
     - +9.0
     - 535
     - 0
     - 234.8 x 156.1
     - port_budgets
   * - 12-22 23:11
     - lane_slice
     - 9155d94 (release 2.0's layout)
     - whole sign-off run with the release bars at the corrected port budgets (one set for flow, sign-off and hand-off); GDS equal to release 2.0's; SIGNOFF PASS
     - +28.1
     - 0
     - +8.8
     - n/a
     - 0
     - 46.9 x 83.2
     - port_budgets

The testbench and rate records are bench_race and seg2_rate, the simulation probes of a store's
context after its completion are in serial_bound, and the cell counts are in size.
