slice-grt-12: the skew trim at global route, first trial
========================================================

The global route stage with the repair in passes and the skew trim of
``flow/lib/skew_trim.tcl`` (``GRT_SKEW_TARGET`` 55 ps), on the tree of
``slice-cts-8`` (RTL 8860673) in a work area of its own at four threads,
flow of ab76dc1. It was stopped after the trim's first round, since the
same stage on the tree of main's RTL (``slice-grt-13``) followed 30
minutes behind it and needed its threads.

.. code-block:: text

   [INFO FLW-0924] clock tree slow          19578      462.8      429.9      526.3       96.4
   [INFO FLW-0924] clock tree fast          19578      290.3      271.1      337.9       66.8
   total displacement       2328.8 u
   max displacement            3.7 u
   [INFO FLW-0956] Skew trim round 1: 934 buffers, step up to 18.6 ps, skew 61.4 ps at SS, 47.0 ps at FF.

On this tree one round took the skew from 96.4 to 61.4 ps at SS and from
66.8 to 47.0 ps at FF with 934 buffers, each step at most 18.6 ps. The
round's incremental route took 31 minutes beside three other runs. Not
run: the later trim rounds, the repair passes and the re-tap.
