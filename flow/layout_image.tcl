# Layout picture

# Hide the supply straps on the layers that cover the cells, TopMetal1 unless told otherwise
read_db $::env(IMAGE_DATABASE)
set hidden [expr {[info exists ::env(IMAGE_HIDDEN_LAYERS)] ? $::env(IMAGE_HIDDEN_LAYERS) : "TopMetal1"}]
foreach layer $hidden {
  gui::set_display_controls Layers/$layer visible false
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
