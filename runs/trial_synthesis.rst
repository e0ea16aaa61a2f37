Trial synthesis and the band half-width
=======================================

The whole RTL with the regrouped loop (commit d31b735) was synthesized at
the slow corner with each allowed value of ``BAND_HALF_WIDTH``, flat, with
ideal wires. The same RTL with the first cut of the loop was synthesized at
Q = 2 for comparison.

=================== ======== ========= ============================ =============================
RTL                 cells    registers area with macros (um2)        timing by the estimate
=================== ======== ========= ============================ =============================
regrouped, Q = 1    44,673   7,388     2,252,835                    met, 0.21 ns spare
regrouped, Q = 2    65,414   8,639     2,504,553                    met, 0.26 ns spare
regrouped, Q = 3    83,848   9,693     2,723,950                    met, 0.27 ns spare
first cut, Q = 2    78,181   8,423     2,627,168                    missed by 6.4 ns
=================== ======== ========= ============================ =============================

At Q = 2 the cells divide into regeneration 4 x 6,250, the rest of the
branches 4 x 1,375, combiner 17,900, slicer 8,430, output 6,060, sequencer
1,210 and registers 670. A conjugate product of 8-bit operands costs about
1,000 cells in every form tried, and each branch forms 2 + 4Q of them, so the
planned 32,000 cells cannot be reached at Q = 2.

Q = 1 comes nearest the plan and is set in the RTL (commit 132ca46). It
costs accuracy: on the workload case the reference model leaves 0.44% of
data carriers in error after sweep 2, against 0.05% at Q = 2 and 3.02% with
no cancellation.

With the project's synthesis script (register names kept, clock gates
inferred), the Q = 1 netlist has 51,617 cells, 1,235 of them buffers, and
8,136 registers. After scan swap, placement and timing repair the placed
count is 59,660 cells (run ``place_q1``). The locked limits plan 64,000 cells,
which this count meets; the statement of work's 32,000 is missed by a factor
of 1.9, and signoff/pending lists it.
