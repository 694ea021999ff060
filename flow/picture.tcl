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
set stage placed
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
# The final layout's DEF is the hand-off copy under final/.
if {$stage eq "final"} {
  read_def [file join $results final $level.def]
} else {
  read_def [file join $results $stage.def]
}

# Supplies hidden, so the cells and partitions show.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $results $stage.png]
