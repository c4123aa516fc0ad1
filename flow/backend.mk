# ============================================================================
# backend.mk: clock tree, routing, ECO, fill, GDS and views
# ============================================================================

BACKEND_DIR    := $(BUILD)/backend

# A margin other than the released one is part of the clock stage's stamp
CTS_MARGIN_LINE = $(if $(CTS_SETUP_MARGIN),echo "CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN)";)
BACKEND_COMMON := $(FLOW_COMMON) flow/timing.tcl flow/port_buffers.tcl $(SDC)
LAYOUT_HOOKS   := tools/layout_hooks.tcl

# Sign-off's parasitics for the ECO, CORNER standing for SS or FF, such as
# build/signoff/websterite_sch/parasitics/CORNER.spef; empty: the ECO
# extracts its own
ECO_SPEF ?=

BACKEND_ENV = FLOW_BUILD=$(LAYOUT_DIR) BACKEND_BUILD=$(BACKEND_DIR) \
    LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_SPEF=$(ECO_SPEF)

# backend_stage NAME: one stage script with its log, checked for dropped names
define backend_stage
	@mkdir -p $(BACKEND_DIR)
	$(BACKEND_ENV) $(LAYOUT_RUN) flow/$(1).tcl > $(BACKEND_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(BACKEND_DIR)/$(1).log; exit 1; }
	$(LAYOUT_LOG_CHECK) $(BACKEND_DIR)/$(1).log
	@grep "^$(1):\|^figures:" $(BACKEND_DIR)/$(1).log
endef

# ============================================================================
# Content stamps
# ============================================================================

$(BUILD)/stamps/cts: FORCE | $(LAYOUT_DIR)/place.odb
	$(call content_stamp,$(LAYOUT_DIR)/place.odb $(BACKEND_COMMON) flow/cts.tcl,$(CTS_MARGIN_LINE))

$(BUILD)/stamps/route: FORCE | $(BACKEND_DIR)/cts.odb
	$(call content_stamp,$(BACKEND_DIR)/cts.odb $(BACKEND_COMMON) flow/route.tcl $(LAYOUT_HOOKS))

$(BUILD)/stamps/eco: FORCE | $(BACKEND_DIR)/route.odb
	$(call content_stamp,$(BACKEND_DIR)/route.odb $(BACKEND_COMMON) flow/eco.tcl \
	    $(foreach corner,SS FF,$(subst CORNER,$(corner),$(ECO_SPEF))))

$(BUILD)/stamps/finish: FORCE | $(BACKEND_DIR)/eco.odb
	$(call content_stamp,$(BACKEND_DIR)/eco.odb $(BACKEND_COMMON) flow/finish.tcl)

$(BUILD)/stamps/gds: FORCE | $(BACKEND_DIR)/final.odb
	$(call content_stamp,$(BACKEND_DIR)/final.def flow/gds.py)

$(BUILD)/stamps/views: FORCE | $(BACKEND_DIR)/final.odb
	$(call content_stamp,$(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.spef $(BACKEND_COMMON) flow/views.tcl)

# ============================================================================
# Stages
# ============================================================================

cts: $(BACKEND_DIR)/cts.odb

$(BACKEND_DIR)/cts.odb: $(BUILD)/stamps/cts
	$(call backend_stage,cts)

route: $(BACKEND_DIR)/route.odb

$(BACKEND_DIR)/route.odb: $(BUILD)/stamps/route
	$(call backend_stage,route)

eco: $(BACKEND_DIR)/eco.odb

$(BACKEND_DIR)/eco.odb: $(BUILD)/stamps/eco
	$(call backend_stage,eco)

finish: $(BACKEND_DIR)/final.odb

$(BACKEND_DIR)/final.odb: $(BUILD)/stamps/finish
	$(call backend_stage,finish)

# ============================================================================
# Hand-off
# ============================================================================

gds: $(BACKEND_DIR)/final.gds

$(BACKEND_DIR)/final.gds: $(BUILD)/stamps/gds
	python3 flow/gds.py --def $(BACKEND_DIR)/final.def --out $@ > $(BACKEND_DIR)/gds.log 2>&1 \
	    || { tail -20 $(BACKEND_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(BACKEND_DIR)/gds.log

# One session for the abstract, one for the constraints of each mode and one
# for each corner's timing model. The GDS, netlist and parasitics are copied
# beside them, so that the folder is the hand-off set. ASAP7 has one set of
# extraction rules, so one SPEF serves every corner.
VIEW_CORNERS := SS TT FF

# A later revision's views name it in their header line
VIEW_REVISION ?=

# Cell name of the hand-off set; a derivative's differs from the slice's
VIEW_CELL ?= websterite_sch

views: $(BACKEND_DIR)/views/$(VIEW_CELL).lef

$(BACKEND_DIR)/views/$(VIEW_CELL).lef: $(BUILD)/stamps/views $(BACKEND_DIR)/final.gds
	@mkdir -p $(BACKEND_DIR)/views
	$(BACKEND_ENV) VIEW_ECO="$(VIEW_REVISION)" VIEW_CELL=$(VIEW_CELL) $(LAYOUT_RUN) flow/views.tcl > $(BACKEND_DIR)/views.log 2>&1 \
	    || { tail -20 $(BACKEND_DIR)/views.log; exit 1; }
	$(LAYOUT_LOG_CHECK) $(BACKEND_DIR)/views.log
	@grep "^views:" $(BACKEND_DIR)/views.log
	@for session in VIEW_MODE=func VIEW_MODE=shift $(addprefix VIEW_CORNER=,$(VIEW_CORNERS)); do \
	    log=$(BACKEND_DIR)/views_$${session#*=}.log; \
	    $(BACKEND_ENV) VIEW_ECO="$(VIEW_REVISION)" VIEW_CELL=$(VIEW_CELL) env $$session $(LAYOUT_RUN) flow/views.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    $(LAYOUT_LOG_CHECK) $$log || exit 1; \
	    grep "^views:" $$log; \
	done
ifeq ($(VIEW_CELL),websterite_sch)
	cp $(BACKEND_DIR)/final.gds $(BACKEND_DIR)/views/websterite_sch.gds
	cp $(BACKEND_DIR)/final.v $(BACKEND_DIR)/views/websterite_sch.v
	cp $(BACKEND_DIR)/final.spef $(BACKEND_DIR)/views/websterite_sch.spef
else
	python3 flow/handoff_cell.py --cell $(VIEW_CELL) \
	    --gds $(BACKEND_DIR)/final.gds $(BACKEND_DIR)/views/$(VIEW_CELL).gds \
	    --verilog $(BACKEND_DIR)/final.v $(BACKEND_DIR)/views/$(VIEW_CELL).v \
	    --spef $(BACKEND_DIR)/final.spef $(BACKEND_DIR)/views/$(VIEW_CELL).spef
endif

# Picture of the routed layout
routed-picture: $(BACKEND_DIR)/routed.png

$(BACKEND_DIR)/routed.png: $(BACKEND_DIR)/final.odb
	PICTURE_DEF=$(BACKEND_DIR)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/routed_picture.tcl > $(BACKEND_DIR)/routed_picture.log 2>&1 \
	    || { tail -20 $(BACKEND_DIR)/routed_picture.log; exit 1; }

# Insertion delay and skew of each clock at each corner, over every register
# and SRAM clock pin; CLOCK_SPEF may name sign-off's parasitics instead
CLOCK_DEF  ?= $(BACKEND_DIR)/final.def
CLOCK_SPEF ?= $(BACKEND_DIR)/final.spef

clock-targets: $(BACKEND_DIR)/final.odb
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) \
	    openroad -exit -no_init -no_splash scripts/clock_targets.tcl

backend: gds views routed-picture

.PHONY: cts route eco finish gds views routed-picture clock-targets backend
