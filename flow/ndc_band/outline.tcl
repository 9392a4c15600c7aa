# Band outline

# Size the core for 58% utilization at 2.5 times as wide as tall
set utilization 0.58
set aspect 2.5
set core_width [expr {sqrt($cell_area / $utilization * $aspect)}]
set core_height [expr {$core_width / $aspect}]

# Round the die to the row and track grid
# Widths step by 0.432 um (8 sites, 9 M5 tracks) and heights by 0.54 um (two rows), so the
# rail pattern is the same at both edges.
set margin_x 0.864
set margin_y 1.08
set die_width [expr {0.432 * round(($core_width + 2 * $margin_x) / 0.432)}]
set die_height [expr {0.54 * round(($core_height + 2 * $margin_y) / 0.54)}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
