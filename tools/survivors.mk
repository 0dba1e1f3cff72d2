# mutant survivors proved equal to rtl/ at their unit's ports, included by the Makefile after units.mk
# Each copy of rtl/ carries one survivor's change, its unit is synthesized from the copy, and eqcheck proves that
# netlist a behaviour of the unit in rtl/ from a reset (proof original). Only exit 0 counts as a proof.
SURVIVOR_DIR ?= $(BUILD)/survivors
SURVIVORS := 91 107

# 91: the write-back's finishing flag without its last-step compare, the mutant as drawn
survivor_unit_91 := mvdr_writeback
survivor_edit_91 := s/^  assign finishing = rounding \&\& step == last_step;/  assign finishing = rounding;/

# 107: lane 0 sees the sequencer's running flag in place of running | ~reset_n. running is cleared by the same
# asynchronous reset_n, so that enable equals clock_enable & rst_n in every cycle, which is the change made here.
survivor_unit_107 := mvdr_lane
survivor_edit_107 := s/(clock_enable \& product_valid)/(clock_enable \& rst_n \& product_valid)/; s/(clock_enable \& product_valid_copy)/(clock_enable \& rst_n \& product_valid_copy)/

.PHONY: prove-survivors
prove-survivors: $(addprefix prove-survivor-,$(SURVIVORS))

prove-survivor-%: FORCE
	$(call rtl-with-change,$(SURVIVOR_DIR)/copy_$*,$(survivor_unit_$*).sv,survivor_edit_$*)
	$(call unit-netlist,$(survivor_unit_$*),$(SURVIVOR_DIR)/$*,$(SURVIVOR_DIR)/copy_$*/rtl)
	$(call unit-reference,$(survivor_unit_$*),$(SURVIVOR_DIR)/$*,original,$(call unit_top,$(survivor_unit_$*)),rtl,$(RTL) \
		$(call unit_harness,$(survivor_unit_$*),$(SURVIVOR_DIR)/$*))
	@$(call run-unit-proof,$(SURVIVOR_DIR)/$*,original)
