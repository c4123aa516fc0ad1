# ============================================================================
# rev8.mk: revision 8, the 1 GHz grade laid out again with its mends
# ============================================================================

# Revision 8 is revision 4's function with revision 7's mends of the replay
# candidate's order and the progress timer's restart, and ID 0x5753_0008,
# at 1 GHz in the 20-bank slot. Its sources are patched copies in its own
# build folder (revision 4's patches, then the mends and its own), and its
# whole flow runs there with the grade's released scripts, revision 3's
# spare plan and the spare stage after placement. The targets set the grade
# themselves.
REV8_DIR      := build/1ghz/rev8
REV8_SRC      := $(REV8_DIR)/src
REV8_DESIGN   := design_1ghz_rev8.json
REV8_SIGNOFF  := signoff/websterite_sch_1ghz_rev8.toml
REV8_VIEWS    := views/1ghz_rev8
REV8_PATCHES  := $(ECO2_PATCHES) $(MEND_PATCHES) eco/rev8/rtl.patch $(MEND_BENCH) eco/rev8/bench.patch
REV8_BACKEND  := $(REV8_DIR)/backend

# The relayout repairs setup after the clock tree with revision 3's 150 ps
# of margin
REV8_MAKE = $(MAKE) GRADE=1ghz BUILD=$(REV8_DIR) DESIGN=$(REV8_DESIGN) SIGNOFF=$(REV8_SIGNOFF) VIEWS_DIR=$(REV8_VIEWS) \
    PLACE_DIR=$(REV8_DIR)/global SPARES=1 VIEW_REVISION="revision 8" CTS_SETUP_MARGIN=150

# ============================================================================
# Patched sources
# ============================================================================

$(BUILD)/stamps/rev8_sources: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv) $(wildcard tb/*) $(REV8_PATCHES))

rev8-sources: $(REV8_SRC)/applied

$(REV8_SRC)/applied: $(BUILD)/stamps/rev8_sources
	rm -rf $(REV8_SRC)
	mkdir -p $(REV8_SRC)
	cp -r rtl tb $(REV8_SRC)/
	for patch in $(REV8_PATCHES); do \
	    patch -d $(REV8_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# ============================================================================
# Flow stages
# ============================================================================

# Each runs the released target of the grade in the revision's build folder
REV8_FLOW := synth floorplan place picture early check-floorplan scan-flush equivalence cts route eco finish gds views \
    routed-picture backend power-sources clock-targets slvt-share scan-flush-routed boundary-timing path-classes

$(addprefix rev8-,$(REV8_FLOW)): rev8-%: $(REV8_SRC)/applied
	$(REV8_MAKE) $*

rev8-signoff-run: rev8-backend
	signoff run $(REV8_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

rev8-bench: $(REV8_SRC)/applied
	@mkdir -p $(REV8_DIR)
	{ grep '^models/' tb/files.f; python3 -c 'import json; d = json.load(open("$(REV8_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))'; } \
	    > $(REV8_DIR)/bench.f
	$(MAKE) bench GRADE=1ghz BENCH_INCLUDE=$(REV8_SRC)/tb DESIGN=$(REV8_DESIGN) BENCH_DIR=$(REV8_DIR)/testbench \
	    BENCH_FILES=$(REV8_DIR)/bench.f

rev8-xcheck: $(REV8_SRC)/applied
	$(REV8_MAKE) xcheck XCHECK_DIR=$(REV8_DIR)/xcheck XCHECK_ARGS=+block_id=57530008

# Committed views of the revision
rev8-commit-views: rev8-views
	mkdir -p $(REV8_VIEWS)
	cp $(REV8_BACKEND)/views/websterite_sch.lef $(REV8_BACKEND)/views/websterite_sch_*.lib $(REV8_VIEWS)/

# The floorplan check with the spare items on the routed layout
rev8-check-floorplan-routed: rev8-backend
	$(REV8_MAKE) check-floorplan CHECK_DEF=$(REV8_BACKEND)/final.def

# The released own steps on the revision's layout, sources and views
REV8_STEPS := rev8-signoff-run rev8-power-sources rev8-scan-flush-routed rev8-xcheck rev8-clock-targets \
    rev8-slvt-share rev8-check-floorplan-routed rev8-boundary-timing

# The grade's release 1.1 layout as make rebuilds it, whose ports, pins, pin
# order and outline every revision of the grade keeps, comes first
signoff-rev8: rev8-backend
	$(MAKE) backend GRADE=1ghz
	CI_LOGS=$(REV8_DIR)/ci/logs scripts/ci_steps.sh $(REV8_STEPS)

# CI: the lock, design and bench checks; coverage and mutants run on
# revision 7, whose controller and timer are the same
ci-rev8-checks: $(REV8_SRC)/applied
	signoff run $(REV8_SIGNOFF) -j $(THREADS) --only lock,design,bench

.PHONY: rev8-sources $(addprefix rev8-,$(REV8_FLOW)) rev8-signoff-run rev8-bench rev8-xcheck rev8-commit-views \
    rev8-check-floorplan-routed signoff-rev8 ci-rev8-checks

# Pictures of the routed layout and of the spare cells over the macros,
# scaled by ImageMagick
rev8-readme-pictures: rev8-backend rev8-picture
	python3 flow/eco_picture.py --start $(REV8_DIR)/global/place.def --final $(REV8_DIR)/layout/place.def \
	    --out $(REV8_DIR)/spares.svg $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
	convert $(REV8_DIR)/spares.svg -resize 640x doc/images/1ghz_rev8_spares.png
	convert $(REV8_BACKEND)/routed.png -resize 640x doc/images/1ghz_rev8_routed.png

.PHONY: rev8-readme-pictures
