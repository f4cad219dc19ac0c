foreach name {ODB_FILE PNG_FILE REGIONS_FILE} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file isfile $::env(ODB_FILE)]} {
  error "$::env(ODB_FILE) is missing"
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
if {![llength [$block getRegions]]} {
  error "$::env(ODB_FILE) holds no region"
}

# REGION TABLE
set stream [open $::env(REGIONS_FILE) w]
puts $stream "Regions of [file tail $::env(ODB_FILE)]\n"
puts $stream [format "%-14s %-10s %6s   %s" region type cells "box um (x0 y0 x1 y1)"]
foreach region [$block getRegions] {
  set cells 0
  foreach group [$region getGroups] {
    incr cells [llength [$group getInsts]]
  }
  foreach box [$region getBoundaries] {
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      format %.2f [ord::dbu_to_microns $value]
    }]
    puts $stream [format "%-14s %-10s %6d   %s" [$region getName] [$region getRegionType] $cells $corners]
  }
}
close $stream

# PICTURE
# About 1,600 pixels across the die, so that the names fit the narrow fences.
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set ::resolution [expr {$width / 1600.0}]

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Members of each group in one of the eight highlight colors
  set index 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      gui::highlight_inst [$inst getName] [expr {$index % 8}]
    }
    incr index
  }

  # Labels have no line breaks, so a name is stacked one word a line at the box's centre.
  set line_height [expr {16 * $::resolution}]
  foreach region [$block getRegions] {
    set words [split [$region getName] _]
    foreach box [$region getBoundaries] {
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        + ([llength $words] - 1) * $line_height / 2}]
      foreach word $words {
        add_label -position [list $x $y] -color white -size 12 $word
        set y [expr {$y - $line_height}]
      }
    }
  }
  save_image -resolution $::resolution $::env(PNG_FILE)
} false

if {![file isfile $::env(PNG_FILE)] || [file size $::env(PNG_FILE)] == 0} {
  error "no picture written to $::env(PNG_FILE)"
}
