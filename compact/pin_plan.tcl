# Read after compact/settings.tcl by make compact-pin-places alone, so that the floorplan places the pins by its
# own plan. The pixel stream starts just above the clock and reset pins at the south-west corner.
set pin_places {}
set pixel_pin_span {60.0 180.0}
