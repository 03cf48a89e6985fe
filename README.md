# Chalawan-EPDCCH

Chalawan-EPDCCH is the EPDCCH transmit assembler and precoder of an LTE base-station baseband for
one 20 MHz carrier with eight antennas. It takes DCI descriptors from the scheduler, attaches the
RNTI-masked CRC, convolutionally encodes, rate matches, scrambles and QPSK-maps each DCI, places
the symbols in the PRB pairs of two EPDCCH sets with their DMRS, and precodes every element onto
eight antennas with weights from the beamforming unit. It is one flat block, `epdcch`, on IHP
SG13G2 at 134.4 MHz, with nine SRAM macros, built by the team's own Yosys and OpenROAD flow.

![routed layout](runs/img/r04_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and chip integration starts from
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit 953d6f6 (LANES 4) and passes every
bench run, coverage and mutants. The full-size block is routed to GDS (run r04), and the first
whole `signoff run` on it passed timing in every mode and corner, DRC, LVS, IR drop, power,
equivalence, gate simulation and crossings. It failed on 15 antenna nets, one clock pin's slew,
ten slew and capacitance pins, and the missing run record. The layer RC correlation and the stage
margin are missed too. Every open item is in signoff/pending with its figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Drain of a full 16-pair region, normalized to eight lanes | at most 2,760 cycles | 2,688 (5,375 at four lanes) | bench workload, 323ad8c |
| Last descriptor to last beat | at most 9,600 cycles | 7,478 worst (two_full) | bench, 323ad8c |
| Synthesized cells | planned 31,000, ceiling 62,000 | 40,318 (36,911 less buffers and ties) | r03, 953d6f6 |
| Line and branch coverage | at least 90% | 99.5% and 98.7% | signoff coverage, 323ad8c |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 | signoff mutants, 639e81e |
| Utilization (core less keep-out) | 53% at the floorplan | 52.99% | r03, 953d6f6 |
| Setup at the slow corner after placement | WNS within 5% of 7.44 ns | +0.282 ns (-0.018 ns with the 0.3 ns stage margin) | r03, 953d6f6 |
| Setup and hold, every mode, slow and fast corners, extracted | no violation | setup +0.048 ns, hold +0.021 ns | signoff, r04 |
| Static IR drop per rail | at most 2.5% | 0.06% (feeds at a 100 um TopMetal2 pitch) | signoff, r04 |
| Power on the workload | none | 65.3 mW | signoff, r04 |
| DRC and LVS with the kit's decks | clean | clean | signoff, r04 |
| Antenna rule | no net over | 15 nets (repair added to the ECO stage since) | signoff, r04 |
| Slew, capacitance, clock-pin slew | within limits | 10 pins over, one clock pin at 167.6 ps | signoff, r04 |
| Pre-route capacitance against OpenRCX | within 10% for 90% of nets over 100 um | 49.6% of 10,006 nets | r04, `make correlation` |
| 100 worst setup paths, pre-route against OpenRCX | within 5% | 89 of 100 | r04, `make correlation` |
| Routed WNS against post-CTS WNS | moves by less than the margin carried, at most 0.3 ns | moved 0.672 ns, 0.2 ns carried | r04, `make margins` |

The r04 figures come from commit bd231b6's flow on the frozen RTL; the sign-off run read that
run's final database.

Open items with their figures are listed in [signoff/pending](signoff/pending), and the run
records are in [runs/](runs/README.rst).

## Tools

The project needs the machine's `signoff` command (the project's sign-off, configured in
`signoff/epdcch.toml`), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT` and the flow
platform in `$FLOW_HOME`. No other kit is used.

## Test command

```
bash .ci/run
```

It runs `make ci`: the reference model's own checks, a check that the committed test cases are
what the model generates, the four-state check after reset, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on
the placed database, and the floorplan and scan check (also once on a bad input, which must fail).
It ends with a line `N passed, N failed`.

## Building

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/epdcch/synth.v` |
| `make place` | floorplan, power grid, placement with scan chains, `build/epdcch/4_place.odb` |
| `make cts grt drt eco finish` | clock tree, routing, ECO rounds and the final database, netlist and GDS |
| `make signoff` | the whole flow, then `signoff run` and the project's own checks |
| `make scan-shift`, `make rc-fit`, `make correlation`, `make margins` | the project's own checks on the placed or routed block |
| `make ci-flow` | the flow through global placement, as CI runs it |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `scripts/run_bench.sh` | every bench run in Verilator, for local work |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

Stages rerun when the content of their inputs changes. `THREADS` (default 4) pins OpenROAD's
thread count, so that runs repeat exactly. `LANES` selects 4 (the design's value) or 8 for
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
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
