Partition port budgets
======================

The lane slice and the memory port are hardened apart from the top, so each is closed against port
delays that stand for the rest of the path. This note derives those delays. The top's own port budgets
are the specification's (Targets) and are repeated here only where a partition port carries one of them.
The constraints that hold these numbers are ``constraints/<level>.<mode>.sdc``.

Every budget counts from the mean clock arrival at the registers of its level, as the specification's
budgets do. Before the clock tree is built that is the ideal clock edge; after it the constraints add a
reference pin at the register nearest the mean.

Cycle split
-----------

Every band port of a partition is one end of a register-to-register path that crosses the top once:
a register in the source partition (or the top), a top-level wire with at most the exchange's
multiplexers, and a register in the destination partition (or the top). We split the cycle as follows.

==========================================  ==========  ====================================================
share                                        ps          covers
==========================================  ==========  ====================================================
clock period                                 1066.67
setup uncertainty                            32          the specification's
clock allowance                              100         port registers up to 30 ps from their level's mean
                                                         arrival at each end, mean arrivals of two levels up
                                                         to 10 ps apart, and the 5% derate on the part of the
                                                         tree that two partitions do not share (about 300 ps)
source partition, clock to output pin        200         clock to output of a DFFHQN at SS (about 90 ps
                                                         loaded) and a buffer chain to the pin
destination partition, input pin to          280         input buffer, a select tree that fans out to 128
register                                                 bits (about 150 ps at SS), one 2:1 mux, and the
                                                         scan flop's setup
top-level wire and exchange logic            454.67      the remainder
==========================================  ==========  ====================================================

The 5% derate is not a separate share: each level's sign-off applies it to the paths it times, so the
shares above are derated delays. The clock allowance belongs to no level and is spent only in the flat
timing of the assembly.

The top-level share is sized for the farthest placement. The longest band path is a pass from an
output register of slice 0 through the exchange to the write register of slice 2 (or from slice 1 to
slice 3), about 120 um along the band with three levels of exchange multiplexers. At about 65 ps per
100 um of buffered M4/M6 wire and 25 ps per multiplexer level at SS this needs about 160 ps, so the top
has more than twice that. A fill row crosses
only the 12 um band, because the memory port's output pins for slice l lie below slice l. The same
partition budgets therefore hold at all four slice placements, and the top's own sign-off checks the
whole path through each placement against the blocks' timing views.

With these shares the band ports of both partitions get:

* input delay 1034.67 - 280 = 754.67 ps, and
* output delay 1034.67 - 200 = 834.67 ps.

``rst_n`` of a partition comes from a register of the top's reset pipeline and takes the band budget.
``cfg_read_limit`` of the memory port starts on ``axi_aclk``, whose edges fall on every other ``clk``
edge, so its path also has one ``clk`` cycle and takes the band budget.

Ports at the die edge
---------------------

A partition port that goes straight to a top port takes the top's budget plus the top-level wire
between the two. The register-file ports of the slices and the L2 ports of the memory port face the
die's north and south edges, so their wire is the top's port buffer and less than 20 um of wire. Scan
ports come from the west edge and cross the control column and the band to the farthest partition,
about 230 um.

=====================  ==========  ===========  ==========  ==========================================
ports                  top in/out  top wire     partition   partition
                       (ps)        (ps)         input (ps)  output (ps)
=====================  ==========  ===========  ==========  ==========================================
lane_slice rf_*        430 / 430   60           490         490
memory_port l2_*       580 / 530   60           640         590
scan_en, scan_in,      580 / 530   150          730         680
scan_out
=====================  ==========  ===========  ==========  ==========================================

In functional mode ``scan_en`` is timed as an ordinary input rather than held by case analysis, so the
scan enable tree is closed at speed in every partition.

Hold
----

Every ``-min`` delay is 0 except on the memory port's band inputs (``rst_n``, ``op_*``,
``fill_pop``, ``st_*``, ``cfg_read_limit``), which take 20 ps in both modes. A partition with a
``-min`` of 0 closes hold on its inputs by itself, against its own mean clock arrival, whatever the
source's clock to output and the top's wire add. This keeps hold independent of the slice placement,
which matters because the fast corner is where the partitions' clock arrivals spread most.

Each band input of the memory port starts at a register of the top (the sequencer and the zip
registers of the exchange), whose clock to output alone is over 30 ps at the fast corner. In the flat
timing of the assembly at FF, the earliest arrival at these pins, counted from the memory port's mean
clock arrival, is 33.9 ps (``op_addr``), 35.8 ps on ``cfg_read_limit`` and 42.2 ps on ``st_data``;
at SS it is 74 ps or more (flat timing of the layouts of commit 168bf4c). With a ``-min`` of 0 the
port's hold repair put 1,349 delay cells on the ``st_data`` paths alone, and they took the setup
window of those inputs down to 1.7 ps at SS. The 20 ps budget leaves 13.9 ps of the least arrival
for the top's clock skew and is checked in the flat timing of every layout (run record *Closure*).

Shift mode
----------

Both clocks run at 10 ns and ``scan_en`` is held at 1. The top's ports take the specification's 3 ns
both ways. Every partition port takes 3 ns plus the 150 ps of the longest top-level wire, 3150 ps both
ways, since in shift mode only the chains' ends and the partitions' functional outputs are timed.

Summary
-------

==============  =======  ============================  ==========  ===========
level           mode     ports                         input (ps)  output (ps)
==============  =======  ============================  ==========  ===========
lane_slice      func     rf_*                          490         490
lane_slice      func     scan_*                        730         680
lane_slice      func     all others                    754.67      834.67
memory_port     func     l2_*                          640         590
memory_port     func     scan_*                        730         680
memory_port     func     all others                    754.67      834.67
memory_port     both     band inputs, minimum          20          \-
both            shift    every port                    3150        3150
segment_lsu     func     l2_*                          580         530
segment_lsu     func     rf_*                          430         430
segment_lsu     func     uop_*                         480         480
segment_lsu     func     axi_* (on axi_aclk)           750         750
segment_lsu     func     all others                    580         530
segment_lsu     shift    every port                    3000        3000
==============  =======  ============================  ==========  ===========

All ports are driven by BUFx4_ASAP7_75t_R and load 4 fF. The constraints also set a maximum transition
of 250 ps and a maximum fan-out of 32 on every level, so that the clock tree builder's clusters stay at
32 sinks or fewer.
