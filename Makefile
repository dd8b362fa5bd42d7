# Kokako-LLC cluster

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4
export THREADS

-include flow.mk
-include flow-eco.mk
-include flow-cluster.mk
-include flow-handoff.mk

.PHONY: help ci bench model xcheck scan scan-exceptions figures flat-timing ir-spread signoff

help:
	@echo "make ci         the checks that CI runs on every landing"
	@echo "make bench      every testbench run on the RTL"
	@echo "make model      the Murphi protocol models (outside CI)"
	@echo "make xcheck     four-state simulation of the outputs after reset"
	@echo "make scan       scan shift simulation of the bank's and the top's stitched netlists"
	@echo "make figures    areas, utilization and SLVT share of each level's final database"
	@echo "make flat-timing  setup and hold of the routed cluster with the ways' own netlists, each corner and mode"
	@echo "make ir-spread  the cluster's IR drop with each way's current along its straps, after the cluster's signoff run"
	@echo "make scan-exceptions  proof of the func-mode exceptions on the ways' scan pins, on the final netlists"
	@echo "make bank-eco   the bank's speed-grade ECO round at 0.952 ns on its routed database"
	@echo "make handoff    hand-off views of both levels and both revisions, with manifests"
	@echo "make signoff    both levels and both revisions to GDS, then the scan checks, level figures, flat timing, scan exception proof, ECO touch counts, signoff of all four and the IR stand-in"

ci:
	scripts/ci

bench:
	tb/run_bench

model:
	murphi/run

xcheck:
	tests/xcheck/run

scan:
	tests/scan/run bank
	tests/scan/run cluster

figures:
	scripts/level_figures

flat-timing:
	scripts/flat_timing

ir-spread:
	scripts/ir_spread

scan-exceptions:
	scripts/scan_exceptions

# Every step runs even when an earlier one fails, so that the sign-off of
# both levels and both revisions shows what is missing, and the target
# fails at the end. The 1.05 GHz revision is made by the ECO rounds on the
# routed databases of the base.
signoff: bank
	@status=0; \
	$(MAKE) cluster || status=1; \
	$(MAKE) bank-eco || status=1; \
	$(MAKE) cluster-eco || status=1; \
	tests/scan/run bank || status=1; \
	tests/scan/run cluster || status=1; \
	SCAN_BUILD=build/scan-sim/bank_eco BANK_NETLIST=build/bank_eco/final.v tests/scan/run bank || status=1; \
	SCAN_BUILD=build/scan-sim/cluster_eco BANK_NETLIST=build/bank_eco/final.v \
	  CLUSTER_NETLIST=build/cluster_eco/final.v tests/scan/run cluster || status=1; \
	scripts/level_figures || status=1; \
	scripts/flat_timing || status=1; \
	FLAT_OUT=build/flat_timing_eco FLAT_PERIOD=952 FLAT_EXTRA_SDC=flow/eco/cluster_eco.sdc \
	  TOP_NETLIST=build/cluster_eco/final.v BANK_NETLIST=build/bank_eco/final.v \
	  TOP_SPEF=build/cluster_eco/final_CORNER.spef BANK_SPEF=build/bank_eco/final_CORNER.spef \
	  BANK_VIEWS=build/cluster_eco/bank_views \
	  scripts/flat_timing || status=1; \
	scripts/scan_exceptions || status=1; \
	SCAN_EXCEPTIONS_OUT=build/scan_exceptions_eco TOP_NETLIST=build/cluster_eco/final.v \
	  BANK_NETLIST=build/bank_eco/final.v scripts/scan_exceptions || status=1; \
	scripts/eco_touched build/bank/final.odb build/bank_eco/final.odb || status=1; \
	scripts/eco_touched build/cluster/final.odb build/cluster_eco/final.odb || status=1; \
	signoff run signoff/bank.toml --out build/signoff/bank -j $(THREADS) || status=1; \
	signoff run signoff/cluster.toml --out build/signoff/cluster -j $(THREADS) || status=1; \
	scripts/ir_spread || status=1; \
	signoff run signoff/bank_eco.toml --out build/signoff/bank_eco -j $(THREADS) || status=1; \
	signoff run signoff/cluster_eco.toml --out build/signoff/cluster_eco -j $(THREADS) || status=1; \
	IR_OUT=build/ir_spread_eco IR_ODB=build/cluster_eco/final.odb IR_POWER=build/signoff/cluster_eco/power/instances.tsv \
	  IR_BANK_ODB=build/bank_eco/final.odb IR_BANK_REPORT=build/signoff/bank_eco/report.json scripts/ir_spread || status=1; \
	exit $$status
