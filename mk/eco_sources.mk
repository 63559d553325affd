# Revision 2 sources

# Revision 2 is built from copies of rtl/ and tb/ with the patches in eco/
# applied, so that rtl/ and tb/ keep rebuilding revision 1. A copy is redone
# whenever the content of its folder or its patch changes.
ECO_DIR = build/eco
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= $(wildcard eco/tb.patch)
ECO_PATCH = patch -p1 --batch --fuzz=0 --forward --no-backup-if-mismatch --reject-file=-

.PHONY: eco-sources eco-rtl eco-tb
eco-sources: eco-rtl eco-tb
eco-rtl: $(ECO_DIR)/rtl.done
eco-tb: $(ECO_DIR)/tb.done

# Stamp each copy's inputs
$(ECO_DIR)/rtl.sum: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*)) $(ECO_RTL_PATCH)

$(ECO_DIR)/tb.sum: FORCE
	@$(STAMP) $@ $(sort $(wildcard tb/*)) $(ECO_TB_PATCH)

# Copy and patch the RTL
# A hunk that does not apply exactly fails the target and leaves no copy.
$(ECO_DIR)/rtl.done: $(ECO_DIR)/rtl.sum
	@echo "eco-rtl: rtl with $(ECO_RTL_PATCH)"
	@rm -rf $@ $(ECO_DIR)/rtl
	@cp -r rtl $(ECO_DIR)/rtl
	@$(ECO_PATCH) -d $(ECO_DIR) < $(ECO_RTL_PATCH) || { rm -rf $(ECO_DIR)/rtl; echo "eco-rtl: $(ECO_RTL_PATCH) does not apply"; exit 1; }
	@touch $@

# Copy and patch the testbench and reference model
$(ECO_DIR)/tb.done: $(ECO_DIR)/tb.sum
	@echo "eco-tb: tb with $(or $(ECO_TB_PATCH),no patch)"
	@rm -rf $@ $(ECO_DIR)/tb
	@cp -r tb $(ECO_DIR)/tb
	@$(if $(ECO_TB_PATCH),$(ECO_PATCH) -d $(ECO_DIR) < $(ECO_TB_PATCH) || { rm -rf $(ECO_DIR)/tb; echo "eco-tb: $(ECO_TB_PATCH) does not apply"; exit 1; })
	@touch $@
