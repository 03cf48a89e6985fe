r16: release candidate without the spacing rule
================================================

``make signoff`` in a fresh clone at commit 02005b0, from an empty build folder, with THREADS 4
and ROUTE_THREADS 7. The commit is main with every change of runs r14 and r15 and without the
long-net spacing rule. It was started as the release 1.1 build before run r15 had been routed.

Every stage from synthesis to detailed routing repeated r15's figures exactly, though r15 had
taken its stages up to placement from r14's build at earlier commits of the same content. That
confirms the flow's repeatability at pinned thread counts again::

    global_route: setup_slow_wns_ns -0.181   (r15 and r16)
    timing: detailed route, extracted, setup WNS -0.509 ns, TNS -2.304 ns   (r15 and r16)

So r16's routed block also moves 0.824 ns from its clock tree stage, and the margins record fails.
Its first ECO round took setup to -0.039 ns with 51 cells and 109 rerouted nets. The run was then
stopped, because run r17 had shown the cause of the move and its fix, and a release without the
margins record passing does not meet the release 1.1 bar. r16 was not signed off.
