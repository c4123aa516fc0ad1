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
