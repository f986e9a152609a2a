# CHECK PROBES
# Each probe builds one bad input from a final run and passes only when the
# check rejects it with the message that names the fault. A check that
# cannot run fails too, but without that message, so it counts as a miss.
PROBE_RESULTS ?= build/flow/results/asap7/ccc/$(FINAL_VARIANT)
# The synthesized netlist and the placed database exist only in the base run
PROBE_BASE    ?= build/flow/results/asap7/ccc/base
PROBE_BUILD   ?= build/probes
PROBE_CASES   := tests/cases
PROBE_ROOT     = $(abspath $(PROBE_BUILD))
PROBE_WORK     = $(PROBE_ROOT)/work
PROBE_PLACED   = $(PROBE_WORK)/results/asap7/ccc/base/3_place.odb
PROBE_COLLAR   = $(patsubst +ram_fault=%,%,$(filter +ram_fault=%,$(GATESIM_FAULT)))
PROBES        := scan x-netlist x-rtl x-tdo x-walk mbist lockstep final tree-rule floorplan eco-drc mode-view area-table stage-digest

# The flow's checks are single scripts, so one thread is enough.
PROBE_FLOW  = $(MAKE) --no-print-directory -C flow WORK=$(PROBE_WORK) ORFS_ARGS=NUM_CORES=1
PROBE_EDIT  = openroad -exit -no_init -threads 1

.PHONY: probe-checks $(addprefix probe-,$(PROBES))

probe-checks:
	@mkdir -p $(PROBE_BUILD)
	@missed=0; \
	for probe in $(PROBES); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory probe-$$probe > $(PROBE_BUILD)/$$probe.log 2>&1; then verdict=rejected; else verdict=MISSED; missed=1; fi; \
	  printf '%-10s %-8s %5d s  %s\n' $$probe $$verdict $$(( $$(date +%s) - start )) "$$(tail -n 1 $(PROBE_BUILD)/$$probe.log)"; \
	done; \
	exit $$missed

# SCAN SHIFT
probe-scan:
	mkdir -p $(PROBE_BUILD)/scan
	tclsh $(PROBE_CASES)/bad_chain.tcl $(PROBE_RESULTS)/6_final.v $(PROBE_RESULTS)/ccc_scan.def $(PROBE_BUILD)/scan/6_final.v
	! $(MAKE) --no-print-directory gatesim-scan GATESIM_NETLIST=$(PROBE_BUILD)/scan/6_final.v \
	  GATESIM_SCAN_DEF=$(PROBE_RESULTS)/ccc_scan.def GATESIM_BUILD=$(PROBE_BUILD)/scan > $(PROBE_BUILD)/scan/check.log 2>&1
	grep -m 1 'ERROR.*chain 3 does not return its input' $(PROBE_BUILD)/scan/check.log

# FOUR-STATE
probe-x-netlist:
	mkdir -p $(PROBE_BUILD)/x-netlist
	tclsh $(PROBE_CASES)/tie_pin.tcl $(PROBE_RESULTS)/6_final.v $(PROBE_BUILD)/x-netlist/6_final.v 'u_tap.tdo_level$$' RESETN "1'b1"
	! $(MAKE) --no-print-directory gatesim-x GATESIM_NETLIST=$(PROBE_BUILD)/x-netlist/6_final.v \
	  GATESIM_BUILD=$(PROBE_BUILD)/x-netlist > $(PROBE_BUILD)/x-netlist/check.log 2>&1
	grep -m 1 'ERROR.*tdo before tck is x' $(PROBE_BUILD)/x-netlist/check.log

# RTL copies with one reset assignment turned into a hold: the SYNC flag of
# the fill intake (event_ready) and the TAP output register (tdo).
probe-x-rtl:
	rm -rf $(PROBE_BUILD)/x-rtl
	tclsh $(PROBE_CASES)/bad_reset_rtl.tcl rtl $(PROBE_BUILD)/x-rtl/rtl ccc_fill_intake.v answered
	! $(MAKE) --no-print-directory xcheck TB_RTL="$$(echo $(PROBE_BUILD)/x-rtl/rtl/*.v)" \
	  TB_BUILD=$(PROBE_BUILD)/x-rtl > $(PROBE_BUILD)/x-rtl/check.log 2>&1
	grep -m 1 'ERROR.*event_ready is x' $(PROBE_BUILD)/x-rtl/check.log

probe-x-tdo:
	rm -rf $(PROBE_BUILD)/x-tdo
	tclsh $(PROBE_CASES)/bad_reset_rtl.tcl rtl $(PROBE_BUILD)/x-tdo/rtl ccc_tap.v tdo_level
	! $(MAKE) --no-print-directory xcheck TB_RTL="$$(echo $(PROBE_BUILD)/x-tdo/rtl/*.v)" \
	  TB_BUILD=$(PROBE_BUILD)/x-tdo > $(PROBE_BUILD)/x-tdo/check.log 2>&1
	grep -m 1 'ERROR.*tdo before tck is x' $(PROBE_BUILD)/x-tdo/check.log

# The init walk flag reaches event_ready only once the SYNC is answered.
probe-x-walk:
	rm -rf $(PROBE_BUILD)/x-walk
	tclsh $(PROBE_CASES)/bad_reset_rtl.tcl rtl $(PROBE_BUILD)/x-walk/rtl ccc_init_walk.v walking
	! $(MAKE) --no-print-directory xcheck TB_RTL="$$(echo $(PROBE_BUILD)/x-walk/rtl/*.v)" \
	  TB_BUILD=$(PROBE_BUILD)/x-walk > $(PROBE_BUILD)/x-walk/check.log 2>&1
	grep -m 1 'ERROR.*event_ready is x' $(PROBE_BUILD)/x-walk/check.log

# MEMORY TEST
# The fail flag of the collar that the fault run plants a stuck cell in is
# tied to 0. The clean run must still pass and the fault run must fail.
probe-mbist:
	test -n "$(PROBE_COLLAR)"
	mkdir -p $(PROBE_BUILD)/mbist
	tclsh $(PROBE_CASES)/tie_pin.tcl $(PROBE_RESULTS)/6_final.v $(PROBE_BUILD)/mbist/6_final.v '$(PROBE_COLLAR).result_fail$$' D "1'b0"
	! $(MAKE) --no-print-directory gatesim-mbist GATESIM_NETLIST=$(PROBE_BUILD)/mbist/6_final.v \
	  GATESIM_BUILD=$(PROBE_BUILD)/mbist > $(PROBE_BUILD)/mbist/check.log 2>&1
	grep -q '^GATESIM PASS' $(PROBE_BUILD)/mbist/mbist.log
	grep -m 1 'ERROR.*reads done 1, fail 0, .* expected done 1, fail 1' $(PROBE_BUILD)/mbist/mbist_fault.log

# LOCKSTEP
# Bits 0 and 1 of the merger's input event register take each other's D net
# in the synthesized netlist. The workload run alone is enough to see it.
probe-lockstep:
	mkdir -p $(PROBE_BUILD)/lockstep
	tclsh $(PROBE_CASES)/swap_pins.tcl $(PROBE_BASE)/1_2_yosys.v $(PROBE_BUILD)/lockstep/1_2_yosys.v \
	  'u_core.u_merger.in_event[0]$$' 'u_core.u_merger.in_event[1]$$' D
	! $(MAKE) --no-print-directory lockstep LOCKSTEP_NETLIST=$(PROBE_BUILD)/lockstep/1_2_yosys.v \
	  LOCKSTEP_BUILD=$(PROBE_BUILD)/lockstep LOCKSTEP_RUNS=workload > $(PROBE_BUILD)/lockstep/check.log 2>&1
	grep -q '^LOCKSTEP FAIL' $(PROBE_BUILD)/lockstep/check.log
	grep -m 1 'LOCKSTEP ERROR.*register u_core.u_merger.in_event\[[01]\] differs' $(PROBE_BUILD)/lockstep/workload.log

# FINAL DATABASE
probe-final:
	mkdir -p $(PROBE_BUILD)/final
	cd $(PROBE_BUILD)/final && PROBE_INPUT=$(abspath $(PROBE_RESULTS))/6_final.odb PROBE_OUTPUT=$(PROBE_ROOT)/final/6_final.odb \
	  $(PROBE_EDIT) $(CURDIR)/$(PROBE_CASES)/bad_pin.tcl > bad_pin.log 2>&1 || { tail -n 5 bad_pin.log; exit 1; }
	! $(PROBE_FLOW) check-final CCC_CHECK_ODB=$(PROBE_ROOT)/final/6_final.odb CCC_TREE_ODB=$(abspath $(PROBE_BASE))/4_cts.odb \
	  > $(PROBE_BUILD)/final/check.log 2>&1
	grep -m 1 -E '^north_edge +FAIL' $(PROBE_BUILD)/final/check.log

# The final database with the tree's non-default rule taken off clk
probe-tree-rule:
	mkdir -p $(PROBE_BUILD)/tree-rule
	cd $(PROBE_BUILD)/tree-rule && PROBE_INPUT=$(abspath $(PROBE_RESULTS))/6_final.odb PROBE_OUTPUT=$(PROBE_ROOT)/tree-rule/6_final.odb \
	  $(PROBE_EDIT) $(CURDIR)/$(PROBE_CASES)/bad_rule.tcl > bad_rule.log 2>&1 || { tail -n 5 bad_rule.log; exit 1; }
	! $(PROBE_FLOW) check-final CCC_CHECK_ODB=$(PROBE_ROOT)/tree-rule/6_final.odb CCC_TREE_ODB=$(abspath $(PROBE_BASE))/4_cts.odb \
	  > $(PROBE_BUILD)/tree-rule/check.log 2>&1
	grep -m 1 -E '^clock_rules +FAIL .*, 1 without it clk,' $(PROBE_BUILD)/tree-rule/check.log

# FLOORPLAN
# The check reads 3_place.odb from the results folder of its work folder. The
# file is written there, and -o keeps make from rebuilding it by stages.
probe-floorplan:
	mkdir -p $(PROBE_BUILD)/floorplan $(dir $(PROBE_PLACED))
	rm -f $(PROBE_PLACED)
	cd $(PROBE_BUILD)/floorplan && PROBE_INPUT=$(abspath $(PROBE_BASE))/3_place.odb PROBE_OUTPUT=$(PROBE_PLACED) \
	  $(PROBE_EDIT) $(CURDIR)/$(PROBE_CASES)/bad_macro.tcl > bad_macro.log 2>&1 || { tail -n 5 bad_macro.log; exit 1; }
	! $(PROBE_FLOW) check-floorplan -o $(PROBE_PLACED) > $(PROBE_BUILD)/floorplan/check.log 2>&1
	grep -m 1 -E '^bank_row +FAIL' $(PROBE_BUILD)/floorplan/check.log

# ECO ROUTE REPORT
# The router's report with a marker cut short, read by the ECO route's
# marker count, which must refuse it.
probe-eco-drc:
	mkdir -p $(PROBE_BUILD)/eco-drc
	! CCC_PROBE_DIR=$(PROBE_ROOT)/eco-drc $(PROBE_EDIT) $(PROBE_CASES)/eco_drc_report.tcl > $(PROBE_BUILD)/eco-drc/check.log 2>&1
	grep -m 1 'ERROR.*bad_drc.rpt has 2 markers, 1 of them parsed' $(PROBE_BUILD)/eco-drc/check.log

# TIMING VIEW TABLE
# One of the twelve mode and corner files of the ECO round's view is cut
# short; the table must stop on it rather than print a row.
probe-mode-view:
	mkdir -p $(PROBE_BUILD)/mode-view
	for mode in func shift capture mbist; do for corner in SS TT FF; do \
	  printf '%s\t%s\t1.00\t0.00\t0\t1.00\t0.00\t0\n' $$mode $$corner > $(PROBE_BUILD)/mode-view/$${mode}_$$corner.tsv; \
	done; done
	printf 'func\tSS\t1.00\n' > $(PROBE_BUILD)/mode-view/func_SS.tsv
	! python3 flow/mode_view.py $(PROBE_BUILD)/mode-view > $(PROBE_BUILD)/mode-view/check.log 2>&1
	grep -m 1 'func_SS.tsv does not hold one line of 8 fields' $(PROBE_BUILD)/mode-view/check.log

# AREA TABLE
# Session tables cut short after three fields
probe-area-table:
	mkdir -p $(PROBE_BUILD)/area-table
	for mode in func shift capture mbist; do for corner in SS FF; do \
	  printf 'hold1\tBUFx2_ASAP7_75t_R\thold buffer\n' > $(PROBE_BUILD)/area-table/$${mode}_$$corner.tsv; \
	done; done
	! python3 flow/area_table.py $(PROBE_BUILD)/area-table > $(PROBE_BUILD)/area-table/check.log 2>&1
	grep -m 1 'has a line of 3 fields, not 14' $(PROBE_BUILD)/area-table/check.log

# STAGE DIGEST
# The final GDS with other dates must keep its digest; with one coordinate
# byte changed it must not; cut in half, and the synthesized database with a
# wrong length in front of a checkout path, it must be refused.
probe-stage-digest:
	mkdir -p $(PROBE_BUILD)/stage-digest
	python3 $(PROBE_CASES)/bad_stage_files.py $(PROBE_RESULTS)/6_final.gds $(PROBE_BASE)/1_synth.odb $(CURDIR)/ $(PROBE_BUILD)/stage-digest
	python3 flow/stage_digest.py --root $(CURDIR)/ $(PROBE_RESULTS)/6_final.gds $(PROBE_BUILD)/stage-digest/redated.gds \
	  $(PROBE_BUILD)/stage-digest/moved.gds > $(PROBE_BUILD)/stage-digest/digests.txt
	test $$(cut -c1-64 $(PROBE_BUILD)/stage-digest/digests.txt | sort -u | wc -l) -eq 2
	test "$$(sed -n 1p $(PROBE_BUILD)/stage-digest/digests.txt | cut -c1-64)" = "$$(sed -n 2p $(PROBE_BUILD)/stage-digest/digests.txt | cut -c1-64)"
	! python3 flow/stage_digest.py --root $(CURDIR)/ $(PROBE_BUILD)/stage-digest/badlen.odb > $(PROBE_BUILD)/stage-digest/odb.log 2>&1
	grep -m 1 'has length prefix' $(PROBE_BUILD)/stage-digest/odb.log
	! python3 flow/stage_digest.py --root $(CURDIR)/ $(PROBE_BUILD)/stage-digest/cut.gds > $(PROBE_BUILD)/stage-digest/check.log 2>&1
	grep -m 1 'cut.gds: record at byte [0-9]* runs past the end' $(PROBE_BUILD)/stage-digest/check.log
