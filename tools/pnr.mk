PNR := laypnr
PNR_THREADS ?= 4
PNR_STAGES := floorplan scan_swap global_place scan_stitch place
PNR_PARTITIONS := ldq_bank ldq_pred
PNR_LIB := $(addprefix flow/lib/,settings.tcl procs.tcl scan.tcl common.tcl)

pnr_previous_scan_swap := floorplan
pnr_previous_global_place := scan_swap
pnr_previous_scan_stitch := global_place
pnr_previous_place := scan_stitch

pnr_blocks_ldq_top := $(foreach p,$(PNR_PARTITIONS),build/$(p)/$(p).lef build/$(p)/$(p)_slow.lib build/$(p)/$(p)_fast.lib)

# a stage reruns when the content of its inputs changes, not their dates
pnr_inputs = $(PNR_LIB) flow/lib/$(2).tcl $(wildcard flow/$(1)/*.tcl) constraints/$(1).sdc \
	$(if $(filter floorplan,$(2)),build/$(1)/synth.v $(pnr_blocks_$(1)),build/$(1)/$(pnr_previous_$(2)).odb)
pnr_sum = $(shell cat $(1) 2>/dev/null | sha256sum | cut -c1-32)
pnr_run = mkdir -p build/$(1)/logs && \
	LEVEL=$(1) NETLIST=build/$(1)/synth.v SDC_FILE=constraints/$(1).sdc $(3) \
	$(PNR) -threads $(PNR_THREADS) -exit -log build/$(1)/logs/$(2)$(4).log flow/lib/$(2).tcl > /dev/null || \
	{ grep -E 'ERROR|Error' build/$(1)/logs/$(2)$(4).log | tail -n 5; exit 1; }

define pnr_level
.PHONY: pnr-$(1) $(addsuffix -$(1),$(PNR_STAGES))
pnr-$(1): build/$(1)/place.odb

$(foreach stage,$(PNR_STAGES),$(stage)-$(1): build/$(1)/$(stage).odb
)
$(foreach stage,$(PNR_STAGES),build/$(1)/$(stage).inputs: $(filter build/%,$(call pnr_inputs,$(1),$(stage))) FORCE
	@echo '$$(call pnr_sum,$(call pnr_inputs,$(1),$(stage)))' | cmp -s - $$@ || \
		echo '$$(call pnr_sum,$(call pnr_inputs,$(1),$(stage)))' > $$@

build/$(1)/$(stage).odb: build/$(1)/$(stage).inputs
	$$(call pnr_run,$(1),$(stage))
	@cat build/$(1)/reports/$(stage).summary 2>/dev/null || true
)
build/$(1)/placed.def: build/$(1)/place.odb
endef

$(foreach level,$(LEVELS),$(eval $(call pnr_level,$(level))))

# partition views for the top, one corner a session
define pnr_views
.PHONY: views-$(1)
views-$(1): build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_fast.lib build/$(1)/$(1)_typical.lib
build/$(1)/$(1).lef: build/$(1)/place.odb flow/lib/abstract.tcl
	$$(call pnr_run,$(1),abstract,CORNER=slow,_slow)
build/$(1)/$(1)_slow.lib: build/$(1)/$(1).lef
build/$(1)/$(1)_fast.lib: build/$(1)/place.odb flow/lib/abstract.tcl
	$$(call pnr_run,$(1),abstract,CORNER=fast,_fast)
build/$(1)/$(1)_typical.lib: build/$(1)/place.odb flow/lib/abstract.tcl
	$$(call pnr_run,$(1),abstract,CORNER=typical,_typical)
endef

$(foreach partition,$(PNR_PARTITIONS),$(eval $(call pnr_views,$(partition))))

# global route of the top over the placed partitions
.PHONY: route-ldq_top
route-ldq_top: build/ldq_top/global_route.odb
build/ldq_top/global_route.odb: build/ldq_top/place.odb flow/lib/global_route.tcl
	$(call pnr_run,ldq_top,global_route)

# macro pin access and the paths from the macros' reads
.PHONY: macros-ldq_pred
macros-ldq_pred: build/ldq_pred/place.odb flow/lib/macro_report.tcl
	$(call pnr_run,ldq_pred,macro_report)
