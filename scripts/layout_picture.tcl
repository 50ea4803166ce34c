# Layout picture of a placed or routed database
#
# Run headless: QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
# with TXHM_PICTURE_DB and TXHM_PICTURE_PNG set.

set database $::env(TXHM_PICTURE_DB)
set picture $::env(TXHM_PICTURE_PNG)
set resolution [expr {[info exists ::env(TXHM_PICTURE_UM)] ? $::env(TXHM_PICTURE_UM) : 0.6}]
read_db $database

# Cells are too small to draw at this scale, so show their density on a
# 2 um grid over the macros and pins, and leave out the supply grid.
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_heatmap Placement GridX 2
  gui::set_heatmap Placement GridY 2
  gui::set_heatmap Placement rebuild
  gui::set_display_controls {Heat Maps/Placement Density} visible true
  save_image -resolution $resolution $picture
" false
puts "layout_picture: wrote $picture"
