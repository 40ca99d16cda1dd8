BUILD ?= build
NUM_THREADS ?= 4

# the placed levels that the shift simulation reads; set it empty to take the databases as they stand
SCAN_FLUSH_PLACE ?= place-slice place-top
SCAN_FLUSH_DIR ?= $(BUILD)/scan_flush
# the stage whose databases are simulated
SCAN_FLUSH_STAGE ?= 3_place
scan_flush = python3 scripts/scan_flush.py --build $(BUILD) --out $(SCAN_FLUSH_DIR) --threads $(NUM_THREADS) \
  --slice-db $(BUILD)/anomaly_slice/$(SCAN_FLUSH_STAGE).odb --top-db $(BUILD)/anomaly_detector/$(SCAN_FLUSH_STAGE).odb

.PHONY: scan-flush scan-flush-self-test

scan-flush: $(SCAN_FLUSH_PLACE)
	$(scan_flush)

# the same simulation on two broken copies of the slice netlist, and the chain trace on an unbalanced
# chain and on a chain that ends on a synchronizer's first stage, which must all fail
scan-flush-self-test: $(SCAN_FLUSH_PLACE)
	$(scan_flush) --self-test
