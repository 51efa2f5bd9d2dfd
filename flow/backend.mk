# partition from clock tree to gds, views and eco

# the back end runs at its own fixed thread count
BACKEND_THREADS := 8
BACKEND_OPENROAD := openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit
PAIR_BACKEND_ENV := $(PAIR_ENV) THREADS=$(BACKEND_THREADS)
PAIR_BACKEND_CONFIG := $(PAIR_CONFIG) flow/backend.mk

.PHONY: pair-cts pair-grt pair-route pair-final pair-final-views pair-eco pair-antenna pair-signoff

pair-cts: pair-place
	@$(STAGE) $(PAIR)/stamps/4_cts.stamp $(PAIR)/logs/4_cts.log \
	  $(PAIR)/stamps/3_3_dpl.stamp $(PAIR_BACKEND_CONFIG) $(SCRIPTS)/cts.tcl -- \
	  env $(PAIR_BACKEND_ENV) PLACED_DB=$(PAIR)/place/3_3_dpl.odb STAGE_DIR=$(PAIR)/cts \
	  $(BACKEND_OPENROAD) $(SCRIPTS)/cts.tcl
	@cat $(PAIR)/reports/cts_wns.rpt $(PAIR)/reports/cts_hold_buffers.rpt

pair-grt: pair-cts
	@$(STAGE) $(PAIR)/stamps/5_1_grt.stamp $(PAIR)/logs/5_1_grt.log \
	  $(PAIR)/stamps/4_cts.stamp $(PAIR_BACKEND_CONFIG) $(SCRIPTS)/grt.tcl -- \
	  env $(PAIR_BACKEND_ENV) CTS_DB=$(PAIR)/cts/4_cts.odb STAGE_DIR=$(PAIR)/route \
	  $(BACKEND_OPENROAD) $(SCRIPTS)/grt.tcl
	@cat $(PAIR)/reports/grt_wns.rpt

pair-route: pair-grt
	@$(STAGE) $(PAIR)/stamps/5_2_route.stamp $(PAIR)/logs/5_2_route.log \
	  $(PAIR)/stamps/5_1_grt.stamp $(PAIR_BACKEND_CONFIG) $(SCRIPTS)/route.tcl -- \
	  env $(PAIR_BACKEND_ENV) GRT_DB=$(PAIR)/route/5_1_grt.odb STAGE_DIR=$(PAIR)/route \
	  $(BACKEND_OPENROAD) $(SCRIPTS)/route.tcl
	@cat $(PAIR)/reports/route_drc_count.rpt

# fill, final database, def and gds
KLAYOUT_TEMPLATE := $(PLATFORM_DIR)/sg13g2.lyt
PAIR_GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
  $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(m).gds)
PAIR_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

pair-final: pair-antenna
	@$(STAGE) $(PAIR)/stamps/6_final.stamp $(PAIR)/logs/6_final.log \
	  $(PAIR)/stamps/5_4_antenna.stamp $(PAIR_BACKEND_CONFIG) $(SCRIPTS)/finish.tcl -- \
	  env $(PAIR_BACKEND_ENV) ROUTED_DB=$(FINAL_SOURCE) STAGE_DIR=$(PAIR)/final \
	  $(BACKEND_OPENROAD) $(SCRIPTS)/finish.tcl
	@$(STAGE) $(PAIR)/stamps/6_gds.stamp $(PAIR)/logs/6_gds.log \
	  $(PAIR)/stamps/6_final.stamp flow/backend.mk -- \
	  $(MAKE) -f Makefile -f flow/backend.mk --no-print-directory pair-gds

# the .lyt finds its lefs relative to the def's folder, so it is generated there.
# The sram gds holds empty placeholder cells, which the merge is told to pass.
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: pair-gds
pair-gds:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) \
	  --output $(PAIR)/final/klayout.lyt --lef-files $(PAIR_LEFS) --reference-dir $(PAIR)/final \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=cse_pair -rd in_def=$(PAIR)/final/6_final.def \
	  -rd in_files="$(PAIR_GDS_FILES)" -rd seal_file="" -rd out_file=$(PAIR)/final/6_final.gds \
	  -rd tech_file=$(PAIR)/final/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py

# the final database is the eco's, which repairs the last misses on the routed database
FINAL_SOURCE ?= $(PAIR)/route/5_4_antenna.odb

pair-eco: pair-route
	@$(STAGE) $(PAIR)/stamps/5_3_eco.stamp $(PAIR)/logs/5_3_eco.log \
	  $(PAIR)/stamps/5_2_route.stamp $(PAIR_BACKEND_CONFIG) $(SCRIPTS)/eco.tcl $(SCRIPTS)/clock_ports.tcl \
	  constraints/cse_pair_func.sdc -- \
	  env $(PAIR_BACKEND_ENV) ROUTED_DB=$(PAIR)/route/5_2_route.odb STAGE_DIR=$(PAIR)/route \
	  $(BACKEND_OPENROAD) $(SCRIPTS)/eco.tcl
	@cat $(PAIR)/reports/eco_wns_before.rpt $(PAIR)/reports/eco_kept.rpt

pair-antenna: pair-eco
	@$(STAGE) $(PAIR)/stamps/5_4_antenna.stamp $(PAIR)/logs/5_4_antenna.log \
	  $(PAIR)/stamps/5_3_eco.stamp $(PAIR_BACKEND_CONFIG) $(SCRIPTS)/antenna.tcl $(SCRIPTS)/near_limit.tcl -- \
	  env $(PAIR_BACKEND_ENV) ECO_DB=$(PAIR)/route/5_3_eco.odb STAGE_DIR=$(PAIR)/route \
	  $(BACKEND_OPENROAD) $(SCRIPTS)/antenna.tcl
	@cat $(PAIR)/reports/antenna_drc_count.rpt

# views of the final partition for the top, one corner a session
# write_abstract_lef gives the pins no antenna areas, so the lef that the top reads is the abstract
# with the gate and diffusion areas of the routed nets, taken from the kit's cell lefs
PAIR_CELL_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

pair-final-views: pair-final
	@for corner in slow typ fast; do \
	  $(STAGE) $(PAIR)/stamps/final_views_$$corner.stamp $(PAIR)/logs/final_views_$$corner.log \
	    $(PAIR)/stamps/6_final.stamp $(PAIR_BACKEND_CONFIG) $(SCRIPTS)/pair_views.tcl -- \
	    env $(PAIR_BACKEND_ENV) FINAL_DB=$(PAIR)/final/6_final.odb VIEWS=$(PAIR)/views VIEW_CORNER=$$corner \
	    $(BACKEND_OPENROAD) $(SCRIPTS)/pair_views.tcl || exit 1; \
	done
	@$(STAGE) $(PAIR)/stamps/final_lef.stamp $(PAIR)/logs/final_lef.log \
	  $(PAIR)/stamps/final_views_slow.stamp $(PAIR_CELL_LEFS) $(SCRIPTS)/pin_antenna.py -- \
	  openroad -python -no_splash $(SCRIPTS)/pin_antenna.py $(PAIR)/final/6_final.odb \
	    $(PAIR)/views/cse_pair_abstract.lef $(PAIR)/views/cse_pair.lef --cell cse_pair --cell-lef $(PAIR_CELL_LEFS)
	@cat $(PAIR)/logs/final_lef.log | grep "^pin_antenna"

pair-signoff: pair-final-views
	signoff run signoff/cse_pair.toml -j $(BACKEND_THREADS) --out build/backend/signoff_pair
