# ============================================================================
# rules.mk   dss_top floorplan, placement, checks and bumps
# ============================================================================

# The tile enters the top as its abstract and slow-corner view.
TOP_MACRO_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                    $(TILE)/dss_tile.lef
TOP_MACRO_LIBS_SS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib \
                    $(TILE)/dss_tile_ss.lib
TOP_MACRO_LIBS_FF = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib \
                    $(TILE)/dss_tile_ff.lib
TOP_ENV = MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SS="$(TOP_MACRO_LIBS_SS)" \
          MACRO_LIBS_FF="$(TOP_MACRO_LIBS_FF)" PNR_HOOKS="$(PNR_TOP_HOOKS)"
TOP_FLOW = flow/dss_top/setup.tcl $(FLOW_LIB) $(PNR_TOOL_FILES) $(PNR_TOP_HOOKS)

# Pictures come from the open OpenROAD build, which reads the DEF.
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: eco-top floorplan-top place-top groute-top clock-top route-top final-top gds-top abstract-top \
        check-floorplan-top check-floorplan-top-cases picture-top figure-top bumps-top

floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
groute-top: $(TOP)/4_groute.odb
clock-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_eco.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds
abstract-top: $(TOP)/dss_top.lef $(TOP)/dss_top_ss.lib $(TOP)/dss_top_tt.lib $(TOP)/dss_top_ff.lib \
              $(TOP)/dss_top.pins
check-floorplan-top: $(TOP)/3_place.floorplan.rpt
picture-top: $(TOP)/3_place.png
figure-top: doc/figures/dss_top.png
bumps-top: signoff/dss_top.bumps.toml

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(TOP)/2_floorplan.inputs: $(TOP)/1_synth.v $(TILE)/dss_tile.lef $(TILE)/dss_tile_ss.lib FORCE
	$(call content_stamp,$(TOP)/1_synth.v $(TILE)/dss_tile.lef $(TILE)/dss_tile_ss.lib $(TOP_SDC) \
	    $(TOP_FLOW) flow/dss_top/floorplan.tcl flow/dss_top/pdn.tcl doc/pins/dss_top.pins)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.inputs
	$(call pnr_run,flow/dss_top/floorplan.tcl,$(TOP)/2_floorplan.log,$(TOP_ENV))

$(TOP)/3_place.inputs: $(TOP)/2_floorplan.odb FORCE
	$(call content_stamp,$(TOP)/2_floorplan.def $(TOP)/2_floorplan.v $(TOP_SDC) $(TOP_FLOW) \
	    flow/dss_top/place.tcl flow/dss_top/scan_chains.tcl)

$(TOP)/3_place.odb: $(TOP)/3_place.inputs
	$(call pnr_run,flow/dss_top/place.tcl,$(TOP)/3_place.log,$(TOP_ENV))

$(TOP)/4_groute.inputs: $(TOP)/3_place.odb FORCE
	$(call content_stamp,$(TOP)/3_place.def $(TOP)/3_place.v $(TOP_SDC) $(TOP_FLOW) flow/dss_top/groute.tcl)

$(TOP)/4_groute.odb: $(TOP)/4_groute.inputs
	$(call pnr_run,flow/dss_top/groute.tcl,$(TOP)/4_groute.log,$(TOP_ENV))

$(TOP)/4_groute.congestion.rpt: $(TOP)/4_groute.odb

TOP_TIMING_FLOW = $(TOP_FLOW) flow/dss_top/corners.tcl flow/dss_top/clocktree.tcl $(TILE)/dss_tile_ff.lib

$(TOP)/4_cts.inputs: $(TOP)/4_groute.odb $(TILE)/dss_tile_ff.lib FORCE
	$(call content_stamp,$(TOP)/4_groute.def $(TOP)/4_groute.v $(TOP_SDC) $(TOP_TIMING_FLOW) flow/dss_top/clock.tcl)

$(TOP)/4_cts.odb: $(TOP)/4_cts.inputs
	$(call pnr_run,flow/dss_top/clock.tcl,$(TOP)/4_cts.log,$(TOP_ENV))

$(TOP)/5_route.inputs: $(TOP)/4_cts.odb $(TILE)/dss_tile_ff.lib FORCE
	$(call content_stamp,$(TOP)/4_cts.def $(TOP)/4_cts.v $(TOP_SDC) $(TOP_TIMING_FLOW) flow/dss_top/route.tcl)

$(TOP)/5_route.odb: $(TOP)/5_route.inputs
	$(call pnr_run,flow/dss_top/route.tcl,$(TOP)/5_route.log,$(TOP_ENV))

$(TOP)/5_eco.inputs: $(TOP)/5_route.odb $(TILE)/dss_tile_ff.lib FORCE
	$(call content_stamp,$(TOP)/5_route.def $(TOP)/5_route.v $(TOP)/5_route.drc.rpt $(TOP_SDC) $(TOP_TIMING_FLOW) \
	    flow/dss_top/eco.tcl)

$(TOP)/5_eco.odb: $(TOP)/5_eco.inputs
	$(call pnr_run,flow/dss_top/eco.tcl,$(TOP)/5_eco.log,$(TOP_ENV))

$(TOP)/6_final.inputs: $(TOP)/5_eco.odb FORCE
	$(call content_stamp,$(TOP)/5_eco.def $(TOP)/5_eco.v $(TOP_SDC) $(TOP_TIMING_FLOW) flow/dss_top/final.tcl)

$(TOP)/6_final.odb: $(TOP)/6_final.inputs
	$(call pnr_run,flow/dss_top/final.tcl,$(TOP)/6_final.log,$(TOP_ENV))

# The routed DEF with the cells' layouts and the tile's routed GDS. The SRAMs
# have no layout in the kit and stay empty cells.
TOP_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(TILE)/6_final.gds

$(TOP)/6_final.gds.inputs: $(TOP)/6_final.odb $(TILE)/6_final.gds FORCE
	$(call content_stamp,$(TOP)/6_final.def scripts/merge_gds.sh $(TOP_CELL_GDS))

$(TOP)/6_final.gds: $(TOP)/6_final.gds.inputs
	FLOW_HOME=$(FLOW_HOME) CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" GDS_ALLOW_EMPTY='fakeram.*' \
	    scripts/merge_gds.sh dss_top $(TOP)/6_final.def $@ $(TOP_CELL_GDS) 2>&1 | tee $(TOP)/6_final.gds.log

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

# The document's figure is the routed top with its colours reduced, which
# keeps it small.
$(TOP)/$(TOP_FINAL).png: $(TOP)/$(TOP_FINAL).odb scripts/routed_picture.tcl
	CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" PICTURE_DEF=$(TOP)/$(TOP_FINAL).def PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=0.25 $(PICTURE) scripts/routed_picture.tcl

doc/figures/dss_top.png: $(TOP)/$(TOP_FINAL).png
	@mkdir -p $(@D)
	convert $< -colors 16 $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The routed top's abstract LEF and one timing view a corner, each written in
# a session of its own from the functional SDC without its driving cells.
# The GDS, netlist, SPEF and constraints of the signed-off stage complete
# the hand-off.
$(TOP)/abstract.inputs: $(TOP)/$(TOP_FINAL).odb $(TILE)/dss_tile_tt.lib $(TILE)/dss_tile_ff.lib FORCE
	$(call content_stamp,$(TOP)/$(TOP_FINAL).def $(TOP)/$(TOP_FINAL).v $(TOP)/$(TOP_FINAL).spef $(TOP_SDC) $(TOP_FLOW) \
	    flow/dss_top/abstract.tcl $(TILE)/dss_tile_tt.lib $(TILE)/dss_tile_ff.lib)

$(TOP)/abstract.sdc: $(TOP)/abstract.inputs
	grep -v '^set_driving_cell' constraints/dss_top.func.sdc > $@

$(TOP)/dss_top_%.lib: $(TOP)/abstract.sdc
	$(call pnr_run,flow/dss_top/abstract.tcl,$(TOP)/abstract_$*.log,$(TOP_MACRO_ENV) PNR_HOOKS="$(PNR_TOP_HOOKS)" PNR_TIMING_STATE=plain LAYOUT_STAGE=$(TOP_FINAL) CORNER=$(shell echo $* | tr a-z A-Z))

$(TOP)/dss_top.lef: $(TOP)/dss_top_ss.lib

$(TOP)/dss_top.pins: $(TOP)/$(TOP_FINAL).odb scripts/pin_order.tcl
	$(call pnr_run,scripts/pin_order.tcl,$(TOP)/pin_order.log,PIN_LAYOUT=$(TOP)/$(TOP_FINAL).odb PIN_FILE=$@)

# ----------------------------------------------------------------------------
# Revision ECO dry run
# ----------------------------------------------------------------------------
# A metal-only change of the revision field on the routed top, the RTL
# synthesised again at the new value for the equivalence proof, and a
# scratch sign-off of both. None of it is part of the sign-off target.
.PHONY: revision-eco-top revision-eco-synth revision-eco-signoff

REVISION     ?= 02
ECO           = $(TOP)/eco_revision
ECO_RTL       = $(patsubst rtl/%,$(ECO)/rtl/%,$(TOP_RTL))
PNR_ECO_HOOKS = tools/pnr_eco_hooks.tcl

revision-eco-top: $(ECO)/7_eco.gds
revision-eco-synth: $(ECO)/1_synth.v

$(ECO)/7_eco.inputs: $(TOP)/6_final.odb FORCE
	$(call content_stamp,$(TOP)/6_final.def $(TOP)/6_final.v $(TOP_FLOW) $(PNR_ECO_HOOKS) flow/dss_top/revision_eco.tcl,$(REVISION))

# The candidate's routed DEF is copied as the frozen check's start, so that
# a later build of the top does not move it.
$(ECO)/7_eco.odb: $(ECO)/7_eco.inputs
	cp $(TOP)/6_final.def $(ECO)/start.def
	$(call pnr_run,flow/dss_top/revision_eco.tcl,$(ECO)/7_eco.log,$(TOP_ENV) PNR_HOOKS="$(PNR_ECO_HOOKS)" \
	    ECO_REVISION=$(REVISION) ECO_OUT=$(ECO))

$(ECO)/7_eco.gds.inputs: $(ECO)/7_eco.odb $(TILE)/6_final.gds FORCE
	$(call content_stamp,$(ECO)/7_eco.def scripts/merge_gds.sh $(TOP_CELL_GDS))

$(ECO)/7_eco.gds: $(ECO)/7_eco.gds.inputs
	FLOW_HOME=$(FLOW_HOME) CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" GDS_ALLOW_EMPTY='fakeram.*' \
	    scripts/merge_gds.sh dss_top $(ECO)/7_eco.def $@ $(TOP_CELL_GDS) 2>&1 | tee $(ECO)/7_eco.gds.log

# The RTL change is a patch in eco/, applied to a copy of the RTL; rtl/
# stays as the base was built. The rule stops if the copy differs from rtl/
# in more than the parameter's default.
ECO_PATCH = eco/revision_$(REVISION).patch

$(ECO)/1_synth.inputs: FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_TOOL_FILES) $(TILE_VIEW) $(ECO_PATCH),$(TOP_RTL) $(TILE_VIEW) $(REVISION))

$(ECO)/1_synth.v: $(ECO)/1_synth.inputs
	@rm -rf $(ECO)/rtl && mkdir -p $(ECO)/rtl
	cp $(TOP_RTL) $(ECO)/rtl/
	patch --quiet -d $(ECO) -p1 < $(ECO_PATCH)
	test "$$(diff -r rtl $(ECO)/rtl | grep -c '^[<>]')" -eq 2
	grep -q "REVISION = 8'h$(REVISION)$$" $(ECO)/rtl/dss_revision.sv
	$(call synth_run,dss_top,$@,constraints/dss_top.func.sdc,$(ECO_RTL),dss_tile,$(MACRO_LIBS_TOP))

# Both runs are made and reported, each into its own folder.
revision-eco-signoff: THREADS = $(CHECK_THREADS)

revision-eco-signoff: $(ECO)/7_eco.gds $(ECO)/1_synth.v
	$(SIGNOFF) validate signoff/dss_top_eco.toml
	@failed=0; \
	$(SIGNOFF) run signoff/dss_top_eco.toml --only frozen,equiv,routing,drc --out build/signoff/eco_checks \
	    -j $(THREADS) || failed=1; \
	$(SIGNOFF) run signoff/dss_top_eco.toml --only slack,electrical --out build/signoff/eco_timing \
	    -j $(THREADS) || failed=1; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Port mends ECO
# ----------------------------------------------------------------------------
# The port mends of eco/port_mends.patch are wired into spare cells of the
# routed base as the top's stage 7_eco, which is the top that is signed off
# and handed off. rtl/, tb/ and design.json stay as the base was built; the
# patch is applied to copies of the files that it changes, from which the
# mended design is synthesised for the equivalence proof and simulated.
.PHONY: mends-sources mends-synth eco-top-mends sim-mends reset-check-mends

MENDS       = $(TOP)/eco_mends
MENDS_PATCH = eco/port_mends.patch
MENDS_SRC   = $(MENDS)/src
MENDS_FILES = $(sort $(shell sed -n 's|^+++ b/||p' $(MENDS_PATCH)))
mended      = $(foreach file,$(1),$(if $(filter $(file),$(MENDS_FILES)),$(MENDS_SRC)/$(file),$(file)))
MENDS_RTL   = $(call mended,$(TOP_RTL))

mends-sources: $(MENDS)/design.json
mends-synth: $(MENDS)/1_synth.v
eco-top-mends: $(TOP)/7_eco.gds

$(MENDS)/src.inputs: FORCE
	$(call content_stamp,$(MENDS_PATCH) $(MENDS_FILES) scripts/patched_design.py)

$(MENDS)/design.json: $(MENDS)/src.inputs
	@rm -rf $(MENDS_SRC) && mkdir -p $(MENDS_SRC)
	@for file in $(MENDS_FILES); do mkdir -p $(MENDS_SRC)/$$(dirname $$file) && cp $$file $(MENDS_SRC)/$$file; done
	patch --quiet -d $(MENDS_SRC) -p1 < $(MENDS_PATCH)
	python3 scripts/patched_design.py design.json --copies $(MENDS_SRC) --files $(MENDS_FILES) -o $@

$(MENDS)/1_synth.inputs: $(MENDS)/design.json FORCE
	$(call content_stamp,$(MENDS_RTL) $(TOP_SDC) $(SYNTH_TOOL_FILES) $(TILE_VIEW),$(MENDS_RTL) $(TILE_VIEW))

$(MENDS)/1_synth.v: $(MENDS)/1_synth.inputs
	$(call synth_run,dss_top,$@,constraints/dss_top.func.sdc,$(MENDS_RTL),dss_tile,$(MACRO_LIBS_TOP))

# The base's routed DEF is copied as the frozen check's start.
$(TOP)/7_eco.inputs: $(TOP)/6_final.odb $(TILE)/dss_tile_ff.lib FORCE
	$(call content_stamp,$(TOP)/6_final.def $(TOP)/6_final.v $(TOP_TIMING_FLOW) $(PNR_ECO_HOOKS) \
	    flow/dss_top/eco_records.tcl flow/dss_top/mends_eco.tcl)

$(TOP)/7_eco.odb: $(TOP)/7_eco.inputs
	@mkdir -p $(MENDS)
	cp $(TOP)/6_final.def $(MENDS)/start.def
	$(call pnr_run,flow/dss_top/mends_eco.tcl,$(TOP)/7_eco.log,$(TOP_ENV) PNR_HOOKS="$(PNR_ECO_HOOKS)")

$(TOP)/7_eco.gds.inputs: $(TOP)/7_eco.odb $(TILE)/6_final.gds FORCE
	$(call content_stamp,$(TOP)/7_eco.def scripts/merge_gds.sh $(TOP_CELL_GDS))

$(TOP)/7_eco.gds: $(TOP)/7_eco.gds.inputs
	FLOW_HOME=$(FLOW_HOME) CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" GDS_ALLOW_EMPTY='fakeram.*' \
	    scripts/merge_gds.sh dss_top $(TOP)/7_eco.def $@ $(TOP_CELL_GDS) 2>&1 | tee $(TOP)/7_eco.gds.log

# Equivalence of the ECO's netlist with the mended RTL, scan shift held off
# and the scan outputs taken off both sides. The clocks are asynchronous, so
# glitches and crossings are left to the crossing check.
.PHONY: equivalence-mends

equivalence-mends: $(MENDS)/equivalence/passed

# The tile is a black box; the SRAMs are cells of their typical views.
MENDS_MACRO_VIEWS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib

$(MENDS)/equivalence/reference.v: $(MENDS)/1_synth.inputs
	$(call synth_reference,dss_top,$@,$(MENDS_RTL),scan_out,dss_tile,$(MENDS_MACRO_VIEWS))

$(MENDS)/equivalence/inputs: $(MENDS)/equivalence/reference.v $(TOP)/7_eco.odb FORCE
	$(call content_stamp,$(MENDS)/equivalence/reference.v $(TOP)/7_eco.v scripts/drop_ports.py tools/tools.mk)

$(MENDS)/equivalence/passed: $(MENDS)/equivalence/inputs
	@rm -f $@
	python3 scripts/drop_ports.py $(TOP)/7_eco.v $(MENDS)/equivalence/eco.v scan_out
	$(call equiv_job,$(MENDS)/equivalence/job,dss_top,$(MENDS)/equivalence/reference.v,$(MENDS)/equivalence/eco.v,\
	    clk hclk,scan_en: 0,$(MENDS_MACRO_VIEWS))
	touch $@

# The testbench and the four-state reset check on the mended copies, with
# the run that the patch adds
MENDS_SIM_TESTS = $(SIM_TESTS) races

sim-mends: $(MENDS)/design.json
	@sed $(foreach file,$(MENDS_FILES),-e 's|^$(file)$$|$(MENDS_SRC)/$(file)|') $(SIM_FILES) > $(MENDS)/dss_tb.f
	$(MAKE) --no-print-directory sim SIM_FILES=$(MENDS)/dss_tb.f SIM_TESTS="$(MENDS_SIM_TESTS)" \
	    TOP_RTL="$(MENDS_RTL)" SIM_LOGS=$(MENDS)/sim

reset-check-mends: $(MENDS)/design.json
	$(MAKE) --no-print-directory reset-check TOP_RTL="$(MENDS_RTL)" CHECKS=$(MENDS)/checks
