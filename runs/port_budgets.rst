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

The project's own checks then ran on the ECO'd assembly with the corrected budget file (``make
eco-checks``, 23:17 UTC), and all passed. The slice-budget check now allows 270 ps behind each band
input; the least input spare is 21.6 ps (``u_slice2`` ``wr_data[123]``), and the least spare over
every port stays 13.3 ps (``u_slice1`` ``out_data[15]``). Flat timing is unchanged: setup +19.2 ps,
hold +6.4 ps. ``make handoff`` then wrote the package with the corrected constraints.

Flat report
-----------

``make flat-report`` (``scripts/flat_report.tcl``) times the flat assembly in functional mode and
gives, for each partition instance and group of input pins, the earliest arrival at the cells behind
the pins, counted from that instance's mean flop clock arrival, and the least hold slack of the flat
paths through the pins. It also gives the least slack of the register-to-register paths between clk
and axi_aclk. It was run on the ECO'd assembly, with the settings of ``make eco-flat-report`` (12-22
22:07 and 22:15 UTC).
Lines of the FF session (the note *Stevensite-LSU port budgets*, section *Hold*, gives the worst
instance of every group at both corners):

.. code-block:: text

   REPORT flat_report func fast u_slice0 rf_inputs: 130 pins, earliest arrival -12.6 ps from the mean clock (u_slice0/rf_rd_data[65]), least hold slack 22.3 ps
   REPORT flat_report func fast u_slice0 scan_in: 2 pins, earliest arrival -7.5 ps from the mean clock (u_slice0/scan_in[0]), least hold slack 37.0 ps
   REPORT flat_report func fast u_memory_port l2_inputs: 514 pins, earliest arrival -10.2 ps from the mean clock (u_memory_port/l2_rd_data[20]), least hold slack 16.9 ps
   REPORT flat_report func fast u_memory_port band_inputs: 584 pins, earliest arrival 14.2 ps from the mean clock (u_memory_port/op_addr[14]), least hold slack 33.3 ps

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

The same report gives the least slack of the register-to-register paths between the two clocks
(the integration notes, section *Clocks*, give them as a table):

.. code-block:: text

   REPORT flat_report func fast clk to axi_aclk: setup slack 804.4 ps (u_sequencer.u_counters.g_counter[3].low_q[1]$_DFFE_PP_/QN -> u_config.rdata_q[1]$_DFF_P_/D), hold slack 40.0 ps (u_sequencer.u_counters.g_counter[4].high_q[3]$_DFFE_PP_/QN -> u_config.rdata_q[19]$_DFF_P_/D)
   REPORT flat_report func fast axi_aclk to clk: setup slack 595.5 ps (u_config.w_strb_q[1]$_DFFE_PP_/QN -> u_sequencer.u_counters.g_counter[1].low_full_q$_DFFE_PP_/D), hold slack 41.9 ps (u_config.read_limit_q[6]$_DFFE_PP_/QN -> u_memory_port/u_request.limit_input_q[6]$_DFF_P_/D)
   REPORT flat_report func slow clk to axi_aclk: setup slack 588.5 ps (u_sequencer.u_counters.g_counter[2].low_q[2]$_DFFE_PP_/QN -> u_config.rdata_q[2]$_DFF_P_/D), hold slack 80.6 ps (u_sequencer.u_counters.g_counter[4].high_q[3]$_DFFE_PP_/QN -> u_config.rdata_q[19]$_DFF_P_/D)
   REPORT flat_report func slow axi_aclk to clk: setup slack 81.6 ps (u_config.w_strb_q[1]$_DFFE_PP_/QN -> u_sequencer.u_counters.g_counter[1].low_full_q$_DFFE_PP_/D), hold slack 114.9 ps (u_config.read_limit_q[6]$_DFFE_PP_/QN -> u_memory_port/u_request.limit_input_q[6]$_DFF_P_/D)

The two hold figures bound the offset between the clocks' pins that the integration notes give (40 ps
of lag and 41 ps of lead for axi_aclk). The first run of the report took the worst path from any
start on clk, which was ``scan_en`` into ``u_config``; the figures above are from registers only.

CI
--

CI's equivalence step now proves ``placed.v``, the netlist that the last stage of its flow writes after
port buffering and timing repair, in place of ``scan_stitch.v``. In a trial on the rebuilt lane slice
both proved EQUIVALENT, each with the same 1,164 cells without loads (taps and spares) set aside. The
sign-off steps add ``coverage`` on every level and on the ECO's patched copy, and ``mutants`` on the
patched copy beside release 2.0's top.

A fresh clone of commit b219f54 beside the project's other folders, with an empty home folder
(``.ci/run``, 12-22 23:37 UTC), gave 11 passed, 0 failed in 431 s. The longest steps were the two tops'
sign-off steps with mutants (162 and about 175 s), which run one after the other beside the layout
lane. A clone elsewhere on the machine reports the lock check as not applicable, because the lock is
found only beside the project's checkout, and ran in 416 s.

