Own checks on the signed-off base
=================================

``make own_scan own_reset own_utilization own_power own_clock`` ran on the
layout of ``signoff_run5`` (RTL 09440ab, flow 5ff0c75) with that run's
parasitics. Each script was first seen to fail on a bad input: a netlist
with one scan link cut or one scan enable tied low, an RTL copy with the
reset of ``out_valid`` removed, a truncated DEF, a netlist with the six root
gates tied open (idle share 69.3%), and parasitics of another layout.

================= ======== ==========================================================
check             verdict  figures
================= ======== ==========================================================
scan shift        pass     8 chains, 8,362 scan flops: six of 1,177, one of 1,172 on
                           core_clk, one of 128 on fabric_clk; each output exact
                           after its chain length
reset unknowns    pass     1,500 core cycles on the RTL in four states, no control
                           output unknown after reset
utilization       pass     49.9% of the core after placement
placed cells      miss     59,156 against the planned 32,000 (1.85 times)
idle power        pass     2.91 mW idle (idle run, 150.1 to 189.2 us) against
                           85.25 mW at full load (workload run): 3.4%, limit 15%
clock arrivals    pass     slow corner: core_clk registers at 1.830 ns mean,
                           spread 0.456 ns; fabric_clk at 0.551 ns, spread 0.050
                           ns; SRAM clock pins 0.762 to 0.952 ns ahead of their
                           input registers (aim 0.8 ns)
================= ======== ==========================================================

Power is the standard cells' at the typical corner, clock tree included and
SRAMs left out, from zero-delay simulation of the final netlist, so glitches
are not counted. The SDC sets no clock-path transition limit, so no
clock-pin slew check of its own runs.
