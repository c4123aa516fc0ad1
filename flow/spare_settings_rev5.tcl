# ============================================================================
# spare_settings_rev5.tcl: spare cell plan of revision 5 in the 20-bank slot
# ============================================================================

# The derivative's plan (Websterite-SCH Specification, section 18.3) in the
# 20-bank slot, with the least set counts of section 19.5

# Sites
#   One set at the centre of every tile of the base pitch that is clear of
#   the macros, and one more at the centre of every quarter tile where the
#   control units hold most of the registers (and at least the minimum).
#   The control units now take in the chunk allocator and the bank
#   arbiters. A quarter tile that holds at least reach_minimum registers of
#   the register block gets a second set.
set spare_pitch       20.0
set control_share     0.5
set control_minimum   4
set control_units     {
    u_dispatch_control.* u_register_block.* g_port*u_address_generator.*
    u_intake.free_chunks* u_intake.start_row* u_intake.check_chunks* u_intake.beats_owed*
    u_intake.cursor_* u_intake.head_q* g_bank*u_bank_arbiter.*
}
set reach_units       {u_register_block.*}
set reach_minimum     2

# Least sets by region, which the floorplan check holds the layout to
set spare_sets_minimum {control 170 other 15}

# Flops
set spare_flops       20
set flops_per_chain   2
set flop_cell         SDFHx1_ASAP7_75t_R

# Cells of one set
#   Two buffers, one of them BUFx4, where revision 3 had one BUFx2; the
#   other gates as in revision 3. The tie-low cell drives every input of the
#   logic cells and the flop's D. The tie-high cell's output stays open for a
#   later fix that needs a 1.
set set_cells {
    inv_a   INVx1_ASAP7_75t_R
    inv_b   INVx1_ASAP7_75t_R
    buf     BUFx2_ASAP7_75t_R
    buf_b   BUFx4_ASAP7_75t_R
    nand2   NAND2x1_ASAP7_75t_R
    nor2    NOR2x1_ASAP7_75t_R
    and2    AND2x2_ASAP7_75t_R
    or2     OR2x2_ASAP7_75t_R
    aoi21   AOI21x1_ASAP7_75t_R
    oai21   OAI21x1_ASAP7_75t_R
    ao22    AO22x1_ASAP7_75t_R
    xor2    XOR2x1_ASAP7_75t_R
    xnor2   XNOR2x1_ASAP7_75t_R
}
set tie_low_cell      TIELOx1_ASAP7_75t_R
set tie_high_cell     TIEHIx1_ASAP7_75t_R

# Most loads of one spare gate in a patch; a gate with more is cloned
set spare_fanout      2
