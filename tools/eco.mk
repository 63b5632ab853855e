# the extended-lifetime revision: an ECO on each level's routed database, partitions first
ECO_DIR := build/eco
ECO_FILES := eco/eco.tcl eco/settings.tcl eco/procs.tcl eco/open_extraction.tcl eco/revision.sdc tools/hooks/eco_repair.tcl $(PNR_LIB)
eco_blocks_ldq_top := $(foreach p,$(PNR_PARTITIONS),$(ECO_DIR)/$(p)/$(p).lef $(ECO_DIR)/$(p)/$(p)_slow.lib $(ECO_DIR)/$(p)/$(p)_fast.lib)
eco_gds_blocks_ldq_top := $(PNR_PARTITIONS)

eco_env = LEVEL=$(1) BUILD_DIR=$(ECO_DIR)/$(1) NETLIST=build/$(1)/synth.v SDC_FILE=$(ECO_DIR)/$(1)/constraints.sdc \
	LDQ_MODE=layout ECO_REPAIR_TCL=tools/hooks/eco_repair.tcl
eco_run = mkdir -p $(ECO_DIR)/$(1)/logs && $(call eco_env,$(1)) $(3) \
	$(PNR) -threads $(PNR_THREADS) -exit -log $(ECO_DIR)/$(1)/logs/$(2).log $(4) > /dev/null || \
	{ grep -E 'ERROR|Error' $(ECO_DIR)/$(1)/logs/$(2).log | tail -n 5; exit 1; }

.PHONY: eco
eco: $(addprefix eco-,$(LEVELS))

define eco_level
.PHONY: eco-$(1)
eco-$(1): $(ECO_DIR)/$(1)/finish.odb $(ECO_DIR)/$(1)/final.gds $(ECO_DIR)/$(1)/$(1).lef $(ECO_DIR)/$(1)/$(1)_fast.lib $(ECO_DIR)/$(1)/$(1)_typical.lib

$(ECO_DIR)/$(1)/constraints.sdc: constraints/$(1).sdc eco/revision.sdc
	@mkdir -p $$(@D)
	cat constraints/$(1).sdc eco/revision.sdc > $$@

# reruns when the content of the base database, the scripts or the partitions' revised views changes
$(ECO_DIR)/$(1)/eco.inputs: build/$(1)/finish.odb $(ECO_DIR)/$(1)/constraints.sdc $(eco_blocks_$(1)) FORCE
	@mkdir -p $$(@D)
	@echo '$$(call pnr_sum,build/$(1)/finish.odb $(ECO_DIR)/$(1)/constraints.sdc $(ECO_FILES) $(eco_blocks_$(1)))' | cmp -s - $$@ || \
		echo '$$(call pnr_sum,build/$(1)/finish.odb $(ECO_DIR)/$(1)/constraints.sdc $(ECO_FILES) $(eco_blocks_$(1)))' > $$@

$(ECO_DIR)/$(1)/finish.odb: $(ECO_DIR)/$(1)/eco.inputs
	$$(call eco_run,$(1),eco,,eco/eco.tcl)
	@cat $(ECO_DIR)/$(1)/reports/final.summary $(ECO_DIR)/$(1)/reports/eco_changes.rpt
$(ECO_DIR)/$(1)/final.def $(ECO_DIR)/$(1)/final.v $(ECO_DIR)/$(1)/final.spef: $(ECO_DIR)/$(1)/finish.odb

$(ECO_DIR)/$(1)/final.gds: $(ECO_DIR)/$(1)/finish.odb flow/lib/gds_merge.py $(foreach p,$(eco_gds_blocks_$(1)),$(ECO_DIR)/$(p)/final.gds)
	$$(PYTHON_EXE) flow/lib/gds_merge.py $$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(ECO_DIR)/$(1)/final.def $$@ \
		--lef $$(PNR_TECH_LEF) $$(PNR_CELL_LEFS) $$(PNR_MACRO_LEFS) $(foreach p,$(eco_gds_blocks_$(1)),$(ECO_DIR)/$(p)/$(p).lef) \
		--cells $$(PNR_CELL_GDS) $(if $(eco_gds_blocks_$(1)),--blocks $(foreach p,$(eco_gds_blocks_$(1)),$(ECO_DIR)/$(p)/final.gds)) \
		--allow-empty '^fake'

# the revised views, one corner a session
$(ECO_DIR)/$(1)/$(1).lef: $(ECO_DIR)/$(1)/finish.odb flow/lib/abstract.tcl
	$$(call eco_run,$(1),abstract_slow,CORNER=slow,flow/lib/abstract.tcl)
$(ECO_DIR)/$(1)/$(1)_slow.lib: $(ECO_DIR)/$(1)/$(1).lef
$(ECO_DIR)/$(1)/$(1)_fast.lib: $(ECO_DIR)/$(1)/finish.odb flow/lib/abstract.tcl
	$$(call eco_run,$(1),abstract_fast,CORNER=fast,flow/lib/abstract.tcl)
$(ECO_DIR)/$(1)/$(1)_typical.lib: $(ECO_DIR)/$(1)/finish.odb flow/lib/abstract.tcl
	$$(call eco_run,$(1),abstract_typical,CORNER=typical,flow/lib/abstract.tcl)
endef

$(foreach level,$(LEVELS),$(eval $(call eco_level,$(level))))

# hand-off views of the revision, with the scripts that made it
.PHONY: handoff-eco $(addprefix handoff-eco-,$(LEVELS))
handoff-eco: $(addprefix handoff-eco-,$(LEVELS))
$(addprefix handoff-eco-,$(LEVELS)): handoff-eco-%: eco-%
	$(call handoff_views,$*,$(ECO_DIR),$(HANDOFF)/eco/$*,$(HANDOFF_LOGS)/eco/$*,$(ECO_DIR)/$*/constraints.sdc,eco/eco.tcl eco/settings.tcl eco/procs.tcl eco/open_extraction.tcl eco/revision.sdc tools/hooks/eco_repair.tcl)
