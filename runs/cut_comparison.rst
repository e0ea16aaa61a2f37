Output traces of the first cut and the regrouped loop
=====================================================

Both RTL versions ran every run of the top-level testbench in Verilator with
the port trace on (``+trace``: in_valid and in_ready taken, out_valid,
out_ready and out_data on every core cycle). First cut: commit e83943c.
Regrouped: commit d31b735. BAND_HALF_WIDTH was 2 in both.

============================= ============== ======================
run                           traced cycles  traces
============================= ============== ======================
test=workload                 34,877         identical
test=idle                     40,025         identical
test=bubbles seed=1           3,262          identical
test=registers                66,863         identical
test=sync                     2,461          identical
test=config                   4,869          identical
test=extremes                 1,425          identical
test=reset_core seed=3        1,226          identical
test=reset_fabric seed=4      3,720          identical
test=reset_both seed=5        5,305          identical
test=bubbles case=sync seed=2 5,655          identical
test=bubbles case=config s=3  9,554          identical
============================= ============== ======================

Every run of both versions ended with BENCH PASS against the reference
model. A second comparison, of the units alone through a stand-in sequencer
at Q = 1, 2 and 3 with segment lengths from 16 to 512 and random input gaps,
compared every decision of all three passes and Z and W of sweep 2 with the
model, and the decision memory pins cycle by cycle; it found no difference
in 18 cases.
