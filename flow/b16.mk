# ============================================================================
# b16.mk: the 16-bank derivative websterite_sch_b16
# ============================================================================

# The derivative is revision 8's function at 16 banks, with ID 0x5753_1008,
# in its own outline at 800 MHz: revision 4's function with revision 7's
# mends. Its sources are patched copies in its own build folder (revision
# 4's patches, the derivative's, then the mends and its ID), and its whole flow runs
# there with the released scripts, its settings (flow/grade_b16.tcl), its
# spare plan (flow/spare_settings_b16.tcl) and the spare stage after
# placement. Run these targets without GRADE.
B16_BANKS     := 16
B16_DIR       := build/b16
B16_SRC       := $(B16_DIR)/src
B16_DESIGN    := design_b16.json
B16_SIGNOFF   := signoff/websterite_sch_b16.toml
B16_VIEWS     := views/b16
B16_CELL      := websterite_sch_b16
B16_PATCHES   := $(ECO2_PATCHES) eco/b16/rtl.patch eco/b16/bench.patch eco/rev7/mends.patch eco/rev8/b16_rtl.patch \
    eco/rev7/mends_bench.patch eco/rev8/b16_bench.patch
B16_BACKEND   := $(B16_DIR)/backend
B16_SPARES    := flow/spare_settings_b16.tcl
B16_SOURCES   := signoff/power_sources_b16.toml

# The specification's outline of the derivative (section 18.1), which the
# floorplan check holds the layout to: core, then die
B16_OUTLINE   := 244.026 162.540 248.346 166.860

# The relayout repairs setup after the clock tree with revision 3's 150 ps
# of margin
B16_MAKE = $(MAKE) GRADE=b16 NUM_BANKS=$(B16_BANKS) PLACE_DIR=$(B16_DIR)/global SPARES=1 \
    SPARE_SETTINGS=$(B16_SPARES) SPEC_OUTLINE="$(B16_OUTLINE)" POWER_SOURCES=$(B16_SOURCES) VIEW_CELL=$(B16_CELL) \
    CTS_SETUP_MARGIN=150

# ============================================================================
# Patched sources
# ============================================================================

$(BUILD)/stamps/b16_sources: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv) $(wildcard tb/*) $(B16_PATCHES))

b16-sources: $(B16_SRC)/applied

# The copies must hold the bank count that the flow is given
$(B16_SRC)/applied: $(BUILD)/stamps/b16_sources
	rm -rf $(B16_SRC)
	mkdir -p $(B16_SRC)
	cp -r rtl tb $(B16_SRC)/
	for patch in $(B16_PATCHES); do \
	    patch -d $(B16_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	grep -q "^ *parameter int NUM_BANKS *= *$(B16_BANKS)$$" $(B16_SRC)/rtl/websterite_sch.sv \
	    || { echo "b16-sources: the top's NUM_BANKS is not $(B16_BANKS)"; exit 1; }
	touch $@

# ============================================================================
# Flow stages
# ============================================================================

# Each runs the released target in the derivative's build folder
B16_FLOW := synth floorplan place picture early check-floorplan scan-flush equivalence cts route eco finish gds views \
    routed-picture backend power-sources clock-targets slvt-share scan-flush-routed boundary-timing path-classes

$(addprefix b16-,$(B16_FLOW)): b16-%: $(B16_SRC)/applied
	$(B16_MAKE) $*

b16-signoff-run: b16-backend
	signoff run $(B16_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

b16-bench: $(B16_SRC)/applied
	{ grep '^models/' tb/files.f; python3 -c 'import json; d = json.load(open("$(B16_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))'; } \
	    > $(B16_DIR)/bench.f
	$(MAKE) bench BENCH_INCLUDE=$(B16_SRC)/tb DESIGN=$(B16_DESIGN) BENCH_DIR=$(B16_DIR)/testbench BENCH_FILES=$(B16_DIR)/bench.f

b16-xcheck: $(B16_SRC)/applied
	$(B16_MAKE) xcheck XCHECK_DIR=$(B16_DIR)/xcheck XCHECK_ARGS=+block_id=57531008

# Committed views of the derivative
b16-commit-views: b16-views
	mkdir -p $(B16_VIEWS)
	cp $(B16_BACKEND)/views/$(B16_CELL).lef $(B16_BACKEND)/views/$(B16_CELL)_*.lib $(B16_VIEWS)/

# IR feed points of the derivative's outline, written from its floorplan
b16-commit-power-sources: b16-floorplan
	SOURCES_DEF=$(B16_DIR)/global/floorplan.def SOURCES_OUT=$(B16_SOURCES) \
	    openroad -exit -no_init -no_splash scripts/power_sources.tcl

# The floorplan check with the spare items on the routed layout
b16-check-floorplan-routed: b16-backend
	$(B16_MAKE) check-floorplan CHECK_DEF=$(B16_BACKEND)/final.def

# The released own steps on the derivative's layout, sources and views
B16_STEPS := b16-signoff-run b16-power-sources b16-scan-flush-routed b16-xcheck b16-clock-targets \
    b16-slvt-share b16-check-floorplan-routed b16-boundary-timing

signoff-b16: b16-backend
	CI_LOGS=$(B16_DIR)/ci/logs scripts/ci_steps.sh $(B16_STEPS)

# CI: the flow through the spare stage with the early run and the floorplan
# check, and the lock, design and bench checks; the layout and the whole
# sign-off run in make signoff-b16
ci-b16:
	$(MAKE) b16-early
	$(MAKE) b16-check-floorplan
	signoff run $(B16_SIGNOFF) -j $(THREADS) --only lock,design,bench

.PHONY: b16-sources $(addprefix b16-,$(B16_FLOW)) b16-signoff-run b16-bench b16-xcheck b16-commit-views \
    b16-commit-power-sources b16-check-floorplan-routed signoff-b16 ci-b16

# Pictures of the placed and routed layout and of the spare cells over the
# macros, scaled by ImageMagick
b16-readme-pictures: b16-backend b16-picture
	python3 flow/eco_picture.py --start $(B16_DIR)/global/place.def --final $(B16_DIR)/layout/place.def \
	    --out $(B16_DIR)/spares.svg $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
	convert $(B16_DIR)/spares.svg -resize 640x doc/images/b16_spares.png
	convert $(B16_DIR)/layout/placed.png -resize 640x doc/images/b16_placed.png
	convert $(B16_BACKEND)/routed.png -resize 640x doc/images/b16_routed.png

.PHONY: b16-readme-pictures
