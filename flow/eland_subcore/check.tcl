# eland_subcore implementation checks on the placed database
source flow/common/platform.tcl
source flow/eland_subcore/config.tcl
set build_dir $::env(BUILD_DIR)
set failures {}

read_db $build_dir/place.odb
read_libraries $macros slow

set mode $::env(CHECK_MODE)
set sdc constraints/$design.$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}

# Every object that the sign-off SDC names must exist. The functional SDC is
# read as sign-off reads it, with scan_en held at 0.
set messages ""
if {[catch {tee -quiet -variable messages [list read_sdc $sdc]} error]} {
    lappend failures "$mode SDC: $error"
}
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend failures "$mode SDC: $line"
    }
}

# Every endpoint is constrained and every register clocked. In shift mode
# OpenSTA passes no clock through a gate whose SE is held at 1, so that mode
# is left to sign-off.
if {$mode eq "func"} {
    tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    foreach line [split [string trim $messages] \n] {
        if {[string trim $line] ne ""} {
            lappend failures "check_setup: $line"
        }
    }
}

# placement legality, macros included
if {[catch {check_placement -verbose} error]} {
    lappend failures "check_placement: $error"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macros_found {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros_found $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] lies outside the die"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
}
foreach first $macros_found {
    foreach second $macros_found {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macro [$first getName] overlaps [$second getName]"
        }
    }
}

# every supply pin on its supply net, and each net's grid in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} error]} {
        lappend failures "check_power_grid $net: $error"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "FAIL $failure"
    }
    puts "check: [llength $failures] failures"
    exit 1
}
puts "check: $mode constraints, placement and supplies clean"
