# Synthesis of the patched top RTL (engineering change 1), for equiv
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../ravine_mlr/config.mk

export VERILOG_FILES = $(sort $(wildcard $(ECO_RTL)/ravine_mlr*.sv)) $(ECO_RTL)/ravine_sram_512x64.sv \
  $(ECO_RTL)/ravine_clock_gate.sv $(ECO_RTL)/ravine_reset_sync.sv
