# Picture of the ECO's changed area for the run records, its new and touched nets highlighted, run as
#   ODB_FILE=... PNG_FILE=... PLAN=.../plan.json QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/eco_png.tcl
read_db $::env(ODB_FILE)
set plan [open $::env(PLAN)]
set text [read $plan]
close $plan

# NETS OF THE CHANGE
set names {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match eco_* [$net getName]]} {
    lappend names [$net getName]
  }
}
foreach {match name} [regexp -all -inline {"([^"]+)": \{"layer"} $text] {
  lappend names [string map {\\\\ \\} $name]
}

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $names {
    select -type Net -name $name -highlight 0
  }
  gui::zoom_to $::env(X0) $::env(Y0) $::env(X1) $::env(Y1)
  save_image -area [list $::env(X0) $::env(Y0) $::env(X1) $::env(Y1)] -resolution 0.5 $::env(PNG_FILE)
} false
