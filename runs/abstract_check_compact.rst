Abstract comparison for an own outline
======================================

The compact derivative keeps the module ``bazarduzu_icic`` and its ports
but is laid out on a smaller outline (about 1,768 x 2,477 um against the
base's 1,889.28 x 2,649.78 um). Its pins are spread again over the same
edges, in the same order and on the same layers, so its abstract can
never equal the base's shape for shape. ``scripts/compare_abstract.py``
therefore has a second mode, selected by the derivative's final DEF:

.. code-block:: none

   python3 scripts/compare_abstract.py --reference build/pnr/handoff/bazarduzu_icic.lef \
     --candidate COMPACT.lef --outline COMPACT_5_final.def

The DEF's ``UNITS DISTANCE MICRONS`` and ``DIEAREA`` give the die in
microns, and the candidate's SIZE must equal it exactly. The macro name,
class and origin must be the reference's, and the DEF's DESIGN must be the
macro name. The signal pins must carry the same names, direction, use and
layers. Each signal shape must touch exactly one edge of its own macro, and
that edge must be the one the pin has in the reference. Along each edge the
pins are sorted by the centre of their shape (from the south on the west
and east edges, from the west on the others), and the order must be the
reference's. The first place where it differs is reported with both names.
Pins that changed edge are reported once and left out of the order. Every
pin shape, signal or supply, must lie inside the candidate's SIZE.

The supply pins keep their names, use and layers, but their straps follow
the derivative's floorplan, so only their containment is checked and the
shape counts of both sides are printed. The DEF is read only as far as its
header, so a routed DEF of 83 MB takes no longer than the LEF. A missing
file, a missing DESIGN, UNITS or DIEAREA statement, any other form of these
three lines, an empty die and a reference without signal or supply pins
all fail. The first output line names the mode (``own outline mode``). The
existing mode and its output are unchanged.

Runs
----

The runs used the script of commit 50b46bd. No compact layout exists yet,
so the candidates were generated from the base's abstract
(``build/pnr/handoff/bazarduzu_icic.lef`` of the routed base, copied to
``/var/cache/bazarduzu/abstract_work``) for a made-up die of
1,768.32 x 2,477.16 um, written as a DEF header of six lines. The generator
moved the centre of every signal pin by the die ratio along its edge,
snapped it to 0.005 um and kept each shape at 0.72 x 0.2 um. East pins were
moved onto the new east edge. Supply straps beyond the new die were dropped
(VDD 25 to 23 shapes, VSS 25 to 24) and the rest shortened at the top. The
faulty candidates (b) to (e) are copies of (a) with one change, and (f)
garbles the DEF of (a). The generator was not committed.

===== ================================================ ======= ==================================================
run   candidate                                        verdict line that decided
===== ================================================ ======= ==================================================
\(a)  scaled pins, SIZE of the made-up die             PASS    ``signal pins 358 against 358, 0 differences``
\(b)  east pins 57 and 58 swapped                      FAIL    ``east edge: order differs at place 57 of 140
                                                               from the south after ahb_hrdata[21], reference
                                                               ahb_hrdata[22], candidate ahb_hrdata[23]``
\(c)  ``in_data[133]`` moved to the east edge          FAIL    ``pin in_data[133] moved from the west edge to
                                                               the east edge``
\(d)  ``in_data[204]`` on Metal2                       FAIL    ``pin in_data[204]: layer Metal3 changed to
                                                               Metal2``
\(e)  SIZE 1768.32 BY 2477.161                         FAIL    ``macro size 1768.32 BY 2477.161 is not the
                                                               outline's 1768.32 BY 2477.16``
\(f)  ``DIEAREA ( 0 0 ) ( 1768320, 2477160 ) ;``       FAIL    ``f_garbled.def:6: unreadable line in DEF header``
\(g)  grade's abstract, existing mode                  PASS    output identical to the script before the change
===== ================================================ ======= ==================================================

In (b) to (e) this line was the only difference reported. The last lines of
(a) and (b):

.. code-block:: none

   abstract comparison: macro size 1768.32 BY 2477.16 of the outline against 1768.32 BY 2477.16
   abstract comparison: west edge 218 signal pins against 218
   abstract comparison: east edge 140 signal pins against 140
   abstract comparison: signal pins 358 against 358, 0 differences
   abstract comparison: supply pins VDD 25 shapes, VSS 25 shapes against VDD 23 shapes, VSS 24 shapes, 0 differences
   abstract comparison: PASS

   abstract comparison: signal pins 358 against 358, 1 differences
   abstract comparison: supply pins VDD 25 shapes, VSS 25 shapes against VDD 23 shapes, VSS 24 shapes, 0 differences
   abstract comparison:   east edge: order differs at place 57 of 140 from the south after ahb_hrdata[21], reference ahb_hrdata[22], candidate ahb_hrdata[23]
   abstract comparison: FAIL: 1 differences

For (g) the base's and the grade's abstracts (``build/grade/pnr/handoff``)
were copied and compared without ``--outline`` before and after the change,
and the two outputs were compared with ``cmp``. Both end in
``supply pins VDD 25 shapes, VSS 25 shapes against VDD 25 shapes, VSS 25
shapes, 0 differences`` and ``PASS``.

Further runs, outside the table, also behaved as intended. The base
against itself with ``build/pnr/5_final.def`` as outline passed in 0.14 s.
A missing DEF, a DEF without DIEAREA, an empty DEF and ``UNITS DISTANCE
MICRONS 1e3`` failed. A pin in the north-east corner was reported as
touching the east and north edges, a pin 0.2 um off the west edge as
touching no edge, and a VDD strap beyond the east edge as lying outside.

Not checked
-----------

No layout of the derivative was compared, because none exists. The
``own_abstract`` target of the Makefile still runs the existing mode only.
The pins' widths and depths, the obstructions and the antenna figures are
not compared in the new mode. Two pins with the same centre on one edge
are not flagged, and their order falls back to their names.
