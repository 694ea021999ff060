Release 1.1: saturating stall counters by functional ECO
========================================================

Release 1.1 changes the six stall counters, which wrap at 2^32 in release 1.0, so that they
saturate at 0xFFFFFFFF and can be written by byte lanes (*Stevensite-LSU interface*, section
*Stall counters*). The change is made after freeze, as a functional ECO on release 1.0's routed top.
rtl/ and tb/ stay as released, and the RTL and testbench changes are the patches in ``eco/``, which
``make eco-sources`` applies to a copy in ``build/eco/src``. The partitions are release 1.0's, GDS,
abstracts and timing views, byte for byte.

Plan
----

The plan was written before the first run of the ECO's sign-off configuration, from the synthesis of
the patched copy (``make eco-plan``, ``flow/eco_plan.py``). Four trial runs of the ECO script in a
scratch folder came first; they shaped the script (cell names, sizing, the setup repair on the
routes) and are described under *What failed on the way*. They did not enter the figures below.

The patch changes the next state of 206 registers of the frozen top: the 198 registers of the six
counters (two 16-bit halves and the low half's all-ones flag each) and the write data and strobe
registers of ``u_config`` that now reach them. It adds 34 registers, all in ``u_config`` on
axi_aclk: ``w_data_q[31:7]``, ``w_strb_q[3:1]`` and the one-hot write select ``stall_write_q[5:0]``.
``w_strb_q``, one bit in release 1.0, keeps its name on bit 0. No register goes.

================================ ======= ==================================================
figure                           value   how it is counted
================================ ======= ==================================================
gates in the new cones           1,291   in front of the changed and added registers, down
                                         to registers, ports and block pins, patched
                                         synthesis
gates in the old cones           838     in front of the changed registers, frozen synthesis
nets of the new cones            1,589   on those gates and registers, patched synthesis
nets of the old cones            1,065   the same, frozen synthesis
cell growth of the frozen top    1.338   21,594 logic cells routed over 16,140 synthesized
net growth of the frozen top     1.279   25,044 nets routed over 19,588 synthesized
**cells_added, at most**         1,773   (1,291 + 34) x 1.338
**nets_rerouted, at most**       3,394   (1,589 + 1,065) x 1.279
================================ ======= ==================================================

The growth factors carry the repair, buffering and clock-tree cells by which release 1.0's own top
grew from its synthesis to its routed layout, so the bounds allow the ECO the same share of repair.
Both bounds are ``[[goal]]`` entries of ``signoff/segment_lsu_eco.toml``. Every cell of the start
keeps its place, so ``cells_moved`` is planned at 0, and ``cells_removed`` at most 838.

The new flops join the top's axi_aclk chain (``scan_in[11]`` to ``scan_out[11]``) ahead of its scan
output, which grows from 74 to 108 flops. Each takes a leaf of the axi_aclk tree near ``u_config``.
In the run they took five of the tree's leaf buffers, ``clkbuf_leaf_0_axi_aclk`` to
``clkbuf_leaf_4_axi_aclk`` (4, 19, 5, 1 and 5 flops, ``eco_clocks.rpt``), and no clock buffer was
added.

How the ECO runs
----------------

``make eco-layout`` takes release 1.0's routed top (``build/segment_lsu/final.odb``), which make builds
from the frozen sources first, and goes through these steps, each a script of ``flow/``:

1. The scan chains of the start are read from the database (``eco_chains.tcl``): each scan flop's
   master and the flop or port behind its scan input, through the hold buffers on the chain.
2. The patched synthesis is rewritten into a target netlist (``eco_netlist.py``). Every flop that
   the start holds takes the start's scan master and chain neighbour, ``w_strb_q[0]`` keeps the start's
   name ``w_strb_q``, the 34 new flops are chained ahead of ``scan_out[11]`` in name order, and the
   numbered names of the synthesis get a prefix, so that no start gate pairs with an unrelated new
   gate of the same number.
3. The routed database takes on the target netlist with every start cell locked in place
   (``functional_eco.tcl``). Registers, blocks and ports get the new netlist's signals, gates that
   still serve are kept, the gates that the change leaves dead go, and new gates are placed near
   their loads. The 28 inputs that release 1.0 left unread and that the patch reads get a port
   buffer. Each new flop must hang on a leaf of the axi_aclk tree (``eco_clocks.rpt``).
4. The new logic is sized and buffered on placement estimates, to twice the timing ECO's setup
   margin, because the estimates read the new selects behind the old incrementers a few ps too fast.
   The start's cells are locked and keep their sizes.
5. The changed cells are legalized and the changed nets routed, globally and in detail. Setup is
   judged on extracted routes and mended once more with the new cells.
   The first incremental global route of the edit ended with no overflow, the one after the setup
   repair with 48 tracks on 48 gcell edges, which the router accepts as the top's own routes do; the
   detailed route of the edit ended with no violation, no antenna violation and no wiring fault.
6. The timing ECO (``eco.tcl``) and the final stage (``final.tcl``) of the top's flow run unchanged:
   the timing ECO finds setup and hold above its margins and changes nothing, and the final stage
   puts the fill back and writes the DEF, netlist and parasitics. The GDS, the picture and the
   views follow.

Tests of the change
-------------------

The testbench patch adds ``counter_writes`` to the run ``+test=counters,counter_writes``, so the bench
keeps its twelve runs (3 s together). It saturates every counter from 0xFFFFFFF0, then goes through
every case of the interface's table: a write against a stall of its counter, with no strobe, with
counting off, around CTRL's clear, each strobe bit, a read one edge before and after the write, and
a reset of each domain alone in mid-write, with a counter write in the first AXI cycle after each
reset ends. One-cycle stalls of STALL_DONE pin the clk edges at which a write is taken and a read
samples. ``test_register_map`` now expects a written STALL register to read back.

On release 1.0's RTL, with only the testbench patch, the run fails (``signoff run --only bench`` on a
copy, 12-21 18:35)::

    BENCH ERROR cycle 126 time 134000: register 14 reads 00000000, expected ffffffff (mask ffffffff)
    BENCH ERROR cycle 68700 time 73302000: STALL_ISSUE reads 0000002a, read at cycle 68695,
      expected fffffff5 after fffffff0 was written at cycle 68687
    BENCH FAIL: 41 errors, the first is printed above

On the patched RTL all twelve runs pass, and in the whole run below they pass on the synthesized and
the ECO'd netlists too (``gatesim``, 24 of 24). Deliberate one-cycle shifts of the write, of the read
and of the event register, built by hand in scratch copies, all failed the run.

Whole run of the ECO'd top
--------------------------

The first whole sign-off run of ``signoff/segment_lsu_eco.toml`` on the layout of ``make eco-layout``
(12-21, 17:45 to 18:42, with ``--record``) ended SIGNOFF PASS, 31 checks passed, antenna and rebuilt
not applicable. The partitions' runs are release 1.0's, on the same GDS and RTL (``levels``). Lines of
the report::

    PASS  frozen       6 of 6 items passed
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 210 changes
            note: clock_tree: frozen.except allows 34 changes
    PASS  goals        5 of 5 items passed
            pass cells_added: 1593 (at most 1773)
            pass nets_rerouted: 2956 (at most 3394)
    PASS  slack        36 of 36 items passed
            setup/func/SS 0.015481 ns, scan_en to u_slice2/scan_en
            hold/func/FF 0.006207 ns, axi_awaddr[7] to u_config.aw_index_q[5]$_DFFE_PP_/D
    PASS  faults       6 of 6 items passed
            pass counter_wraps: caught by bench:run/test=counters,counter_writes: ... STALL_ISSUE
                 reads 00000011, read at cycle 68723 ...
    PASS  mutants      2 of 2 items passed   (30 of 30, control 18 of 20)
    PASS  coverage     3 of 3 items passed   (lines 100 %, branches 99.79 %)
    PASS  ir           2 of 2 items passed   (VDD 1.5234 %, VSS 0.79114 %, at most 2)
    figures: cells_added=1593 cells_removed=210 cells_resized=0 cells_moved=0 nets_rerouted=2956

The project's own checks (``make checks``) passed on the ECO'd assembly: scan shift through every chain
(``scan_in[11]`` now 108 flops, 110 inversions, 64 of 64 bits out), flat timing in both modes at both
corners (setup +8.8 ps at SS, hold +6.7 ps at FF), the slice budgets at all four placements (least
spare 26.2 ps), insertion and skew over both clocks (432.8 / 61.3 ps at SS, 257.9 / 38.1 ps at FF),
the other targets, and the four-state reset check of the patched RTL and of the ECO'd gate-level
netlist. ``make eco-equivalence`` proved the ECO'd netlist equal to the patched RTL in two chained
proofs (RTL to patched synthesis, patched synthesis to ECO'd netlist), each EQUIVALENT in under a
minute. ``make checks-cases`` saw every own check fail on its bad input, the new ones included.

Before and after
----------------

Release 1.0 is the release run of commit 17121e2; release 1.1 the whole run above and the own checks
on the same layout.

=================================== ===================== =====================
figure                              release 1.0 top       release 1.1 top
=================================== ===================== =====================
cells added / removed               -                     1,593 / 210
cells resized / moved               -                     0 / 0
nets rerouted                       -                     2,956
added: gates of the new netlist     -                     1,031 (801 logic, 230
                                                          buffers and inverters)
added: flops, port buffers          -                     34, 28
added: repair buffers               -                     500 (187 of them delay
                                                          cells for hold)
setup at sign-off, SS               +21.9 ps              +15.5 ps
hold at sign-off, FF                +8.1 ps               +6.2 ps
flat setup, SS                      +20.4 ps              +8.8 ps
flat hold, FF                       +8.7 ps               +6.7 ps
skew over both clocks, SS / FF      61.3 / 36.8 ps        61.3 / 38.1 ps
insertion delay, SS / FF            432.8 / 257.9 ps      432.8 / 257.9 ps
static IR drop, VDD / VSS           1.52 / 0.79 %         1.52 / 0.79 %
standard-cell area of the top       3,244.0 um2           3,368.2 um2
power of the workload, TT           172.4 mW              172.5 mW
top's own cells at synthesis        16,140                16,582
cells of the assembly               102,235               103,618
run time of the ECO                 -                     about 2 minutes
=================================== ===================== =====================

The run time counts the patched synthesis (10 s), the chain read-out (2 s), the functional ECO stage
(71 s), the timing ECO (11 s) and the final stage (10 s); streaming the GDS and the views come on top.

Flat setup fell most. Its worst path now runs from ``g_counter[4].high_q[1]`` to ``high_q[15]``: release
1.0's ripple incrementer of the high half, whose cells the ECO keeps locked at their sizes, then the
new select of the write and the saturation. The top's own worst setup path at sign-off is still
``scan_en``, an ordinary input in functional mode, which the new flops' scan enables load a little
more. Hold fell on the AXI inputs, whose clock leaves took the new flops.

Release run
-----------

Release 1.1 is commit 313c12e. The release run was made from a fresh clone of that commit with an
empty build folder::

    git clone ... && cd release && make signoff RELEASE=1

It went on 12-21 from 18:34 to 20:24 (110 minutes): both partitions and release 1.0's top to GDS,
release 1.0's GDS held to its checksums, the ECO, the whole sign-off runs of lane_slice, memory_port
and the ECO'd top under the release bars, the project's own checks on the ECO'd assembly and ``make
handoff``. make ended with exit status 0. Lines of the log::

    PASS release_gds 1.0 lane_slice: ... ee3cd9ecfd95853ca4ff52eed3e93327b588779a694aaed8ce4f2e377e8c929a
    PASS release_gds 1.0 memory_port: ... 7dbc7a7fda53f3e17d00d630db90120e32bebcfbeabb7e77f97745dda7b052f9
    PASS release_gds 1.0 segment_lsu: ... b5d55436a01d242e5013e15a6c9a0b28446dcbee226d7e9e96a8b349cf41dc86
    segment_lsu_eco: functional_eco
    eco: cells added 1593 removed 210 resized 0 moved 0
    SIGNOFF PASS lane_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS memory_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  frozen       6 of 6 items passed, 270 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 159 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS segment_lsu_eco: 32 passed; not applicable: antenna, rebuilt
    PASS scan_shift segment_lsu chain scan_in[11] -> scan_out[11]: 108 flops, 110 inversions, 64 of 64
         bits out after 108 cycles
    PASS flat_timing func slow setup: worst slack 8.8 ps, ... u_sequencer.u_counters.g_counter[4].
         high_q[1]$_DFFE_PP_/QN -> u_sequencer.u_counters.g_counter[4].high_q[15]$_DFFE_PP_/D
    PASS flat_timing func fast hold: worst slack 6.7 ps, ... axi_awaddr[7] -> u_config.aw_index_q[5]
    PASS slice_budgets func slow u_slice0 outputs: ... worst out_data[39] ... (26.2 ps spare)
    PASS targets clock skew fast: 38.1 ps over both clocks ...
    xcheck: PASS
    xcheck_netlist: PASS
    handoff: 49 files and MANIFEST in build/handoff, from 313c12e

Every figure equals that of the whole run above. The MANIFEST opens with ``source commit 313c12e`` and
names the top's run and layout (``run segment_lsu_eco, layout segment_lsu_eco``). ``make
eco-equivalence`` on the release build then proved the ECO'd netlist equal to the patched RTL (both
proofs EQUIVALENT, 37 s). The GDS of every level has the SHA-256 that ``runs/gds.sha256`` records for
release 1.1; the ECO'd top's, ``7a1b07cb...``, equals that of the working build, and the partitions'
are release 1.0's.

CI on a fresh clone of the same commit (``.ci/run`` with an empty HOME, while the release run went on)
ended ``12 passed, 0 failed`` in 8 minutes 14 seconds, with the bench of the ECO's configuration on the
patched copy (71 s) and its early run (105 s).

What failed on the way
----------------------

- Trial 1, the patched synthesis given to the database as it is: 4,808 scan flops turned back into
  plain flops, the chains were lost with 369 hold buffers on them, and 10,161 nets changed. The
  target netlist now takes the start's scan masters and chain neighbours (step 2 above).
- Trial 2: the two synthesis runs number their gates alike, and the database paired 62 start gates
  with unrelated new gates of the same number, resizing and moving them. The numbered names now
  get a prefix.
- Trial 3: the new gates came at their smallest sizes, and setup on the global routes read -734 ps
  (an INVxp33 with 25 loads and an 833 ps slew). The new logic is now sized on placement estimates
  before it is routed.
- Trial 4, with every start cell kept from repair: the counters' paths through release 1.0's
  incrementers read -4.7 ps on the extracted routes. The timing ECO then repaired setup and, in the
  same round, put 211 delay cells on endpoints all over the band that met hold by under 10 ps,
  moving 163 start cells; ``frozen`` failed on placement with 373 changes. Setup is now mended on the
  extracted routes inside the ECO stage, to twice the timing ECO's margin, so that the timing ECO finds
  nothing to repair.
- The first sign-off checks of the make-built ECO (``--only`` all but the bench-based checks, 12-21
  16:47) failed ``electrical:port_buffers``: 28 inputs that release 1.0 left unread (``axi_wdata[31:7]``,
  ``axi_wstrb[3:1]``) met logic with no buffer. The ECO now buffers every input that it makes read.
  Every other check that ran passed there, ``frozen`` included; ``goals`` could not judge the bench's
  figures, which that run left out.
- One proof of the ECO'd netlist against the patched RTL ended with no answer twice (900 s each,
  without and with the resets named), and with registers paired by name found no partners. The two
  chained proofs replaced it.
- The interface's first text of the write said that it loses the events of the two clk cycles that
  end at its edges. The testbench showed that the counters see each port stall one cycle later,
  because the events are registered first. The text was corrected to the edges c - 1 and c, and the
  testbench now pins that boundary with one-cycle stalls.

What was not checked
--------------------

- Only STALL_DONE's write and read boundary is pinned by one-cycle stalls; the other five counters
  rely on stalls that last through the write. Single strobe bits are checked with no stall running,
  and the reset cases use full strobes only.
- The gate-level reset check runs the kit's RVT models for the LVT and SLVT cells of the same
  functions, with no delays; it shows that the logic resets cleanly, not that it meets timing.
- No ECO round tried to win back the flat setup margin on the counters' high half, which would need
  start cells resized.
