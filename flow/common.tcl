# ----------------------------------------------------------------------
# common.tcl
# Kit loading and checkpoints for the OpenROAD stages
# ----------------------------------------------------------------------

source flow/settings.tcl

set_thread_count $thread_count
file mkdir $report_dir

set lane_view_dir $::env(BUILD_DIR)/acq_lane/views

# Kit views
# The cell libraries go first: the first Liberty read sets the session's
# units, and the SRAM views are in ns and pF.
proc read_libraries {corner} {
  global level lane_view_dir platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  foreach lib [sram_libs] {
    read_liberty $lib
  }
  if {$level eq "dunker_acq"} {
    read_liberty $lane_view_dir/acq_lane_slow.lib
  }
}

proc read_physical {} {
  global tech_lef cell_lefs level lane_view_dir
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [sram_lefs]] {
    read_lef $lef
  }
  if {$level eq "dunker_acq"} {
    read_lef $lane_view_dir/acq_lane.lef
  }
}

# Constraints
# scan_en and test_mode stay free in the flow, so that shift paths get
# hold repair too.
proc read_constraints {} {
  global sdc_func platform_dir
  set ::flow_test_pins_free 1
  read_sdc $sdc_func
  source $platform_dir/setRC.tcl
}

proc load_checkpoint {name} {
  global build_dir
  read_libraries SS
  read_db $build_dir/$name.odb
  read_constraints
}

# From the clock tree on, timing repair sees the slow corner for setup and
# the fast corner for hold in one session. The SRAM views are typical
# only and serve both corners under the SDC's derates.
proc read_libraries_corners {} {
  global level lane_view_dir platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach lib [liberty_files $tag] {
      read_liberty -corner $corner $lib
    }
    foreach lib [sram_libs] {
      read_liberty -corner $corner $lib
    }
    if {$level eq "dunker_acq"} {
      read_liberty -corner $corner $lane_view_dir/acq_lane_$corner.lib
    }
  }
}

proc load_checkpoint_corners {name} {
  global build_dir
  read_libraries_corners
  read_db $build_dir/$name.odb
  read_constraints
}

proc write_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# Object queries
proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc block_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc stage_report {name text} {
  global report_dir
  set file [open $report_dir/$name w]
  puts -nonewline $file $text
  close $file
}
