read_db $::env(PICTURE_DB)

# 800 pixels across the die, so that the macro names fit
set block [ord::get_db_block]
set die [$block getDieArea]
set resolution [expr {double([$die dx]) / [$block getDbUnitsPerMicron] / 800}]

save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} $::env(PICTURE_PNG)
