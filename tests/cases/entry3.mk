# ENTRY 3 TEST
# A short simulation of the block makes the fill sequence that loads entry 3 of bank 0's write
# buffer and checks the data that the CD select then takes from it. It must also fail on an RTL
# copy whose buffer select never takes entry 3.
ENTRY3_BUILD := build/test-entry3
ENTRY3_MODELS := models/fakeram_256x64.v models/fakeram_256x128.v models/asap7_cells.v

.PHONY: test-entry3 cover-entry3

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

# ENTRY 3 COVER
# The cover runs on the core from a reset, with the cut points of the stall proof. The buffer's
# entry flops are clocked through their clock gate, which would make their sets free, and free
# sets let two entries match one set, a state that the RTL never reaches. The cover therefore
# reads a copy whose entries are enable flops, the same function in functional mode. The mutant
# copy makes the victim read stall like any other read, so entry 3 can never be loaded and the
# cover must not be reached.
COVER_BUILD := build/cover-entry3

cover-entry3:
	rm -rf $(COVER_BUILD)
	mkdir -p $(COVER_BUILD)/rtl
	sed 's/always @(posedge entry_clk) begin/always @(posedge clk) if (load_select[index]) begin/' \
	  rtl/ccc_write_buffer.v > $(COVER_BUILD)/rtl/ccc_write_buffer.v
	! cmp -s rtl/ccc_write_buffer.v $(COVER_BUILD)/rtl/ccc_write_buffer.v
	sed -e 's/assign held_bank_stall = cr_read & ~cr_victim & /assign held_bank_stall = cr_read \& /' \
	  -e 's/(tc_valid & (tc_kind == KIND_FLUSH));/(tc_valid \& (tc_kind == KIND_FLUSH)) | (tc_valid \& (tc_kind == KIND_FILL2));/' \
	  rtl/ccc_core.v > $(COVER_BUILD)/rtl/ccc_core.v
	test $$(diff rtl/ccc_core.v $(COVER_BUILD)/rtl/ccc_core.v | grep -c '^>') -eq 2
	sby -f -d $(COVER_BUILD)/cover tests/cases/entry3.sby cover > $(COVER_BUILD)/cover.log 2>&1; \
	  status=$$?; grep -E 'summary: engine|reached cover|DONE' $(COVER_BUILD)/cover.log; test $$status -eq 0
	grep -q 'reached cover statement .*entry3_valid_any' $(COVER_BUILD)/cover.log
	sby -f -d $(COVER_BUILD)/mutant tests/cases/entry3.sby mutant > $(COVER_BUILD)/mutant.log 2>&1; \
	  status=$$?; grep -E 'summary: engine|entry3_valid_any|DONE' $(COVER_BUILD)/mutant.log; test $$status -eq 2
	grep -A1 'unreached cover statements:' $(COVER_BUILD)/mutant.log | grep -q 'entry3_valid_any'
	@echo "COVER-ENTRY3 PASS: entry 3 held from a reset, and not reached on the mutant"
