# Scan chain helpers

# Trace a clock pin's net back to the port net
# The trace goes back through buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} { return $net }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc clock_port {net} {
  set root [clock_root $net]
  if {$root eq ""} { return "" }
  [lindex [$root getBTerms] 0] getName
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Net on a flop output, made if missing
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops in units
# A synchronizer's first stage and its second stage form one unit, in that order, so that the first stage drives
# nothing outside its synchronizer and never ends a chain.
proc scan_units {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] $inst }
  }
  set firsts {}
  set seconds {}
  dict for {name inst} $flops {
    if {[regexp {^(.*)\.first\$} $name -> prefix]} { dict set firsts $prefix $inst }
    if {[regexp {^(.*)\.second\$} $name -> prefix]} { dict set seconds $prefix $inst }
  }
  set units {}
  dict for {name inst} $flops {
    if {[regexp {^(.*)\.second\$} $name -> prefix] && [dict exists $firsts $prefix]} continue
    set unit [list $inst]
    if {[regexp {^(.*)\.first\$} $name -> prefix] && [dict exists $seconds $prefix]} {
      lappend unit [dict get $seconds $prefix]
    }
    lappend units $unit
  }
  return $units
}
