FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= $(shell command -v python3)
export FLOW_HOME PDK_ROOT PYTHON_EXE

# runs repeat exactly only at a fixed thread count
THREADS := 4
export THREADS

STAGE := flow/scripts/stage.sh
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
SCRIPTS := flow/scripts
COMMON := $(SCRIPTS)/load.tcl $(SCRIPTS)/extraction.tcl

.PHONY: help
help:
	@echo "pair-synth pair-floorplan pair-gpl pair-place pair-check pair-check-bad pair-picture"
	@echo "pair-views top-synth top-floorplan top-gpl top-place top-check top-picture"

# partition
PAIR := build/cse_pair
# the partition's stream as the top, sign-off and hand-off read it, without the writer's dates
PAIR_GDS := $(PAIR)/final/cse_pair.gds
PAIR_ENV := LEVEL=cse_pair LEVEL_SETTINGS=flow/cse_pair/settings.tcl FLOW_SCRIPTS=$(SCRIPTS) \
  NETLIST=$(PAIR)/synth/1_synth.v SDC=constraints/cse_pair_flow.sdc \
  STAGE_DIR=$(PAIR)/place REPORTS=$(PAIR)/reports
PAIR_RTL := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('designs/cse_pair.json'))['files']))")
PAIR_CONFIG := flow/cse_pair/settings.tcl $(COMMON) constraints/cse_pair_flow.sdc

.PHONY: pair-synth pair-floorplan pair-scan pair-pdn pair-gpl pair-stitch pair-place pair-check pair-check-bad pair-picture

pair-synth:
	@$(STAGE) $(PAIR)/stamps/1_synth.stamp $(PAIR)/logs/1_synth.log \
	  $(PAIR_RTL) designs/cse_pair.json flow/cse_pair/config.mk $(SCRIPTS)/synth.tcl \
	  $(SCRIPTS)/orfs_synth.sh constraints/cse_pair_flow.sdc -- \
	  $(SCRIPTS)/orfs_synth.sh cse_pair $(PAIR)
	@cat $(PAIR)/synth/cell_counts.txt

pair-floorplan: pair-synth
	@$(STAGE) $(PAIR)/stamps/2_1_floorplan.stamp $(PAIR)/logs/2_1_floorplan.log \
	  $(PAIR)/stamps/1_synth.stamp $(PAIR_CONFIG) $(SCRIPTS)/floorplan.tcl -- \
	  env $(PAIR_ENV) $(OPENROAD) $(SCRIPTS)/floorplan.tcl

pair-scan: pair-floorplan
	@$(STAGE) $(PAIR)/stamps/2_2_scan.stamp $(PAIR)/logs/2_2_scan.log \
	  $(PAIR)/stamps/2_1_floorplan.stamp $(PAIR_CONFIG) $(SCRIPTS)/scan.tcl -- \
	  env $(PAIR_ENV) $(OPENROAD) $(SCRIPTS)/scan.tcl

pair-pdn: pair-scan
	@$(STAGE) $(PAIR)/stamps/2_3_pdn.stamp $(PAIR)/logs/2_3_pdn.log \
	  $(PAIR)/stamps/2_2_scan.stamp $(PAIR_CONFIG) $(SCRIPTS)/pdn.tcl -- \
	  env $(PAIR_ENV) $(OPENROAD) $(SCRIPTS)/pdn.tcl

# ci stops here: constraints, macros, keep-outs, pins and supplies are checked on the placed cells
pair-gpl: pair-pdn
	@$(STAGE) $(PAIR)/stamps/3_1_gpl.stamp $(PAIR)/logs/3_1_gpl.log \
	  $(PAIR)/stamps/2_3_pdn.stamp $(PAIR_CONFIG) $(SCRIPTS)/gpl.tcl -- \
	  env $(PAIR_ENV) $(OPENROAD) $(SCRIPTS)/gpl.tcl
	@env $(PAIR_ENV) CHECK_DB=$(PAIR)/place/3_1_gpl.odb CHECK_STAGE=gpl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(PAIR)/logs/check_gpl.log 2>&1; \
	  status=$$?; grep -E "^FAIL|^check_floorplan" $(PAIR)/logs/check_gpl.log; exit $$status

pair-stitch: pair-gpl
	@$(STAGE) $(PAIR)/stamps/3_2_stitch.stamp $(PAIR)/logs/3_2_stitch.log \
	  $(PAIR)/stamps/3_1_gpl.stamp $(PAIR_CONFIG) $(SCRIPTS)/stitch.tcl -- \
	  env $(PAIR_ENV) $(OPENROAD) $(SCRIPTS)/stitch.tcl

pair-place: pair-stitch
	@$(STAGE) $(PAIR)/stamps/3_3_dpl.stamp $(PAIR)/logs/3_3_dpl.log \
	  $(PAIR)/stamps/3_2_stitch.stamp $(PAIR_CONFIG) $(SCRIPTS)/dpl.tcl -- \
	  env $(PAIR_ENV) $(OPENROAD) $(SCRIPTS)/dpl.tcl
	@$(STAGE) $(PAIR)/stamps/3_4_report.stamp $(PAIR)/logs/3_4_report.log \
	  $(PAIR)/stamps/3_3_dpl.stamp $(PAIR_CONFIG) $(SCRIPTS)/report_place.tcl -- \
	  env $(PAIR_ENV) $(OPENROAD) $(SCRIPTS)/report_place.tcl
	@cat $(PAIR)/reports/place_func_wns.rpt

# floorplan and scan targets on the placed partition
pair-check: pair-place
	@env $(PAIR_ENV) CHECK_DB=$(PAIR)/place/3_3_dpl.odb CHECK_STAGE=place \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(PAIR)/logs/check_place.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|^check_floorplan" $(PAIR)/logs/check_place.log; exit $$status

# the check must fail on a placed partition that breaks its targets
pair-check-bad: pair-place
	@env $(PAIR_ENV) CHECK_DB=$(PAIR)/place/3_3_dpl.odb CHECK_STAGE=place \
	  CHECK_DAMAGE=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(PAIR)/logs/check_bad.log 2>&1; \
	  grep -E "^FAIL|^check_floorplan" $(PAIR)/logs/check_bad.log; \
	  if grep -q "^check_floorplan: [1-9]" $(PAIR)/logs/check_bad.log; then \
	    echo "check_floorplan failed the damaged partition, as it must"; \
	  else \
	    echo "check_floorplan did not report the damaged partition"; exit 1; \
	  fi

# a short global route of the placed partition, to judge a placement before the clock tree
.PHONY: pair-probe
pair-probe: pair-place
	env $(PAIR_ENV) PROBE_DB=$(PAIR)/place/3_3_dpl.odb REPORTS=$(PAIR)/probe \
	  $(OPENROAD) $(SCRIPTS)/probe_grt.tcl > $(PAIR)/logs/probe.log 2>&1
	@grep -A 8 "Total Overflow" $(PAIR)/logs/probe.log | tail -n 1
	@grep -E "^(worst slack|tns)" $(PAIR)/logs/probe.log

# abstract and timing views of the placed partition, estimates for ci and early top runs
.PHONY: pair-views
pair-views: pair-place
	@for corner in slow typ fast; do \
	  $(STAGE) $(PAIR)/stamps/views_$$corner.stamp $(PAIR)/logs/views_$$corner.log \
	    $(PAIR)/stamps/3_3_dpl.stamp $(PAIR_CONFIG) $(SCRIPTS)/views.tcl -- \
	    env $(PAIR_ENV) VIEWS=$(PAIR)/place_views VIEW_CORNER=$$corner $(OPENROAD) $(SCRIPTS)/views.tcl || exit 1; \
	done

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

pair-picture: pair-place
	$(PYTHON_EXE) $(SCRIPTS)/picture.py $(PAIR)/place/3_3_dpl.def runs/cse_pair_place.png \
	  $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/sg13g2.lyp $(PICTURE_LEFS)

pair-final-picture: pair-final
	$(PYTHON_EXE) $(SCRIPTS)/picture.py $(PAIR)/final/6_final.def runs/cse_pair_final.png \
	  $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/sg13g2.lyp $(PICTURE_LEFS)

# top level, on the final partition's views, or on the placed partition's with PAIR_VIEW_STAGE=place
PAIR_VIEW_STAGE ?= final
ifeq ($(PAIR_VIEW_STAGE),place)
PAIR_VIEWS := $(PAIR)/place_views
PAIR_VIEWS_TARGET := pair-views
PAIR_VIEW_STAMPS := $(foreach corner,slow typ fast,$(PAIR)/stamps/views_$(corner).stamp)
else
PAIR_VIEWS := $(PAIR)/views
PAIR_VIEWS_TARGET := pair-final-views
PAIR_VIEW_STAMPS := $(foreach corner,slow typ fast,$(PAIR)/stamps/final_views_$(corner).stamp) $(PAIR)/stamps/final_lef.stamp
endif
export PAIR_VIEWS

TOP := build/cse_top
TOP_ENV := LEVEL=cse_top LEVEL_SETTINGS=flow/cse_top/settings.tcl FLOW_SCRIPTS=$(SCRIPTS) \
  NETLIST=$(TOP)/synth/1_synth.v SDC=constraints/cse_top_flow.sdc \
  STAGE_DIR=$(TOP)/place REPORTS=$(TOP)/reports
TOP_RTL := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TOP_CONFIG := flow/cse_top/settings.tcl $(COMMON) constraints/cse_top_flow.sdc $(PAIR_VIEW_STAMPS)

.PHONY: top-synth top-floorplan top-scan top-pdn top-gpl top-stitch top-place top-check top-picture

top-synth: $(PAIR_VIEWS_TARGET)
	@$(STAGE) $(TOP)/stamps/1_synth.stamp $(TOP)/logs/1_synth.log \
	  $(TOP_RTL) design.json flow/cse_top/config.mk $(SCRIPTS)/synth.tcl $(SCRIPTS)/orfs_synth.sh $(SCRIPTS)/block_files.py \
	  constraints/cse_top_flow.sdc $(firstword $(PAIR_VIEW_STAMPS)) -- \
	  $(SCRIPTS)/orfs_synth.sh cse_top $(TOP)
	@cat $(TOP)/synth/cell_counts.txt

top-floorplan: top-synth
	@$(STAGE) $(TOP)/stamps/2_1_floorplan.stamp $(TOP)/logs/2_1_floorplan.log \
	  $(TOP)/stamps/1_synth.stamp $(TOP_CONFIG) $(SCRIPTS)/top_floorplan.tcl -- \
	  env $(TOP_ENV) $(OPENROAD) $(SCRIPTS)/top_floorplan.tcl

top-scan: top-floorplan
	@$(STAGE) $(TOP)/stamps/2_2_scan.stamp $(TOP)/logs/2_2_scan.log \
	  $(TOP)/stamps/2_1_floorplan.stamp $(TOP_CONFIG) $(SCRIPTS)/scan.tcl -- \
	  env $(TOP_ENV) $(OPENROAD) $(SCRIPTS)/scan.tcl

top-pdn: top-scan
	@$(STAGE) $(TOP)/stamps/2_3_pdn.stamp $(TOP)/logs/2_3_pdn.log \
	  $(TOP)/stamps/2_2_scan.stamp $(TOP_CONFIG) $(SCRIPTS)/top_pdn.tcl -- \
	  env $(TOP_ENV) $(OPENROAD) $(SCRIPTS)/top_pdn.tcl

top-gpl: top-pdn
	@$(STAGE) $(TOP)/stamps/3_1_gpl.stamp $(TOP)/logs/3_1_gpl.log \
	  $(TOP)/stamps/2_3_pdn.stamp $(TOP_CONFIG) $(SCRIPTS)/gpl.tcl -- \
	  env $(TOP_ENV) $(OPENROAD) $(SCRIPTS)/gpl.tcl
	@env $(TOP_ENV) CHECK_DB=$(TOP)/place/3_1_gpl.odb CHECK_STAGE=gpl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(TOP)/logs/check_gpl.log 2>&1; \
	  status=$$?; grep -E "^FAIL|^check_floorplan" $(TOP)/logs/check_gpl.log; exit $$status

top-stitch: top-gpl
	@$(STAGE) $(TOP)/stamps/3_2_stitch.stamp $(TOP)/logs/3_2_stitch.log \
	  $(TOP)/stamps/3_1_gpl.stamp $(TOP_CONFIG) $(SCRIPTS)/stitch.tcl -- \
	  env $(TOP_ENV) $(OPENROAD) $(SCRIPTS)/stitch.tcl

top-place: top-stitch
	@$(STAGE) $(TOP)/stamps/3_3_dpl.stamp $(TOP)/logs/3_3_dpl.log \
	  $(TOP)/stamps/3_2_stitch.stamp $(TOP_CONFIG) $(SCRIPTS)/dpl.tcl -- \
	  env $(TOP_ENV) $(OPENROAD) $(SCRIPTS)/dpl.tcl
	@$(STAGE) $(TOP)/stamps/3_4_report.stamp $(TOP)/logs/3_4_report.log \
	  $(TOP)/stamps/3_3_dpl.stamp $(TOP_CONFIG) $(SCRIPTS)/report_place.tcl -- \
	  env $(TOP_ENV) $(OPENROAD) $(SCRIPTS)/report_place.tcl
	@cat $(TOP)/reports/place_func_wns.rpt

top-check: top-place
	@env $(TOP_ENV) CHECK_DB=$(TOP)/place/3_3_dpl.odb CHECK_STAGE=place \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(TOP)/logs/check_place.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|^check_floorplan" $(TOP)/logs/check_place.log; exit $$status

top-picture: top-place
	$(PYTHON_EXE) $(SCRIPTS)/picture.py $(TOP)/place/3_3_dpl.def runs/cse_top_place.png \
	  $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/sg13g2.lyp $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PAIR_VIEWS)/cse_pair.lef

top-final-picture: top-final
	$(PYTHON_EXE) $(SCRIPTS)/picture.py $(TOP)/final/6_final.def runs/cse_top_final.png \
	  $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/sg13g2.lyp $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PAIR_VIEWS)/cse_pair.lef

include flow/checks.mk
include flow/measure.mk
include flow/ci.mk
include flow/backend.mk
include flow/gds.mk
include flow/top_backend.mk
include flow/signoff.mk
include flow/views.mk
