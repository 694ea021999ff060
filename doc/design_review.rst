Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who had only the
requirements and the plan. Each row is a fault that they showed with a failing case, the fix that the
plan now carries, and the test or run that covers it. A second reading of the plan added rows 12 to 15, and rows 16 and 17 came from the first global routes
of the top.
Test names are the testbench runs (``+test=NAME``) unless a run or a script is named.
A sign-off fault is a patch that puts the row's failing case back into a copy of the RTL. The faults
check of the level named with it must see the bench fail on that copy; for a rate, the
``workload`` run fails when an interval exceeds its target.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Eight-field load at full rate: the output register takes the next read while the odds of row
       2j+1 are still needed, so row R/2+j is written with the next row's bits. Zip has the same gap.
     - high
     - Two hold registers per source slice for unzip (first row, odd half of the second row) and zip
       registers below each destination (evens, second zipped row).
     - ``workload`` and ``random`` (back-to-back loads and stores of every nf and EEW against the
       reference model); sign-off fault ``exchange_second_row`` (top)
   * - 2
     - Stream of two-field loads: with one instruction per slot the best schedule is 10 cycles.
     - high
     - Three instruction contexts; the next instruction of a slot fills as soon as its rows are free;
       rows are released one by one.
     - ``workload``: FIGURE seg2_load_interval_cycles (goal 8) and seg8_load_interval_cycles (goal 64);
       sign-off fault ``seg2_two_contexts`` (top)
   * - 3
     - Two-field load based at byte 8: counted from the first line the fill bound holds only if the
       next line follows at once.
     - low
     - The bound counts from the later of the two lines of a row (7 cycles without contention).
     - Assertions on every stage of the fill path (``a_line_to_fill_ready``,
       ``a_owed_line_to_fill_ready``, ``a_fill_ready_decided``, ``a_fill_pop_to_data``,
       ``a_fill_to_band_write``), exercised by ``unaligned`` with gaps between lines and by every
       other run; sign-off fault ``fill_bound_from_first_line`` (top), caught by those assertions in
       ``unaligned``
   * - 4
     - rst_n alone with lines in flight: the port cannot refuse them, credits are lost and old
       answers arrive as the next load's lines.
     - high
     - rst_n also resets the L2 slice's port to the unit: credits start at zero on both sides, the
       unit hands them out after its reset, the L2 slice drops lines in flight.
     - ``reset_core``: rst_n for 16 cycles with lines in flight, then a load in the first cycle
       after reset; the L2 model checks the contract; sign-off fault ``l2_credit_before_reset_end``
       (memory port)
   * - 5
     - A store to X waits 200 cycles on one lane; a younger load from X reads the old data.
     - high
     - Read requests of a load wait behind an older store's writes to any shared line; loads may pass
       stores with disjoint lines.
     - ``ordering``: store then load to the same, overlapping and disjoint lines, one lane stalled;
       sign-off fault ``load_passes_store`` (memory port)
   * - 6
     - A registered ready is still 1 as its logic enters reset, so a beat is accepted and lost; a
       clock gate closed by reset keeps stale registers.
     - medium
     - Ready, credit and valid registers take their reset one stage ahead of the logic and are
       released after it; clock-gate enables are forced on during reset.
     - ``reset_beats``: a beat on every valid/ready input in every cycle of reset entry and exit, for
       each reset alone; the four-state check (no control output unknown after reset); sign-off
       fault ``ready_late_in_reset`` (lane slice)
   * - 7
     - A local axi_aclk tree breaks the skew window; counters on axi_aclk miss one-cycle stalls.
     - medium
     - axi_aclk gets its own tree to the clk latency target; the stall counters count on clk.
     - ``counters`` (one-cycle stalls on odd edges) and ``counter_edges`` (the write and read edges
       of each counter); insertion and skew script over both clocks (first full pass); sign-off
       fault ``counters_on_axi_aclk`` (top)
   * - 8
     - With the even/odd select under the destination, 512 wires cross the centre cut against 437
       tracks in a 12 um band.
     - high
     - Even/odd select below the source for unzip, evens and odds in consecutive cycles for zip, so
       at most 128 bits cross any cut each way; band planned at 12 um.
     - Global-route congestion map of the top, read at the band's centre (first full pass)
   * - 9
     - With the control logic in the south-west corner only 10 um of the memory port lay under
       slice 0.
     - medium
     - Control logic is a 12 um column along the whole west edge; the memory port spans the slice
       row's width with each quarter under its slice.
     - Floorplan check in CI (pin sides) and the placed layout picture
   * - 10
     - Band registers driving macro inputs need 58 ps of hold at the fast corner; skew between band
       and slice needs delay cells on 568 bits.
     - medium
     - Every macro input is driven by a register inside its own partition; grants reach the macros two
       cycles after the decision.
     - Fast-corner hold at each partition's sign-off and in the flat timing of the assembly (first
       full pass)
   * - 11
     - The top's grid from M8 cannot land on macros inside partitions, so the memory port's 32 mW of
       macro current flows through its own grid.
     - low
     - Each partition straps its own macros (M5 onto their M4 stripes, M6 pins above).
     - The memory port's IR-drop check at its first full sign-off
   * - 12
     - Loads A (slot 0), B (slot 1) and C (next in slot 0): C fills a row that A released in pass 1,
       A's pass 2 must write that row, and C's pass 1 must write rows that A still holds. The unit
       hangs.
     - high
     - Reservation rule: a younger context writes a bank of its slot only after the older context in
       that slot has been granted all its writes to that bank.
     - ``random`` (mixes of eight-, four- and two-field loads back to back) and ``deadlock``
       (the directed A, B, C case); sign-off fault ``deadlock_no_reservation`` (top)
   * - 13
     - A two-field load B overtakes an eight-field load A on write-back; the register file, which
       follows micro-op order, writes B's data into A's registers.
     - high
     - Write-backs and store data in micro-op order, rows 0 to 2nf-1 within each instruction; the
       sequencer enforces it.
     - ``random`` and ``mixed_order`` (an eight-field load followed by a two-field load);
       sign-off fault ``writeback_order`` (top), which ``partial`` and ``random`` catch through the
       strobes and ``mixed_order`` does not
   * - 14
     - After rst_n in mid-store the register file still holds valid with old beats, which the next
       store takes as its own.
     - high
     - rst_n also resets the register file's and the micro-op issuer's ports to the unit; unfinished
       transfers are discarded on both sides.
     - ``reset_core`` (the register-file models restart with rst_n and check that no old beat is taken);
       sign-off fault ``store_data_kept_over_reset`` (lane slice)
   * - 15
     - A two-field load with vl = 5 fills only two of four rows and writes full beats, overwriting
       live elements.
     - medium
     - Only the lines that vl covers are requested, the other rows are marked filled, and each
       write-back beat carries a 16-bit strobe derived from vl.
     - ``partial`` (partial vl at every nf and EEW, unaligned bases); sign-off fault
       ``partial_full_strobe`` (top)
   * - 16
     - Global route of the top: about 475 wires cross every cut of the band against about 475
       horizontal tracks, because each destination's write-bus mux takes every source bus as an
       input, so twice the bits that move in a cycle cross as wires.
     - high
     - The exchange is four band cells on an east and a west trunk; each cell passes a trunk segment
       on or puts its own data on it, so 128 data wires cross the centre cut each way and 64 the
       outer cuts. A zip pair waits one cycle after an unzip pair, which would need the trunks in
       the same cycle.
     - Wire count per cut on the synthesized top (128/128 at the centre, 64/64 outside). Global
       route of the top: 42,536 overflows against 116,129 before, still not routable; wider channels
       between the slices did not help (79,832). The rest of the fix is row 17
   * - 17
     - The top's cells do not fit the band and the control column: placed, they filled 83 % of those
       rows (3,238 um2 in 3,888 um2). The band cells' own wiring, the trunks and their repeaters then
       need more horizontal tracks than the 12 um band has, and over a partition the top had no
       horizontal layer. Global routing stopped with 42,536 overflows.
     - high
     - The channels between the slices are 11.88 um wide, with rows for the top's cells, and the
       slices are reshaped (46.0 x 84.8 um) so that the outline stays 1.5:1. The lane slices route
       signals on M1 to M5 and keep M6 for their straps, so the top's east-west nets run on M6 over
       the slice row. M6 stays closed within 1.08 um of a slice's pin edges, and no partition's
       obstructions reach past its edge, so that the top enters every partition pin from the band.
       The grant registers are placed by timing, near the sequencer. Rows 2.16 um deep along the
       north and south edges hold the buffers of the register-file and L2 ports.
     - Global route of the top (348 tracks of overflow against the adjusted capacity, with the
       tree rebalanced on the global routes, run record *Closure*; no edge short of real tracks) and
       detailed route with no violation; whole sign-off run of the top (run records *The top routes*
       and *Closure*)

Release 1.1
-----------

The change of release 1.1 (saturating, writable stall counters, made as a functional ECO) was worked
through the same kinds of case before its patch was written: ordinary operation, requests that meet,
resets of each domain alone, and timing across the two clocks. Each row is a failing case of the
change as first drawn and the fix that the patch carries.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The write select comes from axi_aclk and is held for two clk edges. A counter that took the
       write at the first edge alone would need to know the phase of axi_aclk; one that added its
       event to the written value would break a byte-lane write.
     - low
     - The write wins at both edges, and the events of those two clk cycles are not counted
       (*Stevensite-LSU interface*, section *Stall counters*).
     - ``counter_writes`` (a write and an event of the same counter in one cycle); sign-off of the
       ECO'd top (setup and hold of the new axi_aclk to clk paths)
   * - R2
     - A write with no strobe bit set would still hold the counter for two clk cycles and lose its
       events, for no change of value.
     - low
     - The select rises only when at least one strobe bit is set.
     - ``counter_writes`` (a write with no strobe)
   * - R3
     - Saturation judged on all 32 bits puts a 32-input AND in front of every step of a counter that
       counts at 937.5 MHz.
     - medium
     - The low half's registered all-ones flag, which the split counter already has, with a 16-input
       AND of the high half. A write sets the flag from the written low half.
     - ``counter_writes`` (writes near the top, then events past it); sign-off setup of the ECO'd top
   * - R4
     - The 34 new flops must shift like the others, and a chain that took them in the middle would
       reorder release 1.0's chain.
     - medium
     - They join the top's axi_aclk chain ahead of ``scan_out[11]``, which grows from 74 to 108
       flops, each on a leaf of the axi_aclk tree at ``u_config``.
     - Scan shift through every chain of the ECO'd top (``make checks``); sign-off ``frozen``
       (clock tree, with the new flops listed)
   * - R5
     - A write in flight when a reset of one domain alone arrives: the counter may take it, lose it
       or take half of it.
     - medium
     - The write pulse is reset with the AXI interface, and the counters' reset wins over a write.
       The outcome of each case is stated (*Stevensite-LSU interface*, section *Stall counters*).
     - ``counter_writes`` (a reset of each domain alone in mid-write, and a write in the first AXI
       cycle after each reset ends)

In release 2.0 this change is part of the RTL of record, and the ECO'd top's runs named above are the
top's own. ``counter_edges`` and ``partition_counter_edges`` add one-cycle stalls at the write and
read edges of every counter (R1), single strobe bits under a running stall (R1, R2) and partial
writes in a reset of each domain alone (R5). The spare cells of release 2.0 change no unit, port or
clock, so they add no row.

Release 2.1
-----------

The rows below come from a review of the serial-issue mode of release 2.1 (CTRL bit 2) that worked
from the interface's new text and the ECO plan of run record *Release 2.1* alone. It worked the
mode changes, each reset alone, the crossing from axi_aclk to clk, setup and hold of the new paths at
both corners and the reach of the spare groups through both texts. The rows below are its findings.
Rows S1 to S3 rest on what the plan said of two nets, which was too little: the nets behave as the
rule needs, so the layout did not change, and the plan now describes them. Serial runs are the
ECO's bench run ``serial_basic,serial_toggle,serial_resets,serial_register,serial_workload``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - If the hold's idle net (the D of ``status_idle``) already counted the completion taken at an
       edge c, ``uop_issue_ready`` would be 1 after c and the next micro-op could be taken at c + 1,
       one edge early.
     - high
     - None needed. The net is computed from the registers as they stand in the cycle, and
       ``uop_done_valid`` is still 1 in the cycle whose edge takes the completion, so the unit reads
       busy up to c and idle from c + 1. The plan now says so (note 1 of its signal table). This
       holds for every micro-op taken under the serial rule except an eight-field store whose
       access covers N of 5 rows or fewer. The idle term also waits for its context, which it
       holds until it has stepped through all 16 staging rows, so the unit can read busy up to
       edge c + 6 - N. After a store taken before SERIAL was set, the edge is not specified
       (interface, *Serial issue (release 2.1)*).
     - Serial runs (``uop_issue_ready`` checked at every clk edge against the rule, no take before
       c + 2); sign-off fault ``serial_ready_early``; equiv and rtl of the ECO'd top against the
       patched RTL
   * - S2
     - If the idle net depended on ``uop_issue_valid``, the hold would put four gates behind the
       intake counter on the top's limiting setup path, about 150 ps at SS.
     - high
     - None needed. The idle net comes from registers, and ``uop_issue_valid`` reaches the hold only
       through the taken net into the OAI22, which ends at the AO32's clear pins, shorter than the
       counter path into its A pins.
     - ECO run 4 of run record *Release 2.1* (worst setup as release 2.0's, +39.1 ps in the flow's
       timing); sign-off slack of ``segment_lsu_eco``
   * - S3
     - If ``rdata_q`` were loaded every cycle, a CTRL read held by RREADY at 0 would see bit 2 change
       when a CTRL write set SERIAL, against AXI's rule that RDATA holds while RVALID waits.
     - medium
     - None needed. ``rdata_q`` is clocked through u_config's read clock gate, which opens only in the
       cycle after an address handshake, and the read-back term joins its data input.
     - Serial runs (``serial_register`` holds a CTRL read with RREADY at 0 across a write that sets
       SERIAL and one that clears it, and checks RDATA and RRESP at every edge; a scratch copy with the
       read clock gate always open fails it); the AXI master's protocol monitor in every run; equiv
       and rtl of the ECO'd top
   * - S4
     - The interface's row for SERIAL set while micro-ops are outstanding said ``uop_issue_ready`` is
       0 from s + 1 and also can be 1 after c + 1, which contradict when the last completion is at s.
     - low
     - The row now says that the rule holds for every value set from s + 1.
     - Serial runs (a set with one micro-op outstanding, its completion at several edges around s)
   * - S5
     - The interface said every port behaves as in release 2.0 with SERIAL at 0, but the chain of
       ``scan_in[11]`` holds one more flop, so shifted data comes out one cycle later and inverted.
     - low
     - The text now says every functional port, and gives the chain's 109 flops.
     - Scan shift through every chain of the ECO'd top (``make eco-checks``)
   * - S6
     - Edge names e, f and s were not defined in the reset rows, e stood for a clk edge in one row and
       an axi_aclk edge in the next, and "falls together" read as a falling edge.
     - low
     - Each row now defines its edges, and the text says "coincides with".
     - Serial runs (``serial_resets``)

The reviewer also estimated the two scan links around the new flop at 8 and 12 ps of hold at FF in
shift mode, close but not failing. They are timed by the ECO'd top's sign-off in shift mode and by the
flat timing's shift sessions.

