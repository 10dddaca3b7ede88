# ============================================================================
# post_cts.tcl : SRAM clocks, port budgets and repair after the tree
# ============================================================================

global sram_clock_nets tree_roots

# ============================================================================
# Latency padding
# ============================================================================

# The builder pads every branch with delay buffers up to the latest branch
# below a clock gate. That put 50 to 60 ps into the plain register tree and
# up to 140 ps into gated branches (run r12), for no gain in skew: without
# the padding the skew at SS stayed within 80 ps in the tree trials of run
# r14, and the whole tree came 25 to 40 ps earlier. The delay buffers are
# taken out, each one's loads joined to its input net.
#
# Buffers are taken out with remove_buffers, never by editing the database
# directly: the resizer keeps its own list of drivers from the tree
# builder's clock-net repair, and a buffer destroyed behind its back stays
# in that list. B0's tree stage stopped on it with signal 11 in the design
# repair below (run r27: 139,754 drivers in that list against 139,544 in
# the database). remove_buffers updates the list.
set block [ord::get_db_block]

# Takes out the named buffers, each one's loads joined to its input net,
# and stops if one stays
proc remove_tree_buffers {names} {
    if {![llength $names]} {
        return
    }
    # The instances are looked up by their exact names, since names such as
    # clkbuf_0_lane\[0\].u_lane.lane_clk are no patterns for get_cells; the
    # command behind remove_buffers takes them as they are. An empty list
    # would strip every buffer, the tree included.
    set insts {}
    foreach name $names {
        set inst [sta::find_instance $name]
        if {$inst eq "NULL" || $inst eq ""} {
            utl::error FLW 9507 "no instance $name in the timing network"
        }
        lappend insts $inst
    }
    rsz::remove_buffers_cmd $insts
    set block [ord::get_db_block]
    foreach name $names {
        if {[$block findInst $name] ne "NULL"} {
            utl::error FLW 9506 "buffer $name was not removed"
        }
    }
}

set padding {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        lappend padding [$inst getName]
    }
}
remove_tree_buffers $padding
set padding_removed [llength $padding]
puts "post_cts: $padding_removed latency padding buffers removed"

# ============================================================================
# Clock gates drive their leaves
# ============================================================================

# The builder gives every gated clock net a root buffer (clkbuf_0_*) in
# front of its leaf buffers, so each gated register sat two buffer levels
# under its gate, 52 to 67 ps at SS on run r17's routed layout, below a gate
# of the smallest size (ICGx1, RVT). That root buffer is taken out and the
# gate, sized by the number of leaves that it now drives, takes its loads:
# up to 2 leaves ICGx2, up to 5 ICGx3, up to 9 ICGx4, more ICGx5, all SLVT,
# and at least ICGx4 for a gate that drives an SRAM. On r17's placement this
# lowered the latest register by 30 ps at SS (tree trial a of run r22).
# MME_GATE_DIRECT=0 keeps the builder's tree.
set db [ord::get_db]
set gates_direct 0
set root_buffers {}
set sized_gates {}
if {![info exists ::env(MME_GATE_DIRECT)] || $::env(MME_GATE_DIRECT) ne "0"} {
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set gate_net [[$inst findITerm GCLK] getNet]
        if {$gate_net eq "NULL" || [llength [$gate_net getBTerms]] > 0} {
            continue
        }
        set loads {}
        foreach iterm [$gate_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        set root_buffer [[lindex $loads 0] getInst]
        # A gate of an SRAM's own (pre_cts.tcl) that drives the SRAM's pin
        if {[[$root_buffer getMaster] isBlock]} {
            $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
            incr gates_direct
            continue
        }
        if {![string match clkbuf_0_* [$root_buffer getName]]} {
            continue
        }
        set root_net [[$root_buffer findITerm Y] getNet]
        set leaves [expr {[llength [$root_net getITerms]] - 1}]
        lappend root_buffers [$root_buffer getName]
        lappend sized_gates $inst $leaves
    }
    remove_tree_buffers $root_buffers
    foreach {inst leaves} $sized_gates {
        set size [expr {$leaves <= 2 ? 2 : ($leaves <= 5 ? 3 : ($leaves <= 9 ? 4 : 5))}]
        # An SRAM's clock pin (25 fF) needs at least ICGx4
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && $size < 4} {
                set size 4
            }
        }
        set master [$db findMaster ICGx${size}_ASAP7_75t_SL]
        if {$master eq "NULL"} {
            utl::error FLW 9505 "no clock gate ICGx${size}_ASAP7_75t_SL in the libraries"
        }
        $inst swapMaster $master
        incr gates_direct
    }
}
puts "post_cts: $gates_direct clock gates drive their leaves directly"

# ============================================================================
# A buffer at the core clock pin
# ============================================================================

# The clock pin sits on the north edge and its net ran to the roots of the
# register tree and the macro tree near the centre of the die, about 150 um
# of wire (17.5 fF) behind the port's driver: on B0's routed layout of run
# r27 the port took 44 to 51 ps at SS and the first tree buffer saw 118 ps
# of slew, so every core_clk sink lost about 90 ps before the first buffer
# output, and 44 registers under one clock gate ended 336.4 ps late against
# 333. A BUFx24 beside the pin takes over that wire. On r27's refitted
# placement the tree stage's estimate moved every core_clk register and
# SRAM 17.8 ps earlier at SS (latest 370.7 -> 352.9 ps), with skew, SRAM
# offsets, setup and hold unchanged and the fast corner 1.0 ps later.
#
# The flow's clock-net repair ahead of this hook can split that wire with a
# buffer of its own (wire*, BUFx12f, 50 um from the pin in every A0 run so
# far). The pin buffer then adds a stage in front of it: on A0's routed
# layout of run r28 the tree root came 7.5 ps later than in run r24 without
# it, and 176 registers missed 333 ps. So the pin buffer goes in only where
# the pin still drives the trunk itself, as in B0.
set clock_bterm [$block findBTerm core_clk]
set dbu [$block getDbUnitsPerMicron]
set trunk_split 0
foreach iterm [[$clock_bterm getNet] getITerms] {
    if {[string match wire* [[$iterm getInst] getName]]} {
        set trunk_split 1
    }
}
if {$trunk_split} {
    puts "post_cts: core_clk trunk already buffered by the clock-net repair, no pin buffer"
} else {
    set pin_buffer_master BUFx24_ASAP7_75t_SL
    set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
    set core_box [$block getCoreArea]
    set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - 2 * $dbu)}]
    set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - $dbu)}]
    insert_buffer -net core_clk -buffer_cell $pin_buffer_master \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkbuf_pin_core_clk -net_name clknet_pin_core_clk
    set pin_loads [expr {[llength [[$clock_bterm getNet] getITerms]]}]
    if {$pin_loads != 1} {
        utl::error FLW 9508 "core_clk drives $pin_loads cells after the pin buffer, not 1"
    }
    puts [format "post_cts: core_clk buffered beside its pin by a %s at (%.1f, %.1f)" \
        $pin_buffer_master [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
}

# ============================================================================
# Port registers at the mean arrival
# ============================================================================

# Port budgets count from each clock's mean arrival at its registers, so a
# register on a port path must be clocked near that mean. The tree builder
# balances only its own sinks, and edge registers come out up to 80 ps late.
# Each register outside the window moves to the nearest leaf net of its own
# clock root (never across a clock gate) whose registers sit at the mean.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(MME_ROOT)/flow/port_clock_balance.tcl

# ============================================================================
# Registers far from their leaf buffer
# ============================================================================

# The builder's sink clustering can leave a register far from the buffer
# that drives its leaf: on run r31's A0 one register sat 38 um from its
# BUFx16f while the leaf's other 20 registers were within 10 um, and its
# clock pin read 64.6 ps of slew at TT against 60 after routing. A tighter
# cluster diameter (25 um) moved that register, but left 106 others more
# than 30 um from their leaf buffer (108 before). So after the tree each
# register more than MME_LEAF_FAR_UM from its leaf buffer moves to the
# nearest leaf net of its own clock root (never across a clock gate) whose
# buffer is within that distance and whose registers' mean latency is
# within 15 ps of the leaf that it leaves at every corner. Registers on
# port paths keep the leaf that the balance above chose. A leaf takes at
# most three moved registers. A register with no such leaf gets a new leaf
# of its own (below).
set far_reach [expr {[info exists ::env(MME_LEAF_FAR_UM)] ? $::env(MME_LEAF_FAR_UM) : 25.0}]

# Worst difference over the corners between two latency sets
proc leaf_difference {a b} {
    set worst ""
    dict for {corner value} $a {
        if {![dict exists $b $corner]} {
            return ""
        }
        set difference [expr {abs($value - [dict get $b $corner])}]
        if {$worst eq "" || $difference > $worst} {
            set worst $difference
        }
    }
    return $worst
}

set far_moved 0
set far_left  {}
set far_taken [dict create]
dict for {iterm clock} $register_clock {
    if {[dict exists $port_registers $iterm]} {
        continue
    }
    set net [$iterm getNet]
    if {![dict exists $leaf_place $net] || ![dict exists $leaf_mean $net]} {
        continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lassign [dict get $leaf_place $net] net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$distance <= $far_reach} {
        continue
    }
    set root [dict get $leaf_root $net]
    set best_net ""
    set best_score ""
    set best_difference ""
    set best_distance ""
    dict for {other place} $leaf_place {
        if {$other eq $net || [dict get $leaf_root $other] ne $root} {
            continue
        }
        if {[dict exists $far_taken $other] && [dict get $far_taken $other] >= 3} {
            continue
        }
        lassign $place other_x other_y
        set other_distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
        if {$other_distance > $far_reach} {
            continue
        }
        set difference [leaf_difference [dict get $leaf_mean $net] [dict get $leaf_mean $other]]
        if {$difference eq "" || $difference > 15.0} {
            continue
        }
        set score [expr {$difference + 0.5 * $other_distance}]
        if {$best_score eq "" || $score < $best_score} {
            set best_score      $score
            set best_difference $difference
            set best_distance   $other_distance
            set best_net        $other
        }
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$best_net eq ""} {
        lappend far_left $iterm $net $distance
        continue
    }
    $iterm disconnect
    $iterm connect $best_net
    dict incr far_taken $best_net
    incr far_moved
    puts [format "post_cts: %s %.1f um from the buffer of %s, moved to %s (%.1f um, means %.1f ps apart)" \
        $name $distance [$net getName] [$best_net getName] $best_distance $best_difference]
}

# A register with no such leaf in reach (an ungated register among gated
# ones, as the one of r31) gets a new leaf: a BUFx4 beside it, driven from
# the net that drives its old leaf buffer, so that it stays as many buffer
# levels below its root as before. Far registers of the same old leaf
# within 10 um of that buffer share it. The buffers are named clkbuf_far_*
# and are legalized with the others at the end of this hook.
set far_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set far_buffers [dict create]
set far_joined 0
set far_kept 0
set far_count 0
foreach {iterm net distance} $far_left {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set driver ""
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            set driver [$load getInst]
        }
    }
    set parent ""
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set parent [[$driver findITerm A] getNet]
    }
    if {$parent eq "" || $parent eq "NULL"} {
        puts [format "post_cts: %s %.1f um from its leaf buffer, kept: the leaf is driven by no buffer" $name $distance]
        incr far_kept
        continue
    }
    lassign [$inst getLocation] x y
    set target ""
    if {[dict exists $far_buffers $net]} {
        foreach buffer [dict get $far_buffers $net] {
            lassign [$buffer getLocation] buffer_x buffer_y
            if {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu) <= 10.0} {
                set target $buffer
                break
            }
        }
    }
    if {$target eq ""} {
        incr far_count
        set number $far_count
        while {[$block findInst "clkbuf_far_$number"] ne "NULL"} {
            incr number
        }
        set target [odb::dbInst_create $block $far_master "clkbuf_far_$number"]
        set leaf   [odb::dbNet_create $block "clknet_far_$number"]
        $leaf setSigType CLOCK
        [$target findITerm A] connect $parent
        [$target findITerm Y] connect $leaf
        $target setLocation $x $y
        $target setPlacementStatus PLACED
        dict lappend far_buffers $net $target
        puts [format "post_cts: %s %.1f um from the buffer of %s, on a new leaf clkbuf_far_%d beside it, driven from %s" \
            $name $distance [$net getName] $number [$parent getName]]
    } else {
        incr far_joined
        puts [format "post_cts: %s %.1f um from the buffer of %s, joins %s" \
            $name $distance [$net getName] [$target getName]]
    }
    $iterm disconnect
    $iterm connect [[$target findITerm Y] getNet]
}
set far_new $far_count
puts "post_cts: [expr {$far_moved + [llength $far_left] / 3}] registers more than $far_reach um from their leaf buffer:\
    $far_moved moved to a leaf in reach, [expr {[llength $far_left] / 3 - $far_kept}] on $far_new new leaves, $far_kept kept"

# ============================================================================
# SRAM clock pins on the register tree
# ============================================================================

# Each SRAM is clocked from its own clock root (the clock, or the clock gate
# that the RTL puts it behind, with that gate's clones) by a copy of the
# driver of a register leaf net that the tree builder made. The leaf is
# chosen within reach of the SRAM's clock pin for its registers' mean
# latency near the clock's mean plus 0.5 ps per um, since the stub from the
# copy to the pin comes on top (run r10, first trees: a leaf 58 um away put
# an SRAM 72 ps late at SS). An SRAM clock pin loads as much as 40 register
# clock pins, so it gets a buffer of its own beside the leaf's driver: hung
# on the leaf itself, it slowed that leaf and its registers (run r09, SRAMs
# up to 94 ps from the mean at FF).
array unset tree_roots
set root_clock [dict create]
dict for {iterm clock} $register_clock {
    dict set root_clock [tree_root [$iterm getNet]] $clock
}
set sram_number 0
dict for {name root} $sram_clock_nets {
    set inst  [$block findInst $name]
    set pin   [$inst findITerm clk]
    set box   [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $root_clock $root]} {
        utl::error FLW 9503 "no register is clocked from $root, the clock of SRAM $name"
    }
    set clock [dict get $root_clock $root]
    set best_net   ""
    set best_score ""
    foreach reach [list $leaf_reach [expr {4 * $leaf_reach}]] {
        dict for {net place} $leaf_place {
            if {[dict get $leaf_root $net] ne $root} {
                continue
            }
            lassign $place net_x net_y
            set distance [expr {(abs($net_x - $pin_x) + abs($net_y - $pin_y)) / double($dbu)}]
            if {$distance > $reach} {
                continue
            }
            set offset [offset_from_mean [dict get $leaf_mean $net] $clock]
            if {$offset eq ""} {
                continue
            }
            set score [expr {$offset + 0.5 * $distance}]
            if {$best_score eq "" || $score < $best_score} {
                set best_score $score
                set best_net   $net
                set best_offset $offset
                set best_distance $distance
            }
        }
        if {$best_net ne ""} {
            break
        }
    }
    if {$best_net eq ""} {
        utl::error FLW 9502 "no register leaf found for SRAM $name"
    }
    set driver ""
    foreach iterm [$best_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set input_net ""
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input_net [$iterm getNet]
            }
        }
    }
    if {$input_net eq ""} {
        # A leaf driven by a clock gate or a port: the SRAM shares the leaf.
        $pin connect $best_net
        puts [format "post_cts: %s clocked from %s (%.1f ps from the mean, %.1f um)" \
            $name [$best_net getName] $best_offset $best_distance]
        continue
    }
    incr sram_number
    set buffer [odb::dbInst_create $block [$driver getMaster] "sram_clock_buffer_$sram_number"]
    set net    [odb::dbNet_create $block "sram_clock_$sram_number"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $pin connect $net
    lassign [$driver getLocation] driver_x driver_y
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    puts [format "post_cts: %s clocked by %s beside the driver of %s (%.1f ps from the mean, %.1f um)" \
        $name [$buffer getName] [$best_net getName] $best_offset $best_distance]
}

# The SRAM's own buffer, its pin load and the stub to the pin come on top
# of the leaf's arrival (run r10, first tree: SRAMs up to 73 ps late at SS).
# Each SRAM's clock pin is timed with its buffer in place. One that is more
# than 20 ps from its clock's mean at some corner has its buffer's input
# moved one tree level earlier (late) or later (early), and keeps the move
# only if the worst offset over the corners falls.
proc sram_offset {name clock} {
    global clock_means
    sta::worst_slack_cmd max
    set pin   [get_pins $name/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock]} {
        return ""
    }
    set worst 0.0
    set signed 0.0
    dict for {corner mean} [dict get $clock_means $clock] {
        if {![dict exists $times $clock $corner]} {
            return ""
        }
        set offset [expr {[dict get $times $clock $corner] * 1e12 - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

estimate_parasitics -placement
for {set number 1} {$number <= $sram_number} {incr number} {
    set buffer [$block findInst "sram_clock_buffer_$number"]
    set net    [$block findNet "sram_clock_$number"]
    set sram   ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set sram [[$iterm getInst] getName]
        }
    }
    set input  [buffer_input $buffer]
    set parent [$input getNet]
    set clock  [dict get $root_clock [tree_root $parent]]
    set offset [sram_offset $sram $clock]
    if {$offset eq "" || abs($offset) <= 20.0} {
        continue
    }
    # Late: the net that drives the parent's driver. Early: a leaf that the
    # parent drives.
    set target ""
    if {$offset > 0} {
        foreach iterm [$parent getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set upper [buffer_input [$iterm getInst]]
                if {$upper ne ""} {
                    set target [$upper getNet]
                }
            }
        }
    } else {
        foreach iterm [$parent getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && $inst ne $buffer && [regexp {^BUF} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        set target [$output getNet]
                    }
                }
                break
            }
        }
    }
    if {$target eq "" || $target eq "NULL"} {
        puts [format "post_cts: %s stays %.1f ps from the mean, no other tree level" $sram $offset]
        continue
    }
    $input disconnect
    $input connect $target
    estimate_parasitics -placement
    set moved [sram_offset $sram $clock]
    if {$moved ne "" && abs($moved) < abs($offset)} {
        puts [format "post_cts: %s from %.1f to %.1f ps from the mean, buffer on %s" \
            $sram $offset $moved [$target getName]]
    } else {
        $input disconnect
        $input connect $parent
        estimate_parasitics -placement
        puts [format "post_cts: %s stays %.1f ps from the mean (%s would give %s ps)" \
            $sram $offset [$target getName] $moved]
    }
}

# ============================================================================
# Constraints against the built tree
# ============================================================================

# Port budgets count from the mean clock arrival, which exists only now.
read_sdc $::env(MME_FUNC_SDC)

# ============================================================================
# Scan ports and the scan enable
# ============================================================================

# The scan ports are joined to their chain ends after the flow has buffered
# the ports, so each scan port that meets a register or gate directly gets
# a buffer of its own beside its pin (run r09's sign-off: 16 scan ports
# with no buffer between port and logic).
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set net [$bterm getNet]
    set plain 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set plain 1
        }
    }
    if {!$plain} {
        continue
    }
    incr port_buffers
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_port_buffer_$port_buffers"]
    set inner  [odb::dbNet_create $block "scan_port_net_$port_buffers"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}
puts "post_cts: $port_buffers scan ports buffered"

# The mission-mode SDC holds scan_en at 0, and the repair never buffers a
# net under case analysis, so in run r09 one net drove the scan enable of
# all 20,000 scan flops (835 ns of slew at sign-off). The case analysis is
# lifted for one design repair, which builds the enable's buffer tree, and
# set again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

repair_timing_helper -setup

# One hold pass leaves endpoints that need more than one buffer (RSZ-0064),
# so the pass is repeated while it still gains. The hold cells (HB*) give
# more delay per area than a BUFx2 and are freed for this step only.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
set hold_before [worst_slack -min]
for {set pass 1} {$pass <= 4} {incr pass} {
    repair_timing_helper -hold
    set hold_after [worst_slack -min]
    puts "post_cts: hold pass $pass worst slack [format %.1f $hold_after] ps"
    if {$hold_after >= $::env(HOLD_SLACK_MARGIN) || $hold_after <= $hold_before + 1.0} {
        break
    }
    set hold_before $hold_after
}
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
