# The tools' command lines for the ECO's stages in eco/eco.mk.

# synthesis of a design description other than design.json: $(1) output
# folder, $(2) constraints, $(3) description
run_synthesis_of = $(SYNTH) tools/synth.tcl json=$(3) out=$(1) sdc=$(2) lanes=$(LANES) \
  threads=$(THREADS) platform=$(PLATFORM_DIR)

# the reference of other RTL files: $(1) folder of the jobs, $(2) files
run_reference_of = $(SYNTH) ref --top cps -G LANES=$(LANES) $(addprefix --lib ,$(EQCHECK_LIBS)) \
  --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(2)

# The release netlist with the ECO's edits against the patched netlist,
# register by register. Exit 1 lists the points that differ, with a
# counterexample each, in eco.json; other codes are faults. $(1) folder.
eco_compare_job = sed -e "s|@LIBS@|$(EQCHECK_LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck_eco.yaml > $(1)/eco.yaml
run_eco_compare = cd "$$(realpath $(1))" && $(EQCHECK) --config eco.yaml > eco.out 2>&1

ECO_COMPARE_FILES = tools/eqcheck_eco.yaml tools/eco.mk

# the files that the ECO's equivalence jobs read beside the release's
ECO_EQUIVALENCE_FILES = tools/eqcheck_eco_routed.yaml tools/eco.mk
