ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW    := $(ROOT)/flow
WORK    ?= $(ROOT)/build/flow
RESULTS := $(WORK)/results/asap7/ccc/base
LOGS    := $(WORK)/logs/asap7/ccc/base
REPORTS := $(WORK)/reports/asap7/ccc/base

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin and is barred from synthesis.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# One thread count for every run, so that runs repeat.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW)/config.mk WORK_HOME=$(WORK) NUM_CORES=8 \
	DONT_USE_CELLS="$(DONT_USE)" $(ORFS_ARGS)

RTL       = $(if $(CCC_RTL),$(CCC_RTL),$(sort $(wildcard $(ROOT)/rtl/*.v)))
SDC       = $(FLOW)/ccc.sdc $(ROOT)/sdc/ccc.tcl
export CCC_RTL

.PHONY: synth floorplan place cts grt route final eco area ci-flow check-floorplan report-place outline image image-final clean-flow

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds

# STAGES
# Each stage is cleaned and rerun when the content of its own scripts or an
# earlier stage changes. A stage's inputs are summed into a signature file,
# which is rewritten only when the sum changes, so a fresh checkout over a
# kept build folder restarts nothing that is unchanged. File names enter the
# sum relative to the checkout, so a clone elsewhere gives the same sums.
SIGNATURES := $(WORK)/signatures
signature = $(shell mkdir -p $(SIGNATURES) && { echo $(patsubst $(ROOT)/%,%,$(2)); cat $(2); } | sha1sum > $(SIGNATURES)/$(1).new && \
	{ cmp -s $(SIGNATURES)/$(1).new $(SIGNATURES)/$(1) && rm $(SIGNATURES)/$(1).new || mv $(SIGNATURES)/$(1).new $(SIGNATURES)/$(1); } && \
	echo $(SIGNATURES)/$(1))

SYNTH_INPUTS     := $(call signature,synth,$(RTL) $(FLOW)/config.mk $(FLOW)/synth.mk)
SYNTH_DB_INPUTS  := $(call signature,synth_db,$(SDC) $(FLOW)/setup.tcl)
FLOORPLAN_INPUTS := $(call signature,floorplan,$(FLOW)/floorplan.mk $(FLOW)/floorplan.tcl $(FLOW)/pdn.tcl $(FLOW)/scan.tcl $(FLOW)/groups.tcl)
PLACE_GP_INPUTS  := $(call signature,place_gp,$(FLOW)/place.mk $(FLOW)/place.tcl $(FLOW)/scan.tcl $(FLOW)/groups.tcl)
PLACE_INPUTS     := $(call signature,place,$(FLOW)/connect.tcl)
CTS_INPUTS       := $(call signature,cts,$(FLOW)/cts.mk $(FLOW)/clock.tcl $(FLOW)/clock_post.tcl $(FLOW)/skew.tcl $(FLOW)/ports.tcl $(FLOW)/eco_view.tcl $(FLOW)/groups.tcl)
GRT_INPUTS       := $(call signature,grt,$(FLOW)/route.mk $(FLOW)/route.tcl)
ROUTE_INPUTS     := $(call signature,route,$(FLOW)/fill.tcl)

$(RESULTS)/1_2_yosys.v: $(SYNTH_INPUTS)
	mkdir -p $(WORK)
	cd $(WORK) && $(ORFS) clean_synth && $(ORFS) $@

# A changed SDC or setup only rebuilds the database from the netlist.
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(SYNTH_DB_INPUTS)
	cp $(FLOW)/ccc.sdc $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc
	cd $(WORK) && $(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	cd $(WORK) && $(ORFS) clean_floorplan && $(ORFS) floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(PLACE_GP_INPUTS)
	cd $(WORK) && $(ORFS) clean_place && $(ORFS) $@

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(PLACE_INPUTS)
	cd $(WORK) && $(ORFS) place

# The stages below run as the platform's flow does, with the hooks in
# clock.tcl and clock_post.tcl. Metrics reports are skipped from here on,
# because scan_en gates the clock ahead of the budgets' reference pins.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_INPUTS)
	cd $(WORK) && $(ORFS) SKIP_REPORT_METRICS=1 clean_cts && $(ORFS) SKIP_REPORT_METRICS=1 cts

# Global routing is a target of its own, because the layout is judged there
# (overflow, slack) before the hour of detailed routing is spent.
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(GRT_INPUTS)
	cd $(WORK) && $(ORFS) SKIP_REPORT_METRICS=1 clean_route && $(ORFS) SKIP_REPORT_METRICS=1 do-5_1_grt

# Detailed routing alone runs on 14 threads, also pinned: it is two hours on
# 8, and its memory (35 GB in r06) grows with the iterations, not the threads.
ROUTE_CORES := 14
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(ROUTE_INPUTS)
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	cd $(WORK) && $(ORFS) SKIP_REPORT_METRICS=1 NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The GDS is streamed from 6_final.def in the results folder, where the
# generated layer properties look for their LEFs.
$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds &: $(RESULTS)/5_route.odb
	cd $(WORK) && $(ORFS) SKIP_REPORT_METRICS=1 clean_finish && $(ORFS) SKIP_REPORT_METRICS=1 do-finish do-gds

# ECO
# Passes on the routed database, written as the fill stage of a variant of
# their own, whose report and GDS are then made as for the base run. The
# variant is the block's final database. Each pass edits (eco.tcl,
# eco_view.tcl, edit_lib.tcl) the last routed database on its own
# extraction and saves the edits with the touched nets' wires taken out;
# each route attempt (eco_route.tcl) is a fresh process from that
# database, and an attempt that stops in pin access releases the nets on
# the blocked cells for the next. The final stage's report then extracts
# the pass's routed database for the next pass. The round stops once a
# pass's view passes, or after ECO_PASSES (eco.mk). The chain definition
# is unchanged by the round and is copied beside the netlist.
include $(FLOW)/eco.mk
ECO_RESULTS  := $(WORK)/results/asap7/ccc/eco
ECO_LOGS     := $(WORK)/logs/asap7/ccc/eco
ECO_REPORTS  := $(WORK)/reports/asap7/ccc/eco
ECO_INPUTS   := $(call signature,eco,$(FLOW)/eco.mk $(FLOW)/eco.tcl $(FLOW)/eco_view.tcl $(FLOW)/eco_route.tcl $(FLOW)/edit_lib.tcl)
eco: $(ECO_RESULTS)/6_final.odb

# A pass's route attempts and report, in variant $(1) for pass $(2) (a
# shell word), with the variant's logs in $(3)
define eco_route_pass
	  rm -f $(WORK)/results/asap7/ccc/$(1)/eco_release.txt; \
	  for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	    if $(ORFS) run FLOW_VARIANT=$(1) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(FLOW)/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_$(2)_$$attempt \
	      CCC_ECO_PASS=$(2) CCC_ECO_ATTEMPT=$$attempt; then break; fi; \
	    if [ ! -e $(WORK)/results/asap7/ccc/$(1)/eco_retry ] || [ $$attempt -eq $(ECO_ATTEMPTS) ]; then echo "$(1): route failed in pass $(2), attempt $$attempt"; exit 1; fi; \
	  done; \
	  $(ORFS) SKIP_REPORT_METRICS=1 FLOW_VARIANT=$(1) do-6_report || exit 1; \
	  cp $(3)/6_report.log $(3)/6_report_$(2).log;
endef

# ECO_FIRST_PASS=N (N > 1) goes on from the routed and extracted database of
# pass N-1 that an earlier, stopped round left in the eco variant, and keeps
# that round's results; each pass's result rests only on its input.
ECO_FIRST_PASS ?= 1
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds &: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(ECO_INPUTS)
	$(if $(filter 1,$(ECO_FIRST_PASS)),rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS), \
	  test -f $(ECO_RESULTS)/6_final.odb -a -f $(ECO_RESULTS)/6_1_fill.sdc -a -f $(ECO_RESULTS)/6_final.spef || \
	    { echo "eco: no routed pass in $(ECO_RESULTS) to go on from"; exit 1; })
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cd $(WORK) && for pass in $$(seq $(ECO_FIRST_PASS) $(ECO_PASSES)); do \
	  if [ $$pass -eq 1 ]; then variant=base; sdc=6_final.sdc; else variant=eco; sdc=6_1_fill.sdc; fi; \
	  $(ORFS) run FLOW_VARIANT=$$variant LOG_DIR=$(ECO_LOGS) REPORTS_DIR=$(ECO_REPORTS) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(FLOW)/eco.tcl RUN_LOG_NAME_STEM=eco_$$pass \
	    CCC_ECO_PASS=$$pass CCC_ECO_SDC=$$sdc CCC_ECO_RESULTS=$(ECO_RESULTS) $(ECO_ARGS) || exit 1; \
	  if [ -e $(ECO_RESULTS)/eco_done ]; then echo "eco: stopped before the edits of pass $$pass"; break; fi; \
	$(call eco_route_pass,eco,$${pass},$(ECO_LOGS)) \
	done
	test -e $(ECO_RESULTS)/6_final.odb || { echo "eco: pass 1 found nothing to edit; the base database stands"; exit 1; }
	cd $(WORK) && $(ORFS) SKIP_REPORT_METRICS=1 FLOW_VARIANT=eco do-gds
	cp $(RESULTS)/ccc_scan.def $(ECO_RESULTS)/ccc_scan.def

# AREA RECOVERY
# One pass on the ECO round's final database takes standard-cell area back
# (area.tcl) and is routed and extracted as an ECO pass, in a variant of
# its own. While that variant's view misses, ECO passes (eco.tcl) follow
# on it, up to AREA_TIMING_PASSES, with hold repaired to AREA_HOLD_MARGIN
# (area.mk).
include $(FLOW)/area.mk
AREA_RESULTS := $(WORK)/results/asap7/ccc/area
AREA_LOGS    := $(WORK)/logs/asap7/ccc/area
AREA_REPORTS := $(WORK)/reports/asap7/ccc/area
AREA_INPUTS  := $(call signature,area,$(FLOW)/area.mk $(FLOW)/area.tcl $(FLOW)/area_recover.tcl $(FLOW)/edit_lib.tcl)
area: $(AREA_RESULTS)/6_final.odb

$(AREA_RESULTS)/6_final.odb $(AREA_RESULTS)/6_final.gds &: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(AREA_INPUTS)
	rm -rf $(AREA_RESULTS) $(AREA_LOGS) $(AREA_REPORTS)
	mkdir -p $(AREA_RESULTS) $(AREA_LOGS) $(AREA_REPORTS)
	cd $(WORK) && $(ORFS) run FLOW_VARIANT=eco LOG_DIR=$(AREA_LOGS) REPORTS_DIR=$(AREA_REPORTS) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(FLOW)/area.tcl RUN_LOG_NAME_STEM=area \
	  CCC_AREA_RESULTS=$(AREA_RESULTS) $(ECO_ARGS) $(AREA_ARGS)
	cd $(WORK) && pass=area; \
	$(call eco_route_pass,area,$${pass},$(AREA_LOGS)) \
	for pass in $$(seq 2 $$(($(AREA_TIMING_PASSES) + 1))); do \
	  $(ORFS) run FLOW_VARIANT=area NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(FLOW)/eco.tcl RUN_LOG_NAME_STEM=eco_$$pass \
	    CCC_ECO_PASS=$$pass CCC_ECO_SDC=6_1_fill.sdc CCC_ECO_RESULTS=$(AREA_RESULTS) $(ECO_ARGS) HOLD_SLACK_MARGIN=$(AREA_HOLD_MARGIN) || exit 1; \
	  if [ -e $(AREA_RESULTS)/eco_done ]; then echo "area: stopped before the edits of timing pass $$pass"; break; fi; \
	$(call eco_route_pass,area,$${pass},$(AREA_LOGS)) \
	done
	cd $(WORK) && $(ORFS) SKIP_REPORT_METRICS=1 FLOW_VARIANT=area do-gds
	cp $(RESULTS)/ccc_scan.def $(AREA_RESULTS)/ccc_scan.def

# The views and the final checks read this variant
FINAL_VARIANT ?= eco
FINAL         := $(WORK)/results/asap7/ccc/$(FINAL_VARIANT)

# CHECKS
# ci-flow runs through global placement, where the chains are stitched, and
# checks constraints, macros and supplies there. Legalisation follows, so the
# floorplan check sees keep-outs and the grid sees every cell on its row.
ci-flow: $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb
	cd $(WORK) && $(ORFS) run RUN_SCRIPT=$(FLOW)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_gp CCC_CHECK_ODB=3_3_place_gp.odb
	cd $(WORK) && $(ORFS) run RUN_SCRIPT=$(FLOW)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks CCC_CHECK_ODB=3_place.odb
	cd $(WORK) && $(ORFS) run RUN_SCRIPT=$(FLOW)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CCC_CHECK_ODB=3_place.odb

check-floorplan: $(RESULTS)/3_place.odb
	cd $(WORK) && $(ORFS) run RUN_SCRIPT=$(FLOW)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CCC_CHECK_ODB=3_place.odb

# The final database by default. CCC_CHECK_ODB may name another one, in
# the results folder or by an absolute path, and nothing is built first.
# CCC_TREE_ODB names the tree stage's database, which gives the nets that
# must keep the tree's non-default rule.
.PHONY: check-final
check-final: CCC_CHECK_ODB ?= $(FINAL)/6_final.odb
check-final: CCC_TREE_ODB ?= $(RESULTS)/4_cts.odb
check-final:
	mkdir -p $(WORK)
	cd $(WORK) && $(ORFS) run RUN_SCRIPT=$(FLOW)/check_final.tcl RUN_LOG_NAME_STEM=check_final CCC_CHECK_ODB=$(CCC_CHECK_ODB) CCC_TREE_ODB=$(CCC_TREE_ODB)

# TIMING VIEWS BY MODE
# The final database timed in each sign-off mode at each corner, one
# session each, four at a time (mode_view.tcl), and a table of their worst
# slacks; with CCC_SIGNOFF naming a sign-off run folder, beside its own.
.PHONY: mode-view
mode-view: CCC_VIEW_ODB ?= $(FINAL)/6_final.odb
mode-view: CCC_VIEW_SPEF ?= $(FINAL)/6_final.spef
mode-view: CCC_VIEW_DIR ?= $(WORK)/mode_view
mode-view:
	rm -f $(CCC_VIEW_DIR)/*.tsv
	mkdir -p $(CCC_VIEW_DIR)
	for mode in func shift capture mbist; do for corner in SS TT FF; do echo "$$mode $$corner"; done; done | \
	  xargs -P 4 -L 1 sh -c 'CCC_ROOT=$(ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CCC_VIEW_LIBDIR=$(WORK)/mode_view_libs \
	    CCC_VIEW_MODE=$$0 CCC_VIEW_CORNER=$$1 CCC_VIEW_ODB=$(CCC_VIEW_ODB) CCC_VIEW_SPEF=$(CCC_VIEW_SPEF) CCC_VIEW_OUT=$(CCC_VIEW_DIR)/$$0_$$1.tsv \
	    openroad -exit -no_init -threads 2 $(FLOW)/mode_view.tcl > $(CCC_VIEW_DIR)/$$0_$$1.log 2>&1 || { echo "mode-view: $$0 $$1 failed"; exit 255; }'
	python3 $(FLOW)/mode_view.py $(CCC_VIEW_DIR) $(CCC_SIGNOFF)

# AREA BY CELL KIND
# The final database's standard cells by kind, with the part of each kind
# that could be sized down or removed inside the setup and hold margins
# (area_table.py), from one session per mode at SS and FF (area_table.tcl).
# Three run at a time, since each holds about 2.3 GB.
.PHONY: area-table
area-table: CCC_VIEW_ODB ?= $(FINAL)/6_final.odb
area-table: CCC_VIEW_SPEF ?= $(FINAL)/6_final.spef
area-table: CCC_TABLE_DIR ?= $(WORK)/area_table
area-table:
	rm -f $(CCC_TABLE_DIR)/*.tsv
	mkdir -p $(CCC_TABLE_DIR)
	for mode in func shift capture mbist; do for corner in SS FF; do echo "$$mode $$corner"; done; done | \
	  xargs -P 3 -L 1 sh -c 'CCC_ROOT=$(ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CCC_VIEW_LIBDIR=$(WORK)/mode_view_libs \
	    CCC_VIEW_MODE=$$0 CCC_VIEW_CORNER=$$1 CCC_VIEW_ODB=$(CCC_VIEW_ODB) CCC_VIEW_SPEF=$(CCC_VIEW_SPEF) \
	    CCC_TABLE_NETLIST=$(RESULTS)/1_2_yosys.v CCC_TABLE_OUT=$(CCC_TABLE_DIR)/$$0_$$1.tsv \
	    openroad -exit -no_init -threads 1 $(FLOW)/area_table.tcl > $(CCC_TABLE_DIR)/$$0_$$1.log 2>&1 || { echo "area-table: $$0 $$1 failed"; exit 255; }'
	python3 $(FLOW)/area_table.py $(CCC_TABLE_DIR) > $(CCC_TABLE_DIR)/area_table.rst
	cat $(CCC_TABLE_DIR)/area_table.rst

# INTEGRATION FIGURES
# Clock latencies of the final database with a sign-off run's parasitics,
# then its supply current, static drop and bump feed points, written to
# doc/integration_figures.rst. CCC_SIGNOFF names the sign-off run folder.
# Each corner has a session of its own, because corners loaded together
# mix the clock latencies.
.PHONY: integration
integration: CCC_CHECK_ODB ?= $(FINAL)/6_final.odb
integration: CCC_SIGNOFF ?= build/signoff/ccc
integration: CCC_FIGURES ?= $(ROOT)/doc/integration_figures.rst
integration: SIGNOFF_RUN = $(abspath $(if $(filter /%,$(CCC_SIGNOFF)),,$(ROOT)/)$(CCC_SIGNOFF))
integration:
	test -f $(SIGNOFF_RUN)/report.json || { echo "integration: no sign-off report at $(SIGNOFF_RUN)/report.json"; exit 1; }
	mkdir -p $(WORK)/integration
	for corner in SS TT FF; do \
	  (cd $(WORK) && $(ORFS) run NUM_CORES=1 RUN_SCRIPT=$(FLOW)/integration.tcl RUN_LOG_NAME_STEM=integration_$$corner \
	    CCC_CHECK_ODB=$(CCC_CHECK_ODB) CCC_SIGNOFF=$(SIGNOFF_RUN) \
	    CCC_INTEGRATION=$(WORK)/integration CCC_INTEGRATION_CORNER=$$corner) || exit 1; \
	done
	python3 $(FLOW)/integration.py --root $(ROOT) --tables $(WORK)/integration --signoff $(SIGNOFF_RUN) --output $(CCC_FIGURES)

# TEST FIGURES
# The chains, the flops off them, the clock gates and the mean clock
# arrivals of the final database, with the tester windows and the netlist
# simulations' result lines, written to doc/test_figures.rst. Timing reads
# the SS parasitics of the sign-off run CCC_SIGNOFF, one mode a session.
# TEST_PARASITICS=none times without parasitics, for development only, and
# then TEST_RUN must name the run. TEST_GATESIM names the folder of the
# gatesim logs (the sign-off run's parent by default); empty, the document
# says that none were given.
.PHONY: test-figures
test_session = cd $(WORK) && $(ORFS) run NUM_CORES=1 RUN_SCRIPT=$(FLOW)/test_figures.tcl RUN_LOG_NAME_STEM=test_figures_$(1) \
	CCC_CHECK_ODB=$(CCC_CHECK_ODB) CCC_TEST_SPEF=$(TEST_SPEF) CCC_TEST_MODE=$(1) CCC_TEST_OUT=$(WORK)/test_figures/$(1).tsv \
	> $(WORK)/test_figures/$(1).log 2>&1
test-figures: CCC_CHECK_ODB ?= $(FINAL)/6_final.odb
test-figures: CCC_SIGNOFF ?= build/signoff/ccc
test-figures: TEST_PARASITICS ?= signoff
test-figures: TEST_FIGURES ?= $(ROOT)/doc/test_figures.rst
test-figures: SIGNOFF_RUN = $(abspath $(if $(filter /%,$(CCC_SIGNOFF)),,$(ROOT)/)$(CCC_SIGNOFF))
test-figures: TEST_SPEF = $(if $(filter none,$(TEST_PARASITICS)),none,$(SIGNOFF_RUN)/parasitics/SS.spef)
test-figures: TEST_GATESIM ?= $(if $(filter none,$(TEST_PARASITICS)),,$(patsubst %/,%,$(dir $(SIGNOFF_RUN))))
test-figures: TEST_RUN ?= $(if $(filter none,$(TEST_PARASITICS)),,$(notdir $(SIGNOFF_RUN)))
test-figures:
	test "$(TEST_PARASITICS)" = signoff || test "$(TEST_PARASITICS)" = none || { echo "test-figures: TEST_PARASITICS is signoff or none"; exit 1; }
	test -n "$(TEST_RUN)" || { echo "test-figures: TEST_RUN must name the run of the database"; exit 1; }
	rm -rf $(WORK)/test_figures
	mkdir -p $(WORK)/test_figures
	($(call test_session,func)) & func=$$!; \
	($(call test_session,capture)); capture_status=$$?; \
	($(call test_session,shift)); shift_status=$$?; \
	wait $$func; func_status=$$?; \
	for mode in func capture shift; do tail -n 2 $(WORK)/test_figures/$$mode.log; done; \
	test $$func_status -eq 0 && test $$capture_status -eq 0 && test $$shift_status -eq 0
	python3 $(FLOW)/test_figures.py --root $(ROOT) --tables $(WORK)/test_figures --run $(TEST_RUN) \
	  $(if $(filter signoff,$(TEST_PARASITICS)),--signoff $(SIGNOFF_RUN)) --gatesim "$(TEST_GATESIM)" --output $(TEST_FIGURES)

# Where a route took hold: the worst hold endpoints of variant HOLD_AFTER
# at the fast corner, with launch clock, data and capture clock arrivals,
# and the same endpoints read in variant HOLD_BEFORE (flow/hold_arrivals.tcl).
.PHONY: hold-arrivals
hold-arrivals: HOLD_BEFORE ?= base
hold-arrivals: HOLD_AFTER ?= eco
hold-arrivals: HOLD_WORST ?= 8
hold-arrivals:
	rm -rf $(WORK)/hold_arrivals/$(HOLD_AFTER)
	mkdir -p $(WORK)/hold_arrivals/$(HOLD_AFTER)
	cd $(WORK) && $(ORFS) run NUM_CORES=1 FLOW_VARIANT=$(HOLD_AFTER) LOG_DIR=$(WORK)/hold_arrivals/$(HOLD_AFTER) \
	  RUN_SCRIPT=$(FLOW)/hold_arrivals.tcl RUN_LOG_NAME_STEM=after CCC_HOLD_WORST=$(HOLD_WORST) \
	  CCC_HOLD_SDC=$(if $(filter base,$(HOLD_AFTER)),6_final.sdc,6_1_fill.sdc) CCC_HOLD_OUT=$(WORK)/hold_arrivals/$(HOLD_AFTER)/after.txt
	tail -n +2 $(WORK)/hold_arrivals/$(HOLD_AFTER)/after.txt | cut -d' ' -f1 > $(WORK)/hold_arrivals/$(HOLD_AFTER)/pins.txt
	cd $(WORK) && $(ORFS) run NUM_CORES=1 FLOW_VARIANT=$(HOLD_BEFORE) LOG_DIR=$(WORK)/hold_arrivals/$(HOLD_AFTER) \
	  RUN_SCRIPT=$(FLOW)/hold_arrivals.tcl RUN_LOG_NAME_STEM=before CCC_HOLD_PINS=$(WORK)/hold_arrivals/$(HOLD_AFTER)/pins.txt \
	  CCC_HOLD_SDC=$(if $(filter base,$(HOLD_BEFORE)),6_final.sdc,6_1_fill.sdc) CCC_HOLD_OUT=$(WORK)/hold_arrivals/$(HOLD_AFTER)/before.txt
	@echo "$(HOLD_AFTER), worst hold endpoints at FF (ps):"; cat $(WORK)/hold_arrivals/$(HOLD_AFTER)/after.txt
	@echo "the same endpoints in $(HOLD_BEFORE) (ps):"; cat $(WORK)/hold_arrivals/$(HOLD_AFTER)/before.txt

report-place: $(RESULTS)/3_place.odb
	cd $(WORK) && $(ORFS) run RUN_SCRIPT=$(FLOW)/report.tcl RUN_LOG_NAME_STEM=report_place CCC_CHECK_ODB=3_place.odb

outline: $(RESULTS)/1_synth.odb
	cd $(WORK) && $(ORFS) run RUN_SCRIPT=$(FLOW)/outline.tcl RUN_LOG_NAME_STEM=outline

# The layout picture of the placed block, cells and macros without the grid.
image: $(RESULTS)/3_place.odb
	mkdir -p $(WORK)/images
	echo "read_db $(RESULTS)/3_place.odb; write_def $(WORK)/images/3_place.def" > $(WORK)/images/write_def.tcl
	openroad -exit -no_init $(WORK)/images/write_def.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CCC_LAYOUT=$(WORK)/images/3_place.def CCC_IMAGE=$(WORK)/images/place.png \
		klayout -zz -r $(FLOW)/render.py

# The floorplan of the final database: die, standard-cell area, macros and
# the port groups' pins (floorplan_image.tcl, floorplan_image.py).
.PHONY: image-floorplan
image-floorplan: $(FINAL)/6_final.odb
	mkdir -p $(WORK)/images
	CCC_IMAGE_ODB=$(FINAL)/6_final.odb CCC_IMAGE_FACTS=$(WORK)/images/floorplan.txt openroad -exit -no_init $(FLOW)/floorplan_image.tcl
	CCC_IMAGE_FACTS=$(WORK)/images/floorplan.txt CCC_IMAGE=$(WORK)/images/floorplan.png klayout -zz -r $(FLOW)/floorplan_image.py

# The CD select's cells, take flags, write buffer entries and up_context
# flops on the placed block, with each bank's entry distances beside it.
.PHONY: select-image
select-image: $(RESULTS)/3_place.odb
	mkdir -p $(WORK)/images
	CCC_IMAGE_ODB=$(RESULTS)/3_place.odb CCC_IMAGE_FACTS=$(WORK)/images/select.facts openroad -exit -no_init $(FLOW)/select_image.tcl
	CCC_IMAGE_FACTS=$(WORK)/images/select.facts CCC_IMAGE=$(WORK)/images/select.png CCC_IMAGE_TITLE="$(RESULTS)/3_place.odb" \
		klayout -zz -r $(FLOW)/select_image.py

# The picture of the routed block, from its GDS.
image-final: $(FINAL)/6_final.gds
	mkdir -p $(WORK)/images
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CCC_LAYOUT=$(FINAL)/6_final.gds CCC_IMAGE=$(WORK)/images/final.png \
		klayout -zz -r $(FLOW)/render.py

# STAGE DIGESTS
# SHA-256 of each stage's results in base and eco (and area when it is the
# final variant), with the GDS dates
# and the checkout path that the databases and the synthesized netlist keep
# left out (stage_digest.py), so that two builds of one commit can be compared
# stage by stage. DIGEST_ROOT is the checkout that synthesized the build.
# Nothing is built: a missing result fails.
DIGEST_ROOT ?= $(ROOT)/
DIGEST_FILES := base/1_2_yosys.v base/1_synth.odb base/2_floorplan.odb base/3_place.odb base/4_cts.odb \
	base/5_1_grt.odb base/5_route.odb base/6_final.odb base/6_final.v base/6_final.def base/6_final.gds \
	eco/6_final.odb eco/6_final.v eco/6_final.def eco/6_final.gds \
	$(if $(filter area,$(FINAL_VARIANT)),area/6_final.odb area/6_final.v area/6_final.def area/6_final.gds)
.PHONY: stage-digests
stage-digests:
	cd $(WORK)/results/asap7/ccc && python3 $(FLOW)/stage_digest.py --root $(DIGEST_ROOT) \
	  --text base/1_2_yosys.v $(DIGEST_FILES) > $(WORK)/stage_digests.txt
	cat $(WORK)/stage_digests.txt

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects
include $(FLOW)/handoff.mk
