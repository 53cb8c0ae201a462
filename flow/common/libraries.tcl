# ASAP7 views by corner and threshold voltage, shared by Yosys and OpenROAD

set ::asap7_dir $::env(FLOW_HOME)/platforms/asap7
set ::asap7_lib_dir $::asap7_dir/lib/NLDM

# corner name to Liberty tag
set ::asap7_corner_tag [dict create slow SS typical TT fast FF]

# file tag of each threshold voltage
set ::asap7_vt_tag [dict create LVT L RVT R SLVT SL]

# Vt used by synthesis and by the flops and clock buffers (the first),
# and the Vt that repair may also use
set ::asap7_synth_vts {LVT RVT}
set ::asap7_repair_vts {LVT RVT SLVT}

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, and the
# *xp* and *x1p* sizes are weak cells the platform keeps out too. The ICG
# is instantiated in the RTL and never inferred.
set ::asap7_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

proc asap7_libraries {corner vts} {
    set tag [dict get $::asap7_corner_tag $corner]
    set files {}
    foreach vt $vts {
        lappend files \
            $::asap7_lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $::asap7_lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $::asap7_lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $::asap7_lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            $::asap7_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    return $files
}

proc asap7_sequential_library {corner vt} {
    set tag [dict get $::asap7_corner_tag $corner]
    return $::asap7_lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# The fakeram views are typical only, so every corner reads the same file.
proc asap7_macro_libraries {macros} {
    set files {}
    foreach macro $macros {
        lappend files $::asap7_lib_dir/$macro.lib
    }
    return $files
}

proc asap7_tech_lef {} {
    return $::asap7_dir/lef/asap7_tech_1x_201209.lef
}

proc asap7_cell_lefs {vts} {
    set files {}
    foreach vt $vts {
        lappend files $::asap7_dir/lef/asap7sc7p5t_28_[dict get $::asap7_vt_tag $vt]_1x_220121a.lef
    }
    return $files
}

proc asap7_macro_lefs {macros} {
    set files {}
    foreach macro $macros {
        lappend files $::asap7_dir/lef/$macro.lef
    }
    return $files
}

proc asap7_cell_suffix {vt} {
    return _ASAP7_75t_[dict get $::asap7_vt_tag $vt]
}
