# ----------------------------------------------------------------------------
# model.mk: Murphi models of the write ordering protocol
# ----------------------------------------------------------------------------

MODEL_DIR  := build/model
MODELS     := $(basename $(notdir $(wildcard formal/*.m)))
MODEL_BINS := $(addprefix $(MODEL_DIR)/,$(MODELS))
MODEL_LOGS := $(addsuffix .log,$(MODEL_BINS))

.PHONY: model
model: $(MODEL_LOGS)

# Verifier source
$(MODEL_DIR)/%.c: formal/%.m
	mkdir -p $(MODEL_DIR)
	rumur $< -o $@

# Verifier
$(MODEL_BINS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run counts only when the verifier exits cleanly and prints its closing
# verdict, so an error, a deadlock or a cut run all fail the target.
$(MODEL_LOGS): $(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	rm -f $@
	$< > $@.run 2>&1 || { tail -n 40 $@.run; exit 1; }
	grep -q 'No error found' $@.run || { tail -n 40 $@.run; exit 1; }
	grep -A 2 'State Space Explored' $@.run
	mv $@.run $@
