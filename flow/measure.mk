PYTHON_EXE ?= $(shell command -v python3)
MEASURE_THREADS ?= 2
MEASURE_PYTHON := $(PYTHON_EXE) -B
MEASURE_OPENROAD := openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit
MEASURE_STA := sta -no_init -no_splash -threads $(MEASURE_THREADS) -exit

# the final layouts with the sign-off command's extraction, or an earlier stage with estimated parasitics
MEASURE_STAGE ?= final
MEASURE := build/measure/$(MEASURE_STAGE)
ifeq ($(MEASURE_STAGE),place)
MEASURE_PAIR_DB ?= build/cse_pair/place/3_3_dpl.odb
MEASURE_TOP_DB ?= build/cse_top/place/3_3_dpl.odb
else ifeq ($(MEASURE_STAGE),cts)
MEASURE_PAIR_DB ?= build/cse_pair/cts/4_cts.odb
MEASURE_TOP_DB ?= build/cse_top/cts/4_cts.odb
else
MEASURE_PAIR_DB ?= build/cse_pair/final/6_final.odb
MEASURE_TOP_DB ?= build/cse_top/final/6_final.odb
MEASURE_PAIR_SPEF ?= build/signoff/cse_pair/parasitics
MEASURE_TOP_SPEF ?= build/signoff/cse_top/parasitics
endif
MEASURE_PAIR_NETLIST ?= build/signoff/cse_pair/layout/final.v
MEASURE_TOP_NETLIST ?= build/signoff/cse_top/layout/final.v
MEASURE_FLAT_PAIR_SPEF ?= build/signoff/cse_pair/parasitics
MEASURE_FLAT_TOP_SPEF ?= build/signoff/cse_top/parasitics
MEASURE_FLAT_PREVIEW ?= 0

MEASURE_PAIR_ENV := MEASURE_LEVEL=cse_pair MEASURE_DB=$(MEASURE_PAIR_DB) MEASURE_SPEF=$(MEASURE_PAIR_SPEF)
MEASURE_TOP_ENV := MEASURE_LEVEL=cse_top MEASURE_DB=$(MEASURE_TOP_DB) MEASURE_SPEF=$(MEASURE_TOP_SPEF)
MEASURE_FLAT_ENV := MEASURE_FLAT=1 MEASURE_PAIR_NETLIST=$(MEASURE_PAIR_NETLIST) MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
  MEASURE_PAIR_SPEF=$(MEASURE_FLAT_PAIR_SPEF) MEASURE_TOP_SPEF=$(MEASURE_FLAT_TOP_SPEF) MEASURE_PREVIEW=$(MEASURE_FLAT_PREVIEW)

# $(call measure_run,figures,command): stale figures go first, and a run that stops shows why
define measure_run
	@mkdir -p $(dir $(1))
	@rm -f $(1)
	@env MEASURE_OUT=$(1) $(2) > $(basename $(1)).log 2>&1 || \
	  { grep -E "^MISSING|ERROR|^Error" $(basename $(1)).log | head -n 5; echo "run stopped, see $(basename $(1)).log"; }
endef

# $(call measure_corners,stem,command): the command once for each corner, one corner a session as
# sign-off runs them, into STEM_CORNER.txt
define measure_corners
$(call measure_run,$(1)_slow.txt,MEASURE_CORNERS=slow $(2))
$(call measure_run,$(1)_typ.txt,MEASURE_CORNERS=typ $(2))
$(call measure_run,$(1)_fast.txt,MEASURE_CORNERS=fast $(2))
endef

# $(call measure_must_fail,log,command): a bad case passes only when its script fails with a FAIL line
define measure_must_fail
	@if ( $(2) ) > $(1) 2>&1; then \
	  echo "FAIL $(notdir $(basename $(1))): the script passed a bad input"; exit 1; \
	fi; \
	grep -E "^FAIL" $(1) || { grep -E "^MISSING" $(1); echo "FAIL $(notdir $(basename $(1))): no FAIL line, see $(1)"; exit 1; }; \
	echo "PASS $(notdir $(basename $(1))): the bad input was caught"
endef

.PHONY: measure measure-bad measure-floorplan measure-clocks measure-clocks-level measure-clocks-flat
.PHONY: measure-hold measure-flat measure-flat-runs measure-flat-preview
.PHONY: measure-floorplan-bad measure-clocks-bad measure-trunk-bad measure-hold-bad measure-flat-bad measure-flat-exception-bad
.PHONY: measure-flat-corners-bad measure-flat-allowance-bad
.PHONY: measure-offgrid measure-offgrid-bad measure-antenna measure-antenna-bad

measure: measure-floorplan measure-clocks measure-hold measure-flat measure-offgrid measure-antenna measure-area \
  measure-pin-antenna

measure-bad: measure-floorplan-bad measure-clocks-bad measure-trunk-bad measure-hold-bad measure-flat-bad measure-flat-exception-bad measure-flat-allowance-bad \
  measure-flat-corners-bad measure-offgrid-bad measure-antenna-bad measure-pin-antenna-bad

# utilization, outline aspect and channels
measure-floorplan:
	$(call measure_run,$(MEASURE)/cse_pair/floorplan.txt,$(MEASURE_PAIR_ENV) $(MEASURE_OPENROAD) scripts/measure/floorplan_figures.tcl)
	$(call measure_run,$(MEASURE)/cse_top/floorplan.txt,$(MEASURE_TOP_ENV) $(MEASURE_OPENROAD) scripts/measure/floorplan_figures.tcl)
	@status=0; \
	for level in cse_pair cse_top; do \
	  $(MEASURE_PYTHON) scripts/measure/floorplan_figures.py --stage $(MEASURE_STAGE) \
	    $(MEASURE)/$$level/floorplan.txt $(MEASURE)/$$level/floorplan.rpt || status=1; \
	done; exit $$status

# skew, insertion delay, crossing flops and clock slew, per level and flat, in both modes
measure-clocks: measure-clocks-level measure-clocks-flat

measure-clocks-level:
	$(call measure_run,$(MEASURE)/cse_pair/clocks_func.txt,$(MEASURE_PAIR_ENV) MEASURE_MODE=func $(MEASURE_OPENROAD) scripts/measure/clocks.tcl)
	$(call measure_run,$(MEASURE)/cse_pair/clocks_shift.txt,$(MEASURE_PAIR_ENV) MEASURE_MODE=shift $(MEASURE_OPENROAD) scripts/measure/clocks.tcl)
	$(call measure_run,$(MEASURE)/cse_top/clocks_func.txt,$(MEASURE_TOP_ENV) MEASURE_MODE=func $(MEASURE_OPENROAD) scripts/measure/clocks.tcl)
	$(call measure_run,$(MEASURE)/cse_top/clocks_shift.txt,$(MEASURE_TOP_ENV) MEASURE_MODE=shift $(MEASURE_OPENROAD) scripts/measure/clocks.tcl)
	@status=0; \
	for level in cse_pair cse_top; do \
	  $(MEASURE_PYTHON) scripts/measure/clocks.py $(MEASURE)/$$level/clocks.rpt \
	    $(MEASURE)/$$level/clocks_func.txt $(MEASURE)/$$level/clocks_shift.txt || status=1; \
	done; exit $$status

measure-clocks-flat:
	$(call measure_run,$(MEASURE)/flat/clocks_func.txt,$(MEASURE_FLAT_ENV) MEASURE_MODE=func $(MEASURE_STA) scripts/measure/clocks.tcl)
	$(call measure_run,$(MEASURE)/flat/clocks_shift.txt,$(MEASURE_FLAT_ENV) MEASURE_MODE=shift $(MEASURE_STA) scripts/measure/clocks.tcl)
	@$(MEASURE_PYTHON) scripts/measure/clocks.py $(MEASURE)/flat/clocks.rpt \
	  $(MEASURE)/flat/clocks_func.txt $(MEASURE)/flat/clocks_shift.txt

# flat setup and hold of the whole hierarchy; the runs also give the flat hold slack to measure-hold
MEASURE_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(MEASURE)/flat/timing_$(mode)_$(corner)))

measure-flat-runs:
	$(call measure_corners,$(MEASURE)/flat/timing_func,$(MEASURE_FLAT_ENV) MEASURE_MODE=func $(MEASURE_STA) scripts/measure/flat_timing.tcl)
	$(call measure_corners,$(MEASURE)/flat/timing_shift,$(MEASURE_FLAT_ENV) MEASURE_MODE=shift $(MEASURE_STA) scripts/measure/flat_timing.tcl)

measure-flat: measure-flat-runs
	@$(MEASURE_PYTHON) scripts/measure/flat_timing.py $(MEASURE)/flat/timing.rpt $(MEASURE_FLAT_RUNS)

# hold-buffer area per level and flat, with hold slack at every corner
measure-hold: measure-flat-runs
	$(call measure_corners,$(MEASURE)/cse_pair/hold_func,$(MEASURE_PAIR_ENV) MEASURE_MODE=func $(MEASURE_OPENROAD) scripts/measure/hold_area.tcl)
	$(call measure_corners,$(MEASURE)/cse_pair/hold_shift,$(MEASURE_PAIR_ENV) MEASURE_MODE=shift $(MEASURE_OPENROAD) scripts/measure/hold_area.tcl)
	$(call measure_corners,$(MEASURE)/cse_top/hold_func,$(MEASURE_TOP_ENV) MEASURE_MODE=func $(MEASURE_OPENROAD) scripts/measure/hold_area.tcl)
	$(call measure_corners,$(MEASURE)/cse_top/hold_shift,$(MEASURE_TOP_ENV) MEASURE_MODE=shift $(MEASURE_OPENROAD) scripts/measure/hold_area.tcl)
	@$(MEASURE_PYTHON) scripts/measure/hold_area.py $(MEASURE)/hold_area.rpt \
	  --pair $(foreach mode,func shift,$(foreach corner,slow typ fast,$(MEASURE)/cse_pair/hold_$(mode)_$(corner).txt)) \
	  --top $(foreach mode,func shift,$(foreach corner,slow typ fast,$(MEASURE)/cse_top/hold_$(mode)_$(corner).txt)) \
	  --flat $(addsuffix .txt,$(MEASURE_FLAT_RUNS))

# before the levels are routed: placed netlists with estimated parasitics, which shows that the hierarchy
# links and the constraints read, and still fails because nothing routed was timed
MEASURE_PREVIEW := build/measure/preview
MEASURE_PREVIEW_PAIR_DB ?= build/cse_pair/place/3_3_dpl.odb
MEASURE_PREVIEW_TOP_DB ?= build/cse_top/place/3_3_dpl.odb
measure-flat-preview:
	@mkdir -p $(MEASURE_PREVIEW)
	@env MEASURE_LEVEL=cse_pair MEASURE_DB=$(MEASURE_PREVIEW_PAIR_DB) MEASURE_EXPORT=$(MEASURE_PREVIEW)/cse_pair \
	  $(MEASURE_OPENROAD) scripts/measure/preview.tcl > $(MEASURE_PREVIEW)/cse_pair.log 2>&1
	@env MEASURE_LEVEL=cse_top MEASURE_DB=$(MEASURE_PREVIEW_TOP_DB) MEASURE_EXPORT=$(MEASURE_PREVIEW)/cse_top \
	  $(MEASURE_OPENROAD) scripts/measure/preview.tcl > $(MEASURE_PREVIEW)/cse_top.log 2>&1
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) measure-flat measure-clocks-flat \
	  MEASURE_STAGE=preview MEASURE_FLAT_PREVIEW=1 \
	  MEASURE_PAIR_NETLIST=$(MEASURE_PREVIEW)/cse_pair/final.v MEASURE_TOP_NETLIST=$(MEASURE_PREVIEW)/cse_top/final.v \
	  MEASURE_FLAT_PAIR_SPEF=$(MEASURE_PREVIEW)/cse_pair/parasitics MEASURE_FLAT_TOP_SPEF=$(MEASURE_PREVIEW)/cse_top/parasitics

# each script on a bad input, which must fail
MEASURE_BAD := build/measure/bad

measure-floorplan-bad:
	@mkdir -p $(MEASURE_BAD)
	$(call measure_must_fail,$(MEASURE_BAD)/floorplan.log, \
	  env $(MEASURE_TOP_ENV) MEASURE_DAMAGE=tests/cases/measure_floorplan_bad.tcl MEASURE_OUT=$(MEASURE_BAD)/floorplan.txt \
	    $(MEASURE_OPENROAD) scripts/measure/floorplan_figures.tcl && \
	  $(MEASURE_PYTHON) scripts/measure/floorplan_figures.py $(MEASURE_BAD)/floorplan.txt $(MEASURE_BAD)/floorplan.rpt)

measure-clocks-bad:
	@mkdir -p $(MEASURE_BAD)
	$(call measure_must_fail,$(MEASURE_BAD)/clocks.log, \
	  env $(MEASURE_PAIR_ENV) MEASURE_MODE=func MEASURE_DAMAGE=tests/cases/measure_clocks_bad.tcl MEASURE_OUT=$(MEASURE_BAD)/clocks.txt \
	    $(MEASURE_OPENROAD) scripts/measure/clocks.tcl && \
	  $(MEASURE_PYTHON) scripts/measure/clocks.py $(MEASURE_BAD)/clocks.rpt $(MEASURE_BAD)/clocks.txt)

# one partition's clock pin behind the other three; other top lines may fail as well, so the bad
# case passes only on the trunk's line
measure-trunk-bad:
	@mkdir -p $(MEASURE_BAD)
	$(call measure_must_fail,$(MEASURE_BAD)/trunk.log, \
	  env $(MEASURE_TOP_ENV) MEASURE_MODE=func MEASURE_DAMAGE=tests/cases/measure_trunk_bad.tcl MEASURE_OUT=$(MEASURE_BAD)/trunk.txt \
	    $(MEASURE_OPENROAD) scripts/measure/clocks.tcl && \
	  $(MEASURE_PYTHON) scripts/measure/clocks.py $(MEASURE_BAD)/trunk.rpt $(MEASURE_BAD)/trunk.txt)
	@grep -q "^FAIL func/trunk/clk_core" $(MEASURE_BAD)/trunk.log || \
	  { echo "FAIL trunk: the bad input failed on another line, see $(MEASURE_BAD)/trunk.log"; exit 1; }

# the partition's own slack may fail as well, so the bad case passes only on the area line
measure-hold-bad:
	@mkdir -p $(MEASURE_BAD)
	$(call measure_must_fail,$(MEASURE_BAD)/hold.log, \
	  env $(MEASURE_PAIR_ENV) MEASURE_MODE=func MEASURE_DAMAGE=tests/cases/measure_hold_bad.tcl MEASURE_OUT=$(MEASURE_BAD)/hold.txt \
	    $(MEASURE_OPENROAD) scripts/measure/hold_area.tcl && \
	  $(MEASURE_PYTHON) scripts/measure/hold_area.py $(MEASURE_BAD)/hold.rpt --pair $(MEASURE_BAD)/hold.txt --modes func)
	@grep -q "^FAIL cse_pair/area" $(MEASURE_BAD)/hold.log || \
	  { echo "FAIL measure-hold-bad: the added hold buffers were not caught, see $(MEASURE_BAD)/hold.log"; exit 1; }

measure-flat-bad:
	@mkdir -p $(MEASURE_BAD)
	$(call measure_must_fail,$(MEASURE_BAD)/flat.log, \
	  env $(MEASURE_FLAT_ENV) MEASURE_MODE=func MEASURE_DAMAGE=tests/cases/measure_flat_bad.tcl MEASURE_OUT=$(MEASURE_BAD)/flat_func.txt \
	    $(MEASURE_STA) scripts/measure/flat_timing.tcl && \
	  $(MEASURE_PYTHON) scripts/measure/flat_timing.py $(MEASURE_BAD)/flat.rpt $(MEASURE_BAD)/flat_func --modes func)

# a partition exception that finds no pin under an instance must stop the flat run
measure-flat-exception-bad:
	@mkdir -p $(MEASURE_BAD)
	@if env $(MEASURE_FLAT_ENV) MEASURE_MODE=func MEASURE_CORNERS=fast MEASURE_PAIR_SDC=tests/cases/measure_flat_exception_bad.sdc \
	    MEASURE_OUT=$(MEASURE_BAD)/flat_exception.txt $(MEASURE_STA) scripts/measure/flat_timing.tcl \
	    > $(MEASURE_BAD)/flat_exception.log 2>&1; then \
	  echo "FAIL measure-flat-exception-bad: the run took an exception that names no pin"; exit 1; \
	fi
	@grep -E "^MISSING .*no_such_word" $(MEASURE_BAD)/flat_exception.log || \
	  { echo "FAIL measure-flat-exception-bad: the run stopped without naming the exception, see $(MEASURE_BAD)/flat_exception.log"; exit 1; }
	@echo "PASS measure-flat-exception-bad: the bad input was caught"

# a run that times the checks between clk_bx and clk_core without the ports' allowed difference must fail
measure-flat-allowance-bad:
	@mkdir -p $(MEASURE_BAD)
	@env $(MEASURE_FLAT_ENV) MEASURE_MODE=func MEASURE_CORNERS=fast MEASURE_DAMAGE=tests/cases/measure_flat_allowance_bad.tcl \
	    MEASURE_OUT=$(MEASURE_BAD)/flat_allowance.txt $(MEASURE_STA) scripts/measure/flat_timing.tcl \
	    > $(MEASURE_BAD)/flat_allowance.log 2>&1 || \
	  { echo "FAIL measure-flat-allowance-bad: the run stopped, see $(MEASURE_BAD)/flat_allowance.log"; exit 1; }
	@if $(MEASURE_PYTHON) scripts/measure/flat_timing.py $(MEASURE_BAD)/flat_allowance.rpt $(MEASURE_BAD)/flat_allowance \
	    --modes func > /dev/null; then \
	  echo "FAIL measure-flat-allowance-bad: the script passed a bad input"; exit 1; \
	fi
	@grep -E "^FAIL func/crossing_hold/clk_bx_to_clk_core/fast/allowance " $(MEASURE_BAD)/flat_allowance.rpt && \
	  grep -E "^FAIL func/crossing_hold/clk_core_to_clk_bx/fast/allowance " $(MEASURE_BAD)/flat_allowance.rpt || \
	  { echo "FAIL measure-flat-allowance-bad: no FAIL line on the allowance, see $(MEASURE_BAD)/flat_allowance.rpt"; exit 1; }
	@echo "PASS measure-flat-allowance-bad: the bad input was caught"

# a mode with a corner that no run timed must fail
measure-flat-corners-bad:
	@mkdir -p $(MEASURE_BAD)
	$(call measure_must_fail,$(MEASURE_BAD)/flat_corners.log, \
	  $(MEASURE_PYTHON) scripts/measure/flat_timing.py $(MEASURE_BAD)/flat_corners.rpt \
	    $(MEASURE)/flat/timing_func_slow $(MEASURE)/flat/timing_func_fast --modes func)

# the partition's liberty views against its own flat timing, at every corner
MEASURE_PAIR_VIEWS ?= build/cse_pair/views
MEASURE_VIEW_CHECK := $(MEASURE)/views
MEASURE_VIEW_FLAT := MEASURE_SIDE=flat MEASURE_NETLIST=$(MEASURE_PAIR_NETLIST) MEASURE_SPEF=$(MEASURE_FLAT_PAIR_SPEF)

.PHONY: measure-views measure-views-bad

measure-views:
	$(call measure_run,$(MEASURE_VIEW_CHECK)/slow_flat.txt,$(MEASURE_VIEW_FLAT) MEASURE_WORK=$(MEASURE_VIEW_CHECK) \
	  MEASURE_CORNER=slow $(MEASURE_STA) scripts/measure/view_check.tcl)
	$(call measure_run,$(MEASURE_VIEW_CHECK)/slow_view.txt,MEASURE_SIDE=view MEASURE_WORK=$(MEASURE_VIEW_CHECK) \
	  MEASURE_CORNER=slow MEASURE_VIEW=$(MEASURE_PAIR_VIEWS)/cse_pair_slow.lib $(MEASURE_STA) scripts/measure/view_check.tcl)
	$(call measure_run,$(MEASURE_VIEW_CHECK)/typ_flat.txt,$(MEASURE_VIEW_FLAT) MEASURE_WORK=$(MEASURE_VIEW_CHECK) \
	  MEASURE_CORNER=typ $(MEASURE_STA) scripts/measure/view_check.tcl)
	$(call measure_run,$(MEASURE_VIEW_CHECK)/typ_view.txt,MEASURE_SIDE=view MEASURE_WORK=$(MEASURE_VIEW_CHECK) \
	  MEASURE_CORNER=typ MEASURE_VIEW=$(MEASURE_PAIR_VIEWS)/cse_pair_typ.lib $(MEASURE_STA) scripts/measure/view_check.tcl)
	$(call measure_run,$(MEASURE_VIEW_CHECK)/fast_flat.txt,$(MEASURE_VIEW_FLAT) MEASURE_WORK=$(MEASURE_VIEW_CHECK) \
	  MEASURE_CORNER=fast $(MEASURE_STA) scripts/measure/view_check.tcl)
	$(call measure_run,$(MEASURE_VIEW_CHECK)/fast_view.txt,MEASURE_SIDE=view MEASURE_WORK=$(MEASURE_VIEW_CHECK) \
	  MEASURE_CORNER=fast MEASURE_VIEW=$(MEASURE_PAIR_VIEWS)/cse_pair_fast.lib $(MEASURE_STA) scripts/measure/view_check.tcl)
	@$(MEASURE_PYTHON) scripts/measure/view_check.py $(MEASURE_VIEW_CHECK)/views.rpt $(MEASURE_VIEW_CHECK)

# the fast view timed at the slow corner must fail, and so must the slow model before its setup and
# hold arcs are derated
measure-views-bad:
	@mkdir -p $(MEASURE_BAD)/views $(MEASURE_BAD)/views_nominal
	$(call measure_must_fail,$(MEASURE_BAD)/views.log, \
	  env $(MEASURE_VIEW_FLAT) MEASURE_WORK=$(MEASURE_BAD)/views MEASURE_CORNER=slow \
	    MEASURE_OUT=$(MEASURE_BAD)/views/slow_flat.txt $(MEASURE_STA) scripts/measure/view_check.tcl && \
	  env MEASURE_SIDE=view MEASURE_WORK=$(MEASURE_BAD)/views MEASURE_CORNER=slow MEASURE_VIEW=$(MEASURE_PAIR_VIEWS)/cse_pair_fast.lib \
	    MEASURE_OUT=$(MEASURE_BAD)/views/slow_view.txt $(MEASURE_STA) scripts/measure/view_check.tcl && \
	  $(MEASURE_PYTHON) scripts/measure/view_check.py $(MEASURE_BAD)/views.rpt $(MEASURE_BAD)/views --corners slow)
	$(call measure_must_fail,$(MEASURE_BAD)/views_nominal.log, \
	  env $(MEASURE_VIEW_FLAT) MEASURE_WORK=$(MEASURE_BAD)/views_nominal MEASURE_CORNER=slow \
	    MEASURE_OUT=$(MEASURE_BAD)/views_nominal/slow_flat.txt $(MEASURE_STA) scripts/measure/view_check.tcl && \
	  env MEASURE_SIDE=view MEASURE_WORK=$(MEASURE_BAD)/views_nominal MEASURE_CORNER=slow \
	    MEASURE_VIEW=$(MEASURE_PAIR_VIEWS)/nominal/cse_pair_slow.lib \
	    MEASURE_OUT=$(MEASURE_BAD)/views_nominal/slow_view.txt $(MEASURE_STA) scripts/measure/view_check.tcl && \
	  $(MEASURE_PYTHON) scripts/measure/view_check.py $(MEASURE_BAD)/views_nominal.rpt $(MEASURE_BAD)/views_nominal --corners slow)

# Metal1 pin shapes off the 5 nm grid in the top's gds must all lie inside the kit's srams, which the
# partition's own drc takes as black boxes and the top's drc, reading them inside the partition's gds,
# does not
MEASURE_TOP_GDS ?= build/cse_top/final/6_final.gds
MEASURE_KIT_CELLS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

measure-offgrid:
	@mkdir -p $(MEASURE)/cse_top
	@$(MEASURE_PYTHON) scripts/measure/offgrid.py $(MEASURE_TOP_GDS) --top cse_top --kit-cells $(MEASURE_KIT_CELLS) \
	  > $(MEASURE)/cse_top/offgrid.rpt 2>&1; status=$$?; cat $(MEASURE)/cse_top/offgrid.rpt; exit $$status

# the same with a pin shape planted off the grid in the top cell must fail
measure-offgrid-bad:
	@mkdir -p $(MEASURE_BAD)
	$(call measure_must_fail,$(MEASURE_BAD)/offgrid.log, \
	  $(MEASURE_PYTHON) scripts/measure/offgrid.py $(MEASURE_TOP_GDS) --top cse_top --kit-cells $(MEASURE_KIT_CELLS) --plant 20.0 20.0)

# antenna ratios of the top's gds, partitions included, by the kit's deck with diodes counted only on
# each step's own layers
MEASURE_ANTENNA_THREADS ?= 4
measure-antenna:
	@$(MEASURE_PYTHON) scripts/measure/antenna.py $(MEASURE_TOP_GDS) $(MEASURE)/cse_top/antenna.rpt --top cse_top \
	  --work $(MEASURE)/cse_top/antenna --threads $(MEASURE_ANTENNA_THREADS)

# the same with every diode drawn empty must fail
measure-antenna-bad:
	@mkdir -p $(MEASURE_BAD)
	$(call measure_must_fail,$(MEASURE_BAD)/antenna.log, \
	  $(MEASURE_PYTHON) scripts/measure/antenna.py $(MEASURE_TOP_GDS) $(MEASURE_BAD)/antenna.rpt --top cse_top \
	    --work $(MEASURE_BAD)/antenna --threads $(MEASURE_ANTENNA_THREADS) --strip sg13g2_antennanp)

# the partition on its own: utilization, clocks, hold buffers at every corner, cell area by class,
# and its lef's antenna areas
.PHONY: measure-pair measure-area measure-pin-antenna measure-pin-antenna-bad

measure-pair: measure-area measure-pin-antenna
	$(call measure_run,$(MEASURE)/cse_pair/floorplan.txt,$(MEASURE_PAIR_ENV) $(MEASURE_OPENROAD) scripts/measure/floorplan_figures.tcl)
	$(call measure_run,$(MEASURE)/cse_pair/clocks_func.txt,$(MEASURE_PAIR_ENV) MEASURE_MODE=func $(MEASURE_OPENROAD) scripts/measure/clocks.tcl)
	$(call measure_run,$(MEASURE)/cse_pair/clocks_shift.txt,$(MEASURE_PAIR_ENV) MEASURE_MODE=shift $(MEASURE_OPENROAD) scripts/measure/clocks.tcl)
	$(call measure_corners,$(MEASURE)/cse_pair/hold_func,$(MEASURE_PAIR_ENV) MEASURE_MODE=func $(MEASURE_OPENROAD) scripts/measure/hold_area.tcl)
	$(call measure_corners,$(MEASURE)/cse_pair/hold_shift,$(MEASURE_PAIR_ENV) MEASURE_MODE=shift $(MEASURE_OPENROAD) scripts/measure/hold_area.tcl)
	@status=0; \
	$(MEASURE_PYTHON) scripts/measure/floorplan_figures.py --stage $(MEASURE_STAGE) \
	  $(MEASURE)/cse_pair/floorplan.txt $(MEASURE)/cse_pair/floorplan.rpt || status=1; \
	$(MEASURE_PYTHON) scripts/measure/clocks.py $(MEASURE)/cse_pair/clocks.rpt \
	  $(MEASURE)/cse_pair/clocks_func.txt $(MEASURE)/cse_pair/clocks_shift.txt || status=1; \
	$(MEASURE_PYTHON) scripts/measure/hold_area.py $(MEASURE)/cse_pair/hold_area.rpt \
	  --pair $(foreach mode,func shift,$(foreach corner,slow typ fast,$(MEASURE)/cse_pair/hold_$(mode)_$(corner).txt)) \
	  || status=1; exit $$status

measure-area:
	$(call measure_run,$(MEASURE)/cse_pair/cell_area.txt,$(MEASURE_PAIR_ENV) $(MEASURE_OPENROAD) scripts/measure/cell_area.tcl)
	@cat $(MEASURE)/cse_pair/cell_area.txt

# the lef's areas against the routed nets, and a diode beside every input that reaches a gate
MEASURE_PAIR_LEF ?= build/cse_pair/views/cse_pair.lef
MEASURE_PIN_ANTENNA := openroad -python -no_splash scripts/measure/pin_antenna.py
MEASURE_PIN_ANTENNA_ARGS := --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell cse_pair

measure-pin-antenna:
	@mkdir -p $(MEASURE)/cse_pair
	@$(MEASURE_PIN_ANTENNA) $(MEASURE_PAIR_DB) $(MEASURE_PAIR_LEF) $(MEASURE)/cse_pair/pin_antenna.rpt \
	  $(MEASURE_PIN_ANTENNA_ARGS) > $(MEASURE)/cse_pair/pin_antenna.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|^pin_antenna" $(MEASURE)/cse_pair/pin_antenna.log; exit $$status

# the same lef with its first gate area taken out must fail
measure-pin-antenna-bad:
	@mkdir -p $(MEASURE_BAD)
	@sed '0,/ANTENNAGATEAREA/{/ANTENNAGATEAREA/d}' $(MEASURE_PAIR_LEF) > $(MEASURE_BAD)/cse_pair.lef
	$(call measure_must_fail,$(MEASURE_BAD)/pin_antenna.log, \
	  $(MEASURE_PIN_ANTENNA) $(MEASURE_PAIR_DB) $(MEASURE_BAD)/cse_pair.lef $(MEASURE_BAD)/pin_antenna.rpt \
	    $(MEASURE_PIN_ANTENNA_ARGS))
