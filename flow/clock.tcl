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

# After the tree: a driver beside each SRAM's clock pin, all fed from the clock port's own net, so that
# the macros see the clock ahead of their neighbouring register leaves. The long wires from the port are
# buffered by repair_clock_nets.
proc clock_tap_srams {port_net cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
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
    # beside the macro's clock pin, on the logic side
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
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
