# Dunker-ACQ

Dunker-ACQ is a GPS L1 C/A acquisition engine with a fractional-Fourier
search over Doppler rate, for the navigation SoC of a launch-vehicle
receiver. Each 2 ms block of 4-bit samples is correlated with the code
replica at all 2,048 code delays, under a chirp that removes one Doppler
rate hypothesis, in four Doppler bins at once. The design has a top level,
`dunker_acq`, and a lane partition, `acq_lane`, which is hardened once and
placed four times. It targets the ASAP7 kit at 1.1 GHz at the slow corner.

![Routed top level](runs/dunker_acq_route.png)

The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`, the review of the plan is in
`doc/design_review.rst`, and the reference model is described in
`doc/model.rst`.

## Status

The design is **not signed off**. The lane `acq_lane` is **signed off**:
its `signoff run` reads `SIGNOFF PASS acq_lane: 28 passed`. The top
`dunker_acq` reads `SIGNOFF OPEN dunker_acq: 29 passed; open: ir`:
every check passes but the static drop `ir`, which is a `tool:` item
(below), with `levels` passing on the signed-off lane.

`make signoff` (`scripts/signoff_steps.sh`) ran once, uninterrupted, in a
fresh clone of commit cabfc49 with an empty build folder: both levels from
synthesis to GDS, `signoff run` at each level, and the project's own
checks, in 3 hours 33 minutes (sign-off run 4, `runs/signoff_r4.rst`). The
lane passed and reproduced the working build byte for byte (DEF, netlist,
timing views). The top read `SIGNOFF FAIL` on one stale pending row, with
hold -0.3 ps, clock slew, two M1 markers and the drop open; its figures
were recorded in `runs/signoff.csv` by that run.

The top's repair stage (`flow/fix.tcl`) then mended hold, clock slew and
the M1 markers on the routed database (commits 872657d and 7e53987,
`runs/dunker_acq_fix_r1.rst`): `make gds` restarted both levels at that
stage, since its script changed, and gave the lane's views unchanged. The
sign-off figures below are from the runs on that build: the lane's and
the top's `signoff run` at commit 7e53987, and the project's checks on
their outputs. `runs/runs.rst` lists every flow run with its commit.

The RTL is frozen at commit 9452cc9 (the specification, Section 8). The
changes after it are listed there with their reasons: assertion guards
that wait for a settled reset (simulation only), and a comment. Only the
first lane guard changed a synthesized netlist, which is why the lane was
built again; both netlists are byte-identical across the later changes.

The next table gives the targets of the specification against what has
been measured.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 909 ps (1.1 GHz) | Lane +4.4 ps; top +76.7 ps | `signoff run`, `slack` |
| Hold, fast corner | no negative slack | Lane +6.1 ps; top +5.2 ps | `signoff run`, `slack` |
| Throughput | at most 35,000 cycles a block and hypothesis | 30,873 | `bench_hypothesis_cycles`, sign-off bench |
| Testbench on the RTL | every run passes | every run passes at both levels | sign-off `bench` |
| Testbench on the netlists | every run passes | 12 of 12 items at both levels | sign-off `gatesim` |
| Coverage | 90% of lines and branches | passes at both levels | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | Lane 96.7% and 80%; top 86.7% and 100% | sign-off `mutants`, `runs/mutants.rst` |
| Equivalence | final = synthesized = RTL | proved at both levels | sign-off `equiv`, `rtl` |
| Power | reported | Lane 41.57 mW; top 206.2 mW with the four lanes | sign-off `power` |
| Lane utilization | 54% routed | 51.7% | project `shares` check |
| SLVT share | at most 35% of cells at each level | Lane 13.5%, top 14.4% | project `shares` check |
| Clock insertion | 600 ps from the pin; 340 ps to a lane port, 210 ps inside a lane | 525.8 ps; lane ports up to 306.1 ps; 201.7 ps inside a lane (slow, flat) | project `clocks` check |
| Clock skew, flat | 100 ps over every core register | 110.8 ps (slow), 101.9 ps (fast) | project `clocks` check |
| Clock slew | the sign-off limit of 60 ps | within the limit at both levels | sign-off `clocks` |
| Static IR drop | 2.5% a rail (0.8% lane, 1.7% top) | Lane 0.49%; top 3.88% (VDD) and 5.11% (VSS) at the lanes' single nodes, 1.55% on its own cells; 2.04% summed | sign-off `ir`; project `ir-cells` check |
| Routing and DRC | no marker | clean at both levels; the DRC deck clean on the windows it ran (lane 57 of 285, top 344 of 1,716) | sign-off `routing`, `drc` |
| Scan shift | every chain shifts | 4 of 4 lane and 22 of 22 top chains, on the final netlists | `make scan-shift` |
| Reset, four-state | no control output unknown after reset | passes | `make reset-check` |
| Flat timing | no negative slack in either mode or corner | setup +4.4 ps (inside the lane), hold +5.2 ps; passes | project `flat-timing` check |
| Kit update what-if | the gap the ECO faces | M2 to M5 capacitance +10%: lane setup +4.4 to -24.0 ps, top +76.7 to +55.2 ps | project `cap-whatif` check |
| Kit update by ECO | no banned cell, no moved macro, pin or outline | not started | |

## Open items

The items below are open, each with its reason; the sign-off misses stand
in `signoff/pending` with their figures.

- **Top supply drop.** `tool:` the sign-off drop analysis gives each
  lane one node of the top's grid and draws the lane's whole 41.6 mW
  there, so its worst figures (3.88% and 5.11%) are those nodes. The lane's
  current enters over its M5 straps at 442 landings a rail, whose drop
  the lane's own run judges (0.49%). The project's `ir-cells` check
  stands in for the top's share: it reads the same run's node voltages
  without the lane nodes, and finds 1.55% on the top's own cells (within
  1.7%) and 2.04% summed with the lane (within 2.5%). The row was tried
  again on signoff 1.6d and still fails the same way. One top run in this round
  started while the lane's run was still writing its report, and the
  analysis then gave each lane 0 W and passed (0.73% and 0.71%) without
  an error; that run was stopped and is not used.
- **Clock skew.** The flat skew over every core register is 110.8 ps at
  the slow corner (101.9 ps fast) against 100 ps. The top's own registers alone spread from 415 to
  526 ps at the slow corner: 38 registers on five leaf buffers arrive
  late, because their level-5 buffers stand in the centre channel across
  the surface SRAMs and drive them at 140 ps of slew, and two surface
  registers hang straight on level-2 nets of their gated clocks and
  arrive early. The mend belongs in the top's clock-tree stage.
- **Lane outline.** The routed lane reads 51.7% against 54%. The rebuild
  kept the sizing rule; the 54% outline missed setup by 47.1 ps at global
  route in a trial, on the inverse-transform flag's fan-out, and waits
  for a change that splits it (the specification, Section 7.1).
- **Capacitance what-if.** The kit update's 10% rise on M2 to M5 takes
  the lane's setup from +4.4 to -24.0 ps (the top keeps +55.2 ps). The
  figures of sign-off run 3 (-13.3 ps, and a top base hold of -11.2 ps
  that did not match sign-off) came from ideal clocks, because the check
  inherited the placement set's `CHECK_CLOCK_TREE_BUILT=0` from the outer
  make; `make signoff` clears those settings since commit 57143b8.
- **Clean run at the current commit.** The uninterrupted `make signoff`
  from a clean clone ran at commit cabfc49. The repair-stage commits
  after it were built by `make` restarting both levels at that stage;
  a clean run at the current commit has not been made.
- **DRT-1231 retry.** The repair stage now reads a stopped router's pin
  names from its own log and routes those nets again, but neither top
  run stopped, so that path has not been exercised.
- **Mutant survivors.** Survivors that cannot change an output that the
  bench can see are analysed in `runs/mutants.rst`.
- **Bench time.** The six runs take about a minute together, over the
  40 s aim, which makes gate-level simulation and mutants slow. The
  sign-off tool notes this; it is not a failure.
- **Size against the estimates.** The lane is 47,422 cells at synthesis
  against the plan's estimate of 26,000, within the locked limit of 52,000
  times 1.5; the top die is 432.1 by 389.3 um against about 396 by 345 um.
- **Feed-point freshness.** `signoff/*.sources.toml` are generated by
  `make sources` from the top's power grid and committed; no step checks
  that the committed lists match a rebuilt grid (they did in an earlier
  round, by a regeneration that left them unchanged).

CI (`.ci/run`, from a clean clone with an empty HOME) passed 11 of 11
steps at commit 1de65e7 in 720 s on an idle machine, and at 7e53987 in
about 14 minutes beside two flow and sign-off runs, within the 20-minute
aim.

## Building and testing

The project needs the installed tools Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the
sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration steps (`scripts/ci_steps.sh`), also run by `.ci/run` |
| `make signoff` | Both levels to GDS, `signoff run` at each level and the project's own checks (`scripts/signoff_steps.sh`; `SIGNOFF_RECORD="acq_lane dunker_acq"` records those levels' figures); about 3.5 hours from an empty build folder |
| `make model-check` | Reference-model checks, among them the bank-schedule walk |
| `make cases` | Regenerates the testbench vectors and fails if they differ from the commit |
| `make unit` | Unit tests of the FFT engine, the lane, the top shell and the search core |
| `make gds LEVEL=acq_lane` | Lane flow to GDS: synthesis, floorplan, power grid, scan and placement, clock tree, global and detailed routing, fill, the repair stage with new wires, the threshold-voltage swaps, extraction, GDS |
| `make views` | Lane abstract, timing models and mean clock latency for the top, from the routed lane |
| `make gds LEVEL=dunker_acq` | Top flow to GDS on the lane's views |
| `make sources LEVEL=dunker_acq` | Sign-off supply feed points of both levels, from the top's power grid |
| `make scan-shift LEVEL=acq_lane` | Scan shift through every chain of a level's final netlist |
| `make reset-check` | Four-state reset check of the top RTL |
| `make checks` | Flat timing, clock insertion and skew, SLVT share and utilization, summed IR drop, the top's own-cell drop (`ir-cells`), capacitance what-if |
| `make checks-faults` | Each of those checks on a planted fault, which it must fail |
| `signoff run signoff/dunker_acq.toml --only lock,design,bench` | Sign-off groups that need only the sources |

Each flow stage reruns when the content of its scripts, constraints or
RTL changes. Build results go to `build/`, which is not part of the
repository.
