# Channels round down to the grids, since 12 um is their upper limit. Columns step on 0.432 um, a multiple of the site width and the M5 pitch, so that the partitions' edge pins stay on the
# top's tracks. Rows step on whole cell rows, and the core keeps four rows clear of the die edge.
set master [[ord::get_db] findMaster lane_bank]
if {$master eq "NULL"} { error "no lane_bank abstract is loaded" }
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]
set column_grid 0.432
set row_grid 0.27
set site_width 0.054
set margin 1.08

set west [expr {round($::env(WEST_BAND) / $column_grid) * $column_grid}]
set column_pitch [expr {floor(($partition_width + $::env(CHANNEL)) / $column_grid + 1e-6) * $column_grid}]
set channel [expr {floor($::env(CHANNEL) / $row_grid + 1e-6) * $row_grid}]
set south [expr {ceil($::env(BAND) / $row_grid - 1e-6) * $row_grid}]
set north_row [expr {$south + $partition_height + $channel}]

set die_width [expr {$west + 3 * $column_pitch + $partition_width + $::env(EAST_MARGIN)}]
set die_width [expr {2 * $margin + ceil(($die_width - 2 * $margin) / $site_width - 1e-6) * $site_width}]
set die_height [expr {$north_row + $partition_height + $::env(BAND)}]
set die_height [expr {2 * $margin + ceil(($die_height - 2 * $margin) / $row_grid - 1e-6) * $row_grid}]
