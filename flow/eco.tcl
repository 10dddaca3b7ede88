# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

# Usage, in the flow's 'make run' environment of the ECO flow variant:
#   MME_ECO_FROM=<results folder of the routed variant> openroad -exit eco.tcl
# Reads MME_ECO_FROM/6_final.odb with its extracted parasitics
# (6_final.spef) at both corners and times it against the mission
# constraints plus the scan ports' hold budgets of the shift mode. Then,
# by MME_ECO_ROUTE:
#   0 (default)  setup repair by threshold-voltage swaps alone: each cell on
#                a failing path goes to the next faster flavour of the same
#                cell (R, then L, then SL), whose layout and pins are the
#                same, so no cell moves and no wire changes. Cells on paths
#                with thin hold slack go the other way where their setup
#                slack allows;
#   1            slew, setup and hold repair with new and resized cells,
#                placement of those cells only, and detailed routing of the
#                nets whose pins were changed or moved (run r11: the
#                router's first pass over the whole die takes most of an
#                hour at this size).
# It writes RESULTS_DIR/6_1_fill.odb, from which the flow's final report
# and GDS steps continue.
#
# Settings (environment):
#   MME_ECO_ROUTE         0 or 1, as above (default 0)
#   MME_ECO_SWAP_PASSES   most passes of the swap repair (default 20)
#   MME_ECO_SETUP_MARGIN  setup margin of the repair, ps (default 5)
#   MME_ECO_SWAP_MARGIN   setup margin of the swap repair, ps (default 15)
#   MME_ECO_SWAP_HOLD_PS  least hold slack, ps, of a cell that the swap repair
#                         may make faster (default 15)
#   MME_ECO_HOLD_SWAP_PS  hold slack, ps, below which the cells of a path go
#                         to a slower flavour (default 15)
#   MME_ECO_HOLD_SWAP_SETUP_PS
#                         least setup slack, ps, of a cell that goes to a
#                         slower flavour (default 50)
#   MME_ECO_HOLD_MARGIN   hold margin of the repair, ps (default 5)
#   MME_ECO_HOLD_PASSES   most hold passes (default 4)
#
# Any error stops the stage with a non-zero exit, and no database is
# written.

source $::env(SCRIPTS_DIR)/load.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set from          $::env(MME_ECO_FROM)
set setup_margin  [setting MME_ECO_SETUP_MARGIN 5]
set hold_margin   [setting MME_ECO_HOLD_MARGIN 5]
set hold_passes   [setting MME_ECO_HOLD_PASSES 4]
set route         [setting MME_ECO_ROUTE 0]
set swap_passes   [setting MME_ECO_SWAP_PASSES 20]
# The specification keeps setup at least at +11.4 ps at SS (run r12). The
# routed layout reads 15 to 20 ps below global routing's estimate (runs r12,
# r17), and r17's swaps stopped at the old 5 ps margin with +6.6 ps.
set swap_margin   [setting MME_ECO_SWAP_MARGIN 15]
set swap_hold     [setting MME_ECO_SWAP_HOLD_PS 15]
set hold_swap_target [setting MME_ECO_HOLD_SWAP_PS 15]
set hold_swap_floor  [setting MME_ECO_HOLD_SWAP_SETUP_PS 50]

# ============================================================================
# Design, constraints and parasitics
# ============================================================================

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $from/6_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(MME_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(MME_ROOT)/flow/layer_rc.tcl

# The shift mode's hold budgets on the scan ports (minimum delay 0 at the
# mean clock arrival), so that the hold repair sees the scan port paths
# that the mission constraints leave unconstrained. The scan enable is a
# constant in both modes. Setup on these ports is judged at the shift
# mode's 10 ns period, far from binding, and is not given here.
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set ctrl_chain     [expr {[llength $scan_in_ports] - 1}]
set core_outside   [at_mean_arrival core_clk]
set ctrl_outside   [at_mean_arrival ctrl_clk]
for {set chain 0} {$chain <= $ctrl_chain} {incr chain} {
    set outside [expr {$chain == $ctrl_chain ? $ctrl_outside : $core_outside}]
    set_input_delay  {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $from/6_final.spef
}

proc slack_summary {label} {
    foreach corner $::env(CORNERS) {
        set setup [worst_slack -max -corner $corner]
        set hold  [worst_slack -min -corner $corner]
        puts [format "eco: %-7s %-5s worst setup %8.1f ps, worst hold %8.1f ps" \
            $label $corner $setup $hold]
    }
    puts [format "eco: %-7s setup violations %d, hold violations %d" $label \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

slack_summary before

# ============================================================================
# Threshold-voltage swaps alone
# ============================================================================

# The next faster flavour of a standard cell, or "" where there is none.
proc faster_master {name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            set faster [string range $name 0 end-[string length $from]]$to
            if {[[ord::get_db] findMaster $faster] ne "NULL"} {
                return $faster
            }
            return ""
        }
    }
    return ""
}

# A cell on a path with little hold slack at some corner is left alone,
# since the faster flavour takes delay off its hold paths too. The cells are
# taken from the hold paths themselves. (Asking each pin's hold slack in
# the middle of the walk over the setup paths freed those paths, and the
# walk stopped the stage with a signal.)
proc hold_critical_cells {limit} {
    set cells [dict create]
    foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                     -slack_max $limit] {
        foreach pin [[$end path] pins] {
            set inst [$pin instance]
            if {$inst ne "NULL" && ![$pin is_top_level_port]} {
                dict set cells [get_full_name $inst] 1
            }
        }
    }
    return $cells
}

proc swap_repair {margin passes} {
    global swap_hold
    set swapped 0
    set held 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        # Each timing query frees the paths of the last find_timing_paths,
        # so the hold paths are read before the setup paths.
        set hold_cells [hold_critical_cells $swap_hold]
        set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $margin]
        if {![llength $ends]} {
            break
        }
        set candidates [dict create]
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set inst [$pin instance]
                if {$inst eq "NULL" || [$pin is_top_level_port] || [sta::is_clock $pin]} {
                    continue
                }
                set db_inst [sta::sta_to_db_inst $inst]
                if {[[$db_inst getMaster] isBlock]} {
                    continue
                }
                set faster [faster_master [[$db_inst getMaster] getName]]
                if {$faster eq "" || [dict exists $candidates [$db_inst getName]]} {
                    continue
                }
                if {[dict exists $hold_cells [get_full_name $inst]]} {
                    incr held
                    continue
                }
                dict set candidates [$db_inst getName] $faster
            }
        }
        if {![dict size $candidates]} {
            puts "eco: swap pass $pass: no cell on the failing paths has a faster flavour"
            break
        }
        set block [ord::get_db_block]
        dict for {name faster} $candidates {
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $faster]
            incr swapped
        }
        puts [format "eco: swap pass %d: %d endpoints below %.1f ps, %d cells swapped, worst setup %.1f ps" \
            $pass [llength $ends] $margin [dict size $candidates] [worst_slack -max]]
    }
    puts "eco: $held candidate cells left alone for hold slack under $swap_hold ps"
    return $swapped
}

# Slew misses: the driver of each net with a pin over its limit goes to its
# next faster flavour, which drives harder with the same layout.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line] && [regexp {^\s*(\S+)} $line match pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc slew_swap_repair {passes} {
    set block [ord::get_db_block]
    set swapped 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set pins [slew_violators]
        if {![llength $pins]} {
            break
        }
        set drivers [dict create]
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set driver ""
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm getNet] ne "NULL"} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
            }
            if {$driver eq ""} {
                continue
            }
            set faster [faster_master [[$driver getMaster] getName]]
            if {$faster ne ""} {
                dict set drivers [$driver getName] $faster
            }
        }
        if {![dict size $drivers]} {
            puts "eco: slew pass $pass: [llength $pins] pins over, no driver has a faster flavour"
            break
        }
        dict for {name faster} $drivers {
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $faster]
            incr swapped
        }
        puts "eco: slew pass $pass: [llength $pins] pins over, [dict size $drivers] drivers swapped"
    }
    return $swapped
}

# ============================================================================
# Threshold-voltage swaps for hold
# ============================================================================

# The next slower flavour of a standard cell, or "" where there is none.
proc slower_master {name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            set slower [string range $name 0 end-[string length $from]]$to
            if {[[ord::get_db] findMaster $slower] ne "NULL"} {
                return $slower
            }
            return ""
        }
    }
    return ""
}

# Registers and clock gates keep their flavour, because a new flavour
# changes the clock pin's load and with it the arrival at the whole leaf.
proc is_register {master_name} {
    foreach pattern {DFF* SDF* DHL* DLL* ICG*} {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

# Worst setup slack over a cell's outputs, in ps.
proc cell_setup_slack {inst_name} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A port's path begins with the clock tree up to its reference register,
# and the clock tree's cells are left out of the swaps of both kinds.
# Cells on paths with thin hold slack go to the next slower flavour, one at
# a time from the most setup slack down. A swap that leaves the cell's own
# setup slack under the swap margin, or lowers the worst setup or hold
# slack below its floor, is undone at once. A pass's swaps whose nets then
# miss the slew limit are undone after the pass.
proc hold_swap_repair {target setup_floor passes} {
    global swap_margin
    set block [ord::get_db_block]
    set swapped 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set names [dict create]
        set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $target]
        set end_count [llength $ends]
        foreach end $ends {
            foreach pin [lrange [[$end path] pins] 0 end-1] {
                set inst [$pin instance]
                if {$inst ne "NULL" && ![$pin is_top_level_port] && ![sta::is_clock $pin]} {
                    dict set names [get_full_name $inst] 1
                }
            }
        }
        if {!$end_count} {
            break
        }

        set candidates {}
        foreach name [dict keys $names] {
            set db_inst [$block findInst $name]
            if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} {
                continue
            }
            set master [[$db_inst getMaster] getName]
            if {[is_register $master]} {
                continue
            }
            set slower [slower_master $master]
            set slack [cell_setup_slack $name]
            if {$slower ne "" && $slack >= $setup_floor} {
                lappend candidates [list $slack $name $master $slower]
            }
        }

        set pass_swaps [dict create]
        set refused 0
        set setup_floor_now [expr {min([worst_slack -max], $swap_margin)}]
        set hold_floor_now  [expr {min([worst_slack -min], $target)}]
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            lassign $candidate slack name master slower
            set db_inst [$block findInst $name]
            $db_inst swapMaster [[ord::get_db] findMaster $slower]
            if {[cell_setup_slack $name] < $swap_margin || [worst_slack -max] < $setup_floor_now \
                    || [worst_slack -min] < $hold_floor_now} {
                $db_inst swapMaster [[ord::get_db] findMaster $master]
                incr refused
            } else {
                dict set pass_swaps $name $master
            }
        }

        set undone 0
        foreach pin_name [slew_violators] {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                continue
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set driver [[$iterm getInst] getName]
                if {[$iterm isOutputSignal] && [dict exists $pass_swaps $driver]} {
                    [$block findInst $driver] swapMaster [[ord::get_db] findMaster [dict get $pass_swaps $driver]]
                    dict unset pass_swaps $driver
                    incr undone
                }
            }
        }

        incr swapped [dict size $pass_swaps]
        puts [format "eco: hold swap pass %d: %d endpoints below %.1f ps, %d cells swapped, %d refused for setup, %d undone for slew, worst hold %.1f ps, worst setup %.1f ps" \
            $pass $end_count $target [dict size $pass_swaps] $refused $undone [worst_slack -min] [worst_slack -max]]
        if {![dict size $pass_swaps]} {
            break
        }
    }
    return $swapped
}

if {!$route} {
    set slew_swapped [slew_swap_repair 4]
    puts "eco: $slew_swapped threshold-voltage swaps for slew,\
        slew violations [sta::max_slew_violation_count]"
    set swapped [swap_repair $swap_margin $swap_passes]
    puts "eco: $swapped threshold-voltage swaps"
    set hold_swapped [hold_swap_repair $hold_swap_target $hold_swap_floor 3]
    puts "eco: $hold_swapped threshold-voltage swaps for hold"
    puts "eco: after   slew violations [sta::max_slew_violation_count],\
        capacitance violations [sta::max_capacitance_violation_count]"
    slack_summary after
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    exit 0
}

# ============================================================================
# What the routing holds now
# ============================================================================

# Each instance's master, place and orientation, and each signal net's
# pins. A net whose pins or whose instances changed loses its wires after
# the repair and is routed again; all other wires stay.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc inst_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc is_fill {master_name} {
    foreach pattern $::env(FILL_CELLS) {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

# Fill cells take all room between the cells: they go now, and the flow's
# filler placement puts them back after the ECO placement.
set fillers_removed 0
foreach inst [$block getInsts] {
    if {[is_fill [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers_removed
    }
}
puts "eco: $fillers_removed fill cells removed"

set inst_before [dict create]
foreach inst [$block getInsts] {
    dict set inst_before [$inst getName] [inst_state $inst]
}
set net_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set net_before [$net getName] [net_pins $net]
}

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental

# Slew and capacitance misses on the extracted wires come first, since the
# timing repair trusts the slews.
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
puts "eco: before  slew violations $slew_misses, capacitance violations $cap_misses"
if {$slew_misses > 0 || $cap_misses > 0} {
    repair_design -verbose
    puts "eco: design  slew violations [sta::max_slew_violation_count],\
        capacitance violations [sta::max_capacitance_violation_count]"
}

set repair_args [list -skip_gate_cloning -skip_buffer_removal -verbose]
repair_timing -setup -setup_margin $setup_margin {*}$repair_args
slack_summary setup

set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
set hold_before [worst_slack -min]
for {set pass 1} {$pass <= $hold_passes} {incr pass} {
    repair_timing -hold -hold_margin $hold_margin {*}$repair_args
    set hold_after [worst_slack -min]
    puts [format "eco: hold pass %d worst slack %.1f ps" $pass $hold_after]
    if {$hold_after >= $hold_margin || $hold_after <= $hold_before + 1.0} {
        break
    }
    set hold_before $hold_after
}
set_dont_use $hold_cells
slack_summary repair

# ============================================================================
# Placement of the new and resized cells only
# ============================================================================

set unchanged {}
set changed_insts 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $inst_before $name] && [dict get $inst_before $name] eq [inst_state $inst]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    } else {
        incr changed_insts
    }
}
puts "eco: $changed_insts new or resized instances"
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Wires of the changed nets
# ============================================================================

set changed_inst_names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $inst_before $name] || [dict get $inst_before $name] ne [inst_state $inst]} {
        dict set changed_inst_names $name 1
    }
}
# A cell placed beside an unchanged one can take the access points that
# its pins had (run r11's first ECO route stopped on DRT-1231 at a scan
# enable pin), so the nets of every cell within reach of a changed cell are
# routed again too.
set reach_x [expr {2 * [$block getDefUnits]}]
set reach_y [expr {[[lindex [$block getRows] 0] getSite] ne "NULL" ? [[[lindex [$block getRows] 0] getSite] getHeight] : 0}]
set boxes {}
dict for {name flag} $changed_inst_names {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
                        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}
set near_inst_names [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            dict set near_inst_names [$inst getName] 1
            break
        }
    }
}
puts "eco: [dict size $near_inst_names] instances within reach of a changed one"

proc destroy_wire {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        return 1
    }
    return 0
}

set destroyed 0
set new_nets 0
set report [open $::env(REPORTS_DIR)/6_0_eco_nets.rpt w]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set touched ""
    if {![dict exists $net_before $name]} {
        incr new_nets
        set touched new
    } elseif {[dict get $net_before $name] ne [net_pins $net]} {
        set touched pins
    } else {
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {[dict exists $changed_inst_names $inst_name]} {
                set touched cell
                break
            }
            if {[dict exists $near_inst_names $inst_name]} {
                set touched near
            }
        }
    }
    if {$touched ne ""} {
        puts $report "$touched $name"
        incr destroyed [destroy_wire $net]
    }
}
close $report
puts "eco: $new_nets new nets, wires of $destroyed changed or nearby nets destroyed"

global_route -end_incremental

# ============================================================================
# Detailed routing of the changed nets, fill, supplies
# ============================================================================

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
}
foreach {var flag} {
    dbProcessNode -db_process_node
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
} {
    if {[env_var_exists_and_non_empty $var]} {
        lappend route_args $flag $::env($var)
    }
}
# A pin that still has no access point stops the router (DRT-1231): its
# net and the nets of the cells beside it lose their wires, and the route
# runs again, at most three times.
proc pins_without_access {text} {
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    return $pins
}

set attempt 1
while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [pins_without_access $text]
    if {$attempt >= 4 || ![llength $pins]} {
        utl::error FLW 9603 "the ECO route stopped: $message"
    }
    foreach pin $pins {
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 9604 "the ECO route stopped on $pin, which is not in the database"
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach_x}]
        set x1 [expr {[$box xMax] + $reach_x}]
        set y0 [expr {[$box yMin] - $reach_y}]
        set y1 [expr {[$box yMax] + $reach_y}]
        set count 0
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                        incr count [destroy_wire $net]
                    }
                }
            }
        }
        puts "eco: route attempt $attempt stopped on $pin, wires of $count more nets destroyed"
    }
    incr attempt
}
set drc_count [detailed_route_num_drvs]
puts "eco: $drc_count routing violations after the ECO route"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
    utl::error FLW 9601 "the ECO left unrouted nets"
}
if {$drc_count > 0} {
    utl::error FLW 9602 "the ECO route left $drc_count violations"
}

# ============================================================================
# Timing after the ECO, on newly extracted parasitics
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
slack_summary after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
