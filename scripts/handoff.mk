# hand-off views of every level: GDS, abstract, timing models, netlists, parasitics and the constraints of each mode
HANDOFF := build/handoff
HANDOFF_LOGS := build/handoff_logs
HANDOFF_NEGATIVE := build/handoff_negative
HANDOFF_PARTITIONS := ldq_bank ldq_pred
# the kit has one set of extraction rules, so each level has one parasitics file
HANDOFF_EXTRACTION := nominal

# $(1) level, $(2) folder of the routed levels, $(3) hand-off folder, $(4) log folder, $(5) constraints, $(6) mode
handoff_env = LEVEL=$(1) BUILD_DIR=$(2)/$(1) SDC_FILE=$(5) LDQ_MODE=$(6) \
	HANDOFF_SDC=$(3)/$(1).$(6).sdc HANDOFF_WORK=$(4) HANDOFF_REFERENCE=$(4)/reference_$(6).txt \
	NETLIST=$(3)/$(1).v SPEF_FILE=$(3)/$(1).$(HANDOFF_EXTRACTION).spef \
	$(if $(filter ldq_top,$(1)),BLOCK_LEFS="$(foreach part,$(HANDOFF_PARTITIONS),$(2)/$(part)/$(part).lef)" \
	BLOCK_SLOW_LIBS="$(foreach part,$(HANDOFF_PARTITIONS),$(2)/$(part)/$(part)_slow.lib)" \
	BLOCK_FAST_LIBS="$(foreach part,$(HANDOFF_PARTITIONS),$(2)/$(part)/$(part)_fast.lib)")

# constraints of one mode, resolved on the routed database, then read back on the handed-over netlist
define handoff_constraints
$(call handoff_env,$(1),$(2),$(3),$(4),$(5),$(6)) $(call handoff_run,$(4)/$(6)_write.log,scripts/handoff_sdc.tcl)
$(call handoff_env,$(1),$(2),$(3),$(4),$(5),$(6)) $(call handoff_run,$(4)/$(6)_check.log,scripts/handoff_check.tcl)
@cat $(4)/verdict_$(6).txt
endef

# $(1) level, $(2) folder of the routed levels, $(3) hand-off folder, $(4) log folder, $(5) constraints,
# $(6) scripts handed over with the views, kept at their paths in the project
define handoff_views
rm -rf $(3) $(4)
mkdir -p $(3) $(4)
cp $(2)/$(1)/final.gds $(3)/$(1).gds
cp $(2)/$(1)/$(1).lef $(3)/$(1).lef
cp $(2)/$(1)/$(1)_slow.lib $(2)/$(1)/$(1)_typical.lib $(2)/$(1)/$(1)_fast.lib $(3)/
cp $(2)/$(1)/final.v $(3)/$(1).v
cp $(2)/$(1)/final_pg.v $(3)/$(1).pg.v
cp $(2)/$(1)/final.spef $(3)/$(1).$(HANDOFF_EXTRACTION).spef
$(call handoff_constraints,$(1),$(2),$(3),$(4),$(5),func)
$(call handoff_constraints,$(1),$(2),$(3),$(4),$(5),shift)
$(if $(6),mkdir -p $(3)/scripts && cp --parents $(6) $(3)/scripts/)
cd $(3) && find . -type f ! -name SHA256SUMS -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS
endef

.PHONY: handoff $(addprefix handoff-,$(LEVELS)) handoff-negative
handoff: $(addprefix handoff-,$(LEVELS))
$(addprefix handoff-,$(LEVELS)): handoff-%: pnr-% views-%
	$(call handoff_views,$*,build,$(HANDOFF)/$*,$(HANDOFF_LOGS)/$*,constraints/$*.sdc)

# The check must fail on the bank's constraints with one input budget 5 ps longer, and on its
# unresolved constraints. Both come from its hand-off, which must be made first.
handoff-negative:
	@test -f $(HANDOFF)/ldq_bank/ldq_bank.func.sdc -a -f $(HANDOFF_LOGS)/ldq_bank/reference_func.txt || \
		{ echo "FAIL handoff-negative: no hand-off of ldq_bank in $(HANDOFF)"; exit 1; }
	@mkdir -p $(HANDOFF_NEGATIVE)
	@awk '!changed && /^set_input_delay .* -max / { $$2 = sprintf("%.4f", $$2 + 5); changed = 1 } 1' \
		$(HANDOFF)/ldq_bank/ldq_bank.func.sdc > $(HANDOFF_NEGATIVE)/budget.sdc
	@! cmp -s $(HANDOFF)/ldq_bank/ldq_bank.func.sdc $(HANDOFF_NEGATIVE)/budget.sdc || \
		{ echo "FAIL handoff-negative: no input budget to change"; exit 1; }
	@scripts/expect_failure.sh $(HANDOFF_NEGATIVE)/budget.log 'FAIL hand-off constraints ldq_bank func: .* figures differ' -- \
		env $(call handoff_env,ldq_bank,build,$(HANDOFF)/ldq_bank,$(HANDOFF_LOGS)/ldq_bank,constraints/ldq_bank.sdc,func) \
		HANDOFF_WORK=$(HANDOFF_NEGATIVE)/budget HANDOFF_SDC=$(HANDOFF_NEGATIVE)/budget.sdc \
		$(call handoff_router,$(HANDOFF_NEGATIVE)/budget_check.log,scripts/handoff_check.tcl)
	@scripts/expect_failure.sh $(HANDOFF_NEGATIVE)/unresolved.log 'FAIL hand-off constraints ldq_bank func: .* not plain SDC' -- \
		env $(call handoff_env,ldq_bank,build,$(HANDOFF)/ldq_bank,$(HANDOFF_LOGS)/ldq_bank,constraints/ldq_bank.sdc,func) \
		HANDOFF_WORK=$(HANDOFF_NEGATIVE)/unresolved HANDOFF_SDC=constraints/ldq_bank.sdc \
		$(call handoff_router,$(HANDOFF_NEGATIVE)/unresolved_check.log,scripts/handoff_check.tcl)

include tools/handoff.mk
