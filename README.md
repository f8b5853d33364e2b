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
(the specification, Section 8); the one change after it, a guard that
keeps the top's RTL assertions quiet until the first reset, changes no
synthesized netlist. Both levels are routed and streamed to GDS, and a
second `signoff` run of each level has been made on them
(`runs/signoff_r2.rst`). Every miss stands in `signoff/pending` with its
figure and cause.

The lane's figures come from its routing run 3 with the final stage of
commit 1b19845, and its sign-off run 2 from the same commit (its drop
analysis from commit a628df8, after the feed points were mended). The top was rebuilt on the routed lane's
views: placement at 1b19845, clock tree to detailed routing at 9c8442b,
final stage, GDS and sign-off run 2 at ab9f6dc.
The project's own checks ran on those outputs. `runs/runs.rst` lists
every flow run with its commit.

The next table gives the targets of the specification against what has
been measured.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 909 ps (1.1 GHz) | Lane +11.2 ps; top met (flow's extraction +42.2 ps) | sign-off run 2, `slack` |
| Hold, fast corner | no negative slack | Lane -1.2 ps (one SRAM input); top -2.4 ps (one scan input of a spectrum store register) | sign-off run 2, `slack` |
| Throughput | at most 35,000 cycles a block and hypothesis | 30,873 | `bench_hypothesis_cycles`, sign-off bench |
| Testbench on the RTL | every run passes | 6 of 6 runs pass at both levels | sign-off `bench` |
| Testbench on the netlists | every run passes | Lane 12 of 12 items; top 0 of 12: the lane RTL's assertions fire before reset | sign-off `gatesim` |
| Coverage | 90% of lines and branches | Lane RTL 100% and 99.7%; top 97.9% and 95.7% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | Lane 93.3% and 80%; top 86.7% and 95% | sign-off `mutants`, `runs/mutants.rst` |
| Equivalence | final = synthesized = RTL | proved at both levels | sign-off `equiv`, `rtl` |
| Lane utilization | 54% routed | 51.1% | project share check |
| SLVT share | at most 35% of cells at each level | Lane 13.0%, top 14.2% | project share check |
| Clock insertion | 600 ps from the pin; 340 ps to a lane port, 210 ps inside a lane | 538.0 ps; lane ports at 289.5 to 304.8 ps; 203.1 ps inside a lane (slow corner, flat) | project clock check on the sign-off outputs |
| Port-register skew | within 5% of the period at ASAP7 | Lane 24.4 ps against 45.5 ps | sign-off `clocks` |
| Static IR drop | 2.5% a rail (0.8% lane, 1.7% top) | Lane 0.66%; top 12.4% (VDD) and 6.6% (VSS) | sign-off `ir` |
| Scan shift | every chain shifts | 4 of 4 lane chains and 22 of 22 top chains, on the routed netlists | `make scan-shift` |
| Reset, four-state | no control output unknown after reset | passes on the RTL and the synthesized top | `make reset-check` |
| Clock skew, flat | 100 ps over every core register | 120.8 ps (slow), 104.6 ps (fast) | project clock check on the sign-off outputs |
| Flat timing | no negative slack in either mode or corner | setup +11.2 ps (inside the lane), hold -2.4 ps (5 endpoints) | project flat-timing check |
| Kit update what-if | the gap the ECO faces | M2 to M5 capacitance +10%: lane setup +11.2 to -5.8 ps, top +42.2 to +21.7 ps | project capacitance what-if |
| Kit update by ECO | no banned cell, no moved macro, pin or outline | not started | |

## Open items

The items below are open, each with its reason; the sign-off misses stand
in `signoff/pending` with their figures.

- **Top supply drop.** With the register names fixed, the top's drop
  analysis runs and reads 12.4% on VDD and 6.6% on VSS against 1.7%. The
  worst node is each lane's, whose whole current the analysis draws at
  one point; the top's own cells still drop up to 69 mV (9.9%), so the
  M8 and M9 mesh and the bump array of Section 7.7 are too weak for the
  lanes' 164 mW. The grid needs wider upper straps or more bumps, which
  rebuilds the top from its power grid.
- **Hold.** The lane misses hold by 1.2 ps at one SRAM input, and the top
  by 2.4 ps on one scan input. The ECO stage (`flow/eco.tcl`) is written
  but not yet in the chain: its first form extracted parasitics in its
  own session, which dropped the router's patches, and its router then
  saw 550,000 minimum-area markers. It now reads a separate extraction;
  its trial on the routed top is recorded in `runs/signoff_r2.rst`.
- **Electrical.** The lane has 2 slew and 3 capacitance misses of under
  5%; the top has 2 slew misses at the slow corner (0.348 ns at a scan
  input buffer) and 18 at the fast corner (0.336 ns on one 60-load net).
- **Top gate-level runs.** The top simulates the lane as its RTL, whose
  assertions stop every random-start run before the reset arrives. The
  same guard as the top's changes the lane's synthesized netlist (ABC
  maps 46,900 cells against 47,021), so it waits for the next lane
  rebuild.
- **Lane outline.** The routed lane reads 51.1% against 54%. The outline
  that 54% gives is derived in the specification, Section 7.1; the
  present 139.97 by 181.44 um stays until the next full rebuild.
- **Clock skew.** The flat skew over every core register is over 100 ps:
  the surface units' gated branches spread their registers, and the tree
  builder does not balance gated branches against the lanes.
- **Reset length.** The reset synchronizer holds its internal reset for
  two cycles after a pulse that spans no clock edge. The specification
  (Section 6.3) now says so, and the design review's fix R7 rests on two;
  the RTL comment in `rtl/common/reset_sync.sv` still says three, to be
  corrected with the next RTL change.
- **Mutant survivors.** Ten survivors of the two draws cannot change an
  output that the bench can see; the reasons are in `runs/mutants.rst`.
  One of them, a stray SRAM write, rests on the SRAM model returning the
  old word in a write cycle.
- **Levels and record.** The top's `levels` check needs a passing lane
  run, and neither level has a clean run to record with `--record`.
- **CI time.** A serial run of `.ci/run` took about 32 minutes, over the
  20-minute aim. Its three groups now run side by side; the time of that
  form has not been measured yet.
- **Bench time.** The six runs take 54 to 73 s together, over the 40 s
  aim, which makes gate-level simulation and mutants slow. The sign-off
  tool notes this; it is not a failure.
- **Size against the estimates.** The lane is 47,021 cells at synthesis
  against the plan's estimate of 26,000, within the locked limit of 52,000
  times 1.5; the top die is 431.9 by 389.3 um against about 396 by 345 um.
- **Rebuild from a clean checkout.** The placement checkpoints of the
  lane were made on commit 22451d4, and the stages after them were run by
  make on kept checkpoints, some stamps being rewritten where a script
  change provably left the lane's stage alone (`runs/signoff_r2.rst`).
  `make signoff` from a clean checkout has not been run.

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
| `make sources LEVEL=dunker_acq` | Sign-off supply feed points of both levels, from the top's power grid |
| `make scan-shift LEVEL=acq_lane` | Scan shift through every chain of a level's final netlist |
| `make reset-check` | Four-state reset check of the top RTL |
| `make checks` | Flat timing, clock insertion and skew, SLVT share and utilization, summed IR drop, capacitance what-if |
| `make checks-faults` | Each of those checks on a planted fault, which it must fail |
| `signoff run signoff/dunker_acq.toml --only lock,design,bench` | Sign-off groups that need only the sources |

Each flow stage reruns when the content of its scripts, constraints or
RTL changes. Build results go to `build/`, which is not part of the
repository.
