<!-- ------------------------------------------------------------------
     README.md
     Own layout checks beside the sign-off run
     ------------------------------------------------------------------ -->

# Layout checks

## 1. Purpose

These checks cover what the sign-off tool leaves out for a design with
hardened lanes: timing across the lane boundary, the clock tree measured
flat through the lanes, the SLVT share and lane utilization from the
databases, the static drop of the two levels added together, the top's
own cells' drop without the lanes' single nodes, the cells
that the kit update bans, and the effect of the kit update on slack.
Each prints one line, `CHECK NAME PASS|FAIL FIGURE LIMIT`, and exits
non-zero when it fails or cannot run.

## 2. Targets

The targets are listed in the next table. Sessions run one thread each,
up to `CHECKS_THREADS` (3) at a time. Times are from the placed
databases.

| Target | Check | Tool | Time |
|---|---|---|---|
| `check-flat-timing` | Setup and hold, flat, both modes at the slow and fast corners | `sta` | 3.2 min |
| `check-clocks` | `core_clk` insertion, skew and lane port arrivals, flat | `sta` | 3.4 min |
| `check-shares` | SLVT share of each level, lane utilization | `openroad` | 2 s |
| `check-ir` | Static drop of the lane and the top added | Python | 1 s |
| `check-ir-cells` | Drop of the top's own cells in the top's sign-off drop run, the lane instances' nodes left out, and its sum with the lane's drop | Python | 1 s |
| `check-cap-whatif` | Slack of each level with M2 to M5 capacitance raised, then with the banned cells swapped as well, then after the kit ECO's repair | `openroad` | 11 min on the final databases, 4 at a time |
| `check-banned` | Banned instances in each level's netlist | Python | 7 s |
| `checks-faults` | Every check above on a planted fault | all | about 25 min (the what-if's fault alone took 16 min in kit what-if run 2) |

## 3. Limits

The limits come from the specification (*Dunker-ACQ specification*,
Sections 6.1, 7.1, 7.3 and 7.6) and, for the SLVT share and the kit
update, from the project's own targets. Each stands once, at
the top of `checks.py`. The clock budgets, given for the slow corner, are
applied at the fast corner too. The limits are listed in the next table.

| Figure | Limit |
|---|---|
| Worst setup and hold slack, flat | at least 0 ps |
| Insertion, `core_clk` pin to any core register | at most 600 ps |
| Skew over every core register, lane port registers included | at most 100 ps |
| Pin to a lane's clock port, its driver included | at most 340 ps |
| Lane clock port to the lane's registers | at most 210 ps |
| SLVT share of the cells at each level | at most 35% |
| Lane utilization (cells, taps and macros over the core) | 54% within 2 points |
| Static drop of the lane and the top added, each rail | at most 2.5% |
| Top's own cells' drop, each rail, and its sum with the lane's | at most 1.7%, and 2.5% summed |
| Setup after the swaps, the 10% capacitance rise and the kit ECO's repair; hold with the swaps and the rise | at least 0 ps |
| Banned instances at each level | none |

## 4. Inputs

`CHECKS_INPUTS` selects the inputs, and every path can be given on the
make command line. The three sets are described in the next table.

| Set | Netlists and SPEF | Databases | Clock tree |
|---|---|---|---|
| `placed` (default) | written from `4_place.odb` with a placement estimate | `4_place.odb` | ideal |
| `final` | the flow's `final.v` and `final.spef` | `final.odb` | propagated |
| `signoff` | `build/signoff/LEVEL/layout/final.v` and `parasitics/SS.spef`, `FF.spef` | `final.odb` | propagated |

The IR check reads `build/signoff/acq_lane/report.json` and
`build/signoff/dunker_acq/report.json` (the figure `ir_drop_pct`). The
banned-cell check reads the two netlists of the set.

## 5. Method

The flat sessions link `dunker_acq` with the four lanes as netlists,
read the top's SPEF and the lane's SPEF below each of `u_lane0` to
`u_lane3`, then the top SDC. The lane SDC is not read, so the lane SRAMs
get their 10% derate in the session. The kit's SEQ libraries are read
from run-time copies whose clock gates carry no `when` on their clock
arcs, because OpenSTA passes no edge through a gate whose enable is held
at 1 and would leave the gated registers of shift mode untimed.

Clock arrivals are the middle of the early and late arrival of the
rising edge at each flop's clock pin, so the 5% derates do not count as
skew. SRAM clock pins and clock gates are no sinks. OpenSTA has no
arrival at a hierarchical pin, so a lane's clock port is timed at the
output of its driver, and the wire from there to the port counts to the
lane.

The banned cells are those of the kit update's rule
(`scripts/kit_update/kit_update.py`, 71 cells), which both the banned-cell
check and the what-if import. The banned-cell check counts the instances
of each banned master in the lane's and the top's netlist. A netlist that
is missing, lacks its module or its `endmodule`, or holds a master that is
neither a kit cell, an SRAM nor the lane, cannot be read and fails.

The what-if runs three sessions per level and corner, and a fourth at
the slow corner, on the same database, as listed in the next table.

| Variant | Capacitance | Cells |
|---|---|---|
| `base` | the platform's rules | as built |
| `raised` | M2 to M5 tables scaled (`scale_rules.py`) | as built |
| `kit` | M2 to M5 tables scaled | every banned instance swapped to its LVT twin |
| `repaired` | M2 to M5 tables scaled | as `kit`, then repaired as the kit ECO stage repairs (slow corner only) |

The swaps are made with `replace_cell`, after a check that the twin has
the banned cell's outline. They come before the extraction, because
`replace_cell` drops the parasitics of the nets on a swapped cell. The
session stops if a banned instance is left, and on a routed database it
requires every loaded driver to be annotated. On a routed seven-cell test
block the scaled rules raised every net's capacitance by exactly 10% on
M2 to M5. A placed database has no wires to extract, so
its placement estimate gets the wire capacitance raised on every layer,
which overstates the change where M1, M6 and M7 carry wire. The result
names the method used.

The `repaired` variant runs the kit ECO stage's repair on the swapped
level: `repair_design` and two `repair_timing -setup` passes, sizing
alone and then with buffers, with the stage's margins (5 ps setup, 10%
slew and capacitance) and its dont-use list, the banned cells included.
Nothing is legalized or routed, and the new nets are timed without wires
(OpenROAD warns EST-0027), so its figure is an estimate of the ECO's
first round. The session stops if the repair used a banned cell.

Setup is judged at the slow corner on the `repaired` variant, and hold at
the fast corner on the `raised` and `kit` variants. The `raised` and
`kit` setup figures are the gap that the ECO faces: they are printed,
named `gap_raised` and `gap_kit` in the result line, and not judged,
since the update's swaps cost the frozen lane more than the setup margin
it keeps. The result also gives the failing endpoints and total negative
slack of each variant, the repair's resized cells and buffers, and the
worst paths of the `kit` and `repaired` variants, whose full paths stay
in each session's `setup_paths.txt` and `hold_paths.txt`.

## 6. Faults

Each check has a fault target that passes only if the check fails on a
planted fault, listed in the next table.

| Target | Planted fault | Expected line |
|---|---|---|
| `check-flat-timing-fault` | Lane SPEF copy with `cmd_valid` at 2,000 times its capacitance | slack below -200 ps |
| `check-clocks-fault` | Lane SPEF copy with `core_clk` at 200 times its capacitance | FAIL with figures |
| `check-shares-fault` | Lane database copy with half its cells swapped to SLVT | lane share over 35% |
| `check-ir-fault` | Handmade reports: over the sum, figure missing, file missing | FAIL, and a pass within the sum |
| `check-ir-cells-fault` | Handmade node voltages: one cell 14 mV down (2.0%), no voltage files, a block name that matches no node | FAIL, and a pass within the share |
| `check-cap-whatif-fault` | Capacitance tripled in place of the 10% rise | FAIL with figures |
| `check-banned-fault` | Netlist copies with every banned instance swapped (must pass), the lane's copy with one planted back, a missing netlist, a truncated one | `acq_lane=1,dunker_acq=0`, then `no-figure` twice |

## 7. Known gaps

- OpenSTA drops the internal nodes of a port net whose name equals a
  register's name (the SPEF node `spec_data[3]:0` is read as a pin of the
  register `spec_data[3]`). These nets are partly annotated. The check
  accepts only SPEF warnings of this kind and prints their count.
- A second `read_spef` in a flat session added the wire capacitance
  again, so the parasitics are read once, before the SDC.
- On the placed inputs the clock tree is not built, so the clock check
  and its fault both fail; the fault target then shows only that the
  check can fail.
- The top's what-if sessions read the lane's timing models as they were
  built, so the swaps inside the lanes do not reach the top's figures.
  The lane's own sessions cover them.
- The swaps keep every wire, so the `kit` variant is the ECO's starting
  point. The `repaired` variant sizes and buffers as the ECO stage does
  but legalizes and routes nothing, so it estimates the ECO's first
  round and not its result.
- The IR check adds each level's worst supply net. That bounds the drop
  of each rail but may add a VDD figure to a VSS one.
