# eland_tc clock and timing ECO on the routed database, from extracted
# parasitics, in two kinds of session chosen by ECO_STEP:
#   extract  parasitics of ECO_DB.odb into eco_ECO_DB.spef, nothing written back
#   edit     leaf buffers and feed delays set from the extracted arrivals, then
#            slew, setup and hold repair, then a detailed route of every signal
#            net from the guides
# A detailed route on this database takes over an hour however few nets
# changed (a trial's first pass reached 10% in 9 minutes on 8 threads), so
# every edit goes into one session and one route.
source $::env(TOP_FLOW)/backend.tcl
set build_dir $::top_build
set step $::env(ECO_STEP)

# Extraction has a session of its own, since it drops the router's patches
# from the database in memory (see finish.tcl), and the edit session routes
# on from the database as written.
if {$step eq "extract"} {
    set name $::env(ECO_DB)
    read_db $build_dir/$name.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::asap7_dir/rcx_patterns.rules
    write_spef $build_dir/eco_$name.spef
    exit
}

# The constraints are read between the parasitics, since the port budgets
# count from the flop at the mean clock arrival (see global_route.tcl).
proc read_extracted {spef mode} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    suppress_msg 1521
    read_sdc constraints/eland_tc.$mode.sdc
    unsuppress_msg 1521
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc instance_state {inst} {
    return "[[$inst getMaster] getName] [$inst getLocation]"
}

# Masters, places and connections before the edits, to find what changed
proc snapshot {} {
    set insts [dict create]
    foreach inst [$::block getInsts] {
        dict set insts [$inst getName] [instance_state $inst]
    }
    set nets [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [net_terms $net]
    }
    return [list $insts $nets]
}

proc net_terms {net} {
    set names [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    return [lsort $names]
}

proc changed {insts inst} {
    set name [$inst getName]
    return [expr {![dict exists $insts $name] || [dict get $insts $name] ne [instance_state $inst]}]
}

# Only new, resized and moved cells move in legalization.
proc legalize {snap} {
    set insts [lindex $snap 0]
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![changed $insts $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_connect
    detailed_placement -max_displacement {100 50}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose -report_file_name $::build_dir/eco_check.rpt
}

# A net is touched when its connections changed or a cell on it changed;
# touched nets take placement estimates before repair.
proc touched_nets {snap} {
    lassign $snap insts nets
    set touched {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set moved 0
        foreach iterm [$net getITerms] {
            if {[changed $insts [$iterm getInst]]} {
                set moved 1
                break
            }
        }
        if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [net_terms $net]} {
            lappend touched $net
        }
    }
    return $touched
}

# The router is run on every signal net from the guides, with all wires
# destroyed first. Two trials that kept the wires of untouched nets stopped
# in detailed routing with DRT-1231 (a pin without an access point), each
# after about 90 minutes: run 25, rerouting the touched nets only, on the
# scan input of a flop beside a new leaf buffer; run 26, rerouting also
# every net on a cell within 2 um of a changed one (24,936 nets), on the
# scan input of a flop whose clock leaf had been split. A detailed route of
# this database visits the whole die in each pass however few nets changed,
# so a route from the guides costs about the same time as those trials, and
# it computes every access point afresh as the route stage does.
proc reroute {} {
    set destroyed 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: wires of $destroyed nets destroyed, routing from the guides"
    global_route -end_incremental -congestion_report_file $::build_dir/eco_congestion.rpt
    detailed_route -output_drc $::build_dir/eco_drc.rpt -verbose 1
    set markers 0
    if {[file exists $::build_dir/eco_drc.rpt]} {
        set report [open $::build_dir/eco_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $report]]
        close $report
    }
    puts "eco: detailed route leaves $markers router DRC markers"
}

set ::clock_tree_built 1
open_stage $build_dir/route.odb
read_extracted $build_dir/eco_route.spef func
report_corner_timing $build_dir/eco_before_timing.rpt {slow fast}
report_clock_arrivals $build_dir/eco_before_clock.rpt {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Clock tree
set tree_master [[ord::get_db] findMaster BUFx24$::top_vt_suffix]
set channel [open $build_dir/eco_clock.rpt w]

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc is_sink {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match SDFH* $master] || $master eq "eland_subcore"}]
}

# The sinks below a clock net, through buffers, inverters and clock gates
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_sink $inst]} {
                lappend sinks $iterm
            } elseif {[regexp {^(BUF|INV|ICG|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

# A partition's view gives the insertion delay from its pin to its flops.
proc insertion_delay {} {
    set view [open [subcore_liberty slow]]
    set text [read $view]
    close $view
    set delays {}
    foreach side {min max} {
        set start [string first "timing_type : ${side}_clock_tree_path;" $text]
        if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)} $text -> value]} {
            error "no ${side}_clock_tree_path in [subcore_liberty slow]"
        }
        lappend delays $value
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}
set insertion [insertion_delay]

# Arrival of the clock at each sink at the slow corner in ps, as the sink's
# flops see it: a partition's own insertion delay is added to its pin's.
set clock_roots [list [[$block findBTerm clk] getNet] [[$block findBTerm reg_clk] getNet]]
set all_sinks {}
foreach root $clock_roots {
    lappend all_sinks {*}[clock_sinks $root]
}
proc measure {} {
    set times [dict create]
    foreach clock {clk reg_clk} {
        set pins [dict create]
        foreach iterm $::all_sinks {
            dict set pins [pin_of $iterm] $iterm
        }
        foreach {pin arrival} [clock_arrivals [dict keys $pins] $clock slow] {
            set iterm [dict get $pins $pin]
            set time [expr {$arrival * 1e12}]
            if {[[[$iterm getInst] getMaster] getName] eq "eland_subcore"} {
                set time [expr {$time + $::insertion}]
            }
            dict set times $iterm $time
        }
    }
    return $times
}

proc slew_at {iterm} {
    return [expr {[get_property [pin_of $iterm] slew_max]}]
}

set extracted [measure]
puts "eco: clock arrivals at [dict size $extracted] sinks"

# Extracted arrival of clk at the output of each tree buffer, in ps
set buffer_outputs [dict create]
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        dict set buffer_outputs [pin_of $output] [$inst getName]
    }
}
set buffer_times [dict create]
foreach {pin arrival} [clock_arrivals [dict keys $buffer_outputs] clk slow] {
    dict set buffer_times [dict get $buffer_outputs $pin] [expr {$arrival * 1e12}]
}

# Leaf nets: buffer-driven nets with sinks on them, with the worst sink slew
# on the extracted wires
set leaves {}
foreach root $clock_roots {
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_sink $inst]} {
                lappend sinks $iterm
            } elseif {[regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        set driver [$net getFirstOutput]
        if {[llength $sinks] && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set worst [tcl::mathfunc::max {*}[lmap iterm $sinks {slew_at $iterm}]]
            lappend leaves [list $net [$driver getInst] $sinks $worst]
        }
    }
}

# A leaf's group is the clock gate or feed it hangs below, through tree
# buffers.
proc feed_name {name} {
    return [regexp {^(bank_clock_[0-9]+|clock_east_[a-z]+_(relay|root)|clock_u_subcore[0-9]+|reg_clock_[a-z]+_(feed|root)|clock_gate_feed_[0-9]+|clock_root_delay_[0-9]+)$} $name]
}
proc leaf_group {driver} {
    while {1} {
        set input [[$driver findITerm A] getNet]
        set source [$input getFirstOutput]
        if {$source eq "NULL"} {
            return [$input getName]
        }
        set inst [$source getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [feed_name [$inst getName]]} {
            return [$inst getName]
        }
        set driver $inst
    }
}

proc centroid {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set n [llength $xs]
    return [list [expr {[tcl::mathop::+ {*}$xs] / $n}] [expr {[tcl::mathop::+ {*}$ys] / $n}] \
        [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Leaves over 50 ps at SS break the 60 ps clock-pin limit at TT, since these
# slews come from the wire, nearly alike at every corner (run 24: 121.4 ps
# at SS, 119.4 ps at TT on u_trunk.control_out[20]). A leaf whose driver was
# legalized away from its sinks gets the driver back at their centre. A leaf
# longer than 50 um gets a buffer for each half of its sinks, and every other
# leaf of the same small group gets one buffer at its centre, so that the
# group keeps its balance and its feed takes the added stage off its delay.
set slew_bar 50.0
set long_leaf [expr {50 * $dbu}]
set group_leaves [dict create]
foreach leaf $leaves {
    dict lappend group_leaves [leaf_group [lindex $leaf 1]] $leaf
}
set snap [snapshot]
global_route -start_incremental
estimate_parasitics -placement
set estimated_before [measure]

proc add_buffer {name x y input} {
    set buffer [odb::dbInst_create $::block $::tree_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

# The leaf's sinks move below new buffers, one for each group of sinks.
set leaf_buffers 0
proc buffer_sinks {leaf groups} {
    lassign $leaf net driver
    foreach sinks $groups {
        lassign [centroid $sinks] x y
        set buffer [add_buffer eco_clock_leaf_$::leaf_buffers $x $y $net]
        incr ::leaf_buffers
        set output [[$buffer findITerm Y] getNet]
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $output
        }
    }
}

proc split_sinks {sinks} {
    lassign [centroid $sinks] x y width height
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap iterm $sinks {
        set box [$iterm getBBox]
        list [expr {$axis ? [$box yMin] : [$box xMin]}] $iterm
    }]
    set ordered [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {[llength $ordered] / 2}]
    return [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]]
}

# A split leaf's halves are split again until each spans at most 50 um.
# A single split left a half of 6 sinks across 134 um below
# eco_clock_leaf_232 in run 30, and its far sink,
# u_register_port.core_rdata[11], read 133.4 ps of slew at TT. Every part
# hangs on the leaf net, so all parts keep one depth.
proc bisect_sinks {sinks} {
    lassign [centroid $sinks] x y width height
    if {[llength $sinks] < 2 || max($width, $height) <= $::long_leaf} {
        return [list $sinks]
    }
    set parts {}
    foreach half [split_sinks $sinks] {
        lappend parts {*}[bisect_sinks $half]
    }
    return $parts
}
proc split_leaf {sinks} {
    set parts {}
    foreach half [split_sinks $sinks] {
        lappend parts {*}[bisect_sinks $half]
    }
    return $parts
}

set moved 0
set split 0
dict for {group members} $group_leaves {
    set long_members {}
    foreach leaf $members {
        lassign $leaf net driver sinks worst
        lassign [centroid $sinks] x y width height
        if {$worst > $slew_bar && max($width, $height) > $long_leaf && [llength $sinks] > 1} {
            lappend long_members $leaf
        }
    }
    if {[llength $long_members] && [llength $members] <= 16} {
        foreach leaf $members {
            lassign $leaf net driver sinks worst
            lassign [centroid $sinks] x y width height
            if {max($width, $height) > $long_leaf / 2 && [llength $sinks] > 1} {
                buffer_sinks $leaf [split_leaf $sinks]
                incr split
            } else {
                buffer_sinks $leaf [list $sinks]
            }
        }
        puts $channel [format "leaf group %s: %d leaves, %d long, each leaf one stage deeper" $group [llength $members] [llength $long_members]]
        continue
    }
    foreach leaf $members {
        lassign $leaf net driver sinks worst
        if {$worst <= $slew_bar} continue
        lassign [centroid $sinks] x y width height
        if {[lsearch -exact $long_members $leaf] >= 0} {
            buffer_sinks $leaf [split_leaf $sinks]
            incr split
            puts $channel [format "leaf %s: %.1f ps, %d sinks split" [$net getName] $worst [llength $sinks]]
            continue
        }
        lassign [$driver getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) > 15 * $::dbu} {
            $driver setLocation $x $y
            incr moved
            puts $channel [format "leaf %s: %.1f ps, driver %s moved %.0f um to its sinks" [$net getName] $worst \
                [$driver getName] [expr {(abs($dx - $x) + abs($dy - $y)) / $::dbu}]]
        }
    }
}
puts "eco: $moved leaf drivers moved, $split leaves split, $leaf_buffers leaf buffers added"

# Feeds: a chain of delay buffers at its tap, then repeaters, then the feed
# buffer (cts.tcl). The arrivals expected after the leaf edits are the
# extracted ones plus the change that placement estimates give for them.
estimate_parasitics -placement
set estimated_after [measure]
set expected [dict create]
dict for {iterm time} $extracted {
    if {[dict exists $estimated_before $iterm] && [dict exists $estimated_after $iterm]} {
        set time [expr {$time + [dict get $estimated_after $iterm] - [dict get $estimated_before $iterm]}]
    }
    dict set expected $iterm $time
}

set feeds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(bank_clock_[0-9]+|clock_east_[a-z]+_relay|clock_u_subcore[0-9]+|reg_clock_[a-z]+_feed|clock_gate_feed_[0-9]+)$} $name]} {
        set sinks [clock_sinks [[$inst findITerm Y] getNet]]
        set sinks [lmap iterm $sinks {expr {[dict exists $expected $iterm] ? $iterm : [continue]}}]
        if {[llength $sinks]} {
            lappend feeds [list $name $sinks]
        }
    }
}
# parents before the feeds nested below them
set feeds [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $feeds]

proc delay_count {name} {
    set count 0
    while {[$::block findInst ${name}_delay_$count] ne "NULL"} {
        incr count
    }
    return $count
}

# The trunk's flops lead the mean by 60 ps, as at the tree stage.
set trunk_lead 60.0
proc feed_offset {sinks} {
    set trunk [llength [lmap iterm $sinks {expr {[string match u_trunk.* [[$iterm getInst] getName]] ? 1 : [continue]}}]]
    return [expr {2 * $trunk > [llength $sinks] ? $::trunk_lead : 0.0}]
}

proc mean_of {times iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [dict get $times $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

set clk_flops [lmap iterm [clock_sinks [[$block findBTerm clk] getNet]] {
    expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
}]

# The first cell after the delay buffers, and the delay buffers changed
proc chain_head {name} {
    set head [$::block findInst ${name}_repeat_0]
    if {$head eq "NULL"} {
        set head [$::block findInst $name]
    }
    return [$head findITerm A]
}

# A feed tapped at a clock pin keeps one delay buffer, since its chain's
# first leg on the pin's net slows every other feed there. A trial that
# took the last one off reg_clk's west feed made all of reg_clk's trees
# 28 ps later than expected.
proc keep_delays {name} {
    set head [chain_head $name]
    set count [delay_count $name]
    set tap [expr {$count ? [[[$::block findInst ${name}_delay_0] findITerm A] getNet] : [$head getNet]}]
    return [expr {[llength [$tap getBTerms]] ? 1 : 0}]
}

# Each delay buffer gives about 24 ps at SS (cts.tcl). Two passes, since the
# mean moves with the feeds. The trunk's feeds keep their delays: its B
# gate's enable from the core reset missed setup by 124 ps at SS on run
# 24's extracted wires after sizing, and an earlier gate clock would add
# to that.
set delay_step 24.0
set changes [dict create]
foreach pass {1 2} {
    set target [mean_of $expected $clk_flops]
    foreach feed $feeds {
        lassign $feed name sinks
        if {[feed_offset $sinks] > 0} continue
        set error [expr {[mean_of $expected $sinks] - $target}]
        if {abs($error) < $delay_step / 2} continue
        set have [expr {[delay_count $name] + ([dict exists $changes $name] ? [dict get $changes $name] : 0)}]
        set change [expr {max(min(0, [keep_delays $name] - $have), -round($error / $delay_step))}]
        if {$change == 0} continue
        dict incr changes $name $change
        foreach iterm $sinks {
            dict set expected $iterm [expr {[dict get $expected $iterm] + $change * $delay_step}]
        }
    }
}
set target [mean_of $expected $clk_flops]

proc change_delays {name change} {
    set head [chain_head $name]
    set count [delay_count $name]
    for {} {$change > 0} {incr change -1} {
        set input [$head getNet]
        set source [$input getFirstOutput]
        if {$source ne "NULL"} {
            lassign [[$source getInst] getLocation] x y
        } else {
            set box [[lindex [$input getBTerms] 0] getBBox]
            lassign [list [$box xMin] [$box yMin]] x y
        }
        if {$count > 0} {
            lassign [[$::block findInst ${name}_delay_[expr {$count - 1}]] getLocation] x y
        }
        set buffer [add_buffer ${name}_delay_$count $x $y $input]
        $head disconnect
        $head connect [[$buffer findITerm Y] getNet]
        incr count
    }
    for {} {$change < 0} {incr change} {
        incr count -1
        set last [$::block findInst ${name}_delay_$count]
        set input [[$last findITerm A] getNet]
        set output [[$last findITerm Y] getNet]
        $head disconnect
        $head connect $input
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output
    }
}

# Port registers are the flops that a port's path starts or ends at, and
# sign-off holds their clock arrivals within 50 ps of their mean at every
# corner (5% of the period). In runs 27 and 30 the fill entry g_entry[0]'s
# leaves 10 to 12 came up to 64.6 ps after that mean at SS: their parent net
# crosses 75 um to them and extracted 35 ps slower than the same net of the
# other three entries, and the route stage's extraction showed the same. A
# leaf whose port registers are expected more than 40 ps after the mean
# takes its input from higher in its own branch, below the same clock gate
# or feed: the first net whose driver's extracted output comes at least the
# lateness less 30 ps earlier than the leaf's present parent's.
proc port_registers {} {
    set names [dict create]
    set seen [dict create]
    set forward {}
    set backward {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match scan_* [$bterm getName]]} continue
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward $net
        } else {
            lappend backward $net
        }
    }
    # forward from the inputs through logic to the flops that they reach
    for {set i 0} {$i < [llength $forward]} {incr i} {
        set net [lindex $forward $i]
        if {[dict exists $seen f[$net getName]]} continue
        dict set seen f[$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                dict set names [$inst getName] 1
            } elseif {![regexp {^(ICG|eland_subcore|fakeram)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend forward [$output getNet]
                    }
                }
            }
        }
    }
    # backward from the outputs through logic to the flops that drive them
    for {set i 0} {$i < [llength $backward]} {incr i} {
        set net [lindex $backward $i]
        if {[dict exists $seen b[$net getName]]} continue
        dict set seen b[$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            dict set names [$inst getName] 1
        } elseif {![regexp {^(ICG|eland_subcore|fakeram)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend backward [$input getNet]
                }
            }
        }
    }
    return $names
}
set late_bar 40.0
set late_target 30.0
set port_flops [port_registers]
set port_sinks [lmap iterm $clk_flops {expr {[dict exists $port_flops [[$iterm getInst] getName]] ? $iterm : [continue]}}]
set port_mean [mean_of $expected $port_sinks]
set port_set [dict create]
foreach iterm $port_sinks {
    dict set port_set $iterm 1
}
puts $channel [format "port registers: %d on clk, expected mean %.1f ps" [llength $port_sinks] $port_mean]
set reparented 0
foreach leaf $leaves {
    lassign $leaf net driver sinks worst
    set ports {}
    foreach iterm $sinks {
        if {[$iterm getNet] ne $net} {
            set ports {}
            break
        }
        if {[dict exists $port_set $iterm]} {
            lappend ports [dict get $expected $iterm]
        }
    }
    if {![llength $ports]} continue
    set late [expr {[tcl::mathfunc::max {*}$ports] - $port_mean}]
    if {$late <= $late_bar} continue
    set input [$driver findITerm A]
    set parent [[$input getNet] getFirstOutput]
    if {$parent eq "NULL" || ![dict exists $buffer_times [[$parent getInst] getName]]} continue
    set start [dict get $buffer_times [[$parent getInst] getName]]
    set above_net NULL
    set source $parent
    while {1} {
        set inst [$source getInst]
        if {[feed_name [$inst getName]]} break
        set above [[$inst findITerm A] getNet]
        set source [$above getFirstOutput]
        if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]
            || ![dict exists $buffer_times [[$source getInst] getName]]} break
        set gain [expr {$start - [dict get $buffer_times [[$source getInst] getName]]}]
        if {$gain >= $late - $late_target} {
            set above_net $above
            break
        }
    }
    if {$above_net eq "NULL"} {
        puts $channel [format "leaf %s: port registers %.1f ps after the mean, no net high enough in its branch; left" \
            [$net getName] $late]
        continue
    }
    $input disconnect
    $input connect $above_net
    incr reparented
    foreach iterm $sinks {
        dict set expected $iterm [expr {[dict get $expected $iterm] - $gain}]
    }
    puts $channel [format "leaf %s: port registers %.1f ps after the mean, driver now on %s, %.1f ps earlier" \
        [$net getName] $late [$above_net getName] $gain]
}
puts "eco: $reparented leaves with late port registers moved up their branches"

foreach feed $feeds {
    lassign $feed name sinks
    set change [expr {[dict exists $changes $name] ? [dict get $changes $name] : 0}]
    set before [delay_count $name]
    if {$change != 0} {
        change_delays $name $change
    }
    puts $channel [format "feed %s: %d sinks, %d delay buffers, now %d, sinks expected at %.1f ps with offset, mean %.1f ps" \
        $name [llength $sinks] $before [delay_count $name] \
        [expr {[mean_of $expected $sinks] + [feed_offset $sinks]}] $target]
}
close $channel

# ---------------------------------------------------------------------------
# Repair. Unchanged nets keep their extracted parasitics, and the nets that
# the edits above touched, or that repair touches, take placement estimates.
global_route -end_incremental -congestion_report_file $build_dir/eco_clock_congestion.rpt
global_route -start_incremental
proc estimate_touched {snap} {
    estimate_parasitics -placement
    read_extracted $::build_dir/eco_route.spef func
    set estimated 0
    foreach net [touched_nets $snap] {
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net]} {
            est::estimate_parasitic_net $sta_net
            incr estimated
        }
    }
    return $estimated
}
puts "eco: [estimate_touched $snap] nets touched by the clock edits take placement estimates"
report_corner_timing $build_dir/eco_clock_timing.rpt {slow fast}
report_clock_arrivals $build_dir/eco_clock_clock.rpt {slow fast}

# ---------------------------------------------------------------------------
# Clock-gate enables. A clock gate takes its clock above the subtree that it
# gates, 200 to 300 ps before the flops, so a path from a flop into its
# enable has that much less of the cycle. In run 24 the reset synchronizer's
# output flop, placed at the south-east corner beside rst_n and clocked at
# 657 ps, drove the enable of the trunk's B gate 270 um away, clocked at
# 378 ps: -101.1 ps at SS as extracted, and still -78.0 ps after sizing in
# run 25's trial, since sizing cannot take it from the wire. A flop that
# launches into a clock gate's enable with negative slack therefore takes
# its clock from higher in its own branch: the first net up its tree whose
# driver comes at least the missing slack plus a margin earlier. Its other
# endpoints gain as much setup slack as they lose hold slack, and the hold
# repair below takes the rest; it sees the scan hop too, since scan_en held
# at 0 leaves the scan input's hold check in place, with the clock
# uncertainty that shift uses (run 24: 73.1 ps of hold at FF from this flop
# into the next scan input).
set early_launch_margin 30
set launches [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
    -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set slack [get_property $path slack]
    if {[get_property $end lib_pin_name] ne "ENA"
        || ![string match ICG* [get_property [get_cells -of_objects $end] ref_name]]
        || [get_property $start direction] ne "output"} continue
    set name [get_full_name [get_cells -of_objects $start]]
    if {![string match SDF* [get_property [get_cells -of_objects $start] ref_name]]} continue
    if {![dict exists $launches $name] || $slack < [dict get $launches $name]} {
        dict set launches $name $slack
    }
}
set channel [open $build_dir/eco_early_launch.rpt w]
set moved {}
dict for {name slack} $launches {
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    set leaf [$clock_iterm getNet]
    set arrival [expr {[lindex [clock_arrivals [list [pin_of $clock_iterm]] clk slow] 1] * 1e12}]
    set need [expr {-$slack + $early_launch_margin}]
    set target NULL
    set net $leaf
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set time [expr {[lindex [clock_arrivals [list [pin_of $driver]] clk slow] 1] * 1e12}]
        if {$arrival - $time >= $need} {
            set target $net
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$target eq "NULL"} {
        puts $channel [format "%s: enable slack %.1f ps, clocked at %.1f ps, no buffer %.1f ps earlier up its tree; left" \
            $name $slack $arrival $need]
        continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $target
    lappend moved [list $name $slack $arrival $leaf $target $clock_iterm]
}
# Repair stopped with EST-0104 (inconsistent parasitics state) when only the
# two nets were estimated again after the move, so the whole sequence above
# is run once more.
if {[llength $moved]} {
    puts "eco: [estimate_touched $snap] nets touched by the clock edits and moves take placement estimates"
}
foreach move $moved {
    lassign $move name slack arrival leaf target clock_iterm
    set now [expr {[lindex [clock_arrivals [list [pin_of $clock_iterm]] clk slow] 1] * 1e12}]
    puts $channel [format "%s: enable slack %.1f ps, clocked at %.1f ps on %s, now at %.1f ps on %s" \
        $name $slack $arrival [$leaf getName] $now [$target getName]]
}
close $channel
puts "eco: [dict size $launches] flops launch into clock-gate enables with negative slack, [llength $moved] moved up their trees"

# Slew first, then setup with a margin for the new wires, then hold with the
# delay cells freed, keeping setup.
# Setup is repaired by sizing alone. On this database the buffering moves
# stopped on GRT-0703 (a routed net's global route misses a pin) or
# crashed after makeBufferedNet failed on the trunk's hop (RSZ-0075).
repair_design -slew_margin 10 -max_utilization 85
puts "eco: [sta::max_slew_violation_count] pins over their slew limit after repair"
# Paths into the partitions cross the top's longest wires, and they lost
# the most between this session's estimate and the routed extraction: in
# run 30 the trunk's hop into u_subcore3 kept -2.8 ps at SS after the Vt
# swaps, on repeaters already at SLVT that only sizing can speed up. Setup
# repair therefore sees 20 ps more uncertainty at the partitions' clock
# pins (50 ps against the constraints' 30), in this session only.
set partition_clocks [get_pins u_subcore*/clk]
set_clock_uncertainty -setup 50 $partition_clocks
repair_timing -setup -setup_margin 15 -max_utilization 85 -sequence "vt_swap,sizeup,swap"
unset_clock_uncertainty -setup $partition_clocks
free_delay_cells
repair_timing -hold -hold_margin 8 -setup_margin 10 -max_utilization 85

# Hold between the two clocks. In scan shift the tester pulses clk and
# reg_clk with one waveform, so a path from a clk flop into a reg_clk flop
# (core_rdata into reg_rdata) has a hold check there, which the functional
# constraints waive for the crossing (run 24: -61.2 ps at FF in shift once
# routed). Both clocks rise at 0 in the functional constraints too, so with
# that waiver reset this session checks the same edges as shift does, and
# repair keeps the functional setup in view.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
repair_timing -hold -hold_margin 8 -setup_margin 10 -max_utilization 85

# Repair leaves a few hold endpoints (RSZ-0064): cmd_data into the command
# queue stayed at -25.4 ps at SS in a trial, with 79.8 ps of setup slack at
# the flop. Such a pin gets a delay cell of its own while its setup slack
# allows, up to three in a row. A path from an input port is held to 16 ps:
# its budget counts from the mean clock arrival at the registers, and flat
# timing, whose mean takes in the partitions' flops, reads it below this
# level's own figure. Run 31 repaired these paths to 8 ps here, and flat
# timing read -1.4 ps at FF on fill_data[172], whose delay cell was already
# at the slowest Vt. Slacks are in ps.
set port_hold_margin 16
set hold_cells 0
foreach round {1 2 3} {
    set ends [dict create]
    # Each search frees the paths of the one before, so the endpoints are
    # taken from each list before the next search.
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                          -group_path_count 1000 -endpoint_path_count 1] {
            set end [get_property $path endpoint]
            dict set ends [get_full_name $end] $end
        }
        # port paths apart, so that the many endpoints that repair left just
        # above its own margin cannot crowd them out of the list
        foreach path [find_timing_paths -path_delay min -corner $corner -from [all_inputs -no_clocks] \
                          -slack_max $port_hold_margin -group_path_count 5000 -endpoint_path_count 1] {
            set end [get_property $path endpoint]
            dict set ends [get_full_name $end] $end
        }
    }
    set added 0
    foreach pin [dict values $ends] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"
            || [get_property $pin slack_max] < 60} continue
        insert_buffer -buffer_cell HB2xp67$::top_vt_suffix -load_pins $pin \
            -buffer_name eco_hold_$hold_cells -net_name eco_hold_${hold_cells}_net
        incr hold_cells
        incr added
    }
    puts "eco: round $round put $added delay cells on hold endpoints left by repair"
    if {!$added} break
}
bar_delay_cells
report_corner_timing $build_dir/eco_repair_timing.rpt {slow fast}

legalize $snap
reroute
report_hold_cells $build_dir/eco_hold_cells.rpt
write_db $build_dir/eco.odb
