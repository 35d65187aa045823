# ============================================================================
# eco.mk    Kit update ECO of the signed-off band
# ============================================================================

# The kit copy comes from make kit-update.
ECO_KIT    ?= build/eco/kit
ECO_SOURCE ?= build/chm_band
ECO_BUILD   = build/chm_band_eco

$(ECO_KIT)/dont_use.txt:
	$(MAKE) --no-print-directory kit-update

# ---------------------------------------------------------------- checks ---
banned-cells-chm_band banned-cells-chm_top: banned-cells-%: $(ECO_KIT)/dont_use.txt
	LEVEL=$* DB=$(or $(DB),build/$*/final.odb) ECO_KIT=$(ECO_KIT) openroad -no_init -exit eco/banned_cells.tcl

banned-cells: banned-cells-chm_band banned-cells-chm_top

check-frozen-chm_band:
	DB=$(or $(DB),$(ECO_BUILD)/final.odb) REF_DB=$(ECO_SOURCE)/final.odb openroad -no_init -exit eco/check_frozen.tcl

.PHONY: banned-cells banned-cells-chm_band banned-cells-chm_top check-frozen-chm_band
