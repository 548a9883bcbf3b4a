read_db $::env(TOP_BUILD)/final/6_final.odb
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(TOP_BUILD)/reports/final.png
