# ravine_site flow targets, for the top-level Makefile

SITE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SITE_FLOW := $(SITE_ROOT)/flow/ravine_site
FLOW_COMMON := $(SITE_ROOT)/flow/common
SITE_BUILD := $(SITE_ROOT)/build/ravine_site
# Results repeat exactly only at one thread count, so it is pinned
override SITE_THREADS := 8
include $(SITE_FLOW)/sources.mk

# A stage reruns only when the content of its inputs, the tools or its command change
SITE_STAGE = python3 $(FLOW_COMMON)/stage.py --dir $(SITE_BUILD) \
  --setting "yosys=$$(yosys -V)" --setting "openroad=$$(openroad -version)" \
  --setting "flow=$(FLOW_HOME) $(PDK_ROOT)"
SITE_ENV = LEVEL_SETTINGS=$(SITE_FLOW)/settings.tcl LEVEL_BUILD=$(SITE_BUILD) FLOW_COMMON=$(FLOW_COMMON) SITE_SETTINGS=$(SITE_FLOW)/settings.tcl \
  VIEWS=$(SITE_BUILD)/views.tcl SITE_BUILD=$(SITE_BUILD) THREADS=$(SITE_THREADS) \
  QT_QPA_PLATFORM=offscreen
SITE_OPENROAD = openroad -no_init -exit -threads $(SITE_THREADS)
SITE_TCL = $(SITE_FLOW)/settings.tcl $(FLOW_COMMON)/flow.tcl $(SITE_BUILD)/views.tcl
SITE_CORNERS = slow typ fast
SITE_SPEFS = $(foreach corner,$(SITE_CORNERS),$(SITE_BUILD)/final_$(corner).spef)
SITE_SPEF_ENV = SPEF_SLOW=$(SITE_BUILD)/final_slow.spef SPEF_TYP=$(SITE_BUILD)/final_typ.spef \
  SPEF_FAST=$(SITE_BUILD)/final_fast.spef

.PHONY: site-synth site-floorplan site-place site-cts site-global-route site-route site-eco site-gds site-report site-check-routed site-final site-modes site-abstract site-views site-budgets site-check site-ci

site-synth:
	@mkdir -p $(SITE_BUILD)
	@$(SITE_STAGE) --name synth \
	  --inputs $(SITE_SOURCES) $(SITE_FLOW)/config.mk $(SITE_FLOW)/sources.mk \
	    $(SITE_FLOW)/func.sdc $(FLOW_COMMON)/orfs_synth.sh \
	  --outputs $(SITE_BUILD)/synth.v $(SITE_BUILD)/views.tcl \
	  -- sh $(FLOW_COMMON)/orfs_synth.sh $(SITE_FLOW)/config.mk $(SITE_BUILD)/orfs base \
	    $(SITE_BUILD) $(SITE_THREADS)

site-floorplan: site-synth
	@$(SITE_STAGE) --name floorplan \
	  --inputs $(SITE_BUILD)/synth.v $(SITE_FLOW)/floorplan.tcl \
	    $(SITE_FLOW)/func.sdc $(SITE_TCL) \
	  --outputs $(SITE_BUILD)/2_floorplan.odb \
	  -- env $(SITE_ENV) NETLIST=$(SITE_BUILD)/synth.v SDC=$(SITE_FLOW)/func.sdc \
	    $(SITE_OPENROAD) $(SITE_FLOW)/floorplan.tcl

site-place: site-floorplan
	@$(SITE_STAGE) --name place \
	  --inputs $(SITE_BUILD)/2_floorplan.odb $(FLOW_COMMON)/place.tcl $(FLOW_COMMON)/scan.tcl $(FLOW_COMMON)/reset_tree.tcl \
	    $(SITE_FLOW)/func.sdc $(SITE_TCL) \
	  --outputs $(SITE_BUILD)/3_place.odb $(SITE_BUILD)/placed.odb $(SITE_BUILD)/3_2_scan.odb \
	  -- env $(SITE_ENV) SDC=$(SITE_FLOW)/func.sdc $(SITE_OPENROAD) $(FLOW_COMMON)/place.tcl

site-cts: site-place
	@$(SITE_STAGE) --name cts \
	  --inputs $(SITE_BUILD)/3_place.odb $(SITE_FLOW)/cts.tcl $(SITE_FLOW)/func.sdc $(SITE_TCL) \
	  --outputs $(SITE_BUILD)/4_cts.odb \
	  -- env $(SITE_ENV) SDC=$(SITE_FLOW)/func.sdc $(SITE_OPENROAD) $(SITE_FLOW)/cts.tcl

site-global-route: site-cts
	@$(SITE_STAGE) --name global_route \
	  --inputs $(SITE_BUILD)/4_cts.odb $(FLOW_COMMON)/global_route.tcl $(FLOW_COMMON)/block_diodes.tcl $(SITE_FLOW)/func.sdc $(SITE_TCL) \
	  --outputs $(SITE_BUILD)/5_1_grt.odb \
	  -- env $(SITE_ENV) SDC=$(SITE_FLOW)/func.sdc $(SITE_OPENROAD) $(FLOW_COMMON)/global_route.tcl

# Detailed routing starts only from a global route without overflow
site-route: site-global-route
	@$(SITE_STAGE) --name route \
	  --inputs $(SITE_BUILD)/5_1_grt.odb $(FLOW_COMMON)/route.tcl $(FLOW_COMMON)/routing.tcl $(FLOW_COMMON)/block_diodes.tcl $(SITE_FLOW)/func.sdc $(SITE_TCL) \
	  --outputs $(SITE_BUILD)/final.odb $(SITE_BUILD)/final.def $(SITE_BUILD)/5_2_route.rpt \
	  -- env $(SITE_ENV) SDC=$(SITE_FLOW)/func.sdc $(SITE_OPENROAD) $(FLOW_COMMON)/route.tcl

# Electrical ECO of the routed database, judged on its own extraction at
# each corner, in func and in shift: on site-route-16, repaired in func
# alone, scan_out[2] missed its shift hold budget by 0.005 ns. With nothing
# to change, the routed database passes through.
site-eco: site-route
	@$(SITE_STAGE) --name eco \
	  --inputs $(SITE_BUILD)/final.odb $(SITE_BUILD)/final.def $(SITE_BUILD)/5_2_route.rpt \
	    $(FLOW_COMMON)/eco.tcl $(FLOW_COMMON)/block_diodes.tcl $(FLOW_COMMON)/routing.tcl $(SITE_FLOW)/func.sdc $(SITE_FLOW)/shift.sdc $(SITE_TCL) \
	  --outputs $(SITE_BUILD)/eco.odb $(SITE_BUILD)/eco.def $(SITE_BUILD)/5_3_eco.rpt \
	  -- env $(SITE_ENV) SDC=$(SITE_FLOW)/func.sdc SHIFT_SDC=$(SITE_FLOW)/shift.sdc $(SITE_OPENROAD) $(FLOW_COMMON)/eco.tcl

# GDS with the kit's layer map and the cells' and macros' own layout
site-gds: site-eco
	@$(SITE_STAGE) --name gds \
	  --inputs $(SITE_BUILD)/eco.def $(SITE_BUILD)/views.tcl $(FLOW_COMMON)/gds.py \
	  --outputs $(SITE_BUILD)/final.gds \
	  -- $(PYTHON_EXE) $(FLOW_COMMON)/gds.py $(SITE_BUILD)/views.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	    $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map $(SITE_BUILD)/eco.def $(SITE_BUILD)/final.gds

# Timing of the ECO's database on a SPEF a corner, with the figures of routing and the ECO
site-report: site-eco
	@$(SITE_STAGE) --name report \
	  --inputs $(SITE_BUILD)/eco.odb $(SITE_BUILD)/5_1_grt.rpt $(SITE_BUILD)/5_2_route.rpt $(SITE_BUILD)/5_3_eco.rpt \
	    $(FLOW_COMMON)/report.tcl $(SITE_FLOW)/func.sdc $(SITE_TCL) \
	  --outputs $(SITE_BUILD)/6_final.rpt $(SITE_SPEFS) $(SITE_BUILD)/routed.png $(SITE_BUILD)/routed_signals.png \
	  -- env $(SITE_ENV) SDC=$(SITE_FLOW)/func.sdc $(SITE_OPENROAD) $(FLOW_COMMON)/report.tcl

site-check-routed: site-eco
	@$(SITE_ENV) DB=$(SITE_BUILD)/eco.odb $(SITE_OPENROAD) $(SITE_ROOT)/scripts/check_floorplan.tcl

site-final: site-gds site-report site-check-routed

# The shift constraints on the placed database
site-modes: site-place
	@$(SITE_STAGE) --name shift \
	  --inputs $(SITE_BUILD)/placed.odb $(SITE_FLOW)/shift.sdc $(FLOW_COMMON)/check_mode.tcl $(SITE_TCL) \
	  -- env $(SITE_ENV) DB=$(SITE_BUILD)/placed.odb SDC=$(SITE_FLOW)/shift.sdc CORNERS="slow fast" \
	    MAY_FLOAT="" $(SITE_OPENROAD) $(FLOW_COMMON)/check_mode.tcl

# Early views from the placed site, for the top's first stages: the LEF
# abstract and one Liberty view a corner, each in a session of its own
site-abstract: site-place
	@for view in lef $(SITE_CORNERS); do \
	  output=$(SITE_BUILD)/ravine_site_$$view.lib; \
	  [ $$view = lef ] && output=$(SITE_BUILD)/ravine_site.lef; \
	  $(SITE_STAGE) --name abstract_$$view \
	    --inputs $(SITE_BUILD)/placed.odb $(FLOW_COMMON)/views.tcl $(SITE_FLOW)/func.sdc $(SITE_TCL) \
	    --outputs $$output \
	    -- env $(SITE_ENV) DB=$(SITE_BUILD)/placed.odb SDC=$(SITE_FLOW)/func.sdc VIEW=$$view \
	      VIEWS_OUT=$(SITE_BUILD) $(SITE_OPENROAD) $(FLOW_COMMON)/views.tcl || exit 1; \
	done

# Views of the routed site for the top and for hand-off: LEF, Liberty a
# corner on extracted parasitics with the limits of the cells behind its
# pins, the registers' clock latency, netlist, parasitics, constraints and
# GDS. Each timing model is written in a session of its own and goes to
# models/ first; pin_limits.tcl then adds the slew, capacitance and fanout
# limits that write_timing_model leaves out, so that the top judges them.
SITE_MODELS_DIR := $(SITE_BUILD)/models
SITE_VIEWS_DIR := $(SITE_BUILD)/views
site-views: site-report site-gds
	@mkdir -p $(SITE_MODELS_DIR) $(SITE_VIEWS_DIR)
	@for view in lef $(SITE_CORNERS) clock; do \
	  output=$(SITE_MODELS_DIR)/ravine_site_$$view.lib; \
	  [ $$view = lef ] && output=$(SITE_VIEWS_DIR)/ravine_site.lef; \
	  [ $$view = clock ] && output=$(SITE_VIEWS_DIR)/ravine_site_clock.tcl; \
	  outdir=$$(dirname $$output); \
	  $(SITE_STAGE) --name views_$$view \
	    --inputs $(SITE_BUILD)/eco.odb $(SITE_SPEFS) $(FLOW_COMMON)/views.tcl \
	      $(SITE_FLOW)/func.sdc $(SITE_TCL) \
	    --outputs $$output \
	    -- env $(SITE_ENV) $(SITE_SPEF_ENV) DB=$(SITE_BUILD)/eco.odb SDC=$(SITE_FLOW)/func.sdc \
	      VIEW=$$view VIEWS_OUT=$$outdir $(SITE_OPENROAD) $(FLOW_COMMON)/views.tcl || exit 1; \
	done
	@for corner in $(SITE_CORNERS); do \
	  $(SITE_STAGE) --name pin_limits_$$corner \
	    --inputs $(SITE_MODELS_DIR)/ravine_site_$$corner.lib $(SITE_BUILD)/eco.odb \
	      $(SITE_BUILD)/final_$$corner.spef $(FLOW_COMMON)/pin_limits.tcl $(SITE_BUILD)/views.tcl \
	    --outputs $(SITE_VIEWS_DIR)/ravine_site_$$corner.lib \
	    -- env VIEWS=$(SITE_BUILD)/views.tcl CORNER=$$corner DB=$(SITE_BUILD)/eco.odb \
	      SPEF=$(SITE_BUILD)/final_$$corner.spef LIBERTY=$(SITE_MODELS_DIR)/ravine_site_$$corner.lib \
	      OUTPUT=$(SITE_VIEWS_DIR)/ravine_site_$$corner.lib \
	      openroad -no_init -exit -threads 1 $(FLOW_COMMON)/pin_limits.tcl || exit 1; \
	done
	@$(SITE_STAGE) --name views_netlist \
	  --inputs $(SITE_BUILD)/eco.odb $(FLOW_COMMON)/netlist.tcl $(SITE_TCL) \
	  --outputs $(SITE_VIEWS_DIR)/ravine_site.v \
	  -- env $(SITE_ENV) DB=$(SITE_BUILD)/eco.odb NETLIST=$(SITE_VIEWS_DIR)/ravine_site.v \
	    $(SITE_OPENROAD) $(FLOW_COMMON)/netlist.tcl
	@cp $(SITE_BUILD)/final_typ.spef $(SITE_VIEWS_DIR)/ravine_site.spef
	@cp $(SITE_BUILD)/final.gds $(SITE_VIEWS_DIR)/ravine_site.gds
	@cp $(SITE_FLOW)/func.sdc $(SITE_VIEWS_DIR)/ravine_site.func.sdc
	@cp $(SITE_FLOW)/shift.sdc $(SITE_VIEWS_DIR)/ravine_site.shift.sdc

# Budget views for the top's flow: each corner's timing view with every
# budgeted input's setup, and every budgeted output's delay on one side,
# set to what the port budgets ask of the top (budget_view.tcl). The slow
# and typical views carry the outputs' late side, the fast view their early
# side, each aimed at what the top sees after its own cell derates. The
# slow corner gets a second view with the outputs' early side
# (ravine_site_slow_early), which the top reads for that corner's early
# delays, since the port budgets are judged for hold at the slow corner as
# well. Scan ports and scan_enable carry a delay in func only to keep the
# chain ends timed, and rst_n a bound, so none is a budget.
SITE_BUDGETS_DIR := $(SITE_BUILD)/budgets
SITE_UNBUDGETED = scan_in* scan_out* scan_enable rst_n
# The top's functional constraints, whose cell delay derates apply to the
# views' arcs in the top as well
SITE_BUDGET_READER_SDC = $(SITE_ROOT)/flow/ravine_mlr/func.sdc
site-budgets: site-views
	@mkdir -p $(SITE_BUDGETS_DIR)
	@for view in $(SITE_CORNERS) slow_early; do \
	  corner=$${view%_early}; side=late; \
	  case $$view in fast|*_early) side=early;; esac; \
	  $(SITE_STAGE) --name budgets_$$view \
	    --inputs $(SITE_VIEWS_DIR)/ravine_site_$$corner.lib $(SITE_BUILD)/eco.odb $(SITE_BUILD)/final_$$corner.spef \
	      $(FLOW_COMMON)/budget_view.tcl $(SITE_FLOW)/func.sdc $(SITE_BUDGET_READER_SDC) $(SITE_TCL) \
	    --outputs $(SITE_BUDGETS_DIR)/ravine_site_$$view.lib \
	    -- env $(SITE_ENV) CORNER=$$corner DB=$(SITE_BUILD)/eco.odb SPEF=$(SITE_BUILD)/final_$$corner.spef \
	      SDC=$(SITE_FLOW)/func.sdc LIBERTY=$(SITE_VIEWS_DIR)/ravine_site_$$corner.lib \
	      OUTPUT=$(SITE_BUDGETS_DIR)/ravine_site_$$view.lib REPORT=$(SITE_BUDGETS_DIR)/ravine_site_$$view.txt \
	      LIBRARY_NAME=ravine_site_$$view UNBUDGETED="$(SITE_UNBUDGETED)" OUTPUT_SIDE=$$side \
	      DERATE_SDC=$(SITE_BUDGET_READER_SDC) openroad -no_init -exit -threads 1 $(FLOW_COMMON)/budget_view.tcl || exit 1; \
	done

site-check: site-place
	@$(SITE_ENV) DB=$(SITE_BUILD)/placed.odb $(SITE_OPENROAD) $(SITE_ROOT)/scripts/check_floorplan.tcl

site-ci: site-place site-modes
