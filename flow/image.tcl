# LAYOUT PICTURES
# Drawn by OpenROAD's own viewer from the placed DEF, off screen.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(IMAGE_DEF)
set out $env(IMAGE_DIR)
file mkdir $out

# Cells and macros without the supply grid
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $out/layout.png

# Estimated routing congestion over the same view
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $out/congestion.png

# Small picture for the README
save_image -resolution 0.84 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $out/layout_small.png

# Small picture of the floorplan and clock structure for the README: macros, cells and the clock nets'
# wires, without signal and supply wiring
save_image -resolution 0.84 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock true} \
  -display_option {Misc/Instances/Names false} $out/clock_small.png
