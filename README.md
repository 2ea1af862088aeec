# Pepino-RFC

Pepino-RFC is the reference-frame compressor that sits between the codec
engines' AXI interconnect and the NoC of a data-center video transcoder.
Writes to buffers that firmware marks in a 16-entry range table are
compressed one 128-byte block at a time (DPCM and a Rice code on the MSB
planes, truncated LSB planes to a 256, 320 or 384-bit budget), and reads of
those buffers are expanded on the way back. Everything else passes through.
The 288-bit NoC link between two routers crosses the block through two
register stages. The block is implemented flat on ASAP7 with a restricted
cell list, at 1.4 GHz, with `LANES` = 2 encode/decode lanes.

![Placed layout, run 9](runs/pepino_rfc_placed.png)

**Status: not signed off.** The design has been synthesized and placed at
full size; the clock tree, routing and the sign-off run are not done yet.

## Targets

Figures from commit bae4a64 (run 8 of `runs/README.rst`, the CI flow on a clean clone) unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 714 ps, slack >= 0 | -17.0 ps worst slack, TNS -200 ps, at placement with ideal clocks and 5% OCV (within the 36 ps allowed at placement); not routed, not signed off | `make place` in CI |
| Hold at SS and FF | slack >= 0 | not measured (no clock tree yet) | |
| Ring clock | 10 ns, asynchronous | constrained; crossings bounded by `set_max_delay` | early sign-off in CI |
| Uncertainty, derates, port budgets, driver and load | as the limits | sdc, constrained and exceptions pass in both modes | early sign-off in CI |
| Modes | `func`, `shift` | both constrained | early sign-off in CI |
| Outline | near 1.6:1, 62% | core 308.18 x 192.78 um (1.599:1), 61.9% at the floorplan | `make floorplan` in CI |
| Layers | signals M1 to M7 | no signal shape above M7 (placed design only) | `make check-floorplan` in CI |
| Static IR drop | 3% per rail | not measured | |
| Decode latency | at most 18 cycles | 18 cycles (17 for a 16-block burst) | bench run `latency` |
| Encode throughput | at least 3.8 samples a lane cycle | 4.000 | bench run `workload` |
| Decode throughput | at least 3.8 samples a lane cycle | 3.932 | bench run `workload` |
| SLVT share | at most 32% | 8.4% of placed instances (the routed-netlist audit is not written yet) | `make place` in CI |
| Off-list instances | 0 in the routed netlist | not audited; synthesis and placement read only the restricted library | |
| Size | about 80,000 placed instances | 201,114 placed, 184,629 synthesized, at `LANES` = 2 | `make place` in CI |
| Equivalence | placed netlist equal to the RTL | proved (exit 0) | `make equivalence` in CI |
| Scan | 16 chains, `ring_clk` alone on chain 15 | 16 chains, 39,635 scan flops; the shift simulation passed on an earlier netlist of the same flow | `make check-floorplan`, `make scan-shift` |
| Reset | no control output unknown | passes in both input variants | `make xcheck` |

## Open and closed items

Closed:

- Specification, interface, design review table and protocol models (the
  header cache, conflict table and response order were model-checked
  before their RTL; six findings are in the specification and in the
  header cache's unit bench).
- Reference model and vectors; full RTL at `LANES` = 2, chosen from the
  first synthesis (`runs/sizing.rst`); self-checking testbench, all twelve
  runs passing, catching 28 of 30 mutants; restricted library; constraints
  by mode; flow through placement, with placed timing within 5% of the
  period; equivalence of the placed netlist.
- Own checks: cell list, model vectors, floorplan and scan targets, scan
  shift through every chain, four-state reset.

Open (each also in `signoff/pending`):

- Size: 201,114 placed instances against the planned 80,000, and 184,629
  synthesized cells against the 110,000 at which one level is known to fit
  a whole sign-off run on this machine. Most of the excess is the control
  units' storage.
- Clock tree, hold repair, routing, GDS, hand-off views and the whole
  sign-off run: not done, so hold, IR drop, DRC, LVS and the routed-netlist
  audit are unmeasured.
- Review of the later changes (`doc/design_review.rst`): the payload
  buffer's margin at 384 bits (Q1), a set clear racing an install (Q3) and
  a lone ring word after a mid-frame ring reset (Q6).
- The bypass run with seed 2 fails when every register starts at random,
  so some register it depends on has no reset.

Notes:

- Decode latency sits exactly at its limit of 18 cycles.
- Mutants run in CI (28 of 30 caught over all modules, 14 of 20 in control
  logic, against bars of 26 and 14); coverage is not yet part of CI.
- Flat timing across a hierarchy does not apply, since the block is one
  level.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, protocol models |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench; `tb/unit/` unit benches; `tb/models/` macro models |
| `model/` | reference model of the block format; `model/protocol/` Murphi models |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `library/` | restricted library generator and the committed cell list |
| `constraints/` | SDC by mode |
| `flow/` | one Tcl script per layout stage |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `runs/` | run records and the layout picture |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The tools this project needs: the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD (pictures and the
floorplan check), Verilator, Yosys, Python 3, tclsh, and the machine's
sign-off command `signoff`, which is the project's sign-off. Only its
`SIGNOFF PASS` counts as signed off.

The test command, which CI runs (`.ci/run`), is

    make ci

It checks the cell list and the model vectors, runs
`signoff run signoff/pepino_rfc.toml --only lock,design,bench,mutants`, builds the
layout at full size as far as the flow goes (placement), holds it to the
floorplan and scan targets (`make check-floorplan`), runs
`signoff run --early` on the placed design, and proves the placed netlist
equal to the RTL. Other targets: `make model` (protocol models, outside CI),
`make unit` (unit benches), `make picture`, `make signoff` (the whole
sign-off run).
