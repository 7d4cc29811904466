# RAVINE-MLR build and checks
SHELL := /bin/bash
JOBS ?= 8

.PHONY: all ci bench early early-site early-top model signoff signoff-site signoff-top handoff \
  checks check-scan check-reset check-trunks check-targets check-em flat-timing supply-report cell-census pin-table lint clean-signoff

all: site-place top-place

include flow/site.mk
include flow/top.mk

# Bench, coverage and mutants under the sign-off command. The top bench runs
# every module of both levels, so its coverage covers the site RTL as well.
bench:
	signoff run signoff/ravine_mlr.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/ci_bench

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
ci: bench site-ci site-check early check-reset

# Hand-off views of both levels: GDS, LEF, Liberty a corner, netlist, SPEF, SDC
handoff: site-views top-views

# Sign-off of both levels from a clean checkout, then the project's own checks.
# Every part runs even when an earlier one fails, and the target fails if any did.
signoff: handoff
	@status=0; \
	$(MAKE) signoff-site || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

signoff-site: site-views
	signoff run signoff/ravine_site.toml -j $(JOBS) --out build/signoff/ravine_site

signoff-top: top-views
	signoff run signoff/ravine_mlr.toml -j $(JOBS) --out build/signoff/ravine_mlr

# Checks that the sign-off command does not make
SITE_CHECK_ENV = VIEWS=$(CURDIR)/build/ravine_site/views.tcl DB=$(CURDIR)/build/ravine_site/eco.odb
TOP_CHECK_ENV = VIEWS=$(CURDIR)/build/ravine_mlr/views.tcl DB=$(CURDIR)/build/ravine_mlr/eco.odb TREE_ROOTS=clock_logic_root
CHECK_OPENROAD = openroad -no_init -exit -threads 1

checks: check-scan check-reset check-trunks check-targets check-em flat-timing

check-scan: handoff
	scripts/scan_flush/run.sh -o build/checks/scan_site build/ravine_site/views/ravine_site.v ravine_site
	scripts/scan_flush/run.sh -o build/checks/scan_top build/ravine_mlr/views/ravine_mlr.v ravine_mlr \
	  build/ravine_site/views/ravine_site.v

check-reset:
	scripts/reset_xcheck/run.sh -o build/checks/reset_xcheck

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

# The integration notes' pin table
pin-table: top-final
	DB=$(CURDIR)/build/ravine_mlr/eco.odb $(CHECK_OPENROAD) scripts/pin_table.tcl

# Reads the netlists and parasitics that the sign-off runs of both levels wrote
flat-timing:
	REPORTS=$(CURDIR)/build/checks/flat_timing scripts/flat_timing.sh
