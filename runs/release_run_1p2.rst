Release run of 1.2
==================

``release_run_1p2`` is ``make THREADS=8 signoff`` on a clean clone of
commit b8785ee, with an empty build folder (a plain folder, not a link).
It started at 01:07:42 UTC and ended at 04:02:22 UTC, 175 minutes, with
exit 0. It synthesized the frozen RTL for the base and the 140 MHz grade
and both patched copies, laid out the four databases, proved each netlist
equivalent to its RTL, wrote the hand-off views of the four, ran the four
whole sign-offs one after the other and then ``make own_base``,
``make own_metal``, ``make own_eco`` and ``make own_grade`` on their
parasitics. CI (``.ci/run``) passed 10 of 10 steps on another clean clone
of the same commit, with an empty HOME and 4 threads, in 9 minutes 45
seconds, beside the release run.

Verdicts
--------

==================== ================================ =========================================
database             whole sign-off                   own checks
==================== ================================ =========================================
base                 SIGNOFF PASS, 29 checks          all pass: scan, reset, utilization,
                                                      spares, power, clocks, loop
weight               SIGNOFF PASS, 30 checks with     all pass: no cell changed, held layers
                     frozen                           unchanged, scan, reset, utilization,
                                                      power, clocks, loop
decision gate        SIGNOFF PASS, 30 checks with     all pass: 228 of 300 instances changed,
                     frozen                           scan, reset, utilization, power, clocks,
                                                      loop
140 MHz grade        SIGNOFF PASS, 29 checks          all pass: scan, reset, utilization under
                                                      52.9%, spares, power at 140 MHz, clocks,
                                                      loop, abstract against the base's
==================== ================================ =========================================

The lock check had nothing to compare in the clone, so each run lists it
as not applicable; it passed in the recorded sign-offs. Each run's record
check compared its figures with ``runs/signoff.csv`` and passed, 24 of 24.

Figures
-------

============================================== ============== ============== ============== ==============
figure                                         base           weight         decision gate  140 MHz grade
============================================== ============== ============== ============== ==============
clock                                          117 MHz        117 MHz        117 MHz        140 MHz
setup slack, slow corner                       +0.892 ns      +0.892 ns      +0.892 ns      +0.223 ns
hold slack, fast corner                        +0.125 ns      +0.125 ns      +0.125 ns      +0.112 ns
power on the workload (estimate)               117.74 mW      117.76 mW      117.94 mW      140.84 mW
SRAM power, kit's typical view (estimate)      33.64 mW       33.64 mW       33.63 mW       40.08 mW
static drop VDD / VSS                          0.20% / 0.16%  0.21% / 0.16%  0.21% / 0.16%  0.24% / 0.20%
synthesized cells                              51,240         51,233         51,253         51,598
DRC markers                                    0              0              0              0
utilization (own check)                        52.37%         52.37%         52.44%         52.61%
idle / full-load cell power (own, estimate)    2.88 / 85.82   2.88 / 85.84   3.04 / 85.74   3.46 / 103.03
                                               mW, 3.4%       mW, 3.4%       mW, 3.6%       mW, 3.4%
memory clock lead, slow corner (own)           0.748 to       0.748 to       0.748 to       0.623 to
                                               0.944 ns       0.944 ns       0.945 ns       0.912 ns
memory read margin, slow corner (own)          +1.807 ns      +1.807 ns      +1.807 ns      +0.223 ns
memory input hold margin, fast corner (own)    +0.147 ns      +0.147 ns      +0.147 ns      +0.147 ns
decision loop slack, slow corner (own)         +1.053 ns      +1.053 ns      +1.051 ns      +0.479 ns
scan flops on 8 chains (own)                   8,362          8,363          8,396          8,362
============================================== ============== ============== ============== ==============

Every figure of the README was compared with this run and none moved. The
final DEF and netlist of each database have the same content as the ones
that its recorded sign-off judged:

================ ===================== ================================================================
database         file                  SHA-256
================ ===================== ================================================================
base             ``5_final.def``       8add2cd7d11a3edaa42c9c0e9cfd8e5236fc960e61edf7b9db2dc8117a0b0e9e
base             ``5_final.v``         f7956be9cde922bb06bf1fb71024fbc1685632b08bcd3b28832346dd2c6714ce
weight           ``5_final.def``       7590e3ee6e0f59fe2707b08a91852ad1ba3b635ebce6db4f0146dcad02ded9d1
weight           ``5_final.v``         f0b85fec9f12318cd79049fe44e9d233d44d7f888010b115a006e4470358c917
decision gate    ``5_final.def``       df54ab34c30b58ad4d1bacd29975bbc2c4de5fbbcaa06d0a200a2b355b412b50
decision gate    ``5_final.v``         6847d90f35e44f1e4da06141a363ddeb64fb0fe6d31b1a87be19e12a1c1fb188
140 MHz grade    ``5_final.def``       b032aba230cb71711afa67357aba116269d9f89253dce4674503530338769466
140 MHz grade    ``5_final.v``         a80a5593266872fbf06bb34dcc01251f478ed6762d7a23666c6b3f86f62a0477
================ ===================== ================================================================

The DEFs of the three 1.1 databases are also those of ``release_run_1p1``,
so the grade's variables and the shared flow changes left them unchanged.
The GDS files differ from the workspace's only in the date fields of the
library and structure headers (537 records, 535 in the grade), which the
merge writes at each run.

The sign-off's comparison of the final netlist with the RTL leaves
compare points of ``u_sequencer.hold_total`` to random cycles in each run:
4 of 28,112 (base and grade), 5 of 28,115 (weight) and 4 of 28,214
(decision gate). The equivalence proofs of each netlist with its RTL and
the sign-offs' equiv of each final netlist with its synthesis are complete.

Release bars
------------

After it, ``signoff run --release`` ran on the four configurations in the
workspace at the same commit, whose final DEFs are the ones above, one
after the other.

===================================== =====================================================
configuration                         ``signoff run --release``
===================================== =====================================================
base (``release_base_1p2``)           SIGNOFF PASS, 30 passed, 784 s
weight (``release_metal_1p2``)        SIGNOFF PASS, 31 passed, 858 s
decision gate (``release_eco_1p2``)   SIGNOFF PASS, 31 passed, 873 s
140 MHz grade (``release_grade_1p2``) SIGNOFF PASS, 30 passed, 893 s
===================================== =====================================================

Each count includes the lock check, which passed in the workspace. At a
release of over 10,000 cells the command leaves out the kit's extra DRC
rules and says so in a note; the whole sign-offs of the release run ran
them and passed. No bar stays open.
