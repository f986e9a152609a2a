# RING HANDSHAKE TEST
# The bench's resets run, whose last part sweeps a core reset across ring accesses, with a
# monitor inside the block: the core must never make an access while the node's request is low
# (outside a ring reset), and the write data must never change while the core's synchronized
# request is high. It must also fail on an RTL copy with the handshake as it was before the
# repair: the acknowledge cleared by the core reset, accesses in reset, and the read word loaded
# on the edge that withdraws the request.
HANDSHAKE_BUILD := build/test-handshake
HANDSHAKE_MODELS := models/fakeram_256x64.v models/fakeram_256x128.v models/asap7_cells.v
HANDSHAKE_SOURCES := tb/ccc_model.sv tb/ccc_tb.sv tests/cases/handshake_top.sv
HANDSHAKE_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	--top-module ccc_handshake_top -Itb -CFLAGS -O1

.PHONY: test-handshake

test-handshake:
	rm -rf $(HANDSHAKE_BUILD)
	mkdir -p $(HANDSHAKE_BUILD)/rtl
	sed -e 's/assign access = request_sync \&\& !ack_level \&\& rst_n;/assign access = request_sync \&\& !ack_level;/' \
	  -e 's/^    if (!request_sync)$$/    if (!rst_n || !request_sync)/' rtl/ccc_regs.v > $(HANDSHAKE_BUILD)/rtl/ccc_regs.v
	test $$(diff rtl/ccc_regs.v $(HANDSHAKE_BUILD)/rtl/ccc_regs.v | grep -c '^>') -eq 2
	sed 's/else if (state == STATE_RELEASE \&\& !acknowledge_sync)/else if (state == STATE_REQUEST \&\& acknowledge_sync)/' \
	  rtl/ccc_ring_node.v > $(HANDSHAKE_BUILD)/rtl/ccc_ring_node.v
	test $$(diff rtl/ccc_ring_node.v $(HANDSHAKE_BUILD)/rtl/ccc_ring_node.v | grep -c '^>') -eq 1
	$(HANDSHAKE_VERILATOR) -Mdir $(HANDSHAKE_BUILD)/design -o design \
	  $(HANDSHAKE_SOURCES) rtl/*.v $(HANDSHAKE_MODELS) > $(HANDSHAKE_BUILD)/design_build.log 2>&1 & design=$$!; \
	$(HANDSHAKE_VERILATOR) -Mdir $(HANDSHAKE_BUILD)/mutant -o mutant \
	  $(HANDSHAKE_SOURCES) $(filter-out rtl/ccc_regs.v rtl/ccc_ring_node.v,$(wildcard rtl/*.v)) \
	  $(HANDSHAKE_BUILD)/rtl/ccc_regs.v $(HANDSHAKE_BUILD)/rtl/ccc_ring_node.v $(HANDSHAKE_MODELS) \
	  > $(HANDSHAKE_BUILD)/mutant_build.log 2>&1; mutant=$$?; \
	wait $$design || { tail -n 20 $(HANDSHAKE_BUILD)/design_build.log; exit 1; }; \
	test $$mutant -eq 0 || { tail -n 20 $(HANDSHAKE_BUILD)/mutant_build.log; exit 1; }
	$(HANDSHAKE_BUILD)/design/design $(TB_ARGS_resets) +period_ns=$(TB_PERIOD) > $(HANDSHAKE_BUILD)/design.log 2>&1; \
	  grep -E '^HANDSHAKE|BENCH' $(HANDSHAKE_BUILD)/design.log | head -n 8
	grep -q '^HANDSHAKE 0 accesses with the request low, 0 write data changes' $(HANDSHAKE_BUILD)/design.log
	test "$$(grep -v '^- ' $(HANDSHAKE_BUILD)/design.log | grep -v '^HANDSHAKE' | tail -n 1)" = "BENCH PASS"
	$(HANDSHAKE_BUILD)/mutant/mutant $(TB_ARGS_resets) +period_ns=$(TB_PERIOD) > $(HANDSHAKE_BUILD)/mutant.log 2>&1; \
	  grep -E '^HANDSHAKE [0-9]|BENCH' $(HANDSHAKE_BUILD)/mutant.log | head -n 4
	grep -q "HANDSHAKE FAIL core access while the node's request is low" $(HANDSHAKE_BUILD)/mutant.log
	grep -q "HANDSHAKE FAIL write data changed while the core's synchronized request is high" $(HANDSHAKE_BUILD)/mutant.log
	grep -q 'BENCH FAIL' $(HANDSHAKE_BUILD)/mutant.log
	@echo "TEST-HANDSHAKE PASS: no access on a withdrawn request and no data change under the synchronized request, and the old handshake rejected"
