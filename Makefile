# ============================================================================
# Makefile   Birr-DSS synthesis, layout, simulation and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# LVT comes first and alone holds the sequential cells, so flops, clock
# gates and clock buffers are LVT. SLVT adds combinational cells.
lvt_libs  = $(LIB_DIR)/asap7sc7p5t_AO_LVT_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_LVT_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib
slvt_libs = $(LIB_DIR)/asap7sc7p5t_AO_SLVT_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_SLVT_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_$(1)_nldm_211120.lib.gz

LIBS_SS = $(call lvt_libs,SS) $(call slvt_libs,SS)
LIBS_TT = $(call lvt_libs,TT) $(call slvt_libs,TT)
LIBS_FF = $(call lvt_libs,FF) $(call slvt_libs,FF)

DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx*
PHYSICAL_CELLS = TAPCELL_* FILLER* DECAP*

export PLATFORM_DIR TECH_LEF CELL_LEFS LIBS_SS LIBS_TT LIBS_FF DONT_USE_CELLS PHYSICAL_CELLS

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
TILE_RTL ?= rtl/dss_pkg.sv rtl/dss_clock_gate.sv \
            $(sort $(wildcard rtl/dss_lane_*.sv)) \
            rtl/dss_row_funnel.sv rtl/dss_row_unpack.sv rtl/dss_row_sums.sv rtl/dss_row_pixels.sv \
            rtl/dss_tile.sv
TOP_RTL  ?= rtl/dss_pkg.sv $(sort $(filter-out rtl/dss_pkg.sv,$(wildcard rtl/*.sv)))

TILE_SDC   = constraints/dss_tile.func.sdc constraints/dss_tile.shift.sdc \
             constraints/dss_tile.common.sdc
TOP_SDC    = constraints/dss_top.func.sdc constraints/dss_top.shift.sdc \
             constraints/dss_top.common.sdc
FLOW_LIB   = $(sort $(wildcard flow/lib/*.tcl))

TILE = build/dss_tile
TOP  = build/dss_top

# The top's signed-off stage: the base's final stage with the port mends
# ECO (flow/dss_top/rules.mk)
TOP_FINAL = 7_eco

include tools/tools.mk

# The tile's layout stages read the router settings of tools/ from placement on
TILE_HOOKS_ENV = PNR_HOOKS="$(PNR_TILE_HOOKS)"

.DEFAULT_GOAL := ci-flow

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage is redone on new content and never on a new date.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

# Hash of the head of a block's setup and of the titled sections that one
# stage reads, so that a setting reruns only the stages that use it
setup_part = $(shell awk -v parts='$(2)' \
    'BEGIN { split(parts, list, "|"); for (i in list) wanted[list[i]] = 1 } \
     /^\# -+$$/ { rule = NR; next } \
     /^\# [A-Z]/ && NR == rule + 1 { section = substr($$0, 3) } \
     section == "" || section in wanted' $(1) | sha256sum | cut -c1-16)

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# dss_tile
# ----------------------------------------------------------------------------
.PHONY: synth-tile floorplan-tile place-tile clock-tile route-tile final-tile gds-tile picture-tile \
        abstract-tile equivalence-tile check-floorplan-tile

synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
place-tile: $(TILE)/3_place.odb
clock-tile: $(TILE)/4_cts.odb
route-tile: $(TILE)/5_route.odb
final-tile: $(TILE)/6_final.odb
gds-tile: $(TILE)/6_final.gds
picture-tile: doc/figures/dss_tile.png
abstract-tile: $(TILE)/dss_tile.lef $(TILE)/dss_tile_ss.lib $(TILE)/dss_tile_tt.lib $(TILE)/dss_tile_ff.lib \
               $(TILE)/dss_tile.pins
equivalence-tile: $(TILE)/equivalence/passed
check-floorplan-tile: $(TILE)/3_place.floorplan.rpt

$(TILE)/1_synth.inputs: FORCE
	$(call content_stamp,$(TILE_RTL) $(TILE_SDC) $(SYNTH_TOOL_FILES),$(TILE_RTL))

$(TILE)/1_synth.v: $(TILE)/1_synth.inputs
	$(call synth_run,dss_tile,$@,constraints/dss_tile.func.sdc,$(TILE_RTL),,)

$(TILE)/2_floorplan.inputs: $(TILE)/1_synth.v FORCE
	$(call content_stamp,$< $(TILE_SDC) $(FLOW_LIB) flow/dss_tile/floorplan.tcl $(PNR_TOOL_FILES),$(call setup_part,flow/dss_tile/setup.tcl,Floorplan|Scan))

$(TILE)/2_floorplan.odb: $(TILE)/2_floorplan.inputs
	$(call pnr_run,flow/dss_tile/floorplan.tcl,$(TILE)/2_floorplan.log)

$(TILE)/3_place.inputs: $(TILE)/2_floorplan.odb FORCE
	$(call content_stamp,$(TILE)/2_floorplan.def $(TILE)/2_floorplan.v $(TILE_SDC) $(FLOW_LIB) flow/dss_tile/place.tcl $(PNR_TOOL_FILES) $(PNR_TILE_HOOKS),$(call setup_part,flow/dss_tile/setup.tcl,Floorplan|Scan|Placement))

$(TILE)/3_place.odb: $(TILE)/3_place.inputs
	$(call pnr_run,flow/dss_tile/place.tcl,$(TILE)/3_place.log,$(TILE_HOOKS_ENV))

$(TILE)/4_cts.inputs: $(TILE)/3_place.odb FORCE
	$(call content_stamp,$(TILE)/3_place.def $(TILE)/3_place.v $(TILE_SDC) $(FLOW_LIB) flow/dss_tile/clock.tcl flow/dss_tile/corners.tcl $(PNR_TOOL_FILES) $(PNR_TILE_HOOKS),$(call setup_part,flow/dss_tile/setup.tcl,Placement|Clock tree|Timing repair))

$(TILE)/4_cts.odb: $(TILE)/4_cts.inputs
	$(call pnr_run,flow/dss_tile/clock.tcl,$(TILE)/4_cts.log,$(TILE_HOOKS_ENV))

$(TILE)/5_route.inputs: $(TILE)/4_cts.odb FORCE
	$(call content_stamp,$(TILE)/4_cts.def $(TILE)/4_cts.v $(TILE_SDC) $(FLOW_LIB) flow/dss_tile/route.tcl flow/dss_tile/corners.tcl $(PNR_TOOL_FILES) $(PNR_TILE_HOOKS),$(call setup_part,flow/dss_tile/setup.tcl,Placement|Timing repair|Routing))

$(TILE)/5_route.odb: $(TILE)/5_route.inputs
	$(call pnr_run,flow/dss_tile/route.tcl,$(TILE)/5_route.log,$(TILE_HOOKS_ENV))

$(TILE)/6_final.inputs: $(TILE)/5_route.odb FORCE
	$(call content_stamp,$(TILE)/5_route.def $(TILE)/5_route.v $(TILE_SDC) $(FLOW_LIB) flow/dss_tile/final.tcl flow/dss_tile/corners.tcl $(PNR_TOOL_FILES) $(PNR_TILE_HOOKS),$(call setup_part,flow/dss_tile/setup.tcl,Timing repair|Routing))

$(TILE)/6_final.odb: $(TILE)/6_final.inputs
	$(call pnr_run,flow/dss_tile/final.tcl,$(TILE)/6_final.log,$(TILE_HOOKS_ENV))

# The routed DEF merged with the cell layouts of both threshold voltages
TILE_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE)/6_final.gds.inputs: $(TILE)/6_final.odb FORCE
	$(call content_stamp,$(TILE)/6_final.def scripts/merge_gds.sh $(TILE_CELL_GDS))

$(TILE)/6_final.gds: $(TILE)/6_final.gds.inputs
	FLOW_HOME=$(FLOW_HOME) scripts/merge_gds.sh dss_tile $(TILE)/6_final.def $@ $(TILE_CELL_GDS) 2>&1 | tee $(TILE)/6_final.gds.log

# Picture of the routed tile, drawn from its DEF by the open OpenROAD build
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

doc/figures/dss_tile.png: $(TILE)/6_final.odb scripts/routed_picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(TILE)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 $(PICTURE) scripts/routed_picture.tcl

# Views for the top, from the routed tile: the timing views come from the
# functional SDC without its driving cells, one corner a session.
$(TILE)/abstract.inputs: $(TILE)/6_final.odb FORCE
	$(call content_stamp,$(TILE)/6_final.def $(TILE)/6_final.v $(TILE_SDC) $(FLOW_LIB) flow/dss_tile/abstract.tcl $(PNR_TOOL_FILES) $(PNR_TILE_HOOKS),$(call setup_part,flow/dss_tile/setup.tcl,))

$(TILE)/abstract.sdc: $(TILE)/abstract.inputs
	grep -v '^set_driving_cell' constraints/dss_tile.func.sdc > $@

$(TILE)/dss_tile_%.lib: $(TILE)/abstract.sdc
	$(call pnr_run,flow/dss_tile/abstract.tcl,$(TILE)/abstract_$*.log,CORNER=$(shell echo $* | tr a-z A-Z) $(TILE_HOOKS_ENV) PNR_TIMING_STATE=plain)

$(TILE)/dss_tile.lef: $(TILE)/dss_tile_ss.lib

# Pin sides and order for chip integration
$(TILE)/dss_tile.pins: $(TILE)/6_final.odb scripts/pin_order.tcl
	$(call pnr_run,scripts/pin_order.tcl,$(TILE)/pin_order.log,PIN_LAYOUT=$(TILE)/6_final.odb PIN_FILE=$@)

# Equivalence of the placed netlist with the RTL, scan shift held off and
# the scan outputs taken off both sides
$(TILE)/equivalence/reference.v: $(TILE)/1_synth.inputs
	$(call synth_reference,dss_tile,$@,$(TILE_RTL),scan_out)

$(TILE)/equivalence/inputs: $(TILE)/equivalence/reference.v $(TILE)/3_place.odb FORCE
	$(call content_stamp,$(TILE)/equivalence/reference.v $(TILE)/3_place.v scripts/drop_ports.py tools/tools.mk)

$(TILE)/equivalence/passed: $(TILE)/equivalence/inputs
	@rm -f $@
	python3 scripts/drop_ports.py $(TILE)/3_place.v $(TILE)/equivalence/placed.v scan_out
	$(call equiv_job,$(TILE)/equivalence/job,dss_tile,$(TILE)/equivalence/reference.v,$(TILE)/equivalence/placed.v,clk,scan_en: 0)
	touch $@

# Floorplan and scan targets of the placed tile
$(TILE)/3_place.floorplan.inputs: $(TILE)/3_place.odb FORCE
	$(call content_stamp,$(TILE)/3_place.def scripts/check_floorplan.tcl flow/dss_tile/setup.tcl $(FLOW_LIB) signoff/dss_tile.limits.toml)

$(TILE)/3_place.floorplan.rpt: $(TILE)/3_place.floorplan.inputs
	$(call pnr_run,scripts/check_floorplan.tcl,$@,CHECK_DESIGN=dss_tile CHECK_LAYOUT=$(TILE)/3_place.odb)

# The floorplan check must fail on a copy with a beat pin moved south
.PHONY: check-floorplan-case
check-floorplan-case: $(TILE)/3_place.odb tests/cases/tile_pin_moved.tcl scripts/check_floorplan.tcl
	$(call pnr_run,tests/cases/tile_pin_moved.tcl,$(TILE)/cases/tile_pin_moved.log)
	CHECK_DESIGN=dss_tile CHECK_LAYOUT=$(TILE)/cases/tile_pin_moved.def FLOW_THREADS=$(THREADS) \
	    $(PNR) scripts/check_floorplan.tcl > $(TILE)/cases/tile_pin_moved.rpt 2>&1; test $$? -eq 1
	grep -E '^(FAIL|[0-9]+ passed)' $(TILE)/cases/tile_pin_moved.rpt
	grep -q '^FAIL pins north' $(TILE)/cases/tile_pin_moved.rpt

# ----------------------------------------------------------------------------
# dss_top
# ----------------------------------------------------------------------------
.PHONY: synth-top

synth-top: $(TOP)/1_synth.v

# The tile is a black box at the top, timed by its view once that exists
TILE_VIEW = $(wildcard $(TILE)/dss_tile_ss.lib)
MACRO_LIBS_TOP = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib $(TILE_VIEW)

# Macros and tile views for the top's layout stages (MACRO_LEFS and
# MACRO_LIBS_<corner> in their environment). The SRAMs have a typical view
# only, which serves every corner.
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                 $(TILE)/dss_tile.lef
top_macro_libs = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib $(TILE)/dss_tile_$(1).lib
TOP_MACRO_ENV  = MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SS="$(call top_macro_libs,ss)" \
                 MACRO_LIBS_TT="$(call top_macro_libs,tt)" MACRO_LIBS_FF="$(call top_macro_libs,ff)"

$(TOP)/1_synth.inputs: FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_TOOL_FILES) $(TILE_VIEW),$(TOP_RTL) $(TILE_VIEW))

$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	$(call synth_run,dss_top,$@,constraints/dss_top.func.sdc,$(TOP_RTL),dss_tile,$(MACRO_LIBS_TOP))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
.PHONY: sim

SIM_TESTS ?= workload random:1 random:2 fill_edges arbitration isolated resets registers return_bus test_mode
SIM_FILES ?= tb/dss_tb.f
SIM_LOGS  ?= build/sim
SIM_MODELS = $(sort $(wildcard tb/models/*.v))

# RTL files newer than the bench's file list, which stays as it was locked
SIM_LATER  = $(filter-out $(shell cat $(SIM_FILES) 2>/dev/null),$(TOP_RTL))

sim:
	@test -f $(SIM_FILES) || { echo "sim: $(SIM_FILES) is missing"; exit 1; }
	@failed=0; \
	for run in $(SIM_TESTS); do \
	    test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
	    $(MAKE) --no-print-directory sim-one TEST=$$test SEED=$$seed || failed=$$((failed + 1)); \
	done; \
	echo "sim: $$failed of $(words $(SIM_TESTS)) runs failed"; \
	test $$failed -eq 0

# A run passes when the simulator ends cleanly and the bench says BENCH PASS
.PHONY: sim-one
sim-one:
	$(call sim_run,$(SIM_FILES),$(SIM_LATER) $(SIM_MODELS),dss_tb,+test=$(TEST) +seed=$(SEED) --seed $(SEED),$(SIM_LOGS)/$(TEST)_$(SEED).log)
	@grep -qx 'BENCH PASS' $(SIM_LOGS)/$(TEST)_$(SEED).log
	@! grep -q 'BENCH FAIL' $(SIM_LOGS)/$(TEST)_$(SEED).log

# The bench must fail on a copy of the RTL whose header read issue waits for
# an empty queue: hdr_ready then rises after the bound of the interface
# specification, section 7.5.
BENCH_CASE = $(SIM_LOGS)/case

.PHONY: bench-case
bench-case:
	@rm -rf $(BENCH_CASE) && mkdir -p $(BENCH_CASE)
	@cp -r rtl $(BENCH_CASE)/rtl
	patch -d $(BENCH_CASE) -p1 < tests/cases/fill_header_room.patch
	@sed 's|^rtl/|$(BENCH_CASE)/rtl/|' $(SIM_FILES) > $(BENCH_CASE)/dss_tb.f
	@if $(MAKE) --no-print-directory sim-one SIM_FILES=$(BENCH_CASE)/dss_tb.f SIM_LOGS=$(BENCH_CASE) \
	    TOP_RTL="$(addprefix $(BENCH_CASE)/,$(TOP_RTL))" TEST=fill_edges SEED=1 > $(BENCH_CASE)/make.log 2>&1; then \
	    echo "bench-case: fill_edges passed on the faulty copy"; exit 1; fi
	@grep -qx 'BENCH FAIL' $(BENCH_CASE)/fill_edges_1.log
	grep 'hdr_ready still low' $(BENCH_CASE)/fill_edges_1.log

ci-bench-case: bench-case

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
.PHONY: lint

lint:
	$(LINT) --top dss_top $(foreach model,$(LINT_MODELS),--ours $(model)) $(TOP_RTL)

LINT_MODELS = $(sort $(wildcard tb/models/*.v))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci-flow ci ci-lock ci-function-tile ci-function-top ci-function-mends ci-early-tile ci-early-top ci-floorplan-case ci-reset-check ci-reset-check-case \
        ci-net-routes-case ci-bench-case

ci-flow: place-tile equivalence-tile check-floorplan-tile

# Each step passes or fails on its own, and the last line counts them.
CI_STEPS = lock function-tile function-top function-mends bench-case flow early-tile early-top floorplan-case \
           reset-check reset-check-case net-routes-case spares-case
SIGNOFF  = signoff

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== ci-$$step"; \
	    if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== ci-$$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lock:
	$(SIGNOFF) lock

ci-function-tile:
	$(SIGNOFF) run signoff/dss_tile.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_tile

ci-function-top:
	$(SIGNOFF) run signoff/dss_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_top

# The mended design, from the patched copies that the top's ECO is proved
# against
ci-function-mends: mends-sources
	$(SIGNOFF) run signoff/dss_top_mends.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff/ci_mends

ci-early-tile: place-tile
	$(SIGNOFF) run signoff/dss_tile.toml --early $(TILE)/3_place.def -j $(THREADS) --out build/signoff/ci_tile_early

ci-early-top: synth-top
	$(SIGNOFF) run signoff/dss_top.toml --early $(TOP)/1_synth.v -j $(THREADS) --out build/signoff/ci_top_early

ci-floorplan-case: check-floorplan-case

ci-net-routes-case: net-routes-case

# ----------------------------------------------------------------------------
# dss_top layout stages
# ----------------------------------------------------------------------------
-include flow/dss_top/rules.mk

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
# Control outputs must be known in reset and after it, from an all-unknown
# start in the four-state simulator. The case copies the RTL with one
# valid flop's reset removed and must fail.
.PHONY: reset-check reset-check-case

CHECKS ?= build/checks

reset-check:
	@mkdir -p $(CHECKS)
	@printf '%s\n' $(TOP_RTL) $(SIM_MODELS) tb/dss_reset_check.sv > $(CHECKS)/reset_check.f
	$(call sim_run,$(CHECKS)/reset_check.f,,dss_reset_check,--seed 1,$(CHECKS)/reset_check.log)
	@grep -qx 'RESET CHECK PASS' $(CHECKS)/reset_check.log

reset-check-case:
	@rm -rf $(CHECKS)/case && mkdir -p $(CHECKS)/case
	@cp -r rtl $(CHECKS)/case/rtl
	patch -d $(CHECKS)/case -p1 < tests/cases/reset_check_unreset_valid.patch
	@printf '$(CHECKS)/case/%s\n' $(TOP_RTL) > $(CHECKS)/case/reset_check.f
	@printf '%s\n' $(SIM_MODELS) tb/dss_reset_check.sv >> $(CHECKS)/case/reset_check.f
	-$(call sim_run,$(CHECKS)/case/reset_check.f,,dss_reset_check,--seed 1,$(CHECKS)/case/reset_check.log)
	@grep -q '^RESET CHECK FAIL' $(CHECKS)/case/reset_check.log

ci-reset-check: reset-check
ci-reset-check-case: reset-check-case

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Each chain is traced from scan_out back to scan_in through the netlist and
# then shifted in the simulator, with cell models written from the slow
# Liberty. A level is taken at its routed netlist once it has one. The case
# unstitches one tile flop and must fail.
.PHONY: scan-shift-tile scan-shift-top scan-shift-case

CHECK_THREADS     ?= 4
SCAN               = build/checks/scan_shift
SCAN_OUT          ?= $(SCAN)
SCAN_TILE_STAGE   ?= $(if $(wildcard $(TILE)/6_final.v),6_final,3_place)
SCAN_TOP_STAGE    ?= $(if $(wildcard $(TOP)/$(TOP_FINAL).v),$(TOP_FINAL),3_place)
SCAN_TILE_NETLIST ?= $(TILE)/$(SCAN_TILE_STAGE).v
SCAN_TOP_NETLIST  ?= $(TOP)/$(SCAN_TOP_STAGE).v
SCAN_MACROS        = fakeram_256x64 fakeram7_256x32
SCAN_MACRO_MODELS  = tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v

# scan_shift: level, folder, netlists, macro models
define scan_shift
	@rm -rf $(2) && mkdir -p $(2)
	@echo "scan shift: $(1) from $(3)"
	@python3 scripts/scan_shift/chains.py --liberty $(LIBS_SS) --netlist $(3) --top $(1) \
	    --spares 'spare_c*_sdfh_*' --report $(2)/chains.rpt --package $(2)/scan_chains.sv
	@python3 scripts/scan_shift/cell_models.py --liberty $(LIBS_SS) --netlist $(3) \
	    --elsewhere $(SCAN_MACROS) --out $(2)/cells.v
	@printf '%s\n' $(2)/cells.v $(4) $(3) $(2)/scan_chains.sv scripts/scan_shift/scan_shift_check.sv \
	    scripts/scan_shift/scan_shift_$(1:dss_%=%)_tb.sv > $(2)/files.f
	$(call sim_run,$(2)/files.f,,scan_shift_$(1:dss_%=%)_tb,,$(2)/shift.log)
	@grep -qx 'SCAN SHIFT PASS' $(2)/shift.log
endef

scan-shift-tile scan-shift-top scan-shift-case: THREADS = $(CHECK_THREADS)

scan-shift-tile:
	$(call scan_shift,dss_tile,$(SCAN_OUT)/tile,$(SCAN_TILE_NETLIST),)

scan-shift-top:
	$(call scan_shift,dss_top,$(SCAN_OUT)/top,$(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST),$(SCAN_MACRO_MODELS))

scan-shift-case:
	@rm -rf $(SCAN)/case && mkdir -p $(SCAN)/case
	python3 tests/cases/scan_unstitched_flop.py $(SCAN_TILE_NETLIST) $(SCAN)/case/dss_tile.v
	@if $(MAKE) --no-print-directory scan-shift-tile SCAN_TILE_NETLIST=$(SCAN)/case/dss_tile.v \
	    SCAN_OUT=$(SCAN)/case > $(SCAN)/case/make.log 2>&1; then \
	    echo "scan-shift-case: the check passed an unstitched flop"; exit 1; fi
	@grep -h -E 'FAIL' $(SCAN)/case/tile/chains.rpt $(SCAN)/case/tile/shift.log
	@grep -qx 'SCAN SHIFT FAIL' $(SCAN)/case/tile/shift.log
	python3 tests/cases/scan_spare_in_use.py $(SCAN_TILE_NETLIST) $(SCAN)/case/dss_tile_spare.v
	@if $(MAKE) --no-print-directory scan-shift-tile SCAN_TILE_NETLIST=$(SCAN)/case/dss_tile_spare.v \
	    SCAN_OUT=$(SCAN)/case/spare > $(SCAN)/case/spare_make.log 2>&1; then \
	    echo "scan-shift-case: the check passed a spare flop in use off the chains"; exit 1; fi
	@grep -h 'spare flops in use on no chain' $(SCAN)/case/spare/tile/chains.rpt

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The top is timed with the tile netlist in all eight places, one corner and
# mode a session. A level's parasitics are sign-off's extraction once it is
# routed, else the flow's own extraction, else estimates from its placed
# database. The case shortens the functional clk period and must fail.
.PHONY: flat-timing flat-timing-case

FLAT              = build/checks/flat_timing
FLAT_OUT         ?= $(FLAT)
FLAT_CORNERS     ?= SS TT FF
FLAT_MODES       ?= func shift
FLAT_TILE_STAGE  ?= $(if $(wildcard $(TILE)/6_final.v),6_final,3_place)
FLAT_TOP_STAGE   ?= $(if $(wildcard $(TOP)/$(TOP_FINAL).v),$(TOP_FINAL),3_place)
FLAT_PROPAGATED  ?= $(if $(filter 6_final $(TOP_FINAL),$(FLAT_TOP_STAGE)),1,0)
FLAT_CLK_PERIOD  ?=
FLAT_CASE_PERIOD  = 700
FLAT_SRAM_LIBS    = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib

# Behind the top's tree the port budgets count from the reference registers
# that the top's written constraints name, the chip's constraints of each
# mode as the hand-off writes them. They are written here from the routed
# top as it stands, so no layout stage is named; a missing file fails.
TOP_WRITTEN = $(TOP)/written
FLAT_WRITTEN = $(if $(filter 1,$(FLAT_PROPAGATED)),$(foreach mode,$(FLAT_MODES),$(TOP_WRITTEN)/dss_top.$(mode).sdc))

# The ECO's constraints name the reference registers of the base's, which
# are written the same way from the base's final stage.
TOP_BASE_WRITTEN = $(TOP)/written_base
TOP_REFERENCES   = $(if $(filter-out 6_final,$(TOP_FINAL)),$(TOP_BASE_WRITTEN)/dss_top.$(1).sdc)

# written_sdc: folder, stage, mode, references
define written_sdc
	@rm -f $(1)/dss_top.$(3).sdc
	$(call pnr_run,flow/dss_top/handoff.tcl,$(1)/$(3).log,$(TOP_MACRO_ENV) PNR_HOOKS="$(PNR_TOP_HOOKS)" \
	    PNR_TIMING_STATE=plain LAYOUT_STAGE=$(2) HANDOFF_MODE=$(3) HANDOFF_STEP=write HANDOFF_OUT=$(1) \
	    HANDOFF_WORK=$(1) $(if $(4),HANDOFF_REFERENCES=$(4)))
	@test -s $(1)/dss_top.$(3).sdc
endef

written_inputs = $(call content_stamp,$(TOP)/$(1).def $(TOP)/$(1).v $(TOP)/$(1).spef $(TOP_SDC) $(FLOW_LIB) \
    flow/dss_top/handoff.tcl flow/dss_top/setup.tcl flow/dss_top/corners.tcl $(PNR_TOOL_FILES) $(PNR_TOP_HOOKS) \
    $(TILE)/dss_tile_ss.lib $(TILE)/dss_tile_tt.lib $(TILE)/dss_tile_ff.lib $(2),written)

$(TOP_BASE_WRITTEN)/inputs: FORCE
	$(call written_inputs,6_final)

$(TOP_BASE_WRITTEN)/dss_top.%.sdc: $(TOP_BASE_WRITTEN)/inputs
	$(call written_sdc,$(TOP_BASE_WRITTEN),6_final,$*)

$(TOP_WRITTEN)/inputs: $(call TOP_REFERENCES,func) $(call TOP_REFERENCES,shift) FORCE
	$(call written_inputs,$(TOP_FINAL),$(call TOP_REFERENCES,func) $(call TOP_REFERENCES,shift))

$(TOP_WRITTEN)/dss_top.%.sdc: $(TOP_WRITTEN)/inputs
	$(call written_sdc,$(TOP_WRITTEN),$(TOP_FINAL),$*,$(call TOP_REFERENCES,$*))

# flat_spef: level, stage, corner
flat_spef = $(firstword $(if $(filter 6_final $(TOP_FINAL),$(2)),$(wildcard build/signoff/$(1)/parasitics/$(3).spef \
    build/$(1)/$(2).spef)) $(FLAT)/$(1)_$(2).estimated.spef)
FLAT_ESTIMATES = $(sort $(filter %.estimated.spef,$(foreach corner,$(FLAT_CORNERS), \
    $(call flat_spef,dss_tile,$(FLAT_TILE_STAGE),$(corner)) $(call flat_spef,dss_top,$(FLAT_TOP_STAGE),$(corner)))))

flat_level = $(if $(findstring dss_top_,$(notdir $(1))),dss_top,dss_tile)
flat_macros_dss_tile = FLAT_MACRO_LEFS= FLAT_MACRO_LIBS=
flat_macros_dss_top  = FLAT_MACRO_LEFS="$(TOP_MACRO_LEFS)" FLAT_MACRO_LIBS="$(call top_macro_libs,ss)"

# flat_estimate: estimated parasitics file
define flat_estimate
	@mkdir -p $(FLAT)
	$(flat_macros_$(call flat_level,$(1))) FLAT_ESTIMATE=$(call flat_level,$(1)) FLAT_CORNER=SS FLAT_OUT=$(FLAT) \
	    FLAT_LAYOUT=build/$(call flat_level,$(1))/$(patsubst $(call flat_level,$(1))_%.estimated.spef,%,$(notdir $(1))).odb \
	    FLAT_SPEF=$(1) FLOW_THREADS=$(THREADS) $(PNR) scripts/flat_timing.tcl > $(1:.spef=.log) 2>&1 \
	    || { tail -5 $(1:.spef=.log); exit 1; }

endef

# flat_session: corner, mode
flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(FLAT_OUT) FLAT_MACRO_LIBS="$(FLAT_SRAM_LIBS)" \
    FLAT_TILE_NETLIST=$(TILE)/$(FLAT_TILE_STAGE).v FLAT_TOP_NETLIST=$(TOP)/$(FLAT_TOP_STAGE).v \
    FLAT_TILE_SPEF=$(call flat_spef,dss_tile,$(FLAT_TILE_STAGE),$(1)) \
    FLAT_TOP_SPEF=$(call flat_spef,dss_top,$(FLAT_TOP_STAGE),$(1)) \
    FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_REFERENCES=$(TOP_WRITTEN)/dss_top.$(2).sdc \
    FLAT_CLK_PERIOD=$(FLAT_CLK_PERIOD) FLOW_THREADS=$(THREADS) \
    $(PNR) scripts/flat_timing.tcl > $(FLAT_OUT)/$(1)_$(2).log 2>&1 || failed=1; \
    grep -h -E '^(PASS|FAIL) flat' $(FLAT_OUT)/$(1)_$(2).log \
    || { failed=1; echo "FAIL flat timing $(1) $(2): no verdict in $(FLAT_OUT)/$(1)_$(2).log"; };

flat-timing flat-timing-case: THREADS = $(CHECK_THREADS)

flat-timing: $(FLAT_WRITTEN)
	@mkdir -p $(FLAT_OUT) && rm -f $(FLAT_OUT)/summary_*.rpt
	$(foreach spef,$(FLAT_ESTIMATES),$(call flat_estimate,$(spef)))
	@echo "flat timing: tile $(FLAT_TILE_STAGE), top $(FLAT_TOP_STAGE)"
	@failed=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(corner),$(mode)))) \
	grep -h '^flat:' $(FLAT_OUT)/$(firstword $(FLAT_CORNERS))_$(firstword $(FLAT_MODES)).log; \
	cat $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_OUT)/summary_$(corner)_$(mode).rpt)) \
	    | awk 'NR == 1 || !/^corner/'; \
	test $$failed -eq 0

flat-timing-case:
	@if $(MAKE) --no-print-directory flat-timing FLAT_CORNERS=SS FLAT_MODES=func \
	    FLAT_CLK_PERIOD=$(FLAT_CASE_PERIOD) FLAT_OUT=$(FLAT)/case; then \
	    echo "flat-timing-case: the check passed clk at $(FLAT_CASE_PERIOD) ps"; exit 1; fi
	@grep -q '^FAIL flat timing SS func' $(FLAT)/case/SS_func.log
	@awk '$$3 == "setup" && $$4 < 0 { found = 1 } END { exit !found }' $(FLAT)/case/summary_SS_func.rpt
	@echo "flat-timing-case: setup fails with clk at $(FLAT_CASE_PERIOD) ps, as it must"

# ----------------------------------------------------------------------------
# Crosstalk timing
# ----------------------------------------------------------------------------
# Each level and the flat hierarchy are timed on their routed wires and the
# router's extraction, one corner and mode a session, as the flow and
# sign-off time them (plain) and with the router's coupling model
# (coupled), and fail on negative setup or hold slack in the coupled state.
# The nets whose delay the model changes most are traced through the routed
# DEFs. The case takes the hold repair of one victim out of the tile and
# must fail.
.PHONY: crosstalk-timing crosstalk-timing-case

XT              = build/checks/crosstalk
XT_OUT         ?= $(XT)
XT_LEVELS      ?= dss_tile dss_top flat
XT_CORNERS     ?= SS TT FF
XT_MODES       ?= func shift
XT_STATES      ?= plain coupled
XT_TILE_LAYOUT ?= $(TILE)/6_final.odb
XT_TILE_DEF    ?= $(TILE)/6_final.def
XT_TILE_SPEF   ?= $(TILE)/6_final.spef
XT_TOP_SPEF    ?= $(TOP)/$(TOP_FINAL).spef

xt_env_dss_tile = XT_LAYOUT=$(XT_TILE_LAYOUT) XT_SPEF=$(XT_TILE_SPEF)
xt_env_dss_top  = $(TOP_MACRO_ENV) XT_LAYOUT=$(TOP)/$(TOP_FINAL).odb XT_SPEF=$(XT_TOP_SPEF) \
    XT_REFERENCES=$(TOP_WRITTEN)/dss_top.$(2).sdc
XT_SRAM_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
xt_env_flat     = MACRO_LEFS="$(XT_SRAM_LEFS)" MACRO_LIBS_$(1)="$(FLAT_SRAM_LIBS)" \
    XT_FLAT_DEF=$(XT_OUT)/flat.def XT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
    XT_REFERENCES=$(TOP_WRITTEN)/dss_top.$(2).sdc
xt_defs_dss_tile = --tile-def $(XT_TILE_DEF)
xt_defs_dss_top  = --top-def $(TOP)/$(TOP_FINAL).def $(foreach lef,$(TOP_MACRO_LEFS),--lef $(lef))
xt_defs_flat     = --flat-def $(XT_OUT)/flat.def $(xt_defs_dss_top)

# xt_session: level, corner, mode
xt_session = $(call xt_env_$(1),$(2),$(3)) XT_LEVEL=$(1) XT_CORNER=$(2) XT_MODE=$(3) XT_OUT=$(XT_OUT) \
    XT_AIM=$(PNR_TIMING_AIM) XT_STATES="$(XT_STATES)" FLOW_THREADS=$(THREADS) \
    $(PNR) scripts/crosstalk_timing.tcl > $(XT_OUT)/$(1)_$(2)_$(3).log 2>&1 || failed=1; \
    grep -h -E '^(PASS|FAIL) crosstalk' $(XT_OUT)/$(1)_$(2)_$(3).log \
    || { failed=1; echo "FAIL crosstalk timing $(1) $(2) $(3): no verdict in $(XT_OUT)/$(1)_$(2)_$(3).log"; }; \
    if [ -f $(XT_OUT)/$(1)_$(2)_$(3).nets.rpt ]; then \
        python3 scripts/net_routes.py $(xt_defs_$(1)) --report $(XT_OUT)/$(1)_$(2)_$(3).nets.rpt \
            > $(XT_OUT)/$(1)_$(2)_$(3).routes.rpt || failed=1; \
    fi;

crosstalk-timing crosstalk-timing-case: THREADS = $(CHECK_THREADS)

crosstalk-timing: $(if $(filter flat dss_top,$(XT_LEVELS)),$(foreach mode,$(XT_MODES),$(TOP_WRITTEN)/dss_top.$(mode).sdc))
	@mkdir -p $(XT_OUT) && rm -f $(XT_OUT)/*.rpt $(XT_OUT)/*.log $(XT_OUT)/flat.def
	$(if $(filter flat,$(XT_LEVELS)),python3 scripts/flat_def.py --top $(TOP)/$(TOP_FINAL).def --tile $(XT_TILE_DEF) \
	    --tile-lef $(TILE)/dss_tile.lef --tile-master dss_tile -o $(XT_OUT)/flat.def)
	@failed=0; \
	$(foreach level,$(XT_LEVELS),$(foreach corner,$(XT_CORNERS),$(foreach mode,$(XT_MODES), \
	    $(call xt_session,$(level),$(corner),$(mode))))) \
	cat $(foreach level,$(XT_LEVELS),$(foreach corner,$(XT_CORNERS),$(foreach mode,$(XT_MODES), \
	    $(XT_OUT)/$(level)_$(corner)_$(mode).groups.rpt))) 2>/dev/null \
	    | awk 'NR == 1 || !/^level/' > $(XT_OUT)/summary.rpt || failed=1; \
	awk '$$2 == "coupled" && $$7 < 0' $(XT_OUT)/summary.rpt; \
	test $$failed -eq 0

# The case's miss must be clear: at least XT_CASE_MISS ps once the victim's
# hold buffers are gone.
XT_CASE_MISS ?= 5

crosstalk-timing-case:
	@rm -rf $(XT)/case
	$(call pnr_run,tests/cases/crosstalk_victim.tcl,$(XT)/case/victim.log,CASE_OUT=$(XT)/case XT_AIM=$(PNR_TIMING_AIM) \
	    CASE_MISS=$(XT_CASE_MISS))
	@if $(MAKE) --no-print-directory crosstalk-timing XT_LEVELS=dss_tile XT_CORNERS=FF XT_MODES=func \
	    XT_TILE_LAYOUT=$(XT)/case/6_final.odb XT_TILE_SPEF=$(XT)/case/6_final.spef XT_OUT=$(XT)/case/timing \
	    > $(XT)/case/timing.log 2>&1; then \
	    echo "crosstalk-timing-case: the check passed a tile without its victim's hold repair"; exit 1; fi
	@grep -h '^FAIL crosstalk' $(XT)/case/timing/dss_tile_FF_func.log
	@grep -q '^FAIL crosstalk timing dss_tile FF func: negative slack in state coupled: hold' \
	    $(XT)/case/timing/dss_tile_FF_func.log
	@awk -v wanted=$(XT_CASE_MISS) '/^FAIL crosstalk timing dss_tile FF func: negative slack in state coupled: hold/ { \
	    for (i = 2; i <= NF; i++) if ($$i == "ps" && (worst == "" || $$(i - 1) + 0 < worst)) worst = $$(i - 1) + 0 } \
	    END { if (worst == "" || worst > -wanted) { print "crosstalk-timing-case: hold misses by " (-worst) " ps, under the " \
	    wanted " ps wanted"; exit 1 } }' $(XT)/case/timing/dss_tile_FF_func.log
	@echo "crosstalk-timing-case: hold fails without the victim's repair, as it must"

# The route tracer must give the hand-counted lengths of a small routed DEF
# with patches, a virtual point and extensions, and refuse words it does not read.
.PHONY: net-routes-case

NET_ROUTES ?= scripts/net_routes.py

net-routes-case:
	python3 tests/cases/net_routes_check.py $(NET_ROUTES) $(XT)/net_routes_case

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every cluster of a level's final layout must be whole and fixed, with its
# inputs on its own ties, its outputs open and a spare of each kind within
# the bound of every logic cell. At the top, each revision bit's tie pair
# must stand side by side with one of its cells wired. The case breaks a
# small layout in several ways and must see each one refused.
.PHONY: check-spares-tile check-spares-top spares-case ci-spares-case

SPARES           = build/checks/spares
SPARES_TILE_DEF ?= $(TILE)/6_final.def
SPARES_TILE_OUT ?= $(TILE)
SPARES_TOP_DEF  ?= $(TOP)/$(TOP_FINAL).def
SPARES_TOP_OUT  ?= $(TOP)

# The final DEF keeps no groups, so the top's fences are read from its floorplan.
SPARES_TOP_FENCES ?= $(dir $(SPARES_TOP_DEF))2_floorplan.def

# Masters of a level's clusters, as its setup lists them
spare_masters = $(strip $(shell sed -n '/^set spare_masters {/,/}/p' flow/$(1)/setup.tcl | tr -d '{}' | \
    sed 's/^set spare_masters//'))

# spare_check: level, DEF, output folder, clusters, bound, options
define spare_check
	@mkdir -p $(3)
	python3 scripts/check_spares.py $(2) --clusters $(4) --bound $(5) --mix "$(call spare_masters,$(1))" \
	    --report $(3)/6_final.spares.rpt --map $(3)/6_final.spares.rst $(6)
endef

check-spares-tile:
	$(call spare_check,dss_tile,$(SPARES_TILE_DEF),$(SPARES_TILE_OUT),12,20,)

check-spares-top:
	$(call spare_check,dss_top,$(SPARES_TOP_DEF),$(SPARES_TOP_OUT),37,40,--revision --fences $(SPARES_TOP_FENCES) \
	    $(if $(wildcard $(SPARES_TOP_DEF:.def=.spares_in_use)),--in-use $(SPARES_TOP_DEF:.def=.spares_in_use)))

spares-case:
	python3 tests/cases/spares_check.py scripts/check_spares.py $(SPARES)/case

ci-spares-case: spares-case

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level is rebuilt to GDS from the committed sources, the sign-off
# command judges the tile and then the top, and the project's own checks
# run after it. Each step is reported, and the last line counts them.
.PHONY: signoff signoff-tile signoff-top signoff-base

# SIGNOFF_FLAGS=--record adds each level's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = signoff-tile signoff-top equivalence-mends reset-check-mends scan-shift-tile scan-shift-top \
                flat-timing crosstalk-timing crosstalk-timing-case check-floorplan-tile check-floorplan-top \
                check-spares-tile check-spares-top

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-tile: gds-tile abstract-tile
	$(SIGNOFF) run signoff/dss_tile.toml -j $(THREADS) --out build/signoff/dss_tile $(SIGNOFF_FLAGS)

# The top is judged as its port mends ECO leaves it, by that ECO's own
# configuration; signoff-base judges the base alone.
signoff-top: eco-top-mends abstract-top mends-synth
	$(SIGNOFF) run signoff/dss_top_mends.toml -j $(THREADS) --out build/signoff/dss_top $(SIGNOFF_FLAGS)

signoff-base: gds-top
	$(SIGNOFF) run signoff/dss_top.toml -j $(THREADS) --out build/signoff/dss_top_base

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The views are taken from each level's signed-off database as it stands. No
# rule here names a layout stage, so a source changed after sign-off never
# rebuilds a level on its way out. The manifest check ties every view to the
# sign-off report instead, and fails where it cannot.
.PHONY: handoff handoff-tile handoff-top pins

HANDOFF          = build/handoff
HANDOFF_WORK     = $(HANDOFF)/work
HANDOFF_THREADS ?= 4

# The run number of the sign-off that judged the build, from runs/runs.rst
SIGNOFF_RUN     ?=
HANDOFF_RULES    = $(PLATFORM_DIR)/rcx_patterns.rules
handoff_built    = $(foreach kind,odb def v spef gds,$(1).$(kind)) abstract.inputs abstract.sdc

handoff handoff-tile handoff-top pins: THREADS = $(HANDOFF_THREADS)

# handoff_session: level, mode, step, environment
handoff_session = $(call pnr_run,flow/$(1)/handoff.tcl,$(HANDOFF_WORK)/$(1)/$(2).$(3).log,$(4) \
    HANDOFF_MODE=$(2) HANDOFF_STEP=$(3) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1))

# handoff_level: level, constraint files, environment of its sessions, stage,
# folder of the base's written constraints that name the reference registers
define handoff_level
	@rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	@for file in $(call handoff_built,$(4)) $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib \
	    $(if $(5),$(patsubst build/$(1)/%,%,$(strip $(5)))/$(1).func.sdc $(patsubst build/$(1)/%,%,$(strip $(5)))/$(1).shift.sdc); do \
	    test -f build/$(1)/$$file || { echo "handoff: build/$(1)/$$file is missing"; exit 1; }; \
	done
	cp build/$(1)/$(4).gds $(HANDOFF)/$(1)/$(1).gds
	cp build/$(1)/$(4).v $(HANDOFF)/$(1)/$(1).v
	cp build/$(1)/$(4).spef $(HANDOFF)/$(1)/$(1).spef
	cp build/$(1)/$(1).lef build/$(1)/$(1)_ss.lib build/$(1)/$(1)_tt.lib build/$(1)/$(1)_ff.lib $(HANDOFF)/$(1)/
	$(call handoff_session,$(1),func,write,$(3) LAYOUT_STAGE=$(4) $(if $(5),HANDOFF_REFERENCES=$(strip $(5))/$(1).func.sdc) \
	    HANDOFF_COPIES=1)
	$(call handoff_session,$(1),shift,write,$(3) LAYOUT_STAGE=$(4) $(if $(5),HANDOFF_REFERENCES=$(strip $(5))/$(1).shift.sdc))
	$(call handoff_session,$(1),func,reread,$(3) LAYOUT_STAGE=$(4))
	$(call handoff_session,$(1),shift,reread,$(3) LAYOUT_STAGE=$(4))
	$(call pnr_run,scripts/pin_order.tcl,$(HANDOFF_WORK)/$(1)/pin_order.log, \
	    PIN_LAYOUT=build/$(1)/$(4).odb PIN_FILE=$(HANDOFF)/$(1)/$(1).pins)
	python3 scripts/handoff_manifest.py --level $(1) --stage $(4) --views $(HANDOFF)/$(1) --build build/$(1) \
	    --work $(HANDOFF_WORK)/$(1) --report build/signoff/$(1)/report.json --record runs/signoff.csv \
	    --rules $(HANDOFF_RULES) --pins doc/pins/$(1).pins --constraints $(2) \
	    $(if $(SIGNOFF_RUN),--run $(SIGNOFF_RUN)); \
	    status=$$?; rm -f $(HANDOFF_WORK)/$(1)/$(4).*; exit $$status
endef

# Both levels are always attempted, so that each gets its manifest.
handoff:
	@failed=0; \
	for level in tile top; do \
	    $(MAKE) --no-print-directory handoff-$$level || { failed=1; echo "=== handoff-$$level FAILED"; }; \
	done; \
	test $$failed -eq 0

handoff-tile:
	$(call handoff_level,dss_tile,$(TILE_SDC),$(TILE_HOOKS_ENV) PNR_TIMING_STATE=plain,6_final)

handoff-top:
	$(call handoff_level,dss_top,$(TOP_SDC),$(TOP_MACRO_ENV) PNR_HOOKS="$(PNR_TOP_HOOKS)" PNR_TIMING_STATE=plain,$(TOP_FINAL),\
	    $(if $(call TOP_REFERENCES,func),$(TOP_BASE_WRITTEN)))

# Committed pin order files, rewritten from the routed databases
# pin_page: level, stage
define pin_page
	@test -f build/$(1)/$(2).odb || { echo "pins: build/$(1)/$(2).odb is missing"; exit 1; }
	$(call pnr_run,scripts/pin_order.tcl,$(HANDOFF_WORK)/pins/$(1).log, \
	    PIN_LAYOUT=build/$(1)/$(2).odb PIN_FILE=$(HANDOFF_WORK)/pins/$(1).pins)
	@{ echo "# Generated by scripts/pin_order.tcl from build/$(1)/$(2).odb with 'make pins'. Do not edit."; \
	   cat $(HANDOFF_WORK)/pins/$(1).pins; } > doc/pins/$(1).pins
	@echo "pins: doc/pins/$(1).pins"

endef

pins:
	@mkdir -p doc/pins
	$(call pin_page,dss_tile,6_final)
	$(call pin_page,dss_top,$(TOP_FINAL))
