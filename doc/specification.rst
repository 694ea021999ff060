Stevensite-LSU specification
============================

Stevensite-LSU is the segment load/store unit of a long-vector application core. It executes
unit-stride segment loads and stores of 2, 4 or 8 fields (nf) with elements of 8, 16, 32 or 64 bits
(EEW), for a vector length of 1,024 bits (VLEN) over a 512-bit datapath. Each of the 32 cores of the
server processor carries one unit. It is built in ASAP7 at 937.5 MHz as a top level, ``segment_lsu``,
with five hardened partitions: one memory port (``u_memory_port``) and four identical lane slices
(``u_slice0`` to ``u_slice3``). About 109,000 cells and 16 SRAM macros are planned.

The ports, the micro-op and completion words, the register map and the outcome of every conflict seen
at the ports are given in the interface specification, *Stevensite-LSU interface*. This document describes
how the unit works inside, its pipelines and fixed latencies, the floorplan, the clocking and the
budgets.

Data flow
---------

A segment of nf fields lies in memory as nf consecutive elements. One instruction moves nf x 1,024
bits, which is R = 2 x nf rows of 512 bits (16 rows for nf = 8, 4 rows for nf = 2). Row k holds bytes
base + 64k to base + 64k + 63 of the access.

Loads
  - The memory port requests the L2 lines that the access touches and aligns them in a byte rotator.
    For an unaligned base the previous line is kept, so each aligned row is formed from two lines.
    Aligned rows are written into the 64-row line buffer.
  - Fill. Each row goes to all four slices, 128 bits each, and is written into that slice's staging
    store.
  - Unzip passes. There are log2(nf) passes. A pass reads rows 2j and 2j+1 of one bank in all four
    slices, puts the even elements of those 1,024 bits into row j and the odd elements into row
    R/2 + j of the other bank. Each slice unzips its own 128 bits into 64 even and 64 odd bits. The
    exchange at the top does the cross-slice part.
  - After the last pass, field f lies in rows 2f and 2f+1. Write-back reads row r in all slices and
    slice l sends its 128 bits to register-file write port l. No crossbar is needed.

Stores
  - Register-file read port l feeds slice l's store-data queue. Beats are written into staging rows
    0 to R-1, in the same layout that a load leaves.
  - log2(nf) zip passes interleave the fields. A zip pass is the inverse of an unzip pass: it reads
    rows j and R/2 + j and writes rows 2j and 2j+1.
  - The rows that hold bytes of the access are read out to the memory port, which rotates them to the
    memory alignment and issues L2 write requests with a 64-bit byte mask.

Why the passes work. Number the elements of the stream 0 to n - 1, with n = nf x VLEN / EEW. An unzip
pass moves element i to position i/2 for even i and n/2 + (i - 1)/2 for odd i, which rotates the bits
of the index right by one. Element i of the stream is element s of field f for i = s x nf + f. After
log2(nf) rotations the field number f has become the top bits of the index, so field f lies in rows
2f and 2f+1 in element order. Zip rotates the index left, so log2(nf) zip passes restore the memory
order.

Partial vector length. A load requests only the lines that its bytes touch. Of its R rows, only the
first N = ceil(B / 64) rows hold bytes of the access, where B = nf x vl x EEW / 8. The sequencer marks
rows N to R-1 as filled without writing them. Their contents, and every byte past the access, end up
only in elements at or above vl, because the element order is kept in each pass. Those bytes are sent
with their strobe bits cleared, so the register file keeps its own values (tail undisturbed).

Throughput
----------

Every slice has one staging read port and one staging write port of 128 bits, so the ports set the
rate. For one instruction a slice does R fill writes, log2(nf) x R pass reads and writes, and R
write-back reads.

== ====== ============= ============= ========
nf rows R reads         writes        interval
== ====== ============= ============= ========
2  4      4 + 4 = 8     4 + 4 = 8     8
4  8      16 + 8 = 24   8 + 16 = 24   24
8  16     48 + 16 = 64  16 + 48 = 64  64
== ====== ============= ============= ========

Both ports must be busy in every cycle at nf = 8 and nf = 2. The staging store holds the temporaries of
two instructions in two slots, and one instruction's write-back reads overlap the next one's fill
writes. A two-field load spans two intervals from its first fill to its last write-back, so the
sequencer keeps three instruction contexts: the next instruction for a slot starts filling as soon as
the rows it needs are free, while the previous one still writes back from the other bank.

Stores are not rate-bound. They use the same ports and slots.

The rates hold while the L2 slice returns lines fast enough. The memory port fetches up to six
micro-ops ahead (see Memory port), which covers an L2 read latency of up to about 30 cycles.

Units
-----

=================== =================== ===================== ==========
level               module              instances             macros
=================== =================== ===================== ==========
top                 segment_lsu         1                     none
partition           memory_port         u_memory_port         8
partition           lane_slice          u_slice0 to u_slice3  2 each
=================== =================== ===================== ==========

The top holds the sequencer (``u_sequencer``, with the stall counters), the exchange
(``u_exchange``), the AXI4-Lite register file (``u_config``), the reset pipeline, and the band's
hold, store and grant registers.

Memories
--------

Every macro is the kit's ``fakeregfile_64x64`` (one read and one write port, 64 words of 64 bits,
8.36 x 28 um, pins on the west edge on M4, one timing view). It sits behind the wrapper
``sram_64x64_1r1w``, and the project supplies its own simulation model with the LEF's pins. Read
data is valid 218 ps after the read clock edge.

Staging store
  A slice's two macros form one 64-row by 128-bit store (low and high 64 bits at the same address).
  Rows 0 to 31 belong to slot 0 and rows 32 to 63 to slot 1. Each slot has two banks of 16 rows, which
  the passes use in turn: row address = 32 x slot + 16 x bank + row.

Line buffer
  Macro m holds bits 64m to 64m + 63 of each of the 64 rows, so one row is one address across all
  eight macros. Rows are written and read in order, as a ring.

A read and a write of the same row in one cycle never happen, because the scoreboard forbids them, so
the macros' read-during-write behaviour is not relied on.

Pipelines and fixed latencies
-----------------------------

G (or D) is the clock edge at which the sequencer's grant registers capture a decision. Grant
registers are duplicated: one copy feeds the issue loop, and one copy for each slice and one for the
memory port cross the band, so the loop never carries the fan-out. Every macro input is driven by a
register inside its own partition.

============== ======================================================== ===============
operation      stages                                                   bound
============== ======================================================== ===============
fill           L2 input register E0, rotator E1 and E2, line-buffer     at most 8
               write E3, line-buffer read E4, memory-port output
               register E5, slice write register E6, staging write E7
unzip pass     staging read E0, slice output register E1, exchange      at most 5
               hold register E2, slice write register, staging write.
               Row 2j+1 is written at E3 (evens) and E4 (odds). Row 2j,
               which waits for its partner, is written at E4 and E5
write-back     staging read E0, slice output register E1, write-back     none stated
               queue E2, register-file port
issue          busy check of the 32 rows of one slot and the port       one cycle
               grant, into grant registers
============== ======================================================== ===============

For an unaligned base, E0 of the fill is the arrival of the later of the two lines that form a row.
Without contention the fill takes 7 cycles. The memory port raises ``fill_ready`` at E1 for a row
whose line-buffer write is at E3, and the sequencer may decide the fill in that cycle (D = E2). The
memory port's line-buffer read-address register then captures at D + 1, the read is at D + 2 (E4)
and ``fill_data`` is registered at D + 3 (E5).

Operations as the sequencer schedules them:

======================== ====================== =====================================
operation                decided at             staging port used
======================== ====================== =====================================
read (pass, write-back,  G                      read at G + 2, output register G + 3
store-out)
fill, store-data write   D                      write at D + 5
pass pair                G                      reads at G + 2 and G + 3, writes at
                                                G + 6 and G + 7
======================== ====================== =====================================

A slice captures a write command and its write data at the same edge X + 1, where X is the edge at
which the band's command register captured the command, and the macro writes at X + 2. The sequencer
keeps a map of future write cycles so that no two writes land at the same edge.

Exchange
--------

The exchange does the cross-slice part of each pass in the band. At most 128 bits cross any vertical
cut between slices in each direction in any cycle, which the band's tracks can carry.

It is built as four band cells (``band_cell``, instance ``u_exchange.g_cell[p].u_cell``), and cell p is
placed below slice p. Cell p holds the hold registers of slice p as a source, the zip registers, the
write-bus mux and the store register of slice p as a destination, and its own copy of the exchange's
control registers, so that no mux select crosses the band. Data moves between cells only on two
trunks, described below.

Unzip. Each slice's output register holds {odds, evens} of its 128 bits after the local unzip. For a
pair decided at G, the output registers hold row 2k in cycle G + 3 and row 2k+1 in cycle G + 4. Below
each source slice s the exchange keeps two hold registers: ``holdA[s]`` (128 bits, row 2k, captured at
G + 4) and ``holdB[s]`` (64 bits, the odd half of row 2k+1, captured at G + 5). The even/odd select is
made below the source slice.

=========== ======================================== ========================================
destination write bus in cycle G + 4 (row k)           write bus in cycle G + 5 (row R/2 + k)
=========== ======================================== ========================================
slice 0     evens of holdA[1], holdA[0]               odds of holdA[1], holdA[0]
slice 1     evens of holdA[3], holdA[2]               odds of holdA[3], holdA[2]
slice 2     evens of out[1], out[0]                   holdB[1], holdB[0]
slice 3     evens of out[3], out[2]                   holdB[3], holdB[2]
=========== ======================================== ========================================

The upper 64 bits of each bus come from the first slice named. Row k is written at G + 6 and row
R/2 + k at G + 7, in all four slices.

Zip. The output registers hold the raw row j (the evens, E) in cycle G + 3 and row R/2 + j (the odds,
O) in cycle G + 4. Below each destination slice d the exchange keeps ``zipE[d]`` (128 bits, captured
at G + 4: the low half from slice d/2 and the high half from slice 2 + d/2, each taking the 64-bit half
d mod 2 of that slice's row) and ``zipH[d]`` (128 bits, captured at G + 5). Z(e, o) interleaves two
64-bit halves at the element width: element 2i is e[i] and element 2i+1 is o[i].

=========== ================================================== ==================================
destination write bus in cycle G + 4 (row 2j)                       write bus in cycle G + 5 (row 2j+1)
=========== ================================================== ==================================
slice d     Z(low half of zipE[d], half d mod 2 of out[d/2])     zipH[d] = Z(high half of zipE[d],
                                                                  half d mod 2 of out[2 + d/2])
=========== ================================================== ==================================

The zip registers sit below the destination because the evens of a source cross the cut one cycle
before its odds. Holding them below the source would send both across the cut in one cycle.

Fill. The write bus of slice d in cycle D + 3 is bits 128d to 128d + 127 of ``fill_data``.

Store rows. For a store-out read decided at G, the band's store register captures the four output
registers at G + 4 (512 bits with ``st_valid``) and the memory port takes the row at G + 5.

Trunks. An east trunk and a west trunk run along the band, with one segment between each pair of
neighbouring cells. A cell either passes a segment on or puts its own data on it, through one 2:1
mux per bit. Unzip rows use the trunks in cycles G + 4 and G + 5, zip rows in cycles G + 3 and G + 4.
Below, XA[s] is the evens of ``holdA[s]`` in G + 4 and its odds in G + 5, and XB[s] is the evens of
out[s] in G + 4 and ``holdB[s]`` in G + 5. In a zip pass, half h of out[s] goes to slice
2(s mod 2) + h.

=========== ===== ================== ================================================
segment     bits  unzip              zip
=========== ===== ================== ================================================
east, 0|1   64    XB[0]              high half of out[0], for slice 1
east, 1|2   128   XB[1], XB[0]       out[1], for slices 2 and 3
east, 2|3   64    XB[2]              high half of out[1], passed on by cell 2
west, 1|0   64    XA[1]              low half of out[2], passed on by cell 1
west, 2|1   128   XA[3], XA[2]       out[2], for slices 0 and 1
west, 3|2   64    XA[3]              low half of out[3], for slice 2
=========== ===== ================== ================================================

In an unzip pass cell 1 passes XB[0] east and cell 2 passes XA[3] west. The longest path runs from
the output register of slice 1 through the trunk muxes of cells 1 and 2 and the element zip and
write-bus mux of cell 3 to the write register of slice 3. It has four mux levels and the wire across
three slice columns. The cut nets are kept in synthesis, because a pass-through mux folded into the
next cell's logic would put both of its inputs on the cut.

The trunks carry one pass at a time. An unzip pair decided at G still uses them in G + 5, when a zip
pair decided at G + 2 would send its evens, and the sequencer holds such a zip pair back by one cycle.

Sequencer
---------

The sequencer accepts micro-ops through a skid buffer, allocates them in order to three instruction
contexts and two slots, and schedules every staging access.

Scoreboard. Each of the 64 staging rows has a busy bit (set when a write is granted, cleared when the
row's last read is granted), a ready bit (set when the write lands, cleared at the read grant) and the
owning context.

- A context's reads go strictly in order: the pairs of pass 1, then those of pass 2 and so on, then the
  write-back or store-out rows.
- A read of row x by context c needs ready[x] and owner[x] = c.
- A write to row x needs busy[x] clear.
- Reservation. A younger context may write a row of bank b of a slot only after the older context in
  that slot has been granted all its writes to bank b. Without this rule a younger load could fill a
  row that the older load must still write in a later pass, and each would wait for the other.
- Fills need a line-buffer row (counted from ``fill_ready`` pulses) and a free write cycle at D + 5.
  Store-data writes need a beat in every lane's store-data queue (counted from ``sq_push`` pulses).
- Write-back reads need a free entry in every lane's write-back queue. The sequencer holds
  QUEUE_DEPTH credits for each lane and gets one back with each ``wb_pop`` pulse.
- Store-out reads need a store credit. The sequencer holds STORE_ROWS credits and gets one back with
  each ``st_credit`` pulse.
- A zip pair is not granted two cycles after an unzip pair, because both would need the exchange's
  trunks in the same cycle (see Exchange). It may be granted one cycle later.
- Write-backs go in micro-op order, rows 0 to R-1, with the four lanes in lock step. Store data is
  taken in the same order.

The issue decision checks the 32 busy bits of one slot and grants the ports in one cycle, into the
grant registers. A read therefore happens two cycles after its grant decision.

Completion. A load completes when all four lanes have handed over its R beats. A store completes when
the memory port reports that its last write request was accepted. Completions leave in micro-op order
on ``uop_done``.

Serial issue (release 2.1). CTRL bit 2 (SERIAL) is a register of u_config on axi_aclk, reset by
``axi_aresetn`` alone. While it is 1, the intake holds ``uop_issue_ready`` at 0 whenever a micro-op is
outstanding or a context is still held, or a micro-op is taken at the edge, so the unit takes one
micro-op at a time. A store holds its context until it has stepped through all 2 x nf staging rows, the
rows without bytes of its access one per cycle without a read. For an eight-field store taken under the
serial rule whose access covers N = 5 rows or fewer, the context can be freed up to 6 - N edges after
its completion is taken. For a store taken before the rule took effect, the interface gives no latest
edge (interface, *Serial issue (release 2.1)*). The sequencer's idle term (the intake, the completion
queue and its port register are empty and no context is held) is the one that feeds STATUS bit 2, taken
one register stage earlier. The bit reaches the intake over the synchronous axi_aclk to clk path, as
the configuration's other bits do. Release 2.1 adds it as a metal-only ECO built from the top's spares
(run record *Release 2.1*). Its RTL is the patch ``eco/serial_issue.rtl.patch`` over release 2.0's,
whose next value of ``uop_issue_ready`` is
``count_next != INTAKE_DEPTH && !(serial && (!unit_idle || accept))``.

Memory port
-----------

The memory port keeps a queue of DESCRIPTORS = 6 descriptors, one for each micro-op that moves data.
The sequencer describes each micro-op to the memory port as soon as it enters the six-entry micro-op
intake, ahead of context allocation, so that lines are fetched while older instructions still hold the
contexts. A two-field load keeps a descriptor for about L + 10 cycles, where L is the L2 read latency,
so six descriptors sustain one two-field load every 8 cycles up to an L2 read latency of about 30
cycles. With three, the rate was 10.3 cycles at a latency of 20.

- Load path. Read requests for exactly the lines that each load touches, in order, with at most
  L2_READ_LIMIT requests outstanding. The L2 slice answers in order and sends a line only while it
  holds a credit. The unit returns one credit for each free line-buffer row.
- Store path. Rows 0 to N-1 of each store arrive from the band into a buffer of STORE_ROWS rows. They
  are rotated to the memory alignment (the previous row is kept for an unaligned base) and sent as
  write requests for exactly the lines that the store touches, with the byte mask set only for bytes
  of the access.
- Ordering. A load's read requests wait behind the write requests of an older store to any line that
  both touch. A load may pass an older store whose lines it does not touch. Stores never pass anything
  older.

Lane slice
----------

A slice holds the staging store (two macros), the command registers, the write register, the local
unzip, the output register, the write-back queue and the store-data queue of QUEUE_DEPTH entries each,
and the register-file port registers. The write register takes either the write bus from the band or
the head of the store-data queue, through one 2:1 mux. The output register drives the band. Every
partition output comes from a register, a partition input reaches a register through at most one 2:1
mux, and the valid/ready ports use a registered ready with a skid buffer.

Clocks
------

======== ========= ======================= =================================================
clock    port      frequency               use
======== ========= ======================= =================================================
clk      clk       937.5 MHz (1.06667 ns)  core clock, every partition and the top
axi_aclk axi_aclk  468.75 MHz (2.13334 ns) the core's divide-by-two of clk, phase aligned,
                                           drives u_config only
======== ========= ======================= =================================================

The two clocks are related, so paths between them are ordinary timed paths with no synchronizer. The
stall counters count on clk, where the events are, so a one-cycle stall is never missed, and
``u_config`` reads them over the synchronous path. Both trees are built to one latency target and held
to one skew window, so the crossings close for hold at the fast corner.

Clock tree. The clocks enter at the south-west corner. The top's trunk runs up the control column to
the band, along the band to its centre, and splits, balanced, to the clock pins of the four slices
(centre of their south edges), the memory port (centre of its north edge) and the top's own leaves.
Each partition's tree is built to a target latency, and the top delays the nearer pins so that every
flop, partitions included, lies within 100 ps of skew and at most 595 ps of insertion delay. axi_aclk
gets its own tree to the same latency target. At the slow corner we estimate 250 to 300 ps from the
corner to the farthest slice pin and 200 ps inside a partition, so about 500 ps, which leaves under
100 ps of margin. The trunk uses wide, double-spaced wires on the upper layers. On the global routes
the top's deep register branches gain more delay than the short branches to the partitions' clock
pins, so each partition pin that ends more than 5 ps ahead of the mean of the top's registers at the
fast corner gets a delay buffer in front of it. Otherwise every slice output captured in the band
needs hold cells in the band, where routing is tightest.

Resets
------

Each domain has its own synchronous active-low reset. ``rst_n`` is registered at the top's boundary
and pipelined to every partition. ``axi_aresetn`` is registered at the boundary of ``u_config``. Inside
each unit the reset input (the early reset) is registered once more, and that copy resets the logic.

- Every ready, credit and valid register is held clear while either the early reset or the logic's
  reset is asserted. It therefore falls a cycle before the logic behind it enters reset and rises only
  after that logic has left it, so no port accepts a transfer while the logic behind it is in reset.
- A clock gate's enable is forced on while its domain is in reset, so gated registers take the
  synchronous reset.

A reset of the clk domain alone (``rst_n``) returns the sequencer, the exchange, the slices, the memory
port and the stall counters to their reset state. Instructions in flight are dropped. The L2 slice, the
register file and the micro-op issuer take ``rst_n`` as the reset of their ports to this unit, as the
interface specification states. ``u_config`` keeps its registers.

A reset of the axi_aclk domain alone (``axi_aresetn``) returns the configuration registers to their
reset values and the AXI channels to idle. The clk domain goes on. A new L2_READ_LIMIT takes effect for
requests made after it.

The latency of each reset from pin to effect is given in the interface specification.

Modes and scan
--------------

There are two modes. In func both clocks run at speed. In shift both clock ports run at 100 MHz (10 ns)
with ``scan_en`` = 1. Every flop is a scan flop, and clock gates take ``scan_en`` as their test enable.
Chains stay inside one partition and one clock domain. Each partition has two chains with its own
``scan_in`` and ``scan_out`` ports, and the top brings every chain out to its own top-level scan port
on the west edge:

=================== ================ ==================================
top-level bits      chains           domain
=================== ================ ==================================
scan_in[1:0]        u_slice0         clk
scan_in[3:2]        u_slice1         clk
scan_in[5:4]        u_slice2         clk
scan_in[7:6]        u_slice3         clk
scan_in[9:8]        u_memory_port    clk
scan_in[10]         top              clk
scan_in[11]         top (u_config)   axi_aclk
=================== ================ ==================================

``scan_out`` has the same numbering.

Floorplan
---------

::

        north: rf_wr/rf_rd  lane 0      lane 1      lane 2      lane 3
   +---+-----------+-----------+-----------+-----------+
   | c | u_slice0  | u_slice1  | u_slice2  | u_slice3  |   about 57 x 110 um each, 54 %
   | o |   (R0)    |   (R0)    |   (MY)    |   (MY)    |
   | n +-----------+-----------+-----------+-----------+
   | t | band (top): exchange hold registers, store and grant registers | 12 um
   | r +-----------------------------------------------+
   | o |               u_memory_port                   |   about 238 x 45 um, 46 %
   | l |                                               |
   +---+-----------------------------------------------+
   clk and axi_aclk at the south-west corner; west: uop, axi, scan; south: l2_rd, l2_req

- The outline is a rectangle 1.5:1 wide, about 250 x 167 um on these estimates. The exact outline is
  derived at RTL freeze from the synthesized areas and the utilizations (54 % in the slices, 46 % in
  the memory port, counting cells and macros over the partition's core).
- The control column (sequencer, stall counters, AXI4-Lite, micro-op interface), about 12 um wide,
  runs the full height of the west edge, with the west-edge ports and the clock entry at its south
  end.
- The slices are one hardened block placed four times. Slices 2 and 3 are mirrored (MY) so that the
  pins of all four face the centre of the band. Gaps between slices, and the band between the slice
  row and the memory port, are at most 12 um. We plan the band at the full 12 um. Its M4 and M6 carry
  about 437 tracks, of which the exchange takes 256 at the centre, and grants, scan, reset and status
  for the far slices about 50.
- The channels between the slices are 11.88 um wide and have rows for the top's own cells. The band
  and the control column alone came out 83 % full at placement (3,238 um2 of cells in 3,888 um2 of
  rows). The slices are shaped so that the outline stays 1.5:1 with these channels.
- The lane slices route their signals on M1 to M5 and use M6 only for their supply straps, so the top
  runs east-west nets on M6 between those straps over the slice row. Over the memory port the top has
  only M7, which is vertical.
- Rows 2.16 um deep run along the north and south edges, above the slices and below the memory
  port. They hold the buffers of the register-file and L2 ports: each port stands on the die edge
  straight across from its partition pin, with its buffer between them. The outermost row on each
  of these edges is left out (the core stops 0.27 um inside the die), because the port pins on the
  edge would block the via stacks of a rail lying on it.
- The memory port spans the same width as the slice row, and its output pins for slice l lie below
  slice l, so the fill and store buses run straight up. Its eight macros stand in bit order west to
  east, two under each slice column, with their pins facing the rotator and the output registers.
- In each slice the two macros stand in the middle, pins facing a central logic column (the west one
  mirrored). Fill, exchange and grant pins are on the south edge, and register-file pins on the north
  edge.

Layers. Partitions use M1 to M6 (the lane slices M6 for their straps alone), the top M1 to M7, and the
top's power grid M8 and M9. SLVT cells are at most 28 % of all cells.

Outline at RTL freeze. The RTL was frozen at commit 5926ce7. Release 2.0 takes release 1.1's stall
counters into the RTL (commit 9155d94), which changes no port, and keeps this outline. The outline
derived from the synthesized areas at the freeze is:

================== =================== ============================================
item               size (um)           derived from
================== =================== ============================================
die                234.792 x 156.060   1.504:1, 36,642 um2
lane slice         46.872 x 83.160     1,632.5 um2 of cells and two macros at 54 %
memory port        223.128 x 56.700    3,945.3 um2 of cells and eight macros at 46 %
control column     11.664 wide
band, channels     11.880
edge rows          2.160 deep          north and south, for the top's port buffers
================== =================== ============================================

Power
-----

Partitions use M1 rails, M5 straps and M6 straps as block pins. Each partition straps its own macros,
with M5 straps onto their M4 supply stripes, so the macros' current flows through the partition's
grid. The top carries its grid on M8 and M9 (straps every 10.8 um) and drops through M7 to the
partitions' M6 straps and to its own rows. Over the memory port, M7 straps stand twice as close as
elsewhere (5.4 um), with the first and last pair 0.3 um inside its west and east edges. The static
IR-drop limit of 3 % per rail is shared: 2 % for the top's grid and 1 % inside each partition, because
the drops of the two levels add. Every SRAM macro is counted at 4 mW, so the memory port carries 32 mW
of macro current through its own grid, and its drop is the one to watch first.

Spare cells
-----------

Every level carries groups of spare cells, so that a fix after tape-out can be made by a change of the
metal and via layers alone, with the base layers kept. A metal-only change may use only these cells,
and tie cells that it frees.

Each group holds the same 17 cells, named ``spare_<level>_g<NN>_<kind>``:

=============== ========================= ==================================================
kind            cell                      use
=============== ========================= ==================================================
inv_x2, inv_x4  INVx2, INVx4 (LVT)        inversion, or driving a net across the group's
                                          reach
buf_x2, buf_x4  BUFx2, BUFx4 (LVT)        repeating or delaying a net
nand2, nor2     NAND2x1, NOR2x1 (LVT)     two-input gates
and2, or2       AND2x2, OR2x2 (LVT)
aoi22, oai22    AOI22x1, OAI22x1 (LVT)    two-term select (a 2:1 mux with ``inv_x2``, since
                                          the kit has no mux cell)
xor2, xnor2     XOR2x1, XNOR2x1 (LVT)     compare and parity
dff_0, dff_1    SDFHx1 (RVT)              registers, the same scan flop as the levels' own
tiehi, tielo    TIEHIx1, TIELOx1 (RVT)    constants for a change, or for gates it frees
tie             TIELOx1 (RVT)             ties the group's own inputs
=============== ========================= ==================================================

- Every input of a group, the flops' clock, data, scan input and scan enable included, is tied to the
  group's ``tie`` cell by the net ``spare_<level>_g<NN>_low``. Every other output is open. The spare
  flops are therefore off the clock tree and out of the scan chains.
- The cells are placed FIXED and marked do-not-touch at the start of global placement, in two rows of
  about 4.2 um at the group's place. No repair, tree build or legalization moves, sizes or uses them.
- The groups stand on a grid over the area where the level's own logic lies, never over a macro or a
  partition. A group's place is the centre of its cell in the grid of its region, as below (um, the
  level's own coordinates). The grid is written in ``flow/spares/`` and read by the flow and by the
  spare check.
- The reach is 25 um: every standard cell of the level, the top's port buffers in its edge rows
  aside, must lie within 25 um (Manhattan, from the cell's centre to the group's cells) of a group.
- Spares are 1.5 % to 3 % of the level's standard cells (spares included, fill, tap cells and macros
  aside).

=============== ============================================================= ====== ======
level           regions (columns x rows of groups)                            groups spares
=============== ============================================================= ====== ======
lane_slice      west of the low macro, the central column and east of the      12     204
                high macro, each x 0 to 83.16 in y (1 x 4 each)
memory_port     south of the macros, y 0 to 15.12 (11 x 1), north of them,     34     578
                y 43.12 to 56.70 (11 x 1), and each space between macros
                (1 x 1, or 2 x 1 for the three wide ones)
segment_lsu     control column (1 x 6), band (9 x 1) and each of the three    24     408
                channels between slices (1 x 3)
=============== ============================================================= ====== ======

Against release 1.0's final layouts (12,027, 32,533 and 21,594 standard cells) the plan gives
1.67 %, 1.75 % and 1.85 %. With each group taken as a 4.2 x 0.54 um box at its nominal place, no point
of a level's logic area lies farther than 17.5 um from a group (lane slice, at the south edge between
the west and central columns), which leaves 7.5 um for the groups' shift to free sites and for cells
near the rows' ends.

After a metal-only change the rules above hold for every spare that the change's plan
(``eco/<name>.plan.tsv``) leaves free. A spare that the plan names is in use: each pin that the plan
names lies on its planned net, its other inputs stay tied and its other outputs open, and it keeps the
master, place and FIXED status of the release that the change started from. A spare flop in use is on
its clock's tree and, where the plan puts it, on a chain. The spare check reads the plan
(``make eco-spare-check``), and its list marks each spare used or free. Release 2.1 used ten spares
of the top (run record *Release 2.1*).

Sizes
-----

=============== ====================== ==================
level           own cells (estimate)   macros
=============== ====================== ==================
segment_lsu     12,000                 none
memory_port     21,000                 8
lane_slice      19,000 each            2 each
total           about 109,000          16
=============== ====================== ==================

The sign-off limits of each level also carry a planned ceiling on cells (``cells``): 38,000 for
a lane slice, 42,000 for the memory port and 24,000 for the top. These are twice the estimates above,
because synthesis settings alone move a count by about half, and sign-off bounds the synthesized count
at 1.5 times the ceiling. They are ceilings, not estimates, so the table above stands as it is. The
die outline of the table in *Outline at RTL freeze* is also in the limits, as goals on each level's
area: 36,642 um2 for the top, 3,898 um2 for a lane slice and 12,652 um2 for the memory port.

The parameter that moves size most is QUEUE_DEPTH, the depth of each slice's write-back queue and
store-data queue. Throughput holds from 8 to 14 entries, and a shallower queue rides out a shorter
register-file stall. It is set once at the first synthesis, to come nearest 19,000 cells per slice.
The measured counts are kept with the run records.

Budgets
-------

The partition port budgets are derived in *Stevensite-LSU port budgets*. The slices have one set of
budgets for all four placements, derived from the farthest one. The assembly is timed flat with every
level's netlist and parasitics, and a project script checks that every flat path through a slice port
stays within that port's budget at each of the four placements.
