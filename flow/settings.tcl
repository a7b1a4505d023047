# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set vt_tags {L SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tap_cell TAPCELL_ASAP7_75t_L
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64}

# FLOORPLAN
set utilization 0.53
set aspect 1.5                 ;# width over height
set core_margin_x 1.08
set core_margin_y 1.08
set load_channel 28.0          ;# frame buffers face each other across it
set channel_min 14.0           ;# narrower rows get no taps
set macro_halo 2.0
set tap_distance 25

# RESERVED M7 BANDS
set band_layer M7
set band_width 8.0
set band_pitch 24.0            ;# the die width is a multiple of this

# PINS
set column_pin_layer M4
set column_pin_pitch 0.384
set column_pin_bottom 8.0
set column_pin_size {0.240 0.024}
set south_pin_layer M5
set south_pin_size {0.024 0.240}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set max_routing_layer M7
set m2_adjustment 0.5
set route_hold_margin 15       ;# ps, extraction moved hold by up to 5.3 ps from global route
set eco_hold_margin 5          ;# ps, on extracted parasitics

# POWER GRID
set rail_width 0.018
set m5_strap {0.120 0.072 2.700}   ;# width, spacing, pitch
set m6_strap {0.288 0.096 2.700}
set m7_strap {0.544 2.000}         ;# width, spacing
set m7_pairs {2.0 10.0}            ;# pair offsets into each gap between bands
set m8_strap {1.600 2.000 7.200}
set m9_strap {1.600 2.000 7.200}

# SCAN
set scan_chains 8

# PLACEMENT
set place_density 0.42
set hold_margin 5              ;# ps
set sram_clock_lead 40         ;# ps, planned early SRAM clock branch at the fast corner

# CLOCK TREE
# Sign-off holds clock pins to 60 ps at the typical corner, where cells switch about a third
# faster than at the slow one. Routed clock nets read up to 99 ps at TT where the placement
# estimate of the tree had stayed under 80 ps at SS, so the repair after the tree is checked again
# on global-route parasitics.
set clock_slew_target 60       ;# ps at the slow corner, placement parasitics
set route_slew_target 55       ;# ps at the slow corner, global-route parasitics
