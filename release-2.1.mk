# Release 2.1 (release 2.0's routed design d25 with ECO 2's metal change m3) rebuilt from its
# release commit, in a folder of its own with its own make, and the views of both releases
# compared with the committed ones. Release 2.1's final layout is where the frozen table of the
# present sources starts.
R21_COMMIT := 58bc2e7f39e0a697160ca16ad2c5ca87029e1739
R21 := build/release-2.1
R21_SRC := $(R21)/src
R21_FLOW := $(R21_SRC)/build/flow
R21_FINAL := $(R21_FLOW)/orfs/results/sky130hd/$(DESIGN)/eco2/6_final
R20_FINAL := $(R21_FLOW)/orfs/results/sky130hd/$(DESIGN)/eco/6_final
R20_VIEWS_DIR := views/release-2.0
R21_VIEWS_DIR := views

$(R21)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(R21_COMMIT) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

$(R21_SRC)/Makefile: $(R21)/commit
	rm -rf $(R21_SRC)
	mkdir -p $(R21_SRC)
	git archive $(R21_COMMIT) | tar -x -m -C $(R21_SRC)

R21_MAKE = $(MAKE) --no-print-directory -C $(R21_SRC)

$(R21_FINAL).def: $(R21_SRC)/Makefile
	$(R21_MAKE) route eco2

# Release 2.0's views go to a folder of the build, so that the copy's committed ones stay; release
# 2.1's are written by the copy's own eco2-views.
.PHONY: release-2.1 release-2.1-views
release-2.1: $(R21_FINAL).def

release-2.1-views: $(R21_FINAL).def
	$(R21_MAKE) views VIEWS_DIR=build/views-d25
	$(R21_MAKE) eco2-views
	$(PYTHON_EXE) scripts/views_same.py --label "release 2.0 (d25)" $(R21_FLOW)/views_out $(R20_VIEWS_DIR)
	$(PYTHON_EXE) scripts/views_same.py --label "release 2.1 (m3)" $(R21_SRC)/build/eco2/views_out $(R21_VIEWS_DIR)

# The macros' places and the supply pins of the final layout against release 2.1's, which sign-off's
# frozen table does not compare
.PHONY: release-compare
release-compare: $(R21_FINAL).def $(FINAL_RESULTS)/6_final.def
	$(PYTHON_EXE) scripts/release_compare.py $(R21_FINAL).def $(FINAL_RESULTS)/6_final.def $(foreach sram,$(SRAMS),--macro $(sram))
