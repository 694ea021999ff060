A store's context after its completion
======================================

An eight-field store keeps its context until it has stepped through all 16 staging rows, and the
rows without bytes of its access (16 - N of them, N = B / 64 rounded up) are stepped one a cycle
after its last real read. The interface derived from this that, with SERIAL at 1, ``uop_issue_ready``
is 1 after edge c_s + 7 - N at the latest, where c_s is the edge at which the store's completion is
taken, and it left open whether the figure also holds for a store taken before SERIAL was set. We
checked that case against the store-out schedule and with simulation probes. We also checked the
STATUS register during the steps.

The probes were scratch testbenches around the ECO's patched copy of the RTL (``make eco-sources`` at
commit 20e9a52), run in the four-state simulator on 12-23 between 00:40 and 01:45 UTC. They are not in
the repository. Every partner was ready unless a row says otherwise, and edges are clk edges. The
first runs had axi_aclk rising at the falling edges of clk, which moved the STATUS reads by one edge.
Everything was run again with the bench's clocks (axi_aclk rising with every second rising edge of
clk), and only those runs are reported. The lane slice's ``a_write_command_to_macro`` assertion fires
in these probes on staging words that no write set, as in the ``partial`` bench run that the README
lists, and the probes measure edges only.

Schedule
--------

The staging read port goes to the oldest requesting context in each cycle, and a context is freed
only when it is the oldest and its last read position has been granted, one context an edge. A store
taken under the serial rule is alone in the unit. Its steps then follow its last real read G one a
cycle, the completion is taken at G + 11 at the earliest, the context is freed at G + 17 - N and
``uop_issue_ready`` is 1 after G + 18 - N, which is c_s + 7 - N.

A store taken before SERIAL was set shares the unit with other contexts, and two of them move this
edge:

- An older load whose L2 lines come late runs its passes and write-back reads after the store's last
  real read, ahead of the store's steps. Every cycle it takes moves the store's last step one edge
  later. In the probes the load completed 8 edges after its last write-back read and the store one
  edge after that, so when the load's reads come in one burst the store's completion moves two edges
  less than its steps. With these latencies this alone can bring the edge to c_s + 9 - N, which the
  probes reached for N = 5, 6 and 7.
- A younger load whose reads were all granted before the store's steps is freed one edge after the
  store's context. The unit then reads busy one edge longer, which alone gives c_s + 8 - N.

The two can meet, and we derived no bound for that case. So the figure cannot be shown for such a
store, and an eight-field store with N of 6 or 7 can also keep ``uop_issue_ready`` at 0 after c + 1.

Probes
------

Store behind an older load, taken with SERIAL at 0, SERIAL set before the store's completion and a
vl = 0 micro-op offered and held. The store was the last micro-op, so c = c_s. Every store had EEW 8
and base 0x1000. The eight-field stores with N of 1, 3, 5 and 6 ran behind loads of (vl, nf) = (16,
8), (64, 8), (8, 2), (64, 2) and (32, 4), with the load's L2 lines held back until each edge from 40
to 200, the store's data starting 0, 10, 20 or 40 cycles after it was taken, and ``rf_wrN_ready`` in
every cycle or every second one (25,760 runs). The others ran behind loads of (16, 8), (32, 4), (64,
2) and (64, 8), with lines from each edge from 60 to 180, data 0 or 20 cycles late and ``rf_wrN_ready``
in every cycle (5,808 runs):

====== === ====== ============================ ================ =============
fields N   runs   latest ready edge            figure stated    runs beyond
====== === ====== ============================ ================ =============
8      1   6,440  c_s + 6                      c_s + 6          0
8      3   6,440  c_s + 4                      c_s + 4          0
8      5   6,440  c_s + 4                      c_s + 2          528
8      6   6,440  c_s + 3                      c + 1            368
8      7   968    c_s + 2                      c + 1            6
4      1-3 2,904  c_s + 1                      c + 1            0
2      1   1,936  c_s + 1                      c + 1            0
====== === ====== ============================ ================ =============

A case beyond the figure, N = 5 behind a four-field load with vl = 32 whose lines came from edge 100:
the store's last real read at 138, the load's last write-back read at 152 and its completion at 160,
the store's completion at 161, its last step at 163, and ``uop_issue_ready`` 1 after 165, which is
c_s + 4 = c_s + 9 - N.

Store with a younger two-field load (vl = 1) taken right behind it, both with SERIAL at 0, the
store's data 60 cycles late so that the load finished its reads first, then SERIAL set and a vl = 0
micro-op offered and held. The load completes one edge after the store (c = c_s + 1):

=== ============================ ============================
N   without the load             with the younger load
=== ============================ ============================
1   c_s + 6                      c_s + 7
2   c_s + 5                      c_s + 6
3   c_s + 4                      c_s + 5
4   c_s + 3                      c_s + 4
5   c_s + 2                      c_s + 3
6   c_s + 1                      c_s + 2 (c + 1)
=== ============================ ============================

With two younger loads the second completed 11 to 22 edges after the store, and
``uop_issue_ready`` followed at c + 1.

STATUS during the steps
-----------------------

One eight-field store with CTRL at 0x1 and every partner ready, a STATUS read at several axi_aclk
edges around c_s (its address handshake). The store's last real read was granted at c_s - 11 in each
run, and its context was freed at edge c_s + 6 - N:

=== ============================= ===========================
N   reads returning 0x1           reads returning 0x4
=== ============================= ===========================
1   c_s, c_s + 2, c_s + 4         c_s + 6, c_s + 8
2   c_s - 1, c_s + 1, c_s + 3     c_s + 5, c_s + 7
3   c_s, c_s + 2                  c_s + 4, c_s + 6, c_s + 8
4   c_s - 1, c_s + 1              c_s + 3, c_s + 5, c_s + 7
5   c_s - 1                       c_s + 1, c_s + 3, c_s + 5
=== ============================= ===========================

So a read whose handshake is at edge c_s + 5 - N or earlier returns 0x1, and one at c_s + 6 - N or
later returns 0x4. By the STATUS row as it stood, every one of these reads should have returned 0x4.

Outcome
-------

The interface now leaves the latest edge unspecified for a store taken before the serial rule took
effect (before edge s + 2 of the write that set SERIAL), and its two figures stand for stores taken
under the rule. The specification's serial paragraph and design review row S1 say the same, and the
STATUS row holds a store's context until its last step. No bench run checks any figure of this
record, and the probes were not kept.
