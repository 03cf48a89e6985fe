Chalawan-EPDCCH implementation flow
===================================

The block is built by the team's own flow: Yosys for synthesis and OpenROAD for everything from
the floorplan to the final database, one Tcl script per stage in ``flow/``, driven by make. Every
stage opens the database of the stage before it, does its work, reports timing and saves a
database of its own, so you can open any stage's result in OpenROAD and rerun the flow from there.
This guide is for you if you take the flow to another block. The design itself is described in
the Chalawan-EPDCCH specification, and the run records in ``runs/`` give the figures of each run.

Running the flow
----------------

You need Yosys with ``read_slang``, OpenROAD, KLayout, Python 3 with numpy, GNU make, the IHP
SG13G2 kit in ``$PDK_ROOT`` and the flow platform in ``$FLOW_HOME``. The flow reads the kit in
place and copies none of it.

==========================  ==================================================================
Command                     Result
==========================  ==================================================================
``make synth``              technology set-up and the synthesized netlist
``make unit-sizes``         cells, flip-flops and area of each unit of the top level, in
                            ``build/epdcch/unit_sizes.txt``, beside the flat synthesis
``make place``              floorplan, power grid, placement with scan chains
``make finish``             clock tree, routing, the ECO rounds and the final database and GDS
``make views``              the hand-off views in ``build/epdcch/views``
``make pictures``           ``reports/grt_congestion.png``, the global routes' usage by gcell,
                            ``reports/final_clock_nets.png``, the routed clock nets, and
                            ``reports/final_clock_levels.png``, the clock tree cells coloured
                            by level over the placement
``make signoff``            the whole flow, the machine's ``signoff`` command and the project's
                            own checks
``make ci-flow``            the flow through detailed placement, as CI runs it
``make clean``              removes the run folder and the technology set-up
==========================  ==================================================================

Each target first brings the stages before it up to date. The run folder is
``build/epdcch`` (``build/epdcch-lanes8`` for ``LANES=8``), and the technology set-up goes to
``build/tech``. ``build/`` may be a link to a cache folder.

Stages
------

================  ===========================  ==============================  ==========================
Stage (target)    Script                       Reads                           Writes
================  ===========================  ==============================  ==========================
tech              ``flow/tech.tcl``            the kit and the platform,       ``build/tech``: kit.tcl,
                                               ``flow/rc_fit.tcl``             layers.tcl, routing.tcl,
                                                                               rc.tcl, cells.tcl,
                                                                               cells.txt, lib/
synth             ``flow/synth.tcl``           RTL, slow Liberty, cell lists   ``synth.v``,
                                                                               ``synth_cells.txt``
floorplan         ``flow/floorplan.tcl``       ``synth.v``                     ``2_floorplan.odb``
pdn               ``flow/pdn.tcl``             ``2_floorplan.odb``             ``3_pdn.odb``
global_place      ``flow/global_place.tcl``,   ``3_pdn.odb``                   ``4_1_global.odb``
                  ``flow/scan_stitch.tcl``
place             ``flow/place.tcl``           ``4_1_global.odb``              ``4_place.odb``, DEF, PNG
cts               ``flow/cts.tcl``             ``4_place.odb``                 ``5_cts.odb``
grt               ``flow/global_route.tcl``    ``5_cts.odb``                   ``6_grt.odb``
drt               ``flow/detailed_route.tcl``  ``6_grt.odb``                   ``7_route.odb``,
                                                                               ``route_spef/``
eco               ``flow/eco.tcl``, twice      ``7_route.odb``,                ``8_eco_1.odb``,
                                               ``route_spef/``                 ``8_eco.odb``,
                                                                               ``eco_spef/``
eco_last          ``flow/eco_last.tcl``        ``8_eco.odb``, ``eco_spef/``    ``8_eco_last.odb``,
                                                                               ``eco_last_spef/``
finish            ``flow/finish.tcl``          ``8_eco_last.odb``              ``final.odb``, DEF,
                                                                               netlists, LEF, SPEF,
                                                                               GDS, PNG
views             ``flow/views.tcl``           ``final.odb``, ``final.gds``    ``views/``
================  ===========================  ==============================  ==========================

Each stage writes a log, ``build/epdcch/<stage>.log``, and make prints the log's summary lines
(``timing:``, ``clock:``, ``scan:`` and the like) as the stage ends. Reports go to
``build/epdcch/reports``: for the stages from placement on, the ten worst endpoints, for most of
them the three worst paths with slew and capacitance, and a summary of setup and hold at both corners, cells and
utilization (``place_summary.txt``, ``cts_summary.txt`` and so on). The clock tree and the
finishing stage also write ``cts_clock.txt`` and ``final_clock.txt``, the insertion delay and
skew of each clock by corner.

What each stage does:

* tech writes the technology set-up from the installed kit. The Chalawan-EPDCCH specification
  describes its content in the chapter on the technology set-up.
* synth elaborates and flattens the RTL, names every flop after its register, maps flops and then
  logic with a delay script for the 7.44 ns period, and counts the cells.
* floorplan removes the synthesis buffers, gives each constant load its own tie cell, replaces
  every flop by a scan flop, takes the frozen outline, places the macros and the ports and marks
  the keep-out.
* pdn builds the supply grid and checks that every supply pin is connected.
* global_place buffers the ports, places timing-driven, stitches the scan chains by location and
  stops on an unconstrained endpoint.
* place repairs slew, capacitance, fanout and setup, and legalizes.
* cts builds the trees, moves tree buffers off nets that would cross an SRAM or run long, hangs
  each SRAM on its own clock buffer, splits tree nets over a fanout of 8, sizes the tree buffers to
  their slew targets, delays the register tree to the latest gated branch, each gated branch to the
  free flip-flops and cfg_clk to core_clk, trims the leaf sizes, and repairs setup and then hold at
  both corners.
* grt routes globally, balances the gated branches and cfg_clk and trims the leaves again on the
  global routes, repairs slew (against 1 ns), capacitance and setup on them, then hold at both
  corners, and puts in antenna diodes.
* drt routes in detail, stops on any DRC marker, and extracts both corners with OpenRCX.
* eco repairs what extraction shows on the routed database (see `The ECO stage`_).
* eco_last strengthens the slow gates of the paths that extraction still leaves short.
* finish fills the rows and writes the final database, the netlists, the abstract LEF, the
  extracted parasitics, the GDS and a picture.

Settings by stage
-----------------

Settings that more than one script or check reads are in ``flow/settings.tcl``. Values that only
one stage uses are set in that stage's script, next to where they are used.

==============  ===========================================================================
Stage           Settings
==============  ===========================================================================
synth           ``LANES`` (4, the design's value, or 8), mapping for 7,440 ps with
                sg13g2_buf_4 as the driving cell in ABC's constraints
floorplan       the frozen outline ``die_width`` 2,096.64 um by ``die_height`` 1,398.60 um,
                ``target_utilization`` 0.53 of the core less the keep-out (checked, not used
                to size), ``core_margin`` 11.34 um, keep-out 0.2 of the width
                by 0.25 of the height, ``macro_plan`` (band and pin edge of each macro),
                ``macro_pin_channel`` 60 um (40 um at least), ``macro_halo`` 20 um,
                orientations R0 and MX, ``pin_groups`` (edge and span of each port group),
                port pins on Metal2 (south) and Metal3 (west and east)
pdn             Metal1 rails 0.44 um, TopMetal1 straps 4.0 um at a 60.48 um pitch, Metal5
                straps over the macros 2.0 um at a 30.24 um pitch
global_place    ``place_density`` 0.60, one site of padding each side, eight scan chains
                (chain 7 for cfg_clk), stripes of 60 um for the chain order
place           slew and capacitance repaired with 20% in hand
cts             sink clusters of 8 within 60 um, buffers at most 300 um apart, root buffer
                sg13g2_buf_16, leaves from sg13g2_buf_4 within 0.10 ns of slew and inner
                stages from sg13g2_buf_8 within 0.07 ns, leaf trim window 0.03 ns within
                0.12 ns of slew, SRAM clock buffers sg13g2_buf_4, hold margin 0.05 ns
grt             Metal2 to Metal5, capacity reduced by 65% on Metal2, 50% on Metal3 and
                15% on Metal4 and Metal5, 50 congestion iterations, slew limit 1 ns for the
                repair, hold margin 0.05 ns and 0.13 ns between cfg_clk and core_clk,
                antenna ratio margin 20%
drt             Metal2 to Metal5, 64 iterations at most
eco             slew and capacitance margin 10%, setup margin 0.05 ns, hold margin 0.02 ns
==============  ===========================================================================

Each stage before routing also sets ``::stage_setup_margin``, a setup margin that
``constraints/clocks.sdc`` adds to the 0.22 ns setup uncertainty, so that the stage repairs with
that much in hand. The margins and their causes are in the specification's chapter on stage
margins. Reports give WNS both with and without the margin.

Reruns and stamps
-----------------

A stage reruns when its inputs change, not when their dates do. When a stage succeeds, make writes
a stamp, ``build/epdcch/<stage>.md5``, that holds the md5 of its input files and the md5 of its
settings string. The next time, the stage is skipped with ``<stage>: up to date`` if its output
file exists and the stamp matches. A stage that fails leaves no stamp.

The inputs of each stage are its own script, ``flow/settings.tcl``, ``flow/common.tcl``, every
file in ``constraints/``, the technology set-up (kit.tcl, cells.tcl, layers.tcl, rc.tcl) and the
database of the stage before. The settings string holds ``THREADS`` or ``ROUTE_THREADS`` (and
``LANES`` with the RTL file list for synthesis), so a change of thread count reruns the stages
that use it.

To rerun from a stage:

* Change what it reads, and make reruns it and every later stage whose input database then
  changes. An edit of ``flow/cts.tcl`` reruns the clock tree and everything after it.
* To force a stage without a change, remove its stamp, for example ``rm build/epdcch/cts.md5``,
  and run ``make finish``.
* An edit of ``flow/common.tcl`` or a constraint file reruns every stage from the floorplan on.
  An edit of ``flow/settings.tcl`` reruns the technology set-up and synthesis as well, but their
  outputs come out the same unless the edit touches them.

Synthesis reads only the technology set-up's kit.tcl and cells.tcl, so a new layer RC fit reruns
the technology set-up and then the flow from the floorplan, while the netlist stays.

A run can reuse another run's stages. Copy its build folder into a fresh clone, and make finds
the stages whose inputs are unchanged up to date. Runs r06 and r07 were made this way on r05's
stages through detailed routing.

Thread counts
-------------

OpenROAD's results depend on its thread count, so the flow pins it. ``THREADS`` (default 4) is
passed to every OpenROAD stage except detailed routing and the ECO, which take
``ROUTE_THREADS`` (default 7, 8 until release 1.0), because detailed routing is most of the run
time. Run r12 rebuilt
release 1.0 from an empty folder at these counts and repeated run r08's and r10's figures exactly,
with another build on the machine. The technology
set-up and the floorplan check run without a thread setting. The project's checks (``make rc-fit``, ``correlation``, ``margins``)
run at ``THREADS``, and ``make signoff`` starts the signoff command with ``-j 8``. Keep the same
counts when you compare two runs, since a different count gives a different placement and
routing.

Layer RC and correlation
------------------------

The estimates that the stages before routing make (``estimate_parasitics -placement`` and
``-global_routing``) use a resistance and capacitance per micron of each layer and a resistance per
via. The technology set-up takes them from ``flow/rc_fit.tcl``, a generated file that holds a fit
to OpenRCX extraction of this block, or from the platform's ``setRC.tcl`` when that file is
missing. Extraction and sign-off always use the kit's own rules.

``make rc-fit`` fits the layer RC again. It extracts a routed database (``ROUTED_DB``, by default
the newest of ``final.odb``, ``8_eco.odb`` and ``7_route.odb``), measures every net's routed
length on each layer and its vias, fits each corner by least squares with no negative value, and
rewrites ``flow/rc_fit.tcl`` with the source database and commit in its first line. The report is
``build/epdcch/rc_fit/rc_fit.txt``, with the fit beside the platform's values. A new fit changes
an input of the technology set-up, so the next ``make`` reruns the flow from the floorplan. Commit
the new ``flow/rc_fit.tcl`` with the run record that made it. To fit without touching the
committed file, set ``RC_FIT_OUTPUT``, as ``make signoff`` does.

``make correlation`` then judges the estimates against that extraction. It needs a ``make rc-fit``
on the same database first, and fails if the extraction in ``build/epdcch/rc_fit`` is of another
database. It estimates every net from placement and from the global routes kept in the routed
database, and compares:

* the capacitance of every net over 100 um, of which 90% must be within 10% of OpenRCX,
* the delay of the 100 worst setup paths chosen on the extraction, all within 5%.

The record judges the global-route estimate, the last one before detailed routing, and gives the
placement estimate for reference. It also splits the error into route length, layer choice and the
RC per micron, by net length and by coupling share. The summary is
``build/epdcch/correlation.txt``. ``make correlation-bad`` shows the check failing on a
capacitance scaled by 1.5.

Fit again when the routed block changes its layer mix or the kit changes its extraction rules,
and always on the first routed database of a new block. Then rerun the flow and check the
correlation and the stage margins on the new routed database.

The ECO stage
-------------

The ECO stage repairs the routed database in two rounds of ``flow/eco.tcl``. Each round reads the
previous database with its extracted parasitics, repairs, reroutes only the nets it changed,
extracts again and writes the next database (``8_eco_1``, then ``8_eco``). The second round repairs
what the first round's own buffers and reroutes left, and when nothing is left it copies the
parasitics and saves the database unchanged.

The first round starts on the clock trees. It sizes up any leaf buffer whose clock pins are over
0.12 ns of slew on the extracted wires, and it measures cfg_clk's mean insertion against
core_clk's. Where they differ by more than 0.02 ns, it swaps the sizes of the cfg_clk delay chain's
buffers, one at a time, while that brings cfg_clk nearer, and adds or removes one chain buffer only
where sizes alone leave more than 0.04 ns. Each resized or added cell is then legalized and its
nets are routed again with the round's repair. The stage summary gives the offset after the round
(``cfg_clk_offset_ns``).

A round repairs, in this order:

1. Slew, capacitance and fanout, with 10% in hand.
2. Every driver still over its capacitance limit gets an sg13g2_buf_8 beside it.
3. Where an SRAM input is over its slew limit, its driver and the gates ahead of that driver
   move up to drive 4 where the kit has it, else to drive 2.
4. Every input port that reaches logic without a buffer gets an sg13g2_buf_2 at its pin.
5. Setup with a 0.05 ns margin, then hold with a 0.02 ns margin at both corners.

The round estimates every net from its global route and then reads the extraction over that, so
that a net which repair changes is timed on its global route rather than on wire-load models. The
new and resized cells are legalized with every other cell locked, the wires of every changed or
moved net are removed, and those nets are routed again. Antenna violations that the reroute leaves
get diodes, and their nets are routed once more. The round stops on any DRC marker.

A round times the nets that it reroutes on their global routes, and the layer RC reads nets over
1 mm about 10% low there, so a round can predict a path as met that extraction finds short. In run
r08 the second round predicted +0.110 ns where extraction gave -0.140 ns. The last ECO stage,
``flow/eco_last.tcl``, therefore reads the extraction alone. On each path under 0.05 ns it gives
every gate whose output slews over 0.6 ns the next drive strength that the kit has, or an
sg13g2_buf_4 at its output, repairs hold, and reroutes the changed nets as a round does. In run r10
it took the block from -0.140 to +0.137 ns with three cells, and so it did again in run r12, the
clean rebuild at release 1.0's commit.

A non-default rule on some nets needs care in the ECO. Run r13 spaced the long nets apart at global
routing, and global routing cleared its last overflow by dropping that rule on 46 nets, which the
database does not keep. The ECO's incremental global route then found the rule's nets over
capacity and stopped on GRT-0232. The commits of r13 dropped every net's rule
before the ECO's reroute, since the ECO reroutes only the nets that it changes. Release 1.1 has no
spacing rule, since it cost detailed routing 6,982 s against 2,193 s without it (runs r13 and
r17), so the ECO drops no rule.

The ECO stage works on the frozen netlist's database. The RTL, the constraints and the scripts of
earlier stages stay as they are, so make can always rebuild the database that the ECO starts from.

Sign-off
--------

``make signoff`` builds the views (and so the whole flow), then runs two parts, whatever the first
one gives, and fails if either fails.

The first part is ``signoff run signoff/epdcch.toml -j 8 --record``, the machine's ``signoff``
command, which is the project's sign-off. It judges the function (bench, coverage, mutants, gate
simulation, equivalence), the structure and crossings, timing in every mode at the slow and fast
corners with extracted parasitics, the electrical limits and clocks, placement, routing, antennas,
the power grid, power and static IR drop, and DRC and LVS with the kit's decks. Its configuration is
``signoff/epdcch.toml``, which includes the locked limits and the generated supply feed points.
Its verdict is the last line, and with ``--record`` it writes ``runs/signoff.csv``, which you
commit with the run record. A whole run took about an hour on the routed block.

The second part is ``scripts/own_checks.sh``, the project's own checks of what the command does
not measure:

=================  ===========================================================================
Check              What it does
=================  ===========================================================================
xcheck             four-state simulation in Icarus, no control output unknown after reset
final_figures      prints the final block's skew, insertion delay, cells and utilization,
                   and fails if the finishing stage's reports lack them
scan_shift         shifts a pattern through all eight chains of the final netlist
floorplan          holds the final database to the floorplan and scan targets (utilization,
                   keep-out, pin edges and order, macro orientation, layers, chains)
rc_fit             fits the layer RC on ``7_route.odb`` into the run folder, leaving the
                   committed fit as it is
correlation        the correlation record of the committed fit on ``7_route.odb``
margins            the stage margin record (setup WNS of the clock tree stage against the
                   routed, extracted block)
=================  ===========================================================================

It ends with ``N passed, N failed``. A miss of either part stays in ``signoff/pending`` with its
figure until a run meets it.

``make hold-margin`` is a report rather than a check. It times hold on ``6_grt.odb`` and on
``7_route.odb`` with its OpenRCX parasitics, each corner in a session of its own, and gives the
loss of each endpoint from the global routes to the extracted block by path class, with the hold
margins for the global route stage that the losses imply (``hold_margin.txt`` in the run folder).
It stops on a missing database or SPEF, and on a report line that it cannot read.

``make power-sources`` writes ``signoff/power_sources.toml``, the feed points for the IR-drop
check, from the power grid at the chip's TopMetal2 pitch (``FEED_PITCH_UM``, default 100). Run it
again when the grid or the chip's strap pitch changes, and commit the file.

Hand-off views
--------------

``make views`` writes, into ``build/epdcch/views``:

=======================  ====================================================================
File                     Content
=======================  ====================================================================
epdcch.gds               layout, streamed from the final DEF with the kit's cell and SRAM GDS
epdcch.lef               abstract with the outline, the pins and the occupied layers as
                         obstructions
epdcch_<corner>.lib      Liberty timing models of the ports, for the slow, typ and fast
                         corners
epdcch.v                 gate-level netlist
epdcch_<corner>.spef     parasitics of the routed block at each corner
epdcch.sdc               the functional constraints, as timed with the built tree
=======================  ====================================================================

Each timing model is written in a session of its own with one corner loaded. With several corners
loaded, a model takes the slow corner's clock-to-output and would hide hold at the top. The models
leave out the port driving cells, because the top drives the ports itself.

What this block needed
----------------------

Several steps serve this block's SRAMs, clocks or kit, and a new block may not need them. Each is
in the script named, with its reason in a comment there.

=========================  ===========================  =============================================
Step                       Script                       Reason
=========================  ===========================  =============================================
SRAM capacitance limits    ``flow/tech.tcl``            The 64x64 and 256x64 views state 6.4e-14 in a
                                                        pF library, which the resizer takes as a limit
                                                        of 0. The flow reads copies with 0.064 pF.
Fast corner views          ``flow/tech.tcl``            The kit has fast SRAM views at -55 C only, so
                                                        they are paired with the -40 C cells.
Tracks on the site grid    ``flow/tech.tcl``            The platform's tracks put Metal1 and Metal5
                                                        off the site grid.
Macro bands                ``flow/floorplan.tcl``       The macros are placed from this block's data
                                                        flow, with a check of room for one delay cell
                                                        per macro input in each pin channel.
Keep-out                   ``flow/floorplan.tcl``,      The chip's process monitor. The row below it
                           ``flow/pdn.tcl``             is blocked too, and TopMetal1 gets an
                                                        obstruction there, since pdngen trims straps
                                                        only at obstructions.
Early scan replacement     ``flow/floorplan.tcl``       scan_replace crashes on a database with a
                                                        power grid.
Scan stitching             ``flow/scan_stitch.tcl``     Chains are stitched after global placement,
                                                        so that repair buffers them with the rest. A
                                                        synchronizer's first stage is kept beside its
                                                        second, so that no chain ends on one.
Metal5 over the macros     ``flow/pdn.tcl``             The SRAM supply pins run on Metal4.
No placer buffering        ``flow/global_place.tcl``    The placer chained the reset's 9,000 loads 20
                                                        buffers deep.
SRAM clock buffers         ``flow/cts.tcl``             The tree builder clocked the macros from a
                                                        tree of their own, and a leaf net with an SRAM
                                                        on it broke the 150 ps clock slew limit.
Tree nets off the SRAMs    ``flow/cts.tcl``             The tree builder drew nets straight across
                                                        the grid RAMs, and their routes went round
                                                        the macros' ends, 0.3 ns late.
Gated branch delay         ``flow/backend.tcl``, run    The tree builder balances gated branches by
                           by ``flow/cts.tcl`` and      levels, and they came out early. Routing moved
                           ``flow/global_route.tcl``    them again, so the global route stage balances
                                                        them once more on its routes.
Changed-net list           ``flow/global_route.tcl``    After direct database edits, a global-route
                                                        estimate leaves the changed nets listed, and
                                                        insert_buffer and repair stop on EST-0104. A
                                                        placement estimate clears the list.
Shared tie cells           ``flow/place.tcl``           repair_tie_fanout gave each of 9,800
                                                        constant loads a tie cell of its own.
cfg_clk delay chain        ``flow/backend.tcl``,        cfg_clk's smaller tree came out shorter than
                           ``flow/eco.tcl``             core_clk's, and the clocks are timed as
                                                        synchronous. The global-route estimate errs
                                                        in opposite directions on the two trees, so
                                                        the ECO trims the chain once more.
Tree sizing and fanout     ``flow/backend.tcl``, run    The tree builder chose buf_16 for every stage
                           by ``flow/cts.tcl``          (half the block's power in r19), and with
                                                        repeaters 300 um apart it left small gated
                                                        branches' roots over the fanout limit.
Scan-enable hold           ``flow/backend.tcl``         The flow constraints' hold multicycle at
                                                        cfg_clk registers counts in core_clk periods.
Setup repair at grt        ``flow/global_route.tcl``    Detours around the SRAMs left one-drive gates
                                                        on 0.1 pF.
Antenna diodes             ``flow/global_route.tcl``,   Long nets broke the antenna rule again after
                           ``flow/eco.tcl``             each reroute.
ECO buffers and sizing     ``flow/eco.tcl``             repair_design left capacitance misses and an
                                                        SRAM slew miss, and buffer_ports ran before
                                                        the scan inputs were connected.
Filler only                ``flow/finish.tcl``          The kit's decap cells break rule M1.b beside
                                                        other cells.
=========================  ===========================  =============================================

The antenna diodes go beside the gates of long nets, wherever the repair finds them. In the final
netlist of run r07 they sit on logic nets only, none of which reaches an SRAM pin.

For a new block you write its own ``macro_plan``, ``pin_groups`` and macro placement in
``flow/floorplan.tcl``, its constraints in ``constraints/``, and its ``signoff/`` configuration.
Keep the stages, the stamps, the stage margins and the project's checks, fit the layer RC on the
new block's first routed database, and set each stage margin from the moves that the new block
shows.
