# ENTRY 3 TEST
# A short simulation of the block makes the fill sequence that loads entry 3 of bank 0's write
# buffer and checks the data that the CD select then takes from it. It must also fail on an RTL
# copy whose buffer select never takes entry 3.
ENTRY3_BUILD := build/test-entry3
ENTRY3_MODELS := models/fakeram_256x64.v models/fakeram_256x128.v models/asap7_cells.v

.PHONY: test-entry3

test-entry3:
	rm -rf $(ENTRY3_BUILD)
	mkdir -p $(ENTRY3_BUILD)/rtl
	sed 's/if (lookup_match\[3\])/if (1'"'"'b0)/' rtl/ccc_write_buffer.v > $(ENTRY3_BUILD)/rtl/ccc_write_buffer.v
	! cmp -s rtl/ccc_write_buffer.v $(ENTRY3_BUILD)/rtl/ccc_write_buffer.v
	iverilog -g2012 -o $(ENTRY3_BUILD)/design.vvp -s ccc_entry3_tb tests/cases/entry3_tb.v rtl/*.v $(ENTRY3_MODELS)
	vvp -n $(ENTRY3_BUILD)/design.vvp > $(ENTRY3_BUILD)/design.log 2>&1; \
	  status=$$?; grep -E 'ERROR|ENTRY3' $(ENTRY3_BUILD)/design.log; test $$status -eq 0
	grep -q '^ENTRY3 PASS' $(ENTRY3_BUILD)/design.log
	iverilog -g2012 -o $(ENTRY3_BUILD)/mutant.vvp -s ccc_entry3_tb tests/cases/entry3_tb.v \
	  $(filter-out rtl/ccc_write_buffer.v,$(wildcard rtl/*.v)) $(ENTRY3_BUILD)/rtl/ccc_write_buffer.v $(ENTRY3_MODELS)
	vvp -n $(ENTRY3_BUILD)/mutant.vvp > $(ENTRY3_BUILD)/mutant.log 2>&1; \
	  status=$$?; grep -E 'ERROR|ENTRY3' $(ENTRY3_BUILD)/mutant.log | head -n 4; test $$status -ne 0
	grep -q 'buffer returns other data than entry 3 holds' $(ENTRY3_BUILD)/mutant.log
	@echo "TEST-ENTRY3 PASS: entry 3 loaded and read back, and the mutant rejected"
