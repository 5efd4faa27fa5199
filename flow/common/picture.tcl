source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [cell_lefs] { read_lef $lef }
foreach macro $::env(MACROS) { read_lef [macro_lef $macro] }
read_def $::env(DEF_FILE)

# cells and macros alone
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
lappend options -display_option {Instances/Physical/Fill\ cell false}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
