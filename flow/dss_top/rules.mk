# ============================================================================
# rules.mk   dss_top floorplan, placement, checks and bumps
# ============================================================================

# The tile enters the top as its abstract and slow-corner view.
TOP_MACRO_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                    $(TILE)/dss_tile.lef
TOP_MACRO_LIBS_SS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib \
                    $(TILE)/dss_tile_ss.lib
TOP_ENV = MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SS="$(TOP_MACRO_LIBS_SS)"
TOP_FLOW = flow/dss_top/setup.tcl $(FLOW_LIB) $(PNR_TOOL_FILES)

# Pictures come from the open OpenROAD build, which reads the DEF.
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: floorplan-top place-top groute-top check-floorplan-top check-floorplan-top-cases \
        picture-top figure-top bumps-top

floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
groute-top: $(TOP)/4_groute.congestion.rpt
check-floorplan-top: $(TOP)/3_place.floorplan.rpt
picture-top: $(TOP)/3_place.png
figure-top: doc/figures/dss_top.png
bumps-top: signoff/dss_top.bumps.toml

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(TOP)/2_floorplan.inputs: $(TOP)/1_synth.v $(TILE)/dss_tile.lef $(TILE)/dss_tile_ss.lib FORCE
	$(call content_stamp,$(TOP)/1_synth.v $(TILE)/dss_tile.lef $(TILE)/dss_tile_ss.lib $(TOP_SDC) \
	    $(TOP_FLOW) flow/dss_top/floorplan.tcl flow/dss_top/pdn.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.inputs
	$(call pnr_run,flow/dss_top/floorplan.tcl,$(TOP)/2_floorplan.log,$(TOP_ENV))

$(TOP)/3_place.inputs: $(TOP)/2_floorplan.odb FORCE
	$(call content_stamp,$(TOP)/2_floorplan.def $(TOP)/2_floorplan.v $(TOP_SDC) $(TOP_FLOW) \
	    flow/dss_top/place.tcl flow/dss_top/scan_chains.tcl)

$(TOP)/3_place.odb: $(TOP)/3_place.inputs
	$(call pnr_run,flow/dss_top/place.tcl,$(TOP)/3_place.log,$(TOP_ENV))

$(TOP)/4_groute.congestion.rpt: $(TOP)/3_place.odb flow/dss_top/groute.tcl $(TOP_FLOW) $(TOP_SDC)
	$(call pnr_run,flow/dss_top/groute.tcl,$(TOP)/4_groute.log,$(TOP_ENV))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
$(TOP)/3_place.floorplan.rpt: $(TOP)/3_place.odb scripts/check_top_floorplan.tcl flow/dss_top/setup.tcl
	$(call pnr_run,scripts/check_top_floorplan.tcl,$@,$(TOP_ENV) CHECK_LAYOUT=$(TOP)/3_place.odb)

# The check must fail on a placed top with one bank of set 1 turned to R0.
$(TOP)/cases/top_bank_turned.def: $(TOP)/3_place.odb tests/cases/top_bank_turned.tcl
	$(call pnr_run,tests/cases/top_bank_turned.tcl,$(TOP)/cases/top_bank_turned.log,$(TOP_ENV))

check-floorplan-top-cases: $(TOP)/cases/top_bank_turned.def
	@if $(TOP_ENV) CHECK_LAYOUT=$< FLOW_THREADS=$(THREADS) $(PNR) scripts/check_top_floorplan.tcl \
	    > $(TOP)/cases/top_bank_turned.rpt 2>&1; then \
	    echo "check-floorplan-top-cases: the check passed a turned bank"; exit 1; fi
	@grep '^FAIL orientation' $(TOP)/cases/top_bank_turned.rpt

# ----------------------------------------------------------------------------
# Bumps and picture
# ----------------------------------------------------------------------------
# The feed points are committed with the sign-off configuration and follow
# the floorplan's grid.
signoff/dss_top.bumps.toml: $(TOP)/2_floorplan.odb scripts/bumps.tcl
	$(call pnr_run,scripts/bumps.tcl,$(TOP)/bumps.log,$(TOP_ENV) BUMP_LAYOUT=$(TOP)/2_floorplan.odb BUMP_OUTPUT=$@)

$(TOP)/3_place.png: $(TOP)/3_place.odb scripts/layout_picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(TOP)/3_place.def PICTURE_PNG=$@ $(PICTURE) scripts/layout_picture.tcl

# The document's figure is the placement picture with its colours reduced,
# which keeps it small.
doc/figures/dss_top.png: $(TOP)/3_place.png
	convert $< -colors 16 $@
