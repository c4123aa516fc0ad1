# ============================================================================
# grade_b16.tcl: settings of the 16-bank derivative that differ
# ============================================================================

# Outline by the rule of the Websterite-SCH Specification, section 10, for
# revision 4's RTL at 16 banks: its 6,891.7 um2 of standard cells and
# 12,172.2 um2 of macros fill 48% of a 3:2 core of 244.026 x 162.540 um
# (4,519 sites by 602 rows). With the 2.160 um pin margin the die is
# 248.346 x 166.860 um. Every other setting is release 1.0's: macro halos,
# channels, strips, straps, routing layers, placement density and chains.
set core_width       244.026
set core_height      162.540

# Cells: release 1.0's Vt plan, with nothing more barred
set grade_dont_use {}
