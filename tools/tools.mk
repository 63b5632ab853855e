build/%/synth.v: build/%/synth.inputs
	gatesyn tools/synth.tcl $* build/$* $(RTL_$*) > build/$*/synth.log 2>&1 || \
		{ tail -n 20 build/$*/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' build/$*/synth.log
