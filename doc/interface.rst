Bazarduzu-ICIC interface
========================

The block has a carrier stream input and an output stream on ``core_clk``,
an AHB-Lite slave on ``fabric_clk``, and scan ports. Every output is driven
from a register, except ``ahb_hrdata``, which is selected from registers by
the address of the transfer.

Ports
-----

===================== ===== ======= ========== ==================================
port                  dir   width   clock      function
===================== ===== ======= ========== ==================================
core_clk              in    1                  core clock, 117 MHz
core_rst_n            in    1                  core reset, active low
in_valid              in    1       core_clk   a column is offered
in_ready              out   1       core_clk   the block takes a column
in_data               in    214     core_clk   carrier column
out_valid             out   1       core_clk   an output word is offered
out_ready             in    1       core_clk   the deinterleaver takes a word
out_data              out   32      core_clk   output word
fabric_clk            in    1                  fabric clock, 50 MHz
ahb_hresetn           in    1                  AHB reset, active low
ahb_hsel              in    1       fabric_clk slave select
ahb_haddr             in    12      fabric_clk byte address
ahb_htrans            in    2       fabric_clk transfer type
ahb_hwrite            in    1       fabric_clk write
ahb_hsize             in    3       fabric_clk transfer size
ahb_hwdata            in    32      fabric_clk write data
ahb_hready            in    1       fabric_clk previous transfer done
ahb_hrdata            out   32      fabric_clk read data
ahb_hreadyout         out   1       fabric_clk always 1
ahb_hresp             out   1       fabric_clk always 0 (OKAY)
test_mode             in    1                  test mode
scan_en               in    1                  scan shift enable
scan_in               in    8                  scan chain inputs
scan_out              out   8                  scan chain outputs
===================== ===== ======= ========== ==================================

Carrier column
--------------

``in_data`` holds 52 bits for each branch b at bits 52b to 52b+51, then six
common bits.

================== ============ ======================================================
bits               field        format
================== ============ ======================================================
52b+9 .. 52b       Y I          10-bit signed
52b+19 .. 52b+10   Y Q          10-bit signed
52b+27 .. 52b+20   H I          8-bit signed
52b+35 .. 52b+28   H Q          8-bit signed
52b+43 .. 52b+36   D I          8-bit signed
52b+51 .. 52b+44   D Q          8-bit signed
208                sym_start    first column of a symbol
210 .. 209         kind         0 data, 1 known pilot, 2 auxiliary (TMCC, AC), 3 null
211                pilot_value  pilot bit (0 gives +85, 1 gives -85)
213 .. 212         modulation   0 QPSK, 1 16QAM, 2 64QAM, 3 reserved (64QAM)
================== ============ ======================================================

Output word
-----------

======== ========== =================================================
bits     field      format
======== ========== =================================================
11 .. 0  soft I     12-bit signed, 16 per decision unit, saturated at +-2047
23 .. 12 soft Q     as soft I
31 .. 24 weight     W / 256, saturated at 255
======== ========== =================================================

Stream handshakes
-----------------

Both streams use valid and ready. A transfer happens on a rising edge of
``core_clk`` at which both are high. ``out_valid`` stays high and
``out_data`` stays unchanged until the word is taken. ``in_ready`` may fall
without a transfer, and a column offered with ``in_valid`` may be withdrawn;
the block does not depend on ``in_valid`` staying high.

Registers
---------

AHB-Lite transfers are zero-wait: ``ahb_hreadyout`` is always 1 and
``ahb_hresp`` always OKAY. A transfer is taken when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. Every access is treated as a
32-bit word access: ``ahb_hsize`` and ``ahb_haddr[1:0]`` are ignored. A write
takes effect at the end of its data phase, so a read in the next transfer
returns the written value. Addresses outside the map, and bits outside a
register's fields, read 0 and ignore writes.

======= ============== ====== =========== ======================================================================
offset  register       type   reset       fields
======= ============== ====== =========== ======================================================================
0x000   ID             RO     0x1C1C0100  block identifier
0x004   CTRL           RW     0           [0] ENABLE
0x008   STATUS         mixed  0x2         [0] BUSY (RO), [1] CORE_RESET (RO), [8] DROP (W1C), [9] EARLY (W1C)
0x00C   SEG_LEN        RW     432         [8:0], the written 32-bit value, as unsigned, is clamped to 16 .. 511
0x010   SEG_LAST_LEN   RW     433         [9:0], the written 32-bit value, as unsigned, is clamped to 16 .. 512
0x014   SEG_COUNT      RW     13          [3:0], the written 32-bit value, as unsigned, is clamped to 1 .. 15
0x018   DROP_COUNT     RO     0           [15:0] dropped columns, saturating
0x01C   EARLY_COUNT    RO     0           [15:0] abandoned symbols, saturating
0x020   SYMBOL_COUNT   RO     0           [15:0] symbols whose last word was taken, wrapping
0x024   DECISION_GATE  RO     0           reserved for the decision gate; reads 0
======= ============== ====== =========== ======================================================================

SEG_LEN, SEG_LAST_LEN and SEG_COUNT can be written only
while ENABLE is 0;
a write while ENABLE is 1 is ignored. A write of CTRL that clears ENABLE
and a write of a configuration register in the next transfer both take
effect. The core copies the configuration registers only when it sees
ENABLE rise, so ENABLE must stay 0 for at least two ``core_clk`` cycles for
new settings to be copied. At a core clock slower than ``fabric_clk``, a
clear, a configuration write and a set of ENABLE in consecutive transfers
leave it 0 for less than that, and the core can then keep its old settings.

BUSY is 1 from the first column of a symbol until its last word is taken.
CORE_RESET is 1 while the fabric sees the core in reset. It also reads 1
from a fabric reset until the fabric sees the core running, two fabric cycles
after ``ahb_hresetn`` rises, so a read of STATUS whose address phase falls in
the first cycle after a fabric reset returns 0x2. DROP and EARLY are set when
a snapshot of the core's counts shows DROP_COUNT or EARLY_COUNT higher than
the snapshot before. Writing 1 clears them; a set and a clear in the same
cycle leave the bit set.

The snapshot is renewed continuously, every 6 to 8 ``core_clk`` cycles plus
6 to 8 ``fabric_clk`` cycles, and the fabric copies it 3 to 4 fabric cycles
after it is taken. Measured at the start of the read's data phase, a count
or status read therefore lags the core by at most 10 core cycles plus 12
fabric cycles. At 50 MHz and either grade's rated core clock that is a
snapshot about every 200 ns and a lag of at most 400 ns.

When the fabric sees a core reset, CORE_RESET rises and BUSY and the three
counts are cleared one fabric cycle later, so they read 0 while CORE_RESET
is 1 except in that first cycle. After a core reset the counts read 0 and no
sticky bit is set by the reset. The counts live in the core and survive a
fabric reset, so after ``ahb_hresetn`` alone BUSY and the counts read 0 until
the first snapshot, which sets no sticky bit.
