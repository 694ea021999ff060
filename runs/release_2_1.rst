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

The plan was fixed as ``eco/serial_issue.plan.tsv`` before the first ECO run. Each row names a pin
and the net that it lies on after the ECO. The ECO script reads the same file, so the plan and the
layout cannot drift apart.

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
unit idle           D of ``status_idle``, from the present registers (note 1)    ``_16815_``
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
- Read-back: ``OR2(read data bit 2, AND2(read address CTRL, S))`` replaces the second input (A2) of the OA21 in front of ``rdata_q[2]``, whose B input keeps the
  reset.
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

S runs from g03 to the OAI22 of g02, about 26 um south, and to the AND2 of g04, about 25 um north. All three groups lie in the control
column, west of the band, so no ECO net enters the band where the top's global route overflows.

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
