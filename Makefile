# Gibbsite-L2C build

SHELL := /bin/bash
THREADS ?= 8
BANKS ?= 8

.PHONY: all ci bench outbound-rate model lock early signoff signoff-function clean-signoff

all: ci

# Run the checks of every landing
ci:
	tests/run_ci.sh

# Build and run every bench run outside signoff
bench:
	tests/cases/run_bench.sh

# Measure the outbound link rate against one flit a cycle
outbound-rate:
	tests/run_outbound_rate.sh

# Run both protocol models (outside CI)
model:
	$(MAKE) -C model/murphi all THREADS=4

# Compare the locked limits
lock:
	signoff lock

# Build both levels to GDS, sign them off and run the project's own checks
signoff:
	tests/run_signoff.sh

# Judge the function group at both levels
signoff-function:
	signoff run signoff/l2c_tile.toml --only lock,design,bench,mutants --out build/signoff-function/l2c_tile
	signoff run signoff/l2c_cluster.toml --only lock,design,bench,mutants --out build/signoff-function/l2c_cluster

-include flow/flow.mk
-include eco/eco.mk
