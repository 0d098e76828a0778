# ============================================================================
# model.mk - Murphi runs of the coherence and pipeline models
# ============================================================================

MODEL_SOURCE  := model
MODEL_BUILD   := build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16 -std=c11 -pthread
MODEL_THREADS := 4
MODEL_SECONDS := 300

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run is a model source with constants set to a value. The message model
# runs once per configuration.
MODEL_RUNS := messages_one_home messages_two_homes pipeline

messages_one_home_SOURCE  := leie_messages
messages_one_home_SET     := CONFIGURATION=1
messages_two_homes_SOURCE := leie_messages
messages_two_homes_SET    := CONFIGURATION=2
pipeline_SOURCE           := leie_pipeline
pipeline_SET              :=

# The message model reports a state without a successor as a deadlock. The
# pipeline model clocks on when it is stuck, so a state whose every successor
# is itself is reported instead.
leie_messages_DEADLOCK := stuck
leie_pipeline_DEADLOCK := stuttering

# ----------------------------------------------------------------------------
# Broken variants
# ----------------------------------------------------------------------------

# Each variant breaks one rule and must fail with the message given. The
# first four run the rules as the protocol notes write them.
MODEL_MUTANTS := \
  messages_fill_reserves messages_inv_reserves messages_replica_limit \
  messages_memory_on_vc0 messages_no_mark messages_marked_joins \
  messages_gets_keeps_writable messages_eviction_drops_vector \
  messages_no_writeback_wait pipeline_fill_reserves pipeline_no_data_bypass \
  pipeline_no_check_bypass pipeline_no_write_bypass pipeline_no_merge_bypass \
  pipeline_no_tag_bypass pipeline_write_without_credit pipeline_no_mark

messages_fill_reserves_SOURCE          := leie_messages
messages_fill_reserves_SET             := FILL_RESERVES=1
messages_fill_reserves_EXPECT          := deadlock
messages_inv_reserves_SOURCE           := leie_messages
messages_inv_reserves_SET              := CONFIGURATION=2 INV_RESERVES=1
messages_inv_reserves_EXPECT           := deadlock
messages_replica_limit_SOURCE          := leie_messages
messages_replica_limit_SET             := CONFIGURATION=2 MUTANT=1
messages_replica_limit_EXPECT          := deadlock
messages_memory_on_vc0_SOURCE          := leie_messages
messages_memory_on_vc0_SET             := MEMORY_VC=0
messages_memory_on_vc0_EXPECT          := deadlock
messages_no_mark_SOURCE                := leie_messages
messages_no_mark_SET                   := MUTANT=2
messages_no_mark_EXPECT                := sharer vector covers
messages_marked_joins_SOURCE           := leie_messages
messages_marked_joins_SET              := MUTANT=3
messages_marked_joins_EXPECT           := other than the last performed write
messages_gets_keeps_writable_SOURCE    := leie_messages
messages_gets_keeps_writable_SET       := MUTANT=4
messages_gets_keeps_writable_EXPECT    := a home line with sharers is read-only
messages_eviction_drops_vector_SOURCE  := leie_messages
messages_eviction_drops_vector_SET     := MUTANT=5
messages_eviction_drops_vector_EXPECT  := sharer vector covers
messages_no_writeback_wait_SOURCE      := leie_messages
messages_no_writeback_wait_SET         := MUTANT=6
messages_no_writeback_wait_EXPECT      := other than the last performed write
pipeline_fill_reserves_SOURCE          := leie_pipeline
pipeline_fill_reserves_SET             := FILL_RESERVES=1
pipeline_fill_reserves_EXPECT          := deadlock
pipeline_no_data_bypass_SOURCE         := leie_pipeline
pipeline_no_data_bypass_SET            := MUTANT=1
pipeline_no_data_bypass_EXPECT         := do not hold yet
pipeline_no_check_bypass_SOURCE        := leie_pipeline
pipeline_no_check_bypass_SET           := MUTANT=2
pipeline_no_check_bypass_EXPECT        := check bits do not match data
pipeline_no_write_bypass_SOURCE        := leie_pipeline
pipeline_no_write_bypass_SET           := MUTANT=6
pipeline_no_write_bypass_EXPECT        := other than the last write
pipeline_no_merge_bypass_SOURCE        := leie_pipeline
pipeline_no_merge_bypass_SET           := MUTANT=7
pipeline_no_merge_bypass_EXPECT        := other than the last write
pipeline_no_tag_bypass_SOURCE          := leie_pipeline
pipeline_no_tag_bypass_SET             := MUTANT=3
pipeline_no_tag_bypass_EXPECT          := a replica is known to its home
pipeline_write_without_credit_SOURCE   := leie_pipeline
pipeline_write_without_credit_SET      := MUTANT=4
pipeline_write_without_credit_EXPECT   := did not reserve at issue
pipeline_no_mark_SOURCE                := leie_pipeline
pipeline_no_mark_SET                   := MUTANT=5
pipeline_no_mark_EXPECT                := a replica is known to its home

# ----------------------------------------------------------------------------
# Build: source with constants set, C verifier, binary
# ----------------------------------------------------------------------------

$(MODEL_BUILD):
	mkdir -p $@

# The constants are set by rewriting their lines in a copy, and every
# setting is checked, so that a renamed constant cannot leave a run unchanged.
define model_build
$(MODEL_BUILD)/$(1).m: $(MODEL_SOURCE)/$($(1)_SOURCE).m $(MODEL_SOURCE)/model.mk | $(MODEL_BUILD)
	cp $$< $$@.part
	for setting in $($(1)_SET); do \
	  name=$$$${setting%%=*}; \
	  value=$$$${setting#*=}; \
	  sed -E -i "s/^(  $$$$name +: ).*;/\1$$$$value;/" $$@.part; \
	  grep -Eq "^  $$$$name +: $$$$value;" $$@.part || { echo "model: no constant $$$$name in $$<"; exit 1; }; \
	done
	mv $$@.part $$@

$(MODEL_BUILD)/$(1).c: $(MODEL_BUILD)/$(1).m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found"; exit 1; }
	$(RUMUR) --threads $(2) --deadlock-detection $($($(1)_SOURCE)_DEADLOCK) --output $$@ $$<

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).c
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$<
endef

# Broken variants run on one thread, so that the search is breadth first and
# every run reports the same, shortest, counterexample.
$(foreach run,$(MODEL_RUNS),$(eval $(call model_build,$(run),$(MODEL_THREADS))))
$(foreach run,$(MODEL_MUTANTS),$(eval $(call model_build,$(run),1)))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Runs go one after another so that no more than MODEL_THREADS threads run.
# A run passes only with exit status 0 and the verifier's own pass line.
.PHONY: model model-mutants
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS))
	@for run in $(MODEL_RUNS); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$run > $$log 2>&1 || status=$$?; \
	  figures=$$(grep -E '^[[:space:]]+[0-9]+ states' $$log | tail -n 1 | tr -s ' \t' ' ' || true); \
	  printf '%-34s %s\n' "$$run" "$$figures"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model: $$run failed (status $$status), see $$log"; \
	    grep -A 3 'error trace for' $$log | tail -n 2 || true; \
	    exit 1; \
	  fi; \
	done

# Every broken variant must stop with an error, not a time-out, and with its
# own message.
define model_mutant_check
status=0; \
timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
printf '%-34s %s\n' "$(1)" "$$(grep -A 3 'error trace for' $(MODEL_BUILD)/$(1).log | sed -n 3p | sed 's/^[[:space:]]*//' || true)"; \
if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "model: $(1) was not caught (status $$status)"; exit 1; fi; \
grep -q -- '$($(1)_EXPECT)' $(MODEL_BUILD)/$(1).log || { echo "model: $(1) failed without '$($(1)_EXPECT)'"; exit 1; };
endef

model-mutants: $(addprefix $(MODEL_BUILD)/,$(MODEL_MUTANTS))
	@$(foreach run,$(MODEL_MUTANTS),$(call model_mutant_check,$(run)))
