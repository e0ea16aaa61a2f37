Fill of the bases and the compact derivative
============================================

.. image:: ../doc/images/fill_region.png
   :alt: a 60 um square of the 140 MHz base's central band, Metal2 and
         Metal3 only, before fill on the left and with fill on the right
   :width: 600

The 117 MHz base (``build/pnr``), the 140 MHz base (``build/grade/pnr``)
and the compact derivative (``build/compact/pnr``) now carry fill of their
own. The fill stage (``flow/fill.tcl``) starts from the routed database of
release 1.4, whose DEF and netlist keep the hashes of ``release_run_1p4``,
puts decap cells in place of plain fill, streams the GDS and adds the fill
and the no-fill markers. A second stage extracts the layout with its metal
fill on a grounded net. The picture shows a window of the 140 MHz base at
x = 900 to 960 um, y = 1,300 to 1,360 um, drawn by ``scripts/fill_picture.py``
from ``5_final.gds`` and ``6_fill.gds``.

Density before fill
-------------------

The kit's density deck ran once on the 1.4 GDS of the 117 MHz base (11 min
on 4 threads, 1.8 GB). Every layer but GatPoly was below its minimum.

========== ========= ============ ============ ============
layer      1.4 GDS   decap cells  with fill    target
========== ========= ============ ============ ============
Activ      32.34%    37.99%       41.25%       35% to 55%
GatPoly    24.80%    26.50%       26.50%       at least 15%
Metal1     25.59%    39.83%       41.36%       35% to 60%
Metal2     15.30%    15.30%       38.22%       35% to 60%
Metal3     18.87%    18.87%       38.90%       35% to 60%
Metal4     18.56%    18.56%       39.76%       35% to 60%
Metal5     12.89%    12.89%       39.37%       35% to 60%
TopMetal1  5.79%     5.79%        35.01%       25% to 70%
TopMetal2  0.00%     0.00%        0.00%        the chip's
========== ========= ============ ============ ============

The middle column is the deck on the base with decap cells and without
fill, streamed from the fill stage's DEF in a scratch folder. The last is
``make own_density`` on the final GDS. The other two databases with fill,
from their own ``make own_density``, and in none of the three does an
800 um window break a limit:

=================== ======= ======= ======= ======= ======= ======= ======= =========
database            Activ   GatPoly Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1
=================== ======= ======= ======= ======= ======= ======= ======= =========
117 MHz base        41.25%  26.50%  41.36%  38.22%  38.90%  39.76%  39.37%  35.01%
140 MHz base        41.24%  26.43%  41.35%  38.25%  38.95%  39.81%  39.28%  35.01%
compact derivative  41.12%  24.60%  40.62%  36.60%  37.64%  39.59%  39.09%  35.01%
=================== ======= ======= ======= ======= ======= ======= ======= =========

Decap cells
-----------

The stage takes out the plain fill, places ``sg13g2_decap_8`` and
``sg13g2_decap_4`` first and plain fill of two and one site in the gaps,
and holds each decap cell's Metal1 body to every other Metal1 shape of the
routed GDS at 0.22 um (``scripts/decap_sites.py``). In all three databases
every candidate kept the spacing, and the router's checker found nothing.
Signal routing starts on Metal2, so the only Metal1 near a decap cell is
its neighbours', which the library spaces by design. The check was seen to
fail once: three 0.2 um squares of Metal1 added to a copy of the base's GDS
made the candidate ``FILLER_0_1656`` give way, the one square that fell on a
decap cell.

==================== ============ ============ ============ ============
database             decap_8      decap_4      fill_2       fill_1
==================== ============ ============ ============ ============
117 MHz base         158,872      11,330       13,230       13,962
140 MHz base         157,966      11,401       13,043       13,997
compact derivative   109,812      11,367       13,131       14,492
==================== ============ ============ ============ ============

``make own_fill_changes`` compares the fill stage's DEF with the routed one.
On all three no instance but fill and decap cells differs, and Metal1 to
TopMetal1 with every via layer hold the same shapes. On the weight
revision's DEF in place of the fill stage's the check fails (2 instances
changed against a limit of 0). The decap cells add 0.13 mW of leakage
(``power/instances.tsv`` of ``signoff_fill_base``).

Extraction with fill
--------------------

The sign-off extracts with OpenROAD and the kit's rules. A copy of the
sign-off's database of the base with 374,842 fill shapes from OpenROAD's
density fill gave a SPEF identical to the one without them, line for line
after the date. The same shapes as the wires of a special net of type
GROUND raised the total net capacitance by 4.7%. The sign-off therefore
times the block without fill, and an own check times the grounded-fill
parasitics (``flow/fill_parasitics.tcl``). The router's own extraction
was not used for it: on the base without fill it reads 0.131 ns less setup
slack than the sign-off's.

With the final fill of the base, the typical-corner extraction holds
707.8 pF over all nets against 662.3 pF without fill (+6.9%). The median
net gains 4.0%, one in ten 13.4% or more, one in a hundred 25.7% or more.

Fill settings
-------------

Four settings were timed on the base, each with ``make own_fill_timing``
on the parasitics with fill (``fill_exp_*``, scratch folders). Slack is the
slow corner's setup in the functional mode, against +0.892 ns without fill.
Metal2 is the fill script's own count, the final one the deck's.

============ ========================================= ============ =========
run          metal fill                                Metal2 total setup ns
============ ========================================= ============ =========
fill_exp_50  tiles to 50%, 0.42 um from drawn metal    45.0%        +0.602
fill_exp_a   tiles to 40%, 0.42 um                     39.6%        +0.668
fill_exp_b   tiles to 40%, 1 um                        36.1%        +0.781
fill_exp_c   as fill_exp_b, 2 um from clock wires      35.3%        +0.781
final        as fill_exp_b, Metal2 and Metal3 to 45%   38.2%        +0.781
============ ========================================= ============ =========

Most of the cost sits on short nets: on the path to
``u_combine.loop_multiples[149]`` each of some forty gates slowed by 1 to
3 ps, and the clock root's net went from 0.395 to 0.454 pF. Keeping fill
2 um from the clock wires changed nothing, so the final fill keeps 1 um
from all drawn metal. In the compact derivative Metal2 reached only 35.05%
at 40%, so Metal2 and Metal3 go to 45% (36.60% there at no cost in slack).
The kit's rule values of 2 um and 0.6 um for fill width and spacing, which
the fill script first took, left the derivative's Metal2 at 34.12%. The
final fill takes the 1 um and 0.42 um of the kit's full deck, which the
sign-off runs.

No-fill markers and the chip's fill
-----------------------------------

``scripts/chip_fill_probe.py`` places a block GDS in a scratch top cell,
draws the kit's seal ring 40 um outside the outline with the kit's seal
ring script, runs the kit's fill script over the whole and fails on any
shape that it adds inside the outline below TopMetal2. The kit's Activ and
GatPoly step needs 29 GB on the whole block and was stopped above 37 GB on
the filled one, so ``make chip-fill-probe`` fills Activ and GatPoly in two
corner windows of 1,000 x 1,000 um, each holding two edges of the outline,
and the metals over the whole block.

================ ======================================= =========================
layer            1.4 GDS, no markers, whole block        filled 117 MHz base
                 (inside / outside the outline)          (inside / outside)
================ ======================================= =========================
Activ            4,609 / 13,084                          0 in both windows
GatPoly          5,139 / 12,554                          0 in both windows
Metal1           14,889 / 14,781                         0 / 16,600
Metal2           105,957 / 14,999                        0 / 16,600
Metal3           63,580 / 11,182                         0 / 12,481
Metal4           92,727 / 11,192                         0 / 12,481
Metal5           132,779 / 11,115                        0 / 12,481
TopMetal1        27,608 / 2,390                          0 / 2,154
TopMetal2        47,908 / 2,390 (reported)               47,908 / 2,390 (reported)
================ ======================================= =========================

The probe on the filled base (``6_fill.gds`` of the fill stage, sha256
10c4b07d...) passed in 13 min with 7.9 GB. Without markers it fails on
Activ and on every metal up to TopMetal1, as above (whole block, 29 GB).
With the markers no GatPoly fill lands inside either, since the kit takes
the Activ no-fill area out of its GatPoly fill region. Outside the two
windows, Activ and GatPoly rest on the markers, which cover 100% of the
outline on all seven layers. The kit's TopMetal2 fill covers the block as
it should.

The sign-off's density option
-----------------------------

A scratch configuration (not committed) took the 117 MHz base's and added
``[decks] density = true``, with the kit's extra rules left out, and ran
``signoff run ... --only drc -j 4`` once on the filled GDS
(``density_scratch``, 17 min, 13.1 GB). Its only marker is the one the
plan expected, on the layer that the statement of work gives to the chip:

.. code-block:: none

   FAIL  drc          3 of 4 items passed, 1011 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (944.64, 1324.89) in bazarduzu_icic
   SIGNOFF FAIL bazarduzu_icic_density_scratch (not signed off): 0 passed; failed: drc

Every other rule of the kit's density deck passed there, so the block's
density is judged by ``make own_density``, which runs the same deck on the
final GDS and leaves TopMetal2 to the chip. On the 1.4 GDS it fails with
19 findings (Activ, Metal1 to Metal5 and TopMetal1 globals and 102 low
windows); on the three filled databases it passes.

Timing with fill
----------------

``make own_fill_timing`` times the final netlist on the parasitics with
grounded fill and on the sign-off's own parasitics without fill, in both
modes at both corners, one OpenROAD session each, with the database's SDC
(5% OCV and the uncertainties) and every loaded net annotated. It fails on
a negative slack with fill, and also when its figures without fill differ
from the sign-off's report by more than half a picosecond; they agreed to
the picosecond in all three databases. It was seen to fail once, on a copy
of the SDC with a period of 7.697 ns (setup -0.028 ns in ``core_clk`` with
fill, +0.042 ns without), and on a missing SPEF, a SPEF that names the fill
net and a SPEF with one net taken out.

117 MHz base (``make own_base``, sign-off
``signoff_fill_base``):

.. code-block:: none

   mode   corner check  path group       fill ns  plain ns   change
   func   slow   setup  asynchronous       4.349     4.567   -0.218
   func   slow   setup  core_clk           0.781     0.892   -0.111
   func   slow   setup  fabric_clk         5.973     6.073   -0.100
   func   slow   setup  path_delay         0.849     0.977   -0.128
   func   slow   setup  worst              0.781     0.892   -0.111
   func   slow   hold   asynchronous       1.241     1.171   +0.070
   func   slow   hold   core_clk           0.390     0.363   +0.027
   func   slow   hold   fabric_clk         0.419     0.414   +0.005
   func   slow   hold   worst              0.390     0.363   +0.027
   func   fast   setup  asynchronous       6.662     6.741   -0.080
   func   fast   setup  core_clk           3.382     3.414   -0.032
   func   fast   setup  fabric_clk         8.796     8.827   -0.031
   func   fast   setup  path_delay         2.604     2.635   -0.031
   func   fast   setup  worst              2.604     2.635   -0.031
   func   fast   hold   asynchronous       0.415     0.394   +0.021
   func   fast   hold   core_clk           0.122     0.125   -0.002
   func   fast   hold   fabric_clk         0.136     0.135   +0.001
   func   fast   hold   worst              0.122     0.125   -0.002
   shift  slow   setup  core_clk          34.944    35.010   -0.066
   shift  slow   setup  fabric_clk        34.073    34.173   -0.100
   shift  slow   setup  path_delay        35.160    35.209   -0.049
   shift  slow   setup  worst             34.073    34.173   -0.100
   shift  slow   hold   core_clk           0.408     0.407   +0.000
   shift  slow   hold   fabric_clk         0.419     0.414   +0.005
   shift  slow   hold   worst              0.408     0.407   +0.000
   shift  fast   setup  core_clk          37.139    37.155   -0.017
   shift  fast   setup  fabric_clk        36.896    36.927   -0.031
   shift  fast   setup  path_delay        36.316    36.331   -0.015
   shift  fast   setup  worst             36.316    36.331   -0.015
   shift  fast   hold   core_clk           0.122     0.125   -0.002
   shift  fast   hold   fabric_clk         0.136     0.135   +0.001
   shift  fast   hold   worst              0.122     0.125   -0.002

140 MHz base (``make own_grade`` at commit 8153b81, sign-off
``signoff_fill_grade``):

.. code-block:: none

   mode   corner check  path group       fill ns  plain ns   change
   func   slow   setup  asynchronous       2.809     3.043   -0.234
   func   slow   setup  core_clk           0.222     0.223   -0.001
   func   slow   setup  fabric_clk         6.130     6.292   -0.162
   func   slow   setup  path_delay         0.392     0.487   -0.095
   func   slow   setup  worst              0.222     0.223   -0.001
   func   slow   hold   asynchronous       1.219     1.158   +0.062
   func   slow   hold   core_clk           0.385     0.356   +0.028
   func   slow   hold   fabric_clk         0.387     0.385   +0.001
   func   slow   hold   worst              0.385     0.356   +0.028
   func   fast   setup  asynchronous       5.281     5.370   -0.089
   func   fast   setup  core_clk           2.149     2.184   -0.035
   func   fast   setup  fabric_clk         8.863     8.909   -0.046
   func   fast   setup  path_delay         2.482     2.511   -0.029
   func   fast   setup  worst              2.149     2.184   -0.035
   func   fast   hold   asynchronous       0.418     0.397   +0.021
   func   fast   hold   core_clk           0.119     0.112   +0.007
   func   fast   hold   fabric_clk         0.130     0.130   +0.000
   func   fast   hold   worst              0.119     0.112   +0.007
   shift  slow   setup  core_clk          35.328    35.414   -0.086
   shift  slow   setup  fabric_clk        34.230    34.392   -0.162
   shift  slow   setup  path_delay        34.855    34.915   -0.060
   shift  slow   setup  worst             34.230    34.392   -0.162
   shift  slow   hold   core_clk           0.396     0.380   +0.015
   shift  slow   hold   fabric_clk         0.387     0.385   +0.001
   shift  slow   hold   worst              0.387     0.380   +0.006
   shift  fast   setup  core_clk          37.212    37.243   -0.031
   shift  fast   setup  fabric_clk        36.963    37.009   -0.046
   shift  fast   setup  path_delay        36.219    36.237   -0.019
   shift  fast   setup  worst             36.219    36.237   -0.019
   shift  fast   hold   core_clk           0.119     0.112   +0.007
   shift  fast   hold   fabric_clk         0.130     0.130   +0.000
   shift  fast   hold   worst              0.119     0.112   +0.007

Compact derivative (``make own_compact``, sign-off
``signoff_fill_compact``):

.. code-block:: none

   mode   corner check  path group       fill ns  plain ns   change
   func   slow   setup  asynchronous       4.638     4.795   -0.157
   func   slow   setup  core_clk           1.079     1.151   -0.072
   func   slow   setup  fabric_clk         6.880     6.974   -0.094
   func   slow   setup  path_delay         1.096     1.157   -0.061
   func   slow   setup  worst              1.079     1.151   -0.072
   func   slow   hold   asynchronous       1.059     1.006   +0.053
   func   slow   hold   core_clk           0.379     0.355   +0.024
   func   slow   hold   fabric_clk         0.420     0.413   +0.007
   func   slow   hold   worst              0.379     0.355   +0.024
   func   fast   setup  asynchronous       6.819     6.889   -0.070
   func   fast   setup  core_clk           3.400     3.430   -0.030
   func   fast   setup  fabric_clk         9.101     9.129   -0.028
   func   fast   setup  path_delay         2.773     2.793   -0.021
   func   fast   setup  worst              2.773     2.793   -0.021
   func   fast   hold   asynchronous       0.363     0.342   +0.021
   func   fast   hold   core_clk           0.117     0.119   -0.003
   func   fast   hold   fabric_clk         0.136     0.133   +0.002
   func   fast   hold   worst              0.117     0.119   -0.003
   shift  slow   setup  core_clk          34.916    35.012   -0.096
   shift  slow   setup  fabric_clk        34.980    35.074   -0.094
   shift  slow   setup  path_delay        35.120    35.194   -0.074
   shift  slow   setup  worst             34.916    35.012   -0.096
   shift  slow   hold   core_clk           0.411     0.413   -0.002
   shift  slow   hold   fabric_clk         0.420     0.413   +0.007
   shift  slow   hold   worst              0.411     0.413   -0.001
   shift  fast   setup  core_clk          37.050    37.083   -0.033
   shift  fast   setup  fabric_clk        37.201    37.229   -0.028
   shift  fast   setup  path_delay        36.311    36.335   -0.024
   shift  fast   setup  worst             36.311    36.335   -0.024
   shift  fast   hold   core_clk           0.117     0.119   -0.003
   shift  fast   hold   fabric_clk         0.136     0.133   +0.002
   shift  fast   hold   worst              0.117     0.119   -0.003

Memory margins, leads, loop and views with fill
-----------------------------------------------

The own checks of the clock tree, the decision loop and the slow view's
port arc ran on the parasitics with fill (``make own_base``, ``make
own_grade``, ``make own_compact``). Without fill the figures are those of
``release_run_1p4``.

======================================= ================== ================== ==================
figure, slow corner unless named        117 MHz base       140 MHz base       compact
======================================= ================== ================== ==================
memory read margin                      +1.797 ns          +0.222 ns          +1.831 ns
memory read margin without fill         +1.807 ns          +0.223 ns          +1.841 ns
memory clock leads (0.8 +- 0.2 ns)      0.750 to 0.964 ns  0.629 to 0.933 ns  0.827 to 0.972 ns
memory clock leads without fill         0.748 to 0.944 ns  0.623 to 0.912 ns  0.821 to 0.961 ns
memory hold margin, fast corner         +0.155 ns          +0.156 ns          +0.157 ns
decision loop                           +0.957 ns          +0.261 ns          +1.158 ns
decision loop without fill              +1.053 ns          +0.479 ns          +1.209 ns
slow view's ``out_valid`` arc           +0.0063 ns         +0.0033 ns         +0.0025 ns
======================================= ================== ================== ==================

The 140 MHz loop loses the most, 0.218 ns, on a path from the select
copies through the slicer's adders to the decision registers. Its slack
stays above the design's worst, which is the memory read path of a bank.
The views of the filled databases are now timed from the parasitics with
fill (slow) and without fill (fast, the smaller capacitance), so the slow
view's arc agrees with the timing with fill. Written without fill, the
117 MHz base's slow view read 3.0581 ns against 3.1505 ns with fill, short
by 0.092 ns, and failed the check.

Sign-off of the filled GDS
--------------------------

Each configuration now reads the fill stage's DEF (with the decap cells)
and its filled GDS. The three runs ran one after the other with 7 threads
and ``--record``, with the own checks of the database before in a second
lane. The peak memory is the sum over the run's processes, sampled every
3 s; for ``signoff_fill_base`` and ``signoff_fill_grade`` the sampling
began 15 and 19 minutes into the run, during DRC and LVS, and for
``signoff_fill_compact`` at its start.

====================== ============== ======= ========== ========= ========= ==================
run                    verdict        time    peak       DRC       LVS       static drop
                                              memory                         VDD / VSS
====================== ============== ======= ========== ========= ========= ==================
signoff_fill_base      PASS, 29       54.7 m  25.0 GB    54.6 m    26.4 m    0.361% / 0.144%
signoff_fill_grade     PASS, 29       49.0 m  25.9 GB    48.9 m    23.3 m    0.576% / 0.198%
signoff_fill_compact   PASS, 29       39.9 m  24.0 GB    39.8 m    18.8 m    0.163% / 0.123%
====================== ============== ======= ========== ========= ========= ==================

From ``signoff_fill_base``:

.. code-block:: none

   PASS  lvs          12 of 12 items passed, 1586 s
   PASS  routing      6 of 6 items passed, 2045 s
   PASS  ir           2 of 2 items passed, 2836 s
   PASS  drc          3 of 3 items passed, 3274 s
           note: density was not checked
   SIGNOFF PASS bazarduzu_icic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup and hold of the sign-offs equal those of release 1.4 (+0.892 and
+0.125 ns, +0.223 and +0.112 ns), since the sign-off extracts without
fill and the decap cells change no signal net; the derivative's are +1.151
and +0.119 ns as in ``signoff_compact``. Power rose by 0.09 to 0.13 mW,
the decap cells' leakage (117.87, 140.97 and 117.51 mW). The static drop on VDD rose
from 0.204% to 0.361% in the 117 MHz base, at a cell near the centre, and
from 0.245% to 0.576% in the 140 MHz base, at the same cell on the east
edge as in 1.4, and from 0.119% to 0.163% in the derivative; VSS changed
little. The decap cells are the only change to
the database, and their leakage is 0.13 mW, so the drop should not have
moved this much; the cause was not found, and the drop stays far below
3%.

Time and memory of one filled database
--------------------------------------

=============================== ============ =================
step (117 MHz base)             time         peak memory
=============================== ============ =================
fill stage: decap cells, GDS,   3.5 min      3.1 GB (router),
fill and markers, 8 threads                  0.5 GB a fill process
extraction with and without     1.4 min      0.6 GB
fill
views, two corners              about 2 min
whole sign-off, 7 threads       54.7 min     25.0 GB
own checks, 4 threads           15.2 min     2.8 GB
  of which the density deck     7.9 min      1.9 GB
=============================== ============ =================

A whole sign-off needs 24 to 26 GB at its peak, about 8 GB of it in the
sign-off's own process and the rest in the DRC decks and the router's
check running side by side. Two at once would need more than the
machine's 47 GB, so they ran one after the other. With the revisions
taking their bases' times, seven one after the other take about 5.7 hours,
which with the flows and the last own checks does not fit in a session;
the release run of the seven needs another plan.

Failed or unchecked
-------------------

* The first ``make own_base`` failed on three counts, each fixed: the fill
  changes held TopVia2, which neither layout has; the density deck wrote
  its report relative to the GDS's folder, which the check then missed;
  and the slow view, still written without fill, was 0.092 ns short of the
  timing with fill.
* The decap check was never triggered by a real layout; it was seen to
  fail on a copy with Metal1 squares added.
* The kit's chip fill filled Activ and GatPoly only in two windows of the
  filled base (2 of 5.0 mm2); the rest rests on the markers' coverage.
* The GatPoly fill code of the fill script never ran on real shapes, since
  GatPoly needs no fill.
* The fill script's keep-away and refill options were tested only in a
  scratch folder, on hand-made cases; the revisions will use refill.
* The fast views' port arcs were not compared with the timing without
  fill, and the four revisions are not filled yet.
* The rise of the static drop on VDD is not explained.
