First whole sign-off on a routed layout
=======================================

Layout ``route_q1``: RTL of commit 132ca46 (regrouped loop, Q = 1), flow of
commit 2c79bb8, routed to GDS. The whole sign-off ran on it in both modes
and at the slow, typical and fast corners (run ``signoff_run1``). It gave
19 checks passed and 11 failed.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - check
     - sign-off report
     - cause and fix
   * - slack
     - setup -0.224 ns at the slow corner, from A_DOUT[46] of u_branch[0].u_unit.u_bank[0] to bank_read[0][46]
     - the read register was placed 328 fF of wire away from its pin; registers on SRAM pins are now placed in front of their pins (8ff3f69)
   * - electrical
     - 10 slew and 12 capacitance misses; A_DIN[52] slew 1.254 ns against 0.595
     - the same placement; repair_design now runs after global routing with the macro limits
   * - routing
     - 729 rule markers and 387 shorts at the east ends of channels A and B
     - channels of 70 um lacked tracks where their wires turn into the gap; channels are now 200 um
   * - lvs
     - 81 shorts
     - the router's shorts
   * - drc
     - 162 markers on M2.a, M2.b, M3.b, M4.b and M5.b
     - the router's markers
   * - antenna
     - 257 nets, in_data[102] at ratio 466 against 200
     - no repair after the last global route, and port buffers far from their pins; both fixed
   * - structure
     - 12 constant outputs and 6 unread inputs
     - unused read-data bits, OKAY and ready, byte address and size; listed with reasons
   * - crossings
     - an entry for core_rst_n in shift mode matched nothing
     - shift mode is not searched; the entry is removed
   * - exceptions
     - two shift-mode exceptions without a reason comment
     - comment added
   * - rtl
     - ahb_hresetn declared synchronous
     - it resets the fabric flops asynchronously; design.json corrected
   * - record
     - no row in runs/signoff.csv
     - written with --record once a run passes

Passed: lock, design, size, placement, equiv, grid, parasitics, corners,
clocks, constrained, sdc, bench, coverage, power (116.03 mW on the workload),
macros, ir, gatesim, mutants (27 of 30 and 18 of 20) and goals
(bench_symbol_cycles 17,316 against 17,500).

The layout stage after the fixes (``route_fix``, same netlist) routed with
no router or antenna violation, and ``--only slack,electrical,antenna,routing``
passed all four with setup +0.782 ns and hold +0.110 ns.
