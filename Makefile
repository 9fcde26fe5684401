THREADS ?= 8
VT_LIST ?= LVT RVT SLVT
RTL_DIR ?= rtl
BUILD ?= build
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

LANE_SDC ?= constraints/acq_lane/func.sdc
TOP_SDC ?= constraints/acq_top/func.sdc

include flow/flow.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/timing.mk

.PHONY: lane lane-synth lane-scan lane-floorplan lane-pdn lane-gpl lane-place lane-check lane-abstract \
  lane-stitch lane-cts lane-grt lane-route lane-final lane-gds
lane: lane-gds lane-check lane-abstract
lane-synth: $(BUILD)/acq_lane/synth.odb
lane-scan: $(BUILD)/acq_lane/scan.odb
lane-floorplan: $(BUILD)/acq_lane/floorplan.odb
lane-pdn: $(BUILD)/acq_lane/pdn.odb
lane-gpl: $(BUILD)/acq_lane/gpl.odb $(BUILD)/acq_lane/checks.rpt
lane-place: lane-gpl $(BUILD)/acq_lane/place.odb
lane-check: $(BUILD)/acq_lane/floorplan_check.rpt
lane-stitch: $(BUILD)/acq_lane/stitch.odb
lane-cts: $(BUILD)/acq_lane/shift_hold.odb
lane-grt: $(BUILD)/acq_lane/grt.odb
lane-route: $(BUILD)/acq_lane/route.odb
lane-final: $(BUILD)/acq_lane/final.odb
lane-gds: $(BUILD)/acq_lane/final.gds
lane-placed-views: $(PLACED_LANE_VIEWS)
lane-abstract: $(LANE_VIEWS)

.PHONY: top top-synth top-scan top-floorplan top-pdn top-gpl top-place top-check \
  top-stitch top-cts top-grt top-route top-eco top-final top-gds
top: top-gds top-check
top-synth: $(BUILD)/acq_top/synth.odb
top-scan: $(BUILD)/acq_top/scan.odb
top-floorplan: $(BUILD)/acq_top/floorplan.odb
top-pdn: $(BUILD)/acq_top/pdn.odb
top-gpl: $(BUILD)/acq_top/gpl.odb $(BUILD)/acq_top/checks.rpt
top-place: top-gpl $(BUILD)/acq_top/place.odb
top-check: $(BUILD)/acq_top/floorplan_check.rpt
top-stitch: $(BUILD)/acq_top/stitch.odb
top-cts: $(BUILD)/acq_top/shift_hold.odb
top-grt: $(BUILD)/acq_top/grt.odb
top-route: $(BUILD)/acq_top/route.odb
top-eco: $(BUILD)/acq_top/eco.odb
top-final: $(BUILD)/acq_top/final.odb
top-gds: $(BUILD)/acq_top/final.gds

.PHONY: images
images: runs/acq_lane_placed.png runs/acq_top_placed.png

# The floorplan check must fail on a damaged lane. A crash is no detection,
# so the check must also reach its verdict and name each fault that the case
# puts in.
.PHONY: test-floorplan-check
test-floorplan-check: $(BUILD)/acq_lane/place.odb
	@env $(call level_env,acq_lane) STAGE_INPUT=$(abspath $<) STAGE_OUTPUT=$(abspath $(BUILD)/acq_lane/damaged.odb) \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/floorplan_check_bad_lane.tcl > $(BUILD)/acq_lane/damaged.log 2>&1 \
	  || { tail -30 $(BUILD)/acq_lane/damaged.log; exit 1; }
	@! env $(call level_env,acq_lane) STAGE_INPUT=$(abspath $(BUILD)/acq_lane/damaged.odb) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/floorplan_check.tcl > $(BUILD)/acq_lane/damaged_check.log 2>&1
	@grep '^FAIL' $(BUILD)/acq_lane/damaged_check.log
	@grep -q '^floorplan check: [0-9]* failures' $(BUILD)/acq_lane/damaged_check.log
	@grep -q '^FAIL pin lane_valid is on the north edge' $(BUILD)/acq_lane/damaged_check.log
	@grep -q '^FAIL net lane_valid is routed on M7' $(BUILD)/acq_lane/damaged_check.log
	@grep -q '^FAIL flop .* has no scan input' $(BUILD)/acq_lane/damaged_check.log
	@echo "floorplan check failed on the damaged lane as expected"

# continuous integration
# The bench runs and the lane flow are independent, so they run side by side.
CI_JOBS ?= 3
SIGNOFF_RUN = signoff run -j $(THREADS) -D build=$(BUILD)

.PHONY: ci ci-steps ci-bench-lane ci-bench-top ci-early-lane ci-early-top ci-own-checks
ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-steps

ci-steps: ci-bench-lane ci-bench-top lane-gpl test-ci-checks lane-check test-floorplan-check ci-early-lane ci-early-top \
  ci-own-checks

# the project's own checks that need no routed database, and their failing cases
ci-own-checks: $(BUILD)/acq_lane/place.odb
	$(MAKE) --no-print-directory xprop test-xprop proof-shift-hold-cells test-power-ratio test-vt-share \
	  test-proof-shift-hold test-scan-stitch test-scan-shift

ci-bench-lane:
	$(SIGNOFF_RUN) signoff/acq_lane.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/acq_lane_bench

ci-bench-top:
	$(SIGNOFF_RUN) signoff/acq_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/acq_top_bench

ci-early-lane: $(BUILD)/acq_lane/place.odb
	$(SIGNOFF_RUN) signoff/acq_lane.toml --early $< --out $(BUILD)/ci/acq_lane_early

ci-early-top: $(BUILD)/acq_top/synth.odb
	$(SIGNOFF_RUN) signoff/acq_top.toml --early $(BUILD)/acq_top/synth.v --out $(BUILD)/ci/acq_top_early

# The placement checks must fail on a lane with a cell off its supply and
# with constraints that match nothing and leave the write side unclocked.
.PHONY: test-ci-checks
test-ci-checks: $(BUILD)/acq_lane/gpl.odb
	@env $(call level_env,acq_lane) STAGE_INPUT=$(abspath $<) STAGE_OUTPUT=$(abspath $(BUILD)/acq_lane/unsupplied.odb) \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/ci_checks_bad_lane.tcl > $(BUILD)/acq_lane/unsupplied.log 2>&1 \
	  || { tail -30 $(BUILD)/acq_lane/unsupplied.log; exit 1; }
	@! env $(call level_env,acq_lane) STAGE_INPUT=$(abspath $(BUILD)/acq_lane/unsupplied.odb) \
	  SDC_FILE=$(abspath tests/cases/ci_checks_bad_lane.sdc) \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/checks.tcl > $(BUILD)/acq_lane/unsupplied_checks.log 2>&1
	@grep '^FAIL' $(BUILD)/acq_lane/unsupplied_checks.log | head -8
	@grep -q '^checks: [0-9]* failures' $(BUILD)/acq_lane/unsupplied_checks.log
	@grep -q '^FAIL sdc: .*lane_strobe' $(BUILD)/acq_lane/unsupplied_checks.log
	@grep -q '^FAIL unconstrained endpoint: u_fifo_write/' $(BUILD)/acq_lane/unsupplied_checks.log
	@grep -q '^FAIL supply pin .*/VDD is not on a POWER net' $(BUILD)/acq_lane/unsupplied_checks.log
	@echo "placement checks failed on the damaged lane as expected"

# bench cases from the reference model
.PHONY: cases
cases:
	python3 model/make_cases.py
	python3 model/make_cases.py --check

# a session on a stage's database, with the flow's libraries and settings
# (make session LEVEL=acq_lane STAGE=cts SCRIPT=report.tcl), on the placed
# lane's views with ENV=level_env, and in another folder with DIR
.PHONY: session
session:
	@env $(call $(or $(ENV),routed_env),$(LEVEL)) STAGE_INPUT=$(abspath $(or $(DIR),$(BUILD)/$(LEVEL))/$(STAGE).odb) \
	  $(if $(DIR),STAGE_DIR=$(abspath $(DIR)) STAGE_OUTPUT=$(abspath $(DIR))/$(OUTPUT).odb) \
	  $(OPENROAD) -no_init -no_splash $(if $(SCRIPT),-exit $(SCRIPT))

# full sign-off
# Both levels are rebuilt to GDS and signed off, the lane first because the
# top reads its report, and their figures are recorded in runs/signoff.csv.
# The project's own checks run beside them. A failing check stops none of
# the others, and the target fails at the end if any did.
.PHONY: signoff
signoff: lane-gds lane-abstract top-gds
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	for level in acq_lane acq_top; do \
	  echo "signoff $$level"; \
	  $(SIGNOFF_RUN) --record signoff/$$level.toml > $(BUILD)/signoff/$$level.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/signoff/$$level.log; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# the project's own checks beside the sign-off
# Each runs even when an earlier one fails, and the target fails at the end
# if any did.
OWN_CHECKS = $(BUILD)/acq_lane/final_floorplan_check.rpt $(BUILD)/acq_top/final_floorplan_check.rpt \
  checks scan-shift-lane scan-shift-top test-scan-stitch test-scan-shift flat-timing clock-tree gray-buses
.PHONY: own-checks
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "check $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "MISS $$check"; }; \
	done; \
	exit $$status
