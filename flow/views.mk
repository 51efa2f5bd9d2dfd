# hand-off views of both levels for chip integration

HANDOFF := build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
# the port budgets count from the register that this file picks, so it is an input of every sdc
SDC_HELPER := /opt/signoff/sdc.tcl

.PHONY: views handoff-pair handoff-top

views: handoff-pair handoff-top

# partition: the gds, and the lef, liberty and spef that the top was built on, copied from its final
# views. The lef replaces the netlist step's bare abstract, for its pins' antenna areas.
HANDOFF_PAIR := $(HANDOFF)/cse_pair
HANDOFF_PAIR_ENV := $(PAIR_BACKEND_ENV) FINAL_DB=$(PAIR)/final/6_final.odb HANDOFF=$(HANDOFF_PAIR) \
  HANDOFF_WORK=$(HANDOFF)/work/cse_pair
HANDOFF_PAIR_VIEW_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(PAIR)/stamps/final_views_$(corner).stamp)
HANDOFF_PAIR_VIEW_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(PAIR)/views/cse_pair_$(corner).lib $(PAIR)/views/cse_pair_$(corner).spef)

handoff-pair: pair-final-views pair-gds-clean
	@$(STAGE) $(HANDOFF)/stamps/cse_pair_files.stamp $(HANDOFF)/logs/cse_pair_files.log \
	  $(PAIR)/stamps/6_gds_clean.stamp $(HANDOFF_PAIR_VIEW_STAMPS) flow/views.mk -- \
	  sh -c 'mkdir -p $(HANDOFF_PAIR) && cp $(PAIR_GDS) $(HANDOFF_PAIR)/cse_pair.gds && \
	    cp $(HANDOFF_PAIR_VIEW_FILES) $(HANDOFF_PAIR)/'
	@$(STAGE) $(HANDOFF)/stamps/cse_pair_netlist.stamp $(HANDOFF)/logs/cse_pair_netlist.log \
	  $(PAIR)/stamps/6_final.stamp $(PAIR_CONFIG) $(SCRIPTS)/handoff_netlist.tcl flow/views.mk -- \
	  env $(HANDOFF_PAIR_ENV) $(BACKEND_OPENROAD) $(SCRIPTS)/handoff_netlist.tcl
	@$(STAGE) $(HANDOFF)/stamps/cse_pair_lef.stamp $(HANDOFF)/logs/cse_pair_lef.log \
	  $(HANDOFF)/stamps/cse_pair_netlist.stamp $(PAIR)/stamps/final_lef.stamp flow/views.mk -- \
	  cp $(PAIR)/views/cse_pair.lef $(HANDOFF_PAIR)/cse_pair.lef
	@for mode in $(HANDOFF_MODES); do \
	  $(STAGE) $(HANDOFF)/stamps/cse_pair_sdc_$$mode.stamp $(HANDOFF)/logs/cse_pair_sdc_$$mode.log \
	    $(HANDOFF)/stamps/cse_pair_files.stamp $(PAIR)/stamps/6_final.stamp $(PAIR_CONFIG) \
	    constraints/cse_pair_$$mode.sdc $(SDC_HELPER) $(SCRIPTS)/handoff_sdc.tcl flow/views.mk -- \
	    env $(HANDOFF_PAIR_ENV) HANDOFF_MODE=$$mode $(BACKEND_OPENROAD) $(SCRIPTS)/handoff_sdc.tcl || exit 1; \
	done
	@ls $(HANDOFF_PAIR)

# top: its liberty and spef are written here, one corner a session, with the partition's final views
# of the same corner
HANDOFF_TOP := $(HANDOFF)/cse_top
HANDOFF_TOP_ENV := $(TOP_BACKEND_ENV) PAIR_VIEWS=$(PAIR)/views FINAL_DB=$(TOP)/final/6_final.odb \
  HANDOFF=$(HANDOFF_TOP) HANDOFF_WORK=$(HANDOFF)/work/cse_top
HANDOFF_TOP_VIEW_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/stamps/cse_top_views_$(corner).stamp)

handoff-top: top-final
	@$(STAGE) $(HANDOFF)/stamps/cse_top_files.stamp $(HANDOFF)/logs/cse_top_files.log \
	  $(TOP)/stamps/6_gds.stamp flow/views.mk -- \
	  sh -c 'mkdir -p $(HANDOFF_TOP) && cp $(TOP)/final/6_final.gds $(HANDOFF_TOP)/cse_top.gds'
	@for corner in $(HANDOFF_CORNERS); do \
	  $(STAGE) $(HANDOFF)/stamps/cse_top_views_$$corner.stamp $(HANDOFF)/logs/cse_top_views_$$corner.log \
	    $(TOP)/stamps/6_final.stamp $(PAIR)/stamps/final_views_$$corner.stamp $(TOP_CONFIG) \
	    $(SCRIPTS)/handoff_views.tcl flow/views.mk -- \
	    env $(HANDOFF_TOP_ENV) HANDOFF_CORNER=$$corner $(TOP_BACKEND_OPENROAD) $(SCRIPTS)/handoff_views.tcl || exit 1; \
	done
	@$(STAGE) $(HANDOFF)/stamps/cse_top_netlist.stamp $(HANDOFF)/logs/cse_top_netlist.log \
	  $(TOP)/stamps/6_final.stamp $(TOP_CONFIG) $(SCRIPTS)/handoff_netlist.tcl flow/views.mk -- \
	  env $(HANDOFF_TOP_ENV) $(TOP_BACKEND_OPENROAD) $(SCRIPTS)/handoff_netlist.tcl
	@for mode in $(HANDOFF_MODES); do \
	  $(STAGE) $(HANDOFF)/stamps/cse_top_sdc_$$mode.stamp $(HANDOFF)/logs/cse_top_sdc_$$mode.log \
	    $(HANDOFF_TOP_VIEW_STAMPS) $(TOP)/stamps/6_final.stamp $(TOP_CONFIG) \
	    constraints/cse_top_$$mode.sdc $(SDC_HELPER) $(SCRIPTS)/handoff_sdc.tcl flow/views.mk -- \
	    env $(HANDOFF_TOP_ENV) HANDOFF_MODE=$$mode $(TOP_BACKEND_OPENROAD) $(SCRIPTS)/handoff_sdc.tcl || exit 1; \
	done
	@ls $(HANDOFF_TOP)
