EQUIV_THREADS ?= 4
EQUIV_WALL ?= 3600
EQUIV_STAGE ?= last

equiv_kit := $(FLOW_HOME)/platforms/asap7
equiv_libs := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(equiv_kit)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*))) \
	$(equiv_kit)/lib/NLDM/fakeram7_256x32.lib $(equiv_kit)/lib/NLDM/fakeregfile_64x64.lib

equiv_clocks_ldq_bank := clk
equiv_clocks_ldq_pred := clk
equiv_clocks_ldq_top := clk pclk
equiv_boxes_ldq_top := ldq_bank ldq_pred
equiv_views_ldq_top := build/ldq_bank/ldq_bank.lef build/ldq_pred/ldq_pred.lef

# the last netlist of the flow (routed, else placed), or the synthesized one with EQUIV_STAGE=synth
# layout is never rerun from here, so a placed netlist is checked as it stands
equiv_netlist = $(if $(filter synth,$(EQUIV_STAGE)),build/$(1)/synth.v,$(or \
	$(wildcard build/$(1)/final.v),\
	$(wildcard build/$(1)/placed.v),\
	$(if $(wildcard build/$(1)/placed.def),build/equiv/$(1)/placed.v),\
	build/$(1)/synth.v))

equiv_lefs = $(equiv_kit)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(equiv_kit)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(equiv_kit)/lef/fakeram7_256x32.lef $(equiv_kit)/lef/fakeregfile_64x64.lef $(equiv_views_$(1))

# levels run one after another, even under -j, to stay within the thread budget
.PHONY: equiv $(addprefix equiv-,$(LEVELS))
.NOTPARALLEL: equiv
equiv: $(addprefix equiv-,$(LEVELS))

define equiv_level
equiv-$(1): build/$(1)/synth.v
	@mkdir -p build/equiv/$(1)
	$(if $(filter build/equiv/%,$(call equiv_netlist,$(1))),\
	printf '%s\n' $$(foreach lef,$$(call equiv_lefs,$(1)),'read_lef $$(lef)') \
		'read_def build/$(1)/placed.def' 'write_verilog build/equiv/$(1)/placed.v' > build/equiv/$(1)/placed_netlist.tcl
	laypnr -threads $$(EQUIV_THREADS) -exit -log build/equiv/$(1)/placed_netlist.log build/equiv/$(1)/placed_netlist.tcl > /dev/null || \
		{ tail -n 20 build/equiv/$(1)/placed_netlist.log; exit 1; })
	@EQUIV_DIR=build/equiv/$(1) EQUIV_LIBS="$$(equiv_libs)" EQUIV_CLOCKS="$$(equiv_clocks_$(1))" \
	EQUIV_BOXES="$$(equiv_boxes_$(1))" EQUIV_SCAN="$(if $(filter %/synth.v,$(call equiv_netlist,$(1))),,1)" \
	EQUIV_THREADS=$$(EQUIV_THREADS) EQUIV_WALL=$$(EQUIV_WALL) \
	tools/equiv/check.sh $(1) $(call equiv_netlist,$(1)) build/$(1)/stages $$(RTL_$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_level,$(level))))

# the check must refuse a bank netlist with one AO21 turned into an OA21
.PHONY: equiv-bad
equiv-bad: build/ldq_bank/synth.v
	@mkdir -p build/equiv/bad
	python3 tools/equiv/mutate.py AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R $< build/equiv/bad/ldq_bank.v
	@if EQUIV_DIR=build/equiv/bad/run EQUIV_LIBS="$(equiv_libs)" EQUIV_CLOCKS="$(equiv_clocks_ldq_bank)" \
		EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
		tools/equiv/check.sh ldq_bank build/equiv/bad/ldq_bank.v build/ldq_bank/stages $(RTL_ldq_bank) > /dev/null; then \
		echo "equiv-bad: FAIL: the altered netlist passed"; exit 1; \
	elif grep -q 'FAIL: exit 1 ' build/equiv/bad/run/result.txt; then \
		echo "equiv-bad: PASS: the altered netlist was found not equivalent"; \
	else \
		echo "equiv-bad: FAIL: no verdict of difference"; cat build/equiv/bad/run/result.txt; exit 1; \
	fi
