include tools/tools.mk
include flow/config.mk

BUILD ?= build/cps
THREADS ?= 8
export THREADS
include scripts/checks.mk

json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL := $(call json,d["files"])
MACROS := $(call json,d["macros"])
export MACROS
BENCH_TOP := $(call json,[d["bench"]["top"]])
BENCH_FILES := $(call json,d["bench"]["files"])
BENCH_ARGS := $(call json,d["bench"]["plusargs"])

SDC_FUNC := constraints/cps_func.sdc
SDC_SHIFT := constraints/cps_shift.sdc
LAYOUT_COMMON := flow/config.mk flow/libraries.tcl flow/read_constraints.tcl flow/padding.tcl

.PHONY: synth floorplan place cts route recover final signoff bench model ci-flow equivalence equivalence-routed early check-constraints check-placed \
  check-placed-case FORCE

synth: $(BUILD)/synth/cps.v
floorplan: $(BUILD)/floorplan/cps.odb
place: $(BUILD)/spares/cps.odb
cts: $(BUILD)/cts/cps.odb
route: $(BUILD)/detail_route/cps.odb
recover: $(BUILD)/recover/cps.odb
final: $(BUILD)/final/cps.gds

# A stage runs again when the contents of its inputs change; dates do not
# count, since a fresh checkout has new ones.
record_inputs = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } > $@.new && \
  { cmp -s $@.new $@ || mv $@.new $@; } && rm -f $@.new

layout_step = rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1) && \
  $(2) STAGE_DIR=$(BUILD)/$(1) SDC=$(SDC_FUNC) $(call run_layout,$(or $(3),flow/$(1).tcl)) > $(BUILD)/$(1)/log.txt 2>&1 || \
  { tail -30 $(BUILD)/$(1)/log.txt; exit 1; }

# synthesis
$(BUILD)/synth.inputs: FORCE
	@$(call record_inputs,design.json $(RTL) tools/synth.tcl tools/tools.mk $(SDC_FUNC),LANES=$(LANES))

$(BUILD)/synth/cps.v: $(BUILD)/synth.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(call run_synthesis,$(@D),$(SDC_FUNC)) > $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; exit 1; }
	@head -4 $(@D)/results.txt
	@awk '$$3 ~ /_ASAP7_75t_/ { all += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } \
	  END { share = 100 * slvt / all; printf "synth: SLVT %.1f%% of %d cells\n", share, all; exit share > $(SLVT_MAX_PCT) }' \
	  $(@D)/cells.txt

# floorplan, scan swap, global placement, scan stitch, detailed placement,
# spare cells
$(BUILD)/floorplan.inputs: $(BUILD)/synth/cps.v FORCE
	@$(call record_inputs,$< flow/floorplan.tcl $(RELEASE_OUTLINE) $(LAYOUT_COMMON) $(SDC_FUNC),$(MACROS))

$(BUILD)/floorplan/cps.odb: $(BUILD)/floorplan.inputs
	$(call layout_step,floorplan,NETLIST=$(BUILD)/synth/cps.v)

$(BUILD)/scan_swap.inputs: $(BUILD)/floorplan/cps.odb FORCE
	@$(call record_inputs,$< flow/scan_swap.tcl $(LAYOUT_COMMON) $(SDC_FUNC))

$(BUILD)/scan_swap/cps.odb: $(BUILD)/scan_swap.inputs
	$(call layout_step,scan_swap,STAGE_IN=$(BUILD)/floorplan)

$(BUILD)/global_place.inputs: $(BUILD)/scan_swap/cps.odb FORCE
	@$(call record_inputs,$< flow/global_place.tcl $(LAYOUT_COMMON) $(SDC_FUNC))

$(BUILD)/global_place/cps.odb: $(BUILD)/global_place.inputs
	$(call layout_step,global_place,STAGE_IN=$(BUILD)/scan_swap)

$(BUILD)/scan_stitch.inputs: $(BUILD)/global_place/cps.odb FORCE
	@$(call record_inputs,$< flow/scan_stitch.tcl $(LAYOUT_COMMON) $(SDC_FUNC))

$(BUILD)/scan_stitch/cps.odb: $(BUILD)/scan_stitch.inputs
	$(call layout_step,scan_stitch,STAGE_IN=$(BUILD)/global_place)

$(BUILD)/detail_place.inputs: $(BUILD)/scan_stitch/cps.odb FORCE
	@$(call record_inputs,$< flow/detail_place.tcl $(LAYOUT_COMMON) $(SDC_FUNC))

$(BUILD)/detail_place/cps.odb: $(BUILD)/detail_place.inputs
	$(call layout_step,detail_place,STAGE_IN=$(BUILD)/scan_stitch)
	@cat $(BUILD)/detail_place/timing.txt | head -3

# spare cells, fixed before the clock tree
$(BUILD)/spares.inputs: $(BUILD)/detail_place/cps.odb FORCE
	@$(call record_inputs,$< flow/spares.tcl $(LAYOUT_COMMON) $(SDC_FUNC),$(SPARE_COLUMNS) $(SPARE_ROWS) $(SPARE_CELLS))

$(BUILD)/spares/cps.odb: $(BUILD)/spares.inputs
	$(call layout_step,spares,STAGE_IN=$(BUILD)/detail_place)
	@head -1 $(BUILD)/spares/spares.txt

# clock tree, with timing repair at both corners
LAYOUT_TIMED := $(LAYOUT_COMMON) flow/corners.tcl flow/clock_nets.tcl

$(BUILD)/cts.inputs: $(BUILD)/spares/cps.odb FORCE
	@$(call record_inputs,$< flow/cts.tcl $(LAYOUT_TIMED) $(SDC_FUNC))

$(BUILD)/cts/cps.odb: $(BUILD)/cts.inputs
	$(call layout_step,cts,STAGE_IN=$(BUILD)/spares)
	@cat $(BUILD)/cts/timing.txt

# global and detailed routing
$(BUILD)/global_route.inputs: $(BUILD)/cts/cps.odb FORCE
	@$(call record_inputs,$< flow/global_route.tcl $(LAYOUT_TIMED) $(SDC_FUNC))

$(BUILD)/global_route/cps.odb: $(BUILD)/global_route.inputs
	$(call layout_step,global_route,STAGE_IN=$(BUILD)/cts)
	@cat $(BUILD)/global_route/timing.txt

$(BUILD)/detail_route.inputs: $(BUILD)/global_route/cps.odb FORCE
	@$(call record_inputs,$< flow/detail_route.tcl $(LAYOUT_TIMED) $(SDC_FUNC))

$(BUILD)/detail_route/cps.odb: $(BUILD)/detail_route.inputs
	$(call layout_step,detail_route,STAGE_IN=$(BUILD)/global_route)
	@cat $(BUILD)/detail_route/timing.txt

# repair on the routed database, then fill, netlist and GDS
$(BUILD)/eco.inputs: $(BUILD)/detail_route/cps.odb FORCE
	@$(call record_inputs,$< flow/eco.tcl $(LAYOUT_TIMED) $(SDC_FUNC))

$(BUILD)/eco/cps.odb: $(BUILD)/eco.inputs
	$(call layout_step,eco,STAGE_IN=$(BUILD)/detail_route)
	@cat $(BUILD)/eco/timing.txt

# hold buffers out and cells downsized against the routed timing
$(BUILD)/recover.inputs: $(BUILD)/eco/cps.odb FORCE
	@$(call record_inputs,$< flow/recover.tcl flow/extract_spef.tcl scripts/read_layout.tcl $(LAYOUT_TIMED) $(SDC_FUNC))

$(BUILD)/recover/cps.odb: $(BUILD)/recover.inputs
	$(call layout_step,recover,STAGE_IN=$(BUILD)/eco)
	@cat $(BUILD)/recover/recovered.txt $(BUILD)/recover/timing.txt

$(BUILD)/final.inputs: $(BUILD)/recover/cps.odb FORCE
	@$(call record_inputs,$< flow/finish.tcl flow/merge_gds.py $(LAYOUT_COMMON))

$(BUILD)/final/cps.gds: $(BUILD)/final.inputs
	$(call layout_step,final,STAGE_IN=$(BUILD)/recover,flow/finish.tcl)
	DEF=$(BUILD)/final/cps.def GDS=$@.new $(PYTHON_EXE) flow/merge_gds.py > $(BUILD)/final/gds.log 2>&1 || \
	  { tail -20 $(BUILD)/final/gds.log; exit 1; }
	mv $@.new $@

# hand-off views of the final database: GDS, ODB and DEF, netlist,
# abstract, and for each corner parasitics, timing views of both modes and
# the hand-off constraints of both modes
.PHONY: views
SDC_VIEWS := constraints/cps_views.sdc
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

views: $(BUILD)/views/manifest.txt

$(BUILD)/views.inputs: $(BUILD)/final/cps.gds FORCE
	@$(call record_inputs,$(BUILD)/final/cps.odb $< flow/views_abstract.tcl flow/views_corner.tcl \
	  flow/libraries_corner.tcl flow/read_constraints.tcl flow/config.mk scripts/handoff_sdc.tcl \
	  $(SDC_VIEWS) $(SDC_FUNC) $(SDC_SHIFT),$(VIEW_CORNERS) $(VIEW_MODES))

# Each corner and mode has a session of its own, since a session with
# several corners gives the fast view the slow corner's clock paths.
$(BUILD)/views/manifest.txt: $(BUILD)/views.inputs
	rm -rf $(@D) && mkdir -p $(@D)/logs
	cp $(BUILD)/final/cps.gds $(BUILD)/final/cps.odb $(BUILD)/final/cps.def $(@D)/
	STAGE_IN=$(BUILD)/final STAGE_DIR=$(@D) $(call run_layout,flow/views_abstract.tcl) > $(@D)/logs/abstract.txt 2>&1 || \
	  { tail -30 $(@D)/logs/abstract.txt; exit 1; }
	@grep '^views:' $(@D)/logs/abstract.txt
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  CORNER=$$corner MODE=$$mode STAGE_IN=$(BUILD)/final STAGE_DIR=$(@D) SDC=$(SDC_VIEWS) \
	    $(call run_layout,flow/views_corner.tcl) > $(@D)/logs/$${mode}_$$corner.txt 2>&1 || \
	    { tail -30 $(@D)/logs/$${mode}_$$corner.txt; exit 1; }; \
	done; done
	@cat $(@D)/logs/timing_*.txt
	cd $(@D) && { echo "views of $(abspath $(BUILD)/final/cps.odb), checkout $$(git -C $(CURDIR) describe --always --dirty)"; \
	  sha256sum cps*.*; } > manifest.txt.new && mv manifest.txt.new manifest.txt

# the grade's sign-off from a clean build, then the project's own checks
# on its layout. The own checks run even when the command fails, and the
# target then fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv after
# a change that moves the main figures.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG_4to1 = signoff/cps_1ghz.toml
SIGNOFF_CONFIG_2to1 = signoff/cps_1ghz_2to1.toml
SIGNOFF_CONFIG := $(SIGNOFF_CONFIG_$(OUTLINE))

signoff: $(BUILD)/final/cps.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks equivalence-routed views check-views check-faults-views RULES_DEF=$(BUILD)/final/cps.def SCAN_DEF=$(BUILD)/final/cps.def \
	  LAYOUT_DEF=$(BUILD)/final/cps.def SPARE_DEF=$(BUILD)/final/cps.def RESET_NETLIST=$(BUILD)/checks/scan/cps.v || status=1; \
	$(MAKE) -k clock-report hold-report || status=1; \
	exit $$status

# insertion delay, spread, clock-gate and SRAM clock leads at SS and FF,
# and hold buffers by the class of the check they serve, on the final
# layout's extracted wires at FF, TT and SS
REPORT_OUT = $(BUILD)/reports

.PHONY: clock-report hold-report
clock-report:
	mkdir -p $(REPORT_OUT)
	for corner in ss ff; do \
	  MODE=func CORNER=$$corner SDC=$(SDC_FUNC) STAGE_IN=$(BUILD)/final STAGE_DIR=$(REPORT_OUT) \
	    $(call run_layout,scripts/clock_report.tcl) > $(REPORT_OUT)/clock_$$corner.log 2>&1 || \
	    { tail -5 $(REPORT_OUT)/clock_$$corner.log; exit 1; }; \
	  grep '^clock' $(REPORT_OUT)/clock_$$corner.log; \
	done

hold-report:
	mkdir -p $(REPORT_OUT)
	DEF=$(BUILD)/final/cps.def SPEF=$(REPORT_OUT)/final.spef $(OPENROAD) -threads $(THREADS) flow/extract_spef.tcl \
	  > $(REPORT_OUT)/spef.log 2>&1 || { tail -5 $(REPORT_OUT)/spef.log; exit 1; }
	for corner in fast typical slow; do \
	  CORNER=$$corner SDC=$(SDC_FUNC) STAGE_IN=$(BUILD)/final OUT_DIR=$(REPORT_OUT) SPEF=$(REPORT_OUT)/final.spef \
	    $(call run_layout,scripts/hold_breakdown.tcl) > $(REPORT_OUT)/hold_$$corner.log 2>&1 || \
	    { tail -5 $(REPORT_OUT)/hold_$$corner.log; exit 1; }; \
	  grep -E '^(buffers|slack)' $(REPORT_OUT)/hold_$$corner.log; \
	done

# checks of the CI subset
ci-flow: check-constraints equivalence early check-placed check-gate-enables

check-constraints: $(BUILD)/checks/constraints_func.txt $(BUILD)/checks/constraints_shift.txt

$(BUILD)/checks/constraints_%.txt: $(BUILD)/detail_place/cps.odb constraints/cps_%.sdc flow/check_constraints.tcl FORCE
	mkdir -p $(@D)
	STAGE_IN=$(BUILD)/detail_place SDC=constraints/cps_$*.sdc $(call run_layout,flow/check_constraints.tcl) > $@.log 2>&1 || \
	  { tail -30 $@.log; exit 1; }
	mv $@.log $@

equivalence: $(BUILD)/equivalence/verdict.txt

$(BUILD)/equivalence.inputs: $(BUILD)/floorplan/cps.odb $(BUILD)/scan_stitch/cps.odb FORCE
	@$(call record_inputs,$(BUILD)/floorplan/cps.odb $(BUILD)/scan_stitch/cps.odb $(RTL) $(EQUIVALENCE_FILES),LANES=$(LANES))

$(BUILD)/equivalence/verdict.txt: $(BUILD)/equivalence.inputs
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(call run_reference,$(@D)) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	cp -r $(BUILD)/synth/hints $(@D)/in/hints
	$(call run_netlist_export,$(BUILD)/floorplan,$(@D)/in/synth.v) > $(@D)/netlist.log 2>&1 || \
	  { tail -20 $(@D)/netlist.log; exit 1; }
	$(call run_netlist_export,$(BUILD)/scan_stitch,$(@D)/in/layout.v) >> $(@D)/netlist.log 2>&1 || \
	  { tail -20 $(@D)/netlist.log; exit 1; }
	$(call equivalence_job,$(@D),rtl)
	$(call equivalence_job,$(@D),layout)
	$(call run_equivalence,$(@D),rtl)
	$(call run_equivalence,$(@D),layout)
	$(call equivalence_verdict,$(@D),rtl layout) | tee $@.new && mv $@.new $@

# the routed netlist against the synthesized one, register by register,
# with scan held off
equivalence-routed: $(BUILD)/equivalence_routed/verdict.txt

$(BUILD)/equivalence_routed.inputs: $(BUILD)/final/cps.gds $(BUILD)/equivalence/verdict.txt FORCE
	@$(call record_inputs,$(BUILD)/final/cps.odb $(BUILD)/equivalence/in/synth.v $(EQUIVALENCE_ROUTED_FILES))

$(BUILD)/equivalence_routed/verdict.txt: $(BUILD)/equivalence_routed.inputs
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(BUILD)/equivalence/in/synth.v $(@D)/in/synth.v
	$(call run_netlist_export,$(BUILD)/final,$(@D)/in/routed.v) > $(@D)/netlist.log 2>&1 || \
	  { tail -20 $(@D)/netlist.log; exit 1; }
	$(call equivalence_job,$(@D),routed)
	$(call run_equivalence,$(@D),routed)
	$(call equivalence_verdict,$(@D),routed) | tee $@.new && mv $@.new $@

early: $(BUILD)/detail_place/cps.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/detail_place/cps.def

check-placed: $(BUILD)/detail_place/cps.odb
	DEF=$(BUILD)/detail_place/cps.def NETLIST=$(BUILD)/synth/cps.v openroad -no_splash -exit scripts/check_placed.tcl

# the check must refuse a placement whose tag SRAM faces west
check-placed-case: $(BUILD)/detail_place/cps.odb
	mkdir -p $(BUILD)/cases
	sed -f tests/cases/tag_sram_facing_west.sed $(BUILD)/detail_place/cps.def > $(BUILD)/cases/tag_sram_facing_west.def
	if DEF=$(BUILD)/cases/tag_sram_facing_west.def NETLIST=$(BUILD)/synth/cps.v \
	  openroad -no_splash -exit scripts/check_placed.tcl; then \
	  echo "check_placed passed a bad placement"; exit 1; \
	else \
	  echo "check_placed refused the bad placement, as it should"; \
	fi

# simulation, one run for each plusargs entry of the bench
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_PERIOD := $(call json,[str(d["clocks"][0]["period_ns"])])

bench:
	rm -rf $(BUILD)/bench && mkdir -p $(BUILD)/bench/logs
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module $(BENCH_TOP) -j $(THREADS) \
	  -Mdir $(BUILD)/bench/obj $(RTL) models/*.sv $(KIT_CELL_MODELS) $(BENCH_FILES) \
	  > $(BUILD)/bench/build.log 2>&1 || { tail -30 $(BUILD)/bench/build.log; exit 1; }
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	{ failed=0; while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    $(BUILD)/bench/obj/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > "$(BUILD)/bench/logs/$$name.log" 2>&1; \
	    if [ "$$(grep "^BENCH" "$(BUILD)/bench/logs/$$name.log" | tail -1)" = "BENCH PASS" ]; then echo "bench: $$name passed"; \
	    else echo "bench: $$name FAILED"; failed=1; fi; \
	  done; exit $$failed; }

# cycles in which each clock gate of the hold-multiplexer registers is
# closed, in the bench's workload run
GATE_DUTY_OUT = $(BUILD)/gate_duty

.PHONY: gate-duty
gate-duty:
	rm -rf $(GATE_DUTY_OUT) && mkdir -p $(GATE_DUTY_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module gate_duty_tb -j $(THREADS) \
	  -Mdir $(GATE_DUTY_OUT)/obj $(RTL) models/*.sv $(KIT_CELL_MODELS) $(BENCH_FILES) scripts/gate_duty_tb.sv \
	  > $(GATE_DUTY_OUT)/build.log 2>&1 || { tail -30 $(GATE_DUTY_OUT)/build.log; exit 1; }
	$(GATE_DUTY_OUT)/obj/Vgate_duty_tb +test=workload +period_ns=$(BENCH_PERIOD) > $(GATE_DUTY_OUT)/workload.log 2>&1
	grep '^BENCH' $(GATE_DUTY_OUT)/workload.log | tail -1
	grep '^gate_duty' $(GATE_DUTY_OUT)/workload.log

# the bench's runs on this RTL and on TRACE_BASE's, each with a trace of
# the ports at every clk edge (scripts/port_trace.sv), which must agree in
# every cycle
TRACE_BASE ?= d49b6a4
TRACE_OUT = $(BUILD)/port_trace

.PHONY: port-trace
port-trace:
	rm -rf $(TRACE_OUT) && mkdir -p $(TRACE_OUT)/base $(TRACE_OUT)/head
	git archive $(TRACE_BASE) design.json rtl models | tar -x -C $(TRACE_OUT)/base
	base_rtl=$$(cd $(TRACE_OUT)/base && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); \
	for side in head base; do \
	  if [ $$side = head ]; then files="$(RTL) $$(ls models/*.sv)"; \
	  else files="$$(for f in $$base_rtl; do echo $(TRACE_OUT)/base/$$f; done) $$(ls $(TRACE_OUT)/base/models/*.sv)"; fi; \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module $(BENCH_TOP) -j $(THREADS) \
	    -Mdir $(TRACE_OUT)/$$side/obj $$files $(KIT_CELL_MODELS) $(BENCH_FILES) scripts/port_trace.sv \
	    > $(TRACE_OUT)/$$side.build.log 2>&1 || { tail -30 $(TRACE_OUT)/$$side.build.log; exit 1; }; \
	done
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	{ failed=0; while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
	    for side in head base; do \
	      $(TRACE_OUT)/$$side/obj/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) +trace=$(TRACE_OUT)/$$side/$$name.trace \
	        > $(TRACE_OUT)/$$side/$$name.log 2>&1; \
	    done; \
	    cycles=$$(wc -l < $(TRACE_OUT)/head/$$name.trace); \
	    if ! grep -q '^BENCH PASS' $(TRACE_OUT)/head/$$name.log || ! grep -q '^BENCH PASS' $(TRACE_OUT)/base/$$name.log; then \
	      echo "port-trace: $$name FAILED in the bench"; failed=1; \
	    elif cmp -s $(TRACE_OUT)/head/$$name.trace $(TRACE_OUT)/base/$$name.trace; then \
	      echo "port-trace: $$name equal to $(TRACE_BASE) in $$cycles cycles"; \
	    else \
	      echo "port-trace: $$name DIFFERS from $(TRACE_BASE) from cycle $$(cmp $(TRACE_OUT)/head/$$name.trace $(TRACE_OUT)/base/$$name.trace | awk '{print $$NF}')"; failed=1; \
	    fi; \
	  done; exit $$failed; }

# the unit benches of tb/unit, each built and run on its own; a bench
# passes when it ends with status 0, prints a PASS line and no FAIL line.
# cps_front_tb lists its files in cps_front_tb.f. UNIT_RTL and UNIT_OUT let
# a fault case run a bench on changed RTL in a folder of its own.
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_RTL ?= $(RTL)
UNIT_OUT ?= $(BUILD)/unit

.PHONY: unit-benches
unit-benches:
	rm -rf $(UNIT_OUT) && mkdir -p $(UNIT_OUT)
	failed=0; for bench in $(UNIT_BENCHES); do \
	  if [ -f tb/unit/$$bench.f ]; then \
	    files=$$(sed "s#\$$FLOW_HOME/platforms/asap7#$(PLATFORM_DIR)#" tb/unit/$$bench.f); \
	  else \
	    files="$(UNIT_RTL) $$(ls models/*.sv) $(KIT_CELL_MODELS) tb/unit/$$bench.sv"; \
	  fi; \
	  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module $$bench -j $(THREADS) \
	      -Mdir $(UNIT_OUT)/$$bench $$files > $(UNIT_OUT)/$$bench.build.log 2>&1; then \
	    echo "unit-benches: $$bench does not build ($$(grep -m1 -E '%Error|error:' $(UNIT_OUT)/$$bench.build.log | cut -c1-120))"; \
	    failed=1; continue; \
	  fi; \
	  timeout 600 $(UNIT_OUT)/$$bench/V$$bench > $(UNIT_OUT)/$$bench.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q PASS $(UNIT_OUT)/$$bench.log && ! grep -q '^FAIL\|BENCH FAIL\| FAIL' $(UNIT_OUT)/$$bench.log; then \
	    echo "unit-benches: $$bench passed"; \
	  else \
	    echo "unit-benches: $$bench FAILED (status $$status)"; failed=1; \
	    grep -m3 'FAIL' $(UNIT_OUT)/$$bench.log | cut -c1-160 | sed 's/^/  /'; \
	  fi; \
	done; exit $$failed

# the interface's procedures around STATUS.IDLE and the STT clear, the wait
# of a command held behind a STORE whose fill is still being written, and a
# core reset across a link cache lookup (tb/procedure), each run in its own
# time limit; a run passes when it ends with status 0 and its PASS line.
# PROCEDURE_RTL, PROCEDURE_RUNS, PROCEDURE_ARGS and PROCEDURE_OUT let a
# fault case run the bench on changed RTL or with another procedure.
PROCEDURE_TOP := cps_procedure_tb
PROCEDURE_RUNS ?= idle_wait idle_after_fill reset_mid_store reset_buffered_store reinit_conflict reset_conflict_store link_reset
PROCEDURE_RTL ?= $(RTL)
PROCEDURE_ARGS ?=
PROCEDURE_OUT ?= $(BUILD)/procedure
PROCEDURE_SECONDS ?= 300

.PHONY: procedure-bench procedure-build procedure-runs
procedure-bench:
	$(MAKE) --no-print-directory procedure-build
	$(MAKE) --no-print-directory procedure-runs

# The model is compiled without optimization, which builds in about 20 s
# against about 2 min. It runs idle_after_fill in about 13 s and the other
# six runs in about 50 s, against 5 s optimized.
procedure-build:
	rm -rf $(PROCEDURE_OUT) && mkdir -p $(PROCEDURE_OUT)/logs
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module $(PROCEDURE_TOP) -j $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(PROCEDURE_OUT)/obj $(PROCEDURE_RTL) models/*.sv $(KIT_CELL_MODELS) tb/cps_ref_pkg.sv tb/cps_mem_model.sv \
	  tb/procedure/$(PROCEDURE_TOP).sv > $(PROCEDURE_OUT)/build.log 2>&1 || { tail -30 $(PROCEDURE_OUT)/build.log; exit 1; }

procedure-runs:
	mkdir -p $(PROCEDURE_OUT)/logs
	failed=0; for run in $(PROCEDURE_RUNS); do \
	  log=$(PROCEDURE_OUT)/logs/$$run.log; \
	  timeout $(PROCEDURE_SECONDS) $(PROCEDURE_OUT)/obj/V$(PROCEDURE_TOP) +run=$$run $(PROCEDURE_ARGS) \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  grep "^$$run: " $$log | sed 's/^/  /'; \
	  if [ $$status -eq 0 ] && [ "$$(grep '^PROCEDURE' $$log | tail -1)" = "PROCEDURE PASS $$run" ]; then \
	    echo "procedure-bench: $$run passed"; \
	  else \
	    echo "procedure-bench: $$run FAILED (status $$status)"; failed=1; \
	    grep -m3 -E 'BENCH FAIL|Assertion failed' $$log | cut -c1-200 | sed 's/^/  /'; \
	  fi; \
	done; exit $$failed

# open and access cycles of each SRAM clock gate in the bench's workload
# run, from the unit benches' gate checks bound into the bench
.PHONY: sram-activity
sram-activity:
	rm -rf $(BUILD)/sram_activity && mkdir -p $(BUILD)/sram_activity
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module $(BENCH_TOP) -j $(THREADS) \
	  -Mdir $(BUILD)/sram_activity/obj $(RTL) models/*.sv $(KIT_CELL_MODELS) $(BENCH_FILES) tb/unit/cps_sram_gate_check.svh \
	  > $(BUILD)/sram_activity/build.log 2>&1 || { tail -30 $(BUILD)/sram_activity/build.log; exit 1; }
	$(BUILD)/sram_activity/obj/V$(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD) > $(BUILD)/sram_activity/workload.log 2>&1
	grep -q '^BENCH PASS' $(BUILD)/sram_activity/workload.log
	awk '$$1 == "gate" { printf "%-56s open %5.1f%%  access %5.1f%%  violations %d  mismatches %d\n", \
	  $$2, 100 * $$6 / $$4, 100 * $$8 / $$4, $$16, $$18 }' $(BUILD)/sram_activity/workload.log

model:
	$(MAKE) -C model model

# layout picture for the records
picture:
	PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" DEF=$(PICTURE_DEF) PICTURE=$(PICTURE) \
	  $(PYTHON_EXE) scripts/layout_picture.py

PICTURE_DEF ?= $(BUILD)/detail_place/cps.def
PICTURE ?= runs/placed.png

# the 2:1 outline's pin table, written from a first-pass floorplan that
# places the pins channel by channel
PIN_PLAN_BUILD = build/pin_plan

.PHONY: pin-table-2to1
pin-table-2to1:
	$(MAKE) floorplan OUTLINE=2to1 RELEASE_OUTLINE= BUILD=$(PIN_PLAN_BUILD)
	python3 scripts/check_outline.py --table $(PIN_PLAN_BUILD)/floorplan/cps.def \
	  'the first pass of release 3.0, make pin-table-2to1' flow/release_3_0_outline.txt

# floorplan figures of a placed database: wire length, fill by region,
# worst setup by class and the ready select trees
FIGURES_STAGE ?= $(BUILD)/spares
FIGURES_OUT ?= $(BUILD)/reports/place_figures.txt

.PHONY: place-figures
place-figures:
	mkdir -p $(dir $(FIGURES_OUT))
	STAGE_IN=$(FIGURES_STAGE) SDC=$(SDC_FUNC) $(call run_layout,scripts/place_figures.tcl) > $(FIGURES_OUT).log 2>&1 || \
	  { tail -5 $(FIGURES_OUT).log; exit 1; }
	grep '^figures' $(FIGURES_OUT).log | tee $(FIGURES_OUT)

# continuous integration: the function group, the procedure bench and its
# fault cases once, then the flow through placement with its checks and
# fault cases for both outlines side by side
.PHONY: ci ci-function ci-layout ci-outlines picture
CI_THREADS ?= 7

ci: ci-function procedure-bench check-faults-procedure ci-outlines

ci-layout: ci-flow check-placed-case check-faults

ci-outlines:
	$(MAKE) -j2 ci-outline-4to1 ci-outline-2to1

ci-outline-%:
	mkdir -p build
	$(MAKE) ci-layout OUTLINE=$* THREADS=$(CI_THREADS) > build/ci-$*.log 2>&1 || \
	  { tail -40 build/ci-$*.log; echo "ci: the $* outline failed"; exit 1; }
	grep -h -E 'passed|refused|PASS|EQUIVALENT' build/ci-$*.log | sed 's/^/$*: /'

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

include scripts/rebuild.mk

# endpoints under a slack limit, by path class, of a database timed with
# the grade's constraints in both modes at the slow and fast corners;
# TIMING_DB defaults to release 1.1's routed database as signoff-1.1
# rebuilds it
TIMING_DB ?= build/release-1.1/build/eco/final
TIMING_OUT ?= $(BUILD)/timing_paths
TIMING_LIMIT_PS ?= 0

.PHONY: timing-paths
timing-paths:
	rm -rf $(TIMING_OUT) && mkdir -p $(TIMING_OUT)
	for run in "func ss setup" "func ff hold" "shift ss setup" "shift ff hold"; do \
	  set -- $$run; \
	  MODE=$$1 CORNER=$$2 CHECK=$$3 SDC=constraints/cps_$$1.sdc STAGE_IN=$(TIMING_DB) STAGE_DIR=$(TIMING_OUT) \
	    SLACK_LIMIT_PS=$(TIMING_LIMIT_PS) PARASITICS=extract THREADS=$(THREADS) \
	    $(call run_layout,scripts/time_paths.tcl) > $(TIMING_OUT)/$$1_$$2_$$3.log 2>&1 || \
	    { tail -5 $(TIMING_OUT)/$$1_$$2_$$3.log; exit 1; }; \
	  grep '^time_paths' $(TIMING_OUT)/$$1_$$2_$$3.log; \
	done
	python3 scripts/path_classes.py $(TIMING_OUT)/endpoints_func_ss_setup.txt $(TIMING_OUT)/ready_func_ss_setup.txt
