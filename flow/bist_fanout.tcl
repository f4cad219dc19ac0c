# BIST FAN-OUT
# Every BIST write input enters on the south edge and drives the same pin of all six SRAMs. Placement's
# repair trees branch to C0 and C1 south of the upper score row, so the router carries those nets
# round S3, and hold repair then delays the whole tree for the sake of the near score SRAMs. Each net
# is rebuilt as two branches behind its port buffer: one along the score channel to S0 to S3, one up
# the east strip into the logic band and across it to a buffer at each capture SRAM's pin. Hold
# delay can then go on the score branch alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bist_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

proc sram_named {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM matches $pattern"
}

proc place_bist_buffer {block name master driver_net x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Branch points
set score_srams {}
foreach pattern {*u_score*u_sram0* *u_score*u_sram1* *u_score*u_sram2* *u_score*u_sram3*} {
  lappend score_srams [sram_named $block $pattern]
}
set capture_srams [list [sram_named $block *u_capture*u_sram0*] [sram_named $block *u_capture*u_sram1*]]
set core [$block getCoreArea]
set upper_row [[[sram_named $block *u_score*u_sram3*] getBBox] yMax]
set lower_row [[[sram_named $block *u_score*u_sram1*] getBBox] yMax]
set bank_east [[[sram_named $block *u_score*u_sram3*] getBBox] xMax]
set strip_x [expr {$bank_east + 60 * $dbu}]
set channel_y [expr {([[[sram_named $block *u_score*u_sram3*] getBBox] yMin] + $lower_row) / 2}]
set band_y [expr {$upper_row + 60 * $dbu}]
if {$strip_x > [$core xMax] - 20 * $dbu} {
  error "no room for the BIST branch buffers east of the score bank"
}

# Nets
set bist_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^bist_(din|bm|addr)\[\d+\]$|^bist_(wen|ren)$} [$bterm getName]]} {
    lappend bist_ports $bterm
  }
}
if {[llength $bist_ports] != 139} {
  error "expected 139 BIST write inputs, found [llength $bist_ports]"
}

set removed 0
foreach bterm $bist_ports {
  set name [string map {[ _ ] _} [$bterm getName]]
  set port_loads [[$bterm getNet] getITerms]
  if {[llength $port_loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "[$bterm getName] has no single port buffer"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set trunk [[$port_buffer findITerm X] getNet]

  # Placement's tree, down to the SRAM pins
  set pending [list $trunk]
  set tree_buffers {}
  set pins [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        dict set pins [$inst getName] $iterm
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend tree_buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        error "[$bterm getName] reaches [$inst getName], which is not an SRAM or a buffer"
      }
    }
  }
  if {[dict size $pins] != 6} {
    error "[$bterm getName] reaches [dict size $pins] SRAMs"
  }
  foreach buffer $tree_buffers {
    set net [[$buffer findITerm X] getNet]
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  dict for {sram iterm} $pins {
    $iterm disconnect
  }

  # Score branch
  set score_net [place_bist_buffer $block ${name}_score_branch $bist_buffer_master $trunk $strip_x $channel_y]
  foreach sram $score_srams {
    [dict get $pins [$sram getName]] connect $score_net
  }

  # Capture branch
  set capture_net [place_bist_buffer $block ${name}_capture_branch $bist_buffer_master $trunk $strip_x $band_y]
  foreach sram $capture_srams suffix {c0 c1} {
    set iterm [dict get $pins [$sram getName]]
    set pin_box [$iterm getBBox]
    set halo [$sram getTransformedHalo]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[[$sram getBBox] yMin] - [$halo yMin] - 8 * $dbu}]
    set sram_net [place_bist_buffer $block ${name}_$suffix $bist_buffer_master $capture_net $x $y]
    $iterm connect $sram_net
  }
}
puts "BIST write inputs rebuilt: [llength $bist_ports] nets, $removed placement buffers removed"

# MEMORY ENABLES
# Each SRAM's BIST enable leaves its own gate in the readback unit, which sits in the score channel.
# Placement left a chain of single-strength buffers on it, which missed setup into C1 by 0.3 ns. The
# chain is replaced by one buffer at the SRAM pin. A capture SRAM's enable first passes two buffers at
# the channel's mouth and at the foot of the logic band, because a straight wire from the channel to C1
# runs round S3 (1.4 ns in R08).
set removed 0
foreach sram [concat $score_srams $capture_srams] {
  set iterm [$sram findITerm A_BIST_MEN]
  set net [$iterm getNet]
  set chain {}
  while {[llength [$net getITerms]] == 2} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  $iterm disconnect
  foreach buffer $chain {
    set output [[$buffer findITerm X] getNet]
    foreach buffer_iterm [$buffer getITerms] {
      $buffer_iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  set pin_box [$iterm getBBox]
  set halo [$sram getTransformedHalo]
  if {[[$sram getBBox] yMin] > [$pin_box yMin] - $dbu} {
    set y [expr {[[$sram getBBox] yMin] - [$halo yMin] - 8 * $dbu}]
  } else {
    set y [expr {[[$sram getBBox] yMax] + [$halo yMax] + 8 * $dbu}]
  }
  set name [string map {/ _} [$sram getName]]_bist_men
  if {$sram in $capture_srams} {
    # The enable's gate in the readback unit, an sg13g2_nor4_2, reached the channel buffer 450 um
    # away with 1.3 ns of slew (R23), so a buffer beside the gate drives that wire.
    set gate NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq "NULL"} {
      error "[$sram getName]'s BIST enable has no driver"
    }
    lassign [$gate getLocation] gate_x gate_y
    set net [place_bist_buffer $block ${name}_gate $bist_buffer_master $net $gate_x $gate_y]
    set net [place_bist_buffer $block ${name}_channel $bist_buffer_master $net $strip_x $channel_y]
    set net [place_bist_buffer $block ${name}_band $bist_buffer_master $net $strip_x $band_y]
  }
  set men_net [place_bist_buffer $block $name $bist_buffer_master $net \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $y]
  $iterm connect $men_net
}
puts "BIST memory enables rebuilt: 6 nets, $removed placement buffers removed"
detailed_placement
