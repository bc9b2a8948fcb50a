# ----------------------------------------------------------------------
# model.mk    Model checks of the merge and wrap ordering rules
# ----------------------------------------------------------------------

MODEL_DIR     ?= build/model
MODEL_SOURCES := formal/ordering.m formal/merge_pipeline.m
MODEL_NAMES   := $(basename $(notdir $(MODEL_SOURCES)))
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -std=c11 -O2 -mcx16
MODEL_LIBS    ?= -lpthread

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODEL_NAMES)))

$(MODEL_DIR)/%.c: formal/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< $(MODEL_LIBS)

# A run that is cut off by the time limit exits 124 and fails like an error.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_DIR)/$*.log 2>&1 \
	  || { status=$$?; tail -n 40 $(MODEL_DIR)/$*.log; echo "model $*: failed with status $$status"; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep -A 3 "State Space Explored" $(MODEL_DIR)/$*.log | tee $@
