# ============================================================================
# rev5.mk: revision 5, the power revision, laid out again in the slot
# ============================================================================

# Revision 5 is revision 4's function with the source banks' and table
# memories' clocks gated by their enables, and ID 0x5753_0005, at 800 MHz in
# the 20-bank slot of revisions 1 to 4. Its sources are patched copies in
# its own build folder (revision 4's patches, then its own), and its whole
# flow runs there with the released scripts, its spare plan
# (flow/spare_settings_rev5.tcl) and the spare stage after placement. Run
# these targets without GRADE: the 1 GHz grade stays at revision 4.
REV5_DIR      := build/rev5
REV5_SRC      := $(REV5_DIR)/src
REV5_DESIGN   := design_rev5.json
REV5_SIGNOFF  := signoff/websterite_sch_rev5.toml
REV5_VIEWS    := views/rev5
REV5_PATCHES  := $(ECO2_PATCHES) eco/rev5/rtl.patch eco/rev5/bench.patch
REV5_BACKEND  := $(REV5_DIR)/backend
REV5_SPARES   := flow/spare_settings_rev5.tcl

# The relayout repairs setup after the clock tree with revision 3's 150 ps
# of margin
REV5_MAKE = $(MAKE) BUILD=$(REV5_DIR) DESIGN=$(REV5_DESIGN) SIGNOFF=$(REV5_SIGNOFF) VIEWS_DIR=$(REV5_VIEWS) \
    PLACE_DIR=$(REV5_DIR)/global SPARES=1 SPARE_SETTINGS=$(REV5_SPARES) VIEW_REVISION="revision 5" \
    CTS_SETUP_MARGIN=150

# ============================================================================
# Patched sources
# ============================================================================

$(BUILD)/stamps/rev5_sources: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv) $(wildcard tb/*) $(REV5_PATCHES))

rev5-sources: $(REV5_SRC)/applied

$(REV5_SRC)/applied: $(BUILD)/stamps/rev5_sources
	@[ -z "$(GRADE)" ] || { echo "rev5-sources: revision 5 has no grade other than 800 MHz (GRADE=$(GRADE))"; exit 1; }
	rm -rf $(REV5_SRC)
	mkdir -p $(REV5_SRC)
	cp -r rtl tb $(REV5_SRC)/
	for patch in $(REV5_PATCHES); do \
	    patch -d $(REV5_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# ============================================================================
# Flow stages
# ============================================================================

# Each runs the released target in the revision's build folder
REV5_FLOW := synth floorplan place picture early check-floorplan scan-flush equivalence cts route eco finish gds views \
    routed-picture backend power-sources clock-targets slvt-share scan-flush-routed boundary-timing path-classes

$(addprefix rev5-,$(REV5_FLOW)): rev5-%: $(REV5_SRC)/applied
	$(REV5_MAKE) $*

rev5-signoff-run: rev5-backend
	signoff run $(REV5_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

rev5-bench: $(REV5_SRC)/applied
	@mkdir -p $(REV5_DIR)
	{ grep '^models/' tb/files.f; python3 -c 'import json; d = json.load(open("$(REV5_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))'; } \
	    > $(REV5_DIR)/bench.f
	$(MAKE) bench BENCH_INCLUDE=$(REV5_SRC)/tb DESIGN=$(REV5_DESIGN) BENCH_DIR=$(REV5_DIR)/testbench BENCH_FILES=$(REV5_DIR)/bench.f

rev5-xcheck: $(REV5_SRC)/applied
	$(REV5_MAKE) xcheck XCHECK_DIR=$(REV5_DIR)/xcheck XCHECK_ARGS=+block_id=57530005

# Committed views of the revision
rev5-commit-views: rev5-views
	mkdir -p $(REV5_VIEWS)
	cp $(REV5_BACKEND)/views/websterite_sch.lef $(REV5_BACKEND)/views/websterite_sch_*.lib $(REV5_VIEWS)/

# The floorplan check with the spare items on the routed layout
rev5-check-floorplan-routed: rev5-backend
	$(REV5_MAKE) check-floorplan CHECK_DEF=$(REV5_BACKEND)/final.def

# Each macro clock gate of the routed netlist against its macro's enables
rev5-gate-enables:
	$(REV5_MAKE) gate-enables GATE_NETLIST=$(REV5_BACKEND)/final.v

# The released own steps on the revision's layout, sources and views, and
# the gate check
REV5_STEPS := rev5-signoff-run rev5-power-sources rev5-scan-flush-routed rev5-xcheck rev5-clock-targets \
    rev5-slvt-share rev5-check-floorplan-routed rev5-boundary-timing rev5-gate-enables

# Revision 4's layout, whose ports, pins, pin order and outline the
# configuration holds revision 5 to, comes first
signoff-rev5: eco2-backend rev5-backend
	CI_LOGS=$(REV5_DIR)/ci/logs scripts/ci_steps.sh $(REV5_STEPS)

# CI: the lock, design, bench, coverage and mutant checks; the flow through
# the spare stage with its early run, floorplan check and equivalence check
# are CI steps of their own (make ci), and the layout and the whole sign-off
# run in make signoff-rev5
ci-rev5-checks: $(REV5_SRC)/applied
	signoff run $(REV5_SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants

.PHONY: rev5-sources $(addprefix rev5-,$(REV5_FLOW)) rev5-signoff-run rev5-bench rev5-xcheck rev5-commit-views \
    rev5-check-floorplan-routed rev5-gate-enables signoff-rev5 ci-rev5-checks

# Pictures of the placed and routed layout and of the spare cells over the
# macros, scaled by ImageMagick
rev5-readme-pictures: rev5-backend rev5-picture
	python3 flow/eco_picture.py --start $(REV5_DIR)/global/place.def --final $(REV5_DIR)/layout/place.def \
	    --out $(REV5_DIR)/spares.svg $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
	convert $(REV5_DIR)/spares.svg -resize 640x doc/images/rev5_spares.png
	convert $(REV5_DIR)/layout/placed.png -resize 640x doc/images/rev5_placed.png
	convert $(REV5_BACKEND)/routed.png -resize 640x doc/images/rev5_routed.png

.PHONY: rev5-readme-pictures
