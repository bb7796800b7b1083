# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1, TopMetal1 upright and TopMetal2 across the whole L, inside a
# ring on both. The reserved corner's obstructions cut the ring and the straps
# there. The pad feeds are added after the grid.
#
# TopMetal2 lines of a pair stand 5 um apart, because the kit's rule TM2.bR
# asks for 5 um beside a line wider than 5 um over a run of more than 50 um.
# TopMetal1 has no such rule and keeps 3 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings {3.0 5.0} -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 3.0 -pitch 75.6 -offset 30.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 5.0 -pitch 75.6 -offset 56.0 \
  -extend_to_core_ring

# The ring turns in around the reserved corner: a pair across the corner's north
# edge and a pair up its east edge close the L. They run on as straps.
source [file join [file dirname [info script]] corner.tcl]
lassign [reserved_corner] corner_x0 corner_y0 corner_x1 corner_y1
set corner_width [ord::dbu_to_microns [expr {$corner_x1 - $corner_x0}]]
set corner_height [ord::dbu_to_microns [expr {$corner_y1 - $corner_y0}]]
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 200.0 -number_of_straps 1 \
  -offset [expr {$corner_height + 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 3.0 -pitch 200.0 -number_of_straps 1 \
  -offset [expr {$corner_width + 4.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The macros bring their supplies up as Metal4 stripes (VDD!, VDDARRAY!, VSS!).
# Metal5 straps across them join those stripes to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
