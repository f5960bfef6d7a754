# COUA-HSA

COUA-HSA is the hot-standby switch aligner of a microwave backhaul modem. It keeps a QAM
demodulator locked while the far end swaps between its two transmitters. Every sample
goes into a 4,096-sample lookahead buffer of eight SRAMs. A shadow path acquires the
incoming transmitter on the live samples, starting from a predicted state, and the main
path, 4,096 samples behind, takes over the shadow path's wound-back state in one cycle
at the marked switch sample. The block is one flat sky130hd level, `coua_hsa`, on an
80 MHz `clk_dsp` with an asynchronous 100 MHz `clk_fec` for the FEC decoder port.

![Routed block c2, units coloured](runs/closure_c2.png)

The routed block, run c2 (`runs/closure_c.rst`): `u_input` green, `u_shadow` yellow,
`u_main` cyan, `u_predictor` magenta, `u_host` red (under its pins in the north middle
channel), `u_control` blue, `u_output` dark green, the SRAM rows at the north and south
edges, fill cells grey.

## Status

The design is **not signed off**. RTL freeze was declared at `1af6107`. After it, one
change set went in, each change with its reason from a report or a failing run: the
host's ports are registered at the pins (`f9f3be9`, for pB2's worst path from
`host_cmd_data` to `host_rsp_data`; a READ is answered two cycles after its header),
the equalizer's and the buffer's duplicate registers are kept through synthesis
(`3511a78`, for the RTL proof), and the phase-jump detector estimates its frequency over
16 blocks before its runs start (`db2beec`, for the false decisions of the `start_shift`
run). The floorplan holds the outline of RTL freeze as fixed numbers: core 3,196.08 x
2,121.60 um (1.506:1, 45.2 %) and die 3,236.56 x 2,159.68 um (6.99 mm2).

Run c2 took the RTL of `db2beec` to GDS with the flow of `f27b00c`: the host placed
under its pins, the split ungated clock tree, setup and hold repair at global route and
antenna repair at detailed route. Run c2f is c2's routed database after the ECO stage
and the clock ECO of `0c6d390`, with the views and project checks of `8811762`. A whole
`signoff run` in both modes on c2f's GDS (`make -o final signoff VARIANT=c2f`, without
`--record`; `runs/signoff_c2f.txt`) gave SIGNOFF FAIL with 28 checks passed: `slack`
is open (setup at ss), `electrical` failed on slew (418 pins at ss and 13 and 8 SRAM
`addr1` pins at tt and ff, listed) and on the capacitance row that nothing fails under
any more (removed), and `record` failed because `runs/signoff.csv` still holds c2's
recorded figures (wire length and excepted endpoints moved). The project's own checks
passed for scan shift, four-state reset, port model, floorplan and loop latency, and
failed for the trunk report (4 of 40 at ss). The table gives c2k's or c2f's figures where the
row says so and c2's otherwise (c2's whole sign-off run was recorded at `46db640`, on
the sign-off configuration and bench of `39025a9`). COUA-HSA is one level, so its flat
timing is its own timing.

Run c2k is c2f's ECO-stage database after three rounds of the revised clock ECO (the
split stage kept in place, the kit's extraction in a session of its own; `9c2da1f`,
`8c47aac`). Its whole `signoff run` (`runs/signoff_c2k.txt`, flow and configuration of
`efce7f4`, without `--record`) gave SIGNOFF FAIL with 28 checks passed, failing only
`record` (c2's `runs/signoff.csv`), with setup at ss and slew open under their pending
rows; every project check passed, the trunk report at all three corners. Rows marked
c2k in the table come from that run (`runs/closure_d.rst`).

| Target (specification) | Limit | Measured | Run and commit | State |
| --- | --- | --- | --- | --- |
| Throughput, `bench_cycles_per_symbol` | at most 4.0 | 4.0 | whole sign-off run on c2 | met |
| Carrier loop latency | at most 13 cycles | 12 | `tests/unit/run_carrier_loop_latency.sh` in the c2 sign-off target | met |
| Sample to FIFO input | at most 8,230 cycles | 8,221 at the pins | whole sign-off run on c2 | met |
| Testbench runs | all pass | 16 of 16 sign-off items (12 runs and `start_shift`); gate simulation 24 of 24 on the synthesized and routed netlists | whole sign-off run on c2 | met |
| Coverage | 90 % of lines and branches | 98.33 % and 97.99 % | whole sign-off run on c2; in CI | met |
| Mutants | 85 % of 30, 70 % of 20 in control | 30 of 30, 18 of 20 (survivors `buffer_hold[0]` and `save_started`) | whole sign-off run on c2; in CI | met |
| Cells (sign-off `size`) | at most 225,000 (1.5 x 150,000), buffers and ties aside | 111,393 logic cells (116,203 in all, 10,000 registers) | whole sign-off run on c2 | met |
| Outline | 1.5:1 at 45 %, die at most 6.99 mm2 | core 3,196.08 x 2,121.60 um (1.506:1) at 45.24 %, die 6,989,934 um2 | `scripts/check_floorplan.tcl` and sign-off `goals` on c2 | met |
| Setup, func | WNS 0 at every corner | ss -1.832 ns (TNS -739.3 ns, 1,388 of 22,305 endpoints), tt +3.057 ns, ff +3.638 ns (c2f: ss -1.831 ns, TNS -646.5 ns; c2: -2.071 ns) | whole sign-off run on c2k | open |
| Setup, shift | WNS 0 at every corner | ss +19.955 ns, tt +22.133 ns, ff +23.003 ns (`scan_en` timed) | whole sign-off run on c2k | met |
| Hold, func and shift | WNS 0 at every corner | ss +0.301 ns, tt +0.161 ns, ff +0.071 ns in both modes | whole sign-off run on c2k | met |
| Slew, capacitance | Liberty and SDC limits | 404 pins over the 0.5 ns slew limit at ss and 5 at tt; no capacitance miss; the tied SRAM port-1 pins are held to 0.5 ns (c2f: 418 at ss, 13 and 8 port-1 pins at tt and ff) | whole sign-off run on c2k | open |
| Clocks (sign-off) | port-register spread 0.5 ns, clock-pin slew 150 ps at tt | all 16 items pass (port spread 0.121 ns at ss, clock-pin slew 129.4 ps) | whole sign-off run on c2k | met |
| Insertion delay at ss | 3.2 to 3.8 ns | 3.425 to 3.779 ns on every branch, SRAM clock pins inside (c2f: buffer branch last leaf 4.163 ns) | `scripts/trunk_report.tcl` on c2k's extracted tree | met |
| Skew at ss | 0.6 ns on clk_dsp | 0.354 ns (c2f: 0.825 ns) | same | met |
| Shadow, main, predictor matching | 0.3 ns at ss, 0.15 ns at ff | 0.209 and 0.087 ns (c2f: 0.328 and 0.096 ns) | same | met |
| Gate-output latency | 0.8 to 1.3 ns | 0.951 to 0.995 ns at ss | same | met |
| Gated share of clk_dsp flops | at least 70 % | 82.6 % | same | met |
| Scan shift through every chain | all chains | 8 chains of up to 1,403 flops shifted without a broken or swapped bit | `scripts/scan_shift_sim.sh` on c2k's `6_final.v` | met |
| RTL proof | final netlist matches the RTL | every register next state and SRAM input proved (the failures of pB2 are gone); 1,124 of 30,206 compare points rest on 20,000 random cycles | whole sign-off run on c2 | met |
| Static IR drop | 3 % per rail | 0.025 % on VDD, 0.017 % on VSS (estimate: SRAM power from Liberty) | whole sign-off run on c2k | met |
| Power | reported | 117.7 mW at tt on the workload on c2k (c2: 117.1 mW, 40.8 mW of it SRAM; estimates) | whole sign-off run on c2k | reported |
| DRC, LVS, routing, antennas | clean | 0 DRC markers (236 KLayout rules), LVS clean, 0 router violations, 0 of 131,494 nets open, 0 shorts, antennas clean | whole sign-off run on c2k | met |
| Port model | within 75 ps of the block | 0.069, 0.034 and 0.019 ns at ss, tt and ff | `scripts/port_timing_check.tcl` on c2k's views | met |
| Project-script faults | each script fails on its planted fault | 6 of 6 | whole sign-off run on c2k | met |

The SRAMs have typical timing views only, so paths through them, their power and the
IR drop are estimates. CI (`.ci/run`) passed 6 of 6 steps on a fresh clone of `247f645`
with an empty HOME and `THREADS=3` (896 s); the commits after it change the ECO stage's
routing options, records and documents, which CI does not run.

The ECO stage (`flow/eco.tcl`, `make eco`) ran on c2's routed database as variant c2e
after the sign-off run, and a sign-off run on that database found 275 nets of the repair
without a wire. Their cause was that the incremental global route gave them no guide: it
reroutes a dirty net only when its pins have moved. Since `0c6d390` the stage makes every
net that the repair made or changed again inside the incremental route and stops if any
signal net has no guide. On c2's database (c2f) every signal net was then guided and
wired with 0 router violations, and by the flow's own extraction setup at ss went from
-1.886 to -1.703 ns (TNS -749 to -423 ns), hold from +0.106 to +0.122 ns and slew and
capacitance violations from 1,756 to 218; the stage took 3 h 16 min at 6 threads
(`runs/closure_c.rst`). Since `8811762` the views' clock latency is taken with the SDC's
clock driver and counted from the clock pin; on c2's views the port-model check then
passes at all three corners (worst 0.068 ns at ss, from 32 ports over 75 ps), and on
c2f's views in its sign-off target too (worst 0.069 ns).

## Open items

- Setup at ss_100C_1v60: -1.832 ns in c2k (1,388 endpoints, TNS -739.3 ns; c2f -1.831
  ns; c2 before the ECO stage -2.071 ns). The host's paths are gone. The worst paths are the
  datapath units' (the main equalizer's FIR products lead) and the predictor's, along
  its 2,400 um strip between the two paths, because density 0.5 spreads each unit across
  the band. Placed, c2 read -1.079 ns against the placement target of -0.63 ns.
  Timing-driven global placement was tried twice more on c2's netlist and came out worse
  at placement (`runs/closure_d.rst`): with the placer's resizing kept (c3td) it
  diverged, grew the area by a fifth and could not be legalized; with virtual resizing
  (c3tv) it converged and read -2.553 ns after the placement repair. Not yet tried: a
  region that packs the predictor nearer its square, and a second product stage in the
  equalizers.
- Slew: 404 pins over 0.5 ns at ss and 5 at tt in c2k (418 at ss in c2f). The worst pin's
  buffer was removed by the ECO stage's setup repair, after which no slew repair ran;
  the stage now repairs slew again after timing repair (`bc10687`; 165 violations found
  and fixed in c2j), not yet through a whole ECO stage and sign-off. The SRAM port-1
  pins that c2f missed at tt and ff are tied constants and are listed under
  `[[timing.macro_pin]]` since `c412a8c`.
- Clock tree: the trunk report passes on c2k at every corner, after three clock ECO rounds
  run by hand on c2f's incrementally routed ECO database. `make eco` ran the three rounds
  itself for the first time on c2m, whose ECO stage routes the whole block anew; there the
  clock nets were laid anew too, and after the third round the buffer branch's last leaf
  stood at 4.156 ns and main's at 3.835 ns against 3.8 ns (clock ECO's own extraction at
  ss; `runs/release_1_0.rst`).
- The ECO stage now routes the whole block as the route stage does (`072ad75`, `247f645`,
  `a30a0b5`): on c2's database (c2m) its detailed route ended with 0 violations after six
  iterations in 27 min at 5 threads, against 30 iterations and 1 h 25 min at 6 threads
  with the incremental route of c2f, because the incremental route ran without the route
  stage's layer adjustments. The whole route costs slew: 615 slew and capacitance
  violations after the stage by the flow's extraction (c2f 218), 862 at ss by the kit's
  maximum rules. A slew round on the routed block with an incremental route of the
  changed nets (`flow/hooks/slew_eco.tcl`) was tried on c2m: after DRT-1231 on a pin of
  an unchanged cell and the reroute of that pin's net, its detailed route stood at 1,247
  violations from the fifth to the fortieth iteration, and it is not part of the flow.
- Release 1.0: a clean clone of `a30a0b5` runs `make signoff THREADS=13
  SIGNOFF_ARGS=--record` since 01:26; the earlier clean run of `dcfc898` was stopped in
  its ECO stage because the whole target would have taken about eight hours
  (`runs/closure_d.rst`).
- `runs/signoff.csv` holds c2's recorded figures, so the `record` check fails on c2f and
  c2k; a sign-off run with `--record` on the closing database renews it.
- The detector still decides falsely in about 1 of 100 start-ups of 64- or 256-QAM in
  a sweep of 900 captures without a jump (11 of 900, from 123 before `db2beec`), and it
  finds `reset_pending`'s 20.5-degree swap 256 samples late, past the 192-sample guard;
  that run cannot show it, because its reset comes first (`doc/verification.rst`).
- Mutant survivors in control logic: `u_control.buffer_hold[0]` stuck at 0 changes
  only idle clock edges of the buffer region, which no port shows, and
  `u_control.save_started` stuck at 0 in `at_save` is equivalent
  (`doc/verification.rst`).

## Release 1.0

Release 1.0 has not been made, and no commit is tagged `v1.0`. A release is the commit
from whose clean checkout one `make signoff` run, followed by `signoff run
signoff/coua_hsa.toml --release`, gives the README's figures; it would hand over the
views that `make views` writes (GDS, LEF, Liberty at ss, tt and ff with the clock
latency, netlist, SPEF, SDC of both modes, the trunk report) and `doc/integration.rst`.
The attempt on `dcfc898` could not end within a session (see Open items), and the block
is not signed off in any case: setup at ss and slew are open.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off, and the
tools of this machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A
kit in `$PDK_ROOT`. Make `build/` a link to a folder outside the checkout if you want
builds kept between checkouts.

| Command | What it does |
| --- | --- |
| `make ci` | the test command (`.ci/run` calls it; about 15 minutes): sign-off lock, design, bench, coverage and mutants, the loop-latency and four-state reset tests, the flow through global placement, `signoff --early` on it and the floorplan check |
| `tests/run_bench.sh` | the twelve sign-off testbench runs and `start_shift` in Verilator |
| `scripts/unit_timing.sh UNIT` | one RTL unit synthesized alone with the block's mapping and timed at ss_100C_1v60 without wires |
| `make place` | synthesis, floorplan, placement and setup repair with ORFS |
| `make signoff` | the flow through clock tree, routing, the ECO stage (`make eco`: slew, setup and hold repair on the routed database and routing again, then three clock ECO rounds) and GDS, the hand-off views (`make views`: GDS, LEF, Liberty at three corners with the clock latency beside them, netlist, SPEF, SDC, trunk report, port-model check), the whole `signoff` run in both modes and the project's own checks; `VARIANT=NAME` picks a flow variant and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` (its steps were run one by one on c2 and its variants; a clean run of `dcfc898` was stopped in the ECO stage after 5 h 27 min at 12 threads) |
| `python3 tests/cases/generate.py` | regenerates the test cases from the reference model |

The specification is `doc/spec.rst`, the ports and registers `doc/interface.rst`, the
review table `doc/design_review.rst`, and the integration notes `doc/integration.rst`.
Run records are in `runs/`.
