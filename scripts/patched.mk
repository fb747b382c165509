# PATCHED COPIES
# A copy of rtl/ and tb/ with one patch of tests/patches/ applied, for the checks that must fail on a bad input.
PATCHED := $(SIMS)/patched
patched_copy = $(addprefix $(PATCHED)/$(1)/,$(2))

$(PATCHED)/%/patched: tests/patches/%.patch $(plover_top_RTL) $(SRAM_MODEL) tb/plover_tb_lane.sv tb/plover_tb.sv \
    tb/plover_cases_tb.sv
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	patch -d $(@D) -p1 --forward --no-backup-if-mismatch --reject-file=- < $<
	@touch $@
