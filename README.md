# Pepino-RFC

Pepino-RFC is the reference-frame compressor that sits between the codec
engines' AXI interconnect and the NoC of a data-center video transcoder.
Writes to buffers that firmware marks in a 16-entry range table are
compressed one 128-byte block at a time (DPCM and a Rice code on the MSB
planes, truncated LSB planes to a 256, 320 or 384-bit budget), and reads of
those buffers are expanded on the way back. Everything else passes through.
The 288-bit NoC link between two routers crosses the block through two
register stages. The block is implemented flat on ASAP7 with a restricted
cell list, at 1.4 GHz, with `LANES` = 1 encode/decode lane and 10 SRAM
macros.

![Placed layout, run 31](runs/pepino_rfc_placed.png)

**Status: not signed off.** The block is routed and streamed at full size,
and two whole sign-off runs have been made on routed layouts
(`runs/signoff_1.rst`, `runs/signoff_2.rst`); their misses and the items
still open are listed below and in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit 342fff9. Outline: die 245.484 x
155.520 um (38,178 um2), core 241.164 x 151.200 um (36,464 um2), from
(cell area 15,204.7 + macro area 7,325.6 um2) / 0.62 at 1.6:1.

## Targets

Layout figures are from run 31 of `runs/README.rst` (commit 40cbb19, the
flow as CI runs it) or run 30 where a row says so, sign-off figures from
the second whole sign-off run on layout run 30 (`runs/signoff_2.rst`), and
bench figures from the bench at commit 342fff9, unless a row says
otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 714 ps, slack >= 0 | +1.3 ps after extraction (flow, run 31); sign-off's slack check passes in both modes at SS, TT and FF on run 30 | `make check-route`; sign-off run 2 |
| Hold at SS and FF | slack >= 0 | FF +7.1 ps, SS +29.5 ps (run 31); run 30 had 3,399 hold buffers, 183 before memory inputs; sign-off's hold and removal pass on run 30 | `make check-route`; sign-off run 2 |
| Ring clock | 10 ns, asynchronous | crossings listed and passing in sign-off | sign-off run 2 |
| Uncertainty, derates, port budgets, driver and load | as the limits | sdc, constrained and exceptions pass on the placed design | `make early` in CI |
| Modes | `func`, `shift` | both timed at SS, TT and FF | sign-off run 2 |
| Outline | near 1.6:1, 62% | core 1.595:1, 61.79% at the floorplan (69 to 70% after placement, repair and the tree) | `make check-layout` |
| Layers | signals M1 to M7, power M8 and M9 | routing passes with the top layer at M7; supply pins on M9 | sign-off run 1; `make check-layout` |
| Static IR drop | 3% per rail | VSS 3.07% on run 30, over the limit (run 25 read VDD 2.01%, VSS 2.49%); estimates, since the macros' power is the 2.5 mW each that the limits give | sign-off runs 1 and 2 |
| Decode latency | at most 18 cycles | 18 cycles (17 for a 16-block burst) | bench run `latency` |
| Encode throughput | at least 3.8 samples a lane cycle | 4.000 | bench run `workload` |
| Decode throughput | at least 3.8 samples a lane cycle | 3.992 | bench run `workload` |
| SLVT share | at most 32% | 8.67% of 120,486 instances (run 30) | `make audit-cells` |
| Off-list instances | 0 in the routed netlist | 0 (run 30) | `make audit-cells` |
| Clock insertion and skew | port registers within 30 ps of the mean | `clk` 247.8 to 276.8 ps at SS (mean 256.1), 153.3 to 174.2 ps at FF (run 30); memories 15 to 30 ps early by plan; sign-off's clocks check passed on run 25 | `make check-clocks` |
| Size | about 80,000 placed instances | 119,496 at the end of the flow, 105,045 synthesized, at `LANES` = 1 | run 31 |
| Equivalence | routed netlist equal to the RTL | proved | `make equivalence` in CI; sign-off equiv passes |
| Scan | 16 chains | 15 chains of 1,433 or 1,434 flops on `clk`, `ring_clk` alone on chain 15 (1,750) | `make check-floorplan` |
| Coverage | 90% of lines and branches | 99.40% of lines, 99.48% of branches | CI on a clean clone of 40232b7 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | CI on a clean clone of 40232b7 |
| DRC and LVS | clean | LVS passes; DRC: 5 V0.M1.AUX.3 markers open (the M6.W.2 markers of run 25 are gone) | sign-off run 2 |

Flat timing across a hierarchy does not apply: the block is one level.

## Open and closed items

Closed:

- Specification, interface, design review tables (rows R1 to R12, P1 to
  P6, Q1 to Q25) and protocol models; reference model and vectors.
- Full RTL at `LANES` = 1 with its queues sized for one lane
  (`runs/sizing.rst`), frozen; the self-checking bench passes all twelve
  runs from reset and from random starts (gate simulation in sign-off).
- Flow from synthesis to GDS at full size: clock tree, hold repair, routing
  with no overflow and no router violation, extraction, KLayout merge;
  route gates and equivalence of the routed netlist in CI.
- Hand-off views (`make handoff`) and `doc/integration.rst`.
- Own checks: cell list, model vectors, floorplan and scan targets, scan
  shift through every chain, four-state reset, routed-netlist audit,
  utilization, clocks, outline, route gates.

Open (each also in `signoff/pending`, with its figure):

- Sign-off on the final layout: the second whole run (layout run 30)
  failed on electrical slew (43 scan-enable pins, mended in run 31 and
  passing there), static IR drop on VSS (3.07% against 3%) and DRC
  V0.M1.AUX.3 (5 markers inside standard cells where the router's M1 meets
  a cell's V0). Its rtl check passed; its clocks, sdc, constrained and
  exceptions checks had not ended when this README was written, and the
  first run passed clocks, sdc and constrained on run 25.
- Size: 119,496 instances against the planned 80,000, with `LANES` below
  its range.
- Review rows Q18 (payload buffer margin above a NoC latency of about 45
  cycles), Q19 and Q20 (fill starvation and install merge, which the RTL
  appears to prevent but no test shows).

Notes:

- Decode latency sits exactly at its limit of 18 cycles.
- Setup at the end of the flow has 1.3 ps of margin.
- A slew gate in `make check-route` (scan-enable tree free) crashed OpenROAD
  when tried, so the route gates do not check slew; sign-off's electrical
  check does.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, protocol models, integration |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench; `tb/unit/` unit benches; `tb/models/` macro models |
| `model/` | reference model of the block format; `model/protocol/` Murphi models |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `library/` | restricted library generator and the committed cell list |
| `constraints/` | SDC by mode |
| `flow/` | one Tcl script per layout stage, the GDS merge and the hand-off views |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `runs/` | run records and the layout picture |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The tools this project needs: the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD (pictures, the
floorplan check, the route gates and the layout checks), KLayout (the GDS
merge), Verilator, Yosys, Python 3, tclsh, and the machine's sign-off command
`signoff`, which is the project's sign-off. Only its `SIGNOFF PASS` counts as
signed off.

The test command, which CI runs (`.ci/run`), is

    make ci

It checks the cell list and the model vectors, runs
`signoff run signoff/pepino_rfc.toml --only lock,design,bench,coverage,mutants`,
builds the layout at full size through detailed routing to the GDS, holds
the placed design to the floorplan and scan targets (`make check-floorplan`),
runs `signoff run --early` on the placed design, runs the route gates
(`make check-route`: unconstrained endpoints, unmatched constraints, macros,
supplies, unrouted nets, router violations and slack, against
`signoff/pending`), and proves the routed netlist equal to the RTL. On a
clean clone of f9cffbe with an empty HOME it passed in 30 minutes on this
machine. Other
targets: `make model` (protocol models, outside CI), `make unit` (unit
benches), `make picture`, `make handoff` (the hand-off views into
`build/handoff/`, with their port timing), `make check-views-selftest` (the
views check on bad copies), `make handoff-doc` (the port timing into
`doc/integration.rst`), `make check-layout` (audit, utilization, clocks,
outline), `make signoff` (the whole sign-off run and the own checks).

The hand-off views name the layout they were written from in
`build/handoff/manifest.txt` and `README.txt`: its DEF, stage, run, commit,
and whether it is the signed-off layout. `HANDOFF_RESULTS` takes the views
from a layout folder built elsewhere, and `HANDOFF_RUN`, `HANDOFF_COMMIT` and
`HANDOFF_SOURCE_NOTE` (by default "best routed layout, not signed off") name
it. The views made so far, and the port timing in `doc/integration.rst`,
are from the final stage of layout run 31 (commit 40cbb19), the best routed
layout, not signed off.
