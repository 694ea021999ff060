Trial placement of every level
==============================

First pass to detailed placement (``make -j2 place LEVEL=segment_lsu``), slow corner, 1.06667 ns,
5 % derate, 32 ps setup uncertainty, scan flops and clock gates in, ideal clocks. RTL of 15:20 (before
the memory port's last changes and before commit acd9169), 107 s for all three levels. The top was
timed through the partitions' placed timing models.

=============== ======== ======== ============== =========== =========== ====== ======
level           synth    placed   utilization    WNS global  WNS placed  TNS    SLVT
                cells    cells    synth/placed   placement
=============== ======== ======== ============== =========== =========== ====== ======
lane_slice      7,146    8,046    53.3 / 63.9 %  +36.7 ps    +55.5 ps    0      7.0 %
memory_port     23,373   28,335   45.9 / 53.0 %  -1.5 ps     -0.8 ps     -0.8   11.6 %
segment_lsu     14,482   19,099   band, column   -59.4 ps    +46.1 ps    0      5.4 %
=============== ======== ======== ============== =========== =========== ====== ======

Every level was within the 53 ps (5 % of the period) that the trial allowed.

Outline. The first run sized the partitions from synthesis's area, which includes the macros, so they
were counted twice and the floorplan check failed::

    FAIL utilization: synthesized cells and macros fill 43.6% of the core, target 54%

The outline script now takes the standard-cell area alone and the macros from their LEF. Slice
56.4 x 78.6 um became 49.9 x 71.8 um, and the memory port 230.0 x 70.5 um became 204.1 x 59.9 um. The
die came out at 215.8 x 143.6 um (1.502:1), well under the plan's 250 x 167 um, because the slices are
far smaller than estimated.

Worst paths.

- memory_port, -0.8 ps: ``rst_n`` to ``u_store.credit_pending_q[1]``, through the port guard and a
  3-bit counter, 8 cells. The input reached a register through more than one gate, against the
  partition port rule. Fixed in the RTL (commit 3369227): the reset input now feeds only the
  registered reset and, through one gate, the port's output registers.
- lane_slice, +55.5 ps: ``scan_en`` to the write-back queue's scan flops, a 6-stage tree to 3,752 flops.
- segment_lsu, +46.1 ps: ``scan_en`` to ``u_slice3/scan_en``. After global placement the top missed by
  59.4 ps on ``u_exchange.sel_unzip_first_q`` to ``u_slice1/wr_data[115]``, a weak driver on a band wire
  with the write-bus select fanning out to 512 bits. Repair at placement mended it.

Not checked in this run: clock trees, hold, routing, IR drop and sign-off timing.
