# Verification, sign-off runs and CI

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)
SIGNOFF_CORES := 8
# The lane shares the machine with the top's flow, so its runs take its threads
ifeq ($(DESIGN),pepino_lane)
SIGNOFF_CORES := $(THREADS)
endif
# The top's early run takes six minutes with four jobs as with eight, so it
# takes four and leaves the other cores free
EARLY_CORES := $(if $(filter pepino_rfc_x4,$(DESIGN)),4,$(SIGNOFF_CORES))
# A whole run holds several layout sessions at once; four jobs stay within
# the machine's 48 GB at this size.
SIGNOFF_WHOLE_CORES := 4
# A whole run records its figures in runs/signoff.csv, which is then
# committed; a release adds --release
SIGNOFF_FLAGS := --record

include tools/equivalence.mk
include tools/scan_shift.mk
include tools/xcheck.mk

.PHONY: check-model model unit unit-table bench early equivalence scan-shift xcheck xcheck-table signoff ci

# Reference model and its vectors
check-model:
	python3 model/check_model.py
	python3 model/gen_cases.py --check

include model/protocol/model.mk

# Unit benches, the NoC side's also in four states
unit:
	mkdir -p $(BUILD)/unit/lane $(BUILD)/unit/decoder $(BUILD)/unit/hc $(BUILD)/unit/ring $(BUILD)/unit/ctrl $(BUILD)/unit/noc
	$(MAKE) -f tb/unit/Makefile.decoder BUILD=$(BUILD)/unit/decoder THREADS=4
	$(MAKE) -f tb/unit/Makefile.lane run BUILD=$(abspath $(BUILD))/unit/lane
	$(MAKE) -f tb/unit/Makefile.hc run
	$(MAKE) -f tb/unit/Makefile.ring
	$(MAKE) -f tb/unit/Makefile.ctrl run
	$(MAKE) -f tb/unit/Makefile.noc run BUILD=$(abspath $(BUILD))/unit/noc
	$(run_noc_side)

# Sign-off checks of the sources: lock, the design description, the bench,
# its coverage and its mutants. The lane is tested where it stands, by the
# top's bench, and its mutants run at the top.
ifeq ($(DESIGN),pepino_lane)
BENCH_CHECKS := lock,design,bench,coverage
else
BENCH_CHECKS := lock,design,bench,coverage,mutants
endif

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bench

# Constraints and taps on the placed design
early: $(RESULTS)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/place.def -j $(EARLY_CORES) --out $(SIGNOFF_OUT)/early

# Placed netlist, for the scan-shift run
$(RESULTS)/place.v: $(RESULTS)/place.odb flow/netlist.tcl
	$(call run_stage,netlist)

# Routed netlist against the RTL; the final stage writes it
$(RESULTS)/final.v: $(RESULTS)/final.odb

equivalence: $(RESULTS)/final.v
	$(call run_equivalence,$(abspath $(RESULTS))/final.v,$(abspath $(RESULTS))/stages)

# Own checks: scan shift through every chain, no unknown control output after reset
scan-shift: $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_SHIFT_DIR)/cells.v
	$(run_scan_shift)

xcheck:
	$(run_xcheck)

# Conflict table unit test in both simulators. Release 1.0's table fails
# both, as its compare in the cycle after the other port's insert is stale.
unit-table:
	$(MAKE) -f tb/unit/Makefile.table run BUILD=$(abspath $(BUILD))/unit/table

xcheck-table:
	$(run_table_xcheck)

# Whole sign-off run from the GDS up, then the own checks, outside CI. Every
# part runs, and the target fails if any of them failed. The derivative's
# levels sign off as levels.mk sets out.
ifeq ($(DESIGN),pepino_rfc)
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_WHOLE_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for check in check-route check-layout scan-shift xcheck equivalence; do \
		$(MAKE) $$check || status=1; \
	done; \
	exit $$status
endif

include levels.mk

# The test command of the README. Release 1.0 keeps its bench checks; its
# layout is rebuilt by `make`, outside CI. The lane's flow runs beside the
# benches and the top's synthesis, and the top's flow follows on the lane's
# views.
ci: check-library check-model library
	$(MAKE) -j 3 ci-benches ci-lane ci-top-synth
	$(MAKE) DESIGN=pepino_rfc_x4 ci-flow

ci-benches:
	$(MAKE) DESIGN=pepino_rfc bench
	$(MAKE) DESIGN=pepino_rfc_x4 bench
	$(MAKE) DESIGN=pepino_lane bench

# The top's floorplan reads the lane's views, so the lane writes them here
ci-lane:
	$(MAKE) DESIGN=pepino_lane THREADS=4 ci-flow views

ci-top-synth:
	$(MAKE) DESIGN=pepino_rfc_x4 synth

# One level's flow through detailed routing to the GDS, with its gates
ci-flow: place check-floorplan early gds check-route equivalence

.PHONY: ci-benches ci-lane ci-top-synth ci-flow
