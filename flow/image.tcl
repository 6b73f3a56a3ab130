read_db $::env(FLOW_ODB)

# About 640 pixels across, with the supply grid hidden so that the cells show
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
