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
	    flow/eco2.tcl flow/spare_settings.tcl flow/held_layers.tcl $(LAYOUT_HOOKS))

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

eco2-backend: $(ECO2_BACKEND)/final.gds $(ECO2_BACKEND)/views/websterite_sch.lef $(ECO2_BACKEND)/routed.png

.PHONY: eco2-layout eco2-views eco2-backend
