# ----------------------------------------------------------------------
# flat_session.tcl
# Flat OpenSTA session of the top and its lanes
# ----------------------------------------------------------------------

source flow/settings.tcl

set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "$name: cannot read $path"
  }
  return $path
}

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

# The clock-gate arcs of the kit's flops carry a 'when' on ENA and SE,
# and OpenSTA then passes no rising edge through a gate whose SE or ENA
# is held at 1, which leaves the gated flops of shift mode untimed. The
# sessions read run-time copies of the SEQ libraries without it.
proc session_liberty {file} {
  if {![string match *_SEQ_* [file tail $file]]} {
    return $file
  }
  set copy [file join [setting CHECK_LIBERTY_DIR] [file tail $file]]
  if {![file readable $copy]} {
    error "no ungated copy of [file tail $file] in [setting CHECK_LIBERTY_DIR]"
  }
  return $copy
}

# Cell libraries first: the first one read sets the session's units
proc read_kit {corner} {
  foreach lib [concat [liberty_files $corner] [sram_libs]] {
    read_liberty [session_liberty $lib]
  }
}

# ----------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------

proc read_flat_design {} {
  read_verilog [input_file CHECK_LANE_NETLIST]
  read_verilog [input_file CHECK_TOP_NETLIST]
  link_design -no_black_boxes dunker_acq
  foreach instance $::lane_instances {
    if {[get_cells -quiet $instance] eq ""} {
      error "no lane instance $instance in the top netlist"
    }
    if {[get_property [get_cells $instance] ref_name] ne "acq_lane"} {
      error "$instance is not an acq_lane netlist"
    }
  }
}

# The lane's parasitics are read once for each instance, below its path.
# That path is joined with '/', so a SPEF with another divider is refused
# rather than read under names that match nothing.
proc read_flat_parasitics {corner} {
  foreach name [list CHECK_TOP_SPEF_$corner CHECK_LANE_SPEF_$corner] {
    set stream [open [input_file $name]]
    set header [read $stream 4096]
    close $stream
    if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider] || $divider ne "/"} {
      error "[setting $name]: the flat session needs the SPEF divider '/'"
    }
  }
  read_spef [input_file CHECK_TOP_SPEF_$corner]
  foreach instance $::lane_instances {
    read_spef -path $instance [input_file CHECK_LANE_SPEF_$corner]
  }
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The SDC measures the mean clock arrival for its port budgets, so the
# parasitics are read before it, and exactly once: a second read_spef in
# a flat session added the wire capacitance again (13.8 fF became
# 23.2 fF on a lane net). The top SDC sets its loads before it asks for
# an arrival, so they are timed right.
proc read_flat_constraints {corner sdc} {
  set ::clock_tree_built [setting CHECK_CLOCK_TREE_BUILT]
  read_flat_parasitics $corner
  read_sdc $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # The lane SDC is not read here, so the lane's SRAMs, which have
  # typical views only, get the derate that it sets.
  set lane_srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
  set_timing_derate -early 0.90 -cell_delay $lane_srams
  set_timing_derate -late  1.10 -cell_delay $lane_srams
}

# Every driver must carry parasitics.
proc require_annotation {} {
  set text [capture report_parasitic_annotation -report_unannotated]
  set file [open [file join [setting CHECK_OUT] annotation.txt] w]
  puts $file $text
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "unreadable parasitic annotation report"
  }
  # A driver whose output reaches no load, such as the tree builder's
  # dummy loads, has no net to extract and is not counted.
  set loaded 0
  set listing 0
  foreach line [split $text "\n"] {
    if {[string match "Found * partially unannotated drivers*" $line]} {
      set listing 0
    } elseif {[string match "Found * unannotated drivers*" $line]} {
      set listing 1
      continue
    }
    if {!$listing || ![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  if {$loaded > 0} {
    error "$loaded of $missing unannotated drivers have loads and carry no parasitics"
  }
  return $partial
}

proc capture {args} {
  set file [file join [setting CHECK_OUT] capture.txt]
  {*}$args > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

proc result_line {stream args} {
  puts $stream [join $args \t]
  flush $stream
}
