source flow/demod/setup.tcl
source flow/lib/stage.tcl

load_stage pdn
price_workload_power

global_placement -timing_driven -routability_driven -density $place_density

# Legal places keep the keep-out and the macro edges clear, and give the scan
# stitching the real distances.
detailed_placement

estimate_parasitics -placement
save_stage global_place
report_stage global_place
