# TOP burgos_lfe
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
TOP_WORK = $(abspath $(BUILD))/burgos_lfe
TOP_RESULTS = $(TOP_WORK)/results

# BANK VIEWS
# The bank's abstract is taken from its own flow once it exists. Until then a
# stand-in of the same outline and ports is written from the bank's RTL and
# the die size of its floorplan.
BANK_ABSTRACT = $(abspath $(BUILD))/lfe_bank/results
BANK_ABSTRACT_FILES = $(addprefix $(BANK_ABSTRACT)/,lfe_bank.lef lfe_bank_slow.lib lfe_bank_fast.lib)
BANK_STUB = $(TOP_WORK)/bank_stub
ifeq ($(words $(wildcard $(BANK_ABSTRACT_FILES))),3)
  TOP_BANK_VIEWS = $(BANK_ABSTRACT)
else
  TOP_BANK_VIEWS = $(BANK_STUB)
endif
BANK_DIE_SIZE = $(shell awk '$$2 == "DIE_AREA" {print $$6, $$7}' flow/lfe_bank/config.mk)
KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The platform assigns DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, and the scan swap needs every flop as DFFHQN.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/burgos_lfe/config.mk) \
	WORK_HOME=$(TOP_WORK) \
	RESULTS_DIR=$(TOP_RESULTS) \
	LOG_DIR=$(TOP_WORK)/logs \
	REPORTS_DIR=$(TOP_WORK)/reports \
	OBJECTS_DIR=$(TOP_WORK)/objects \
	BANK_VIEWS=$(TOP_BANK_VIEWS) \
	$(if $(RTL_DIR),RTL_DIR=$(abspath $(RTL_DIR))) \
	NUM_CORES=8 \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_STAGES = synth floorplan place cts route finish

.PHONY: top-cut-demand top-eco top-redo-eco top-eco-vt top-redo-eco-vt top-eco-patch top-redo-eco-patch top-redo-eco-route-fresh top-redo-eco-close top-redo-eco-route top-grt top-grt-steps top-grt-probe top-picture top-power-sources top-views $(addprefix top-,$(TOP_STAGES)) top-netlist top-placed top-congestion top-early top-clean

top-views: $(TOP_BANK_VIEWS)/lfe_bank.lef

$(BANK_STUB)/lfe_bank.lef: rtl/lfe_bank.sv flow/burgos_lfe/bank_stub.tcl flow/lfe_bank/config.mk
	mkdir -p $(BANK_STUB)
	yosys -q -p "read_liberty -lib $(KIT_LIBS)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $(KIT_LIBS)/fakeram_256x128.lib; \
	  read_slang rtl/lfe_pkg.sv $(filter-out rtl/lfe_pkg.sv,$(wildcard rtl/*.sv)) --top lfe_bank; \
	  tee -q -o $(BANK_STUB)/ports.txt portlist lfe_bank"
	tclsh flow/burgos_lfe/bank_stub.tcl $(BANK_STUB)/ports.txt $(BANK_STUB) $(BANK_DIE_SIZE)

$(addprefix top-,$(filter-out cts route,$(TOP_STAGES))): top-%: top-views
	$(TOP_ORFS) $*

# The clock tree stage runs the project's clock plan before the tree builder
# and its own balance and port budgets after it (config.mk), so it is run
# again when the content of the placed database or of these files changes.
CTS_SCRIPTS = $(addprefix flow/burgos_lfe/,clock_plan.tcl post_cts.tcl clock_repeat.tcl geometry.tcl clock_level.tcl) \
  flow/common/clock_balance.tcl flow/burgos_lfe/config.mk constraints/burgos_lfe.sdc
top-cts: top-place
	inputs=$$(cat $(TOP_RESULTS)/3_place.odb $(CTS_SCRIPTS) | sha256sum | cut -d' ' -f1); \
	if [ ! -f $(TOP_RESULTS)/4_cts.odb ] || \
	   [ "$$inputs" != "$$(cat $(TOP_RESULTS)/4_cts.inputs 2>/dev/null)" ]; then \
	  rm -f $(TOP_RESULTS)/4_cts.inputs && \
	  $(TOP_ORFS) do-cts && \
	  echo "$$inputs" > $(TOP_RESULTS)/4_cts.inputs; \
	fi

# The global route stage is the project's own (global_route.tcl); the
# flow's detailed route and fill follow from its database.
GRT_SCRIPTS = $(addprefix flow/burgos_lfe/,global_route.tcl pre_grt.tcl grt_layers.tcl post_grt.tcl \
  grt_repair.tcl clock_level.tcl geometry.tcl) flow/common/clock_balance.tcl flow/burgos_lfe/config.mk
GRT_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/burgos_lfe/global_route.tcl)
# The stage is run again when the content of its inputs changes.
top-grt: top-cts
	inputs=$$(cat $(TOP_RESULTS)/4_cts.odb $(GRT_SCRIPTS) | sha256sum | cut -d' ' -f1); \
	if [ ! -f $(TOP_RESULTS)/5_1_grt.odb ] || \
	   [ "$$inputs" != "$$(cat $(TOP_RESULTS)/5_1_grt.inputs 2>/dev/null)" ]; then \
	  rm -f $(TOP_RESULTS)/5_1_grt.inputs && \
	  $(GRT_RUN) GRT_STEP="rounds balance" RUN_LOG_NAME_STEM=5_1_grt_rounds && \
	  $(GRT_RUN) GRT_STEP=repair RUN_LOG_NAME_STEM=5_1_grt && \
	  echo "$$inputs" > $(TOP_RESULTS)/5_1_grt.inputs; \
	fi

# Steps of the stage on their own, for example
# make top-grt-steps GRT_STEP="rounds balance"
top-grt-steps:
	$(GRT_RUN) GRT_STEP="$(GRT_STEP)" RUN_LOG_NAME_STEM=5_1_grt_$(word 1,$(GRT_STEP))

# Detailed routing of the top runs on 12 threads. The thread count is fixed,
# since the router's result changes with it. The router is bounded
# (config.mk), and up to TOP_ROUTE_CLEAN_ROUNDS clean-up rounds can route
# the nets left in violation again before the flow's fill step. The top
# runs none: on the top a round restarts the router's first iteration over
# the whole die, which went from 909 to 28,552 violations in top_route_3 and
# from 90 to 13,188 in top_route_4 before it was stopped.
TOP_ROUTE_CORES = 12
TOP_ROUTE_CLEAN_ROUNDS = 0
top-route: top-grt
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) $(TOP_RESULTS)/5_2_route.odb
	flow/common/route_clean.sh $(TOP_RESULTS) $(TOP_WORK)/reports $(TOP_ROUTE_CLEAN_ROUNDS) \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES)
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) route

# RTL_DIR=DIR builds from a copy of the RTL in DIR. TOP_BANK_VIEWS=DIR
# builds from the bank views in DIR, for example a copy of the views that
# make bank-views-cts writes, so that the top is built while the bank is
# routed; the sign-off run reads the bank's final views.
# Rerun one step from the saved database of the step before it, for example
# make top-redo-2_1_floorplan or top-redo-3_3_place_gp.
top-redo-%: top-views
	$(TOP_ORFS) do-$*

# ECO
# Slew, capacitance, setup and hold are repaired on the extracted routed top,
# whose database then replaces the filled one ahead of the final report and
# the GDS.
# top-redo-eco runs the same steps on the finished top as it stands, without
# the flow's stages before it, for example with TOP_BANK_VIEWS set to the
# bank's final views where the top was built from its tree-stage ones.
top-eco: top-finish
	$(MAKE) top-redo-eco

top-redo-eco:
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=eco \
	  ECO_SDC=$(abspath constraints/burgos_lfe.sdc) ECO_HOLD=1 ECO_SETUP_ARGS="-skip_buffer_removal -skip_last_gasp"
	$(TOP_ORFS) do-6_report
	$(TOP_ORFS) do-gds

# THRESHOLD ECO
# Setup is repaired on the extracted routed top by threshold-voltage swaps
# alone, which keep every cell's outline and pins, so that the routed wires
# stand. The routing ECO above restarts the router over the whole die.
# eco_vt.tcl lists the swaps and eco_vt_apply.tcl makes them in a session
# without the global router. The stage runs again when the routed database
# or its scripts change, and then starts from the filled database as the
# flow wrote it (6_1_fill_route.odb), with its final report made again, so
# that swaps never stack.
# The sign-off ECO (eco_close.sh) follows the threshold ECO in the same
# stage: rounds of threshold swaps for the setup, hold, slew and clock-pin
# slew misses that sign-off's timing of one corner at a time shows, timed in
# four sessions side by side on ECO_CLOSE_THREADS threads each. The nets
# that swaps leave over a slew limit get a buffer each in a routing ECO
# (top-redo-eco-route) that routes only the changed nets again, and the
# sign-off ECO runs once more on its extracted wires. Never run these
# targets under make -n: their recipes call make, and so run.
ECO_CLOSE_ROUNDS = 3
ECO_CLOSE_THREADS = 3
ECO_VT_SCRIPTS = $(addprefix flow/common/,eco_vt.tcl eco_vt_apply.tcl eco_checks.tcl eco_load.tcl \
  eco_close.sh eco_close_time.tcl eco_close_pick.py eco_route_plan.py eco.tcl eco_route_edits.tcl \
  eco_route_fresh.tcl)
top-eco-vt: top-finish
	inputs=$$(cat $(TOP_RESULTS)/5_route.odb $(ECO_VT_SCRIPTS) constraints/burgos_lfe.sdc | sha256sum | cut -d' ' -f1); \
	if [ "$$inputs" != "$$(cat $(TOP_RESULTS)/6_eco_vt.inputs 2>/dev/null)" ]; then \
	  rm -f $(TOP_RESULTS)/6_eco_vt.inputs && \
	  if [ $(TOP_RESULTS)/6_1_fill_route.odb -nt $(TOP_RESULTS)/5_route.odb ]; then \
	    cp $(TOP_RESULTS)/6_1_fill_route.odb $(TOP_RESULTS)/6_1_fill.odb && \
	    $(TOP_ORFS) do-6_report; \
	  else \
	    cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_route.odb; \
	  fi && \
	  $(MAKE) top-redo-eco-vt && \
	  echo "$$inputs" > $(TOP_RESULTS)/6_eco_vt.inputs; \
	fi

top-redo-eco-vt:
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/common/eco_vt.tcl) RUN_LOG_NAME_STEM=eco_vt \
	  ECO_SDC=$(abspath constraints/burgos_lfe.sdc)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco_vt_apply.tcl) RUN_LOG_NAME_STEM=eco_vt_apply ECO_VT_DB=6_1_fill.odb
	$(MAKE) top-redo-eco-close
	test -f $(ROUTE_VIOLATIONS)
	if [ -s $(TOP_WORK)/eco_close/route.plan ] || grep -q '^violation type:' $(ROUTE_VIOLATIONS); then \
	  $(MAKE) top-redo-eco-route && $(TOP_ORFS) do-6_report && \
	  $(MAKE) top-redo-eco-close ECO_CLOSE_NAME=eco_close_routed && \
	  if [ -s $(TOP_WORK)/eco_close_routed/route.plan ]; then \
	    $(MAKE) top-redo-eco-route ECO_ROUTE_FROM=eco_close_routed ECO_ROUTE_LOG=eco_route_2 ROUTE_VIOLATIONS= && \
	    $(TOP_ORFS) do-6_report && \
	    $(MAKE) top-redo-eco-close ECO_CLOSE_NAME=eco_close_routed_2; \
	  fi; \
	fi
	$(TOP_ORFS) do-6_report
	$(TOP_ORFS) do-gds

# ROUTING ECO
# The nets that the sign-off ECO's swaps left over a slew limit
# (eco_close/route.plan) get a buffer each (eco_route_edits.tcl); eco.tcl
# legalises the buffers with every other cell locked, routes the changed
# nets again and fills. In the stage the final report follows, and the
# sign-off ECO again on its extracted wires (eco_close_routed).
# The detailed route runs in a session of its own (eco_route_fresh.tcl).
# Where the router stops on a pin without an access point (DRT-1231), that
# pin joins eco_close/route.ripup and the route runs again in a new session,
# up to four times. A buffer can leave one of the loads that stay on its
# driver over the limit (a clock pin at 63.9 ps in top_eco_route_3), so
# the routed sign-off ECO's own plan gets a second pass (eco_route_2) and
# the sign-off ECO once more after it (eco_close_routed_2).
ROUTE_VIOLATIONS = $(TOP_WORK)/reports/5_route_drc.rpt
ECO_ROUTE_FROM = eco_close
ECO_ROUTE_LOG = eco_route
top-redo-eco-route:
	if [ -s $(TOP_WORK)/$(ECO_ROUTE_FROM)/route.plan ]; then \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=$(ECO_ROUTE_LOG) \
	    ECO_SDC=$(abspath constraints/burgos_lfe.sdc) ECO_HOLD=0 ECO_EDITS=$(abspath flow/common/eco_route_edits.tcl) \
	    ECO_ROUTE_PLAN=$(TOP_WORK)/$(ECO_ROUTE_FROM)/route.plan ECO_ROUTE_DB=6_1_fill_eco.odb; \
	else \
	  cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_eco.odb && \
	  cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_1_fill_eco.sdc; \
	fi
	$(MAKE) top-redo-eco-route-fresh

# The detailed route of 6_1_fill_eco.odb and its fill, as above
top-redo-eco-route-fresh:
	mkdir -p $(TOP_WORK)/$(ECO_ROUTE_FROM)
	rm -f $(TOP_WORK)/$(ECO_ROUTE_FROM)/route.ripup; \
	for try in 1 2 3 4 5; do \
	  if $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/common/eco_route_fresh.tcl) \
	       RUN_LOG_NAME_STEM=$(ECO_ROUTE_LOG)_fresh_$$try ECO_ROUTE_DB=6_1_fill_eco.odb \
	       ECO_RIPUP_FILE=$(TOP_WORK)/$(ECO_ROUTE_FROM)/route.ripup ECO_ROUTE_VIOLATIONS=$(ROUTE_VIOLATIONS); then exit 0; fi; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' \
	    $(TOP_WORK)/logs/$(ECO_ROUTE_LOG)_fresh_$$try.log | tail -n 1); \
	  if [ -z "$$pin" ] || grep -qxF "$$pin" $(TOP_WORK)/$(ECO_ROUTE_FROM)/route.ripup 2>/dev/null; then exit 1; fi; \
	  echo "eco_route: no access to $$pin; its net is routed again"; \
	  echo "$$pin" >> $(TOP_WORK)/$(ECO_ROUTE_FROM)/route.ripup; \
	done; exit 1

# PATCH ECO
# The edits of TOP_ECO_PATCH (netlist and placement edits named for the
# database that make top-eco-vt writes) on that database: eco.tcl applies
# them (eco_patch_edits.tcl), legalises the new and moved cells with every
# other cell locked and takes the wires of the nets they change, which the
# routing ECO's detailed route then routes again. The final report, the
# sign-off ECO on the extracted wires (eco_close_patch) and the GDS follow.
# The stage starts from the threshold ECO's database and parasitics, kept
# as 6_1_fill_vt.odb and 6_final_vt.spef, so that patches never stack, and
# runs again when the patch, its scripts or that database change.
TOP_ECO_PATCH = flow/burgos_lfe/eco_patch.txt
ECO_PATCH_SCRIPTS = $(addprefix flow/common/,eco_patch_edits.tcl eco.tcl eco_load.tcl eco_route_fresh.tcl)
top-eco-patch: top-eco-vt
	inputs=$$(cat $(TOP_RESULTS)/6_eco_vt.inputs $(TOP_ECO_PATCH) $(ECO_PATCH_SCRIPTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$inputs" != "$$(cat $(TOP_RESULTS)/6_eco_patch.inputs 2>/dev/null)" ]; then \
	  rm -f $(TOP_RESULTS)/6_eco_patch.inputs && \
	  if [ ! -f $(TOP_RESULTS)/6_1_fill_vt.odb ] || [ $(TOP_RESULTS)/6_eco_vt.inputs -nt $(TOP_RESULTS)/6_1_fill_vt.odb ]; then \
	    cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_vt.odb && \
	    cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_1_fill_vt.sdc && \
	    cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final_vt.spef; \
	  fi && \
	  cp $(TOP_RESULTS)/6_1_fill_vt.odb $(TOP_RESULTS)/6_1_fill.odb && \
	  cp $(TOP_RESULTS)/6_1_fill_vt.sdc $(TOP_RESULTS)/6_1_fill.sdc && \
	  cp $(TOP_RESULTS)/6_final_vt.spef $(TOP_RESULTS)/6_final.spef && \
	  $(MAKE) top-redo-eco-patch && \
	  echo "$$inputs" > $(TOP_RESULTS)/6_eco_patch.inputs; \
	fi

top-redo-eco-patch:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=eco_patch \
	  ECO_SDC=$(abspath constraints/burgos_lfe.sdc) ECO_HOLD=0 ECO_EDITS=$(abspath flow/common/eco_patch_edits.tcl) \
	  ECO_PATCH=$(abspath $(TOP_ECO_PATCH)) ECO_ROUTE_DB=6_1_fill_eco.odb
	$(MAKE) top-redo-eco-route-fresh ECO_ROUTE_FROM=eco_patch ECO_ROUTE_LOG=eco_patch_route ROUTE_VIOLATIONS=
	$(TOP_ORFS) do-6_report
	$(MAKE) top-redo-eco-close ECO_CLOSE_NAME=eco_close_patch
	$(TOP_ORFS) do-6_report
	$(TOP_ORFS) do-gds

# The sign-off ECO alone on the filled database as it stands; its timing and
# choices are in $(TOP_WORK)/$(ECO_CLOSE_NAME) and its log in
# logs/$(ECO_CLOSE_NAME).log.
ECO_CLOSE_NAME = eco_close
top-redo-eco-close:
	FLOW_HOME=$(FLOW_HOME) flow/common/eco_close.sh $(TOP_RESULTS) $(TOP_WORK)/$(ECO_CLOSE_NAME) \
	  $(abspath constraints/burgos_lfe.sdc) $(TOP_BANK_VIEWS) $(ECO_CLOSE_ROUNDS) $(ECO_CLOSE_THREADS) \
	  2>&1 | tee $(TOP_WORK)/logs/$(ECO_CLOSE_NAME).log; test $${PIPESTATUS[0]} -eq 0

top-redo-finish: top-views
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

# Synthesised netlist for the early sign-off run
top-netlist: top-synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

top-placed: top-place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_WORK)/placed.sdc

# Global route of the placed database as it stands, with timing at SS, the
# spine's track use, the congestion map and pictures
$(TOP_RESULTS)/3_place.odb:
	$(TOP_ORFS) place

top-congestion: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP_WORK)/congestion
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/burgos_lfe/congestion.tcl) \
	  RUN_LOG_NAME_STEM=congestion CONGESTION_DIR=$(TOP_WORK)/congestion OR_ARGS=-gui

# Global route of the clocked database with PROBE_ROUNDS rounds, written to
# PROBE_DIR with its overflow by column, slack and picture. Layer margins are
# set on the command line with GRT_LAYER_ADJUST.
PROBE_ROUNDS ?= 10
PROBE_DIR ?= $(TOP_WORK)/grt_probe
top-grt-probe: $(TOP_RESULTS)/4_cts.odb
	mkdir -p $(PROBE_DIR)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/burgos_lfe/grt_probe.tcl) \
	  RUN_LOG_NAME_STEM=grt_probe PROBE_DIR=$(PROBE_DIR) PROBE_ROUNDS=$(PROBE_ROUNDS) OR_ARGS=-gui

# Signal nets across vertical cuts of the spine, by the logic that drives
# them (cut_demand.tcl)
CUT_DB ?= $(TOP_RESULTS)/5_1_grt.odb
CUT_X ?= 120 275 327 430 540
top-cut-demand:
	CUT_DB=$(CUT_DB) CUT_X="$(CUT_X)" openroad -no_splash -exit flow/burgos_lfe/cut_demand.tcl

# Picture of the routed top for the run records
top-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(TOP_RESULTS)/6_final.odb PICTURE_PNG=$(TOP_WORK)/layout.png PICTURE_RESOLUTION=0.6 \
	  openroad -gui -no_splash -exit flow/common/layout_picture.tcl

# The bump points under the grid, for the top's sign-off configuration
top-power-sources: top-floorplan
	cp $(TOP_WORK)/power_sources.toml signoff/burgos_lfe.power.toml

top-early: top-netlist
	signoff run signoff/burgos_lfe.toml --early $(TOP_WORK)/synth.v

top-clean:
	rm -rf $(TOP_WORK)
