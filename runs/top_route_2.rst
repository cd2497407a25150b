top-route-2: the top routed against the views of the slice's tree
=================================================================

The tree database of ``top-cts-2`` went through global and detailed
routing, with the slice as a block whose abstract (from the slice's tree
database) obstructs M1 to M6 over the whole slice, so that the top routes
across the slices on M7 only. Global route ran at three threads beside the
slice's detailed route, and the detailed route at ten threads once the
slice's router had ended, beside the slice's final stage and its sign-off
run.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total         21036952       3116110           14.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1904760 um
   [INFO GRT-0014] Routed nets: 74387
   Elapsed time: 21:30.95 ... Peak memory: 5955116KB.

   [INFO DRT-0199]   Number of violations = 25207.   (first pass, 41 min)
   [INFO DRT-0199]   Number of violations = 5257.    (second pass, 54 min)
   [INFO DRT-0199]   Number of violations = 4170.    (18 min)
   [INFO DRT-0199]   Number of violations = 1133.    (12 min)
   [INFO DRT-0199]   Number of violations = 960.     (6 min)
   [INFO DRT-0199]   Number of violations = 884.
   [INFO DRT-0199]   Number of violations = 848.
   [INFO DRT-0199]   Number of violations = 836.
   [INFO DRT-0199]   Number of violations = 803.
   [INFO DRT-0199]   Number of violations = 803.
   [INFO DRT-0199]   Number of violations = 788.
   [INFO DRT-0199]   Number of violations = 761.     (twelfth pass)
   [INFO DRT-0199]   Number of violations = 556.     (eighteenth pass)

Global routing needed eight extra rounds to clear its overflow, which
``top-route-1`` did not (the new tree has 3,092 more hold buffers in the
spine), and ended without overflow. The detailed router peaked at 21.4 GB,
so it fits beside the slice's final stage and sign-off but not beside the
slice's router.

The router was still running at the landing, at 556 violations and about
three hours into the detailed route, with no pass limit set for
the top, so the top has no routed database, GDS or sign-off run yet. The
slice's final views (``slice-views-final``) exist, so the top's final
stage can run as soon as its route ends. The top's detailed route now
stops after ten passes, as the slice's does, and its tree must become the
spine trunk rather than the tree builder's.
