source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF_FILE)

# Cells, macros and pins, with the supply rails and straps hidden. A routed
# layout keeps its signal wires.
set hidden {}
set wire_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} { set wire_layers {Metal1 TopMetal1 TopMetal2} }
foreach layer $wire_layers {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}] {*}$hidden -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
