# Kokako-LLC cluster

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4
export THREADS

-include flow.mk
-include flow-cluster.mk

.PHONY: help ci bench model xcheck scan signoff-quick

help:
	@echo "make ci         the checks that CI runs on every landing"
	@echo "make bench      every testbench run on the RTL"
	@echo "make model      the Murphi protocol models (outside CI)"
	@echo "make xcheck     four-state simulation of the outputs after reset"
	@echo "make scan       scan shift simulation of the bank's stitched netlist"
	@echo "make signoff    every level from a clean checkout to GDS, then signoff"

ci:
	scripts/ci

bench:
	tb/run_bench

model:
	murphi/run

xcheck:
	tests/xcheck/run

scan:
	tests/scan/run
