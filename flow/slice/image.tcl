foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply wires and rails are left out, so that cells and macros show.
save_image -resolution 0.08 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(IMAGE_PNG)
