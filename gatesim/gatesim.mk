# NETLIST SIMULATION
# The netlist and the chain file are variables, so a placed database can be
# simulated before the final one exists (see gatesim-netlist).
GATESIM_RESULTS  ?= build/flow/results/asap7/ccc/eco
GATESIM_NETLIST  ?= $(GATESIM_RESULTS)/6_final.v
GATESIM_SCAN_DEF ?= $(GATESIM_RESULTS)/ccc_scan.def
GATESIM_BUILD    ?= build/gatesim
GATESIM_KIT      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The kit models the combinational cells of the R flavour only, so L and SL
# cells are renamed to their R twins in a copy of the netlist. The kit's
# sequential models are replaced by gatesim/cells.v.
GATESIM_MODELS := \
	$(GATESIM_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(GATESIM_KIT)/asap7sc7p5t_OA_RVT_TT_201020.v \
	$(GATESIM_KIT)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	$(GATESIM_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(GATESIM_KIT)/empty.v \
	gatesim/cells.v \
	models/fakeram_256x64.v \
	models/fakeram_256x128.v

GATESIM_FAULT := +ram_fault=u_bank_ram_5 +ram_fault_addr=200 +ram_fault_bit=100 +ram_fault_value=1

.PHONY: gatesim gatesim-map gatesim-scan gatesim-x gatesim-mbist gatesim-netlist lockstep

gatesim: gatesim-scan gatesim-x gatesim-mbist

gatesim-map:
	mkdir -p $(GATESIM_BUILD)
	test -s "$(GATESIM_NETLIST)"
	sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' $(GATESIM_NETLIST) > $(GATESIM_BUILD)/netlist.v

# Chain lengths are the SDFH elements of each chain in the hand-off file.
# Lockup latches pass the bit in the same cycle and are not counted.
gatesim-scan: gatesim-map
	awk '/START PIN/ { chain = $$4; gsub(/[^0-9]/, "", chain); chains++ } \
	  /\( IN SI \)/ { flops[chain]++ } \
	  /STOP PIN/ { stop = $$4; gsub(/[^0-9]/, "", stop); if (stop != chain) broken = 1 } \
	  END { if (chains != 16 || broken) exit 1; \
	        for (c = 0; c < 16; c++) { if (!(c in flops)) exit 1; printf "%x\n", flops[c] } }' \
	  $(GATESIM_SCAN_DEF) > $(GATESIM_BUILD)/chains.hex \
	  || { echo "$(GATESIM_SCAN_DEF): not 16 chains from scan_in[n] to scan_out[n]"; exit 1; }
	iverilog -g2012 -o $(GATESIM_BUILD)/$@.vvp -s ccc_gatesim_tb \
	  gatesim/ccc_gatesim_tb.v $(GATESIM_BUILD)/netlist.v $(GATESIM_MODELS)
	vvp -n $(GATESIM_BUILD)/$@.vvp +test=scan +chains=$(GATESIM_BUILD)/chains.hex | tee $(GATESIM_BUILD)/scan.log
	grep -q '^GATESIM PASS' $(GATESIM_BUILD)/scan.log

# The flops that a core reset leaves as they are get their power-up value by
# instance name, one flop cell for each RTL bit, so the four-state run can
# answer the SYNC with the tag that it receives.
gatesim-x: gatesim-map
	awk '$$1 ~ /^(DFFHQN|SDFH)x[0-9]_/ && $$2 ~ /^\\u_core\.(sync_tag\[[0-7]\]|reset_last)\$$/ { \
	       bit = 8; if (match($$2, /\[[0-7]\]/)) bit = substr($$2, RSTART + 1, 1); \
	       printf "      dut.%s .QN = ~power_up[%d];\n", $$2, bit; count++ } \
	     END { if (count != 9) exit 1 }' $(GATESIM_BUILD)/netlist.v > $(GATESIM_BUILD)/xcheck_deposit.vh \
	  || { echo "$(GATESIM_NETLIST): not one flop cell for each of u_core.sync_tag[7:0] and u_core.reset_last"; exit 1; }
	iverilog -g2012 -DNETLIST -I$(GATESIM_BUILD) -o $(GATESIM_BUILD)/xcheck.vvp -s ccc_xcheck_tb \
	  tb/ccc_xcheck_tb.v $(GATESIM_BUILD)/netlist.v $(GATESIM_MODELS)
	vvp -n $(GATESIM_BUILD)/xcheck.vvp $(TB_XCHECK_ARGS) | tee $(GATESIM_BUILD)/xcheck.log
	grep -q '^PASS' $(GATESIM_BUILD)/xcheck.log

# The second run puts a stuck cell in one bank, which must fail alone.
gatesim-mbist: gatesim-map
	iverilog -g2012 -o $(GATESIM_BUILD)/$@.vvp -s ccc_gatesim_tb \
	  gatesim/ccc_gatesim_tb.v $(GATESIM_BUILD)/netlist.v $(GATESIM_MODELS)
	vvp -n $(GATESIM_BUILD)/$@.vvp +test=mbist | tee $(GATESIM_BUILD)/mbist.log
	grep -q '^GATESIM PASS' $(GATESIM_BUILD)/mbist.log
	vvp -n $(GATESIM_BUILD)/$@.vvp +test=mbist $(GATESIM_FAULT) | tee $(GATESIM_BUILD)/mbist_fault.log
	grep -q '^GATESIM PASS' $(GATESIM_BUILD)/mbist_fault.log

# Netlist of any database, for a stage that the flow does not write out
# (make gatesim-netlist GATESIM_ODB=.../3_place.odb, then
# GATESIM_NETLIST=build/gatesim/3_place.v)
gatesim-netlist:
	mkdir -p $(GATESIM_BUILD)
	test -s "$(GATESIM_ODB)"
	echo "read_db $(GATESIM_ODB); write_verilog $(GATESIM_BUILD)/$(basename $(notdir $(GATESIM_ODB))).v" > $(GATESIM_BUILD)/write_netlist.tcl
	openroad -exit -no_init -threads 4 $(GATESIM_BUILD)/write_netlist.tcl

# LOCKSTEP WITH THE RTL
# The synthesized netlist runs beside the RTL under the testbench, which sees
# the RTL outputs. Equivalence ties the final netlist to this one.
LOCKSTEP_NETLIST ?= $(GATESIM_RESULTS)/../base/1_2_yosys.v
LOCKSTEP_BUILD   ?= $(GATESIM_BUILD)/lockstep
LOCKSTEP_RUNS    ?= $(TB_RUNS)
LOCKSTEP_OBJ      = $(LOCKSTEP_BUILD)/obj

LOCKSTEP_SOURCES = \
	$(TB_SOURCES) \
	$(filter-out rtl/ccc.v,$(TB_RTL)) \
	$(LOCKSTEP_BUILD)/ccc_rtl.v \
	$(LOCKSTEP_BUILD)/netlist.v \
	$(LOCKSTEP_BUILD)/ccc_lockstep.v \
	$(filter-out gatesim/cells.v,$(GATESIM_MODELS)) \
	$(LOCKSTEP_BUILD)/cells.v

# Verilator starts every RTL register at 0, so the netlist's flop models
# start with QN high. Without that the two designs leave time 0 in different
# states (the core reset synchronizer, and with it the SYNC tag). The RTL
# takes its few kit cells from the same models.
# The C++ is compiled without optimization, because the testbench's test
# program becomes one function of about 200,000 lines, which takes minutes
# to compile otherwise.
lockstep:
	@$(foreach run,$(LOCKSTEP_RUNS),test -n "$(TB_ARGS_$(run))" || { echo "unknown run '$(run)'"; exit 1; };)
	mkdir -p $(LOCKSTEP_BUILD)
	test -s "$(LOCKSTEP_NETLIST)"
	sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g; s/^module ccc\b/module ccc_netlist/' \
	  $(LOCKSTEP_NETLIST) > $(LOCKSTEP_BUILD)/netlist.v
	sed -E 's/^module ccc\b/module ccc_rtl/' rtl/ccc.v > $(LOCKSTEP_BUILD)/ccc_rtl.v
	sed -E "/^module (DFFHQN|DFFASRHQN|SDFH)x[0-9]+_ASAP7_75t_R /a \  initial QN = 1'b1;" gatesim/cells.v > $(LOCKSTEP_BUILD)/cells.v
	tclsh gatesim/lockstep.tcl $(LOCKSTEP_BUILD)/netlist.v $(LOCKSTEP_BUILD)/ccc_lockstep.v
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -CFLAGS -O0 \
	  --top-module ccc_tb -Itb -Mdir $(LOCKSTEP_OBJ) -o ccc_tb \
	  $(LOCKSTEP_SOURCES) > $(LOCKSTEP_BUILD)/verilator.log 2>&1 \
	  || { tail -n 40 $(LOCKSTEP_BUILD)/verilator.log; exit 1; }
	printf '%s\n' $(foreach run,$(LOCKSTEP_RUNS),'$(run) $(TB_ARGS_$(run))') > $(LOCKSTEP_BUILD)/runs.list
	xargs -P 4 -L 1 sh -c 'run=$$0; $(LOCKSTEP_OBJ)/ccc_tb "$$@" +period_ns=$(TB_PERIOD) > $(LOCKSTEP_BUILD)/$$run.log 2>&1' \
	  < $(LOCKSTEP_BUILD)/runs.list || true
	@for run in $(LOCKSTEP_RUNS); do \
	  if grep -q '^BENCH PASS' $(LOCKSTEP_BUILD)/$$run.log && ! grep -q 'BENCH FAIL' $(LOCKSTEP_BUILD)/$$run.log; \
	  then bench='BENCH PASS'; else bench='BENCH FAIL'; fi; \
	  printf '%-14s %s  %s\n' $$run "$$bench" "$$(grep -h '^LOCKSTEP \(PASS\|FAIL\) ' $(LOCKSTEP_BUILD)/$$run.log)"; \
	done | tee $(LOCKSTEP_BUILD)/runs.txt
	@awk -v runs=$(words $(LOCKSTEP_RUNS)) \
	  '$$2 " " $$3 == "BENCH PASS" && $$4 " " $$5 == "LOCKSTEP PASS" { passed++ } \
	   match($$0, /LOCKSTEP [A-Z]+ [0-9]+ cycles, [0-9]+ registers and [0-9]+ outputs compared, [0-9]+ register and [0-9]+ output/) { \
	     split(substr($$0, RSTART, RLENGTH), field, /[ ,]+/); \
	     cycles += field[3]; registers = field[5]; outputs = field[8]; register_bad += field[11]; output_bad += field[14] } \
	   END { printf "LOCKSTEP %s %d of %d runs, %d cycles, %d registers and %d outputs compared, %d register and %d output mismatches\n", \
	           passed == runs ? "PASS" : "FAIL", passed, runs, cycles, registers, outputs, register_bad, output_bad; \
	         exit passed != runs }' $(LOCKSTEP_BUILD)/runs.txt
