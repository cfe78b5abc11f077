foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_IN)

set out $::env(REPORTS)

# The viewer runs without its window, so each image names its display settings. They carry over to the next.
set wide [list -width 1600 -display_option [list "Misc/Scale bar" true]]
save_image {*}$wide -display_option {Nets/* false} $out/layout.png
save_image {*}$wide -display_option {Nets/Power true} -display_option {Nets/Ground true} $out/grid.png
save_image {*}$wide -display_option {Nets/* false} -display_option [list "Heat Maps/Placement Density" true] \
  $out/density.png
save_image {*}$wide -display_option [list "Heat Maps/Placement Density" false] \
  -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] $out/congestion.png
