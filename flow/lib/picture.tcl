# Layout picture

set platform_dir $::env(FLOW_PLATFORM)
set build_dir $::env(FLOW_BUILD)
set stage $::env(PICTURE_STAGE)

# Read the views and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [glob -nocomplain $platform_dir/lef/fakeram_256x*.lef $platform_dir/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}
foreach {block lef lib} $::env(FLOW_BLOCKS) {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Draw about 2,000 pixels across, or PICTURE_PIXELS
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 2000}]
set picture [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$build_dir/$stage.png"}]
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / double($pixels)}] $picture
puts "picture: wrote $picture"
