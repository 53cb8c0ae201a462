# eland_tc clock trees and post-tree timing repair
source $::env(TOP_FLOW)/backend.tcl
set build_dir $::top_build

open_stage $build_dir/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_buffer BUFx24$::top_vt_suffix
set tree_master [[ord::get_db] findMaster $tree_buffer]
set clock_net [[$block findBTerm clk] getNet]

# Clock pins kept out of the tree build. The builder would put the banks and
# the partitions on a macro tree balanced apart from the flops. Its register
# tree is centred on the staging region, where nearly all flops are, and the
# few ungated flops east of that region came 50 to 200 ps late on it, so
# they get trees of their own, fed from the clock pin.
#
# Each bank pair and its banks' request registers (chip enable, write enable
# and address) share one feed buffer, so that the short paths from those
# registers into the banks see a local clock at every corner. In run 13 the
# banks hung on long taps of their own that did not speed up at FF like the
# tree's buffers, and a bank address missed hold there by 34 ps. The write
# data registers stay on the main tree behind their clock gates, at the
# fill buffer's arrival: on the pair's feed, the builder balanced them
# against the request registers, and the pair then came 70 to 90 ps after
# the main tree's flops, too late for hold from the fill buffer.
set east_edge [[[$block findInst u_subcore0] getBBox] xMin]
set bank_clock_pins [dict create]
set register_clock_pins [dict create]
set partition_clock_pins {}
set east_flop_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^g_bank\\?\[([0-9])\\?\]\.u_bank\.} [$inst getName] -> bank] && [$iterm isInputSignal]
        && ($master eq "fakeram_256x128" || [string match SDFH* $master])} {
        if {$master eq "fakeram_256x128"} {
            dict lappend bank_clock_pins [expr {$bank / 2}] $iterm
        } else {
            dict lappend register_clock_pins [expr {$bank / 2}] $iterm
        }
    } elseif {$master eq "eland_subcore"} {
        lappend partition_clock_pins $iterm
    } elseif {[string match SDFH* $master] && [lindex [$inst getLocation] 0] > $east_edge} {
        lappend east_flop_pins $iterm
    } else {
        continue
    }
    $iterm disconnect
}
puts "cts: [llength [concat {*}[dict values $bank_clock_pins]]] bank,\
    [llength [concat {*}[dict values $register_clock_pins]]] bank register,\
    [llength $partition_clock_pins] partition and [llength $east_flop_pins] east flop clock pins set aside"

# The register clock's flops lie in both strips and beside u_subcore0, and
# the builder hung those of the south strip on a leaf in the north strip,
# 128 um away down a partition channel (180 ps of clock slew at SS in a
# trial, 288 ps at TT in run 20). They get one tree for each place they lie
# in, below roots that are fed from the reg_clk pin like the east trees.
set reg_clock_net [[$block findBTerm reg_clk] getNet]
set reg_groups [dict create]
set core_box [$block getCoreArea]
set west_edge [[[$block findInst u_subcore0] getBBox] xMin]
foreach iterm [$reg_clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set box [[$block findInst u_subcore0] getBBox]
    if {$y >= [$box yMax]} {
        set group north
    } elseif {$y < [$box yMin]} {
        set group south
    } elseif {$x < $west_edge} {
        set group west
    } else {
        set group east
    }
    dict lappend reg_groups $group $iterm
    $iterm disconnect
}

proc add_buffer {name x y input} {
    set buffer [odb::dbInst_create [ord::get_db_block] $::tree_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$input ne ""} {
        [$buffer findITerm A] connect $input
    }
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

# Feeds run as chains of tree buffers, one every 60 um along the strips and
# channels. In run 20 one relay drove the north strip's east tree through
# 135 ps of wire that placement had estimated far shorter, because the route
# went round the partitions. A chain's legs follow the given points.
# Returns the chain's buffers and its output net.
set feed_step 60
proc add_repeaters {name input points} {
    set step [expr {$::feed_step * $::dbu}]
    set buffers {}
    lassign [lindex $points 0] x0 y0
    set travelled 0
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$length > 0 && $travelled + $step < $length} {
            set travelled [expr {$travelled + $step}]
            set x [expr {round($x0 + ($x1 - $x0) * double($travelled) / $length)}]
            set y [expr {round($y0 + ($y1 - $y0) * double($travelled) / $length)}]
            set buffer [add_buffer ${name}_repeat_[llength $buffers] $x $y $input]
            set input [[$buffer findITerm Y] getNet]
            lappend buffers $buffer
        }
        set travelled [expr {$travelled - $length}]
        set x0 $x1
        set y0 $y1
    }
    return [list $buffers $input]
}

# A feed is a buffer beside its sinks, named for the feed, driven from a
# tap of the tree through delay buffers at the tap and a chain to the feed
# buffer. Its delay buffers and chain are built again whenever its tap or
# delay count changes. Feeds with fixed legs have them in feed_routes.
set feed_cells [dict create]
set feed_routes [dict create]
proc build_feed {name tap count} {
    if {[dict exists $::feed_cells $name]} {
        foreach inst [dict get $::feed_cells $name] {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    set feed [[ord::get_db_block] findInst $name]
    lassign [$feed getLocation] x y
    lassign [source_location $tap] tap_x tap_y
    set cells {}
    set input $tap
    for {set k 0} {$k < $count} {incr k} {
        set buffer [add_buffer ${name}_delay_$k $tap_x $tap_y $input]
        set input [[$buffer findITerm Y] getNet]
        lappend cells $buffer
    }
    if {[dict exists $::feed_routes $name]} {
        set points [dict get $::feed_routes $name]
    } else {
        set points [feed_points $tap $x $y]
    }
    lassign [add_repeaters $name $input [lrange $points 0 end-1]] repeaters input
    [$feed findITerm A] connect $input
    dict set ::feed_cells $name [concat $cells $repeaters]
}

proc add_feed {name x y tap {points {}}} {
    set feed [add_buffer $name $x $y ""]
    if {[llength $points]} {
        dict set ::feed_routes $name $points
    }
    build_feed $name $tap 0
    return $feed
}

# Where a net's clock comes from: its driving cell, or the clock pin
proc source_location {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getLocation]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Two legs from a tap to a sink. The upright leg runs at the western of the
# two points, since east of the staging region it would cross a partition.
proc feed_points {net x y} {
    lassign [source_location $net] tap_x tap_y
    if {$tap_x <= $x} {
        return [list [list $tap_x $tap_y] [list $tap_x $y] [list $x $y]]
    }
    return [list [list $tap_x $tap_y] [list $x $tap_y] [list $x $y]]
}

# The east flops are built beside the main tree, in one tree for each strip
# they lie in, each under a clock of its own on its root buffer at the
# strip's flops' centre. In run 13 one east tree served both strips, its
# branch buffers over the partitions were legalized into the south strip,
# and leaves 60 to 90 um from their flops gave 107 ps of clock slew at TT
# against 60 ps. A root's input stays open until every tree stands.
set pin_box [[$block findBTerm clk] getBBox]
set root_x [$pin_box xMin]
set root_y [expr {[[$block getCoreArea] yMin] + 270}]
set partition_box [[$block findInst u_subcore0] getBBox]
set east_groups [dict create]
foreach iterm $east_flop_pins {
    set y [lindex [[$iterm getInst] getLocation] 1]
    if {$y >= [$partition_box yMax]} {
        dict lappend east_groups north $iterm
    } elseif {$y < [$partition_box yMin]} {
        dict lappend east_groups south $iterm
    } else {
        dict lappend east_groups end $iterm
    }
}
set east_roots [dict create]
dict for {strip iterms} $east_groups {
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set root [add_buffer clock_east_${strip}_root $x $y ""]
    foreach iterm $iterms {
        $iterm connect [[$root findITerm Y] getNet]
    }
    create_clock -name clk_east_$strip -period 1000 [get_pins clock_east_${strip}_root/Y]
    dict set east_roots $strip $root
    puts "cts: east $strip tree, [llength $iterms] flops"
}

# Each pair's request registers get a small tree below a root of their
# own, placed at their centre in the pair's channel, under a clock of its
# own until the root is fed.
set pair_roots [dict create]
dict for {pair iterms} $register_clock_pins {
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set root [add_buffer bank_pair_root_$pair $x $y ""]
    foreach iterm $iterms {
        $iterm connect [[$root findITerm Y] getNet]
    }
    create_clock -name clk_bank_pair_$pair -period 1000 [get_pins bank_pair_root_$pair/Y]
    dict set pair_roots $pair $root
}

set reg_roots [dict create]
dict for {group iterms} $reg_groups {
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set root [add_buffer reg_clock_${group}_root $x $y ""]
    foreach iterm $iterms {
        $iterm connect [[$root findITerm Y] getNet]
    }
    create_clock -name clk_reg_$group -period 10000 [get_pins reg_clock_${group}_root/Y]
    dict set reg_roots $group $root
    puts "cts: reg_clk $group tree, [llength $iterms] clock pins"
}

# One buffer type at every level, and buffers every 25 um with clusters of
# at most 30 um, as in the partition. With the builder's defaults run 11's
# east tree had leaves of 8 flops spread along the strips, at 224 ps of
# clock slew at TT against 60 ps.
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -distance_between_buffers 25 -sink_clustering_max_diameter 30
foreach strip [dict keys $east_roots] {
    delete_clock [get_clocks clk_east_$strip]
}
foreach pair [dict keys $pair_roots] {
    delete_clock [get_clocks clk_bank_pair_$pair]
}
foreach group [dict keys $reg_roots] {
    delete_clock [get_clocks clk_reg_$group]
}

# The builder leaves buffers over the partitions and banks, and legalizing
# them moved some by up to 84 um. With the feeds below balanced before that,
# the main tree's flops came 36 ps earlier than measured, and the issue and
# trunk gates' flops about 50 ps before the mean. The tree is legalized
# first, so the feeds are balanced against the tree as placed.
global_connect
detailed_placement -max_displacement {200 100}

# Two more buffers ahead of the main tree, about 50 ps, let the spine below
# reach u_subcore3 at the east end its insertion delay ahead of the top's
# flops.
set tree_loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set input $clock_net
foreach k {0 1} {
    set input [[[add_buffer clock_root_delay_$k $root_x $root_y $input] findITerm Y] getNet]
}
foreach iterm $tree_loads {
    $iterm connect $input
}

# Each east root is fed from the clock pin through a chain, which for the
# north strip runs up the partition channel nearest the pin.
set channel_xs {}
foreach west {u_subcore0 u_subcore1 u_subcore2} east {u_subcore1 u_subcore2 u_subcore3} {
    lappend channel_xs [expr {([[[$block findInst $west] getBBox] xMax] + [[[$block findInst $east] getBBox] xMin]) / 2}]
}
set relay_x [lindex $channel_xs 0]
foreach x $channel_xs {
    if {abs($x - $root_x) < abs($relay_x - $root_x)} {
        set relay_x $x
    }
}
set east_feeds {}
dict for {strip root} $east_roots {
    lassign [$root getLocation] x y
    if {$strip eq "north"} {
        set points [list [list $root_x $root_y] [list $relay_x $root_y] [list $relay_x $y] [list $x $y]]
    } else {
        set points [list [list $root_x $root_y] [list $x $root_y] [list $x $y]]
    }
    set relay [add_feed clock_east_${strip}_relay $x $y $clock_net $points]
    [$root findITerm A] connect [[$relay findITerm Y] getNet]
    lappend east_feeds [list clock_east_${strip}_relay $clock_net [dict get $east_groups $strip] 0.0 0]
}

# The builder balanced each bank's write-data gate with a chain of delay
# buffers. At FF that left the write-data flops 80 ps after the fill
# buffer's flops, and the hold cells on the select's output then cost the
# fill path 54 ps of setup at SS in a trial. The chain ahead of each gate is
# taken out, and the banks are clocked earlier to keep their data pins' hold.
set bypassed 0
foreach gate [$block getInsts] {
    if {![regexp {^g_bank\\?\[[0-9]\\?\]\.u_bank\.u_wdata\.u_gate} [$gate getName]]} continue
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    while {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
        set delay [$driver getInst]
        set input [[$delay findITerm A] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        $clock_pin connect $input
        set net $input
        incr bypassed
    }
}
puts "cts: $bypassed delay buffers taken out ahead of the bank write-data gates"

set ::clock_tree_built 1
read_sdc constraints/eland_tc.func.sdc
estimate_parasitics -placement

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean_arrival {iterms {corner slow}} {
    set pins [lmap iterm $iterms {pin_of $iterm}]
    set times [dict values [clock_arrivals $pins clk $corner]]
    if {![llength $times]} {
        set times [dict values [clock_arrivals $pins reg_clk $corner]]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

# the flops' clock pins below a clock gate, through tree buffers
proc gated_flop_iterms {gate} {
    set iterms {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend iterms $iterm
            } elseif {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $iterms
}

proc location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set east_names [lmap iterm $east_flop_pins {[$iterm getInst] getName}]
set main_pins [lmap pin [flop_clock_pins] {expr {[get_name [get_cells -of_objects $pin]] in $east_names ? [continue] : $pin}}]
set times [dict values [clock_arrivals $main_pins clk slow]]
set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
puts [format "cts: main tree built, mean flop arrival %.1f ps at the slow corner" $target]

# Every clock gate but the banks' write-data gates is fed below (see Clock
# gates), so the target is the mean of the other flops. Taken after the
# bank pairs were fed, it fell by 80 ps in a trial and left their feeds late.
set fed_gates {}
set fed_flops [dict create]
foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]] && ![regexp {u_wdata\.u_gate} [$gate getName]]} {
        lappend fed_gates $gate
        foreach iterm [gated_flop_iterms $gate] {
            dict set fed_flops [[$iterm getInst] getName] 1
        }
    }
}
set main_pins [lmap pin $main_pins {expr {[dict exists $fed_flops [get_name [get_cells -of_objects $pin]]] ? [continue] : $pin}}]
set times [dict values [clock_arrivals $main_pins clk slow]]
set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
puts [format "cts: mean arrival %.1f ps at the flops outside the fed gates" $target]

# A partition's view gives the insertion delay from its pin to its flops,
# so its pin must see the clock that much ahead of the top's flops.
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
puts [format "cts: partition insertion delay %.1f ps at the slow corner" $insertion]

# The partitions hang on a spine of tree buffers that runs west and east
# from the clock pin along the south strip, one every 100 um, each through a
# buffer beside its pin.
set spine_xs [lmap iterm $partition_clock_pins {lindex [location $iterm] 0}]
set spine {}
foreach {direction limit} [list -1 [tcl::mathfunc::min {*}$spine_xs] 1 [tcl::mathfunc::max {*}$spine_xs]] {
    set input $clock_net
    set x $root_x
    while {$direction * ($limit - $x) > -50 * $dbu} {
        set buffer [add_buffer clock_spine_[llength $spine] $x [expr {$root_y + 2 * 270}] $input]
        set input [[$buffer findITerm Y] getNet]
        lappend spine $buffer
        set x [expr {$x + $direction * 100 * $dbu}]
    }
}

proc spine_tap {x} {
    set best ""
    set distance 1e18
    foreach buffer $::spine {
        set offset [expr {abs([lindex [$buffer getLocation] 0] - $x)}]
        if {$offset < $distance} {
            set distance $offset
            set best $buffer
        }
    }
    return [[$best findITerm Y] getNet]
}

# Feeds: the east tree's root from the clock pin, each partition pin from
# the spine and each bank from the main tree. Delay buffers of the tree's type between a feed's tap and
# its buffer bring the mean arrival of its sinks to the main tree's, their
# count set from the measured error, four times over.
set feeds $east_feeds
foreach iterm $partition_clock_pins {
    lassign [location $iterm] x y
    set tap [spine_tap $x]
    set name clock_[[$iterm getInst] getName]
    set buffer [add_feed $name $x $y $tap]
    $iterm connect [[$buffer findITerm Y] getNet]
    lappend feeds [list $name $tap [list $iterm] $insertion 0]
}

# Register clock. In shift the tester pulses reg_clk and clk together, and
# run 11's functional paths from reg_clk flops into the east tree's clk
# flops missed hold there by 185 ps, the gap between the two trees. So the
# reg_clk trees are balanced to the main tree's arrival too. Their chains
# run from the pin up or down the die's east end and along a strip.
set reg_pin_box [[$block findBTerm reg_clk] getBBox]
set reg_column_x [expr {[$core_box xMax] - 2 * $dbu}]
set north_y [expr {([$partition_box yMax] + [$core_box yMax]) / 2}]
set south_y [expr {([$partition_box yMin] + [$core_box yMin]) / 2}]
dict for {group root} $reg_roots {
    lassign [$root getLocation] x y
    set strip_y [expr {$group eq "north" ? $north_y : $south_y}]
    set points [list [list [$reg_pin_box xMin] [$reg_pin_box yMin]] [list $reg_column_x [$reg_pin_box yMin]] \
        [list $reg_column_x $strip_y] [list $x $strip_y] [list $x $y]]
    set feed [add_feed reg_clock_${group}_feed $x $y $reg_clock_net $points]
    [$root findITerm A] connect [[$feed findITerm Y] getNet]
    lappend feeds [list reg_clock_${group}_feed $reg_clock_net [dict get $reg_groups $group] 0.0 0]
}

# Each bank pair is fed through a buffer in its channel, beside the banks'
# clock pins, from the nearest net of the main tree whose clock comes early
# enough for the delay buffers to bring the pair's request registers to the
# flops' mean arrival. The banks hang on that buffer directly, and the
# pair's root behind three delay buffers, so the banks are clocked about
# 125 ps ahead of their request registers and about 20 ps ahead of the
# write data, whose gates lost their balancing chains above. The lead
# leaves room for the mean to fall by 20 ps or so once the feeds are
# legalized, since the rounds can only add delay.
set pair_lead 240.0
set pair_root_delays 3
proc ungated {inst} {
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {$net ne "NULL"}]
}

# Taps come from the main tree only. The east and bank-pair trees hang on
# feeds whose delay the rounds below still change.
set tap_arrivals [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^((clkbuf|delaybuf)_.*_clk|clock_root_delay_[0-9]+)$} [$inst getName]] || ![ungated $inst]} continue
    set arrival [dict values [clock_arrivals [pin_of [$inst findITerm Y]] clk slow]]
    if {[llength $arrival]} {
        dict set tap_arrivals $inst [expr {[lindex $arrival 0] * 1e12}]
    }
}

# The main tree's buffer nearest a point among those whose clock comes no
# later than a given arrival in ps. A tap in the other strip is passed over
# where both lie east of the staging region, since the wire would have to
# go round a partition. In a trial the issue register's gate in the north
# strip was fed from the south strip, 120 um away on placement estimates.
# The chain to the sink is taken at 0.5 ps a micron. Where no tap is early
# enough with it, the nearest one early enough without it is taken, and the
# rounds below move the feed up the tree if it comes late.
set chain_delay_per_um 0.5
proc nearest_tap {x y latest} {
    set box [[[ord::get_db_block] findInst u_subcore0] getBBox]
    foreach per_um [list $::chain_delay_per_um 0] {
        set nearest ""
        set best 1e18
        dict for {inst arrival} $::tap_arrivals {
            lassign [$inst getLocation] tap_x tap_y
            if {min($x, $tap_x) > [$box xMin]
                && (($y >= [$box yMax]) != ($tap_y >= [$box yMax]) || ($y < [$box yMin]) != ($tap_y < [$box yMin]))} continue
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$arrival + $per_um * $distance / $::dbu > $latest} continue
            if {$distance < $best} {
                set best $distance
                set nearest $inst
            }
        }
        if {$nearest ne ""} {
            return $nearest
        }
    }
    return ""
}

dict for {pair root} $pair_roots {
    set bank_pins [dict get $bank_clock_pins $pair]
    set xs [lmap iterm $bank_pins {lindex [location $iterm] 0}]
    set ys [lmap iterm $bank_pins {lindex [location $iterm] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set tap [[[nearest_tap $x $y [expr {$target - $pair_lead}]] findITerm Y] getNet]
    set buffer [add_feed bank_clock_$pair $x $y $tap]
    set pair_net [[$buffer findITerm Y] getNet]
    foreach iterm $bank_pins {
        $iterm connect $pair_net
    }
    set input $pair_net
    lassign [$root getLocation] root_x_pair root_y_pair
    for {set k 0} {$k < $pair_root_delays} {incr k} {
        set input [[[add_buffer bank_pair_root_${pair}_delay_$k $root_x_pair $root_y_pair $input] findITerm Y] getNet]
    }
    [$root findITerm A] connect $input
    set register_pins [lmap iterm [dict get $register_clock_pins $pair] {
        expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
    lappend feeds [list bank_clock_$pair $tap $register_pins 0.0 0]
}

# Clock gates. The builder moves each gate to its flops' centre. In run 17
# the gates of the issue register's and the trunk's B halves went to the
# north strip east of the staging region, the main tree's leaf that fed
# them was legalized into the south strip, and their flops came about
# 160 ps before those of the A halves (setup -169.4 ps at SS, hold
# -138.8 ps at FF on the paths between them). In trials that fed only the
# gates whose flops lay more than 25 ps from the mean, others drifted that
# far once the tree was legalized, and the command queue's inputs missed
# hold. Every gate is therefore fed like a bank pair, through a buffer
# beside it from the nearest net of the main tree that comes early enough,
# and the rounds below bring its flops to the mean. The banks' write-data
# gates keep the early clock given them above.
set gate_feeds 0
foreach gate $fed_gates {
    set flops [gated_flop_iterms $gate]
    set flops_arrival [mean_arrival $flops]
    set error [expr {$flops_arrival - $target}]
    set depth [expr {$flops_arrival - [mean_arrival [list [$gate findITerm CLK]]]}]
    lassign [$gate getLocation] x y
    set source [nearest_tap $x $y [expr {$target - $depth - 60}]]
    if {$source eq ""} {
        puts "cts: no tree net early enough for [$gate getName], left as built"
        continue
    }
    set tap [[$source findITerm Y] getNet]
    set clock_pin [$gate findITerm CLK]
    set buffer [add_feed clock_gate_feed_$gate_feeds $x $y $tap]
    $clock_pin connect [[$buffer findITerm Y] getNet]
    lappend feeds [list clock_gate_feed_$gate_feeds $tap $flops 0.0 0]
    incr gate_feeds
    puts [format "cts: %s fed from %s, its flops %.1f ps from the mean, %.1f ps below the gate" \
        [$gate getName] [$source getName] $error $depth]
}

# The trunk's hop into u_subcore3 is the longest on the die, about 520 um,
# and in run 20 it missed setup at SS by 38 ps even with its launch clock
# at the mean. Its flops are clocked 60 ps ahead of the mean, which its own
# inputs from the issue register can give (388 ps of setup slack at SS in a
# trial). Global routing took back 10 to 25 ps of that lead there.
set trunk_lead 60.0
set updated {}
foreach feed $feeds {
    lassign $feed name tap sinks offset count
    set trunk [llength [lmap iterm $sinks {expr {[string match u_trunk.* [[$iterm getInst] getName]] ? 1 : [continue]}}]]
    if {2 * $trunk > [llength $sinks]} {
        set offset [expr {$offset + $trunk_lead}]
        puts "cts: $name leads by $trunk_lead ps, $trunk of [llength $sinks] sinks in the trunk"
    }
    lappend updated [list $name $tap $sinks $offset $count]
}
set feeds $updated

# Four rounds, then four more once the new buffers are legalized and the
# mean taken again. Trials measured the main tree's flops 19 to 24 ps
# earlier after that legalization than before it.
foreach round {1 2 3 4 legalize 5 6 7 8} {
    if {$round eq "legalize"} {
        global_connect
        detailed_placement -max_displacement {200 100}
        estimate_parasitics -placement
        set times [dict values [clock_arrivals $main_pins clk slow]]
        set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
        puts [format "cts: main tree's mean flop arrival %.1f ps once legalized" $target]
        continue
    }
    estimate_parasitics -placement
    set updated {}
    foreach feed $feeds {
        lassign $feed name tap sinks offset count
        set error [expr {[mean_arrival $sinks] + $offset - $target}]
        set wanted [expr {abs($error) < 12 ? $count : max(0, $count + round(-$error / 24.0))}]
        # A feed that is late with no delay buffer left moves up the tree.
        set driver [$tap getFirstOutput]
        if {$error > 12 && $count == 0 && $driver ne "NULL"
            && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set tap [[[$driver getInst] findITerm A] getNet]
            build_feed $name $tap 0
            puts [format "cts: %s %.1f ps late, fed from %s instead" $name $error [$tap getName]]
            lappend updated [list $name $tap $sinks $offset 0]
            continue
        }
        if {$wanted != $count} {
            build_feed $name $tap $wanted
        }
        lappend updated [list $name $tap $sinks $offset $wanted]
    }
    set feeds $updated
}

foreach feed $feeds {
    lassign $feed name tap sinks offset count
    puts [format "cts: %s with %d delay buffers and %d repeaters, sinks at %.1f ps and %.1f ps with offset, main tree at %.1f ps" \
        $name $count [expr {[llength [dict get $feed_cells $name]] - $count}] [mean_arrival $sinks] \
        [expr {[mean_arrival $sinks] + $offset}] $target]
}

global_connect
detailed_placement -max_displacement {200 100}

# Port budgets follow the built tree, so the constraints are read again.
read_sdc constraints/eland_tc.func.sdc
estimate_parasitics -placement
report_clock_arrivals $build_dir/cts_tree_clock.rpt {slow fast}
report_corner_timing $build_dir/cts_tree_timing.rpt {slow fast}
report_clock_skew -digits 1 > $build_dir/cts_skew.rpt

# Setup with a margin, since the long strip nets read up to 70 ps worse on
# global-route parasitics than on placement estimates, then hold with a
# margin for flat timing, where a partition's hold reads 4 to 6 ps worse
# than its view gives
repair_timing -setup -setup_margin 20 -max_utilization 80 -verbose

# Clock gates. A port's budget counts from the flops' mean clock arrival,
# but a gate's own clock comes one subtree ahead of its flops, about 150 ps,
# so the command queue's gates, whose enables come from cmd_valid, still
# missed setup by 25 ps after repair. A gate whose enable misses gets its
# clock later through delay buffers, as far as the paths that its flops
# launch allow. Measured before setup repair, the misses read 110 to 170 ps
# and the gates were delayed far more than needed.

proc gated_flop_clock_pins {gate} {
    return [lmap iterm [gated_flop_iterms $gate] {pin_of $iterm}]
}

set delayed 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set enable_slack [get_property [pin_of [$gate findITerm ENA]] slack_max]
    if {$enable_slack >= 0} continue
    set paths [find_timing_paths -from [gated_flop_clock_pins $gate] -path_delay max -group_path_count 1]
    set launch_slack [get_property [lindex $paths 0] slack]
    set count [expr {int(round(min(10 - $enable_slack, $launch_slack - 20) / 24.0))}]
    if {$count < 1} continue
    set clock_pin [$gate findITerm CLK]
    set input [$clock_pin getNet]
    lassign [$gate getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
        set input [[[add_buffer clock_gate_delay_${delayed}_$k $x $y $input] findITerm Y] getNet]
    }
    $clock_pin connect $input
    incr delayed
    puts [format "cts: %s clock later by %d buffers, enable slack %.1f ps, launch slack %.1f ps" \
        [$gate getName] $count $enable_slack $launch_slack]
}
global_connect
detailed_placement -max_displacement {200 100}
read_sdc constraints/eland_tc.func.sdc
estimate_parasitics -placement

# The HB delay cells are freed for hold repair alone, as in the partition.
free_delay_cells
repair_timing -hold -hold_margin 10 -max_utilization 80 -verbose

# Delay cells are weak, so slew and load are repaired after them, and hold
# once more for what that buffering undid.
repair_design -max_utilization 80
repair_timing -hold -hold_margin 10 -max_utilization 80
bar_delay_cells

global_connect
detailed_placement -max_displacement {200 100}
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/cts_check.rpt

estimate_parasitics -placement
report_corner_timing $build_dir/cts_timing.rpt {slow fast}
report_clock_arrivals $build_dir/cts_clock.rpt {slow fast}
report_area $build_dir/cts_area.rpt
report_design_area
write_db $build_dir/cts_func.odb
