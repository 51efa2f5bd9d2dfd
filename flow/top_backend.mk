# top level from clock tree to gds and sign-off

TOP_BACKEND_THREADS := 6
# the fences of global placement are the top's own script, sourced from the shared gpl.tcl
TOP_CONFIG += $(SCRIPTS)/membership.tcl $(SCRIPTS)/top_fences.tcl
TOP_BACKEND_OPENROAD := openroad -no_init -no_splash -threads $(TOP_BACKEND_THREADS) -exit
TOP_BACKEND_ENV := $(TOP_ENV) THREADS=$(TOP_BACKEND_THREADS)
TOP_BACKEND_CONFIG := $(TOP_CONFIG) flow/top_backend.mk
# the partition's final views and gds are read as they stand, so that the top never rebuilds it
TOP_PAIR_FILES := $(PAIR)/views/cse_pair.lef $(PAIR)/views/cse_pair_slow.lib $(PAIR)/views/cse_pair_typ.lib \
  $(PAIR)/views/cse_pair_fast.lib

.PHONY: top-cts top-balance top-grt top-route top-eco top-antenna top-final top-gds top-signoff

top-cts: top-place
	@$(STAGE) $(TOP)/stamps/4_cts.stamp $(TOP)/logs/4_cts.log \
	  $(TOP)/stamps/3_3_dpl.stamp $(TOP_BACKEND_CONFIG) $(TOP_PAIR_FILES) $(SCRIPTS)/top_reports.tcl $(SCRIPTS)/top_clocks.tcl $(SCRIPTS)/top_cts.tcl -- \
	  env $(TOP_BACKEND_ENV) PLACED_DB=$(TOP)/place/3_3_dpl.odb STAGE_DIR=$(TOP)/cts \
	  $(TOP_BACKEND_OPENROAD) $(SCRIPTS)/top_cts.tcl
	@cat $(TOP)/reports/cts_wns.rpt $(TOP)/reports/cts_hold_buffers.rpt $(TOP)/reports/cts_windows.rpt

# the top's clock bands and leaves on global-route parasitics, in a session of their own
top-balance: top-cts
	@$(STAGE) $(TOP)/stamps/4_1_balance.stamp $(TOP)/logs/4_1_balance.log \
	  $(TOP)/stamps/4_cts.stamp $(TOP_BACKEND_CONFIG) $(SCRIPTS)/top_reports.tcl $(SCRIPTS)/top_clocks.tcl $(SCRIPTS)/top_balance.tcl -- \
	  env $(TOP_BACKEND_ENV) CTS_DB=$(TOP)/cts/4_cts.odb STAGE_DIR=$(TOP)/cts \
	  $(TOP_BACKEND_OPENROAD) $(SCRIPTS)/top_balance.tcl
	@cat $(TOP)/reports/balance_windows.rpt

top-grt: top-balance
	@$(STAGE) $(TOP)/stamps/5_1_grt.stamp $(TOP)/logs/5_1_grt.log \
	  $(TOP)/stamps/4_1_balance.stamp $(TOP_BACKEND_CONFIG) $(SCRIPTS)/top_reports.tcl $(SCRIPTS)/top_clocks.tcl $(SCRIPTS)/top_grt.tcl \
	  $(SCRIPTS)/clock_ports.tcl constraints/cse_top_func.sdc -- \
	  env $(TOP_BACKEND_ENV) CTS_DB=$(TOP)/cts/4_1_balance.odb STAGE_DIR=$(TOP)/route \
	  $(TOP_BACKEND_OPENROAD) $(SCRIPTS)/top_grt.tcl
	@cat $(TOP)/reports/grt_wns.rpt $(TOP)/reports/grt_hold_buffers.rpt
	@grep -A 9 "GRT-0096" $(TOP)/logs/5_1_grt.log | grep -E "^(Layer|Metal|Total)"

top-route: top-grt
	@$(STAGE) $(TOP)/stamps/5_2_route.stamp $(TOP)/logs/5_2_route.log \
	  $(TOP)/stamps/5_1_grt.stamp $(TOP_BACKEND_CONFIG) $(SCRIPTS)/top_reports.tcl $(SCRIPTS)/top_route.tcl $(SCRIPTS)/near_limit.tcl -- \
	  env $(TOP_BACKEND_ENV) GRT_DB=$(TOP)/route/5_1_grt.odb STAGE_DIR=$(TOP)/route \
	  $(TOP_BACKEND_OPENROAD) $(SCRIPTS)/top_route.tcl
	@cat $(TOP)/reports/route_drc_count.rpt $(TOP)/reports/route_hold_buffers.rpt $(TOP)/reports/route_wns.rpt

# the eco repairs the last misses on the routed database and routes only the nets that it changes,
# and the antenna stage puts diodes on the nets that the eco routed again
top-eco: top-route
	@$(STAGE) $(TOP)/stamps/5_3_eco.stamp $(TOP)/logs/5_3_eco.log \
	  $(TOP)/stamps/5_2_route.stamp $(TOP_BACKEND_CONFIG) $(SCRIPTS)/eco.tcl $(SCRIPTS)/clock_ports.tcl \
	  constraints/cse_top_func.sdc -- \
	  env $(TOP_BACKEND_ENV) ROUTED_DB=$(TOP)/route/5_2_route.odb STAGE_DIR=$(TOP)/route \
	  $(TOP_BACKEND_OPENROAD) $(SCRIPTS)/eco.tcl
	@cat $(TOP)/reports/eco_wns_before.rpt $(TOP)/reports/eco_kept.rpt

top-antenna: top-eco
	@$(STAGE) $(TOP)/stamps/5_4_antenna.stamp $(TOP)/logs/5_4_antenna.log \
	  $(TOP)/stamps/5_3_eco.stamp $(TOP_BACKEND_CONFIG) $(SCRIPTS)/antenna.tcl $(SCRIPTS)/near_limit.tcl -- \
	  env $(TOP_BACKEND_ENV) ECO_DB=$(TOP)/route/5_3_eco.odb STAGE_DIR=$(TOP)/route \
	  $(TOP_BACKEND_OPENROAD) $(SCRIPTS)/antenna.tcl
	@cat $(TOP)/reports/antenna_drc_count.rpt

# fill, final database, def, netlist and gds
TOP_GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(PAIR_GDS)
TOP_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PAIR)/views/cse_pair.lef

top-final: top-antenna pair-gds-clean
	@$(STAGE) $(TOP)/stamps/6_final.stamp $(TOP)/logs/6_final.log \
	  $(TOP)/stamps/5_4_antenna.stamp $(TOP_BACKEND_CONFIG) $(SCRIPTS)/finish.tcl -- \
	  env $(TOP_BACKEND_ENV) ROUTED_DB=$(TOP)/route/5_4_antenna.odb STAGE_DIR=$(TOP)/final \
	  $(TOP_BACKEND_OPENROAD) $(SCRIPTS)/finish.tcl
	@$(STAGE) $(TOP)/stamps/6_gds.stamp $(TOP)/logs/6_gds.log \
	  $(TOP)/stamps/6_final.stamp $(PAIR_GDS) flow/top_backend.mk $(SCRIPTS)/gds_dates.py -- \
	  $(MAKE) -f Makefile -f flow/top_backend.mk --no-print-directory top-gds

# the .lyt finds its lefs relative to the def's folder, so it is generated there. The partition's
# cell in its own gds replaces the abstract that the def places.
top-gds:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) \
	  --output $(TOP)/final/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP)/final \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=cse_top -rd in_def=$(TOP)/final/6_final.def \
	  -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" -rd out_file=$(TOP)/final/6_final_dated.gds \
	  -rd tech_file=$(TOP)/final/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py
	$(PYTHON_EXE) $(SCRIPTS)/gds_dates.py $(TOP)/final/6_final_dated.gds $(TOP)/final/6_final.gds
	rm $(TOP)/final/6_final_dated.gds

# timing and layout first, then the whole run, which drc makes the longest
top-signoff: top-final
	signoff run signoff/cse_top.toml --only timing,layout -j $(TOP_BACKEND_THREADS) --out build/signoff_top_tl
	signoff run signoff/cse_top.toml -j $(TOP_BACKEND_THREADS) --out build/signoff_top
