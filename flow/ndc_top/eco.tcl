# Top ECO

# Partition insertion behind its clock pin
# The routed partition's own report gives the mean clk_s arrival at its registers at SS.
set band_report build/ndc_band/reports/6_final_func_SS.rpt
set report [open $band_report]
if {![regexp -line {^clk_s +insertion +([0-9.]+) ps mean} [read $report] -> band_insertion]} {
    error "eco: no clk_s insertion in $band_report"
}
close $report
set macro_insertion [list ndc_band $band_insertion]
puts "eco: partition registers $band_insertion ps behind the clock pin"
