Release run
===========

``release_run`` is ``make THREADS=8 signoff`` on a clean checkout of commit
a1f975f with an empty build folder, on 8 of the machine's 15 cores. It
rebuilt both revisions from the RTL to GDS and their hand-off views, ran the
whole sign-off of each and then the own checks of each on its parasitics.
It started at 05:00 and ended after 88 minutes, with exit
status 0.

Both layouts came out byte-identical to those of the recorded runs (base
DEF sha256 4c358f62, ECO netlist 8473d8cf), and so did the synthesized
netlist (d1e749ad).

Verdicts
--------

================================= =====================================================
step                              result
================================= =====================================================
sign-off, base                    SIGNOFF PASS, 29 passed; record 24 of 24 within 2%
sign-off, decision gate           SIGNOFF PASS, 30 passed; record 24 of 24 within 2%
own checks, base                  all 6 pass
own checks, decision gate         all 7 pass
================================= =====================================================

The lock check had nothing to compare in a separate checkout and printed
N/A there; it passed in the recorded runs of the working tree.

Figures
-------

Every figure of the README equals the release run's, so none moved beyond
the sign-off record's tolerance.

=============================== ================== ==================
figure                          base               decision gate
=============================== ================== ==================
setup slack, ns                 +0.866             +0.864
hold slack, ns                  +0.124             +0.124
power on the workload, mW       117.02             117.20
static drop VDD / VSS           0.204% / 0.165%    0.204% / 0.165%
utilization                     52.18%             52.25%
placed cells                    61,298             61,454
mutants caught, all / control   96.7% / 95.0%      96.7% / 95.0%
decision loop slack, ns         +0.927             +0.906
idle / full-load cell power     2.94 / 85.09 mW    3.10 / 84.98 mW
memory clock lead, slow, ns     0.828 to 0.957     0.828 to 0.957
changed instances               none               240 of 300
=============================== ================== ==================

After it, ``signoff run --release`` ran on both configurations in the same
checkout (``release_base``, ``release_eco``).

================================= =====================================================
configuration                     ``signoff run --release``
================================= =====================================================
base (``release_base``)           SIGNOFF PASS, 29 passed, 807 s
decision gate (``release_eco``)   SIGNOFF PASS, 30 passed, 791 s
================================= =====================================================

At a release of over 10,000 cells the command leaves out the kit's extra
DRC rules and the density check, and says so in a note. The whole runs of
``release_run`` ran the extra rules, and passed them.
