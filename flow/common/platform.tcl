set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set rc_file $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t

# threshold flavors
set base_flavor L
set fast_flavor SL
set flavors [list $base_flavor $fast_flavor]

# corner names as the kit's libraries end
array set corner_tag {slow SS typical TT fast FF}

proc flavor_lef {flavor} {
    return $::lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

proc flavor_gds {flavor} {
    return $::platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}

proc flavor_libs {corner flavor} {
    set tag $::corner_tag($corner)
    set vt ${flavor}VT
    list \
        $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        $::lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        $::lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

proc cell_libs {corner {flavors ""}} {
    if {$flavors eq ""} { set flavors $::flavors }
    set files {}
    foreach flavor $flavors { lappend files {*}[flavor_libs $corner $flavor] }
    return $files
}

proc cell_lefs {} {
    lmap flavor $::flavors { flavor_lef $flavor }
}

proc cell_gds {} {
    lmap flavor $::flavors { flavor_gds $flavor }
}

# macros have a typical view only, so every corner reads it
proc macro_lib {name corner} {
    return $::lib_dir/$name.lib
}

proc macro_lef {name} {
    return $::lef_dir/$name.lef
}

# cells kept out of layout; xp cells crowd the pins
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDFL*
    DFFHQx4*
    DFFLQ*
    DFFASRHQN*
    DHLx*
    DLLx*
}

set fast_cells *_ASAP7_75t_$fast_flavor

# synthesis also leaves scan flops and clock gates to the layout
set synth_dont_use_cells [concat $dont_use_cells SDFH* ICG*]

set tap_cell TAPCELL_ASAP7_75t_L
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set filler_cells {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}

# plain flop to scan twin; the twin has QN only, like the plain one
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
