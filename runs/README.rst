Runs
====

Each run that decided something has a record in this folder. Timing is at the slow corner unless
the column says otherwise. WNS and TNS are setup figures in ns. A dash marks a figure that the
stage does not produce.

=====  ========  =================  ===========  ========  ========  ========  ========  =====  ============
Run    Commit    Stage reached      Lanes        WNS       TNS       Hold WNS  Overflow  DRC    Cell area um2
=====  ========  =================  ===========  ========  ========  ========  ========  =====  ============
r01    cd9dd81   synthesis          8 and 4      -         -         -         -         -      769,000 / 720,143
r02    34bc5ce   placement          4            +0.158    0         -         -         -      982,801
r03    953d6f6   placement          4            +0.282    0         -         -         -      972,598
r04    953d6f6   routed, 2 ECOs     4            +0.048    0         +0.021    0         0      1,090,044
r05    6031ff7   routed, 2 ECOs     4            +0.016    0         +0.021    0         0      1,085,165
r06    59a4307   ECO on r05         4            +0.051    0         +0.021    -         0      1,085,454
r07    108f5a1   ECO on r05         4            +0.211    0         +0.020    -         0      1,085,673
r08    6992cf9   routed, 2 ECOs     4            -0.140    -0.140    +0.020    0         0      1,026,646
r09    4e4f167   synthesis by unit  4            -         -         -         -         -      708,819
r10    2bae72d   last ECO on r08    4            +0.137    0         +0.020    -         0      1,026,680
r11    6992cf9*  routed, no ECO     4            +0.249    0         -0.060    0         0      -
r12    e212586   signed off         4            +0.137    0         +0.020    0         0      1,026,680
r13    c6932ec*  finished           4            +0.225    0         +0.021    0         0      1,025,960
r14    11c7482*  clock tree         4            +0.314    0         +0.045    -         -      1,029,478
r15    be9b337*  routed, no ECO     4            -0.509    -2.304    -0.010    0         0      1,030,149
r16    02005b0   first ECO round    4            -0.039    -0.085    -0.010    0         0      1,031,283
r17    e20fae0*  finished           4            +0.360    0         +0.020    0         0      1,047,678
r19    2ed5cae   signed off         4            +0.360    0         +0.020    0         0      1,047,678
r20    a36be09   sign-off failed    4            +0.319    0         +0.022    0         0      992,471
r21    c5a75fd*  sign-off failed    4            +0.295    0         +0.022    0         0      994,979
r22    d853b08*  signed off         4            +0.376    0         +0.023    0         0      995,608
r23    7104e55*  signed off         4            +0.398    0         +0.023    0         0      994,912
r24    bbfc430   signed off         4            +0.398    0         +0.023    0         0      994,912
=====  ========  =================  ===========  ========  ========  ========  ========  =====  ============

Hold WNS is the worse of the slow and fast corners, from the flow's own analysis with OpenRCX
parasitics. Placement WNS is given without the placement stage's 0.3 ns margin. With it, r02 has
-0.142 ns and r03 -0.018 ns. r05, r08 and r12 are clean rebuilds from an empty build folder, and
r13 is one through detailed routing. r12, at release 1.0's commit, repeats r08 and r10 figure for
figure. r06 and r07 reran the ECO and finishing stages on r05's routed database, and r10 added the
last ECO round to r08's stages, which make found up to date by their content. r11 reran global and
detailed routing of commit 6992cf9 with a spacing rule on long nets, on r05's clock tree database,
and stopped there. r09 gives the flat area, and its record the sum of the units. r07c is not a
flow run: it fitted and judged the layer RC on r07's routed database. r13 adds the clock tree and
spacing changes to r12's flow. Its ECO stopped on a congestion error, and the ECO and the stages
after it were rerun on its routed database with the fix of commit e30563f (marked with an asterisk; its record
says how far they got). r14 is the first measuring build of release 1.1: its global route stage
stopped three times and was fixed at commits 7fce064, 0de1fb6 and 16c3de8 (asterisk), and it was
stopped there once the spacing rule was dropped. r15 took r14's build through placement (asterisk)
and ran the same flow without the spacing rule from the clock tree stage to detailed routing. r16
is a clean rebuild at the release candidate's commit, which repeated r15 figure for figure and was
stopped in its first ECO round. r17 took r16's build through the clock tree stage (asterisk) and
ran global and detailed routing with a 1 ns slew limit for the repair at global routing. r19 is
the clean build of release 1.1 at commit 2ed5cae, from an empty build folder, and repeats r16 and
r17 figure for figure. r18, a clean build of the same flow, was stopped at global routing when its
session ended, and is not recorded. The whole sign-off runs of r04 to r07, r10, r12, r19 and
r24 and their figures are in each run's record. r20 is the first build of release 1.2's rebuilt clock
trees, a clean build from an empty folder at commit a36be09, whose sign-off failed on one leaf's
clock-pin slew and on seven tree nets over the fanout limit. r21 took r20's build through placement
(asterisk) and ran the leaf groups and the slew-aware leaf trim of commit c5a75fd from the clock
tree stage on. r22 did the same with the fanout split of commit d853b08 and passed sign-off. r23
took r22's build through detailed routing (asterisk) and ran the ECO and the stages after it
without the ECO's leaf trim (commit 7104e55). It is release 1.2's flow and meets every release 1.2
target, but it is not a release run. r24 is the clean build of release 1.2 at commit bbfc430, from
an empty build folder, and repeats r20 up to placement, r22 up to detailed routing and r23 after it,
figure for figure. The sign-off runs of r20 to r23 used ``--record`` in their own clones, and
``signoff.csv`` in this folder is r24's, the last release run.
