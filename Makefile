# Frigate-CCC: testbench, protocol models, physical flow and sign-off

SIGNOFF_CONFIG := signoff/ccc.toml
PLACED := build/flow/results/asap7/ccc/base/3_place.odb
JOBS ?= 4

.PHONY: all ci ci-function ci-early signoff check-final

all: place

# The final database: the ECO passes on the routed base database
# (flow/Makefile, eco.mk). FINAL_VARIANT=area judges the area pass on it
# (area.mk), and base the base route alone.
FINAL_VARIANT ?= eco
export FINAL_VARIANT
GATESIM_RESULTS ?= build/flow/results/asap7/ccc/$(FINAL_VARIANT)

include tb/tb.mk
include model/model.mk
include gatesim/gatesim.mk
include tests/cases/probes.mk
include tests/cases/stall.mk
include tests/cases/entry3.mk
include tests/cases/handshake.mk

# PHYSICAL FLOW
FLOW_TARGETS := synth floorplan place cts route final eco area ci-flow check-floorplan report-place outline image handoff handoff-check integration test-figures

.PHONY: $(FLOW_TARGETS)
$(FLOW_TARGETS):
	$(MAKE) -C flow $@

# CI
# The function checks with the handshake test and the flow through placement run side by side.
ci:
	mkdir -p build
	{ $(MAKE) ci-function && $(MAKE) test-handshake; } > build/ci-function.log 2>&1 & function_pid=$$!; \
	$(MAKE) ci-flow ci-early xcheck prove-stall test-entry3; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	cat build/ci-function.log; \
	test $$flow_status -eq 0 && test $$function_status -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/ci-function

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) -j $(JOBS) --out build/signoff/ci-early

# SIGN-OFF
# The own checks run whatever sign-off's verdict, so one run gives the whole
# picture. Each result is kept, and the target fails at the end if any did.
# The hand-off views are built first, since sign-off holds the committed

SIGNOFF_OWN := xcheck check-floorplan gatesim-scan gatesim-x gatesim-mbist lockstep check-final handoff-check
signoff: $(if $(filter base,$(FINAL_VARIANT)),final,$(FINAL_VARIANT))
	mkdir -p build/signoff
	$(MAKE) handoff > build/signoff/handoff.log 2>&1; echo $$? > build/signoff/handoff.status
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FINAL_VARIANT) -j 8 --record --out build/signoff/ccc; echo $$? > build/signoff/ccc.status
	for check in $(SIGNOFF_OWN); do \
	  $(MAKE) $$check > build/signoff/$$check.log 2>&1; echo $$? > build/signoff/$$check.status; \
	done
	@failed=0; \
	for check in handoff ccc $(SIGNOFF_OWN); do \
	  status=$$(cat build/signoff/$$check.status); \
	  if [ "$$status" = 0 ]; then echo "PASS  $$check"; else echo "FAIL  $$check (exit $$status)"; failed=1; fi; \
	done; \
	exit $$failed

check-final:
	$(MAKE) -C flow check-final
