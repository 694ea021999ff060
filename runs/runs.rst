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

The testbench and rate records are bench_race and seg2_rate, and the cell counts are in size.
