source flow/lib/settings.tcl
source flow/lib/procs.tcl
set block_lefs {}
set block_slow_libs {}
source flow/$level/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set resolution [expr {max([to_microns [$die dx]], [to_microns [$die dy]]) / 800.0}]
set options {}
foreach layer {M1 M2 M3 M4} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Signal false}
save_image -resolution $resolution {*}$options $::env(PICTURE)
