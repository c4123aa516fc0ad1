# ============================================================================
# Makefile: synthesis, layout stages and checks of websterite_sch
# ============================================================================

# Bank count: the RTL's default unless make is given another
NUM_BANKS  ?= $(shell sed -n 's/^ *parameter int NUM_BANKS *= *\([0-9]*\).*/\1/p' rtl/websterite_sch.sv)
ifeq ($(NUM_BANKS),)
$(error NUM_BANKS: no default found in rtl/websterite_sch.sv)
endif
THREADS    ?= 8

# Parallel checks of a whole sign-off run; lower it to run both grades side
# by side in the machine's memory
SIGNOFF_JOBS ?= $(THREADS)

# More options of the whole sign-off runs, such as --release
SIGNOFF_ARGS ?=

# Speed grade: empty for release 1.0 at 800 MHz, 1ghz for the 1 GHz grade,
# b16 for the 16-bank derivative at 800 MHz (run through its b16-* targets).
# The grade selects the build folder, the design description, the sign-off
# configuration, the settings file flow/grade_GRADE.tcl if there is one, and
# the clock periods through the SDC.
GRADE ?=
ifeq ($(GRADE),)
BUILD   := build
DESIGN  := design.json
SIGNOFF := signoff/websterite_sch.toml
else
BUILD   := build/$(GRADE)
DESIGN  := design_$(GRADE).json
SIGNOFF := signoff/websterite_sch_$(GRADE).toml
endif
ifeq ($(wildcard $(DESIGN)),)
$(error GRADE=$(GRADE): no design description $(DESIGN))
endif

SYNTH_DIR  := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout

# Revision 3 and later place spare cells between placement and the clock
# tree. The floorplan and placement stages then write PLACE_DIR, and the
# spare stage writes the placed database in LAYOUT_DIR.
PLACE_DIR ?= $(LAYOUT_DIR)
SPARES    ?=

# Spare plan of the spare stage and of the floorplan check
SPARE_SETTINGS ?= flow/spare_settings.tcl

# Outline that the floorplan check holds the layout to: core and die width
# and height in um, empty for release 1.0's
SPEC_OUTLINE ?=

# IR-drop feed points of the grade's outline, generated from its floorplan
POWER_SOURCES ?= signoff/power_sources.toml

# Setup margin of the clock tree stage's repair in ps; empty for the
# released 20 ps
CTS_SETUP_MARGIN ?=

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC := constraints/websterite_sch.sdc
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')
PERIOD_PS := $(shell python3 -c 'print(round($(PERIOD_NS) * 1000))')
GRADE_SETTINGS := $(wildcard flow/grade_$(GRADE).tcl)

# Committed hand-off views of the grade
VIEWS_DIR := $(if $(GRADE),views/$(GRADE),views)

SYNTH_NETLIST := $(SYNTH_DIR)/websterite_sch.synth.v

export THREADS GRADE SIGNOFF_JOBS SIGNOFF_ARGS CTS_SETUP_MARGIN SPARE_SETTINGS

# One stage at a time, each with THREADS threads
.NOTPARALLEL:

# A recipe that fails leaves no target behind, so the next make redoes it
.DELETE_ON_ERROR:

all: place

include tools/tools.mk

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns only when the content of its inputs changes: its stamp holds
# their sha256 sums and is rewritten only when these differ.
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo "NUM_BANKS=$(NUM_BANKS)"; [ -z "$(GRADE)" ] || echo "GRADE=$(GRADE)"; $(2) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

FLOW_COMMON := flow/kit.tcl flow/settings.tcl $(GRADE_SETTINGS)

$(BUILD)/stamps/synth: FORCE
	$(call content_stamp,$(RTL) $(SDC) tools/synth.tcl $(FLOW_COMMON))

$(BUILD)/stamps/floorplan: FORCE | $(SYNTH_NETLIST)
	$(call content_stamp,$(SYNTH_NETLIST) $(SDC) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl)

$(BUILD)/stamps/scan_swap: FORCE | $(PLACE_DIR)/floorplan.odb
	$(call content_stamp,$(PLACE_DIR)/floorplan.odb $(FLOW_COMMON) flow/scan_swap.tcl)

$(BUILD)/stamps/place: FORCE | $(PLACE_DIR)/scan_swap.odb
	$(call content_stamp,$(PLACE_DIR)/scan_swap.odb $(SDC) $(FLOW_COMMON) flow/place.tcl flow/scan_chains.tcl flow/metrics.tcl flow/port_buffers.tcl)

FORCE:

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(abspath $(RTL)) > $(SYNTH_DIR)/rtl.f
	$(SYNTH_RUN) $(SYNTH_DIR)/rtl.f $(SDC) $(NUM_BANKS) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -m1 "cells$$" $(SYNTH_DIR)/cell_usage.rpt

# ============================================================================
# Layout
# ============================================================================

# run_stage NAME: one layout script with its log, checked for dropped names
LAYOUT_ENV = FLOW_BUILD=$(PLACE_DIR) NUM_BANKS=$(NUM_BANKS) SYNTH_NETLIST=$(SYNTH_NETLIST)
define run_stage
	@mkdir -p $(PLACE_DIR)
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/$(1).tcl > $(PLACE_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/$(1).log; exit 1; }
	$(LAYOUT_LOG_CHECK) $(PLACE_DIR)/$(1).log
endef

floorplan: $(PLACE_DIR)/floorplan.odb

$(PLACE_DIR)/floorplan.odb: $(BUILD)/stamps/floorplan
	$(call run_stage,floorplan)
	@grep "^floorplan:" $(PLACE_DIR)/floorplan.log

$(PLACE_DIR)/scan_swap.odb: $(BUILD)/stamps/scan_swap
	$(call run_stage,scan_swap)
	@grep "^scan_swap:" $(PLACE_DIR)/scan_swap.log

place: $(LAYOUT_DIR)/place.odb

$(PLACE_DIR)/place.odb: $(BUILD)/stamps/place
	$(call run_stage,place)
	@grep "^scan_chains:\|^metrics:" $(PLACE_DIR)/place.log

# Spare cells over the placed rows, in the chains and on the clock root,
# ahead of the clock tree
ifneq ($(SPARES),)
$(BUILD)/stamps/spares: FORCE | $(PLACE_DIR)/place.odb
	$(call content_stamp,$(PLACE_DIR)/place.odb $(PLACE_DIR)/scan_chains.txt $(FLOW_COMMON) flow/spares.tcl $(SPARE_SETTINGS))

$(LAYOUT_DIR)/place.odb: $(BUILD)/stamps/spares
	@mkdir -p $(LAYOUT_DIR)
	FLOW_BUILD=$(PLACE_DIR) SPARES_BUILD=$(LAYOUT_DIR) $(LAYOUT_RUN) flow/spares.tcl > $(LAYOUT_DIR)/spares.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/spares.log; exit 1; }
	$(LAYOUT_LOG_CHECK) $(LAYOUT_DIR)/spares.log
	cp $(PLACE_DIR)/floorplan.def $(LAYOUT_DIR)/floorplan.def
	@grep "^spares:" $(LAYOUT_DIR)/spares.log
endif

# Picture of the placed layout
picture: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/place.odb
	PICTURE_DEF=$(LAYOUT_DIR)/place.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# ============================================================================
# Checks
# ============================================================================

early: $(LAYOUT_DIR)/place.odb
	signoff run $(SIGNOFF) -j $(THREADS) --early $(LAYOUT_DIR)/place.def

# The placed design by default; CHECK_DEF may name a routed one
CHECK_DEF ?= $(LAYOUT_DIR)/place.def

check-floorplan: $(LAYOUT_DIR)/place.odb
	FLOORPLAN_DEF=$(PLACE_DIR)/floorplan.def PLACED_DEF=$(CHECK_DEF) \
	FLOW_SETTINGS=flow/settings.tcl SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains.txt \
	SPARES=$(SPARES) SPARE_SETTINGS=$(SPARE_SETTINGS) SPEC_OUTLINE="$(SPEC_OUTLINE)" \
	    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Worst slack of each path class, at a stage's database: place, cts, route,
# eco or final
PATHS_STAGE ?= place
PATHS_SPEF  ?=

path-classes:
	PATHS_DB=$(if $(filter place,$(PATHS_STAGE)),$(LAYOUT_DIR)/place.odb,$(BUILD)/backend/$(PATHS_STAGE).odb) \
	PATHS_STAGE=$(PATHS_STAGE) PATHS_SPEF=$(PATHS_SPEF) $(LAYOUT_RUN) flow/path_classes.tcl 2>&1 | grep "^paths:\|rror"

check-failures:
	scripts/show_failures.sh

# Each macro clock gate's enable against its macro's enable, and its test
# enable against scan_en, in a netlist from revision 5 on. It reads the
# netlist as it stands and never rebuilds it.
GATE_NETLIST ?= $(BACKEND_DIR)/final.v
GATE_BANKS   ?= $(NUM_BANKS)
GATE_TABLES  ?= 4

gate-enables:
	python3 scripts/gate_enables.py --banks $(GATE_BANKS) --tables $(GATE_TABLES) $(GATE_NETLIST)

# IR feed points of the committed sign-off file, against the floorplan's M7 straps
power-sources: $(PLACE_DIR)/floorplan.odb
	SOURCES_DEF=$(PLACE_DIR)/floorplan.def SOURCES_OUT=$(BUILD)/$(notdir $(POWER_SOURCES)) \
	    openroad -exit -no_init -no_splash scripts/power_sources.tcl
	diff -u $(POWER_SOURCES) $(BUILD)/$(notdir $(POWER_SOURCES))

model:
	$(MAKE) -C model

# Testbench in Verilator: every run of design.json must end with BENCH PASS,
# ahead of the closing report that the simulator prints after it
BENCH_DIR     ?= $(BUILD)/testbench
BENCH_FILES   ?= tb/files.f
BENCH_INCLUDE ?= tb

bench:
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -I$(BENCH_INCLUDE) \
	    --top-module websterite_sch_tb -Mdir $(BENCH_DIR)/obj -o bench \
	    --output-split-cfuncs 1000 --output-groups 4 -j $(THREADS) -CFLAGS -O1 -f $(BENCH_FILES) \
	    > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@failed=0; index=0; \
	while read -r plusargs; do \
	    index=$$((index + 1)); log=$(BENCH_DIR)/run$$index.log; \
	    $(BENCH_DIR)/obj/bench $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "PASS $$plusargs"; \
	    else \
	        echo "FAIL $$plusargs (exit $$status, $$log)"; failed=$$((failed + 1)); \
	    fi; \
	done < $(BENCH_DIR)/runs.txt; \
	[ $$failed -eq 0 ]

# Four-state check of the RTL: no control output unknown after reset. The
# simulator's warnings go to their own file, so the last line of the log is
# the check's verdict.
XCHECK_SOURCES ?= $(RTL) models/*.v
XCHECK_DIR     ?= $(BUILD)/xcheck
XCHECK_ARGS    ?=

xcheck:
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' tests/xcheck/xcheck_tb.sv $(XCHECK_SOURCES) > $(XCHECK_DIR)/files.f
	$(SIM4_RUN) $(XCHECK_DIR)/files.f --top xcheck_tb --seed 1 $(XCHECK_ARGS) > $(XCHECK_DIR)/xcheck.log 2> $(XCHECK_DIR)/xcheck.err; \
	    status=$$?; tail -3 $(XCHECK_DIR)/xcheck.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -1 $(XCHECK_DIR)/xcheck.log)" = "XCHECK PASS" ]

# Scan shift through every chain of the placed netlist
SCAN_CHAINS  ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_NETLIST ?= $(LAYOUT_DIR)/place.v
SCAN_DIR     ?= $(BUILD)/scan

scan-flush: $(LAYOUT_DIR)/place.odb
	$(MAKE) scan-flush-run

scan-flush-run: $(BUILD)/sim/cells.f
	@mkdir -p $(SCAN_DIR)
	tclsh scripts/scan_flush.tcl $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_DIR)
	$(SIM4_GATE_RUN) $(SCAN_DIR)/files.f --top flush_tb --seed 1 > $(SCAN_DIR)/flush.log 2> $(SCAN_DIR)/flush.err; \
	    status=$$?; tail -3 $(SCAN_DIR)/flush.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -1 $(SCAN_DIR)/flush.log)" = "SCAN FLUSH PASS" ]

# ============================================================================
# CI
# ============================================================================

# Each step is counted by scripts/ci_steps.sh; CI runs on four threads.
# It takes the layout of each configuration: revision 7 in the 20-bank slot
# at 800 MHz, with its coverage and mutants and its flow through the spare
# stage (flow/rev7.mk), revision 8 of the 1 GHz grade (flow/rev8.mk) and the
# 16-bank derivative (flow/b16.mk). The released revisions keep their own
# steps in ci-released, which runs outside CI at release 1.7.
ci:
	THREADS=4 scripts/ci_steps.sh ci-rev7-checks rev7-early rev7-check-floorplan rev7-equivalence \
	    ci-rev8-checks rev8-early rev8-check-floorplan ci-b16

ci-released:
	THREADS=4 scripts/ci_steps.sh ci-signoff place equivalence early check-floorplan \
	    ci-grade-lock ci-grade-early ci-grade-floorplan ci-eco1 ci-grade-eco1 \
	    ci-rev3 ci-grade-rev3 ci-eco2 ci-grade-eco2 ci-rev5-checks

ci-signoff:
	signoff run $(SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants

ci-grade-lock:
	signoff run signoff/websterite_sch_1ghz.toml -j $(THREADS) --only lock

ci-grade-early:
	$(MAKE) early GRADE=1ghz

ci-grade-floorplan:
	$(MAKE) check-floorplan GRADE=1ghz

# Functional ECO 1: the patched copies, the lock, the design description and
# the testbench of the revision; its coverage and mutants run in make signoff
ci-eco1:
	$(MAKE) eco1-sources
	signoff run $(ECO1_SIGNOFF) -j $(THREADS) --only lock,design,bench

ci-grade-eco1:
	$(MAKE) eco1-sources GRADE=1ghz
	signoff run signoff/websterite_sch_1ghz_eco1.toml -j $(THREADS) --only lock,design

# Revision 3: its flow through the spare stage with the early run and the
# floorplan check, and the lock and design checks of both grades
ci-rev3:
	$(MAKE) rev3-early
	$(MAKE) rev3-check-floorplan
	signoff run $(REV3_SIGNOFF) -j $(THREADS) --only lock,design

ci-grade-rev3:
	$(MAKE) rev3-sources GRADE=1ghz
	signoff run signoff/websterite_sch_1ghz_rev3.toml -j $(THREADS) --only lock,design

# Revision 4: the patched copies, the lock, the design description and the
# testbench; the metal-only layout and its sign-off run in make signoff-eco2
ci-eco2:
	$(MAKE) eco2-sources
	signoff run $(ECO2_SIGNOFF) -j $(THREADS) --only lock,design,bench

ci-grade-eco2:
	$(MAKE) eco2-sources GRADE=1ghz
	signoff run signoff/websterite_sch_1ghz_eco2.toml -j $(THREADS) --only lock,design

.PHONY: ci-rev3 ci-grade-rev3 ci-eco2 ci-grade-eco2

.PHONY: all synth floorplan place picture bench early check-floorplan check-failures gate-enables power-sources model xcheck scan-flush scan-flush-run path-classes ci ci-released ci-signoff ci-grade-lock ci-grade-early ci-grade-floorplan ci-eco1 ci-grade-eco1

# ============================================================================
# Clock tree, routing and hand-off views
# ============================================================================

include flow/backend.mk
include flow/eco1.mk
include flow/rev3.mk
include flow/eco2.mk
include flow/b16.mk
include flow/rev5.mk
include flow/rev6.mk
include flow/rev7.mk
include flow/rev8.mk

# ============================================================================
# Sign-off
# ============================================================================

# Every stage from the checkout to the GDS and the views, ECO included, then
# the sign-off command and the project's own checks on the routed design,
# and the same for functional ECO 1 on that design. Each step runs even
# after one has failed, and the target fails if any did.
SIGNOFF_STEPS := signoff-run power-sources scan-flush-routed xcheck clock-targets slvt-share check-floorplan boundary-timing

signoff: backend
	CI_LOGS=$(BUILD)/ci/logs scripts/ci_steps.sh $(SIGNOFF_STEPS) $(ECO1_STEPS)

# Every revision of the grade: the released layout and ECO 1, revision 3
# and ECO 2, one after the other
signoff-all: signoff signoff-rev3 signoff-eco2

signoff-run: backend
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Scan shift through every chain of the routed netlist
scan-flush-routed: $(BACKEND_DIR)/final.odb
	$(MAKE) scan-flush-run SCAN_NETLIST=$(BACKEND_DIR)/final.v SCAN_DIR=$(BUILD)/scan_routed

slvt-share: $(BACKEND_DIR)/final.odb
	SHARE_DEF=$(BACKEND_DIR)/final.def openroad -exit -no_init -no_splash scripts/slvt_share.tcl

# Port budgets at SS against the committed abstract and timing model, as
# the chip will read them
boundary-timing:
	BOUNDARY_LEF=$(VIEWS_DIR)/$(VIEW_CELL).lef BOUNDARY_LIB=$(VIEWS_DIR)/$(VIEW_CELL)_SS.lib BOUNDARY_DIR=$(BUILD)/boundary \
	BOUNDARY_PERIOD_PS=$(PERIOD_PS) \
	    openroad -exit -no_init -no_splash scripts/boundary_timing.tcl

.PHONY: signoff signoff-all signoff-run scan-flush-routed slvt-share boundary-timing

# ============================================================================
# Pictures for the README
# ============================================================================

# doc/images/*.png are generated here and committed; ImageMagick scales them
readme-pictures: $(LAYOUT_DIR)/placed.png $(BACKEND_DIR)/routed.png
	mkdir -p doc/images
	convert $(LAYOUT_DIR)/placed.png -resize 640x doc/images/placed.png
	convert $(BACKEND_DIR)/routed.png -resize 640x doc/images/routed.png

.PHONY: readme-pictures
