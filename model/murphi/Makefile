# Protocol models

THREADS ?= 3
LIMIT ?= 300
BUILD := ../../build/model

MESSAGES := l2c_messages.m
PIPELINE := l2c_tag_pipeline.m

.PHONY: all messages messages_two_sets messages_three_resets tag_pipeline counterexamples clean

all: messages messages_two_sets messages_three_resets tag_pipeline

# Build a verifier from model $(2) under the name $(1) and run it. It passes
# when it finds no error, or with $(3) given, when it reports exactly that
# error. A crash or a run past LIMIT seconds fails.
define check
	@mkdir -p $(BUILD)
	@echo "== $(1): generating the verifier"
	rumur --threads $(THREADS) --output $(BUILD)/$(1).c $(2)
	@echo "== $(1): compiling"
	cc -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "== $(1): checking with $(THREADS) threads, limit $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -A2 "error trace for the error" $(BUILD)/$(1).log | tail -1; \
	grep -E "^[[:space:]]+[0-9]+ states, " $(BUILD)/$(1).log | tail -1; \
	if [ $$status -eq 124 ]; then echo "FAIL $(1): no result within $(LIMIT) s"; exit 1; fi; \
	if [ -z "$(3)" ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$(1).log; then \
	    echo "PASS $(1) in $$seconds s"; \
	  else echo "FAIL $(1), see $(BUILD)/$(1).log"; exit 1; fi; \
	else \
	  if [ $$status -ne 0 ] && grep -A2 "error trace for the error" $(BUILD)/$(1).log | grep -q "$(3)"; then \
	    echo "PASS $(1): reproduces \"$(3)\" in $$seconds s"; \
	  else echo "FAIL $(1): \"$(3)\" not reproduced, see $(BUILD)/$(1).log"; exit 1; fi; \
	fi
endef

messages:
	$(call check,l2c_messages,$(MESSAGES))

# Back-to-back searches need two sets, so lines stop being a scalarset. The
# history is cut to keep the run short.
TWO_SETS := -e 's/LineId : scalarset(LINES);/LineId : 0..LINES-1;/' \
	-e 's/^  return 0;$$/  return x % SETS;/' \
	-e 's/^  LINES : 2;/  LINES : 3;/' -e 's/^  SETS : 1;/  SETS : 2;/' \
	-e 's/^  ENTRIES : 3;/  ENTRIES : 2;/' \
	-e 's/^  RESETS : 2;/  RESETS : 0;/' -e 's/^  INVALS : 2;/  INVALS : 0;/'

messages_two_sets:
	@mkdir -p $(BUILD)
	sed $(TWO_SETS) $(MESSAGES) > $(BUILD)/l2c_messages_two_sets.m
	$(call check,l2c_messages_two_sets,$(BUILD)/l2c_messages_two_sets.m)

# Two exchanges cut in a row leave two old answers in the mesh, so the channel
# to the cluster holds two packets.
THREE_RESETS := -e 's/^  RESETS : 2;/  RESETS : 3;/' \
	-e 's/^  CLUSTER_BUFFERS : 1;/  CLUSTER_BUFFERS : 2;/'

messages_three_resets:
	@mkdir -p $(BUILD)
	sed $(THREE_RESETS) -e 's/^  SYNC_NUMBERS : 2;/  SYNC_NUMBERS : 4;/' \
	  $(MESSAGES) > $(BUILD)/l2c_messages_three_resets.m
	$(call check,l2c_messages_three_resets,$(BUILD)/l2c_messages_three_resets.m)

tag_pipeline:
	$(call check,l2c_tag_pipeline,$(PIPELINE))

# Each counterexample switches one proposed change off and must fail with its
# own error.

# Run the message model's counterexamples on one thread. With more, the order
# of the search varies and the first error met can be another symptom of the
# same fault.
MESSAGE_COUNTEREXAMPLES := cex_fill_requester cex_marked_data cex_victim_sharers \
	cex_victim_wait cex_sync cex_sync_number cex_sync_wrap cex_home_holds cex_order \
	cex_entry_margin
$(MESSAGE_COUNTEREXAMPLES): override THREADS := 1

counterexamples: cex_fill_requester cex_marked_data cex_victim_sharers cex_victim_wait \
	cex_sync cex_sync_number cex_sync_wrap cex_home_holds cex_order cex_entry_margin \
	cex_command_first cex_pending_write cex_same_set

cex_fill_requester:
	@mkdir -p $(BUILD)
	sed 's/INVAL_NAMES_FILL_REQUESTER : true/INVAL_NAMES_FILL_REQUESTER : false/' \
	  $(MESSAGES) > $(BUILD)/$@.m
	$(call check,$@,$(BUILD)/$@.m,an L1 copy that the home does not know of)

cex_marked_data:
	@mkdir -p $(BUILD)
	sed 's/MARKED_DATA_NOT_KEPT : true/MARKED_DATA_NOT_KEPT : false/' \
	  $(MESSAGES) > $(BUILD)/$@.m
	$(call check,$@,$(BUILD)/$@.m,an L1 copy that the home does not know of)

cex_victim_sharers:
	@mkdir -p $(BUILD)
	sed 's/VICTIM_SHARERS_WRITTEN_BACK : true/VICTIM_SHARERS_WRITTEN_BACK : false/' \
	  $(MESSAGES) > $(BUILD)/$@.m
	$(call check,$@,$(BUILD)/$@.m,an L1 copy that the home does not know of)

cex_victim_wait:
	@mkdir -p $(BUILD)
	sed 's/INVAL_WAITS_FOR_VICTIM : true/INVAL_WAITS_FOR_VICTIM : false/' \
	  $(MESSAGES) > $(BUILD)/$@.m
	$(call check,$@,$(BUILD)/$@.m,deadlock)

# With a second reset the checker meets another symptom of this fault first
# (the home holds two fill requests for one line), so the target keeps one.
cex_sync:
	@mkdir -p $(BUILD)
	sed -e 's/SYNC_ENDS_HOME_WAITS : true/SYNC_ENDS_HOME_WAITS : false/' \
	  -e 's/^  RESETS : 2;/  RESETS : 1;/' \
	  $(MESSAGES) > $(BUILD)/$@.m
	$(call check,$@,$(BUILD)/$@.m,deadlock)

cex_sync_number:
	@mkdir -p $(BUILD)
	sed 's/SYNC_NUMBER_MATCHES : true/SYNC_NUMBER_MATCHES : false/' \
	  $(MESSAGES) > $(BUILD)/$@.m
	$(call check,$@,$(BUILD)/$@.m,answer the home did not expect)

# With three exchanges and numbers modulo 2, the first answer can wait in the
# mesh until the third exchange carries its number again.
cex_sync_wrap:
	@mkdir -p $(BUILD)
	sed $(THREE_RESETS) $(MESSAGES) > $(BUILD)/$@.m
	$(call check,$@,$(BUILD)/$@.m,answer the home did not expect)

cex_home_holds:
	@mkdir -p $(BUILD)
	sed 's/HOME_HOLDS_FREQ_FOR_WB : true/HOME_HOLDS_FREQ_FOR_WB : false/' \
	  $(MESSAGES) > $(BUILD)/$@.m
	$(call check,$@,$(BUILD)/$@.m,a bank holds its own line and current data)

cex_order:
	@mkdir -p $(BUILD)
	sed 's/CHECK_INVAL_WB_ORDER : false/CHECK_INVAL_WB_ORDER : true/' \
	  $(MESSAGES) > $(BUILD)/$@.m
	$(call check,$@,$(BUILD)/$@.m,a FREQ overtook a write-back of its line)

cex_entry_margin:
	@mkdir -p $(BUILD)
	sed -e 's/ENTRY_MARGIN_FOR_COMBINE : true/ENTRY_MARGIN_FOR_COMBINE : false/' $(TWO_SETS) \
	  $(MESSAGES) > $(BUILD)/$@.m
	$(call check,$@,$(BUILD)/$@.m,no free transit entry at combine)

cex_command_first:
	@mkdir -p $(BUILD)
	sed 's/COMMAND_FIRST : true/COMMAND_FIRST : false/' $(PIPELINE) > $(BUILD)/$@.m
	$(call check,$@,$(BUILD)/$@.m,a lookup reads a row that lacks a completed write)

# The race needs a command for the other set in the slot before, so two sets.
cex_pending_write:
	@mkdir -p $(BUILD)
	sed -e 's/PENDING_WRITE_IN_USE : true/PENDING_WRITE_IN_USE : false/' \
	  -e 's/^  SETS : 1;/  SETS : 2;/' -e 's/^  WAYS : 2;/  WAYS : 1;/' \
	  -e 's/^  LINES : 3;/  LINES : 4;/' -e 's/^  PACKETS : 2;/  PACKETS : 3;/' \
	  $(PIPELINE) > $(BUILD)/$@.m
	$(call check,$@,$(BUILD)/$@.m,a tag write lands on a way that holds another line)

cex_same_set:
	@mkdir -p $(BUILD)
	sed 's/SAME_SET_RULE : true/SAME_SET_RULE : false/' $(PIPELINE) > $(BUILD)/$@.m
	$(call check,$@,$(BUILD)/$@.m,a lookup misses a commanded update of its set)

clean:
	rm -f $(BUILD)/l2c_* $(BUILD)/cex_*
