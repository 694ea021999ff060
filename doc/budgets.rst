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
                                                         scan flop's setup; 270 at the lane slice (below)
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

The lane slice differs in two ways, both found in the flat timing of the assembly (run record *The top
routes*). Flat timing gives the time at a partition's input pin from the driver of its net, so the
top's last wire into a slice input counts on the slice's side. The slice's band inputs therefore take
10 ps more, 764.67 ps, which leaves 270 ps from the pin to a register. The top loads the slice's band
outputs with up to 20 fF of wire and gates, so they are closed with a 20 fF load. Every other port of
either partition loads 4 fF.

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

A ``-min`` counts from the partition's mean clock arrival, as a ``-max`` does. A partition closes hold
against its own clock tree, but in the assembly its clock comes through the top's tree too, and the
derate then acts on a longer clock path. Data from a top port with only a buffer and a short wire
(register-file, L2 and scan data) can also reach a partition pin before the partition's mean clock
arrival. A ``-min`` of 0 therefore does not close hold on its own, and each partition's ``-min``
figures are set from the flat timing of the assembly.

============  ===========================================================  ===========
partition     inputs                                                       -min (ps)
============  ===========================================================  ===========
lane_slice    ``rf_*`` inputs, ``scan_in``                                 -20
lane_slice    band inputs, ``scan_en``                                     0
memory_port   band inputs (``rst_n``, ``op_*``, ``fill_pop``, ``st_*``,    20
              ``cfg_read_limit``), both modes
memory_port   ``l2_*`` inputs, ``scan_en``, ``scan_in``                    0
============  ===========================================================  ===========

The lane slice's register-file and scan data take -20 ps because with 0, flat hold at FF failed by up
to 6.3 ps on the paths from the top's register-file and scan inputs into the slices (run record *The
top routes*). Each band input of the memory port starts at a register of the top, whose clock to
output alone is over 30 ps at FF. With a ``-min`` of 0 there, the port's hold repair put 1,349 delay
cells on the ``st_data`` paths alone and took their setup window down to 1.7 ps at SS, so those inputs
take 20 ps.

``make flat-report`` measures, on the flat assembly, the earliest arrival at each group of partition
inputs (counted from that instance's mean clock arrival) and the least hold slack of the paths through
them. On release 2.1's layouts (run record *Port budgets and CI*), the worst instance of each group
gives:

============  ==============  ===================  ===================  ============  ==========
partition     inputs          earliest at FF (ps)  earliest at SS (ps)  hold at FF    -min (ps)
                                                                        (ps)
============  ==============  ===================  ===================  ============  ==========
lane_slice    ``rf_*``        -12.6                -16.6                +22.3         -20
lane_slice    ``scan_in``     -7.5                 -7.5                 +37.0         -20
lane_slice    ``scan_en``     +37.9                +66.6                +53.0         0
lane_slice    band            +16.3                +42.1                +47.6         0
memory_port   ``l2_*``        -10.2                -23.7                +16.9         0
memory_port   ``scan_in``     +1.1                 +3.0                 +33.8         0
memory_port   ``scan_en``     +36.5                +40.1                +61.1         0
memory_port   band            +14.2                +23.7                +33.3         20
============  ==============  ===================  ===================  ============  ==========

The lane slice's budgets hold at all four placements. The memory port's do not hold for its L2 data,
which arrive up to 10.2 ps (FF) and 23.7 ps (SS) before its mean clock arrival (``l2_rd_data[20]``),
nor for its band inputs, the earliest of which arrives 14.2 ps after it at FF (``op_addr[14]``), 5.8
ps earlier than the 20 ps budget allows. Flat hold through both groups passes, with 16.9 and 33.3 ps at
FF, because the port's own hold repair left that margin, but its sign-off at these budgets does not
show it. The released memory port keeps these budgets, and the shortfall is listed as open.

Shift mode
----------

Both clocks run at 10 ns and ``scan_en`` is held at 1. The top's ports take the specification's 3 ns
both ways. Every partition port takes 3 ns plus the 150 ps of the longest top-level wire, 3150 ps both
ways, since in shift mode only the chains' ends and the partitions' functional outputs are timed. The
``-min`` figures and the lane slice's 20 fF band loads are those of functional mode.

Summary
-------

==============  =======  ============================  ==========  ===========
level           mode     ports                         input (ps)  output (ps)
==============  =======  ============================  ==========  ===========
lane_slice      func     rf_*                          490         490
lane_slice      func     scan_*                        730         680
lane_slice      func     all others                    764.67      834.67
lane_slice      both     rf_* and scan_in, minimum     -20         \-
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

Every other ``-min`` is 0. All ports are driven by BUFx4_ASAP7_75t_R. The lane slice's band outputs
(``out_data``, ``wb_pop``, ``sq_push``, ``ev_rf_stall``) load 20 fF and every other port 4 fF. The
layout flow, sign-off and the hand-off read the same constraints. Synthesis of the lane slice alone
reads ``constraints/lane_slice.synth.sdc``, which keeps release 2.0's 754.67 ps and 4 fF on the band
ports so that the released netlist rebuilds unchanged. The constraints also set a maximum transition
of 250 ps and a maximum fan-out of 32 on every level, so that the clock tree builder's clusters stay at
32 sinks or fewer.
