# Engineering change 1 (release 1.2) on release 1.1's routed top, for the
# top-level Makefile. The patched RTL is synthesized for equiv only; the
# layout is changed by flow/ravine_mlr_eco/change.tcl on the top's ECO
# database, and then repaired, reported and written out by the top's own
# stage scripts in a build folder of its own.

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_FLOW := $(ECO_ROOT)/flow/ravine_mlr_eco
ECO_BUILD := $(ECO_ROOT)/build/ravine_mlr_eco
ECO_RTL := $(ECO_ROOT)/build/eco/rtl
override ECO_THREADS := 8

ECO_SITE_VIEWS := $(ECO_ROOT)/build/ravine_site/views_1_2
ECO_SITE_LIBS = $(foreach corner,slow typ fast,$(ECO_SITE_VIEWS)/ravine_site_$(corner).lib)
ECO_SOURCES = $(sort $(wildcard $(ECO_RTL)/ravine_mlr*.sv)) $(ECO_RTL)/ravine_sram_512x64.sv \
  $(ECO_RTL)/ravine_clock_gate.sv $(ECO_RTL)/ravine_reset_sync.sv

ECO_STAGE = python3 $(TOP_COMMON)/stage.py --dir $(ECO_BUILD) \
  --setting "yosys=$$(yosys -V)" --setting "openroad=$$(openroad -version)" \
  --setting "flow=$(FLOW_HOME) $(PDK_ROOT)"
ECO_ENV = LEVEL_SETTINGS=$(TOP_FLOW)/settings.tcl LEVEL_BUILD=$(ECO_BUILD) FLOW_COMMON=$(TOP_COMMON) \
  TOP_SETTINGS=$(TOP_FLOW)/settings.tcl VIEWS=$(ECO_BUILD)/views.tcl TOP_BUILD=$(ECO_BUILD) \
  THREADS=$(ECO_THREADS) QT_QPA_PLATFORM=offscreen
ECO_OPENROAD = openroad -no_init -exit -threads $(ECO_THREADS)
ECO_TCL = $(TOP_FLOW)/settings.tcl $(TOP_COMMON)/flow.tcl
ECO_SPEFS = $(foreach corner,slow typ fast,$(ECO_BUILD)/final_$(corner).spef)
ECO_SPEF_ENV = SPEF_SLOW=$(ECO_BUILD)/final_slow.spef SPEF_TYP=$(ECO_BUILD)/final_typ.spef \
  SPEF_FAST=$(ECO_BUILD)/final_fast.spef

.PHONY: eco-synth eco-change eco-repair eco-gds eco-report eco-final eco-views eco-picture

# Patched RTL synthesis: sign-off's files.synth, and the views list of the
# ECO's stages (release 1.2's site views)
eco-synth: eco-sources site-views-1-2
	@mkdir -p $(ECO_BUILD)
	@$(ECO_STAGE) --name synth \
	  --inputs $(ECO_SOURCES) $(ECO_FLOW)/config.mk $(TOP_FLOW)/config.mk $(TOP_FLOW)/sources.mk $(TOP_FLOW)/func.sdc \
	    $(TOP_COMMON)/orfs_synth.sh $(ECO_SITE_VIEWS)/ravine_site.lef $(ECO_SITE_LIBS) \
	  --setting "site_views=$(ECO_SITE_VIEWS)" \
	  --outputs $(ECO_BUILD)/synth.v $(ECO_BUILD)/views.tcl \
	  -- env SITE_VIEWS=$(ECO_SITE_VIEWS) ECO_RTL=$(ECO_RTL) sh $(TOP_COMMON)/orfs_synth.sh $(ECO_FLOW)/config.mk \
	    $(ECO_BUILD)/orfs base $(ECO_BUILD) $(ECO_THREADS)

# The change on release 1.1's top, legalized and routed
eco-change: eco-synth top-eco
	@$(ECO_STAGE) --name change \
	  --inputs $(TOP_BUILD)/eco.odb $(ECO_BUILD)/views.tcl $(ECO_FLOW)/change.tcl $(TOP_COMMON)/routing.tcl \
	    $(TOP_FLOW)/func.sdc $(ECO_TCL) $(ECO_SITE_LIBS) \
	  --outputs $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/5_2_route.rpt \
	  -- env $(ECO_ENV) START_DB=$(TOP_BUILD)/eco.odb SDC=$(TOP_FLOW)/func.sdc \
	    $(ECO_OPENROAD) $(ECO_FLOW)/change.tcl

# Limits and timing in the top's ECO rounds, against the site's pin limits
eco-repair: eco-change
	@$(ECO_STAGE) --name eco \
	  --inputs $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/5_2_route.rpt $(ECO_BUILD)/views.tcl \
	    $(TOP_COMMON)/eco.tcl $(TOP_COMMON)/routing.tcl $(TOP_FLOW)/func.sdc $(TOP_FLOW)/shift.sdc $(ECO_TCL) $(ECO_SITE_LIBS) \
	  --outputs $(ECO_BUILD)/eco.odb $(ECO_BUILD)/eco.def $(ECO_BUILD)/5_3_eco.rpt \
	  -- env $(ECO_ENV) SDC=$(TOP_FLOW)/func.sdc SHIFT_SDC=$(TOP_FLOW)/shift.sdc \
	    $(ECO_OPENROAD) $(TOP_COMMON)/eco.tcl

eco-gds: eco-repair
	@$(ECO_STAGE) --name gds \
	  --inputs $(ECO_BUILD)/eco.def $(ECO_BUILD)/views.tcl $(TOP_COMMON)/gds.py $(ECO_SITE_VIEWS)/ravine_site.gds \
	  --outputs $(ECO_BUILD)/final.gds \
	  -- $(PYTHON_EXE) $(TOP_COMMON)/gds.py $(ECO_BUILD)/views.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	    $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map $(ECO_BUILD)/eco.def $(ECO_BUILD)/final.gds

# The report names the global route of release 1.1, which the change kept
eco-report: eco-repair
	@cp $(TOP_BUILD)/5_1_grt.rpt $(ECO_BUILD)/5_1_grt.rpt
	@$(ECO_STAGE) --name report \
	  --inputs $(ECO_BUILD)/eco.odb $(ECO_BUILD)/5_1_grt.rpt $(ECO_BUILD)/5_2_route.rpt $(ECO_BUILD)/5_3_eco.rpt \
	    $(ECO_BUILD)/views.tcl $(TOP_COMMON)/report.tcl $(TOP_FLOW)/func.sdc $(ECO_TCL) $(ECO_SITE_LIBS) \
	  --outputs $(ECO_BUILD)/6_final.rpt $(ECO_SPEFS) $(ECO_BUILD)/routed.png \
	  -- env $(ECO_ENV) SDC=$(TOP_FLOW)/func.sdc $(ECO_OPENROAD) $(TOP_COMMON)/report.tcl

eco-final: eco-gds eco-report

# Hand-off views of the changed top
ECO_VIEWS_DIR := $(ECO_BUILD)/views
eco-views: eco-report eco-gds
	@mkdir -p $(ECO_VIEWS_DIR)
	@for view in lef slow typ fast; do \
	  output=$(ECO_VIEWS_DIR)/ravine_mlr_$$view.lib; \
	  [ $$view = lef ] && output=$(ECO_VIEWS_DIR)/ravine_mlr.lef; \
	  $(ECO_STAGE) --name views_$$view \
	    --inputs $(ECO_BUILD)/eco.odb $(ECO_SPEFS) $(TOP_COMMON)/views.tcl \
	      $(TOP_FLOW)/func.sdc $(ECO_TCL) $(ECO_SITE_LIBS) \
	    --outputs $$output \
	    -- env $(ECO_ENV) $(ECO_SPEF_ENV) DB=$(ECO_BUILD)/eco.odb SDC=$(TOP_FLOW)/func.sdc \
	      VIEW=$$view VIEWS_OUT=$(ECO_VIEWS_DIR) \
	      $(ECO_OPENROAD) $(TOP_COMMON)/views.tcl || exit 1; \
	done
	@$(ECO_STAGE) --name views_netlist \
	  --inputs $(ECO_BUILD)/eco.odb $(TOP_COMMON)/netlist.tcl $(ECO_TCL) \
	  --outputs $(ECO_VIEWS_DIR)/ravine_mlr.v \
	  -- env $(ECO_ENV) DB=$(ECO_BUILD)/eco.odb \
	    NETLIST=$(ECO_VIEWS_DIR)/ravine_mlr.v $(ECO_OPENROAD) $(TOP_COMMON)/netlist.tcl
	@cp $(ECO_BUILD)/final_typ.spef $(ECO_VIEWS_DIR)/ravine_mlr.spef
	@cp $(ECO_BUILD)/final.gds $(ECO_VIEWS_DIR)/ravine_mlr.gds
	@cp $(TOP_FLOW)/func.sdc $(ECO_VIEWS_DIR)/ravine_mlr.func.sdc
	@cp $(TOP_FLOW)/shift.sdc $(ECO_VIEWS_DIR)/ravine_mlr.shift.sdc

# Picture of the changed cells (highlighted) for the run record
eco-picture: eco-repair
	@$(ECO_STAGE) --name picture \
	  --inputs $(ECO_BUILD)/eco.odb $(ECO_FLOW)/picture.tcl \
	  --outputs $(ECO_BUILD)/change.png \
	  -- env DB=$(ECO_BUILD)/eco.odb PICTURE=$(ECO_BUILD)/change.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit -gui $(ECO_FLOW)/picture.tcl
