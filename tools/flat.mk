FLAT_THREADS ?= 4
FLAT_DIR ?= build/flat
FLAT_ECO_DIR ?= build/flat-eco

# flat timing of the routed top with every partition's netlist and parasitics, by mode
.PHONY: flat flat-func flat-shift
flat: flat-func flat-shift
flat-func flat-shift: flat-%:
	@mkdir -p $(FLAT_DIR)/$*
	LDQ_MODE=$* FLAT_REPORTS=$(FLAT_DIR)/$* laypnr -threads $(FLAT_THREADS) -exit -log $(FLAT_DIR)/$*/flat.log scripts/flat_timing.tcl > /dev/null || \
		{ grep -E 'ERROR|Error' $(FLAT_DIR)/$*/flat.log | tail -n 5; exit 1; }
	@cat $(FLAT_DIR)/$*/reference.txt $(FLAT_DIR)/$*/summary.txt $(FLAT_DIR)/$*/verdict.txt

# the revision: each level's ECO layout under the top's constraints and the revision's
.PHONY: flat-eco flat-eco-func flat-eco-shift
flat-eco: flat-eco-func flat-eco-shift
flat-eco-func flat-eco-shift: flat-eco-%:
	@mkdir -p $(FLAT_ECO_DIR)/$*
	LDQ_MODE=$* FLAT_BUILD=build/eco FLAT_SDC="constraints/ldq_top.sdc eco/revision.sdc" FLAT_REPORTS=$(FLAT_ECO_DIR)/$* FLAT_LABEL="eco $*" \
		laypnr -threads $(FLAT_THREADS) -exit -log $(FLAT_ECO_DIR)/$*/flat.log scripts/flat_timing.tcl > /dev/null || \
		{ grep -E 'ERROR|Error' $(FLAT_ECO_DIR)/$*/flat.log | tail -n 5; exit 1; }
	@cat $(FLAT_ECO_DIR)/$*/reference.txt $(FLAT_ECO_DIR)/$*/summary.txt $(FLAT_ECO_DIR)/$*/verdict.txt

# the check must fail on a design that misses: the same layout against a 700 ps clock
.PHONY: flat-negative
flat-negative:
	@mkdir -p $(FLAT_DIR)/negative
	@rm -f $(FLAT_DIR)/negative/verdict.txt
	@if LDQ_MODE=func FLAT_SDC=tests/cases/flat_tight.sdc FLAT_REPORTS=$(FLAT_DIR)/negative \
		laypnr -threads $(FLAT_THREADS) -exit -log $(FLAT_DIR)/negative/flat.log scripts/flat_timing.tcl > /dev/null 2>&1; then \
		echo "FAIL flat-negative: a 700 ps clock passed"; exit 1; fi
	@grep -q '^FAIL flat timing func' $(FLAT_DIR)/negative/verdict.txt || \
		{ echo "FAIL flat-negative: no FAIL verdict, see $(FLAT_DIR)/negative/flat.log"; exit 1; }
	@echo "PASS flat-negative: $$(cat $(FLAT_DIR)/negative/verdict.txt)"
