# make -f murphi/Makefile model      (from the repository root, or include it)

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= $(if $(BUILD),$(BUILD),$(MURPHI_DIR)/../build/store/murphi)
MURPHI_TIMEOUT ?= 300

RUMUR ?= rumur
MURPHI_CC ?= cc
RUMUR_FLAGS := --threads 2

# model name and rumur options
MODELS := store_handover store_pipeline store_count
store_handover_FLAGS := --deadlock-detection stuck
store_pipeline_FLAGS :=
store_count_FLAGS :=

# negative tests: model, constant switched to 1
BROKEN := store_handover:BROKEN_R8 store_handover:BROKEN_ABORT store_handover:BROKEN_FREE_DOWN \
  store_handover:BROKEN_IN_FLIGHT store_handover:BROKEN_SETTLE store_pipeline:BROKEN_GATE store_count:BROKEN_LATE

.PHONY: model model-good model-broken
model: model-good model-broken

model-good: $(foreach m,$(MODELS),$(MURPHI_BUILD)/$(m).pass)

model-broken: $(foreach b,$(BROKEN),$(MURPHI_BUILD)/$(subst :,.,$(b)).fail)

$(MURPHI_BUILD):
	mkdir -p $@

$(MURPHI_BUILD)/%.pass: $(MURPHI_DIR)/%.m FORCE | $(MURPHI_BUILD)
	$(RUMUR) -q $(RUMUR_FLAGS) $($*_FLAGS) --output $(MURPHI_BUILD)/$*.c $<
	$(MURPHI_CC) -O2 -mcx16 -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	rm -f $@
	@start=$$(date +%s%N); \
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1; rc=$$?; \
	end=$$(date +%s%N); \
	grep "states, .* rules fired" $(MURPHI_BUILD)/$*.log | sed "s/^\s*/$* /"; \
	echo "$* wall $$(( (end - start) / 1000000 )) ms, exit $$rc"; \
	test $$rc -eq 0 && grep -q "No error found" $(MURPHI_BUILD)/$*.log
	touch $@

# a negative test passes only when its verifier reports an error of its own
$(MURPHI_BUILD)/%.fail: FORCE | $(MURPHI_BUILD)
	@model=$(word 1,$(subst ., ,$*)); switch=$(word 2,$(subst ., ,$*)); \
	grep -q "^  $$switch: 0;" $(MURPHI_DIR)/$$model.m; \
	sed "s/^  $$switch: 0;/  $$switch: 1;/" $(MURPHI_DIR)/$$model.m > $(MURPHI_BUILD)/$*.m; \
	$(RUMUR) -q $(RUMUR_FLAGS) $$(test $$model = store_handover && echo --deadlock-detection stuck) \
	  --output $(MURPHI_BUILD)/$*.c $(MURPHI_BUILD)/$*.m; \
	$(MURPHI_CC) -O2 -mcx16 -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread; \
	rm -f $@; \
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1; rc=$$?; \
	awk '/error trace for the error/ {f = 1; next} f && NF {sub(/^[ \t]+/, ""); print "$* found: " $$0; exit}' $(MURPHI_BUILD)/$*.log; \
	echo "$* exit $$rc (a failure is expected)"; \
	test $$rc -eq 1 && grep -q "1 error(s) found" $(MURPHI_BUILD)/$*.log
	touch $@

.PHONY: FORCE model-clean
FORCE:

model-clean:
	rm -f $(MURPHI_BUILD)/*.pass $(MURPHI_BUILD)/*.fail
