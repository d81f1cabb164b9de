# Murphi models of the ordering protocol, checked with rumur
SHELL := /bin/bash
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
LIMIT ?= 300
BUILD ?= ../../build/murphi

.NOTPARALLEL:

# Each check is one model with some of its constants changed. The checks
# marked fail run the model on a known fault and pass only when the
# checker finds it.
CHECKS := messages messages_stalls messages_writes3 messages_reset order_pipeline \
          messages_marker_first messages_return_room messages_no_timeout \
          messages_reset_keeps_pend messages_reset_no_loss \
          order_pipeline_no_forward order_pipeline_one_forward
MESSAGES := $(filter messages%,$(CHECKS))
PIPELINE := $(filter order_pipeline%,$(CHECKS))
RESETS := $(filter messages_reset%,$(CHECKS))

.PHONY: model clean $(CHECKS)

model: $(CHECKS)
	@cd $(BUILD) && cat $(addsuffix .result,$(CHECKS))
	@cd $(BUILD) && passed=$$(cat $(addsuffix .result,$(CHECKS)) | grep -c '^PASS'); \
	 echo "$$passed passed, $$(( $(words $(CHECKS)) - passed )) failed"; \
	 test $$passed -eq $(words $(CHECKS))

$(MESSAGES): MODEL = wcb_messages
$(PIPELINE): MODEL = wcb_order_pipeline

# The reset runs drop the core change, which the reset does not touch, to
# stay within five minutes, and allow one pending fence per stream so that
# a fence after the reset meets the pending count.
$(RESETS): SET = LINK_RESET=true PEND_LIMIT=1 CORES=1

messages_stalls: SET = PEND_LIMIT=1 MARKER_DEPTH=1
messages_writes3: SET = WRITES=3 PROGRESS=false
messages_marker_first: SET = MARKER_WAITS=false
messages_return_room: SET = RETURN_ROOM_COUNTS_GRANTED=false
messages_no_timeout: SET = TIMEOUTS=false
messages_reset_keeps_pend: SET += RESET_CLEARS_PEND=false
messages_reset_no_loss: SET += RESET_MARKS_LOSS=false
order_pipeline_no_forward: SET = FORWARD_SLOTS=0
order_pipeline_one_forward: SET = FORWARD_SLOTS=1

# one thread gives the shortest counterexample, and the same one each run
FAILS := messages_marker_first messages_return_room messages_no_timeout \
         messages_reset_keeps_pend messages_reset_no_loss \
         order_pipeline_no_forward order_pipeline_one_forward
$(FAILS): EXPECT = fail
$(FAILS): THREADS = 1

$(CHECKS):
	@mkdir -p $(BUILD)
	@sed -e '/^const/,/^type/!b' \
	  $(foreach s,$(SET),-e 's/^  $(firstword $(subst =, ,$(s))):.*/  $(subst =,: ,$(s));/') \
	  $(MODEL).m > $(BUILD)/$@.m
	@for s in $(SET); do \
	  grep -q "^  $${s%%=*}: $${s#*=};" $(BUILD)/$@.m || { echo "$@: no constant $${s%%=*}"; exit 1; }; \
	done
	@$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck \
	  $(BUILD)/$@.m --output $(BUILD)/$@.c
	@$(CC) -O2 -mcx16 -pthread $(BUILD)/$@.c -o $(BUILD)/$@
	@echo "checking $@ $(SET)"
	@status=0; \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	size=$$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired in [0-9]*s\)\./\1/p' $(BUILD)/$@.log); \
	found=$$(grep -A2 'error trace for the error' $(BUILD)/$@.log | tail -n 1 | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //'); \
	found=$${found:-$$(grep -m 1 'violated' $(BUILD)/$@.log | sed 's/^[[:space:]]*//')}; \
	if [ $$status -eq 124 ]; then \
	  echo "FAIL $@: not finished in $(LIMIT) s" > $(BUILD)/$@.result; \
	elif [ "$(EXPECT)" = fail ] && [ $$status -eq 1 ] && [ -n "$$found" ]; then \
	  echo "PASS $@: fails as it must ($$found), $$size" > $(BUILD)/$@.result; \
	elif [ "$(EXPECT)" != fail ] && [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "PASS $@: $$size" > $(BUILD)/$@.result; \
	else \
	  echo "FAIL $@: exit $$status $${found:-no result}, $$size" > $(BUILD)/$@.result; \
	fi; \
	cat $(BUILD)/$@.result

clean:
	rm -rf $(BUILD)
