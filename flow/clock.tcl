# Clock tree helpers: SRAM clock pins are kept off the register tree and fed from an early branch

# Clock pins of the SRAM macros, as {inst iterm} pairs
proc clock_sram_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::flow_srams} continue
    lappend pins [$inst findITerm A_CLK]
  }
  if {![llength $pins]} { error "no SRAM clock pin found" }
  return $pins
}

# Take the SRAM clock pins off their net before the tree is built; returns that net
proc clock_detach_srams {} {
  set source NULL
  foreach iterm [clock_sram_pins] {
    set net [$iterm getNet]
    if {$source eq "NULL"} { set source $net }
    if {$net ne $source} { error "SRAM clock pins are on more than one net" }
    $iterm disconnect
  }
  return $source
}

# After the tree: a driver for each SRAM's clock pin, all fed from the clock port's own net, so that
# the macros see the clock ahead of their neighbouring register leaves. The driver stands beside the
# macro's pin, or the given share of the way from there towards the port. The long wires from the port
# are buffered by repair_clock_nets.
proc clock_tap_srams {port_net cell {share 0.0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set port_box [[lindex [$port_net getBTerms] 0] getBBox]
  set index 0
  foreach iterm [clock_sram_pins] {
    set inst [$iterm getInst]
    set name sram_clock_tap_$index
    set driver [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$driver findITerm A] connect $port_net
    [$driver findITerm X] connect $net
    $iterm connect $net
    set pin_box [$iterm getBBox]
    set x [expr {round([$pin_box xCenter] + $share * ([$port_box xCenter] - [$pin_box xCenter]))}]
    set y [expr {round([$pin_box yCenter] + $share * ([$port_box yCenter] - [$pin_box yCenter]))}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr index
  }
  puts "clock: $index SRAM clock pins tapped from [$port_net getName]"
}

# Early and late rising arrival of the clock at a pin in one corner, from report_arrival
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock arrival at $pin" }
  return [list $early $late]
}

# Clock arrival at each SRAM and at the registers of its wrapper, in each corner loaded. The lead is
# the earliest wrapper register against the SRAM's late arrival.
proc clock_report_sram_lead {file} {
  set handle [open $file w]
  puts $handle [format "%-6s %-40s %10s %8s %8s %8s" corner sram macro_late regs_min regs_max lead]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    foreach iterm [clock_sram_pins] {
      set name [[$iterm getInst] getName]
      lassign [clock_arrival [get_pins $name/A_CLK] $corner] early late
      set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
      set times {}
      foreach pin [get_pins -quiet "$wrapper.*/CLK"] {
        lappend times [lindex [clock_arrival $pin $corner] 0]
      }
      if {![llength $times]} { error "no wrapper register beside $name" }
      set least [tcl::mathfunc::min {*}$times]
      puts $handle [format "%-6s %-40s %10.3f %8.3f %8.3f %8.3f" $corner $name $late $least \
        [tcl::mathfunc::max {*}$times] [expr {$least - $late}]]
    }
  }
  close $handle
}

# Registers that capture from ports matching the patterns (direction in), or drive them (out), through
# any logic, as the flat timing finds them
proc clock_port_registers {patterns direction} {
  set block [ord::get_db_block]
  set queue [lmap name [flow_ports $patterns] { [$block findBTerm $name] getNet }]
  set seen {}
  set found {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        dict set found $inst 1
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      foreach next [$inst getITerms] {
        if {$direction eq "in" ? [$next isOutputSignal] : [$next isInputSignal]} { lappend queue [$next getNet] }
      }
    }
  }
  if {![dict size $found]} { error "no register at the ports $patterns" }
  dict keys $found
}

# Offset of each register's clock arrival, midway between early and late, from the mean of all
# register leaves, as {corner {inst offset}}
proc clock_offsets {insts} {
  set offsets {}
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set mean [mean_clock_arrival clk $corner]
    foreach inst $insts {
      lassign [clock_arrival [get_pins [$inst getName]/CLK] $corner] early late
      dict set offsets $corner $inst [expr {($early + $late) / 2 - $mean}]
    }
  }
  return $offsets
}

# Registers clocked earlier than the mean by more than the tolerance at the slow corner get one more
# buffer ahead of their clock pins, shared by those on the same leaf net. Returns how many were added.
proc clock_delay_early {insts tolerance cell} {
  set early {}
  dict for {inst offset} [dict get [clock_offsets $insts] slow] {
    if {$offset < -$tolerance} { dict lappend early [[$inst findITerm CLK] getNet] [$inst getName]/CLK }
  }
  set added 0
  dict for {net pins} $early {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name clock_delay -net_name clock_delay
    incr added
  }
  return $added
}

# Offsets of the named groups of registers at each corner, and the largest of them
proc clock_report_offsets {file groups} {
  set handle [open $file w]
  puts $handle [format "%-6s %-10s %6s %8s %8s %8s %8s" corner group count mean min max average]
  set largest 0.0
  dict for {group insts} $groups {
    dict for {corner offsets} [clock_offsets $insts] {
      set values [dict values $offsets]
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      set largest [expr {max($largest, abs($least), abs($most))}]
      puts $handle [format "%-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $corner $group [llength $values] \
        [mean_clock_arrival clk $corner] $least $most [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
  close $handle
  return $largest
}
