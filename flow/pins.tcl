# ============================================================================
# pins.tcl : Lastovo-MME pin placement by edge and order
# ============================================================================

# West, north and south pins are placed at fixed distances from the west and
# south die edges, and east pins at fixed heights on the east edge, so that a
# narrower outline keeps the west, north and south coordinates and moves the
# east pins with the edge, in the same order and spacing.

# ORFS sources this file inside a procedure, so the values that the
# procedures below share are made global.
global die_width die_height pin_width pin_length track_pitch track_offset placed_pins

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core       [$block getCoreArea]
set core_x0    [expr {[$core xMin] / double($dbu)}]
set core_y0    [expr {[$core yMin] / double($dbu)}]
set core_y1    [expr {[$core yMax] / double($dbu)}]

# North and south positions count from A0's core width. B0 loses less than
# the clear east strip of 0.06 W, so it keeps them.
set reference_width $::env(MME_PIN_REFERENCE_WIDTH)

set track_pitch  0.048
set track_offset 0.012
set pin_width    0.024
set pin_length   0.192

# ============================================================================
# Helpers
# ============================================================================

# Port bits of a bus from bit 0 upwards, or the scalar port itself
proc port_bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    for {set index 0} {[$block findBTerm "$name\[$index\]"] ne "NULL"} {incr index} {
        lappend bits "$name\[$index\]"
    }
    if {![llength $bits]} {
        utl::error FLW 9301 "port $name not found"
    }
    return $bits
}

proc on_track {value} {
    global track_pitch track_offset
    return [expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}]
}

proc place_on_edge {edge names first last} {
    global die_width die_height pin_width pin_length track_pitch placed_pins
    set count [llength $names]
    set step  [expr {$count > 1 ? ($last - $first) / double($count - 1) : 0.0}]
    set step  [expr {max($track_pitch, floor($step / $track_pitch) * $track_pitch)}]
    set start [on_track [expr {($first + $last - $step * ($count - 1)) / 2.0}]]
    set index 0
    foreach name $names {
        set position [expr {$start + $index * $step}]
        switch -- $edge {
            west  { place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $position] -pin_size [list $pin_length $pin_width] }
            east  { place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - $pin_length / 2}] $position] -pin_size [list $pin_length $pin_width] }
            south { place_pin -pin_name $name -layer M5 -location [list $position [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length] }
            north { place_pin -pin_name $name -layer M5 -location [list $position [expr {$die_height - $pin_length / 2}]] -pin_size [list $pin_width $pin_length] }
        }
        lappend placed_pins $name
        incr index
    }
}

proc bus_list {args} {
    set names {}
    foreach name $args {
        lappend names {*}[port_bits $name]
    }
    return $names
}

set placed_pins {}

# ============================================================================
# West edge: network solver
# ============================================================================

# sol_stamp_ready selects hold or advance on every stamp output register, so
# it enters in the middle of the stamp pins.
set stamp_data    [port_bits sol_stamp_data]
set stamp_half    [expr {[llength $stamp_data] / 2}]
set west_pins [concat \
    [bus_list sol_step sol_volt_valid sol_volt_ready sol_volt_machine sol_volt_data] \
    [bus_list sol_stamp_valid sol_stamp_machine sol_stamp_beat] \
    [lrange $stamp_data 0 [expr {$stamp_half - 1}]] \
    [list sol_stamp_ready] \
    [lrange $stamp_data $stamp_half end]]
place_on_edge west $west_pins [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]

# ============================================================================
# East edge: shaft link and control port
# ============================================================================

set east_pins [bus_list \
    shaft_torque_valid shaft_torque_machine shaft_torque \
    shaft_state_valid shaft_state_machine shaft_speed shaft_angle \
    ctrl_clk ctrl_rst_n ctrl_req ctrl_write ctrl_addr ctrl_wdata ctrl_ack ctrl_rdata]
place_on_edge east $east_pins [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]

# ============================================================================
# South edge: probe stream
# ============================================================================

# The probe data comes from the LU array in the west band.
set probe_pins [bus_list probe_valid probe_data]
place_on_edge south $probe_pins \
    [expr {$core_x0 + 0.03 * $reference_width}] [expr {$core_x0 + 0.26 * $reference_width}]

# ============================================================================
# North edge: clock, reset and scan
# ============================================================================

# Each core chain's input and output sit together above the strip of flops
# that the chain is stitched through. The ctrl_clk chain is last, next to
# the control port, and nothing is placed in the east strip of 0.06 W.
set scan_inputs  [port_bits scan_in]
set scan_outputs [port_bits scan_out]
set chain_count  [llength $scan_inputs]
set core_chains  [expr {$chain_count - 1}]

set north_start [expr {$core_x0 + 0.02 * $reference_width}]
set north_end   [expr {$core_x0 + 0.90 * $reference_width}]
set chain_step  [expr {($north_end - $north_start) / $core_chains}]

for {set chain 0} {$chain < $core_chains} {incr chain} {
    set x [on_track [expr {$north_start + ($chain + 0.5) * $chain_step}]]
    place_on_edge north [list [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]] $x [expr {$x + 1.0}]
}

set ctrl_chain_x [on_track [expr {$core_x0 + 0.92 * $reference_width}]]
place_on_edge north [list [lindex $scan_inputs end] [lindex $scan_outputs end]] $ctrl_chain_x [expr {$ctrl_chain_x + 1.0}]

# The clock enters between the two chains nearest the centre of the lane
# band (0.28 W to 0.78 W).
set lane_centre  [expr {$core_x0 + 0.53 * $reference_width}]
set clock_border [expr {round(($lane_centre - $north_start) / $chain_step)}]
set clock_x [on_track [expr {$north_start + $clock_border * $chain_step}]]
place_on_edge north {core_rst_n core_clk scan_en} [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]

# ============================================================================
# Every port placed
# ============================================================================

set missing {}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 9302 "ports without a placed pin: $missing"
}
