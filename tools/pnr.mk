PNR := laypnr
PNR_THREADS ?= 4
# a run repeats exactly only at the same thread count: the partitions run on 4 threads, the top on 8
PNR_TOP_THREADS ?= 8
pnr_threads_ldq_bank = $(PNR_THREADS)
pnr_threads_ldq_pred = $(PNR_THREADS)
pnr_threads_ldq_top = $(PNR_TOP_THREADS)
PYTHON_EXE ?= /opt/eda/bin/python3
PNR_STAGES := floorplan scan_swap global_place scan_stitch place cts groute route finish
PNR_PARTITIONS := ldq_bank ldq_pred
PNR_LIB := $(addprefix flow/lib/,settings.tcl procs.tcl scan.tcl common.tcl)

pnr_previous_scan_swap := floorplan
pnr_previous_global_place := scan_swap
pnr_previous_scan_stitch := global_place
pnr_previous_place := scan_stitch
pnr_previous_cts := place
pnr_previous_groute := cts
pnr_previous_route := groute
pnr_previous_finish := route

pnr_blocks_ldq_top := $(foreach p,$(PNR_PARTITIONS),build/$(p)/$(p).lef build/$(p)/$(p)_slow.lib build/$(p)/$(p)_fast.lib)

# the layout flow leaves the scan enable free, so that shift paths get hold repair
pnr_mode_ldq_bank := layout
pnr_mode_ldq_pred := layout
pnr_mode_ldq_top := layout

# A stage reruns when the content of its inputs changes, not their dates. The partitions' views
# count by content only: make views-PARTITION builds them ahead of the top.
# hooks that only some levels' scripts source
pnr_hooks_ldq_top := tools/hooks/post_floorplan.tcl tools/hooks/repair_hold.tcl flow/lib/supply_pins.tcl
# the partitions' supply pins are cut at the end
pnr_stage_inputs_finish := flow/lib/supply_pins.tcl
pnr_stage_inputs_scan_stitch := flow/lib/spares.tcl

pnr_inputs = $(PNR_LIB) flow/lib/$(2).tcl $(pnr_stage_inputs_$(2)) tools/hooks/post_detail_route.tcl $(pnr_hooks_$(1)) $(wildcard flow/$(1)/*.tcl) constraints/$(1).sdc \
	$(if $(filter floorplan,$(2)),build/$(1)/synth.v $(pnr_blocks_$(1)),build/$(1)/$(pnr_previous_$(2)).odb)
pnr_sum = $(shell cat $(1) 2>/dev/null | sha256sum | cut -c1-32)
pnr_run = mkdir -p build/$(1)/logs && \
	LEVEL=$(1) NETLIST=build/$(1)/synth.v SDC_FILE=constraints/$(1).sdc LDQ_MODE=$(pnr_mode_$(1)) \
	POST_DETAIL_ROUTE_TCL=tools/hooks/post_detail_route.tcl POST_FLOORPLAN_TCL=tools/hooks/post_floorplan.tcl REPAIR_HOLD_TCL=tools/hooks/repair_hold.tcl $(3) \
	$(PNR) -threads $(pnr_threads_$(1)) -exit -log build/$(1)/logs/$(2)$(4).log flow/lib/$(2).tcl > /dev/null || \
	{ grep -E 'ERROR|Error' build/$(1)/logs/$(2)$(4).log | tail -n 5; exit 1; }

PNR_PLATFORM := $(FLOW_HOME)/platforms/asap7
PNR_TECH_LEF := $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef
PNR_CELL_LEFS := $(foreach vt,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PNR_MACRO_LEFS := $(PNR_PLATFORM)/lef/fakeram7_256x32.lef $(PNR_PLATFORM)/lef/fakeregfile_64x64.lef
PNR_CELL_GDS := $(foreach vt,R L SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
pnr_gds_blocks_ldq_top := $(PNR_PARTITIONS)

define pnr_level
.PHONY: pnr-$(1) place-$(1) $(addsuffix -$(1),$(PNR_STAGES))
pnr-$(1): build/$(1)/finish.odb build/$(1)/final.gds
place-$(1): build/$(1)/place.odb

$(foreach stage,$(PNR_STAGES),$(stage)-$(1): build/$(1)/$(stage).odb
)
$(foreach stage,$(PNR_STAGES),build/$(1)/$(stage).inputs: $(filter-out $(pnr_blocks_$(1)),$(filter build/%,$(call pnr_inputs,$(1),$(stage)))) FORCE
	@echo '$$(call pnr_sum,$(call pnr_inputs,$(1),$(stage)))' | cmp -s - $$@ || \
		echo '$$(call pnr_sum,$(call pnr_inputs,$(1),$(stage)))' > $$@

build/$(1)/$(stage).odb: build/$(1)/$(stage).inputs
	$$(call pnr_run,$(1),$(stage))
	@cat build/$(1)/reports/$(stage).summary 2>/dev/null || true
)
build/$(1)/placed.def: build/$(1)/place.odb
build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef build/$(1)/final.sdc: build/$(1)/finish.odb

build/$(1)/final.gds: build/$(1)/finish.odb flow/lib/gds_merge.py $(foreach p,$(pnr_gds_blocks_$(1)),build/$(p)/final.gds)
	$$(PYTHON_EXE) flow/lib/gds_merge.py $$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt build/$(1)/final.def $$@ \
		--lef $$(PNR_TECH_LEF) $$(PNR_CELL_LEFS) $$(PNR_MACRO_LEFS) $(foreach p,$(pnr_gds_blocks_$(1)),build/$(p)/$(p).lef) \
		--cells $$(PNR_CELL_GDS) $(if $(pnr_gds_blocks_$(1)),--blocks $(foreach p,$(pnr_gds_blocks_$(1)),build/$(p)/final.gds)) \
		--allow-empty '^fake'
endef

$(foreach level,$(LEVELS),$(eval $(call pnr_level,$(level))))

# abstract and timing views, one corner a session: the partitions' for the top, and the top's for the chip
define pnr_views
.PHONY: views-$(1)
views-$(1): build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_fast.lib build/$(1)/$(1)_typical.lib
build/$(1)/$(1).lef: build/$(1)/finish.odb flow/lib/abstract.tcl
	$$(call pnr_run,$(1),abstract,CORNER=slow,_slow)
build/$(1)/$(1)_slow.lib: build/$(1)/$(1).lef
build/$(1)/$(1)_fast.lib: build/$(1)/finish.odb flow/lib/abstract.tcl
	$$(call pnr_run,$(1),abstract,CORNER=fast,_fast)
build/$(1)/$(1)_typical.lib: build/$(1)/finish.odb flow/lib/abstract.tcl
	$$(call pnr_run,$(1),abstract,CORNER=typical,_typical)
endef

$(foreach level,$(LEVELS),$(eval $(call pnr_views,$(level))))

# global route of the top over the placed partitions
.PHONY: route-ldq_top
route-ldq_top: build/ldq_top/global_route.odb
build/ldq_top/global_route.odb: build/ldq_top/place.odb flow/lib/global_route.tcl
	$(call pnr_run,ldq_top,global_route)

# macro pin access and the paths from the macros' reads
.PHONY: macros-ldq_pred
macros-ldq_pred: build/ldq_pred/place.odb flow/lib/macro_report.tcl
	$(call pnr_run,ldq_pred,macro_report)

# slew behind an unbuffered wire by layer and length, for the longest run over a partition
.PHONY: wire-slew
wire-slew:
	@mkdir -p build/wire_slew
	WIRE_SLEW_REPORT=build/wire_slew/wire_slew.rpt $(PNR) -threads 1 -exit -log build/wire_slew/wire_slew.log \
		scripts/wire_slew.tcl > /dev/null || { grep -E 'ERROR|Error' build/wire_slew/wire_slew.log | tail -n 5; exit 1; }
	@cat build/wire_slew/wire_slew.rpt

# the longest wire each spare master drives within the revision's 70 ps at SS, by fix layer,
# into a NAND2xp5 input, with the review case of a NAND2xp5 on 60 um of M4
SPARE_MASTERS ?= $(addsuffix _ASAP7_75t_L,INVx1 NAND2xp5 NOR2xp33 AOI21xp5 OAI21xp5 XOR2xp5 XNOR2xp5 DFFHQNx1 SDFHx1 BUFx4 BUFx4f BUFx6f)
SPARE_REACH_INPUT ?= 40
.PHONY: spare-reach
spare-reach:
	@mkdir -p build/spare_reach && rm -f build/spare_reach/spare_reach.rpt
	WIRE_SLEW_MODE=reach WIRE_SLEW_DRIVER='$(SPARE_MASTERS)' WIRE_SLEW_LOAD=NAND2xp5_ASAP7_75t_R WIRE_SLEW_INPUT=$(SPARE_REACH_INPUT) \
		WIRE_SLEW_LIMIT=70 WIRE_SLEW_REVIEW='NAND2xp5_ASAP7_75t_R NAND2xp5_ASAP7_75t_L' WIRE_SLEW_REPORT=build/spare_reach/spare_reach.rpt \
		$(PNR) -threads 1 -exit -log build/spare_reach/spare_reach.log scripts/wire_slew.tcl > /dev/null || \
		{ grep -E 'ERROR|Error' build/spare_reach/spare_reach.log | tail -n 5; exit 1; }
	@cat build/spare_reach/spare_reach.rpt

# the top's static drop with each partition's current on its own supply pins, from the cells'
# power of the top's sign-off run; the negative run at ten times the power must fail
IR_POWER ?= build/signoff/ldq_top/power/instances.tsv
.PHONY: ir-spread ir-spread-negative
ir-spread ir-spread-negative: ir-spread%:
	@mkdir -p build/ir$*
	@test -f $(IR_POWER) || { echo "FAIL ir-spread: no $(IR_POWER), run the top's sign-off first"; exit 1; }
	ODB=build/ldq_top/finish.odb IR_POWER=$(IR_POWER) IR_REPORT=build/ir$*/ir_spread.rpt $(if $*,IR_SCALE=10) \
		$(PNR) -threads 4 -exit -log build/ir$*/ir_spread.log scripts/ir_spread.tcl > /dev/null || \
		{ grep -E 'ERROR|Error' build/ir$*/ir_spread.log | tail -n 5; exit 1; }
	@cat build/ir$*/ir_spread.rpt
	@$(if $*,grep -q '^FAIL' build/ir$*/ir_spread.rpt && echo "PASS ir-spread-negative: ten times the power fails",grep -q '^PASS' build/ir$*/ir_spread.rpt)

# the same on the revision, from the revision's own sign-off runs
IR_ECO_POWER ?= build/signoff/ldq_top_eco/power/instances.tsv
.PHONY: ir-spread-eco
ir-spread-eco:
	@mkdir -p build/ir-eco
	@test -f $(IR_ECO_POWER) || { echo "FAIL ir-spread-eco: no $(IR_ECO_POWER), run the top revision's sign-off first"; exit 1; }
	ODB=build/eco/ldq_top/finish.odb IR_POWER=$(IR_ECO_POWER) IR_REPORT=build/ir-eco/ir_spread.rpt IR_PARTITION_SUFFIX=_eco \
		$(PNR) -threads 4 -exit -log build/ir-eco/ir_spread.log scripts/ir_spread.tcl > /dev/null || \
		{ grep -E 'ERROR|Error' build/ir-eco/ir_spread.log | tail -n 5; exit 1; }
	@cat build/ir-eco/ir_spread.rpt
	@grep -q '^PASS' build/ir-eco/ir_spread.rpt
