read_db $::env(FLOW_BUILD)/floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins, and the chip joins them from TopMetal2. There is
# no ring and nothing on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) run upright on Metal4, and horizontal Metal5 straps over
# each macro join them to TopMetal1. The straps stay inside the macro outline, so Metal5 over the
# logic band and the pass-through corridor stays free for signals.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# RAIL VIAS NEXT TO THE FLIPPED SRAMS
# pdngen leaves out the core grid's via stacks within 40 um of the pin edge of the flipped score SRAMs
# (S0 and S1), the halo or not, so the first rows of the score channel met TopMetal1 only in the east
# strip and dropped 4% at their west end. Each missing stack is copied from a complete one of its net.
proc stack_at {net} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getTechVia] eq "NULL" && [string match via1_2_* [[$box getBlockVia] getName]]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set stack {}
        foreach other [$swire getWires] {
          if {[$other isVia] && [$other getTechVia] eq "NULL"
              && ([$other xMin] + [$other xMax]) / 2 == $x && abs(([$other yMin] + [$other yMax]) / 2 - $y) < 1000} {
            lappend stack [list [$other getBlockVia] [expr {([$other yMin] + [$other yMax]) / 2 - $y}]]
          }
        }
        if {[llength $stack] == 5} {
          return [list $swire $stack]
        }
      }
    }
  }
  error "no complete via stack on [$net getName]"
}

set added 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  lassign [stack_at $net] swire stack
  set straps {}
  set rails {}
  set stacked [dict create]
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      if {[$box getTechVia] eq "NULL" && [string match via1_2_* [[$box getBlockVia] getName]]} {
        dict set stacked [expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}] 1
      }
    } elseif {[[$box getTechLayer] getName] eq "TopMetal1"} {
      lappend straps [list [$box xMin] [$box xMax]]
    } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
      lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach rail $rails {
    lassign $rail rail_x0 rail_x1 y
    foreach strap $straps {
      lassign $strap strap_x0 strap_x1
      set x [expr {($strap_x0 + $strap_x1) / 2}]
      if {$strap_x0 < $rail_x0 || $strap_x1 > $rail_x1 || [dict exists $stacked $x,$y]} {
        continue
      }
      foreach level $stack {
        lassign $level via offset
        odb::dbSBox_create $swire $via $x [expr {$y + $offset}] STRIPE
      }
      incr added
    }
  }
}
puts "Rail via stacks added: $added"

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

write_db $::env(FLOW_BUILD)/pdn.odb
