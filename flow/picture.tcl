source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF_FILE)

# Cells, macros and pins, with the supply rails and straps hidden.
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 2000 {*}$hidden -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
