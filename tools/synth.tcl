# Synthesis of one level

source flow/common.tcl

set top $env(TOP)
set build_dir $env(BUILD_DIR)
set report_dir $env(REPORT_DIR)
file mkdir $report_dir
puts "synth: $top with $env(SYNTH_VTS) at the SS corner"

# Read the slow libraries
# The first file sets the time unit (ps), and macro views come last.
foreach file [liberty_files SS $env(SYNTH_VTS)] {
    read_liberty $file
}
foreach file $env(MACRO_LIBS) {
    read_liberty $file
}
set_dont_use $dont_use_cells
read_lef $tech_lef
read_lef {*}$cell_lefs
set_thread_count $env(THREADS)

# Keep registers as written
# The sign-off RTL check pairs registers by name, and scan needs every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the clock muxes as modules of their own
# The constraints create generated clocks on the mux output pins.
set_keep_hierarchy -ports ndc_clock_mux

# Keep hardened partitions as instances of their Liberty cells
# The SRAMs need nothing here, because no RTL file declares them and the macro Liberty binds them.
set rtl_options {}
foreach module $env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}

# Read the design and its constraints
read_rtl -top $top {*}$rtl_options {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Build for the constraints' clocks
file delete -force $build_dir/synth_stages
synthesize -effort high -stages $build_dir/synth_stages

# Write the netlist and reports
write_netlist $build_dir/1_synth.v
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_checks -path_count 10 > $report_dir/synth_paths.txt
report_results
