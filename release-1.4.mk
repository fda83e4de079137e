# Release 1.4 (the routed design d22 with ECO 1's e2) rebuilt from its release commit, in a folder
# of its own with its own make: both routed designs, the ECO stage and the views of each. Its
# final layout is where release 2.0's frozen table starts.
R14_COMMIT := 60098769df97b95fd517781c8ebdbb21761dfd72
R14 := build/release-1.4
R14_SRC := $(R14)/src
R14_FLOW := $(R14_SRC)/build/flow
R14_FINAL := $(R14_FLOW)/orfs/results/sky130hd/$(DESIGN)/eco1/6_final
R14_VIEWS_DIR := views/release-1.4

$(R14)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(R14_COMMIT) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

$(R14_SRC)/Makefile: $(R14)/commit
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)
	git archive $(R14_COMMIT) | tar -x -m -C $(R14_SRC)

# Release 1.3's views go to a folder of the build, so that the copy's committed ones stay for
# the comparison; ECO 1's views are written over the copy's views/eco1.
R14_MAKE = $(MAKE) --no-print-directory -C $(R14_SRC)

$(R14_FINAL).def: $(R14_SRC)/Makefile
	$(R14_MAKE) route eco1

.PHONY: release-1.4 release-1.4-views
release-1.4: $(R14_FINAL).def

release-1.4-views: $(R14_FINAL).def
	$(R14_MAKE) views VIEWS_DIR=build/views-d22
	$(R14_MAKE) eco1-views
	$(PYTHON_EXE) scripts/views_same.py --label "release 1.3 (d22)" $(R14_SRC)/build/views-d22 $(R14_SRC)/views
	$(PYTHON_EXE) scripts/views_same.py --label "release 1.4 (e2)" $(R14_SRC)/build/eco1/views_out $(R14_VIEWS_DIR)
