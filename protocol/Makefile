BUILD ?= ../build
NUM_THREADS ?= 4
TIME_LIMIT ?= 300

OUT := $(BUILD)/protocol
MODELS := host_handshake counter_store

RUMUR_FLAGS := --threads $(NUM_THREADS) --deadlock-detection stuttering

.PHONY: all clean
.SECONDARY:
all: $(MODELS:%=$(OUT)/%.result)

$(OUT)/%.c: %.m
	@mkdir -p $(OUT)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%.verifier: $(OUT)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on an error; its summary line is checked too
$(OUT)/%.result: $(OUT)/%.verifier
	@rm -f $@
	timeout $(TIME_LIMIT) $< > $(OUT)/$*.log 2>&1 || { tail -n 40 $(OUT)/$*.log; echo "$* failed"; exit 1; }
	grep -q "No error found" $(OUT)/$*.log || { tail -n 40 $(OUT)/$*.log; echo "$* has no summary"; exit 1; }
	grep -A 2 "State Space Explored" $(OUT)/$*.log | tail -n 1 | tee $@

clean:
	rm -rf $(OUT)
