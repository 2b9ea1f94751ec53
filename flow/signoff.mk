# ============================================================================
# signoff.mk
# Sign-off runs, own checks and hand-off views
# ============================================================================

SIGNOFF_DIR := build/signoff
CHECK_DIR   := build/checks
CHECK_LOGS  := $(CHECK_DIR)/logs
HANDOFF_DIR := build/handoff

STA := $(TIMER) sta -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every step runs even when an earlier one fails, so that one pass shows
# all that is missing. A step's own log ends with its verdict.
SIGNOFF_STEPS := \
  signoff-run-lane \
  signoff-run-top \
  check-floorplan-lane \
  check-floorplan-top \
  check-clock-tree-SS \
  check-clock-tree-FF \
  check-clock-slew \
  check-hold-lane \
  check-hold-top \
  check-slvt-lane \
  check-slvt-top \
  check-ir-share \
  check-reset \
  check-scan-lane \
  check-scan-top \
  check-rtl-lane \
  check-flat-timing

.PHONY: signoff $(SIGNOFF_STEPS)

signoff: lane-final $(TOP)/6_final.gds.stamp
	@mkdir -p $(CHECK_LOGS)
	@rm -f $(foreach step,$(SIGNOFF_STEPS),$(CHECK_LOGS)/$(step).log)
	@failed=0; \
	summary=$(CHECK_DIR)/summary.txt; \
	: > $$summary; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; failed=1; fi; \
	  if [[ ! -s $(CHECK_LOGS)/$$step.log ]]; then result=FAIL; failed=1; fi; \
	  last=$$(grep -E 'PASS|FAIL|OPEN|PARTIAL|ERROR' $(CHECK_LOGS)/$$step.log 2>/dev/null | tail -n 1 || true); \
	  printf '%-22s %-5s %s\n' $$step $$result "$$last" >> $$summary; \
	done; \
	echo; \
	echo "Sign-off summary"; \
	cat $$summary; \
	if [[ $$failed -ne 0 ]]; then \
	  echo "make signoff: NOT SIGNED OFF, $$(grep -c ' FAIL ' $$summary) of $(words $(SIGNOFF_STEPS)) steps failed"; \
	  exit 1; \
	fi; \
	echo "make signoff: SIGNED OFF, $(words $(SIGNOFF_STEPS)) steps passed"

# SIGNOFF OPEN exits 0 when every miss is listed in signoff/pending, and it
# still means that the level is not signed off
define signoff_level
	@mkdir -p $(CHECK_LOGS)
	signoff run signoff/$(1).toml --out $(SIGNOFF_DIR)/$(1) -j $(THREADS) 2>&1 | tee $(CHECK_LOGS)/$@.log
	@verdict=$$(grep '^SIGNOFF ' $(CHECK_LOGS)/$@.log | tail -n 1 || true); \
	if [[ $$verdict != "SIGNOFF PASS" ]]; then \
	  echo "$@: FAIL: $(1) is not signed off ($${verdict:-no verdict})" | tee -a $(CHECK_LOGS)/$@.log; \
	  exit 1; \
	fi

endef

# The top's levels check reads the lane's run, so the lane goes first
signoff-run-lane:
	$(call signoff_level,ctu_lane)

signoff-run-top:
	$(call signoff_level,ctu_top)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# $(call own_check,COMMAND)
define own_check
	@mkdir -p $(CHECK_LOGS)
	$(1) 2>&1 | tee $(CHECK_LOGS)/$@.log

endef

# The specification gives the lane's utilization on the placed lane, before
# the tree, repair and fill, so the floorplan check reads the placed levels
check-floorplan-lane:
	$(call own_check,LEVEL=ctu_lane CHECK_DB=$(LANE)/3_place.odb $(OPENROAD) flow/check_floorplan.tcl)

check-floorplan-top:
	$(call own_check,LEVEL=ctu_top CHECK_DB=$(TOP)/3_place.odb $(OPENROAD) flow/check_floorplan.tcl)

check-clock-tree-SS check-clock-tree-FF: check-clock-tree-%:
	$(call own_check,CHECK_CORNER=$* CHECK_SIGNOFF_DIR=$(SIGNOFF_DIR) $(STA) checks/clock_tree.tcl)

check-hold-lane:
	$(call own_check,CHECK_LEVEL=ctu_lane CHECK_ODB=$(LANE)/6_final.odb $(OPENROAD) checks/hold_tally.tcl)

check-hold-top:
	$(call own_check,CHECK_LEVEL=ctu_top CHECK_ODB=$(TOP)/6_final.odb $(OPENROAD) checks/hold_tally.tcl)

check-slvt-lane:
	$(call own_check,CHECK_LEVEL=ctu_lane CHECK_ODB=$(LANE)/6_final.odb $(OPENROAD) checks/slvt_share.tcl)

check-slvt-top:
	$(call own_check,CHECK_LEVEL=ctu_top CHECK_ODB=$(TOP)/6_final.odb $(OPENROAD) checks/slvt_share.tcl)

check-ir-share:
	$(call own_check,CHECK_SIGNOFF_DIR=$(SIGNOFF_DIR) python3 checks/ir_share)

check-reset:
	$(call own_check,python3 checks/reset_xcheck --lane-netlist $(SIGNOFF_DIR)/ctu_lane/layout/final.v --top-netlist $(SIGNOFF_DIR)/ctu_top/layout/final.v)

check-scan-lane:
	$(call own_check,python3 checks/scan_shift ctu_lane)

check-scan-top:
	$(call own_check,python3 checks/scan_shift ctu_top)

# The sign-off command's rtl item fails on the routed lane and leaves
# same-named registers unpaired, so this step proves the lane's netlists
# against the RTL register by register in its place
check-rtl-lane:
	$(call own_check,python3 checks/rtl_equiv synth final)

check-flat-timing:
	$(call own_check,CHECK_THREADS=$(THREADS) CHECK_SIGNOFF_DIR=$(SIGNOFF_DIR) checks/flat_timing)

# No SDC limits the slew of clock paths, so no own check measures it, and
# the sign-off command's clocks check holds clock pins to 60 ps at TT. This
# step fails once an SDC sets such a limit, until a check is written for it.
CLOCK_SLEW_SDC := $(LANE_SDC) $(TOP_SDC)

check-clock-slew:
	@mkdir -p $(CHECK_LOGS)
	@status=0; \
	grep -n -E '^[^#]*set_max_transition.*-clock_path' $(CLOCK_SLEW_SDC) > $(CHECK_LOGS)/$@.log 2>&1 || status=$$?; \
	if [[ $$status -eq 0 ]]; then \
	  echo "$@: FAIL: an SDC limits clock-path slew, and no own check measures it" >> $(CHECK_LOGS)/$@.log; \
	elif [[ $$status -gt 1 ]]; then \
	  echo "$@: FAIL: the SDCs cannot be read" >> $(CHECK_LOGS)/$@.log; \
	else \
	  echo "$@: PASS no SDC limits clock-path slew" >> $(CHECK_LOGS)/$@.log; \
	fi; \
	cat $(CHECK_LOGS)/$@.log; \
	[[ $$status -eq 1 ]]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's Liberty and SPEF come from a session of their own, and each
# mode's constraints from another. The lane's Liberty is its views' model,
# which the top's model reads too.
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

.PHONY: views
views: $(HANDOFF_DIR)/ctu_lane/views.stamp $(HANDOFF_DIR)/ctu_top/views.stamp

# $(call handoff,LEVEL)
define handoff
cp build/$(1)/6_final.gds $(@D)/$(1).gds; \
	  for step in $(HANDOFF_CORNERS) $(HANDOFF_MODES); do \
	    HANDOFF_LEVEL=$(1) HANDOFF_STEP=$$step $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(@D)/logs/$$step.log > /dev/null; \
	  done
endef

LANE_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(LANE)/views/ctu_lane_$(corner).lib $(LANE)/views/ctu_lane_$(corner)_shift.lib)

$(HANDOFF_DIR)/ctu_lane/views.stamp: $(LANE)/6_final.gds.stamp $(LANE)/views.stamp FORCE
	$(call stage,$(LANE)/6_final.odb $(LANE)/6_final.gds $(LANE_MODELS) flow/handoff.tcl $(FLOW_LIB) flow/ctu_lane/setup.tcl $(LANE_SDC),$(HANDOFF_CORNERS) $(HANDOFF_MODES),\
	  $(call handoff,ctu_lane))

$(HANDOFF_DIR)/ctu_top/views.stamp: $(TOP)/6_final.gds.stamp $(HANDOFF_DIR)/ctu_lane/views.stamp FORCE
	$(call stage,$(TOP)/6_final.odb $(TOP)/6_final.gds $(LANE_MODELS) flow/handoff.tcl $(FLOW_LIB) flow/ctu_top/setup.tcl $(TOP_SDC),$(HANDOFF_CORNERS) $(HANDOFF_MODES),\
	  $(call handoff,ctu_top))
