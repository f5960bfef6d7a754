# COUA-HSA

COUA-HSA is the hot-standby switch aligner of a microwave backhaul modem. It keeps a QAM
demodulator locked while the far end swaps between its two transmitters. Every sample
goes into a 4,096-sample lookahead buffer of eight SRAMs. A shadow path acquires the
incoming transmitter on the live samples, starting from a predicted state, and the main
path, 4,096 samples behind, takes over the shadow path's wound-back state in one cycle
at the marked switch sample. The block is one flat sky130hd level, `coua_hsa`, on an
80 MHz `clk_dsp` with an asynchronous 100 MHz `clk_fec` for the FEC decoder port.

![First placement, units coloured](runs/place1.png)

The first placement (`runs/place1.rst`): `u_input` green, `u_shadow` yellow, `u_main`
cyan, `u_predictor` magenta, `u_host` red, `u_output` dark green, the SRAM rows at the
north and south edges.

## Status

The design is **not signed off**. The RTL, its reference model, the testbench and the
flow through placement are in place, and the block has been placed once at full size.
Timing at placement is far from closed, and clock tree, routing, GDS and the whole
sign-off run have not been made yet. RTL freeze has not been declared.

| Target (specification) | Limit | Measured | Run and commit | State |
| --- | --- | --- | --- | --- |
| Throughput, `bench_cycles_per_symbol` | at most 4.0 | 4.0000 (settled fit), 4.0011 over the whole run | sign-off bench, `workload`, `7eb4815` | met |
| Carrier loop latency | at most 13 cycles | 12 | `tests/unit/run_carrier_loop_latency.sh`, `7eb4815` | met |
| Sample to FIFO input | at most 8,230 cycles | 8,218 (model), 8,221 at the pins with the FIFO crossing | `workload`, `7eb4815` | met |
| Testbench runs | all pass | 12 of 12 | sign-off bench, `7eb4815` | met |
| Coverage | 90 % of lines and branches | 98.0 % and 97.7 % | sign-off coverage, `7eb4815` | met |
| Mutants | 85 % of 30, 70 % of 20 in control | 30 of 30, 19 of 20 | sign-off mutants, `7eb4815` | met |
| Cells | about 38,000 (estimate) | 75,590 at `EQ_TAPS` = 6 | `runs/ci_9f1a848.rst`, `9f1a848` | above the estimate |
| Outline | 1.5:1 at 45 % | core 3,202.98 x 2,135.20 um (1.500:1) at 45.00 %, die 3,243.46 x 2,173.28 um | `runs/ci_9f1a848.rst`, `9f1a848` | met |
| Setup at ss_100C_1v60, placed | WNS no worse than -0.63 ns | -25.206 ns, TNS -16,384 ns (RTL of `ecc3cb2`) | `runs/place1.rst` | open |
| Hold, both corners | no violation | not measured with clocks | | open |
| Gate-output latency | 0.8 to 1.3 ns | 0.951 to 1.040 ns | `runs/cts_trial.rst`, `fcab560` | met (estimate) |
| Insertion delay at ss | 3.2 to 3.8 ns | 3.327 to 4.080 ns, four branches late | `runs/cts_trial.rst` | open |
| Skew at ss | 0.6 ns on clk_dsp, 0.5 ns on clk_fec | 0.753 ns over all clk_dsp leaves, 0.032 ns on clk_fec | `runs/cts_trial.rst` | open |
| Shadow, main, predictor matching | 0.3 ns at ss, 0.15 ns at ff | 0.255 and 0.084 ns | `runs/cts_trial.rst` | met (estimate) |
| Flip-flops behind a regional gate | at least 70 % | 82.9 % | `runs/cts_trial.rst` | met |
| Scan shift through every chain | all chains | 8 of 8 pass on the placed block, stitched outside the flow | `doc/scan.rst`, `07e9d6b` | partly |
| Static IR drop | 3 % per rail | not run | | open |
| DRC, LVS, antennas | clean | not routed | | open |

The coverage, mutant and bench figures come from `signoff run signoff/coua_hsa.toml
--only design,bench,coverage,mutants` on a clean export of commit `7eb4815`. COUA-HSA
is one level, so its flat timing is its own timing.

## Open items

- Placed setup misses by 25 ns. The flow maps adders to ripple chains, and the
  predictor's word update was one deep cycle (`runs/place1.rst`). The predictor has since
  been pipelined (`1963b90`) but not placed again. With the band regions (`b20f4df`) the
  shadow and main paths sit north and south of the predictor strip, and WNS stays at
  -25.8 ns on the old predictor's adder chain (`runs/regions.rst`). RTL freeze is not
  declared.
- The cell count is about twice the estimate of 38,000, because each path's multipliers
  alone come to more than the plan's 17,000 cells (`runs/sizing.rst`).
- The clock-tree hook runs in the CTS stage but is not yet wired into `flow/config.mk`, and its
  trial misses the 3.8 ns and 0.6 ns targets at ss (`runs/cts_trial.rst`).
- Routing, GDS, the hand-off views (LEF, Liberty, trunk report) and the whole
  `signoff` run are still to come.
- The phase-jump detector's switch index is within -270 to +97 samples of the true
  switch, so the switch control erases 192 samples before a detected index and 512
  after it (`doc/units/control.rst`).
- The `false_event` run no longer sees its 20-degree carrier hit on QPSK, so it no
  longer exercises a failed takeover at the top level (the control unit bench does).
- Scan chains are stitched and flushed on the placed block (`doc/scan.rst`), but the
  stitching hook is not yet part of the flow.
- Mutant survivor: `u_control.buffer_hold[0]` stuck at 0 changes only idle clock edges of
  the buffer region, which no port shows.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off, and the
tools of this machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A
kit in `$PDK_ROOT`. Make `build/` a link to a folder outside the checkout if you want
builds kept between checkouts.

| Command | What it does |
| --- | --- |
| `make ci` | the test command (`.ci/run` calls it; about an hour): sign-off lock, design, bench, coverage and mutants, the loop-latency and four-state reset tests, the flow through global placement, `signoff --early` on it and the floorplan check |
| `tests/run_bench.sh` | the twelve testbench runs in Verilator |
| `make place` | synthesis, floorplan and placement with ORFS |
| `python3 tests/cases/generate.py` | regenerates the test cases from the reference model |

The specification is `doc/spec.rst`, the ports and registers `doc/interface.rst`, the
review table `doc/design_review.rst`, and the integration notes `doc/integration.rst`.
Run records are in `runs/`.
