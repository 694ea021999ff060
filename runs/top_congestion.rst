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

What remains is area as much as tracks: the top's rows in the band and the column are 96 % full after
the tree and hold repair. The next step is to give the top the channels between the slices, which
the specification allows up to 12 um (they are 1.5 um now), re-derive the outline at 1.5:1 with them,
and place each destination's write-bus mux and zip registers in the channel beside its slice. The
top's routing, GDS, views, ECO and sign-off stay open until then.
