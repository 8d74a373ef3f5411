# ECO 1 on release 1.2's final database: make eco1-src, eco1-synth (the ECO stage itself follows in this file)

.PHONY: eco1-src eco1-synth eco1-patch-bad

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))

# The patches are applied to a copy of rtl/, tb/ and model/. A hunk that needs fuzz or an offset stops the copy,
# so a patch never lands anywhere but where it was written.
define eco1_apply
	@rm -rf $(1).partial
	@mkdir -p $(1).partial
	@cp -r rtl tb model $(1).partial/
	@for patch in $(2); do \
	  (cd $(1).partial && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch) > $(1).partial/patch.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || grep -Eq 'offset|fuzz|FAILED|reject|malformed|Only garbage' $(1).partial/patch.log; then \
	    cat $(1).partial/patch.log; echo "$$patch does not apply cleanly"; exit 1; fi; \
	  echo "$$patch applied"; \
	done
	@rm -rf $(1) && mv $(1).partial $(1)
endef

$(ECO1)/src.hash: FORCE
	$(call stamp,$(ECO1_PATCHES) $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py),)

$(ECO1_SRC)/rtl/magpie_l2.sv: $(ECO1)/src.hash
	$(call eco1_apply,$(ECO1_SRC),$(ECO1_PATCHES))

eco1-src: $(ECO1_SRC)/rtl/magpie_l2.sv

# tests/cases/eco_stale.patch was written against lines that the frozen RTL does not hold, so it must not apply
eco1-patch-bad:
	@$(MAKE) --no-print-directory eco1-apply-case ECO1_CASE_PATCHES=tests/cases/eco_stale.patch > $(ECO1)/patch_bad.log 2>&1; \
	  status=$$?; if [ $$status -ne 0 ] && grep -q "does not apply cleanly" $(ECO1)/patch_bad.log; then \
	    echo "the stale patch was refused, as expected"; \
	  else cat $(ECO1)/patch_bad.log; echo "the stale patch was not refused (status $$status)"; exit 1; fi

.PHONY: eco1-apply-case
eco1-apply-case:
	@mkdir -p $(ECO1)
	$(call eco1_apply,$(ECO1)/case,$(ECO1_CASE_PATCHES))

# synthesis of the patched copy, with the base's script and settings
$(ECO1)/synth.hash: FORCE
	$(call stamp,flow/synth.tcl flow/cells_by_unit.py $(SDC) $(ECO1_PATCHES) $(RTL),$(TOP))

$(ECO1)/1_synth.v: $(ECO1)/synth.hash $(KIT)/kit.hash $(ECO1_SRC)/rtl/magpie_l2.sv
	$(call run,eco1_synth,env OUT=$(ECO1) RTL="$(ECO1_RTL)" yosys -q -c flow/synth.tcl)
	python3 flow/cells_by_unit.py $(ECO1)/synth_stat.json $(TOP) $(ECO1)/cells_by_unit.txt | tail -1

eco1-synth: $(ECO1)/1_synth.v
