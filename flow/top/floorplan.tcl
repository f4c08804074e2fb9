source $::env(TOP_FLOW)/read.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc snap {value grid} {
  expr {round(floor($value / $grid + 1e-6)) * $grid}
}

# SIZES
set tile_master [[ord::get_db] findMaster asm_tile]
set ram_master [[ord::get_db] findMaster fakeregfile_128x64]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set site_width 0.054
# Tile and macro pins sit on M4 and M6, so their y origins step by the common pitch of both layers.
set pin_grid 0.192

# A slice row holds two macros stacked. The tile rows keep that pitch while their channel stays within
# 12 um, and step on the pin grid.
set slice_pitch [expr {2 * $ram_height}]
if {$tile_height > $slice_pitch} {
  error "floorplan: tile height $tile_height exceeds the slice pitch $slice_pitch"
}
set tile_pitch [snap [expr {min($slice_pitch, $tile_height + 12.0)}] $pin_grid]
set channel [expr {$tile_pitch - $tile_height}]

# Each strip has two logic columns: the traceback column between the macros, which both macros of a lane
# face, and the edge column against the tile's bus edge. Synthesis names registers only, so the slices' share
# of the top's cell area is taken from their share of its registers.
set cell_area 0.0
set registers 0
set slice_registers 0
set traceback_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![regexp {^(DFF|SDF)} [$master getName]]} continue
  incr registers
  set name [$inst getName]
  if {![regexp $::env(TOP_SLICE_PATTERN) $name]} continue
  incr slice_registers
  if {[regexp $::env(TOP_TRACEBACK_PATTERN) $name]} {
    incr traceback_registers
  }
}
if {$slice_registers == 0} {
  error "floorplan: no register matches $::env(TOP_SLICE_PATTERN)"
}
set slice_area [expr {$cell_area * $slice_registers / $registers / 8.0}]
set traceback_area [expr {$slice_area * $traceback_registers / $slice_registers}]
set column_utilisation $::env(TOP_COLUMN_UTILISATION)
# Every macro input takes up to two hold buffers, which sit in the traceback column beside the pins.
set hold_area [expr {4 * 80 * 2 * 0.0875}]
set traceback_column [expr {($traceback_area + $hold_area) / ($slice_pitch * $column_utilisation)}]
set edge_column [expr {($slice_area - $traceback_area) / ($slice_pitch * $column_utilisation)}]
# Both macros of a row face the traceback column, and each keeps a band free before its pins.
set traceback_column [snap [expr {$traceback_column + 2 * $::env(TOP_PIN_ROOM) + $site_width}] $site_width]

# The near macros' pins lie along their edge at the traceback column. Where an M5 track crossed those pins,
# the router's via broke the spacing to the macro's supply pins (a 13.8 um column left 2,165 markers in a
# line there), so the column grows by sites until that edge lies 26 nm past the period of the M3 and M5
# tracks, where the layouts of runs 4 to 6 had it.
set track_period 0.144
proc track_phase {x} {
  set phase [expr {fmod($x, $::track_period)}]
  expr {$phase < 0 ? $phase + $::track_period : $phase}
}
while {abs([track_phase [expr {$ram_width + $traceback_column}]] - 0.026) > 1e-6} {
  set traceback_column [expr {$traceback_column + $site_width}]
}
set edge_column [snap [expr {$edge_column + $site_width}] $site_width]
# A released outline is kept so that the chip's floorplan needs no change: the edge column then stays at the
# width that gave it, and its logic starts a little denser.
if {$::env(TOP_EDGE_COLUMN) ne ""} {
  set edge_column $::env(TOP_EDGE_COLUMN)
}
set strip_width [expr {2 * $ram_width + $traceback_column + $edge_column}]

# Tile columns meet at a channel as wide as the row channel, and the L's notch is a quarter of the box.
# Slices stack from the top edge down. The lowest macros of both columns stand one pin grid above the die's
# bottom and the notch's top edge: a macro's first pin lies 48 nm above its lower edge, and where that edge
# was the die's own, the router marked the wire on it as a spacing fault against the area outside the die.
set outline_gap $pin_grid
set die_width [snap [expr {2 * $strip_width + 2 * $tile_width + $channel}] 0.002]
set die_height [expr {6 * $slice_pitch + $outline_gap}]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {3 * $slice_pitch}]
set tile_top_margin [snap $::env(TOP_TILE_TOP_MARGIN) $pin_grid]

puts [format "floorplan: tile %.3f x %.3f, macro %.3f x %.3f" $tile_width $tile_height $ram_width $ram_height]
puts [format "floorplan: top cells %.1f um2, slice %.1f um2 (traceback %.1f), columns %.3f and %.3f, strip %.3f" \
  $cell_area $slice_area $traceback_area $traceback_column $edge_column $strip_width]
puts [format "floorplan: channel %.3f, tile pitch %.3f, L %.3f x %.3f, notch %.3f x %.3f" \
  $channel $tile_pitch $die_width $die_height $notch_x $notch_y]

# DIE
# The die is the L itself, a polygon with its notch at the lower left. The core is the same polygon, so that
# blocks can stand flush with the die edge; rows are cut to whole sites inside it.
set die_outline [list $notch_x 0 $die_width 0 $die_width $die_height 0 $die_height 0 $notch_y $notch_x $notch_y]
initialize_floorplan -die_area $die_outline -core_area $die_outline -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
run_hook floorplan

# BLOCKS
source $::env(TOP_FLOW)/tiles.tcl
source $::env(TOP_FLOW)/macros.tcl

# ROWS AND TAPS
# Rows are cut around every block. The end caps are tap cells too, so that the narrow columns beside the
# macros also keep every cell within the kit's 30 um of a tap.
tapcell -distance 25 -tapcell_master $::env(TOP_TAP_CELL) -endcap_master $::env(TOP_TAP_CELL) \
  -halo_width_x $::env(TOP_BLOCK_HALO) -halo_width_y $::env(TOP_BLOCK_HALO)

# The column between the notch and T7 and T8 is under 6 um wide. The first global route overflowed there
# nearly four times over, because the placer filled it with logic whose pins took the tracks that the wires
# between the upper L and the shared region need. Its rows are removed, with their taps, so that it carries
# wires only.
set lowest_right_tile [tcl::mathfunc::min {*}[lmap {name slot} $tile_slots { expr {[lindex $slot 0] eq "right" ? [lindex $slot 2] : 1e9} }]]
set column [list [expr {round($notch_x * $dbu)}] [expr {round($lowest_right_tile * $dbu)}] \
  [expr {round($right_tile_x * $dbu)}] [expr {round($notch_y * $dbu)}]]
proc inside_column {box} {
  lassign $::column x0 y0 x1 y1
  expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}
}
set removed_rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" && [inside_column [$inst getBBox]]} {
    odb::dbInst_destroy $inst
  }
}
foreach row [$block getRows] {
  if {[inside_column [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "floorplan: $removed_rows rows removed beside T7 and T8"

# PINS AND GRID
source $::env(TOP_FLOW)/straps.tcl
source $::env(TOP_FLOW)/pins.tcl
source $::env(TOP_FLOW)/pdn.tcl

# SCAN FLOPS
# Every register becomes its scan twin under its own name. The chains are stitched by location after global
# placement.
source $::env(TOP_COMMON)/scan.tcl
scan_swap scan_en
scan_check_enables scan_en
global_connect

# OUTPUT
write_db $::env(TOP_OUT)/floorplan.odb
write_def $::env(TOP_OUT)/floorplan.def
file mkdir $::env(TOP_OUT)/reports
# The starting utilisation is that of the strips' logic columns, outside the bands before the macro pins.
set column_area [expr {($traceback_column - 2 * $::env(TOP_PIN_ROOM) + $edge_column) * $slice_pitch}]
set figures [dict create die_width_um $die_width die_height_um $die_height notch_width_um $notch_x \
  notch_height_um $notch_y channel_um $channel strip_width_um $strip_width traceback_column_um $traceback_column \
  edge_column_um $edge_column tile_pitch_um $tile_pitch utilisation [expr {($slice_area + $hold_area) / $column_area}]]
set file [open $::env(TOP_OUT)/reports/1_floorplan.json w]
puts $file "\{"
puts $file [join [lmap {key value} $figures { format {  "%s": %.4f} $key $value }] ",\n"]
puts $file "\}"
close $file
