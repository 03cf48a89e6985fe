Chalawan-EPDCCH integration notes
=================================

Chalawan-EPDCCH is one hard block, ``epdcch``, that sits between the scheduler, the beamforming
unit and the grid combiner of the LTE baseband. The chip holds one instance. You place it with its
antenna stream facing the combiner, feed it two related clocks and two resets, and power it from
the chip's TopMetal2 straps. The ports and registers are listed in the Chalawan-EPDCCH interface,
and the function behind them in the Chalawan-EPDCCH specification.

Clocks
------

Both clocks come from one source in the chip's clock generator.

=========  =========  ==================================================  =========================
Port       Period     Source and phase                                    Insertion delay, mean
                                                                          (slow / fast corner)
=========  =========  ==================================================  =========================
core_clk   7.44 ns    clock generator, 134.4 MHz                          2.10 ns / 0.90 ns
cfg_clk    14.88 ns   core_clk's source divided by two, rising edges      2.09 ns / 0.88 ns
                      aligned with every other rising edge of core_clk
=========  =========  ==================================================  =========================

The insertion delays are those of run r24, release 1.2, from the clock port to the flip-flops'
clock pins, on the extracted final block (``reports/final_clock.txt``).

========  ======  =========  =========  =========  =========
Clock     Corner  Mean (ns)  Min (ns)   Max (ns)   Skew (ns)
========  ======  =========  =========  =========  =========
core_clk  slow    2.096      1.989      2.223      0.234
core_clk  fast    0.898      0.843      0.961      0.118
cfg_clk   slow    2.093      2.039      2.129      0.090
cfg_clk   fast    0.876      0.848      0.905      0.057
========  ======  =========  =========  =========  =========

The SRAM clock pins are reached at 1.94 ns (slow) and 0.84 ns (fast) in mean. The timing views
carry these delays in their clock-to-output and setup arcs.

Release 1.1 (run r19) has larger trees and later clocks: core_clk at 2.546 ns (slow) and 1.109 ns
(fast) with 0.418 ns of skew at the slow corner, cfg_clk at 2.428 ns and 1.038 ns, and the SRAM
clock pins at 2.44 ns and 1.06 ns. Balance the chip's tree against the figures of the release that
you integrate.

The block times the two clocks as one synchronous pair and has no synchronizer between them. A path
from one domain to the other therefore gets one core_clk period, and any difference in arrival
between the two clock ports adds to the skew of those paths. The mean insertion delays of the two
trees differ by 0.003 ns at the slow corner and 0.022 ns at the fast corner, with cfg_clk the
earlier (run r24), and the routed block meets hold on those paths with the clock ports driven at the
same instant. Drive the two ports from the same point of the chip's tree, so that they arrive
together.

The AXI4-Lite master must be clocked by cfg_clk, or by a clock of the same frequency and phase,
because the port's budget counts from cfg_clk.

In scan shift both ports receive the 25 MHz test clock (40 ns) with aligned rising edges. In scan
capture they run at their functional periods and phase.

Resets
------

Each domain has its own active-low reset, asynchronous at the port. Inside, a ``reset_sync`` of two
flip-flops on the domain's clock synchronizes both the falling and the rising edge, and every
flip-flop of the domain resets synchronously from its output. This has the following consequences
for you:

* The domain's clock must run while its reset is low, because nothing is cleared without clock
  edges.
* The reset takes effect two to three clock edges after the pin falls and ends two to three edges
  after it rises. A transfer offered on the first edges after the pin falls can still be accepted,
  and is then lost in the reset.
* You must hold each reset low for at least three cycles of its clock (22.3 ns for core_rst_n,
  44.6 ns for cfg_rst_n), so that the synchronizer sees it on two edges even when the first edge
  meets the falling pin.
* While a domain is in reset, its ports refuse transfers. After the release the ready signals rise
  by themselves, and you should wait for them rather than count cycles.

You can reset either domain alone.

============  =========  ====================================================================
Reset         Clock      Effect of this reset alone
============  =========  ====================================================================
core_rst_n    core_clk   The subframes in flight are dropped and the stream stops without
                         ant_last. Both weight buffers become free, so the weights must be
                         written again. The descriptor port discards beats until the next
                         header. The core status (STATUS, ERROR bits 0 to 8, COUNT) reads zero.
                         The configuration registers keep their values.
cfg_rst_n     cfg_clk    The registers return to their defaults, which enable no set, and any
                         pending commit is lost. The core finishes the subframes in flight from
                         their snapshots. Later subframes take the defaults and complete without
                         output beats until the host writes and commits a configuration again.
                         The core status is kept.
============  =========  ====================================================================

Reset the AXI4-Lite master together with cfg_rst_n, because a transaction that is in progress when
the block enters reset is abandoned. When test_mode is high the synchronizers are bypassed and each
pin drives its domain's reset directly.

Pins
----

The signal pins sit on three edges, each facing the unit that it serves. The north edge has none.

=====  ===================================  =================  ======================  =====
Edge   Position                             Interface          Pins                    Count
=====  ===================================  =================  ======================  =====
east   below the keep-out                   antenna stream     ant_*                   274
west   upper half                           descriptors        desc_*                  67
west   middle                               clocks and resets  core_clk, cfg_clk,      4
                                                               core_rst_n, cfg_rst_n
west   lower half                           AXI4-Lite          s_axi_*                 106
west   southmost                            test               test_mode, scan_en,     18
                                                               scan_in, scan_out
south  between the two weight RAMs          weights            wt_*                    76
=====  ===================================  =================  ======================  =====

The antenna stream follows the combiner's antenna order. The 32 bits of antenna 0 are southmost,
and antennas 1 to 7 follow northward up to the keep-out. On the west edge the groups run from
north to south in the order of the table. The exact pin positions and layers are in the LEF
and in the pin-order table described under Hand-off views.

Keep-out
--------

The north-east corner of the block, a fifth of its width by a quarter of its height, is reserved
for the chip's process monitor and its quiet supply. The block places no cells there and routes
nothing on Metal1 to Metal5, and its own power straps stop at the corner's edge. You can place the
monitor in the corner and bring its supply to it without crossing any of the block's shapes.

Power
-----

The block has one supply pair, VDD and VSS, which also feeds the SRAM arrays. Its grid uses Metal1
rails, horizontal Metal5 straps and vertical TopMetal1 straps, and the TopMetal1 straps are the
block's power pins. TopMetal2 belongs to the chip. The block puts nothing on it, and the chip feeds
the block where its TopMetal2 straps cross the block's TopMetal1 straps.

=======================================  ====================================================
Item                                     Value
=======================================  ====================================================
Power pins                               VDD and VSS on the vertical TopMetal1 straps
Feed                                     the chip's TopMetal2 straps, with vias at every
                                         crossing of a strap of the same net
TopMetal2 feed pitch                     100 um between VDD straps and 100 um between VSS
                                         straps as analysed at sign-off, and up to 800 um
                                         within the limit (table below)
Static IR-drop limit                     2.5% per rail, the block's own share
=======================================  ====================================================

The block's sign-off IR-drop analysis assumes the 100 um feed pitch. The 2.5% counts from the
TopMetal2 crossings down to the cells. The chip's drop from its pads to those crossings adds to it,
so the chip's budget must leave the block its 2.5%.

IR drop against feed pitch
~~~~~~~~~~~~~~~~~~~~~~~~~~

The static drop was measured on the finished block of run r10, which release 1.0's run r12 rebuilt
with the same layout and figures, at feed pitches of
100, 200, 400 and 800 um, with the workload's power of 65.5 mW in every run. Each pitch puts a feed
point on every TopMetal1 strap of a rail, every pitch along its length and starting half a pitch
from its end. The 100 um figures are those of r10's whole sign-off run, and r12's gave the same.

==========  ===========  ====================  ====================  ======  =====================
Pitch (um)  Feed points  Worst drop VDD        Worst drop VSS        Result  Run folder
            VDD / VSS
==========  ===========  ====================  ====================  ======  =====================
100         451 / 462    0.058% (0.700 mV)     0.057% (0.683 mV)     pass    build/signoff/epdcch
200         226 / 231    0.061% (0.736 mV)     0.060% (0.721 mV)     pass    build/signoff/ir_p200
400         102 / 105    0.092% (1.100 mV)     0.084% (1.000 mV)     pass    build/signoff/ir_p400
800         61 / 63      0.103% (1.240 mV)     0.097% (1.160 mV)     pass    build/signoff/ir_p800
==========  ===========  ====================  ====================  ======  =====================

Release 1.2's run r24 gives at 100 um 0.036% (0.437 mV) on VDD and 0.038% (0.450 mV) on VSS, with
the workload's power of 50.4 mW, and release 1.1's run r19 gave 0.058% and 0.065% with 66.0 mW.
The wider pitches were not analysed again on either.

Every pitch keeps both rails far within the 2.5% limit, so the chip can place its TopMetal2
straps up to 800 um apart, the widest pitch analysed. A wider pitch has not been analysed and
needs its own run. Run r07's block, with the same grid, gave the same picture (0.063% to 0.102% on
VDD from 100 to 800 um).

Each pitch other than 100 um was run from a copy of ``signoff/epdcch.toml`` outside the
repository, whose include names that pitch's feed points in place of
``signoff/power_sources.toml``. The copies and the feed points are kept in the build folder and
are not committed. For 400 um::

    make power-sources FEED_PITCH_UM=400 POWER_SOURCES=build/pitch/power_sources_400.toml
    mkdir -p build/pitch/p400
    sed 's#"signoff/power_sources.toml"#"build/pitch/power_sources_400.toml"#' \
      signoff/epdcch.toml > build/pitch/p400/epdcch.toml
    signoff run build/pitch/p400/epdcch.toml -j 1 --only ir --out build/signoff/ir_p400

The 100 um run used the committed configuration directly::

    signoff run signoff/epdcch.toml -j 1 --only ir --out build/signoff/ir_p100

Neighbouring units
------------------

Grid combiner
~~~~~~~~~~~~~

* The combiner adds every beat into its grid at the beat's PRB, symbol and subcarrier. The block
  sends zeros wherever it has nothing (control region, CRS, CSI-RS, unused EREGs, DMRS of unused
  ports), so adding is always right and the combiner needs no knowledge of the EPDCCH layout.
* Each subframe sends all 168 elements of every PRB pair of its enabled sets. The pairs come in
  slot order (ascending PRB index over both sets), and within a pair symbol by symbol, subcarrier
  by subcarrier. ant_last marks the subframe's last beat.
* The stream carries no subframe time. Subframes leave in order of their times, and a subframe
  with no enabled set, or one that was aborted, sends no beats.
* Each antenna sample is a 16-bit I and a 16-bit Q in units of 2^-13. The block leaves out the
  1/sqrt(2) of QPSK, so the combiner's gain must include it.
* ant_ready may go low at any time. The latency bound of the specification holds only while it
  stays high.
* A core reset stops the stream without ant_last, and the combiner must treat the subframe in
  progress as lost.

Scheduler
~~~~~~~~~

* Each descriptor is a header beat with desc_first high followed by a payload beat with
  desc_first low.
* Every subframe must end with a descriptor that has the last flag set, because a subframe closes
  only there. Descriptors beyond the sixteenth of a subframe are dropped.
* Subframes must be sent in increasing time (SFN and subframe number), each one finished before
  the next begins. A header with another time aborts the subframe that is still collecting.
* The last descriptor of a subframe can wait with desc_ready low until every earlier subframe has
  completed and the subframe's weights are loaded. The last output beat follows within 9,600
  cycles of its acceptance while ant_ready stays high.
* No EPDCCH set may be configured on the six centre PRBs (47 to 52), because the block does not
  avoid the synchronization signals and PBCH.

Beamforming unit
~~~~~~~~~~~~~~~~

* A subframe's weights go into buffer b, the subframe number modulo two (wt_addr bit 8).
* The slot in wt_addr is the rank of the PRB pair in ascending PRB index over both enabled sets of
  the configuration that the subframe will use, which is the one committed for its time.
* The last write of a subframe's weights carries wt_last. The buffer is then loaded and refuses
  further writes with wt_ready low until its subframe's last beat, so you write each buffer's
  subframes in order of their times.
* The last descriptor of a subframe is accepted only when its buffer is loaded. You must therefore
  finish each subframe's weights, ending with wt_last, before its last descriptor is due.
* After a core reset both buffers are free and their weights must be written again. The loaded
  flags can be read in the STATUS register.

Hand-off views
--------------

``make views`` builds the views from the finished block's database into ``build/epdcch/views``.
``make handoff``, which you run after ``make signoff``, checks the timing views against the block
(``make view-check``) and adds the technology set-up and the two records that ``make signoff``
writes. It stops if one of them is missing or older than the routed block. The files below are
those of run r24, release 1.2.

==============================  ================================================================
File                            Contents
==============================  ================================================================
epdcch.gds                      layout of the block with the kit's cells and SRAM macros
epdcch.lef                      abstract with the outline, signal and supply pins, obstructions
                                and the keep-out
epdcch_<corner>.lib             timing model of the ports at the slow (1.08 V, 125 C), typ
                                (1.2 V, 25 C) and fast (1.32 V, -40 C) corners, with the SRAM
                                macros' fast views at -55 C, the only fast ones in the kit
epdcch.v                        gate-level netlist without supply pins
epdcch_<corner>.spef            parasitics of the routed block at the slow, typ and fast
                                corners, the typical extraction with its capacitance scaled by
                                1.12 for slow and 0.88 for fast
epdcch_<mode>.sdc               constraints of the func, shift and capture modes as timed on the
                                finished block
epdcch_pins.csv, .txt           pin order, as a table and in short form
view_check.txt                  the timing views against the block at the slow and fast corners
tech/                           the technology set-up: kit.tcl, layers.tcl, rc.tcl, and the cell
                                lists with their reasons in cells.tcl and cells.txt
correlation.txt, correlation/   the correlation record of layer RC against extraction
margins.txt, margins/           the stage-margin record
==============================  ================================================================

Abstract
~~~~~~~~

The abstract is written by OpenROAD with every used layer obstructed, Metal1 to TopMetal1,
and the keep-out is then cut out of each obstruction. An L-shaped outline on the OVERLAP layer
marks the keep-out as outside the block, so your placer can put the process monitor there. The
view is written only when no cell, pin or supply strap of the block lies in the keep-out. Signal
wires are held out of it by the block's routing obstructions on Metal1 to Metal5, which this step
does not check again. The signal pins are 0.2 um wide, on Metal3 on the east and west edges and on
Metal2 on the south edge. The supply pins are the TopMetal1 straps.

Timing views
~~~~~~~~~~~~

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session that loads only its
own corner, because with several corners loaded every view takes the slow corner's clock-to-output.
The views are timed with the functional constraints, the built clock tree and the corner's SPEF.
They contain no port drivers and no output load, since your design drives and loads the ports.
They carry no on-chip variation derating either, so apply your own derate to them. Each arc holds
the latest path at its corner, with the clock tree's minimum and maximum delay on the clock pins.

Constraints
~~~~~~~~~~~

Each mode's SDC is written by ``write_sdc`` after the mode's source constraints were read on the
finished block with its built clock tree and with the slow and fast corners loaded. The sources
are Tcl that depends on the flow's variables and on a helper of the sign-off tool, and they place
each port budget at the mean clock arrival of the block's registers, which exists only on the
built tree. The written files are plain SDC in which that arrival is a reference pin, the clock
pin of the register nearest the mean at both corners. Because they name internal pins, you use
them with the netlist and SPEF, not with the Liberty views.

Pin order
~~~~~~~~~

``scripts/pin_order.tcl`` reads the final database and writes every signal pin with its edge,
layer, centre (x and y in um) and rank along its edge. The ranks run from south to north on the
west and east edges and from west to east on the south edge. The script stops with an error when
the east edge does not hold the antenna stream in the combiner's order, which is ant_data[0] to
ant_data[255] from the south and then ant_valid, ant_ready, ant_prb, ant_symbol, ant_subcarrier
and ant_last. ``make pin-order-bad`` swaps ant_data[31] and ant_data[32] in memory and must see the
check fail.

=====  ======  =====================================================
Edge   Pins    Interfaces
=====  ======  =====================================================
east   274     antenna stream
south  76      weights
west   195     descriptors, clocks and resets, AXI4-Lite, test
=====  ======  =====================================================

View check
~~~~~~~~~~

``scripts/view_check.tcl`` compares each of the slow and fast views with the block at one input
setup (desc_data[0]) and one clock-to-output (ant_data[0]). It times the block as the view was
written, without port drivers or derating and with each input arriving at time zero. It adds the
view's pin capacitance to the 10 fF output load, as STA does when the view drives a net. The
check fails when an arc is missing or a figure differs by more than 10 ps.

The setup arcs are the block's own figures, printed to 10 fs. Each clock-to-output table starts
from the block's arrival at the port without external load and adds the output buffer's delay over
the load from the buffer's own table, which on these outputs differs from the block's timing by a
picosecond or less. The tolerance is well above both and well below the 24 ps by which the first
slow view built from run r07 was too slow, when the constraints' output load stayed in its tables.
That view fails the check.

The figures of run r24, release 1.2, are below, in ns. A negative setup means that the data may
arrive after the clock edge at the port, because the block's clock tree delays the registers'
clock. The last column gives the block with the constraints' 5% derating, which the views leave to
you.

======  =================================  =======  =======  =======  ==========
Corner  Arc                                View     Block    View -   Block with
                                                             block    derating
======  =================================  =======  =======  =======  ==========
slow    desc_data[0] rise, setup           -0.7368  -0.7368  0.0000   -0.6283
slow    desc_data[0] fall, setup           -0.7660  -0.7660  0.0000   -0.6596
slow    ant_data[0] rise, clock-to-output  2.3660   2.3666   -0.0006  2.4849
slow    ant_data[0] fall, clock-to-output  2.3417   2.3421   -0.0003  2.4592
fast    desc_data[0] rise, setup           -0.4175  -0.4175  0.0000   -0.3698
fast    desc_data[0] fall, setup           -0.4307  -0.4307  0.0000   -0.3836
fast    ant_data[0] rise, clock-to-output  1.0387   1.0393   -0.0006  1.0913
fast    ant_data[0] fall, clock-to-output  1.0301   1.0305   -0.0004  1.0821
======  =================================  =======  =======  =======  ==========
