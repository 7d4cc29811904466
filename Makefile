# RAVINE-MLR build and checks
SHELL := /bin/bash
JOBS ?= 8

.PHONY: all ci bench bench-1-1 bench-site early early-site early-top model signoff signoff-site signoff-top handoff \
  release-patch release-1-2-tree release-1-2 \
  checks check-scan check-reset check-reset-proof check-trunks check-targets check-em flat-timing check-site-budgets supply-report cell-census antenna-census pin-table lint clean-signoff drc-extra-config drc-extra-top \
  check-block-diodes check-tm2-spacing antenna-strict antenna-strict-site antenna-strict-top

all: site-place top-place

include flow/site.mk
include flow/top.mk

# Bench, coverage and mutants under the sign-off command. The top bench runs
# every module of both levels, so its coverage covers the site RTL as well.
bench:
	signoff run signoff/ravine_mlr.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/ci_bench

# The site's own bench at its ports, built with the kit's SRAM models and our
# model of the clock gate cell, once at the default depth of the prefetch
# buffer and once at 14 lines, the largest that the sizing accepts. It fails
# when any run prints BENCH FAIL or does not end with BENCH PASS.
SITE_BENCH = build/bench_site
SITE_BENCH_TESTS = one_pass one_pass_nested log_read_drain stall_in_pass stop_in_pass
SITE_BENCH_DEEP_TESTS = $(SITE_BENCH_TESTS)
SITE_BENCH_JOBS ?= 4
SITE_BENCH_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SITE_BENCH_FILES = tb/ravine_mlr_model_pkg.sv tb/ravine_site_tb.sv $(wildcard rtl/ravine_site*.sv) \
  $(wildcard rtl/ravine_sram_*.sv) rtl/ravine_clock_gate.sv rtl/ravine_reset_sync.sv scripts/scan_flush/sg13g2_slgcp_1.v \
  $(SITE_BENCH_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SITE_BENCH_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SITE_BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SITE_BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SITE_BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SITE_BENCH_BUILD = verilator --binary --timing -j $(SITE_BENCH_JOBS) --build-jobs $(SITE_BENCH_JOBS) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module ravine_site_tb -o ravine_site_tb

bench-site:
	rm -rf $(SITE_BENCH)
	mkdir -p $(SITE_BENCH)
	$(SITE_BENCH_BUILD) --Mdir $(SITE_BENCH)/obj $(SITE_BENCH_FILES) > $(SITE_BENCH)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(SITE_BENCH)/build.log; echo "bench-site: the bench does not build, see $(SITE_BENCH)/build.log"; exit 1; }
	$(SITE_BENCH_BUILD) -GPREFETCH_LINES=14 -DSITE_DEEP --Mdir $(SITE_BENCH)/obj_14 $(SITE_BENCH_FILES) > $(SITE_BENCH)/build_14.log 2>&1 \
	  || { grep -m 5 '%Error' $(SITE_BENCH)/build_14.log; echo "bench-site: the bench does not build, see $(SITE_BENCH)/build_14.log"; exit 1; }
	@status=0; \
	for run in $(SITE_BENCH_TESTS:%=obj/%) $(SITE_BENCH_DEEP_TESTS:%=obj_14/%); do \
	  log=$(SITE_BENCH)/$$run.log; \
	  $(SITE_BENCH)/$${run%/*}/ravine_site_tb +test=$${run#*/} > $$log 2>&1 || status=1; \
	  grep -v '^- ' $$log; \
	  if grep -q 'BENCH FAIL' $$log || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status

# Constraints and taps before routing
early: early-site early-top

early-site: site-place
	signoff run signoff/ravine_site.toml --early build/ravine_site/3_place.odb --out build/signoff/ravine_site.early

# The top starts from the placed site's views here, so that CI needs no routed site
early-top:
	$(MAKE) top-synth TOP_SITE_VIEWS=$(CURDIR)/build/ravine_site TOP_SITE_TARGET=site-abstract
	signoff run signoff/ravine_mlr.toml --early build/ravine_mlr/synth.v -D site_views=build/ravine_site \
	  --out build/signoff/ravine_mlr.early

# Murphi models of the line fetch, outside CI
model:
	$(MAKE) -C model

# What CI runs on every landing
ci: bench bench-site site-ci site-check early check-reset check-reset-proof release-1-2-tree

# Hand-off views: GDS, LEF, Liberty a corner with the limits of the cells
# behind its pins, netlist, SPEF, SDC
handoff: site-views top-views

# Sign-off of the site and the top from a clean checkout, then the project's
# own checks on the top. Every part runs even when an earlier one fails, and
# the target fails if any did.
signoff: handoff
	@status=0; \
	$(MAKE) signoff-site || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# The top reads the site's run from a copy that only a passing run writes, so
# a later run of the site cannot change what the top's levels and drc see
signoff-site: site-views
	rm -rf build/ravine_site/signoff_report
	signoff run signoff/ravine_site.toml -j $(JOBS) --out build/signoff/ravine_site
	mkdir -p build/ravine_site/signoff_report
	cp build/signoff/ravine_site/report.json build/ravine_site/signoff_report/report.json

signoff-top: top-views
	signoff run signoff/ravine_mlr.toml -j $(JOBS) --out build/signoff/ravine_mlr

# The top's drc with the kit's extra rules, which its sign-off leaves out.
# The variant keeps its base's file name, so its items read as the base's.
DRC_EXTRA_BASE ?= signoff/ravine_mlr.toml
DRC_EXTRA_NAME = $(basename $(notdir $(DRC_EXTRA_BASE)))
DRC_EXTRA_CONFIG = build/drc_extra/$(DRC_EXTRA_NAME).toml
DRC_EXTRA_JOBS ?= 4

# Variant configuration
drc-extra-config:
	mkdir -p build/drc_extra
	if grep -q '^extra_rules *=' $(DRC_EXTRA_BASE); then \
	  sed 's/^extra_rules *=.*/extra_rules = true/' $(DRC_EXTRA_BASE); \
	elif grep -q '^\[decks\]' $(DRC_EXTRA_BASE); then \
	  sed 's/^\[decks\]$$/[decks]\nextra_rules = true/' $(DRC_EXTRA_BASE); \
	else \
	  cat $(DRC_EXTRA_BASE); printf '\n[decks]\nextra_rules = true\n'; \
	fi > $(DRC_EXTRA_CONFIG)
	test $$(grep -c '^extra_rules = true' $(DRC_EXTRA_CONFIG)) -eq 1

drc-extra-top: drc-extra-config
	signoff run $(DRC_EXTRA_CONFIG) --only drc -j $(DRC_EXTRA_JOBS) --out build/signoff/$(DRC_EXTRA_NAME)_drc_extra

# Release 1.2, rebuilt from main's files in a tree of its own.
# release/release_1_2.patch gives release 1.2's build files and release
# 1.1's RTL and bench, from which release 1.2's top was built.
RELEASE_1_2_TREE = build/release_1_2/tree
RELEASE_1_2_FILES = Makefile designs doc/specification.rst eco flow rtl runs/signoff.csv scripts signoff tb

release-patch:
	scripts/release_patch.sh

# The tree keeps its own build folder between runs. Laying it again removes
# its sources for a moment, so it must not run while a build in the tree does.
release-1-2-tree:
	mkdir -p $(RELEASE_1_2_TREE)/build
	find $(RELEASE_1_2_TREE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	rsync -aR --exclude __pycache__ $(RELEASE_1_2_FILES) $(RELEASE_1_2_TREE)/
	patch -d $(RELEASE_1_2_TREE) -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch < release/release_1_2.patch
	cd $(RELEASE_1_2_TREE) && find . -path ./build -prune -o -type f -print | LC_ALL=C sort | xargs sha256sum \
	  | diff -u $(CURDIR)/release/release_1_2.sha256 - \
	  || { echo "the tree differs from release 1.2: run make release-patch after a change to a build file"; exit 1; }

# Release 1.2's make signoff (over two hours)
release-1-2: release-1-2-tree
	$(MAKE) -C $(RELEASE_1_2_TREE) signoff JOBS=$(JOBS)

# Release 1.1's RTL and bench under release 1.2's configuration of that top.
# The lock holds release 1.2's bench, which make bench checks on tb/, so this
# run leaves the lock out.
bench-1-1: release-1-2-tree
	cd $(RELEASE_1_2_TREE) && signoff run signoff/ravine_mlr.toml --only design,bench,coverage,mutants -j $(JOBS) \
	  --out $(CURDIR)/build/signoff/ci_bench_1_1

# Checks that the sign-off command does not make
SITE_CHECK_ENV = VIEWS=$(CURDIR)/build/ravine_site/views.tcl DB=$(CURDIR)/build/ravine_site/eco.odb
TOP_CHECK_ENV = VIEWS=$(CURDIR)/build/ravine_mlr/views.tcl DB=$(CURDIR)/build/ravine_mlr/eco.odb TREE_ROOTS=clock_logic_root
CHECK_OPENROAD = openroad -no_init -exit -threads 1

checks: check-scan check-reset check-reset-proof check-trunks check-targets check-em flat-timing check-site-budgets \
  check-block-diodes check-tm2-spacing antenna-strict

check-scan: handoff
	scripts/scan_flush/run.sh -o build/checks/scan_site build/ravine_site/views/ravine_site.v ravine_site
	scripts/scan_flush/run.sh -o build/checks/scan_top build/ravine_mlr/views/ravine_mlr.v ravine_mlr \
	  build/ravine_site/views/ravine_site.v

check-reset:
	scripts/reset_xcheck/run.sh -o build/checks/reset_xcheck

# Proof of the reset timing that the constraints' two-cycle clear-path rules
# rest on, on the reset cone cut from the RTL
check-reset-proof:
	scripts/reset_proof/run.sh -o build/checks/reset_proof

check-trunks: site-final top-final
	env $(SITE_CHECK_ENV) $(CHECK_OPENROAD) scripts/check_trunks.tcl
	env $(TOP_CHECK_ENV) $(CHECK_OPENROAD) scripts/check_trunks.tcl

check-targets: site-final top-final
	env $(SITE_CHECK_ENV) SITE_SETTINGS=$(CURDIR)/flow/ravine_site/settings.tcl $(CHECK_OPENROAD) scripts/check_targets.tcl
	env $(TOP_CHECK_ENV) TOP_SETTINGS=$(CURDIR)/flow/ravine_mlr/settings.tcl $(CHECK_OPENROAD) scripts/check_targets.tcl

# Supply current density at 1.25 times the workload's peak power, from the
# current files that the sign-off runs of both levels wrote
check-em:
	python3 scripts/check_em.py --odb build/ravine_site/eco.odb --run build/signoff/ravine_site
	python3 scripts/check_em.py --odb build/ravine_mlr/eco.odb --run build/signoff/ravine_mlr

# Supply figures at 1.25 times peak by layer and via class, and each tap's current
supply-report:
	python3 scripts/supply_report.py --level site build/ravine_site/eco.odb build/signoff/ravine_site \
	  --level top build/ravine_mlr/eco.odb build/signoff/ravine_mlr

# Routed cells by the step that made them
cell-census: site-final top-final
	env $(SITE_CHECK_ENV) SYNTH_STAT=$(CURDIR)/build/ravine_site/synth_stat.txt $(CHECK_OPENROAD) scripts/cell_census.tcl
	env $(TOP_CHECK_ENV) SYNTH_STAT=$(CURDIR)/build/ravine_mlr/synth_stat.txt $(CHECK_OPENROAD) scripts/cell_census.tcl

# The top's antenna diodes by origin after global route and after the ECO,
# and the nets whose repair diodes outnumber their loads
antenna-census: top-final
	DB=build/ravine_mlr/5_1_grt.odb DIODE_CELL=sg13g2_antennanp $(CHECK_OPENROAD) scripts/antenna_census.tcl
	DB=build/ravine_mlr/eco.odb DIODE_CELL=sg13g2_antennanp $(CHECK_OPENROAD) scripts/antenna_census.tcl

# An antenna diode beside every block input and every gate that a block
# drives, on the routed databases
check-block-diodes: site-final top-final
	env $(SITE_CHECK_ENV) $(CHECK_OPENROAD) scripts/check_block_diodes.tcl
	env $(TOP_CHECK_ENV) $(CHECK_OPENROAD) scripts/check_block_diodes.tcl

# The kit's recommended TopMetal2 spacing beside wide lines, on the top's GDS
check-tm2-spacing: top-final
	scripts/check_tm2_spacing.sh build/ravine_mlr/final.gds ravine_mlr build/checks/tm2_spacing

# Antenna ratios with the metal and gates inside the macros and sites, by a
# stricter copy of the kit's deck (over half an hour at the top)
antenna-strict: antenna-strict-site antenna-strict-top
antenna-strict-site: site-final
	scripts/antenna_strict.sh build/ravine_site/final.gds ravine_site build/checks/antenna_strict/ravine_site
antenna-strict-top: top-final
	scripts/antenna_strict.sh build/ravine_mlr/final.gds ravine_mlr build/checks/antenna_strict/ravine_mlr

# The integration notes' pin table
pin-table: top-final
	DB=build/ravine_mlr/eco.odb $(CHECK_OPENROAD) scripts/pin_table.tcl

# Reads the netlists and parasitics that the sign-off runs of both levels wrote
flat-timing:
	REPORTS=$(CURDIR)/build/checks/flat_timing TOP_SIGNOFF=$(CURDIR)/build/signoff/ravine_mlr \
	  VIEWS="$(CURDIR)/build/ravine_mlr/views.tcl $(CURDIR)/build/ravine_site/views.tcl" scripts/flat_timing.sh

# Site port budgets against the top's figures, from the sign-off runs of
# both levels
check-site-budgets:
	REPORTS=$(CURDIR)/build/checks/site_budgets TOP_SIGNOFF=$(CURDIR)/build/signoff/ravine_mlr \
	  SITE_SIGNOFF=$(CURDIR)/build/signoff/ravine_site scripts/site_budgets.sh
