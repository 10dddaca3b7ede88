# ============================================================================
# final_checks.tcl : Utilization, SLVT share and clock tree figures
# ============================================================================

# Usage, in the flow's 'make run' environment:
#   MME_ODB=<database> [MME_CHECKS="utilization slvt"] openroad -exit final_checks.tcl
# Any FAIL, or a figure that cannot be computed, exits 1.

set failures 0

proc report {ok name value limit {detail ""}} {
    global failures
    puts [format "%s  %-28s %-26s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value $limit $detail]
    if {!$ok} {
        incr failures
    }
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc finish {} {
    global failures
    puts [format "final_checks: %d failed" $failures]
    exit [expr {$failures > 0}]
}

# ============================================================================
# Limits
# ============================================================================

# Utilization is held to the stepping's own target (A0 51%, B0 54%). The
# tolerance covers the repair and tree cells that each run adds after the
# outline is fixed (run r12: 51.2% routed for the 51% outline).
# Skew is held to 10% of the core period. Insertion is held where the 5%
# early and late derates on a launch and capture pair cost no more than the
# 30 ps setup uncertainty (0.1 x 333 ps). An SRAM may sit half the skew
# limit from the mean of its clock's registers.
set util_target     [setting MME_UTIL_TARGET 51]
set util_tolerance  [setting MME_UTIL_TOLERANCE 1.0]
set slvt_limit      [setting MME_SLVT_LIMIT 35]
set skew_limit      [setting MME_SKEW_LIMIT 111]
set insertion_limit [setting MME_INSERTION_LIMIT 333]
set sram_limit      [setting MME_SRAM_OFFSET_LIMIT [expr {$skew_limit / 2.0}]]
set checks          [setting MME_CHECKS "utilization slvt clocks"]

# ============================================================================
# Database
# ============================================================================

set database [setting MME_ODB [file join [setting RESULTS_DIR .] 6_final.odb]]
if {![file exists $database]} {
    report 0 database "missing" "" $database
    finish
}
read_db $database
puts "final_checks: $database"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Utilization
# ============================================================================

# Taps are counted, because they take row sites that logic cannot use and
# the outline was sized with them. Filler and decap (both LEF class CORE
# SPACER on ASAP7) only fill the sites left after routing.
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_SPACER"} {
        continue
    } elseif {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}

set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

if {"utilization" in $checks} {
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    report [expr {abs($utilization - $util_target) <= $util_tolerance}] utilization [format "%.1f %%" $utilization] \
        "$util_target +- $util_tolerance %" \
        [format "cells %.0f + taps %.0f + macros %.0f um2 over core %.0f um2, no fill or decap" \
            $cell_area $tap_area $macro_area $core_area]
}

# ============================================================================
# SLVT share
# ============================================================================

# Counted over logic cells, without taps, filler and decap.
if {"slvt" in $checks} {
    if {$cells == 0} {
        report 0 slvt_share "no cells" "<= $slvt_limit %"
    } else {
        set share [expr {100.0 * $slvt_cells / $cells}]
        report [expr {$share <= $slvt_limit}] slvt_share [format "%.1f %%" $share] "<= $slvt_limit %" \
            "$slvt_cells of $cells cells"
    }
}

if {"clocks" ni $checks} {
    finish
}

# ============================================================================
# Timing session
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics: the SPEF written beside the database, else extraction of a
# routed database, else the global routes' estimate, else the placement
# estimate with clock wires on M5 as the tree was built.
set spef [setting MME_SPEF "[file rootname $database].spef"]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[file exists $spef]} {
    read_spef $spef
    puts "final_checks: parasitics from $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    puts "final_checks: parasitics extracted"
} elseif {[grt::have_routes]} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
    puts "final_checks: parasitics estimated from global routing"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "final_checks: parasitics estimated from placement"
}

set sdc [setting MME_SDC [setting MME_FUNC_SDC ""]]
if {![file exists $sdc]} {
    report 0 constraints "missing" "" $sdc
    finish
}
set ::clock_tree_built 1
read_sdc $sdc

# ============================================================================
# Clock arrivals
# ============================================================================

# A clock has a tree when its port drives buffers or inverters only.
proc has_tree {clock} {
    global block
    set sinks 0
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            return 0
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
            if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                return 0
            }
            incr sinks
        }
    }
    return [expr {$sinks > 0}]
}

# Arrival of the rising clock edge at a pin, {clock {corner ps}}, midway
# between the earliest early and the latest late arrival, as the port
# budgets take it. The symmetric derates put it near the arrival without
# on-chip variation.
proc arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set ends {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> corner clock mark]} {
                continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
            if {[dict exists $ends $clock $corner $side]} {
                set time [tcl::mathfunc::$side $time [dict get $ends $clock $corner $side]]
            }
            dict set ends $clock $corner $side $time
        }
        $paths finish
    }
    set found {}
    dict for {clock corners} $ends {
        dict for {corner sides} $corners {
            if {[dict size $sides] == 2} {
                dict set found $clock $corner [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
            }
        }
    }
    return $found
}

proc spread {values} {
    set count [llength $values]
    set mean  [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $count]
}

set measured {}
foreach clock [all_clocks] {
    if {[has_tree $clock]} {
        lappend measured [get_name $clock]
    } else {
        report 0 [get_name $clock]_tree "no tree" "" "its port drives more than buffers, nothing to measure"
    }
}
if {![llength $measured]} {
    finish
}

foreach corner $::env(CORNERS) {
    puts [format "final_checks: %s setup WNS %.1f ps" $corner [worst_slack -max -corner $corner]]
}

# Registers and SRAMs by clock and corner, clock gates left out
set register_times {}
set sram_times {}
foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set group [expr {[$master isBlock] ? "sram_times" : "register_times"}]
    dict for {clock corners} [arrivals $pin] {
        dict for {corner time} $corners {
            dict lappend $group "$clock $corner" $time
        }
    }
}

# ============================================================================
# Skew and insertion
# ============================================================================

foreach name $measured {
    foreach corner $::env(CORNERS) {
        set label ${name}_$corner
        if {![dict exists $register_times "$name $corner"]} {
            report 0 ${label}_insertion "no arrivals" "<= $insertion_limit ps"
            continue
        }
        lassign [spread [dict get $register_times "$name $corner"]] low mean high count
        report [expr {$high <= $insertion_limit}] ${label}_insertion \
            [format "%.1f/%.1f/%.1f ps" $low $mean $high] "max <= $insertion_limit ps" "min/mean/max over $count registers"
        report [expr {$high - $low <= $skew_limit}] ${label}_skew \
            [format "%.1f ps" [expr {$high - $low}]] "<= $skew_limit ps" "max - min over the registers"

        if {![dict exists $sram_times "$name $corner"]} {
            continue
        }
        set sram_values [dict get $sram_times "$name $corner"]
        lassign [spread $sram_values] sram_low sram_mean sram_high sram_count
        set offset 0.0
        foreach time $sram_values {
            set offset [expr {max($offset, abs($time - $mean))}]
        }
        report [expr {$sram_high <= $insertion_limit}] ${label}_sram_insertion \
            [format "%.1f/%.1f/%.1f ps" $sram_low $sram_mean $sram_high] "max <= $insertion_limit ps" \
            "min/mean/max over $sram_count SRAMs"
        report [expr {$offset <= $sram_limit}] ${label}_sram_offset \
            [format "%.1f ps" $offset] "<= $sram_limit ps" "largest SRAM distance from the register mean"
    }
}

# The timer's own view, pairs of launch and capture with derates. Its
# -clocks option fails in this OpenSTA release, so every clock is listed.
foreach corner $::env(CORNERS) {
    puts "final_checks: report_clock_skew at $corner"
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold  -scenes $corner -digits 1
}

finish
