# RAVINE-MLR build and checks
SHELL := /bin/bash
JOBS ?= 8

.PHONY: all ci bench early early-site early-top model signoff lint clean-signoff

all: site-place top-place

include flow/site.mk
include flow/top.mk

# Bench, lock and design under the sign-off command
bench:
	signoff run signoff/ravine_mlr.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/ci_bench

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
ci: bench site-ci site-check early
