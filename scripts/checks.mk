CHECKS_STAGE ?= final
CHECKS_FLOORPLAN_STAGE ?= placed
CHECKS_TIMEOUT ?= 1800

checks_def = build/$(1)/$(CHECKS_STAGE).def
checks_views_ldq_top := build/ldq_bank/ldq_bank.lef build/ldq_pred/ldq_pred.lef
checks_block_defs_ldq_top = $(call checks_def,ldq_bank) $(call checks_def,ldq_pred)
checks_kinds := scan reset targets clocks

# every level runs, and the target fails if any level does
.PHONY: checks checks-floorplan checks-negative
checks checks-floorplan:
	@status=0; for level in $(LEVELS); do \
		$(MAKE) --no-print-directory $@-$$level || status=1; \
	done; exit $$status

build/checks/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py $@

# every check of a level runs, and the level fails if any of them does
define checks_level
.PHONY: checks-$(1) checks-benches-$(1) $(foreach kind,$(checks_kinds) floorplan,checks-$(kind)-$(1))
checks-$(1):
	@status=0; for kind in $(checks_kinds); do \
		$$(MAKE) --no-print-directory checks-$$$$kind-$(1) || status=1; \
	done; exit $$$$status

# the benches are written afresh from the DEF every time, and the layout is never rebuilt from here
checks-benches-$(1):
	@mkdir -p build/checks/$(1)/$(CHECKS_STAGE)
	@python3 scripts/scan_chains.py $(call checks_def,$(1)) $(addprefix --block-def ,$(checks_block_defs_$(1))) \
		$(addprefix --block-lef ,$(checks_views_$(1))) --json build/checks/$(1)/$(CHECKS_STAGE)/chains.json
	@python3 scripts/gate_bench.py scan $(call checks_def,$(1)) build/checks/$(1)/$(CHECKS_STAGE)/scan_bench.sv \
		--chains build/checks/$(1)/$(CHECKS_STAGE)/chains.json
	@python3 scripts/gate_bench.py reset $(call checks_def,$(1)) build/checks/$(1)/$(CHECKS_STAGE)/reset_bench.sv

checks-targets-$(1):
	@python3 scripts/layout_targets.py $(call checks_def,$(1)) $(addprefix --lef ,$(checks_views_$(1)))

checks-floorplan-$(1):
	@python3 scripts/floorplan_check.py build/$(1)/$(CHECKS_FLOORPLAN_STAGE).def $(addprefix --lef ,$(checks_views_$(1))) \
		$(addprefix --block-def ,$(if $(checks_block_defs_$(1)),build/ldq_bank/$(CHECKS_FLOORPLAN_STAGE).def build/ldq_pred/$(CHECKS_FLOORPLAN_STAGE).def)) \
		--keepouts build/$(1)/keepouts.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call checks_level,$(level))))

# the revision's layout targets (SLVT share, hold-buffer area, channels) on its own DEF and views,
# and the hold uncertainty of its constraints in each mode
CHECKS_ECO_DIR ?= build/eco
checks_eco_views_ldq_top = $(foreach part,ldq_bank ldq_pred,$(CHECKS_ECO_DIR)/$(part)/$(part).lef)

.PHONY: checks-eco $(addprefix checks-eco-,$(LEVELS))
checks-eco:
	@status=0; for level in $(LEVELS); do \
		$(MAKE) --no-print-directory checks-eco-$$level || status=1; \
	done; exit $$status
$(addprefix checks-eco-,$(LEVELS)): checks-eco-%:
	@status=0; python3 scripts/layout_targets.py --revision $(CHECKS_ECO_DIR)/$*/final.def \
		$(addprefix --lef ,$(checks_eco_views_$*)) || status=1; \
	$(MAKE) --no-print-directory checks-eco-uncertainty-$* || status=1; \
	exit $$status

# each check must fail on its bad input in tests/cases
.PHONY: checks-negative-targets checks-negative-floorplan
checks-negative: checks-negative-targets checks-negative-floorplan checks-negative-scan checks-negative-reset checks-negative-clocks \
	checks-negative-eco-uncertainty

checks-negative-targets:
	@scripts/expect_failure.sh build/checks/negative/targets_bank.log 'FAIL ldq_bank SLVT' 'FAIL ldq_bank hold-buffer' \
		'FAIL ldq_bank utilization' -- python3 scripts/layout_targets.py tests/cases/targets_bank.def
	@scripts/expect_failure.sh build/checks/negative/targets_top.log 'FAIL ldq_top widest channel 13.00' \
		-- python3 scripts/layout_targets.py tests/cases/targets_top.def --lef tests/cases/partitions_small.lef

checks-negative-floorplan:
	@scripts/expect_failure.sh build/checks/negative/floorplan_bank.log 'FAIL ldq_bank keep-outs' 'FAIL ldq_bank pin sides' \
		'FAIL ldq_bank macro orientation' 'ends on u_sync_x.stage1' 'has clocks clk pclk' 'FAIL ldq_bank routing layers' \
		-- python3 scripts/floorplan_check.py tests/cases/floorplan_bank.def \
		--keepouts tests/cases/floorplan_bank_keepouts.tcl --setup tests/cases/floorplan_bank_setup.tcl

.PHONY: checks-negative-benches
checks-negative-benches:
	@mkdir -p build/checks/negative
	@python3 scripts/scan_chains.py tests/cases/scan_small.def --json build/checks/negative/chains.json > /dev/null
	@python3 scripts/gate_bench.py scan tests/cases/scan_small.def build/checks/negative/scan_bench.sv \
		--chains build/checks/negative/chains.json
	@python3 scripts/gate_bench.py reset tests/cases/scan_small.def build/checks/negative/reset_bench.sv

include tools/checks.mk
