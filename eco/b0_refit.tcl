# ============================================================================
# b0_refit.tcl : A0's final database refitted to the B0 outline
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MME_ROOT)/eco/row_solver.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MME_REFIT_FROM)
puts "b0_refit: $::env(MME_REFIT_FROM)"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

# ============================================================================
# Outlines
# ============================================================================

set a0_die  [$block getDieArea]
set a0_core [$block getCoreArea]
lassign [lmap value $::env(DIE_AREA) {to_dbu $value}]  die_x0 die_y0 die_x1 die_y1
lassign [lmap value $::env(CORE_AREA) {to_dbu $value}] core_x0 core_y0 core_x1 core_y1

# Only the east edge moves.
if {$die_x0 != [$a0_die xMin] || $die_y0 != [$a0_die yMin] || $die_y1 != [$a0_die yMax] ||
    $core_x0 != [$a0_core xMin] || $core_y0 != [$a0_core yMin] || $core_y1 != [$a0_core yMax]} {
    utl::error FLW 9701 "the B0 outline ($::env(DIE_AREA), core $::env(CORE_AREA)) differs from A0's other than at its east edge"
}
set shift [expr {$die_x1 - [$a0_die xMax]}]
if {$core_x1 - [$a0_core xMax] != $shift} {
    utl::error FLW 9702 "the die and the core must lose the same width"
}
puts "b0_refit: die [um [$a0_die xMax]] to [um $die_x1] um wide, core edge [um [$a0_core xMax]] to [um $core_x1] um, east pins move [um $shift] um"

# ============================================================================
# A0's design
# ============================================================================

# The design is the one held in A0's final database, with its clock gate
# clones and repair buffers. Every clock gate of the database is either a
# gate of the frozen netlist or a clone of one (name ending _clone<N>),
# and every gate of the netlist is there. The number of clones follows A0's
# placement (flow/pre_cts.tcl), and the cell count changes with every repair.
set netlist [file join $::env(RESULTS_DIR) 1_2_yosys.v]
if {![file exists $netlist]} {
    utl::error FLW 9711 "no synthesized netlist $netlist beside the start database"
}
set handle [open $netlist]
set netlist_gates [regexp -all -line {^\s*ICG\S+\s+\S+\s*\($} [read $handle]]
close $handle
set cells  0
set gates  0
set clones 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    incr cells
    if {[string match ICG* [$master getName]]} {
        if {[regexp {_clone[0-9]+$} [$inst getName]]} {
            incr clones
        } else {
            incr gates
        }
    }
}
if {$netlist_gates == 0 || $gates != $netlist_gates} {
    utl::error FLW 9712 "the start database holds $gates clock gates that are not clones, the synthesized netlist $netlist_gates"
}
set gates [expr {$gates + $clones}]
puts "b0_refit: $cells standard cells and $gates clock gates of A0"

# ============================================================================
# East pins
# ============================================================================

# Taken from A0's die before it changes: every port with a pin shape on
# A0's east edge, with its shapes and status.
set east_port_count 187
set a0_east_edge [$a0_die xMax]
set east_pins [dict create]
set east_names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes {}
    set on_edge 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$bpin getPlacementStatus] [$box getTechLayer] \
                                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box xMax] == $a0_east_edge} {
                set on_edge 1
            }
        }
    }
    if {$on_edge} {
        dict set east_pins [$bterm getName] $shapes
    }
    if {[string match shaft_* [$bterm getName]] || [string match ctrl_* [$bterm getName]]} {
        lappend east_names [$bterm getName]
    }
}
set found [lsort [dict keys $east_pins]]
if {$found ne [lsort $east_names] || [llength $found] != $east_port_count} {
    set strays {}
    foreach name $found {
        if {$name ni $east_names} {
            lappend strays $name
        }
    }
    utl::error FLW 9703 "[llength $found] ports on A0's east edge, expected the $east_port_count shaft_* and ctrl_* ports\
        ([llength $east_names] of them; others on the edge: [lrange $strays 0 9])"
}
puts "b0_refit: [llength $found] east ports on A0's edge at [um $a0_east_edge] um"

# A0 places of the standard cells, without taps
set a0_places [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || [[$inst getMaster] isBlock]} {
        continue
    }
    dict set a0_places [$inst getName] [$inst getLocation]
}

# ============================================================================
# Fill, wiring and the power grid
# ============================================================================

set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "b0_refit: $removed filler and decap cells removed"

set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wired
    }
    $net clearGuides
    if {[$net getSigType] in {POWER GROUND}} {
        $net destroySWires
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}
foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
}
puts "b0_refit: wires of $wired nets, their guides and pin access points removed, power grid removed"

# ============================================================================
# Clock tree and hold buffers
# ============================================================================

# The tree is every buffer between a clock port or a clock gate and the
# clock pins: the tree builder's buffers and dummy loads, its latency
# padding, the SRAM clock buffers of post_cts.tcl and any repair buffer on a
# clock net. Each clock pin is joined again to the port, gate or gate clone
# that drove its branch. The clones and the repair buffers on data nets
# stay.
proc lib_cell {inst} {
    return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc kind_count {kinds kind} {
    return [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
}

set roots {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend roots $net
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
        lappend roots [output_net $inst]
    }
}

set tree_cells [dict create]
set tree_kinds [dict create]
set tree_nets  {}
set moves      {}
foreach root $roots {
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set cell   [lib_cell $inst]
            set output [output_net $inst]
            if {$cell ne "" && ([get_property $cell is_buffer] || ([get_property $cell is_inverter] && $output eq "NULL"))} {
                dict set tree_cells [$inst getName] $inst
                if {![regexp {^(clkbuf_|clkload|delaybuf_|sram_clock_buffer_)} [$inst getName] -> kind]} {
                    set kind repair
                }
                dict incr tree_kinds $kind
                if {$output ne "NULL"} {
                    lappend queue $output
                    lappend tree_nets $output
                }
            } elseif {$cell ne "" && [get_property $cell is_inverter]} {
                utl::error FLW 9704 "clock inverter [$inst getName] below [$root getName]"
            } elseif {$net ne $root} {
                lappend moves $iterm $root
            }
        }
    }
}

foreach {iterm root} $moves {
    $iterm disconnect
    $iterm connect $root
}
set sink_roots [dict create]
foreach {iterm root} $moves {
    dict incr sink_roots [$root getName]
}
foreach net [lsort -unique $tree_nets] {
    odb::dbNet_destroy $net
}
dict for {name inst} $tree_cells {
    odb::dbInst_destroy $inst
}
foreach name [dict keys $sink_roots] {
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
puts "b0_refit: clock tree removed: [kind_count $tree_kinds clkbuf_] builder buffers,\
    [kind_count $tree_kinds clkload] dummy loads, [kind_count $tree_kinds delaybuf_] delay buffers,\
    [kind_count $tree_kinds sram_clock_buffer_] SRAM clock buffers, [kind_count $tree_kinds repair] repair buffers"
puts "b0_refit: [expr {[llength $moves] / 2}] clock pins joined to [dict size $sink_roots] clock ports and gates"

# A0's hold buffers were sized for A0's tree, and hold repair never takes
# one out, so they go with the tree and the hold repair after B0's tree adds
# what it needs. remove_buffers with no name would remove every buffer of
# the design, so an empty list stops the step.
set hold_names {}
set hold_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_names [$inst getName]
        set master [$inst getMaster]
        set hold_area [expr {$hold_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
if {![llength $hold_names]} {
    utl::error FLW 9713 "A0's database holds no hold buffers"
}
remove_buffers {*}$hold_names
foreach name $hold_names {
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 9714 "hold buffer $name was not removed"
    }
}
puts [format "b0_refit: %d hold buffers of A0 removed (%.1f um2)" [llength $hold_names] $hold_area]

# Every register, gate and SRAM clock pin is driven by its clock port or
# its clock gate again.
set loose {}
set drivers [dict create]
foreach inst [$block getInsts] {
    foreach pin_name {CLK clk} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ![dict exists $drivers $net]} {
            dict set drivers $net [driver_of $net]
        }
        set driver [expr {$net eq "NULL" ? "" : [dict get $drivers $net]}]
        if {$net eq "NULL" || ($driver ne "" && ![string match ICG* [[$driver getMaster] getName]])} {
            lappend loose "[$inst getName]/$pin_name ([expr {$driver eq "" ? "no net" : "[$driver getName] [[$driver getMaster] getName]"}])"
        }
    }
}
if {[llength $loose]} {
    utl::error FLW 9706 "[llength $loose] clock pins are not on a clock root after the tree was removed: [lrange $loose 0 9]"
}

# ============================================================================
# Die, core and east pins
# ============================================================================

set die [odb::Rect]
$die init $die_x0 $die_y0 $die_x1 $die_y1
$block setDieArea $die
set core [odb::Rect]
$core init $core_x0 $core_y0 $core_x1 $core_y1
$block setCoreArea $core

dict for {name shapes} $east_pins {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach shape $shapes {
        lassign $shape status layer x0 y0 x1 y1
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
        $bpin setPlacementStatus $status
    }
}
puts "b0_refit: [dict size $east_pins] east pins moved by [um $shift] um"

# ============================================================================
# Rows
# ============================================================================

# The rows that reach A0's core edge, by height, with the cells on them
set a0_core_x1 [$a0_core xMax]
set cut_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $core_x1} {
        dict set cut_rows [$box yMin] [list $row [$row getName] [$row getSite] {*}[$row getOrigin] \
                                           [$row getOrient] [$row getDirection] [$row getSpacing]]
    }
}
set site_width [[lindex [dict get $cut_rows [lindex [dict keys $cut_rows] 0]] 2] getWidth]

set row_cells [dict create]
set row_taps  [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $cut_rows $y] || $x < [lindex [dict get $cut_rows $y] 3]} {
        continue
    }
    if {[$master getHeight] != [[lindex [dict get $cut_rows $y] 2] getHeight]} {
        utl::error FLW 9707 "[$inst getName] is not one row high"
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict lappend row_taps $y $inst
    } else {
        dict lappend row_cells $y $inst
    }
}

dict for {y row} $cut_rows {
    lassign $row old_row name site x0 y0 orient direction spacing
    odb::dbRow_destroy $old_row
    odb::dbRow_create $block $name $site $x0 $y0 $orient $direction [expr {($core_x1 - $x0) / $spacing}] $spacing
}
puts "b0_refit: [dict size $cut_rows] rows cut at [um $core_x1] um"

# ============================================================================
# Taps
# ============================================================================

# Taps east of the cut go. Each cut row's own end tap moves to the row's
# new end, and an inner tap that it would overlap goes too.
set taps_removed 0
set taps_moved   0
dict for {y taps} $row_taps {
    set end_tap ""
    foreach tap $taps {
        if {[[$tap getBBox] xMax] == $a0_core_x1} {
            set end_tap $tap
        }
    }
    if {$end_tap eq ""} {
        utl::error FLW 9708 "the row at y [um $y] has no end tap"
    }
    set tap_width [[$end_tap getMaster] getWidth]
    set end_x [expr {$core_x1 - $tap_width}]
    set kept {}
    foreach tap $taps {
        if {$tap eq $end_tap} {
            continue
        }
        set box [$tap getBBox]
        if {[$box xMax] > $end_x} {
            odb::dbInst_destroy $tap
            incr taps_removed
        } else {
            lappend kept $tap
        }
    }
    $end_tap setPlacementStatus PLACED
    $end_tap setLocation $end_x $y
    $end_tap setPlacementStatus LOCKED
    lappend kept $end_tap
    incr taps_moved
    dict set row_taps $y $kept
}
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        incr tap_count
    }
}
puts "b0_refit: $taps_removed taps east of the cut removed, $taps_moved row-end taps moved to the cut, $tap_count taps"

# ============================================================================
# Tracks
# ============================================================================

foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)

# ============================================================================
# Power grid
# ============================================================================

$block clearGlobalConnect
source $::env(PDN_TCL)
pdngen

# ============================================================================
# Standard cells
# ============================================================================

# Each cut row is solved alone, with its cells in A0's order and at least
# squared movement from their targets (row_solver.tcl). A row whose cells
# do not fit between its taps stops the step.
#
# A cell's target is its A0 place with the row's span east of
# MME_REFIT_SPREAD_FROM (or of the row's west end, beside a macro, if that
# lies further east) pressed evenly into the shorter row. With A0's places
# as the targets (runs up to r31), every cell of the cut strip went into the
# few um beside the new edge: on r31's B0 the middle strip's cells east of
# 290 um filled 65 to 75% of the area against 55% elsewhere, the global
# router needed 12 extra passes, lane 3's wires took detours (setup -443 ps
# at the global route estimate) and the incremental routes after repair
# did not end. Pressed over the lane and east bands, the middle strip
# becomes about 8% denser everywhere instead.
set spread_x [to_dbu $::env(MME_REFIT_SPREAD_FROM)]
set moved_names  [dict create]
set a0_sites     [dict create]
set spilled_rows {}
set crossed 0
set row_cost 0.0
dict for {y row} $cut_rows {
    lassign $row old_row name site x0
    set start [expr {max($x0, $spread_x)}]
    set scale [expr {double($core_x1 - $start) / ($a0_core_x1 - $start)}]
    set cells {}
    if {[dict exists $row_cells $y]} {
        foreach inst [dict get $row_cells $y] {
            set a0_x   [lindex [$inst getLocation] 0]
            set offset [expr {$a0_x - $x0}]
            set width  [[$inst getMaster] getWidth]
            if {$offset % $site_width || $width % $site_width} {
                utl::error FLW 9711 "[$inst getName] is off the site grid"
            }
            if {$a0_x > $start} {
                set target_x [expr {$start + ($a0_x - $start) * $scale}]
            } else {
                set target_x $a0_x
            }
            dict set a0_sites [$inst getName] [expr {$offset / $site_width}]
            lappend cells [list [$inst getName] [expr {round(($target_x - $x0) / double($site_width))}] [expr {$width / $site_width}]]
        }
    }
    set cells [lsort -integer -index 1 $cells]

    set blocked {}
    foreach tap [dict get $row_taps $y] {
        set box [$tap getBBox]
        lappend blocked [list [expr {([$box xMin] - $x0) / $site_width}] [expr {([$box xMax] - $x0) / $site_width}]]
    }
    set blocked [lsort -integer -index 0 $blocked]
    set segments {}
    set lo 0
    foreach span $blocked {
        lassign $span start end
        if {$start > $lo} {
            lappend segments [list $lo $start]
        }
        set lo [expr {max($lo, $end)}]
    }
    set row_end [expr {($core_x1 - $x0) / $site_width}]
    if {$row_end > $lo} {
        lappend segments [list $lo $row_end]
    }

    set solved [solve_row $cells $segments]
    if {$solved eq ""} {
        utl::error FLW 9715 "the cells of row $name do not fit between its taps"
    }
    lassign $solved placed spilled
    if {$spilled} {
        lappend spilled_rows $name
    }
    foreach cell $cells {
        lassign $cell name target width
        set inst [$block findInst $name]
        set site [dict get $placed $name]
        set row_cost [expr {$row_cost + ($site - $target) * ($site - $target)}]
        set a0_site [dict get $a0_sites $name]
        if {$site == $a0_site} {
            continue
        }
        foreach span [lrange $blocked 0 end-1] {
            if {($a0_site < [lindex $span 0]) != ($site < [lindex $span 0])} {
                incr crossed
                break
            }
        }
        $inst setLocation [expr {$x0 + $site * $site_width}] $y
        dict set moved_names $name 1
    }
}
puts "b0_refit: [dict size $moved_names] cells moved in the rows, $crossed of them past an inner tap;\
    cells changed segment in [llength $spilled_rows] rows, where a segment overflowed"
puts "b0_refit: rows with an overfull segment: [lsort -dictionary $spilled_rows]"

# Detailed placement of the moved cells alone
set row_places [dict create]
dict for {name flag} $moved_names {
    dict set row_places $name [[$block findInst $name] getLocation]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    utl::error FLW 9709 "the refitted placement is not legal: $message"
}
set replaced 0
dict for {name place} $row_places {
    if {[[$block findInst $name] getLocation] ne $place} {
        incr replaced
    }
}
puts "b0_refit: detailed placement moved $replaced of the [dict size $row_places] cells again"

# ============================================================================
# Figures
# ============================================================================

set kept 0
set moved 0
set sum 0.0
set squares 0.0
set largest 0.0
dict for {name place} $a0_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    incr kept
    lassign $place x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {hypot($new_x - $x, $new_y - $y) / double($dbu)}]
    if {$distance == 0.0} {
        continue
    }
    incr moved
    set sum     [expr {$sum + $distance}]
    set squares [expr {$squares + $distance * $distance}]
    set largest [expr {max($largest, $distance)}]
}
puts [format "b0_refit: %d standard cells moved (%.1f%%), mean %.2f um, rms %.2f um, largest %.2f um; squared distance from the targets %.0f um2" \
    $moved [expr {100.0 * $moved / $kept}] [expr {$moved ? $sum / $moved : 0}] \
    [expr {$moved ? sqrt($squares / $moved) : 0}] $largest \
    [expr {$row_cost * $site_width * $site_width / double($dbu) / $dbu}]]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * double($core_y1 - $core_y0)}]
puts [format "b0_refit: utilization %.1f%% (cells, taps and macros %.0f um2 over %.0f um2), check_placement clean" \
    [expr {100.0 * $area / $core_area}] [expr {$area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

# ============================================================================
# Placed database of b0
# ============================================================================

# The constraints as before the tree, as the tree stage reads them
read_sdc $::env(SDC_FILE)
orfs_write_db $::env(RESULTS_DIR)/3_place.odb
orfs_write_sdc $::env(RESULTS_DIR)/3_place.sdc
