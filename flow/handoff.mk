# HAND-OFF VIEWS
# The views are made from the final variant's results of WORK into HANDOFF, which is
# emptied first. As for check-final, nothing is built ahead: the target
# stops on a missing or stale result.
HANDOFF     ?= $(WORK)/handoff
HANDOFF_SDC := $(addprefix $(ROOT)/sdc/,func.sdc shift.sdc capture.sdc mbist.sdc ccc.tcl)

# Two sessions run side by side, two threads each
HANDOFF_RUN = cd $(WORK) && $(ORFS) run NUM_CORES=2 FLOW_VARIANT=$(FINAL_VARIANT) CCC_HANDOFF=$(HANDOFF)

.PHONY: handoff handoff-check

handoff:
	for file in 6_final.gds 6_final.spef; do \
	  test -f $(FINAL)/$$file && test ! $(FINAL)/$$file -ot $(FINAL)/6_final.odb || \
	    { echo "handoff: $(FINAL)/$$file is missing or older than 6_final.odb"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sdc

	cp $(FINAL)/6_final.gds $(HANDOFF)/ccc.gds
	cp $(HANDOFF_SDC) $(HANDOFF)/sdc/

# ASAP7 has one set of extraction rules (the platform's rcx_patterns.rules,
# a single density model). Sign-off extracts once with them and times every
# corner from that file, and the flow's 6_final.spef comes from the same
# rules, equal to it but for the date. The maximum and minimum RC views are
# therefore one extraction under two names.
	cp $(FINAL)/6_final.spef $(HANDOFF)/ccc_max.spef
	ln $(HANDOFF)/ccc_max.spef $(HANDOFF)/ccc_min.spef

	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW)/handoff.tcl RUN_LOG_NAME_STEM=handoff

# One corner a session: with both loaded, the fast view gets the slow
# clock-to-output and hides hold misses at the chip level.
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW)/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_ss CCC_HANDOFF_CORNER=ss & slow=$$!; \
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW)/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_ff CCC_HANDOFF_CORNER=ff; fast=$$?; \
	wait $$slow && test $$fast -eq 0

handoff-check:
	mkdir -p $(WORK)
	cd $(WORK) && $(ORFS) run NUM_CORES=2 FLOW_VARIANT=$(FINAL_VARIANT) RUN_SCRIPT=$(FLOW)/handoff_check.tcl RUN_LOG_NAME_STEM=handoff_check CCC_HANDOFF=$(HANDOFF)
