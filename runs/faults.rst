Sign-off faults from the design review
======================================

Every serious row of the design review now has a sign-off fault. Each is a patch in
``tests/cases/faults`` that puts the row's failing case back into the RTL, listed as a ``[[fault]]``
in the sign-off configuration of the level whose RTL holds that logic. The faults check plants the
patch in a copy of the project and reruns the named check, which must turn from pass to fail. The
bench is the same testbench at every level, so a partition's fault is caught by the whole unit's
runs.

The first runs were made on commit 37148cb with the patches, the configuration entries and this
record not yet committed, using ``signoff run signoff/LEVEL.toml --only lock,design,bench,faults -j 3``.
The top's faults were run again with the testbench of commit 4a054ce (223 s, all five caught), and
every level's whole sign-off run of the closure runs the faults check as well (run record
*Closure*). Every fault was caught:

.. list-table::
   :header-rows: 1
   :widths: 20 10 5 20 45

   * - fault
     - level
     - row
     - caught by
     - first failing line
   * - ``exchange_second_row``
     - top
     - 1
     - bench, ``test=workload`` (all 12 runs fail)
     - ``lane 0 uop 0 row 2 data 1ae25e9e9edf5f1edba581a5d8141757, expected
       1edd619ddad3131bdba581a5d8141757 (strb ffff)``
   * - ``seg2_two_contexts``
     - top
     - 2
     - bench, ``test=workload``, which fails when the two-field interval exceeds 8 cycles
     - ``workload: load intervals of 64.00 and 10.00 cycles, the staging ports allow 64 and 8``
   * - ``l2_credit_before_reset_end``
     - memory port
     - 4
     - bench, ``test=reset_core,reset_axi`` (all 12 runs fail)
     - ``L2 slice holds 65 credits, more than the 64 line-buffer rows``
   * - ``load_passes_store``
     - memory port
     - 5
     - bench, ``test=ordering`` (11 runs fail, workload passes)
     - ``uop 1 (load nf=2 eew=32 vl=32 base=00000080000c tag=2) read line 00000020000 before older
       uop 0 (store nf=2 eew=32 vl=32 base=00000080000c tag=1) wrote it``
   * - ``ready_late_in_reset``
     - lane slice
     - 6
     - bench, ``test=reset_beats,reset_only`` and ``test=reset_core,reset_axi``
     - ``rst_n low for 4 edges and a control output is not 0: ... rf_rd0_ready=1 ...``
   * - ``deadlock_no_reservation``
     - top
     - 12
     - bench, ``test=deadlock,mixed_order,row_reuse`` (11 runs hang, workload passes)
     - ``context reuse with stores: not finished after 15000 cycles: to issue 20, in flight 9, ...``
   * - ``writeback_order``
     - top
     - 13
     - bench, ``test=partial`` (9 runs fail)
     - ``lane 0 uop 1 row 0 strb ffff, expected 0001``
   * - ``store_data_kept_over_reset``
     - lane slice
     - 14
     - bench, ``test=reset_core,reset_axi`` and ``test=reset_beats,reset_only``
     - ``uop 12 (store nf=2 eew=64 vl=8 base=000000d003de tag=3) line 0000003400f data ..., expected
       ...``
   * - ``partial_full_strobe``
     - top
     - 15
     - bench, ``test=partial`` (9 runs fail)
     - ``lane 0 uop 1 row 0 strb ffff, expected 0001``

Before the sign-off runs, each patch was applied in a scratch copy of the sources, its named test was
run in the simulator with registers starting at zero as in the sign-off bench, and the patch was
taken back out with ``patch -R``. Each test failed with the error in the table (for
``seg2_two_contexts`` the workload run printed an interval of 10.00) and passed again after the
revert.

Time
----

=========== ====== ================ =====================
level       faults faults check     whole run (-j 3)
=========== ====== ================ =====================
lane_slice  2      104 s            2 min 47 s
memory_port 2      122 s            3 min 3 s
segment_lsu 5      226 s            4 min 59 s
=========== ====== ================ =====================

Each fault takes one core and 101 to 119 s, almost all of it the copy's bench (build and 12 runs).
``seg2_two_contexts`` runs the bench through sign-off once on a clean copy (110 s) and once with the
patch (114 s). Three faults run side by side at ``-j 3``. ``--only faults`` alone is enough, but it
then runs the clean bench itself before the faults: on lane_slice it took 215 s against 104 s when
the bench ran in the same call. Other work ran on the machine at the same time.

Notes
-----

- Sign-off does not take ``goals`` as the check that catches a fault (``fails = 'goals' is not a
  check that can catch a fault``). The workload run therefore checks both load intervals itself and
  fails above 64 and 8 cycles, the limits of the specification's throughput targets. With two contexts
  the two-field interval is 10.00 cycles, as the review found, and the eight-field interval stays at
  64.
- Row 13 cannot be put back by removing its rule alone. We dropped the age condition from the
  write-back selection and took the strobe from the granted context. In the simulator all 12 runs
  passed, and so did 60 more seeds of ``random`` and five seeds of eight other tests. Fills are
  granted strictly oldest-first, and an older load keeps the read port busy once its rows are in, so
  a younger load does not reach its write-back first. The planted fault drops the age condition only,
  which the strobe mux relies on, so it is caught through wrong strobes. ``mixed_order`` loads at full
  vl and does not catch it. We found no input order that makes the failing case happen, so no test
  was added.
- Without the reservation rule, the load-only sequences of ``deadlock`` complete. The sequence with a
  store in the middle hangs, and ten other runs hang as well.
- The reset faults of rows 6 and 14 show only at a reset in mid-run, because the sign-off bench starts
  every register at zero. From a four-state start they show at the first reset (``rf_rd0_ready=x``).
- On the clean RTL, the four-state simulator reports 140 failures of ``a_write_command_to_macro`` in
  ``partial`` while the run still ends in BENCH PASS. They are probably rows that are marked filled
  without a write, which stay unknown there and are moved by the passes. The two-state sign-off bench
  does not see them, and we did not look further.
- The lock check failed in every run, because the locked files that this work tree was compared with
  were an older set than the committed limits. The limits files were not changed.

Rows 3, 7, 8, 9, 10, 11, 16 and 17 have no fault and keep their runs. Rows 8, 9, 10, 11, 16 and 17
are floorplan, routing, timing and IR-drop results. Row 7 is mostly the axi_aclk tree, and row 3 (low)
is covered by assertions on the fill path. Both have a functional part that a later fault could
show: counters moved to axi_aclk, and a fill bound counted from the first line.
