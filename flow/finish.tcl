# Fill and final views

source flow/backend_common.tcl
load_corners 9_eco

# Fill the rows with plain fill cells
# Decap cells are left out: their Metal1 breaks the kit's rule M1.b.
filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose

# Write the database and DEF before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
write_sdc $out/final.sdc
puts "saved final"

# Check the routing and antennas as written
set antennas [check_antennas -report_file $out/final_antenna.rpt]
puts "antenna violations: $antennas"
drt::check_drc -output_file $out/final_drc.rpt
set file [open $out/final_drc.rpt]
puts "router violations: [llength [regexp -all -inline {violation type} [read $file]]]"
close $file

# Report the figures on extracted wires
extract_corners
read_constraints
report_offsets final
timing_summary final
worst_paths 10
report_clock_skew
report_clock_latency
utilization
report_design_area
