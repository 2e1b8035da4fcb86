foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Supply nets hide the cells, so they are left out of the picture.
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
