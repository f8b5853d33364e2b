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
`dunker_acq` is not: a full run at commit b59317f, after the stale
pending rows were removed, reads `SIGNOFF OPEN dunker_acq: 25 passed;
open: routing, ir, slack, clocks, record`, with `levels` passing on the
signed-off lane. The five open items (hold -0.3 ps on one scan input,
clock slew at 3 pins, 2 M1 spacing markers, the drop at the lanes' single
nodes, and no recorded figures) stand in `signoff/pending`
(`runs/signoff_r3.rst`).

Both levels were rebuilt this round from an empty build folder, and
`make signoff` (`scripts/signoff_steps.sh`) ran on them: the lane to GDS
and its views, `signoff run` of the lane, the top to GDS, `signoff run`
of the top, and the project's own checks. The lane's placement to
routing are from commit e930062 and its repair, swaps and final stages
from f31b6bd; the top's placement to routing are from dae7f9f and its
swaps and final stages from 5a3b053. The sign-off runs and checks quoted
below are those of `make signoff` started at commit dad25c2 on those
layouts (sign-off run 3), with the lane's second full run after its
figures were recorded, and the flat-timing, clock and ir-cells checks
run by hand at commit 7aa285a after `make signoff` could not run the
first two (the later commits change documents, the pending list and the
project's checks, not the layouts). `runs/runs.rst` lists every flow run with its commit; the records of
this round are `runs/acq_lane_route_r4.rst`,
`runs/dunker_acq_route_r5.rst` and `runs/signoff_r3.rst`.

The RTL is frozen at commit 9452cc9 (the specification, Section 8). The
changes after it are listed there with their reasons: assertion guards
that wait for a settled reset (simulation only), and a comment. Only the
first lane guard changed a synthesized netlist, which is why the lane was
built again; both netlists are byte-identical across the later changes.

The next table gives the targets of the specification against what has
been measured.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 909 ps (1.1 GHz) | Lane +4.4 ps; top +75.4 ps | sign-off run 3, `slack` |
| Hold, fast corner | no negative slack | Lane +6.1 ps; top -0.3 ps (one scan input) | sign-off run 3, `slack` |
| Throughput | at most 35,000 cycles a block and hypothesis | 30,873 | `bench_hypothesis_cycles`, sign-off bench |
| Testbench on the RTL | every run passes | every run passes at both levels | sign-off `bench` |
| Testbench on the netlists | every run passes | Lane 12 of 12 items; top 12 of 12 (its 13th item was a stale pending row) | sign-off `gatesim` |
| Coverage | 90% of lines and branches | passes at both levels | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | Lane 96.7% and 80%; top 86.7% and 100% | sign-off `mutants`, `runs/mutants.rst` |
| Equivalence | final = synthesized = RTL | proved at both levels | sign-off `equiv`, `rtl` |
| Power | reported | Lane 41.57 mW; top 206.2 mW with the four lanes | sign-off `power` |
| Lane utilization | 54% routed | 51.7% | project `shares` check |
| SLVT share | at most 35% of cells at each level | Lane 13.5%, top 14.4% | project `shares` check |
| Clock insertion | 600 ps from the pin; 340 ps to a lane port, 210 ps inside a lane | 526.0 ps; lane ports up to 306.1 ps; 201.7 ps inside a lane (slow, flat) | project `clocks` check |
| Clock skew, flat | 100 ps over every core register | 112.2 ps (slow), 102.9 ps (fast) | project `clocks` check |
| Clock slew | the sign-off limit of 60 ps | top 138.0 ps at 3 of 4,300 pins | sign-off `clocks` |
| Static IR drop | 2.5% a rail (0.8% lane, 1.7% top) | Lane 0.49%; top 3.88% (VDD) and 5.11% (VSS) at the lanes' single nodes, 1.55% on its own cells; 2.04% summed | sign-off `ir`; project `ir-cells` check |
| Routing and DRC | no marker | Lane clean; top 2 M1 spacing markers; the DRC deck clean on the windows it ran (lane 57 of 285, top 344 of 1,716) | sign-off `routing`, `drc` |
| Scan shift | every chain shifts | every lane and top chain, on the final netlists | `make scan-shift` |
| Reset, four-state | no control output unknown after reset | passes | `make reset-check` |
| Flat timing | no negative slack in either mode or corner | setup +4.4 ps (inside the lane), hold -0.3 ps (1 endpoint) | project `flat-timing` check |
| Kit update what-if | the gap the ECO faces | M2 to M5 capacitance +10%: lane setup +5.6 to -13.3 ps, top +104.5 to +83.7 ps | project `cap-whatif` check |
| Kit update by ECO | no banned cell, no moved macro, pin or outline | not started | |

## Open items

The items below are open, each with its reason; the sign-off misses stand
in `signoff/pending` with their figures.

- **Top hold.** One scan input (`u_search.u_code_generator.phase[18]/SI`)
  misses hold by 0.3 ps: a flop's output goes straight into it, so the
  swaps stage (`flow/eco.tcl`) has no cell to slow, and an SLVT capturing
  flop made it worse (-4.6 ps).
- **Top repair stage.** The repair stage with new wires (`flow/fix.tcl`)
  mends the lane (7 buffers and 14 resized cells, 45 nets routed again
  in 17 minutes) but stopped twice at the top on DRT-1231, a scan-enable
  pin without an access point beside a new cell, 22 minutes into its
  router. Its retry cannot read the pin's name from the error that it
  catches, so it does not take effect; the top's swaps stage reads the
  routed database instead (`runs/dunker_acq_route_r5.rst`).
- **Top clock slew.** Three clock pins see 138 ps against 60 ps: the
  tree builder hung their registers on a level-3 net of the reference
  broadcast's gated clock.
- **Top routing markers.** Two M1 spacing markers at one place, which
  the router did not report.
- **Top supply drop.** `tool:` the sign-off drop analysis gives each
  lane one node of the top's grid and draws the lane's whole 41.6 mW
  there, so its worst figures (3.88% and 5.11%) are those nodes. The
  lane's current enters over its M5 straps at 442 landings a rail, whose
  drop the lane's own run judges (0.49%). The project's `ir-cells` check
  stands in for the top's share: it reads the same run's node voltages
  without the lane nodes, and finds 1.55% on the top's own cells (within
  1.7%) and 2.04% summed with the lane (within 2.5%). The 10 um M8 and
  M9 mesh of this round took the top's own cells from 69 mV to 10.8 mV.
  With a bump column on every VSS strap, each VDD bump covers two M9
  straps and each VSS bump one (the specification, Section 7.7).
- **Clock skew.** The flat skew over every core register is 112.2 ps:
  the surface units' gated branches spread the top's registers, and the
  tree builder does not balance gated branches against the lanes.
- **Lane outline.** The routed lane reads 51.7% against 54%. The rebuild
  kept the sizing rule; the 54% outline missed setup by 47.1 ps at global
  route in a trial, on the inverse-transform flag's fan-out, and waits
  for a change that splits it (the specification, Section 7.1).
- **Capacitance what-if.** The kit update's 10% rise on M2 to M5 takes
  the lane's setup to -13.3 ps; the check reads the top's base hold at
  -11.2 ps, against sign-off's -0.3 ps, which is not explained yet.
- **Top record.** The top has no recorded figures; it is to be recorded
  on its first clean run.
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
  that the committed lists match a rebuilt grid (they did in this round,
  by a regeneration that left them unchanged).

CI (`.ci/run`, from a clean clone with an empty HOME) passed 11 of 11
steps in 585 s on an idle machine and in 692 s beside two sign-off runs,
within the 20-minute aim.

## Building and testing

The project needs the installed tools Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the
sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration steps (`scripts/ci_steps.sh`), also run by `.ci/run` |
| `make signoff` | Both levels to GDS, `signoff run` at each level and the project's own checks (`scripts/signoff_steps.sh`; `SIGNOFF_RECORD=acq_lane` records that level's figures); about 1.5 hours on a built tree |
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
