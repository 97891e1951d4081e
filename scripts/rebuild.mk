# releases 1.0, 1.1, 2.0 and 2.1, each extracted from its own commit and built and
# signed off there by its own make signoff; the Makefile includes this
# file last

.PHONY: signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 check-release-1.0 check-release-1.1 check-release-2.0 \
  check-release-2.1 check-release-fault

RELEASE_COMMIT_1.0 = 455fa00
RELEASE_COMMIT_1.1 = 48dc809
RELEASE_COMMIT_2.0 = 053c119
# release 2.1's design at a55c897 with route-21's figures in runs/signoff.csv
RELEASE_COMMIT_2.1 = e32fc4c
RELEASE_THREADS ?= 8
# route-21 was built on 4 threads, and the router's result follows the count
RELEASE_THREADS_2.1 = 4
release_threads = $(or $(RELEASE_THREADS_$(1)),$(RELEASE_THREADS))
RELEASE_DIR = build/release-$(1)

# Every variable that this checkout's makefiles set is taken out of the
# release's environment, so that none of them reaches its flow. The call is
# a plain make, so that make -n prints it and does not run it.
MAKEFILE_VARIABLES = $(foreach name,$(.VARIABLES),$(if $(filter file override,$(origin $(name))),$(name)))
CLEAN_MAKE_ENV = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(addprefix -u ,$(MAKEFILE_VARIABLES))

# $(1) release; the release's make signoff fails the target, but the
# comparison with its recorded build runs all the same
define release_signoff
	rm -rf $(call RELEASE_DIR,$(1)) && mkdir -p $(call RELEASE_DIR,$(1))
	git archive --format=tar $(RELEASE_COMMIT_$(1)) | tar -x -C $(call RELEASE_DIR,$(1))
	@echo "release $(1): make -C $(call RELEASE_DIR,$(1)) signoff THREADS=$(call release_threads,$(1)), log in $(call RELEASE_DIR,$(1))/signoff.log"
	@start=$$(date +%s); status=0; \
	$(CLEAN_MAKE_ENV) make -C $(call RELEASE_DIR,$(1)) signoff THREADS=$(call release_threads,$(1)) \
	  > $(call RELEASE_DIR,$(1))/signoff.log 2>&1 || status=1; \
	echo "release $(1): commit $(RELEASE_COMMIT_$(1)), make signoff ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	grep -h '^SIGNOFF ' $(call RELEASE_DIR,$(1))/signoff.log || echo "release $(1): no verdict line in the log"; \
	$(MAKE) --no-print-directory check-release-$(1) || status=1; \
	exit $$status
endef

signoff-1.0:
	$(call release_signoff,1.0)

signoff-1.1:
	$(call release_signoff,1.1)

signoff-2.0:
	$(call release_signoff,2.0)

signoff-2.1:
	$(call release_signoff,2.1)

# Release 1.0 must rebuild its synthesized netlist and routed DEF byte for
# byte; runs/release_1_0.sha256 holds their digests from route-7's build.
check-release-1.0:
	cd $(call RELEASE_DIR,1.0) && sha256sum --strict -c $(CURDIR)/runs/release_1_0.sha256

# Release 1.1's sign-off must give route-12's verdict and ECO figures.
RELEASE_FIGURES_1.1 = cells_added=7929 cells_removed=3325 cells_moved=0 cells_resized=0 nets_rerouted=20462

check-release-1.1:
	python3 scripts/release_figures.py $(call RELEASE_DIR,1.1)/build/eco/signoff/full/report.json PASS \
	  $(RELEASE_FIGURES_1.1)

# Release 2.0's sign-off must pass and rebuild route-20's routed DEF byte
# for byte; runs/release_2_0.sha256 holds its digest.
check-release-2.0:
	python3 scripts/release_figures.py $(call RELEASE_DIR,2.0)/build/cps/signoff/full/report.json PASS
	cd $(call RELEASE_DIR,2.0) && sha256sum --strict -c $(CURDIR)/runs/release_2_0.sha256

# Release 2.1's sign-off must pass, its record check included, and rebuild
# route-21's routed DEF byte for byte; runs/release_2_1.sha256 holds its
# digest.
check-release-2.1:
	python3 scripts/release_figures.py $(call RELEASE_DIR,2.1)/build/cps/signoff/full/report.json PASS
	cd $(call RELEASE_DIR,2.1) && sha256sum --strict -c $(CURDIR)/runs/release_2_1.sha256

# The digest comparison must refuse release 1.0's rebuilt DEF with one
# changed line, and pass its netlist; it runs after make signoff-1.0.
RELEASE_CASE = $(BUILD)/cases/release

check-release-fault:
	rm -rf $(RELEASE_CASE) && mkdir -p $(RELEASE_CASE)/build/cps/final $(RELEASE_CASE)/build/cps/synth
	cp $(call RELEASE_DIR,1.0)/build/cps/synth/cps.v $(RELEASE_CASE)/build/cps/synth/cps.v
	$(call apply_case,tests/cases/rebuild_cell_flipped.sed,$(call RELEASE_DIR,1.0)/build/cps/final/cps.def,$(RELEASE_CASE)/build/cps/final/cps.def)
	if $(MAKE) --no-print-directory check-release-1.0 RELEASE_DIR=$(RELEASE_CASE) > $(RELEASE_CASE)/check.log 2>&1; then \
	  echo "check-release-fault: the digest comparison passed a changed DEF"; exit 1; \
	elif ! grep -q 'final/cps.def: FAILED' $(RELEASE_CASE)/check.log || ! grep -q 'synth/cps.v: OK' $(RELEASE_CASE)/check.log; then \
	  cat $(RELEASE_CASE)/check.log; echo "check-release-fault: the comparison failed, but not on the changed DEF alone"; exit 1; \
	else \
	  echo "check-release-fault: the digest comparison refused the changed DEF"; \
	fi
