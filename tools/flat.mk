FLAT_THREADS ?= 4

# flat timing of the routed top with every partition's netlist and parasitics, by mode
.PHONY: flat flat-func flat-shift
flat: flat-func flat-shift
flat-func flat-shift: flat-%:
	@mkdir -p build/flat/$*
	LDQ_MODE=$* laypnr -threads $(FLAT_THREADS) -exit -log build/flat/$*/flat.log scripts/flat_timing.tcl > /dev/null || \
		{ grep -E 'ERROR|Error' build/flat/$*/flat.log | tail -n 5; exit 1; }
	@cat build/flat/$*/summary.txt
