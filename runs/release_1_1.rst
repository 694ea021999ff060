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
