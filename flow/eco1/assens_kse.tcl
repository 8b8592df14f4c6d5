# Top settings of the 1.06 GHz grade's top with ECO 1

# pins
# The top drops into the product's place, so it takes that layout's pins, shape for shape.
source $flow_lib/pins.tcl
set pin_reference_def build/flow/assens_kse/floorplan.def
