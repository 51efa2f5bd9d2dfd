PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= $(shell command -v python3)

CHECK_DIR := build/checks
CHECK_PAIR_RTL := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('designs/cse_pair.json'))['files']))")
CHECK_TOP_RTL := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

CHECK_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_KIT_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_CELL_MODELS := $(CHECK_KIT_CELLS)/sg13g2_stdcell.v $(CHECK_KIT_CELLS)/sg13g2_udp.v
CHECK_PAIR_SRAMS := $(CHECK_KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECK_KIT_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(CHECK_KIT_SRAMS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v
CHECK_TOP_SRAMS := $(CHECK_PAIR_SRAMS) $(CHECK_KIT_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
CHECK_IVERILOG := iverilog -g2012 -DFUNCTIONAL

CHECK_PAIR_DB := build/cse_pair/place/3_3_dpl.odb
CHECK_PAIR_SYNTH := build/cse_pair/synth/1_synth.v
CHECK_PAIR_STITCH := build/cse_pair/logs/3_2_stitch.log
CHECK_TOP_DB := build/cse_top/place/3_3_dpl.odb
CHECK_TOP_SYNTH := build/cse_top/synth/1_synth.v
CHECK_TOP_STITCH := build/cse_top/logs/3_2_stitch.log

# $(call check_simulate,log,command): a run passes only with exit status 0, no simulator error and its own PASS verdict
define check_simulate
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; \
	if grep -q "^ERROR" $(1) || ! grep -qE "^(fourstate|scan [a-z]+) PASS$$" $(1); then status=1; fi; \
	verdict=$$(grep -E "^(PASS|FAIL)|^ERROR" $(1)); \
	if [ $$status -ne 0 ]; then verdict="$$verdict$$(printf '\nFAIL %s, see %s' $(notdir $(1)) $(1))"; fi; \
	printf '%s:\n%s\n' $(notdir $(basename $(1))) "$$verdict"; \
	exit $$status
endef

# $(call check_must_fail,log,command): a deliberately broken case passes only when its check fails
define check_must_fail
	@mkdir -p $(dir $(1))
	@if $(2) > $(1) 2>&1 && ! grep -q "^ERROR" $(1) && grep -qE "^(fourstate|scan [a-z]+) PASS$$" $(1); then \
	  echo "FAIL $(notdir $(1)): the check passed a broken case"; exit 1; \
	fi; \
	verdict=$$(grep -E "^FAIL" $(1)) || { echo "FAIL $(notdir $(1)): no FAIL line, see $(1)"; exit 1; }; \
	printf '%s:\n%s\nPASS %s: the broken case was caught\n' $(notdir $(basename $(1))) "$$verdict" $(notdir $(1))
endef

.PHONY: checks fourstate fourstate-pair-rtl fourstate-pair-place fourstate-top-rtl fourstate-bad
.PHONY: scan scan-pair-trace scan-pair-shift scan-pair-capture scan-bad
.PHONY: fourstate-top-place scan-top scan-top-trace scan-top-shift scan-top-capture capture-bad scan-reset-bad

checks: fourstate fourstate-bad scan scan-bad capture-bad scan-reset-bad

fourstate: fourstate-pair-rtl fourstate-pair-place fourstate-top-rtl fourstate-top-place

scan: scan-pair-trace scan-pair-shift scan-pair-capture scan-top

scan-top: scan-top-trace scan-top-shift scan-top-capture

# four-state, partition rtl
$(CHECK_DIR)/fourstate_pair_rtl.vvp: scripts/fourstate/fourstate_pair_tb.sv $(CHECK_PAIR_RTL)
	@mkdir -p $(CHECK_DIR)
	$(CHECK_IVERILOG) -gsupported-assertions -o $@ -s fourstate_pair_tb $^ $(CHECK_PAIR_SRAMS) $(CHECK_CELL_MODELS) \
	  > $(CHECK_DIR)/fourstate_pair_rtl.compile.log 2>&1 || { tail -n 20 $(CHECK_DIR)/fourstate_pair_rtl.compile.log; exit 1; }

fourstate-pair-rtl: $(CHECK_DIR)/fourstate_pair_rtl.vvp
	$(call check_simulate,$(CHECK_DIR)/fourstate_pair_rtl.log,vvp -n $<)

# the bench must fail when the resets are skipped
fourstate-bad: $(CHECK_DIR)/fourstate_pair_rtl.vvp tests/cases/fourstate_no_reset.args
	$(call check_must_fail,$(CHECK_DIR)/fourstate_bad.log,vvp -n $< $$(cat tests/cases/fourstate_no_reset.args))

# partition bench under verilator, on the kit's cell and sram models
$(CHECK_DIR)/capture_bad/obj/bench: tb/bench_checks_on.sv tb/cse_pair_tb.sv $(CHECK_PAIR_RTL)
	@mkdir -p $(CHECK_DIR)/capture_bad
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 -Itb --Mdir $(CHECK_DIR)/capture_bad/obj \
	  --top-module cse_pair_tb -o bench $(CHECK_PAIR_SRAMS) $(CHECK_CELL_MODELS) $(CHECK_PAIR_RTL) tb/cse_pair_tb.sv \
	  > $(CHECK_DIR)/capture_bad/build.log 2>&1 || { tail -n 20 $(CHECK_DIR)/capture_bad/build.log; exit 1; }

# clk_bx 1 ns behind clk_core makes the capture load each crossing at its first core edge,
# which a_load_once must report
capture-bad: $(CHECK_DIR)/capture_bad/obj/bench tests/cases/pair_workload.hex
	@$< +test=workload +bx_shift_ps=1000 > $(CHECK_DIR)/capture_bad/run.log 2>&1; \
	verdict=$$(grep -m 1 "Assertion failed in .*\.a_load_once" $(CHECK_DIR)/capture_bad/run.log) || \
	  { echo "FAIL capture_bad.log: a_load_once did not fail, see $(CHECK_DIR)/capture_bad/run.log"; exit 1; }; \
	printf 'capture_bad:\n%s\nPASS capture_bad.log: the broken case was caught\n' "$$verdict"

# scan_session with each reset at its scan sessions held high: the bench must report both
# domains' assertions off to the end of the run
$(CHECK_DIR)/scan_reset_bad/tests/cases/pair_scan_session.hex: model/scan_no_reset.py tests/cases/pair_scan_session.hex
	@mkdir -p $(dir $@)
	@$(PYTHON_EXE) -B $^ $@ > $(CHECK_DIR)/scan_reset_bad/case.log 2>&1 || { cat $(CHECK_DIR)/scan_reset_bad/case.log; exit 1; }

scan-reset-bad: $(CHECK_DIR)/capture_bad/obj/bench $(CHECK_DIR)/scan_reset_bad/tests/cases/pair_scan_session.hex
	@cd $(CHECK_DIR)/scan_reset_bad && $(CURDIR)/$< +test=scan_session > run.log 2>&1; \
	grep -q "^BENCH FAIL" run.log && [ $$(grep -c "^ERROR the .* domain's assertions are off from" run.log) -eq 2 ] || \
	  { echo "FAIL scan_reset_bad.log: the bench did not report both domains' assertions off, see $(CHECK_DIR)/scan_reset_bad/run.log"; exit 1; }; \
	printf 'scan_reset_bad:\n%s\nPASS scan_reset_bad.log: the broken case was caught\n' "$$(grep "assertions are off from" run.log)"

# four-state, top rtl through a yosys elaboration, which icarus can read
$(CHECK_DIR)/cse_top_elaborated.v: scripts/fourstate/elaborate_top.tcl $(CHECK_TOP_RTL)
	@mkdir -p $(CHECK_DIR)
	env TOP_FILES="$(CHECK_TOP_RTL)" ELABORATED=$@ yosys -q -c scripts/fourstate/elaborate_top.tcl \
	  > $(CHECK_DIR)/elaborate_top.log 2>&1 || { tail -n 20 $(CHECK_DIR)/elaborate_top.log; exit 1; }

$(CHECK_DIR)/fourstate_top_rtl.vvp: scripts/fourstate/fourstate_top_tb.sv $(CHECK_DIR)/cse_top_elaborated.v
	$(CHECK_IVERILOG) -o $@ -s fourstate_top_tb $^ $(CHECK_TOP_SRAMS) $(CHECK_CELL_MODELS) \
	  > $(CHECK_DIR)/fourstate_top_rtl.compile.log 2>&1 || { tail -n 20 $(CHECK_DIR)/fourstate_top_rtl.compile.log; exit 1; }

# the ring clock's first edge before and after the core reset ends
fourstate-top-rtl: fourstate-top-rtl-ring_early fourstate-top-rtl-ring_late

fourstate-top-rtl-%: $(CHECK_DIR)/fourstate_top_rtl.vvp tests/cases/fourstate_top_%.args
	$(call check_simulate,$(CHECK_DIR)/fourstate_top_rtl_$*.log,vvp -n $< $$(cat tests/cases/fourstate_top_$*.args))

# placed partition netlist
$(CHECK_DIR)/cse_pair_place.v: $(CHECK_PAIR_DB) scripts/scan/write_netlist.tcl
	@mkdir -p $(CHECK_DIR)
	env SCAN_DB=$< SCAN_NETLIST=$@ openroad -no_init -no_splash -threads 1 -exit scripts/scan/write_netlist.tcl \
	  > $(CHECK_DIR)/write_netlist_pair.log 2>&1 || { tail -n 20 $(CHECK_DIR)/write_netlist_pair.log; exit 1; }

# registers get an output delay, since the kit's zero-delay models race behind a clock tree
$(CHECK_DIR)/cse_pair_place_delayed.v: $(CHECK_DIR)/cse_pair_place.v
	sed -E 's/^( *)sg13g2_(sdfrbpq_[12]|dllrq_1) /\1delayed_\2 /' $< > $@

$(CHECK_DIR)/fourstate_pair_place.vvp: scripts/scan/delayed_cells.v scripts/fourstate/fourstate_pair_tb.sv $(CHECK_DIR)/cse_pair_place_delayed.v
	$(CHECK_IVERILOG) -o $@ -s fourstate_pair_tb $^ $(CHECK_PAIR_SRAMS) $(CHECK_CELL_MODELS) \
	  > $(CHECK_DIR)/fourstate_pair_place.compile.log 2>&1 || { tail -n 20 $(CHECK_DIR)/fourstate_pair_place.compile.log; exit 1; }

# scan_out shows the last register of each chain in func mode and is not judged there
fourstate-pair-place: $(CHECK_DIR)/fourstate_pair_place.vvp
	$(call check_simulate,$(CHECK_DIR)/fourstate_pair_place.log,vvp -n $< +netlist)

# scan chains traced through the netlist, checked against the stitch report
$(CHECK_DIR)/pair/scan_chains.svh: $(CHECK_DIR)/cse_pair_place.v scripts/scan/trace_chains.py $(CHECK_PAIR_STITCH)
	@mkdir -p $(CHECK_DIR)/pair
	$(PYTHON_EXE) scripts/scan/trace_chains.py $< --top cse_pair --stitch-log =$(CHECK_PAIR_STITCH) \
	  --report $(CHECK_DIR)/pair/scan_chains.json --include $@ > $(CHECK_DIR)/pair/trace.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|trace:)" $(CHECK_DIR)/pair/trace.log; exit $$status

scan-pair-trace: $(CHECK_DIR)/pair/scan_chains.svh

$(CHECK_DIR)/scan_shift_pair.vvp: scripts/scan/delayed_cells.v scripts/scan/scan_pair_tb.sv scripts/scan/scan_checks.svh $(CHECK_DIR)/cse_pair_place_delayed.v $(CHECK_DIR)/pair/scan_chains.svh
	$(CHECK_IVERILOG) -I $(CHECK_DIR)/pair -I scripts/scan -o $@ -s scan_pair_tb $(filter %.v %.sv,$^) $(CHECK_PAIR_SRAMS) $(CHECK_CELL_MODELS) \
	  > $(CHECK_DIR)/scan_shift_pair.compile.log 2>&1 || { tail -n 20 $(CHECK_DIR)/scan_shift_pair.compile.log; exit 1; }

scan-pair-shift: $(CHECK_DIR)/scan_shift_pair.vvp
	$(call check_simulate,$(CHECK_DIR)/scan_shift_pair.log,vvp -n $< +test=shift)

# the unscanned reference is the synthesized netlist, renamed so that both load together
$(CHECK_DIR)/cse_pair_unscanned.v: $(CHECK_PAIR_SYNTH)
	sed -E 's/^module cse_pair\(/module cse_pair_unscanned(/; s/^( *)sg13g2_dfrbpq_1 /\1reference_dfrbpq_1 /' $< > $@

$(CHECK_DIR)/scan_capture_pair.vvp: scripts/scan/delayed_cells.v scripts/scan/reference_cells.v scripts/scan/scan_pair_tb.sv scripts/scan/scan_checks.svh \
  $(CHECK_DIR)/cse_pair_place_delayed.v $(CHECK_DIR)/cse_pair_unscanned.v $(CHECK_DIR)/pair/scan_chains.svh
	$(CHECK_IVERILOG) -DSCAN_REFERENCE -I $(CHECK_DIR)/pair -I scripts/scan -o $@ -s scan_pair_tb $(filter %.v %.sv,$^) $(CHECK_PAIR_SRAMS) $(CHECK_CELL_MODELS) \
	  > $(CHECK_DIR)/scan_capture_pair.compile.log 2>&1 || { tail -n 20 $(CHECK_DIR)/scan_capture_pair.compile.log; exit 1; }

scan-pair-capture: scan-pair-capture-clk_core scan-pair-capture-clk_bx

scan-pair-capture-%: $(CHECK_DIR)/scan_capture_pair.vvp
	$(call check_simulate,$(CHECK_DIR)/scan_capture_pair_$*.log,vvp -n $< +test=capture +clock=$*)

# the checks must catch a reset pulse in mid-shift and a capture with scan_mode still high
scan-bad: $(CHECK_DIR)/scan_shift_pair.vvp $(CHECK_DIR)/scan_capture_pair.vvp
	$(call check_must_fail,$(CHECK_DIR)/scan_bad_reset.log,vvp -n $(CHECK_DIR)/scan_shift_pair.vvp +test=shift $$(cat tests/cases/scan_reset_in_shift.args))
	$(call check_must_fail,$(CHECK_DIR)/scan_bad_capture.log,vvp -n $(CHECK_DIR)/scan_capture_pair.vvp +test=capture \
	  +clock=clk_bx $$(cat tests/cases/scan_capture_in_scan_mode.args))

# top netlist, with the partition's placed netlist for each u_pair instance
$(CHECK_DIR)/cse_top_place.v: $(CHECK_TOP_DB) scripts/scan/write_netlist.tcl
	@mkdir -p $(CHECK_DIR)
	env SCAN_DB=$< SCAN_NETLIST=$@ openroad -no_init -no_splash -threads 1 -exit scripts/scan/write_netlist.tcl \
	  > $(CHECK_DIR)/write_netlist_top.log 2>&1 || { tail -n 20 $(CHECK_DIR)/write_netlist_top.log; exit 1; }

$(CHECK_DIR)/cse_top_place_delayed.v: $(CHECK_DIR)/cse_top_place.v
	sed -E 's/^( *)sg13g2_(sdfrbpq_[12]|dllrq_1) /\1delayed_\2 /' $< > $@

CHECK_TOP_GATES := $(CHECK_DIR)/cse_top_place_delayed.v $(CHECK_DIR)/cse_pair_place_delayed.v

$(CHECK_DIR)/fourstate_top_place.vvp: scripts/scan/delayed_cells.v scripts/fourstate/fourstate_top_tb.sv $(CHECK_TOP_GATES)
	$(CHECK_IVERILOG) -o $@ -s fourstate_top_tb $^ $(CHECK_TOP_SRAMS) $(CHECK_CELL_MODELS) \
	  > $(CHECK_DIR)/fourstate_top_place.compile.log 2>&1 || { tail -n 20 $(CHECK_DIR)/fourstate_top_place.compile.log; exit 1; }

fourstate-top-place: fourstate-top-place-ring_early fourstate-top-place-ring_late

fourstate-top-place-%: $(CHECK_DIR)/fourstate_top_place.vvp tests/cases/fourstate_top_%.args
	$(call check_simulate,$(CHECK_DIR)/fourstate_top_place_$*.log,vvp -n $< +netlist $$(cat tests/cases/fourstate_top_$*.args))

# chains run from the top's scan_in through u_pair3 to u_pair0 and the top's own segments
$(CHECK_DIR)/top/scan_chains.svh: $(CHECK_TOP_GATES:_delayed.v=.v) scripts/scan/trace_chains.py $(CHECK_TOP_STITCH) $(CHECK_PAIR_STITCH)
	@mkdir -p $(CHECK_DIR)/top
	$(PYTHON_EXE) scripts/scan/trace_chains.py $(CHECK_TOP_GATES:_delayed.v=.v) --top cse_top --stitch-log =$(CHECK_TOP_STITCH) \
	  $(foreach pair,0 1 2 3,--stitch-log u_pair$(pair)=$(CHECK_PAIR_STITCH)) \
	  --report $(CHECK_DIR)/top/scan_chains.json --include $@ > $(CHECK_DIR)/top/trace.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|trace:)" $(CHECK_DIR)/top/trace.log; exit $$status

scan-top-trace: $(CHECK_DIR)/top/scan_chains.svh

$(CHECK_DIR)/scan_shift_top.vvp: scripts/scan/delayed_cells.v scripts/scan/scan_top_tb.sv scripts/scan/scan_checks.svh $(CHECK_TOP_GATES) $(CHECK_DIR)/top/scan_chains.svh
	$(CHECK_IVERILOG) -I $(CHECK_DIR)/top -I scripts/scan -o $@ -s scan_top_tb $(filter %.v %.sv,$^) $(CHECK_TOP_SRAMS) $(CHECK_CELL_MODELS) \
	  > $(CHECK_DIR)/scan_shift_top.compile.log 2>&1 || { tail -n 20 $(CHECK_DIR)/scan_shift_top.compile.log; exit 1; }

# three patterns (zeros, ones, random) keep the top's run to minutes
scan-top-shift: $(CHECK_DIR)/scan_shift_top.vvp
	$(call check_simulate,$(CHECK_DIR)/scan_shift_top.log,vvp -n $< +test=shift +patterns=3)

$(CHECK_DIR)/cse_top_unscanned.v: $(CHECK_TOP_SYNTH)
	sed -E 's/^module cse_top\(/module cse_top_unscanned(/; s/^( *)cse_pair /\1cse_pair_unscanned /; s/^( *)sg13g2_dfrbpq_1 /\1reference_dfrbpq_1 /' $< > $@

$(CHECK_DIR)/scan_capture_top.vvp: scripts/scan/delayed_cells.v scripts/scan/reference_cells.v scripts/scan/scan_top_tb.sv scripts/scan/scan_checks.svh \
  $(CHECK_TOP_GATES) $(CHECK_DIR)/cse_top_unscanned.v $(CHECK_DIR)/cse_pair_unscanned.v $(CHECK_DIR)/top/scan_chains.svh
	$(CHECK_IVERILOG) -DSCAN_REFERENCE -I $(CHECK_DIR)/top -I scripts/scan -o $@ -s scan_top_tb $(filter %.v %.sv,$^) $(CHECK_TOP_SRAMS) $(CHECK_CELL_MODELS) \
	  > $(CHECK_DIR)/scan_capture_top.compile.log 2>&1 || { tail -n 20 $(CHECK_DIR)/scan_capture_top.compile.log; exit 1; }

scan-top-capture: scan-top-capture-clk_core scan-top-capture-clk_bx scan-top-capture-clk_ring

scan-top-capture-%: $(CHECK_DIR)/scan_capture_top.vvp
	$(call check_simulate,$(CHECK_DIR)/scan_capture_top_$*.log,vvp -n $< +test=capture +clock=$*)
