# synthesis of the metal-only fix's RTL, for its cone and for the equivalence check
METAL_RTL_ldq_pred := $(patsubst rtl/%,$(METAL)/rtl/%,$(filter-out $(PACKAGE),$(RTL_ldq_pred)))
METAL_SYNTH_INPUTS = $(METAL)/rtl/ldq_pkg.sv $(METAL_RTL_ldq_pred) constraints/ldq_pred.sdc tools/synth.tcl
$(METAL)/ldq_pred/synth.inputs: $(METAL)/rtl/patched FORCE
	@mkdir -p $(@D)
	@echo '$(call content,$(METAL_SYNTH_INPUTS))' | cmp -s - $@ || echo '$(call content,$(METAL_SYNTH_INPUTS))' > $@
$(METAL)/ldq_pred/synth.v: $(METAL)/ldq_pred/synth.inputs
	gatesyn tools/synth.tcl ldq_pred $(@D) $(METAL)/rtl/ldq_pkg.sv $(METAL_RTL_ldq_pred) > $(@D)/synth.log 2>&1 || \
		{ tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# the fix by metal only on the routed base: netlist edits onto spares, the changed nets routed
# with every other net held, and their wiring spliced into the edited database
METAL_PRED := $(METAL)/ldq_pred
METAL_FILES := eco/metal/fix.tcl eco/metal/route_fix.tcl eco/metal/splice.py eco/metal/finish.tcl
metal_env = LEVEL=ldq_pred BUILD_DIR=$(METAL_PRED) SDC_FILE=constraints/ldq_pred.sdc LDQ_MODE=layout \
	FIX_NETS=$(METAL_PRED)/fix_nets.txt
metal_run = mkdir -p $(METAL_PRED)/logs && $(metal_env) $(2) \
	$(PNR) -threads $(PNR_THREADS) -exit -log $(METAL_PRED)/logs/$(1).log $(3) > /dev/null || \
	{ grep -E 'ERROR|Error|unrouted net|pieces' $(METAL_PRED)/logs/$(1).log | tail -n 5; exit 1; }

.PHONY: metal-ldq_pred
metal-ldq_pred: $(METAL_PRED)/synth.v $(METAL_PRED)/finish.odb $(METAL_PRED)/final.gds $(METAL_PRED)/ldq_pred.lef \
	$(METAL_PRED)/ldq_pred_fast.lib $(METAL_PRED)/ldq_pred_typical.lib

$(METAL_PRED)/metal.inputs: build/ldq_pred/final.def FORCE
	@mkdir -p $(@D)
	@echo '$(call pnr_sum,build/ldq_pred/final.def $(METAL_FILES) $(PNR_LIB))' | cmp -s - $@ || \
		echo '$(call pnr_sum,build/ldq_pred/final.def $(METAL_FILES) $(PNR_LIB))' > $@

$(METAL_PRED)/final.def: $(METAL_PRED)/metal.inputs
	$(call metal_run,fix,DEF_FILE=build/ldq_pred/final.def FIX_DEF=$(METAL_PRED)/edited.def,eco/metal/fix.tcl)
	@grep '^base:\|^metal fix:' $(METAL_PRED)/logs/fix.log
	$(call metal_run,route_fix,DEF_FILE=$(METAL_PRED)/edited.def FIX_DEF_OUT=$(METAL_PRED)/fix_routed.def,eco/metal/route_fix.tcl)
	@grep -E '^(held|routed) ' $(METAL_PRED)/logs/route_fix.log
	python3 eco/metal/splice.py splice $(METAL_PRED)/edited.def $(METAL_PRED)/fix_routed.def $(METAL_PRED)/fix_nets.txt $@.tmp
	python3 eco/metal/splice.py compare build/ldq_pred/final.def $@.tmp $(METAL_PRED)/fix_nets.txt --edited
	$(call metal_run,check,DEF_FILE=$@.tmp FIX_STEP=check,eco/metal/route_fix.tcl)
	@grep '^check ' $(METAL_PRED)/logs/check.log
	mv $@.tmp $@

$(METAL_PRED)/finish.odb: $(METAL_PRED)/final.def
	$(call metal_run,finish,DEF_FILE=$<,eco/metal/finish.tcl)
	@cat $(METAL_PRED)/reports/final.summary
$(METAL_PRED)/final.v $(METAL_PRED)/final.spef: $(METAL_PRED)/finish.odb

$(METAL_PRED)/final.gds: $(METAL_PRED)/final.def flow/lib/gds_merge.py
	$(PYTHON_EXE) flow/lib/gds_merge.py $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $< $@ \
		--lef $(PNR_TECH_LEF) $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS) --cells $(PNR_CELL_GDS) --allow-empty '^fake'

# the fixed predictor's views, one corner a session
$(METAL_PRED)/ldq_pred.lef: $(METAL_PRED)/finish.odb flow/lib/abstract.tcl
	$(call metal_run,abstract_slow,CORNER=slow,flow/lib/abstract.tcl)
$(METAL_PRED)/ldq_pred_slow.lib: $(METAL_PRED)/ldq_pred.lef
$(METAL_PRED)/ldq_pred_fast.lib: $(METAL_PRED)/finish.odb flow/lib/abstract.tcl
	$(call metal_run,abstract_fast,CORNER=fast,flow/lib/abstract.tcl)
$(METAL_PRED)/ldq_pred_typical.lib: $(METAL_PRED)/finish.odb flow/lib/abstract.tcl
	$(call metal_run,abstract_typical,CORNER=typical,flow/lib/abstract.tcl)

# the base top with the fixed predictor's GDS
METAL_TOP := $(METAL)/ldq_top
.PHONY: metal-ldq_top
metal-ldq_top: $(METAL_TOP)/final.gds
$(METAL_TOP)/final.gds: build/ldq_top/final.def build/ldq_bank/final.gds $(METAL_PRED)/final.gds flow/lib/gds_merge.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/lib/gds_merge.py $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt build/ldq_top/final.def $@ \
		--lef $(PNR_TECH_LEF) $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS) build/ldq_bank/ldq_bank.lef $(METAL_PRED)/ldq_pred.lef \
		--cells $(PNR_CELL_GDS) --blocks build/ldq_bank/final.gds $(METAL_PRED)/final.gds --allow-empty '^fake'

# flat timing of the fixed hierarchy: the base top and banks with the fixed predictor
FLAT_METAL_DIR ?= build/flat-metal
.PHONY: flat-metal flat-metal-func flat-metal-shift
flat-metal: flat-metal-func flat-metal-shift
flat-metal-func flat-metal-shift: flat-metal-%: $(METAL_PRED)/finish.odb
	@mkdir -p $(FLAT_METAL_DIR)/$*
	LDQ_MODE=$* FLAT_BUILD_ldq_pred=$(METAL_PRED) FLAT_REPORTS=$(FLAT_METAL_DIR)/$* FLAT_LABEL="metal $*" \
		laypnr -threads $(FLAT_THREADS) -exit -log $(FLAT_METAL_DIR)/$*/flat.log scripts/flat_timing.tcl > /dev/null || \
		{ grep -E 'ERROR|Error' $(FLAT_METAL_DIR)/$*/flat.log | tail -n 5; exit 1; }
	@cat $(FLAT_METAL_DIR)/$*/reference.txt $(FLAT_METAL_DIR)/$*/summary.txt $(FLAT_METAL_DIR)/$*/verdict.txt

# hand-off of the fix: the fixed predictor's views and constraints, its abstract held to the base's,
# the masks that change, the fix's scripts, and the top's GDS with the fixed predictor
METAL_HANDOFF := $(HANDOFF)/metal
METAL_SCRIPTS := eco/metal/read_window.patch $(METAL_FILES)
.PHONY: handoff-metal
handoff-metal: metal-ldq_pred metal-ldq_top
	$(call handoff_views,ldq_pred,$(METAL),$(METAL_HANDOFF)/ldq_pred,$(HANDOFF_LOGS)/metal/ldq_pred,constraints/ldq_pred.sdc,$(METAL_SCRIPTS))
	python3 scripts/lef_equal.py build/ldq_pred/ldq_pred.lef $(METAL_HANDOFF)/ldq_pred/ldq_pred.lef | tee $(METAL_HANDOFF)/ldq_pred/abstract_check.txt
	$(PYTHON_EXE) eco/metal/layer_diff.py build/ldq_pred/final.gds $(METAL_HANDOFF)/ldq_pred/ldq_pred.gds \
		--names $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp | tee $(METAL_HANDOFF)/ldq_pred/masks.txt
	cp $(METAL_PRED)/fix_nets.txt $(METAL_HANDOFF)/ldq_pred/
	mkdir -p $(METAL_HANDOFF)/ldq_top
	cp $(METAL_TOP)/final.gds $(METAL_HANDOFF)/ldq_top/ldq_top.gds
	cd $(METAL_HANDOFF)/ldq_pred && find . -type f ! -name SHA256SUMS -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS
	@awk '!done && $$1 == "RECT" { $$5 = $$5 + 1; done = 1 } 1' \
		$(METAL_HANDOFF)/ldq_pred/ldq_pred.lef > $(HANDOFF_LOGS)/metal/ldq_pred/abstract_negative.lef
	@! python3 scripts/lef_equal.py build/ldq_pred/ldq_pred.lef $(HANDOFF_LOGS)/metal/ldq_pred/abstract_negative.lef > /dev/null || \
		{ echo "FAIL handoff-metal: the abstract check passed a changed pin shape"; exit 1; }
	@echo "PASS handoff-metal: the abstract check fails on a changed pin shape"

# the fix's own checks must fail on bad inputs: a splice that also moves a net not listed, and a
# GDS whose cells differ from the base's
.PHONY: metal-negative
metal-negative: build/ldq_pred/final.gds build/ldq_bank/final.gds
	@mkdir -p $(METAL)/negative
	@if python3 eco/metal/splice.py splice tests/cases/splice_base.def tests/cases/splice_extra_net.def \
		tests/cases/splice_nets.txt $(METAL)/negative/splice_extra_net.def > $(METAL)/negative/splice.log; then \
		echo "FAIL metal-negative: the splice passed a net outside the list"; exit 1; fi
	@grep -q '^FAIL 1 nets not listed have other wiring' $(METAL)/negative/splice.log || \
		{ echo "FAIL metal-negative: the splice failed for another reason, see $(METAL)/negative/splice.log"; exit 1; }
	@echo "PASS metal-negative: the splice fails on a net outside the list"
	@if $(PYTHON_EXE) eco/metal/layer_diff.py build/ldq_pred/final.gds build/ldq_bank/final.gds \
		--names $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $(METAL)/negative/layers.log 2>&1; then \
		echo "FAIL metal-negative: the mask check passed another layout"; exit 1; fi
	@echo "PASS metal-negative: the mask check fails on another layout ($$(grep -m1 FAIL $(METAL)/negative/layers.log))"

# picture of the fix: its added wiring around the spares it uses
.PHONY: metal-picture
metal-picture: $(METAL_PRED)/fix.png
$(METAL_PRED)/fix.png: build/ldq_pred/final.gds $(METAL_PRED)/final.gds $(METAL_PRED)/final.def eco/metal/fix_picture.py
	klayout -zz -r eco/metal/fix_picture.py -rd base=build/ldq_pred/final.gds -rd fixed=$(METAL_PRED)/final.gds \
		-rd def=$(METAL_PRED)/final.def -rd png=$@

# the fixed predictor's routed netlist proved equal to the changed RTL
.PHONY: equiv-metal
equiv-metal: $(METAL_PRED)/finish.odb
	@mkdir -p build/equiv/metal
	awk 'NR == FNR { map[$$1] = $$2; next } ($$2 in map) { $$2 = "\\" map[$$2] " " } 1' $(METAL_PRED)/register_map.txt \
		$(METAL_PRED)/final.v > build/equiv/metal/final_mapped.v
	@EQUIV_DIR=build/equiv/metal EQUIV_LIBS="$(equiv_libs)" EQUIV_CLOCKS="$(equiv_clocks_ldq_pred)" EQUIV_BOXES="" \
	EQUIV_SCAN=1 EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
	tools/equiv/check.sh ldq_pred build/equiv/metal/final_mapped.v $(METAL_PRED)/stages $(METAL)/rtl/ldq_pkg.sv $(METAL_RTL_ldq_pred)
