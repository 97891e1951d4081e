# the project's own checks beside sign-off; the Makefile includes this file
# after flow/config.mk and tools/tools.mk

include tools/checks.mk

CHECKS_OUT ?= $(BUILD)/checks
CHECK_THREADS ?= 4
FAULTS_OUT = $(CHECKS_OUT)/faults
OPENROAD = openroad -no_splash -exit
SUBMAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory

# inputs; the placed layout until the routed one exists
SCAN_DEF ?= $(BUILD)/detail_place/cps.def
SCAN_NETLIST ?=
SCAN_CHAIN_FILE ?= $(BUILD)/scan_stitch/scan_chains.txt
RESET_RTL ?= $(RTL)
RESET_NETLIST ?=
RESET_SEEDS ?= 1 2 3
LAYOUT_DEF ?= $(BUILD)/detail_place/cps.def
SYNTH_NETLIST ?= $(BUILD)/synth/cps.v
SLEW_SDC ?= constraints/cps_func.sdc constraints/cps_shift.sdc
SLEW_CORNERS ?= slow fast typical
SPEF ?=
RULES_DEF ?= $(BUILD)/final/cps.def
RULE_PARTS ?= clock padding tracks
BENCH_LOG ?=

# The release outline must still give the floorplan's target on the frozen
# netlist's area, within the rounding of whole rows and sites.
export UTILIZATION_TOLERANCE = 0.5
# The outline followed from the release 1.x freeze's cells and SRAMs before
# scan. A later netlist fills the fixed outline further, and its fill is
# recorded and bounded by the density of global placement.
export FREEZE_NETLIST_AREA = 22780.9

# Trunks and branches are the nets of the tree that drive its buffers and
# gates. Their wires below M6 count unless they lie within reach of one of
# the net's pins, where the vias come down to the cells.
export RULE_CLOCK_PORT = clk
export RULE_CLOCK_TREE_CELLS = BUF* INV* HB* CKINV* ICG*
export RULE_CLOCK_LAYERS = M6 M7
export RULE_CLOCK_ACCESS_UM = 1.0
export RULE_PAD_IGNORE = CORE_SPACER

# full_page_cycles is bounded by the specification's figure; the other three
# are held by sign-off's goals and need only be printed
BENCH_FIGURES ?= store_page_cycles load_page_cycles hit_cycles full_page_cycles:136

# A port's net reaches from its pin to the first cells behind it. 25 um of
# route is about 6 fF (route-7's longest port nets held 14.8 fF over 60 um),
# and the views' input checks agreed with the block within 0.47 ps up to
# 4.3 fF. scan_en and scan_mode are judged too, since the clock tree stage
# puts a buffer beside each of their pins.
PORT_NET_DEF ?= $(BUILD)/final/cps.def
export PORT_NET_LIMIT_UM = 25
PORT_NET_EXEMPT =

.PHONY: checks check-scan check-reset check-layout check-rules check-rules-placed check-bench-figures \
  check-power-sources check-port-nets check-spares check-faults check-faults-out-buffer check-faults-views

checks: check-scan check-reset check-layout check-rules check-bench-figures check-power-sources check-port-nets check-outline \
  check-spares check-gate-enables procedure-bench

# every signal port's net short, on the routed layout
check-port-nets:
	mkdir -p $(CHECKS_OUT)/ports
	python3 scripts/port_nets.py $(PORT_NET_DEF) $(PORT_NET_LIMIT_UM) $(PORT_NET_EXEMPT) \
	  > $(CHECKS_OUT)/ports/port_nets.txt 2>&1; status=$$?; \
	cat $(CHECKS_OUT)/ports/port_nets.txt; \
	if [ $$status -ne 0 ] || ! grep -q '^PORT NETS PASS' $(CHECKS_OUT)/ports/port_nets.txt; then \
	  echo "check-port-nets: FAIL"; exit 1; fi

# cell models in three thresholds
# The kit ships RVT models only, so the LVT and SLVT names are made by
# renaming. Flip-flop and latch outputs get 10 ps, so that a register behind
# more buffers of the zero-delay clock tree does not take its neighbour's
# new value.
$(CHECKS_OUT)/cells/cells.f: scripts/checks.mk
	rm -rf $(@D) && mkdir -p $(@D)
	for vt in R L SL; do \
	  for kind in AO INVBUF OA SEQ SIMPLE; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      -e 's/^\tbuf (\(QN\?\), \(int_fwire_IQN\?\));/\tbuf #0.01 (\1, \2);/' \
	      $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$${kind}_RVT_TT_*.v > $(@D)/$${kind}_$$vt.v || exit 1; \
	  done; \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(PLATFORM_DIR)/verilog/stdcell/empty.v > $(@D)/physical_$$vt.v || exit 1; \
	done
	test $$(grep -c 'buf #0.01' $(@D)/SEQ_R.v) -gt 20
	ls $(@D)/*.v > $@

# scan shift through every chain of the netlist, or of one written from
# SCAN_DEF
check-scan: $(CHECKS_OUT)/cells/cells.f
	rm -rf $(CHECKS_OUT)/scan && mkdir -p $(CHECKS_OUT)/scan
	if [ -n "$(SCAN_NETLIST)" ]; then \
	  cp $(SCAN_NETLIST) $(CHECKS_OUT)/scan/cps.v; \
	else \
	  DEF=$(SCAN_DEF) NETLIST_OUT=$(CHECKS_OUT)/scan/cps.v $(OPENROAD) scripts/write_netlist.tcl \
	    > $(CHECKS_OUT)/scan/netlist.log 2>&1 || { tail -20 $(CHECKS_OUT)/scan/netlist.log; exit 1; }; \
	fi
	awk '$$1 == "chain" { print "+length" $$2 "=" $$3; count++ } END { exit count != $(SCAN_CHAINS) }' \
	  $(SCAN_CHAIN_FILE) > $(CHECKS_OUT)/scan/lengths.f || \
	  { echo "check-scan: $(SCAN_CHAIN_FILE) does not list $(SCAN_CHAINS) chains"; exit 1; }
	{ cat $<; ls models/*.sv; echo $(CHECKS_OUT)/scan/cps.v; echo scripts/scan_shift_tb.sv; } > $(CHECKS_OUT)/scan/files.f
	status=0; \
	$(call run_check_sim,$(CHECKS_OUT)/scan/files.f,scan_shift_tb,1,$(call check_sim_plusargs,$(CHECKS_OUT)/scan/lengths.f)) \
	  > $(CHECKS_OUT)/scan/sim.log 2>&1 || status=$$?; \
	grep -E '^(scan_shift|SCAN SHIFT)' $(CHECKS_OUT)/scan/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(CHECKS_OUT)/scan/sim.log; then \
	  tail -5 $(CHECKS_OUT)/scan/sim.log; echo "check-scan: FAIL (simulator status $$status)"; exit 1; \
	fi

# known control outputs and the register clock's phase after the resets of
# power-up: the RTL from X, and a netlist, when given, from X and from random
# starts
check-reset: $(CHECKS_OUT)/cells/cells.f
	rm -rf $(CHECKS_OUT)/reset && mkdir -p $(CHECKS_OUT)/reset
	{ cat $<; ls models/*.sv; echo $(RESET_RTL) | tr ' ' '\n'; echo scripts/reset_known_tb.sv; } > $(CHECKS_OUT)/reset/rtl.f
	if [ -n "$(RESET_NETLIST)" ]; then \
	  { cat $<; ls models/*.sv; echo $(RESET_NETLIST); echo scripts/reset_known_tb.sv; } > $(CHECKS_OUT)/reset/netlist.f; \
	fi
	failed=0; \
	run() { \
	  name=$$1; shift; status=0; \
	  "$$@" > $(CHECKS_OUT)/reset/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^RESET KNOWN PASS' $(CHECKS_OUT)/reset/$$name.log; then \
	    echo "check-reset: $$name passed"; \
	  else \
	    echo "check-reset: $$name FAILED (simulator status $$status)"; \
	    grep -E '^reset_known|$(CHECK_SIM_ERROR)' $(CHECKS_OUT)/reset/$$name.log | head -30; \
	    failed=1; \
	  fi; \
	}; \
	run rtl_x $(call run_check_sim,$(CHECKS_OUT)/reset/rtl.f,reset_known_tb,1); \
	if [ -n "$(RESET_NETLIST)" ]; then \
	  run netlist_x $(call run_check_sim,$(CHECKS_OUT)/reset/netlist.f,reset_known_tb,1); \
	  for seed in $(RESET_SEEDS); do \
	    run netlist_random_$$seed $(call run_check_sim,$(CHECKS_OUT)/reset/netlist.f,reset_known_tb,$$seed,$(call check_sim_random_start,$$seed)); \
	  done; \
	fi; \
	exit $$failed

# utilization and threshold mix, then the slew at every clock pin in each
# mode and corner
check-layout:
	rm -rf $(CHECKS_OUT)/layout && mkdir -p $(CHECKS_OUT)/layout
	failed=0; \
	DEF=$(LAYOUT_DEF) NETLIST=$(SYNTH_NETLIST) $(OPENROAD) scripts/layout_figures.tcl \
	  > $(CHECKS_OUT)/layout/figures.log 2>&1 || failed=1; \
	grep -E '^(figures|FIGURES)' $(CHECKS_OUT)/layout/figures.log || { tail -5 $(CHECKS_OUT)/layout/figures.log; failed=1; }; \
	for sdc in $(SLEW_SDC); do for corner in $(SLEW_CORNERS); do echo "$$sdc $$corner"; done; done | \
	  xargs -P $(CHECK_THREADS) -L 1 sh -c 'name=$$(basename $$0 .sdc)-$$1; \
	    DEF=$(LAYOUT_DEF) SDC=$$0 CORNER=$$1 SPEF=$(SPEF) OUT_DIR=$(CHECKS_OUT)/layout \
	    $(OPENROAD) scripts/clock_slew.tcl > $(CHECKS_OUT)/layout/$$name.log 2>&1' || failed=1; \
	for sdc in $(SLEW_SDC); do for corner in $(SLEW_CORNERS); do \
	  log=$(CHECKS_OUT)/layout/$$(basename $$sdc .sdc)-$$corner.log; \
	  grep -E '^(clock_slew|CLOCK SLEW)' $$log || { tail -5 $$log; failed=1; }; \
	  grep -q '^CLOCK SLEW PASS' $$log || failed=1; \
	done; done; \
	exit $$failed

# manufacturing rules on the routed layout; on a placed one only the
# padding and the blocked tracks apply
check-rules:
	rm -rf $(CHECKS_OUT)/rules && mkdir -p $(CHECKS_OUT)/rules
	status=0; \
	DEF=$(RULES_DEF) RULE_PARTS="$(RULE_PARTS)" $(OPENROAD) scripts/check_rules.tcl \
	  > $(CHECKS_OUT)/rules/rules.log 2>&1 || status=$$?; \
	grep -E '^(rules|RULES)' $(CHECKS_OUT)/rules/rules.log; \
	if [ $$status -ne 0 ] || ! grep -q '^RULES PASS' $(CHECKS_OUT)/rules/rules.log; then \
	  tail -3 $(CHECKS_OUT)/rules/rules.log; echo "check-rules: FAIL"; exit 1; \
	fi

check-rules-placed:
	$(SUBMAKE) check-rules RULES_DEF=$(BUILD)/detail_place/cps.def RULE_PARTS="padding tracks"

# throughput and latency from the bench's workload run
check-bench-figures:
	mkdir -p $(CHECKS_OUT)/bench
	if [ -n "$(BENCH_LOG)" ]; then \
	  cp "$(BENCH_LOG)" $(CHECKS_OUT)/bench/workload.log; \
	else \
	  $(SUBMAKE) bench > $(CHECKS_OUT)/bench/bench.log 2>&1 || \
	    echo "check-bench-figures: the bench ended with status $$?"; \
	  cp "$(BUILD)/bench/logs/test=workload.log" $(CHECKS_OUT)/bench/workload.log; \
	fi
	tclsh scripts/bench_figures.tcl $(CHECKS_OUT)/bench/workload.log $(BENCH_FIGURES)

# the sign-off configuration's feed points against the straps of the layout
POWER_DEF ?= $(BUILD)/detail_place/cps.def

check-power-sources:
	mkdir -p $(CHECKS_OUT)/power
	python3 scripts/power_sources.py $(POWER_DEF) > $(CHECKS_OUT)/power/sources.txt
	grep '^sources\.' $(SIGNOFF_CONFIG) > $(CHECKS_OUT)/power/configured.txt || true
	@if cmp -s $(CHECKS_OUT)/power/sources.txt $(CHECKS_OUT)/power/configured.txt; then \
	  echo "power sources: $$(grep -o '"M9"' $(CHECKS_OUT)/power/sources.txt | wc -l) feed points agree with the straps of $(POWER_DEF)"; \
	else \
	  echo "power sources FAIL: $(SIGNOFF_CONFIG) differs from scripts/power_sources.py on $(POWER_DEF)"; exit 1; \
	fi

# read-back of the hand-off views: their checksums, the hand-off
# constraints in another timer, the abstract against the DEF, the reserved
# M7 tracks, an arc or check at every port of each timing view, the
# hand-off constraints against their source, and the SS view against the
# block
.PHONY: check-views
VIEWS ?= $(BUILD)/views
VIEWS_OUT = $(CHECKS_OUT)/views
export VIEWS_CLOCK = clk
export VIEWS_TIED := $(shell python3 -c 'import tomllib; d = tomllib.load(open("signoff/cps_1ghz.toml", "rb")); \
  print(" ".join(n for a in d["allow"] if a["what"] == "constant_output" for n in a["names"]))')
# The clock and input points of the comparison lie on every table of the
# view, so only rounding (0.01 ps) is left there. At the outputs the view's
# own pin capacitance moves the load along a stretch that is straight to
# 0.06 ps, and the view's late clock-to-output arcs read up to 1.3 ps above
# the block's own paths. 2 ps covers the sum and stays an order below a
# view from another corner, mode or derate.
export VIEWS_TOLERANCE_PS = 2

views_ports = SIDE=$(1) CONTEXT=$(2) SDC=$(3) LIBERTY=$(4) OUT=$(VIEWS_OUT)/$(5).txt OUT_DIR=$(VIEWS_OUT) \
  VIEWS=$(VIEWS) CORNER=ss THREADS=$(CHECK_THREADS) $(call run_layout,scripts/views_ports.tcl) > $(VIEWS_OUT)/$(5).log 2>&1 || \
  { tail -10 $(VIEWS_OUT)/$(5).log; failed=1; }

check-views:
	rm -rf $(VIEWS_OUT) && mkdir -p $(VIEWS_OUT)
	failed=0; \
	if (cd $(VIEWS) && tail -n +2 manifest.txt | sha256sum --check --quiet) > $(VIEWS_OUT)/manifest.log 2>&1; then \
	  echo "check_views: manifest   pass  every checksum of $(VIEWS)/manifest.txt"; \
	else \
	  echo "check_views: manifest   FAIL  $$(head -3 $(VIEWS_OUT)/manifest.log | tr '\n' ' ')"; failed=1; \
	fi; \
	for name in cps_func_ss cps_scan_shift_ss; do \
	  VIEWS=$(VIEWS) SDC=$(VIEWS)/$$name.sdc CORNER=ss $(OPENROAD) scripts/views_sdc_read.tcl > $(VIEWS_OUT)/$$name.log 2>&1; \
	  if [ $$? -eq 0 ] && ! sed -n '/^views_sdc: reading/,$$p' $(VIEWS_OUT)/$$name.log | grep -q -E '\[(WARNING|ERROR)'; then \
	    echo "check_views: sdc        pass  $$name.sdc reads in openroad against cps.v"; \
	  else \
	    echo "check_views: sdc        FAIL  $$name.sdc: $$(sed -n '/^views_sdc: reading/,$$p' $(VIEWS_OUT)/$$name.log | grep -m 2 -E 'WARNING|ERROR' | tr '\n' ' ')"; \
	    failed=1; \
	  fi; \
	done; \
	$(call views_ports,block,handoff,$(VIEWS)/cps_func_ss.sdc,,handoff_func); \
	$(call views_ports,block,handoff,$(VIEWS)/cps_scan_shift_ss.sdc,,handoff_shift); \
	$(call views_ports,block,table,$(VIEWS)/cps_func_ss.sdc,,block); \
	$(call views_ports,view,table,$(VIEWS)/cps_func_ss.sdc,$(VIEWS)/cps_ss.lib,view); \
	VIEWS=$(VIEWS) OUT_DIR=$(VIEWS_OUT) $(call run_layout,scripts/check_views.tcl) > $(VIEWS_OUT)/check.log 2>&1 || failed=1; \
	grep -E '^(check_views|CHECK VIEWS)' $(VIEWS_OUT)/check.log || { tail -10 $(VIEWS_OUT)/check.log; failed=1; }; \
	grep -q '^CHECK VIEWS PASS' $(VIEWS_OUT)/check.log || failed=1; \
	exit $$failed

# the outline's die, ratio, rows, pins and macro row against its table
.PHONY: check-outline
OUTLINE_DEF ?= $(BUILD)/final/cps.def
OUTLINE_REFERENCE = $(RELEASE_OUTLINE)

check-outline:
	mkdir -p $(CHECKS_OUT)/outline
	python3 scripts/check_outline.py --ratio $(OUTLINE_RATIO) $(OUTLINE_DEF) $(OUTLINE_REFERENCE) \
	  > $(CHECKS_OUT)/outline/outline.txt 2>&1; status=$$?; \
	cat $(CHECKS_OUT)/outline/outline.txt; \
	if [ $$status -ne 0 ] || ! grep -q '^OUTLINE PASS' $(CHECKS_OUT)/outline/outline.txt; then \
	  echo "check-outline: FAIL"; exit 1; fi

# spare groups within reach of every point of the rows, each of the set mix,
# tied, off the scan chains and clocked from the tree
SPARE_DEF ?= $(BUILD)/spares/cps.def
SPARE_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

check-spares:
	mkdir -p $(CHECKS_OUT)/spares
	python3 scripts/spare_reach.py $(SPARE_DEF) $(SPARE_LEFS) > $(CHECKS_OUT)/spares/spares.txt 2>&1; status=$$?; \
	cat $(CHECKS_OUT)/spares/spares.txt; \
	if [ $$status -ne 0 ] || ! grep -q '^SPARES PASS' $(CHECKS_OUT)/spares/spares.txt; then \
	  echo "check-spares: FAIL"; exit 1; fi

# every check must refuse its bad input, for the reason planted in it
# $(1) name, $(2) make words, $(3) line the failure must print
expect_failure = \
  if $(SUBMAKE) $(2) > $(FAULTS_OUT)/$(1).log 2>&1; then \
    echo "check-faults: $(1) passed a bad input"; exit 1; \
  elif ! grep -q -E '$(3)' $(FAULTS_OUT)/$(1).log; then \
    tail -20 $(FAULTS_OUT)/$(1).log; echo "check-faults: $(1) failed, but not on '$(3)'"; exit 1; \
  else \
    echo "check-faults: $(1) refused its bad input"; \
  fi

expect_failure_in = \
  if $(SUBMAKE) $(3) > $(1)/$(2).log 2>&1; then \
    echo "check-faults: $(2) passed a bad input"; exit 1; \
  elif ! grep -q -E '$(4)' $(1)/$(2).log; then \
    tail -20 $(1)/$(2).log; echo "check-faults: $(2) failed, but not on '$(4)'"; exit 1; \
  else \
    echo "check-faults: $(2) refused its bad input"; \
  fi

# a case that no longer changes its input has lost its fault
apply_case = sed -f $(1) $(2) > $(3) && ! cmp -s $(2) $(3) || { echo "check-faults: $(1) changes nothing"; exit 1; }

FAULT_RTL = $(patsubst rtl/%,$(FAULTS_OUT)/rtl/%,$(RTL))

# the outline's own cases: a pin moved onto its neighbour's place, and a
# spare group taken out
ifeq ($(OUTLINE),4to1)
PIN_FAULT_CASE = tests/cases/pin_moved.sed
PIN_FAULT_SAYS = pin places +FAIL +1 pin moved: m_axi_wready at M5 .95\.676
SPARE_FAULT_CASE = tests/cases/spare_group_removed.sed
else
PIN_FAULT_CASE = tests/cases/pin_moved_2to1.sed
PIN_FAULT_SAYS = pin places +FAIL +1 pin moved: m_axi_wready at M5 .79\.452
SPARE_FAULT_CASE = tests/cases/spare_group_removed_2to1.sed
endif

check-faults: check-faults-out-buffer $(BUILD)/spares/cps.odb
	rm -rf $(FAULTS_OUT) && mkdir -p $(FAULTS_OUT)/rtl
	DEF=$(SCAN_DEF) NETLIST_OUT=$(FAULTS_OUT)/scan_good.v $(OPENROAD) scripts/write_netlist.tcl \
	  > $(FAULTS_OUT)/netlist.log 2>&1 || { tail -20 $(FAULTS_OUT)/netlist.log; exit 1; }
	$(call apply_case,tests/cases/scan_chain_cut.sed,$(FAULTS_OUT)/scan_good.v,$(FAULTS_OUT)/scan_chain_cut.v)
	$(call expect_failure,scan,check-scan CHECKS_OUT=$(FAULTS_OUT)/scan SCAN_NETLIST=$(FAULTS_OUT)/scan_chain_cut.v,chain 3 .* [1-9][0-9]* wrong)
	cp $(RTL) $(FAULTS_OUT)/rtl/
	$(call apply_case,tests/cases/reg_phase_unknown.sed,rtl/cps_clock_reset.sv,$(FAULTS_OUT)/rtl/cps_clock_reset.sv)
	$(call expect_failure,reset,check-reset CHECKS_OUT=$(FAULTS_OUT)/reset RESET_RTL="$(FAULT_RTL)" RESET_NETLIST=,reg_clk_phase unknown)
	$(call expect_failure,figures,check-layout CHECKS_OUT=$(FAULTS_OUT)/layout LAYOUT_DEF=tests/cases/slvt_heavy.def \
	  SYNTH_NETLIST=tests/cases/slvt_heavy.v SLEW_SDC=tests/cases/clock_slew_limit.sdc SLEW_CORNERS=typical,SLVT .* missed)
	grep -q 'over 60 ps' $(FAULTS_OUT)/layout/layout/clock_slew_limit-typical.log || \
	  { echo "check-faults: clock_slew passed a slew over its limit"; exit 1; }
	sed -e '/^set_max_transition/d' tests/cases/clock_slew_limit.sdc > $(FAULTS_OUT)/clock_slew_no_limit.sdc
	$(call expect_failure,clock_slew_no_limit,check-layout CHECKS_OUT=$(FAULTS_OUT)/no_limit LAYOUT_DEF=tests/cases/slvt_heavy.def \
	  SYNTH_NETLIST=tests/cases/slvt_heavy.v SLEW_SDC=$(FAULTS_OUT)/clock_slew_no_limit.sdc SLEW_CORNERS=typical,sets no set_max_transition -clock_path)
	$(call expect_failure,rules,check-rules CHECKS_OUT=$(FAULTS_OUT)/rules RULES_DEF=tests/cases/rules_violations.def \
	  RULE_PARTS="clock padding tracks",RULES FAIL)
	for count in clock_layers clock_spacing padding tracks_signal; do \
	  grep -q -E "^rules: $$count +[1-9]" $(FAULTS_OUT)/rules/rules/rules.log || \
	    { echo "check-faults: check_rules missed its $$count fault"; exit 1; }; \
	done
	$(call expect_failure,bench_figures,check-bench-figures CHECKS_OUT=$(FAULTS_OUT)/bench \
	  BENCH_LOG=tests/cases/bench_missing_figure.log,full_page_cycles missing)
	$(call apply_case,tests/cases/power_strap_moved.sed,$(SCAN_DEF),$(FAULTS_OUT)/power_strap_moved.def)
	$(call expect_failure,power_sources,check-power-sources CHECKS_OUT=$(FAULTS_OUT)/power \
	  POWER_DEF=$(FAULTS_OUT)/power_strap_moved.def,power sources FAIL)
	$(call expect_failure,port_nets,check-port-nets CHECKS_OUT=$(FAULTS_OUT)/ports \
	  PORT_NET_DEF=tests/cases/port_net_long.def PORT_NET_EXEMPT=,far_in 61.6 um over the limit)
	$(call expect_failure,port_nets_clock,check-port-nets CHECKS_OUT=$(FAULTS_OUT)/ports_clock \
	  PORT_NET_DEF=tests/cases/port_net_clock.def PORT_NET_EXEMPT=,not a lone root buffer)
	$(call apply_case,$(PIN_FAULT_CASE),$(SCAN_DEF),$(FAULTS_OUT)/pin_moved.def)
	$(call expect_failure,outline,check-outline CHECKS_OUT=$(FAULTS_OUT)/outline \
	  OUTLINE_DEF=$(FAULTS_OUT)/pin_moved.def,$(PIN_FAULT_SAYS))
	$(call apply_case,tests/cases/die_stretched.sed,$(SCAN_DEF),$(FAULTS_OUT)/die_stretched.def)
	$(call expect_failure,outline_ratio,check-outline CHECKS_OUT=$(FAULTS_OUT)/outline_ratio \
	  OUTLINE_DEF=$(FAULTS_OUT)/die_stretched.def,ratio +FAIL +die ratio)
	$(call apply_case,$(SPARE_FAULT_CASE),$(SPARE_DEF),$(FAULTS_OUT)/spare_group_removed.def)
	$(call expect_failure,spares,check-spares CHECKS_OUT=$(FAULTS_OUT)/spares \
	  SPARE_DEF=$(FAULTS_OUT)/spare_group_removed.def,reach +FAIL .* over the limit of $(SPARE_REACH_UM) um)
	$(SUBMAKE) check-faults-gates
	$(SUBMAKE) check-faults-gate-enables
	@echo "check-faults: every check refused its bad input"

# the out buffer's bench must refuse a clock gate whose enable misses a
# cycle in which the output register loads, and the load engine's bench a
# LOAD reported before every beat of its sector reads has arrived; they
# need no layout, so CI's check-faults runs them first
BUFFER_FAULTS_OUT = $(CHECKS_OUT)/faults_out_buffer

check-faults-out-buffer:
	rm -rf $(BUFFER_FAULTS_OUT) && mkdir -p $(BUFFER_FAULTS_OUT)/rtl $(BUFFER_FAULTS_OUT)/load/rtl
	cp $(RTL) $(BUFFER_FAULTS_OUT)/rtl/
	$(call apply_case,tests/cases/out_buffer_gate_late.sed,rtl/cps_out_buffer.sv,$(BUFFER_FAULTS_OUT)/rtl/cps_out_buffer.sv)
	$(call expect_failure_in,$(BUFFER_FAULTS_OUT),out_buffer_gate,unit-benches UNIT_BENCHES=cps_out_buffer_tb \
	  UNIT_RTL="$(patsubst rtl/%,$(BUFFER_FAULTS_OUT)/rtl/%,$(RTL))" UNIT_OUT=$(BUFFER_FAULTS_OUT)/unit,gate closed in a cycle that loads a word)
	cp $(RTL) $(BUFFER_FAULTS_OUT)/load/rtl/
	$(call apply_case,tests/cases/load_report_early.sed,rtl/cps_load_engine.sv,$(BUFFER_FAULTS_OUT)/load/rtl/cps_load_engine.sv)
	$(call expect_failure_in,$(BUFFER_FAULTS_OUT),load_report_early,unit-benches UNIT_BENCHES=cps_load_engine_tb \
	  UNIT_RTL="$(patsubst rtl/%,$(BUFFER_FAULTS_OUT)/load/rtl/%,$(RTL))" UNIT_OUT=$(BUFFER_FAULTS_OUT)/load/unit,FAIL padding_error .[0-9]+ errors.)
	grep -q 'done with [0-9]* of its sector reads still returning' $(BUFFER_FAULTS_OUT)/load/unit/cps_load_engine_tb.log || \
	  { echo "check-faults: load_report_early failed, but not on an early report"; exit 1; }

# The procedure bench must fail where software clears the STT at once after
# a register reset, or waits for STATUS.IDLE alone while a STORE is held for
# an earlier one on its page, and its link_reset run must fail with the
# link cache's result_valid left out of the core reset. Its idle_after_fill
# run must fail on buffered_command_busy where the assertion allows a held
# command no cycle of waiting for the translation cache. It needs no
# layout, so CI's check-faults runs it first.
PROCEDURE_FAULTS_OUT = $(CHECKS_OUT)/faults_procedure
PROCEDURE_STT_LATE = STT write at [0-9a-f]+ lands at edge [0-9]+, after the STT clear began

.PHONY: check-faults-procedure
check-faults-procedure:
	rm -rf $(PROCEDURE_FAULTS_OUT) && mkdir -p $(PROCEDURE_FAULTS_OUT)/rtl
	$(SUBMAKE) procedure-build PROCEDURE_OUT=$(PROCEDURE_FAULTS_OUT)/good > $(PROCEDURE_FAULTS_OUT)/good.log 2>&1 || \
	  { tail -20 $(PROCEDURE_FAULTS_OUT)/good.log; exit 1; }
	for case in "reset_mid_store +clear_at_once" "reset_buffered_store +clear_at_once" \
	  "reinit_conflict +wait_on_idle" "reset_conflict_store +wait_on_idle"; do \
	  set -- $$case; \
	  $(call expect_failure_in,$(PROCEDURE_FAULTS_OUT),$$1_$${2#+},procedure-runs PROCEDURE_OUT=$(PROCEDURE_FAULTS_OUT)/good \
	    PROCEDURE_RUNS=$$1 PROCEDURE_ARGS=$$2,$(PROCEDURE_STT_LATE)); \
	done
	cp $(RTL) $(PROCEDURE_FAULTS_OUT)/rtl/
	$(call apply_case,tests/cases/link_result_reset_held.sed,rtl/cps_link_cache.sv,$(PROCEDURE_FAULTS_OUT)/rtl/cps_link_cache.sv)
	$(SUBMAKE) procedure-build PROCEDURE_OUT=$(PROCEDURE_FAULTS_OUT)/mutant \
	  PROCEDURE_RTL="$(patsubst rtl/%,$(PROCEDURE_FAULTS_OUT)/rtl/%,$(RTL))" > $(PROCEDURE_FAULTS_OUT)/mutant.log 2>&1 || \
	  { tail -20 $(PROCEDURE_FAULTS_OUT)/mutant.log; exit 1; }
	$(call expect_failure_in,$(PROCEDURE_FAULTS_OUT),link_result_reset_held,procedure-runs \
	  PROCEDURE_OUT=$(PROCEDURE_FAULTS_OUT)/mutant PROCEDURE_RUNS=link_reset,the link cache gives a result in a cycle of a core reset)
	mkdir -p $(PROCEDURE_FAULTS_OUT)/rtl_idle && cp $(RTL) $(PROCEDURE_FAULTS_OUT)/rtl_idle/
	$(call apply_case,tests/cases/idle_bound_one_cycle.sed,rtl/cps_cmd.sv,$(PROCEDURE_FAULTS_OUT)/rtl_idle/cps_cmd.sv)
	$(SUBMAKE) procedure-build PROCEDURE_OUT=$(PROCEDURE_FAULTS_OUT)/mutant_idle \
	  PROCEDURE_RTL="$(patsubst rtl/%,$(PROCEDURE_FAULTS_OUT)/rtl_idle/%,$(RTL))" > $(PROCEDURE_FAULTS_OUT)/mutant_idle.log 2>&1 || \
	  { tail -20 $(PROCEDURE_FAULTS_OUT)/mutant_idle.log; exit 1; }
	$(call expect_failure_in,$(PROCEDURE_FAULTS_OUT),idle_bound_one_cycle,procedure-runs \
	  PROCEDURE_OUT=$(PROCEDURE_FAULTS_OUT)/mutant_idle PROCEDURE_RUNS=idle_after_fill,Assertion failed in [a-z_.]*buffered_command_busy)
	@echo "check-faults-procedure: every fault case failed the procedure bench"

# an SRAM clock gate that closes a cycle early must fail its unit's gate
# bench on the wrapper's assertion; it needs no layout, so it also runs alone
GATE_FAULTS_OUT = $(CHECKS_OUT)/faults_gates
GATE_FAULT_UNITS = stage_fifo free_stack tec link_cache

.PHONY: check-faults-gates
check-faults-gates:
	rm -rf $(GATE_FAULTS_OUT) && mkdir -p $(GATE_FAULTS_OUT)
	for unit in $(GATE_FAULT_UNITS); do \
	  mkdir -p $(GATE_FAULTS_OUT)/$$unit/rtl && cp $(RTL) $(GATE_FAULTS_OUT)/$$unit/rtl/ || exit 1; \
	  $(call apply_case,tests/cases/gate_early_$$unit.sed,rtl/cps_$$unit.sv,$(GATE_FAULTS_OUT)/$$unit/rtl/cps_$$unit.sv); \
	  $(call expect_failure_in,$(GATE_FAULTS_OUT),gate_early_$$unit,unit-benches BUILD=$(GATE_FAULTS_OUT)/$$unit/build \
	    UNIT_BENCHES=cps_$${unit}_gate_tb RTL="$(patsubst rtl/%,$(GATE_FAULTS_OUT)/$$unit/rtl/%,$(RTL))",unit-benches: cps_[a-z_]+_gate_tb FAILED); \
	  grep -q 'Assertion failed in .*access_clock_open' $(GATE_FAULTS_OUT)/$$unit/build/unit/cps_$${unit}_gate_tb.log || \
	    { echo "check-faults: gate_early_$$unit failed, but not on the wrapper's assertion"; exit 1; }; \
	done
	@echo "check-faults-gates: every gate closed a cycle early failed its bench"

# the read-back check must refuse a view written with double OCV; it needs
# the views of a final database, so make signoff runs it after make views
VIEW_FAULTS_OUT = $(CHECKS_OUT)/faults_views

check-faults-views:
	rm -rf $(VIEW_FAULTS_OUT) && mkdir -p $(VIEW_FAULTS_OUT)
	mkdir -p $(VIEW_FAULTS_OUT)/views/logs $(VIEW_FAULTS_OUT)/views_double_ocv/logs
	for file in $(VIEWS)/cps* $(VIEWS)/manifest.txt $(VIEWS)/logs/ports_* $(VIEWS)/logs/references_*; do \
	  ln -s $$(realpath $$file) $(VIEW_FAULTS_OUT)/views/$${file#$(VIEWS)/}; \
	done
	CORNER=ss MODE=func THREADS=$(CHECK_THREADS) STAGE_IN=$(VIEWS) STAGE_DIR=$(VIEW_FAULTS_OUT)/views_double_ocv \
	  SDC=tests/cases/views_double_ocv.sdc \
	  $(call run_layout,flow/views_corner.tcl) > $(VIEW_FAULTS_OUT)/views_double_ocv/log.txt 2>&1 || \
	  { tail -20 $(VIEW_FAULTS_OUT)/views_double_ocv/log.txt; exit 1; }
	rm $(VIEW_FAULTS_OUT)/views/cps_ss.lib && cp $(VIEW_FAULTS_OUT)/views_double_ocv/cps_ss.lib $(VIEW_FAULTS_OUT)/views/
	$(call expect_failure_in,$(VIEW_FAULTS_OUT),views,check-views CHECKS_OUT=$(VIEW_FAULTS_OUT)/views_check VIEWS=$(VIEW_FAULTS_OUT)/views,check_views: timing +FAIL)
	@echo "check-faults-views: the read-back check refused its bad view"

# power by group of a routed layout in the workload at TT, from the
# activity, parasitics and totals of a sign-off run on that layout
POWER_LAYOUT ?= $(BUILD)/final/cps.def
POWER_RUN ?= $(BUILD)/signoff/full
POWER_NETLIST ?= $(BUILD)/final/cps.v
POWER_LIMITS ?= signoff/cps_1ghz.limits.toml
POWER_OUT ?= $(CHECKS_OUT)/power_breakdown

.PHONY: power-breakdown sram-duty
power-breakdown:
	rm -rf $(POWER_OUT) && mkdir -p $(POWER_OUT)
	PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" THREADS=$(CHECK_THREADS) LAYOUT=$(abspath $(POWER_LAYOUT)) \
	  SIGNOFF_RUN=$(abspath $(POWER_RUN)) OUT=$(POWER_OUT)/instances.tsv \
	  $(OPENROAD) scripts/power_breakdown.tcl > $(POWER_OUT)/session.log 2>&1 || \
	  { tail -20 $(POWER_OUT)/session.log; exit 1; }
	python3 scripts/power_breakdown.py $(POWER_OUT)/instances.tsv $(POWER_RUN) $(POWER_LIMITS) $(POWER_NETLIST) \
	  > $(POWER_OUT)/breakdown.txt; status=$$?; cat $(POWER_OUT)/breakdown.txt; exit $$status

# chip-enable duty of each SRAM in the workload, on RTL
DUTY_OUT ?= $(CHECKS_OUT)/sram_duty

sram-duty:
	rm -rf $(DUTY_OUT) && mkdir -p $(DUTY_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module cps_sram_duty -j $(CHECK_THREADS) \
	  -Mdir $(DUTY_OUT)/obj $(RTL) models/*.sv $(KIT_CELL_MODELS) $(BENCH_FILES) scripts/sram_duty.sv \
	  > $(DUTY_OUT)/build.log 2>&1 || { tail -30 $(DUTY_OUT)/build.log; exit 1; }
	$(DUTY_OUT)/obj/Vcps_sram_duty +test=workload +period_ns=$(BENCH_PERIOD) > $(DUTY_OUT)/workload.log 2>&1
	grep -q '^BENCH PASS' $(DUTY_OUT)/workload.log || { tail -20 $(DUTY_OUT)/workload.log; exit 1; }
	grep '^DUTY' $(DUTY_OUT)/workload.log | awk '$$2 == "cycles" { print; next } \
	  { sub(/.*\./, "", $$2); printf "DUTY %-14s %6d of %6d cycles %6.2f %%\n", $$2, $$3, $$4, 100 * $$3 / $$4 }'

# no input port but the clock reaches the enable of a clock gate, the RTL's
# own or one that synthesis inferred, on the synthesized netlist
GATE_ENABLE_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: check-gate-enables check-faults-gate-enables
check-gate-enables: $(GATE_ENABLE_NETLIST)
	mkdir -p $(CHECKS_OUT)/gate_enables
	NETLIST=$(GATE_ENABLE_NETLIST) SDC=$(SDC_FUNC) CLOCK_PORT=clk CORNER=ss $(OPENROAD) scripts/gate_enable_ports.tcl \
	  > $(CHECKS_OUT)/gate_enables/check.log 2>&1; status=$$?; \
	grep '^gate_enable_ports' $(CHECKS_OUT)/gate_enables/check.log; \
	if [ $$status -ne 0 ] || ! grep -q '^GATE ENABLE PORTS PASS' $(CHECKS_OUT)/gate_enables/check.log; then \
	  echo "check-gate-enables: FAIL"; exit 1; \
	fi

# the check must refuse a netlist whose R register gate takes m_axi_rvalid
GATE_ENABLE_FAULTS_OUT = $(CHECKS_OUT)/faults_gate_enables

check-faults-gate-enables:
	rm -rf $(GATE_ENABLE_FAULTS_OUT) && mkdir -p $(GATE_ENABLE_FAULTS_OUT)
	$(call apply_case,tests/cases/gate_enable_port.sed,$(SYNTH_NETLIST),$(GATE_ENABLE_FAULTS_OUT)/cps.v)
	$(call expect_failure_in,$(GATE_ENABLE_FAULTS_OUT),gate_enable_port,check-gate-enables \
	  CHECKS_OUT=$(GATE_ENABLE_FAULTS_OUT) GATE_ENABLE_NETLIST=$(GATE_ENABLE_FAULTS_OUT)/cps.v,m_axi_rvalid reaches u_axi_master/u_r_gate/u_icg/ENA)
