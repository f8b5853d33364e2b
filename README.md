# Dunker-ACQ

Dunker-ACQ is a GPS L1 C/A acquisition engine with a fractional-Fourier
search over Doppler rate, for the navigation SoC of a launch-vehicle
receiver. Each 2 ms block of 4-bit samples is correlated with the code
replica at all 2,048 code delays, under a chirp that removes one Doppler
rate hypothesis, in four Doppler bins at once. The design has a top level,
`dunker_acq`, and a lane partition, `acq_lane`, which is hardened once and
placed four times. It targets the ASAP7 kit at 1.1 GHz at the slow corner.

![Top level after the kit-update ECO, sign-off run 15 (run 16 drew the same database)](runs/dunker_acq_eco.png)

The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`, the review of the plan is in
`doc/design_review.rst`, the reference model is described in
`doc/model.rst`, and the integration notes are in `doc/integration.rst`.

## Status: release 1.6

Release 1.6 is commit **9c76e25**. Both levels are **signed off**, on the
frozen kit and, after the kit-update ECO, on the updated kit, by **sign-off
run 16** (`runs/signoff_r16.rst`): a clean `make signoff` at 9c76e25
with an empty build folder, which ran the four sign-offs and all 39
steps, the project's checks included, and passed every one.

```
SIGNOFF PASS acq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS dunker_acq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
SIGNOFF PASS acq_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
SIGNOFF PASS dunker_acq_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
39 passed, 0 failed
```

Run 16 recorded every figure of `runs/signoff.csv` again, and each
equals that of sign-off run 15 (`runs/signoff_r15.rst`, lanes) and run
15b (tops), which release 1.5 (e1dc731) used: the layout repeats
exactly at a fixed thread count, and the commits since 067b447 change
no design, constraint or flow source. Release 1.6 carries the capture
fix of 9c077f7: capture keeps the mode that a running sweep latched at
its start, so a write of `MODE` = 2 during a live sweep no longer stops
the sweep (bench runs `live_mode` and `live_start`), and the repair
stage of a9ef8be, which bars the hold buffers (HB*) from its
`repair_design`. Interface, Section 3, now says that capture drops
whole 16-sample words while it waits for a store.

The RTL was frozen at commit 9452cc9. The changes after it are listed
with their reasons in the specification, Section 8.

The next table gives the targets of the specification against sign-off
run 16 at 9c76e25, whose figures equal those of runs 15 and 15b: the
frozen databases and the ECO databases, each with its `signoff run` and
the project's checks.

| Target | Specification | Frozen | After the kit-update ECO | Source |
|---|---|---|---|---|
| Core clock, slow corner | 909 ps (1.1 GHz) | Lane +6.8 ps; top +33.0 ps | Lane +5.4 ps; top +11.4 ps | `signoff run`, `slack` |
| Hold, fast corner | no negative slack | Lane +5.7 ps; top +5.5 ps | Lane +6.5 ps; top +6.0 ps | `signoff run`, `slack` |
| Throughput | at most 35,000 cycles a block and hypothesis | 30,873 | 30,873 | `bench_hypothesis_cycles` |
| Reference broadcast | equal in all lanes, at most 7 cycles | 6 cycles in every lane | 6 cycles in every lane | RTL assertions in every bench run (specification, Section 4.6) |
| Testbench on RTL and netlists | every run passes | passes at both levels | passes at both levels | sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | passes at both levels | passes at both levels | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels | pass at both levels | sign-off `mutants`; survivors in `runs/mutants.rst` |
| Equivalence | final = synthesized = RTL | proved at both levels | proved at both levels (against the twin netlists) | sign-off `equiv`, `rtl` |
| Frozen logic, pins, outline | unchanged by the ECO | - | passes at both levels | sign-off `frozen` |
| Banned cells | none after the ECO | lane 4,996, top 2,657 | lane 0, top 0 | project `banned` check |
| Macros | none moved by the ECO | - | 0 moved at both levels | `make check-macros-unmoved` |
| Power | reported | Lane 49.44 mW; top 237.43 mW with four lanes | Lane 49.70 mW; top 238.52 mW | sign-off `power` |
| Lane utilization | 54% routed (52 to 56%) | 53.8% | 53.8% | project `shares` check |
| SLVT share | at most 35% of cells | Lane 12.5%, top 13.1% | Lane 3.3%, top 4.4% | project `shares` check |
| Clock insertion | 600 ps; 340 ps to a lane port, 210 ps inside a lane | 445.9 ps; lane ports 239.1 ps; 196.1 ps inside | 447.5 ps; lane ports 241.7 ps; 200.2 ps inside | project `clocks` check |
| Clock skew, flat | 100 ps | 77.2 ps (slow), 70.5 ps (fast) | 77.2 ps (slow), 74.6 ps (fast) | project `clocks` check |
| Static IR drop | 2.5% a rail (0.8% lane, 1.7% top) | Lane 0.554%; top 1.052% VDD, 1.289% VSS; 1.843% summed | Lane 0.562%; top 1.060% VDD, 1.290% VSS; 1.852% summed | sign-off `ir`; project `ir` and `ir-cells` |
| Routing, DRC, LVS | no marker | clean at both levels | clean at both levels | sign-off `routing`, `drc`, `lvs` |
| Slew and capacitance | 0.32 ns and 23.04 fF | 0 pins over at both levels; top worst 0.2721 ns, 16.07 fF | 0 pins over at both levels; top worst 0.3152 ns, 16.98 fF | sign-off `electrical` |
| Scan shift | every chain shifts | 4 of 4 lane, 22 of 22 top chains | 4 of 4 and 22 of 22 | `make scan-shift` |
| Reset | no control output unknown; three cycles after a short pulse | pass | same RTL | `make reset-check`, `make reset-pulse` |
| Flat timing | no negative slack | worst +5.5 ps | worst +5.4 ps | project `flat-timing` check |
| Feed points | the committed lists are the built grid's | match | same grid | `make sources-check` |
| Kit what-if | setup after the ECO's repair and hold with the update, at least 0 ps | lane +2.0 ps, top +11.4 ps repaired (gap lane -59.0 ps, top +11.4 ps) | lane +5.4 ps, top +11.4 ps | project `cap-whatif` check |

## Open items

The items below are open, each with its reason. The sign-off pending
list, `signoff/pending`, is empty.

- **Hold buffers before routing.** The repair stage after routing keeps
  the HB* cells out of `repair_design`, but the clock-tree stage's
  `repair_design` does not. Two HB1xp67 buffers from it remain on top
  nets (`wire8848`, `wire8849`, present from `5_cts` on in sign-off run
  16), within the slew and capacitance limits.
- **What-if against the routed ECO.** The kit what-if judges the ECO
  stage's first repair before routing (lane +2.0 ps), while the routed
  ECO lane needs a second round to keep its 5 ps margin (+0.5 ps after
  the first round, +5.4 ps after the second in sign-off runs 15 and 16). The what-if's figure is an
  estimate of the first round, not of the routed lane.
- **Mutant survivors.** Sign-off's mutant check passes at both levels
  but runs the top-level bench alone, which leaves nine survivors
  (`runs/mutants.rst`). Six of them are now caught by unit tests, three
  of which reach the lane's clock gates and SRAM pins by hierarchical
  reference and so run on the RTL only. `make survivors` shows it by
  applying each one to a copy of the tree (6 of 6 caught at 70158e3). The other three change no captured output, which proofs on
  a miter of each module and its mutant show (`make survivor-proofs`);
  two rest on the three-cycle reset, and one on a model of the
  multipliers that is itself checked only in part.
- **Table words of -32768.** The phasor lookup does not saturate, so a
  table part of -32768 written by software is negated to itself in LOAD,
  in the kernel generator and in the first butterfly of a transform cycle.
  The second butterfly of a cycle applies its extra quarter turn to the
  operand, and that turn is exact (specification, Section 3.2). The
  eighth-wave table holds none.
- **MODE written during a live sweep.** The bench run `live_mode` writes
  `MODE` = 2 during a live sweep's first block and checks that the sweep
  ends with the model's peaks and surface. It then checks that the next
  start takes the new mode. A SWEEP start is refused with `err_blocks`
  and `done`, since the live sweep has released both stores, and after a
  snapshot capture of the `capture` case a snapshot sweep ends with no
  error and the model's peaks and surface. The run `live_start` starts a
  live sweep about 1,050 samples into store 1, with a block of filler
  held in store 0, and checks that the sweep takes the block that store
  1 completes and the two after it, with the peaks and surface of
  `live3`. A write that sets `MODE.live` during a snapshot sweep and a
  live start in the cycle that a block completes are not tested. The
  bench writes `MODE` = 0 and then 2 before the snapshot capture,
  because the interface leaves open where capture goes on after the mode
  change. Without those writes, after the three blocks of `live_mode`,
  the RTL fills store 1 alone and stops, with store 0 empty. Both runs
  space the samples after the first block by the bench's limit of 45,000
  core cycles a block (the search takes about 31,400).
- **Size against the estimates.** The lane is 47,025 cells at synthesis
  against the plan's estimate of 26,000, within the locked limit of 1.5
  times 52,000 (the specification, Section 7.4).
- `smp_clk` and `reg_clk` have no limit and no project check of their
  own; their insertion and skew are read from OpenSTA's clock latency
  report that the clocks check writes (after the ECO, slow corner:
  `smp_clk` 241.5 ps and 40.5 ps, `reg_clk` 199.9 ps and 68.0 ps,
  sign-off runs 15 and 16). The `reg_clk` skew was 34.5 ps in run 13.
  Run 16's record traces it: the 38 latest of 93 `reg_clk` registers
  sit behind one of four buffers added on the tree's leaf nets after it
  was built, two by the clock-tree stage's `repair_design` (`wire8837`,
  `wire8838`) and two by the repair stage's clock-slew repair
  (`clkfix*`), and the flow sets no skew target for `reg_clk` that
  would balance them. Setup and hold are met on `reg_clk`; run 13's
  database is not kept, so the comparison with it rests on the figure
  alone.

CI (`.ci/run`, from a clean clone with an empty HOME) passed 15 of 15
steps at 9c76e25 (release 1.6), which corrects the interface's words on
capture while it waits (Section 3), in 934 s, and at 3fd65ea, with the
release 1.6 records, in 948 s. Earlier passes are listed in
`runs/runs.rst`.

## Building and testing

The project needs the installed tools Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the
sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration steps (`scripts/ci_steps.sh`), also run by `.ci/run` |
| `make signoff` | Both levels to GDS, the kit update and the ECO of both levels, `signoff run` at the four configurations, the project's own checks on the frozen and the ECO databases, and the hand-off folder (`scripts/signoff_steps.sh`; `SIGNOFF_RECORD="acq_lane dunker_acq acq_lane_eco dunker_acq_eco"` records those configurations' figures); 4 h 55 min from an empty build folder in sign-off run 13 |
| `make model-check` | Reference-model checks, among them the bank-schedule walk |
| `make cases` | Regenerates the testbench vectors and fails if they differ from the commit |
| `make unit` | Unit tests of the FFT engine, the lane, the sample packer, the phasor lookup, the top shell and the search core |
| `make survivor-proofs` | Proofs that lane survivors 93, 94 and 95 change no captured output (`make survivor-proofs-faults` must see each bad input fail) |
| `make survivors` | Each sign-off mutant survivor of `tests/survivors/survivors.tsv` applied to a copy of the tree, where its unit test must fail |
| `make gds LEVEL=acq_lane` | Lane flow to GDS: synthesis, floorplan, power grid, scan and placement, clock tree, global and detailed routing, fill, the repair stage with new wires, the threshold-voltage swaps, extraction, GDS |
| `make views` | Lane abstract, timing models and mean clock latency for the top, from the routed lane |
| `make gds LEVEL=dunker_acq` | Top flow to GDS on the lane's views |
| `make sources LEVEL=dunker_acq` | Sign-off supply feed points of both levels, from the top's power grid |
| `make sources-check` | The committed feed points against those of the built grid (`make sources-check-fault` must see a moved point fail) |
| `make scan-shift LEVEL=acq_lane` | Scan shift through every chain of a level's final netlist |
| `make reset-check` | Four-state reset check of the top RTL |
| `make checks` | Flat timing, clock insertion and skew, SLVT share and utilization, summed IR drop, the top's own-cell drop (`ir-cells`), capacitance what-if |
| `make checks-faults` | Each of those checks on a planted fault, which it must fail |
| `make reset-pulse` | Short reset pulses in each domain, judged at each synchronizer (`make reset-pulse-fault` must fail) |
| `make kit` | The kit update: updated Liberty, cell LEF, extraction rules and layer RC under `build/kit` |
| `make check-banned` | Banned instances in each level's netlist (none allowed after the ECO) |
| `make eco-kit LEVEL=acq_lane\|dunker_acq` | Kit-update ECO of a level on its frozen database, with its GDS |
| `make eco-views` | Lane views written again from the ECO lane |
| `make check-macros-unmoved LEVEL=...` | Every macro of the ECO database at its frozen place (`-fault` must fail) |
| `make handoff` | The hand-off: views of both ECO levels in `build/handoff` |
| `signoff run signoff/acq_lane_eco.toml` | Sign-off of the ECO lane on the updated kit (likewise `dunker_acq_eco.toml`) |
| `signoff run signoff/dunker_acq.toml --only lock,design,bench` | Sign-off groups that need only the sources |

Each flow stage reruns when the content of its scripts, constraints or
RTL changes. Build results go to `build/`, which is not part of the
repository.
