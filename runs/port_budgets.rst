Port budgets and CI
===================

Two checks were weaker than the specification asks. The lane slice was signed off and handed off at
port budgets under which the assembly fails, and only a constraints file that the layout flow read
after the functional one kept the layout right. CI proved the netlist one stage before the last one of
its flow, and ran no coverage. Both were mended on release 2.1's layouts, which do not change.

Layouts
-------

Every figure below comes from release 2.1's layouts rebuilt on this machine from an empty build folder
at commit e4f5929: ``make signoff RELEASE=1``, 12-22 from 22:01 UTC. Release 2.0's three GDS came out
equal to their release checksums (lane_slice e21a30d1..., memory_port f87a51b3..., segment_lsu
28dd968f...), and the ECO'd top was rebuilt from them.

One budget set for the lane slice
---------------------------------

The flow's extra file set register-file and scan data 20 ps early, 10 ps more on the band inputs and
20 fF on the band outputs. These now stand in ``constraints/lane_slice.func.sdc``, with their reasons,
and the extra file is gone. The shift constraints take the same ``-min`` figures and loads, and the
``[[timing.port]]`` entries of ``signoff/lane_slice.toml`` carry both modes. ``scan_en`` keeps a
``-min`` of 0, since it reaches every slice at least 37.9 ps after the slice's mean clock arrival
(table below).

Synthesis reads the functional constraints too, which the flow's extra file never reached. Synthesized
with the corrected budgets, the lane slice came out different from release 2.0's netlist:

=========================== ================== ==================
synthesis constraints       cells              estimate of setup
=========================== ================== ==================
release 2.0's budgets       7,703              met by 1 ps
corrected budgets           7,920              missed by 2 ps
=========================== ================== ==================

A new netlist would mean a new layout of the slice, and with it of the top. Synthesis of the lane slice
therefore reads ``constraints/lane_slice.synth.sdc``, which sources the functional file and puts back
release 2.0's 754.67 ps and 4 fF on the band ports. With it the netlist is byte for byte release 2.0's.

The layout flow now reads the functional file alone. It rebuilt the lane slice in a build folder of its
own with the same GDS (e21a30d1...), netlists, DEF, abstract and timing views as release 2.0. The views
written with the corrected constraints are also identical to the released ones, since the timing model
leaves out port delays and loads, so the top sees no change.

Sign-off and checks at the corrected budgets
--------------------------------------------

In the working build, with the changed constraints and flow, make rebuilt the lane slice, the top and
the ECO'd top, and each GDS again equalled its release checksum (release 2.0's three and release 2.1's
ECO'd top, ``make release-gds RELEASE_NAME=2.0`` and ``flow/release_gds.py --release 2.1``, 12-22
23:06 UTC, 4 minutes). The lane slice's whole sign-off run on that layout, with the release bars
(``make signoff-full LEVEL=lane_slice RELEASE=1``, 23:11 UTC), ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 50 s
   PASS  sdc          20 of 20 items passed, 142 s
   figures: ... setup_slack_ns=0.028068 hold_slack_ns=0.008821 timed_endpoints=22440 ...
   SIGNOFF PASS lane_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

======================== ==================== ==================== ===================================
lane slice sign-off      release 2.1's run    corrected budgets    worst path now
======================== ==================== ==================== ===================================
setup at SS              +38.1 ps             +28.1 ps             ``wr_queue`` to ``wr_data_q[62]``,
                                                                   a band input with 270 ps
hold at FF               +8.8 ps              +8.8 ps              a scan link inside the store data
                                                                   queue
power                    21.17 mW             21.35 mW             the 20 fF loads on the band outputs
======================== ==================== ==================== ===================================

Setup fell by the 10 ps that the band inputs gave up, and hold did not move, since the flow had closed
the slice at these figures all along. A run of its own with ``--record`` renewed the lane slice's rows
of ``runs/signoff.csv``, which still held the figures recorded at commit 89b95ea, from an earlier
layout of the slice (setup +37.0 ps, cell area 2,273 um2).

Flat report
-----------

``make flat-report`` (``scripts/flat_report.tcl``) times the flat assembly in functional mode and
gives, for each partition instance and group of input pins, the earliest arrival at the cells behind
the pins, counted from that instance's mean flop clock arrival, and the least hold slack of the flat
paths through the pins. It also gives the least slack of the register-to-register paths between clk
and axi_aclk. It was run on the ECO'd assembly, with the settings of ``make eco-flat-report`` (12-22
22:07 and 22:15 UTC).
The worst instance of each group:

============  ==============  ============  ============  ============  ===========
partition     inputs          earliest, FF  earliest, SS  hold at FF    -min
============  ==============  ============  ============  ============  ===========
lane_slice    ``rf_*``        -12.6 ps      -16.6 ps      +22.3 ps      -20 ps
lane_slice    ``scan_in``     -7.5 ps       -7.5 ps       +37.0 ps      -20 ps
lane_slice    ``scan_en``     +37.9 ps      +66.6 ps      +53.0 ps      0
lane_slice    band            +16.3 ps      +42.1 ps      +47.6 ps      0
memory_port   ``l2_*``        -10.2 ps      -23.7 ps      +16.9 ps      0
memory_port   ``scan_in``     +1.1 ps       +3.0 ps       +33.8 ps      0
memory_port   ``scan_en``     +36.5 ps      +40.1 ps      +61.1 ps      0
memory_port   band            +14.2 ps      +23.7 ps      +33.3 ps      20 ps
============  ==============  ============  ============  ============  ===========

The lane slice's corrected budgets hold at all four placements.

The memory port
---------------

The memory port's ``-min`` figures rest on the same claim that the lane slice's did, that a partition
closes hold on its inputs by itself. Its L2 data (``l2_rd_data[20]``) arrive 10.2 ps before its mean
clock arrival at FF and 23.7 ps at SS, against a ``-min`` of 0, and its band inputs 14.2 ps after it
at FF (``op_addr[14]``), against 20 ps. Flat hold through both groups passes, with 16.9 and 33.3 ps at
FF, because the port's own hold repair left that margin. Its scan data keep 1.1 ps above their budget.

A probe in a scratch copy ran the memory port's timing sign-off (``signoff run --only slack``) on its
released layout with ``-min`` figures that cover both corners, -25 ps on ``l2_*`` and 10 ps on the
band inputs:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 71 s
           fail hold/func/TT: -0.003549 ns (at least 0), l2_rd_data[467] to u_fill.line_q[467]$_DFF_P_/D; 12 of 24824 endpoints miss, by 0.01719 ns in all
           fail hold/func/FF: -0.012138 ns (at least 0), l2_rd_data[381] to u_fill.line_q[381]$_DFF_P_/D; 234 of 24824 endpoints miss, by 0.9281 ns in all

The released memory port cannot be signed off at budgets that hold in the assembly, and a new layout
of it is outside this change. It keeps its budgets, and the shortfall is listed as open, in
``signoff/pending`` and in the README.

Paths between clk and axi_aclk
------------------------------

The same report gives the least slack of the register-to-register paths between the two clocks:

=====================  ============  ============  ============  ============
paths                  setup at SS   setup at FF   hold at SS    hold at FF
=====================  ============  ============  ============  ============
clk to axi_aclk        +588.5 ps     +804.4 ps     +80.6 ps      +40.0 ps
axi_aclk to clk        +81.6 ps      +595.5 ps     +114.9 ps     +41.9 ps
=====================  ============  ============  ============  ============

The two hold figures bound the offset between the clocks' pins that the integration notes give (40 ps
of lag and 41 ps of lead for axi_aclk). The first run of the report took the worst path from any
start on clk, which was ``scan_en`` into ``u_config``; the figures above are from registers only.
