Bazarduzu-ICIC specification
============================

Bazarduzu-ICIC removes the Doppler inter-carrier leakage of ISDB-T Mode 3
symbols received on four antenna branches. It sits between the channel
estimator and the deinterleaver of a mobile demodulator. A symbol is processed
one segment at a time. Each segment is written into a bank and combined and
sliced as it loads, then swept twice with successive cancellation at one
carrier per cycle. The second sweep writes the output buffer, which the
deinterleaver drains.

The block is one flat level in IHP SG13G2 with twelve kit SRAMs. The core
clock runs at 117 MHz and the register block at 50 MHz on the fabric clock.
Ports and registers are specified in the interface description
(``doc/interface.rst``); this document gives the function, the arithmetic,
the schedule, the clocking and the floorplan.

Signal model
------------

Carrier k of branch b carries three complex values from the channel
estimator.

======== ======================== =======================================
value    format                   meaning
======== ======================== =======================================
Y_b[k]   10-bit signed I and Q    received carrier
H_b[k]   8-bit signed I and Q     channel estimate
D_b[k]   8-bit signed I and Q     channel change across one symbol
======== ======================== =======================================

The estimator scales its outputs so that, for a transmitted point X in
decision units (see below), Y = H X / 32 plus leakage and noise. A change D
of the channel over the symbol leaks into carrier k from carrier k-d with the
coefficient K[d]/256, where K is the offset kernel of the linear-variation
leakage model, sampled at 8 bits:

====== ========== ==========
d      K[d]       K[-d]
====== ========== ==========
1      j 41       -j 41
2      j 20       -j 20
3      j 14       -j 14
====== ========== ==========

K[d] is round(256 / (2 pi d)) on the imaginary axis. The real part at the
Mode 3 FFT size of 8192 is below half a unit and is zero.

Decision values
---------------

A decision S is a complex value with 8-bit signed I and Q. Each carrier has a
decision table, chosen from its kind and modulation before the loop.

========= ============================================ =======================
table     carriers                                     levels of each axis
========= ============================================ =======================
ZERO      null carriers; data and auxiliary with W = 0 S = 0
PILOT     known pilots (kind 1)                        I = +85 (pilot_value 0)
                                                       or -85 (pilot_value 1),
                                                       Q = 0
AUX       TMCC and AC carriers (kind 2)                I = +85 or -85, Q = 0
QPSK      data, modulation 0                           +-45
QAM16     data, modulation 1                           +-20, +-61
QAM64     data, modulation 2 and 3                     +-10, +-30, +-49, +-69
========= ============================================ =======================

The levels are 64 times the normalized ISDB-T constellation, rounded, and
the pilot and auxiliary amplitude is 4/3 of 64. Modulation code 3 is
reserved and sliced as 64QAM. Pilots always feed back their known value,
whatever their channel power, since their leakage into the neighbours does
not depend on H.

Arithmetic
----------

For carrier k of a segment of N carriers, with Q = ``BAND_HALF_WIDTH``:

.. code-block:: none

   A[k]   = sum_b conj(H_b[k]) * Y_b[k]
   W[k]   = sum_b |H_b[k]|^2
   G_d[k] = sum_b conj(H_b[k]) * D_b[k-d]            for 0 < |d| <= Q
   C_d[k] = K[d] * G_d[k]
   Z[k]   = 2^13 * A[k] - sum_{0<|d|<=Q} C_d[k] * S[k-d]

``BAND_HALF_WIDTH`` is a parameter of the top from 1 to 3, and is 1 in this
design. Trial synthesis gave about 44,700 cells at Q = 1, 65,400 at Q = 2
and 83,800 at Q = 3, and Q = 1 comes nearest the planned 32,000 (see the run
records). It costs accuracy: on the workload case the reference model leaves
0.44% of data carriers in error after sweep 2 at Q = 1, against 0.05% at
Q = 2 and 3.02% with no cancellation.

Neighbours outside the segment (k-d < 0 or k-d >= N) are zero, both their D
and their S. The band is therefore cut at both edges of every segment, and
carriers 0 to Q-1 lose their lower neighbours although those are still held
from the previous segment. Every quantity is an exact integer, and no value
is rounded or saturated before the output word is formed. Z fits in 35 bits
and every threshold in 32, so the datapath uses 36-bit two's complement from
the branch sums to the compare. The sum may be regrouped freely.

S[j] depends on the pass:

* load pass: S = 0 for every neighbour, so Z[k] = 2^13 A[k];
* sweep 1: S[j] for j < k is the decision made for carrier j in this sweep,
  and for j > k the decision of the load pass;
* sweep 2: S[j] for j < k is this sweep's decision, and for j > k the
  decision of sweep 1.

Slicing
-------

Each axis of Z is sliced on its own against thresholds scaled by W. For an
axis with signed points p_0 < p_1 < ... < p_{2M-1} (the levels of the table
and their negatives), the thresholds are

.. code-block:: none

   t_i = 128 * (p_i + p_{i+1}) * W      for i = 0 .. 2M-2

and the decision is p_n, where n is the number of thresholds t_i with
Z >= t_i. A value equal to a threshold therefore takes the upper point. The
middle threshold is zero, so Z = 0 decides the smallest positive level. AUX
slices I alone with the single threshold 0 and decides Q = 0. PILOT and ZERO
decide without looking at Z.

The table of a carrier is ZERO when its kind is null, or when it is a data or
auxiliary carrier with W = 0. This select is registered ahead of the loop.
A decision is stored and fed back as its two 8-bit values. In the loop it is
carried as a 3-bit index on each axis together with the table, which selects
among precomputed multiples.

Output word
-----------

Sweep 2 forms one output word for every carrier from its final Z and W.

.. code-block:: none

   soft  = sign(Z) * min(2047, floor((|Z| + 8 W) / (16 W)))   for each axis, W > 0
   soft  = 0                                                  for W = 0
   weight = min(255, floor(W / 256))

A null carrier gives the all-zero word. The soft value is Z / W / 16 rounded
half away from zero and saturated symmetrically, so a 64QAM point sits at
16 times its level. ``out_data`` is {weight[7:0], soft Q[11:0], soft I[11:0]}.

Segments, symbols and passes
----------------------------

A symbol has SEG_COUNT segments (13), each of SEG_LEN carriers (432) but the
last, which has SEG_LAST_LEN (433). A symbol therefore has 5,617 carriers and
gives exactly that many output words, in carrier order. SEG_LEN and
SEG_LAST_LEN range from 16 to 511 and 512. The lower bound follows from the
decision memory: port B reads carrier j three cycles after its bank access,
and the pass before writes carrier j Q+11 cycles after its bank access, so a
pass of N carriers needs N > Q + 8. 16 leaves margin at Q = 3.

Every segment goes through three passes, back to back: load, sweep 1 and
sweep 2. The next segment is not loaded while a segment is swept. Each pass
accesses its bank once a cycle, carrier 0 first, with no gaps, except that
the load pass waits for input columns, and sweep 2 waits at its start until
the output memory of its parity has been emptied.

A parity bit toggles at the start of every segment's load, independently of
symbol boundaries (13 segments is odd). It selects the bank of each branch,
the decision memory and the output memory of the segment.

The load pass writes each accepted column into the bank of its parity in the
cycle in which a sweep would read, and the column takes the place of the read
data, so every pass has the same depth from bank access to loop slot. Its
decisions go to the decision memory through port A. Sweep 1 reads the
decisions of the load pass ahead through port B and writes its own in place
through port A, after port B has read that address. Sweep 2 reads sweep 1's
decisions, writes no decisions and writes the output memory.

Input acceptance
----------------

``in_ready`` is high only in a load pass. A column is accepted on a clock
edge at which ``in_valid`` and ``in_ready`` are both high.

* Between symbols the branch clocks are stopped and ``in_ready`` is low. A
  high ``in_valid`` seen at a clock edge opens the clocks at that edge, when
  CTRL.ENABLE (as seen by the core) is 1, and ``in_ready`` rises at the next
  edge, so the first column is taken two edges after ``in_valid`` is seen.
* After ENABLE rises with no symbol in progress, columns before the first
  with ``sym_start`` are accepted and dropped, and each is counted in
  DROP_COUNT.
* A column expected to start a symbol that lacks ``sym_start`` is accepted,
  dropped and counted, and the core waits for the next ``sym_start``.
* A ``sym_start`` that arrives on any other column of a symbol abandons the
  segment in progress. The symbol in progress is completed with zero words
  (weight 0) up to its length, after the words of its finished segments, and
  the column that carried ``sym_start`` begins the next symbol. This counts
  in EARLY_COUNT.
* With ENABLE low, the core finishes the symbol in progress and then accepts
  nothing. Between symbols ``in_ready`` falls at the edge at which the core's
  ENABLE falls, so a first column offered while ENABLE falls is either
  refused or starts a symbol that runs to its end. An early ``sym_start`` that arrives while ENABLE is low completes
  the symbol in progress with zero words as above, and its column is dropped
  and counted, since no new symbol may start.
* The segment parity toggles when a segment's first column is accepted, so a
  segment abandoned before any column leaves it unchanged.
* ``in_ready`` is held low while two symbols are unfinished at the output, so
  that back-to-back early starts cannot queue zero fills without bound. A
  symbol is unfinished from the start of its last segment's second sweep, or
  from its abandonment, until its last word is taken, so the symbol being
  loaded does not count.

Configuration
-------------

The registers live in the fabric domain and can be written only while
CTRL.ENABLE is 0. The core copies SEG_LEN, SEG_LAST_LEN and SEG_COUNT into
a holding copy when its synchronized ENABLE rises, and the holding copy into
the working copy when it accepts the first column of a symbol. A setting
therefore never changes within a symbol. The segment length travels with
every access through the pipeline, and every output job (a segment to drain,
or a zero fill) carries its own word count, so the tail of one symbol, its
drain and its zero fill keep their own settings while the next symbol loads
with new ones.

Schedule
--------

Cycles are counted from T, the clock edge at which a carrier's bank is
accessed. The load pass accepts the column at T-2.

========== =============================================== =================
edge       registers                                       unit
========== =============================================== =================
T-2        sequencer access word; load capture register    sequencer, branch
T-1        bank pin registers (address, enables, data)     branch, channel
T          bank access                                     SRAM
T+1        read register of each bank; load column         branch, channel
T+2        transport register, window slot 0               branch, centre
T+2+Q      partial products of the centre carrier, as a    regeneration
           carry-save pair
T+3+Q      per-branch products                             regeneration
T+4+Q      sums over branches: A, W, G_d                   combiner
T+5+Q      C_d; the multiples of W for the thresholds;     combiner
           table; old decisions aligned
T+6+Q      far terms (d < 0) and 2^13 A as a carry-save    combiner
           pair; C, 3C and 5C of C_1 and C_2; thresholds
           chosen by table
T+7+Q      base: Z without the d = 1, 2 terms, less each   combiner
           threshold (terms with d >= 3 join here); the
           level multiples of C_1 and C_2 by table
T+8+Q      near: the d = 2 term of S[k-2] joins            slicer
T+9+Q      loop: decision of carrier k (L)                 slicer
L+2        decision memory write, port A                   slicer
L+17       output memory write (sweep 2)                   output
========== =============================================== =================

Port B of the decision memory reads carrier j at T_j+3, registers it beside
the pins at T_j+4 and delivers it to the combiner at T_j+5. The design uses
Q = 1, so the loop edge is T+10 and the output write T+27. The first cut of the loop
keeps this schedule, with delay stages where its own logic is shorter.

Each pass has a depth of Q+9 cycles from bank access to loop slot, and a
carrier's output word is written Q+26 cycles after its sweep-2 access.

The decision loop
-----------------

The decision of carrier k-1 is made in the cycle before that of carrier k and
feeds Z[k] through C_1[k] S[k-1]. This is a loop of one cycle. It is never
lengthened: successive cancellation needs S[k-1] of the same sweep.

The coefficients C_d[k] do not depend on decisions and are formed ahead. The
loop holds only a select among the precomputed multiples of C_1[k] by the
levels of carrier k-1's table, one three-input addition against each
precomputed base less its threshold, and the sign of each sum. The decision
is held in the loop register as one-hot selects by sign and magnitude, so no
decode sits in the loop, and each term enters with a fixed offset that the
near stage removes, so no sign extension fans out in the loop. The one-hot
form relies on the compares giving a thermometer code, which an assertion
checks on every cycle. The term of
S[k-2] joins one cycle earlier in the same way, and the far terms and the
thresholds earlier still.

Throughput
----------

With the input always valid and the output always ready, a symbol takes
3 x 5,617 = 16,851 access cycles, the pipeline depth of Q+26 cycles, the
drain of the last segment (433 words, since the single-port output memory is
read only after sweep 2 has written all of it) and a few cycles of wake-up
and handshake, about 17,320 in all against the limit of 17,500. The
testbench reports it as ``FIGURE symbol_cycles``.

Clocks and resets
-----------------

======================= ========= ============================================
clock                   period    function
======================= ========= ============================================
core_clk                8.547 ns  everything but the register block
fabric_clk              20 ns     AHB-Lite slave and registers
both, in shift mode     50 ns     scan shift
======================= ========= ============================================

The clocks are asynchronous. Levels cross through two-flop synchronizers and
handshakes through three. Configuration crosses as held data qualified by the
synchronized ENABLE. The counters and the BUSY status stay in the core. A
four-phase request and acknowledge handshake, which runs continuously,
copies a held snapshot of all four to the fabric, so a read never sees a
count in transition, and BUSY and SYMBOL_COUNT always come from one
snapshot. The sticky DROP and EARLY bits are set in the fabric when a
snapshot count is higher than the one before. Each side sees the other's reset through a two-flop synchronizer
of its own and masks the handshake with it. The acknowledge path has one flop
more than the reset path, so a reset of the sender is seen before any
acknowledge that it could have disturbed.

``core_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in the core domain. ``ahb_hresetn`` is released synchronously
to ``fabric_clk`` by the system, is used directly in the fabric domain and
is timed by recovery and removal.

======================= ====================================== =====================
reset                   effect                                  minimum low
======================= ====================================== =====================
core_rst_n alone        drops the symbol in progress, the       80 ns
                        pipeline and the output memories'
                        contents; counts return to 0; the
                        registers keep their values
ahb_hresetn alone       registers return to their defaults,     80 ns, or two
                        so ENABLE is 0; the core finishes       ``core_clk`` cycles
                        the symbol in progress and stops        if that is longer
both                    every register and count at reset       80 ns
======================= ====================================== =====================

Every flop with a reset is cleared asynchronously, so neither reset needs a
clock edge while it is low. The minimum lets the other domain see the reset,
since each side's two-flop view of the other's reset must sample it low on
an edge of its own clock. A core reset must span one fabric cycle, and 80 ns
spans four. A fabric reset is sampled on ``core_clk``, which may run at any
clock up to the rated one, hence the two core cycles for ``ahb_hresetn``
alone. When both resets are low together, each side's view of the other is
cleared by its own reset. No port accepts a transfer while the logic behind
it is in reset: ``in_ready`` and ``out_valid`` are low, and AHB transfers
are ignored.

Clock gating
------------

Six root gates sit beside the clock root: one for each branch, one for the
combiner and slicer, and one for the output path. The sequencer opens them
when ``in_valid`` is seen between symbols and closes them when the pipeline
and output buffer are empty. Synthesis infers further gates below them. The
sequencer, the handshakes, the synchronizers and the configuration copies
sit on the always-on tree. Every gate is ``sg13g2_slgcp_1`` with its test
enable driven by ``scan_en``.

Clock tree and idle power
-------------------------

Each clock has its own tree, with at most 8 loads on every buffer (the kit's
fanout limit). The root gates sit beside the clock root, so that a closed
gate stops the whole tree below it. The clock pin of every SRAM is tapped
about 0.8 ns ahead of the mean arrival at the registers that drive its
inputs, which meets the SRAM's input hold of about 0.85 ns at the slow
corner without delay cells and adds to the read margin.

Standard-cell power while the block waits between symbols, clock tree
included, is at most 15% of the standard-cell power at full load. It is
measured on the final netlist with parasitics, over the idle window of the
testbench's idle run and the busy window of its workload run.

Test
----

Scan is full, in 8 chains: chains 0 to 6 on ``core_clk`` and chain 7 on
``fabric_clk``. ``test_mode`` bypasses the reset synchronizers and holds the
SRAMs deselected. In shift mode ``scan_en`` and ``test_mode`` are 1.

Decision gate
-------------

The register map reserves DECISION_GATE for a later revision, in which a
data or auxiliary carrier whose W is below THRESHOLD x 256 feeds back zero in
every pass, with an 8-bit THRESHOLD and an ENABLE bit. W is registered before
the loop, so the weak flag joins the registered table select that already
chooses ZERO, and nothing joins the loop path. Its new flops (9 in the
fabric, a holding and a working copy of 9 in the core) join the always-on
tree beside the configuration copies. For that, the clock tree leaves that
drive the configuration copies hold at most 6 sinks, with at least 10 such
leaves on ``core_clk`` and 5 on ``fabric_clk``.

140 MHz grade
-------------

A demodulator whose symbol buffer grants the canceller 125 us a symbol
needs the core at 140 MHz: 17,500 cycles of 7.142 ns. The 140 MHz grade is
the frozen RTL laid out again for that clock. Ports, registers, ID
(0x1C1C0100), memories, testbench and function on every cycle are the
base's, and so are the outline, the pin places, the supply pins and the
macro places, so the chip can take either grade in the same place. A symbol
of the bench's workload takes 17,316 cycles, 123.7 us at 7.142 ns.

================================ ================== ===================
constraint                       base, 117 MHz      grade, 140 MHz
================================ ================== ===================
core_clk period                  8.547 ns           7.142 ns
setup uncertainty (3%)           0.2565 ns          0.2143 ns
hold uncertainty                 0.05 ns            0.05 ns
stream inputs, from the clock    3.4 ns             3.4 ns
stream outputs, before the clock 4.3 ns             4.3 ns
AHB-Lite, on fabric_clk          9 ns               9 ns
scan ports in functional mode    20%, 1.71 ns       20%, 1.43 ns
crossing bounds                  8.0 ns             6.8 ns
scan_en between the domains      8.0 ns             8.0 ns
memory clock lead                0.8 +- 0.2 ns      0.8 +- 0.2 ns
clock tree skew bound            0.15 ns            0.15 ns
utilization                      52 +- 1%           52 +- 1%, at most 52.9%
================================ ================== ===================

The port budgets stay in nanoseconds, because the neighbours' delays do not
shrink with this block's clock. A stream input therefore has 7.142 - 3.4 -
0.214 = 3.53 ns inside the block, against 4.89 ns in the base, and a stream
output 2.63 ns against 3.99 ns. The crossings, the core reset and the held
configuration and snapshot data are bounded below the shorter period. The
bound on ``scan_en`` between the domains stays at 8.0 ns: it stands still
in functional operation, its own domain's budget times every path, and the
fabric side's input budget of 4 ns would leave a tree to 8,370 pins under
3 ns below 6.8 ns.

The SRAMs give A_DOUT 6.4 to 6.6 ns after A_CLK in the kit's slow Liberty,
6.84 ns with the 5% derate. With the 0.8 ns clock lead, 7.142 + 0.8 -
0.214 - 6.84 = 0.89 ns is left for the wire and the setup of the register
in front of the pins, which take about 0.39 ns, so about +0.5 ns remains at
a lead of 0.8 ns and +0.3 ns at 0.6 ns. The lead stays at 0.8 +- 0.2 ns for
the memories' input hold of about 0.85 ns.

The decision-gate ECO added 3,420 um2 (0.07 points) to the base. It is
approved only after field trials, and a chip that needs 140 MHz cannot use
the 117 MHz revision, so the same ECO must fit on the grade within
52 +- 1%. The grade itself therefore stays at or below 52.9%, about
26,000 um2 (2.5%) of cells over the base's.

The grade's flow differs from the base's in these steps, and the base
reads none of its settings:

* Synthesis runs against the grade's constraints. It rebuilds the
  combiner's table path from ``u_combine.base_table`` to
  ``u_combine.loop_multiples`` with 27 gates after the register, against
  43 in the base's netlist.
* The floorplan takes the base's core (1,880.16 x 2,634.66 um) instead of
  one sized from the netlist, so the macros land on the base's places, and
  it copies every signal pin's layer, place and size from the base's
  floorplan. The supply grid is the base's.
* A root clock gate that finds no net with room on the tree above it moves
  onto the clock port's net, so that its memories can be clocked ahead.
  The tree prices the distance from a memory's tap buffer to its clock pin
  at 0.14 ps a micron, against the base's 0.4 ps, since the grade's routed
  taps took 0.17 ns plus 0.14 ps a micron of that distance, and it aims
  each memory clock 0.8 ns ahead of its registers.
* Placement, the reset trees, the spare cells, scan and the margins of
  repair are the base's.

Compact derivative
------------------

The compact derivative serves a lower-cost demodulator chip that gives the
canceller a smaller slot. It is a new layout of the 117 MHz decision-gate
revision's function: the frozen RTL with the weight and decision-gate
patches applied to a copy, synthesized and laid out as a database of its
own, with no ECO stacked on it. Its ports, registers, ID (0x1C1C0102),
memories, testbench, clocks and the 117 MHz targets of timing, power and
test are those of the decision-gate revision. Its outline is its own, at
60% utilization, so a chip takes it in a place of its own and never in
place of the base. The 52% outline of the statement of work belongs to the
base and its revisions.

The outline follows from the derivative's synthesized netlist as the base's
did. The allowance for the trees and repair and the spare cells' area are
those of its first layout (``compact_a1``), whose trees and repair added
9.6% to the scan netlist and whose 85 spare clusters held 16,348 um2.

================================ ==============
term                             area (um2)
================================ ==============
cells of the patched netlist     829,957
growth of the scan swap          121,870
clock tree and repair, 9.6%      91,375
spare cells                      16,348
macros                           1,537,222
sum over 0.60                    4,327,954
================================ ==============

At 1.4 tall to 1 wide, rounded up to whole sites and rows, this gives a
core of 1,758.24 x 2,464.56 um (4.333 mm2) and, with the base's margins, a
die of 1,767.84 x 2,479.68 um (4,383,677 um2), 12.5% below the base's
5,007,448 um2. The die must not exceed 4,450,000 um2. The utilization of
the final layout, measured as for the base, must be 60% within one point.
At 1.4 to 1 the width reaches two banks and the 140 um gap at about 63%.

The bands are the base's, since the data flow has not changed, and the
floorplan stage derives the macro places, keep-outs, channels, pin regions
and supply grid from the outline.

=============================== ================ ================
band                            base             derivative
=============================== ================ ================
gap between the banks of a row  311.20 um        189.28 um
channels A and B                200 um           200 um
central band                    1,469.30 um      1,299.20 um
central band net of its         2.37 mm2         1.90 mm2
memories and keep-outs
=============================== ================ ================

The channels keep 200 um, because their demand does not shrink with the
outline: every bank's pin registers and registered operands still run
along them to the gap, and global routing failed at 100 um in the base.
Between its keep-outs the gap holds 352 tracks on each of Metal2 and
Metal4, about 420 together after the global router's derating. The logic
of the central band is about 25% denser than in the base. The paths that
lie in it are the combiner's table path (``u_combine.base_table`` to
``u_combine.loop_multiples``), the decision loop, and the transport
registers into the regeneration products. The memory read paths are set by
the access time and the clock lead, not by the outline.

The pins stay on the west and east edges in the base's order and on its
layers. Each pin keeps its share of its group's region (a branch's half of
a channel, the common inputs and the clock in the central band, the
stream output between the output memories, the bus above them and test
below), moved to the same region of the derivative's outline and onto the
tracks. The supply pins are the TopMetal1 straps of the derivative's own
grid, so its IR feed points are its own.

The derivative's flow differs from the base's in these settings, which the
base reads none of: the patched copy's two constraint files, the
utilization, allowance and spare area above, the pin order, the names of
its hand-off views (``bazarduzu_icic_compact``), and a root clock gate that
finds no tree net with room above it moving onto the clock port's net, as
on the 140 MHz grade, so that its memories can still be clocked 0.8 ns
ahead. On this outline the branch 3 gate needs it. Synthesis, placement,
the clock and reset trees, the spare grid at a pitch of at most 200 um,
scan, routing and the margins of repair are the base's.

Cell plan
---------

The statement of work plans about 32,000 placed cells. That figure is an
estimate, and the block needs nearly twice as many: each branch forms
2 + 4Q conjugate products of about 1,000 cells each, and ``BAND_HALF_WIDTH``
is already at its smallest value of 1. The plan is therefore taken from the
synthesized netlist by unit, and from what scan, the spare cells, the clock
and reset trees and repair add to it.

.. cell plan, generated

The tables below are generated by ``scripts/cell_plan.py`` from the
synthesized netlist (``build/synth/bazarduzu_icic.v``) and the final layout
(``build/pnr/5_final.v`` and ``build/pnr/5_final.def``) of RTL 68ea20b and
the flow of commit ce80e9c. A cell without a name of its own is counted in
the unit of the nearest register, memory or output port that it drives.
Other holds the reset and handshake synchronizers, the six root clock gates
and those that synthesis inferred, the tie cells, and the buffers that hold
``scan_out`` low until the chains are stitched.

==================================== ====== ========= ==========
unit                                 cells  registers area (um2)
==================================== ====== ========= ==========
regeneration products                20,292     1,408    260,386
branch capture, bank pins, transport  4,522     1,967    118,587
combiner                             12,445     1,723    190,011
slicer                                5,383     1,154     96,749
sequencer                             1,267       252     21,644
output unit                           6,489     1,670    125,351
register block                          780       174     13,704
other: synchronizers                     14        14        686
other: clock gates                        9         0        259
other: tie cells                          2         0         15
other: scan outputs                       8         0         58
synthesized standard cells           51,211     8,362    827,452
==================================== ====== ========= ==========

Scan, the spare cells, the clock and reset trees and repair then change the
netlist as follows. The scan swap and the sizing change the area but not the
count. Cells are matched by instance name, and added cells are sorted by the
names that the layout steps give them.

====================================================== ======= ==========
step                                                   cells   area (um2)
====================================================== ======= ==========
synthesized standard cells                              51,211    827,452
scan flop swap                                               0   +121,376
sizing by repair                                             0       +299
spare cells: gates and flops                            +1,177    +18,249
spare cells: their tie cells                              +321     +2,330
reset tree buffers                                      +1,372    +11,003
clock tree buffers                                      +1,859    +30,046
hold repair: buffers and delay cells                      +869     +8,608
timing repair: rebuffering, remapped gates              +5,863    +44,986
slew, capacitance and fanout repair                     +1,493    +11,688
port buffers                                              +338     +3,915
tie cells, one for each group of memory pins              +324     +2,351
antenna diodes                                              +1         +5
tap cells                                                    0          0
removed by repair (buffers, inverters, remapped gates)  -2,800    -24,393
placed standard cells                                   62,028  1,057,917
fill (left out)                                        181,311
====================================================== ======= ==========

The final DEF places 62,028 standard cells, exactly the sum above, 1.94
times the planned 32,000. The clock and reset trees and repair add 9.3% to
the cell area of the scan netlist (948,828 um2), and the 1,498 spare cells
add 20,579 um2.

.. end of cell plan

Floorplan
---------

The outline follows from the synthesized netlist. The floorplan stage sums
the cell area of the netlist, adds the growth of the scan swap and an
allowance for the clock tree and repair, adds the macros and divides by the
utilization of 52%. The allowance of 9.1% is the growth measured on the
first outline, where the routed base of ``signoff_run5`` held 1,034,540 um2
of standard cells for 948,537 um2 of scan netlist.

================================ ==============
term                             area (um2)
================================ ==============
cells of the netlist (68ea20b)   827,452
growth of the scan swap          121,376
clock tree and repair, 9.1%      86,343
macros                           1,537,222
sum over 0.52                    4,946,910
================================ ==============

At 1.4 tall to 1 wide, rounded up to whole sites and rows, this gives a
core of 1,880.16 x 2,634.66 um (4.954 mm2). With a margin of 4.8 um at the
sides and two rows (7.56 um) at the top and bottom, the die is
1,889.76 x 2,649.78 um (5,007,448 um2). The width is never less than two
banks and a gap of 140 um. The netlist of RTL 09440ab (827,161 um2) gave a
core one site narrower, 1,879.68 um, and a die of 1,889.28 um, the outline
of release 1.4 and earlier.

The utilization of the final layout, taken as the standard cells and macros
over the core, must be 52% within one point. Fill and decap cells are left
out, since they only take up the gaps that the rest leave, while tie,
antenna and tap cells count because they hold their sites. In release 1.1
the trees and repair add 9.2% against the allowance of 9.1% (see the cell
plan), the spare cells add 20,387 um2, and the final layout fills 52.37% of
the core (flow build of release 1.1), against 52.18% in release 1.0
(``signoff_o52_run2``).

================== ============================================================
band, north to     contents
south
================== ============================================================
north edge         branch 0 banks, orientation R0, pins facing south
channel A, 200 um  read and pin registers of the branch 0 and 1 banks, input
                   capture of branches 0 and 1, their ``in_data`` pins on the
                   west edge
row 2              branch 1 banks, orientation MX, pins facing north
central band,      regeneration and transport registers of branches 0 and 1 at
1,469 um           its north side and of branches 2 and 3 at its south side;
                   combiner, slicer and the decision memories west of the
                   centre; sequencer; the output memories flush with the east
                   edge, with the output unit and the registers beside them;
                   common input pins and ``core_clk`` on the west edge
row 3              branch 2 banks, orientation R0, pins facing south
channel B, 200 um  registers of the branch 2 and 3 banks and their input
                   capture
south edge         branch 3 banks, orientation MX, pins facing north
================== ============================================================

The gap between the two banks of a row is 311 um at this outline and
carries the registered operands and the sequencer's controls. Every product
is formed in the central band. Each register on an SRAM signal pin is placed
in the first rows in front of that pin and fixed through repair, which
leaves its wire at a few microns. The channels were first 70 um: the wires
that turn from a channel into the gap left 586 router violations, and
global routing failed outright at 100 um, so the channels are 200 um.

The supply grid has Metal1 rails, straps on Metal5 and TopMetal1 at a pitch
of 75.6 um, and a Metal5 grid over each SRAM that crosses its Metal4 supply
pins. The TopMetal1 straps are the block's supply pins for the chip's
TopMetal2. Signals use Metal1 to Metal5.

Spare cells
~~~~~~~~~~~

Clusters of spare cells stand on a regular grid over the core, so that a
later ECO finds every kind of gate and a scan flop near any place in the
logic. Each cluster holds the cells below in three rows, 18.24 um wide (the
flop's width) and 11.34 um tall, and its instances are named
``spare_<cluster>_<type>``.

======================== ======================== =========== ============
type                     cell                     per cluster area (um2)
======================== ======================== =========== ============
inverter                 ``sg13g2_inv_1``         2           10.89
buffer                   ``sg13g2_buf_2``         1           9.07
hold delay               ``sg13g2_dlygate4sd3_1`` 1           16.33
NAND, NOR                ``sg13g2_nand2_1``,      1 each      14.52
                         ``sg13g2_nor2_1``
AND-OR-invert,           ``sg13g2_a21oi_1``,      1 each      18.14
OR-AND-invert            ``sg13g2_o21ai_1``
multiplexer              ``sg13g2_mux2_1``        1           18.14
exclusive OR             ``sg13g2_xor2_1``        1           14.52
scan flop, async reset   ``sg13g2_sdfrbp_1``      1           68.95
tie low, tie high        ``sg13g2_tielo``,        2, 1        21.77
                         ``sg13g2_tiehi``
cluster                                           14          192.34
======================== ======================== =========== ============

The mix covers the usual repairs: an inverted or added term, a select, a
compare, and one register of the design's own kind. The buffer and the delay
cell mend hold on a new connection, such as a scan link, without pairs of
inverters. The tie cells hold the cluster's own inputs and can serve as
constants.

Every input of a spare is tied (CLK, D, SCD and SCE of the flop low,
RESET_B high) and every output is left open. The spare flops are placed
after the chains are stitched and stay out of them, and their clocks are tied
off, so they never switch. The spare gates and the clusters' tie nets are
dont_touch, so repair neither sizes nor removes them.

Pitch and count follow from the utilization budget. The base, the metal-only
ECO, which changes no cell, and the decision-gate ECO, which adds about 0.07
points, must each stay within 52 +- 1% on the same outline. Without its
spares the release 1.1 base fills 51.96%, since the reset trees replace
repair's buffers with smaller ones. A cluster costs 0.0039 points of the
4,952,318 um2 core, and the rows (1,780,090 sites, 3.23 mm2) need about
3.23 mm2 / p^2 clusters at a pitch p. A pitch of 100 um would take some 320
clusters, 1.3 points, which puts the base at 53.2% and the decision-gate
revision at 53.3%. The grid therefore has 10 by 14 points at 188.0 x
188.2 um, the core divided evenly at a pitch of at most 200 um. A point on a
macro, its keep-out or a channel without rows moves to the nearest free
rows, or is dropped where a cluster already stands within half a pitch, and
clusters are added where a row is still more than 200 um from the nearest.
The flow build of release 1.1 holds 106 clusters (36 points dropped,
2 added), 1,484 cells and 20,387 um2, or 0.41 points. The base fills
52.37%, and the decision-gate revision stays about 0.56 points below the
upper bound.

Every placement site must lie within 230 um of the nearest spare of each
type, one pitch of 200 um and a cluster's extent (18.24 + 11.34 um). The
distance is Manhattan, from the centre of the site to the centre of the
cell, and is taken at every site of every row. The worst in the flow build
of release 1.1 is 206.0 um, to a delay cell from the east edge of the core.

A spare flop must join a clock tree and a reset tree with metal alone, and
metal cannot add a buffer. Every clock leaf (a net from a clock buffer or
gate to register or SRAM clock pins) therefore holds at most 7 loads, on the
root-gate trees and on the always-on trees alike, and so does every net that
drives RESET_B pins from a reset tree. That leaves one place below the
kit's fanout limit of 8 on each. A leaf that clocks an SRAM does not count
as a free place, because a register there would be clocked about 0.8 ns
early. Every tree must offer a free leaf within 230 um of at least one spare
flop, and a spare flop within 230 um of an always-on register must find a
free leaf of that tree within 230 um. Distances to a leaf are taken to the
nearest of its driver and sinks. The always-on leaves of ``core_clk`` stand
in the central band, so a spare flop far from them joins that
tree only by a long wire (1,961 um at worst).

================================= ====== ========= =========== ==========
tree (flow build of release 1.1)  leaves most      spare flops nearest
                                         loads     within      (um)
                                                   230 um
================================= ====== ========= =========== ==========
``core_clk``, always-on           56     7         13          10.7
``u_gate_branch[0]``              155    7         28          6.4
``u_gate_branch[1]``              158    7         32          4.5
``u_gate_branch[2]``              216    5         40          4.0
``u_gate_branch[3]``              161    7         31          5.0
``u_gate_datapath``               551    7         48          4.0
``u_gate_output``                 432    5         31          4.0
``fabric_clk``, always-on         20     7         6           14.5
two gates inferred on             1 each 5         2           73.7, 91.0
``fabric_clk``
================================= ====== ========= =========== ==========

The 1,197 reset nets hold at most 7 loads.

Fill
~~~~

The block owns Activ, GatPoly and Metal1 to TopMetal1 inside its outline,
and every database carries its own fill of them. TopMetal2, its fill and its
density are the chip's. The fill stage runs on the routed database and
changes filler instances alone, so every logic cell, wire and via stays as
routed. The kit's density deck judges the final GDS over the die.

========== ============================ ============================
layer      over the die                 in every 800 um window
========== ============================ ============================
Activ      35% to 55%                   25% to 65%
GatPoly    at least 15%
Metal1 to  35% to 60%                   25% to 75%
Metal5
TopMetal1  25% to 70%
========== ============================ ============================

Activ is the hard layer. The routed 117 MHz base of release 1.4 held
1,619,154 um2 of Activ, 32.34% of its 5,006,176 um2 die, so 35% needed
about 133,000 um2 more. Fill may not cover a cell, since the sign-off holds the GDS to the
database, and the die ring and the macro keep-outs (about 211,000 um2)
reach about 34.3% at best. The plain fill cells already carry Activ:
``sg13g2_fill_8`` holds 5.33 um2 on its 14.5 um2 (36.7%), while
``sg13g2_decap_8`` holds 6.36 um2 on 12.7 um2 (50.1%) and
``sg13g2_decap_4`` 3.54 um2 on 7.26 um2 (48.7%). The fill stage therefore
takes out the plain fill and places decap cells of seven and four sites
first, then plain fill of two and one site in the gaps left. The body of a
decap cell's Metal1 covers most of the cell, so each candidate is held to
every other Metal1 shape of the routed GDS at the kit's wide-metal spacing
(M1.e, 0.22 um). A candidate that comes closer gives way to plain fill, and
the router's checker runs over the result. In all three databases every
candidate keeps the spacing. The decap cells bring the 117 MHz base to
37.99% Activ, and Activ fill of 1 to 5 um boxes in the die ring and the
keep-outs brings it to 41.25%, so the keep-outs stay as released.

GatPoly lies at 24.8% in the routed base and needs no fill. The decap cells
also raise Metal1 from 25.6% (rails and cells) to 39.8%.

Metal2 to Metal5 carry 13% to 19% of routing and supply. The fill script
cuts the die into tiles of 200 um and fills each tile up to 40% on Metal1
to Metal5 (45% on Metal2 and Metal3) and 35% on TopMetal1, a few points
above the kit's minimums. The memories obstruct Metal1 to Metal4 over a
third of the die, where no fill can go, so the totals over the die stay
below the tile targets. Metal fill is drawn as boxes from 1 um to 5 um wide,
0.42 um from each other, as the kit's full deck allows. The kit's rule
values hold 2 um and 0.6 um, with which the derivative's Metal2 stays at
34.1%. TopMetal1 fill uses boxes from 5 um to 10 um, 3 um from the supply
pins, which the chip's TopMetal2 lands on. Nothing is drawn on TopMetal2.

Fill beside a wire adds capacitance. At the kit's 0.42 um from drawn metal,
fill up to 40% cost the 117 MHz base 0.223 ns of setup slack at the slow
corner. Metal fill therefore keeps 1 um from drawn metal, which halves the
cost. Keeping it 2 um from the clock nets as well gave nothing more (the
record "Fill of the bases and the compact derivative").

The top cell carries the kit's no-fill markers over the die on Activ,
Metal1 to Metal5 and TopMetal1, so that a chip's fill stays out of the
block. There is none on TopMetal2, which the chip fills over the block, nor
on GatPoly, whose no-fill area the kit limits to 400 x 400 um.

The sign-off's extraction passes over fill in a database, so it times the
block without fill. An own check times a copy of the final layout in which
the fill's metal shapes belong to a grounded net, the pessimistic model for
setup, with the sign-off's extraction rules and corner scaling, in both
modes at both corners. The own checks of the clock tree, the memory margins,
the decision loop and the port arc take the same parasitics.

A filled database takes about 75 minutes from the routed database to its
own checks on 8 cores: 5 minutes for the fill stage and its extraction,
2 minutes for the views, 40 to 55 minutes for the whole sign-off and
15 minutes for the own checks. The sign-off peaks at 24 to 26 GB (its own
process about 8 GB, the DRC and the router's check the rest), the own
checks at 2.8 GB and the density deck at 1.9 GB on 4 threads. Two whole
sign-offs at 7 threads each would need more than the machine's 47 GB
once their DRC runs overlap, so they run one after the other, with the
own checks of the database before in a second lane.
