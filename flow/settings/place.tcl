set place_density 0.60
set pin_register_gap 6.0
set setup_margin 0.0
