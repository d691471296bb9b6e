# HAND-OFF VIEWS
# The routed block's abstract, timing models and parasitics at each corner,
# netlists, functional constraints and GDS for chip integration. Each corner
# gets a router session of its own, since with several corners loaded the
# fast model would get the slow corner's delays.
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/,ace_top.gds ace_top.lef ace_top.v ace_top_pg.v ace_top.sdc \
    ace_top_slow.lib ace_top_slow.spef ace_top_fast.lib ace_top_fast.spef ace_top_typ.lib ace_top_typ.spef)
VIEW_INPUTS := $(FINAL)/ace_top.gds flow/views.tcl $(SDC_FILES)

.PHONY: views
views: $(VIEW_FILES)

# Arguments: corner
define corner_views
	mkdir -p $(VIEWS)
	VIEWS_CORNER=$(1) VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_SDC=constraints/func.sdc \
	    $(PNR) flow/views.tcl > $(VIEWS)/views_$(1).log 2>&1 || (tail -20 $(VIEWS)/views_$(1).log; exit 1)
endef

# The slow session also writes the views that have no corner
$(addprefix $(VIEWS)/,ace_top_slow.lib ace_top_slow.spef ace_top.lef ace_top.v ace_top_pg.v ace_top.sdc) &: $(VIEW_INPUTS)
	$(call corner_views,slow)

$(VIEWS)/ace_top_fast.lib $(VIEWS)/ace_top_fast.spef &: $(VIEW_INPUTS)
	$(call corner_views,fast)

$(VIEWS)/ace_top_typ.lib $(VIEWS)/ace_top_typ.spef &: $(VIEW_INPUTS)
	$(call corner_views,typ)

$(VIEWS)/ace_top.gds: $(FINAL)/ace_top.gds
	mkdir -p $(VIEWS)
	cp $< $@
