BUILD ?= build
NUM_THREADS ?= 4

# the placed levels that the shift simulation reads; set it empty to take the databases as they stand
SCAN_FLUSH_PLACE ?= place-slice place-top
SCAN_FLUSH_DIR ?= $(BUILD)/scan_flush
scan_flush = python3 scripts/scan_flush.py --build $(BUILD) --out $(SCAN_FLUSH_DIR) --threads $(NUM_THREADS)

.PHONY: scan-flush scan-flush-self-test

scan-flush: $(SCAN_FLUSH_PLACE)
	$(scan_flush)

# the same simulation on two broken copies of the slice netlist, which must both fail
scan-flush-self-test: $(SCAN_FLUSH_PLACE)
	$(scan_flush) --self-test
