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

.PHONY: synth floorplan place cts grt route final eco ci-flow check-floorplan report-place outline image clean-flow

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds

# STAGES
# Each stage is cleaned and rerun when its own scripts or an earlier stage
# change, so a run restarts from the stage that changed.
$(RESULTS)/1_2_yosys.v: $(RTL) $(FLOW)/config.mk $(FLOW)/synth.mk
	mkdir -p $(WORK)
	cd $(WORK) && $(ORFS) clean_synth && $(ORFS) $@

# A changed SDC or setup only rebuilds the database from the netlist.
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(SDC) $(FLOW)/setup.tcl
	cp $(FLOW)/ccc.sdc $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc
	cd $(WORK) && $(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOW)/floorplan.mk $(FLOW)/floorplan.tcl $(FLOW)/pdn.tcl $(FLOW)/scan.tcl
	cd $(WORK) && $(ORFS) clean_floorplan && $(ORFS) floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(FLOW)/place.mk $(FLOW)/place.tcl $(FLOW)/scan.tcl
	cd $(WORK) && $(ORFS) clean_place && $(ORFS) $@

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(FLOW)/connect.tcl
	cd $(WORK) && $(ORFS) place

# The stages below run as the platform's flow does, with the hooks in
# clock.tcl and clock_post.tcl. Metrics reports are skipped from here on,
# because scan_en gates the clock ahead of the budgets' reference pins.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(FLOW)/cts.mk $(FLOW)/clock.tcl $(FLOW)/clock_post.tcl
	cd $(WORK) && $(ORFS) SKIP_REPORT_METRICS=1 clean_cts && $(ORFS) SKIP_REPORT_METRICS=1 cts

# Global routing is a target of its own, because the layout is judged there
# (overflow, slack) before the hour of detailed routing is spent.
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(FLOW)/route.mk $(FLOW)/route.tcl
	cd $(WORK) && $(ORFS) SKIP_REPORT_METRICS=1 clean_route && $(ORFS) SKIP_REPORT_METRICS=1 do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(FLOW)/fill.tcl
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	cd $(WORK) && $(ORFS) SKIP_REPORT_METRICS=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The GDS is streamed from 6_final.def in the results folder, where the
# generated layer properties look for their LEFs.
$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds &: $(RESULTS)/5_route.odb
	cd $(WORK) && $(ORFS) SKIP_REPORT_METRICS=1 clean_finish && $(ORFS) SKIP_REPORT_METRICS=1 do-finish do-gds

# ECO
# A round on the routed database (eco.tcl) is written as the fill stage of
# its own variant, whose report and GDS are then made as for the base run.
# CCC_ECO_SPEF names the folder of sign-off's parasitics (CORNER.spef).
ECO_RESULTS := $(WORK)/results/asap7/ccc/eco
eco: $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cd $(WORK) && $(ORFS) run RUN_SCRIPT=$(FLOW)/eco.tcl RUN_LOG_NAME_STEM=eco CCC_ECO_RESULTS=$(ECO_RESULTS) CCC_ECO_SPEF=$(CCC_ECO_SPEF)
	cd $(WORK) && $(ORFS) SKIP_REPORT_METRICS=1 FLOW_VARIANT=eco do-6_report do-gds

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

report-place: $(RESULTS)/3_place.odb
	cd $(WORK) && $(ORFS) run RUN_SCRIPT=$(FLOW)/report.tcl RUN_LOG_NAME_STEM=report_place CCC_CHECK_ODB=3_place.odb

outline: $(RESULTS)/1_synth.odb
	cd $(WORK) && $(ORFS) run RUN_SCRIPT=$(FLOW)/outline.tcl RUN_LOG_NAME_STEM=outline

# The layout picture of the placed block, cells and macros without the grid.
image: $(RESULTS)/3_place.odb
	mkdir -p $(WORK)/images
	echo "read_db $(RESULTS)/3_place.odb; write_def $(WORK)/images/3_place.def" > $(WORK)/images/write_def.tcl
	openroad -exit -no_init $(WORK)/images/write_def.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CCC_DEF=$(WORK)/images/3_place.def CCC_IMAGE=$(WORK)/images/place.png \
		klayout -zz -r $(FLOW)/render.py

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects
