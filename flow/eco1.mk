# ============================================================================
# eco1.mk: functional ECO 1 on the released routed database of the grade
# ============================================================================

# The patched RTL and bench are copies in the build folder. The released
# sources, scripts and databases stay as they are, and the ECO starts from
# the grade's final.odb as make rebuilds it.
ECO1_DIR      := $(BUILD)/eco1
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_SYNTH    := $(ECO1_DIR)/synth/websterite_sch.synth.v
ECO1_BACKEND  := $(ECO1_DIR)/backend
ECO1_DESIGN   := design$(if $(GRADE),_$(GRADE))_eco1.json
ECO1_SIGNOFF  := signoff/websterite_sch$(if $(GRADE),_$(GRADE))_eco1.toml
ECO1_VIEWS    := views/$(if $(GRADE),$(GRADE)_)eco1
ECO1_PATCHES  := eco/rtl.patch eco/bench.patch
ECO1_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
ECO1_LIBERTY   = $(shell tclsh tools/liberty_list.tcl)

ECO1_ENV = ECO_START=$(BACKEND_DIR)/final.odb ECO_BUILD=$(ECO1_BACKEND) \
    ECO_PATCH=$(ECO1_DIR)/patch.tcl ECO_CHAINS=$(LAYOUT_DIR)/scan_chains.txt \
    BACKEND_BUILD=$(ECO1_BACKEND) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# ============================================================================
# Content stamps
# ============================================================================

$(BUILD)/stamps/eco1_sources: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv) $(wildcard tb/*) $(ECO1_PATCHES))

$(BUILD)/stamps/eco1_synth: FORCE | $(ECO1_SRC)/applied
	$(call content_stamp,$(ECO1_RTL) $(SDC) tools/synth.tcl $(FLOW_COMMON))

$(BUILD)/stamps/eco1_patch: FORCE | $(ECO1_SYNTH) $(BACKEND_DIR)/final.odb
	$(call content_stamp,$(BACKEND_DIR)/final.v $(ECO1_SYNTH) flow/eco_patch.py)

$(BUILD)/stamps/eco1_layout: FORCE | $(ECO1_DIR)/patch.tcl $(BACKEND_DIR)/final.odb
	$(call content_stamp,$(BACKEND_DIR)/final.odb $(ECO1_DIR)/patch.tcl $(LAYOUT_DIR)/scan_chains.txt \
	    $(BACKEND_COMMON) flow/eco1.tcl)

$(BUILD)/stamps/eco1_finish: FORCE | $(ECO1_BACKEND)/eco.odb
	$(call content_stamp,$(ECO1_BACKEND)/eco.odb $(BACKEND_COMMON) flow/finish.tcl)

$(BUILD)/stamps/eco1_gds: FORCE | $(ECO1_BACKEND)/final.odb
	$(call content_stamp,$(ECO1_BACKEND)/final.def flow/gds.py)

$(BUILD)/stamps/eco1_views: FORCE | $(ECO1_BACKEND)/final.odb
	$(call content_stamp,$(ECO1_BACKEND)/final.odb $(ECO1_BACKEND)/final.spef $(BACKEND_COMMON) flow/views.tcl)

# ============================================================================
# Patched sources and their synthesis
# ============================================================================

eco1-sources: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(BUILD)/stamps/eco1_sources
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): $(BUILD)/stamps/eco1_synth
	@mkdir -p $(ECO1_DIR)/synth
	printf '%s\n' $(abspath $(ECO1_RTL)) > $(ECO1_DIR)/synth/rtl.f
	$(SYNTH_RUN) $(ECO1_DIR)/synth/rtl.f $(SDC) $(NUM_BANKS) $(ECO1_DIR)/synth > $(ECO1_DIR)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/synth/synth.log; exit 1; }
	@grep -m1 "cells$$" $(ECO1_DIR)/synth/cell_usage.rpt

# Gate-level patch: changed register inputs, their new cones and the dead
# gates of the old ones
eco1-patch: $(ECO1_DIR)/patch.tcl

$(ECO1_DIR)/patch.tcl: $(BUILD)/stamps/eco1_patch
	python3 flow/eco_patch.py --old $(BACKEND_DIR)/final.v --new $(ECO1_SYNTH) --prefix eco1_ --ignore "scan_out*" \
	    --tcl $@ --report $(ECO1_DIR)/patch.txt $(ECO1_LIBERTY)

# ============================================================================
# Layout
# ============================================================================

eco1-layout: $(ECO1_BACKEND)/final.odb

$(ECO1_BACKEND)/eco.odb: $(BUILD)/stamps/eco1_layout
	@mkdir -p $(ECO1_BACKEND)
	$(ECO1_ENV) $(LAYOUT_RUN) flow/eco1.tcl > $(ECO1_BACKEND)/eco1.log 2>&1 \
	    || { tail -20 $(ECO1_BACKEND)/eco1.log; exit 1; }
	$(LAYOUT_LOG_CHECK) $(ECO1_BACKEND)/eco1.log
	@grep "^eco1:" $(ECO1_BACKEND)/eco1.log

$(ECO1_BACKEND)/final.odb: $(BUILD)/stamps/eco1_finish
	$(ECO1_ENV) $(LAYOUT_RUN) flow/finish.tcl > $(ECO1_BACKEND)/finish.log 2>&1 \
	    || { tail -20 $(ECO1_BACKEND)/finish.log; exit 1; }
	$(LAYOUT_LOG_CHECK) $(ECO1_BACKEND)/finish.log
	@grep "^finish:" $(ECO1_BACKEND)/finish.log

$(ECO1_BACKEND)/final.gds: $(BUILD)/stamps/eco1_gds
	python3 flow/gds.py --def $(ECO1_BACKEND)/final.def --out $@ > $(ECO1_BACKEND)/gds.log 2>&1 \
	    || { tail -20 $(ECO1_BACKEND)/gds.log; exit 1; }
	@grep "^gds:" $(ECO1_BACKEND)/gds.log

eco1-views: $(ECO1_BACKEND)/views/websterite_sch.lef

$(ECO1_BACKEND)/views/websterite_sch.lef: $(BUILD)/stamps/eco1_views $(ECO1_BACKEND)/final.gds
	@mkdir -p $(ECO1_BACKEND)/views
	@for session in VIEW_ABSTRACT=1 VIEW_MODE=func VIEW_MODE=shift $(addprefix VIEW_CORNER=,$(VIEW_CORNERS)); do \
	    log=$(ECO1_BACKEND)/views_$${session#*=}.log; \
	    $(ECO1_ENV) VIEW_ECO=eco1 env $$session $(LAYOUT_RUN) flow/views.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    $(LAYOUT_LOG_CHECK) $$log || exit 1; \
	    grep "^views:" $$log; \
	done
	cp $(ECO1_BACKEND)/final.gds $(ECO1_BACKEND)/views/websterite_sch.gds
	cp $(ECO1_BACKEND)/final.v $(ECO1_BACKEND)/views/websterite_sch.v
	cp $(ECO1_BACKEND)/final.spef $(ECO1_BACKEND)/views/websterite_sch.spef

$(ECO1_BACKEND)/routed.png: $(ECO1_BACKEND)/final.odb
	PICTURE_DEF=$(ECO1_BACKEND)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/routed_picture.tcl > $(ECO1_BACKEND)/routed_picture.log 2>&1 \
	    || { tail -20 $(ECO1_BACKEND)/routed_picture.log; exit 1; }

# Added cells in red and removed ones in blue over the macros
$(ECO1_BACKEND)/eco_cells.png: $(ECO1_BACKEND)/final.odb
	python3 flow/eco_picture.py --start $(BACKEND_DIR)/final.def --final $(ECO1_BACKEND)/final.def \
	    --out $(ECO1_BACKEND)/eco_cells.svg $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
	convert $(ECO1_BACKEND)/eco_cells.svg $@

eco1-backend: $(ECO1_BACKEND)/final.gds $(ECO1_BACKEND)/views/websterite_sch.lef $(ECO1_BACKEND)/routed.png \
    $(ECO1_BACKEND)/eco_cells.png

# ============================================================================
# Checks of the ECO
# ============================================================================

# The same own steps as the released layout, on the ECO's database, netlist,
# chains, sources and views
ECO1_STEPS := eco1-signoff-run eco1-power-sources eco1-scan-flush eco1-xcheck eco1-clock-targets eco1-slvt-share \
    eco1-check-floorplan eco1-boundary-timing

eco1-signoff-run: eco1-backend
	signoff run $(ECO1_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

eco1-bench: $(ECO1_SRC)/applied
	{ grep '^models/' tb/files.f; python3 -c 'import json; d = json.load(open("$(ECO1_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))'; } \
	    > $(ECO1_DIR)/bench.f
	$(MAKE) bench BENCH_INCLUDE=$(ECO1_SRC)/tb DESIGN=$(ECO1_DESIGN) BENCH_DIR=$(ECO1_DIR)/testbench BENCH_FILES=$(ECO1_DIR)/bench.f

eco1-scan-flush: $(ECO1_BACKEND)/final.odb
	$(MAKE) scan-flush-run SCAN_NETLIST=$(ECO1_BACKEND)/final.v SCAN_CHAINS=$(ECO1_BACKEND)/scan_chains.txt \
	    SCAN_DIR=$(ECO1_DIR)/scan_routed

eco1-xcheck: $(ECO1_SRC)/applied
	$(MAKE) xcheck XCHECK_SOURCES="$(ECO1_RTL) models/*.v" XCHECK_DIR=$(ECO1_DIR)/xcheck XCHECK_ARGS=+block_id=57530002

eco1-clock-targets: $(ECO1_BACKEND)/final.odb
	CLOCK_DEF=$(ECO1_BACKEND)/final.def CLOCK_SPEF=$(ECO1_BACKEND)/final.spef \
	    openroad -exit -no_init -no_splash scripts/clock_targets.tcl

eco1-slvt-share: $(ECO1_BACKEND)/final.odb
	SHARE_DEF=$(ECO1_BACKEND)/final.def openroad -exit -no_init -no_splash scripts/slvt_share.tcl

eco1-check-floorplan: $(ECO1_BACKEND)/final.odb
	FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan.def PLACED_DEF=$(ECO1_BACKEND)/final.def \
	FLOW_SETTINGS=flow/settings.tcl SCAN_CHAINS=$(ECO1_BACKEND)/scan_chains.txt \
	    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

eco1-boundary-timing:
	BOUNDARY_LEF=$(ECO1_VIEWS)/websterite_sch.lef BOUNDARY_LIB=$(ECO1_VIEWS)/websterite_sch_SS.lib \
	BOUNDARY_DIR=$(ECO1_DIR)/boundary BOUNDARY_PERIOD_PS=$(PERIOD_PS) \
	    openroad -exit -no_init -no_splash scripts/boundary_timing.tcl

# Committed views of the ECO
eco1-commit-views: $(ECO1_BACKEND)/views/websterite_sch.lef
	mkdir -p $(ECO1_VIEWS)
	cp $(ECO1_BACKEND)/views/websterite_sch.lef $(ECO1_BACKEND)/views/websterite_sch_*.lib $(ECO1_VIEWS)/

.PHONY: eco1-sources eco1-synth eco1-patch eco1-layout eco1-views eco1-backend eco1-signoff-run eco1-bench \
    eco1-scan-flush eco1-xcheck eco1-clock-targets eco1-slvt-share eco1-check-floorplan eco1-boundary-timing \
    eco1-commit-views

# Cells that the ECO removes and flops that it adds, for the except list of
# the [frozen] table in the ECO's sign-off configuration
eco1-frozen-except: $(ECO1_BACKEND)/eco.odb
	@python3 -c 'import re, sys; \
	removed = open("$(ECO1_BACKEND)/eco1_removed.txt").read().split(); \
	added = re.findall(r"^    \{\{(\S+)\} \S+ register\}", open("$(ECO1_DIR)/patch.tcl").read(), re.M); \
	print("except = [" + ", ".join("\"%s\"" % name for name in sorted(removed) + sorted(added)) + "]")'

.PHONY: eco1-frozen-except

# IR feed points of the committed sign-off file, against the ECO's straps;
# the header names the DEF read, so it is left out of the comparison
eco1-power-sources: $(ECO1_BACKEND)/final.odb
	SOURCES_DEF=$(ECO1_BACKEND)/final.def SOURCES_OUT=$(ECO1_DIR)/power_sources.toml \
	    openroad -exit -no_init -no_splash scripts/power_sources.tcl
	grep -v "^# Written by" signoff/power_sources.toml > $(ECO1_DIR)/power_sources.committed
	grep -v "^# Written by" $(ECO1_DIR)/power_sources.toml | diff -u $(ECO1_DIR)/power_sources.committed -

.PHONY: eco1-power-sources

# Picture of the ECO's cells for the run record, scaled by ImageMagick
eco1-readme-picture: $(ECO1_BACKEND)/eco_cells.png
	convert $(ECO1_BACKEND)/eco_cells.png -resize 640x doc/images/eco1_cells$(if $(GRADE),_$(GRADE)).png

.PHONY: eco1-readme-picture
