Release run of 1.3
==================

``release_run_1p3`` is ``make THREADS=8 signoff`` on a clean clone of
commit 5813cb4, with an empty build folder (a plain folder, not a link).
It started at 08:32:40 UTC and ended at 12:02:23 UTC, 210 minutes, with
exit 0. It synthesized the frozen RTL for both grades and the four patched
copies, laid out the six databases, proved each netlist equivalent to its
RTL (six proofs, each EQUIVALENT), compared each revision's frozen table
with the committed one, wrote the hand-off views of the six (the flows and
views took the first 6 minutes), ran the six whole sign-offs one after the
other (29 to 33 minutes each, to 11:39:25) and then ``make own_base``,
``make own_metal``, ``make own_eco``, ``make own_grade``,
``make own_grade_metal`` and ``make own_grade_eco`` on their parasitics.

Verdicts
--------

======================= ================================ =========================================
database                whole sign-off                   own checks
======================= ================================ =========================================
117 MHz base            SIGNOFF PASS, 29 checks          all pass: scan, reset, utilization,
                                                         spares, power, clocks, loop
117 MHz weight          SIGNOFF PASS, 30 checks with     all pass: no cell changed, held layers
                        frozen                           unchanged, scan, reset, utilization,
                                                         power, clocks, loop
117 MHz decision gate   SIGNOFF PASS, 30 checks with     all pass: 228 of 300 instances changed,
                        frozen                           scan, reset, utilization, power, clocks,
                                                         loop
140 MHz base            SIGNOFF PASS, 29 checks          all pass: scan, reset, utilization under
                                                         52.9%, spares, power at 140 MHz, clocks,
                                                         loop, abstract against the base's
140 MHz weight          SIGNOFF PASS, 30 checks with     all pass: no cell changed, held layers
                        frozen                           unchanged, slack of the rewired pins,
                                                         scan, reset, utilization, power, clocks,
                                                         loop, abstract
140 MHz decision gate   SIGNOFF PASS, 30 checks with     all pass: 242 of 300 instances changed,
                        frozen                           scan, reset, utilization, power, clocks,
                                                         loop, abstract
======================= ================================ =========================================

The lock check had nothing to compare in the clone, so each run lists it
as not applicable; it passed in the recorded sign-offs and in the release
bars below. Each run's record check compared its figures with
``runs/signoff.csv`` and passed, 24 of 24.

Figures
-------

117 MHz grade:

============================================== ============== ============== ==============
figure                                         base           weight         decision gate
============================================== ============== ============== ==============
setup slack, slow corner                       +0.892 ns      +0.892 ns      +0.892 ns
hold slack, fast corner                        +0.125 ns      +0.125 ns      +0.125 ns
power on the workload (estimate)               117.74 mW      117.76 mW      117.94 mW
SRAM power, kit's typical view (estimate)      33.64 mW       33.64 mW       33.63 mW
static drop VDD / VSS                          0.20% / 0.16%  0.21% / 0.16%  0.21% / 0.16%
synthesized cells                              51,240         51,233         51,253
registers                                      8,362          8,363          8,396
mutants killed, all / control                  29/30, 19/20   29/30, 19/20   29/30, 19/20
DRC markers                                    0              0              0
utilization (own check)                        52.37%         52.37%         52.44%
idle / full-load cell power (own, estimate)    2.88 / 85.82   2.88 / 85.84   3.04 / 85.74
                                               mW, 3.4%       mW, 3.4%       mW, 3.6%
memory clock lead, slow corner (own)           0.748 to       0.748 to       0.748 to
                                               0.944 ns       0.944 ns       0.945 ns
memory read margin, slow corner (own)          +1.807 ns      +1.807 ns      +1.807 ns
memory input hold margin, fast corner (own)    +0.147 ns      +0.147 ns      +0.147 ns
decision loop slack, slow corner (own)         +1.053 ns      +1.053 ns      +1.051 ns
scan flops on 8 chains (own)                   8,362          8,363          8,396
============================================== ============== ============== ==============

140 MHz grade:

============================================== ============== ============== ==============
figure                                         base           weight         decision gate
============================================== ============== ============== ==============
setup slack, slow corner                       +0.223 ns      +0.223 ns      +0.223 ns
hold slack, fast corner                        +0.112 ns      +0.112 ns      +0.113 ns
power on the workload (estimate)               140.84 mW      140.87 mW      141.08 mW
SRAM power, kit's typical view (estimate)      40.08 mW       40.08 mW       40.07 mW
static drop VDD / VSS                          0.24% / 0.20%  0.24% / 0.20%  0.24% / 0.20%
synthesized cells                              51,598         51,710         51,900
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
============================================== ============== ============== ==============

Every figure of the README was compared with this run and none moved: each
whole sign-off gave the same slack, power, drop, cell and register counts,
wire length and mutant score as the sign-off that ``runs/signoff.csv``
records for its configuration, and each own check the same figures as in
``release_run_1p2`` (the four databases of release 1.2) and in the record
"Weight and decision-gate revisions of the 140 MHz grade" (the two new
ones). The 140 MHz weight revision's own check read the same slack through
each rewired pin before the change (+3.982 ns from the new register's
source, +5.951 to +6.056 ns into ``word[24..31]``, +5.534 ns through the
saturation term, +6.343 ns through the ``ahb_hrdata[0]`` buffer).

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
======================= ===================== ================================================================

The first eight equal those of ``release_run_1p2``, so the four databases
of release 1.2 are unchanged; the last four equal those that the record
"Weight and decision-gate revisions of the 140 MHz grade" gives for the
databases that ``signoff_grade_metal`` and ``signoff_grade_eco`` judged.
The workspace's build of the same commit has the same twelve files. The
GDS files were not compared by hash, since the merge writes the date into
their headers.

The sign-off's comparison of the final netlist with the RTL leaves
compare points of ``u_sequencer.hold_total`` to 20,000 random cycles in
each run: 4 of 28,112 (both bases), 5 of 28,115 (117 MHz weight), 4 of
28,115 (140 MHz weight) and 4 of 28,214 (both decision gates), the counts
of the recorded sign-offs. The equivalence proofs of each netlist with its
RTL and the sign-offs' equiv of each final netlist with its synthesis are
complete.

The hand-off folders of the six hold the GDS, the abstract, the netlist
without fill, the SPEF and the timing view of each corner, and the SDC of
both modes. Each corner's view is written in a session of its own: the
140 MHz decision-gate revision's ``out_valid`` rises 1.533 ns after the
clock in the slow view and 0.661 ns in the fast one, at the smallest load.

Release bars
------------

After it, ``signoff run --release`` ran on the six configurations in the
workspace at the same commit, whose final DEFs and netlists are the ones
above, one after the other on 7 cores (the first while the release run's
own checks ran).

========================================= =====================================================
configuration                             ``signoff run --release``
========================================= =====================================================
117 MHz base (``rel1p3_base``)            SIGNOFF PASS, 30 passed, 774 s
117 MHz weight (``rel1p3_metal``)         SIGNOFF PASS, 31 passed, 815 s
117 MHz decision gate (``rel1p3_eco``)    SIGNOFF PASS, 31 passed, 750 s
140 MHz base (``rel1p3_grade``)           SIGNOFF PASS, 30 passed, 813 s
140 MHz weight (``rel1p3_grade_metal``)   SIGNOFF PASS, 31 passed, 845 s
140 MHz gate (``rel1p3_grade_eco``)       SIGNOFF PASS, 31 passed, 844 s
========================================= =====================================================

Each count includes the lock check and the record check (24 of 24), which
passed in the workspace. At a release of over 10,000 cells the command
leaves out the kit's extra DRC rules and says so in a note; the whole
sign-offs of the release run ran them and passed. Neither kind of run
checked density or the inside of the kit's SRAMs, as each run's DRC notes
say. No bar stays open.

CI (``.ci/run``) passed 11 of 11 steps on a clean clone of commit
f9297ba, which adds this record's first part, with an empty HOME and 4
threads, in 464 seconds, beside the release bars.
