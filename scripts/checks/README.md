<!-- ------------------------------------------------------------------
     README.md
     Own layout checks beside the sign-off run
     ------------------------------------------------------------------ -->

# Layout checks

## 1. Purpose

These checks cover what the sign-off tool leaves out for a design with
hardened lanes: timing across the lane boundary, the clock tree measured
flat through the lanes, the SLVT share and lane utilization from the
databases, the static drop of the two levels added together, and the
effect of the kit update's capacitance on slack. Each prints one line,
`CHECK NAME PASS|FAIL FIGURE LIMIT`, and exits non-zero when it fails or
cannot run.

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
| `check-cap-whatif` | Slack of each level with M2 to M5 capacitance raised | `openroad` | 1.3 min |
| `checks-faults` | Every check above on a planted fault | all | 8 min |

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
| Worst slack with M2 to M5 capacitance 10% higher | at least 0 ps |

## 4. Inputs

`CHECKS_INPUTS` selects the inputs, and every path can be given on the
make command line. The three sets are described in the next table.

| Set | Netlists and SPEF | Databases | Clock tree |
|---|---|---|---|
| `placed` (default) | written from `4_place.odb` with a placement estimate | `4_place.odb` | ideal |
| `final` | the flow's `final.v` and `final.spef` | `final.odb` | propagated |
| `signoff` | `build/signoff/LEVEL/layout/final.v` and `parasitics/SS.spef`, `FF.spef` | `final.odb` | propagated |

The IR check reads `build/signoff/acq_lane/report.json` and
`build/signoff/dunker_acq/report.json` (the figure `ir_drop_pct`).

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

The what-if extracts a routed database twice, with the platform's rules
and with a copy whose M2 to M5 capacitance tables are scaled
(`scale_rules.py`). A placed database has no wires to extract, so its
placement estimate gets the wire capacitance raised on every layer,
which overstates the change where M1, M6 and M7 carry wire. The result
names the method used.

## 6. Faults

Each check has a fault target that passes only if the check fails on a
planted fault, listed in the next table.

| Target | Planted fault | Expected line |
|---|---|---|
| `check-flat-timing-fault` | Lane SPEF copy with `cmd_valid` at 2,000 times its capacitance | slack below -200 ps |
| `check-clocks-fault` | Lane SPEF copy with `core_clk` at 200 times its capacitance | FAIL with figures |
| `check-shares-fault` | Lane database copy with half its cells swapped to SLVT | lane share over 35% |
| `check-ir-fault` | Handmade reports: over the sum, figure missing, file missing | FAIL, and a pass within the sum |
| `check-cap-whatif-fault` | Capacitance tripled in place of the 10% rise | FAIL with figures |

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
- No routed lane or top exists yet. The what-if's extraction path was
  run on a routed seven-cell test block, where every net's capacitance
  rose by exactly 10% on M2 to M5. The `final` and `signoff` input sets
  and the IR check on real reports have not been run.
- The IR check adds each level's worst supply net. That bounds the drop
  of each rail but may add a VDD figure to a VSS one.
