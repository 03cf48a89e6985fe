r03: weight sum and difference formed in the cache
===================================================

Commit 953d6f6 moves the sum WI + WQ and difference WI - WQ of every weight out of the lanes'
edge 3, where r02's worst paths were, into the fill of the weight cache. Same flow and settings as
r02 (``make place BUILD=build/r03 THREADS=4``).

==============================  ==================  ==================
Figure                          r02                 r03
==============================  ==================  ==================
Synthesized cells               41,844              40,318
Flip-flops                      8,640               8,701
Die (um)                        2,101.92 x 1,402.38 2,096.64 x 1,398.60
Cells after placement           58,562              56,914
Utilization after placement     55.57%              55.50%
Scan chain spread               1.2%                0.4%
Setup WNS, no margin            +0.158 ns           +0.282 ns
Setup WNS, 0.3 ns margin        -0.142 ns           -0.018 ns
Setup TNS, 0.3 ns margin        -1.143 ns           -0.037 ns
==============================  ==================  ==================

The tool's own lines::

    synth: 40318 cells, 36911 without buffers and ties, 8701 flops, 9 macros
    timing: placement, 0.3 ns margin, setup WNS -0.018 ns, TNS -0.037 ns
    timing: placement, no margin, setup WNS 0.282 ns, TNS 0.000 ns

The lanes no longer appear among the worst paths. The paths nearest the margin are now spread over
several units, each within 0.02 ns of it: the weight buffer's loaded flag into the descriptor
port's hold logic, the mapper's CSI-RS shift and the DMRS table's product.

.. image:: img/r03_place.png

Not run here: hold, the clock tree and routing. The bench passes all twelve runs at four and at
eight lanes on this commit.
