# INPUT DIODES
# Every signal input whose net reaches a gate carries one sg13g2_antennanp, named after its port, so that a chip
# wire of any length ends on diffusion inside the block. The diode of a data input goes into the rows next to
# the pin, and that of a clock input beside the root buffer that the pin drives. Pins that drive nothing get none.

proc input_diode_name {port} {
  return input_diode_[regsub -all {[][]} $port _]
}

proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"}]
}

# Input ports whose net reaches a gate, with the gate pins on the net
proc gated_inputs {block} {
  set inputs {}
  foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} {
      continue
    }
    set gates [lmap iterm [[$term getNet] getITerms] {
      expr {[$iterm isInputSignal] && ![is_diode $iterm] ? $iterm : [continue]}
    }]
    if {[llength $gates]} {
      lappend inputs $term $gates
    }
  }
  return $inputs
}

# The site next to the pin inside the core, or beside the clock root buffer
proc input_diode_location {block term gates} {
  if {[$term getSigType] eq "CLOCK" || [[$term getNet] getSigType] eq "CLOCK"} {
    return [[[lindex $gates 0] getInst] getLocation]
  }
  set pin [$term getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1440, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 3780, ([$pin yMin] + [$pin yMax]) / 2))}]
  return [list $x $y]
}

# Joins each gated input to its diode, creating the diode where it is missing and taking it back where a repair
# has moved it to another net. New diodes are left PLACED at their target for the caller to legalize.
proc protect_inputs {block} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set created 0
  set rejoined 0
  foreach {term gates} [gated_inputs $block] {
    set net [$term getNet]
    if {[llength [lmap iterm [$net getITerms] {expr {[is_diode $iterm] ? $iterm : [continue]}}]]} {
      continue
    }
    set name [input_diode_name [$term getName]]
    set diode [$block findInst $name]
    if {$diode eq "NULL"} {
      set diode [odb::dbInst_create $block $master $name]
      lassign [input_diode_location $block $term $gates] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr created
    } else {
      [$diode findITerm A] disconnect
      incr rejoined
    }
    [$diode findITerm A] connect $net
  }
  puts "Input diodes: $created placed, $rejoined joined to their port again"
  return [expr {$created + $rejoined}]
}

# Stops the flow on a gated input without a diode
proc check_input_diodes {block} {
  set missing {}
  set count 0
  foreach {term gates} [gated_inputs $block] {
    set diodes [lmap iterm [[$term getNet] getITerms] {expr {[is_diode $iterm] ? $iterm : [continue]}}]
    if {![llength $diodes]} {
      lappend missing [$term getName]
    }
    incr count
  }
  if {[llength $missing]} {
    error "[llength $missing] of $count gated inputs have no diode, first [lindex $missing 0]"
  }
  puts "Input diodes: all $count gated inputs protected"
}
