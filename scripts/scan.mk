SCAN_DIR := $(BUILD)/scan
SCAN_SHIFT := python3 $(PROJECT_ROOT)/scripts/scan_shift.py

# inputs
# Each can be given from elsewhere, for example a netlist and chain list
# copied out of a running flow's build folder.
SCAN_LANE_PLACE ?= $(BUILD)/acq_lane/place.odb
SCAN_LANE_STITCHED ?= $(BUILD)/acq_lane/stitch.odb
SCAN_LANE_NETLIST ?= $(BUILD)/acq_lane/final.v
SCAN_LANE_CHAINS ?= $(BUILD)/acq_lane/scan_chains.txt
SCAN_TOP_NETLIST ?= $(BUILD)/acq_top/final.v
SCAN_TOP_CHAINS ?= $(BUILD)/acq_top/scan_chains.txt
SCAN_TOP_PARTITIONS ?= $(BUILD)/acq_top/scan_partitions.txt

# cell models from the kit's Liberty
# Cells without a Liberty function (the clock gates) are modelled by hand in
# scripts/scan_shift.v. Shared terms are merged and the unused inverted state
# of each flop is dropped, which halves the simulation time.
$(SCAN_DIR)/cells.v: $(SLOW_LIBS)
	@mkdir -p $(@D)
	yosys -q -l $(SCAN_DIR)/cells.log \
	  -p "$(foreach lib,$(SLOW_LIBS),read_liberty -ignore_miss_func $(lib);) opt_merge; opt_clean -purge; write_verilog -noattr $@"

.PHONY: scan-shift-lane scan-shift-top test-scan-stitch test-scan-shift
scan-shift-lane: $(SCAN_LANE_NETLIST) $(SCAN_LANE_CHAINS) $(SCAN_DIR)/cells.v
	$(SCAN_SHIFT) --work $(SCAN_DIR)/acq_lane/shift --cells $(SCAN_DIR)/cells.v \
	  --netlist $(SCAN_LANE_NETLIST) --chains $(SCAN_LANE_CHAINS)

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_TOP_PARTITIONS) $(SCAN_LANE_NETLIST) $(SCAN_LANE_CHAINS) \
  $(SCAN_DIR)/cells.v
	$(SCAN_SHIFT) --work $(SCAN_DIR)/acq_top/shift --cells $(SCAN_DIR)/cells.v \
	  --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) --partitions $(SCAN_TOP_PARTITIONS) \
	  --partition-netlist $(SCAN_LANE_NETLIST) --partition-chains $(SCAN_LANE_CHAINS)

# The stitching stage must stop on a lane with a flop that has no clock and
# one that is clocked from both branches.
test-scan-stitch: $(SCAN_LANE_PLACE)
	@mkdir -p $(SCAN_DIR)/acq_lane/damaged
	@env $(call level_env,acq_lane) STAGE_INPUT=$(abspath $<) STAGE_OUTPUT=$(abspath $(SCAN_DIR)/acq_lane/damaged.odb) \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/scan_stitch_bad_lane.tcl > $(SCAN_DIR)/acq_lane/damaged.log 2>&1 \
	  || { tail -30 $(SCAN_DIR)/acq_lane/damaged.log; exit 1; }
	@! env $(call level_env,acq_lane) STAGE_DIR=$(abspath $(SCAN_DIR)/acq_lane/damaged) \
	  STAGE_INPUT=$(abspath $(SCAN_DIR)/acq_lane/damaged.odb) STAGE_OUTPUT=$(abspath $(SCAN_DIR)/acq_lane/damaged_stitch.odb) \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/scan_stitch.tcl > $(SCAN_DIR)/acq_lane/damaged_stitch.log 2>&1
	@grep '^FAIL' $(SCAN_DIR)/acq_lane/damaged_stitch.log
	@grep -q '^scan stitch: [0-9]* failures' $(SCAN_DIR)/acq_lane/damaged_stitch.log
	@grep -qF "FAIL flop $$(sed -n 's/^unclocked //p' $(SCAN_DIR)/acq_lane/damaged.log) is clocked from {}" \
	  $(SCAN_DIR)/acq_lane/damaged_stitch.log
	@grep -qF "FAIL flop $$(sed -n 's/^clocked from both branches //p' $(SCAN_DIR)/acq_lane/damaged.log) is clocked from {core_clk lane_rclk}" \
	  $(SCAN_DIR)/acq_lane/damaged_stitch.log
	@echo "scan stitching stopped on the damaged lane as expected"

# The shift simulation must fail on a lane with one chain tied low, one that
# skips a flop and one left open, and name each chain and the position of
# each break.
test-scan-shift: $(SCAN_LANE_STITCHED) $(SCAN_LANE_CHAINS) $(SCAN_DIR)/cells.v
	@mkdir -p $(SCAN_DIR)/acq_lane
	@env $(call level_env,acq_lane) STAGE_DIR=$(abspath $(SCAN_DIR)/acq_lane) STAGE_INPUT=$(abspath $<) \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/scan_cut_chains.tcl > $(SCAN_DIR)/acq_lane/cut.log 2>&1 \
	  || { tail -30 $(SCAN_DIR)/acq_lane/cut.log; exit 1; }
	@! $(SCAN_SHIFT) --work $(SCAN_DIR)/acq_lane/cut --cells $(SCAN_DIR)/cells.v \
	  --netlist $(SCAN_DIR)/acq_lane/cut.v --chains $(SCAN_LANE_CHAINS) > $(SCAN_DIR)/acq_lane/cut_shift.log 2>&1
	@grep '^FAIL' $(SCAN_DIR)/acq_lane/cut_shift.log
	@grep -q '^scan shift: [0-9]* failures' $(SCAN_DIR)/acq_lane/cut_shift.log
	@grep -q "^FAIL chain 1 breaks at position $$(sed -n 's/^cut chain 1 position //p' $(SCAN_DIR)/acq_lane/cut.log) " \
	  $(SCAN_DIR)/acq_lane/cut_shift.log
	@grep -q "^FAIL chain 2 breaks at position $$(sed -n 's/^cut chain 2 position //p' $(SCAN_DIR)/acq_lane/cut.log) " \
	  $(SCAN_DIR)/acq_lane/cut_shift.log
	@grep -q "^FAIL chain 3 breaks at position $$(sed -n 's/^cut chain 3 position //p' $(SCAN_DIR)/acq_lane/cut.log) .*holds an unknown bit" \
	  $(SCAN_DIR)/acq_lane/cut_shift.log
	@echo "shift simulation failed on the cut chains as expected"
