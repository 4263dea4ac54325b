# Layout picture

source flow/settings/common.tcl

# Read a stage's DEF, which this tool can read where the database is not
set stage $::env(PICTURE_STAGE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/$stage/$design.def

# Draw the whole die with cells, macros, pins and the lower grid, leaving
# out the M7 to M9 mesh, which would hide the rest
set picture $flow_dir/$stage/$design.png
set options {}
foreach layer {M7 M8 M9 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$options $picture
puts "Wrote $picture"
