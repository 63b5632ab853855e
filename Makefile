LEVELS := ldq_bank ldq_pred ldq_top
THREADS ?= 4

PACKAGE := rtl/ldq_pkg.sv
WRAPPERS := rtl/ldq_clock_gate.sv rtl/ldq_sync.sv
RTL_ldq_bank := $(PACKAGE) $(WRAPPERS) rtl/ldq_pchash_ram.sv $(sort $(wildcard rtl/ldq_bank*.sv))
RTL_ldq_pred := $(PACKAGE) $(WRAPPERS) rtl/ldq_ssit_ram.sv $(sort $(wildcard rtl/ldq_pred*.sv))
RTL_ldq_top := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))

.PHONY: all synth early bench model FORCE
.PRECIOUS: build/%/synth.inputs
all: synth

synth: $(addprefix synth-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))
bench: $(addprefix bench-,$(LEVELS))

# stages rerun when the content of their inputs changes, not their dates
content = $(shell cat $(1) 2>/dev/null | sha256sum | cut -c1-32)

build/%/synth.inputs: FORCE
	@mkdir -p $(@D)
	@echo '$(call content,$(RTL_$*) constraints/$*.sdc tools/synth.tcl)' | cmp -s - $@ || \
		echo '$(call content,$(RTL_$*) constraints/$*.sdc tools/synth.tcl)' > $@

.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix early-,$(LEVELS)) $(addprefix bench-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth.v

# sign-off
$(addprefix early-,$(LEVELS)): early-%: build/%/synth.v
	signoff run signoff/$*.toml -j $(THREADS) --out build/$*/early --early $(or $(wildcard build/$*/placed.def),build/$*/synth.v)

$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml -j $(THREADS) --out build/$*/bench --only lock,design,bench,coverage

model:
	$(MAKE) -C model

include scripts/handoff.mk

# Every level from its sources to GDS and a whole sign-off run, which records its figures. The layouts
# are built first, side by side where their inputs allow, since the top's layout reads the
# partitions' views by content only. Sign-off runs go one at a time because a run takes most of
# the memory: each partition, its revision by ECO and, for the
# predictor, its metal-only fix, with their checks, then the top, flat timing of the hierarchy, the
# top's revision and the top with the fixed predictor, each with its flat timing, so that the top's
# runs find the partitions' runs done. A failing level does not stop the others; the exit status tells.
SIGNOFF_PARTITIONS := $(filter-out ldq_top,$(LEVELS))
SIGNOFF_FLAGS ?= --record
.PHONY: signoff
.NOTPARALLEL: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j 2 $(addprefix views-,$(SIGNOFF_PARTITIONS)) || status=1; \
	$(MAKE) --no-print-directory -j 4 views-ldq_top $(addprefix eco-,$(SIGNOFF_PARTITIONS)) metal-ldq_pred || status=1; \
	$(MAKE) --no-print-directory -j 2 eco-ldq_top metal-ldq_top || status=1; \
	for level in $(SIGNOFF_PARTITIONS) ldq_top; do \
		$(MAKE) --no-print-directory handoff-$$level || status=1; \
		signoff run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory checks-$$level || status=1; \
		if [ $$level = ldq_top ]; then $(MAKE) --no-print-directory -k flat || status=1; fi; \
		$(MAKE) --no-print-directory handoff-eco-$$level || status=1; \
		signoff run signoff/$${level}_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory checks-eco-$$level || status=1; \
		if [ $$level = ldq_top ]; then $(MAKE) --no-print-directory -k flat-eco || status=1; fi; \
		if [ $$level != ldq_bank ]; then \
			$(MAKE) --no-print-directory metal-rtl metal-$$level || status=1; \
			signoff run signoff/$${level}_metal.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
		fi; \
	done; \
	$(MAKE) --no-print-directory handoff-metal metal-negative || status=1; \
	$(MAKE) --no-print-directory -k flat-metal || status=1; \
	exit $$status

# the release bars on every configuration, after make signoff, since a run with them compares its
# figures with the record that make signoff wrote
SIGNOFF_CONFIGS := ldq_bank ldq_bank_eco ldq_pred ldq_pred_eco ldq_pred_metal ldq_top ldq_top_eco ldq_top_metal
.PHONY: release
.NOTPARALLEL: release
release:
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run signoff/$$config.toml -j $(THREADS) --release --out build/release/$$config || status=1; \
	done; \
	exit $$status

# routed pictures of every level, small enough for the run records
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),build/$(level)/routed.png)
build/%/routed.png: build/%/final.gds flow/lib/routed_picture.py
	klayout -zz -r flow/lib/routed_picture.py -rd gds=$< -rd png=$@

# the metal-only fix's RTL: the frozen RTL with the fix's patch, in a copy
METAL := build/metal
.PHONY: metal-rtl
metal-rtl: $(METAL)/rtl/patched
$(METAL)/rtl/patched: $(wildcard rtl/*.sv rtl/macros/*.sv) eco/metal/read_window.patch
	rm -rf $(METAL)/rtl
	mkdir -p $(METAL)
	cp -r rtl $(METAL)/rtl
	patch -s -p1 -d $(METAL) < eco/metal/read_window.patch
	touch $@

# the test command of the README and of CI
.PHONY: ci
ci:
	bash scripts/ci.sh

include tools/tools.mk
-include tools/pnr.mk
include tools/equiv.mk
include tools/flat.mk
include tools/eco.mk
include tools/metal.mk
-include scripts/checks.mk

