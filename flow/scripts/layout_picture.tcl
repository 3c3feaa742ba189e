# Layout picture of a final database for the run records and the README
#
# make picture PICTURE_DB=7_eco.odb PICTURE=runs/NAME.png writes it with the viewer's default layers, the
# M8 and M9 straps on top. It is drawn off screen, as the machine has no display.

read_db $::env(FLOW_BUILD)/$::env(PICTURE_DB)
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.42 $::env(PICTURE)
