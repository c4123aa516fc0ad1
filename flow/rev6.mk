# ============================================================================
# rev6.mk: revision 6, metal-only ECO 3 on revision 5's routed database
# ============================================================================

# Revision 6 is revision 5 with SAMPLE_RATE.EXEMPT and ID 0x5753_0006. Its
# sources are patched copies in its own build folder (revision 5's patches,
# then its own), and the ECO starts from revision 5's final.odb with
# revision 5's spare plan. Run these targets without GRADE.
REV6_DIR      := $(BUILD)/rev6
REV6_SRC      := $(REV6_DIR)/src
REV6_SYNTH    := $(REV6_DIR)/synth/websterite_sch.synth.v
REV6_BACKEND  := $(REV6_DIR)/backend
REV6_DESIGN   := design_rev6.json
REV6_SIGNOFF  := signoff/websterite_sch_eco3.toml
REV6_VIEWS    := views/rev6
REV6_PATCHES  := $(REV5_PATCHES) eco/rev6/rtl.patch $(wildcard eco/rev6/bench.patch)
REV6_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV6_DESIGN)"))["files"]))')

# ============================================================================
# Patched sources and their synthesis
# ============================================================================

$(BUILD)/stamps/rev6_sources: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv) $(wildcard tb/*) $(REV6_PATCHES))

$(BUILD)/stamps/rev6_synth: FORCE | $(REV6_SRC)/applied
	$(call content_stamp,$(REV6_RTL) $(SDC) tools/synth.tcl $(FLOW_COMMON))

rev6-sources: $(REV6_SRC)/applied

$(REV6_SRC)/applied: $(BUILD)/stamps/rev6_sources
	@[ -z "$(GRADE)" ] || { echo "rev6-sources: revision 6 has no grade other than 800 MHz (GRADE=$(GRADE))"; exit 1; }
	rm -rf $(REV6_SRC)
	mkdir -p $(REV6_SRC)
	cp -r rtl tb $(REV6_SRC)/
	for patch in $(REV6_PATCHES); do \
	    patch -d $(REV6_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

rev6-synth: $(REV6_SYNTH)

$(REV6_SYNTH): $(BUILD)/stamps/rev6_synth
	@mkdir -p $(REV6_DIR)/synth
	printf '%s\n' $(abspath $(REV6_RTL)) > $(REV6_DIR)/synth/rtl.f
	$(SYNTH_RUN) $(REV6_DIR)/synth/rtl.f $(SDC) $(NUM_BANKS) $(REV6_DIR)/synth > $(REV6_DIR)/synth/synth.log 2>&1 \
	    || { tail -20 $(REV6_DIR)/synth/synth.log; exit 1; }
	@grep -m1 "cells$$" $(REV6_DIR)/synth/cell_usage.rpt

# ============================================================================
# Checks of the sources
# ============================================================================

rev6-bench: $(REV6_SRC)/applied
	@mkdir -p $(REV6_DIR)
	{ grep '^models/' tb/files.f; python3 -c 'import json; d = json.load(open("$(REV6_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))'; } \
	    > $(REV6_DIR)/bench.f
	$(MAKE) bench BENCH_INCLUDE=$(REV6_SRC)/tb DESIGN=$(REV6_DESIGN) BENCH_DIR=$(REV6_DIR)/testbench BENCH_FILES=$(REV6_DIR)/bench.f

rev6-xcheck: $(REV6_SRC)/applied
	$(MAKE) xcheck XCHECK_SOURCES="$(REV6_RTL) models/*.v" XCHECK_DIR=$(REV6_DIR)/xcheck XCHECK_ARGS=+block_id=57530006

# CI: the lock, design, bench, coverage and mutant checks of the revision
ci-rev6-checks: $(REV6_SRC)/applied
	signoff run $(REV6_SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants

.PHONY: rev6-sources rev6-synth rev6-bench rev6-xcheck ci-rev6-checks

# ============================================================================
# Gate-level patch on spare cells
# ============================================================================

REV6_LIBERTY = $(shell tclsh tools/liberty_list.tcl)

$(BUILD)/stamps/rev6_patch: FORCE | $(REV6_SYNTH) $(REV5_BACKEND)/final.odb
	$(call content_stamp,$(REV5_BACKEND)/final.odb $(REV6_SYNTH) flow/eco_patch.py flow/spare_map.py \
	    $(REV5_SPARES) flow/held_layers.tcl flow/held_nets.tcl)

# The patch found by function, with every endpoint that reads a new
# register proved, then rebuilt from the spare sets' kinds; the new
# registers take spare flops
rev6-patch: $(REV6_DIR)/spare_patch.tcl

$(REV6_DIR)/spare_patch.tcl: $(BUILD)/stamps/rev6_patch
	HELD_START=$(REV5_BACKEND)/final.odb HELD_OUT=$(REV6_DIR)/held_nets.txt $(LAYOUT_RUN) flow/held_nets.tcl \
	    > $(REV6_DIR)/held_nets.log 2>&1 || { tail -20 $(REV6_DIR)/held_nets.log; exit 1; }
	@grep "^held_nets:" $(REV6_DIR)/held_nets.log
	python3 flow/eco_patch.py --old $(REV5_BACKEND)/final.v --new $(REV6_SYNTH) --prefix eco3_ --ignore "scan_out*" --spares "spare_*" \
	    --avoid $(REV6_DIR)/held_nets.txt --prove-new-readers \
	    --tcl $(REV6_DIR)/patch.tcl --report $(REV6_DIR)/patch.txt $(REV6_LIBERTY)
	python3 flow/spare_map.py --patch $(REV6_DIR)/patch.tcl --settings $(REV5_SPARES) --prefix eco3 \
	    --tcl $@ --report $(REV6_DIR)/spare_patch.txt $(REV6_LIBERTY)

.PHONY: rev6-patch

# ============================================================================
# Layout
# ============================================================================

REV6_ENV = ECO_START=$(REV5_BACKEND)/final.odb ECO_BUILD=$(REV6_BACKEND) ECO_PATCH=$(REV6_DIR)/spare_patch.tcl \
    BACKEND_BUILD=$(REV6_BACKEND) LAYOUT_HOOKS=$(LAYOUT_HOOKS) SPARE_SETTINGS=$(REV5_SPARES)

$(BUILD)/stamps/rev6_layout: FORCE | $(REV6_DIR)/spare_patch.tcl $(REV5_BACKEND)/final.odb
	$(call content_stamp,$(REV5_BACKEND)/final.odb $(REV6_DIR)/spare_patch.tcl $(BACKEND_COMMON) \
	    flow/eco3.tcl flow/wire_cut.tcl $(REV5_SPARES) flow/held_layers.tcl $(LAYOUT_HOOKS))

$(BUILD)/stamps/rev6_finish: FORCE | $(REV6_BACKEND)/eco.odb
	$(call content_stamp,$(REV6_BACKEND)/eco.odb $(BACKEND_COMMON) flow/finish.tcl)

$(BUILD)/stamps/rev6_gds: FORCE | $(REV6_BACKEND)/final.odb
	$(call content_stamp,$(REV6_BACKEND)/final.def flow/gds.py)

$(BUILD)/stamps/rev6_views: FORCE | $(REV6_BACKEND)/final.odb
	$(call content_stamp,$(REV6_BACKEND)/final.odb $(REV6_BACKEND)/final.spef $(BACKEND_COMMON) flow/views.tcl)

rev6-layout: $(REV6_BACKEND)/final.odb

$(REV6_BACKEND)/eco.odb: $(BUILD)/stamps/rev6_layout
	@mkdir -p $(REV6_BACKEND)
	$(REV6_ENV) $(LAYOUT_RUN) flow/eco3.tcl > $(REV6_BACKEND)/eco3.log 2>&1 \
	    || { tail -20 $(REV6_BACKEND)/eco3.log; exit 1; }
	$(LAYOUT_LOG_CHECK) $(REV6_BACKEND)/eco3.log
	cp $(REV5_DIR)/layout/scan_chains.txt $(REV6_BACKEND)/scan_chains.txt
	@grep "^eco3:" $(REV6_BACKEND)/eco3.log

$(REV6_BACKEND)/final.odb: $(BUILD)/stamps/rev6_finish
	$(REV6_ENV) $(LAYOUT_RUN) flow/finish.tcl > $(REV6_BACKEND)/finish.log 2>&1 \
	    || { tail -20 $(REV6_BACKEND)/finish.log; exit 1; }
	$(LAYOUT_LOG_CHECK) $(REV6_BACKEND)/finish.log
	@grep "^finish:" $(REV6_BACKEND)/finish.log

$(REV6_BACKEND)/final.gds: $(BUILD)/stamps/rev6_gds
	python3 flow/gds.py --def $(REV6_BACKEND)/final.def --out $@ > $(REV6_BACKEND)/gds.log 2>&1 \
	    || { tail -20 $(REV6_BACKEND)/gds.log; exit 1; }
	@grep "^gds:" $(REV6_BACKEND)/gds.log

rev6-views: $(REV6_BACKEND)/views/websterite_sch.lef

$(REV6_BACKEND)/views/websterite_sch.lef: $(BUILD)/stamps/rev6_views $(REV6_BACKEND)/final.gds
	@mkdir -p $(REV6_BACKEND)/views
	@for session in VIEW_ABSTRACT=1 VIEW_MODE=func VIEW_MODE=shift $(addprefix VIEW_CORNER=,$(VIEW_CORNERS)); do \
	    log=$(REV6_BACKEND)/views_$${session#*=}.log; \
	    $(REV6_ENV) VIEW_ECO="revision 6" env $$session $(LAYOUT_RUN) flow/views.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    $(LAYOUT_LOG_CHECK) $$log || exit 1; \
	    grep "^views:" $$log; \
	done
	cp $(REV6_BACKEND)/final.gds $(REV6_BACKEND)/views/websterite_sch.gds
	cp $(REV6_BACKEND)/final.v $(REV6_BACKEND)/views/websterite_sch.v
	cp $(REV6_BACKEND)/final.spef $(REV6_BACKEND)/views/websterite_sch.spef

$(REV6_BACKEND)/routed.png: $(REV6_BACKEND)/final.odb
	PICTURE_DEF=$(REV6_BACKEND)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/routed_picture.tcl > $(REV6_BACKEND)/routed_picture.log 2>&1 \
	    || { tail -20 $(REV6_BACKEND)/routed_picture.log; exit 1; }

# Revision 5's layout, which the ECO starts from, comes first
rev6-backend: rev5-backend $(REV6_BACKEND)/final.gds $(REV6_BACKEND)/views/websterite_sch.lef $(REV6_BACKEND)/routed.png

.PHONY: rev6-layout rev6-views rev6-backend

# ============================================================================
# Checks of the ECO
# ============================================================================

# Revision 5's own steps on the ECO's database, netlist, chains, sources and
# views; the floorplan check takes the list of spares in use, and the gate
# check the routed netlist
REV6_STEPS := rev6-signoff-run rev6-power-sources rev6-scan-flush rev6-xcheck rev6-clock-targets rev6-slvt-share \
    rev6-check-floorplan rev6-boundary-timing rev6-gate-enables

rev6-signoff-run: rev6-backend
	signoff run $(REV6_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

rev6-scan-flush: $(REV6_BACKEND)/final.odb
	$(MAKE) scan-flush-run SCAN_NETLIST=$(REV6_BACKEND)/final.v SCAN_CHAINS=$(REV6_BACKEND)/scan_chains.txt \
	    SCAN_DIR=$(REV6_DIR)/scan_routed

rev6-clock-targets: $(REV6_BACKEND)/final.odb
	CLOCK_DEF=$(REV6_BACKEND)/final.def CLOCK_SPEF=$(REV6_BACKEND)/final.spef \
	    openroad -exit -no_init -no_splash scripts/clock_targets.tcl

rev6-slvt-share: $(REV6_BACKEND)/final.odb
	SHARE_DEF=$(REV6_BACKEND)/final.def openroad -exit -no_init -no_splash scripts/slvt_share.tcl

rev6-check-floorplan: $(REV6_BACKEND)/final.odb
	FLOORPLAN_DEF=$(REV5_DIR)/global/floorplan.def PLACED_DEF=$(REV6_BACKEND)/final.def \
	FLOW_SETTINGS=flow/settings.tcl SCAN_CHAINS=$(REV6_BACKEND)/scan_chains.txt \
	SPARES=1 SPARE_SETTINGS=$(REV5_SPARES) SPARES_TAKEN=$(REV6_BACKEND)/eco3_spares.txt \
	    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

rev6-boundary-timing:
	BOUNDARY_LEF=$(REV6_VIEWS)/websterite_sch.lef BOUNDARY_LIB=$(REV6_VIEWS)/websterite_sch_SS.lib \
	BOUNDARY_DIR=$(REV6_DIR)/boundary BOUNDARY_PERIOD_PS=$(PERIOD_PS) \
	    openroad -exit -no_init -no_splash scripts/boundary_timing.tcl

rev6-gate-enables: $(REV6_BACKEND)/final.odb
	$(MAKE) gate-enables GATE_NETLIST=$(REV6_BACKEND)/final.v

# IR feed points of the committed sign-off file, against the ECO's straps
rev6-power-sources: $(REV6_BACKEND)/final.odb
	SOURCES_DEF=$(REV6_BACKEND)/final.def SOURCES_OUT=$(REV6_DIR)/power_sources.toml \
	    openroad -exit -no_init -no_splash scripts/power_sources.tcl
	grep -v "^# Written by" signoff/power_sources.toml > $(REV6_DIR)/power_sources.committed
	grep -v "^# Written by" $(REV6_DIR)/power_sources.toml | diff -u $(REV6_DIR)/power_sources.committed -

# Committed views of the ECO
rev6-commit-views: $(REV6_BACKEND)/views/websterite_sch.lef
	mkdir -p $(REV6_VIEWS)
	cp $(REV6_BACKEND)/views/websterite_sch.lef $(REV6_BACKEND)/views/websterite_sch_*.lib $(REV6_VIEWS)/

# Revision 5's layout, which the ECO starts from, comes first
signoff-rev6: rev6-backend
	CI_LOGS=$(REV6_DIR)/ci/logs scripts/ci_steps.sh $(REV6_STEPS)

# Picture of the spares that the change took, over revision 5's layout
rev6-readme-pictures: rev6-backend
	python3 flow/eco_picture.py --start $(REV5_BACKEND)/final.def --final $(REV6_BACKEND)/final.def \
	    --taken $(REV6_BACKEND)/eco3_spares.txt --out $(REV6_DIR)/spares.svg $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
	convert $(REV6_DIR)/spares.svg -resize 640x doc/images/rev6_spares.png
	convert $(REV6_BACKEND)/routed.png -resize 640x doc/images/rev6_routed.png

.PHONY: $(REV6_STEPS) rev6-commit-views signoff-rev6 rev6-readme-pictures

# CI: revision 5's routed layout, without its GDS and views, and the ECO's
# patch found against its netlist, with every register input that reads a
# new register proved and the patch rebuilt from the spare kinds proved
# equal to it
ci-rev6-proof:
	$(MAKE) rev5-finish
	$(MAKE) rev6-patch

.PHONY: ci-rev6-proof
