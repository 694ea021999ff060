set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
source [file join $flow_dir outline.tcl]
source [file join $flow_dir $level.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file $macro_lefs {
  read_lef $file
}
read_def [file join $results final $level.def]

# ECO NETS
# The nets that the ECO made or changed, in the control column around
# u_config and the micro-op intake, with every other wire hidden.
set area {0 52 30 124}
foreach net [split [string trim [read [open [file join $results eco_nets.rpt]]]] \n] {
  select -type Net -name $net -highlight 0
}
save_image -width 700 -area $area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  [file join $results eco.png]
