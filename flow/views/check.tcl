# VIEW CHECK
# A fresh session reads the views as a user of the block would, and every
# fault is listed before the verdict.
set design $::env(VIEW_DESIGN)
set faults {}
set signal_pins {}
set supplies {}

proc fault {text} {
  lappend ::faults $text
  puts "views $::design: FAIL ($text)"
}

# A step that stops on an error is a fault, and the check goes on with the
# steps that don't need it
proc step {name body} {
  if {[catch {uplevel 1 $body} message]} {
    fault "$name does not load: [lindex [split $message \n] 0]"
    return 0
  }
  return 1
}

# FILES
foreach file $::env(VIEW_FILES) {
  if {![file exists $file]} {
    fault "missing view $file"
  } elseif {[file size $file] == 0} {
    fault "empty view $file"
  }
}

# ABSTRACT
step "technology and cell LEF" {
  read_lef $::env(VIEW_TECH_LEF)
  foreach lef $::env(VIEW_CELL_LEFS) {
    read_lef $lef
  }
}
set abstract [step "abstract $::env(VIEW_LEF)" {
  read_lef $::env(VIEW_LEF)
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "no macro $design"
  }
}]

if {$abstract} {
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set use [$mterm getSigType]
    if {$use in {POWER GROUND}} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      if {$::env(VIEW_SUPPLY_LAYER) ni $layers} {
        fault "supply pin $name has no shape on $::env(VIEW_SUPPLY_LAYER)"
      }
      dict lappend supplies $use $name
    } else {
      dict set signal_pins $name [string tolower [$mterm getIoType]]
    }
  }

  # SUPPLY PINS
  foreach use {POWER GROUND} {
    if {![dict exists $supplies $use]} {
      fault "abstract has no [string tolower $use] pin"
    }
  }
  puts "views $design: abstract [dict size $signal_pins] signal pins, supplies [join [dict values $supplies] " "]"
}

# Names whose direction differs, or that only one side has
proc compare {what found} {
  set differ {}
  dict for {name direction} $::signal_pins {
    if {![dict exists $found $name]} {
      lappend differ "$name missing"
    } elseif {[dict get $found $name] ne $direction} {
      lappend differ "$name [dict get $found $name]"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $::signal_pins $name]} {
      lappend differ "$name not in the abstract"
    }
  }
  if {[llength $differ]} {
    fault "$what differs from the abstract in [llength $differ] pins, first [lrange $differ 0 2]"
  }
}

# NETLIST
set linked [step "cell Liberty" {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}]
if {$linked} {
  set linked [step "netlist $::env(VIEW_NETLIST)" {
    read_verilog $::env(VIEW_NETLIST)
    link_design $design
  }]
}
if {$linked} {
  # A macro that has a LEF master and no Liberty cell links as a black box
  set macros 0
  set untimed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
      set cell [get_cells [$inst getName]]
      if {[$cell liberty_cell] eq "NULL"} {
        lappend untimed [$inst getName]
      }
    }
  }
  if {[llength $untimed]} {
    fault "[llength $untimed] macros of the netlist have no Liberty cell, first [lrange $untimed 0 2]"
  }
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  if {$abstract} {
    compare "netlist $::env(VIEW_NETLIST)" $ports
  }
  puts "views $design: netlist [llength [get_cells *]] instances ($macros macros), [dict size $ports] ports"
}

# The supply ports are looked for by name, since one session can't read both
# netlists of one module
step "netlist $::env(VIEW_PG_NETLIST)" {
  set file [open $::env(VIEW_PG_NETLIST)]
  set text [read $file]
  close $file
  if {$abstract} {
    dict for {use names} $supplies {
      foreach name $names {
        if {![regexp -line "^\\s*inout\\s+$name\\s*;" $text]} {
          fault "netlist $::env(VIEW_PG_NETLIST) has no supply port $name"
        }
      }
    }
  }
}

# LIBERTY
foreach liberty $::env(VIEW_LIBERTY) {
  step "Liberty $liberty" {
    set file [open $liberty]
    set first [gets $file]
    close $file
    if {![regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $first -> library]} {
      error "no library group"
    }
    read_liberty $liberty
    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} {
      error "no cell $design in library $library"
    }
    set pins {}
    foreach pin [get_lib_pins $library/$design/*] {
      set name [get_name $pin]
      if {![$pin is_bus]} {
        dict set pins $name [get_property $pin direction]
      }
    }
    if {$abstract} {
      dict for {use names} $supplies {
        foreach name $names {
          dict unset pins $name
        }
      }
      compare "Liberty $liberty" $pins
    }
    puts "views $design: Liberty $library [dict size $pins] signal pins"
  }
}

# VERDICT
if {[llength $faults]} {
  puts "views $design: FAIL ([llength $faults] faults)"
  exit 1
}
puts "views $design: PASS"
