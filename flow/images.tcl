set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
set image_dir $build_dir/images
file mkdir $image_dir

# Supply straps cover most of the die, so every view but the grid leaves them out. Display options persist from one image to the next.
set plain [list -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]

if {$stage eq "place"} {
    read_db $build_dir/3_place.odb
    save_image {*}$plain $image_dir/place.png
    save_image {*}$plain -display_option {{Heat Maps/Placement Density} true} $image_dir/place_density.png
    save_image {*}$plain -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $image_dir/place_congestion.png
    save_image -width 1600 -display_option {{Heat Maps/Estimated Congestion (RUDY)} false} -display_option {{Nets/Signal} false} \
        -display_option {{Nets/Power} true} -display_option {{Nets/Ground} true} $image_dir/power_grid.png
} else {
    # Fill and decap cover every free site, so they are hidden.
    read_db $build_dir/6_final.odb
    save_image {*}$plain -display_option {{Instances/Physical/Fill cell} false} $image_dir/final.png
}
