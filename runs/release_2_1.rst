Release 2.1: serial issue as a metal-only ECO on release 2.0's routed top
===========================================================================

Release 2.1 adds CTRL bit 2 (SERIAL), which makes the unit take one micro-op at a time
(*Stevensite-LSU interface*, section *Serial issue (release 2.1)*). The change is made after tape-out
in the metal and via layers alone: the base layers of release 2.0 stay, and the logic is built from
the top's spare cells (*Stevensite-LSU specification*, section *Spare cells*). The partitions are
release 2.0's, GDS, abstracts and timing views. rtl/ and tb/ stay release 2.0's, and the RTL and
bench changes are patches in ``eco/`` that make applies to a copy.

ECO plan
--------

The plan was committed as ``eco/serial_issue.plan.tsv`` (3c0e6ec) before the first ECO run, and
changed once, after run 3 (9a7e637, section *ECO runs*). Each row names a pin and the net that it lies
on after the ECO. The ECO script reads the same file, so the plan and the layout cannot drift apart.
The committed plan did not state the bound on rerouted nets, which follows from it: the nets that its
rows name and the nets that those pins leave. This section was written after the runs of section
*ECO runs*, and describes the plan as changed.

Logic. Release 2.0 already computes, in the top, every signal that the mode needs:

=================== ============================================================= ===========
signal              function in release 2.0's netlist                             net
=================== ============================================================= ===========
CTRL write          write handshake done, address CTRL, ``axi_wstrb[0]``          ``_16811_``
no CTRL write       its complement                                                ``_16812_``
written bit 2       ``w_data_q[2]``, inverted (the flop's QN)                     ``_00250_``
u_config running    ``rst_q_n`` of u_config                                       ``_09508_``
read address CTRL   ``ar_index_q`` is 0                                           ``_10591_``
read data bit 2     release 2.0's next value of ``rdata_q[2]`` before the reset   ``_10625_``
unit idle           D of ``status_idle``, from the present registers (note 1)     ``_16815_``
micro-op taken      ``uop_issue_valid`` and ``uop_issue_ready``                   ``_09633_``
ready reset         the term that clears the next ``uop_issue_ready``             ``_16931_``
=================== ============================================================= ===========

Notes on two of these nets, which the review of the plan asked about:

1. ``_16815_`` is computed from the registers as they stand in the cycle, not from the edge's
   transfers: the intake count, the completion queue's count, its skid register and
   ``uop_done_valid``. In the cycle whose edge takes a completion, ``uop_done_valid`` is still 1, so
   the unit reads busy, and it reads idle one cycle later. A micro-op taken at the edge is not in
   it, which is why the hold also takes ``_09633_``.
2. ``rdata_q`` is clocked through u_config's read clock gate, which opens only in the cycle after an
   address handshake. The read-back term therefore changes no read data while RVALID waits.

The ECO adds three pieces of logic with these gates (S is the serial bit, Sn its complement):

- The serial bit: one scan flop on axi_aclk. Its next value is
  ``AND2(running, AOI22(write, written_n, no_write, Sn))``, which is the written bit on a CTRL write,
  the old bit otherwise, and 0 while u_config is in reset. The flop's QN gives Sn, and an INVx4 gives
  S to the far loads.
- Read-back: ``OR2(read data bit 2, AND2(read address CTRL, S))`` replaces the second input (A2)
  of the OA21 in front of ``rdata_q[2]``, whose B input keeps the reset.
- The hold: ``held = INV(OAI22(S, S, INV(idle next), taken))`` is S and (a micro-op outstanding or one
  taken now). ``OR2(ready reset, held)`` drives both clear pins (B1, B2) of the AO32 whose inverse is the
  next ``uop_issue_ready``. The hold therefore joins the ready logic beside its reset, off the path
  from ``uop_issue_valid`` through the intake counter, which limits the top's setup.

Spares. Ten spares of three groups of the control column, each beside the logic that it joins:

===== ============ =============================================== ====================================
group place (um)   cells used                                      nearest logic
===== ============ =============================================== ====================================
g02   x 3.7, y 65  INVx2, OAI22, INVx4, OR2                        ``uop_issue_ready`` (2.2, 60.5),
                                                                   ``status_idle`` D (5.1, 64.3)
g03   x 3.7, y 90  SDFHx1 (dff_0), INVx4, AOI22, AND2              u_config's registers (y 96 to 104)
g04   x 3.7, y 116 AND2, OR2                                       the OA21 of ``rdata_q[2]`` (5.5, 104)
===== ============ =============================================== ====================================

S runs from g03 to the OAI22 of g02, about 26 um south, and to the AND2 of g04, about 25 um north.
All three groups lie in the control column, west of the band, so no ECO net enters the band where
the top's global route overflows.

Clock and chain. The serial flop takes its clock from ``clknet_leaf_4_axi_aclk``, the leaf of
u_config's ``ar_index_q`` and ``rst_q_n`` registers (driver at 1.5, 97.7 um, 10 um away), and its
scan enable from ``net6158``, the scan-enable buffer of the same registers. It joins the top's
axi_aclk chain (``scan_in[11]``) between ``u_config.rst_q_n`` and ``u_config.ar_index_q[2]``, which
share that leaf, so the chain grows from 108 to 109 flops.

Nets. The connections change 25 nets: 15 of release 2.0 (the nine signals above, the clock leaf,
the scan enable, the chain link ``_04735_`` and the tie nets of g02, g03 and g04) and 10 new ones
(``eco_*``). The bound for ``nets_rerouted`` is these 25 and no other net.

Timing, as planned. Every new path is short against its period: the serial bit's own loop and the
read-back are axi_aclk to axi_aclk (2,133 ps), and the bit reaches the ready logic of g02 over one
axi_aclk to clk crossing (1,067 ps). The hold path from ``uop_issue_valid`` keeps the hold buffer in
front of ``uop_issue_ready`` that release 2.0 placed. Spare buffers are left for setup or hold
misses, if the routed paths show any.

ECO runs
--------

The ECO is one stage, ``flow/spare_eco.tcl``, on release 2.0's ``final.odb`` (make target
``eco-layout``, results in ``build/segment_lsu_eco``). Each run below decided something. Timing is the
flow's own, on its extraction; sign-off's figures are in section *Results*.

1. The router's own edit session, which release 1.1's functional ECO used, takes the fill out as
   soon as it opens, and with the fill held it stopped in legalization, 8,718 sites short (the log
   lines are in ``tools/README.rst``). Fill is part of the base layers, so that session cannot serve. The stage now
   uses the plain incremental global route (``global_route -start_incremental`` and
   ``-end_incremental``) and one ``detailed_route``, which moves no cell.
2. The spares and their tie nets are dont_touch from release 2.0's flow, so the first reconnection
   stopped, first on a spare's pin and then on its tie net. The stage frees each used spare and each net that it
   changes, and marks them dont_touch again after the edit.
3. First complete run, with the hold behind the next value of ``uop_issue_ready`` through an AND2.
   The 24 planned nets were routed in 2 s with no router, antenna or wiring fault, and a comparison
   of the NETS sections of the two DEFs found no other net changed. The top's worst setup fell from
   +39.1 to +33.0 ps, on the path that already limited release 2.0:

   ::

     uop_issue_valid (in)                480.0 input delay
     _21388_/Y (AND2x2)                   taken
     _27874_ .. _27878_ (FAx1 x 3)        intake count, next value
     _28689_/Y (AO32x1), _28690_/Y (INV)  next uop_issue_ready
     spare_segment_lsu_g02_and2/Y          +30.2 ps  (the ECO's AND2)
     hold9272/Y (HB1xp67)
     u_sequencer.u_intake.uop_issue_ready$_DFF_P_/D      slack 33.0 ps (MET)

4. The plan was changed (commit 9a7e637) so that the hold joins the AO32's clear pins beside the reset
   (``OR2(ready reset, held)`` into B1 and B2). The counter path is then as in release 2.0: worst setup
   +39.1 ps and hold +10.1 ps in the flow's timing, the same as release 2.0's final stage, with 25
   nets changed (15 existing, 10 new) and no other.

.. image:: segment_lsu_eco_serial.png
   :width: 300
   :alt: The control column from y = 52 to 124 um with only the ECO's 25 nets drawn: g04 with the
         read-back at the top, g03 and u_config in the middle, the serial bit's wire south to g02 and
         the ready logic at the bottom

The picture (``flow/eco_picture.tcl``) shows the ECO's nets alone over the control column, from y =
52 to 124 um: the read-back at g04, the serial flop and its logic at g03 among u_config's registers,
and the serial bit's wire to the hold at g02 beside ``uop_issue_ready``.

Sign-off of the first ECO layout found one fault of the configuration, not of the layout. The first
``[frozen]`` table listed all ten used spares as exceptions, and the check failed:
``fail listed: 9 frozen.except names that match no change``. Only the serial flop changes a kept
kind (``clock_tree: frozen.except allows 1 changes``), because the other spares keep their cell and
place. The exception list now holds the flop alone, and the other nine are named with their use in a
comment. With it, ``frozen`` passes 6 of 6 items, with ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` at 0 and ``nets_rerouted`` at 25.

The project's scan shift check failed on the ECO'd top at first: ``FAIL scan_shift segment_lsu module
segment_lsu: 48 spare flops, 1 of them on chains``. It held every spare flop off the chains. It now
reads the ECO plan (``--eco``), counts the planned spare flop among the level's flops, and passes:
``4844 of 4844 flops on chains``, ``47 spare flops, 0 of them on chains`` and ``scan_in[11] ->
scan_out[11]: 109 flops, 111 inversions, 64 of 64 bits out after 109 cycles``. The flat timing's
clock count reads the same plan.

Tests
-----

The bench patch (``eco/serial_issue.tb.patch``) was written from the interface's new text by an
engineer who did not write the RTL patch, and committed before it (d09c479, then bd2fa03). It adds
five tests and a monitor that, while SERIAL is in effect, checks ``uop_issue_ready`` after every clk
edge against the rule (0 while a micro-op is outstanding or taken at the edge, 1 otherwise) and
flags any micro-op taken while one is outstanding. It follows each CTRL write and ``axi_aresetn`` to
the clk edge s.

=================== ================================================================================
test                checks
=================== ================================================================================
serial_basic        SERIAL at 0 first (release 2.0's ready with up to three micro-ops in flight), then
                    SERIAL set before traffic: 64 mixed loads and stores with vl = 0 and reserved nf
                    among them, random back-pressure and ``uop_done_ready`` held off for random spans;
                    STALL_ISSUE equals the stalls seen at the ports
serial_toggle       a set with micro-ops first offered at s - 1 to s + 2 and a clear with the
                    completion at s - 2 to s + 1 or held, each with exact take edges; then SERIAL
                    toggled at random under 64 micro-ops
serial_resets       ``rst_n`` alone twice mid-traffic (SERIAL stays, first micro-op offered in the
                    first cycle out of reset and taken at f + 4), ``axi_aresetn`` alone with the
                    completion held or taken at s - 1, and the first AXI write and read after it
serial_register     reset value 0x1, writes and read-back, strobes 1110, 0000 and 0110 that change
                    nothing, reads at h and h + 1, and STALL_ISSUE = c + 1 - a for a held micro-op
serial_workload     the workload with SERIAL at 1, which prints its intervals as figures
=================== ================================================================================

On release 2.0's RTL each new test fails and the twelve old runs pass. The first failing lines
(Verilator):

::

  serial_basic     register 00 reads 00000001, expected 00000005 (mask ffffffff)
  serial_toggle    uop_issue_ready is 1 after edge 44, expected 0: SERIAL is 1 with 2 outstanding,
                   the last taken at edge 43 (SERIAL last changed at s = 43)
  serial_resets    uop_issue_ready is 1 after edge 49, expected 0: SERIAL is 1 and a micro-op is taken
                   at that edge (SERIAL last changed at s = 43)
  serial_register  SERIAL written 1: 3 of three micro-ops taken behind a held completion port, expected 1
  serial_workload  uop_issue_ready is 1 after edge 47, expected 0: SERIAL is 1 and a micro-op is taken
                   at that edge (SERIAL last changed at s = 43)

One-cycle shifts of ``uop_issue_ready`` in scratch copies of the patched RTL (four-state simulator),
each run with the whole bench and again with the monitor silenced so that the directed checks show
their own lines:

=========================== =====================================================================
shift                       failing lines
=========================== =====================================================================
ready rises at c            monitor ``uop_issue_ready is 1 after edge 965, expected 0 ... 1
                            outstanding``; STALL_ISSUE ``reads 86 ... expected 87``; clear ``taken at
                            edges 360 363, expected 361 363``; the ``rst_n`` and ``axi_aresetn``
                            checks
ready rises at c + 2        monitor ``uop_issue_ready is 0 after edge 966, expected 1``; STALL_ISSUE
                            ``reads 88 ... expected 87``; clear ``taken at edges 382 383, expected
                            381 383``
ready falls one edge late   issue-mode check ``2 of three micro-ops taken ... expected 1``;
                            STALL_ISSUE; set ``taken at edges 168 169, expected 168``; clear; both
                            reset checks. The monitor's take check was silent here, and it was
                            mended after the release commit (c842e9a)
mode change followed at s   set ``taken at edges 42 43, expected 42 43 44``; clear; ``axi_aresetn``
mode change at s + 2        monitor ``uop_issue_ready is 1 after edge 44, expected 0 ... (s = 43)``;
                            set, clear and ``axi_aresetn`` take edges
=========================== =====================================================================

The mode-change shifts are caught only by ``serial_toggle`` and ``serial_resets``, since the other
tests set the bit before traffic. The register checks cannot be tripped by a shift of ready, and
fail on release 2.0 and on the two reset faults instead.

Faults, each caught by the ECO's serial bench run in sign-off's faults check (12 of 12 with
release 2.0's eight):

=========================== ===================================================================
fault                       first failing line
=========================== ===================================================================
serial_bit_ignored          ``uop_issue_ready is 1 after edge 7742, expected 0: SERIAL is 1 and a
                            micro-op is taken at that edge``
serial_ready_early          ``uop_issue_ready is 1 after edge 7872, expected 0: SERIAL is 1 with 1
                            outstanding``
serial_axi_reset_kept       ``... SERIAL clears at s = 4323, with the completion held: micro-ops
                            taken at edges none, expected 4325 4326``
serial_core_reset_clears    ``register 00 reads 00000001, expected 00000005``
=========================== ===================================================================

Coverage and mutants of the patched RTL: 100 % of lines and 99.8 % of branches, 30 of 30 mutants
of the whole draw and 18 of 20 of the control draw caught. The two survivors are release 2.0's
(``u_exchange.g_cell[2].u_cell.rst_q_n`` stuck at 1, ``u_slice3.rst_q_n`` inverted at its output
gate), argued in run record *Surviving mutants*. The five mutants drawn in ``uop_intake`` and
``lsu_config`` were all caught. The bench passes on the ECO'd netlist in sign-off's gate
simulation (24 of 24 items).

Not checked, or checked only in part:

- the release-2.0 rule for ``uop_issue_ready`` with SERIAL at 0 is not modelled in full; the bench
  checks only that ready is 1 with up to three micro-ops in flight, and the equivalence checks and
  release 2.0's runs cover the rest.
- edges e and e + 1 of ``rst_n`` with a micro-op outstanding, and a CTRL write at edge e - 1 of
  ``axi_aresetn``, are modelled by the bench but have no test of their own.
- STALL_ISSUE is checked directly for one wait length, and not with counting disabled.
- a CTRL read held by RREADY across a write of SERIAL was added to ``serial_register`` after the
  release commit (5afeece, design review S3); a scratch copy with u_config's read clock gate always
  open fails it with ``CTRL read held at cycle 11199 across a write of SERIAL = 1: RVALID 1, RDATA
  00000005, RRESP 00, expected 1, 00000001, 00``. Before, only a random RREADY stall in the reset
  run caught that copy.
- in the four-state simulator the ``partial`` run fails the lane slice's assertion
  ``a_write_command_to_macro`` 140 times, on release 2.0's RTL and bench as well; the two-state runs
  of sign-off pass. The cause was found after the release run: unknown bits of staging words that
  were never written, carried faithfully (section *The four-state partial run* below).
- the workload with SERIAL at 1 has no target; its intervals are figures.

Results
-------

The release run is a clean ``make signoff RELEASE=1`` of commit 787d9ae in a fresh clone with an
empty ``build/``, from 08:22 to 09:44 UTC on 12-22 (1 h 22 min). A first release run of the same
commit, begun at 05:37, was cut off when its machine was shut down, after the SIGNOFF PASS of
lane_slice, memory_port and segment_lsu and during the whole run of segment_lsu_eco; its log went
with the machine, and the run was made again from an empty ``build/`` on the next machine. The
figures below are all from that second run. It rebuilt release 2.0's three levels and held them to their
checksums:

::

  PASS release_gds 2.0 lane_slice: build/lane_slice/final/lane_slice.gds e21a30d1dd9f...
  PASS release_gds 2.0 memory_port: build/memory_port/final/memory_port.gds f87a51b38979...
  PASS release_gds 2.0 segment_lsu: build/segment_lsu/final/segment_lsu.gds 28dd968f7afe...

It then ran the ECO (6 s for the stage in this run, 13 s in the working build) and gave the same
ECO'd GDS as the working build (SHA-256 b1e3a485...), whose checksum runs/gds.sha256 now holds as
release 2.1.

The whole runs, under the release bars, in the order they ran:

::

  SIGNOFF PASS lane_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS memory_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS segment_lsu: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS segment_lsu_eco: 32 passed; not applicable: antenna, rebuilt

  segment_lsu_eco, among its groups:
  PASS  frozen       6 of 6 items passed
          note: clock_tree: frozen.except allows 1 changes
  PASS  goals        8 of 8 items passed
  PASS  equiv        6 of 6 items passed
  PASS  faults       12 of 12 items passed
  figures: ... bench_serial_seg8_load_interval_cycles=119 bench_serial_seg2_load_interval_cycles=53
    synth_cells=16697 ... power_mw=172.62 period_ns=1.0667 setup_slack_ns=0.045019
    hold_slack_ns=0.009015 timed_endpoints=31551

The project's own checks on the ECO'd assembly (``make eco-checks``) then passed, every line a PASS:

::

  PASS scan_shift segment_lsu chain scan_in[10] -> scan_out[10]: 4735 flops, 4789 inversions, 64 of 64 bits out after 4735 cycles
  PASS scan_shift segment_lsu chain scan_in[11] -> scan_out[11]: 109 flops, 111 inversions, 64 of 64 bits out after 109 cycles
  PASS flat_timing func slow setup: worst slack 19.2 ps, ... worst path scan_in[7] -> u_slice3/wr_data_q[123]$_DFF_P_/SI
  PASS flat_timing func slow functional setup: worst slack 38.7 ps, worst path l2_req_ready -> u_memory_port/clone_4_u_request_g_data_6__u_out_gate_u_icg/ENA
  PASS flat_timing func fast hold: worst slack 6.4 ps, ... worst path u_memory_port/u_request.g_data[1].out_group_q[47]$_DFF_P_/QN -> u_memory_port/u_fill.line_q[405]$_DFF_P_/SI
  PASS slice_budgets func slow u_slice1 outputs: 279 ports, worst out_data[15] 186.7 ps inside against 200.0 ps allowed (13.3 ps spare), ...
  PASS targets clock skew slow: 59.2 ps over both clocks, ... (at most 100 ps)
  PASS targets clock skew fast: 41.7 ps over both clocks, ... (at most 100 ps)
  PASS targets SLVT: 9540 of 100712 cells of the assembly, 9.5 % (at most 28 %; ...)
  xcheck: PASS
  xcheck_netlist: PASS
  PASS spares segment_lsu eco: 37 of 37 pins of eco/serial_issue.plan.tsv on their planned nets, 33 of the pins on 10 used spares
  PASS spares segment_lsu used: 10 spares named by the ECO plan with their other pins tied or open, 0 other spares in use
  PASS spares segment_lsu capacity: 374 of 384 spares free, tie cells aside, 10 used in g02 g03 g04

and ``make handoff`` wrote its package with the ECO'd top:

::

  handoff: 52 files and MANIFEST in build/handoff, from 787d9ae

The run ended with exit status 0.

Release 2.0 against release 2.1. Timing is sign-off's, flat timing and clocks the project's own
checks, all from the release runs of each release but where a row says otherwise.

=============================== ====================== ====================== ==================================
figure                          release 2.0            release 2.1            note
=============================== ====================== ====================== ==================================
lane_slice setup / hold         +38.1 / +8.8 ps        +38.1 / +8.8 ps        the same GDS
memory_port setup / hold        +13.5 / +5.6 ps        +13.5 / +5.6 ps        the same GDS
top setup / hold                +45.04 / +9.0 ps       +45.02 / +9.0 ps       ``scan_in[7]`` into ``u_slice3``
flat setup, SS                  +19.4 ps               +19.2 ps               ``scan_in[7]`` into ``u_slice3``
flat setup, functional paths    +38.9 ps (note 1)      +38.7 ps               ``l2_req_ready`` to a memory-port
                                                                              clock gate
flat hold, FF                   +6.4 ps                +6.4 ps                memory-port scan link
clock skew, SS / FF             59.3 / 41.8 ps         59.2 / 41.7 ps
insertion delay, SS / FF        452.4 / 267.4 ps       452.4 / 267.4 ps
top IR drop, VDD / VSS          1.53 / 0.80 %          1.53 / 0.80 %
top power                       172.62 mW              172.62 mW              workload run, SERIAL at 0
nets rerouted                   (none)                 25 (bound 25)          15 of release 2.0, 10 new
spares used                     0                      10: INVx2 1, INVx4 2,  of the top's 408
                                                       AND2 2, OR2 2, AOI22
                                                       1, OAI22 1, SDFHx1 1
chain ``scan_in[11]``           108 flops, 110         109 flops, 111         the other eleven unchanged;
                                inversions             inversions             the chain now inverts
chain ``scan_in[10]``           4,735 flops            4,735 flops            the longest
top layout time                 213 s (stages)         6 s (ECO stage)        stage logs; this release run
                                                                              rebuilt release 2.0's top in 113 s
=============================== ====================== ====================== ==================================

Note 1: release 2.0's release run had no functional-path report; the figure was measured on its
layout (the same GDS) in this release's working build.

The four-state partial run
--------------------------

After the release run, the 140 failures of ``a_write_command_to_macro`` in the four-state
simulator's ``partial`` run were traced in a scratch copy of release 2.0's RTL and bench (commit
56835ff; the lane slice is the same in release 2.1). Two probes were added there and nowhere else:

- in the lane slice, a check at every clk edge one cycle after ``wr_valid``, comparing
  ``wr_valid_q``, ``wr_row_q`` and ``wr_data_q`` with the expected values by four-state identity
  (``===``) and printing whether the expected data held unknown bits;
- in the macro model, a print of every read of a word with unknown bits.

Results of the ``partial`` run, seed 1:

::

  140 edges with unknown bits in the expected data, all of them from wr_data (none from the queue)
    and all identical to what wr_data_q captured: 0 mismatches under ===
  400 reads of staging words with unknown bits, all in the store staging macros (u_store) of the
    four slices
  BENCH PASS

A third run of the scratch copy had the macro model's 64 words start at 0, as a two-state run's
storage does. It gave ``BENCH PASS`` with no failure of ``a_write_command_to_macro`` and no read of
an unknown word. The failures are therefore the assertion's ``==`` turning unknown when the data
carries bits that the four-state macro model holds unknown: bits of words that no write set, or
left unset by a write mask. No register captured a wrong value. Whether the unknown bits reach a
byte that the memory port writes with its strobe set was not examined; the bench's data checks pass
in both runs. The RTL is release 2.0's and stays as it is: the assertion would need a four-state
identity, or the macro model an initial content, to run clean in a four-state simulator, and both
are listed for a later release.

