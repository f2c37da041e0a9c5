# ============================================================================
# kit_update.mk  Variant platform of the late kit update
# ============================================================================
# The variant is built from the installed kit at run time, never committed.
# It serves as PLATFORM_DIR: the Liberty without the banned cells, the scaled
# extraction rules and layer RC, the kit's settings with the banned cells as
# dont_use, and links to every other file of the kit. A whole folder is needed
# because the flow's detailed placement sources PLATFORM_DIR/setRC.tcl itself,
# whatever LAYER_PARASITICS_FILE says.

KIT_UPDATE         := $(BUILD)/kit_update
KIT_UPDATE_BANNED  := sg13g2_mux4_1 sg13g2_a221oi_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 \
                      sg13g2_buf_1 sg13g2_inv_1
KIT_UPDATE_FACTORS := Metal1=1.10 Metal2=1.10 Metal3=1.10 Metal4=1.10 Metal5=1.10 \
                      TopMetal1=1.05 TopMetal2=1.05
# The kit's set_wire_rc values stand for wires on its default routing layers,
# Metal2 to Metal5, so they take the factor of those layers.
KIT_UPDATE_WIRE    := 1.10
KIT_UPDATE_BUFFER  := sg13g2_buf_2
# Standard-cell corners of the flow and of sign-off
KIT_UPDATE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Sign-off times the frozen builds at 1.12 (slow) and 0.88 (fast) times the
# capacitance that the kit's rules extract (the C_UNIT of its SPEF), but takes
# a variant's own rules as they are at every corner. The variant gives the
# slow and fast corners rules of their own with those factors on top of the
# update's (signoff/das_*_eco.toml names them).
KIT_UPDATE_RC_CORNERS := max=1.12 min=0.88

KIT_UPDATE_ARGS := --kit $(KIT) --banned "$(KIT_UPDATE_BANNED)" --factors "$(KIT_UPDATE_FACTORS)" \
                   --wire-factor $(KIT_UPDATE_WIRE) --rc-corners "$(KIT_UPDATE_RC_CORNERS)"
KIT_UPDATE_STAMP := $(KIT_UPDATE)/dont_use.txt

.PHONY: kit_update kit_update_check banned_cells

kit_update: $(KIT_UPDATE_STAMP)

$(KIT_UPDATE_STAMP): flow/eco/kit_update.py flow/eco/kit_update.mk $(KIT)/setRC.tcl \
                     $(KIT)/rcx_patterns.rules $(KIT)/config.mk $(KIT)/lef/sg13g2_tech.lef \
                     $(wildcard $(KIT)/lib/*.lib)
	python3 flow/eco/kit_update.py $(KIT_UPDATE_ARGS) --buffer $(KIT_UPDATE_BUFFER) --out $(KIT_UPDATE)

# Liberty, dont_use, flow settings, extraction rules and layer RC of the
# variant against the kit (KIT_UPDATE_VARIANT names another folder to check)
KIT_UPDATE_VARIANT ?= $(KIT_UPDATE)

kit_update_check: $(if $(filter $(KIT_UPDATE),$(KIT_UPDATE_VARIANT)),$(KIT_UPDATE_STAMP))
	python3 flow/eco/kit_update_check.py $(KIT_UPDATE_ARGS) --corners "$(KIT_UPDATE_CORNERS)" \
	  --variant $(KIT_UPDATE_VARIANT)

# Banned cells in a level's final netlist
BANNED_NETLIST ?= $(GROUP_RESULTS)/6_final.v

banned_cells:
	python3 scripts/banned_cells.py --cells "$(KIT_UPDATE_BANNED)" $(BANNED_NETLIST)
