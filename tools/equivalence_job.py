#!/usr/bin/env python3
"""Job file of the equivalence check: RTL reference against the routed netlist."""
import sys

if len(sys.argv) < 3:
    sys.exit("usage: equivalence_job.py LIBERTY_LIST MACRO.lib ...")
libraries = [line.strip() for line in open(sys.argv[1]) if line.strip()] + sys.argv[2:]
if not libraries:
    sys.exit("equivalence_job.py: no libraries")

print("input_paths:")
print("  - ['in/ref.v', 'in/ref.v.boxes']")
print("  - ['in/net.v', 'in/ref.v.boxes']")
print("verilog_design1_top: 'pepino_rfc'")
print("verilog_design2_top: 'pepino_rfc'")
print("liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]")
print("mode: replace")
# The reference's x (reads past a FIFO's last entry) may take any value
print("golden_x: dont_care")
print("coarse_cells: true")
print("clock: ['clk', 'ring_clk']")
# Two clocks: glitches and crossings are left to the crossing check
print("control_rule: off")
# Functional mode; scan is compared only there
print("constants: {scan_en: 0, test_mode: 0}")
# Both resets held, so that registers that no reset sets are compared from reset
print("reset: {rst_n: 0, ring_rst_n: 0}")
print("reset_cycles: 4")
print("hints: ['in/stages']")
print("budget_wall_s: 1500")
print("threads: 8")
print("report_json: 'report.json'")
