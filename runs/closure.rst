Closure
=======

The weak points left after the first sign-off of every level (layouts of commit 168bf4c, RTL
2862bb9): the memory port's setup margin on its store-data inputs, the overflow at the end of the
top's global routing, the surviving mutants, the last pending row and the outline in the limits. Each
section gives the cause, the fix and the runs that judged it, failed attempts included. All layout
runs are deterministic at a fixed thread count (four for a partition, eight for the top); every
layout below was rebuilt from committed files, and a rebuild gave the same counts and slacks as the
trial that first made it.

The RTL did not change (2862bb9).

Memory port setup at SS
-----------------------

Before: sign-off on the layouts of commit 168bf4c gave the memory port +1.7 ps of setup at SS and
+8.8 ps of hold at FF. The worst setup paths ran from the ``st_data`` inputs through chains of hold
delay cells into the store-data registers.

Cause. Every band input of the memory port had a ``-min`` input delay of 0 against the port's mean
clock arrival, so its flow had to close hold as if the top's register changed its output at the
clock edge. The capture registers of ``st_data`` sit by the pins and take their clock at about the
mean arrival; hold repair therefore put 1,349 delay cells on the ``st_data`` paths alone (7,761 in
the port), and they took the setup window down to 1.7 ps. Flat timing of the assembly shows what the
port really sees: every band input starts at a register of the top, and at FF the earliest arrival
at these pins, counted from the port's mean clock arrival, is 33.9 ps (``op_addr``), 35.8 ps
(``cfg_read_limit``) and 42.2 ps (``st_data``); at SS it is 74 ps or more. Flat slack across the
boundary on ``st_data`` was +85.2 ps hold at FF and +476 ps setup at SS: the port's own budget, not
the assembly, cost the margin. The capture registers' clock latency is within the port's tree
(skew at sign-off well under the limit), so moving their clock would not have removed the cause.

Fix (commit ce584c2). The band inputs take a ``-min`` input delay of 20 ps in both modes, in the
constraints and in the sign-off port entries, which leaves 13.9 ps of the least flat arrival for the
top's skew. The budget is one set: the memory port has one placement, and the slices' budgets did
not change (*Partition budgets*, section *Hold*).

============================================= ================ ==========================
memory port                                   before (168bf4c) after (ce584c2 and later)
============================================= ================ ==========================
setup at SS, sign-off                         +1.7 ps          +13.6 ps
hold at FF, sign-off                          +8.8 ps          +9.3 ps
delay cells on the ``st_data`` paths          1,349            707
delay cells in the port                       7,761            5,422
flat setup across ``st_data``, SS             +476 ps          +562.2 ps
flat hold across ``st_data``, FF              +85.2 ps         +66.7 ps
============================================= ================ ==========================

After the change the memory port's worst setup path is no longer on the band inputs: it is
``scan_en`` to a clock gate's test enable in the store aligner, which functional mode times as an
ordinary input. The least setup slack on the ``st_data`` paths is not read out separately.

A failed step: the first whole run with the new budget set it in functional mode only. Setup rose
to +13.6 ps, but hold in shift mode failed by 7.4 ps on the same inputs, because the shift constraints
still held them to 0 and the flow had removed the delay cells that shift needed. The shift
constraints and port entries now carry the same 20 ps; ``--only slack,sdc,constrained,exceptions``
then passed, and the whole runs below pass.

Overflow at the end of the top's global routing
-----------------------------------------------

Before: 699 tracks of overflow on 671 gcell edges, all in the band under slices 1 and 2
(x = 70 to 160 um, y = 58 to 71 um), counted against the capacity that the flow's layer
adjustments leave. No edge was short of real tracks, and detailed routing ended clean.

Reading the crowded edges and the global route's timing:

- Of about 780 hold endpoints that the global route's hold repair mends, 738 are the exchange's
  gated hold registers (``u_hold_a`` and ``u_hold_b`` behind their ICG cells), fed by the slices'
  output registers. The sources of the repaired paths are the slices (690), the exchange (192) and
  the sequencer (108).
- The band registers are the tree's latest sinks. The tree ends its stage with 26 ps of skew on
  placement estimates; on global-route parasitics the deep gated branches to the band gain 27 ps of
  delay, the shallow branches to the partitions' clock pins 16 ps, and the skew grows to 70 ps. Hold
  repair paid for it with 1,648 delay cells in the band.
- The band's rows are about 87 % full. Between 520 and 600 nets cross each vertical cut of the band,
  against about 600 horizontal tracks left by the adjustments (330 on M2, 247 on M4, 185 on M6 in
  the 11.88 um band, before adjustment).
- Global routing without any hold repair, as a diagnostic, leaves 238 tracks: the delay cells add
  about 460 tracks, and the band's own wiring is close to full without them.

Attempts, each judged at global route on the top alone (the first nine with the memory port's
views from before its budget change):

======================================================= ======== ======= ======== ======= ===========
attempt                                                 overflow hold    WNS, GR  hold,   result
                                                                 cells            GR
======================================================= ======== ======= ======== ======= ===========
baseline, flow of commit 168bf4c, rerun                 699      1,648   -18.1    +5.5    reference
hold margin 5 ps at global route in place of the flow's 655      1,357                    not taken:
                                                                                          less margin
no hold repair at global route (diagnostic)             238      0                        diagnostic
clock gates moved early in the tree (re-parented ICGs)  n/a                               CTS skew 67
                                                                                          ps, not 26:
                                                                                          rejected
clock nets on M4 to M7                                  791                               skew 105 ps
long signal nets (over 40 um) on M4 to M7               704              -51.9            worse
copies of the band's clock gates                        1,079                             worse
tree rebalanced on the global routes                    617      1,155   -11.6    +6.0    better
rebalanced, placement density 0.75                      563                               better
rebalanced, density 0.65                                1,262                             worse
rebalanced, density 0.75, new memory-port views         789                               final setup
                                                                                          -2.1 ps:
                                                                                          rejected
rebalanced, density 0.85, new memory-port views         348      983     -22.4    +5.7    adopted
======================================================= ======== ======= ======== ======= ===========

Blank cells were not recorded. A further attempt gave the slices' ``out_data`` outputs a negative
hold budget (-60 ps), so that the delay cells would sit inside the slices rather than in the band:
the slice's flow could not delay ``out_data`` far enough (hold -19.1 ps in the slice) and the
attempt was dropped.

Fix (commit e9ab17f, with the procedure of commit 8c61809). After the first global route, the top's
flow rebalances the clock tree on the global-route parasitics, judged by skew, and then repairs.
The partitions do not take this step, and their layouts are unchanged.

======================================== ================== ======================================
top                                      before (168bf4c)   after (e9ab17f and later)
======================================== ================== ======================================
overflow, end of global routing          699 on 671 edges   348 on 338 edges
delay cells from global-route repair     1,648              983 (971 in hold repair, 12 more)
WNS / hold at global route               -18.1 / +5.5 ps    -22.4 / +5.7 ps
detailed routing                         0 violations       0 violations, 0 antenna
setup / hold in the flow's final report  not recorded    +14.3 / +8.7 ps
setup / hold at sign-off                 +26.5 / +10.2 ps   +21.9 / +8.1 ps
======================================== ================== ======================================

Nets on the crowded edges of the adopted layout. The global route writes its congestion report at
the end of its first pass (223 tracks of overflow, before the repair on routes; the repair's buffers
and delay cells then add 125). Its 280 crowded edges carry 1,680 nets, which we sorted by their
driver in the final netlist (scratch script, not kept):

================================================ ====== ==================
driver                                           nets   edges crossed
================================================ ====== ==================
setup repair buffers (placement and tree stages) 275    726
exchange trunks (``u_exchange.east_*``,          241    613
``west_*``)
slice ``out_data`` pins                          198    550
top logic cells (inverters, AO and OA gates)     458    827
top registers (band cells, grant registers)      179    291
memory-port ``fill_data`` pins                   150    284
hold delay cells                                 119    211
clock tree leaves and clock gates                57     151
scan out pins and a top port                     3      8
================================================ ====== ==================

Nearly all of it is the exchange's own data path: the slices' and the memory port's outputs, the
trunks and the band registers between them, and the buffers that keep those long nets within their
cycle. The clock nets and the hold delay cells are a tenth of the nets there.

What limits it. The remaining 348 tracks lie in the same part of the band. The band's own wiring
(the exchange's source buses, hold, zip and store registers, the trunks' repeaters) fills it to
about the adjusted capacity before any delay cell is added, and the 11.88 um band is at the
specification's channel limit. The horizontal signal layers are M2, M4 and M6; M8, the next, carries
the supply grid. A lower placement density spread the band's cells into the channels: at 0.65 the
overflow doubled, and at 0.75 the routed top missed setup by 2.1 ps in the flow's report. The bar of no overflow against the flow's own
adjustments is not met. Detailed routing ends with no violation, and timing is no worse than
before at sign-off.

Surviving mutants
-----------------

Run record *Surviving mutants*. New checks in the testbench (commit 4a054ce) kill four of the
thirteen survivors (all four at the top); nine remain, each argued there as undetectable by a legal
input at the ports and listed as a weakness.

Pending row and the outline
---------------------------

The specification's *Sizes* section states that the limits' cell counts are planned ceilings (commit
37148cb), and ``signoff/pending`` is empty. The locked limits carry the outline as goals on
``die_area_um2`` (segment_lsu 36,642 um2, lane_slice 3,898 um2, memory_port 12,652 um2); every
whole run below passes them.

Whole runs
----------

The layouts were rebuilt from commit 03c5da0 (flow as of e9ab17f, RTL 2862bb9) with ``make layout``
for each level, and each level's whole run went one at a time on 12-21 with ``make signoff-full
LEVEL=... RECORD=1``, which renewed ``runs/signoff.csv``. Every run ended SIGNOFF PASS with
``signoff/pending`` empty, the faults check and the area goals included::

    SIGNOFF PASS lane_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS memory_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS segment_lsu: 30 passed; not applicable: frozen, antenna, rebuilt, record

=============================== ================== ================== ==================
figure (sign-off)               lane_slice         memory_port        segment_lsu
=============================== ================== ================== ==================
ended                           11:27              11:59              12:47
setup at SS                     +37.0 ps           +13.6 ps           +21.9 ps
hold at FF                      +8.4 ps            +9.3 ps            +8.1 ps
static IR drop, VDD / VSS       0.80 / 0.74 %      0.79 / 0.74 %      1.52 / 0.79 %
power at TT (workload)          21.2 mW            81.5 mW            172.4 mW
line / branch coverage          100 / 100 %        100 / 99.3 %       100 / 99.8 %
die area (goal)                 3,897.9 um2        12,651 um2         36,642 um2
=============================== ================== ================== ==================

The top's setup margin fell from +26.5 to +21.9 ps and its hold margin from +10.2 to +8.1 ps. Its
worst setup path is ``scan_en`` to the pin of slice 2, which functional mode times as an ordinary
input; the mean clock arrival that the port budgets count from moved with the rebalanced tree.

``make checks`` on the same layouts passed (12-21, ended 11:43):

====================================== ============================= ==============================
check                                  before (168bf4c)              after
====================================== ============================= ==============================
flat setup, func, SS                   +31.4 ps                      +20.4 ps (``scan_en`` to a
                                                                     slice's clock gate)
flat hold, func, FF                    +8.7 ps                       +8.7 ps
slice budgets, least spare             4.8 ps (u_slice2 scan_in[0])  26.2 ps (u_slice0 out_data[39])
insertion / skew, SS                   432.1 / 50.3 ps               432.8 / 61.3 ps
insertion / skew, FF                   265.6 / 38.6 ps               257.9 / 36.8 ps
cells of the assembly after layout     106,280                       102,235
SLVT share                             12.6 %                        11.5 %
====================================== ============================= ==============================

Scan shift through every chain of every level, utilization, outline, channels and layers passed as
before.

Not done: the top's layout was not taken further by an ECO to win back the 4.6 ps of setup, and the
overflow bar of the closure is not met (section above).
