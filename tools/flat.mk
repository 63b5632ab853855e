FLAT_THREADS ?= 4

# flat timing of the routed top with every partition's netlist and parasitics, by mode
.PHONY: flat flat-func flat-shift
flat: flat-func flat-shift
flat-func flat-shift: flat-%:
	@mkdir -p build/flat/$*
	LDQ_MODE=$* laypnr -threads $(FLAT_THREADS) -exit -log build/flat/$*/flat.log scripts/flat_timing.tcl > /dev/null || \
		{ grep -E 'ERROR|Error' build/flat/$*/flat.log | tail -n 5; exit 1; }
	@cat build/flat/$*/summary.txt build/flat/$*/verdict.txt

# the check must fail on a design that misses: the same layout against a 700 ps clock
.PHONY: flat-negative
flat-negative:
	@mkdir -p build/flat/negative
	@if LDQ_MODE=func FLAT_SDC=tests/cases/flat_tight.sdc FLAT_REPORTS=build/flat/negative \
		laypnr -threads $(FLAT_THREADS) -exit -log build/flat/negative/flat.log scripts/flat_timing.tcl > /dev/null 2>&1; then \
		echo "FAIL flat-negative: a 700 ps clock passed"; exit 1; fi
	@grep -q '^FAIL flat timing func' build/flat/negative/verdict.txt || \
		{ echo "FAIL flat-negative: no FAIL verdict, see build/flat/negative/flat.log"; exit 1; }
	@echo "PASS flat-negative: $$(cat build/flat/negative/verdict.txt)"
