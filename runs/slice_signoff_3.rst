slice-signoff-3: DRC, LVS and the gate-level bench on the rebuilt slice
======================================================================

Three ``signoff run signoff/link_slice.toml --only CHECK --out
build/so_CHECK -j 2`` runs on the routed slice of ``slice-final-1`` (RTL
60fffda, its final stage on the router's database without the route ECO),
side by side, from main at 838914e, beside the top's global route.

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 167 s
         fail pending/*: nothing fails under the pending row link_slice:lvs: remove the row
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   FAIL  drc          3 of 4 items passed, 2006 s
         fail pending/*: nothing fails under the pending row link_slice:drc: remove the row
         note: the deck ran on 100 of the die's 496 windows; --seed draws others
         note: 39988 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 1232 s

Every item of the LVS check passes: no short, none of the 138,171 nets
open, every port labelled, every n-well tapped, and the GDS holds every
wire, via and cell of the database. The short of VSS with three feed pins
beside a strap end that ``slice-signoff-1`` found on the older slice is
gone. DRC found no marker in a judged rule in its 100 windows (258 rules
ran), and the bench passes on the synthesized and the final netlist from
three random starts and from all ones in each of its twelve runs.

The two pending rows ``link_slice:lvs`` and ``link_slice:drc`` are
removed, since their checks fail only on the rows themselves.

Not run here: DRC on the other 396 windows (a full run with another
``--seed`` draws others), and any of these checks on a slice with the
route ECO's edits.
