# PARTITION lfe_bank
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
BANK_WORK = $(abspath $(BUILD))/lfe_bank
BANK_RESULTS = $(BANK_WORK)/results

# The platform assigns DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, and the scan swap needs every flop as DFFHQN.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

BANK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/lfe_bank/config.mk) \
	WORK_HOME=$(BANK_WORK) \
	RESULTS_DIR=$(BANK_RESULTS) \
	LOG_DIR=$(BANK_WORK)/logs \
	REPORTS_DIR=$(BANK_WORK)/reports \
	OBJECTS_DIR=$(BANK_WORK)/objects \
	NUM_CORES=4 \
	DONT_USE_CELLS="$(BANK_DONT_USE)"

BANK_STAGES = synth floorplan place cts route finish

.PHONY: $(addprefix bank-,$(BANK_STAGES)) bank-eco bank-redo-eco bank-placed bank-check bank-early bank-ci bank-views bank-views-cts bank-clean

$(addprefix bank-,$(BANK_STAGES)): bank-%:
	$(BANK_ORFS) $*

# Rerun one stage from the saved database of the stage before it. The
# platform's do-finish stops at the report, so the GDS is streamed after it.
bank-redo-%:
	$(BANK_ORFS) do-$*

bank-redo-finish:
	$(BANK_ORFS) do-finish
	$(BANK_ORFS) do-gds

# Placed database for the early sign-off run and the floorplan check
bank-placed: bank-place
	cp $(BANK_RESULTS)/3_place.odb $(BANK_WORK)/placed.odb
	cp $(BANK_RESULTS)/3_place.sdc $(BANK_WORK)/placed.sdc

# The placed bank stands about two points below the 54% that it reaches
# after the tree and hold repair.
bank-check: bank-placed
	CHECK_DB=$(BANK_WORK)/placed.odb \
	CHECK_UTILIZATION="0.50 0.60" \
	CHECK_PIN_EDGES=south \
	CHECK_SUPPLY_LAYER=M6 \
	CHECK_MACRO_ORIENT="MY R0 MY R0" \
	CHECK_MACRO_EDGE=north \
	CHECK_HALO=1.0 \
	CHECK_TOP_LAYER=M6 \
	CHECK_FLOW_TOP_LAYER=$$($(BANK_ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p') \
	CHECK_SCAN_IN=scan_in \
	CHECK_SCAN_OUT=scan_out \
	CHECK_CHAIN_MAX=320 \
	CHECK_CHAIN_SPREAD=1 \
	openroad -no_init -no_splash -exit flow/common/check_floorplan.tcl

# ECO
# Slew, capacitance and setup are repaired on the extracted routed bank,
# whose database then replaces the filled one ahead of the final report and
# the GDS.
# The stage runs again when the content of the routed database, of its
# scripts or of the constraints changes, so that a later make leaves the
# views, and the top that reads them, as they are.
BANK_ECO_INPUTS = $(BANK_RESULTS)/5_route.odb flow/common/eco.tcl flow/common/eco_load.tcl constraints/lfe_bank.sdc
bank-eco: bank-finish
	inputs=$$(cat $(BANK_ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$inputs" != "$$(cat $(BANK_RESULTS)/6_eco.inputs 2>/dev/null)" ]; then \
	  rm -f $(BANK_RESULTS)/6_eco.inputs && \
	  $(MAKE) bank-redo-eco && \
	  echo "$$inputs" > $(BANK_RESULTS)/6_eco.inputs; \
	fi

bank-redo-eco:
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=eco \
	  ECO_SDC=$(abspath constraints/lfe_bank.sdc) ECO_HOLD=0
	$(BANK_ORFS) do-6_report
	$(BANK_ORFS) do-gds

# TIMING VIEWS
# The LEF and a Liberty view for each corner, each corner in a session of its
# own. write_timing_model gives each input check one value, at the input
# transition of its session, so every corner is written once for each point
# of BANK_VIEW_SLEWS (ps), and view_tables.py joins them into a view whose
# checks are tables over the input's transition, with the last point as the
# inputs' max_transition. The top's repair then holds the wires into the
# bank within the range that the view was timed for. bank-views-cts writes
# the views from the clock tree, so that the top can start before the bank
# is routed.
BANK_VIEWS = $(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/lfe_bank/views.tcl)
BANK_VIEW_SLEWS = 5 20 50 100 200 320
BANK_VIEW_CORNERS = slow fast typ
# bank_views SOURCE CORNERS: the sessions and the join for each corner
define bank_views
	for corner in $(2); do \
	  for slew in $(BANK_VIEW_SLEWS); do \
	    $(BANK_VIEWS) BANK_VIEW_SOURCE=$(1) CORNERS=$$corner BANK_VIEW_SLEW=$$slew \
	      $$([ $$corner = slow ] && [ $$slew = $(firstword $(BANK_VIEW_SLEWS)) ] && echo BANK_VIEW_LEF=1) \
	      RUN_LOG_NAME_STEM=views_$${corner}_$$slew || exit 1; \
	  done; \
	  python3 flow/lfe_bank/view_tables.py $(BANK_RESULTS)/lfe_bank_$$corner.lib \
	    $(foreach s,$(BANK_VIEW_SLEWS),$(s)=$(BANK_RESULTS)/view_points/lfe_bank_$${corner}_$(s).lib) || exit 1; \
	done
endef

# They are written again only when the content of the final database, its
# parasitics, the scripts or the constraints changes, since the top's
# synthesis and every later stage are redone when the views are newer.
BANK_VIEW_INPUTS = $(addprefix $(BANK_RESULTS)/,6_final.odb 6_final.spef) flow/lfe_bank/views.tcl \
  flow/lfe_bank/view_tables.py constraints/lfe_bank.sdc
bank-views: bank-eco
	inputs=$$( (cat $(BANK_VIEW_INPUTS); echo $(BANK_VIEW_SLEWS)) | sha256sum | cut -d' ' -f1); \
	if [ "$$inputs" != "$$(cat $(BANK_RESULTS)/views.inputs 2>/dev/null)" ]; then \
	  rm -f $(BANK_RESULTS)/views.inputs && \
	  ( $(call bank_views,6_final,$(BANK_VIEW_CORNERS)) ) && \
	  echo "$$inputs" > $(BANK_RESULTS)/views.inputs; \
	fi

bank-views-cts: bank-cts
	$(call bank_views,4_cts,slow fast)

bank-early: bank-placed
	signoff run signoff/lfe_bank.toml --early $(BANK_WORK)/placed.odb

bank-ci: bank-check bank-early

ci-flow: bank-ci

bank-clean:
	rm -rf $(BANK_WORK)
