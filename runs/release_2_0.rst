Release 2.0: release 1.1's function as the RTL of record, with spare cells at every level
==========================================================================================

Release 1.1 made the stall counters saturate and accept writes by byte lanes, as a functional ECO
on release 1.0's routed top. Its function lived as a patch over release 1.0's RTL, and no level held a
spare cell, so the block could take no metal-only change after tape-out. Release 2.0 is the
full-layer respin that follows: the two patches of ``eco/`` are folded into rtl/ and tb/, every level
is implemented anew with groups of spare cells placed FIXED before the timing-driven stages, and the
whole is signed off again. The outline, pins and pin order of every level are release 1.0's.

What changed
------------

- rtl/ equals release 1.1's patched copy, which the lock now holds. tb/ is release 1.1's patched
  bench with new counter checks (section *Tests*). The ECO build of release 1.1 (``eco/``, its make
  include, configuration and design description) left the default build. The chain read-out and
  the writer of the ``[frozen]`` except list stay in ``flow/`` for the next ECO.
- Spare cells at every level (section *Spare cells*), placed by ``flow/spares.tcl`` from the plans
  in ``flow/spares/`` at the start of global placement. Scan stitching, the chain read-out and the
  scan checks leave the spare flops out, and the flat timing counts them apart.
- The top's clock tree and hold repair, changed to keep the band's hold cells down (section *Global
  route of the top*): the partitions' clock pins are aligned to the top's registers on the global
  routes, the tree's leaves hold 32 registers, the net behind the ``scan_en`` port buffer takes no
  hold cell, and the routed top is padded to 10 ps of hold.
- The interface's counting delay of STALL_L2_REQ and STALL_RF_WR (section *What failed on the way*).

Spare cells
-----------

Each group holds 17 cells (*Stevensite-LSU specification*, section *Spare cells*), so a level has as
many of each kind as it has groups, and twice as many flops. The figures come from the spare check
(``make spare-check``) of the release run.

=============== ====== ====== ================ =========== ======== ==========
level           groups spares each kind, flops worst reach share    cell area
=============== ====== ====== ================ =========== ======== ==========
lane_slice      12     204    12, 24           17.7 um     1.84 %   26.1 um2
memory_port     34     578    34, 68           15.8 um     1.77 %   73.9 um2
segment_lsu     24     408    24, 48           16.4 um     1.72 %   52.1 um2
=============== ====== ====== ================ =========== ======== ==========

The worst reach is the Manhattan distance from a standard cell's centre to the box of the nearest
group's cells; the plan allowed 25 um and expected at most 17.5 um. At the top, the port buffers in
the two edge rows are left out, as the specification says. Every spare input is on its group's tie
net, every output but the tie cell's is open, every spare is FIXED, and no spare flop is on a chain
or a clock tree.

Each level's sign-off configuration needs no entry for the spares: the structure check finds the
tied inputs and open outputs normal (the first run, whose spare flops had their clock pins left
open by mistake, failed it with ``undriven: 24 undriven nets and pins``), the equivalence checks
leave the unloaded cells out, and the electrical check passes the tie nets at their fanout of 32.
Each configuration says so in a comment.

Global route of the top
-----------------------

The top's global route ended release 1.0 with 348 tracks of overflow, all in the band under slices 1
and 2, against the capacity that the flow's layer adjustments leave. The first layout of release 2.0,
with the spares in, ended with 657 tracks on 635 gcell edges, again all in the band (y = 59 to 71 um,
x = 75 to 175 um), and no edge short of real tracks. The congestion map's crowded edges carry the
exchange's own nets as before; only one of them carries a spare group's tie net.

The overflow follows the hold cells in the band, which are about half of release 1.0's remaining
overflow (run record *Closure*). Release 2.0's first layout put 1,417 hold cells in the band against
release 1.0's 886. Before the global route's hold repair, the slices' and the memory port's clock pins
stood 5 to 13 ps ahead of the mean of the top's registers at FF (``u_slice2/clk`` the earliest), so
each slice output captured in the band was short of hold, and the scan links between neighbouring
band registers on different clock leaves were short by the skew between the leaves.

Each attempt was judged at the end of the top's global route, on the partitions of this release:

========================================================== ======== =========== ============ ================
attempt                                                    overflow hold cells  WNS / hold   result
                                                                    (tree, GR)  at GR (ps)
========================================================== ======== =========== ============ ================
first layout with spares (flow of commit 4cc24fc)          657      609, 1,289  -5.4 / +8.7  reference
the same without spares (diagnostic)                       592      587, 1,268  +1.4 / +2.0  spares cost
                                                                                             about 65
release 1.0's partition views, new top RTL, no spares      1,146    384, 2,396  -82.0 / +8.3 diagnostic
release 1.0's top RTL, new partition views, no spares      1,121    769, 1,689  -4.2 / +8.2  diagnostic
placement density 0.75                                     1,461    354, 2,857  -87.3 / +6.4 rejected
partition clock pins aligned to the registers' mean        546      609, 1,158  +10.3 / +4.6 adopted
the alignment, no spares (diagnostic)                      510      587, 1,115  +11.5 / +4.9 spares cost
                                                                                             about 36
the alignment with density 0.75                            693      354, 1,355  +15.4 / +5.7 rejected
the alignment, hold repair without the shortest delay cell 604      611, 1,314  -15.1 / +7.0 rejected
the alignment, clock leaves of 32 registers                501      398, 1,221  +10.9 / +6.7 adopted, then
                                                                                             flat setup +3.1
                                                                                             ps
the same, 6 ps of hold margin at global route              445      398, 1,067  +17.1 / +4.6 not taken: gives
                                                                                             hold away
the same, no hold cell behind the scan_en port buffer      535      416, 1,232  -5.2 / +6.0  adopted
========================================================== ======== =========== ============ ================

The two diagnostics with one input of release 1.0 each came out far worse than either release, which
shows how much the figure moves with small changes of its inputs: release 1.0's 348 was the best of
twelve attempts in its own closure.

Two changes were adopted, both in the top's clock tree. On the global routes, each partition clock
pin more than 5 ps ahead of the top registers' mean at FF gets a delay buffer in front of it, which
took all five pins to within 6 ps after the mean and cut the band's hold cells to 1,260. Clock leaves
of 32 registers instead of 24 leave fewer scan links and band paths that cross from one leaf to the
next, and cut the tree's own hold repair from 609 to 398 cells. With both, the global route ended
with 501 tracks.

That layout's flat setup at SS fell to +3.1 ps, on ``scan_en`` to a clock gate of ``u_slice0``: the
tree's hold repair had put a 53 ps delay cell on the net behind the ``scan_en`` port buffer, which
serves both the column's scan enables, which need hold delay against their input delay of 0, and the
slices' clock gates, whose setup is tight in flat timing. Hold repair now leaves that net alone, and
the routed top is padded to 10 ps of hold, where 5 ps left it at +5.0 ps; that padding took 888 delay
cells after routing, and detailed routing still ended clean. The global route of this final
flow ends with 535 tracks on 519 edges.

The bar of at most 348 tracks is not met. Detailed routing ends with no violation and no antenna
violation, and no gcell edge is short of real tracks. What limits it is the same as in release 1.0:
the band's own wiring fills it to about the adjusted capacity, and every hold cell that the band's
registers need adds to it. The next step would take the band registers' scan links off neighbouring
leaves (a scan order that follows the clock leaves, after the tree) or widen the band, which the
specification's channel limit of 12 um does not allow.

What failed on the way
----------------------

- The first layouts of the partitions, at 21:54 and 21:57, left every spare flop's clock pin open,
  because the placement script tied only pins of signal type and ``CLK`` is a clock pin. The spare
  check, then under way, failed them with ``0 of 68 spare clock pins on their tie nets``, and the
  sign-off's structure check of the lane slice with ``undriven: 24 undriven nets and pins``. The
  script now ties clock pins too, and the structure check passes with no entry.
- A trial of the top began in a scratch build folder that linked to the working build's partitions
  and had no content stamps of its own, so make started to rebuild the lane slice inside the working
  build, without spares, before it was stopped. The lane slice was built again from its sources and
  its GDS came out byte for byte as before (``e21a30d1...``), and the memory port's too
  (``f87a51b3...``) when a change of the shared stage scripts rebuilt both.
- The new edge checks of STALL_L2_REQ and STALL_RF_WR failed on the RTL, with 16 errors in
  ``l2_pressure,partition_counter_edges``: ``STALL_L2_REQ reads 9d5d3740, read at cycle 4497, expected
  9d5d3741``. The interface said that every counter counts a stall at k + 1, but the memory port and
  the lane slices register these two events at their outputs, so they count at k + 2. The RTL is the
  release's and was not changed. The interface now gives each counter's delay, the bench expects
  k + 2 for the two, passes on the RTL and fails on a copy that counts them one edge earlier.
- The flat timing's clock item failed with ``29751 of 29963 flops reached by a clock``: the 212
  spare flops, whose clock pins are tied low. They are now counted apart on that line.
- The top's global route does not meet the bar of 348 tracks (section *Global route of the top*).
  Four of the attempts there were rejected, and two were adopted.
- The first top with the adopted clock tree (leaves of 32) had a flat setup of +3.1 ps
  (section *Global route of the top*), which the scan_en change brought back to +19.4 ps.

Tests
-----

The bench keeps every run, assertion and check of release 1.1's patched bench and gains three kinds
of stall-counter check, written from the interface (*Stevensite-LSU interface*, section *Stall
counters*) apart from the RTL's design. The bench computes each expected value edge by
edge from the stalls that it logs at the ports.

============================================ ===============================================================
run (``+test=``)                             new checks
============================================ ===============================================================
``counters,counter_writes,counter_edges``    (a) one-cycle stalls at the write and read edges of STALL_ISSUE,
                                             STALL_DONE, STALL_FILL and STALL_RF_RD; (b) each strobe bit
                                             alone written under a running stall of these four; (c) partial
                                             writes around ``rst_n`` alone and ``axi_aresetn`` alone, with
                                             a write and a read in the first cycle after each reset
``l2_pressure,partition_counter_edges``      (a) and (b) for STALL_L2_REQ and STALL_RF_WR
============================================ ===============================================================

Each new check was seen to fail on scratch copies of the RTL, outside the repository, that shift the
counter write, the counter read or one stall event by one clk cycle in either direction. First lines:

The first failing line of each shift, in the order write late, write early, read early, read late,
event late (STALL_ISSUE; the same for STALL_DONE, STALL_FILL and STALL_RF_RD), event early,
STALL_L2_REQ and STALL_RF_WR one edge early, and the reset cases (c) with the write late and the
read early::

    STALL_DONE reads 03469a41, read at cycle 2235, expected 9d5c3741: 9d5c3782 written over 03469a40
      with strobe 1110 at cycle 2233, one stall in the cycle ending at 2234
    STALL_DONE reads 9d5c3740, read at cycle 2235, expected 9d5c3741 (same write)
    STALL_DONE reads 13579b06, read at cycle 8245, expected 13579bf8: 5a5a5af8 written over 13579b00
      with strobe 0001 at cycle 8243 under a stall up to cycle 8245
    STALL_DONE reads 13679b03, read at cycle 2863, expected 13679b02: 13679b02 written before, one
      stall in the cycle ending at 2864
    STALL_ISSUE reads 9d5b3767, read at cycle 695, expected 9d5b3768
    STALL_ISSUE reads 9d5b3768, read at cycle 971, expected 9d5b3767
    STALL_L2_REQ reads 9d5d3741, read at cycle 4497, expected 9d5d3740: 9d5d3782 written over 04469a40
      with strobe 1110 at cycle 4495, one stall in the cycle ending at 4496
    STALL_DONE reads 6c005a04, read at cycle 9593, expected 9300c303: 93a7c3e5 written over 6c005a02
      with strobe 1010 at cycle 9591, one stall in the cycle ending at 9592, rst_n first low at 9593
    STALL_DONE reads 1e2d3cb4, read at cycle 10047, the first after axi_aresetn, expected 1e2d3cb5

Each line begins with ``BENCH ERROR cycle ... time ...:`` in the bench's log, left out here.

Check (c) uses STALL_DONE only, so it cannot see an event shift of the other counters, and its cases
at the rising ``rst_n`` cannot see any event shift, because no port can stall while the ports leave
reset.

Design review rows 3 and 7 now have sign-off faults of the top:

- ``fill_bound_from_first_line``: an unaligned row whose second line comes late raises its fill one
  cycle late, so the row takes 8 cycles from its later line. ``unaligned`` catches it through the
  fill path's assertion ``a_line_to_fill_ready``.
- ``counters_on_axi_aclk``: the stall counters run on axi_aclk. The counter run catches it:
  ``register 10 reads 000000bc, expected 0000017e``.

The top's faults check passes with 8 of 8, the partitions' with 2 of 2 each (release run). The bench's
simulated time grew from 157 to 173 us over its twelve runs, and the bench check from about 62 s to
between 63 and 78 s.

Release run
-----------

The release run is a clean ``make signoff RELEASE=1`` of commit 2474b6e, in a fresh clone with an empty
build folder, from 12-22 00:42 to 02:10 (88 minutes). It synthesized every level, laid out both
partitions side by side and then the top, ran the whole sign-off of each level under the release
bars, the project's own checks and ``make handoff``, and ended with exit status 0. The three GDS equal
those of the whole runs on the working build byte for byte (``runs/gds.sha256``, release 2.0), and
``make release-gds`` holds a build to them.

::

    signoff run signoff/lane_slice.toml  --release --out build/signoff/lane_slice.full
    PASS  faults       2 of 2 items passed, 87 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lane_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/memory_port.toml  --release --out build/signoff/memory_port.full
    PASS  faults       2 of 2 items passed, 84 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS memory_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/segment_lsu.toml  --release --out build/signoff/segment_lsu.full
    PASS  slack        36 of 36 items passed, 158 s
    PASS  drc          3 of 3 items passed, 2056 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 159 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS segment_lsu: 31 passed; not applicable: frozen, antenna, rebuilt

    PASS flat_timing func slow setup: worst slack 19.4 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat_timing func fast hold: worst slack 6.4 ps, TNS 0.0 ps, 0 failing endpoints
    PASS slice_budgets func slow u_slice1 outputs: 279 ports, worst out_data[15] 186.7 ps inside
      against 200.0 ps allowed (13.3 ps spare)
    PASS targets clock skew slow: 59.3 ps over both clocks
    PASS spares segment_lsu reach: 20411 cells, farthest _28146_ (NOR2xp33_ASAP7_75t_R) at
      (59.616, 98.415) is 16.389 um from g15 (at most 25 um); 2951 cells in the edge rows left out
    PASS spares memory_port share: 578 spares of 32590 standard cells, 1.77 % (1.5 to 3 %)
    cells of the assembly: 100712 as placed with 1802 spares, 98910 without
    handoff: 52 files and MANIFEST in build/handoff, from 2474b6e

``signoff/pending`` is empty, so nothing was open under the release bars. Antenna is not applicable
because the kit has no antenna rules, frozen and rebuilt because the configurations freeze and list
nothing, and levels at a partition because it holds no hardened block. Every item of the own checks
passed: scan shift through all chains of every level (the 212 spare flops off the chains), flat
timing in both modes at both corners, the slice budgets at all four placements, the targets, the
four-state reset checks of the RTL and of the top's netlist, and the spare check of every level. Each
own check also failed on its bad input in ``make checks-cases`` (eleven cases, the two of the spare
check included) on the working build.

Before the release run, the whole runs of the same layouts on the working build gave the same
figures: lane_slice at 22:16, memory_port at 22:49 and the top at 00:40 with ``--record``, which
renewed the top's rows of ``runs/signoff.csv``. CI (``.ci/run`` with an empty HOME, fresh clone of
commit 1d9c2ac) gave 10 passed, 0 failed in 10 minutes 27 seconds.

Release 1.1 against release 2.0
-------------------------------

Both columns are the figures of each release's release run.

=============================== ===================== =====================
figure                          release 1.1           release 2.0
=============================== ===================== =====================
setup at SS, lane_slice         +37.0 ps              +38.1 ps
setup at SS, memory_port        +13.6 ps              +13.5 ps
setup at SS, top                +15.5 ps              +45.0 ps
setup at SS, flat               +8.8 ps               +19.4 ps
hold at FF, lane_slice          +8.4 ps               +8.8 ps
hold at FF, memory_port         +9.3 ps               +5.6 ps
hold at FF, top                 +6.2 ps               +9.0 ps
hold at FF, flat                +6.7 ps               +6.4 ps
least slice-budget spare        26.2 ps               13.3 ps
insertion, SS / FF (flat)       432.8 / 257.9 ps      452.4 / 267.4 ps
skew, SS / FF (flat)            61.3 / 38.1 ps        59.3 / 41.8 ps
IR drop VDD / VSS, lane_slice   0.80 / 0.74 %         0.80 / 0.74 %
IR drop VDD / VSS, memory_port  0.79 / 0.74 %         0.79 / 0.81 %
IR drop VDD / VSS, top          1.52 / 0.79 %         1.53 / 0.80 %
power at TT, top (workload)     172.5 mW              172.6 mW
SLVT share of the assembly      11.7 %                9.5 %
cells of the assembly           103,618               100,712, 98,910
                                                      without spares
cell area, lane_slice           2,273 um2             2,237 um2
cell area, memory_port          5,120 um2             5,149 um2
cell area, top                  3,368 um2             3,428 um2
overflow, top's global route    348 (release 1.0's    535
                                layout)
release run                     110 min               88 min
=============================== ===================== =====================

What was not checked
--------------------

- The spare cells were checked for their place, ties, loads, chains and clocks, and not used: no
  metal-only change was tried on this release, so the reach of a group's buffers and the routing
  room around each group for a later change are untested. That is the next job's.
- The spare flops are off the scan chains, so the scan shift simulation does not cover them, and a
  flop that a later change takes into use stays uncovered unless the change also puts it on a chain.
- The fault of design review row 3 is caught by the RTL's own assertion of the fill path, not by
  the bench's checks of the data: the unaligned run's own latency bound is loose,
  so a simulation without assertions would miss it.
- The bench does not check whether stalls seen at edges f + 1 and f + 2 after ``rst_n`` rises are
  counted; the interface does not say. STALL_FILL and STALL_RF_RD are internal events, and their
  delay from a held line or beat to the wait (two edges) was measured at the ports, not taken from a
  document.
- Gate-level simulation is the sign-off's own (24 items per level) and the zero-delay four-state
  reset run of the top's netlist; no timing simulation was run.
- The overflow's cause was read from the hold cells' counts and places and the crowded edges' nets;
  no scan reordering after the tree was tried.
