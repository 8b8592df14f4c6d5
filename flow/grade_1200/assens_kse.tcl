# Top settings of the 1.2 GHz grade

# pins
# The grade drops into the 1.06 GHz grade's place, so its top takes that grade's pins, shape for shape. Pins placed
# from the grade's own netlist stood in another order along the spine's edges.
source $flow_lib/pins.tcl
set pin_reference_def build/flow/assens_kse/floorplan.def
