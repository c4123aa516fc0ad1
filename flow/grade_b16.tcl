# ============================================================================
# grade_b16.tcl: settings of the 16-bank derivative that differ
# ============================================================================

# Outline by the rule of the Websterite-SCH Specification, section 10, for
# revision 4's RTL at 16 banks: its 6,891.7 um2 of standard cells and
# 12,172.2 um2 of macros fill 48% of a 3:2 core of 244.026 x 162.540 um
# (4,519 sites by 602 rows). With the 2.160 um pin margin the die is
# 248.346 x 166.860 um. The other settings are release 1.0's but for the
# power grid below.
set core_width       244.026
set core_height      162.540

# Cells: release 1.0's Vt plan, with nothing more barred
set grade_dont_use {}

# Power grid over the table memories. They sit 6.5 um lower than in
# release 1.0, between two M6 straps where release 1.0's met three, and the
# first sign-off run found 3.6% drop on VDD at their pins against 1.2% at
# most elsewhere. M5 straps over them at half the core pitch, as in the 1 GHz
# grade, left 3.0%. M6 straps at half the released pitch over the whole core
# give the tables five crossings, which took the drop to 1.4%.
set table_strap_pitch 2.700
set core_m6_pitch     5.400
