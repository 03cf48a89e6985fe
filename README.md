# Chalawan-EPDCCH

Chalawan-EPDCCH is the EPDCCH transmit assembler and precoder of an LTE base-station baseband for
one 20 MHz carrier with eight antennas. It takes DCI descriptors from the scheduler, attaches the
RNTI-masked CRC, convolutionally encodes, rate matches, scrambles and QPSK-maps each DCI, places
the symbols in the PRB pairs of two EPDCCH sets with their DMRS, and precodes every element onto
eight antennas with weights from the beamforming unit. It is one flat block, `epdcch`, on IHP
SG13G2 at 134.4 MHz, with nine SRAM macros, built by the team's own Yosys and OpenROAD flow.

![routed layout of release 1.2](runs/img/r24_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and chip integration starts from
[doc/integration.rst](doc/integration.rst). The flow's stages, settings and checks are described
in [doc/flow.rst](doc/flow.rst).

## Status

**Release 1.2 is commit bbfc430, run r24.** Run r24 is `make signoff` and `make handoff` in a
fresh clone at that commit from an empty build folder, with THREADS 4 and ROUTE_THREADS 7. Its
whole `signoff run -j 8 --record` ended SIGNOFF PASS with 29 checks passed. The project's own
checks after it passed six of seven, the stage-margin record among them, and failed the layer RC
correlation, which stands in signoff/pending, so `make signoff` exits with an error for it.
Release 1.2 rebuilds the clock trees for power and area, with the RTL, netlist, floorplan, power
grid and placement of release 1.1 (see doc/plan.rst, Clock tree). It meets every release 1.2
target: clock network power 18.88 mW against release 1.1's 34.37 mW, 50.37 mW in all against
66.05 mW, a tree of 50,856 um2 against 102,771 um2, core_clk skew 0.234 ns against 0.418 ns,
cfg_clk 0.003 ns before core_clk's mean, and hold met before the ECO at both corners. Every stage
figure of r24 is that of the measuring builds r20 (to placement), r22 (to detailed routing) and
r23 (after it), since the flow pins its thread counts. The die is the frozen outline of 2,096.64 x
1,398.60 um. The commits after bbfc430 change documents, records, CI's environment and
signoff/pending only.

Release 1.1 is commit 2ed5cae, run r19, and release 1.0 is commit e212586, run r12. Each stays
buildable from its commit.

Open, and listed in [signoff/pending](signoff/pending) with its figures and attempts, so r24 was
not run with `--release`:

- Layer RC correlation. The global-route estimate puts 50.2% of the nets over 100 um within
  10% of OpenRCX (90% required) and 62 of the 100 worst paths within 5% (r24; release 1.1's r19
  gave 50.3% and 89). Coupling sets the spread, and no per-layer capacitance gets past about 56%
  (record r07c).

Also open, and not sign-off items: placement ends at +0.164 ns against its 0.3 ns margin (r24, the
dci_encoder span check and the dmrs_gen c_init product, the same since r19), and the clock trees
are 50,856 um2, only 144 um2 under release 1.2's 51,000 um2 target (r24). Six mutants survive the
sign-off draw. `make prove-mutants` proves three of them equal to the RTL at the ports and leaves
three undecided, and `make sweep-mutants` finds all six equal to the RTL at every port in 7,391
simulated runs (doc/verification.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Drain of a full 16-pair region, normalized to eight lanes | at most 2,760 cycles | 2,688 (5,375 at four lanes) | signoff bench, r24 |
| Last descriptor to last beat | at most 9,600 cycles | 7,478 worst (two_full) | signoff bench, r24 |
| Synthesized cells | ceiling 62,000 | 40,708 (40,391 logic cells) | signoff size, r24 |
| Line and branch coverage | at least 90% | 99.55% and 98.73% | signoff coverage, r24 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 | signoff mutants, r24 |
| Die area | 2,932,000 to 2,932,400 um2 | 2,932,361 um2 | signoff goals, r24 |
| Utilization (core less keep-out) | 53% at the floorplan | 53.13% | floorplan stage, r24 |
| Setup and hold, every mode, slow and fast corners, extracted | no violation | setup +0.398 ns, hold +0.023 ns | signoff slack, r24 |
| Static IR drop per rail | at most 2.5% | 0.038% (feeds at a 100 um TopMetal2 pitch) | signoff ir, r24 |
| Clock network power, signoff's split on the workload | at most 20.0 mW (release 1.2, doc/plan.rst) | 18.88 mW (release 1.1: 34.37 mW) | signoff power, r24 and r19 |
| Total power on the workload | at most 52 mW (release 1.2, doc/plan.rst) | 50.37 mW (release 1.1: 66.05 mW) | signoff power, r24 and r19 |
| DRC and LVS with the kit's decks, antenna rule | clean | clean, no net over the ratio | signoff drc, lvs, antenna, r24 |
| Slew, capacitance, fanout, port buffers | within limits | within limits | signoff electrical, r24 |
| Clock-pin slew | at most 150 ps | 65.9 ps | signoff clocks, r24 |
| Placed cells, final block | none | 52,971 | signoff placement, r24 |
| core_clk skew at the flip-flops, slow corner | 0.3 ns (doc/plan.rst) | 0.234 ns (release 1.1: 0.418 ns) | `reports/final_clock.txt`, r24 and r19 |
| cfg_clk mean against core_clk's, slow corner | within 0.04 ns (doc/plan.rst) | -0.003 ns (release 1.1: -0.118 ns) | `reports/final_clock.txt`, r24 and r19 |
| core_clk mean insertion, slow and fast | at most 2.55 and 1.11 ns (release 1.2, doc/plan.rst) | 2.096 and 0.898 ns | `reports/final_clock.txt`, r24 |
| Clock tree area, both clocks, gates excluded | at most 51,000 um2 (release 1.2, doc/plan.rst) | 50,856 um2 (release 1.1: 102,771 um2) | `make tree-cells`, r24 and r19 |
| Routed, extracted hold before the ECO, slow and fast | at least 0 ns (release 1.2, doc/plan.rst) | +0.081 and +0.023 ns (release 1.1: -0.407 and -0.179 ns) | detailed route stage, r24 and r19 |
| Pre-route capacitance against OpenRCX | within 10% for 90% of nets over 100 um | 50.2% of 10,896 nets (global-route estimate) | `make correlation`, r24 |
| 100 worst setup paths, pre-route against OpenRCX | within 5% | 62 of 100 (global-route estimate) | `make correlation`, r24 |
| Routed WNS against post-CTS WNS | moves by less than the margin carried, at most 0.3 ns | routed 0.026 ns faster (+0.327 to +0.353 ns), 0.3 ns carried | `make margins`, r24 |

runs/signoff.csv is r24's record, and the run records are in [runs/](runs/README.rst).

## Size

The frozen RTL synthesizes to 40,318 cells with 8,701 flip-flops and 708,819 um2 at LANES 4 (run
r03, commit 953d6f6). The RTL of releases 1.1 and 1.2, with its three changes after freeze,
synthesizes to 40,708 cells with 8,725 flip-flops and 712,288 um2 (runs r19 and r24). The planned size had been about
31,000 cells. The function was neither padded nor cut to meet it, and the outline was derived at
RTL freeze from the synthesized area.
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
| `make hold-margin` | hold slack per endpoint on the global routes against the extracted block, at each corner and by path class, with the global routing hold margins that the losses imply |
| `make signoff` | the whole flow with its layout pictures (final layout, global-route usage, routed clock nets, clock tree cells by level), then `signoff run -j 8 --record` and the project's own checks: four-state check, scan shift on the final netlist, floorplan and scan check, skew, insertion delay and utilization of the final block, layer RC fit into the run folder, correlation and stage margin |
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
