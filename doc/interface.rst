Stevensite-LSU interface
========================

This is what the core and the L2 slice see of Stevensite-LSU at its ports and registers. All ports are
synchronous to ``clk`` except the AXI4-Lite ports, which are synchronous to ``axi_aclk``. Every output
comes from a register and no port has a combinational path from an input to an output. A valid/ready
transfer happens in a cycle in which both are 1 at the rising edge. Valid, once raised, is held with
its data until the transfer.

Ports
-----

Clocks, resets and scan

=============== ===== ===== ==============================================================
port            dir   width description
=============== ===== ===== ==============================================================
clk             in    1     core clock, 937.5 MHz
axi_aclk        in    1     clk divided by two, rising edges aligned with clk
rst_n           in    1     synchronous active-low reset of the clk domain
axi_aresetn     in    1     synchronous active-low reset of the axi_aclk domain
scan_en         in    1     scan shift enable, 0 in functional mode
scan_in         in    12    scan chain inputs
scan_out        out   12    scan chain outputs
=============== ===== ===== ==============================================================

L2 read channel (south edge)

=============== ===== ===== ==============================================================
port            dir   width description
=============== ===== ===== ==============================================================
l2_rd_valid     in    1     a line of read data is present
l2_rd_data      in    512   the line, byte b in bits 8b+7 to 8b
l2_rd_credit    out   1     one credit returned to the L2 slice in each cycle it is 1
=============== ===== ===== ==============================================================

L2 request channel (south edge)

=============== ===== ===== ==============================================================
port            dir   width description
=============== ===== ===== ==============================================================
l2_req_valid    out   1     a request is present
l2_req_ready    in    1     the L2 slice takes the request
l2_req_write    out   1     1 for a line write, 0 for a line read
l2_req_addr     out   42    line address (byte address bits 47 to 6)
l2_req_wdata    out   512   write data, byte b in bits 8b+7 to 8b
l2_req_wmask    out   64    byte mask of a write, bit b for byte b
=============== ===== ===== ==============================================================

Register-file ports, lanes N = 0 to 3 (north edge, lane order west to east)

=============== ===== ===== ==============================================================
port            dir   width description
=============== ===== ===== ==============================================================
rf_wrN_valid    out   1     a write-back beat is present
rf_wrN_ready    in    1     the register file takes the beat
rf_wrN_data     out   128   beat data
rf_wrN_strb     out   16    byte enables, bit b for bits 8b+7 to 8b
rf_rdN_valid    in    1     a store data beat is present
rf_rdN_ready    out   1     the unit takes the beat
rf_rdN_data     in    128   beat data
=============== ===== ===== ==============================================================

Micro-op interface (west edge)

=============== ===== ===== ==============================================================
port            dir   width description
=============== ===== ===== ==============================================================
uop_issue_valid in    1     a micro-op is present
uop_issue_ready out   1     the unit takes the micro-op
uop_issue_data  in    64    micro-op word
uop_done_valid  out   1     a completion is present
uop_done_ready  in    1     the core takes the completion
uop_done_data   out   64    completion word
=============== ===== ===== ==============================================================

AXI4-Lite slave (west edge, axi_aclk): ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[7:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``,
``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[7:0]``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``. The protection signals are not used and not
present.

Micro-op
--------

=========== ============================================================================
bits        field
=========== ============================================================================
47:0        base byte address
55:48       vl, the number of elements in each field. A value above VLMAX = 1024 / EEW is
            taken as VLMAX
57:56       log2(nf): 1, 2 or 3 for 2, 4 or 8 fields. 0 is reserved
59:58       EEW: 0, 1, 2, 3 for 8, 16, 32, 64 bits
60          1 for a store, 0 for a load
63:61       tag, not interpreted
=========== ============================================================================

The access covers B = nf x vl x EEW / 8 bytes from the base. An access that runs past the top of the
48-bit address space continues at address 0, and its line addresses wrap modulo 2^42. A micro-op with
vl = 0 or a reserved nf
makes no L2 or register-file transfer and completes in order. The completion word on
``uop_done_data`` equals the micro-op word. Completions leave in micro-op order. A load completes once
its last write-back beat has been taken on all four lanes. A store completes once its last write
request has been taken by the L2 slice.

Transfers
---------

Register file. Lane N holds bits 128N to 128N + 127 (first beat) and 512 + 128N to 512 + 128N + 127
(second beat) of each vector register. A load sends exactly R = 2 x nf beats on each lane, in the order
field 0 first beat, field 0 second beat, field 1 first beat and so on. Loads send in micro-op order.
Strobe bit b of the beat of row r (r = 2f + h) on lane N is 1 exactly when the element that holds byte
64h + 16N + b of the register has an index below vl. Bytes whose strobe bit is 0 carry unspecified
values and must not be written. A store takes exactly R beats on each lane, in the same order, stores
in micro-op order. The register file sends a store's beats only after the store's micro-op has been
issued to this unit, and the lanes are independent.

L2 reads. A load requests each line that its bytes touch, once, in address order. The L2 slice answers
read requests in request order, one line per beat on ``l2_rd_valid``. It may send a line only while it
holds a credit, and each line uses one credit. The unit returns a credit in each cycle that
``l2_rd_credit`` is 1. At most L2_READ_LIMIT read requests are outstanding. A read request is
outstanding from the edge at which the L2 slice takes it until the edge at which its line arrives on
``l2_rd_valid``.

L2 writes. A store writes each line that its bytes touch, once, in address order, with mask bits set
for exactly the bytes of the access.

Conflicts and their outcome
---------------------------

=========================================== ==================================================
case                                        outcome
=========================================== ==================================================
a load after an older store, lines overlap  the load's read requests for every line are made
                                            after all the store's write requests, so the load
                                            returns the stored bytes
a load after an older store, lines disjoint the load's read requests may be made before the
                                            store's write requests
a store after an older load or store        its write requests follow every request of every
                                            older micro-op
two loads                                   read requests in micro-op order
two stores                                  write requests in micro-op order
write-backs of two loads                    in micro-op order on every lane, never interleaved
store data of two stores                    taken in micro-op order on every lane
staging rows (inside the unit)              a row is never read and written in one cycle; the
                                            order of operations on a row follows its data
AXI write and read in the same cycle        both are served; a read of a register written in
                                            the same cycle returns the old value
=========================================== ==================================================

Register map
------------

u_config, 32-bit registers on axi_aclk. Address bits 1:0 are ignored. Unmapped offsets (0x0C, 0x28 and
above) answer SLVERR and read 0. Writes to read-only registers are ignored and answer OKAY. The fields
of CTRL and L2_READ_LIMIT lie in byte 0, so a write to them takes effect only when ``axi_wstrb[0]`` is
set. Read data follows the address handshake by one axi_aclk cycle, and one read and one write may be
outstanding.

The stall counters changed in release 1.1 (the ECO of the run record *Release 1.1*). In release 1.0
they are read-only and wrap from 0xFFFFFFFF to 0. In release 1.1 they saturate and can be written.
The table gives release 1.1, and the access column gives release 1.0 in parentheses.

========= =============== ====== ======== ====================================================
offset    name            access reset    description
========= =============== ====== ======== ====================================================
0x00      CTRL            RW     0x1      bit 0: stall counters count. Bit 1: writing 1 clears
                                          every stall counter (reads 0) at clk edges c and
                                          c + 1 (*Stall counters*), as a counter write of 0
                                          with every strobe bit set would, and the stalls
                                          that those edges would have counted are lost. Bit
                                          2, SERIAL (release 2.1): micro-ops are taken one at
                                          a time. Reset to 0 by ``axi_aresetn`` only
0x04      L2_READ_LIMIT   RW     64       bits 6:0, the most L2 read requests outstanding. 0 is
                                          taken as 1 and values above 64 as 64. Reads return
                                          bits 6:0 as written, and bits 31:7 read 0. After a
                                          decrease, the read request taken at the clk edge at
                                          which the register takes the value and the next
                                          three can still follow the old value
0x08      STATUS          RO     0x4      bits 1:0, instruction contexts in use (a context is
                                          held from allocation until its last staging read is
                                          granted, a store's until it has stepped through all
                                          2 x nf of its rows, and every context until each
                                          older one is freed). Bit 2: the unit is idle
0x10      STALL_ISSUE     RW(RO) 0        cycles with uop_issue_valid and not uop_issue_ready
0x14      STALL_DONE      RW(RO) 0        cycles with uop_done_valid and not uop_done_ready
0x18      STALL_L2_REQ    RW(RO) 0        cycles with l2_req_valid and not l2_req_ready
0x1C      STALL_FILL      RW(RO) 0        cycles in which the oldest load that still fills
                                          waits for a line-buffer row
0x20      STALL_RF_WR     RW(RO) 0        cycles with rf_wrN_valid and not rf_wrN_ready on
                                          some lane
0x24      STALL_RF_RD     RW(RO) 0        cycles in which the oldest store that still takes
                                          data waits for a beat on some lane
========= =============== ====== ======== ====================================================

STALL_FILL and STALL_RF_RD count waits inside the unit. Their exact cycles depend on the schedule and
are not specified at the ports.

Stall counters
--------------

The stall counters are 32 bits wide and are reset by ``rst_n``. A stall seen in a clk cycle that ends
at edge f + 1 or f + 2, where f is the clk edge at which ``rst_n`` is first sampled high, is not
counted, because the event registers leave reset with the logic. The events are registered before they
are counted, so a stall seen at the ports in the clk cycle that ends at edge k is counted at edge k + d
if CTRL bit 0 is 1 in the cycle that ends at edge k + d. d is 1 for STALL_ISSUE, STALL_DONE,
STALL_FILL and STALL_RF_RD. d is 2 for STALL_L2_REQ and STALL_RF_WR, because the memory port and the
lane slices register these two events at their outputs before the sequencer registers them. CTRL takes
a written value at axi_aclk edge h + 1, as SERIAL does, where h is the edge of the later of the write's
two handshakes (AW and W). The counters therefore follow a new bit 0 from clk edge s + 1, where s is
the clk edge that coincides with h + 1. A read returns the counter's value after the clk edge that lies
midway between the address handshake and the edge at which RVALID rises.

A counter that reaches 0xFFFFFFFF stays there until it is written or cleared. A write
to a STALL register sets the bytes of that counter whose ``axi_wstrb`` bits are 1 to the bytes of
``axi_wdata``, keeps the other bytes, and answers OKAY. A write with no strobe bit set changes
nothing. Let h be the axi_aclk edge of the later of the write's two handshakes (AW and W). BVALID
rises at edge h + 1, and the counter takes the written bytes at both clk edges that follow, c (midway
between h + 1 and h + 2) and c + 1 (at h + 2). The stalls that those two edges would have counted,
those seen at the ports in the clk cycles that end at c - d and c + 1 - d, are lost, and counting goes
on from edge c + 2 with the stall of the cycle that ends at c + 2 - d. A counter written to 0xFFFFFFFF
is saturated at once.

Requests that meet on a stall counter have these outcomes:

=========================================== ==================================================
case                                        outcome
=========================================== ==================================================
a write and a stall event of the same       the write wins: the counter holds the written
counter in one clk cycle                    value, and the stalls that edges c and c + 1
                                            would have counted are lost
a write and CTRL's clear                    they never meet, because one write is served at a
                                            time and each takes effect in the axi_aclk cycle
                                            after its own handshake. They act in the order of
                                            the writes: a clear after a counter write reads
                                            0, a counter write after a clear reads the value
                                            written
a write while counting is disabled          the counter takes the written bytes and keeps them
                                            until counting is enabled again
a read and a write of the same counter      a read whose address handshake is at edge h + 1 or
                                            later returns the written value (or a later count
                                            of it). One at edge h or earlier returns the value
                                            before the write
a write while ``rst_n`` is asserted         the write answers OKAY. The counter is reset at
                                            every clk edge from e + 2 to f + 1, where e and f
                                            are the clk edges at which ``rst_n`` is first
                                            sampled low and high, and the reset wins over the
                                            write. A write whose two clk edges both lie in that
                                            range is lost, and one whose later edge lies
                                            after it sets the counter
a write while ``axi_aresetn`` is asserted   let e be the axi_aclk edge at which
                                            ``axi_aresetn`` is first sampled low. A write whose
                                            later handshake is at edge e - 1 or earlier sets
                                            the counter, even if its response is lost. A write
                                            whose later handshake is at edge e, or that has
                                            not had both handshakes, is dropped. The counters
                                            themselves are not reset by ``axi_aresetn``
=========================================== ==================================================

A counter write is an ordinary transfer in the first cycle in which the AXI port accepts one after
``axi_aresetn`` (edge f + 2), and in any cycle after the core's reset has ended.

Serial issue (release 2.1)
--------------------------

CTRL bit 2 (SERIAL) is new in release 2.1, which makes the change as a metal-only ECO (run record
*Release 2.1*). In release 2.0 the bit reads 0 and a write to it has no effect. SERIAL lets the core
run a memory sequence one micro-op at a time, so that an ordering fault can be told apart from a
throughput one. With SERIAL at 0 every functional port behaves exactly as in release 2.0, cycle for
cycle. The ECO adds one flop to the chain of ``scan_in[11]``, which now holds 109 flops and
delivers the shifted data inverted.

While SERIAL is 1, the unit takes a micro-op only when every micro-op that it took earlier has
completed, that is, when the completion of each has been taken on ``uop_done``. ``uop_issue_ready``
is still the output of a register, so the rule is stated for the value that the register takes at
clk edge k. A micro-op is outstanding in the cycle that ends at edge k when it was taken at an edge
before k and its completion is taken at edge k or later.

- With SERIAL at 1, ``uop_issue_ready`` is 1 after edge k exactly when release 2.0 would set it, no
  micro-op is outstanding and no instruction context is in use (STATUS bits 1:0) in the cycle that
  ends at k, and no micro-op is taken at k.
- So the unit never holds more than one micro-op that it took while SERIAL was 1. A micro-op taken at
  edge a keeps ``uop_issue_ready`` at 0 from edge a.
- If the last outstanding completion is taken at edge c, ``uop_issue_ready`` is 0 after edge c and can
  be 1 after edge c + 1, and the next micro-op can be taken at edge c + 2 at the earliest.
- With nothing outstanding the unit holds no micro-op, and release 2.0 then sets ``uop_issue_ready``
  at every edge outside reset. A store keeps its context until it has stepped through all R = 2 x nf
  of its staging rows. It reads only the N rows that hold bytes of its access (N = B / 64 rounded
  up) and steps through the others one per cycle without a read, so an eight-field store with N of 5
  or less can still hold its context when its completion is taken, at edge c_s. ``uop_issue_ready``
  is then 1 after edge c + 1 at the earliest and after edge c_s + 7 - N at the latest. The latest is
  reached when every partner is ready and the store writes N lines. A wait on ``l2_req_ready`` or
  ``uop_done_ready``, or an access that writes N + 1 lines, makes it earlier. Without such a store
  among the outstanding micro-ops, ``uop_issue_ready`` is exactly 1 after edge c + 1. Both hold unless
  a reset acts, and only for stores taken under the serial rule, at edge s + 2 of the write that set
  SERIAL (below) or later. For a store taken before SERIAL was set, or at edge s or s + 1, the latest
  edge is not specified.

CTRL bits 31 to 3 read 0. While ``rst_n`` is first sampled low at edge e, the serial rule still holds
for the values set at e and e + 1, and release 2.0's reset rule holds from e + 2.

SERIAL is written like CTRL's other bits. Let h be the axi_aclk edge of the later of the write's two
handshakes (AW and W), as for the counters. SERIAL takes the written value at edge h + 1, where BVALID
rises, and a read whose address handshake is at edge h + 1 or later returns it. Let s be the clk edge
that coincides with axi_aclk edge h + 1. The issue port follows the new value from clk edge s + 1:
the value of ``uop_issue_ready`` set at edge s follows the old value of SERIAL, and the value set at
s + 1 and later follows the new one.

Requests that meet on SERIAL have these outcomes:

=========================================== ==================================================
case                                        outcome
=========================================== ==================================================
SERIAL set while micro-ops are outstanding  they complete as usual, and a micro-op taken at
                                            edge s or s + 1 is taken as in release 2.0 and
                                            also counts as outstanding. The rule above holds
                                            for every value set from edge s + 1, so
                                            ``uop_issue_ready`` is 0 after each edge up to c
                                            and can be 1 after edge c + 1, where c is the
                                            edge at which the completion of the last of them
                                            is taken
SERIAL cleared while a micro-op waits       from edge s + 1 ``uop_issue_ready`` follows
                                            release 2.0, so the waiting micro-op can be taken
                                            at edge s + 2
a CTRL write with ``axi_wstrb[0]`` at 0     SERIAL keeps its value, as do bits 0 and 1
``rst_n`` alone while SERIAL is 1           SERIAL stays 1. Outstanding micro-ops are dropped
                                            with the rest of the clk domain, as the micro-op
                                            issuer expects. With e and f the clk edges at
                                            which ``rst_n`` is first sampled low and high,
                                            ``uop_issue_ready`` is 0 from edge e + 2 and
                                            rises at edge f + 3 as in release 2.0,
                                            the first micro-op can be taken at edge f + 4, and
                                            ``uop_issue_ready`` is 0 from that edge until the
                                            edge after its completion is taken
a CTRL write at axi_aclk edge e - 1 of      a write whose later handshake is at e - 1 sets
``axi_aresetn``                             SERIAL at edge e, and the reset clears it at e + 1,
                                            so the issue port follows the written value for
                                            the two clk edges from the one after e
``axi_aresetn`` alone while SERIAL is 1     with e the axi_aclk edge at which
and a micro-op waits                        ``axi_aresetn`` is first sampled low, SERIAL is
                                            cleared at edge e + 1, which coincides with a clk
                                            edge, here called s. From clk edge
                                            s + 1 the issue port follows release 2.0, so the
                                            waiting micro-op can be taken at edge s + 2.
                                            Outstanding micro-ops complete as usual
STALL_ISSUE while a micro-op is held off    every cycle with ``uop_issue_valid`` at 1 and
                                            ``uop_issue_ready`` at 0 is counted, those in
                                            which SERIAL holds the micro-op off included
=========================================== ==================================================

Resets
------

No port accepts a transfer while the logic behind it is in reset. Ready and credit outputs are 0, and
valid outputs are 0, from before the logic enters reset until after it has left it.

========================================== ================================================
event                                      effect
========================================== ================================================
rst_n first sampled low at clk edge e      every clk-domain ready, credit and valid output
                                           is 0 from edge e + 2, and the logic is in reset
                                           from edge e + 3
rst_n first sampled high at clk edge f     the logic leaves reset at edge f + 3. Outputs
                                           may rise at edge f + 3, so the first transfer
                                           on any port can happen at edge f + 4
axi_aresetn first sampled low at axi_aclk  AXI ready and valid outputs are 0 from edge
edge e                                     e + 1, and the registers are reset at edge e + 1
axi_aresetn first sampled high at edge f   the first AXI transfer can happen at edge f + 2
========================================== ================================================

rst_n must be held low for at least four clk cycles and axi_aresetn for at least two axi_aclk cycles.
A shorter pulse would let a port take a transfer in the cycles before its guard falls, which the
logic then loses in reset.

``rst_n`` is also the reset of the ports of the L2 slice, the register file and the micro-op issuer
towards this unit. These are requirements on them:

- L2 slice. Its credits from this unit are zero while ``rst_n`` is asserted, and it drops every line
  in flight to this unit and every request it has not yet answered. The unit hands out its credits
  only after its own reset has ended.
- Register file. It discards the unfinished beats of loads and stores in flight.
- Micro-op issuer. It discards outstanding micro-ops, which will not complete.

``axi_aresetn`` resets only the AXI4-Lite interface and the configuration registers. An AXI master
must not have a transfer outstanding across it.
