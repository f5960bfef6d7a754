# COUA-HSA

COUA-HSA is the hot-standby switch aligner of a microwave backhaul modem. It keeps a QAM
demodulator locked while the far end swaps between its two transmitters. Every sample
goes into a 4,096-sample lookahead buffer of eight SRAMs. A shadow path acquires the
incoming transmitter on the live samples, starting from a predicted state, and the main
path, 4,096 samples behind, takes over the shadow path's wound-back state in one cycle
at the marked switch sample. The block is one flat sky130hd level, `coua_hsa`, on an
80 MHz `clk_dsp` with an asynchronous 100 MHz `clk_fec` for the FEC decoder port.

![Routed block of release 1.1, units coloured](runs/run_0a5633a.png)

The routed block of release 1.1 (clean run of `0a5633a`, drawn by `scripts/layout_image.tcl`
from its `6_final.odb`): `u_input` green, `u_shadow` yellow, `u_main` cyan, `u_predictor`
magenta, `u_host` red (under its pins in the north middle channel), `u_control` blue,
`u_output` dark green, the SRAM rows at the north and south edges, fill cells grey.

## Status

The design is **not signed off**. Release 1.1 is commit `0a5633a` (tag `v1.1`). A fresh
clone of it ran `make signoff THREADS=13 SIGNOFF_ARGS=--record` once, with an empty
`build/`, from 15:26 to 20:15 UTC on 2026-12-25 (4 h 49 min: every stage to the routed
block in 2 h 39 min, the ECO stage 41 min, three clock ECO rounds 33 min, the views done
at 19:38, then 37 min for the sign-off run and the project checks). Its sign-off run gave

    SIGNOFF OPEN coua_hsa (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, record

and the target failed on one project check, the trunk report, which misses 3 of 40
checks at ss (the last leaves of main, predictor and the buffer branch at 3.817, 3.853 and
3.942 ns against 3.8) and passes at tt and ff. The scan shift simulation, four-state
reset, port model, floorplan check and carrier loop latency passed. `slack` is open on
setup at ss and `electrical` on slew and capacitance, each with its row in
`signoff/pending` of that commit (the capacitance row is removed at `HEAD`, below);
`record` wrote `runs/signoff.csv` from this run. The run reproduced
run e1 (`runs/eco_e1.rst`) stage by stage: its `5_3_fillcell.odb` is byte for byte
release 1.0's, its ECO stage gave the same counts, and its sign-off figures are e1's
(`runs/signoff_0a5633a.txt`, `runs/trunk_0a5633a.txt`). The table gives this run's
figures, with release 1.0's (clean run of `a30a0b5`, `runs/release_1_0.rst`) in
brackets where they differ.

The commits after `0a5633a` change the ECO stage and were run on their own, not in a
clean run (`runs/eco_e3.rst`): `f8d4167` and `0b6b82d` take the buffers off the SRAM read
nets, whose registers stand beside their pins, and hold those nets against the stage's
repairs. On release 1.0's routed block (run e3, ECO stage only, 2 threads) that left no
buffer on any `dout0` net (e1: 233 on 30 nets, 22 on the worst read path), and the
stage's own extraction with sign-off's rules found no SRAM pin over its capacitance
limit, 339 slew and capacitance lines against e1's 446, and setup at ss -1.955 ns
against -2.056 ns. e3 then went through the clock ECO of `ae43a15`, the final stage,
the views and `make -o final signoff VARIANT=e3` (its own chain at 2, 11 and 13 threads,
not a clean run): `SIGNOFF FAIL coua_hsa (not signed off): 29 passed; failed:
electrical; open: slack`, where `electrical` failed only because nothing was left under
the capacitance row of `signoff/pending` (capacitance 0 pins at every corner; the row is
removed at `HEAD`), setup at ss -1.838 ns (1,381 endpoints, TNS -729.4 ns), tt +3.105 ns
and ff +3.672 ns, slew 327, 2 and 0 pins, DRC, LVS and routing clean, and a trunk report
missing 3 of 40 at ss (buffer branch 4.165 ns, clk_dsp skew 0.785 ns, matching 0.308 ns;
`runs/signoff_e3.txt`, `runs/trunk_e3.txt`). The clock ECO rule of `f8d4167` for late
leaf groups was tried in run e1c and taken back by `ae43a15`, because it broke the
shadow, main and predictor matching (0.458 ns against 0.3). No clean run of these
commits has been made; the next one is the closing run for them.

RTL freeze was declared at `1af6107`; the change set after it (registered host ports
`f9f3be9`, duplicate registers kept `3511a78`, the detector's frequency estimate
`db2beec`) is described in `runs/closure_c.rst`. The floorplan holds the outline of RTL
freeze as fixed numbers: core 3,196.08 x 2,121.60 um (1.506:1, 45.2 %), die 3,236.56 x
2,159.68 um (6.99 mm2). COUA-HSA is one level, so its flat timing is its own timing.

| Target (specification) | Limit | Release 1.1, clean run of `0a5633a` (release 1.0) | Source | State |
| --- | --- | --- | --- | --- |
| Throughput, `bench_cycles_per_symbol` | at most 4.0 | 4.0 | sign-off `bench` | met |
| Carrier loop latency | at most 13 cycles | 12 | `tests/unit/run_carrier_loop_latency.sh` in the target | met |
| Sample to FIFO input | at most 8,230 cycles | 8,221 at the pins | sign-off `bench` | met |
| Testbench runs | all pass | 16 of 16 sign-off items; gate simulation 24 of 24 on the synthesized and routed netlists | sign-off `bench`, `gatesim` | met |
| Coverage | 90 % of lines and branches | 98.33 % and 97.99 % (98.09 %, 97.79 %) | sign-off `coverage`; in CI | met |
| Mutants | 85 % of 30, 70 % of 20 in control | 30 of 30, 18 of 20 (survivors `buffer_hold[0]` and `save_started`) | sign-off `mutants`; in CI | met |
| Cells (sign-off `size`) | at most 225,000, buffers and ties aside | 111,393 logic cells (116,203 in all, 10,000 registers) | sign-off `size` | met |
| Outline | 1.5:1 at 45 %, die at most 6.99 mm2 | core 3,196.08 x 2,121.60 um at 45.24 %, die 6,989,934 um2 | `scripts/check_floorplan.tcl`, sign-off `goals` | met |
| Setup, func | WNS 0 at every corner | ss -2.036 ns (TNS -735.4 ns, 1,341 of 22,305 endpoints), tt +1.337 ns, ff +2.794 ns (ss -1.910 ns, TNS -798.3 ns; tt +3.094, ff +3.666 ns) | sign-off `slack` | open |
| Setup, shift | WNS 0 at every corner | ss +16.732 ns, tt +20.087 ns, ff +21.544 ns (`scan_en` timed; +19.940, +22.121, +22.991 ns) | sign-off `slack` | met |
| Hold, func and shift | WNS 0 at every corner | ss +0.389 ns, tt +0.210 ns, ff +0.110 ns (+0.189, +0.112, +0.076 ns) | sign-off `slack` | met |
| Slew | 0.5 ns (SDC) | 430 pins over at ss (worst 0.784 ns), 1 at tt, none at ff (844 at ss, worst 2.533 ns; 60 at tt, 24 at ff) | sign-off `electrical` | open |
| Capacitance | Liberty limits | 2 SRAM `dout0` pins over at ss (worst 35.34 fF of 27.56), 1 at tt, 1 at ff (4 at ss, worst 507.8 fF of 353.4; 1 at tt) | sign-off `electrical` | open |
| Clocks (sign-off) | port-register spread 0.5 ns, clock-pin slew 150 ps at tt | all 16 items pass (port spread 0.256 ns at ss, clock-pin slew 133.5 ps at tt; 0.190 ns, 140.2 ps) | sign-off `clocks` | met |
| Insertion delay at ss | 3.2 to 3.8 ns | 3.387 to 3.942 ns: last leaves of main 3.817 ns, predictor 3.853 ns, buffer branch 3.942 ns; SRAM clock pins 3.645 to 3.724 ns (3.466 to 4.156 ns, SRAM banks 0 to 3 at 3.897 to 3.911 ns) | `scripts/trunk_report.tcl` in `make views` | open |
| Skew at ss | 0.6 ns on clk_dsp | 0.555 ns (0.689 ns) | same | met |
| Shadow, main, predictor matching | 0.3 ns at ss, 0.15 ns at ff | 0.280 and 0.116 ns (0.283, 0.104 ns) | same | met |
| Gate-output latency | 0.8 to 1.3 ns | 0.962 to 1.007 ns at ss | same | met |
| Gated share of clk_dsp flops | at least 70 % | 82.6 % | same | met |
| Scan shift through every chain | all chains | 8 chains of up to 1,403 flops shifted without a broken or swapped bit | `scripts/scan_shift_sim.sh` on `6_final.v` | met |
| RTL proof | final netlist matches the RTL | every register next state and SRAM input proved; 1,126 of 30,206 compare points rest on 20,000 random cycles | sign-off `rtl` | met |
| Static IR drop | 3 % per rail | 0.025 % on VDD, 0.017 % on VSS (estimate: SRAM power from Liberty) | sign-off `ir` | met |
| Power | reported | 118.0 mW at tt on the workload (117.4 mW; estimates) | sign-off `power` | reported |
| DRC, LVS, routing, antennas | clean | 0 DRC markers (236 KLayout rules), LVS clean (704,682 instances), 0 router violations, 0 of 131,993 nets open, 0 shorts, antennas clean | sign-off `drc`, `lvs`, `routing`, `antenna` | met |
| Port model | within 75 ps of the block | 0.071, 0.036 and 0.021 ns at ss, tt and ff | `scripts/port_timing_check.tcl` | met |
| Project-script faults | each script fails on its planted fault | 6 of 6 | sign-off `faults` | met |

The SRAMs have typical timing views only, so paths through them, their power and the
IR drop are estimates. CI (`.ci/run`) passed 6 of 6 steps on a fresh clone of `c546622`
with an empty HOME and `THREADS=8` (621 s of steps), as it did on `6146fea` and `0b6b82d`
at `THREADS=4`. CI does not run the ECO stage or the clock ECO.

## Open items

Each item names its best figure, where that figure was measured, and what was tried.

- Setup at ss_100C_1v60: best -1.831 ns (c2f), -1.832 ns in c2k, -1.910 ns in release
  1.0 (1,405 endpoints, TNS -798.3 ns), -2.036 ns in release 1.1 (a predictor path;
  1,341 endpoints, TNS -735.4 ns). Of c2k's 1,388 failing endpoints 887 are in the
  two equalizers, 690 of them on the LMS update of the coefficients; the worst path is a
  shared FIR product whose 38 logic gates fit the cycle at ss and whose 2.7 ns of
  buffers (a chain of four `rebuffer` cells, four wire repeaters in a row) do not
  (`runs/release_1_0.rst`). Release 1.1's second worst path is the SRAM read path
  `g_bank[6]` `dout0[23]` to `macro_read_data[6][23]` (-2.018 ns at ss, and the worst at
  tt, +1.337 ns): 22 buffers stand on a net whose register is 10.8 um from its pin, 18 of
  them from the ECO stage's repair rounds (`runs/eco_e3.rst`). Tried: the placement
  repair hook (placed -1.079 ns on c2 against the placement target of -0.63 ns),
  timing-driven global placement twice on c2's netlist (c3td diverged, c3tv -2.553 ns
  placed; `runs/closure_d.rst`), repair on extracted wires in the ECO stage (-2.071 to
  -1.831 ns on c2f), removing the rebuffer chains (a probe: no change by placement
  estimates), and holding the SRAM read nets direct in the ECO stage (`0b6b82d`, run e3:
  -1.955 ns by the stage's own extraction, no `u_buffer` endpoint failing; not yet through
  the clock ECO or sign-off). Not yet tried: a second pipeline stage in the equalizers'
  products and LMS update, which touches the RTL, the model and the latency tables.
- Slew: best 404 pins over 0.5 ns at ss and 5 at tt (c2k); release 1.1 430 at ss, 1 at
  tt, none at ff (worst 0.784 ns); release 1.0 844 at ss, 60 at tt and 24 at ff. Causes
  read on release 1.0's databases (`runs/eco_e1.rst`): the ECO stage repaired on the
  flow's nominal extraction where sign-off uses the kit's maximum rules at ss, its whole
  route then detoured nets around the congested band between the shadow and main strips
  (the takeover bus `shadow_windback[374]` from 65 to 470 fF of wire, 2.533 ns at ss),
  and the route stage's diodes stayed loads of their nets; `9098692` changed all three.
  Of release 1.1's 430 pins, 247 are on nets driven by repair buffers and wire repeaters
  and 207 lie in `u_predictor`, which sits free in that congested strip; the median miss
  is 0.02 ns (`runs/eco_e3.rst`). Tried: repair in the route stage and twice in the ECO
  stage, a slew round on the routed block with an incremental route
  (`flow/hooks/slew_eco.tcl`, stopped at 1,247 router violations;
  `runs/release_1_0.rst`), the ECO stage of `9098692` (e1, as release 1.1), 20 %
  margins in its first repair (e2: 344 lines by the stage's count against 446, three
  times the changed cells and setup TNS -856 ns against -708 ns, so the flow keeps
  10 %), and the SRAM read nets held direct (e3: 339 lines by the stage's count, not yet
  through sign-off).
- Capacitance: none in c2k; release 1.1 two SRAM `dout0` pins at ss, one at tt and one at
  ff (worst `g_bank[5]` `dout0[28]`, 35.34 fF of 27.56 fF); release 1.0 4 pins at ss and 1
  at tt. Cause: the ECO stage's repair rounds buffered SRAM read nets whose register
  stands beside the pin, and the first buffer loaded the pin (`runs/eco_e3.rst`). The ECO
  stage of `0b6b82d` holds those nets direct, and sign-off on run e3 (that flow, not a
  clean run) finds no pin over its limit at any corner, so the pending row is removed at
  `HEAD`; a clean run of `HEAD` has still to confirm it.
- Clock tree: the trunk report passed at every corner on c2k, after three clock ECO
  rounds on c2f's incrementally routed ECO database. Release 1.1 misses 3 of 40 checks
  at ss (release 1.0: 9): main's last leaf 3.817 ns, predictor's 3.853 ns and the buffer
  branch's 3.942 ns; the SRAM pins (3.645 to 3.724 ns), the clk_dsp skew (0.555 ns) and
  the matching (0.280 ns) pass, and tt and ff pass (`runs/trunk_0a5633a.txt`). Main's
  and predictor's latest groups sit under a one-load clkbuf_16 leaf stage of about 0.3 ns
  that the tree hook added on placement estimates; the buffer branch's latest groups have none, and their
  lateness comes from its upper stages (0.774 ns for `clkbuf_3_4_0_clk_buffer_tree`),
  whose nets are long (`runs/eco_e1.rst`, `runs/eco_e3.rst`). Tried: the clock ECO's
  leaf trim, SRAM section trim and one-load stage move (`6ff6ae0`, e1 and release 1.1),
  and taking a stage out of every group past the window (e1c: main passes, predictor
  misses by 2 ps, but the matching goes to 0.458 ns against 0.3; taken back by
  `ae43a15`). The leaf steps (0.25 to 0.55 ns a stage) are coarse against the 0.3 ns
  matching band; the buffer branch needs faster upper stages, which no round changes.
  On run e3's route the gated branches came inside the window but the buffer branch's
  last leaf reached 4.165 ns, which also broke the clk_dsp skew (0.785 ns), and the
  matching was 0.308 ns (`runs/trunk_e3.txt`).
- The detector still decides falsely in about 1 of 100 start-ups of 64- or 256-QAM in
  a sweep of 900 captures without a jump (11 of 900, from 123 before `db2beec`), and it
  finds `reset_pending`'s 20.5-degree swap 256 samples late, past the 192-sample guard;
  that run cannot show it, because its reset comes first (`doc/verification.rst`).
- Mutant survivors in control logic: `u_control.buffer_hold[0]` stuck at 0 changes
  only idle clock edges of the buffer region, which no port shows, and
  `u_control.save_started` stuck at 0 in `at_save` is equivalent
  (`doc/verification.rst`).

## Releases

Release 1.1 is commit `0a5633a`, tagged `v1.1`. Its ECO stage extracts with sign-off's
rules at each corner, takes out the route stage's antenna diodes before its whole route
and repairs on the new global routes (`9098692`), and its clock ECO trims the SRAM
branch's delay section and moves a one-load stage (`6ff6ae0`); the stages before the ECO
stage are release 1.0's. It is **not signed off**: its clean run (status above) gives
SIGNOFF OPEN with setup at ss, slew and capacitance open, and its trunk report misses
three last leaves at ss. Against release 1.0 it has half the slew misses (430 against 844
at ss, 1 against 60 at tt, none against 24 at ff), no capacitance miss off the SRAM
pins, 3 trunk-report misses against 9, and setup at ss 0.126 ns worse (-2.036 against
-1.910 ns, TNS -735.4 against -798.3 ns). It contains the RTL, the reference model and
bench, the flow (`make signoff` from a clean checkout, 4 h 49 min in all at 13 threads
on this machine, sign-off run and project checks included), and the hand-off views that
`make views` writes from its routed database: GDS, LEF abstract, Liberty at ss, tt and ff
(each corner written in an OpenROAD session of its own) with the clock latency beside
each, netlist, SPEF at each corner, the SDC of both modes and the trunk report, with
`doc/integration.rst`. The README and records of its run came in later commits, which
change no build input of `0a5633a`; the ECO-stage changes after it (`f8d4167`,
`0b6b82d`) are not in the release.

Release 1.0 is commit `a30a0b5`, tagged `v1.0`, with the same contents and the ECO stage
and clock ECO before `9098692`; its clean run (4 h 17 min to the views, then the
sign-off run) gave SIGNOFF FAIL on electrical with setup open, and its figures are in
the table's brackets and in `runs/release_1_0.rst`. Run c2k's routed database is better
on slew and on the clock tree and equal on setup, but was built by hand from an older
ECO stage and is not reproducible from one commit, so it is in neither release.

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
| `make signoff` | the flow through clock tree, routing, the ECO stage (`make eco`: slew, setup and hold repair on the routed database, a whole new route, then three clock ECO rounds) and GDS, the hand-off views (`make views`: GDS, LEF, Liberty at three corners with the clock latency beside them, netlist, SPEF, SDC, trunk report, port-model check), then the whole `signoff` run in both modes with the project's own checks beside it; `VARIANT=NAME` picks a flow variant and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. From a clean checkout of `0a5633a` at `THREADS=13` the whole target took 4 h 49 min (every stage to the views 4 h 12 min, its ECO stage 41 min, the sign-off run 37 min); the sign-off run needs about 25 GB of memory, so run only one at a time |
| `python3 tests/cases/generate.py` | regenerates the test cases from the reference model |

The specification is `doc/spec.rst`, the ports and registers `doc/interface.rst`, the
review table `doc/design_review.rst`, and the integration notes `doc/integration.rst`.
Run records are in `runs/`.
