# Frigate-CCC: testbench, protocol models, physical flow and sign-off

SIGNOFF_CONFIG := signoff/ccc.toml
PLACED := build/flow/results/asap7/ccc/base/3_place.odb
JOBS ?= 4

.PHONY: all ci ci-function ci-early signoff signoff-own

all: place

include tb/tb.mk
include model/model.mk
include gatesim/gatesim.mk

# PHYSICAL FLOW
FLOW_TARGETS := synth floorplan place cts route final ci-flow check-floorplan report-place outline image

.PHONY: $(FLOW_TARGETS)
$(FLOW_TARGETS):
	$(MAKE) -C flow $@

# CI
# The function checks and the flow through placement run side by side.
ci:
	mkdir -p build
	$(MAKE) ci-function > build/ci-function.log 2>&1 & function_pid=$$!; \
	$(MAKE) ci-flow ci-early xcheck; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	cat build/ci-function.log; \
	test $$flow_status -eq 0 && test $$function_status -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/ci-function

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) -j $(JOBS) --out build/signoff/ci-early

# SIGN-OFF
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/ccc
	$(MAKE) signoff-own

signoff-own: xcheck check-floorplan
	$(MAKE) gatesim-scan gatesim-x gatesim-mbist
	$(MAKE) -C flow check-final
