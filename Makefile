THREADS ?= 8
# the top's detailed route and ECO, which run alone in a full run
TOP_ROUTE_THREADS ?= 14
VT_LIST ?= LVT RVT SLVT
# The lane maps to RVT and takes LVT where timing needs it. Without SLVT it
# keeps its slack at a fifth of the leakage (runs/lane_synthesis.rst).
LANE_VT_LIST ?= RVT LVT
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
include scripts/handoff.mk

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

.PHONY: ci ci-steps ci-bench-lane ci-bench-top ci-early-lane ci-early-top ci-own-checks units
ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-steps

ci-steps: ci-bench-lane ci-bench-top lane-gpl test-ci-checks lane-check test-floorplan-check ci-early-lane ci-early-top \
  ci-own-checks units

# the project's own checks that need no routed database, and their failing cases
ci-own-checks: $(BUILD)/acq_lane/place.odb
	$(MAKE) --no-print-directory xprop test-xprop proof-shift-hold-cells test-power-ratio test-vt-share \
	  test-proof-shift-hold test-scan-stitch test-scan-shift test-handoff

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

# unit benches of the correlator, the buffer's alignment, the transform, the
# peak finder and the result stream, each with its failing cases
units:
	python3 tests/units/lane/run.py --out $(BUILD)/units/lane
	python3 tests/units/post/run.py --out $(BUILD)/units/post
	python3 tests/units/result/run.py --out $(BUILD)/units/result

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
# Both levels are rebuilt to GDS and signed off, and their figures are
# recorded in runs/signoff.csv. The project's own checks run beside them.
# The steps run side by side as far as their inputs allow (the lane's
# sign-off and checks while the top is built, the top's checks beside its
# sign-off), at most SIGNOFF_JOBS at once. The check that runs its own power
# sign-offs waits for the top's sign-off, so that two sign-offs of the top
# never share the memory. A failing step stops none of the others: each
# writes its exit status, and the target fails at the end if any step failed
# or wrote none.
SIGNOFF_JOBS ?= 2
SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_CHECKS = lane-floorplan-check top-floorplan-check checks scan-shift-lane scan-shift-top test-scan-stitch \
  test-scan-shift flat-timing clock-tree gray-buses
SIGNOFF_STEPS = signoff-acq_lane signoff-acq_top $(addprefix check-,$(SIGNOFF_CHECKS))

# $(call signoff_step,name,command) runs a step into its log and keeps its
# exit status beside it.
signoff_step = @mkdir -p $(SIGNOFF_DIR); rm -f $(SIGNOFF_DIR)/$(1).status; echo "start $(1)"; \
  $(2) > $(SIGNOFF_DIR)/$(1).log 2>&1; status=$$?; echo $$status > $(SIGNOFF_DIR)/$(1).status; \
  echo "end $(1): exit $$status"; tail -3 $(SIGNOFF_DIR)/$(1).log

.PHONY: signoff signoff-steps $(SIGNOFF_STEPS)
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/*.status
	-@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-steps
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  result=$$(cat $(SIGNOFF_DIR)/$$step.status 2>/dev/null || echo none); \
	  echo "$$step: exit $$result"; [ "$$result" = 0 ] || status=1; \
	done; exit $$status

signoff-steps: $(SIGNOFF_STEPS)

signoff-acq_lane: lane-gds lane-abstract
	$(call signoff_step,$@,$(SIGNOFF_RUN) --record signoff/acq_lane.toml)

# The top's power check counts its lanes by the lane's report.
signoff-acq_top: top-gds | signoff-acq_lane
	$(call signoff_step,$@,$(SIGNOFF_RUN) --record signoff/acq_top.toml)

check-lane-floorplan-check: lane-gds
	$(call signoff_step,$@,$(MAKE) --no-print-directory $(BUILD)/acq_lane/final_floorplan_check.rpt)

check-top-floorplan-check: top-gds
	$(call signoff_step,$@,$(MAKE) --no-print-directory $(BUILD)/acq_top/final_floorplan_check.rpt)

check-checks: lane-gds top-gds | signoff-acq_top
	$(call signoff_step,$@,$(MAKE) --no-print-directory checks)

check-scan-shift-lane check-test-scan-stitch check-test-scan-shift: lane-gds
	$(call signoff_step,$@,$(MAKE) --no-print-directory $(@:check-%=%))

check-scan-shift-top check-flat-timing check-clock-tree check-gray-buses: lane-gds top-gds
	$(call signoff_step,$@,$(MAKE) --no-print-directory $(@:check-%=%))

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

# clock trunk probe
# Repeater chains on one layer each, and the test mux candidates, placed,
# routed and extracted on a bare die and timed at SS and FF.
PROBE_DIR ?= $(BUILD)/trunk_probe
PROBE_THREADS ?= 1
PROBE_PARTS ?= trunk_M5 trunk_M6 trunk_M7 mux
.PHONY: trunk-probe test-trunk-probe
trunk-probe: $(foreach part,$(PROBE_PARTS),$(PROBE_DIR)/$(part).csv)

$(PROBE_DIR)/%.csv: $(FLOW_DIR)/trunk_probe.tcl $(FLOW_DIR)/load.tcl $(FLOW_DIR)/acq_top/settings.tcl
	@mkdir -p $(PROBE_DIR)
	@echo "trunk probe $*"
	@env THREADS=$(PROBE_THREADS) MACRO_SLOW_LIBS= MACRO_FAST_LIBS= PROBE_DIR=$(abspath $(PROBE_DIR)) \
	  PROBE_PART=$(firstword $(subst _, ,$*)) PROBE_LAYER=$(word 2,$(subst _, ,$*)) \
	  time -f 'elapsed %e s, peak %M KB' \
	  $(OPENROAD) -no_init -no_splash -exit $< > $(PROBE_DIR)/$*.log 2>&1 \
	  || { tail -20 $(PROBE_DIR)/$*.log; exit 1; }
	@tail -1 $(PROBE_DIR)/$*.log

# The probe must stop on a layer or a cell that the kit lacks, before it
# writes any figure.
test-trunk-probe:
	@mkdir -p $(PROBE_DIR)/bad
	@! env THREADS=1 MACRO_SLOW_LIBS= MACRO_FAST_LIBS= PROBE_DIR=$(abspath $(PROBE_DIR))/bad PROBE_PART=trunk \
	  PROBE_LAYER=M12 $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/trunk_probe.tcl > $(PROBE_DIR)/bad/layer.log 2>&1
	@grep -q 'probe: no routing layer M12' $(PROBE_DIR)/bad/layer.log
	@! env THREADS=1 MACRO_SLOW_LIBS= MACRO_FAST_LIBS= PROBE_DIR=$(abspath $(PROBE_DIR))/bad PROBE_PART=trunk \
	  PROBE_LAYER=M6 PROBE_CELLS=BUFx16_ASAP7_75t_L $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/trunk_probe.tcl \
	  > $(PROBE_DIR)/bad/cell.log 2>&1
	@grep -q 'probe: no cell BUFx16_ASAP7_75t_L' $(PROBE_DIR)/bad/cell.log
	@! ls $(PROBE_DIR)/bad/*.csv 2>/dev/null
	@echo "trunk probe stopped on the missing layer and cell as expected"
