Stevensite-LSU integration notes
================================

The unit is delivered as one hard block, ``segment_lsu``, with the memory port and the four lane slices
already assembled inside it. The block is release 2.1: release 2.0 with CTRL bit 2 (SERIAL), a mode
that takes one micro-op at a time, added as a metal-only change of the top from its spare cells.
Release 2.0 carries release 1.1's function (saturating, writable stall counters) as the RTL of
record, with every level implemented anew with spare cells, and the same outline, pins and pin order
as releases 1.0 and 1.1. Release 2.1 keeps release 2.0's base layers at every level and its metal at
the partitions, so only the top's metal and via masks differ. These notes say what the
core's integration receives, how the block is placed, clocked, reset, powered and tested, and what
the timing views assume. The ports and registers are specified in the interface specification, and
the budgets behind the port timing in the partition port budgets note.

Hand-off package
----------------

``make signoff`` builds every level from a clean checkout, runs the sign-off command on each partition
and on the top and the project's own checks, and ends with ``make handoff``, which collects the results
in ``build/handoff``.
The package is made only if the sign-off run of each level read the GDS that is handed off, and if the
flat timing reports are younger than the final netlists. Its ``MANIFEST`` names the source commit, each
level's sign-off verdict and the SHA-256 of every file.

=============== ==========================================================================================
folder          contents
=============== ==========================================================================================
gds/            ``segment_lsu.gds``, the assembled layout with both partitions' layouts merged in, and
                each partition's own GDS
lef/            abstracts of the top and of both partitions
lib/            timing views of each level at SS, TT and FF, each written in a session of its own from the
                constraints without their driving cell
netlist/        final netlists of each level, with scan chains, clock trees and repair buffers
spef/           parasitics of each level's routed layout, extracted by the flow at the slow corner
sdc/            constraints of each level in the func and shift modes
pins/           pin order of each level (edge, order along the edge, layer, centre)
budgets/        the partition port budgets note
flat_timing/    setup and hold reports of the flat assembly in both modes at SS and FF, the clock
                arrivals, and the slice-budget check at all four slice placements
ir/             voltage maps of both rails at every level and a summary of the sign-off drop figures
spares/         the spare cells of each level: name, kind, group, cell, place (um, lower-left corner,
                in the level's own coordinates) and orientation
=============== ==========================================================================================

Placement and pins
------------------

The block is 234.792 x 156.060 um and is placed in R0, since its pin edges follow the data flow. The
abstract blocks every layer from M1 to M9 over the whole outline, so the core routes around it.

=========== ======= ===================================================================================
edge        layer   pins
=========== ======= ===================================================================================
west        M4      micro-op issue and completion, AXI4-Lite, resets, ``scan_en`` and the scan ports
                    (257 pins)
north       M5      register-file write and read ports, lanes 0 to 3 from west to east (1,104 pins)
south       M5      ``clk`` and ``axi_aclk`` at the south-west corner, then the L2 read and request ports
                    (1,137 pins)
east        none
=========== ======= ===================================================================================

Clocks
------

``clk`` enters at 3.900 um and ``axi_aclk`` at 7.788 um from the south-west corner, both on M5 on the
south edge. ``axi_aclk`` must be the core's divide-by-two of ``clk`` with rising edges aligned, because
the crossings between the two clocks are timed as synchronous paths and have no synchronizer. The
constraints create both clocks at their pins with coincident edges. Registers on one clock feed
registers on the other in both directions, for example the read-limit register of ``u_config`` into
the memory port, SERIAL into the intake's ``uop_issue_ready``, and the counters and STATUS into
``u_config``'s read data. Their least slack in the flat timing of release 2.1's layouts (run record
*Port budgets and CI*) is:

=====================  ============  ============  ============  ============
paths                  setup at SS   setup at FF   hold at SS    hold at FF
=====================  ============  ============  ============  ============
``clk`` to             +588.5 ps     +804.4 ps     +80.6 ps      +40.0 ps
``axi_aclk``
``axi_aclk`` to        +81.6 ps      +595.5 ps     +114.9 ps     +41.9 ps
``clk``
=====================  ============  ============  ============  ============

A later ``axi_aclk`` takes from the hold of the first row and from the setup of the second, and an
earlier one the reverse. The rising edge of ``axi_aclk`` at its pin may therefore lag that of ``clk``
by at most 40 ps and lead it by at most 41 ps. Both bounds are hold at FF: a counter bit into
``u_config``'s read data, and the read limit into the memory port's request engine.

The clock trees inside the block give an insertion delay of 452.4 ps at SS and 267.4 ps at FF from the
clock pins to the registers, with 59.3 ps and 41.8 ps of skew over both clocks (flat timing of release
2.0's release run, commit 2474b6e). The core's spine should deliver ``clk`` early by that delay, so that the registers
line up with those of the core's other units. The timing views count from the clock pins, so their
arcs include the insertion delay. The port budgets of the specification count from the mean clock
arrival at the registers, as the constraints do.

Resets and neighbours
---------------------

``rst_n`` (``clk``) and ``axi_aresetn`` (``axi_aclk``) are synchronous and active low, and each is
registered at the boundary. ``rst_n`` must be held low for at least four ``clk`` cycles and
``axi_aresetn`` for at least two ``axi_aclk`` cycles. ``rst_n`` is also the reset of the L2 slice's,
the register file's and the micro-op issuer's ports towards this unit, and the interface specification
(Resets) states what each of them must do while it is asserted. The L2 slice's credits start at zero,
and the unit hands out its own only after its reset has ended.

Port timing
-----------

The constraints drive every input with a BUFx4_ASAP7_75t_R and load every output with 4 fF. Inputs and
outputs are held to the specification's budgets (L2 read 580 ps, L2 request 530 ps, register-file
ports 430 ps, micro-op ports 480 ps and AXI4-Lite 750 ps). The timing views have no combinational arc
from an input to an output. They leave the driving cell out, so the core's own driver is not counted
twice. The area they give is that of the standard cells of every level, spares included and the
SRAM macros aside, and the abstract gives the outline.

Power
-----

VDD and VSS are pins on M9: 22 straps of each, 1.6 um wide, every 10.8 um over the full height. The
core's grid must land on every strap. The sign-off analysis takes every M9 strap as an ideal supply,
and a block fed from fewer points will drop more than it shows.

=========================== ===================== ============================ =============
level                       limit                 static drop (VDD, VSS)       run
=========================== ===================== ============================ =============
top grid                    2 %                   1.53 %, 0.80 %               12-22 01:59
memory port                 1 %                   0.79 %, 0.81 %               12-22 01:22
lane slice                  1 %                   0.80 %, 0.74 %               12-22 00:58
=========================== ===================== ============================ =============

The runs are those of release 2.0's release run (commit 2474b6e, run record *Release 2.0*); release
2.1's run of the ECO'd top gave the same top figures. The drop
rests on the workload run's power (172.6 mW at TT, at the 937.5 MHz clock) with every SRAM macro
counted at 4 mW. The SRAM macros have a typical model only, so these figures are estimates.

Scan and test
-------------

In the shift mode both clocks run at 100 MHz with ``scan_en`` at 1, and ``scan_en`` is the test enable
of every clock gate. The twelve chains each have their own top-level ports on the west edge. Their
numbering is given in the specification (Modes and scan).

============================== =============== ==========
chains                         domain          flops
============================== =============== ==========
``scan_in[7:0]``, slices       ``clk``         2,148 each
``scan_in[9:8]``, memory port  ``clk``         3,862 each
``scan_in[10]``, top           ``clk``         4,735
``scan_in[11]``, configuration ``axi_aclk``    109 (108 in release 2.0)
============================== =============== ==========

The scan flops feed the chain from their inverted output. In release 2.0 every chain passes an even
number of inverting stages, so the shifted data leaves it as it went in. Release 2.1's serial flop
joins ``scan_in[11]`` from its inverted output too, so that chain now passes 111 inverting stages and
its data leaves inverted; test patterns for it must be generated from the ECO'd netlist. The project's scan shift simulation of
the final netlists counts these stages and checks every bit at the end of each chain.

Spare cells
-----------

Every level carries groups of spare cells for a later change of the metal and via layers alone. Each
group holds 17 cells: two inverters (INVx2, INVx4), two buffers (BUFx2, BUFx4), NAND2, NOR2, AND2,
OR2, AOI22, OAI22, XOR2 and XNOR2 (LVT), two SDFHx1 scan flops (RVT, the levels' own register), a
free tie-high and a free tie-low cell, and the tie-low cell that holds the group's inputs. The kit
has no mux cell, so a 2:1 mux is made of an AOI22 and an inverter. The groups stand on a grid over each level's
logic, so every standard cell lies within 25 um (Manhattan) of one, the top's port buffers in its
edge rows aside (*Stevensite-LSU specification*, section *Spare cells*).

=============== ====== ==================== ======= ============ ===================== ==========
level           groups spares               share   worst reach  flops, two-input      cell area
                                                                 gates, AOI22 and
                                                                 OAI22
=============== ====== ==================== ======= ============ ===================== ==========
lane_slice      12     204 in each slice    1.84 %  17.7 um      24, 72, 24            26.1 um2
memory_port     34     578                  1.77 %  15.8 um      68, 204, 68           73.9 um2
segment_lsu     24     408                  1.72 %  16.4 um      48, 144, 48           52.1 um2
=============== ====== ==================== ======= ============ ===================== ==========

The share is of the level's standard cells with the spares, fill and tap cells aside, and the worst
reach is the farthest standard cell from its nearest group, from the spare check of the release run.
The assembly carries 1,802 spares in 106 groups (each slice counted four times), among them 212
flops, 636 two-input gates and 212 AOI22 and OAI22 cells.

A metal-only change uses them as follows:

- Take the spares of the group nearest the logic to be changed, from ``spares/<level>.tsv`` of the
  package. A cell's inputs leave the group's net ``spare_<level>_g<NN>_low`` and join the change's
  nets, and its output drives the new loads. Every change stays on M1 to M6 in a partition and M1 to
  M7 at the top, with the base layers kept.
- A spare flop joins a leaf of its clock tree by its ``CLK`` pin, and its ``SE`` pin goes on the
  level's scan enable or stays tied low. A flop left off the chains keeps its ``SI`` tied, and the
  shift patterns then do not cover it.
- A gate that the change frees has its inputs tied to the group's spare tie cells or to the tie
  net of the nearest group, and its output left open.
- The change is judged by the sign-off command's ``[frozen]`` check with ``base_layers`` kept, on
  the level's routed database as the start. The spare cells are already in the start, so the check
  needs no exception for a used gate. A spare flop put on a clock tree is a new sink, and the
  ``clock_tree`` item needs it listed as an exception.

Release 2.1 used ten spares of the top's groups g02, g03 and g04 in the control column (run record
*Release 2.1*): four in g02 (INVx2, OAI22, INVx4, OR2), four in g03 (one SDFHx1, INVx4, AOI22, AND2)
and two in g04 (AND2, OR2). The top's spare list in the package marks them in its ``use`` column.
The top has 374 spares left (tie cells aside), 47 flops among them. Of the 16 cells of a group that
a change can use, g02 and g03 keep 12 each (g03 one flop) and g04 keeps 14, and the 21 other groups
are complete. The partitions' spares are all free.

Open points
-----------

The README lists what is still open. For the integration the one that matters is the overflow left
at the end of the top's global routing (535 tracks in the band, against the adjusted capacity). The
block's detailed routing is clean, so it does not reach the core, but a metal-only change inside the
band has little room, and the band's spare groups should be used for changes of the band's own
logic only. Release 2.1's change stayed in the control column for that reason. The least setup
margin at sign-off is 13.5 ps, in the memory port, the least in flat timing 19.2 ps (38.7 ps on
functional paths, the scan inputs aside), and the least slice-budget spare 13.3 ps, all at SS. The
memory port's hold budgets are looser than the assembly gives on its L2 and band inputs (partition port
budgets note, *Hold*), so for hold at those pins the package's flat timing is the reference. The
stall counters saturate and can be written since release 1.1, and CTRL bit 2 exists since release
2.1, so software that uses either must know which release it runs on.
