# ravine_mlr flow targets, for the top-level Makefile
# Every stage goes through stage.py, which reruns it only when the content of
# its inputs, its settings or its command changed.

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_FLOW := $(TOP_ROOT)/flow/ravine_mlr
TOP_COMMON := $(TOP_ROOT)/flow/common
TOP_BUILD := $(TOP_ROOT)/build/ravine_mlr
# Results repeat exactly only at one thread count, so it is pinned
override TOP_THREADS := 8
include $(TOP_FLOW)/sources.mk

# Site views: those of the routed site, which TOP_SITE_TARGET builds. CI
# starts the top from the placed site's early views instead.
TOP_SITE_VIEWS ?= $(TOP_ROOT)/build/ravine_site/views
TOP_SITE_TARGET ?= site-budgets
TOP_SITE_LEF = $(TOP_SITE_VIEWS)/ravine_site.lef
TOP_SITE_LIBS = $(foreach corner,slow typ fast,$(TOP_SITE_VIEWS)/ravine_site_$(corner).lib)
# The stages from placement to the ECO read the site's budget views in place
# of its timing views, so that the top's repair meets the site's port
# budgets. The reports, the views and sign-off read the timing views.
TOP_SITE_BUDGETS ?= $(TOP_ROOT)/build/ravine_site/budgets
# The slow corner reads the outputs' early side from a view of its own, so
# that the top's hold repair at that corner meets the output budgets too.
TOP_SITE_BUDGET_LIBS = $(foreach view,slow typ fast slow_early,$(TOP_SITE_BUDGETS)/ravine_site_$(view).lib)
TOP_BUDGET_ENV = BUDGET_VIEWS="$(foreach corner,slow typ fast,$(TOP_SITE_VIEWS)/ravine_site_$(corner).lib $(TOP_SITE_BUDGETS)/ravine_site_$(corner).lib)" \
  BUDGET_EARLY_VIEWS="$(TOP_SITE_VIEWS)/ravine_site_slow.lib $(TOP_SITE_BUDGETS)/ravine_site_slow_early.lib"
TOP_SITE_CLOCK = $(TOP_SITE_VIEWS)/ravine_site_clock.tcl

TOP_STAGE = python3 $(TOP_COMMON)/stage.py --dir $(TOP_BUILD) \
  --setting "yosys=$$(yosys -V)" --setting "openroad=$$(openroad -version)" \
  --setting "flow=$(FLOW_HOME) $(PDK_ROOT)"
TOP_ENV = LEVEL_SETTINGS=$(TOP_FLOW)/settings.tcl LEVEL_BUILD=$(TOP_BUILD) FLOW_COMMON=$(TOP_COMMON) TOP_SETTINGS=$(TOP_FLOW)/settings.tcl \
  VIEWS=$(TOP_BUILD)/views.tcl TOP_BUILD=$(TOP_BUILD) THREADS=$(TOP_THREADS) \
  QT_QPA_PLATFORM=offscreen
TOP_OPENROAD = openroad -no_init -exit -threads $(TOP_THREADS)
TOP_TCL = $(TOP_FLOW)/settings.tcl $(TOP_COMMON)/flow.tcl
TOP_SPEFS = $(foreach corner,slow typ fast,$(TOP_BUILD)/final_$(corner).spef)
TOP_SPEF_ENV = SPEF_SLOW=$(TOP_BUILD)/final_slow.spef SPEF_TYP=$(TOP_BUILD)/final_typ.spef \
  SPEF_FAST=$(TOP_BUILD)/final_fast.spef

.PHONY: top-synth top-floorplan top-place top-check top-cts top-global-route top-shift-hold top-route top-eco top-gds top-report top-final top-views

top-synth: $(TOP_SITE_TARGET)
	@mkdir -p $(TOP_BUILD)
	@$(TOP_STAGE) --name synth \
	  --inputs $(TOP_SOURCES) $(TOP_FLOW)/config.mk $(TOP_FLOW)/sources.mk $(TOP_FLOW)/func.sdc \
	    $(TOP_COMMON)/orfs_synth.sh $(TOP_SITE_LEF) $(TOP_SITE_LIBS) \
	  --setting "site_views=$(TOP_SITE_VIEWS)" \
	  --outputs $(TOP_BUILD)/synth.v $(TOP_BUILD)/views.tcl \
	  -- env SITE_VIEWS=$(TOP_SITE_VIEWS) sh $(TOP_COMMON)/orfs_synth.sh $(TOP_FLOW)/config.mk \
	    $(TOP_BUILD)/orfs base $(TOP_BUILD) $(TOP_THREADS)

top-floorplan: top-synth
	@$(TOP_STAGE) --name floorplan \
	  --inputs $(TOP_BUILD)/synth.v $(TOP_BUILD)/views.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/func.sdc \
	    $(TOP_TCL) $(TOP_SITE_LEF) $(TOP_SITE_LIBS) \
	  --outputs $(TOP_BUILD)/2_floorplan.odb \
	  -- env $(TOP_ENV) NETLIST=$(TOP_BUILD)/synth.v SDC=$(TOP_FLOW)/func.sdc \
	    $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl

# The clock tree stage and the ECO repair the clear paths too
# (CLEAR_ARCS=1). Without them in the ECO, top-route-22 signed off at
# -0.734 ns into the pattern macros' A_MEN, behind two weak repeaters that
# global route's repair had put on a branch of the core reset.
# Placement leaves them out: with them, the placement that timing-driven
# global placement gave made the tree cross the bank rows 27 times (7
# without), up to four crossings in a row, some registers were clocked
# 2.8 ns after the registers' mean, and setup missed by 1.3 ns after the
# tree's repair (a trial on site-route-16's views). Global routing leaves
# them out as well: with clear paths to repair at global route, its
# incremental routing stopped the router (GRT-0229 on top-route-17, GRT-0228
# on top-route-18).
top-place: top-floorplan
	@$(TOP_STAGE) --name place \
	  --inputs $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/views.tcl $(TOP_COMMON)/place.tcl $(TOP_COMMON)/scan.tcl $(TOP_COMMON)/reset_tree.tcl \
	    $(TOP_FLOW)/func.sdc $(TOP_TCL) $(TOP_SITE_LIBS) $(TOP_SITE_BUDGET_LIBS) \
	  --outputs $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/placed.odb $(TOP_BUILD)/3_2_scan.odb \
	  -- env $(TOP_ENV) $(TOP_BUDGET_ENV) SDC=$(TOP_FLOW)/func.sdc $(TOP_OPENROAD) $(TOP_COMMON)/place.tcl

top-check: top-place
	@$(TOP_ENV) DB=$(TOP_BUILD)/placed.odb $(TOP_OPENROAD) $(TOP_FLOW)/check.tcl

top-cts: top-place
	@$(TOP_STAGE) --name cts \
	  --inputs $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/views.tcl $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/func.sdc \
	    $(TOP_TCL) $(TOP_SITE_LIBS) $(TOP_SITE_BUDGET_LIBS) $(TOP_SITE_CLOCK) \
	  --outputs $(TOP_BUILD)/4_cts.odb \
	  -- env $(TOP_ENV) $(TOP_BUDGET_ENV) SDC=$(TOP_FLOW)/func.sdc SITE_CLOCK=$(TOP_SITE_CLOCK) CLEAR_ARCS=1 \
	    $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl

top-global-route: top-cts
	@$(TOP_STAGE) --name global_route \
	  --inputs $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/views.tcl $(TOP_COMMON)/global_route.tcl $(TOP_COMMON)/block_diodes.tcl $(TOP_FLOW)/func.sdc \
	    $(TOP_TCL) $(TOP_SITE_LIBS) $(TOP_SITE_BUDGET_LIBS) \
	  --outputs $(TOP_BUILD)/5_1_grt.odb \
	  -- env $(TOP_ENV) $(TOP_BUDGET_ENV) SDC=$(TOP_FLOW)/func.sdc $(TOP_OPENROAD) $(TOP_COMMON)/global_route.tcl

# Hold in shift, on the shift constraints alone
top-shift-hold: top-global-route
	@$(TOP_STAGE) --name shift_hold \
	  --inputs $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/views.tcl $(TOP_COMMON)/shift_hold.tcl $(TOP_COMMON)/block_diodes.tcl $(TOP_FLOW)/shift.sdc \
	    $(TOP_TCL) $(TOP_SITE_LIBS) $(TOP_SITE_BUDGET_LIBS) \
	  --outputs $(TOP_BUILD)/5_1_shift_hold.odb $(TOP_BUILD)/5_1_shift.rpt \
	  -- env $(TOP_ENV) $(TOP_BUDGET_ENV) SHIFT_SDC=$(TOP_FLOW)/shift.sdc $(TOP_OPENROAD) $(TOP_COMMON)/shift_hold.tcl

# Detailed routing starts only from a global route without overflow
top-route: top-shift-hold
	@$(TOP_STAGE) --name route \
	  --inputs $(TOP_BUILD)/5_1_shift_hold.odb $(TOP_BUILD)/views.tcl $(TOP_COMMON)/route.tcl $(TOP_COMMON)/routing.tcl $(TOP_COMMON)/block_diodes.tcl \
	    $(TOP_FLOW)/func.sdc \
	    $(TOP_TCL) $(TOP_SITE_LIBS) $(TOP_SITE_BUDGET_LIBS) \
	  --outputs $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/5_2_route.rpt \
	  -- env $(TOP_ENV) $(TOP_BUDGET_ENV) SDC=$(TOP_FLOW)/func.sdc START_DB=$(TOP_BUILD)/5_1_shift_hold.odb \
	    $(TOP_OPENROAD) $(TOP_COMMON)/route.tcl

# ECO of the routed database in rounds, func and shift in turn, as in the
# site but with the shift constraints too. TOP_ECO_REPAIR=0 leaves its
# repair out and only lists the misses, for a route that still has markers:
# every ECO reroute would then reopen them all, at 10 to 20 minutes a router
# iteration.
TOP_ECO_REPAIR ?= 1
top-eco: top-route
	@$(TOP_STAGE) --name eco \
	  --inputs $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/5_2_route.rpt $(TOP_BUILD)/views.tcl \
	    $(TOP_COMMON)/eco.tcl $(TOP_COMMON)/block_diodes.tcl $(TOP_COMMON)/routing.tcl $(TOP_FLOW)/func.sdc $(TOP_FLOW)/shift.sdc $(TOP_TCL) $(TOP_SITE_LIBS) $(TOP_SITE_BUDGET_LIBS) \
	  --outputs $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.def $(TOP_BUILD)/5_3_eco.rpt \
	  -- env $(TOP_ENV) $(TOP_BUDGET_ENV) SDC=$(TOP_FLOW)/func.sdc SHIFT_SDC=$(TOP_FLOW)/shift.sdc ECO_REPAIR=$(TOP_ECO_REPAIR) \
	    CLEAR_ARCS=1 $(TOP_OPENROAD) $(TOP_COMMON)/eco.tcl

# GDS with the cells', the banks' and the routed sites' own layout
top-gds: top-eco
	@$(TOP_STAGE) --name gds \
	  --inputs $(TOP_BUILD)/eco.def $(TOP_BUILD)/views.tcl $(TOP_COMMON)/gds.py $(TOP_SITE_VIEWS)/ravine_site.gds \
	  --outputs $(TOP_BUILD)/final.gds \
	  -- $(PYTHON_EXE) $(TOP_COMMON)/gds.py $(TOP_BUILD)/views.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	    $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map $(TOP_BUILD)/eco.def $(TOP_BUILD)/final.gds

top-report: top-eco
	@$(TOP_STAGE) --name report \
	  --inputs $(TOP_BUILD)/eco.odb $(TOP_BUILD)/5_1_grt.rpt $(TOP_BUILD)/5_2_route.rpt $(TOP_BUILD)/5_3_eco.rpt \
	    $(TOP_BUILD)/views.tcl $(TOP_COMMON)/report.tcl $(TOP_FLOW)/func.sdc $(TOP_TCL) $(TOP_SITE_LIBS) \
	  --outputs $(TOP_BUILD)/6_final.rpt $(TOP_SPEFS) $(TOP_BUILD)/routed.png $(TOP_BUILD)/routed_signals.png \
	  -- env $(TOP_ENV) SDC=$(TOP_FLOW)/func.sdc \
	    $(TOP_OPENROAD) $(TOP_COMMON)/report.tcl

top-final: top-gds top-report

# Views of the routed top for hand-off: LEF, Liberty a corner, netlist,
# parasitics, constraints and GDS
TOP_VIEWS_DIR := $(TOP_BUILD)/views
top-views: top-report top-gds
	@mkdir -p $(TOP_VIEWS_DIR)
	@for view in lef slow typ fast; do \
	  output=$(TOP_VIEWS_DIR)/ravine_mlr_$$view.lib; \
	  [ $$view = lef ] && output=$(TOP_VIEWS_DIR)/ravine_mlr.lef; \
	  $(TOP_STAGE) --name views_$$view \
	    --inputs $(TOP_BUILD)/eco.odb $(TOP_SPEFS) $(TOP_COMMON)/views.tcl \
	      $(TOP_FLOW)/func.sdc $(TOP_TCL) $(TOP_SITE_LIBS) \
	    --outputs $$output \
	    -- env $(TOP_ENV) $(TOP_SPEF_ENV) DB=$(TOP_BUILD)/eco.odb SDC=$(TOP_FLOW)/func.sdc \
	      VIEW=$$view VIEWS_OUT=$(TOP_VIEWS_DIR) \
	      $(TOP_OPENROAD) $(TOP_COMMON)/views.tcl || exit 1; \
	done
	@$(TOP_STAGE) --name views_netlist \
	  --inputs $(TOP_BUILD)/eco.odb $(TOP_COMMON)/netlist.tcl $(TOP_TCL) \
	  --outputs $(TOP_VIEWS_DIR)/ravine_mlr.v \
	  -- env $(TOP_ENV) DB=$(TOP_BUILD)/eco.odb \
	    NETLIST=$(TOP_VIEWS_DIR)/ravine_mlr.v $(TOP_OPENROAD) $(TOP_COMMON)/netlist.tcl
	@cp $(TOP_BUILD)/final_typ.spef $(TOP_VIEWS_DIR)/ravine_mlr.spef
	@cp $(TOP_BUILD)/final.gds $(TOP_VIEWS_DIR)/ravine_mlr.gds
	@cp $(TOP_FLOW)/func.sdc $(TOP_VIEWS_DIR)/ravine_mlr.func.sdc
	@cp $(TOP_FLOW)/shift.sdc $(TOP_VIEWS_DIR)/ravine_mlr.shift.sdc
