# ============================================================================
# tools.mk   Synthesis, layout, simulation and equivalence commands
# ============================================================================

THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------
SYNTH         = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_TOOL_FILES = $(SYNTH_SCRIPT) tools/tools.mk

# synth_run: top, netlist, constraints, sources, black boxes, black box views
define synth_run
	@mkdir -p $(dir $(2))
	@rm -rf $(dir $(2))stages
	SYNTH_TOP=$(1) SYNTH_NETLIST=$(2) SYNTH_OUT=$(dir $(2)) SYNTH_SDC=$(3) \
	SYNTH_RTL="$(4)" SYNTH_BLACKBOX="$(5)" SYNTH_MACRO_LIBS="$(6)" \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(dir $(2))synth.log
endef

# Reference for the equivalence check: top, file, sources, ports to drop,
# black boxes, macro views
define synth_reference
	@mkdir -p $(dir $(2))
	$(SYNTH) ref --top $(1) $(foreach lib,$(LIBS_SS) $(6),--lib $(lib)) \
	    $(foreach port,$(4),--remove-port $(port)) $(foreach box,$(5),--blackbox $(box)) -o $(2) $(3)
endef

LINT = $(SYNTH) lint --rules chip --empty-blackboxes

# ----------------------------------------------------------------------------
# Place and route (laypnr, OpenROAD commands)
# ----------------------------------------------------------------------------
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
PNR_TOOL_FILES = tools/tools.mk tools/timing_aim.tcl

# Settings of laypnr's own for each level, read by its layout stages
PNR_TOP_HOOKS  = tools/pnr_top_hooks.tcl
PNR_TILE_HOOKS = tools/pnr_tile_hooks.tcl

# Timing states of laypnr's sign-off aim (plain, coupled, full) for the
# crosstalk checks and the layout stages
PNR_TIMING_AIM = tools/timing_aim.tcl

# pnr_run: script, log, environment settings
define pnr_run
	@mkdir -p $(dir $(2))
	$(3) FLOW_THREADS=$(THREADS) $(PNR) $(1) 2>&1 | tee $(2)
endef

# ----------------------------------------------------------------------------
# Simulation (poppy)
# ----------------------------------------------------------------------------
SIM = poppy sim

# sim_run: file list, extra sources, top, plusargs, log
define sim_run
	@mkdir -p $(dir $(5))
	$(SIM) -f $(1) $(2) --top $(3) --threads $(THREADS) $(4) 2>&1 | tee $(5)
endef

# ----------------------------------------------------------------------------
# Equivalence (eqcheck)
# ----------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its working folder, so
# each job runs in the resolved build folder with its inputs one level down.
EQUIV = eqcheck

# equiv_job: folder, top, reference, netlist, clocks, constants, macro
# views. With several clocks eqcheck needs control_rule: off.
define equiv_job
	@mkdir -p $(1)/golden $(1)/revised
	cp $(3) $(3).boxes $(1)/golden/
	cp $(4) $(1)/revised/netlist.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['golden/$(notdir $(3))', 'golden/$(notdir $(3)).boxes']" \
	  "  - ['revised/netlist.v', 'golden/$(notdir $(3)).boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIBS_SS) $(7)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(strip $(5)))]" \
	  "constants: {$(6)}" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 900" $(if $(word 2,$(5)),"control_rule: off") > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml
endef

comma := ,
space := $(subst ,, )
