# The tools of the flow and the words that run them. Synthesis is gatesyn,
# layout laypnr, simulation poppy and equivalence eqcheck; see README.rst.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

# synthesis: $(1) output folder, $(2) constraints
run_synthesis = $(SYNTH) tools/synth.tcl json=design.json out=$(1) sdc=$(2) lanes=$(LANES) \
  threads=$(THREADS) platform=$(PLATFORM_DIR)

# a layout step: $(1) script
run_layout = $(PNR) -exit $(1)

# equivalence in two jobs: the RTL, as a reference without the scan
# outputs, against the synthesized netlist; then that netlist against the
# layout's, register by register; $(1) is the folder of the jobs
EQCHECK_LIBS = $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
empty :=
space := $(empty) $(empty)
comma := ,
EQCHECK_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQCHECK_LIBS),'$(lib)')))

run_reference = $(SYNTH) ref --top cps -G LANES=$(LANES) $(addprefix --lib ,$(EQCHECK_LIBS)) \
  --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL)
run_netlist_export = STAGE_IN=$(1) EQCHECK_NETLIST=$(2) $(PNR) -exit tools/eqcheck_netlist.tcl
equivalence_job = sed -e "s|@LIBS@|$(EQCHECK_LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck_$(2).yaml > $(1)/$(2).yaml
run_equivalence = cd "$$(realpath $(1))" && $(EQCHECK) --config $(2).yaml > $(2).out 2>&1 || { tail -5 $(2).out; exit 1; }

# the first verdict line of each job: $(1) folder, $(2) jobs
equivalence_verdict = grep -h -m1 Verdict $(foreach job,$(2),$(1)/$(job).out)

# the files that the jobs read, for the stages' input records
EQUIVALENCE_FILES = tools/eqcheck_rtl.yaml tools/eqcheck_layout.yaml tools/eqcheck_netlist.tcl tools/tools.mk
EQUIVALENCE_ROUTED_FILES = tools/eqcheck_routed.yaml tools/eqcheck_netlist.tcl tools/tools.mk
