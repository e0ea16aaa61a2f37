Release run of 1.4
==================

``release_run_1p4`` is ``make THREADS=8 signoff`` on a clean clone of
commit b8d2829, with an empty build folder (a plain folder, not a link).
It started at 17:59:23 UTC and ended at 22:03:43 UTC, 244 minutes,
with exit 0. It synthesized the frozen RTL for both grades and the
derivative's patched copy, laid out the seven databases, proved each
netlist equivalent to its RTL, the revisions' to their patched copies
(seven proofs, each EQUIVALENT), compared each
revision's frozen table and the derivative's feed points with the
committed ones, wrote the hand-off views of the seven (the flows and views
took the first 10 minutes, to 18:08:55), ran the seven whole sign-offs
one after the other (28 to 31 minutes each, to 21:34:22) and then
``make own_base``,
``make own_metal``, ``make own_eco``, ``make own_grade``,
``make own_grade_metal``, ``make own_grade_eco`` and ``make own_compact``
on their parasitics (29 minutes).

Verdicts
--------

======================= ================================ =========================================
database                whole sign-off                   own checks
======================= ================================ =========================================
117 MHz base            SIGNOFF PASS, 29 checks          all pass: scan, reset, utilization,
                                                         spares, power, clocks, loop, port arc
117 MHz weight          SIGNOFF PASS, 30 checks with     all pass: no cell changed, held layers
                        frozen                           unchanged, scan, reset, utilization,
                                                         power, clocks, loop, port arc
117 MHz decision gate   SIGNOFF PASS, 30 checks with     all pass: 228 of 300 instances changed,
                        frozen                           scan, reset, utilization, power, clocks,
                                                         loop, port arc
140 MHz base            SIGNOFF PASS, 29 checks          all pass: scan, reset, utilization under
                                                         52.9%, spares, power at 140 MHz, clocks,
                                                         loop, abstract against the base's, port
                                                         arc
140 MHz weight          SIGNOFF PASS, 30 checks with     all pass: no cell changed, held layers
                        frozen                           unchanged, slack of the rewired pins,
                                                         scan, reset, utilization, power, clocks,
                                                         loop, abstract, port arc
140 MHz decision gate   SIGNOFF PASS, 30 checks with     all pass: 242 of 300 instances changed,
                        frozen                           scan, reset, utilization, power, clocks,
                                                         loop, abstract, port arc
compact derivative      SIGNOFF PASS, 29 checks          all pass: scan, reset, utilization at
                                                         60 +- 1%, spares, power with the gate
                                                         enabled, clocks, loop, abstract against
                                                         its own outline and the base's pins,
                                                         port arc
======================= ================================ =========================================

The lock check had nothing to compare in the clone, so each run lists it
as not applicable; it passed in the recorded sign-offs and in the release
bars below. Each run's record check compared its figures with
``runs/signoff.csv`` and passed, 24 of 24.

Figures
-------

117 MHz grade and the compact derivative:

============================================== ============== ============== ============== ==============
figure                                         base           weight         decision gate  compact
============================================== ============== ============== ============== ==============
setup slack, slow corner                       +0.892 ns      +0.892 ns      +0.892 ns      +1.151 ns
hold slack, fast corner                        +0.125 ns      +0.125 ns      +0.125 ns      +0.119 ns
power on the workload (estimate)               117.74 mW      117.76 mW      117.94 mW      117.42 mW
SRAM power, kit's typical view (estimate)      33.64 mW       33.64 mW       33.63 mW       33.63 mW
static drop VDD / VSS                          0.20% / 0.16%  0.21% / 0.16%  0.21% / 0.16%  0.12% / 0.11%
die                                            5,006,176 um2  5,006,176 um2  5,006,176 um2  4,383,677 um2
synthesized cells                              51,240         51,233         51,253         51,253
logic cells, buffers and ties aside            49,520         49,502         49,455         49,455
registers                                      8,362          8,363          8,396          8,396
mutants killed, all / control                  29/30, 19/20   29/30, 19/20   29/30, 19/20   29/30, 19/20
DRC markers                                    0              0              0              0
utilization (own check)                        52.37%         52.37%         52.44%         59.92%
idle / full-load cell power (own, estimate)    2.88 / 85.82   2.88 / 85.84   3.04 / 85.74   3.12 / 85.21
                                               mW, 3.4%       mW, 3.4%       mW, 3.6%       mW, 3.7%
memory clock lead, slow corner (own)           0.748 to       0.748 to       0.748 to       0.821 to
                                               0.944 ns       0.944 ns       0.945 ns       0.961 ns
memory read margin, slow corner (own)          +1.807 ns      +1.807 ns      +1.807 ns      +1.841 ns
memory input hold margin, fast corner (own)    +0.147 ns      +0.147 ns      +0.147 ns      +0.149 ns
decision loop slack, slow corner (own)         +1.053 ns      +1.053 ns      +1.051 ns      +1.209 ns
scan flops on 8 chains (own)                   8,362          8,363          8,396          8,396
slow view's ``out_valid`` arc against the      +0.0234 ns     +0.0234 ns     +0.0236 ns     +0.0203 ns
sign-off's timing (own)
============================================== ============== ============== ============== ==============

140 MHz grade:

============================================== ============== ============== ==============
figure                                         base           weight         decision gate
============================================== ============== ============== ==============
setup slack, slow corner                       +0.223 ns      +0.223 ns      +0.223 ns
hold slack, fast corner                        +0.112 ns      +0.112 ns      +0.113 ns
power on the workload (estimate)               140.84 mW      140.87 mW      141.08 mW
SRAM power, kit's typical view (estimate)      40.08 mW       40.08 mW       40.07 mW
static drop VDD / VSS                          0.24% / 0.20%  0.24% / 0.20%  0.24% / 0.20%
die                                            5,006,176 um2  5,006,176 um2  5,006,176 um2
synthesized cells                              51,598         51,710         51,900
logic cells, buffers and ties aside            50,422         50,402         50,509
registers                                      8,362          8,363          8,396
mutants killed, all / control                  29/30, 19/20   29/30, 19/20   29/30, 19/20
DRC markers                                    0              0              0
utilization (own check)                        52.61%         52.61%         52.68%
idle / full-load cell power (own, estimate)    3.46 / 103.03  3.46 / 103.06  3.65 / 102.94
                                               mW, 3.4%       mW, 3.4%       mW, 3.5%
memory clock lead, slow corner (own)           0.623 to       0.623 to       0.623 to
                                               0.912 ns       0.912 ns       0.913 ns
memory read margin, slow corner (own)          +0.223 ns      +0.223 ns      +0.223 ns
memory input hold margin, fast corner (own)    +0.147 ns      +0.147 ns      +0.148 ns
decision loop slack, slow corner (own)         +0.479 ns      +0.479 ns      +0.477 ns
scan flops on 8 chains (own)                   8,362          8,363          8,396
slow view's ``out_valid`` arc against the      +0.0045 ns     +0.0045 ns     +0.0042 ns
sign-off's timing (own)
============================================== ============== ============== ==============

Every figure of the README was compared with this run and none moved:
each whole sign-off gave the same figures, value for value (slack, power,
drop, cell and register counts, wire length, vias, mutant score, clock
arrivals), as the workspace's ``signoff run --release`` of the same
configuration (``rel1p4_*``), whose record checks held them to
``runs/signoff.csv``; each own check gave the same figures as
``release_run_1p3`` (the six databases of release 1.3), as
``make own_compact`` in the record "Compact derivative at 60%
utilization", and, for the port arcs, as ``port_arc_1p4``.

Final DEF and netlist of each database:

======================= ===================== ================================================================
database                file                  SHA-256
======================= ===================== ================================================================
117 MHz base            ``5_final.def``       8add2cd7d11a3edaa42c9c0e9cfd8e5236fc960e61edf7b9db2dc8117a0b0e9e
117 MHz base            ``5_final.v``         f7956be9cde922bb06bf1fb71024fbc1685632b08bcd3b28832346dd2c6714ce
117 MHz weight          ``5_final.def``       7590e3ee6e0f59fe2707b08a91852ad1ba3b635ebce6db4f0146dcad02ded9d1
117 MHz weight          ``5_final.v``         f0b85fec9f12318cd79049fe44e9d233d44d7f888010b115a006e4470358c917
117 MHz decision gate   ``5_final.def``       df54ab34c30b58ad4d1bacd29975bbc2c4de5fbbcaa06d0a200a2b355b412b50
117 MHz decision gate   ``5_final.v``         6847d90f35e44f1e4da06141a363ddeb64fb0fe6d31b1a87be19e12a1c1fb188
140 MHz base            ``5_final.def``       b032aba230cb71711afa67357aba116269d9f89253dce4674503530338769466
140 MHz base            ``5_final.v``         a80a5593266872fbf06bb34dcc01251f478ed6762d7a23666c6b3f86f62a0477
140 MHz weight          ``5_final.def``       20816f27ef434029668da40baa5168508860f9bba57bb9f749562914de73a481
140 MHz weight          ``5_final.v``         68905e5c14ea89f56e61d928e685e20db4c9e02cfbe29a87bc8038dcafe8ee99
140 MHz decision gate   ``5_final.def``       3b3b97b344bee0db1fd8fb3736b73dc598cd83a737a966b7e2522f1104c849af
140 MHz decision gate   ``5_final.v``         63732e51386e6a2ca5e6e46190b34efc8fdea0dfdf3abe16d564d9e2b11c4360
compact derivative      ``5_final.def``       ba67031466af854b77da62da7b152189c16f16dabf82e3f201318a546d862338
compact derivative      ``5_final.v``         c9d8a73b2d016270a6ffc80240ee945cbfa5c210c869cf9eb4d2e8c29f283f09
======================= ===================== ================================================================

The first twelve equal those of ``release_run_1p3``, so the six databases
of release 1.3 are unchanged; the last two equal those that the record
"Compact derivative at 60% utilization" gives for the database that
``signoff_compact`` judged. The workspace's build of the same commit has
the same fourteen files, and the same hand-off views: in each of the seven
hand-off folders the abstract, both Liberty views, both SPEFs, both SDCs
and the netlist equal the workspace's byte for byte. The GDS files were
not compared by hash, since the merge writes the date into their headers.

The sign-off's comparison of the final netlist with the RTL leaves
compare points of ``u_sequencer.hold_total`` to 20,000 random cycles in
each run: 4 of 28,112 (both bases), 5 of 28,115 (117 MHz weight), 4 of
28,115 (140 MHz weight), 4 of 28,214 (both decision gates) and 5 of 28,214
(compact derivative), the counts of the recorded sign-offs. The
equivalence proofs of each netlist with its RTL and the sign-offs' equiv
of each final netlist with its synthesis are complete.

Release bars
------------

Once the release run's last whole sign-off had ended, ``signoff run
--release`` ran on the seven configurations in the workspace
(``rel1p4b_*``), one after the other on 7 cores, from 21:34:40, started at
commit b8d2829; the commit of the run record above, which adds only
records, came in while they ran. The workspace's final DEFs and netlists
are the fourteen above. The first three overlapped the release run's own
checks (to 22:03:43), not a sign-off.

============================================================ ==============================================
configuration and folder                                     ``signoff run --release``
============================================================ ==============================================
compact derivative (``rel1p4b_bazarduzu_icic_compact``)      SIGNOFF PASS, 30 passed, 815 s, to 21:48:15
117 MHz base (``rel1p4b_bazarduzu_icic``)                    SIGNOFF PASS, 30 passed, 734 s, to 22:00:29
117 MHz weight (``rel1p4b_bazarduzu_icic_metal``)            SIGNOFF PASS, 31 passed, 725 s, to 22:12:34
117 MHz decision gate (``rel1p4b_bazarduzu_icic_eco``)       SIGNOFF PASS, 31 passed, 704 s, to 22:24:18
140 MHz base (``rel1p4b_bazarduzu_icic_140``)                SIGNOFF PASS, 30 passed, 699 s, to 22:35:57
140 MHz weight (``rel1p4b_bazarduzu_icic_140_metal``)        SIGNOFF PASS, 31 passed, 717 s, to 22:47:54
140 MHz gate (``rel1p4b_bazarduzu_icic_140_eco``)            SIGNOFF PASS, 31 passed, 712 s, to 22:59:46
============================================================ ==============================================

Each count includes the lock check and the record check (24 of 24), which
passed in the workspace. At a release of over 10,000 cells the command
leaves out the kit's extra DRC rules and says so in a note; the whole
sign-offs of the release run ran them and passed. Neither kind of run
checked density or the inside of the kit's SRAMs, as each run's DRC notes
say. The same seven bars had passed once before the release run, on the
same files at commit 27c678d (``rel1p4_*``). No bar stays open.

CI (``.ci/run``) passed 16 of 16 steps on a clean clone of commit
397d3ed, which adds this record's first part, with an empty HOME and 4
threads, in 573 seconds, beside the release bars.
