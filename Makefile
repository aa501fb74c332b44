# Sumbing-TFE implementation

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk

SIGNOFF ?= signoff
LEVELS := tfe_partition tfe_engine

.PHONY: help model bench early ci floorplan-check signoff clean

help:
	@echo "make bench            signoff lock, design and bench at both levels"
	@echo "make ci               what CI runs (.ci/run)"
	@echo "make model            Murphi models of the tick and pop ordering"
	@echo "make partition-place  the partition through placement (flow/flow.mk lists the stages)"
	@echo "make top-place        the top through placement"
	@echo "make signoff          every level to GDS, the sign-off command and the project's own checks"

# Ordering models
# rumur comes from Debian's package of that name.
model:
	bash model/murphi/run.sh

# Function
bench:
	$(SIGNOFF) run signoff/tfe_partition.toml --only lock,design,bench
	$(SIGNOFF) run signoff/tfe_engine.toml --only lock,design,bench

clean:
	rm -rf build/*
