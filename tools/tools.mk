# ============================================================================
# tools.mk: commands of the synthesis, layout and equivalence tools
# ============================================================================

# Synthesis: gatesyn with tools/synth.tcl (8 threads set in the script)
SYNTH_RUN = gatesyn tools/synth.tcl

# Layout: laypnr runs the OpenROAD scripts of flow/ (8 threads set in them)
LAYOUT_RUN = laypnr -exit

# ============================================================================
# Equivalence: the last netlist of the flow against the RTL
# ============================================================================

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one level below.
EQ_DIR       = $(BUILD)/eqcheck
EQ_THREADS   = $(THREADS)
EQ_WALL_S    = 3600
EQ_NETLIST   = $(LAYOUT_DIR)/place.odb
EQ_LIBERTY   = $(shell tclsh tools/liberty_list.tcl)

# equivalence is the project's name of the step, eqcheck the tool's
eqcheck: equivalence

equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	gatesyn ref --top websterite_sch -G NUM_BANKS=$(NUM_BANKS) $(addprefix --lib ,$(EQ_LIBERTY)) \
	    --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1
	EQ_OUT=$(EQ_DIR)/in/net.v FLOW_BUILD=$(LAYOUT_DIR) $(LAYOUT_RUN) tools/eqcheck_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	tclsh tools/eqcheck_job.tcl $(EQ_THREADS) $(EQ_WALL_S) $(EQ_LIBERTY) > $(EQ_DIR)/job.yaml
	cd $$(readlink -f $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: eqcheck exit $$status"; exit 1; fi
	@echo "equivalence: place netlist equals the RTL"

.PHONY: eqcheck equivalence

# ============================================================================
# Layout logs
# ============================================================================

# A constraint or query that names nothing is only a warning in laypnr
LAYOUT_LOG_CHECK = tools/check_layout_log.sh

# ============================================================================
# Four-state simulation
# ============================================================================

# SIM4_RUN FILELIST --top TOP --seed N; the gate form adds the kit's cells
SIM4_RUN      = poppy sim -f
SIM4_GATE_RUN = poppy sim -nospecify -f $(BUILD)/sim/cells.f -f

$(BUILD)/sim/cells.f: tools/cell_models.sh
	tools/cell_models.sh $(BUILD)/sim
