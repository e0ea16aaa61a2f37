First cut of the decision loop, placed
======================================

The first cut regenerates each branch's leakage inside the loop cycle: the
decision of carrier k-1 is decoded to its values, multiplied by K[1] D_b[k-1]
and by conj(H_b[k]) for every branch, summed and compared with the
thresholds, all in one cycle. It was synthesized and placed once at 117 MHz,
with the scan swap and chains, at Q = 1 (RTL of commit e83943c with the
parameter at 1; run ``place_first_cut``), and at Q = 2 during the flow's
bring-up.

=============================== ============= ============= ===================
run                             worst setup   TNS           placed cells
=============================== ============= ============= ===================
first cut, Q = 1, placed        -4.781 ns     -506.98 ns    82,290
regrouped, Q = 1, placed        +0.69 ns      0.00 ns       59,660
first cut, Q = 2, routed        -4.53 ns                    80,377
=============================== ============= ============= ===================

The worst path of the first cut runs from ``u_slicer.loop_decision[3]`` back
to ``u_slicer.loop_decision[3]`` and needs a period of 13.328 ns:

.. code-block:: none

   [INFO LPN-0116] The worst path runs from u_slicer.loop_decision\[3\]$_DFF_PP0_/CLK
   to u_slicer.loop_decision\[3\]$_DFF_PP0_/D, with slack -4.781. It needs a
   period of 13.328 of core_clk.

The loop holds two complex multiplications in series (the decision value by
K[1] D, then by conj(H)), a sum over four branches and the threshold
compare. The regrouped RTL (commit d31b735) forms C_1[k] = K[1] sum_b
conj(H_b[k]) D_b[k-1] ahead of the loop, so the loop keeps a select among
multiples of C_1, one carry-save addition per threshold and the sign. With
the same floorplan it places with 0.69 ns of setup slack, and 22,630 fewer
cells.
