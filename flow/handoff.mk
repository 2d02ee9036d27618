.PHONY: handoff

# The abstract's obstructions are cut to the L, so the top can use the
# notch; the script must first refuse a rectangular die.
handoff: $(FLOW_REPORTS)/6_final.figures
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FLOW_RESULTS)/final.gds $(HANDOFF)/$(TOP).gds
	cp $(FLOW_RESULTS)/final.def $(HANDOFF)/$(TOP).def
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/$(TOP).v
	cp $(FLOW_RESULTS)/6_final.odb $(HANDOFF)/$(TOP).odb
	cp $(addprefix $(FLOW_RESULTS)/,$(VIEWS)) $(HANDOFF)/
	$(PYTHON) scripts/lshape_abstract.py $(FLOW_RESULTS)/$(TOP).lef $(FLOW_RESULTS)/final.def --out $(HANDOFF)/$(TOP).lef
	! $(PYTHON) scripts/lshape_abstract.py $(FLOW_RESULTS)/$(TOP).lef tests/cases/rectangular_die.def --out /dev/null
	ls -l $(HANDOFF)
