# COUA-HSA

COUA-HSA is the hot-standby switch aligner of a microwave backhaul modem. It keeps a QAM
demodulator locked while the far end swaps between its two transmitters. Every sample
goes into a 4,096-sample lookahead buffer of eight SRAMs. A shadow path acquires the
incoming transmitter on the live samples, starting from a predicted state, and the main
path, 4,096 samples behind, takes over the shadow path's wound-back state in one cycle
at the marked switch sample. The block is one flat sky130hd level, `coua_hsa`, on an
80 MHz `clk_dsp` with an asynchronous 100 MHz `clk_fec` for the FEC decoder port.

![Placement r10b, units coloured](runs/place_r10.png)

Placement r10b (`runs/place_r10.rst`, after detailed placement and setup repair): `u_input`
green, `u_shadow` yellow, `u_main` cyan, `u_predictor` magenta, `u_host` red, `u_control`
blue, `u_output` dark green, the SRAM rows at the north and south edges.

## Status

The design is **not signed off**, and RTL freeze has not been declared (the RTL last
changed in `1af6107`). The RTL, reference model, testbench and the flow through
placement are complete, and the scan, clock-tree and global-route hooks are wired into
the flow. Arithmetic is mapped for speed, each path is synthesized as one module, and
with the resize step's wire repeaters replaced before setup repair the placed worst
slack at the slow corner is -0.399 ns (run r10b), inside the -0.63 ns bar. The
synthesized netlist passes the sign-off size check with 110,949 logic cells. The first
route pass, on r8b's placement, built the clock trees and routed globally without
overflow, but its detailed routing did not converge and was stopped. GDS, the hand-off
views and a whole `signoff` run have not been made yet.

| Target (specification) | Limit | Measured | Run and commit | State |
| --- | --- | --- | --- | --- |
| Throughput, `bench_cycles_per_symbol` | at most 4.0 | 4.0 | sign-off bench, `workload`, in CI of `fb1a014` | met |
| Carrier loop latency | at most 13 cycles | 12 | `tests/unit/run_carrier_loop_latency.sh` in CI, `fb1a014` | met |
| Sample to FIFO input | at most 8,230 cycles | 8,221 at the pins | sign-off bench, in CI of `fb1a014` | met |
| Testbench runs | all pass | 12 of 12 (16 of 16 sign-off items) | sign-off bench, in CI of `fb1a014` | met |
| Coverage | 90 % of lines and branches | 98.11 % and 97.76 % | sign-off coverage, in CI of `fb1a014` | met |
| Mutants | 85 % of 30, 70 % of 20 in control | 30 of 30, 18 of 20 | sign-off mutants, in CI of `fb1a014` | met |
| Cells (sign-off `size`) | at most 114,000 (1.5 x 76,000), buffers and ties aside | 110,949 logic cells (115,719 in all) at `EQ_TAPS` = 6 | `signoff --only size` on r8's netlist, `1af6107` (`runs/place_r10.rst`) | met |
| Outline | 1.5:1 at 45 % | core 3,196.08 x 2,121.60 um (1.506:1) at 45.2 %, die 3,236.56 x 2,159.68 um | run r8, `1af6107` | met |
| Setup at ss_100C_1v60, placed | WNS no worse than -0.63 ns | -0.399 ns, TNS -52.2 ns | run r10b, RTL of `1af6107`, flow of `dd7701e` (`runs/place_r10.rst`) | met |
| Hold, both corners | no violation | +0.125 ns at ss with ideal clocks (r10b); +0.149 ns after the clock tree of the r8b route pass; not yet measured routed | runs r10b and r8b route | open |
| Gate-output latency | 0.8 to 1.3 ns | 0.951 to 0.997 ns | trunk report on the tree of the r8b route pass, flow of `7ff0578` (`doc/clocking.rst`) | met (estimate) |
| Insertion delay at ss | 3.2 to 3.8 ns | 3.360 to 3.667 ns at the flops, 3.517 to 3.521 ns at the SRAM clock pins | same | met (estimate) |
| Skew at ss | 0.6 ns on clk_dsp | 0.307 ns | same | met (estimate) |
| Shadow, main, predictor matching | 0.3 ns at ss, 0.15 ns at ff | 0.298 and 0.111 ns | same | met (estimate) |
| Scan shift through every chain | all chains | 8 chains of 50 to 1,386 flops (9,739 in all) shifted without a broken or swapped bit | `scripts/scan_shift_sim.sh` on the tree netlist of the r8b route pass, nets renamed by `scripts/unique_net_names.tcl` | met (not yet on the final netlist) |
| Static IR drop | 3 % per rail | not run | | open |
| DRC, LVS, antennas | clean | not routed | | open |

The function figures come from `signoff run signoff/coua_hsa.toml --only
lock,design,bench,coverage,mutants`, run by CI on a fresh clone of commit `fb1a014`; the
RTL and bench have not changed since. The sign-off gate simulation ran all twelve runs
on the synthesized netlist of `0e83919`, from three random starts and from all ones, and
every one passed. The clock figures are from the trunk report on the tree of the r8b
route pass, at ss with placement parasitics and the SRAM's typical view. CI (`.ci/run`)
passed on a fresh clone of `ec019bc` (6 steps passed, 0 failed, in 27 min 10 s), and on
`f8ae73b` with `THREADS=4` (6 steps passed, 0 failed, in 23 min 53 s, beside layout
runs), as it did on `0aee7aa`, `65726b8`, `fb1a014` and `4ee6fc7`. COUA-HSA is one
level, so its flat timing is its own timing.

## Open items

- Placed setup is met at -0.399 ns (run r10b), but the host's port paths still lead
  (61 endpoints to -0.399 ns). After r10b's clock tree and its repair WNS is -0.882 ns,
  TNS -151 ns and hold +0.128 ns with placement parasitics. The host
  stream's inputs spend half the period outside the block and cross to the host in the
  middle strip. A region for the host under the north channel made global placement
  diverge twice, and registering every host input was not committed, because it changes
  the response timing that `doc/interface.rst` gives and, with regenerated cases, showed
  the detector and bench weaknesses below.
- The first route pass ran on r8b's placement (placed WNS -1.01 ns) with the flow of
  `7ff0578` (`runs/route_r8b.rst`). After the clock tree and its repair WNS was -1.015 ns
  and hold +0.149 ns. Global route ended with no overflow, but with global-route
  parasitics WNS read -2.29 ns, TNS -2,030 ns and hold -0.144 ns, because long nets that
  the placement estimate had not shown now load single gates, and setup is not yet
  repaired at global route. Antenna repair at global route ran for over two hours in one
  thread and was stopped, and the pass went on without it (547 net violations left).
  Detailed routing did not converge: after three iterations 63,432 violations stood,
  43,161 of them met1 shorts, with 38 % of the wire on met1, so it was stopped and no
  GDS was written. Reserving more of met1 to met4 (0.6, 0.45, 0.2, 0.15) made the
  global route of r10b end with 11,548 overflowing tracks, so the hook is back at its
  old values and the placement's pin density has to come down next. Setup repair on the
  global routes is in the hook but has not yet run to its end. GDS, the LEF and Liberty views, the trunk report on the extracted tree, the
  scan shift simulation on the final netlist and the whole `signoff` run in both modes
  are still to come, and the Makefile's `cts`, `route`, `final`, `views` and `signoff`
  targets have not yet run through in one build.
- The placement repair of r8b put nine `probec_p_8` cells, which the platform excludes,
  into its placement, and they remained in the route pass. The hook applies the platform's
  dont_use list from `dd7701e` on.
- The clock-tree hook of `7ff0578` gave 721 leaf and delay stages the name of their own
  output net, which the written Verilog cannot hold. The hook names the nets apart from
  `6d9e2d5` on, and `scripts/unique_net_names.tcl` renames them in databases built before.
- The phase-jump detector's switch index is within -270 to +97 samples of the true
  switch, so the switch control erases 192 samples before a detected index and 512 after
  it (`doc/units/control.rst`). A start shifted by 85 samples gave two false decisions in the
  `workload` capture of the host-register trial, which the detector's document does
  not allow for.
- The `false_event` run no longer sees its 20-degree carrier hit on QPSK, so it no
  longer exercises a failed takeover at the top level (the control unit bench does).
- The bench's full-FIFO check infers drops from the 4-bit sequence count, so a drop of a
  multiple of 16 symbols is counted wrongly.
- Nothing at the top level tests that the carrier-loop gains are taken in cycle E+5 or
  the LMS step size in the operand cycle. The path unit bench holds the configuration
  constant.
- Mutant survivors in control logic: `u_control.buffer_hold[0]` stuck at 0 changes only
  idle clock edges of the buffer region, which no port shows, and
  `u_control.save_started` stuck at 0 in `at_save` is equivalent (`doc/verification.rst`).

## Building and testing

You need the installed `signoff` command, which is the project's sign-off, and the
tools of this machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A
kit in `$PDK_ROOT`. Make `build/` a link to a folder outside the checkout if you want
builds kept between checkouts.

| Command | What it does |
| --- | --- |
| `make ci` | the test command (`.ci/run` calls it; about 25 minutes): sign-off lock, design, bench, coverage and mutants, the loop-latency and four-state reset tests, the flow through global placement, `signoff --early` on it and the floorplan check |
| `tests/run_bench.sh` | the twelve testbench runs in Verilator |
| `scripts/unit_timing.sh UNIT` | one RTL unit synthesized alone with the block's mapping and timed at ss_100C_1v60 without wires |
| `make place` | synthesis, floorplan, placement and setup repair with ORFS |
| `make signoff` | the flow through clock tree, routing and GDS, the hand-off views, the whole `signoff` run in both modes and the project's own checks (written, not yet run through) |
| `python3 tests/cases/generate.py` | regenerates the test cases from the reference model |

The specification is `doc/spec.rst`, the ports and registers `doc/interface.rst`, the
review table `doc/design_review.rst`, and the integration notes `doc/integration.rst`.
Run records are in `runs/`.
