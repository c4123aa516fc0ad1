#!/usr/bin/env bash
# ============================================================================
# show_failures.sh: each own check run on its bad input
# ============================================================================
# Passes only when every check fails on the inputs in tests/cases/.

set -uo pipefail

cases=tests/cases
out=build/ci/failures
mkdir -p "$out"
openroad_run="openroad -exit -no_init -no_splash"
shown=0
missed=0

# expect_failure NAME COMMAND...: the command must exit non-zero
expect_failure() {
    local name=$1
    shift
    if env "$@" >"$out/$name.log" 2>&1; then
        echo "MISSED $name: passed on a bad input"
        missed=$((missed + 1))
    else
        echo "FAILED $name, as it must:"
        grep -E '^(FAIL|Error|ERROR|\[ERROR)|FAIL|^scan_flush:|^check_layout_log:|^usage' "$out/$name.log" | head -n 20 | sed 's/^/    /'
        shown=$((shown + 1))
    fi
}

# Floorplan check
expect_failure floorplan_targets \
    FLOORPLAN_DEF=$cases/floorplan/bad_placed.def PLACED_DEF=$cases/floorplan/bad_placed.def \
    FLOW_SETTINGS=$cases/floorplan/bad_settings.tcl SCAN_CHAINS=$cases/floorplan/bad_chains.txt \
    $openroad_run scripts/check_floorplan.tcl
expect_failure floorplan_truncated_def \
    FLOORPLAN_DEF=$cases/floorplan/truncated.def PLACED_DEF=$cases/floorplan/bad_placed.def \
    FLOW_SETTINGS=$cases/floorplan/bad_settings.tcl $openroad_run scripts/check_floorplan.tcl
expect_failure floorplan_missing_settings \
    FLOORPLAN_DEF=$cases/floorplan/bad_placed.def PLACED_DEF=$cases/floorplan/bad_placed.def \
    FLOW_SETTINGS=$cases/floorplan/absent.tcl $openroad_run scripts/check_floorplan.tcl

# Feed point generator
expect_failure power_sources_no_grid \
    SOURCES_DEF=$cases/floorplan/bad_placed.def SOURCES_OUT=$out/power_sources.toml \
    $openroad_run scripts/power_sources.tcl

# Clock targets: a layout without the lite clock gate, and a missing DEF
expect_failure clock_targets_no_lite_clock \
    CLOCK_DEF=$cases/floorplan/bad_placed.def $openroad_run scripts/clock_targets.tcl
expect_failure clock_targets_missing_def \
    CLOCK_DEF=$cases/floorplan/absent.def $openroad_run scripts/clock_targets.tcl

# SLVT share
expect_failure slvt_share_heavy SHARE_DEF=$cases/slvt/slvt_heavy.def $openroad_run scripts/slvt_share.tcl

# Scan flush testbench generator, then the simulations through make
expect_failure scan_flush_wrong_ports \
    tclsh scripts/scan_flush.tcl $cases/floorplan/bad_chains.txt $cases/scan/short_chains.v $out/scan_generator
expect_failure scan_flush_wrong_length \
    make --no-print-directory scan-flush-run SCAN_CHAINS=$cases/scan/long_chains.txt \
    SCAN_NETLIST=$cases/scan/short_chains.v SCAN_DIR=$out/scan
expect_failure scan_flush_stopped_macro_clock \
    make --no-print-directory scan-flush-run SCAN_CHAINS=$cases/scan/two_flop_chains.txt \
    SCAN_NETLIST=$cases/scan/stopped_macro_clock.v SCAN_DIR=$out/scan_macro
expect_failure xcheck_unreset_irq \
    make --no-print-directory xcheck XCHECK_SOURCES=$cases/xcheck/unreset_irq.sv XCHECK_DIR=$out/xcheck

# Boundary timing: the committed SS model with the completion ready input
# made 2 ns slower to set up, and an abstract without pins
python3 - views/websterite_sch_SS.lib "$out/slow_cpl_ready.lib" <<'SLOW'
import re, sys
text = open(sys.argv[1]).read()
pin = text.index('pin("cpl_ready")')
end = text.index('\n    pin(', pin + 1)
groups = text[pin:end].split("timing() {")
def slower(match):
    return re.sub(r"[\d.]+", lambda number: f"{float(number.group()) + 2000:.2f}", match.group())
groups = [re.sub(r'values\([^)]*\)', slower, group) if "setup_rising" in group else group for group in groups]
open(sys.argv[2], "w").write(text[:pin] + "timing() {".join(groups) + text[end:])
SLOW
expect_failure boundary_slow_model \
    BOUNDARY_LEF=views/websterite_sch.lef BOUNDARY_LIB=$out/slow_cpl_ready.lib BOUNDARY_DIR=$out/boundary BOUNDARY_PERIOD_PS=1250 \
    $openroad_run scripts/boundary_timing.tcl
expect_failure boundary_no_pins \
    BOUNDARY_LEF=$cases/floorplan/bad_placed.def BOUNDARY_LIB=views/websterite_sch_SS.lib BOUNDARY_DIR=$out/boundary BOUNDARY_PERIOD_PS=1250 \
    $openroad_run scripts/boundary_timing.tcl

expect_failure boundary_no_period \
    BOUNDARY_LEF=views/websterite_sch.lef BOUNDARY_LIB=views/websterite_sch_SS.lib BOUNDARY_DIR=$out/boundary BOUNDARY_PERIOD_PS=fast \
    $openroad_run scripts/boundary_timing.tcl

# Macro clock gates: the bank gate's enable moved to the table write enable,
# a bank count above the netlist's, and a missing netlist
gates=$cases/gate_enables/macro_gates.v
if ! python3 scripts/gate_enables.py --banks 1 --tables 1 $gates > "$out/gate_enables_case.log" 2>&1; then
    echo "MISSED gate_enables: the case netlist fails before its enable is moved"
    missed=$((missed + 1))
fi
sed 's/\.ENA(bank_enable)/.ENA(table_write)/' $gates > "$out/moved_enable.v"
if cmp -s $gates "$out/moved_enable.v"; then
    echo "MISSED gate_enables_moved_enable: the case netlist has no bank gate enable to move"
    missed=$((missed + 1))
fi
expect_failure gate_enables_moved_enable python3 scripts/gate_enables.py --banks 1 --tables 1 "$out/moved_enable.v"
expect_failure gate_enables_count python3 scripts/gate_enables.py --banks 2 --tables 1 $gates
expect_failure gate_enables_missing python3 scripts/gate_enables.py --banks 1 --tables 1 $cases/gate_enables/absent.v

# Layout log: a grid that the layout tool joined by itself
expect_failure layout_log_grid_repair tools/check_layout_log.sh tools/grid_repair.log

echo "show_failures: $shown failed as they must, $missed passed on a bad input"
[ "$missed" -eq 0 ]
