# ravine_mlr synthesis settings for OpenROAD-flow-scripts
TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
include $(TOP_FLOW_DIR)/sources.mk

export DESIGN_NAME = ravine_mlr
export DESIGN_NICKNAME = ravine_mlr
export PLATFORM = ihp-sg13g2

# Sources
# The sites are hardened blocks, read from their Liberty view
export VERILOG_FILES = $(TOP_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_FLOW_DIR)/func.sdc

# Site views, from the site flow's abstract
SITE_VIEWS ?= $(TOP_ROOT)/build/ravine_site/views

# Macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK_MACRO).lef $(SITE_VIEWS)/ravine_site.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK_MACRO).gds $(SITE_VIEWS)/ravine_site.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib $(SITE_VIEWS)/ravine_site_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_fast_1p32V_m55C.lib $(SITE_VIEWS)/ravine_site_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib $(SITE_VIEWS)/ravine_site_typ.lib

# Corners
# Synthesis maps against the slow corner, where setup is signed off
export CORNERS = slow fast
export LIB_FILES = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
# Only for the slang front end, which then treats every Liberty cell as a black box
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Synthesis
# The area script maps for delay on this kit and gives faster logic than
# the default speed script
export ABC_AREA = 1
