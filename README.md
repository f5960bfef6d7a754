# COUA-HSA

COUA-HSA is the hot-standby switch aligner of a microwave backhaul modem. It keeps a QAM
demodulator locked while the far end swaps between its two transmitters. Every sample
goes into a 4,096-sample lookahead buffer of eight SRAMs. A shadow path acquires the
incoming transmitter on the live samples, starting from a predicted state, and the main
path, 4,096 samples behind, takes over the shadow path's wound-back state in one cycle
at the marked switch sample. The block is one flat sky130hd level, `coua_hsa`, on an
80 MHz `clk_dsp` with an asynchronous 100 MHz `clk_fec` for the FEC decoder port.

![Routed block of release 1.0, units coloured](runs/release_1_0.png)

The routed block of release 1.0 (clean run of `a30a0b5`, `runs/release_1_0.rst`): `u_input` green, `u_shadow` yellow,
`u_main` cyan, `u_predictor` magenta, `u_host` red (under its pins in the north middle
channel), `u_control` blue, `u_output` dark green, the SRAM rows at the north and south
edges, fill cells grey.

## Status

The design is **not signed off**. Release 1.0 is commit `a30a0b5` (tag `v1.0`). A fresh
clone of it ran `make signoff THREADS=13 SIGNOFF_ARGS=--record` with an empty `build/`:
every stage from synthesis to the hand-off views ran in 4 h 17 min (01:26 to 05:43),
and `signoff run signoff/coua_hsa.toml --release` on those outputs gave

    SIGNOFF FAIL coua_hsa (not signed off): 28 passed; failed: slack, electrical, record

with setup at ss and slew and capacitance failing, and `record` failing on the
excepted-endpoint count (11,062 against c2's recorded 11,050). The target's own signoff
command was killed by the out-of-memory killer at 06:02, because that second run had
been started by hand beside it to save time and the two did not fit in memory
(`runs/release_1_0.rst`). The target was then run again in the same clone (06:30 to
07:27; it found every stage up to date, wrote the views again and ran the sign-off step
alone), and gave

    SIGNOFF FAIL coua_hsa (not signed off): 28 passed; failed: electrical; open: slack; not applicable: frozen, rebuilt, levels, record

with the same figures, `electrical` failing on capacitance, which had no pending row,
and `record` writing `runs/signoff.csv` from release 1.0. The project checks of the target passed for scan shift,
four-state reset, port model, floorplan and carrier loop latency, and the trunk report
failed at ss (9 of 40: the buffer branch's last leaf at 4.156 ns, SRAM banks 0 to 3 at
3.897 to 3.911 ns, main's last leaf 3.835 ns, clk_dsp skew 0.689 ns).

After release 1.0 the ECO stage and the clock ECO were changed at the causes that
release 1.0's databases show (`9098692`, `42777c1`, `6ff6ae0`; `runs/eco_e1.rst`): the
stage now extracts with sign-off's rules at each corner, takes out the route stage's
antenna diodes before its whole route, and repairs the nets that the whole route made
too long on the new global routes before the detailed route; the clock ECO trims the
SRAM branch's delay section and moves a one-load stage towards its load. Run e1 repeats
the ECO stage and the three clock ECO rounds of those commits on release 1.0's routed
database at 13 threads (the stages before them are the same). Its ECO stage left 446
slew and capacitance lines by sign-off's rules (worst 0.74 ns; release 1.0's stage 862,
worst 2.533 ns at sign-off), setup -2.056 ns and hold +0.084 ns by its own extraction.
After its three clock ECO rounds the trunk report at ss misses 3 of 40 checks (release
1.0: 9): the last leaves of main, predictor and the buffer branch at 3.817, 3.853 and
3.942 ns, over the 3.8 ns bound; the SRAM clock pins (3.570 to 3.757 ns), the skew and
the matching pass. `make -o final signoff VARIANT=e1` on it gave

    SIGNOFF FAIL coua_hsa (not signed off): 28 passed; failed: record; open: slack, electrical; not applicable: frozen, rebuilt, levels

with `record` failing only on the excepted-endpoint count against release 1.0's record
(11,052 against 11,062), slew at 430 pins at ss, 1 at tt and none at ff (worst 0.784 ns),
capacitance on SRAM `dout0` pins (2, 1 and 1), setup at ss -2.036 ns (1,341 endpoints,
TNS -735.4 ns), hold +0.389, +0.210 and +0.110 ns, DRC, LVS and routing clean
(`runs/eco_e1.rst`, `runs/signoff_e1.txt`). e1 is not a clean checkout's run; no
`make signoff` from a clean checkout has been run on these commits, so the table below
stays release 1.0's until one has.

Release 1.0 is worse than run c2k, the database that was built step by step on
2026-12-24 from c2's routed block with the ECO stage's earlier incremental route and
three clock ECO rounds: the whole route of the ECO stage, which made the clean run fit a
session, lays every wire anew, and left more slew misses and a clock tree that three
rounds did not trim into the window (`runs/release_1_0.rst`). The table gives release
1.0's figures, with c2k's in brackets where they differ. RTL freeze was declared at
`1af6107`; the change set after it (registered host ports `f9f3be9`, duplicate registers
kept `3511a78`, the detector's frequency estimate `db2beec`) is described in
`runs/closure_c.rst`. The floorplan holds the outline of RTL freeze as fixed numbers:
core 3,196.08 x 2,121.60 um (1.506:1, 45.2 %), die 3,236.56 x 2,159.68 um (6.99 mm2).
COUA-HSA is one level, so its flat timing is its own timing.

| Target (specification) | Limit | Release 1.0 (c2k) | Source | State |
| --- | --- | --- | --- | --- |
| Throughput, `bench_cycles_per_symbol` | at most 4.0 | 4.0 | sign-off `bench` | met |
| Carrier loop latency | at most 13 cycles | 12 | `tests/unit/run_carrier_loop_latency.sh` in the target | met |
| Sample to FIFO input | at most 8,230 cycles | 8,221 at the pins | sign-off `bench` | met |
| Testbench runs | all pass | 16 of 16 sign-off items; gate simulation 24 of 24 on the synthesized and routed netlists | sign-off `bench`, `gatesim` | met |
| Coverage | 90 % of lines and branches | 98.09 % and 97.79 % (98.33 %, 97.99 %) | sign-off `coverage`; in CI | met |
| Mutants | 85 % of 30, 70 % of 20 in control | 30 of 30, 18 of 20 (survivors `buffer_hold[0]` and `save_started`) | sign-off `mutants`; in CI | met |
| Cells (sign-off `size`) | at most 225,000, buffers and ties aside | 111,393 logic cells (116,203 in all, 10,000 registers) | sign-off `size` | met |
| Outline | 1.5:1 at 45 %, die at most 6.99 mm2 | core 3,196.08 x 2,121.60 um at 45.24 %, die 6,989,934 um2 | `scripts/check_floorplan.tcl`, sign-off `goals` | met |
| Setup, func | WNS 0 at every corner | ss -1.910 ns (TNS -798.3 ns, 1,405 of 22,305 endpoints), tt +3.094 ns, ff +3.666 ns (ss -1.832 ns, TNS -739.3 ns) | sign-off `slack` | open |
| Setup, shift | WNS 0 at every corner | ss +19.940 ns, tt +22.121 ns, ff +22.991 ns (`scan_en` timed) | sign-off `slack` | met |
| Hold, func and shift | WNS 0 at every corner | ss +0.189 ns, tt +0.112 ns, ff +0.076 ns (+0.301, +0.161, +0.071 ns) | sign-off `slack` | met |
| Slew | 0.5 ns (SDC) | 844 pins over at ss (worst 2.533 ns), 60 at tt, 24 at ff (404 at ss, 5 at tt) | sign-off `electrical` | open |
| Capacitance | Liberty limits | 4 pins over at ss (worst 507.8 fF of 353.4), 1 SRAM `dout0` pin at tt (30.56 fF of 27.56) (none) | sign-off `electrical` | open |
| Clocks (sign-off) | port-register spread 0.5 ns, clock-pin slew 150 ps at tt | all 16 items pass (port spread 0.190 ns at ss, clock-pin slew 140.2 ps) | sign-off `clocks` | met |
| Insertion delay at ss | 3.2 to 3.8 ns | 3.466 to 4.156 ns; buffer branch to 4.156 ns, SRAM clock pins of banks 0 to 3 at 3.897 to 3.911 ns, main to 3.835 ns (3.425 to 3.779 ns) | `scripts/trunk_report.tcl` | open |
| Skew at ss | 0.6 ns on clk_dsp | 0.689 ns (0.354 ns) | same | open |
| Shadow, main, predictor matching | 0.3 ns at ss, 0.15 ns at ff | 0.283 and 0.104 ns (0.209 and 0.087 ns) | same | met |
| Gate-output latency | 0.8 to 1.3 ns | 0.952 to 0.996 ns at ss | same | met |
| Gated share of clk_dsp flops | at least 70 % | 82.6 % | same | met |
| Scan shift through every chain | all chains | 8 chains of up to 1,403 flops shifted without a broken or swapped bit | `scripts/scan_shift_sim.sh` on `6_final.v` | met |
| RTL proof | final netlist matches the RTL | every register next state and SRAM input proved; 1,126 of 30,206 compare points rest on 20,000 random cycles | sign-off `rtl` | met |
| Static IR drop | 3 % per rail | 0.025 % on VDD, 0.017 % on VSS (estimate: SRAM power from Liberty) | sign-off `ir` | met |
| Power | reported | 117.4 mW at tt on the workload, 40.8 mW of it SRAM (117.7 mW; estimates) | sign-off `power` | reported |
| DRC, LVS, routing, antennas | clean | 0 DRC markers (236 KLayout rules), LVS clean (705,744 instances), 0 router violations, 0 of 131,328 nets open, 0 shorts, antennas clean | sign-off `drc`, `lvs`, `routing`, `antenna` | met |
| Port model | within 75 ps of the block | 0.071, 0.036 and 0.021 ns at ss, tt and ff (0.069, 0.034, 0.019 ns) | `scripts/port_timing_check.tcl` | met |
| Project-script faults | each script fails on its planted fault | 6 of 6 | sign-off `faults` | met |

The SRAMs have typical timing views only, so paths through them, their power and the
IR drop are estimates. CI (`.ci/run`) passed 6 of 6 steps on a fresh clone of `c7d6e11`
with an empty HOME and `THREADS=4` (853 s of steps); CI does not run the ECO stage or
the clock ECO, which the commits since release 1.0 change.

## Open items

Each item names its best figure, where that figure was measured, and what was tried.

- Setup at ss_100C_1v60: best -1.831 ns (c2f), -1.832 ns in c2k, -1.910 ns in release
  1.0 (1,405 endpoints, TNS -798.3 ns), -2.036 ns in e1 (a predictor path; 1,341
  endpoints, TNS -735.4 ns). Of c2k's 1,388 failing endpoints 887 are in the
  two equalizers, 690 of them on the LMS update of the coefficients; the worst path is a
  shared FIR product whose 38 logic gates fit the cycle at ss and whose 2.7 ns of
  buffers (a chain of four `rebuffer` cells, four wire repeaters in a row) do not
  (`runs/release_1_0.rst`). Tried: the placement repair hook (placed -1.079 ns on c2
  against the placement target of -0.63 ns), timing-driven global placement twice on
  c2's netlist (c3td diverged, c3tv -2.553 ns placed; `runs/closure_d.rst`), repair on
  extracted wires in the ECO stage (-2.071 to -1.831 ns on c2f), and removing the
  rebuffer chains (a probe: no change by placement estimates). Not yet tried: a second
  pipeline stage in the equalizers' products and LMS update, which touches the RTL, the
  model and the latency tables.
- Slew and capacitance: best 404 pins over 0.5 ns at ss and 5 at tt with no capacitance
  miss (c2k); release 1.0 844 at ss, 60 at tt and 24 at ff, and capacitance 4 at ss and 1
  SRAM output pin at tt. Causes read on release 1.0's databases (`runs/eco_e1.rst`): the
  ECO stage repaired on the flow's nominal extraction where sign-off uses the kit's
  maximum rules at ss, its whole route then detoured nets around the congested band
  between the shadow and main strips (the takeover bus `shadow_windback[374]` from 65 to
  470 fF of wire, 2.533 ns at ss), and the route stage's diodes stayed loads of their
  nets. Tried: repair in the route stage and twice in the ECO stage, a slew round on the
  routed block with an incremental route (`flow/hooks/slew_eco.tcl`, stopped at 1,247
  router violations; `runs/release_1_0.rst`), and the ECO stage of `9098692` with sign-off's
  extraction, diode removal and repair on the new global routes (run e1: 430 pins at ss,
  1 at tt, none at ff by sign-off, worst 0.784 ns; `runs/eco_e1.rst`). Most of e1's
  remaining misses are nets that the first repair's 10 % margin left just under the
  limit (median 0.02 ns over); run e2, the same stage with 20 % margins in the first
  repair, left 344 lines by the stage's own count against e1's 446, with three times the
  changed cells and setup TNS -856 ns against -708 ns, so the flow keeps 10 %. Capacitance: e1 leaves 2 SRAM `dout0` pins at ss, 1 at tt and 1 at ff.
- SRAM read paths after e1: the worst setup path at tt and ff is now `g_bank[6]`
  `dout0[23]` to `macro_read_data[6][23]` (+1.337 ns at tt, release 1.0 +3.094 ns), with
  24 wire repeaters in a row, 20 of which e1's ECO stage inserted (none of them is in
  release 1.0's netlist); the net has not yet been read against its route.
- Clock tree: the trunk report passed at every corner on c2k, after three clock ECO
  rounds on c2f's incrementally routed ECO database. In release 1.0 the buffer branch's
  last leaf is at 4.156 ns, the SRAM clock pins of banks 0 to 3 at 3.897 to 3.911 ns and
  main's last leaf at 3.835 ns at ss; clk_dsp skew 0.689 ns. The route stage's own tree
  is no better (buffer last leaf 4.581 ns, predictor 4.287 ns on release 1.0's
  `5_3_fillcell.odb`), so keeping its clock wires through the ECO stage would not help.
  The buffer branch's upper stages are slow because their nets are long: the head's net
  `clk_buffer_tree` carries 391 fF of wire for two loads 710 um apart, and each clkbuf_16
  level takes 0.5 to 0.8 ns at ss (`runs/eco_e1.rst`). With `6ff6ae0` the clock ECO trims
  the SRAM branch's section and moves a one-load stage. After e1's three rounds the trunk
  report at ss misses 3 of 40 checks (release 1.0: 9): main's last leaf 3.817 ns,
  predictor's 3.853 ns and the buffer branch's 3.942 ns; the SRAM pins (3.570 to
  3.757 ns), the clk_dsp skew and the matching pass (`runs/trunk_e1_ss.txt`). The rounds
  do not settle: each aims the gated groups at 3.7 ns and each reroute moves groups that
  an earlier round had trimmed (main's last leaf 3.753, 3.786, 3.817, 3.817 ns).
- `runs/signoff.csv` holds release 1.0's figures (written by the target's rerun with
  `--record`); e1's sign-off run fails `record` on the excepted-endpoint count against
  them (11,052 against 11,062). The closing run's `--record` renews it.
- The detector still decides falsely in about 1 of 100 start-ups of 64- or 256-QAM in
  a sweep of 900 captures without a jump (11 of 900, from 123 before `db2beec`), and it
  finds `reset_pending`'s 20.5-degree swap 256 samples late, past the 192-sample guard;
  that run cannot show it, because its reset comes first (`doc/verification.rst`).
- Mutant survivors in control logic: `u_control.buffer_hold[0]` stuck at 0 changes
  only idle clock edges of the buffer region, which no port shows, and
  `u_control.save_started` stuck at 0 in `at_save` is equivalent
  (`doc/verification.rst`).

## Release 1.0

Release 1.0 is commit `a30a0b5`, tagged `v1.0`; this README and the records of its run
came in the commits after it, which change no build input. It is **not signed off**:
setup at ss, slew and capacitance fail, and the trunk report misses the insertion window
and the skew at ss. It contains the RTL, the reference model and bench, the flow
(`make signoff` from a clean checkout, about 4 h 17 min to the views at 13 threads on
this machine, and about 45 min more for the sign-off run and the project checks), and
the hand-off views that `make views` writes from its routed database: GDS, LEF abstract,
Liberty at ss, tt and ff with the clock latency beside each, netlist, SPEF at each corner,
the SDC of both modes and the trunk report, with `doc/integration.rst`. The figures
above are those of its clean run. Run c2k's routed database is better on slew and on the
clock tree and equal on setup, but was built by hand from an older ECO stage and is not
reproducible from one commit, so it is not the release.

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
| `make signoff` | the flow through clock tree, routing, the ECO stage (`make eco`: slew, setup and hold repair on the routed database, a whole new route, then three clock ECO rounds) and GDS, the hand-off views (`make views`: GDS, LEF, Liberty at three corners with the clock latency beside them, netlist, SPEF, SDC, trunk report, port-model check), then the whole `signoff` run in both modes with the project's own checks beside it; `VARIANT=NAME` picks a flow variant and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. From a clean checkout of `a30a0b5` at `THREADS=13` every stage to the views took 4 h 17 min (its ECO stage 35 min; the ECO stage since `9098692` took 64 min on run e1, so expect about 4 h 50 min); the sign-off run takes about 45 min and needs about 25 GB of memory, so run only one at a time |
| `python3 tests/cases/generate.py` | regenerates the test cases from the reference model |

The specification is `doc/spec.rst`, the ports and registers `doc/interface.rst`, the
review table `doc/design_review.rst`, and the integration notes `doc/integration.rst`.
Run records are in `runs/`.
