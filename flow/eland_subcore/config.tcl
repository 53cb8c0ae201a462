# eland_subcore physical settings

source [file join [file dirname [info script]] design.tcl]

# Core in um, sized for 54% routed utilization with SRAMs. Run 14's routed
# partition holds 8,333 um2 of cells, taps and SRAMs (55.4% of a 133.92 um
# wide core), so the core takes 15,430 um2. The height holds the 84 um spill
# SRAM with 14 um of rows above and below it, and the width follows from the
# area. Sizes are multiples of 0.108 in x (site and M1/M3 track) and 0.54 in
# y (a pair of rows).
set core_width 137.376
set core_height 112.32
set core_margin 1.08
set target_utilization 0.54

# Macro keep-out in um on every side. Rows are cut here, so no cell sits
# against an SRAM and its M4 pins stay open to the router.
set macro_halo 2.16

# placement grid of macro origins: site and M1/M3 track in x, M4 track and
# row pair in y, so that the SRAMs' M4 pins land on tracks
set macro_grid_x 0.108
set macro_grid_y 2.16

# pins, on the north and south edges
set pin_layer_vertical M5
set north_pins {issue_*}
set south_pins {result_* status_* clk rst scan_*}

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# placement
set place_density 0.62
set tap_distance 25
