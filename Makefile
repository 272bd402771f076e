# Lalibela-CCE build

SHELL := /bin/bash
THREADS ?= 4
PYTHON ?= python3
BUILD := build/flow
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Version 2's make (VERSION2=1) builds in a folder of its own, from the patched copy's
# design file, and shares release 1.2's unpacked libraries.
DESIGN_JSON ?= design.json
LIBRARY_BUILD ?= $(BUILD)
SOURCE_DIR ?= .
BENCH_DIR ?= build/bench
BENCH_MAKE = $(MAKE) -f $(SOURCE_DIR)/tests/bench.mk SOURCE_DIR=$(SOURCE_DIR) DESIGN_JSON=$(DESIGN_JSON) BENCH_DIR=$(BENCH_DIR)

export THREADS
export FLOW_OUT := $(BUILD)
export FLOW_LIB_DIR := $(LIBRARY_BUILD)/lib
export RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

OPENROAD := openroad -no_init -no_splash -exit
FLOW_COMMON := flow/settings.tcl flow/open.tcl

.PHONY: all synth floorplan pdn scan global_place place cts route recover eco finish views clock-report \
        clock-report-cts clock-report-bad correlate-rc power-report power-report-bad recover-shift recover-shift-bad vt-report vt-report-bad scan-shift scan-shift-bad ci-flow check-floorplan check-floorplan-bad check-floorplan-final \
        check-constraints check-constraints-bad image clean-flow bench xcheck signoff-function signoff-early signoff test FORCE

all: views

# Stage runner
# A stage runs again only when the hash of its inputs, its script included, differs from
# the one stored beside its output, so a rewritten file with the same content costs nothing.
define stage
	@mkdir -p $(BUILD)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$hash" = "$$(cat $(BUILD)/$(1).hash 2>/dev/null)" ]; then \
		echo "$(1): up to date"; \
	else \
		echo "$(1): running"; \
		rm -f $(BUILD)/$(1).hash; \
		if $(3) > $(BUILD)/$(1).log 2>&1; then \
			echo "$$hash" > $(BUILD)/$(1).hash; \
			grep -E "^(patch|floorplan|scan|place|cts|route|recover|eco|final|views):" $(BUILD)/$(1).log || true; \
		else \
			tail -30 $(BUILD)/$(1).log; rm -f $@; exit 1; \
		fi; \
	fi
endef

# Route of an ECO's changed nets
# A route that stops on DRT-1231 writes its nets to eco_reroute.txt, and the session runs
# again with their wires removed, up to five times in all (version 2's route in run 022
# stopped at a third pin after the two of runs 020 and 021).
define eco_route
{ routed=0; for attempt in 1 2 3 4 5; do \
	if FLOW_OUT=$(1) FLOW_CORNERS="$(ECO_CORNERS)" $(OPENROAD) flow/eco_route.tcl; then routed=1; break; fi; \
	test -s $(1)/eco_reroute.txt || break; \
done; test $$routed = 1; }
endef

# Run-time copies of the kit's Liberty, unpacked
LIBRARY_SOURCES := $(sort $(wildcard $(PLATFORM_LIB)/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_2*.lib*))
$(LIBRARY_BUILD)/lib/.unpacked:
	@mkdir -p $(LIBRARY_BUILD)/lib
	@for source in $(LIBRARY_SOURCES); do \
		target=$(LIBRARY_BUILD)/lib/$$(basename $$source .gz); \
		case $$source in *.gz) zcat $$source > $$target ;; *) cp $$source $$target ;; esac; \
	done
	@touch $@

# The shift mode's sessions read copies whose clock gates pass the clock with the test
# enable held (scripts/shift_liberty.sed).
SHIFT_LIB_DIR := $(LIBRARY_BUILD)/lib_shift
$(SHIFT_LIB_DIR)/.unpacked: $(LIBRARY_BUILD)/lib/.unpacked scripts/shift_liberty.sed
	@rm -rf $(SHIFT_LIB_DIR) && mkdir -p $(SHIFT_LIB_DIR)
	@for library in $(LIBRARY_BUILD)/lib/*.lib; do \
		case $$library in \
			*_SEQ_*) sed -f scripts/shift_liberty.sed $$library > $(SHIFT_LIB_DIR)/$$(basename $$library) ;; \
			*) cp $$library $(SHIFT_LIB_DIR)/ ;; \
		esac; \
	done
	@touch $@

# Stages
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(LIBRARY_BUILD)/lib/.unpacked FORCE
	$(call stage,synth,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/settings.tcl,yosys -l $(BUILD)/synth.yosys.log -c flow/synth.tcl)

ifeq ($(VERSION2),)
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/synth.v FORCE
	$(call stage,floorplan,$< flow/floorplan.tcl $(FLOW_COMMON),$(OPENROAD) flow/floorplan.tcl)

pdn: $(BUILD)/pdn.odb
$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb FORCE
	$(call stage,pdn,$< flow/pdn.tcl $(FLOW_COMMON),$(OPENROAD) flow/pdn.tcl)

scan: $(BUILD)/scan.odb
$(BUILD)/scan.odb: $(BUILD)/pdn.odb FORCE
	$(call stage,scan,$< flow/scan.tcl $(FLOW_COMMON),$(OPENROAD) flow/scan.tcl)

global_place: $(BUILD)/global_place.odb
$(BUILD)/global_place.odb: $(BUILD)/scan.odb FORCE
	$(call stage,global_place,$< flow/global_place.tcl constraints/func.sdc $(FLOW_COMMON),$(OPENROAD) flow/global_place.tcl)

place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/global_place.odb FORCE
	$(call stage,place,$< flow/place.tcl flow/report.tcl constraints/func.sdc $(FLOW_COMMON),$(OPENROAD) flow/place.tcl)

cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/place.odb FORCE
	$(call stage,cts,$< flow/cts.tcl flow/cts_slew.tcl flow/report.tcl constraints/func.sdc $(FLOW_COMMON),\
		{ $(OPENROAD) flow/cts.tcl && FLOW_CORNER=tt $(OPENROAD) flow/cts_slew.tcl && \
		  FLOW_CORNER=ss $(OPENROAD) flow/cts_slew.tcl && cp $(BUILD)/cts_built.odb $@; })

route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/cts.odb $(SHIFT_LIB_DIR)/.unpacked FORCE
	$(call stage,route,$< flow/route_global.tcl flow/route_shift.tcl flow/route.tcl flow/routing.tcl flow/report.tcl \
		constraints/func.sdc constraints/shift.sdc scripts/shift_liberty.sed $(FLOW_COMMON),\
		{ $(OPENROAD) flow/route_global.tcl && \
		  FLOW_LIB_DIR=$(SHIFT_LIB_DIR) FLOW_CORNERS="tt ff" $(OPENROAD) flow/route_shift.tcl && $(OPENROAD) flow/route.tcl; })

else
# Version 2's routed start: release 1.2's final database with the functional patch,
# placed and routed in a folder of its own, whose routed database and extraction then
# take the place of the route stage's for the timing ECO, recovery and finish below.
# The router can stop on DRT-1231 at a net that the patch did not touch, as release
# 1.2's own ECO route does at u_dispatch.fifo_words[946]_reg/SE (runs 018, 020), so the
# route runs up to five times, each with the wires of the nets that stopped it removed.
RELEASE_BUILD := build/flow
FUNCTIONAL := $(BUILD)/functional
# The plan keeps the same-flow loop's slack on version 2's final layout at or above
# release 1.2's at SS (run 018: read to carry-save +9.2 ps, carry-save to result +18.0 ps).
LOOP_FLOOR := 9.2 18.0
# Recovery is followed by a session that brings each half of the loop back to its floor.
RECOVER_LOOP := eco/version2_loop.tcl
# The layout picture draws the patch's cells and tap inverters (named version2_*) apart.
ECO_PREFIX := version2_
# The patch is written only once eco/patch_proof.py proves it against the resynthesized
# netlist.
$(BUILD)/patch.json: $(BUILD)/synth.v FORCE
	$(call stage,patch,$< $(RELEASE_BUILD)/final.v eco/netlist_patch.py eco/patch_proof.py,\
		$(PYTHON_EXE) eco/netlist_patch.py $(FLOW_LIB_DIR) $(RELEASE_BUILD)/final.v $< $@)

# A patch made in one round, without the proof's counterexamples, as run 022's was, must
# be refused by the proof at a rewired wait count, and not written.
.PHONY: patch-proof-bad
patch-proof-bad: $(BUILD)/synth.v
	@rm -f $(BUILD)/patch_bad.json; log=$(BUILD)/patch_bad.log; \
	if PATCH_ROUNDS=1 $(PYTHON_EXE) eco/netlist_patch.py $(FLOW_LIB_DIR) $(RELEASE_BUILD)/final.v $< \
		$(BUILD)/patch_bad.json > $$log 2>&1; then echo "patch-proof-bad: the one-round patch passed"; exit 1; fi; \
	grep -E "^(patch: round|proof: (abc|differs))" $$log; \
	grep -q "^proof: differs at .*u_scan.pending_wait" $$log && grep -q "not proved in 1 rounds" $$log \
		&& test ! -e $(BUILD)/patch_bad.json || { echo "patch-proof-bad: failed for another reason"; tail -3 $$log; exit 1; }; \
	echo "patch-proof-bad: refused as expected"

route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/patch.json FORCE
	$(call stage,route,$< $(RELEASE_BUILD)/final.odb eco/version2.tcl eco/version2_scan.tcl flow/eco_route.tcl \
		flow/routing.tcl flow/report.tcl constraints/func.sdc $(FLOW_COMMON),\
		{ rm -rf $(FUNCTIONAL) && mkdir -p $(FUNCTIONAL) && \
		  FLOW_OUT=$(FUNCTIONAL) FLOW_BASE_DB=$(RELEASE_BUILD)/final.odb FLOW_PATCH=$< $(OPENROAD) eco/version2.tcl && \
		  $(call eco_route,$(FUNCTIONAL)) && \
		  cp $(FUNCTIONAL)/eco.spef $(BUILD)/route.spef && cp $(FUNCTIONAL)/eco.odb $@; })
endif


# Finish and stream
# The GDS takes the kit's cell layouts, with the platform's layer map from its KLayout
# technology. The SRAMs have no layout in the kit and stay abstract.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
STREAM_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Timing ECO, then leakage recovery by slack on the closed layout
# The shift-mode hold repair runs first, in a session of its own, then the function-mode
# swaps and repairs, the route of the changed nets, and the shift mode again on the ECO's
# extraction.
ECO_CORNERS := ss tt ff
eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb: $(BUILD)/route.odb $(SHIFT_LIB_DIR)/.unpacked FORCE
	$(call stage,eco,$< flow/eco_shift.tcl flow/eco.tcl flow/eco_route.tcl flow/routing.tcl flow/report.tcl \
		constraints/func.sdc constraints/shift.sdc scripts/shift_liberty.sed $(FLOW_COMMON),\
		{ rm -f $(BUILD)/eco_reroute.txt && \
		  FLOW_LIB_DIR=$(SHIFT_LIB_DIR) FLOW_CORNERS="tt ff" $(OPENROAD) flow/eco_shift.tcl && \
		  FLOW_CORNERS="$(ECO_CORNERS)" $(OPENROAD) flow/eco.tcl && \
		  $(call eco_route,$(BUILD)) && \
		  FLOW_LIB_DIR=$(SHIFT_LIB_DIR) FLOW_CORNERS="tt ff" ECO_SHIFT_CHECK=1 $(OPENROAD) flow/eco_shift.tcl; })

recover: $(BUILD)/recover.odb
$(BUILD)/recover.odb: $(BUILD)/eco.odb FORCE
	$(call stage,recover,$< flow/recover.tcl scripts/workload_power.tcl flow/report.tcl constraints/func.sdc $(FLOW_COMMON) \
		$(RECOVER_LOOP),{ $(OPENROAD) flow/recover.tcl $(if $(RECOVER_LOOP),&& LOOP_FLOOR="$(LOOP_FLOOR)" $(OPENROAD) $(RECOVER_LOOP)); })

finish: $(BUILD)/final.gds
$(BUILD)/final.odb: $(BUILD)/recover.odb FORCE
	$(call stage,finish,$< flow/finish.tcl flow/routing.tcl flow/report.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_COMMON),$(OPENROAD) flow/finish.tcl)
$(BUILD)/final.gds: $(BUILD)/final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(BUILD)/final.def $@ lalibela_cce \
		"$(STREAM_LEFS)" "$(STREAM_GDS)" fakeram > $(BUILD)/stream.log 2>&1 || { tail $(BUILD)/stream.log; rm -f $@; exit 1; }
	@grep "^stream:" $(BUILD)/stream.log

# Clock tree measures
# Insertion delay and skew are judged one corner a session, on the final layout with
# its extracted parasitics, or on the tree stage with placement estimates.
define clock_report
	@failed=""; for corner in ss ff; do \
		FLOW_CORNER=$$corner FLOW_DB=$(1) FLOW_SPEF=$(2) $(OPENROAD) scripts/clock_report.tcl \
			> $(BUILD)/clock_report_$(3)_$$corner.log 2>&1; status=$$?; \
		grep "^clock:" $(BUILD)/clock_report_$(3)_$$corner.log; \
		if [ $$status -ne 0 ] || ! grep -q "^clock: 0 failures" $(BUILD)/clock_report_$(3)_$$corner.log; then \
			failed="$$failed $$corner"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-report: $(3) failed at$$failed"; exit 1; fi
endef

clock-report-cts: $(BUILD)/cts.odb
	$(call clock_report,$<,,cts)

clock-report: $(BUILD)/final.odb
	$(call clock_report,$<,$(BUILD)/final.spef,final)

# Every own check must refuse a bad input for the reason that its case names, once a run.
# A case edits the database in memory (tests/cases); the check's session sources it
# after reading the database, and must fail with the case's expected line.
define refuse
	if $(2) > $(3) 2>&1; then echo "$(1): the bad input passed"; exit 1; fi; \
	expected=$$(sed -n 's/^# expect: //p' $(4)); \
	grep -q "^$$expected" $(3) || { echo "$(1): no \"$$expected\" line"; exit 1; }; \
	echo "$(1): refused as expected"
endef

clock-report-bad: $(BUILD)/final.odb
	@$(call refuse,clock-report-bad,FLOW_CHECK_EDIT=tests/cases/clock_bad.tcl FLOW_CORNER=ss FLOW_DB=$< \
		FLOW_SPEF=$(BUILD)/final.spef $(OPENROAD) scripts/clock_report.tcl,$(BUILD)/clock_report_bad.log,tests/cases/clock_bad.tcl)

# Estimate against extraction
# The per-layer fit is written into the build folder: it is a measurement, and the
# flow does not read it (run 009).
correlate-rc: $(BUILD)/route.odb
	@CORRELATE_OUT=$(BUILD)/correlate_rc FLOW_DB=$(BUILD)/route_shift.odb FLOW_SPEF=$(BUILD)/route.spef \
		LAYER_RC_FILE=$(BUILD)/correlate_rc/layer_rc.tcl FLOW_CORNER=ss $(OPENROAD) scripts/correlate_rc.tcl \
		> $(BUILD)/correlate_rc.log 2>&1; status=$$?; grep "^rc:" $(BUILD)/correlate_rc.log; test $$status -eq 0

# Threshold voltage shares
vt-report: $(BUILD)/final.odb
	@FLOW_DB=$< $(OPENROAD) scripts/vt_report.tcl > $(BUILD)/vt_report.log 2>&1; status=$$?; \
		grep "^vt:" $(BUILD)/vt_report.log; test $$status -eq 0

vt-report-bad: $(BUILD)/final.odb
	@$(call refuse,vt-report-bad,FLOW_CHECK_EDIT=tests/cases/vt_bad.tcl FLOW_DB=$< $(OPENROAD) scripts/vt_report.tcl,\
		$(BUILD)/vt_report_bad.log,tests/cases/vt_bad.tcl)

# Scan shift simulation
# The kit's combinational models are read at run time under each threshold voltage's
# names, beside the project's own sequential models and SRAM stubs.
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
SCAN_DIR := $(BUILD)/scan
# The chain lengths are those that the floorplan check traces on the final layout.
SCAN_LENGTHS = $$(grep -oE "scan_chains lengths [0-9 ]+" $(BUILD)/check_floorplan_final.log | \
	awk '{for (field = 3; field <= NF; field++) printf "+length%d=%s ", field - 3, $$field}')
$(SCAN_DIR)/cells.v: scripts/scan_cells.v
	@mkdir -p $(SCAN_DIR)
	@for vt in L R SL; do sed "s/_ASAP7_75t_VT/_ASAP7_75t_$$vt/" $<; done > $@.tmp
	@for vt in L R SL; do for group in AO INVBUF OA SIMPLE; do \
		file=$(KIT_VERILOG)/asap7sc7p5t_$${group}_RVT_TT_201020.v; \
		if [ $$vt = R ]; then cat $$file; else \
			awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $$file | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g"; \
		fi; \
	done; done >> $@.tmp
	@mv $@.tmp $@

define scan_shift
	iverilog -g2012 -o $(SCAN_DIR)/$(2).vvp -s scan_shift_tb scripts/scan_shift_tb.sv $(1) \
		$(SCAN_DIR)/cells.v scripts/scan_macros.v > $(SCAN_DIR)/$(2).log 2>&1 && \
	vvp -n $(SCAN_DIR)/$(2).vvp $(if $(3),$(3),$(SCAN_LENGTHS)) >> $(SCAN_DIR)/$(2).log 2>&1; \
	grep "^scan:" $(SCAN_DIR)/$(2).log | tail -12; grep -q "^scan: PASS" $(SCAN_DIR)/$(2).log
endef

scan-shift: check-floorplan-final $(SCAN_DIR)/cells.v scripts/scan_shift_tb.sv scripts/scan_macros.v
	@$(call scan_shift,$(BUILD)/final.v,shift)

# A chain that skips one flop must fail the shift.
scan-shift-bad: check-floorplan-final $(SCAN_DIR)/cells.v scripts/scan_shift_tb.sv scripts/scan_macros.v
	@FLOW_DB=$(BUILD)/final.odb FLOW_CHECK_EDIT=tests/cases/scan_chain_bad.tcl FLOW_NETLIST=$(SCAN_DIR)/bad.v \
		$(OPENROAD) scripts/write_netlist.tcl > $(SCAN_DIR)/bad_netlist.log 2>&1
	@if $(call scan_shift,$(SCAN_DIR)/bad.v,shift_bad); then \
		echo "scan-shift-bad: the broken chain passed"; exit 1; \
	fi; \
	echo "scan-shift-bad: refused as expected"

# Version 2's netlist shifted with the lengths that release 1.2's stitching printed must
# fail, since the ECO added flops to the chains.
.PHONY: scan-shift-release-lengths
RELEASE_SCAN_LENGTHS = $$(grep -oE "chain [0-9]+ has [0-9]+" build/flow/global_place.log | awk '{printf "+length%s=%s ", $$2, $$4}')
scan-shift-release-lengths: $(SCAN_DIR)/cells.v scripts/scan_shift_tb.sv scripts/scan_macros.v
	@if $(call scan_shift,$(BUILD)/final.v,shift_release_lengths,$(RELEASE_SCAN_LENGTHS)); then \
		echo "scan-shift-release-lengths: the release's lengths passed"; exit 1; \
	fi; \
	echo "scan-shift-release-lengths: refused as expected"

# Workload activity of a layout netlist
# The bench's workload run on the database's netlist, with the SRAM models' undefined read
# data held at zero (FOUR_STATE in two-state Verilator, as X reads as zero there). The SAIF
# starts at the workload window's first edge, which the RTL run prints; Verilator still
# counts its duration from time zero, so the duration is cut to the window, and only the
# bench's hierarchy is kept, since OpenSTA reads one top instance.
POWER_DIR := $(BUILD)/power
BENCH_SOURCES := $(addprefix $(SOURCE_DIR)/,tb/cce_model_pkg.sv tb/lalibela_cce_tb.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv)
$(BUILD)/%_workload.saif: $(BUILD)/%.odb $(SCAN_DIR)/cells.v scripts/power_trace.sv $(BENCH_SOURCES)
	@mkdir -p $(POWER_DIR)/$*
	FLOW_DB=$< FLOW_NETLIST=$(POWER_DIR)/$*/netlist.v $(OPENROAD) scripts/write_netlist.tcl > $(POWER_DIR)/$*/netlist.log 2>&1
	$(BENCH_MAKE) run-workload
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFOUR_STATE --x-assign 0 --x-initial 0 \
		--trace-saif --trace-underscore --output-split 5000 --output-split-cfuncs 1000 \
		--timescale 1ns/1ps --top-module lalibela_cce_tb -I$(SOURCE_DIR)/rtl --Mdir $(POWER_DIR)/$*/obj \
		$(SOURCE_DIR)/rtl/cce_pkg.sv $(POWER_DIR)/$*/netlist.v $(SCAN_DIR)/cells.v $(BENCH_SOURCES) scripts/power_trace.sv > $(POWER_DIR)/$*/build.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/$*/build.log; exit 1; }
	@from=$$(awk '$$1 == "FIGURE" && $$2 == "workload_from_ns" {print $$3}' $(BENCH_DIR)/workload.log); \
	test -n "$$from" || { echo "workload: no window in $(BENCH_DIR)/workload.log"; exit 1; }; \
	$(POWER_DIR)/$*/obj/Vlalibela_cce_tb +test=workload +period_ns=1.25 +from_ns=$$from \
		+saif=$(POWER_DIR)/$*/raw.saif > $(POWER_DIR)/$*/workload.log 2>&1; \
	grep -q '^BENCH PASS$$' $(POWER_DIR)/$*/workload.log || { tail $(POWER_DIR)/$*/workload.log; exit 1; }; \
	grep -q "^FIGURE workload_from_ns $$from$$" $(POWER_DIR)/$*/workload.log || { echo "workload: netlist window differs"; exit 1; }; \
	awk -v from_ns=$$from ' \
		/^\(TIMESCALE / && $$0 != "(TIMESCALE 1ps)" { print "workload: unexpected " $$0 > "/dev/stderr"; exit 1 } \
		/^\(DURATION [0-9]+\)$$/ { gsub(/[()]/, ""); printf "(DURATION %d)\n", $$2 - from_ns * 1000; next } \
		/^ \(INSTANCE / { skip = $$2 != "lalibela_cce_tb" } \
		skip { if ($$0 == " )") skip = 0; next } \
		{ print }' $(POWER_DIR)/$*/raw.saif > $@.tmp && mv $@.tmp $@; \
	rm -f $(POWER_DIR)/$*/raw.saif

# Shift mode after recovery, at SS, TT and FF; fails on any negative hold, or setup at SS
recover-shift: $(BUILD)/recover.odb $(SHIFT_LIB_DIR)/.unpacked
	@FLOW_LIB_DIR=$(SHIFT_LIB_DIR) FLOW_MODE=shift FLOW_DB=$< FLOW_SPEF=$(BUILD)/eco.spef $(OPENROAD) scripts/mode_slack.tcl \
		> $(BUILD)/recover_shift.log 2>&1; status=$$?; grep "^slack:" $(BUILD)/recover_shift.log; test $$status -eq 0

recover-shift-bad: $(BUILD)/recover.odb $(SHIFT_LIB_DIR)/.unpacked
	@$(call refuse,recover-shift-bad,FLOW_CHECK_EDIT=tests/cases/hold_bad.tcl FLOW_LIB_DIR=$(SHIFT_LIB_DIR) FLOW_MODE=shift \
		FLOW_DB=$< FLOW_SPEF=$(BUILD)/eco.spef $(OPENROAD) scripts/mode_slack.tcl,$(BUILD)/recover_shift_bad.log,tests/cases/hold_bad.tcl)

# Workload power at TT and the same-flow loop at SS, before the recovery stage (the ECO's
# layout) and on the final layout. Recovery and fill change no signal net, so the final
# netlist's activity serves both; each session still refuses an activity under 95% of pins.
# Where LOOP_FLOOR is set (version 2), the final layout's loop may not fall below it.
power-report: $(BUILD)/final.odb $(BUILD)/final_workload.saif
	@status=0; for stage in eco final; do \
		label=$$([ $$stage = eco ] && echo "before recovery" || echo "after recovery"); \
		floor=$$([ $$stage = final ] && echo "$(LOOP_FLOOR)"); \
		FLOW_LABEL="$$label" FLOW_DB=$(BUILD)/$$stage.odb FLOW_SPEF=$(BUILD)/$$stage.spef FLOW_SAIF=$(BUILD)/final_workload.saif \
			FLOW_LOOP_FLOOR="$$floor" $(OPENROAD) scripts/power_report.tcl > $(BUILD)/power_report_$$stage.log 2>&1 || status=1; \
		grep "^power:" $(BUILD)/power_report_$$stage.log; \
	done; test $$status -eq 0

# The same report must refuse an activity that misses most pins
power-report-bad: $(BUILD)/final.odb $(BUILD)/final_workload.saif
	@awk '/^   \(INSTANCE _0/ {exit} {print}' $(BUILD)/final_workload.saif > $(POWER_DIR)/bad.saif; echo ")))" >> $(POWER_DIR)/bad.saif
	@if FLOW_LABEL=bad FLOW_DB=$< FLOW_SPEF=$(BUILD)/final.spef FLOW_SAIF=$(POWER_DIR)/bad.saif $(OPENROAD) scripts/power_report.tcl \
		> $(BUILD)/power_report_bad.log 2>&1; then echo "power-report-bad: the partial activity passed"; exit 1; fi; \
	grep -q "under 95%" $(BUILD)/power_report_bad.log || { echo "power-report-bad: failed for another reason"; exit 1; }; \
	echo "power-report-bad: refused as expected"

# Hand-off views
# Each corner has sessions of its own: one for each mode's constraints, resolved on the
# final layout, then one for the timing model, read from the resolved functional
# constraints without their driving cells.
.PHONY: check-views check-views-bad flat-timing flat-timing-bad
VIEWS := build/views
VIEW_CORNERS := ss tt ff
views: $(BUILD)/final.gds $(SHIFT_LIB_DIR)/.unpacked
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	@for corner in $(VIEW_CORNERS); do \
		for view in func shift model; do \
			if [ $$view = model ]; then \
				grep -v "^set_driving_cell" $(VIEWS)/lalibela_cce_func_$$corner.sdc > $(BUILD)/views_model_$$corner.sdc || exit 1; \
			fi; \
			log=$(BUILD)/views_$${view}_$$corner.log; \
			library_dir=$(FLOW_LIB_DIR); if [ $$view = shift ]; then library_dir=$(SHIFT_LIB_DIR); fi; \
			FLOW_LIB_DIR=$$library_dir FLOW_CORNER=$$corner FLOW_VIEW=$$view FLOW_DB=$(BUILD)/final.odb FLOW_SPEF=$(BUILD)/final.spef \
				FLOW_SDC=$(BUILD)/views_model_$$corner.sdc FLOW_VIEWS=$(VIEWS) $(OPENROAD) flow/views.tcl > $$log 2>&1 \
				|| { tail -20 $$log; exit 1; }; \
			grep "^views:" $$log; \
		done; \
	done
	@cp $(BUILD)/final.gds $(VIEWS)/lalibela_cce.gds
	@cp $(BUILD)/final.v $(VIEWS)/lalibela_cce.v
	@cp $(BUILD)/final.spef $(VIEWS)/lalibela_cce.spef
	@ls $(VIEWS)

# Views check: the abstract in OpenROAD, then every mode and corner of the timing views
# in a fresh OpenSTA session, timed against the flow's figures
STA := sta -no_init -no_splash -exit
define check_views
	failed=""; log=$(2)_abstract.log; \
	FLOW_CHECK=abstract FLOW_VIEWS=$(1) $(OPENROAD) scripts/check_views.tcl > $$log 2>&1; \
	status=$$?; grep "^check" $$log; \
	if [ $$status -ne 0 ] || ! grep -q "^check: 0 failures" $$log; then failed="$$failed abstract"; fi; \
	for corner in $(3); do for mode in $(4); do \
		log=$(2)_$${mode}_$$corner.log; \
		library_dir=$(FLOW_LIB_DIR); if [ $$mode = shift ]; then library_dir=$(SHIFT_LIB_DIR); fi; \
		FLOW_LIB_DIR=$$library_dir FLOW_CHECK=timing FLOW_VIEWS=$(1) FLOW_MODE=$$mode FLOW_CORNER=$$corner \
			$(STA) scripts/check_views.tcl > $$log 2>&1; \
		status=$$?; grep "^check" $$log; \
		if [ $$status -ne 0 ] || ! grep -q "^check: 0 failures" $$log; then failed="$$failed $${mode}_$$corner"; fi; \
	done; done; \
	test -z "$$failed" || { echo "check-views: failed at$$failed"; false; }
endef

check-views: $(SHIFT_LIB_DIR)/.unpacked
	@$(call check_views,$(VIEWS),$(BUILD)/check_views,$(VIEW_CORNERS),func shift)

# The bad views must be refused, for the reasons that the case names: a copy of the set
# with the abstract and the slow functional constraints edited.
VIEWS_BAD := $(BUILD)/views_bad
check-views-bad: $(SHIFT_LIB_DIR)/.unpacked
	@rm -rf $(VIEWS_BAD) $(BUILD)/check_views_bad_*.log && mkdir -p $(VIEWS_BAD)
	@for file in $(VIEWS)/*; do ln -s $$(realpath $$file) $(VIEWS_BAD)/; done
	@for file in lalibela_cce.lef lalibela_cce_func_ss.sdc; do \
		rm $(VIEWS_BAD)/$$file && sed -f tests/cases/views_bad.sed $(VIEWS)/$$file > $(VIEWS_BAD)/$$file || exit 1; \
	done
	@if ($(call check_views,$(VIEWS_BAD),$(BUILD)/check_views_bad,ss,func)); then \
		echo "check-views-bad: the bad views passed"; exit 1; \
	fi; \
	for reason in $$(grep -E "^# expect: " tests/cases/views_bad.sed | cut -d' ' -f3); do \
		cat $(BUILD)/check_views_bad_*.log | grep -q "^check: FAIL $$reason" || { echo "check-views-bad: no $$reason failure"; exit 1; }; \
	done; \
	echo "check-views-bad: refused as expected"

# Flat timing: two instances of the delivered netlist under a generated top, timed in one
# OpenSTA session for each mode and corner after the block alone on the same files
FLAT_OUT := $(BUILD)/flat_timing
define flat_timing
	failed=""; rm -rf $(2) && mkdir -p $(2); \
	for mode in $(4); do for corner in $(3); do \
		library_dir=$(FLOW_LIB_DIR); if [ $$mode = shift ]; then library_dir=$(SHIFT_LIB_DIR); fi; \
		for view in block top; do \
			log=$(2)/$${view}_$${mode}_$$corner.log; \
			FLOW_LIB_DIR=$$library_dir FLOW_VIEWS=$(1) FLOW_FLAT_OUT=$(2) FLOW_FLAT_VIEW=$$view FLOW_MODE=$$mode \
				FLOW_CORNER=$$corner $(STA) -threads $(THREADS) scripts/flat_timing.tcl > $$log 2>&1; \
			status=$$?; grep "^flat:" $$log | grep -v "not carried:"; \
			lines=$$(grep -cE "^flat: $$mode $$corner (setup|hold) u_cce[01] " $$log); \
			if [ $$status -ne 0 ] || ! grep -q "^flat: $$mode $$corner $$view 0 failures" $$log \
				|| { [ $$view = top ] && [ $$lines -ne 4 ]; }; then failed="$$failed $${view}_$${mode}_$$corner"; fi; \
		done; \
	done; done; \
	if [ -n "$$failed" ]; then echo "flat: FAIL at$$failed"; false; else echo "flat: 0 failures"; fi
endef

flat-timing: $(SHIFT_LIB_DIR)/.unpacked
	@$(call flat_timing,$(VIEWS),$(FLAT_OUT),$(VIEW_CORNERS),func shift)

# The second instance read without its parasitics must be refused (tests/cases/flat_bad.tcl).
flat-timing-bad: $(SHIFT_LIB_DIR)/.unpacked
	@rm -rf $(FLAT_OUT)_bad && mkdir -p $(FLAT_OUT)_bad
	@FLOW_LIB_DIR=$(FLOW_LIB_DIR) FLOW_VIEWS=$(VIEWS) FLOW_FLAT_OUT=$(FLAT_OUT)_bad FLOW_FLAT_VIEW=block FLOW_MODE=func \
		FLOW_CORNER=ff $(STA) -threads $(THREADS) scripts/flat_timing.tcl > $(FLAT_OUT)_bad/block.log 2>&1 \
		|| { tail -5 $(FLAT_OUT)_bad/block.log; exit 1; }
	@$(call refuse,flat-timing-bad,FLOW_CHECK_EDIT=tests/cases/flat_bad.tcl FLOW_LIB_DIR=$(FLOW_LIB_DIR) FLOW_VIEWS=$(VIEWS) \
		FLOW_FLAT_OUT=$(FLAT_OUT)_bad FLOW_FLAT_VIEW=top FLOW_MODE=func FLOW_CORNER=ff $(STA) -threads $(THREADS) \
		scripts/flat_timing.tcl,$(FLAT_OUT)_bad/top.log,tests/cases/flat_bad.tcl)

# Checks
# The constraint check reads one mode's SDC on the placed design and fails on any
# warning or error, so a pattern that matches nothing stops it.
define check_constraints
	FLOW_MODE=$(1) FLOW_SDC=$(2) FLOW_DB=$(BUILD)/global_place.odb $(OPENROAD) scripts/check_constraints.tcl \
		> $(3) 2>&1 && ! grep -qE "^\[?(WARNING|ERROR|Warning|Error)" $(3)
endef

check-constraints: $(BUILD)/global_place.odb
	@for mode in func shift; do \
		log=$(BUILD)/check_constraints_$$mode.log; \
		if $(call check_constraints,$$mode,constraints/$$mode.sdc,$$log); then \
			grep "^check:" $$log; \
		else \
			grep -E "^(check:|\[?(WARNING|ERROR|Warning|Error))" $$log; echo "check-constraints: $$mode failed"; exit 1; \
		fi; \
	done

check-constraints-bad: $(BUILD)/global_place.odb
	@log=$(BUILD)/check_constraints_bad.log; \
	if $(call check_constraints,func,tests/cases/constraints_unmatched.sdc,$$log); then \
		echo "check-constraints-bad: the unmatched pattern passed"; exit 1; \
	fi; \
	grep -q "STA-0366" $$log || { echo "check-constraints-bad: failed for another reason"; exit 1; }; \
	echo "check-constraints-bad: refused as expected"

check-floorplan: $(BUILD)/global_place.odb
	@FLOW_DB=$(BUILD)/global_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log | grep -E "^check"; \
		test $${PIPESTATUS[0]} -eq 0

# The same targets on the final layout, utilization included
check-floorplan-final: $(BUILD)/final.odb
	@FLOW_DB=$(BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan_final.log | grep -E "^check"; \
		test $${PIPESTATUS[0]} -eq 0

# The bad floorplan must be refused, for the reasons that the case names.
check-floorplan-bad: $(BUILD)/global_place.odb
	@FLOW_DB=$(BUILD)/global_place.odb FLOW_CHECK_EDIT=tests/cases/floorplan_bad.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep -E "^check" $(BUILD)/check_floorplan_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi; \
	for reason in $$(grep -E "^# expect: " tests/cases/floorplan_bad.tcl | cut -d' ' -f3); do \
		grep -q "^check: FAIL $$reason" $(BUILD)/check_floorplan_bad.log || { echo "check-floorplan-bad: no $$reason failure"; exit 1; }; \
	done; \
	echo "check-floorplan-bad: refused as expected"

ci-flow: global_place check-constraints check-constraints-bad check-floorplan check-floorplan-bad

# Layout pictures
image: $(BUILD)/place.png $(BUILD)/cts.png $(BUILD)/route.png $(BUILD)/final.png
$(BUILD)/%.png: $(BUILD)/%.odb scripts/layout_image.tcl scripts/layout_image.py
	FLOW_DB=$< FLOW_BOXES=$(BUILD)/$*_boxes.txt FLOW_ECO_PREFIX="$(ECO_PREFIX)" $(OPENROAD) scripts/layout_image.tcl > $(BUILD)/image_$*.log 2>&1
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/$*_boxes.txt $@ >> $(BUILD)/image_$*.log 2>&1

clean-flow:
	rm -rf $(BUILD)

# Verification
SIGNOFF_CONFIG := signoff/lalibela_cce.toml
SIGNOFF_OUT := build/signoff

bench:
	$(BENCH_MAKE) bench

xcheck:
	$(BENCH_MAKE) xcheck xcheck-fault

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

signoff-early: $(BUILD)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/global_place.odb --out $(SIGNOFF_OUT)/early

# Version 2
# The frozen sources are copied and patched; a file whose content is unchanged keeps its
# date, so the bench is not rebuilt for nothing.
V2 := build/v2
V2_SOURCE := $(V2)/src
# Its detailed routes run on a pinned count of their own, 14 threads, so that they repeat
# whatever ROUTE_THREADS the release build was given (the router's result follows its
# thread count).
V2_ROUTE_THREADS := 14
V2_MAKE = $(MAKE) VERSION2=1 BUILD=$(V2)/flow LIBRARY_BUILD=build/flow DESIGN_JSON=eco/design.json \
	SOURCE_DIR=$(V2_SOURCE) BENCH_DIR=$(V2)/bench VIEWS=$(V2)/views SIGNOFF_CONFIG=$(SIGNOFF_V2_CONFIG) \
	ROUTE_THREADS=$(V2_ROUTE_THREADS)
SIGNOFF_V2_CONFIG := signoff/lalibela_cce_v2.toml
.PHONY: version2-source version2 version2-function version2-bench version2-image
version2-source:
	@rm -rf $(V2)/patching && mkdir -p $(V2)/patching $(V2_SOURCE)
	@cp -r rtl tb tests $(V2)/patching/
	@patch -d $(V2)/patching -p1 -s --no-backup-if-mismatch < eco/version2.patch
	@rsync -rc --delete $(V2)/patching/ $(V2_SOURCE)/ && rm -rf $(V2)/patching
	@echo "version2: patched copy in $(V2_SOURCE)"

# Version 2 to GDS and its hand-off views, on release 1.2's final database
version2: version2-source $(BUILD)/final.gds
	$(V2_MAKE) views

# Version 2's layout picture, the patch's cells drawn apart
version2-image:
	$(V2_MAKE) $(V2)/flow/final.png

version2-bench: version2-source
	$(V2_MAKE) bench xcheck

version2-function: version2-source
	signoff run $(SIGNOFF_V2_CONFIG) --only lock,design,bench,coverage,mutants --out $(V2)/signoff/function

# Full sign-off: every stage to GDS for both versions, the sign-off command on each
# configuration, then the project's own scripts on each layout
# SIGNOFF_FLAGS=--record writes each configuration's figures into runs/signoff.csv.
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan-final clock-report clock-report-bad vt-report vt-report-bad recover-shift recover-shift-bad \
	scan-shift scan-shift-bad check-views check-views-bad flat-timing flat-timing-bad xcheck power-report
signoff: views
	$(MAKE) version2 || exit 1; status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	signoff run $(SIGNOFF_V2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(V2)/signoff/full || status=1; \
	$(MAKE) $(OWN_CHECKS) || status=1; \
	$(V2_MAKE) $(OWN_CHECKS) scan-shift-release-lengths patch-proof-bad || status=1; \
	exit $$status

# The CI suite, as the README gives it
test: bench xcheck signoff-function version2-bench version2-function ci-flow signoff-early
	@echo "test: every CI step passed"

FORCE:
