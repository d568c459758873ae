# Pin placement of a floorplan

source [file join [file dirname [info script]] kit.tcl]
read_db $::env(FLOORPLAN_DB)

# Write every pin shape: pin, shape index, layer and box in database units
set block [ord::get_db_block]
set file [open $::env(PIN_PLACEMENT) w]
set count 0
foreach bterm [$block getBTerms] {
  set index 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [list [$bterm getName] $index [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr count
    }
    incr index
  }
}
close $file
puts "pin placement: $count shapes of [llength [$block getBTerms]] pins written to $::env(PIN_PLACEMENT)"
