# Picture of the placed design for the run records: macros, pins and the placement density

source flow/platform.tcl
read_db [checkpoint 3_3_place]
file mkdir runs
save_image -width 720 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} runs/placed.png
