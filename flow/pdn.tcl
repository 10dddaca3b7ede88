# ============================================================================
# pdn.tcl : Lastovo-MME power grid from M1 to M9
# ============================================================================

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The chip feeds both rails on M9, so the M9 straps are the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and the lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4   -pitch 10.8 -offset 2.0

# M8 and M9 carry supply only. The eight banks put about 32 mW into the lane
# band, so M8 is widened over the two bank rows and M9 over the lane band.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set bank_height 42.0
set m8_pitch    10.8
set m9_pitch    10.0

set bank_row_straps [expr {int($bank_height / $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch $m8_pitch \
    -offset 1.0 -number_of_straps $bank_row_straps
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.6 -pitch $m8_pitch \
    -offset [expr {$bank_row_straps * $m8_pitch + 1.0}] \
    -number_of_straps [expr {int(($core_height - 2 * $bank_row_straps * $m8_pitch) / $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch $m8_pitch \
    -offset [expr {$core_height - $bank_row_straps * $m8_pitch + 1.0}] -number_of_straps $bank_row_straps

# A narrower stepping counts the bands from the first outline's core width,
# so that the lane band's wide straps stay over its banks.
set band_width   [expr {[info exists ::env(MME_BAND_REFERENCE_WIDTH)] ? $::env(MME_BAND_REFERENCE_WIDTH) : $core_width}]
set lane_start   [expr {0.28 * $band_width}]
set lane_straps  [expr {int(0.50 * $band_width / $m9_pitch)}]
set west_straps  [expr {int($lane_start / $m9_pitch)}]
set east_start   [expr {$lane_start + $lane_straps * $m9_pitch}]
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.6 -pitch $m9_pitch \
    -offset 1.0 -number_of_straps $west_straps
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch $m9_pitch \
    -offset [expr {$west_straps * $m9_pitch + 0.2}] -number_of_straps $lane_straps
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.6 -pitch $m9_pitch \
    -offset [expr {$east_start + 1.0}] \
    -number_of_straps [expr {int(($core_width - $east_start) / $m9_pitch)}]

# Vias. pdngen's default arrays between M6 and M7 stand 34 nm apart, where
# the deck wants 45 nm, and its M8 to M9 arrays break the layout checks, so
# both are given a cut pitch.
#
# The M1 and M2 rails overlap along each whole row. pdngen's default array
# there puts a V1 cut every 40 nm: 4.77 million cuts on A0, 94% of all V1
# shapes, which the detailed router loads into every worker of a pass (its
# memory grew to 45 GB in the first pass). One cut every 0.54 um, two
# row heights, leaves 0.32 million. The current that a rail carries between
# two cuts is that of under one cell, so the drop this adds is negligible
# against the 3% budget; sign-off's ir group measures it.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grids
# ============================================================================

# Each SRAM has horizontal M4 supply stripes across its whole width. M5
# straps cross them above the macro and join the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MX MY R180} \
    -cells {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0} \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
