# ============================================================================
# rev7.mk: revision 7, the 20-bank slice laid out again with its mends
# ============================================================================

# Revision 7 is revision 6's function with the replay candidate's order and
# the progress timer's restart mended, and ID 0x5753_0007, at 800 MHz in the
# 20-bank slot. Its sources are patched copies in its own build folder
# (revision 6's patches, then the mends and its own), and its whole flow
# runs there with the released scripts, revision 5's spare plan and the
# spare stage after placement. Run these targets without GRADE.
REV7_DIR      := build/rev7
REV7_SRC      := $(REV7_DIR)/src
REV7_DESIGN   := design_rev7.json
REV7_SIGNOFF  := signoff/websterite_sch_rev7.toml
REV7_VIEWS    := views/rev7
MEND_PATCHES  := eco/rev7/mends.patch
MEND_BENCH    := eco/rev7/mends_bench.patch
REV7_PATCHES  := $(REV6_PATCHES) $(MEND_PATCHES) eco/rev7/rtl.patch $(MEND_BENCH) eco/rev7/bench.patch
REV7_BACKEND  := $(REV7_DIR)/backend

# The relayout repairs setup after the clock tree with revision 3's 150 ps
# of margin
REV7_MAKE = $(MAKE) BUILD=$(REV7_DIR) DESIGN=$(REV7_DESIGN) SIGNOFF=$(REV7_SIGNOFF) VIEWS_DIR=$(REV7_VIEWS) \
    PLACE_DIR=$(REV7_DIR)/global SPARES=1 SPARE_SETTINGS=$(REV5_SPARES) VIEW_REVISION="revision 7" \
    CTS_SETUP_MARGIN=150

# ============================================================================
# Patched sources
# ============================================================================

$(BUILD)/stamps/rev7_sources: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv) $(wildcard tb/*) $(REV7_PATCHES))

rev7-sources: $(REV7_SRC)/applied

$(REV7_SRC)/applied: $(BUILD)/stamps/rev7_sources
	@[ -z "$(GRADE)" ] || { echo "rev7-sources: revision 7 has no grade other than 800 MHz (GRADE=$(GRADE))"; exit 1; }
	rm -rf $(REV7_SRC)
	mkdir -p $(REV7_SRC)
	cp -r rtl tb $(REV7_SRC)/
	for patch in $(REV7_PATCHES); do \
	    patch -d $(REV7_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# ============================================================================
# Flow stages
# ============================================================================

# Each runs the released target in the revision's build folder
REV7_FLOW := synth floorplan place picture early check-floorplan scan-flush equivalence cts route eco finish gds views \
    routed-picture backend power-sources clock-targets slvt-share scan-flush-routed boundary-timing path-classes

$(addprefix rev7-,$(REV7_FLOW)): rev7-%: $(REV7_SRC)/applied
	$(REV7_MAKE) $*

rev7-signoff-run: rev7-backend
	signoff run $(REV7_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

rev7-bench: $(REV7_SRC)/applied
	@mkdir -p $(REV7_DIR)
	{ grep '^models/' tb/files.f; python3 -c 'import json; d = json.load(open("$(REV7_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))'; } \
	    > $(REV7_DIR)/bench.f
	$(MAKE) bench BENCH_INCLUDE=$(REV7_SRC)/tb DESIGN=$(REV7_DESIGN) BENCH_DIR=$(REV7_DIR)/testbench BENCH_FILES=$(REV7_DIR)/bench.f

rev7-xcheck: $(REV7_SRC)/applied
	$(REV7_MAKE) xcheck XCHECK_DIR=$(REV7_DIR)/xcheck XCHECK_ARGS=+block_id=57530007

# Committed views of the revision
rev7-commit-views: rev7-views
	mkdir -p $(REV7_VIEWS)
	cp $(REV7_BACKEND)/views/websterite_sch.lef $(REV7_BACKEND)/views/websterite_sch_*.lib $(REV7_VIEWS)/

# The floorplan check with the spare items on the routed layout
rev7-check-floorplan-routed: rev7-backend
	$(REV7_MAKE) check-floorplan CHECK_DEF=$(REV7_BACKEND)/final.def

# Each macro clock gate of the routed netlist against its macro's enables
rev7-gate-enables:
	$(REV7_MAKE) gate-enables GATE_NETLIST=$(REV7_BACKEND)/final.v

# The released own steps on the revision's layout, sources and views, and
# the gate check
REV7_STEPS := rev7-signoff-run rev7-power-sources rev7-scan-flush-routed rev7-xcheck rev7-clock-targets \
    rev7-slvt-share rev7-check-floorplan-routed rev7-boundary-timing rev7-gate-enables

# Release 1.0's layout as make rebuilds it, whose ports, pins, pin order and
# outline every 20-bank revision keeps, comes first
signoff-rev7: backend rev7-backend
	CI_LOGS=$(REV7_DIR)/ci/logs scripts/ci_steps.sh $(REV7_STEPS)

# CI: the lock, design, bench, coverage and mutant checks; the flow through
# the spare stage with its early run, floorplan check and equivalence check
# are CI steps of their own (make ci)
ci-rev7-checks: $(REV7_SRC)/applied
	signoff run $(REV7_SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants

.PHONY: rev7-sources $(addprefix rev7-,$(REV7_FLOW)) rev7-signoff-run rev7-bench rev7-xcheck rev7-commit-views \
    rev7-check-floorplan-routed rev7-gate-enables signoff-rev7 ci-rev7-checks

# Pictures of the placed and routed layout and of the spare cells over the
# macros, scaled by ImageMagick
rev7-readme-pictures: rev7-backend rev7-picture
	python3 flow/eco_picture.py --start $(REV7_DIR)/global/place.def --final $(REV7_DIR)/layout/place.def \
	    --out $(REV7_DIR)/spares.svg $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
	convert $(REV7_DIR)/spares.svg -resize 640x doc/images/rev7_spares.png
	convert $(REV7_DIR)/layout/placed.png -resize 640x doc/images/rev7_placed.png
	convert $(REV7_BACKEND)/routed.png -resize 640x doc/images/rev7_routed.png

.PHONY: rev7-readme-pictures
