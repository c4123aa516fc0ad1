# ============================================================================
# eco2.mk: metal-only ECO 2 on revision 3's routed database
# ============================================================================

# Revision 4 is revision 3 with the release acting at the edge at which its
# pulse register loads, and ID 0x5753_0004. The patched sources are copies
# in the build folder, and the ECO starts from revision 3's final.odb.
ECO2_DIR      := $(BUILD)/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_SYNTH    := $(ECO2_DIR)/synth/websterite_sch.synth.v
ECO2_BACKEND  := $(ECO2_DIR)/backend
ECO2_DESIGN   := design$(if $(GRADE),_$(GRADE))_eco2.json
ECO2_SIGNOFF  := signoff/websterite_sch$(if $(GRADE),_$(GRADE))_eco2.toml
ECO2_VIEWS    := views/$(if $(GRADE),$(GRADE)_)eco2
ECO2_PATCHES  := $(REV3_PATCHES) eco/eco2/rtl.patch eco/eco2/bench.patch
ECO2_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')

# ============================================================================
# Patched sources and their synthesis
# ============================================================================

$(BUILD)/stamps/eco2_sources: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv) $(wildcard tb/*) $(ECO2_PATCHES))

$(BUILD)/stamps/eco2_synth: FORCE | $(ECO2_SRC)/applied
	$(call content_stamp,$(ECO2_RTL) $(SDC) tools/synth.tcl $(FLOW_COMMON))

eco2-sources: $(ECO2_SRC)/applied

$(ECO2_SRC)/applied: $(BUILD)/stamps/eco2_sources
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	    patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

eco2-synth: $(ECO2_SYNTH)

$(ECO2_SYNTH): $(BUILD)/stamps/eco2_synth
	@mkdir -p $(ECO2_DIR)/synth
	printf '%s\n' $(abspath $(ECO2_RTL)) > $(ECO2_DIR)/synth/rtl.f
	$(SYNTH_RUN) $(ECO2_DIR)/synth/rtl.f $(SDC) $(NUM_BANKS) $(ECO2_DIR)/synth > $(ECO2_DIR)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/synth/synth.log; exit 1; }
	@grep -m1 "cells$$" $(ECO2_DIR)/synth/cell_usage.rpt

# ============================================================================
# Checks of the sources
# ============================================================================

eco2-bench: $(ECO2_SRC)/applied
	{ grep '^models/' tb/files.f; python3 -c 'import json; d = json.load(open("$(ECO2_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))'; } \
	    > $(ECO2_DIR)/bench.f
	$(MAKE) bench BENCH_INCLUDE=$(ECO2_SRC)/tb DESIGN=$(ECO2_DESIGN) BENCH_DIR=$(ECO2_DIR)/testbench BENCH_FILES=$(ECO2_DIR)/bench.f

eco2-xcheck: $(ECO2_SRC)/applied
	$(MAKE) xcheck XCHECK_SOURCES="$(ECO2_RTL) models/*.v" XCHECK_DIR=$(ECO2_DIR)/xcheck XCHECK_ARGS=+block_id=57530004

.PHONY: eco2-sources eco2-synth eco2-bench eco2-xcheck

# ============================================================================
# Gate-level patch on spare cells
# ============================================================================

ECO2_LIBERTY = $(shell tclsh tools/liberty_list.tcl)

$(BUILD)/stamps/eco2_patch: FORCE | $(ECO2_SYNTH) $(REV3_BACKEND)/final.odb
	$(call content_stamp,$(REV3_BACKEND)/final.odb $(ECO2_SYNTH) flow/eco_patch.py flow/spare_map.py \
	    flow/spare_settings.tcl flow/held_layers.tcl flow/held_nets.tcl)

# The patch found by function, then each of its cells rebuilt from the
# spare sets' kinds
eco2-patch: $(ECO2_DIR)/spare_patch.tcl

$(ECO2_DIR)/spare_patch.tcl: $(BUILD)/stamps/eco2_patch
	HELD_START=$(REV3_BACKEND)/final.odb HELD_OUT=$(ECO2_DIR)/held_nets.txt $(LAYOUT_RUN) flow/held_nets.tcl \
	    > $(ECO2_DIR)/held_nets.log 2>&1 || { tail -20 $(ECO2_DIR)/held_nets.log; exit 1; }
	@grep "^held_nets:" $(ECO2_DIR)/held_nets.log
	python3 flow/eco_patch.py --old $(REV3_BACKEND)/final.v --new $(ECO2_SYNTH) --prefix eco2_ --ignore "scan_out*" --spares "spare_*" \
	    --avoid $(ECO2_DIR)/held_nets.txt \
	    --tcl $(ECO2_DIR)/patch.tcl --report $(ECO2_DIR)/patch.txt $(ECO2_LIBERTY)
	python3 flow/spare_map.py --patch $(ECO2_DIR)/patch.tcl --settings flow/spare_settings.tcl --prefix eco2 \
	    --tcl $@ --report $(ECO2_DIR)/spare_patch.txt $(ECO2_LIBERTY)

.PHONY: eco2-patch

# ============================================================================
# Layout
# ============================================================================

ECO2_ENV = ECO_START=$(REV3_BACKEND)/final.odb ECO_BUILD=$(ECO2_BACKEND) ECO_PATCH=$(ECO2_DIR)/spare_patch.tcl \
    BACKEND_BUILD=$(ECO2_BACKEND) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

$(BUILD)/stamps/eco2_layout: FORCE | $(ECO2_DIR)/spare_patch.tcl $(REV3_BACKEND)/final.odb
	$(call content_stamp,$(REV3_BACKEND)/final.odb $(ECO2_DIR)/spare_patch.tcl $(BACKEND_COMMON) \
	    flow/eco2.tcl flow/wire_cut.tcl flow/spare_settings.tcl flow/held_layers.tcl $(LAYOUT_HOOKS))

$(BUILD)/stamps/eco2_finish: FORCE | $(ECO2_BACKEND)/eco.odb
	$(call content_stamp,$(ECO2_BACKEND)/eco.odb $(BACKEND_COMMON) flow/finish.tcl)

$(BUILD)/stamps/eco2_gds: FORCE | $(ECO2_BACKEND)/final.odb
	$(call content_stamp,$(ECO2_BACKEND)/final.def flow/gds.py)

$(BUILD)/stamps/eco2_views: FORCE | $(ECO2_BACKEND)/final.odb
	$(call content_stamp,$(ECO2_BACKEND)/final.odb $(ECO2_BACKEND)/final.spef $(BACKEND_COMMON) flow/views.tcl)

eco2-layout: $(ECO2_BACKEND)/final.odb

$(ECO2_BACKEND)/eco.odb: $(BUILD)/stamps/eco2_layout
	@mkdir -p $(ECO2_BACKEND)
	$(ECO2_ENV) $(LAYOUT_RUN) flow/eco2.tcl > $(ECO2_BACKEND)/eco2.log 2>&1 \
	    || { tail -20 $(ECO2_BACKEND)/eco2.log; exit 1; }
	$(LAYOUT_LOG_CHECK) $(ECO2_BACKEND)/eco2.log
	cp $(REV3_DIR)/layout/scan_chains.txt $(ECO2_BACKEND)/scan_chains.txt
	@grep "^eco2:" $(ECO2_BACKEND)/eco2.log

$(ECO2_BACKEND)/final.odb: $(BUILD)/stamps/eco2_finish
	$(ECO2_ENV) $(LAYOUT_RUN) flow/finish.tcl > $(ECO2_BACKEND)/finish.log 2>&1 \
	    || { tail -20 $(ECO2_BACKEND)/finish.log; exit 1; }
	$(LAYOUT_LOG_CHECK) $(ECO2_BACKEND)/finish.log
	@grep "^finish:" $(ECO2_BACKEND)/finish.log

$(ECO2_BACKEND)/final.gds: $(BUILD)/stamps/eco2_gds
	python3 flow/gds.py --def $(ECO2_BACKEND)/final.def --out $@ > $(ECO2_BACKEND)/gds.log 2>&1 \
	    || { tail -20 $(ECO2_BACKEND)/gds.log; exit 1; }
	@grep "^gds:" $(ECO2_BACKEND)/gds.log

eco2-views: $(ECO2_BACKEND)/views/websterite_sch.lef

$(ECO2_BACKEND)/views/websterite_sch.lef: $(BUILD)/stamps/eco2_views $(ECO2_BACKEND)/final.gds
	@mkdir -p $(ECO2_BACKEND)/views
	@for session in VIEW_ABSTRACT=1 VIEW_MODE=func VIEW_MODE=shift $(addprefix VIEW_CORNER=,$(VIEW_CORNERS)); do \
	    log=$(ECO2_BACKEND)/views_$${session#*=}.log; \
	    $(ECO2_ENV) VIEW_ECO="ECO 2" env $$session $(LAYOUT_RUN) flow/views.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    $(LAYOUT_LOG_CHECK) $$log || exit 1; \
	    grep "^views:" $$log; \
	done
	cp $(ECO2_BACKEND)/final.gds $(ECO2_BACKEND)/views/websterite_sch.gds
	cp $(ECO2_BACKEND)/final.v $(ECO2_BACKEND)/views/websterite_sch.v
	cp $(ECO2_BACKEND)/final.spef $(ECO2_BACKEND)/views/websterite_sch.spef

$(ECO2_BACKEND)/routed.png: $(ECO2_BACKEND)/final.odb
	PICTURE_DEF=$(ECO2_BACKEND)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/routed_picture.tcl > $(ECO2_BACKEND)/routed_picture.log 2>&1 \
	    || { tail -20 $(ECO2_BACKEND)/routed_picture.log; exit 1; }

# Revision 3's layout, which the ECO starts from, comes first
eco2-backend: rev3-backend $(ECO2_BACKEND)/final.gds $(ECO2_BACKEND)/views/websterite_sch.lef $(ECO2_BACKEND)/routed.png

.PHONY: eco2-layout eco2-views eco2-backend

# ============================================================================
# Checks of the ECO
# ============================================================================

# The same own steps as revision 3, on the ECO's database, netlist, chains,
# sources and views; the floorplan check takes the list of spares in use
ECO2_STEPS := eco2-signoff-run eco2-power-sources eco2-scan-flush eco2-xcheck eco2-clock-targets eco2-slvt-share \
    eco2-check-floorplan eco2-boundary-timing

eco2-signoff-run: eco2-backend
	signoff run $(ECO2_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

eco2-scan-flush: $(ECO2_BACKEND)/final.odb
	$(MAKE) scan-flush-run SCAN_NETLIST=$(ECO2_BACKEND)/final.v SCAN_CHAINS=$(ECO2_BACKEND)/scan_chains.txt \
	    SCAN_DIR=$(ECO2_DIR)/scan_routed

eco2-clock-targets: $(ECO2_BACKEND)/final.odb
	CLOCK_DEF=$(ECO2_BACKEND)/final.def CLOCK_SPEF=$(ECO2_BACKEND)/final.spef \
	    openroad -exit -no_init -no_splash scripts/clock_targets.tcl

eco2-slvt-share: $(ECO2_BACKEND)/final.odb
	SHARE_DEF=$(ECO2_BACKEND)/final.def openroad -exit -no_init -no_splash scripts/slvt_share.tcl

eco2-check-floorplan: $(ECO2_BACKEND)/final.odb
	FLOORPLAN_DEF=$(REV3_DIR)/global/floorplan.def PLACED_DEF=$(ECO2_BACKEND)/final.def \
	FLOW_SETTINGS=flow/settings.tcl SCAN_CHAINS=$(ECO2_BACKEND)/scan_chains.txt \
	SPARES=1 SPARE_SETTINGS=flow/spare_settings.tcl SPARES_TAKEN=$(ECO2_BACKEND)/eco2_spares.txt \
	    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

eco2-boundary-timing:
	BOUNDARY_LEF=$(ECO2_VIEWS)/websterite_sch.lef BOUNDARY_LIB=$(ECO2_VIEWS)/websterite_sch_SS.lib \
	BOUNDARY_DIR=$(ECO2_DIR)/boundary BOUNDARY_PERIOD_PS=$(PERIOD_PS) \
	    openroad -exit -no_init -no_splash scripts/boundary_timing.tcl

# IR feed points of the committed sign-off file, against the ECO's straps
eco2-power-sources: $(ECO2_BACKEND)/final.odb
	SOURCES_DEF=$(ECO2_BACKEND)/final.def SOURCES_OUT=$(ECO2_DIR)/power_sources.toml \
	    openroad -exit -no_init -no_splash scripts/power_sources.tcl
	grep -v "^# Written by" signoff/power_sources.toml > $(ECO2_DIR)/power_sources.committed
	grep -v "^# Written by" $(ECO2_DIR)/power_sources.toml | diff -u $(ECO2_DIR)/power_sources.committed -

# Committed views of the ECO
eco2-commit-views: $(ECO2_BACKEND)/views/websterite_sch.lef
	mkdir -p $(ECO2_VIEWS)
	cp $(ECO2_BACKEND)/views/websterite_sch.lef $(ECO2_BACKEND)/views/websterite_sch_*.lib $(ECO2_VIEWS)/

signoff-eco2: eco2-backend
	CI_LOGS=$(ECO2_DIR)/ci/logs scripts/ci_steps.sh $(ECO2_STEPS)

.PHONY: $(ECO2_STEPS) eco2-commit-views signoff-eco2

# Spare flops that the ECO takes as copies, for the except list of the
# [frozen] table in the ECO's sign-off configuration
eco2-frozen-except: $(ECO2_BACKEND)/eco.odb
	@python3 -c 'names = sorted(open("$(ECO2_BACKEND)/eco2_flops.txt").read().split()); \
	print("except = [" + ", ".join("\"%s\"" % name for name in names) + "]")'

.PHONY: eco2-frozen-except

# Spares taken by the ECO in red, the free ones in green, over the macros
eco2-readme-picture: $(ECO2_BACKEND)/final.odb
	python3 flow/eco_picture.py --start $(REV3_BACKEND)/final.def --final $(ECO2_BACKEND)/final.def \
	    --taken $(ECO2_BACKEND)/eco2_spares.txt --out $(ECO2_DIR)/spares.svg \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
	convert $(ECO2_DIR)/spares.svg -resize 640x doc/images/eco2_spares$(if $(GRADE),_$(GRADE)).png

.PHONY: eco2-readme-picture
