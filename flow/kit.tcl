# ============================================================================
# kit.tcl: ASAP7 views and cell choices for every stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Liberty by corner: LVT first (flops and clock cells), then RVT and SLVT
proc kit_libraries {corner} {
    global lib_dir
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# SRAM views are typical only and serve every corner
set macro_libraries [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeregfile_64x64.lef]

# Barred cells
#   x1p, xp        weak cells whose pins crowd the lower layers
#   ICG            clock gates only as instantiated
#   Q-output flops no scan twin, as the flops with set and reset
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    ICG*
    DFFHQx4_*
    DFFLQx4_*
    DFFASRHQNx1_*
}

# SLVT serves logic gates alone. Buffers, inverters and flops, which are
# half the cells or more, stay LVT or RVT, and that keeps SLVT well under a
# quarter of the cells; every stage measures the share.
lappend dont_use_cells \
    BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL HB*_ASAP7_75t_SL \
    DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# A speed grade bars the cells of its Vt plan. Its file holds only the
# settings that differ from release 1.0, and settings.tcl reads it again.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
if {$grade ne ""} {
    source flow/grade_$grade.tcl
    lappend dont_use_cells {*}$grade_dont_use
}

# Synthesis maps to plain flops; the scan swap brings SDFH in later
set synthesis_dont_use [concat $dont_use_cells SDF*]

# Thread count from make, which pins it so that runs repeat
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t
