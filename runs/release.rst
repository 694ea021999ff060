Release 1.0
===========

Release 1.0 is commit 17121e2. A tag ``v1.0`` was set on it in the working repository, but it did not
travel with the branch, and a clone of main does not show it, so the release is named by its commit.
It holds the RTL of commit 2862bb9, the flow of the
closure (run record *Closure*) and the sign-off faults of the design review. The release run was made
from a fresh clone of that commit with an empty build folder::

    git clone ... && cd release && make signoff RELEASE=1

It went on 12-21 from 13:21 to 14:51 (90 minutes): every level to GDS, the whole sign-off run of
lane_slice, memory_port and the top under the release bars (``signoff run ... --release``), one at a
time with the partitions first, then the project's own checks and ``make handoff``. make ended with
status 0. The three GDS files are byte-identical to those of the closure runs.

Verdicts
--------

::

    signoff run signoff/lane_slice.toml  --release --out build/signoff/lane_slice.full
    PASS  faults       2 of 2 items passed, 76 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lane_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/memory_port.toml  --release --out build/signoff/memory_port.full
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS memory_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/segment_lsu.toml  --release --out build/signoff/segment_lsu.full
    PASS  slack        36 of 36 items passed, 192 s
    PASS  ir           2 of 2 items passed, 957 s
    PASS  drc          3 of 3 items passed, 2211 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 112 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS segment_lsu: 31 passed; not applicable: frozen, antenna, rebuilt

``signoff/pending`` is empty, so nothing was open under the release bars. The runs ended at 13:36,
13:59 and 14:38. Antenna is not applicable because the kit has no antenna rules, frozen and rebuilt
because the configuration freezes and lists nothing, and levels at a partition because it holds no
hardened block.

=============================== ================== ================== ==================
figure (release run)            lane_slice         memory_port        segment_lsu
=============================== ================== ================== ==================
setup at SS                     +37.0 ps           +13.6 ps           +21.9 ps
hold at FF                      +8.4 ps            +9.3 ps            +8.1 ps
static IR drop, VDD / VSS       0.80 / 0.74 %      0.79 / 0.74 %      1.52 / 0.79 %
power at TT (workload)          21.2 mW            81.5 mW            172.4 mW
cell area                       2,273 um2          5,120 um2          3,244 um2
die area                        3,897.9 um2        12,651 um2         36,642 um2
=============================== ================== ================== ==================

Own checks
----------

::

    PASS flat_timing func slow setup: worst slack 20.4 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat_timing func fast hold: worst slack 8.7 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat_timing shift slow hold: worst slack 19.4 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat_timing shift fast hold: worst slack 8.7 ps, TNS 0.0 ps, 0 failing endpoints
    PASS slice_budgets func slow u_slice0 outputs: 279 ports, worst out_data[39] 173.8 ps inside
         against 200.0 ps allowed (26.2 ps spare), 0 ports over budget, 0 ports without a timed path
    PASS targets clock skew slow: 61.3 ps over both clocks (at most 100 ps)
    PASS targets outline: 234.792 x 156.060 um, 1.504:1 (1.5:1 +- 0.02)
    xcheck: PASS

Every item of scan shift (all chains of every level), flat timing (both modes, both corners, with
clock coverage and parasitics annotation), the slice budgets (inputs and outputs of all four
slices), the targets and the four-state reset check passed. The lines above are shortened.

Hand-off
--------

``make handoff`` wrote 49 files and the MANIFEST to ``build/handoff``::

    handoff: 49 files and MANIFEST in build/handoff, from 17121e2

The MANIFEST opens with ``source commit 17121e2`` and each level's verdict (PASS, signoff 1.6d) and
IR figures, followed by the SHA-256 of every file. The package is the one that the integration
notes describe.

The GDS of every level has the SHA-256 that ``runs/gds.sha256`` records for release 1.0, and ``make
release-gds`` holds a new build to them::

    lane_slice   ee3cd9ecfd95853ca4ff52eed3e93327b588779a694aaed8ce4f2e377e8c929a
    memory_port  7dbc7a7fda53f3e17d00d630db90120e32bebcfbeabb7e77f97745dda7b052f9
    segment_lsu  b5d55436a01d242e5013e15a6c9a0b28446dcbee226d7e9e96a8b349cf41dc86

The closure build and a clean ``make signoff RELEASE=1`` of commit b33b5a6 on a second machine (58
minutes, every figure of the targets table the same) gave the same three checksums.

CI on a fresh clone of the same commit (``.ci/run`` with an empty HOME) ended ``10 passed, 0 failed``
in 6 minutes 37 seconds.

What stays open
---------------

Release 1.0 is signed off. It carries the weaknesses that the README lists: 348 tracks of overflow at
the end of the top's global routing (detailed routing clean), nine mutants that no legal input can
tell apart, and two review rows whose functional part has no fault yet.
