# flat timing, clock trees and Gray buses across both levels
STA ?= sta
TIMING_DIR ?= $(BUILD)/timing_scripts
TOP_NETLIST ?= $(BUILD)/acq_top/final.v
LANE_NETLIST ?= $(BUILD)/acq_lane/final.v
TOP_SPEF ?= $(BUILD)/acq_top/final.spef
LANE_SPEF ?= $(BUILD)/acq_lane/final.spef
FUNC_SDC ?= constraints/acq_top/func.sdc
SHIFT_SDC ?= constraints/acq_top/shift.sdc
TIMING_MODES ?= func shift
TIMING_CORNERS ?= slow fast

timing_env = THREADS=$(THREADS) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" SRAM_LIBS="$(SRAM_LIBS)" \
  FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) \
  TOP_SPEF=$(TOP_SPEF) LANE_SPEF=$(LANE_SPEF)

# $(call timing_session,script,mode,corner) runs one sta session, prints its
# misses and verdict, and keeps its exit status beside its log.
timing_session = log=$(TIMING_DIR)/$(1)_$(2)_$(3).log; \
  rm -f $(TIMING_DIR)/$(1)_$(2)_$(3).status; \
  env $(timing_env) MODE=$(2) CORNER=$(3) time -f 'elapsed %e s, peak %M KB' \
    $(STA) -no_init -no_splash -exit scripts/$(1).tcl > $$log 2>&1; \
  echo $$? > $(TIMING_DIR)/$(1)_$(2)_$(3).status; \
  grep -E '^(MISS|ERROR) ' $$log; \
  grep -E ': (PASS|FAIL|ERROR)' $$log || { echo "$(1) $(2) $(3): ERROR, no verdict"; tail -5 $$log; }; \
  tail -1 $$log

# $(call timing_passed,script,modes) fails unless every session of the script exited with 0
timing_passed = for mode in $(2); do for corner in $(TIMING_CORNERS); do \
    [ "$$(cat $(TIMING_DIR)/$(1)_$${mode}_$${corner}.status 2>/dev/null)" = 0 ] || { echo "$(1): FAIL"; exit 1; }; \
  done; done; echo "$(1): PASS"

.PHONY: flat-timing clock-tree gray-buses test-timing-scripts
flat-timing:
	@mkdir -p $(TIMING_DIR)
	@for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  $(call timing_session,flat_timing,$${mode},$${corner}); \
	done; done
	@$(call timing_passed,flat_timing,$(TIMING_MODES))

clock-tree:
	@mkdir -p $(TIMING_DIR)
	@for corner in $(TIMING_CORNERS); do \
	  $(call timing_session,clock_tree,func,$${corner}); \
	done
	@$(call timing_passed,clock_tree,func)

gray-buses:
	@mkdir -p $(TIMING_DIR)
	@for corner in $(TIMING_CORNERS); do \
	  $(call timing_session,gray_buses,func,$${corner}); \
	done
	@grep -h '^lane  *bus  *corner' $(TIMING_DIR)/gray_buses_func_*.log | head -1 > $(TIMING_DIR)/gray_buses.rpt
	@grep -h '^lane[0-7] ' $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/gray_buses_func_$(corner).log) \
	  | sort -s -k1,1 -k2,2r >> $(TIMING_DIR)/gray_buses.rpt
	@cat $(TIMING_DIR)/gray_buses.rpt
	@$(call timing_passed,gray_buses,func)

# Each script must fail on a bad input with the miss that the input puts in,
# and must stop on an input that it cannot read. The case SDCs source the
# functional SDC and add their fault, so they follow it.
TIMING_CASES = $(TIMING_DIR)/cases
timing_case = env $(timing_env) MODE=func CORNER=slow $(1) $(STA) -no_init -no_splash -exit scripts/$(2).tcl \
  > $(TIMING_CASES)/$(3).log 2>&1

test-timing-scripts:
	@mkdir -p $(TIMING_CASES)
	@! $(call timing_case,FUNC_SDC=tests/cases/timing_short_period.sdc,flat_timing,short_period)
	@grep '^MISS' $(TIMING_CASES)/short_period.log | head -5
	@grep -q '^MISS flat_timing -[0-9.]*ps setup WNS in func at slow' $(TIMING_CASES)/short_period.log
	@grep -q '^flat timing func slow: FAIL' $(TIMING_CASES)/short_period.log

	@! $(call timing_case,FUNC_SDC=tests/cases/timing_late_lane_clock.sdc,clock_tree,late_lane_clock)
	@grep '^MISS' $(TIMING_CASES)/late_lane_clock.log | head -5
	@grep -q '^MISS clock_tree [0-9.]*ps lane5_rclk skew at slow, above 80 ps' $(TIMING_CASES)/late_lane_clock.log
	@grep -q '^clock tree slow: FAIL' $(TIMING_CASES)/late_lane_clock.log

	@! $(call timing_case,FUNC_SDC=tests/cases/timing_gray_detour.sdc,gray_buses,gray_detour)
	@grep '^MISS' $(TIMING_CASES)/gray_detour.log | head -5
	@grep -q '^MISS gray_buses [0-9.]*ps lane 2 write pointer bit 1 delay at slow, above 1000 ps' $(TIMING_CASES)/gray_detour.log
	@grep -q '^MISS gray_buses [0-9.]*ps lane 2 write pointer skew at slow, above 200 ps' $(TIMING_CASES)/gray_detour.log
	@grep -q '^gray buses slow: FAIL' $(TIMING_CASES)/gray_detour.log

	@! $(call timing_case,TOP_SPEF=tests/cases/timing_bare_top.spef,flat_timing,unannotated)
	@grep '^ERROR' $(TIMING_CASES)/unannotated.log
	@grep -q '^ERROR flat_timing [0-9]* drivers with loads lack parasitics' $(TIMING_CASES)/unannotated.log

	@! $(call timing_case,TOP_SPEF=$(LANE_SPEF),flat_timing,wrong_level)
	@grep '^ERROR' $(TIMING_CASES)/wrong_level.log
	@grep -q '^ERROR flat_timing .* holds no parasitics of acq_top' $(TIMING_CASES)/wrong_level.log

	@! $(call timing_case,LANE_NETLIST=tests/cases/timing_unknown_cell.v,flat_timing,unknown_cell)
	@! grep -q ': PASS' $(TIMING_CASES)/unknown_cell.log
	@grep -m1 'module NOT_A_CELL not found' $(TIMING_CASES)/unknown_cell.log
	@grep '^Error' $(TIMING_CASES)/unknown_cell.log | head -1

	@for script in flat_timing clock_tree gray_buses; do \
	  ! $(call timing_case,LANE_SPEF=tests/cases/timing_missing.spef,$$script,missing_$$script) || exit 1; \
	  grep '^ERROR' $(TIMING_CASES)/missing_$$script.log; \
	  grep -q "^ERROR $$script cannot read tests/cases/timing_missing.spef" $(TIMING_CASES)/missing_$$script.log || exit 1; \
	done
	@echo "timing scripts failed on every bad input as expected"
