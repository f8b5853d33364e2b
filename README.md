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
GDS, and the first full `signoff` run of each level has been made on
them: both verdicts are FAIL, with 17 checks passed at each level
(`runs/signoff_r1.rst`). Every miss stands
in `signoff/pending` with its figure and cause. Flow figures come from the
runs listed with their commits in `runs/runs.rst`. Sign-off run 1 used
the configuration of commit f9dbdee on the layouts of routing run 3; the
lane's partial rerun, the project's checks on the routed data and the
list of open items are from commits 3769dd9 to this one.

The next table gives the targets of the specification against what has
been measured.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 909 ps (1.1 GHz) | Lane +11.2 ps; top -49.2 ps in the peak comparison | sign-off run 1, `slack` |
| Hold, fast corner | no negative slack | Lane -1.2 ps (one SRAM input); top -8.3 ps (18 SRAM inputs) | sign-off run 1, `slack` |
| Throughput | at most 35,000 cycles a block and hypothesis | 30,873 | `bench_hypothesis_cycles`, sign-off bench |
| Testbench on the RTL | every run passes | 6 of 6 runs pass at both levels | sign-off `bench` |
| Testbench on the netlists | every run passes | fails: assertions evaluated before reset stop the runs at 0 or 4 ns | sign-off `gatesim` |
| Coverage | 90% of lines and branches | Lane RTL 100% and 99.7%; top 97.9% and 95.7% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | Lane 93.3% and 80%; top 86.7% and 95% | sign-off `mutants`, `runs/mutants.rst` |
| Equivalence | final = synthesized = RTL | proved at the lane (4,920 registers) and the top | sign-off `equiv`, `rtl` |
| Lane utilization | 54% routed | 51.1% | `signoff/pending` (shares), the specification, Section 7.1 |
| SLVT share | at most 35% of cells at each level | Lane 13.0%, top 15.6% | project share check |
| Clock insertion | 600 ps from the pin; 340 ps to a lane port, 210 ps inside a lane | 513.2 ps; lane ports at 265.9 to 300.5 ps; 203.3 ps inside a lane (slow corner, flat) | project clock check on the sign-off outputs |
| Port-register skew | within 5% of the period at ASAP7 | Lane 24.4 ps against 45.5 ps | sign-off `clocks` |
| Static IR drop | 2.5% a rail (0.8% lane, 1.7% top) | not measured: the sign-off power run stops on a SPEF name clash | `signoff/pending` |
| Scan shift | every chain shifts | 4 of 4 lane chains and 22 of 22 top chains, on the routed netlists | `make scan-shift` |
| Reset, four-state | no control output unknown after reset | passes on the RTL and the synthesized top | `make reset-check` |
| Clock skew, flat | 100 ps over every core register | 111.2 ps (slow), 104.6 ps (fast); insertion 513.2 ps, lane ports at up to 300.5 ps, 203.3 ps inside a lane | project clock check on the sign-off outputs |
| Flat timing | no negative slack in either mode or corner | setup -49.2 ps, hold -8.3 ps (the top's misses) | project flat-timing check |
| Kit update what-if | the gap the ECO faces | M2 to M5 capacitance +10%: lane setup +11.2 to -5.8 ps, top -49.2 to -63.3 ps | project capacitance what-if |
| Kit update by ECO | no banned cell, no moved macro, pin or outline | not started | |

## Open items

The items below are open, each with its reason; the sign-off misses stand
in `signoff/pending` with their figures.

- **Top timing.** The routed top misses setup by 49.2 ps in the peak
  comparison and hold by 8.3 ps at SRAM inputs. The ECO stage
  (`flow/eco.tcl`) stopped in detailed routing on its first trial, on the
  lane (`checkConnectivity break`); a register after the peak comparison
  is the change after the freeze if repair cannot close the path.
- **Register names at output ports.** Registers named after the output
  port they drive clash with the port in the extracted SPEF, which stops
  the sign-off power and IR runs at both levels. They are to be renamed at
  synthesis; the rebuild that takes this has not been made.
- **Assertions at power-up.** RTL assertions are evaluated before the
  first reset in the gate-level runs, which start from random register
  values, and stop them; two also fire in the four-state reset check. They
  need a guard that waits for the first reset, a change after the freeze.
- **Router patches.** The first final stage extracted before it wrote the
  database, which dropped the router's patches and caused the routing,
  DRC and LVS misses of sign-off run 1. The stage now writes first; the
  lane, streamed again, passes routing, DRC and LVS in a partial run
  (`runs/signoff_r1.rst`); the top has not been streamed again yet.
- **Top built on early lane views.** The top was placed, clock-treed and
  routed on the lane's views from its clock-tree run; only its final stage
  read the routed lane's views. `make gds LEVEL=dunker_acq` rebuilds it on
  the routed lane's views, which has not been done.
- **Lane outline.** The routed lane reads 51.1% against 54%. The outline
  that 54% gives, 132.55 by 181.44 um, is derived in the specification;
  the present 139.97 by 181.44 um stays until the next full rebuild.
- **Lane clock budget.** The lane's routed view gives a mean latency of
  169.1 ps from its port; the flat insertion and skew over every core
  register come from the project's clock check.
- **Clock skew.** The flat skew over every core register is 111.2 ps
  against 100 ps: the top's own registers spread from 402 to 513 ps, and
  the lane ports from 265.9 to 300.5 ps, since the routed lane H is no
  longer symmetric.
- **Summed IR drop.** The project's IR check cannot form the sum without
  the levels' IR figures, which the sign-off runs do not give yet.
- **Mutant survivors.** The survivors of both draws (four general at the
  top, two general and four control at the lane) have no better test yet.
- **CI time.** A run of `.ci/run` took about 43 minutes on commit 47fd100,
  over the 20-minute aim; coverage now adds about four minutes.
- **Bench time.** The six runs took 69 to 84 s together in the sign-off
  runs, over the 40 s aim, which makes gate-level simulation and mutants
  slow. The sign-off tool notes this; it is not a failure.
- **Size against the estimates.** The lane is 47,021 cells at synthesis
  against the plan's estimate of 26,000, within the locked limit of 52,000
  times 1.5; the top die is 431.9 by 389.3 um against about 396 by 345 um.
- **Rebuild from a clean checkout.** The placement checkpoints under the
  present runs were made on commit 22451d4, before the lane SDC drove its
  clock port by a clock buffer, and the stages after them were run by hand
  or by make on kept checkpoints; `make signoff` from a clean checkout has
  not been run.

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
