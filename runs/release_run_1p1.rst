Release run of 1.1
==================

``release_run_1p1`` is ``make THREADS=8 signoff`` on a clean clone of
commit 26d9d95, with an empty build folder (a plain folder, not a link).
It started at 16:34:29 UTC and ended at 18:47:05 UTC, 132 minutes, with
exit 0. It synthesized the frozen RTL and both patched copies, laid out the
base, the weight revision and the decision-gate revision, proved each
netlist equivalent to its RTL, wrote the hand-off views of the three, ran
the three whole sign-offs one after the other and then ``make own_base``,
``make own_metal`` and ``make own_eco`` on their parasitics.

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
==================== ================================ =========================================

The lock check had nothing to compare in the clone, so each run lists it
as not applicable; it passed in ``signoff_base_1p1``, ``signoff_metal_1p1``
and ``signoff_eco_1p1``. Each run's record check compared its figures with
``runs/signoff.csv`` and passed, 24 of 24.

Figures
-------

============================================== ============== ============== ==============
figure                                         base           weight         decision gate
============================================== ============== ============== ==============
setup slack, slow corner                       +0.892 ns      +0.892 ns      +0.892 ns
hold slack, fast corner                        +0.125 ns      +0.125 ns      +0.125 ns
power on the workload (estimate)               117.74 mW      117.76 mW      117.94 mW
SRAM power, kit's typical view (estimate)      33.64 mW       33.64 mW       33.63 mW
static drop VDD / VSS                          0.20% / 0.16%  0.21% / 0.16%  0.21% / 0.16%
synthesized cells                              51,240         51,233         51,253
DRC markers                                    0              0              0
utilization (own check)                        52.37%         52.37%         52.44%
idle / full-load cell power (own, estimate)    2.88 / 85.82   2.88 / 85.84   3.04 / 85.74
                                               mW, 3.4%       mW, 3.4%       mW, 3.6%
memory clock lead, slow corner (own)           0.748 to       0.748 to       0.748 to
                                               0.944 ns       0.944 ns       0.945 ns
decision loop slack, slow corner (own)         +1.053 ns      +1.053 ns      +1.051 ns
scan flops on 8 chains (own)                   8,362          8,363          8,396
============================================== ============== ============== ==============

The final DEF of each database has the same content (SHA-256) as the one
that its recorded sign-off judged. The GDS files differ only in the date
fields of the library and structure headers (537 records), which the
merge writes at each run.

Every figure of the README was compared with this run and none moved. One
statement did: the own check of changed layers of the weight revision
lists Metal1, Metal2, Metal3, Via1 and Via2, where the earlier run record
and documents gave the list without Metal1. Metal1 changes where a Via1
lands on a rewired pin and where the tie stubs of the used spares' inputs
were taken off (4 shapes removed, 7 added). The documents now give five
masks. It is within the limit of Metal1 to Metal3, Via1 and Via2.

The sign-off's comparison of the final netlist with the RTL leaves
compare points of ``u_sequencer.hold_total`` to random cycles in each run:
4 of 28,112 (base), 5 of 28,115 (weight) and 4 of 28,214 (decision gate).
The equivalence proofs of each netlist with its RTL (``make equivalence``,
``make metal``, ``make eco``) and the sign-offs' equiv of each final
netlist with its synthesis are complete.

Release bars
------------

After it, ``signoff run --release`` ran on the three configurations in the
same clone, one after the other.

===================================== =====================================================
configuration                         ``signoff run --release``
===================================== =====================================================
base (``release_base_1p1``)           SIGNOFF PASS, 29 passed, 729 s
weight (``release_metal_1p1``)        SIGNOFF PASS, 30 passed, 689 s
decision gate (``release_eco_1p1``)   SIGNOFF PASS, 30 passed, 673 s
===================================== =====================================================

At a release of over 10,000 cells the command leaves out the kit's extra
DRC rules, and says so in a note. The whole runs of ``release_run_1p1``
ran the extra rule decks and passed them. Neither kind of run checks
metal density: the DRC says "density was not checked" in each, and no
other run of this project checks it. No bar stays open.

Not run
-------

* The landing checks in this clone; ``.ci/run`` passed, 6 of 6 steps, on a
  clean clone of the same commit with an empty HOME and ``THREADS=4``.
