# SURVIVORS OF THE MUTANT DRAW
# Every survivor of sign-off's draw is a patch of rtl/ in tests/mutants/, and MUTANT_CATCHES lists the own check
# that catches each one: the gating check (gating), the bench's own errors in the gating check's runs (bench), a
# directed case (case NAME) or none. The target reruns every listed catch on its patched copy and fails when a
# mutant is no longer caught. Survivors with none are printed.
MUTANT_CATCHES ?= tests/mutants/catches.txt
MUTANT_COPIES := $(SIMS)/mutants

$(MUTANT_COPIES)/%/patched: tests/mutants/%.patch $(plover_top_RTL) $(SRAM_MODEL) tb/plover_tb_lane.sv \
    tb/plover_cases_tb.sv
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	patch -d $(@D) -p1 --forward --no-backup-if-mismatch --reject-file=- < $<
	@touch $@

mutant_names := $(basename $(notdir $(wildcard tests/mutants/*.patch)))

.PHONY: mutant-survivors mutant-survivors-bad
mutant-survivors: $(addsuffix /patched,$(addprefix $(MUTANT_COPIES)/,$(mutant_names)))
	@test -f $(MUTANT_CATCHES) || { echo "MISS no list $(MUTANT_CATCHES)"; exit 1; }
	@failed=0; \
	while read -r name check case; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    if [ ! -f tests/mutants/$$name.patch ]; then echo "MISS $$name: no patch tests/mutants/$$name.patch"; \
	        failed=1; continue; fi; \
	    log=$(MUTANT_COPIES)/$$name/$$check.log; \
	    case "$$check" in \
	    gating) \
	        if $(MAKE) --no-print-directory gating-mutant MUTANT_PATCH=tests/mutants/$$name.patch > $$log 2>&1; \
	        then echo "CAUGHT $$name by the gating check"; \
	        else echo "MISS $$name: the gating check no longer catches it (see $$log)"; failed=1; fi ;; \
	    bench) \
	        $(MAKE) --no-print-directory gating-mutant MUTANT_PATCH=tests/mutants/$$name.patch > $$log 2>&1; \
	        if grep -q '^BENCH FAIL' $(SIMS)/gating_mutant/*.log; then echo "CAUGHT $$name by the bench"; \
	        else echo "MISS $$name: the bench no longer fails on it (see $$log)"; failed=1; fi ;; \
	    case) \
	        rm -rf $(MUTANT_COPIES)/$$name/sims; \
	        $(MAKE) --no-print-directory case-run-$$case CASES_SOURCE=$(MUTANT_COPIES)/$$name \
	            SIMS=$(MUTANT_COPIES)/$$name/sims > $$log 2>&1; \
	        if [ ! -s $(MUTANT_COPIES)/$$name/sims/cases/$$case/status ]; then \
	            echo "MISS $$name: case $$case did not run (see $$log)"; failed=1; \
	        elif python3 scripts/cases_verdict.py --dir $(MUTANT_COPIES)/$$name/sims/cases --cases $$case \
	            >> $$log 2>&1; then echo "MISS $$name: case $$case no longer catches it (see $$log)"; failed=1; \
	        else echo "CAUGHT $$name by case $$case"; fi ;; \
	    none) echo "SURVIVOR $$name: no own check catches it" ;; \
	    *) echo "MISS $$name: unknown check '$$check'"; failed=1 ;; \
	    esac; \
	done < $(MUTANT_CATCHES); \
	for name in $(mutant_names); do \
	    grep -q "^$$name " $(MUTANT_CATCHES) || { echo "MISS $$name: not in $(MUTANT_CATCHES)"; failed=1; }; \
	done; \
	if [ $$failed = 0 ]; then echo "MUTANT_SURVIVORS PASS"; else echo "MUTANT_SURVIVORS FAIL"; exit 1; fi

# A list that claims catches that do not happen: the gating check on a survivor that only moves a seed window's
# first cycle in LP-10, and a directed case on a survivor that no case sees. Both must be reported.
mutant-survivors-bad:
	! $(MAKE) --no-print-directory mutant-survivors MUTANT_CATCHES=tests/mutants/catches_bad.txt \
	    > $(SIMS)/mutant_survivors_bad.log 2>&1
	grep -q '^MISS lane_1: the gating check no longer catches it' $(SIMS)/mutant_survivors_bad.log
	grep -q '^MISS lane_100: case gated_trackers no longer catches it' $(SIMS)/mutant_survivors_bad.log
	@echo "MUTANT_SURVIVORS_BAD PASS: the list's false catches were reported"
