RTL freeze
==========

The RTL is frozen at commit 09440ab. Every later change to rtl/ needs a
reason from a report, a review or a failing test, and the decision-gate
revision is a patch in eco/ applied to a copy.

The last RTL changes before the freeze and their reasons:

* Q = 1 (commit 132ca46), from the trial synthesis count;
* the regrouped loop (commit d31b735), from the placed first cut, which
  needed a period of 13.3 ns;
* the datapath stages around the loop (commit 09440ab), from the synthesized
  paths of 9.3 to 9.4 ns outside the loop.

Measured on the base layout (``signoff_run4``):

======================================= ==============================
figure                                  value
======================================= ==============================
synthesized cells                       51,240
placed cells, before the tree, no fill  59,156
standard-cell area after routing        1,037,500 um2
macro area, 12 SRAMs                    1,537,222 um2
core at 52% of the estimated area       1,910.4 x 2,676.2 um (5.113 mm2)
die                                     1,920.0 x 2,691.4 um
utilization after placement             49.9%
======================================= ==============================

The outline is derived from the netlist's cell area with 18% added for the
clock tree and repair. The tree and repair added less than that, so the
measured utilization is 49.9% rather than 52%. The outline stays as it is,
since the channels already need their 200 um and a smaller core gives the
central band less room.
