# HAND-OFF VIEWS
# The routed block's abstract, timing models and parasitics at each corner,
# netlists, the constraints of each mode and GDS for chip integration. Each
# corner gets a router session of its own, since with several corners loaded
# the fast model would get the slow corner's delays.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture bist
VIEW_INPUTS := $(FINAL)/ace_top.gds flow/views.tcl $(SDC_FILES)

# The views that are committed to views/, and the large ones that are held
# there by their checksums alone
COMMITTED_VIEWS := ace_top.lef $(VIEW_CORNERS:%=ace_top_%.lib) $(VIEW_MODES:%=ace_top_%.sdc) ace_top_spares.csv \
    checksums.txt
CHECKSUM_VIEWS := $(addprefix $(VIEWS)/,ace_top.gds ace_top.v ace_top_pg.v $(VIEW_CORNERS:%=ace_top_%.spef))

.PHONY: views
views: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) $(CHECKSUM_VIEWS)

# Arguments: corner, text views to strip of the router's header
define corner_views
	mkdir -p $(VIEWS)
	VIEWS_CORNER=$(1) VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_SDC=constraints/func.sdc \
	    $(PNR) flow/views.tcl > $(VIEWS)/views_$(1).log 2>&1 || (tail -20 $(VIEWS)/views_$(1).log; exit 1)
	$(call STRIP_TOOL_HEADER,$(2))
endef

# The slow session also writes the views that have no corner
$(addprefix $(VIEWS)/,ace_top_slow.lib ace_top_slow.spef ace_top.lef ace_top.v ace_top_pg.v) &: $(VIEW_INPUTS)
	$(call corner_views,slow,$(VIEWS)/ace_top_slow.lib $(VIEWS)/ace_top.lef)

$(VIEWS)/ace_top_fast.lib $(VIEWS)/ace_top_fast.spef &: $(VIEW_INPUTS)
	$(call corner_views,fast,$(VIEWS)/ace_top_fast.lib)

$(VIEWS)/ace_top_typ.lib $(VIEWS)/ace_top_typ.spef &: $(VIEW_INPUTS)
	$(call corner_views,typ,$(VIEWS)/ace_top_typ.lib)

# Each mode's constraints as the timer writes them, with the slow parasitics
$(VIEW_MODES:%=$(VIEWS)/ace_top_%.sdc): $(VIEWS)/ace_top_%.sdc: $(VIEWS)/ace_top_slow.spef flow/mode_sdc.tcl $(SDC_FILES)
	VIEWS_MODE=$* VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(RESULTS)/6_final.odb \
	    $(PNR) flow/mode_sdc.tcl > $(VIEWS)/mode_$*.log 2>&1 || (tail -20 $(VIEWS)/mode_$*.log; exit 1)
	$(call STRIP_TOOL_HEADER,$@)

$(VIEWS)/ace_top.gds: $(FINAL)/ace_top.gds
	mkdir -p $(VIEWS)
	cp $< $@

# The spare cells, one row each, from the final DEF. An ECO's table also
# takes its patch (--eco eco/NAME/netlist.eco), which adds the use of each spare.
SPARE_TABLE = python3 -B scripts/spare_table.py $(addprefix --lef ,$(CHECK_LEFS))

$(VIEWS)/ace_top_spares.csv: $(FINAL)/ace_top.gds scripts/spare_table.py
	mkdir -p $(VIEWS)
	$(SPARE_TABLE) --def $(FINAL)/ace_top.def --out $@

$(VIEWS)/checksums.txt: $(CHECKSUM_VIEWS) scripts/view_checksums.py
	python3 -B scripts/view_checksums.py --out $@ $(CHECKSUM_VIEWS)

# Copies the rebuilt views into views/ for a commit, after a change of layout
.PHONY: update-views
update-views: views
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/
