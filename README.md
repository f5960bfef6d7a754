# COUA-HSA

COUA-HSA is the hot-standby switch aligner of a microwave backhaul modem. It keeps a QAM
demodulator locked while the far end swaps between its two transmitters. Every sample
goes into a 4,096-sample lookahead buffer of eight SRAMs. A shadow path acquires the
incoming transmitter on the live samples, starting from a predicted state, and the main
path, 4,096 samples behind, takes over the shadow path's wound-back state in one cycle
at the marked switch sample. The block is one flat sky130hd level, `coua_hsa`, on an
80 MHz `clk_dsp` with an asynchronous 100 MHz `clk_fec` for the FEC decoder port.

![Routed block pBna, units coloured](runs/route_p_final.png)

The routed block, run pBna (`runs/route_p.rst`): `u_input` green, `u_shadow` yellow,
`u_main` cyan, `u_predictor` magenta, `u_host` red, `u_control` blue, `u_output` dark
green, the SRAM rows at the north and south edges, fill cells grey.

## Status

The design is **not signed off**. **RTL freeze is declared at `1af6107`**, the last
commit that changed `rtl/`; after it, an RTL change needs a reason from a report, a
review finding or a failing test. For the frozen netlist, 45 % starting utilization
and 1.5:1 give a core of 3,196.08 x 2,121.60 um (1.506:1, 45.2 %) and a die of
3,236.56 x 2,159.68 um.

The block has been taken to GDS twice from the same clock tree, and a whole
`signoff run` in both modes was made on each GDS. Run pB2 uses the committed default
flow of `310c552` (setup and hold repair at global route, antenna repair at detailed
route): 25 checks passed, and the only failure left is `electrical` (slew); setup at
ss_100C_1v60 (-2.040 ns), port skew, clock-pin slew and the RTL proof are open rows in
`signoff/pending` with their figures and causes, and the trunk report misses 9 of 40
checks at ss. DRC, LVS, routing, antennas, IR drop, power, crossings, equivalence, gate
simulation and hold at every corner pass. Run pBna (the same tree with hold repair only
at global route) gave setup -3.117 ns. The figures below come from pB2
(`runs/route_p.rst`), on the RTL of `1af6107`, the flow of `310c552` and the sign-off
configuration and bench of `7bd9c54`. COUA-HSA is one level, so its flat timing is its
own timing.

| Target (specification) | Limit | Measured | Run and commit | State |
| --- | --- | --- | --- | --- |
| Throughput, `bench_cycles_per_symbol` | at most 4.0 | 4.0 | whole sign-off run on pB2 | met |
| Carrier loop latency | at most 13 cycles | 12 | `tests/unit/run_carrier_loop_latency.sh` | met |
| Sample to FIFO input | at most 8,230 cycles | 8,221 at the pins | whole sign-off run on pB2 | met |
| Testbench runs | all pass | 16 of 16 sign-off items; gate simulation 24 of 24 on the synthesized and routed netlists | whole sign-off run on pB2 | met |
| Coverage | 90 % of lines and branches | 98.11 % and 97.76 % | whole sign-off run on pB2; in CI | met |
| Mutants | 85 % of 30, 70 % of 20 in control | 30 of 30, 18 of 20 (survivors `buffer_hold[0]` and `save_started`) | whole sign-off run on pB2; in CI | met |
| Cells (sign-off `size`) | at most 114,000 (1.5 x 76,000), buffers and ties aside | 110,949 logic cells (115,719 in all, 9,881 registers) | whole sign-off run on pB2 | met |
| Outline | 1.5:1 at 45 % | core 3,196.08 x 2,121.60 um (1.506:1) at 45.19 %, die 3,236.56 x 2,159.68 um | `scripts/check_floorplan.tcl` on pB2 | met |
| Setup, func | WNS 0 at every corner | ss -2.040 ns (TNS -1,247 ns, 1,817 of 22,035 endpoints), tt +1.720 ns, ff +3.210 ns; pBna: ss -3.117 ns | whole sign-off run on pB2 | open |
| Setup, shift | WNS 0 at every corner | ss +19.678 ns, tt +22.006 ns, ff +22.973 ns | same | met |
| Hold, func and shift | WNS 0 at every corner | ss +0.371 ns, tt +0.156 ns, ff +0.081 ns in both modes | same | met |
| Slew, capacitance | Liberty and SDC limits | 2,900 pins over the 0.5 ns slew limit at ss, 103 at tt, 45 at ff (worst 1.83 ns on the scan_mode net); capacitance met | same | open |
| Clocks (sign-off) | port-register spread 0.5 ns, clock-pin slew 150 ps at tt | 0.991 ns at ss, 0.580 ns at tt; six pins at 164 ps | same | open |
| Gate-output latency | 0.8 to 1.3 ns | 0.839 to 0.881 ns | `scripts/trunk_report.tcl` on pB2's extracted tree | met |
| Insertion delay at ss | 3.2 to 3.8 ns | 3.381 to 4.431 ns at the flops (ungated last leaf 4.431 ns, buffer 3.912 ns), up to 3.912 ns at the SRAM clock pins (banks 2, 3, 6 and 7 over 3.8 ns) | same | open |
| Skew at ss | 0.6 ns on clk_dsp | 1.050 ns (regions 0.267 to 0.421 ns, ungated 0.944 ns) | same | open |
| Shadow, main, predictor matching | 0.3 ns at ss, 0.15 ns at ff | 0.417 and 0.165 ns | same | open |
| Gated share of clk_dsp flops | at least 70 % | 83.6 % | same | met |
| Scan shift through every chain | all chains | 8 chains of 50 to 1,386 flops shifted without a broken or swapped bit | `scripts/scan_shift_sim.sh` on the `6_final.v` of pBna and of pB2 | met |
| RTL proof | final netlist matches the RTL | 2,808 of 9,656 register next states and 82 of 472 SRAM inputs unproved around registers that synthesis merged; routed netlist proved equal to the synthesized one | whole sign-off run on pB2 | open |
| Static IR drop | 3 % per rail | 0.025 % on VDD, 0.017 % on VSS (estimate: SRAM power from Liberty) | same | met |
| Power | reported | 116.6 mW at tt on the workload, 40.8 mW of it SRAM (estimate) | same | reported |
| DRC, LVS, routing, antennas | clean | 0 DRC markers (236 KLayout rules), LVS clean (707,416 instances, 138,110 nets, 151 ports), 0 router violations, 0 opens, 0 shorts, antennas clean | same | met |

The SRAMs have typical timing views only, so paths through them, their power and the
IR drop are estimates. CI (`.ci/run`) passed on fresh clones of `a65ba77` (6 of 6 steps
in 14 min 39 s), `a50ac27` (6 of 6 in 13 min 22 s) and `5d6b575` (6 of 6 in 13 min 1 s), with `THREADS=4` beside layout runs.

## Open items

- Setup at ss_100C_1v60: -2.040 ns (pB2). Placement density went from 0.7 to 0.5 so
  that the block routes (the r8b pass at 0.7 stood at 63,432 detailed-routing
  violations; pBna and pB2 routed with none), and the paths grew: the host's
  command-to-response paths lead, because the host sits at the west end of the middle
  strip, about 1,100 um from its pins over the north channel, and the datapath units
  follow.
- Slew: the scan_mode pin's net runs about 1,700 um to the clk_fec reset bypass with no
  repeater (1.80 ns at ss), because the resizer skips nets under case analysis, and no
  repair ran after detailed routing and its antenna diodes.
- Clock tree: the ungated tree's last leaves (4.431 ns), the buffer tree's last leaves
  and four SRAM clock pins are late, skew on clk_dsp is 1.050 ns and the path matching
  0.417 ns at ss (pB2); one ungated stage drives 519 fF after routing, and the host's
  port registers are on those late ungated leaves.
- RTL proof: synthesis merges equal registers (171 RTL registers have no partner, such
  as `macro_address[1]` to `[7]` into `[0]`), and the sign-off proof cannot pair the
  logic around them. The routed netlist is proved equal to the synthesized one.
- `make signoff` has not yet run from a clean checkout in one invocation; its steps
  were run one by one on pBna and pB2 (`runs/route_p.rst`). The clock-tree stage of pB stopped
  once with signal 11 inside `repair_design` and passed when rerun from the saved tree.
- The phase-jump detector's switch index is within -270 to +97 samples of the true
  switch, so the switch control erases 192 samples before a detected index and 512 after
  it (`doc/units/control.rst`). A start shifted by 85 samples gave two false decisions in
  the `workload` capture of the host-register trial, which the detector's document does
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
| `make signoff` | the flow through clock tree, routing and GDS, the hand-off views (`make views`: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, trunk report), the whole `signoff` run in both modes and the project's own checks; `VARIANT=NAME` picks a flow variant and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` (its steps were run one by one on pBna and pB2, not yet in one invocation) |
| `python3 tests/cases/generate.py` | regenerates the test cases from the reference model |

The specification is `doc/spec.rst`, the ports and registers `doc/interface.rst`, the
review table `doc/design_review.rst`, and the integration notes `doc/integration.rst`.
Run records are in `runs/`.
