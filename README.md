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
macros. The four-lane derivative `pepino_rfc_x4`, which hardens the lane as
its own block `pepino_lane` and places it four times for 16 samples a cycle
each way and all 16 macros, is built beside it and is not signed off (see
*Four-lane derivative* below).

![Layout run 35, the signed-off layout of release 1.0: memories, AXI strips, link band and ring node](runs/pepino_rfc_layout.png)

**Release 1.0** is commit c8c0daa. **Signed off and released:** the
release run R2 (`make signoff SIGNOFF_FLAGS=--release` on a clean clone of
main at 226956b, which holds the design and flow of c8c0daa and the record of S5) gave
`SIGNOFF PASS pepino_rfc: 29 passed` with the release bars, rebuilt layout
run 35 byte for byte, and the project's own checks passed in the same run
(`runs/release_run.rst`). The earlier sign-off run S5 (`make signoff` on a
clean checkout of f0af2b4) had given `SIGNOFF PASS pepino_rfc: 28 passed`.
The first release run R1, on c8c0daa itself, failed only its record item
(`excepted_endpoints: 31918, recorded as 31558`), because that checkout
still held the record of S4; main now holds S5's record.

The closing sign-off run S5 (`runs/signoff_4.rst`) judged layout run 35,
built by `make signoff` from a clean checkout of commit f0af2b4. The RTL
was frozen at 342fff9 and changed twice since, each time for a failing
test or report: review row Q26 (a hang of the encoder behind a slow NoC
write side, commit 4731ef8) and the slot-response index that the closing
run S4 found past its end (commit f0af2b4). The outline stays that of the
freeze: die 245.484 x 155.520 um (38,178 um2), core 241.164 x 151.200 um.

## State of main

Main holds six RTL mends made after release 1.0 and after the
derivative's freeze, each with a test that fails on 6c22a7c and passes
after it (`runs/resets_and_rates.rst`): budget code 3 encoded as 384 bits,
the conflict table's read share held in every cycle, decoder-write holds
in the flat lanes above one, and, on the NoC side, a core reset taken
through a synchronizer, requests queued in the slices dropped, and a NoC
reset only after both resets are held together for 1,024 `clk` cycles.
The functional constraints and the crossing entries from `rst_n` are
narrowed to the registers that the core reset clears. Power-up now needs
both resets together for at least 1,030 `clk` cycles
(*Pepino-RFC interface*, *Resets*).

Release 1.0 as released stays commit c8c0daa with layout run 35. On main's
RTL (commit 1ac78da; later commits change the bench, the release flow's
hold stage, documents and records) the layouts are release run 39 (setup
+23.3 ps at SS, hold +8.6 ps at FF after extraction; run 38 with scan
shift repaired for hold as a second mode, commit ef25474), lane run L6
(+12.1 ps, +7.4 ps) and top run T13 (+9.6 ps, +8.9 ps), each passing its
route gates, and L6 and T13 proved equal to the RTL. Sign-off of these
layouts:

| Run | Layout | Result |
|---|---|---|
| S6, `make signoff` (whole run of release 1.0, with the crossing entries of 761683f) | 38 | no verdict line: stopped when the session's time ran out; failed crossings (those entries), shift-mode hold (`scan_in[15]`, -11.5 to -20.4 ps) and gate-level simulation (24 of 24 items, the bench's NoC model at power-up), all three mended since |
| S7, `make signoff` (whole run of release 1.0, commit c8a59b3) | 39 | `SIGNOFF PASS pepino_rfc: 28 passed` (record written, 17 figures); setup +30.7 ps at SS, hold +7.5 ps (`func`) and +2.6 ps (`shift`) at FF, gate-level simulation 24 of 24, crossings 10 of 10, mutants 30 of 30 and 19 of 20 in control; the own checks of the same `make signoff` (route gates, cells, utilization, clocks, outline, scan shift, four-state reset, equivalence) all pass (`runs/resets_and_rates.rst`) |
| Release run of release 1.0 | 39 | not made |
| LS5, `make DESIGN=pepino_lane signoff` (whole lane run, commit 857268b) | L6 | `SIGNOFF PASS pepino_lane: 27 passed` (record written); setup +10.1 ps at SS, hold +7.4 ps at FF, gate-level simulation 24 of 24, mutants 28 of 30 and 19 of 20 in control; route gates and equivalence pass (`runs/pepino_lane_signoff.rst`) |
| Top whole run with the checks across both levels | T13 | not made; partial runs of sign-off on T13 (`--only`) passed slack (42 of 42, setup +12.8 ps, hold +8.7 ps, shift mode included), gate-level simulation (24 of 24), rtl, electrical, crossings (11 of 11), size, structure, placement, equivalence, grid, LVS, parasitics, corners, power, IR and macros; their DRC, routing, clocks, levels, sdc, constrained and exceptions checks had not ended when the session's time for runs ran out, and the bench checks passed in the CI run of 857268b |

Open on main:

- The whole sign-off runs in the table above that are not made.
- S7's shift-mode hold passes by 2.6 ps at FF on `scan_in[15]` to the
  ring node's first scan flop, where the flow read 10 ps; that is the
  thinnest hold of the run.

## Release 1.0 targets

Every figure names its run. S5 is the closing sign-off run (commit
f0af2b4, layout run 35), and "flow 35" the flow's own reports and the
project's own checks on that layout, run by the same `make signoff`. Bench
figures are sign-off's bench check in S5. The runs are listed in
`runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, `func` | 714 ps, slack >= 0 | +26.7 ps, TNS 0 (worst path `m_axi_arready` to `u_axi_master.u_ar_slice.out_data_q[65]`); the flow read +22.7 ps after extraction | S5; flow 35 |
| Hold, `func` | slack >= 0 | FF +7.3 ps, TT +14.3 ps, SS +23.9 ps (worst path `scan_in[13]` to a scan flop's SI); the flow read FF +8.2 ps | S5; flow 35 |
| Both modes, all corners | slack >= 0 | slack 42 of 42 items pass; WNS, TNS and worst hold of each mode and corner in `runs/signoff_4.rst` | S5 |
| Ring clock | 10 ns, asynchronous | crossings 8 of 8 items pass (synchronizers, qualified fields, resets) | S5 |
| Constraints | uncertainty, derates, port budgets, driver and load as the limits | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 (23 exceptions, each with its reason) and clocks 16 of 16 items pass in both modes; port skew 4.8 ps at SS | S5 |
| Static IR drop | 3% per rail | VDD 1.47% (10.3 mV), VSS 1.46% (10.2 mV), with each macro at its view's power plus 2.5 mW (estimates) | S5 |
| DRC and LVS | clean | DRC 3 of 3 items pass on the deck's 80 sampled windows of 400, and no signal shape lies on M1 anywhere (route gates); LVS 7 of 7 items pass, by tracing metal and vias to the cells' pins, since ASAP7 has no LVS deck | S5; flow 35 |
| Electrical | slew, capacitance and port buffers as the limits | 13 of 13 items pass | S5 |
| Off-list instances | 0 in the routed netlist | 0 | `make check-layout`, flow 35 |
| SLVT share | at most 32% | 8.44% of 120,213 instances | `make check-layout`, flow 35 |
| Utilization | 62% at the floorplan | 61.85% (frozen core) | `make check-layout`, flow 35 |
| Clock insertion and skew, `clk` | registers within 30 ps of their mean | SS 228.0 to 247.2 ps (mean 234.2, skew 19.3); FF 138.5 to 155.0 ps (skew 16.5); memories 22 to 32 ps before the registers' mean at SS, by plan | `make check-clocks`, flow 35 |
| Clock insertion and skew, `ring_clk` | as `clk` | SS 225.3 to 229.1 ps (skew 3.7); FF skew 4.6 ps | `make check-clocks`, flow 35 |
| Outline | near 1.6:1, long side east-west | core 1.595:1, die 38,178 um2 (goal at most 38,178) | `make check-layout`, flow 35 |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 (none on M1), supply pins on M9 | `make check-route`, flow 35 |
| Decode latency | at most 18 cycles | 18 cycles (17 for a 16-block burst) | S5 |
| Encode throughput | at least 3.8 samples a lane cycle | 4.000 | S5 |
| Decode throughput | at least 3.8 samples a lane cycle | 3.992 at the NoC latency of 40 cycles; 3.8 is held up to 47 cycles (`runs/noc_latency.rst`) | S5 |
| Coverage | 90% of lines and branches | 99.40% of lines (2,170 of 2,183), 99.58% of branches (955 of 959) | S5 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 (one more proved equivalent), 19 of 20 in control | S5 |
| Equivalence | routed netlist equal to the RTL | proved by the project's equivalence check; sign-off's equiv 6 of 6 items pass | `make signoff` of S5; S5 |
| Register pairing | every register paired with the RTL | rtl 7 of 7 items pass with `[[retimed]]` empty; 110 of 73,787 compare points rest on its random runs | S5 |
| Power at TT and SS | estimate | TT 130.7 mW, SS 118.0 mW, each with 64.2 mW in the macros (typical-only views plus 2.5 mW each) | S5 (TT); the power check alone with the SS corner on layout run 35 (SS) |
| Size | about 80,000 placed instances (requirements' estimate) | 120,213 placed instances at `LANES` = 1, 105,334 synthesized; the specification's *Sizing* section gives 1.14 x (63,400 + 41,700 x `LANES`) | flow 35 |
| Scan | 16 chains | 15 chains of 1,433 or 1,434 flops on `clk`, `ring_clk` alone on chain 15 (1,750); shift through every chain passes | `make scan-shift`, flow 35 |

Flat timing across a hierarchy does not apply: the block is one level.

## Release 1.0 open and closed items

Closed:

- Specification, interface, design review (rows R1 to R12, P1 to P6, Q1
  to Q26, each with its test in *Pepino-RFC design review*, section
  *Tests*), protocol models, reference model and vectors.
- RTL at `LANES` = 1 with its queues sized for one lane, and the
  self-checking bench: twelve runs from reset and from random starts, unit
  benches, scan shift and the four-state reset check.
- Flow from synthesis to GDS at full size with no overflow, no router
  violation and no signal on M1; the route gates and equivalence run in CI.
- Sign-off misses of the earlier whole runs: DRC V0.M1.AUX.3 (signals from
  M2), static IR drop (M8 at 10.8 um), scan-enable slew, port buffers, M6
  pads, register pairing (a rename after synthesis, and the slot-response
  index that run S4 found past its end; `[[retimed]]` is empty), review rows
  Q19 and Q20 (unit tests), the four surviving mutants (new bench checks)
  and the encoder hang that the NoC latency sweep found (Q26).
- Hand-off views from layout run 35 (`make handoff`) and
  `doc/integration.rst` with the port timing, the NoC latency envelope,
  power, the two instances and scan.

Open (each in `signoff/pending` with its figure):

- Payload buffer margin (Q1, Q18): the block holds 3.8 samples a lane cycle
  in both directions up to a NoC latency of 47 cycles, against the design
  latency of 40. The chip NoC's latency is not known here.
- Mutant 93 of the control draw survives, because it changes no output; the
  reason is in `signoff/pending`.

Notes and weaknesses:

- Decode latency sits exactly at its limit of 18 cycles.
- The memories have typical timing and power views only, so every path and
  figure that touches them is an estimate.
- A slew gate in `make check-route` crashed OpenROAD when tried, so the
  route gates do not check slew; sign-off's electrical check does.
- The register rename after synthesis covers two arrays by name; a new
  array with a non-zero low index would need adding (synthesis then fails,
  it does not pass quietly).
- The new bench checks for mutants 2, 19, 101 and 102 were first seen to
  catch a hand-made copy of each, and sign-off's mutants check in S5 then
  caught all four.
- The simulator compiles the RTL's immediate assertions (every assertion
  of the RTL is one) without `--assert`, so `tb/run.sh` and sign-off's
  bench and gate-level builds run them; a copy of the write tracker with one
  entry that never matches a bypass B stopped on the tracker's own assertion
  in a `tb/run.sh` build. The bench holds them off until its power-on reset.

## Four-lane derivative

`pepino_rfc_x4` restores the planned four lanes. The lane is hardened on
its own as `pepino_lane` (the released `lane` with four scan chains of its
own) and placed four times, two either side of a spine that holds the
released top logic at `LANES` = 4. Release 1.0 builds from the same sources
with `DESIGN=pepino_rfc`. `make equivalence-release` proved its routed
netlist (layout run 35) equal to the derivative's RTL at one lane up to
6c22a7c; the mends of *State of main* change release 1.0's function, so
layout run 38 is the one-lane layout of main's RTL. Each level is
built with `make DESIGN=pepino_lane` or `make DESIGN=pepino_rfc_x4`; the top
reads the lane's views from `build/pepino_lane/views/`. The plan and the
sizes are in the specification's part *Four-lane derivative*, the review
rows in *Pepino-RFC design review* (X1 to X10), and the runs in
`runs/README.rst`.

![Placement of top layout run T11: the four lanes, the spine with the eight header memories, the link channel and the AXI strips](runs/pepino_rfc_x4_placed.png)

**Status: the RTL was frozen at 727f5dc and has since taken the mends of
*State of main* above. The lane block is signed off on main's RTL (LS5,
`SIGNOFF PASS pepino_lane: 27 passed`); the top is not signed off on it.** Both levels are built to GDS by `make` from a clean
checkout and have been through whole sign-off runs on the frozen RTL. The
lane's run LS4 (a clean clone of 727f5dc) gave `SIGNOFF PASS pepino_lane:
27 passed`. The top's run TS4 (the same clone, with LS4's report for its
levels check) gave `SIGNOFF FAIL pepino_rfc_x4 (not signed off): 28 passed;
failed: electrical`: setup, hold, the static drop, DRC, LVS, the levels
check and the throughput goals all pass, and the one failing item is a port
net on which the global-route repair had hung an OR gate beside the port's
buffer. The ECO stage now puts such loads behind a buffer of their own
(e2e072c, layout run T12), and the partial runs TS4b and TS4c pass the
electrical, slack, LVS, routing, equivalence, gate-level simulation, macro
and grid checks there; a whole run on T12 has not been made.

The first full pass (runs L4, T10, LS3 and TS3) asked for two RTL changes,
and both are made: the four throughput changes (two hold registers for
decoder writes in the lane, header groups fetched ahead of their reads, the
header write sent when its read-modify-write starts, and a write cap of 48
with the reads kept to their share of 16), and the lanes'
`dec_data_valid` gated by the port guard's absorbing register alone, which
took the core reset synchronizer off the top's worst paths. Each is off at
one lane, and `make equivalence-release` proves release 1.0's routed
netlist equal to the RTL. The second full pass (L5, T11, LS4, TS4) asks for
no further RTL change: the top's and the flat timing meet with a few
picoseconds, the bench meets its goals, and what stays open is layout
closure and the header cache's hardening, neither of which changes the RTL
of the lane or of the top's logic. The derivative's RTL was frozen at 727f5dc, and the only RTL changes since
are the mends of failing tests in *State of main*. At the frozen RTL, 62% utilization at 1.6:1 gives a core of
388.9 x 243.1 um (die 393.3 x 247.4 um with the 2.16 um margin), which is
lower than the 250.8 um that two lanes, the link channel and the strips
stack to; the layouts use the core that the spine and the strips' power
band ask for, 424.224 x 265.140 um (die 428.544 x 269.460 um).

Runs named here: lane layout run L5 and top layout run T11, rebuilt by
`make` on a clean clone of 727f5dc, and T12, T11 with the ECO stage of
e2e072c (`runs/pepino_lane_layout.rst`, `runs/pepino_rfc_x4_layout.rst`);
lane sign-off run LS4 (`runs/pepino_lane_signoff.rst`); top sign-off run
TS4 on T11 and the partial run TS4b on T12
(`runs/pepino_rfc_x4_signoff.rst`); the checks across both levels on L5 and
T11 (`runs/levels.rst`); the bench figures are those of LS4's bench check,
and the synthesis figures those of the same clone. Earlier figures (L4,
T10, LS3, TS3 on 111016e) are in the same records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane setup, `func`, SS | slack >= 0 | +10.1 ps (the flow's route gate +12.0 ps) | LS5 (L6) |
| Lane hold, both modes | slack >= 0 | `func` FF +7.4 ps, `shift` FF +7.4 ps | LS5 (L6) |
| Lane static drop | 1.0% (its share) | VDD 0.55% (3.9 mV), VSS 0.71% (5.0 mV), tile buffers at 2.5 mW each (estimate) | LS5 (L6) |
| Lane DRC, LVS, electrical, grid, equivalence, register pairing, gate-level simulation | clean | pass (gate-level simulation 24 of 24 from random starts) | LS5 (L6) |
| Lane mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (survivors 0 and 26, and 100 in control) | LS5 |
| Lane coverage | lines and branches | 100% of 858 lines and of 324 branches | LS5 |
| Lane size | 80,000 cells (ceiling) | 44,658 synthesized, 49,429 placed instances, core 14,411 um2 | LS5 (L6) |
| Top setup, `func`, SS | slack >= 0 | +4.4 ps over 104,022 endpoints | TS4 (T11); TS4b (T12) |
| Top hold | slack >= 0 | FF +9.9 ps | TS4 (T11); TS4b (T12) |
| Top static drop | 2.0% (its share) | VDD 1.62% (11.3 mV), VSS 1.87% (13.1 mV, at lane 3) | TS4 |
| Top electrical | clean | T11 fails one item: `m_axi_awready` meets an OR gate with no buffer between; T12 passes 13 of 13 | TS4; TS4b |
| Top DRC, LVS, grid, crossings, equivalence, register pairing, gate-level simulation, constraints, levels | clean | pass (DRC on 233 sampled windows of 1,161; levels on LS4's report) | TS4 |
| Top mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 17 of 20 in control (survivors 91, 99 and 104 in control; mutant 7 is caught by the bypass run's writes through every tracker entry) | bench check of the CI run on a clean clone of 857268b |
| Top coverage | lines and branches | 100% of 2,285 lines, 1,016 of 1,017 branches (one branch of the write tracker not reached) | bench check of the CI run on a clean clone of 857268b |
| Top throughput and latency goals | 3.8 a lane, 15.2 for the block, 18 cycles | pass (3.904, 4.000, 15.616, 16.0, 18) | TS4 |
| Power at TT | \- | 297.1 mW, each lane at 42.46 mW and the memories estimated | TS4 |
| Top setup, `func`, SS, in the flow | slack >= 0 | +4.8 ps (TNS 0) after the ECO stage, -3.9 ps before it; route gate +4.9 ps; hold at FF +10.3 ps | T11 |
| Flat timing, both levels | slack >= 0 | setup at SS +3.0 ps (the NoC R slice into lane 0's decoder window); hold at FF +9.1 ps; shift passes | `make flat-timing`, L5 and T11 |
| Decode crossings (X6) | one cycle each | `dec_data` +3.0 ps or more, staging read +9.2 ps, `rs_rd_data` +16.2 ps, `rs_done` +186 ps | `make flat-timing`, L5 and T11 |
| `dec_data_used` feedthrough (X5) | slack >= 0 | +46.7 ps or more | `make flat-timing`, L5 and T11 |
| Clock skew over both levels | registers within 30 ps of their mean | farthest 18.4 ps at SS and 21.0 ps at FF, over 60,617 registers | `make check-level-clocks`, L5 and T11 |
| Off-list cells, SLVT on clocks, SLVT share | 0, 0, at most 32% | 0, 0, 16.32% of 346,194 instances | `make audit-levels`, L5 and T11 |
| Utilization | 62% | spine 59.7% at synthesis; the whole core about 52% (see open items) | T11 |
| Outline | near 1.6:1, long side east-west | die 428.544 x 269.460 um, core 424.224 x 265.140 um (1.6:1) | T11 |
| Encode throughput | 3.8 a lane, 15.2 for the block, for four-block and single-block bursts at every sample depth and budget | 3.904 a lane, 15.65 for the block (single-block writes 3.904, 15.65); at 256 bits 4.000 with 8-bit and 3.936 with 10-bit samples beside reads of another buffer; every depth and budget 3.904 or more (`runs/resets_and_rates.rst`) | bench check on 1ac78da |
| Decode throughput | 3.8 a lane, 15.2 for the block, for four-block and single-block bursts at every sample depth and budget | 4.000 a lane, 16.00 for the block (single-block reads 4.000, 16.00); every depth and budget 3.984 or more | bench check on 1ac78da |
| Decode latency | at most 18 cycles, every lane | 18 cycles | LS4 bench |
| Top size | 105,000 cells, above which the header cache is hardened | 113,186 synthesized, 150,962 cells placed and routed | synthesis; T11 |
| Scan | lane chains and top chains | 16 lane chains of 2,371 flops, wired in the RTL, and 16 top chains of 1,471 to 1,750 flops; shift through all 32 passes | `make DESIGN=pepino_rfc_x4 scan-shift`, L5 and T11 |
| Reset check of the top's RTL | no unknown control output | passes with inputs at 0 and at X | `make DESIGN=pepino_rfc_x4 xcheck`, 727f5dc |
| Equivalence, top | routed netlist equal to the RTL | proved with the lanes compared at all their pins, scan pins included, on T11 | `make DESIGN=pepino_rfc_x4 equivalence` (TS4's target) |
| Equivalence, release 1.0 | routed netlist of layout run 35 equal to the RTL at one lane | proved | `make equivalence-release`, 727f5dc |
| CI | both levels on a clean clone with an empty HOME, under 60 minutes | passed in 70 minutes on 857268b beside two sign-off runs, over the 60-minute aim (67 minutes on 1eac546); it rebuilt lane run L6 and top run T13 byte for byte | `.ci/run` |

Closed:

- Specification part, interface section and review rows X1 to X10 for the
  derivative; the protocol models of the conflict table's write cap and of
  the four-lane changes (header groups fetched ahead, the early header
  write, the reads' share), each new rule with a switch that fails its
  model when turned off.
- RTL: `pepino_lane`, `pepino_rfc_x4`, and the top's changes for four lanes
  (write cap of 48 entries, write tracker and sequencer of 16 a lane, queues
  by lane), each neutral for release 1.0 by `make equivalence-release`. The
  lane chains are wired to the top's scan ports in the RTL, and the write
  arbiter forms its drain ready lane by lane (d572b5a).
- Throughput: the four changes of 727f5dc bring the bench to 3.904 encode
  and 4.000 decode a lane (15.62 and 16.00 for the block), with the decode
  latency at 18 cycles. The header cache's unit bench passes at one and
  four lanes and checks the fills ahead against their rule.
- Timing: the lanes' `dec_data_valid` no longer passes the core reset
  synchronizer's output, and the top's flow, its route gate and the flat
  timing of both levels meet at SS with hold met at FF (T11).
- The four-lane bench (twelve runs, all passing) and the lane's flow to
  GDS with its views; the top's flow to a merged GDS with a scripted ECO
  stage, and a floorplan that grows the core until the north strip's power
  band serves; both levels in `make ci`; the own checks across both
  levels, each seen to fail on a bad input.
- The top's static drop: M7 straps across each lane's centre line and an M8
  pair in the strips' bands beside the lanes (5ebcf32, 69f6b4d, 97b32c2).
- The lane block's sign-off: run LS4 on a clean clone of 727f5dc gave
  `SIGNOFF PASS pepino_lane` (LS3 had on 111016e).
- The top's setup and throughput goals, open in TS3, pass in TS4.
- Review of the surviving mutants of TS3 (see the weaknesses).
- Release 1.0's release run R2 (above).
- The RTL freeze at 727f5dc.

Open (in `signoff/pending` with its figure where a sign-off check or target stands behind it):

- The top is not signed off. Its whole run TS4 on T11 failed one
  electrical item, a port net that the global-route repair had hung logic
  on; the ECO stage of e2e072c fixes it (T12), and the partial runs TS4b
  and TS4c pass electrical, slack, LVS, routing, equivalence, gate-level
  simulation, macros and grid there, but a whole run on T12 has not been
  made. With no pending row for it, the item is open here, not in
  `signoff/pending`.
- The top's own logic is 113,186 cells, above 105,000, so the header cache
  with the conflict table and its eight memories is to be hardened as a
  second block. That has not been started.
- Utilization: with the spine at 62% (review row X3) and the lanes at 65%,
  the whole core is about 52% full, because the strips and the link
  channel beside the lanes hold almost nothing. The contents need
  94,548 um2 at 62%, which at 1.6:1 would be a core of 388.9 x 243.1 um,
  lower than two lanes stacked with the channel and the strips (250.8 um).
- The conflict table's four-state unit test fails on the RTL (see the
  weaknesses).

Weaknesses:

- Margins are thin on the frozen RTL: the lane's setup is +4.7 ps and its
  hold +5.3 ps in LS4, the top's flow +4.8 ps, and flat setup +3.0 ps.
  Runs that differ only in the power grid moved the `dec_data` crossings by
  up to 20 ps (T6 to T9), so a single layout's slack is no firm figure.
- A copy of the NoC R slice's register for each lane (run T7) made timing
  worse and was taken out again; it is recorded, not in the RTL.
- The bench's throughput figures are printed, not enforced in the runs;
  sign-off's goals judge them.
- The early header write relies on its B coming back no sooner than five
  cycles after the read-modify-write starts, as the header cache's RTL
  derives from its FIFO, slices and B stage. The protocol models take that
  figure from the RTL, and the header cache's unit bench checks the line at
  each B with its own NoC model's fastest B of four cycles; the figure was
  not traced through the top. The four-lane bench passes every run with a
  NoC write latency of 0, and every run but `hazards` with a NoC latency of
  0, 1 or 3 cycles both ways. There `hazards` reports 14 errors in its
  held-fill rounds ("the held group was not fetched by fill slot 1"), whose
  set-up assumes the bench's NoC read latency; whether anything but the
  rounds' timing lies behind them was not settled.
- Mutants of the top in TS4: survivors 6 (the stale compare of fill slot
  3) and 24 (the ring reset synchronizer's test-mode path) have new checks
  in the bench since. Sign-off's mutants check on that bench, as the CI
  run on e0b41df made it, caught 30 of 30 (two more proved equivalent) and
  17 of 20 in control. Mutant 24 had been caught by the core reset's
  test-mode run only by the phase of the two clocks.
- The other survivors: the lane's 0 (`wr_error` stuck at 0) and 26 (the
  stream swap) in LS4 change no output of the top. The top's control
  mutants 104 (the decoder's error bit) and 99 (the clear of `rs_error`
  alone) change no output, as release 1.0's mutant 93, and 91 (lane 3's selection-queue pop)
  differs only within two edges of a reset, so it changes nothing under the
  four-cycle reset rule. These are argued and watched by monitors in
  simulation, not proved (`runs/pepino_rfc_x4_bench.rst`).
- In the four-state simulator, release 1.0's workload, core_reset and
  hazards runs fail, and so does the four-lane single_blocks run. The
  conflict table compares a write against an entry's old tag in the cycle
  after a read's insert (and a read after a write's), and that tag is
  unknown for an entry never written since power-on, so the write ready is
  unknown. Silicon can only wait one cycle there, and the Verilator
  workload never did. The evidence, a candidate fix tried on a copy and
  the unit test that shows both effects (`make unit-table`,
  `make xcheck-table`) are in `runs/four_state_bench.rst`. The RTL is
  unchanged, so the unit test fails on it and stands out of `make unit` and
  CI as a listed miss; it is a reason on record for a later RTL change.
- The bench fix for gate-level simulation was checked in a build of the RTL
  bench with assertions and random starts (seeds 1 to 5 pass, where seeds 3
  and 5 failed before) and with an injected failing invariant, which still
  stops the run; in that slower build the vectors and hazards runs needed
  longer than the script's 60 s and were run alone, and pass.
- The floorplan's rule for the north strip's power band accepts a height
  only where the mesh covers the band with both nets or a pair of band
  straps fits clear of it; a single strap beside a mesh strap was not
  drawn by the grid stage, and why was not found.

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
| `flow/` | one Tcl script per layout stage, the GDS merge and the hand-off views, for release 1.0; `flow/pepino_lane/` and `flow/pepino_rfc_x4/` for the two levels of the four-lane derivative |
| `designs/` | design descriptions of the lane block and the four-lane top (release 1.0's is `design.json`) |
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

It checks the cell list and the model vectors and builds the restricted
library. Then, side by side, it runs the bench checks of each level
(`signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants`
for release 1.0 and the four-lane top, and without mutants for the lane,
which is tested where it stands in the top's bench), the lane's flow, and
the top's synthesis. The lane's flow goes at full size through detailed
routing to the GDS, holds the placed design to the floorplan and scan
targets (`make check-floorplan`), runs `signoff run --early` on the placed
design, runs the route gates (`make check-route`: unconstrained endpoints,
unmatched constraints, macros, supplies, unrouted nets, router violations
and slack, against `signoff/pending`, and that no signal lies below M2),
proves the routed netlist equal to the RTL, and writes the views that the
top reads. The top's flow then does the same on those views. Release 1.0's
layout is not rebuilt in CI; `make` rebuilds it. With both levels, `make
ci` passed on a clean clone of e0b41df with an empty HOME in 37 minutes on
this machine (review row X10 asks for under 60), and earlier on 6f5b090 in
56 minutes. Release 1.0's CI, before
the derivative, passed on a clean clone of 638cf6b with an empty HOME in 32
minutes on this machine, and on a clean clone of 6d31364 in
27 minutes. Other targets: `make model` (protocol models, outside CI), `make unit` (unit
benches), `make picture`, `make handoff` (the hand-off views into
`build/handoff/`, with their port timing), `make check-views-selftest` (the
views check on bad copies), `make handoff-doc` (the port timing into
`doc/integration.rst`), `make check-layout` (audit, utilization, clocks,
outline), `make signoff` (the whole sign-off run with `--record`, then the
own checks; `make signoff SIGNOFF_FLAGS=--release` for a release, and
`signoff run signoff/pepino_rfc_power_ss.toml --only power` for the power
at SS).

The four-lane derivative signs off with `make DESIGN=pepino_rfc_x4 signoff`.
It runs the lane block's whole sign-off run, then the top's, each with its
route gates and equivalence, and then the checks across both levels, which
read the top's routed netlist with the lane's under each of the four lane
instances: `make flat-timing` (setup at SS and hold at FF in both modes, with
the worst path through each decode crossing of every lane),
`make check-level-clocks` (the registers of both levels within 30 ps of their
mean), `make audit-levels` (cell list, SLVT on clock nets and the SLVT share
of the whole block), and the scan shift through all 32 chains and the reset
check of the top's RTL (`make DESIGN=pepino_rfc_x4 scan-shift xcheck`). The
tools that run them are listed in `tools/README.rst`.

The hand-off views name the layout they were written from in
`build/handoff/manifest.txt` and `README.txt`: its DEF, stage, run, commit,
and whether it is the signed-off layout. `HANDOFF_RESULTS` takes the views
from a layout folder built elsewhere, and `HANDOFF_RUN`, `HANDOFF_COMMIT` and
`HANDOFF_SOURCE_NOTE` (by default "best routed layout, not signed off") name
it. The views of release 1.0, and the port timing in `doc/integration.rst`,
are from the final stage of layout run 35 (commit f0af2b4), the layout
that S5 signed off.
