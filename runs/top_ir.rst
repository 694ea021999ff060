The top's IR drop
=================

The top's whole run of 12-21 02:39 (layouts of commit 51e524a) failed only the static IR drop: VDD
4.04 % at the memory port and VSS 3.33 % at the north-east corner, against the top's 2 %. Flow
commit 168bf4c has two fixes, one for each rail.

Memory port, VDD
----------------

The analysis feeds the top over its M9 pins and draws each partition's current at three points of
each of its M6 supply straps: both ends and the middle. We split the drop by segment (current times
resistance, from the analysis's own network). Of the 28.3 mV, 21 to 25 mV fell along the memory
port's M6 straps (0.288 um wide, 1.3 ohm per um) between those points and the nearest M7 strap of
the top, up to 10.7 um away::

    24.0 mV  I=2.53 mA R=9.495  M6 116.032 -> 123.228 (y 57.057)
    21.0 mV  I=4.41 mA R=4.755  M6 123.228 -> 126.832 (y 57.057)
    25.3 mV  I=1.78 mA R=14.176 M6 224.032 -> 234.776 (y 57.057)

The M7 straps over the memory port were meant to stand at half the pitch. The macro grid's own
straps (offset by half a pitch) had replaced the core grid's over the memory port instead of joining
them, so they stood every 10.8 um as everywhere else, only shifted. We tried the pitch and offset of
those straps on copies of the routed database, with the grid rebuilt and OpenROAD's
analyze_power_grid fed over the M9 pins as sign-off does, at the last whole run's powers:

============================================================= ==========
M7 pairs over the memory port                                 VDD drop
============================================================= ==========
every 10.8 um (as built)                                      4.04 %
every 5.4 um, first pair 1.0 um inside its west edge          2.03 %
every 5.4 um, first pair 0.3 um inside its west edge          1.49 %
every 4.32 um, first pair 0.3 um inside                       1.51 %
every 2.7 um, first pair 0.3 um inside                        0.87 %
============================================================= ==========

With the first pair 0.3 um inside, the last pair also stands 0.3 um inside the east edge, so no end
of an M6 strap is more than 1.5 um from an M7 strap of its net, and the middle at most 2.9 um. We took 5.4 um, which the specification
already named, and kept M7 over the memory port three quarters free for signals.

VSS at the north-east corner
----------------------------

The worst VSS node was the rail on the north die edge (y = 156.06 um) at its east end. That rail had
M2-to-M7 via stacks only in the control column and the channels: over the slices the port pins
(M5, 0.084 um deep on the edge) blocked every stack, so the rail fed the corner over 50 um of M1 and
M2. The rail on the south edge lost the same stacks under the L2 pins (31 left where the next rail
has 113). The core now stops one row (0.27 um) short of both edges. The outermost rails then lie
0.19 um inside the pins and keep their stacks, and the edge strips keep five rows clear of the
partitions' halos. Cells fill about 30 % of the north strip's rows and 27 % of the south strip's
in the new layout.

Results
-------

The layout of commit 168bf4c routed with no violation (global route overflow 699, was 585, from the
denser M7). Both partitions' layouts came out identical to those of commit 51e524a. An analysis of
the new routed top at the last whole run's powers gave VDD 1.52 % and VSS 0.79 %.

The partitions' layouts were rebuilt with the top's, since the floorplan script is shared. They came
out the same, but KLayout had written new dates into their GDS files, so no run of their own matched
them any more. The top then counts their power as zero: a run of the ir check alone read 0.69 % and
0.55 %, and the top's whole run (ended 04:09) passed ir on 6.5 mW and failed levels on both
partitions. We did not take those figures. Commit 6555870 fixes every date in the streamed GDS, so
that an unchanged layout streams to the same file, and the three whole runs were repeated in order.

The whole runs on the GDS of commit 6555870, one at a time: lane_slice SIGNOFF PASS (ended 04:24)
and memory_port SIGNOFF PASS (04:46), both with the same figures as before, then the top SIGNOFF PASS
(05:23), 29 checks::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
            pass drop/VDD: 1.5237 % (at most 2), 10.7 mV at u_memory_port (123.228, 30.477)
            pass drop/VSS: 0.79129 % (at most 2), 5.54 mV at u_memory_port (123.228, 30.449)
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    SIGNOFF PASS segment_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================== ========================= ========================= ======
top figure          layouts of 51e524a        layouts of 168bf4c        limit
=================== ========================= ========================= ======
VDD drop            4.04 % (28.3 mV)          1.52 % (10.7 mV)          2 %
VSS drop            3.33 % (23.3 mV)          0.79 % (5.5 mV)           2 %
setup WNS, SS       +18.4 ps                  +26.5 ps                  0
hold WNS, FF        +9.4 ps                   +10.2 ps                  0
power, workload     172.9 mW                  172.8 mW
global route        585 overflow              699 overflow
router violations   0                         0
=================== ========================= ========================= ======

The project's own checks on the new layout (``make checks``, ended 03:35) all pass: flat timing in
function mode +31.4 ps setup and +22.9 ps hold at SS, +186.7 ps and +8.7 ps at FF; insertion 432.1 ps
and skew 50.3 ps over both clocks at SS (265.6 ps and 38.6 ps at FF); the slice budgets' least spare
4.8 ps (u_slice2 scan_in[0], was 5.9 ps); SLVT 12.6 % of 106,280 cells.

VDD keeps 0.48 % of margin, at the memory port's centre. A pitch of 2.7 um there would give about
0.9 %, at twice the M7 used over the memory port.

Clean rebuild
-------------

``make signoff`` on a fresh clone of commit c023b14, with an empty build folder, took 89 minutes
and ended with every check passing: synthesis and the layouts of all three levels, then lane_slice
(ended 05:39), memory_port (06:00) and the top (06:38) SIGNOFF PASS, each with its record check
passing against ``runs/signoff.csv``, then the project's own checks with the same figures as above.
Its three GDS files are byte for byte those of the runs above.

A second clean run, on a fresh clone of commit 1d277c9, added the top's own views and the hand-off
package. It took 106 minutes and gave the same three SIGNOFF PASS verdicts (lane_slice ended 07:40,
memory_port 08:09, the top 08:50; the top counts 30 checks, 4 not applicable), the same own-check
figures and the same GDS, and ``make handoff`` then wrote ``build/handoff`` from commit 1d277c9 with
no uncommitted change::

    SIGNOFF PASS segment_lsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff: 49 files and MANIFEST in build/handoff, from 1d277c9
