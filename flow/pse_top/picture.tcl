source flow/pse_top/setup.tcl

read_lef $tech_lef
foreach lef [cell_lefs] { read_lef $lef }
read_lef [macro_lef $queue_macro]
read_lef $slice_views/$slice_master.lef
read_def $::env(PICTURE_DEF)

# cells, macros and slices under the M9 bump straps, no routing
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
lappend options -display_option {Instances/Physical/Fill\ cell false}
save_image -resolution 0.25 {*}$options $::env(IMAGE)
