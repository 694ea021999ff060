The top does not route
======================

The top (segment_lsu, its five partitions as blocks) was taken through its clock trunk and clock tree
to global routing at 17:15 to 17:28, on the RTL of commit 3369227.

Clock. A trunk of six BUFx12f on double-width M6 and M7 from the south-west corner up the control
column and along the band to its centre, with the tree builder balancing below it and taking the
partitions' inner latency from their views: 19 ps of skew and a mean insertion of 393 ps at SS (limit
595). axi_aclk lands at 390 ps. Building the gated branches apart (``-clk_nets`` with every clock
gate's output) spread the registers over 150 ps instead.

Routing. Global routing stopped with 118,018 overflows, horizontal, all along the band (y = 60 to
80 um) and spilling over the partitions::

    violation type: Horizontal congestion
        comment: capacity:18 usage:46 congestion:28
        bbox = (141.9300, 67.2600) - (142.5000, 67.8300)

Cause. The top's cells took 3,054 um2 in 3,772 um2 of rows (column 80 %, band 51 % at placement, 96 %
after the tree and hold repair). The horizontal half-perimeter was 97 mm over a 204 um band, about 475
wires at any cut, against about 475 horizontal tracks on M2, M4 and M6 in the 11.88 um band. The
plan's count (256 tracks for the exchange and 50 for the grants) counted the bits that move in a
cycle. The exchange's write-bus multiplexers, however, take every source bus as an input below the
destination, so every source's output register, hold registers and zip data cross the cuts as wires,
about twice the plan's count at the centre. This is design review finding 8 again, at the level of
wires.

Trials that did not fix it: holding each slice's band registers under it (51.7 % of the die crowded),
and a control column of 23.3 um (58.7 %).

Second run, on the band-cell RTL as it stood at 18:14, before its final checks and commit 49995fb (same flow and partition views). The
exchange now sends 128 data wires across the centre cut in each direction. The top has 16,145 cells.
After the tree: WNS +13.9 ps, hold +1.0 ps, skew 31 ps, mean insertion 404 ps at SS (axi_aclk
411 ps). Global routing: 42,536 overflows before repair (14 % of the die crowded, against 63 %),
still mostly horizontal in the band (29,600 of 44,200 overflow units), and 60,359 after repair,
which adds buffers where the rows are already full. Three times better, not routable yet.

=================== ================ ================
figure              first run        band cells
=================== ================ ================
top cells           14,985           16,145
overflow, GR        116,129          42,536
crowded die         63 %             14 %
WNS after tree      -17.9 ps         +13.9 ps
=================== ================ ================

Third trial, channels between the slices (18:40 to 19:00, trial copy of the flow on the band-cell
RTL, partition views of commit d499d32 read only). The three channels were widened from 1.5 um to
11.88 um, the band cells of slice p were held in the band under it and in the half channels beside
it, and the top was taken to global routing. With the partitions' present shapes the die becomes
253.8 x 147.4 um (1.72:1), so this was a trial of routability only.

=================================== ========== ================ ============ ========
floorplan                           WNS placed WNS / hold, tree overflow, GR  crowded
=================================== ========== ================ ============ ========
1.5 um channels (current flow)      +52.3      +13.9 / +1.0     42,536       14 %
channels, memory port as built      -151.3     -73.5 / -0.9     128,326      45 %
channels, regions over whole        -76.1      tree failed: 287 ps skew      n/a
half channels
channels, port pins under each      -160.2     -182.6 / +1.8    170,698      57 %
slice (stand-in view)
same, upper half of each channel    +44.7      +8.4 / -12.2     79,832       26 %
left without rows
=================================== ========== ================ ============ ========

The channels add rows but no horizontal tracks: over a partition the top has only M7, which is
vertical, so every wire between slice columns still runs in the band. Free channel rows also pulled
control logic and long-wire buffers away from the column. Placed nets crossing the band's centre cut
rose from 408 (current flow) to 589 and 924. The control column stayed above 90 % full in every run.

The flow keeps the 1.5 um channels. A fix needs either fewer wires across the band (the 408 at the
centre include the trunks, the sequencer's command copies to the far slices, the store path and
repair buffers) or horizontal routing for the top over the partitions. Either changes the Floorplan
section of the specification and needs the same review as the plan. The top's routing, GDS, views,
ECO and sign-off stay open until then.

Follow-up: the run record *The top routes* takes the top from here to GDS and its whole sign-off
runs, with channels that have rows, M6 over the slices and rows for the port buffers along the
north and south edges.
