# Chalawan-EPDCCH

Chalawan-EPDCCH is the EPDCCH transmit assembler and precoder of an LTE base-station baseband for
one 20 MHz carrier with eight antennas. It takes DCI descriptors from the scheduler, attaches the
RNTI-masked CRC, convolutionally encodes, rate matches, scrambles and QPSK-maps each DCI, places
the symbols in the PRB pairs of two EPDCCH sets with their DMRS, and precodes every element onto
eight antennas with weights from the beamforming unit. It is one flat block, `epdcch`, on IHP
SG13G2 at 134.4 MHz, with nine SRAM macros, built by the team's own Yosys and OpenROAD flow.

![routed layout](runs/img/r10_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and chip integration starts from
[doc/integration.rst](doc/integration.rst). The flow's stages, settings and checks are described
in [doc/flow.rst](doc/flow.rst).

## Status

**Release 1.0 is commit e212586, run r12.** Run r12 is `make signoff` and `make handoff` in a
fresh clone at that commit from an empty build folder. Its whole `signoff run -j 8 --record` ended
SIGNOFF PASS, with 29 checks passed, and it meets the hand-off's bar of one clean build at one
commit. The RTL is frozen at commit 953d6f6 (LANES 4), and the die is the locked outline of
2,096.64 x 1,398.60 um.

Commit e212586's flow is that of commit 2bae72d (run r10), and r12 repeats r10 exactly: every
stage figure, the final picture and `runs/signoff.csv` are the same, since the flow pins its
thread counts.

**Release 1.1 is in progress on main and has no signed-off build yet.** Main differs from release
1.0 in three RTL places after freeze (the occupancy record's register stage, a local write request
in the mapper and the coded-bit shift ahead of the take, see doc/plan.rst, Changes after freeze),
in a floorplan that takes the frozen outline as an input, in clock balancing that runs again on the
global routes, and in a 1 ns slew limit for the repair at global routing. The measuring builds are
runs r14 to r17:

- r14 reached the clock tree stage's 0.3 ns margin (+0.314 ns without it) and stopped at global
  routing three times, each fixed.
- r15 and r16 (r16 a clean rebuild at commit 02005b0) routed without the slew limit and moved
  0.824 ns from the clock tree stage, on weak drivers of long wires.
- r17 added the slew limit at global routing: routed WNS +0.360 ns, a move of 0.045 ns, so the
  margins record passes. After its ECO rounds the final block has setup +0.360 ns and hold +0.020
  ns. No sign-off run was made on it, since it is not a clean build.

The release build, one `make signoff` from an empty build folder at one commit of main, has not
been run. Until it has, release 1.0 is the release, and the table below gives its figures.

Open, and listed in [signoff/pending](signoff/pending) with their figures and attempts:

- Layer RC correlation. The global-route estimate puts 51.4% of the nets over 100 um within 10%
  of OpenRCX (90% required) and 81 of the 100 worst paths within 5% (r12). Coupling sets the
  spread, and no per-layer capacitance gets past about 56% (record r07c). A fit made on r13's own
  routed block reached 45.7% and 55 paths. In main's flow (r17) the installed fit reads 50.3% and
  89 paths, and a fit on r17 itself 50.6% and 73 paths.
- Stage margin. Routed WNS moved 0.497 ns from the clock tree stage's figure (r12), against 0.3
  ns. Main's flow passes the record in r17 (a move of 0.045 ns), which is not a signed-off clean
  build.
- Clock skew. core_clk's skew at the flip-flops is 0.563 ns at the slow corner (r12), against the
  0.3 ns target that doc/plan.rst derives. In main's flow the clock tree stage reaches 0.266 ns,
  and on the global routes the gated branches are balanced within 0.06 ns, so the register tree
  alone sets 0.342 ns there and 0.418 ns on r17's final block.

Because these rows are open, r12 was not run with `--release`. Six mutants survive the sign-off
draw. `make prove-mutants` proves three of them equal to the RTL at the ports and leaves three
undecided (doc/verification.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Drain of a full 16-pair region, normalized to eight lanes | at most 2,760 cycles | 2,688 (5,375 at four lanes) | signoff bench, r12 |
| Last descriptor to last beat | at most 9,600 cycles | 7,478 worst (two_full) | signoff bench, r12 |
| Synthesized cells | ceiling 62,000 | 40,318 (40,001 logic cells) | signoff size, r12 |
| Line and branch coverage | at least 90% | 99.55% and 98.72% | signoff coverage, r12 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 | signoff mutants, r12 |
| Die area | 2,932,000 to 2,932,400 um2 | 2,932,361 um2 | signoff goals, r12 |
| Utilization (core less keep-out) | 53% at the floorplan | 52.99% | r03, 953d6f6 (r08 and r12 the same) |
| Setup and hold, every mode, slow and fast corners, extracted | no violation | setup +0.137 ns, hold +0.021 ns | signoff slack, r12 |
| Static IR drop per rail | at most 2.5% | 0.06% (feeds at a 100 um TopMetal2 pitch) | signoff ir, r12 |
| Power on the workload | none | 65.5 mW | signoff power, r12 |
| DRC and LVS with the kit's decks, antenna rule | clean | clean, no net over the ratio | signoff drc, lvs, antenna, r12 |
| Slew, capacitance, fanout, port buffers | within limits | within limits | signoff electrical, r12 |
| Clock-pin slew | at most 150 ps | 118.1 ps | signoff clocks, r12 |
| Placed cells, final block | none | 51,834 (59,919 in r07) | signoff placement, r12 |
| core_clk skew at the flip-flops, slow corner | 0.3 ns (doc/plan.rst) | 0.563 ns | `reports/final_clock.txt`, r12 |
| Pre-route capacitance against OpenRCX | within 10% for 90% of nets over 100 um | 51.4% of 10,457 nets (global-route estimate) | `make correlation`, r12 |
| 100 worst setup paths, pre-route against OpenRCX | within 5% | 81 of 100 (global-route estimate) | `make correlation`, r12 |
| Routed WNS against post-CTS WNS | moves by less than the margin carried, at most 0.3 ns | moved 0.497 ns, 0.3 ns carried | `make margins`, r12 |

runs/signoff.csv is r12's record, and the run records are in [runs/](runs/README.rst).

## Size

The frozen RTL synthesizes to 40,318 cells with 8,701 flip-flops and 708,819 um2 at LANES 4 (run
r03, commit 953d6f6). The planned size had been about 31,000 cells. The function was neither
padded nor cut to meet it, and the outline was derived at RTL freeze from the synthesized area.
`make unit-sizes` gives the size by unit (run r09, commit 4e4f167). It keeps each unit of the top
level as its own module, so the sum is 11.7% above the flat count, which optimizes across units.

| Unit | Cells | Flip-flops | Area (um2) |
|---|---|---|---|
| precoder (4 lanes) | 12,736 | 3,108 | 234,396 |
| ereg_mapper | 7,484 | 1,397 | 119,305 |
| cfg_regs | 6,661 | 1,409 | 112,848 |
| dci_encoder | 5,350 | 665 | 75,388 |
| dmrs_gen | 5,109 | 701 | 76,942 |
| subframe_ctrl | 2,395 | 1,055 | 60,707 |
| symbol_source | 2,023 | 222 | 26,676 |
| desc_queue | 1,196 | 200 | 18,146 |
| scatter_arbiter | 1,098 | 173 | 16,355 |
| weight_store | 502 | 82 | 7,838 |
| nine SRAM wrappers, two reset synchronizers, top level | 473 | 388 | 19,715 |
| sum of the units | 45,027 | 9,400 | 768,316 |
| flat synthesis | 40,318 | 8,701 | 708,819 |

The weight cache, the occupancy records and the configuration snapshots hold 3,044 of the flat
netlist's flip-flops (35%). cfg_regs and the precoder's output stage hold another 1,759, and the
rest are pipeline registers across the units. The specification derives the die from these
figures.

## Tools

The project needs the machine's `signoff` command (the project's sign-off, configured in
`signoff/epdcch.toml`), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT` and the flow
platform in `$FLOW_HOME`. No other kit is used. `make prove-mutants` also needs SymbiYosys with
Yices and ABC's pdr engine.

## Test command

```
bash .ci/run
```

It runs `make ci`: the reference model's own checks, a check that the committed test cases are
what the model generates, the four-state check after reset, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through detailed placement, `signoff run --early` on
the placed database, and the floorplan and scan check (also on two bad inputs, a port group on the
wrong edge and a die off the frozen outline, each of which must fail).
It ends with a line `N passed, N failed`.

## Building

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/epdcch/synth.v` |
| `make unit-sizes` | cells, flip-flops and area of each unit of the top level in `build/epdcch/unit_sizes.txt`, beside the flat synthesis |
| `make place` | floorplan, power grid, placement with scan chains, `build/epdcch/4_place.odb` |
| `make cts grt drt eco eco_last finish` | clock tree, routing, two ECO rounds, the last ECO round and the final database, netlist and GDS |
| `make views` | the hand-off views in `build/epdcch/views`: GDS, abstract LEF, Liberty at three corners, netlist, SPEF, an SDC for each mode and the pin order |
| `make handoff` | the views, the view check against the block's own timing, the technology set-up and the correlation and stage-margin records, after `make signoff` |
| `make prove-mutants` | formal proofs that the surviving mutants equal the RTL at their ports (`make prove-mutants-bad` shows one failing) |
| `make sweep-mutants` | the surviving mutants against the RTL at every output port in every cycle, over every bench run and swept core resets (`make sweep-mutants-bad` shows one failing) |
| `make tree-cells` | the clock tree's cells by size and by level, in `build/epdcch/reports/tree_cells.txt`, on the final block |
| `make signoff` | the whole flow, then `signoff run -j 8 --record` and the project's own checks: four-state check, scan shift on the final netlist, floorplan and scan check, skew, insertion delay and utilization of the final block, layer RC fit into the run folder, correlation and stage margin |
| `make scan-shift`, `make rc-fit`, `make correlation`, `make margins` | the project's own checks on the placed or routed block |
| `make ci-flow` | the flow through detailed placement, as CI runs it |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `scripts/run_bench.sh` | every bench run in Verilator, for local work |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

Stages rerun when the content of their inputs changes. `THREADS` (default 4) pins OpenROAD's
thread count, and `ROUTE_THREADS` (default 7) that of detailed routing and the ECO, so that runs
repeat exactly. `make rc-fit` rewrites `flow/rc_fit.tcl`, the generated layer RC that the flow
reads, from a routed database, and so reruns the flow from the technology set-up. `LANES` selects 4 (the design's value) or 8 for
trials in their own build folder. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated test cases and the floorplan check's bad input |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | one script per flow stage and the technology set-up generator |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, flow guide, design review |
| `runs/` | run table and run records |
