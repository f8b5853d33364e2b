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

The design is **not signed off**. The RTL is frozen at commit 9452cc9
(the specification, Section 8). Both levels are routed and streamed to
GDS: the lane with no router violation, the top with one M1 spacing
violation left by the router (`runs/route_r1.rst`). The first full
`signoff` run of each level was started on these layouts and had not
finished when this was written; its results are not in this README.
Figures come from the runs listed with their commits in `runs/runs.rst`,
and from the sign-off runs named below. Every miss stands in the list of
open items.

The next table gives the targets of the specification against what has
been measured.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 909 ps (1.1 GHz) | Lane +11.2 ps, top -49.2 ps worst setup slack after routing (flow's extraction) | `runs/route_r1.rst` (run 3) |
| Hold, fast corner | no negative slack | Lane -1.2 ps, top -8.3 ps after routing | same run |
| Throughput | at most 35,000 cycles a block and hypothesis | 30,873 | `bench_hypothesis_cycles`, sign-off bench run |
| Testbench on the RTL | every run passes | 6 of 6 runs pass | sign-off `bench` check at both levels |
| Coverage | 90% of lines and branches | 97.9% of lines, 95.7% of branches | sign-off `coverage` check |
| Mutants | 85% of 30, 70% of 20 in control | top 86.7% and 95%; the lane's draw passes with 2 general and 4 control survivors | sign-off `mutants` check, `runs/mutants.rst` |
| Lane utilization | 54% routed | 51.1% at global route; routed figure from the sign-off run | `runs/runs.rst` (acq_lane_grt_r1) |
| SLVT share | at most 35% of cells at each level | Lane 13.0%, top 15.6% at global route | global-route reports |
| Clock insertion | 600 ps from the pin; 340 ps to a lane port, 210 ps inside a lane | Lane ports at 318 ps; lane's mean 162.7 ps and latest 216 ps from its view; top registers balanced at 475 ps against the lanes' 481 ps (placement parasitics) | `runs/dunker_acq_cts_r2.rst`, `runs/acq_lane_cts_r2.rst` |
| Clock skew | 100 ps over every core register, flat | not measured on a routed layout yet | project clock check |
| Reference latency | at most 7 cycles, equal in all lanes | 6 cycles by construction, checked by RTL assertions in every run | bench |
| Static IR drop | 2.5% a rail (0.8% lane, 1.7% top) | not measured yet: the sign-off runs give it | |
| Kit update by ECO | no banned cell, no moved macro, pin or outline | not started | |

## Open items

The items below are open, each with its reason.

- **Sign-off.** The full `signoff` run of each level has not finished,
  so gate-level simulation, equivalence, crossings, power, IR drop, DRC,
  LVS and sign-off timing are not judged yet.
- **Top timing after routing.** The top misses the cycle by 49.2 ps in
  the peak comparison (`peak_value` to `peak_bin` and `peak_hyp`) and hold
  by 8.3 ps at surface and spectrum SRAM inputs; the lane misses hold by
  1.2 ps at one SRAM address input. The ECO stage (`flow/eco.tcl`) is
  written but has not been run; a register after the peak comparison is
  the change after the freeze if it cannot close the path.
- **Top router violation.** One M1 spacing violation between two signal
  nets at (226.89, 159.14) um remained after 64 iterations.
- **Top built on early lane views.** The top was placed, clock-treed and
  routed on the lane's views from its clock-tree run; only its final
  stage read the routed lane's views (mean clock latency 169.1 ps against
  162.7 ps). `make gds LEVEL=dunker_acq` would rebuild it from the
  floorplan on the routed lane's views, which has not been done.
- **Project checks on routed data.** Scan shift, the four-state reset
  check, flat timing, clock insertion and skew, SLVT share and utilization,
  the summed IR drop and the capacitance what-if are written and each has
  failed once on a planted fault, but only the first two have passed on
  real data (the placed netlists and the RTL).
- **Lane clock budget.** The lane's view gives clock-tree paths from 145 to
  216 ps with the 5% late derate, 6 ps over the 210 ps budget inside a
  lane at its latest register.
- **Mutant survivors.** Four general survivors of the top's draw and six
  of the lane's (2 general, 4 control) have no better test yet.
- **Power-up assertions.** Two assertions in the reference broadcast fire
  in four-state simulation while the synchronized reset is still unknown,
  in the first four core clock edges; the reset check notes them and fails
  only on later ones.
- **CI time.** A run of `.ci/run` took about 43 minutes on commit 47fd100,
  over the 20-minute aim; coverage now adds about four minutes.
- **Bench time.** The six runs took 69 to 84 s together in the sign-off
  runs, over the 40 s aim, which makes gate-level simulation and mutants
  slow. The sign-off tool notes this; it is not a failure.
- **Size against the estimates.** The lane is 47,021 cells at synthesis
  against the plan's estimate of 26,000, within the locked limit of 52,000
  times 1.5; the lane outline is 139.97 by 181.44 um against the plan's 123
  by 160 um, and the top die 431.9 by 389.3 um against about 396 by 345 um.
- **Rebuild from a clean checkout.** The placement checkpoints under the
  present clock-tree and routing runs were made on commit 22451d4, before
  the lane SDC drove its clock port by a clock buffer; `make signoff` from
  a clean checkout has not been run.

## Building and testing

The project needs the installed tools Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the
sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration steps (`scripts/ci_steps.sh`), also run by `.ci/run` |
| `make signoff` | Both levels to GDS, `signoff run` at each level and the project's own checks (`scripts/signoff_steps.sh`); takes hours |
| `make model-check` | Reference-model checks, among them the bank-schedule walk |
| `make cases` | Regenerates the testbench vectors and fails if they differ from the commit |
| `make unit` | Unit tests of the FFT engine, the lane, the top shell and the search core |
| `make gds LEVEL=acq_lane` | Lane flow to GDS: synthesis, floorplan, power grid, scan and placement, clock tree, global and detailed routing, fill, extraction, GDS |
| `make views` | Lane abstract, timing models and mean clock latency for the top, from the routed lane |
| `make gds LEVEL=dunker_acq` | Top flow to GDS on the lane's views |
| `make scan-shift LEVEL=acq_lane` | Scan shift through every chain of a level's final netlist |
| `make reset-check` | Four-state reset check of the top RTL |
| `make checks` | Flat timing, clock insertion and skew, SLVT share and utilization, summed IR drop, capacitance what-if |
| `make checks-faults` | Each of those checks on a planted fault, which it must fail |
| `signoff run signoff/dunker_acq.toml --only lock,design,bench` | Sign-off groups that need only the sources |

Each flow stage reruns when the content of its scripts, constraints or
RTL changes. Build results go to `build/`, which is not part of the
repository.
