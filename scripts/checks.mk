# project checks beside signoff
# No check depends on the flow's databases, so that a check never starts the
# flow. A missing database fails the check instead.
CHECKS_DIR := $(BUILD)/checks
CHECKS_STAGE ?= final
CHECKS_CASE_STAGE ?= place
CHECKS_TIMEOUT ?= 1800
# the routed lane's views from the clock tree on, as in the flow
checks_env = $(call $(if $(filter cts shift_hold grt route final,$(CHECKS_STAGE)),routed_env,level_env),$(1))

.PHONY: checks test-checks
checks: vt-share power-ratio xprop proof-shift-hold
test-checks: test-vt-share test-power-ratio test-xprop test-proof-shift-hold

# SLVT share of the standard cells of each level, and of the top with its lanes
.PHONY: vt-share test-vt-share
vt-share:
	@mkdir -p $(CHECKS_DIR)
	@env LANE_ODB=$(BUILD)/acq_lane/$(CHECKS_STAGE).odb TOP_ODB=$(BUILD)/acq_top/$(CHECKS_STAGE).odb \
	  timeout $(CHECKS_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit scripts/vt_share.tcl > $(CHECKS_DIR)/vt_share.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(CHECKS_DIR)/vt_share.log; \
	  [ $$status -eq 0 ] && grep -q '^vt share: passed' $(CHECKS_DIR)/vt_share.log

# The check must fail on a lane whose RVT and LVT cells are all swapped to SLVT.
test-vt-share:
	@mkdir -p $(CHECKS_DIR)
	@env STAGE_INPUT=$(BUILD)/acq_lane/$(CHECKS_CASE_STAGE).odb STAGE_OUTPUT=$(CHECKS_DIR)/slvt_lane.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/checks_vt_share_bad_lane.tcl > $(CHECKS_DIR)/slvt_lane.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/slvt_lane.log; exit 1; }
	@! env LANE_ODB=$(CHECKS_DIR)/slvt_lane.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/vt_share.tcl > $(CHECKS_DIR)/slvt_lane_check.log 2>&1
	@grep -E '^(MISS|vt share)' $(CHECKS_DIR)/slvt_lane_check.log
	@grep -q '^MISS slvt_share_acq_lane [0-9.]* percent' $(CHECKS_DIR)/slvt_lane_check.log
	@grep -q '^MISS slvt_share_acq_top 0 cannot read' $(CHECKS_DIR)/slvt_lane_check.log
	@echo "vt share check failed on the SLVT lane and the missing top as expected"

# idle against full-load standard-cell power
# Each level's power check runs twice, on the workload and on the idle run,
# the lane first because the top counts its lanes by the lane's report.
POWER_DIR := $(CHECKS_DIR)/power
POWER_RUN = signoff run -j $(THREADS) -D build=$(BUILD) --only power
power_report = $(POWER_DIR)/$(1)_$(2)/report.json

.PHONY: power-runs power-ratio power-ratio-report test-power-ratio
power-runs:
	-$(POWER_RUN) signoff/acq_lane.toml --out $(POWER_DIR)/acq_lane_full
	-$(POWER_RUN) signoff/acq_lane.toml -D workload=test=idle --out $(POWER_DIR)/acq_lane_idle
	-$(POWER_RUN) signoff/acq_top.toml --out $(POWER_DIR)/acq_top_full
	-$(POWER_RUN) signoff/acq_top.toml -D workload=test=idle --out $(POWER_DIR)/acq_top_idle

power-ratio: power-runs
	@$(MAKE) --no-print-directory power-ratio-report

power-ratio-report:
	@python3 scripts/power_ratio.py \
	  --lane-full $(call power_report,acq_lane,full) --lane-idle $(call power_report,acq_lane,idle) \
	  --top-full $(call power_report,acq_top,full) --top-idle $(call power_report,acq_top,idle)

# The ratio must fail on reports whose idle power is too high, and on a
# missing report.
POWER_CASE := tests/cases/checks_power_ratio_high
test-power-ratio:
	@mkdir -p $(CHECKS_DIR)
	@! python3 scripts/power_ratio.py \
	  --lane-full $(POWER_CASE)/acq_lane_full.json --lane-idle $(POWER_CASE)/acq_lane_idle.json \
	  --top-full $(POWER_CASE)/acq_top_full.json --top-idle $(POWER_CASE)/acq_top_idle.json \
	  > $(CHECKS_DIR)/power_ratio_high.log 2>&1
	@grep -E '^(MISS|power ratio)' $(CHECKS_DIR)/power_ratio_high.log
	@grep -q '^MISS idle_power_ratio [0-9.]* percent' $(CHECKS_DIR)/power_ratio_high.log
	@! python3 scripts/power_ratio.py \
	  --lane-full $(POWER_CASE)/acq_lane_full.json --lane-idle $(POWER_CASE)/acq_lane_idle.json \
	  --top-full $(POWER_CASE)/acq_top_full.json --top-idle $(POWER_CASE)/missing.json \
	  > $(CHECKS_DIR)/power_ratio_missing.log 2>&1
	@grep -E '^(MISS|power ratio)' $(CHECKS_DIR)/power_ratio_missing.log
	@grep -q '^MISS idle_power_report 0 cannot read' $(CHECKS_DIR)/power_ratio_missing.log
	@! grep -q '^FIGURE' $(CHECKS_DIR)/power_ratio_missing.log
	@echo "power ratio failed on the high idle power and the missing report as expected"

# four-state simulation of the top after reset
.PHONY: xprop test-xprop
xprop:
	@FLOW_HOME=$(FLOW_HOME) tests/xprop/run.sh $(RTL_DIR) $(CHECKS_DIR)/xprop

# The simulation must catch a result register whose valid has lost its reset.
test-xprop:
	@rm -rf $(CHECKS_DIR)/xprop_case
	@mkdir -p $(CHECKS_DIR)/xprop_case
	@cp -r $(RTL_DIR) $(CHECKS_DIR)/xprop_case/rtl
	@patch -s -p1 -d $(CHECKS_DIR)/xprop_case < tests/cases/checks_xprop_valid_reset.patch
	@! FLOW_HOME=$(FLOW_HOME) tests/xprop/run.sh $(CHECKS_DIR)/xprop_case/rtl $(CHECKS_DIR)/xprop_case \
	  > $(CHECKS_DIR)/xprop_case.log 2>&1
	@cat $(CHECKS_DIR)/xprop_case.log
	@grep -q '^MISS xprop_res_valid [0-9]* unknown' $(CHECKS_DIR)/xprop_case.log
	@echo "four-state simulation caught the missing reset as expected"

# shift-mode hold exceptions: the scan flops' function, then the endpoints
.PHONY: proof-shift-hold proof-shift-hold-cells test-proof-shift-hold
SHIFT_HOLD_LEVELS := acq_lane acq_top
proof-shift-hold: proof-shift-hold-cells $(addprefix proof-shift-hold-,$(SHIFT_HOLD_LEVELS))

proof-shift-hold-cells:
	@mkdir -p $(CHECKS_DIR)/proofs
	@WORK_DIR=$(CHECKS_DIR)/proofs timeout $(CHECKS_TIMEOUT) yosys -q -c tests/proofs/shift_hold.tcl > $(CHECKS_DIR)/proofs/cells.log 2>&1; \
	  status=$$?; grep -E '^(MISS|shift hold)' $(CHECKS_DIR)/proofs/cells.log || tail -20 $(CHECKS_DIR)/proofs/cells.log; \
	  [ $$status -eq 0 ] && grep -q '^shift hold proof: passed' $(CHECKS_DIR)/proofs/cells.log

.PHONY: $(addprefix proof-shift-hold-,$(SHIFT_HOLD_LEVELS))
$(addprefix proof-shift-hold-,$(SHIFT_HOLD_LEVELS)): proof-shift-hold-%:
	@mkdir -p $(CHECKS_DIR)/proofs
	@test -f $(BUILD)/$*/$(CHECKS_STAGE).odb \
	  || { echo "MISS shift_hold_endpoints 0 no database $(BUILD)/$*/$(CHECKS_STAGE).odb"; exit 1; }
	@env $(call checks_env,$*) STAGE_INPUT=$(abspath $(BUILD)/$*/$(CHECKS_STAGE).odb) \
	  SHIFT_SDC_FILE=$(abspath constraints/$*/shift.sdc) \
	  timeout $(CHECKS_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit tests/proofs/shift_hold_endpoints.tcl > $(CHECKS_DIR)/proofs/$*.log 2>&1; \
	  status=$$?; grep -E '^(MISS|hold exceptions|exception|  |shift hold)' $(CHECKS_DIR)/proofs/$*.log \
	  || tail -20 $(CHECKS_DIR)/proofs/$*.log; \
	  [ $$status -eq 0 ] && grep -q '^shift hold endpoints: passed' $(CHECKS_DIR)/proofs/$*.log

# The proof must fail in capture, where SE is 0, and the endpoint check on
# exceptions that end on a reset synchronizer stage and on a scan input.
test-proof-shift-hold:
	@mkdir -p $(CHECKS_DIR)/proofs_case
	@! WORK_DIR=$(CHECKS_DIR)/proofs_case SHIFT_MODE=tests/cases/checks_shift_hold_capture.sv \
	  yosys -q -c tests/proofs/shift_hold.tcl > $(CHECKS_DIR)/proofs_case/cells.log 2>&1
	@grep -E '^(MISS|shift hold)' $(CHECKS_DIR)/proofs_case/cells.log | tail -3
	@grep -q '^MISS shift_hold_SDFHx1_ASAP7_75t_R_FF failed' $(CHECKS_DIR)/proofs_case/cells.log
	@! grep -q '^proved' $(CHECKS_DIR)/proofs_case/cells.log
	@! env $(call level_env,acq_lane) STAGE_INPUT=$(abspath $(BUILD)/acq_lane/$(CHECKS_CASE_STAGE).odb) \
	  SHIFT_SDC_FILE=$(abspath tests/cases/checks_shift_hold_bad_lane.sdc) \
	  $(OPENROAD) -no_init -no_splash -exit tests/proofs/shift_hold_endpoints.tcl > $(CHECKS_DIR)/proofs_case/acq_lane.log 2>&1
	@grep -E '^(MISS|shift hold)' $(CHECKS_DIR)/proofs_case/acq_lane.log
	@grep -q '^MISS shift_hold_exception[0-9]* 1 .*DFFASRHQN' $(CHECKS_DIR)/proofs_case/acq_lane.log
	@grep -q '^MISS shift_hold_exception[0-9]* 1 .*/SI is not a D pin' $(CHECKS_DIR)/proofs_case/acq_lane.log
	@echo "shift hold proof failed in capture and on the bad endpoints as expected"
