CHECKS_SIMULATE := poppy sim -nospecify --threads 2
CHECKS_ROUTER := laypnr -threads 2 -exit

checks_models_ldq_bank := rtl/macros/fakeregfile_64x64.sv
checks_models_ldq_pred := rtl/macros/fakeram7_256x32.sv
checks_models_ldq_top := rtl/macros/fakeram7_256x32.sv rtl/macros/fakeregfile_64x64.sv
checks_netlist = $(if $(filter final,$(CHECKS_STAGE)),build/$(1)/final.v,build/checks/$(1)/$(CHECKS_STAGE)/netlist.v)
checks_netlists_ldq_bank = $(call checks_netlist,ldq_bank)
checks_netlists_ldq_pred = $(call checks_netlist,ldq_pred)
checks_netlists_ldq_top = $(call checks_netlist,ldq_bank) $(call checks_netlist,ldq_pred) $(call checks_netlist,ldq_top)
checks_spef = $(wildcard build/$(1)/$(CHECKS_STAGE).spef)

# a netlist written from the DEF before the flow writes final.v, and only when the DEF is newer
checks_write_netlist = ( [ build/checks/$(1)/$(CHECKS_STAGE)/netlist.v -nt $(call checks_def,$(1)) ] || \
	BLOCK_LEFS="$(checks_views_$(1))" DEF_FILE=$(call checks_def,$(1)) NETLIST_FILE=build/checks/$(1)/$(CHECKS_STAGE)/netlist.v \
	$(CHECKS_ROUTER) -log build/checks/$(1)/$(CHECKS_STAGE)/netlist.log scripts/netlist_from_def.tcl > /dev/null || \
	{ echo "FAIL netlist of $(1): see build/checks/$(1)/$(CHECKS_STAGE)/netlist.log"; exit 1; } )
checks_netlists_written = $(if $(filter final,$(CHECKS_STAGE)),true,$(foreach level,$(if $(filter ldq_top,$(1)),ldq_bank ldq_pred) $(1),$(call checks_write_netlist,$(level)) && ) true)

# simulator run: the testbench's PASS line and exit 0 both needed
checks_run = timeout $(CHECKS_TIMEOUT) $(CHECKS_SIMULATE) build/checks/cells.v $(2) --top $(3) > $(4) 2>&1; status=$$?; \
	grep -E '^(chain [0-9]+:|PASS|FAIL)|^[a-z_]+: [0-9]+ of|is [x01]+ in clk|first high|ERROR' $(4); \
	if [ $$status -ne 0 ] || ! grep -q '^PASS $(1)' $(4); then echo "FAIL $(1): exit $$status, see $(4)"; exit 1; fi

define checks_tools_level
checks-scan-$(1): build/checks/cells.v checks-benches-$(1)
	@$(call checks_netlists_written,$(1))
	@$$(call checks_run,scan shift $(1),$(checks_models_$(1)) $(checks_netlists_$(1)) \
		build/checks/$(1)/$(CHECKS_STAGE)/scan_bench.sv,scan_shift_bench,build/checks/$(1)/$(CHECKS_STAGE)/scan.log)

checks-reset-$(1): build/checks/cells.v checks-benches-$(1)
	@$(call checks_netlists_written,$(1))
	@$$(call checks_run,reset $(1),$(checks_models_$(1)) $(checks_netlists_$(1)) \
		build/checks/$(1)/$(CHECKS_STAGE)/reset_bench.sv,reset_bench,build/checks/$(1)/$(CHECKS_STAGE)/reset.log)

# skew and insertion at the slow and fast corners, clock-pin slew at typical
checks-clocks-$(1):
	@mkdir -p build/checks/$(1)/$(CHECKS_STAGE)
	@status=0; for corner in slow fast typical; do \
		LEVEL=$(1) CORNER=$$$$corner LDQ_MODE=func DEF_FILE=$(call checks_def,$(1)) SDC_FILE=constraints/$(1).sdc \
		SPEF_FILE="$(call checks_spef,$(1))" BLOCK_LEFS="$(checks_views_$(1))" \
		BLOCK_LIBS="$(foreach part,$(if $(checks_views_$(1)),ldq_bank ldq_pred),build/$(part)/$(part)_$$$${corner}.lib)" \
		timeout $(CHECKS_TIMEOUT) $(CHECKS_ROUTER) -log build/checks/$(1)/$(CHECKS_STAGE)/clocks_$$$$corner.log \
		scripts/clock_tree.tcl > /dev/null 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|note)' build/checks/$(1)/$(CHECKS_STAGE)/clocks_$$$$corner.log || \
			{ echo "FAIL clocks $(1) $$$$corner: no verdict, see build/checks/$(1)/$(CHECKS_STAGE)/clocks_$$$$corner.log"; status=1; }; \
	done; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call checks_tools_level,$(level))))

.PHONY: checks-negative-scan checks-negative-reset checks-negative-clocks
checks-negative-scan: build/checks/cells.v checks-negative-benches
	@scripts/expect_failure.sh build/checks/negative/scan.log 'FAIL scan shift ldq_bank' -- \
		timeout $(CHECKS_TIMEOUT) $(CHECKS_SIMULATE) build/checks/cells.v tests/cases/scan_enable_cut.v \
		build/checks/negative/scan_bench.sv --top scan_shift_bench

checks-negative-reset: build/checks/cells.v checks-negative-benches
	@scripts/expect_failure.sh build/checks/negative/reset.log 'FAIL reset ldq_bank' -- \
		timeout $(CHECKS_TIMEOUT) $(CHECKS_SIMULATE) build/checks/cells.v tests/cases/valid_no_reset.v \
		build/checks/negative/reset_bench.sv --top reset_bench

checks-negative-clocks:
	@LEVEL=ldq_bank CORNER=slow DEF_FILE=tests/cases/clock_skew.def SDC_FILE=tests/cases/clock_skew.sdc BLOCK_LEFS= BLOCK_LIBS= \
	scripts/expect_failure.sh build/checks/negative/clocks.log 'FAIL ldq_bank slow clk: insertion delay' -- \
		timeout $(CHECKS_TIMEOUT) $(CHECKS_ROUTER) -log build/checks/negative/clocks_run.log scripts/clock_tree.tcl
	@LEVEL=ldq_bank CORNER=slow DEF_FILE=tests/cases/clock_slew.def SDC_FILE=tests/cases/clock_skew.sdc BLOCK_LEFS= BLOCK_LIBS= \
	scripts/expect_failure.sh build/checks/negative/clock_slew.log 'FAIL ldq_bank slow clk: clock-network transition' -- \
		timeout $(CHECKS_TIMEOUT) $(CHECKS_ROUTER) -log build/checks/negative/clock_slew_run.log scripts/clock_tree.tcl

# the revision's constraints in each mode, read by the timer as sign-off reads them
checks_eco_modes := func shift
checks_eco_log = build/checks/eco_uncertainty/$(1)/$(2).log

define checks_eco_level
.PHONY: checks-eco-uncertainty-$(1)
checks-eco-uncertainty-$(1):
	@mkdir -p build/checks/eco_uncertainty/$(1)
	@[ -f $(CHECKS_ECO_DIR)/$(1)/final.def ] || \
		{ echo "FAIL hold uncertainty $(1): no revision DEF $(CHECKS_ECO_DIR)/$(1)/final.def, make eco-$(1) builds it"; exit 1; }
	@status=0; for mode in $(checks_eco_modes); do \
		rm -f $(call checks_eco_log,$(1),$$$$mode); \
		LEVEL=$(1) LDQ_MODE=$$$$mode DEF_FILE=$(CHECKS_ECO_DIR)/$(1)/final.def BLOCK_LEFS="$(checks_eco_views_$(1))" \
		SDC_FILES="constraints/$(1).sdc eco/revision.sdc" WRITTEN_SDC=build/checks/eco_uncertainty/$(1)/$$$$mode.sdc \
		timeout $(CHECKS_TIMEOUT) $(CHECKS_ROUTER) -log $(call checks_eco_log,$(1),$$$$mode) \
		scripts/hold_uncertainty.tcl > /dev/null 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)' $(call checks_eco_log,$(1),$$$$mode) 2> /dev/null || \
			{ echo "FAIL hold uncertainty $(1) $$$$mode: no verdict, see $(call checks_eco_log,$(1),$$$$mode)"; status=1; }; \
	done; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call checks_eco_level,$(level))))

# the bank's constraints on the small clock case, followed by a revision that keeps 5 ps
.PHONY: checks-negative-eco-uncertainty
checks-negative-eco-uncertainty:
	@LEVEL=ldq_bank LDQ_MODE=func DEF_FILE=tests/cases/clock_skew.def BLOCK_LEFS= \
	SDC_FILES="constraints/ldq_bank.sdc tests/cases/revision_hold_5ps.sdc" \
	WRITTEN_SDC=build/checks/eco_uncertainty/negative/written.sdc \
	scripts/expect_failure.sh build/checks/eco_uncertainty/negative/hold_5ps.log 'FAIL ldq_bank func clk: hold uncertainty 5.0 ps' -- \
		timeout $(CHECKS_TIMEOUT) $(CHECKS_ROUTER) -log build/checks/eco_uncertainty/negative/run.log scripts/hold_uncertainty.tcl

# the clock crossing's loads against the last change of their data, on the RTL and on a copy whose
# acknowledge takes the core reset again
# HANDSHAKE_ARGS passes the bench's plusargs, for example +release_bound_ns=15
HANDSHAKE_TIMEOUT ?= 300
HANDSHAKE_ARGS ?=
handshake_models := $(wildcard rtl/macros/*.sv)
handshake_negative := build/handshake/negative
handshake_run = timeout $(HANDSHAKE_TIMEOUT) $(CHECKS_SIMULATE) build/checks/cells.v $(1) $(handshake_models) \
	tb/ldq_handshake_tb.sv --top ldq_handshake_tb $(HANDSHAKE_ARGS)

.PHONY: checks-handshake checks-negative-handshake
checks-handshake: build/checks/cells.v
	@mkdir -p build/handshake
	@$(call handshake_run,$(RTL_ldq_top)) > build/handshake/handshake.log 2>&1; status=$$?; \
	grep -E '^(handshake:|PASS|FAIL)' build/handshake/handshake.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS handshake' build/handshake/handshake.log; then \
		echo "FAIL handshake: exit $$status, see build/handshake/handshake.log"; exit 1; fi

checks-negative-handshake: build/checks/cells.v
	@rm -rf $(handshake_negative)
	@mkdir -p $(handshake_negative)
	@cp -r rtl $(handshake_negative)/rtl
	@patch -s -p1 -F 0 -d $(handshake_negative) < tests/cases/handshake_ack_core_reset.patch || \
		{ echo "FAIL handshake negative: tests/cases/handshake_ack_core_reset.patch does not apply to rtl"; exit 1; }
	@scripts/expect_failure.sh build/checks/negative/handshake.log \
		'FAIL handshake: [1-9][0-9]* copy loads and [1-9][0-9]* settings loads within' -- \
		$(call handshake_run,$(addprefix $(handshake_negative)/,$(RTL_ldq_top)))
