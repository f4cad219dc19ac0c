# DESIGN
read_db $::env(FLOW_BUILD)/place.odb
define_corners slow fast
foreach lib $::env(KIT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(KIT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Held free as in placement, so that shift paths get hold repair.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
free_scan_enable

source $::env(FLOW_SCRIPTS)/bist_fanout.tcl

# CLOCK PINS KEPT OFF THE TREE
# The SRAM clock pins leave the clock net, so that the tree builder gives them no macro tree of
# their own, and join the register tree afterwards. The clock mux's test input leaves it too and
# later takes clk at the root, so that in test mode the AXI domain sees the same delay chain and
# tree as in functional mode.
set srams {}
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    foreach pin {A_CLK A_BIST_CLK} {
      set iterm [$inst findITerm $pin]
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
set clock_net [$block findNet clk]
set mux [$block findInst u_aclk_mux/u_mux]
if {$mux eq "NULL" || [[[$mux findITerm A1] getNet] getName] ne "clk"} {
  error "u_aclk_mux/u_mux is missing or its test input is not on clk"
}
[$mux findITerm A1] disconnect
puts "Kept off the tree: [llength $sram_pins] SRAM clock pins and u_aclk_mux/u_mux/A1"

# CLOCK TREE
# Liberty limits every net to a fanout of 8, clocks included, so leaf clusters hold 8 sinks at most
# and the trunk is buffered every 100 um. Non-default rules stay off, since repair_timing after
# the tree can stop on them (ODB-0445). The dummy loads are left out because the builder finds no
# layout for its dummy cell (CTS-0118). A leaf drives at most 8 clock pins within 60 um, about 45 fF,
# so leaves are buf_4: the builder's default, buf_8, took a third of the clock network's power.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -balance_levels -repair_clock_nets -apply_ndr none \
  -dont_use_dummy_load

# CLOCK FANOUT
# The builder can leave a root net with 16 sinks, twice Liberty's limit. Such a net gets one more level,
# a buffer for every 8 sinks taken in order of position, so every sink keeps the same number of stages.
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set buffer [odb::dbInst_create $block $split_master clock_split_$split_count]
    set split_net [odb::dbNet_create $block clock_split_net_$split_count]
    $split_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $split_net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split_count
  }
}
puts "Clock fanout buffers added: $split_count"

# Registers that the builder hung on a trunk net can sit hundreds of microns from its driver, where a
# trunk that detours round an SRAM reached one with 0.31 ns of slew against the 0.15 ns allowed. Such
# registers get a buffer beside them, one for each cluster, since one buffer for registers 800 um
# apart left 0.2 ns of slew (R08).
set register_master [[ord::get_db] findMaster sg13g2_buf_4]
set register_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 150 * $dbu} {
        lappend far [list $x $y $iterm]
      }
    }
  }
  # Registers within 100 um of each other share a buffer.
  set groups {}
  foreach load [lsort -integer -index 0 $far] {
    lassign $load x y
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex [lindex $groups $g] 0] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= 100 * $dbu && [llength [lindex $groups $g]] < 8} {
        lset groups $g [concat [lindex $groups $g] [list $load]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $load]
    }
  }
  foreach group $groups {
    set buffer [odb::dbInst_create $block $register_master clock_register_$register_buffers]
    set register_net [odb::dbNet_create $block clock_register_net_$register_buffers]
    $register_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $register_net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $register_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr register_buffers
  }
}
puts "Clock buffers for distant registers: $register_buffers"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own beside its clock pins, fed from the nearest net of its
# read registers' tree that puts the clock pins 0.1 to 0.5 ns before the earliest of them. The SRAM
# edge then leads theirs and the read path, the tightest in the block, gains the difference. An earlier edge
# would take it from the BIST inputs of the north SRAMs, which cross the whole block.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc fanout_of {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# The first net below the clock port on an ungated branch, or NULL behind a gate.
proc trunk_of {net} {
  set trunk $net
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set trunk $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $trunk
}

proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Arrivals are midway between early and late, as the port budgets take them.
proc pin_arrival {name clock corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [expr {[dict get $times $clock $corner] * 1e9}]
}

# FREE-RUNNING REGISTERS
# The builder counts each gate's subtree into the delay that it balances at the gate's clock pin, yet it left the
# registers on the free-running branch about 0.5 ns ahead of those behind gates (R23). Most port registers are on
# that branch, and the port budgets count from the mean arrival of all registers, where they must lie within 0.3 ns.
# A chain of buffers at the root of the free-running branch brings its mean arrival to 0.25 ns after that of the
# gated registers, at the slow corner. The port registers on that branch spread over 0.45 ns, and the SRAMs are
# clocked up to 0.5 ns ahead of their read registers, so both then lie within reach of the mean.
proc branch_means {} {
  global block
  lassign [::clock_arrival::measure clk] name pins means
  set free {}
  set gated {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      error "[get_full_name $pin] has no pin in the database"
    }
    if {[trunk_of [$iterm getNet]] eq "NULL"} {
      lappend gated [expr {[dict get $corners slow] * 1e9}]
    } else {
      lappend free [expr {[dict get $corners slow] * 1e9}]
    }
  }
  if {[llength $free] == 0 || [llength $gated] == 0} {
    error "found [llength $free] free-running and [llength $gated] gated registers on clk"
  }
  return [list [expr {[tcl::mathop::+ {*}$free] / [llength $free]}] [llength $free] \
    [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}] [llength $gated]]
}

set free_root [$block findNet clk_regs]
if {$free_root eq "NULL" || [driver_of $free_root] eq "NULL"} {
  error "the builder wrote no net clk_regs for the free-running registers"
}
set free_master [[ord::get_db] findMaster sg13g2_buf_8]
lassign [[[driver_of $free_root] getInst] getLocation] free_x free_y
set free_net $free_root
set free_chain 0
lassign [branch_means] free_mean free_count gated_mean gated_count
puts [format "free-running registers %d at %.3f ns, gated registers %d at %.3f ns, before the chain" \
  $free_count $free_mean $gated_count $gated_mean]
while {$gated_mean + 0.25 - $free_mean > 0.05 && $free_chain < 12} {
  set buffer [odb::dbInst_create $block $free_master free_delay_$free_chain]
  set net [odb::dbNet_create $block free_delay_net_$free_chain]
  $net setSigType CLOCK
  foreach iterm [$free_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $free_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $free_x $free_y
  $buffer setPlacementStatus PLACED
  set free_net $net
  incr free_chain
  estimate_parasitics -placement
  lassign [branch_means] free_mean free_count gated_mean gated_count
}
puts [format "free-running delay chain of %d buffers, free-running registers at %.3f ns, gated at %.3f ns" \
  $free_chain $free_mean $gated_mean]

# Candidate taps, with the timing graph brought up to date first
sta::worst_slack_cmd max
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [fanout_of $net] >= 8} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set trunk [trunk_of $net]
  if {$trunk eq "NULL"} {
    continue
  }
  set driver_name [[$driver getInst] getName]
  lassign [[$driver getInst] getLocation] x y
  lappend taps [list $net $x $y [pin_arrival $driver_name/X clk slow] $trunk]
}

set sram_clock_master [[ord::get_db] findMaster sg13g2_buf_8]
set read_registers [dict create]
foreach sram $srams {
  set name [$sram getName]
  set registers {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach load [loads_through_buffers [$iterm getNet]] {
        if {[[$load getInst] findITerm CLK] ne "NULL"} {
          lappend registers [$load getInst]
        }
      }
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] < 64} {
    error "$name drives [llength $registers] read registers, expected at least 64"
  }
  dict set read_registers $name $registers

  set earliest 1e9
  foreach register $registers {
    set earliest [expr {min($earliest, [pin_arrival [$register getName]/CLK clk slow])}]
  }
  set register_trunk [trunk_of [[[lindex $registers 0] findITerm CLK] getNet]]
  set pin_box [[$sram findITerm A_CLK] getBBox]
  set candidates {}
  foreach tap $taps {
    lassign $tap net x y arrival trunk
    if {$trunk eq $register_trunk && $arrival <= $earliest - 0.15 && $arrival >= $earliest - 0.8} {
      lappend candidates [list $net [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]
    }
  }

  set buffer [odb::dbInst_create $block $sram_clock_master ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin {A_CLK A_BIST_CLK} {
    [$sram findITerm $pin] connect $net
  }
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  # The buffer and the wire from the tap add up to 0.4 ns, so each tap is tried in turn, nearest
  # first, until the clock pin itself lands in the window.
  set tap NULL
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate tap distance
    if {[fanout_of $tap] >= 8} {
      set tap NULL
      continue
    }
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [pin_arrival $name/A_CLK clk slow]
    if {$arrival <= $earliest - 0.1 && $arrival >= $earliest - 0.5} {
      break
    }
    [$buffer findITerm A] disconnect
    set tap NULL
  }
  if {$tap eq "NULL"} {
    error "no tree net clocks $name 0.1 to 0.5 ns ahead of its read registers"
  }
  puts [format "%s clocked from %s, %.0f um away, at %.3f ns against read registers from %.3f ns" \
    $name [$tap getName] [expr {$distance / double($dbu)}] $arrival $earliest]
}

# CLOCK PIN BUFFERS
# Each clock pin drives only a buffer beside it, so that the tree's insertion delay, and clk against aclk,
# do not depend on the chip's driver. The clk pin net had run 1.4 mm to the tree's roots and the mux with
# 342 fF on the pin. That wire now hangs on the buffer and is repeated behind it.
set pin_master [[ord::get_db] findMaster sg13g2_buf_16]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
foreach port {clk aclk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $pin_master ${port}_pin_buffer]
  set buffered [odb::dbNet_create $block ${port}_pin_buffered]
  $buffered setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $row_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
set clock_net [$block findNet clk_pin_buffered]
[$mux findITerm A1] connect $clock_net

# The long wire from the clk pin buffer to the tree's roots gets a buffer at most every 300 um, down the east
# strip from the pin and then west to the centre of the far loads, which hang on the last one. repair_clock_nets
# would also repeat long nets inside the balanced tree, and it put a weak buffer on some branches and 0.67 ns of
# port skew on the BIST readback registers (R15).
lassign [[$block findInst clk_pin_buffer] getLocation] pin_x pin_y
set far {}
foreach iterm [$clock_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  if {[$iterm isInputSignal] && abs($x - $pin_x) + abs($y - $pin_y) > 300 * $dbu} {
    lappend far [list $x $y $iterm]
  }
}
set trunk_net $clock_net
if {[llength $far] > 0} {
  set centre_x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / double([llength $far]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
  set drop [expr {abs($pin_y - $centre_y)}]
  set length [expr {$drop + abs($pin_x - $centre_x)}]
  set steps [expr {int(ceil($length / (300.0 * $dbu)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / double($steps)}]
    if {$along <= $drop} {
      set x $pin_x
      set y [expr {round($pin_y + ($centre_y - $pin_y) * $along / double($drop))}]
    } else {
      set x [expr {round($pin_x + ($centre_x - $pin_x) * ($along - $drop) / double($length - $drop))}]
      set y $centre_y
    }
    set buffer [odb::dbInst_create $block $pin_master clk_trunk_$step]
    set net [odb::dbNet_create $block clk_trunk_net_$step]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set trunk_net $net
  }
  foreach load $far {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $trunk_net
  }
  puts [format "clk trunk of %d buffers to %d loads around (%.0f, %.0f um)" $steps [llength $far] \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
}

# AXI CLOCK BRANCH
# The mux output starts the AXI clock tree, whose 115 registers would otherwise be clocked about
# 1.6 ns ahead of the clk registers they exchange data with. A chain of tree buffers after the
# mux brings the mean arrival of the aclk registers up to that of clk, at the slow corner.
proc mean_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means $corner] * 1e9}]
}

set chain_master [[ord::get_db] findMaster sg13g2_buf_8]
set chain_net [[$mux findITerm X] getNet]
set chain_x [[$mux getBBox] xMin]
set chain_y [[$mux getBBox] yMin]
set chain 0
proc add_chain_buffer {} {
  global block mux chain chain_master chain_net chain_x chain_y
  set buffer [odb::dbInst_create $block $chain_master aclk_delay_$chain]
  set net [odb::dbNet_create $block aclk_delay_net_$chain]
  $net setSigType CLOCK
  foreach iterm [$chain_net getITerms] {
    if {[$iterm getInst] ne $mux && [$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $chain_x $chain_y
  $buffer setPlacementStatus PLACED
  set chain_net $net
  incr chain
}

set gap [expr {[mean_arrival clk slow] - [mean_arrival aclk slow]}]
puts [format "aclk mean arrival %.3f ns ahead of clk before the chain" $gap]
proc clock_gap {} {
  estimate_parasitics -placement
  return [expr {[mean_arrival clk slow] - [mean_arrival aclk slow]}]
}

# The first buffer takes over the mux's long wire and adds little, so the delay of one more
# buffer is measured on the second, and the rest of the chain is added at once.
add_chain_buffer
set first [clock_gap]
add_chain_buffer
set gap [clock_gap]
set step [expr {$first - $gap}]
if {$step <= 0.0} {
  error "the aclk delay chain adds no delay"
}
for {set i [expr {round($gap / $step)}]} {$i > 0} {incr i -1} {
  add_chain_buffer
}
set gap [clock_gap]
puts [format "aclk delay chain of %d buffers, aclk mean arrival %.3f ns ahead of clk" $chain $gap]
source $::env(FLOW_SCRIPTS)/fences.tcl
adopt_fence_buffers $block
detailed_placement
# The row nearest a north pin lies 10.6 um from it, across the core margin.
foreach port {clk aclk} {
  set pin [[$block findBTerm $port] getBBox]
  set box [[$block findInst ${port}_pin_buffer] getBBox]
  set distance [expr {(max(0, [$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax])
    + max(0, [$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax])) / double($dbu)}]
  puts [format "%s pin buffer %.1f um from its pin" $port $distance]
  if {$distance > 15.0} {
    error "${port}_pin_buffer lies $distance um from its pin"
  }
}
estimate_parasitics -placement

# ARRIVALS
proc port_registers {} {
  global block
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      foreach load [loads_through_buffers $net] {
        if {[[$load getMTerm] getName] in {D SCD}} {
          lappend registers [$load getInst]
        }
      }
      continue
    }
    set driver [driver_of $net]
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] ne "NULL"} {
      lappend registers [$driver getInst]
    }
  }
  return [lsort -unique $registers]
}

proc report_arrivals {title} {
  global read_registers
  puts "\n$title"
  foreach clock {clk aclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set register_times($clock) [dict create]
    dict for {pin corners} $pins {
      dict set register_times($clock) [string map {\\ {}} [get_full_name $pin]] $corners
    }
    set register_means($clock) $means
  }
  foreach corner {slow fast} {
    foreach clock {clk aclk} {
      set times {}
      dict for {pin corners} $register_times($clock) {
        lappend times [dict get $corners $corner]
      }
      puts [format "  %-4s %-4s registers %5d  mean %.3f  min %.3f  max %.3f ns" $corner $clock \
        [llength $times] [expr {[dict get $register_means($clock) $corner] * 1e9}] \
        [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
    }
    foreach clock {clk aclk} {
      set offsets {}
      foreach register [port_registers] {
        set key [string map {\\ {}} [$register getName]]/CLK
        if {[dict exists $register_times($clock) $key]} {
          lappend offsets [expr {([dict get $register_times($clock) $key $corner]
            - [dict get $register_means($clock) $corner]) * 1e9}]
        }
      }
      puts [format "  %-4s %-4s port registers %4d  from %+.3f to %+.3f ns of the mean" $corner $clock \
        [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    dict for {sram registers} $read_registers {
      set times {}
      foreach register $registers {
        lappend times [dict get $register_times(clk) [string map {\\ {}} [$register getName]]/CLK $corner]
      }
      puts [format "  %-4s %-28s A_CLK %.3f ns, read registers %.3f to %.3f ns" $corner $sram \
        [pin_arrival $sram/A_CLK clk $corner] [expr {[tcl::mathfunc::min {*}$times] * 1e9}] \
        [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
    }
  }
}

proc report_slack {title} {
  puts "\n$title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "  %-4s setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}

# CONSTRAINTS ON THE BUILT TREE
# The port budgets now count from the mean register arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_arrivals "Arrivals after the tree"
report_slack "Slack before repair"
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# TIMING REPAIR
# Long nets get a buffer every 600 um. Slew and capacitance keep a 20% margin, because sign-off
# extracts the slow corner with 12% more capacitance than the flow's nominal rules.
repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 20

# Setup keeps a margin because it reads worse at global route than after the tree.
repair_timing -setup -setup_margin 0.3 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
adopt_fence_buffers $block
detailed_placement
check_placement -verbose
global_connect
write_db $::env(FLOW_BUILD)/cts.odb

# REPORTS
estimate_parasitics -placement
report_arrivals "Arrivals after repair"
report_design_area
report_cell_usage
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_slack "Slack after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
