# Physical and timing views of eland_tc and its macros
source $::env(FLOW_COMMON)/libraries.tcl

set ::top_build $::env(TOP_BUILD)
set ::subcore_abstract $::env(SUBCORE_ABSTRACT)
set ::sram_macros {fakeram_256x128}

proc read_top_lefs {} {
    read_lef [asap7_tech_lef]
    foreach lef [asap7_cell_lefs $::asap7_repair_vts] {
        read_lef $lef
    }
    foreach lef [asap7_macro_lefs $::sram_macros] {
        read_lef $lef
    }
    read_lef $::subcore_abstract/eland_subcore.lef
}

# The partition's views are tagged ss, tt and ff, as the library files are.
set ::subcore_corner_tag [dict create slow ss typical tt fast ff]

proc subcore_liberty {corner} {
    return $::subcore_abstract/eland_subcore_[dict get $::subcore_corner_tag $corner].lib
}

# One corner a session, as signoff times it
proc read_top_liberty {corner} {
    foreach lib [asap7_libraries $corner $::asap7_repair_vts] {
        read_liberty $lib
    }
    foreach lib [asap7_macro_libraries $::sram_macros] {
        read_liberty $lib
    }
    read_liberty [subcore_liberty $corner]
}

# Several corners in one session, for repair after placement
proc read_top_corners {corners} {
    suppress_message STA 1212
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [asap7_libraries $corner $::asap7_repair_vts] {
            read_liberty -corner $corner $lib
        }
        foreach lib [asap7_macro_libraries $::sram_macros] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner [subcore_liberty $corner]
    }
}

proc set_top_rc {} {
    source $::asap7_dir/setRC.tcl
    # The platform leaves M8 and M9 without resistance, which stops the IR solver
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}
