# COUA-HSA

COUA-HSA is the hot-standby switch aligner of a microwave backhaul modem. It keeps a QAM
demodulator locked while the far end swaps between its two transmitters. Every sample
goes into a 4,096-sample lookahead buffer of eight SRAMs. A shadow path acquires the
incoming transmitter on the live samples, starting from a predicted state, and the main
path, 4,096 samples behind, takes over the shadow path's wound-back state in one cycle
at the marked switch sample. The block is one flat sky130hd level, `coua_hsa`, on an
80 MHz `clk_dsp` with an asynchronous 100 MHz `clk_fec` for the FEC decoder port.

![Routed block of the run of 6b12823, units coloured](runs/run_6b12823.png)

The routed block of the run of `6b12823`, the layout of the mended RTL (drawn by
`scripts/layout_image.tcl` from its `6_final.odb`): `u_input` green, `u_shadow` yellow,
`u_main` cyan, `u_predictor` magenta, `u_host` red (under its pins in the north middle
channel), `u_control` blue, `u_output` dark green, the SRAM rows at the north and south
edges, fill cells grey. Release 1.3's block is `runs/run_169698f.png`.

## Status

The design is **not signed off**. The RTL changed after release 1.3. Since `e75ec2d` a
load of the timing phase counts the interpolants that the change passes over, so a
takeover neither drops nor repeats a symbol, and an initialization starts the main path
from the record's own state at its first sample. Since `09dbdb7` an initialization made
with `enable` low waits until the samples accepted before the disable have been
written, so that the record is predicted to the main path's real first sample
(`doc/units/control.rst`, `doc/units/front_end.rst`). The bench passes 19 of 19 runs on
`4ce04c1`, among them `takeover_slip`, `init_frequency`, `init_phase`, `init_quadrant` and
`init_disable`, each of which fails on the RTL before its mend, and `init_late`, an
initialization after 3,600 written samples whose record stamp (528) shows the main path's
first sample; it fails on an RTL copy with `INIT_LEAD` = 1,023, which every other run
passes (`doc/verification.rst`). CI passed 7 of 7 steps, the switch control unit bench
among them, on a fresh clone of `4ce04c1` with an empty HOME at `THREADS=14` (720 s of
steps), 6 of 6 on `5722da7` (857 s of steps) and `6e37923` (733 s of steps), and on `f10a5ef` and `927888b` at `THREADS=3` beside
the layout run (1,404 and 1,264 s).
Each gave bench 16 of 16 items, coverage above 97.9 % of lines and branches, and
mutants 30 of 30 and 90 % in control. The control survivor was `u_control.save_started`
stuck at 0 in `at_save` on `4ce04c1`, `5722da7`, `6e37923` and `927888b`, where the sign-off command proved
`u_predictor.head_at_word` equivalent, and `head_at_word` stuck at 1 in the load of
`timing_product` on `f10a5ef`. `doc/verification.rst` argues both equivalent.

The mended RTL has been laid out in the run of `6b12823` (`runs/clean_6b12823.rst`).
Its stages up to the clock tree are run v260rd's, whose inputs are this commit's, so it
is not a run from an empty `build/`. Against the first layout of this RTL, the run of
`7f86f95` (`runs/clean_7f86f95.rst`), three things changed:

- The global route reserves half of met1 instead of 0.65 (`6b12823`). With 0.65, met1
  and met3 offered about 16 tracks a gcell row in the middle of the main region against
  a demand of 20 to 22, and the router detoured the main path's nets by millimetres.
  With 0.5 the route after the clock tree had no overflow and read -2.413 ns where
  -5.865 ns had been read before (`runs/route_v260rd.rst`). The stage took 52 minutes
  instead of 1 h 43 min, and the detailed route ended clean in nine iterations.
- Clock nets stay on the database's met3 and met4 at global routing and in the ECO
  stage's whole route (`a952d5a`), so the main leaves stood at 3.447 to 3.771 ns before
  the clock ECO instead of 3.991 to 5.087 ns.
- The clock ECO routes each round in an OpenROAD session of its own, and starts a new
  session after a pin without an access point (`f10a5ef`). The first round stopped once
  on `DRT-1231` and routed clean in its second session, and all three rounds ran. A
  retry inside the stopped session had left 516 router violations.

The make that ran had read the Makefile of `6b12823`. The clone's checkout was moved to
`f10a5ef` during the detailed route, so the clock ECO ran that commit's hooks. The first
sign-off run failed `slack` and `clocks` only because the pending rows for hold and the
clk_dsp port spread had nothing left to cover. `0405732` took those rows out, and the
sign-off command ran again on the same databases with `--record`:

    SIGNOFF OPEN coua_hsa (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, record

The views are those of `11168e6`, which writes each corner's Liberty model from an SDC
with the driving cell replaced by the input transitions that it gives at each pin; the
make of `6b12823` had written them with an ideal edge at each pin, and its model put
every `clk_fec` output 0.070 to 0.076 ns early at ss (`scan_out[7]` 0.076 ns, over the
check's 0.075 ns). A clone of `11168e6` with `build/` linked to this run's ran
`make -o final signoff THREADS=12` (views written again, then the sign-off command and
the project checks, 21:29 to 22:39 UTC on 2026-12-27):

    SIGNOFF OPEN coua_hsa (not signed off): 29 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels

with the same figures as the run on `0405732`, and `record` passing against
`runs/signoff.csv`. The target failed on one project check, the trunk report, which
misses 4 of 40 checks at ss (the shadow, buffer and predictor branches' last leaves at
3.877, 3.825 and 3.807 ns against 3.8 ns, and the matching at 0.305 ns against 0.3 ns)
and passes at tt and ff. The port model passed at every corner, with a largest
difference of 0.034 ns at ss (`scan_in[7]`). The scan shift simulation, four-state
reset, floorplan check and carrier loop latency passed (`runs/signoff_6b12823.txt`,
`runs/signoff_6b12823_11168e6.txt`, `runs/port_timing_6b12823.txt`,
`runs/trunk_6b12823.txt`, `runs/run_6b12823.png`; `record` wrote `runs/signoff.csv`
from the second sign-off run). Against release 1.3
this layout is better in setup at ss (-1.530 ns against -1.840 ns) and in slew (286
pins over at ss against 321). It meets hold at every corner, and its clk_dsp
port-register spread is 0.077 ns at ss. It is worse in the trunk report (4 misses
against 3). The table gives this run's figures, with release
1.3's in brackets. Release 1.3 stays the released layout. Its RTL is the one before
`e75ec2d`.

Release 1.3 is commit `169698f` (tag `v1.3`). A fresh
clone of it ran `make signoff THREADS=13 SIGNOFF_ARGS=--record` once, with an empty
`build/`, from 06:35:56 to 11:23:37 UTC on 2026-12-26 (4 h 48 min: every stage to the
routed block in 2 h 21 min, the ECO stage 38 min, three clock ECO rounds 45 min, the
views done at 10:38, then 45 min for the sign-off run and the project checks; probes and
CI at 1 to 2 threads, and for its first 8 minutes a clock ECO test at 13 threads, ran
beside it). Its sign-off run gave

    SIGNOFF OPEN coua_hsa (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, record

and the target failed on one project check, the trunk report, which misses 3 of 40
checks at ss (the buffer branch's last leaf at 4.032 ns against 3.8, the clk_dsp skew
0.653 ns against 0.6, and the shadow, main and predictor matching 0.315 ns against 0.3)
and passes at tt and ff. The scan shift simulation, four-state reset, port model,
floorplan check and carrier loop latency passed. `slack` is open on setup at ss,
`electrical` on slew and the trunk report on its three misses, each with its row in
`signoff/pending` (the trunk report's under the key `trunk_report`). `record` wrote
`runs/signoff.csv` from this run (`runs/signoff_169698f.txt`, `runs/trunk_169698f.txt`).
The table gives this run's figures, with release 1.2's (clean run of `0b2b2f2`) in
brackets where they differ.

Against release 1.2, release 1.3 changes only the clock ECO (`ccd2ac6`,
`runs/clock_e3d.rst`): its splits and moves had left antenna diodes on clock nets far
from the loads they once served, and two of them were release 1.2's slew misses at tt;
each round now takes such diodes off before its incremental route and closes the gaps in
the diode names, which had crashed the antenna repair. Every stage before the clock ECO
repeated release 1.2's databases (the ECO stage's repaired database is identical byte
for byte), and the run gave the figures that `ccd2ac6`'s clock ECO had given on release
1.2's ECO database (`runs/signoff_ccd2ac6.txt`).

Two further attempts on the clock tree, made beside the clean run, are recorded and are
not in the flow: moving tree stages that stand off the way to their loads (run e3f, two
variants: the buffer branch's last leaf 4.093 and 4.177 ns against 4.032, because the
moved wire lengthened the drivers' nets and delayed the siblings;
`runs/clock_e3f.rst`), and a met3 to met4 clock layer range for the upper tree nets,
whose wire lies 21 % on met1 (runs e3g and e3h: the router of this machine kept the
same guides with the range as without it, in an incremental and in a whole global
route; `runs/clock_e3g.rst`). Up to `7ae21a0` the commits after `169698f` changed only
run records, probes, the README, `doc/` and `signoff/pending`; `e75ec2d` and `09dbdb7`
changed the RTL, `c536a1b` and `146b769` the clock tree and regions hooks, `e24801b` the
strip, `dfad7e2` the global route's layer adjustments, `8776913` the strip's height and
the global placement's mode, `7f86f95` the global route's clock layers and iterations
and the route repair's rule on congested gcells, `a952d5a` the clock layers back, the
stage's congestion rule and the clock ECO's retry, `6b12823` the met1 adjustment,
`927888b` the Makefile's clock ECO recipe (a round that stops hands on the last clean
round's database and no longer stops the build), `f10a5ef` the clock ECO's route
sessions, and `11168e6` the Liberty models' input transitions. `flow/hooks/slew_eco.tcl` is in neither the build nor
CI; it was tried in its form of `25e18dc` on run c2m's routed database
(`runs/release_1_0.rst`), and its one change since, `50c7595`, has not been run. The scripts in
`scripts/probes` ran on the databases that their run records name (release 1.2's and
1.3's, from `169698f` and before, and `e75ec2d`'s floorplan for the predictor region) and
are in neither the build nor CI.

RTL freeze was declared at `1af6107`; the change set after it (registered host ports
`f9f3be9`, duplicate registers kept `3511a78`, the detector's frequency estimate
`db2beec`) is described in `runs/closure_c.rst`. The floorplan holds the outline of RTL
freeze as fixed numbers: core 3,196.08 x 2,121.60 um (1.506:1, 45.2 %), die 3,236.56 x
2,159.68 um (6.99 mm2). COUA-HSA is one level, so its flat timing is its own timing.

| Target (specification) | Limit | Run of `6b12823` (release 1.3, clean run of `169698f`) | Source | State |
| --- | --- | --- | --- | --- |
| Throughput, `bench_cycles_per_symbol` | at most 4.0 | 4.0 | sign-off `bench` | met |
| Carrier loop latency | at most 13 cycles | 12 | `tests/unit/run_carrier_loop_latency.sh` in the target | met |
| Sample to FIFO input | at most 8,230 cycles | 8,221 at the pins (the bench's `workload` figure in `doc/verification.rst`; not read again from this run) | sign-off `bench` | met |
| Testbench runs | all pass | 16 of 16 sign-off items; gate simulation 24 of 24 on the synthesized and routed netlists; 18 of 18 bench runs (`tests/run_bench.sh`; 19 of 19 with `init_late` on `4ce04c1`) | sign-off `bench`, `gatesim` | met |
| Coverage | 90 % of lines and branches | 98.37 % and 98.13 % (98.33 % and 97.99 %); 98.46 % and 98.23 % on `4ce04c1` with `init_late` | sign-off `coverage`; in CI | met |
| Mutants | 85 % of 30, 70 % of 20 in control | 30 of 30, 19 of 20 (survivor `u_control.save_started`, argued equivalent; `u_predictor.head_at_word` proved equivalent; release 1.3 18 of 20) | sign-off `mutants`; in CI | met |
| Cells (sign-off `size`) | at most 225,000, buffers and ties aside | 1.1403e+05 logic cells as reported (111,393) | sign-off `size` | met |
| Outline | 1.5:1 at 45 %, die at most 6.99 mm2 | core 3,196.08 x 2,121.60 um at 45.24 %, die 6,989,934 um2 | `scripts/check_floorplan.tcl`, sign-off `goals` | met |
| Setup, func | WNS 0 at every corner | ss -1.530 ns (TNS -781.1 ns, 1,474 of 22,365 endpoints, `u_buffer.buffered_valid` to `u_control/save_equal`), tt +3.162 ns, ff +3.716 ns (ss -1.840 ns, TNS -725.2 ns; tt +3.106 ns, ff +3.672 ns) | sign-off `slack` | open |
| Setup, shift | WNS 0 at every corner | ss +19.852 ns, tt +22.066 ns, ff +22.973 ns (+19.838, +22.037, +22.959 ns) | sign-off `slack` | met |
| Hold, func and shift | WNS 0 at every corner | ss +0.295 ns, tt +0.168 ns, ff +0.087 ns (+0.348, +0.184, +0.107 ns) | sign-off `slack` | met |
| Slew | 0.5 ns (SDC) | 286 pins over at ss, none at tt or ff (worst `clkbuf_0_clk_ungated_output_tree/A` 0.676 ns) (321 at ss, none at tt or ff, worst 0.804 ns) | sign-off `electrical` | open |
| Capacitance | Liberty limits | none over at any corner | sign-off `electrical` | met |
| Clocks (sign-off) | port-register spread 0.5 ns, clock-pin slew 150 ps at tt | clk_dsp spread 0.077 ns at ss, clock-pin slew 121.4 ps at tt, 16 of 16 items pass (0.190 ns, 130.5 ps) | sign-off `clocks` | met |
| Insertion delay at ss | 3.2 to 3.8 ns | 3.544 to 3.877 ns: shadow's last leaf 3.877 ns, buffer's 3.825 ns, predictor's 3.807 ns; SRAM clock pins 3.585 to 3.701 ns (3.379 to 4.032 ns) | `scripts/trunk_report.tcl` in `make views` | open |
| Skew at ss | 0.6 ns on clk_dsp | 0.333 ns (0.653 ns) | same | met |
| Shadow, main, predictor matching | 0.3 ns at ss, 0.15 ns at ff | 0.305 and 0.137 ns (0.315, 0.130 ns) | same | open |
| Gate-output latency | 0.8 to 1.3 ns | 0.927 to 0.981 ns at ss (0.940 to 0.984 ns) | same | met |
| Gated share of clk_dsp flops | at least 70 % | 82.3 % (82.6 %) | same | met |
| Scan shift through every chain | all chains | 8 chains of up to 1,407 flops shifted without a broken or swapped bit | `scripts/scan_shift_sim.sh` on `6_final.v` | met |
| RTL proof | final netlist matches the RTL | every output, register clock and reset and SRAM input proved; 8,813 of 9,939 register next states proved, the rest rest on 64 random runs of 20,000 cycles with no difference | sign-off `rtl` | met |
| Static IR drop | 3 % per rail | 0.025 % on VDD, 0.017 % on VSS (estimate: SRAM power from Liberty) (0.025 %, 0.017 %) | sign-off `ir` | met |
| Power | reported | 120.7 mW at tt on the workload (117.7 mW; estimates) | sign-off `power` | reported |
| DRC, LVS, routing, antennas | clean | DRC 3 of 3 items, LVS clean (710,410 instances), 0 router violations, 0 shorts, antennas clean | sign-off `drc`, `lvs`, `routing`, `antenna` | met |
| Port model | within 75 ps of the block | 0.034, 0.022 and 0.016 ns at ss, tt and ff (`scan_in[7]`; views of `11168e6`) (0.071, 0.036, 0.021 ns) | `scripts/port_timing_check.tcl` | met |
| Project-script faults | each script fails on its planted fault | 6 of 6 | sign-off `faults` | met |

The SRAMs have typical timing views only, so paths through them, their power and the
IR drop are estimates. CI (`.ci/run`) results are given under Status. CI does not run the ECO stage or the clock ECO.

## Open items

Each item names its best figure, where that figure was measured, and what was tried.

- Layout of the mended RTL (`e75ec2d` and `09dbdb7`): the run of `6b12823`
  (`runs/clean_6b12823.rst`) is its layout of record, not released. Its stages up to the
  clock tree come from run v260rd, whose inputs are this commit's, and no run of this RTL
  from an empty `build/` has been made: at this run's stage times and the placement
  stages' earlier times at 12 threads, such a run takes about six and a half hours. The first sign-off run of that layout failed `slack` and `clocks`
  only on two stale pending rows, which `0405732` took out.
- Setup at ss_100C_1v60: the run of `6b12823` -1.530 ns (1,474 endpoints, TNS -781.1
  ns), the best so far, from `u_buffer.buffered_valid` into the switch control's
  `save_equal`; after its ECO stage the two equalizers held 998 of the 1,436 failing
  endpoints. The run of `7f86f95` read -3.419 ns, with the main path's nets detoured at
  global routing. Release 1.3 -1.840 ns (a predictor path,
  1,377 endpoints, TNS -725.2 ns; release 1.2 -1.838 ns, 1,381 endpoints), with no SRAM
  read path among the worst paths, where release 1.1 had the read path `g_bank[6]`
  `dout0[23]` at -2.018 ns behind 22 buffers (`runs/eco_e3.rst`). Of c2k's 1,388 failing
  endpoints 887 are in the two equalizers, 690 of them on the LMS update of the
  coefficients; the worst equalizer path is a shared FIR product whose 38 logic gates fit
  the cycle at ss and whose 2.7 ns of buffers (a chain of four `rebuffer` cells, four
  wire repeaters in a row) do not (`runs/release_1_0.rst`). The predictor, the worst path
  of releases 1.1 to 1.3, is placed in a thin strip between the shadow and main regions
  (magenta in the picture), the block's most congested band. Tried: the placement repair
  hook (placed -1.079 ns on c2 against the placement target of -0.63 ns), timing-driven
  global placement twice on c2's netlist (c3td diverged, c3tv -2.553 ns placed;
  `runs/closure_d.rst`), repair on extracted wires in the ECO stage (-2.071 to -1.831 ns
  on c2f), removing the rebuffer chains (a probe: no change by placement estimates), and
  holding the SRAM read nets direct in the ECO stage (`0b6b82d`; release 1.2: -2.036 to
  -1.838 ns), and a compact placement region for the predictor across the strip (pr1 to
  pr3 on `e75ec2d`'s floorplan: the placer diverged or overflowed at 450 x 375 and 700 x
  455 um, and at 1,000 x 528 um the legalizer left 185 repair buffers unplaced;
  `runs/predictor_region.rst`). Not yet tried: a second pipeline stage in the equalizers'
  products and LMS update, which touches the RTL, the model and the latency tables.
- Slew: the run of `6b12823` 286 pins over 0.5 ns at ss and none at tt or ff, worst
  `clkbuf_0_clk_ungated_output_tree/A` at 0.676 ns. Release 1.3 321 pins over 0.5 ns at ss (196 in `u_predictor`, worst 0.804 ns) and
  none at tt or ff (release 1.2: 327, 2 and none; release 1.1: 430, 1 and none; release
  1.0: 844, 60 and 24, worst 2.533 ns). Causes read on the releases' databases
  (`runs/eco_e1.rst`, `runs/eco_e3.rst`): most misses are on nets driven by repair
  buffers and wire repeaters, and most lie in `u_predictor`, in the congested band; the
  median miss is 0.02 ns. Release 1.2's two misses at tt were antenna diodes that the
  clock ECO had left on a clock net far from its load; release 1.3 takes such diodes off
  (`ccd2ac6`). Tried: repair in the route stage and twice in the ECO stage, a slew round
  on the routed block with an incremental route (`flow/hooks/slew_eco.tcl`, stopped at
  1,247 router violations; `runs/release_1_0.rst`), sign-off's extraction with repair on
  the new global routes (`9098692`, release 1.1), 20 % margins in the first repair (e2:
  344 lines by the stage's count against 446, three times the changed cells and setup
  TNS -856 ns against -708 ns, so the flow keeps 10 %), and the SRAM read nets held
  direct (release 1.2).
- Clock tree: the run of `6b12823`, after three clock ECO rounds, misses 4 of 40
  trunk-report checks at ss: the shadow, buffer and predictor branches' last leaves at
  3.877, 3.825 and 3.807 ns against 3.8 ns, and the shadow, main and predictor matching
  at 0.305 ns against 0.3 ns (`runs/trunk_6b12823.txt`). Skew (0.333 ns) and the SRAM
  clock pins (3.585 to 3.701 ns) pass, and tt and ff pass. The trunk report passed at every corner on c2k, after three clock ECO
  rounds on c2f's incrementally routed ECO database. Release 1.3 misses 3 of 40 checks
  at ss: the buffer branch's last leaf (4.032 ns against 3.8), and with it the clk_dsp
  skew (0.653 ns against 0.6), and the shadow, main and predictor matching (0.315 ns
  against 0.3: main's last leaf 3.775 ns, shadow's first 3.460 ns); the SRAM clock pins
  (3.657 to 3.751 ns) and every other branch pass, and tt and ff pass
  (`runs/trunk_169698f.txt`; release 1.2: 4.165 ns, 0.785 ns and 0.308 ns). Causes
  (`runs/clock_e3d.rst`, `runs/clock_e3f.rst`, `runs/clock_e3g.rst`): the branch's head
  net, routed 1,987 um for 713 um of span around the congested band since the route
  stage (0.15 to 0.24 ns of wire at a 0.63 ns slew); a stage of the tree builder,
  `clkbuf_2_2_0_clk_buffer_tree`, 1,350 um from one of its loads; upper tree nets with
  21 % of their wire on met1 (18.8 of 88.0 mm); and leaf steps of 0.25 to 0.55 ns a
  stage, coarse against the 0.3 ns matching band (on release 1.2's database after `ccd2ac6`'s clock ECO, the
  matching's ends are two shadow leaf groups at 3.460 to 3.466 ns and four main groups at
  3.760 to 3.775 ns, each one `clkbuf_16` leaf buffer with 10 to 13 flops within 5 ps;
  `scripts/probes/leaf_groups.tcl`). Tried: the clock ECO's leaf trim, SRAM section trim and one-load
  stage move (`6ff6ae0`, release 1.1), taking a stage out of every group past the window
  (e1c: matching 0.458 ns; taken back by `ae43a15`), the stale diodes taken off
  (`ccd2ac6`, release 1.3), moving stages that stand off the way to their loads (e3f:
  4.093 and 4.177 ns, not taken), and a met3 to met4 clock layer range (e3g, e3h: the
  router took no other layers). Not yet tried: rebuilding a branch's upper levels
  together, and a way to give the upper clock nets upper layers that this router takes.
- The detector still decides falsely in about 1 of 100 start-ups of 64- or 256-QAM in
  a sweep of 900 captures without a jump (11 of 900, from 123 before `db2beec`). Since
  the cases' far ends keep their drawn phases (`e75ec2d`), it decides `workload`'s swap
  four blocks late (index 6,553 for a swap at 6,041, with 158 of the 871 symbols after
  the swap wrong) and `reset_pending`'s 640 samples late, past the 192-sample guard; in
  `start_shift` the swap is found in time but 45 symbols are wrong while the main path
  settles after the takeover. The model without the takeover mend gives the same
  figures, and the runs pass because their checks do not look at decisions
  (`doc/verification.rst`).
- Mutant survivors in control logic, which differ between runs: `u_control.buffer_hold[0]`
  stuck at 0 changes only idle clock edges of the buffer region, which no port shows;
  `u_control.save_started` stuck at 0 in `at_save` (the survivor of CI on `927888b` and
  of the second sign-off run of `6b12823`) and `u_predictor.head_at_word` stuck at 1 in
  the load of `timing_product` (the survivor of CI on `f10a5ef` and of the first
  sign-off run of `6b12823`) are argued equivalent in `doc/verification.rst`. The
  sign-off command proved `head_at_word` equivalent in CI on `927888b` and in the second
  sign-off run of `6b12823`, and has not proved the other two.

## Releases

Release 1.3 is commit `169698f`, tagged `v1.3`. Against release 1.2 its clock ECO takes
stale antenna diodes off the clock nets whose loads a round moves and closes the gaps in
the diode names (`ccd2ac6`); every other stage is release 1.2's. It is **not signed
off**: its clean run (status above) gives SIGNOFF OPEN with setup at ss and slew open,
and its trunk report misses three checks at ss. Against release 1.2 it has no slew miss
at tt (2 before) and 321 at ss against 327, the buffer branch's last leaf at 4.032 ns
against 4.165 and the clk_dsp skew at 0.653 ns against 0.785, the matching at 0.315 ns
against 0.308, and setup at ss 2 ps worse (-1.840 against -1.838 ns, TNS -725.2 against
-729.4 ns). It contains the RTL, the reference model and bench, the flow (`make signoff`
from a clean checkout, 4 h 48 min at 13 threads on this machine beside other work), and the hand-off views
that `make views` writes from its routed database: GDS, LEF abstract, Liberty at ss, tt
and ff (each corner in an OpenROAD session of its own) with the clock latency beside
each, netlist, SPEF at each corner, the SDC of both modes and the trunk report, with
`doc/integration.rst`, whose figures are this release's. The README and records of its
run came in later commits, which change no build input of `169698f`.

Release 1.2 is commit `0b2b2f2`, tagged `v1.2`. Against release 1.1 its ECO stage takes
the buffers off the SRAM read nets, whose registers stand beside their pins, and holds
those nets against its repairs (`f8d4167`, `0b6b82d`); the clock ECO is release 1.1's
(`ae43a15` took back a rule tried after it). It is **not signed off**: its clean run
(status above) gives SIGNOFF OPEN with setup at ss and slew open, and its trunk report
misses three checks at ss. Against release 1.1 it closes capacitance (none over at any
corner, against 2, 1 and 1 SRAM pins), has 327 slew misses at ss against 430, setup at
ss 0.198 ns better (-1.838 against -2.036 ns) and at tt 1.768 ns better, and 3 trunk-report
misses at ss as before, but in the buffer branch, the clk_dsp skew and the matching
where release 1.1 missed three last leaves. It contains the RTL, the reference model
and bench, the flow (`make signoff` from a clean checkout, 4 h 27 min at 13 threads on
this machine), and the hand-off views that `make views` writes from its routed
database: GDS, LEF abstract, Liberty at ss, tt and ff (each corner in an OpenROAD
session of its own) with the clock latency beside each, netlist, SPEF at each corner,
the SDC of both modes and the trunk report, with `doc/integration.rst`, whose figures
are this release's. The README and records of its run came in later commits, which
change no build input of `0b2b2f2`; the clock ECO change `ccd2ac6` is not in the
release.

Release 1.1 is commit `0a5633a`, tagged `v1.1`. Its ECO stage extracts with sign-off's
rules at each corner, takes out the route stage's antenna diodes before its whole route
and repairs on the new global routes (`9098692`), and its clock ECO trims the SRAM
branch's delay section and moves a one-load stage (`6ff6ae0`); the stages before the ECO
stage are release 1.0's. It is **not signed off**: its clean run (`runs/signoff_0a5633a.txt`) gives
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
| `make ci` | the test command (`.ci/run` calls it; about 15 minutes): sign-off lock, design, bench, coverage and mutants, the loop-latency test, the switch control unit bench (`tests/unit/run_control.sh`) and the four-state reset test, the flow through global placement, `signoff --early` on it and the floorplan check |
| `tests/run_bench.sh` | the twelve sign-off testbench runs, `start_shift` and the six runs held to the far end's symbols or the record's stamp (`takeover_slip`, `init_frequency`, `init_phase`, `init_quadrant`, `init_disable`, `init_late`) in Verilator |
| `scripts/unit_timing.sh UNIT` | one RTL unit synthesized alone with the block's mapping and timed at ss_100C_1v60 without wires |
| `make place` | synthesis, floorplan, placement and setup repair with ORFS |
| `make signoff` | the flow through clock tree, routing, the ECO stage (`make eco`: slew, setup and hold repair on the routed database, a whole new route, then three clock ECO rounds) and GDS, the hand-off views (`make views`: GDS, LEF, Liberty at three corners with the clock latency beside them, netlist, SPEF, SDC, trunk report, port-model check), then the whole `signoff` run in both modes with the project's own checks beside it; `VARIANT=NAME` picks a flow variant and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. From a clean checkout of `0b2b2f2` at `THREADS=13` the whole target took 4 h 27 min (every stage to the views 3 h 44 min, its ECO stage 34 min, the sign-off run 43 min); the sign-off run needs about 25 GB of memory, so run only one at a time |
| `python3 tests/cases/generate.py` | regenerates the test cases from the reference model |

The specification is `doc/spec.rst`, the ports and registers `doc/interface.rst`, the
review table `doc/design_review.rst`, and the integration notes `doc/integration.rst`.
Run records are in `runs/`.
