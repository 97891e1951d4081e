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

# The release RTL and the patched RTL synthesized alike by flags, without
# clock gates, so that register names match between the two: $(1) output
# netlist, $(2) files.
run_plain_synthesis = $(SYNTH) --top cps -G LANES=$(LANES) $(addprefix --lib ,$(EQCHECK_LIBS)) --threads $(THREADS) \
  --same-polarity -o $(1) $(2)

# The two plain netlists compared point by point, every differing point
# listed at once in points.json. Exit 2 whose only cause is unmatched
# registers (the patch's new and removed ones) is usable; eco/rtl_points.py
# judges the report. $(1) folder.
eco_points_job = sed -e "s|@LIBS@|$(EQCHECK_LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck_eco_points.yaml \
  > $(1)/points.yaml
run_eco_points = cd "$$(realpath $(1))" && $(EQCHECK) --config points.yaml > points.out 2>&1

ECO_POINTS_FILES = tools/eqcheck_eco_points.yaml tools/eco.mk
