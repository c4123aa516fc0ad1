# ============================================================================
# rev3.mk: revision 3, laid out again with spare cells
# ============================================================================

# Revision 3 is revision 2's RTL with ID 0x5753_0003. Its sources are
# patched copies in the build folder, and its whole flow runs there with the
# released scripts of the grade, plus the spare stage after placement.
REV3_DIR      := $(BUILD)/rev3
REV3_SRC      := $(REV3_DIR)/src
REV3_DESIGN   := design$(if $(GRADE),_$(GRADE))_rev3.json
REV3_SIGNOFF  := signoff/websterite_sch$(if $(GRADE),_$(GRADE))_rev3.toml
REV3_VIEWS    := views/$(if $(GRADE),$(GRADE)_)rev3
REV3_PATCHES  := eco/rtl.patch eco/bench.patch eco/rev3/rtl.patch eco/rev3/bench.patch
REV3_BACKEND  := $(REV3_DIR)/backend

REV3_MAKE = $(MAKE) BUILD=$(REV3_DIR) DESIGN=$(REV3_DESIGN) SIGNOFF=$(REV3_SIGNOFF) VIEWS_DIR=$(REV3_VIEWS) \
    PLACE_DIR=$(REV3_DIR)/global SPARES=1 VIEW_REVISION="revision 3" CTS_SETUP_MARGIN=$(REV3_CTS_SETUP_MARGIN)

# The relayout repairs setup after the clock tree with 150 ps of margin in
# place of the released 20 ps, which takes back the margin that revision 2
# lost on the progress timers' compare into the quarantine requests
REV3_CTS_SETUP_MARGIN := 150

# ============================================================================
# Patched sources
# ============================================================================

$(BUILD)/stamps/rev3_sources: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv) $(wildcard tb/*) $(REV3_PATCHES))

rev3-sources: $(REV3_SRC)/applied

$(REV3_SRC)/applied: $(BUILD)/stamps/rev3_sources
	rm -rf $(REV3_SRC)
	mkdir -p $(REV3_SRC)
	cp -r rtl tb $(REV3_SRC)/
	for patch in $(REV3_PATCHES); do \
	    patch -d $(REV3_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# ============================================================================
# Flow stages
# ============================================================================

# Each runs the released target in the revision's build folder
REV3_FLOW := synth floorplan place picture early check-floorplan scan-flush equivalence cts route eco finish gds views \
    routed-picture backend power-sources clock-targets slvt-share scan-flush-routed boundary-timing

$(addprefix rev3-,$(REV3_FLOW)): rev3-%: $(REV3_SRC)/applied
	$(REV3_MAKE) $*

rev3-signoff-run: rev3-backend
	signoff run $(REV3_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

rev3-bench: $(REV3_SRC)/applied
	{ grep '^models/' tb/files.f; python3 -c 'import json; d = json.load(open("$(REV3_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))'; } \
	    > $(REV3_DIR)/bench.f
	$(MAKE) bench BENCH_INCLUDE=$(REV3_SRC)/tb DESIGN=$(REV3_DESIGN) BENCH_DIR=$(REV3_DIR)/testbench BENCH_FILES=$(REV3_DIR)/bench.f

rev3-xcheck: $(REV3_SRC)/applied
	$(REV3_MAKE) xcheck XCHECK_DIR=$(REV3_DIR)/xcheck XCHECK_ARGS=+block_id=57530003

# Committed views of the revision
rev3-commit-views: rev3-views
	mkdir -p $(REV3_VIEWS)
	cp $(REV3_BACKEND)/views/websterite_sch.lef $(REV3_BACKEND)/views/websterite_sch_*.lib $(REV3_VIEWS)/

# The released own steps on the revision's layout, sources and views
REV3_STEPS := rev3-signoff-run rev3-power-sources rev3-scan-flush-routed rev3-xcheck rev3-clock-targets \
    rev3-slvt-share rev3-check-floorplan-routed rev3-boundary-timing

# The floorplan check with the spare items on the routed layout
rev3-check-floorplan-routed: rev3-backend
	$(REV3_MAKE) check-floorplan CHECK_DEF=$(REV3_BACKEND)/final.def

signoff-rev3: rev3-backend
	CI_LOGS=$(REV3_DIR)/ci/logs scripts/ci_steps.sh $(REV3_STEPS)

.PHONY: rev3-sources $(addprefix rev3-,$(REV3_FLOW)) rev3-signoff-run rev3-bench rev3-xcheck rev3-commit-views \
    rev3-check-floorplan-routed signoff-rev3

# Picture of the spare cells over the macros for the run record, scaled by
# ImageMagick
rev3-readme-picture: rev3-backend
	python3 flow/eco_picture.py --start $(REV3_DIR)/global/place.def --final $(REV3_DIR)/layout/place.def \
	    --out $(REV3_DIR)/spares.svg $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
	convert $(REV3_DIR)/spares.svg -resize 640x doc/images/rev3_spares$(if $(GRADE),_$(GRADE)).png

.PHONY: rev3-readme-picture
