# STALL COPIES
# The proof holds the stall that every slice of enables sees equal to the stall that the flops
# give, in every cycle after a reset. It must also reject an RTL copy whose late bank stall
# ignores the cancel of the op that entered CR. That copy passes the two cycles from reset and
# fails the induction step on the same assertion.
STALL_BUILD := build/prove-stall

.PHONY: prove-stall

prove-stall:
	rm -rf $(STALL_BUILD)
	mkdir -p $(STALL_BUILD)/rtl
	sed 's/(|(cr_bank \& way_stalls_q)) \& ~cr_cancel;/(|(cr_bank \& way_stalls_q));/' \
	  rtl/ccc_core.v > $(STALL_BUILD)/rtl/ccc_core.v
	! cmp -s rtl/ccc_core.v $(STALL_BUILD)/rtl/ccc_core.v
	sby -f -d $(STALL_BUILD)/prove tests/cases/stall.sby prove > $(STALL_BUILD)/prove.log 2>&1; \
	  status=$$?; grep -E 'summary: engine|DONE' $(STALL_BUILD)/prove.log; test $$status -eq 0
	grep -q 'DONE (PASS, rc=0)' $(STALL_BUILD)/prove.log
	sby -f -d $(STALL_BUILD)/mutant tests/cases/stall.sby mutant > $(STALL_BUILD)/mutant.log 2>&1; \
	  status=$$?; grep -E 'summary: engine|failed assertion|DONE' $(STALL_BUILD)/mutant.log; test $$status -eq 2 -o $$status -eq 4
	grep -q 'failed assertion .*every_slice' $(STALL_BUILD)/mutant.log
	@echo "PROVE-STALL PASS: every slice proved to see the stall, and the mutant rejected"
