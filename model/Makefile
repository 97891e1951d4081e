BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

MODELS := cps_messages cps_tec_pipeline

RUMUR_FLAGS := --quiet --threads $(THREADS) --deadlock-detection stuck

# each variant turns one rule of the design off and must fail with its message
VARIANTS := push_before_ack no_supply_wait link_fill_after_push \
            load_fill_after_done no_conflict_check \
            free_push_before_clear error_returns_chain fill_failed_line \
            init_before_spill_answer supply_wait_found_only \
            pipeline_no_bypass pipeline_back_to_back pipeline_start_on_write \
            pipeline_no_rank_pull

push_before_ack_MODEL := cps_messages
push_before_ack_EDIT := s/^  PUSH_AFTER_ACK : true;/  PUSH_AFTER_ACK : false;/
push_before_ack_EXPECT := no write reaches a sector that another command or a page holds

no_supply_wait_MODEL := cps_messages
no_supply_wait_EDIT := s/^  SUPPLY_WAIT : true;/  SUPPLY_WAIT : false;/
no_supply_wait_EXPECT := NO_SECTOR although earlier commands left enough sectors

link_fill_after_push_MODEL := cps_messages
link_fill_after_push_EDIT := s/^  LINK_FILL_BEFORE_PUSH : true;/  LINK_FILL_BEFORE_PUSH : false;/
link_fill_after_push_EXPECT := link cache agrees with the link table

load_fill_after_done_MODEL := cps_messages
load_fill_after_done_EDIT := s/^  FILL_BEFORE_DONE : true;/  FILL_BEFORE_DONE : false;/
load_fill_after_done_EXPECT := translation cache agrees with the STT

no_conflict_check_MODEL := cps_messages
no_conflict_check_EDIT := s/^  CONFLICT_CHECK : true;/  CONFLICT_CHECK : false;/
no_conflict_check_EXPECT := commands on one page finished out of order

free_push_before_clear_MODEL := cps_messages
free_push_before_clear_EDIT := s/^  FREE_PUSH_AFTER_CLEAR : true;/  FREE_PUSH_AFTER_CLEAR : false;/
free_push_before_clear_EXPECT := no sector is held by a stored page and the free stack

error_returns_chain_MODEL := cps_messages
error_returns_chain_EDIT := s/^  KEEP_CHAINS_ON_STT_ERROR : true;/  KEEP_CHAINS_ON_STT_ERROR : false;/
error_returns_chain_EXPECT := no sector is held by a stored page and the free stack

fill_failed_line_MODEL := cps_messages
fill_failed_line_EDIT := s/^  SKIP_FAILED_LINES : true;/  SKIP_FAILED_LINES : false;/
fill_failed_line_EXPECT := fill returned a pointer that was never spilled

init_before_spill_answer_MODEL := cps_messages
init_before_spill_answer_EDIT := s/^  INIT_WAITS_FOR_SPILL : true;/  INIT_WAITS_FOR_SPILL : false;/
init_before_spill_answer_EXPECT := free sectors are exactly those on the stack or never handed out

supply_wait_found_only_MODEL := cps_messages
supply_wait_found_only_EDIT := s/^  WAIT_FOR_FREE_LOOKUP : true;/  WAIT_FOR_FREE_LOOKUP : false;/
supply_wait_found_only_EXPECT := NO_SECTOR although earlier commands left enough sectors

pipeline_no_bypass_MODEL := cps_tec_pipeline
pipeline_no_bypass_EDIT := s/^  BYPASS : true;/  BYPASS : false;/
pipeline_no_bypass_EXPECT := sees the line of the sequential cache

pipeline_back_to_back_MODEL := cps_tec_pipeline
pipeline_back_to_back_EDIT := s/^  GAP_AFTER_START : true;/  GAP_AFTER_START : false;/
pipeline_back_to_back_EXPECT := writes the line of the sequential cache

pipeline_start_on_write_MODEL := cps_tec_pipeline
pipeline_start_on_write_EDIT := s/^  GAP_ON_WRITE : true;/  GAP_ON_WRITE : false;/
pipeline_start_on_write_EXPECT := sees the line of the sequential cache

pipeline_no_rank_pull_MODEL := cps_tec_pipeline
pipeline_no_rank_pull_EDIT := s/^  RANK_PULL : true;/  RANK_PULL : false;/
pipeline_no_rank_pull_EXPECT := rank move keeps a permutation

.PHONY: model model-variants clean
.SECONDARY:

# make model also requires the planted fault of the error-response rules
# to be found
MODEL_VARIANTS := free_push_before_clear

model: $(MODELS:%=$(BUILD)/%.pass) $(MODEL_VARIANTS:%=$(BUILD)/variant_%.fail)

model-variants: $(VARIANTS:%=$(BUILD)/variant_%.fail)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/variant_%.c: $(BUILD)/variant_%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@echo "checking $*"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A 2 "^State Space Explored" $(BUILD)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "$*: over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: failed, see $(BUILD)/$*.log"; exit 1; fi; \
	grep -q "No error found" $(BUILD)/$*.log || { echo "$*: no result"; exit 1; }
	@touch $@

.SECONDEXPANSION:

$(BUILD)/variant_%.m: $$($$*_MODEL).m | $(BUILD)
	sed -e '$($*_EDIT)' $< > $@
	@! cmp -s $< $@ || { echo "variant $*: edit matched nothing"; rm -f $@; exit 1; }

$(BUILD)/variant_%.fail: $(BUILD)/variant_%.verifier
	@rm -f $@
	@echo "checking variant $*"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/variant_$*.log 2>&1 || status=$$?; \
	grep -A 2 "^State Space Explored" $(BUILD)/variant_$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "variant $*: over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "variant $*: passed, expected a failure"; exit 1; fi; \
	grep -q -F "$($*_EXPECT)" $(BUILD)/variant_$*.log \
	  || { echo "variant $*: failed otherwise, see $(BUILD)/variant_$*.log"; exit 1; }
	@touch $@

clean:
	rm -rf $(BUILD)
