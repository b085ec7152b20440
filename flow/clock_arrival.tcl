# Clock arrival helpers

# Late rising arrival of the core clock at a pin
proc rise_arrival {pin {corner ""}} {
  if {$corner eq ""} { set corner $::env(CLOCK_REPORT_CORNER) }
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} { return $late }
  return ""
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc is_register {inst} { string match SDFH* [[$inst getMaster] getName] }

# Registers that a net reaches through logic, up to depth cells away
proc registers_behind {net depth {seen {}}} {
  set found {}
  set front [list $net]
  for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[is_register $inst]} { dict set found [$inst getName] $inst; continue }
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] } }
      }
    }
    set front $next
  }
  dict values $found
}

# Registers that drive a net through logic, up to depth cells away
proc registers_before {net depth} {
  set found {}
  set seen {}
  set front [list $net]
  for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[is_register $inst]} { dict set found [$inst getName] $inst; continue }
        if {[[$inst getMaster] isBlock]} continue
        foreach in [$inst getITerms] { if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend next [$in getNet] } }
      }
    }
    set front $next
  }
  dict values $found
}

# Registers on the paths of the ports named by patterns
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
    if {!$hit || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [registers_behind [$bterm getNet] 6]
    } else {
      set registers [registers_before [$bterm getNet] 6]
    }
    foreach inst $registers { dict set found [$inst getName] $inst }
  }
  dict values $found
}

# Spread of register arrivals around a mean
proc arrival_spread {registers mean {corner ""}} {
  set low 1e9
  set high -1e9
  foreach inst $registers {
    set time [rise_arrival [$inst getName]/CLK $corner]
    if {$time eq ""} continue
    set low [expr {min($low, $time - $mean)}]
    set high [expr {max($high, $time - $mean)}]
  }
  list $low $high
}

# Mean arrival over all rising-edge registers of the core clock
proc register_mean {{corner ""}} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} continue
    set time [rise_arrival [$inst getName]/CLK $corner]
    if {$time ne ""} { lappend times $time }
  }
  list [mean $times] [llength $times]
}

# Lead of each SRAM clock over the registers that launch its inputs
proc sram_leads {{corner ""}} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin ""
    set times {}
    set seen {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[string match clock_sram_* [[$iterm getNet] getName]]} { set clock_pin [[$iterm getMTerm] getName]; continue }
      foreach register [registers_before [$iterm getNet] 12] {
        if {[dict exists $seen [$register getName]]} continue
        dict set seen [$register getName] 1
        set time [rise_arrival [$register getName]/CLK $corner]
        if {$time ne ""} { lappend times $time }
      }
    }
    if {$clock_pin eq "" || ![llength $times]} continue
    set launch [mean $times]
    set clock [rise_arrival [$inst getName]/$clock_pin $corner]
    lappend lines [format "%-34s launch %6.1f  clock %6.1f  lead %5.1f ps" [$inst getName] $launch $clock [expr {$launch - $clock}]]
  }
  return $lines
}
