# release rebuild, the next re-implementation's flow; the Makefile includes
# this file last

.PHONY: check-rebuild rebuild-release check-rebuild-fault next-implementation

# release rebuild
REBUILD_COMMIT ?= 455fa00
REBUILD_THREADS ?= 4
REBUILD_DIR ?= build/rebuild/$(REBUILD_COMMIT)
REBUILD_FILES = synth/cps.v final/cps.def

# The release builds from its own archive with its own Makefile. Every
# variable that this checkout's makefiles set is taken out of its
# environment, so that none of them reaches the release's flow. The call is
# a plain make, so that make -n prints it and does not run it.
MAKEFILE_VARIABLES = $(foreach name,$(.VARIABLES),$(if $(filter file override,$(origin $(name))),$(name)))
CLEAN_MAKE_ENV = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(addprefix -u ,$(MAKEFILE_VARIABLES))

rebuild-release:
	rm -rf $(REBUILD_DIR) && mkdir -p $(REBUILD_DIR)
	git archive --format=tar $(REBUILD_COMMIT) | tar -x -C $(REBUILD_DIR)
	@echo "rebuild: make -C $(REBUILD_DIR) final BUILD=build/cps THREADS=$(REBUILD_THREADS), log in $(REBUILD_DIR)/build.log"
	@start=$$(date +%s); \
	$(CLEAN_MAKE_ENV) make -C $(REBUILD_DIR) final BUILD=build/cps THREADS=$(REBUILD_THREADS) \
	  > $(REBUILD_DIR)/build.log 2>&1 || { tail -30 $(REBUILD_DIR)/build.log; exit 1; }; \
	echo "rebuild: $(REBUILD_COMMIT) built to its final DEF in $$(( $$(date +%s) - start )) s"

# THREADS is no input of the stage records: a build/cps made with another
# count is taken as it stands.
check-rebuild: rebuild-release
	start=$$(date +%s); \
	$(SUBMAKE) final THREADS=$(REBUILD_THREADS) > $(REBUILD_DIR)/current.log 2>&1 || \
	  { tail -30 $(REBUILD_DIR)/current.log; exit 1; }; \
	echo "rebuild: checkout $$(git describe --always --dirty) built to its final DEF in $$(( $$(date +%s) - start )) s"
	python3 scripts/compare_builds.py $(REBUILD_DIR)/build/cps $(BUILD) $(REBUILD_FILES)

# the comparison must fail on one changed line of the routed DEF
check-rebuild-fault: $(BUILD)/final/cps.gds
	rm -rf $(BUILD)/cases/rebuild && mkdir -p $(BUILD)/cases/rebuild/final
	$(call apply_case,tests/cases/rebuild_cell_flipped.sed,$(BUILD)/final/cps.def,$(BUILD)/cases/rebuild/final/cps.def)
	status=0; \
	python3 scripts/compare_builds.py $(BUILD) $(BUILD)/cases/rebuild final/cps.def > $(BUILD)/cases/rebuild/compare.log 2>&1 || status=$$?; \
	cat $(BUILD)/cases/rebuild/compare.log; \
	if [ $$status -eq 0 ]; then \
	  echo "check-rebuild-fault: the comparison passed a changed DEF"; exit 1; \
	elif ! grep -q 'final/cps.def differs on 1 lines' $(BUILD)/cases/rebuild/compare.log; then \
	  echo "check-rebuild-fault: the comparison failed, but not on the one changed line"; exit 1; \
	else \
	  echo "check-rebuild-fault: the comparison refused the changed DEF"; \
	fi

# next full re-implementation: this checkout's tracked files with the flow
# change of flow/next_implementation.patch, built to the final DEF, then
# the port nets and the manufacturing rules on that layout
NEXT_DIR ?= build/next_implementation
NEXT_THREADS ?= 4

next-implementation:
	rm -rf $(NEXT_DIR) && mkdir -p $(NEXT_DIR)
	git ls-files -z | xargs -0 tar -c | tar -x -C $(NEXT_DIR)
	patch -d $(NEXT_DIR) -p1 < flow/next_implementation.patch
	@echo "next-implementation: make -C $(NEXT_DIR) final BUILD=build/cps THREADS=$(NEXT_THREADS), log in $(NEXT_DIR)/build.log"
	@start=$$(date +%s); \
	$(CLEAN_MAKE_ENV) make -C $(NEXT_DIR) final BUILD=build/cps THREADS=$(NEXT_THREADS) \
	  > $(NEXT_DIR)/build.log 2>&1 || { tail -30 $(NEXT_DIR)/build.log; exit 1; }; \
	echo "next-implementation: built to the final DEF in $$(( $$(date +%s) - start )) s"
	@grep -h -E '^(wns|tns|[a-z_]+ (slow|fast):)' $(NEXT_DIR)/build.log
	@echo "next-implementation: make -C $(NEXT_DIR) -k check-port-nets check-rules BUILD=build/cps"
	@$(CLEAN_MAKE_ENV) make -C $(NEXT_DIR) -k --no-print-directory check-port-nets check-rules \
	  BUILD=build/cps CHECK_THREADS=$(NEXT_THREADS)
