# Release 1.1 as an ECO on release 1.0's routed database. The Makefile
# includes this file; the release build under $(BUILD) is left as it is.

include tools/eco.mk

ECO_BUILD ?= build/eco
ECO_PATCH ?= eco/release_1_1.patch
# The routed database before fill: the fill is placed once, after the
# ECO, by the release's finish script.
ECO_START ?= $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_ROUNDS ?= 12
# The ECO's scripts iterate over sets of names; a fixed hash seed makes
# their edits the same in every build (a clean clone's netlist_diff.py
# once took other clock siblings than the working build's).
ECO_PYTHON = PYTHONHASHSEED=0 python3
export PORT_NET_KEEP = clk scan_en scan_mode
# the share of a bin's area that new cells may fill before they go to
# the nearest bin with room (eco/netlist.tcl)
export ECO_BIN_FILL ?= 0.85
# a copied clock gate is split where its registers spread wider, or
# number more, than these (eco/netlist.tcl)
export ECO_GATE_SPAN_UM ?= 16
export ECO_GATE_FANOUT ?= 16

ECO_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
ECO_LAYOUT = $(LAYOUT_TIMED) $(SDC_FUNC)

.PHONY: eco eco-src eco-synth eco-diff eco-netlist eco-repair eco-route eco-final

eco: $(ECO_BUILD)/final/cps.gds
eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_BUILD)/synth/cps.v
eco-diff: $(ECO_BUILD)/diff/change.tcl
eco-netlist: $(ECO_BUILD)/netlist/cps.odb
eco-repair: $(ECO_BUILD)/repair/cps.odb
eco-route: $(ECO_BUILD)/route/cps.odb
eco-final: $(ECO_BUILD)/final/cps.gds

eco_step = rm -rf $(ECO_BUILD)/$(1) && mkdir -p $(ECO_BUILD)/$(1) && \
  $(2) STAGE_DIR=$(ECO_BUILD)/$(1) SDC=$(SDC_FUNC) $(call run_layout,$(3)) > $(ECO_BUILD)/$(1)/log.txt 2>&1 || \
  { tail -30 $(ECO_BUILD)/$(1)/log.txt; exit 1; }

# the patched copy of the RTL, bench and design description. Synthesis
# reads the copy's description, whose paths count from its folder; sign-off
# counts paths from the project's root, so it reads build/eco/design.json,
# which names the copy's files from there.
ECO_SOURCES = design.json $(sort $(shell find rtl tb -type f))

$(ECO_BUILD)/src.inputs: FORCE
	@$(call record_inputs,$(ECO_PATCH) $(ECO_SOURCES))

$(ECO_SRC)/design.json: $(ECO_BUILD)/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	python3 -c 'import json; d = json.load(open("$@")); \
	  d["files"] = ["$(ECO_SRC)/" + f for f in d["files"]]; \
	  d["bench"]["files"] = ["$(ECO_SRC)/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open("$(ECO_BUILD)/design.json", "w"), indent=2)'

# synthesis of the copy with the release's script and constraints
$(ECO_BUILD)/synth.inputs: $(ECO_SRC)/design.json FORCE
	@$(call record_inputs,$$(find $(ECO_SRC) -type f | sort) tools/synth.tcl tools/eco.mk $(SDC_FUNC),LANES=$(LANES))

$(ECO_BUILD)/synth/cps.v: $(ECO_BUILD)/synth.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(call run_synthesis_of,$(@D),$(SDC_FUNC),$(ECO_SRC)/design.json) > $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; exit 1; }
	@head -4 $(@D)/results.txt

# The changed points at RTL level: the release RTL and the patched RTL
# synthesized alike without clock gates, so that register names match,
# and compared point by point. The first check names the registers
# without partner (the patch's new and removed ones) and leaves every
# point that rests on them undecided; they are cut to free inputs of both
# netlists, and the second check decides every point and lists those that
# differ, a superset that holds every point reading a cut register.
.PHONY: eco-points
eco-points: $(ECO_BUILD)/points/points.txt

RELEASE_RTL = $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(ECO_BUILD)/points.inputs: $(ECO_SRC)/design.json FORCE
	@$(call record_inputs,$$(find $(ECO_SRC) -type f | sort) $(ECO_SOURCES) eco/rtl_points.py eco/cut_registers.py \
	  $(ECO_POINTS_FILES),LANES=$(LANES))

$(ECO_BUILD)/points/points.txt: $(ECO_BUILD)/points.inputs
	rm -rf $(@D) && mkdir -p $(@D)/in $(@D)/cut/in
	$(call run_plain_synthesis,$(@D)/in/release.v,$(RELEASE_RTL)) > $(@D)/release.log 2>&1 || \
	  { tail -20 $(@D)/release.log; exit 1; }
	$(call run_plain_synthesis,$(@D)/in/patched.v,$(ECO_RTL)) > $(@D)/patched.log 2>&1 || \
	  { tail -20 $(@D)/patched.log; exit 1; }
	$(call eco_points_job,$(@D))
	status=0; ($(call run_eco_points,$(@D))) || status=$$?; \
	grep -h -m1 Verdict $(@D)/points.out; \
	$(ECO_PYTHON) eco/rtl_points.py paired $(@D)/points.json $$status > $(@D)/summary.txt 2>&1 || \
	  { cat $(@D)/summary.txt; exit 1; }
	$(ECO_PYTHON) eco/cut_registers.py $(@D)/points.json $(@D)/in/release.v $(@D)/in/patched.v \
	  $(@D)/cut/in/release.v $(@D)/cut/in/patched.v >> $(@D)/summary.txt 2>&1 || { cat $(@D)/summary.txt; exit 1; }
	$(call eco_points_job,$(@D)/cut)
	status=0; ($(call run_eco_points,$(@D)/cut)) || status=$$?; \
	grep -h -m1 Verdict $(@D)/cut/points.out; \
	$(ECO_PYTHON) eco/rtl_points.py cut $(@D)/cut/points.json $$status $@.new >> $(@D)/summary.txt 2>&1 || \
	  { cat $(@D)/summary.txt; rm -f $@.new; exit 1; }
	@cat $(@D)/summary.txt
	mv $@.new $@

# The change: the endpoints of the RTL points and those whose cones read
# new or removed registers, proven by the equivalence checker on the
# routed database's netlist with the edits against the patched netlist.
# A round that fails is a fallback: it adds the checker's points and
# counterexamples to the next, and the diff's record says so.
$(ECO_BUILD)/diff.inputs: $(ECO_BUILD)/synth/cps.v $(ECO_START)/cps.odb $(ECO_BUILD)/points/points.txt FORCE
	@$(call record_inputs,$< $(ECO_START)/cps.odb $(ECO_BUILD)/points/points.txt eco/netlist_diff.py \
	  $(ECO_COMPARE_FILES) $(EQUIVALENCE_FILES),$(ECO_ROUNDS))

$(ECO_BUILD)/diff/change.tcl: $(ECO_BUILD)/diff.inputs
	rm -rf $(@D) && mkdir -p $(@D)/check/in
	$(call run_netlist_export,$(ECO_START),$(@D)/layout.v) > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	sed -e 's/, scan_out);$$/);/' -e 's/^  output \[7:0\] scan_out;$$/  wire [7:0] scan_out;/' $(ECO_BUILD)/synth/cps.v \
	  > $(@D)/check/in/patched.v
	$(call eco_compare_job,$(@D)/check)
	checks=; for round in $$(seq $(ECO_ROUNDS)); do \
	  $(ECO_PYTHON) eco/netlist_diff.py $(@D)/layout.v $(ECO_BUILD)/synth/cps.v $(ECO_START)/cps.def \
	    --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) --points $(ECO_BUILD)/points/points.txt --checks $$checks \
	    --out $(@D) > $(@D)/round_$$round.txt 2>&1 || \
	    { cat $(@D)/round_$$round.txt; exit 1; }; \
	  head -3 $(@D)/round_$$round.txt; \
	  cp $(@D)/applied.v $(@D)/check/in/applied.v; \
	  status=0; ($(call run_eco_compare,$(@D)/check)) || status=$$?; \
	  grep -h -m1 Verdict $(@D)/check/eco.out; \
	  if [ $$status -eq 0 ]; then \
	    echo "eco-diff: proven in round $$round of $(ECO_ROUNDS)$$([ $$round -gt 1 ] && echo ', checker rounds were needed')" \
	      | tee -a $(@D)/report.txt; exit 0; fi; \
	  if [ $$status -ne 1 ]; then echo "eco-diff: the check ended with status $$status"; exit 1; fi; \
	  cp $(@D)/check/eco.json $(@D)/check_$$round.json; \
	  checks="$$checks $(@D)/check_$$round.json"; \
	done; \
	echo "eco-diff: the edits differ from the patched netlist after $(ECO_ROUNDS) rounds"; rm -f $@; exit 1

# the edits on the routed database, the new cells placed, the ports
# buffered, global routes for the changed nets
$(ECO_BUILD)/netlist.inputs: $(ECO_BUILD)/diff/change.tcl FORCE
	@$(call record_inputs,$< $(ECO_START)/cps.odb $(BUILD)/scan_stitch/scan_chains.txt eco/netlist.tcl $(ECO_LAYOUT),$(PORT_NET_LIMIT_UM) $(PORT_NET_KEEP) $(ECO_BIN_FILL) $(ECO_GATE_SPAN_UM) $(ECO_GATE_FANOUT))

$(ECO_BUILD)/netlist/cps.odb: $(ECO_BUILD)/netlist.inputs
	$(call eco_step,netlist,STAGE_IN=$(ECO_START) ECO_CHANGE=$(ECO_BUILD)/diff/change.tcl \
	  SCAN_CHAINS_IN=$(BUILD)/scan_stitch/scan_chains.txt,eco/netlist.tcl)
	@grep '^eco:' $(@D)/log.txt
	@cat $(@D)/timing.txt

# timing and electrical repair on the global routes
$(ECO_BUILD)/repair.inputs: $(ECO_BUILD)/netlist/cps.odb FORCE
	@$(call record_inputs,$< eco/repair.tcl $(ECO_LAYOUT))

$(ECO_BUILD)/repair/cps.odb: $(ECO_BUILD)/repair.inputs
	$(call eco_step,repair,STAGE_IN=$(ECO_BUILD)/netlist,eco/repair.tcl)
	@grep '^eco:' $(@D)/log.txt
	@cat $(@D)/timing.txt

# detailed routing of the changed nets
$(ECO_BUILD)/route.inputs: $(ECO_BUILD)/repair/cps.odb FORCE
	@$(call record_inputs,$< eco/route.tcl $(ECO_LAYOUT))

$(ECO_BUILD)/route/cps.odb: $(ECO_BUILD)/route.inputs
	$(call eco_step,route,STAGE_IN=$(ECO_BUILD)/repair,eco/route.tcl)
	@grep '^eco:' $(@D)/log.txt
	@cat $(@D)/timing.txt

# fill, netlist and GDS with the release's scripts
$(ECO_BUILD)/final.inputs: $(ECO_BUILD)/route/cps.odb FORCE
	@$(call record_inputs,$< flow/finish.tcl flow/merge_gds.py $(LAYOUT_COMMON))

$(ECO_BUILD)/final/cps.gds: $(ECO_BUILD)/final.inputs
	$(call eco_step,final,STAGE_IN=$(ECO_BUILD)/route,flow/finish.tcl)
	DEF=$(ECO_BUILD)/final/cps.def GDS=$@.new $(PYTHON_EXE) flow/merge_gds.py > $(ECO_BUILD)/final/gds.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/final/gds.log; exit 1; }
	mv $@.new $@

# equivalence: the patched RTL against its synthesized netlist, then that
# netlist against the ECO's routed one, register by register; the ECO's
# registers sit behind the release's clock gates, which the second job
# takes as enables. The scan outputs leave the synthesized netlist as the
# reference leaves them.
.PHONY: eco-equivalence
eco-equivalence: $(ECO_BUILD)/equivalence/verdict.txt

ECO_RTL = $$(python3 -c 'import json, sys; print(" ".join("$(ECO_SRC)/" + f for f in json.load(open("$(ECO_SRC)/design.json"))["files"]))')

$(ECO_BUILD)/equivalence.inputs: $(ECO_BUILD)/final/cps.gds FORCE
	@$(call record_inputs,$(ECO_BUILD)/final/cps.odb $(ECO_BUILD)/synth/cps.v $$(find $(ECO_SRC) -type f | sort) \
	  $(EQUIVALENCE_FILES) $(ECO_EQUIVALENCE_FILES),LANES=$(LANES))

$(ECO_BUILD)/equivalence/verdict.txt: $(ECO_BUILD)/equivalence.inputs
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(call run_reference_of,$(@D),$(ECO_RTL)) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	cp -r $(ECO_BUILD)/synth/hints $(@D)/in/hints
	sed -e 's/, scan_out);$$/);/' -e 's/^  output \[7:0\] scan_out;$$/  wire [7:0] scan_out;/' $(ECO_BUILD)/synth/cps.v > $(@D)/in/synth.v
	$(call run_netlist_export,$(ECO_BUILD)/final,$(@D)/in/routed.v) > $(@D)/netlist.log 2>&1 || \
	  { tail -20 $(@D)/netlist.log; exit 1; }
	$(call equivalence_job,$(@D),rtl)
	$(call equivalence_job,$(@D),eco_routed)
	$(call run_equivalence,$(@D),rtl)
	$(call run_equivalence,$(@D),eco_routed)
	$(call equivalence_verdict,$(@D),rtl eco_routed) | tee $@.new && mv $@.new $@

# the twelve bench runs on the patched RTL and bench
.PHONY: eco-bench
eco-bench: $(ECO_SRC)/design.json
	$(MAKE) bench BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH)"

# Release 1.1's sign-off: release 1.0 built, the ECO applied, the ECO's
# configuration signed off, then the own checks on the ECO's layout, with
# the patched RTL and bench where a check simulates them. The views of the
# ECO's layout are written by the release's rules with BUILD set to the
# ECO's folder, its final layout taken as made.
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_BENCH = $$(python3 -c 'import json; print(" ".join("$(ECO_SRC)/" + f for f in json.load(open("$(ECO_SRC)/design.json"))["bench"]["files"]))')

signoff: $(ECO_BUILD)/final/cps.gds $(BUILD)/final/cps.gds
	status=0; \
	signoff run signoff/cps_eco.toml --out $(ECO_BUILD)/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks eco-equivalence CHECKS_OUT=$(ECO_CHECKS) SCAN_DEF=$(ECO_BUILD)/final/cps.def \
	  SCAN_CHAIN_FILE=$(ECO_BUILD)/netlist/scan_chains.txt RESET_RTL="$(ECO_RTL)" RESET_NETLIST=$(ECO_CHECKS)/scan/cps.v \
	  LAYOUT_DEF=$(ECO_BUILD)/final/cps.def SYNTH_NETLIST=$(ECO_BUILD)/synth/cps.v RULES_DEF=$(ECO_BUILD)/final/cps.def \
	  POWER_DEF=$(ECO_BUILD)/final/cps.def PORT_NET_DEF=$(ECO_BUILD)/final/cps.def \
	  RTL="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH)" || status=1; \
	$(MAKE) -k -o $(ECO_BUILD)/final/cps.gds views check-views check-faults-views BUILD=$(ECO_BUILD) \
	  CHECKS_OUT=$(ECO_CHECKS) || status=1; \
	exit $$status

# the frozen.except list of signoff/cps_eco_except.toml, written from the
# ECO's final DEF; commit it when the ECO's layout changes
.PHONY: eco-frozen-except
eco-frozen-except: $(ECO_BUILD)/final/cps.gds $(BUILD)/final/cps.gds
	$(ECO_PYTHON) eco/frozen_except.py $(BUILD)/final/cps.def $(ECO_BUILD)/final/cps.def signoff/cps_eco_except.toml

# the ECO's routed layout with its added cells in red, for the records
.PHONY: eco-picture
ECO_PICTURE ?= runs/eco_routed.png
eco-picture: $(ECO_BUILD)/final/cps.gds
	PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" START_DEF=$(BUILD)/final/cps.def DEF=$(ECO_BUILD)/final/cps.def \
	  PICTURE=$(ECO_PICTURE) QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/eco_picture.py
