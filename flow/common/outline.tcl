# Rowanberry-MLSE outline, shared by both levels and their checks
#
# Every x figure is a multiple of 0.432 um, the smallest step that falls on
# the placement site (0.054 um) and on the M3 (0.036 um) and M5 (0.048 um)
# tracks, so that every tile's pins and straps sit on the top's tracks.
# The tile was sized from the first synthesis at LOOKAHEAD 4 (5,362 um2 of
# cells after the scan swap) for about 58% once the clock tree and repair
# are in, and the die keeps about 2.5:1.

# tile: 87 x 0.432 um across, 600 x 0.432 um (960 rows) high
set tile_width 37.584
set tile_height 259.200

# top: sixteen tiles in one row with channels between them
set tile_count 16
set channel_width 6.480
set west_end 8.640
set east_end 10.800
set north_strip 19.440
set south_strip 9.720
set tile_pitch [expr {$tile_width + $channel_width}]
set die_width [expr {$west_end + $tile_count * $tile_width + ($tile_count - 1) * $channel_width + $east_end}]
set die_height [expr {$south_strip + $tile_height + $north_strip}]
