# ============================================================================
# Makefile
# Slope-CTU implementation flow, both levels
# ============================================================================

THREADS ?= 8
LEVEL   ?= ctu_lane

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export FLOW_HOME ?= /opt/orfs/flow

TIMER    := /usr/bin/time -f "elapsed %e s, peak memory %M kB"
YOSYS    := $(TIMER) yosys -q
OPENROAD := $(TIMER) openroad -no_init -threads $(THREADS) -exit
SIGNOFF  := signoff run -j $(THREADS)

rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

FLOW_LIB := $(wildcard flow/lib/*.tcl)

.PHONY: all FORCE
all: lane-cts top-place

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage is rerun only when the content of its inputs or its settings has
# changed. Its stamp holds their hash, because the checkout is laid anew each
# session and file dates say nothing. Synthesis takes the RTL files named by
# the design file, and their names and contents stand in for it, so a change
# of the benches alone reruns nothing. $(call stage,INPUTS,SETTINGS,COMMAND)
define stage
	@mkdir -p $(@D)/logs
	@hash=$$({ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1); \
	if [[ -f $@ && "$$(cat $@)" == "$$hash" ]]; then \
	  echo "$@: inputs unchanged"; \
	else \
	  rm -f $@; \
	  echo "$@: running"; \
	  $(3); \
	  echo "$$hash" > $@; \
	fi
endef

# $(call synthesize,TOP,FILES,NETLIST,PARAMETERS,BLACKBOXES,MACROS,MAPPING)
define synthesize
SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_NETLIST=$(3) SYNTH_REPORTS=$(dir $(3))reports \
SYNTH_PARAMS="$(4)" SYNTH_BLACKBOXES="$(5)" SYNTH_MACROS="$(6)" SYNTH_MAPPING=$(7) \
$(YOSYS) -l $(dir $(3))logs/1_synth.log -c flow/synth.tcl > /dev/null
endef

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------

LANE      := build/ctu_lane
TREE_VIEWS := $(LANE)/views_tree
ROUTE_VIEWS := $(LANE)/views_route
export LANE_BUILD_DIR := $(LANE)
LANE_RTL   = $(call rtl_files,ctu_lane)
LANE_FLOW := $(FLOW_LIB) $(addprefix flow/ctu_lane/,setup.tcl floorplan.tcl place.tcl clock.tcl)
LANE_SDC  := constraints/ctu_lane.func.sdc constraints/ctu_lane.shift.sdc

.PHONY: lane-synth lane-sizing lane-floorplan lane-gpl lane-place lane-early

lane-synth: $(LANE)/1_synth.stamp
lane-floorplan: $(LANE)/2_floorplan.stamp
lane-gpl: $(LANE)/3_1_global.stamp
lane-place: $(LANE)/3_place.stamp

$(LANE)/1_synth.stamp: FORCE
	$(call stage,$(LANE_RTL) flow/synth.tcl flow/lib/kit.tcl,area,\
	  $(call synthesize,ctu_lane,$(LANE_RTL),$(LANE)/1_synth.v,,,,area))

$(LANE)/2_floorplan.stamp: $(LANE)/1_synth.stamp FORCE
	$(call stage,$(LANE)/1_synth.v $(LANE_FLOW) $(LANE_SDC),,\
	  $(OPENROAD) flow/ctu_lane/floorplan.tcl 2>&1 | tee $(LANE)/logs/2_floorplan.log > /dev/null)

$(LANE)/3_1_global.stamp: $(LANE)/2_floorplan.stamp FORCE
	$(call stage,$(LANE)/2_floorplan.odb $(LANE_FLOW) $(LANE_SDC),,\
	  PLACE_STEP=global $(OPENROAD) flow/ctu_lane/place.tcl 2>&1 | tee $(LANE)/logs/3_1_global.log > /dev/null)

$(LANE)/3_place.stamp: $(LANE)/3_1_global.stamp FORCE
	$(call stage,$(LANE)/3_1_global.odb $(LANE_FLOW) $(LANE_SDC),,\
	  PLACE_STEP=detail $(OPENROAD) flow/ctu_lane/place.tcl 2>&1 | tee $(LANE)/logs/3_place.log > /dev/null)

# Trial counts of the ingress buffer depths that the specification accepts
SIZING_DEPTHS := 2 3

lane-sizing: $(foreach depth,$(SIZING_DEPTHS),$(LANE)/sizing/ingress_$(depth)/1_synth.stamp)
	@for depth in $(SIZING_DEPTHS); do \
	  printf "INGRESS_CELLS=%s " $$depth; \
	  awk '$$NF == "cells" { print $$1 " cells"; exit }' $(LANE)/sizing/ingress_$$depth/reports/synth_stat.txt; \
	done

$(LANE)/sizing/ingress_%/1_synth.stamp: FORCE
	$(call stage,$(LANE_RTL) flow/synth.tcl flow/lib/kit.tcl,INGRESS_CELLS=$* area,\
	  $(call synthesize,ctu_lane,$(LANE_RTL),$(@D)/1_synth.v,INGRESS_CELLS=$*,,,area))

.PHONY: lane-cts
lane-cts: $(LANE)/4_cts.stamp

$(LANE)/4_1_tree.stamp: $(LANE)/3_place.stamp FORCE
	$(call stage,$(LANE)/3_place.odb $(LANE_FLOW) $(LANE_SDC),,\
	  CLOCK_STEP=tree $(OPENROAD) flow/ctu_lane/clock.tcl 2>&1 | tee $(LANE)/logs/4_1_tree.log > /dev/null)

$(LANE)/4_2_func.stamp: $(LANE)/4_1_tree.stamp FORCE
	$(call stage,$(LANE)/4_1_tree.odb $(LANE_FLOW) $(LANE_SDC),,\
	  CLOCK_STEP=func $(OPENROAD) flow/ctu_lane/clock.tcl 2>&1 | tee $(LANE)/logs/4_2_func.log > /dev/null)

$(LANE)/4_cts.stamp: $(LANE)/4_2_func.stamp FORCE
	$(call stage,$(LANE)/4_2_func.odb $(LANE_FLOW) $(LANE_SDC),,\
	  CLOCK_STEP=shift $(OPENROAD) flow/ctu_lane/clock.tcl 2>&1 | tee $(LANE)/logs/4_cts.log > /dev/null; \
	  CLOCK_STEP=report $(OPENROAD) flow/ctu_lane/clock.tcl 2>&1 | tee $(LANE)/logs/4_cts_report.log > /dev/null)

lane-early: lane-place
	$(SIGNOFF) signoff/ctu_lane.toml --early $(LANE)/3_place.odb --out build/signoff/ctu_lane.early

LANE_ROUTE_FLOW := $(FLOW_LIB) flow/ctu_lane/setup.tcl flow/ctu_lane/route.tcl
LANE_ECO_FLOW   := $(FLOW_LIB) flow/ctu_lane/setup.tcl flow/eco.tcl
LANE_LAYOUT     := flow/ctu_lane/layout.py

.PHONY: lane-grt lane-route lane-final lane-signoff

lane-grt: $(LANE)/5_1_grt.stamp
lane-route: $(LANE)/5_2_route.stamp
lane-final: $(LANE)/6_final.gds.stamp

$(LANE)/5_1_grt.stamp: $(LANE)/4_cts.stamp FORCE
	$(call stage,$(LANE)/4_cts.odb $(LANE_ROUTE_FLOW) $(LANE_SDC),,\
	  ROUTE_STEP=global $(OPENROAD) flow/ctu_lane/route.tcl 2>&1 | tee $(LANE)/logs/5_1_grt.log > /dev/null; \
	  ROUTE_STEP=shift $(OPENROAD) flow/ctu_lane/route.tcl 2>&1 | tee $(LANE)/logs/5_1_grt_shift.log > /dev/null)

$(LANE)/5_2_route.stamp: $(LANE)/5_1_grt.stamp FORCE
	$(call stage,$(LANE)/5_1_grt.odb $(LANE_ROUTE_FLOW) $(LANE_SDC),,\
	  ROUTE_STEP=detail $(OPENROAD) flow/ctu_lane/route.tcl 2>&1 | tee $(LANE)/logs/5_2_route.log > /dev/null)

# Timing ECO on the routed lane. Each mode is repaired on the extracted
# parasitics in a session of its own, and the nets that the repairs changed
# are routed once at the end.
$(LANE)/6_1_eco.stamp: $(LANE)/5_2_route.stamp FORCE
	$(call stage,$(LANE)/5_2_route.odb $(LANE_ECO_FLOW) $(LANE_SDC),,\
	  for step in extract func shift access route; do \
	    ECO_LEVEL=ctu_lane ECO_STEP=$$step $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LANE)/logs/6_1_eco_$$step.log > /dev/null; \
	  done)

# Slew round after the ECO, against the sign-off limits: a clock leaf with
# slow sinks is split over a twin buffer, data nets over the limit are
# buffered, and the hold that this moves is repaired (run 90). The ECO's
# own access and route steps then run on the result in a folder of their
# own, where it stands as their input.
LANE_FIX_FLOW := $(FLOW_LIB) flow/ctu_lane/setup.tcl flow/fix.tcl flow/eco.tcl

$(LANE)/6_2_fix.stamp: $(LANE)/6_1_eco.stamp FORCE
	$(call stage,$(LANE)/6_1_eco.odb $(LANE_FIX_FLOW) $(LANE_SDC),,\
	  for step in extract repair; do \
	    ECO_LEVEL=ctu_lane FIX_STEP=$$step $(OPENROAD) flow/fix.tcl 2>&1 | tee $(LANE)/logs/6_2_fix_$$step.log > /dev/null; \
	  done; \
	  rm -rf $(LANE)/fix; mkdir -p $(LANE)/fix/reports; \
	  ln -s ../6_2_fix_repair.odb $(LANE)/fix/6_1_eco_shift.odb; \
	  for step in access route; do \
	    LANE_BUILD_DIR=$(LANE)/fix ECO_LEVEL=ctu_lane ECO_STEP=$$step $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LANE)/logs/6_2_fix_$$step.log > /dev/null; \
	  done; \
	  mv $(LANE)/fix/6_1_eco.odb $(LANE)/6_2_fix.odb)

$(LANE)/6_final.stamp: $(LANE)/6_2_fix.stamp FORCE
	$(call stage,$(LANE)/6_2_fix.odb $(LANE_FIX_FLOW) $(LANE_SDC),,\
	  for mode in func shift; do \
	    ECO_LEVEL=ctu_lane FIX_STEP=report REPORT_MODE=$$mode $(OPENROAD) flow/fix.tcl 2>&1 | tee $(LANE)/logs/6_report_$$mode.log > /dev/null; \
	  done; \
	  cp $(LANE)/6_2_fix.odb $(LANE)/6_final.odb.partial; \
	  mv $(LANE)/6_final.odb.partial $(LANE)/6_final.odb)

# GDS streamed by KLayout with the kit's layer map and cells kept as
# instances, then a picture of the routed lane's units and clock cells
$(LANE)/6_final.gds.stamp: $(LANE)/6_final.stamp FORCE
	$(call stage,$(LANE)/6_final.odb flow/export.tcl flow/ctu_lane/picture.py,,\
	  EXPORT_ODB=$(LANE)/6_final.odb EXPORT_DEF=$(LANE)/6_final.def EXPORT_VERILOG=$(LANE)/6_final.v \
	    $(OPENROAD) flow/export.tcl 2>&1 | tee $(LANE)/logs/6_gds.log > /dev/null; \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(LANE)/klayout.lyt --reference-dir $(LANE) \
	    --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    2>&1 | tee -a $(LANE)/logs/6_gds.log > /dev/null; \
	  $(TIMER) klayout -zz -rd design_name=ctu_lane -rd in_def=$(LANE)/6_final.def -rd tech_file=$(LANE)/klayout.lyt -rd layer_map= \
	    -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd seal_file= \
	    -rd out_file=$(LANE)/6_final.gds -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee -a $(LANE)/logs/6_gds.log > /dev/null; \
	  DEF_FILE=$(LANE)/6_final.def PICTURE=$(LANE)/6_final.png \
	    klayout -zz -r flow/ctu_lane/picture.py 2>&1 | tee -a $(LANE)/logs/6_gds.log > /dev/null)

lane-signoff: lane-final
	$(SIGNOFF) signoff/ctu_lane.toml --out build/signoff/ctu_lane

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

TOP      := build/ctu_top
export TOP_BUILD_DIR := $(TOP)
TOP_RTL   = $(call rtl_files,ctu_top)
TOP_BASE := flow/synth.tcl $(FLOW_LIB) flow/ctu_top/setup.tcl
TOP_FLOW := $(TOP_BASE) flow/ctu_top/floorplan.tcl flow/ctu_top/grid.tcl flow/ctu_top/lane_edges.tcl flow/ctu_top/lane_cover.tcl flow/ctu_top/place.tcl
TOP_SDC  := constraints/ctu_top.func.sdc constraints/ctu_top.shift.sdc

.PHONY: top-synth top-floorplan top-gpl top-place top-early

top-synth: $(TOP)/1_synth.stamp
top-floorplan: $(TOP)/2_floorplan.stamp
top-gpl: $(TOP)/3_1_global.stamp
top-place: $(TOP)/3_place.stamp

$(TOP)/1_synth.stamp: FORCE
	$(call stage,$(TOP_RTL) flow/synth.tcl flow/lib/kit.tcl,delay,\
	  $(call synthesize,ctu_top,$(TOP_RTL),$(TOP)/1_synth.v,,ctu_lane,fakeram_256x128,delay))

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.stamp $(LANE)/views_tree.stamp FORCE
	$(call stage,$(TOP)/1_synth.v $(TREE_VIEWS)/ctu_lane.lef $(TREE_VIEWS)/ctu_lane_SS.lib $(TOP_FLOW) $(TOP_SDC),,\
	  LANE_VIEWS=$(TREE_VIEWS) $(OPENROAD) flow/ctu_top/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log > /dev/null)

# Placed on the routed lane's obstructions (run 57), so after the lane's
# route and while its ECO runs
$(TOP)/3_1_global.stamp: $(TOP)/2_floorplan.stamp $(LANE)/views_route.stamp FORCE
	$(call stage,$(TOP)/2_floorplan.odb $(TREE_VIEWS)/ctu_lane_SS.lib $(ROUTE_VIEWS)/ctu_lane.lef flow/ctu_top/lane_abstract.tcl $(TOP_FLOW) $(TOP_SDC),,\
	  LANE_VIEWS=$(TREE_VIEWS) PLACE_ABSTRACT=$(ROUTE_VIEWS)/ctu_lane.lef PLACE_STEP=global $(OPENROAD) flow/ctu_top/place.tcl 2>&1 | tee $(TOP)/logs/3_1_global.log > /dev/null)

$(TOP)/3_place.stamp: $(TOP)/3_1_global.stamp FORCE
	$(call stage,$(TOP)/3_1_global.odb $(TREE_VIEWS)/ctu_lane_SS.lib $(TOP_FLOW) $(TOP_SDC),,\
	  LANE_VIEWS=$(TREE_VIEWS) PLACE_STEP=detail $(OPENROAD) flow/ctu_top/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log > /dev/null)

top-early: top-place
	$(SIGNOFF) signoff/ctu_top.toml --early $(TOP)/3_place.odb --out build/signoff/ctu_top.early

TOP_TREE_VIEWS  := $(foreach corner,SS FF,$(TREE_VIEWS)/ctu_lane_$(corner).lib)
TOP_VIEWS       := $(LANE)/views/ctu_lane.lef $(foreach corner,SS FF,$(LANE)/views/ctu_lane_$(corner).lib)
TOP_CLOCK_FLOW  := $(TOP_BASE) flow/ctu_top/balance.tcl flow/ctu_top/clock.tcl
TOP_ROUTE_FLOW  := $(TOP_BASE) flow/ctu_top/balance.tcl flow/ctu_top/route.tcl
TOP_ECO_FLOW    := $(TOP_BASE) flow/eco.tcl

.PHONY: top-cts top-grt top-route top-scan top-final

top-cts: $(TOP)/4_cts.stamp
top-grt: $(TOP)/5_1_grt.stamp
top-route: $(TOP)/5_2_route.stamp
top-scan: $(TOP)/5_4_scan.stamp
top-final: $(TOP)/6_final.gds.stamp

$(TOP)/4_1_tree.stamp: $(TOP)/3_place.stamp FORCE
	$(call stage,$(TOP)/3_place.odb $(TOP_TREE_VIEWS) $(TOP_CLOCK_FLOW) $(TOP_SDC),,\
	  LANE_VIEWS=$(TREE_VIEWS) CLOCK_STEP=tree $(OPENROAD) flow/ctu_top/clock.tcl 2>&1 | tee $(TOP)/logs/4_1_tree.log > /dev/null)

$(TOP)/4_2_func.stamp: $(TOP)/4_1_tree.stamp FORCE
	$(call stage,$(TOP)/4_1_tree.odb $(TOP_TREE_VIEWS) $(TOP_CLOCK_FLOW) $(TOP_SDC),,\
	  LANE_VIEWS=$(TREE_VIEWS) CLOCK_STEP=func $(OPENROAD) flow/ctu_top/clock.tcl 2>&1 | tee $(TOP)/logs/4_2_func.log > /dev/null)

$(TOP)/4_cts.stamp: $(TOP)/4_2_func.stamp FORCE
	$(call stage,$(TOP)/4_2_func.odb $(TOP_TREE_VIEWS) $(TOP_CLOCK_FLOW) $(TOP_SDC),,\
	  LANE_VIEWS=$(TREE_VIEWS) CLOCK_STEP=shift $(OPENROAD) flow/ctu_top/clock.tcl 2>&1 | tee $(TOP)/logs/4_cts.log > /dev/null; \
	  LANE_VIEWS=$(TREE_VIEWS) CLOCK_STEP=report $(OPENROAD) flow/ctu_top/clock.tcl 2>&1 | tee $(TOP)/logs/4_cts_report.log > /dev/null)

$(TOP)/5_1_grt.stamp: $(TOP)/4_cts.stamp $(LANE)/views.stamp FORCE
	$(call stage,$(TOP)/4_cts.odb $(TOP_VIEWS) $(TOP_ROUTE_FLOW) flow/ctu_top/lane_blockages.tcl flow/ctu_top/lane_cover.tcl $(TOP_SDC),,\
	  LANE_ABSTRACT=$(LANE)/views/ctu_lane.lef ROUTE_STEP=global $(OPENROAD) flow/ctu_top/route.tcl 2>&1 | tee $(TOP)/logs/5_1_grt.log > /dev/null)

$(TOP)/5_2_route.stamp: $(TOP)/5_1_grt.stamp FORCE
	$(call stage,$(TOP)/5_1_grt.odb $(TOP_VIEWS) $(TOP_ROUTE_FLOW) flow/ctu_top/lane_cover.tcl $(TOP_SDC),,\
	  LANE_ABSTRACT=$(LANE)/views/ctu_lane.lef ROUTE_STEP=detail $(OPENROAD) flow/ctu_top/route.tcl 2>&1 | tee $(TOP)/logs/5_2_route.log > /dev/null)

# Supply shapes off the lanes and their pin edges, and the lanes' master
# from their final abstract, on the routed top
$(TOP)/5_3_straps.stamp: $(TOP)/5_2_route.stamp FORCE
	$(call stage,$(TOP)/5_2_route.odb $(LANE)/views/ctu_lane.lef $(TOP_BASE) flow/ctu_top/lane_edges.tcl flow/ctu_top/lane_cover.tcl flow/ctu_top/straps.tcl,,\
	  LANE_ABSTRACT=$(LANE)/views/ctu_lane.lef $(OPENROAD) flow/ctu_top/straps.tcl 2>&1 | tee $(TOP)/logs/5_3_straps.log > /dev/null)

# Scan enable tree buffered for slew on the extracted routed top
$(TOP)/5_4_scan.stamp: $(TOP)/5_3_straps.stamp FORCE
	$(call stage,$(TOP)/5_3_straps.odb $(TOP_VIEWS) $(TOP_ECO_FLOW) flow/ctu_top/scan_enable.tcl $(TOP_SDC),,\
	  ECO_LEVEL=ctu_top ECO_SOURCE=5_3_straps ECO_STEP=extract $(OPENROAD) flow/eco.tcl 2>&1 | tee $(TOP)/logs/5_4_extract.log > /dev/null; \
	  $(OPENROAD) flow/ctu_top/scan_enable.tcl 2>&1 | tee $(TOP)/logs/5_4_scan.log > /dev/null)

# Timing ECO on the routed top, as on the lane
$(TOP)/6_1_eco.stamp: $(TOP)/5_4_scan.stamp FORCE
	$(call stage,$(TOP)/5_4_scan.odb $(TOP_VIEWS) $(TOP_ECO_FLOW) $(TOP_SDC),,\
	  for step in extract func shift access route; do \
	    ECO_LEVEL=ctu_top ECO_SOURCE=5_4_scan ECO_STEP=$$step $(OPENROAD) flow/eco.tcl 2>&1 | tee $(TOP)/logs/6_1_eco_$$step.log > /dev/null; \
	  done)

$(TOP)/6_final.stamp: $(TOP)/6_1_eco.stamp FORCE
	$(call stage,$(TOP)/6_1_eco.odb $(TOP_VIEWS) $(TOP_ECO_FLOW) $(TOP_SDC),,\
	  for mode in func shift; do \
	    ECO_LEVEL=ctu_top ECO_STEP=report REPORT_MODE=$$mode $(OPENROAD) flow/eco.tcl 2>&1 | tee $(TOP)/logs/6_report_$$mode.log > /dev/null; \
	  done; \
	  cp $(TOP)/6_1_eco.odb $(TOP)/6_final.odb.partial; \
	  mv $(TOP)/6_final.odb.partial $(TOP)/6_final.odb)

# The lanes' GDS is merged in. The playout macros have an abstract only,
# so their cells stay empty in the stream.
TOP_GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(CURDIR)/$(LANE)/views/ctu_lane.lef

$(TOP)/6_final.gds.stamp: $(TOP)/6_final.stamp $(LANE)/6_final.gds.stamp FORCE
	$(call stage,$(TOP)/6_final.odb flow/export.tcl $(LANE)/6_final.gds $(LANE)/views/ctu_lane.lef flow/ctu_top/picture.py,,\
	  EXPORT_ODB=$(TOP)/6_final.odb EXPORT_DEF=$(TOP)/6_final.def EXPORT_VERILOG=$(TOP)/6_final.v \
	    $(OPENROAD) flow/export.tcl 2>&1 | tee $(TOP)/logs/6_gds.log > /dev/null; \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(TOP)/klayout.lyt --reference-dir $(TOP) --lef-files $(TOP_GDS_LEFS) \
	    2>&1 | tee -a $(TOP)/logs/6_gds.log > /dev/null; \
	  GDS_ALLOW_EMPTY='fakeram.*' $(TIMER) klayout -zz -rd design_name=ctu_top -rd in_def=$(TOP)/6_final.def -rd tech_file=$(TOP)/klayout.lyt -rd layer_map= \
	    -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(LANE)/6_final.gds" -rd seal_file= \
	    -rd out_file=$(TOP)/6_final.gds -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee -a $(TOP)/logs/6_gds.log > /dev/null; \
	  DEF_FILE=$(TOP)/6_final.def LANE_LEF=$(LANE)/views/ctu_lane.lef PICTURE=$(TOP)/6_final.png \
	    klayout -zz -r flow/ctu_top/picture.py 2>&1 | tee -a $(TOP)/logs/6_gds.log > /dev/null)

include flow/ctu_top/top.mk
include flow/signoff.mk

# ----------------------------------------------------------------------------
# Lane views for the top
# ----------------------------------------------------------------------------

# Abstract and timing models of the lane. The top is placed and given its
# tree on the views of the lane's tree stage while the lane is routed, and is
# routed and repaired on the routed lane's views. Each corner is written in a
# session of its own, because with several corners loaded every model gets
# the slow corner's clock-to-output.
VIEW_CORNERS := SS TT FF

# $(call lane_views,SOURCE,FOLDER)
define lane_views
for mode in func shift; do \
	    for corner in $(VIEW_CORNERS); do \
	      VIEW_SOURCE=$(1) VIEW_DIR=$(2) VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) flow/ctu_lane/views.tcl \
	        2>&1 | tee $(LANE)/logs/views_$(1)_$${corner}_$$mode.log > /dev/null; \
	    done; \
	  done
endef

.PHONY: lane-views
lane-views: $(LANE)/views.stamp

$(LANE)/views_tree.stamp: $(LANE)/4_cts.stamp FORCE
	$(call stage,$(LANE)/4_cts.odb $(LANE_FLOW) flow/ctu_lane/views.tcl $(LANE_SDC),$(VIEW_CORNERS),\
	  $(call lane_views,4_cts,$(TREE_VIEWS)))

# The routed lane's abstract before its ECO, for the top's placement
$(LANE)/views_route.stamp: $(LANE)/5_2_route.stamp FORCE
	$(call stage,$(LANE)/5_2_route.odb $(FLOW_LIB) flow/ctu_lane/setup.tcl flow/ctu_lane/abstract.tcl,,\
	  VIEW_SOURCE=5_2_route VIEW_DIR=$(ROUTE_VIEWS) $(OPENROAD) flow/ctu_lane/abstract.tcl 2>&1 | tee $(LANE)/logs/views_route.log > /dev/null)

$(LANE)/views.stamp: $(LANE)/6_final.stamp FORCE
	$(call stage,$(LANE)/6_final.odb $(LANE_FLOW) flow/ctu_lane/views.tcl flow/ctu_lane/abstract_m6.tcl $(LANE_SDC),$(VIEW_CORNERS),\
	  $(call lane_views,6_final,$(LANE)/views); \
	  VIEW_SOURCE=6_final VIEW_DIR=$(LANE)/views $(OPENROAD) flow/ctu_lane/abstract_m6.tcl 2>&1 | tee $(LANE)/logs/views_m6.log > /dev/null)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan model bench

check-floorplan:
	LEVEL=$(LEVEL) $(OPENROAD) flow/check_floorplan.tcl

model:
	bash model/run_models.sh

bench:
	bash tb/run_bench.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Sources, benches and mutants of both levels, the lane through placement
# with its floorplan check and early sign-off, and the top's constraints on
# its synthesized netlist; .ci/steps counts what passed
.PHONY: ci
ci:
	THREADS=$(THREADS) bash .ci/steps

FORCE:
