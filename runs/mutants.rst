Surviving mutants
=================

The sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic for each
level, and counts one as caught when some testbench run fails or hangs. On commit 37148cb, with the
committed testbench, 13 mutants survived: five at the lane slice, two at the memory port and six at the
top. We answered them with new checks in the testbench and reran the check at each level on the same
commit with the testbench left uncommitted. Four of the 13 are now caught. The other nine change
nothing that the specification defines at the ports, and they stay as survivors.

Each mutation was first made by hand in a scratch copy of the RTL, outside the repository, behind a
run-time selector so that one build held them all. The copy was built without assertions, because the
sign-off's mutated netlist carries none. Every run was repeated with each mutation and with none.

New checks
----------

- ``workload`` fails when two-field loads retire more than 8 cycles apart or eight-field loads more
  than 64, the rates set by the staging ports in *Stevensite-LSU specification*, section
  *Throughput*. The L2 latency of the run is 20 cycles, inside the 30 that the memory port covers.
  The run printed these figures before but did not fail on them.
- ``counters`` holds the completion port for exactly 65,535 stalls and the L2 request port for
  65,537, so STALL_DONE reads 0000FFFF and STALL_L2_REQ carries into its high half (00010001). It then
  clears the counters while the low half of STALL_DONE is all ones and adds one stall, after which
  STALL_DONE must read 1. The run grew from 2,888 to 68,640 cycles.
- ``done_stall`` (new, in the run ``rf_stall,done_stall``) holds the completion port while seven
  eight-field loads, then seven eight-field stores, are issued. Six loads write back in full with the
  port held (384 beats), so four completed loads wait behind two held completions with 64 beats on
  every lane. The run then releases the port and checks that every micro-op completes in order.
- ``row_reuse`` (new, in the run ``deadlock,mixed_order,row_reuse``) holds lane 0 so that an
  eight-field load P takes all 14 write-back credits of that lane, then lets exactly 2 + k beats
  through. The older load A is thus granted the write-back reads of its rows 0 to k-1 only. A
  younger load C, allocated after a small load B, shares A's slot and writes A's final rows, with its
  first unzip pass (A of eight fields, bank 1) or with its fills (A of four fields, bank 0). For row 1
  of bank 1, C is a store whose first zip pair writes rows 0 and 1. After 250 cycles lane 0 is
  released and A's beats are checked against the reference model. The sweep covers k = 1 to 15 for
  bank 1 and k = 0 to 7 for bank 0, in two rounds. One extra load between the rounds moves A to the
  other slot.
- ``rf_stall`` now also fails when a lane takes more than QUEUE_DEPTH + 1 store beats while another
  lane sends nothing. The queue holds QUEUE_DEPTH beats and the registered ready lets one more into
  the skid register. The lower bound (QUEUE_DEPTH) was already there. The RTL takes 15.

The runs ``rf_stall,done_stall`` and ``deadlock,mixed_order,row_reuse`` replace ``rf_stall`` and
``deadlock,mixed_order`` in the bench lists of all three design descriptions. The bench already has
the twelve runs that sign-off allows, so we added no new run.

Killed
------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Mutant at the top
     - Failing run
     - First error
   * - 10: ``stall_counters.sv:39``, low_full_q of counter 1 never reset or cleared
     - ``counters``
     - ``register 14 reads 00010001, expected 00000001``
   * - 11: ``sequencer_context.sv:247``, context 1 compares its write count with R + 1 for
       bank0_written
     - ``workload``
     - ``load intervals of 64.00 and 9.35 cycles, the staging ports allow 64 and 8``
   * - 19: ``scoreboard.sv:20``, busy bit 21 dropped the cycle after it is set
     - ``deadlock,mixed_order,row_reuse``
     - ``lane 3 uop 130 row 5 data ..., expected ...``
   * - 102: ``completion_queue.sv:113``, bit 6 of lane 3's beat count lost while no load completes
     - ``rf_stall,done_stall``
     - ``completion port held, loads: not finished after 5000 cycles``

Mutant 11 keeps context 0 from filling while the older context 1 of the same slot is valid, so every
third two-field load waits for the previous one's last read. Mutant 19 lets C's second unzip pair
write row 21 (slot 0, bank 1, row 5) before A has read it. By hand it failed in round 0 at k = 5. The
hand mutants failed in the same runs with the same messages, and every run passed with no mutant.

To see how far ``row_reuse`` reaches, we repeated it with the busy bit of each of the 64 rows dropped in
turn. It fails for 46 rows and passes for rows 0 of bank 1 and 8 to 15 of bank 0 in either slot. Every
writer of row 0 of bank 1 also writes a row that is read after it, and the fills of bank 0 reach rows
8 to 15 only after the older context's last pass has read them, so we found no sequence that exposes
these 18 bits.

The store-data queue's ready threshold (14 in ``store_data_queue.sv:107``) was already covered. With
each of its five bits inverted by hand, bits 0 and 4 fail eleven runs, and bits 1 to 3 fail
``rf_stall``. Bit 0 (threshold 15) now also fails on the new upper bound (32 beats taken).

Sign-off
--------

Command, one level at a time::

    signoff run signoff/LEVEL.toml --only lock,design,bench,mutants -j 4 --out /var/cache/wt-mut-out/LEVEL

Before, on commit 37148cb with the committed testbench (same command, in a fresh clone):

=========== ======================== ======================== ============
level       mutants_percent          control_mutants_percent  check time
=========== ======================== ======================== ============
lane_slice  93.3 (28 of 30)          85 (17 of 20)            119 s
memory_port 96.7 (29 of 30)          95 (19 of 20)            165 s
segment_lsu 90 (27 of 30)            85 (17 of 20)            448 s
=========== ======================== ======================== ============

After, on commit 37148cb with the uncommitted testbench and bench lists:

=========== ======================== ======================== ============
level       mutants_percent          control_mutants_percent  check time
=========== ======================== ======================== ============
lane_slice  93.3 (28 of 30)          85 (17 of 20)            126 s
memory_port 96.7 (29 of 30)          95 (19 of 20)            145 s
segment_lsu 100 (30 of 30)           90 (18 of 20)            371 s
=========== ======================== ======================== ============

The top's report after the change::

    PASS  mutants      2 of 2 items passed, 371 s
            note: survivor 93 (control): rtl/band_cell.sv:38: u_exchange.g_cell[2].u_cell.rst_q_n stuck at 1
            note: survivor 104 (control): rtl/lane_slice.sv:108: u_slice3.rst_q_n inverted in '!rst_q_n', in the logic of u_slice3.u_out_gate.enable
    all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

and its mutants.csv::

    10,all,caught,test=counters,"rtl/stall_counters.sv:39: '!rst_n || clear' stuck at 0 ..."
    11,all,caught,test=workload,"rtl/sequencer_context.sv:247: bit 0 of a constant inverted ..."
    19,all,caught,"test=deadlock,mixed_order,row_reuse","rtl/scoreboard.sv:20: bit 21 of '~busy_clear' inverted ..."
    102,control,caught,"test=rf_stall,done_stall","rtl/completion_queue.sv:113: u_sequencer.u_completion.beats_added[27] stuck at 0 ..."

The draw did not move at any level, and no new survivor appeared. Every run passed on the RTL. The
longest run in the sign-off's simulator build is ``counters`` at 1.4 s of processor time, and all
twelve together take 3.4 s (1.5 s before). Coverage at the top (``--only coverage``) is 100 % of lines
(1,073 of 1,073) and 99.78 % of branches (462 of 463). The new counter check reaches the high-half
step of the stall counters, which no run reached before.

Survivors
---------

None of these nine can be told apart from the design by a legal input at the ports, so we list them
as weaknesses. The sign-off's proof found a difference in its first five frames for the five at the
lane slice and for memory port 108. It starts from zeros with the macros and clock gates cut out and may
pulse the reset for one cycle only, which the interface does not allow. It stopped at its conflict
limit on memory port 25 and did not finish on the two at the top.

- Lane slice 7 and 103 (``lane_slice.sv:78``, read_wb_q and read_valid_q not reset). Both take
  rd_valid_q, which is reset one edge earlier, so they are 0 from the second reset edge. rst_n must be
  held low for at least four cycles (*Stevensite-LSU interface*, section *Resets*), and the slice sees
  the same width.
- Lane slice 10 (read_valid_q set during reset). The output register's clock gate stays open for one
  edge after reset. It was open through reset as well, and its inputs (the staging read data and the
  unzip select) do not change in the last cycles of reset, so it takes the same value again.
- Lane slice 94 (write register's gate always on). The register is loaded every cycle, but the
  staging macro writes only one edge after a write command, and the design opens the gate for
  exactly that command's edge. This costs power only.
- Lane slice 106 (write-back entry 4 not clocked in reset) and the fill aligner's previous-line gates
  and both byte rotators' stage gates with their reset term removed (checked by hand, all groups and
  stages, with no run failing). These registers hold data only and have no reset value. After reset,
  each is read only after it has been loaded. The write-back queue's pointers and count are reset,
  a rotator's output is used only after a load, and the previous line only after a valid line. Memory port 108 (stage 7 of the fill rotator) is one of these.
- Memory port 25 (``store_aligner.sv:133``, bit 4 of the decremented rows-left count). The count is
  loaded with at most 16 (a four-bit row count plus one), so after a decrement bit 4 is always 0. A
  stronger hand mutant that clears bit 4 while a 16-row store waits for its first row fails ten runs,
  so stores of 16 rows are exercised.
- Top 93 (band cell 2's reset register stuck at 1). The sequencer's schedule outputs are reset
  together with the cell, so the cell's control registers are 0 from the second reset edge, and its
  data registers are read only after a capture.
- Top 104 (slice 3's output gate open outside reset and closed in it). The exchange, the store
  register and the write-back queue read the output register only in the cycle after a read loads it
  (*Stevensite-LSU specification*, sections *Exchange* and *Pipelines and fixed latencies*). The extra
  loads change rf_wr3_data only while rf_wr3_valid is 0, where the interface defines no data.

We found no RTL bug.

Not checked
-----------

- Gate-level simulation was not run with these mutants. The sign-off's gate-level simulation of the
  new testbench ran later in every level's whole run of the closure and passed (24 items at each
  level).
- The lock check failed in every run above on the three limits files: the runs were made in a
  scratch clone whose locked copies were older than the committed limits' area goals. The testbench
  changes do not touch them, and the whole runs of the closure pass the lock check (run record
  *Closure*).
