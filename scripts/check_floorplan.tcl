# ============================================================================
# check_floorplan.tcl : Floorplan and scan targets on a placed database
# ============================================================================

# Usage: MME_ODB=<placed .odb or .def> openroad -no_init -exit check_floorplan.tcl
# (the flow's 'make run' environment supplies the LEFs for a DEF and the flow
# settings). Every check prints PASS or FAIL; any FAIL, or a check that
# cannot run, ends with exit status 1.

set failures 0

proc report {ok name detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report 0 settings "$name is not set"
        return ""
    }
    return $::env($name)
}

# ============================================================================
# Database
# ============================================================================

set database [setting MME_ODB]
if {$database eq "" || ![file exists $database]} {
    report 0 database "no placed database '$database'"
    exit 1
}
if {[file extension $database] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef [concat $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set die     [$block getDieArea]
set core    [$block getCoreArea]
set die_x0  [um [$die xMin]]
set die_y0  [um [$die yMin]]
set die_x1  [um [$die xMax]]
set die_y1  [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set tolerance   0.1

# ============================================================================
# Outline and utilization
# ============================================================================

set aspect [expr {$core_width / $core_height}]
report [expr {$aspect >= 1.8 && $aspect <= 2.2}] outline \
    [format "core %.3f x %.3f um, aspect %.2f (near 2:1, long edges north and south)" $core_width $core_height $aspect]

set cell_area  0.0
set macro_area 0.0
set unplaced   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set util_min [setting MME_UTIL_MIN]
set util_max [setting MME_UTIL_MAX]
if {$util_min ne "" && $util_max ne ""} {
    report [expr {$utilization >= $util_min && $utilization <= $util_max}] utilization \
        [format "%.1f%% (cells %.0f um2, macros %.0f um2; window %s to %s%%)" \
            $utilization $cell_area $macro_area $util_min $util_max]
}
report [expr {$unplaced == 0}] placed "$unplaced instances not placed"

# ============================================================================
# Macros
# ============================================================================

# A narrower stepping keeps A0's macros, so its bands count from A0's core
# width (MME_BAND_REFERENCE_WIDTH) from the west core edge.
set band_width [expr {[info exists ::env(MME_BAND_REFERENCE_WIDTH)] ? $::env(MME_BAND_REFERENCE_WIDTH) : $core_width}]
set lane_band_start [expr {$core_x0 + 0.28 * $band_width}]
set lane_band_end   [expr {$core_x0 + 0.78 * $band_width}]
set clear_strip     [expr {$core_x0 + 0.94 * $band_width}]

set banks {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    if {[regexp {lane\\?\[([0-9]+)\\?\]\.u_lane\.u_bank([01])\.u_macro$} [$inst getName] -> lane bank]} {
        dict set banks $lane $bank $inst
    }
}
report [expr {[llength $macros] == 10 && [dict size $banks] == 4}] macro_count \
    "[llength $macros] macros, banks in [dict size $banks] lanes"

foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]

    report [expr {[lsearch {R0 MX MY R180} $orient] >= 0}] macro_turn "$name $orient"
    report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed \
        "$name [$inst getPlacementStatus]"
    report [expr {$x1 <= $clear_strip + $tolerance}] keepout_macro \
        [format "%s east edge %.3f, clear strip from %.3f" $name $x1 $clear_strip]

    set master [[$inst getMaster] getName]
    switch -- $master {
        fakeram7_128x64 {
            report [expr {$x1 <= $lane_band_start + $tolerance}] macro_band \
                [format "%s in the west band (east edge %.3f)" $name $x1]
        }
        fakeram7_256x32 {
            report [expr {$x0 >= $lane_band_end - $tolerance}] macro_band \
                [format "%s in the east band (west edge %.3f)" $name $x0]
        }
        fakeram_256x64 {
            report [expr {$x0 >= $lane_band_start - $tolerance && $x1 <= $lane_band_end + $tolerance}] macro_band \
                [format "%s in the lane band (%.3f to %.3f)" $name $x0 $x1]
        }
    }
}

# Bank rows and pin sides: bank 0 flush north (R0 or MY), bank 1 flush south
# (MX or R180); lanes 0 and 2 put their pins east, lanes 1 and 3 west.
dict for {lane pair} $banks {
    foreach bank {0 1} {
        if {![dict exists $pair $bank]} {
            report 0 bank_row "lane $lane has no bank $bank"
            continue
        }
        set inst   [dict get $pair $bank]
        set box    [$inst getBBox]
        set orient [$inst getOrient]
        if {$bank == 0} {
            set flush [expr {abs([um [$box yMax]] - $core_y1) <= $tolerance}]
            set wanted [expr {$lane % 2 == 0 ? "MY" : "R0"}]
            set row north
        } else {
            set flush [expr {abs([um [$box yMin]] - $core_y0) <= $tolerance}]
            set wanted [expr {$lane % 2 == 0 ? "R180" : "MX"}]
            set row south
        }
        report $flush bank_row "lane $lane bank $bank flush with the $row core edge"
        report [expr {$orient eq $wanted}] bank_orientation "lane $lane bank $bank $orient (wanted $wanted)"
    }
}

# ============================================================================
# Channels
# ============================================================================

foreach {west east} {0 1 2 3} {
    if {![dict exists $banks $west 0] || ![dict exists $banks $east 0]} {
        report 0 pin_channel "lanes $west and $east are incomplete"
        continue
    }
    foreach bank {0 1} {
        set channel [expr {[um [[[dict get $banks $east $bank] getBBox] xMin]] \
                         - [um [[[dict get $banks $west $bank] getBBox] xMax]]}]
        report [expr {$channel >= 16.0 - $tolerance}] pin_channel \
            [format "lanes %d and %d bank %d share %.3f um (at least 16)" $west $east $bank $channel]
    }
}
if {[dict exists $banks 0 0] && [dict exists $banks 0 1]} {
    set strip [expr {[um [[[dict get $banks 0 0] getBBox] yMin]] - [um [[[dict get $banks 0 1] getBBox] yMax]]}]
    report [expr {$strip >= 26.0}] lane_strip [format "%.3f um between the bank rows (at least 26)" $strip]
}

# ============================================================================
# Pins
# ============================================================================

proc expected_side {name} {
    switch -glob -- $name {
        sol_*        { return {west M4} }
        shaft_*      { return {east M4} }
        ctrl_*       { return {east M4} }
        probe_*      { return {south M5} }
        core_clk     { return {north M5} }
        core_rst_n   { return {north M5} }
        scan_*       { return {north M5} }
        default      { return {} }
    }
}

set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    lassign [expected_side $name] side layer
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {$side eq "" || ![llength $boxes]} {
        lappend pin_faults "$name unplaced or unknown"
        continue
    }
    set box [lindex $boxes 0]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set on_layer [expr {[[$box getTechLayer] getName] eq $layer}]
    switch -- $side {
        west  { set on_side [expr {abs($x0 - $die_x0) < 0.001}] }
        east  { set on_side [expr {abs($x1 - $die_x1) < 0.001}] }
        south { set on_side [expr {abs($y0 - $die_y0) < 0.001}] }
        north { set on_side [expr {abs($y1 - $die_y1) < 0.001}] }
    }
    if {!$on_side || !$on_layer} {
        lappend pin_faults "$name not on the $side edge on $layer"
    }
    if {$side in {north south} && $x1 > $clear_strip + $tolerance} {
        lappend pin_faults [format "%s at x %.3f in the clear east strip" $name $x0]
    }
}
report [expr {[llength $pin_faults] == 0}] pin_sides \
    "$pin_count pins checked[expr {[llength $pin_faults] ? ": [join [lrange $pin_faults 0 9] {, }]" : ""}]"

# North and south spans, as fractions of A0's core width from the west core
# edge: probe pins over the west band, each core chain's pins over its own
# strip of 0.02 W to 0.90 W, the ctrl_clk chain short of the clear strip,
# and the clock, reset and scan enable within a chain's strip of the centre
# of the lane band.
proc pin_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return ""
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    return ""
}

set pin_width_ref [setting MME_PIN_REFERENCE_WIDTH]
set span_faults {}
set span_count  0
if {$pin_width_ref ne ""} {
    set spans {}
    foreach bterm [$block getBTerms] {
        if {[string match probe_* [$bterm getName]]} {
            lappend spans [$bterm getName] 0.03 0.26
        }
    }
    set chain_total 0
    while {[$block findBTerm "scan_in\[$chain_total\]"] ne "NULL"} {
        incr chain_total
    }
    set chain_span [expr {0.88 / ($chain_total - 1)}]
    for {set chain 0} {$chain < $chain_total - 1} {incr chain} {
        set from [expr {0.02 + $chain * $chain_span}]
        set to   [expr {$from + $chain_span}]
        lappend spans "scan_in\[$chain\]" $from $to "scan_out\[$chain\]" $from $to
    }
    set last [expr {$chain_total - 1}]
    lappend spans "scan_in\[$last\]" 0.90 0.94 "scan_out\[$last\]" 0.90 0.94
    foreach name {core_clk core_rst_n scan_en} {
        lappend spans $name [expr {0.53 - $chain_span}] [expr {0.53 + $chain_span}]
    }
    foreach {name from to} $spans {
        incr span_count
        set x [pin_centre $name]
        set low  [expr {$core_x0 + $from * $pin_width_ref}]
        set high [expr {$core_x0 + $to * $pin_width_ref}]
        if {$x eq ""} {
            lappend span_faults "$name has no pin"
        } elseif {$x < $low - $tolerance || $x > $high + $tolerance} {
            lappend span_faults [format "%s at x %.3f outside %.3f to %.3f" $name $x $low $high]
        }
    }
}
report [expr {$span_count > 0 && [llength $span_faults] == 0}] pin_spans \
    "$span_count north and south pins checked against W = $pin_width_ref um[expr {[llength $span_faults] ? ", [llength $span_faults] outside: [join [lrange $span_faults 0 9] {, }]" : ""}]"

# ============================================================================
# Scan chains
# ============================================================================

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|SDFL|ASYNC_DFF)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
report [expr {[llength $plain_flops] == 0}] scan_swap \
    "[dict size $scan_flops] scan flops, [llength $plain_flops] flops without scan"

# After the tree stage the enable reaches the flops through the buffer
# tree that repair built for it, so every net behind its buffers counts.
set enable_nets [dict create]
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
set loose_enable 0
dict for {name unused} $scan_flops {
    set net [[[$block findInst $name] findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
        incr loose_enable
    }
}
report [expr {$loose_enable == 0}] scan_enable "$loose_enable scan flops with SE not on scan_en"

# Next stage of a chain from a net: an SI pin, or the scan output port,
# through buffers and inverters that repair may have added. A flop's output
# can feed functional buffers too, so every buffer branch is searched.
proc chain_step {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set step [chain_step [$output getNet]]
                    if {[llength $step]} {
                        return $step
                    }
                }
            }
        }
    }
    return {}
}

set chain_limit [setting SCAN_CHAIN_MAX]
set chain_count [setting SCAN_CHAINS]
set lengths {}
set chain_faults {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL"} {
        lassign [chain_step $net] kind target
        if {$kind eq "flop"} {
            set name [$target getName]
            if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
                lappend chain_faults "chain $chain revisits or leaves the scan flops at $name"
                break
            }
            dict set scan_flops $name 1
            incr length
            set last $name
            set net [[$target findITerm QN] getNet]
        } elseif {$kind eq "port"} {
            set end $target
            break
        } else {
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at '$end' after $length flops"
    }
    if {[string first sync_stage1 $last] >= 0} {
        lappend chain_faults "chain $chain ends on synchronizer stage $last"
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
report [expr {[llength $chain_faults] == 0 && $unchained == 0}] scan_chains \
    "[llength $lengths] chains, lengths $lengths, $unchained flops outside a chain[expr {[llength $chain_faults] ? "; [join [lrange $chain_faults 0 4] {; }]" : ""}]"
if {$chain_limit ne ""} {
    report [expr {$longest > 0 && $longest <= $chain_limit}] chain_length "longest $longest, limit $chain_limit"
}
if {$chain_count ne "" && [llength $lengths]} {
    set core_flops  [expr {[tcl::mathop::+ {*}$lengths] - [lindex $lengths end]}]
    set core_needed [expr {($core_flops + $chain_limit - 1) / $chain_limit}]
    report [expr {[llength $lengths] == $chain_count && $core_needed + 1 == $chain_count}] chain_count \
        "[llength $lengths] chains, SCAN_CHAINS $chain_count, $core_flops core flops need $core_needed core chains plus one ctrl_clk chain"
}

# ============================================================================
# Routing layers
# ============================================================================

set max_layer [setting MAX_ROUTING_LAYER]
set min_layer [setting MIN_ROUTING_LAYER]
report [expr {$max_layer eq "M7" && $min_layer eq "M2"}] routing_layers "signals $min_layer to $max_layer (M7 at most)"

proc wire_layers {wire} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            dict set layers [[$decoder getLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    if {[llength [lsearch -all -regexp [wire_layers [$net getWire]] {^M(8|9)$}]]} {
        incr high_wires
    }
}
report [expr {$high_wires == 0}] supply_layers "$high_wires signal nets routed on M8 or M9"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
