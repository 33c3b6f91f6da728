# ============================================================================
# eco.mk: patched RTL copy of the late change
# ============================================================================

FLOW_BUILD ?= build

ECO_BUILD   := $(FLOW_BUILD)/eco
ECO_RTL     := $(ECO_BUILD)/rtl
ECO_PATCHES := $(sort $(wildcard eco/rtl/*.diff))

.PHONY: eco-rtl eco-designs

# The frozen rtl/ is copied and every diff is applied without fuzz. A hunk
# that does not apply exactly stops the target, and no reject file is kept.
eco-rtl:
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_BUILD)
	cp -R rtl $(ECO_RTL)
	@for diff in $(ECO_PATCHES); do \
	  echo "patch $$diff"; \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_BUILD) -i $(CURDIR)/$$diff || exit 1; \
	done

# Design descriptions of the patched copy, written from the frozen ones
# with every RTL path moved to build/eco/rtl.
eco-designs:
	for name in ccs_top fold_engine; do \
	  sed 's#"rtl/#"build/eco/rtl/#' designs/$$name.json > designs/$${name}_eco.json; \
	done
