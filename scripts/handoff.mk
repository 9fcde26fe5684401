# hand-off views, reports and manifest
# Nothing here depends on the flow's targets, so that a hand-off never starts
# the flow: a missing database, view or report fails it instead. Each level's
# run name and commit are given on the command line, as runs/runs.rst records
# them (make handoff LANE_RUN=lane-10 LANE_COMMIT=1234abc TOP_RUN=... TOP_COMMIT=...).
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_KEPT_DIR ?= handoff
SIGNOFF_OUT ?= build/signoff
RELEASE_DIR ?= $(BUILD)/release
LANE_RUN ?=
LANE_COMMIT ?=
TOP_RUN ?=
TOP_COMMIT ?=
acq_lane_RUN = $(LANE_RUN)
acq_lane_COMMIT = $(LANE_COMMIT)
acq_top_RUN = $(TOP_RUN)
acq_top_COMMIT = $(TOP_COMMIT)
HANDOFF_LEVELS = acq_lane acq_top
HANDOFF_CORNERS = slow:SS typical:TT fast:FF

# inputs of each level and of the reports across both
handoff_databases = $(addprefix $(BUILD)/$(1)/,final.odb final.v final.spef final.gds)
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/$(1)/parasitics/$(lastword $(subst :, ,$(corner))).spef)
handoff_inputs_acq_lane = $(call handoff_databases,acq_lane) $(LANE_VIEWS) $(SIGNOFF_OUT)/acq_lane/report.json \
  $(call handoff_spefs,acq_lane)
handoff_inputs_acq_top = $(call handoff_databases,acq_top) $(LANE_VIEWS) $(SIGNOFF_OUT)/acq_top/report.json \
  $(call handoff_spefs,acq_top)
HANDOFF_POWER_REPORTS = $(foreach level,$(HANDOFF_LEVELS),$(call power_report,$(level),full) $(call power_report,$(level),idle))
handoff_inputs_reports = $(call handoff_databases,acq_lane) $(call handoff_databases,acq_top) $(HANDOFF_POWER_REPORTS)

# $(call handoff_require,what,files) names every missing file and fails
handoff_require = missing=0; for file in $(2); do \
    [ -f $$file ] || { echo "handoff $(1): missing $$file"; missing=1; }; \
  done; [ $$missing = 0 ]

# $(call handoff_fresh,what,reports,databases) fails on a report older than a database
handoff_fresh = for report in $(2); do for database in $(3); do \
    [ $$report -nt $$database ] || { echo "handoff $(1): $$report is older than $$database"; exit 1; }; \
  done; done

# $(call handoff_named,level) fails unless the level's run and commit are named
handoff_named = [ -n "$($(1)_RUN)" ] && [ -n "$($(1)_COMMIT)" ] \
  || { echo "handoff $(1): name the run and commit of its databases ($(if $(filter acq_lane,$(1)),LANE,TOP)_RUN, \
  $(if $(filter acq_lane,$(1)),LANE,TOP)_COMMIT)"; exit 1; }; \
  git rev-parse -q --verify "$($(1)_COMMIT)^{commit}" > /dev/null \
  || { echo "handoff $(1): $($(1)_COMMIT) is no commit of this repository"; exit 1; }

handoff_names = --acq-lane-run $(LANE_RUN) --acq-lane-commit $(LANE_COMMIT) --acq-top-run $(TOP_RUN) \
  --acq-top-commit $(TOP_COMMIT)

.PHONY: handoff handoff-inputs handoff-acq_lane handoff-acq_top handoff-reports handoff-manifest test-handoff release

# Every input of both levels is looked for first, so that a missing one stops
# the hand-off before anything is written.
handoff: handoff-inputs
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@for step in handoff-acq_lane handoff-acq_top handoff-reports handoff-manifest; do \
	  $(MAKE) --no-print-directory $$step || exit 1; \
	done

handoff-inputs:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory -s handoff-check-$$level || status=1; \
	done; \
	$(call handoff_require,reports,$(handoff_inputs_reports)) || status=1; \
	[ $$status = 1 ] || ( $(call handoff_fresh,reports,$(HANDOFF_POWER_REPORTS),$(BUILD)/acq_lane/final.odb \
	  $(BUILD)/acq_top/final.odb) ) || status=1; \
	exit $$status

.PHONY: $(addprefix handoff-check-,$(HANDOFF_LEVELS))
$(addprefix handoff-check-,$(HANDOFF_LEVELS)): handoff-check-%:
	@$(call handoff_named,$*)
	@$(call handoff_require,$*,$(handoff_inputs_$*))
	@$(call handoff_fresh,$*,$(SIGNOFF_OUT)/$*/report.json $(LANE_VIEWS),$(BUILD)/$*/final.odb $(BUILD)/acq_lane/final.odb)

# views of one level
# The lane's LEF and Liberty are those that the top was built on
# (flow/abstract.tcl). The top's are written by the same script from its
# routed database, one session a corner, with the lane's view of that corner
# and the sign-off's extraction of that corner, which is also the SPEF that
# the hand-off gives.
acq_lane_VIEW_DIR = $(BUILD)/acq_lane
acq_top_VIEW_DIR = $(HANDOFF_WORK)/acq_top
handoff-acq_lane: VT_LIST = $(LANE_VT_LIST)

define handoff_top_views
for corner in $(HANDOFF_CORNERS); do \
	  view=$${corner%:*}; name=$${corner#*:}; \
	  env $(call routed_env,acq_top) SETTINGS=$(FLOW_DIR)/acq_top/views.tcl \
	    TYPICAL_LIBS="$(TYPICAL_LIBS) $(abspath $(SRAM_LIBS) $(BUILD)/acq_lane/acq_lane_typical.lib)" \
	    STAGE_INPUT=$(abspath $(BUILD)/acq_top/final.odb) SPEF_FILE=$(abspath $(SIGNOFF_OUT)/acq_top/parasitics)/$$name.spef \
	    LOAD_CORNERS=$$view VIEW_DIR=$(abspath $(HANDOFF_WORK)/acq_top) \
	    time -f 'elapsed %e s, peak %M KB' $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/abstract.tcl \
	    > $(HANDOFF_WORK)/acq_top/abstract_$$view.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/acq_top/abstract_$$view.log; exit 1; }; \
	  echo "acq_top $$name view: $$(tail -1 $(HANDOFF_WORK)/acq_top/abstract_$$view.log)"; \
	done
endef

$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%: handoff-check-%
	@rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_WORK)/$*
	@mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_WORK)/$*
	@echo "$* hand-off views"
	@gzip -n -c $(BUILD)/$*/final.gds > $(HANDOFF_DIR)/$*/$*.gds.gz
	@gzip -n -c $(BUILD)/$*/final.v > $(HANDOFF_DIR)/$*/$*.v.gz
	@for mode in func shift; do \
	  env $(call routed_env,$*) STAGE_INPUT=$(abspath $(BUILD)/$*/final.odb) \
	    SLOW_SPEF=$(abspath $(SIGNOFF_OUT)/$*/parasitics/SS.spef) FAST_SPEF=$(abspath $(SIGNOFF_OUT)/$*/parasitics/FF.spef) \
	    MODE_SDC=constraints/$*/$$mode.sdc SDC_OUTPUT=$(abspath $(HANDOFF_DIR)/$*/$*_$$mode.sdc) \
	    $$([ $$mode = func ] && echo NETLIST_OUTPUT=$(abspath $(HANDOFF_WORK)/$*/$*_physical.v)) \
	    time -f 'elapsed %e s, peak %M KB' $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/handoff.tcl \
	    > $(HANDOFF_WORK)/$*/$$mode.log 2>&1 || { tail -30 $(HANDOFF_WORK)/$*/$$mode.log; exit 1; }; \
	  echo "$* $$mode constraints: $$(tail -1 $(HANDOFF_WORK)/$*/$$mode.log)"; \
	done
	@gzip -n -c $(HANDOFF_WORK)/$*/$*_physical.v > $(HANDOFF_DIR)/$*/$*_physical.v.gz
	@$(if $(filter acq_top,$*),$(handoff_top_views),true)
	@cp $($*_VIEW_DIR)/$*.lef $(HANDOFF_DIR)/$*/$*.lef
	@for corner in $(HANDOFF_CORNERS); do \
	  view=$${corner%:*}; name=$${corner#*:}; \
	  gzip -n -c $($*_VIEW_DIR)/$*_$$view.lib > $(HANDOFF_DIR)/$*/$*_$$name.lib.gz || exit 1; \
	  gzip -n -c $(SIGNOFF_OUT)/$*/parasitics/$$name.spef > $(HANDOFF_DIR)/$*/$*_$$name.spef.gz || exit 1; \
	done
	@ls $(HANDOFF_DIR)/$*

# reports
# The Gray bus and clock tree sessions run again here, on the same databases,
# and may list misses: those are the figures that the reports give. A session
# that could not measure leaves status 2 and the report fails.
HANDOFF_REPORTS = $(HANDOFF_DIR)/reports
handoff-reports:
	@$(call handoff_require,reports,$(handoff_inputs_reports))
	@$(call handoff_fresh,reports,$(HANDOFF_POWER_REPORTS),$(BUILD)/acq_lane/final.odb $(BUILD)/acq_top/final.odb)
	@mkdir -p $(HANDOFF_REPORTS)
	@$(MAKE) --no-print-directory gray-buses clock-tree > $(HANDOFF_WORK)/timing_scripts.log 2>&1 || true
	@python3 scripts/handoff.py gray-buses $(handoff_names) --timing-dir $(TIMING_DIR) --out $(HANDOFF_REPORTS)/gray_buses.rst
	@python3 scripts/handoff.py clock-trees $(handoff_names) --timing-dir $(TIMING_DIR) --out $(HANDOFF_REPORTS)/clock_trees.rst
	@python3 scripts/handoff.py power $(handoff_names) \
	  --acq-lane-full $(call power_report,acq_lane,full) --acq-lane-idle $(call power_report,acq_lane,idle) \
	  --acq-top-full $(call power_report,acq_top,full) --acq-top-idle $(call power_report,acq_top,idle) \
	  --limits signoff/acq_top.limits.toml --netlist $(BUILD)/acq_top/final.v --out $(HANDOFF_REPORTS)/power.rst
	@for level in $(HANDOFF_LEVELS); do \
	  python3 scripts/handoff.py timing-$$(echo $$level | tr _ -) $(handoff_names) \
	    --report $(SIGNOFF_OUT)/$$level/report.json --out $(HANDOFF_REPORTS)/timing_$$level.rst || exit 1; \
	done

# manifest, and the files kept in the repository
# Netlists, GDS and SPEF are not kept, as the specification excludes them
# from the repository, so the manifest gives their checksums and make handoff
# rebuilds them.
HANDOFF_KEPT = -path './reports/*' -o -name '*.sdc' -o -name '*.lef' -o -name '*.lib.gz'
handoff-manifest:
	@kept=$$(cd $(HANDOFF_DIR) && find . -type f \( $(HANDOFF_KEPT) \) | sed 's|^\./||' | sort); \
	python3 scripts/handoff.py manifest $(handoff_names) --dir $(HANDOFF_DIR) --kept-dir $(HANDOFF_KEPT_DIR) \
	  --kept $$kept || exit 1; \
	rm -rf $(HANDOFF_KEPT_DIR); \
	for file in $$kept MANIFEST; do \
	  mkdir -p $(HANDOFF_KEPT_DIR)/$$(dirname $$file) && cp $(HANDOFF_DIR)/$$file $(HANDOFF_KEPT_DIR)/$$file || exit 1; \
	done; \
	echo "kept in $(HANDOFF_KEPT_DIR): $$(echo $$kept | wc -w) files and MANIFEST"

# The hand-off must stop on a missing input before it writes anything: here
# the top's routed database, beside whatever lane the build holds. The report
# script must stop on sessions that left no figures and on a missing power
# report.
HANDOFF_CASE = $(BUILD)/handoff_case
test-handoff:
	@rm -rf $(HANDOFF_CASE)
	@mkdir -p $(HANDOFF_CASE)/build $(HANDOFF_CASE)/timing
	@[ ! -d $(BUILD)/acq_lane ] || ln -s $(abspath $(BUILD)/acq_lane) $(HANDOFF_CASE)/build/acq_lane
	@! $(MAKE) --no-print-directory handoff BUILD=$(HANDOFF_CASE)/build SIGNOFF_OUT=$(HANDOFF_CASE)/signoff \
	  HANDOFF_KEPT_DIR=$(HANDOFF_CASE)/kept LANE_RUN=case LANE_COMMIT=HEAD TOP_RUN=case TOP_COMMIT=HEAD \
	  > $(HANDOFF_CASE)/handoff.log 2>&1
	@grep '^handoff acq_top' $(HANDOFF_CASE)/handoff.log | head -4
	@grep -q '^handoff acq_top: missing $(HANDOFF_CASE)/build/acq_top/final.odb$$' $(HANDOFF_CASE)/handoff.log
	@! ls $(HANDOFF_CASE)/build/handoff $(HANDOFF_CASE)/kept 2>/dev/null
	@! python3 scripts/handoff.py gray-buses --acq-lane-run case --acq-lane-commit HEAD \
	  --acq-top-run case --acq-top-commit HEAD --timing-dir $(HANDOFF_CASE)/timing \
	  --out $(HANDOFF_CASE)/gray_buses.rst > $(HANDOFF_CASE)/gray_buses.log 2>&1
	@cat $(HANDOFF_CASE)/gray_buses.log
	@grep -q '^ERROR handoff gray-buses: cannot read $(HANDOFF_CASE)/timing/gray_buses_func_slow.status' \
	  $(HANDOFF_CASE)/gray_buses.log
	@! ls $(HANDOFF_CASE)/gray_buses.rst 2>/dev/null
	@! python3 scripts/handoff.py power --acq-lane-run case --acq-lane-commit HEAD --acq-top-run case \
	  --acq-top-commit HEAD $(foreach level,acq-lane acq-top,$(foreach run,full idle,--$(level)-$(run) \
	  $(POWER_CASE)/$(subst -,_,$(level))_$(run).json)) --limits signoff/acq_top.limits.toml \
	  --netlist $(HANDOFF_CASE)/build/acq_top/final.v --out $(HANDOFF_CASE)/power.rst > $(HANDOFF_CASE)/power.log 2>&1
	@cat $(HANDOFF_CASE)/power.log
	@grep -q '^ERROR handoff power: cannot read $(HANDOFF_CASE)/build/acq_top/final.v' $(HANDOFF_CASE)/power.log
	@! ls $(HANDOFF_CASE)/power.rst 2>/dev/null
	@echo "hand-off stopped on the missing top, the missing sessions and the missing netlist as expected"

# release
# signoff run --release on both levels, in which nothing may be open, beside
# the hand-off of the same build. Its verdict becomes a hand-off report, and
# the target fails unless both levels pass.
release:
	@$(call handoff_named,acq_lane)
	@$(call handoff_named,acq_top)
	@[ -f $(HANDOFF_DIR)/MANIFEST ] || { echo "release: no hand-off in $(HANDOFF_DIR), run make handoff first"; exit 1; }
	@mkdir -p $(RELEASE_DIR)
	@for level in $(HANDOFF_LEVELS); do \
	  echo "release $$level"; \
	  $(SIGNOFF_RUN) --release signoff/$$level.toml --out $(RELEASE_DIR)/$$level > $(RELEASE_DIR)/$$level.log 2>&1; \
	  tail -1 $(RELEASE_DIR)/$$level.log; \
	done
	@status=0; python3 scripts/handoff.py release $(handoff_names) --acq-lane-log $(RELEASE_DIR)/acq_lane.log \
	  --acq-top-log $(RELEASE_DIR)/acq_top.log --out $(HANDOFF_DIR)/reports/release.rst || status=$$?; \
	[ $$status -le 1 ] || exit $$status; \
	$(MAKE) --no-print-directory handoff-manifest || exit 1; \
	exit $$status
