# ----------------------------------------------------------------------
# settings.tcl
# Flow settings by level and stage
# ----------------------------------------------------------------------

set level $::env(LEVEL)
if {$level ni {acq_lane dunker_acq}} {
  error "LEVEL must be acq_lane or dunker_acq, not '$level'"
}

set build_dir  $::env(BUILD_DIR)/$level
set report_dir $build_dir/reports

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# LVT comes first: it gives the flops, the clock gates, the ties and the
# buffers that synthesis and repair start from.
set vt_tags {LVT SLVT}

proc liberty_files {corner} {
  global lib_dir vt_tags
  set files {}
  foreach vt $vt_tags {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  return $files
}

set sequential_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

# Masters never used. DFFHQx4 and DFFLQx4 have no scan twin. Scan flops
# come in by the scan swap after synthesis, and clock gates only from the
# RTL.
#
# A2O1A1Ixp33 is left out at every stage. Its input C is 22 nm shorter
# than the other inputs and ends 26 nm above the output's M1 foot, 10 nm
# to the side of it. Where the row's M2 tracks miss the pin, the router
# reaches C by an M1 stub down to the track below, 10 nm from the
# output, and does not report it; sign-off's router check does. It came
# up once in each level's routed database. The cell has no other drive
# of its footprint, and synthesis maps the function to the OAI and AOI
# cells.
set dont_use_common    {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHL* DLL* A2O1A1Ixp33_ASAP7_75t_*}

# SLVT is used only in functions that the library gives an SLVT drive of
# whole strength (x1 and up). The kit update bans every SLVT cell of
# fractional drive; an instance of a function that has only fractional
# SLVT drives would then fall back to its LVT twin with no fast drive to
# size to, as the chirp generator's adders did in the kit what-if
# (specification, Section 9.6). The functions are found in the SLVT
# Liberty of the slow corner by this rule, not listed by hand.
proc slvt_without_whole_drive {} {
  global lib_dir
  set drives [dict create]
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach path [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*] {
      set stream [open $path r]
      if {[string match *.gz $path]} {
        zlib push gunzip $stream
      }
      foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+_ASAP7_75t_SL)"?\s*\)} [read $stream]] {
        if {[regexp {^(\w*?)x(\d*p?\d+)([A-Za-z]*)_ASAP7_75t_SL$} $name -> base drive suffix]} {
          dict lappend drives $base/$suffix [list $name [string match *p* $drive]]
        }
      }
      close $stream
    }
  }
  set cells {}
  dict for {function members} $drives {
    if {[llength [lsearch -all -index 1 $members 0]] == 0} {
      lappend cells {*}[lmap member $members { lindex $member 0 }]
    }
  }
  if {[llength $cells] == 0} {
    error "no SLVT function without a whole drive found in $lib_dir"
  }
  return [lsort $cells]
}
lappend dont_use_common {*}[slvt_without_whole_drive]
set dont_use_synthesis [concat $dont_use_common {SDF* ICG*}]
set dont_use_layout    $dont_use_common

set tie_high   {TIEHIx1_ASAP7_75t_L H}
set tie_low    {TIELOx1_ASAP7_75t_L L}
set buffer     {BUFx2_ASAP7_75t_L A Y}
set tap_master TAPCELL_ASAP7_75t_L
set site       asap7sc7p5t

# A fixed count in every session, so that runs repeat exactly. The top
# takes eight, since its run is the longest and the lane's is done first.
set thread_count [expr {$level eq "dunker_acq" ? 8 : 4}]

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# ABC's target is the 909 ps cycle less clock-to-output, setup, the setup
# uncertainty and about 150 ps kept for placed wires.
set abc_delay_target  650
set slvt_area_penalty 1.5
set slvt_share_limit  35.0

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

set sram_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_2048x39}

proc sram_lefs {} {
  global lef_dir sram_masters
  lmap master $sram_masters { string cat $lef_dir/$master.lef }
}

proc sram_libs {} {
  global lib_dir sram_masters
  lmap master $sram_masters { string cat $lib_dir/$master.lib }
}

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

# Scan chains are listed by clock, with their count.
if {$level eq "acq_lane"} {
  set top_module  acq_lane
  set rtl_dirs    {lane common}
  set black_boxes {}
  set top_layer   M5
  set sdc_func    constraints/acq_lane.func.sdc
  set scan_chains {core_clk 4}
} else {
  set top_module  dunker_acq
  set rtl_dirs    {top common}
  set black_boxes {acq_lane}
  set top_layer   M7
  set sdc_func    constraints/dunker_acq.func.sdc
  set scan_chains {core_clk 4 smp_clk 1 reg_clk 1}
}
set min_signal_layer M2

# Clock nets that drive no register pin (the top's trunk and lane H, and
# the tree's upper levels) are routed on the clock layers, and the flow's
# clock wire model is the layer they use. The global router gives the
# clock range only to those nets; the leaf nets route on the signal
# layers. At the top they go on M6 and M7: on M2 to M7 the router laid
# the trunk mostly on M2 and M3 (36 to 46 ohm/um, against the model's
# M5 at 19), the routed lane ports arrived 14 ps later than the tree
# stage's estimate, and the kit update, which raises M2 to M5
# capacitance by 10%, added another 12.5 ps (top clock tree run 9:
# 330.1 ps frozen, 342.6 ps after the ECO, against 340 ps). M6 and M7
# have 12 to 13 ohm/um and are not raised. The lane's tree stays on its
# signal layers, whose top is M5.
if {$level eq "acq_lane"} {
  set clock_layers     $min_signal_layer-$top_layer
  set clock_wire_layer M5
} else {
  set clock_layers     M6-M7
  set clock_wire_layer M6
}

# ----------------------------------------------------------------------
# Floorplan, lane
# ----------------------------------------------------------------------

# Outline: routed utilization and the growth from the synthesized netlist
# to the routed and ECO lane. The growth is the one measured on the first
# full pass: the routed lane of sign-off run 4 holds 6,345.1 um2 of cells
# (taps and fill left out) against 5,601.7 um2 of scan netlist, which less
# the 246.4 um2 of planned hold buffers is 8.9%, taken as the clock tree's
# 2.5% and 6.4% of timing repair. (The first outline took timing repair at
# 16%, the middle of the 8 to 24% seen on ASAP7, and the lane read 51.7%.)
# The outline was fixed at RTL freeze by this rule on the netlist of that
# time: 2,497 sites by 649 rows of core, 137.00 x 177.39 um of die. The
# floorplan still derives and reports it, but builds the frozen one.
set lane_frozen_core            {2497 649}
set lane_target_utilization     54.0
set lane_utilization_window     2.0
set lane_aspect_ratio           1.3
set lane_growth_clock_tree      0.025
set lane_growth_repair          0.064
set lane_growth_eco             0.01
set lane_hold_buffers_per_input 5
set lane_hold_buffer            BUFx2_ASAP7_75t_L
set lane_core_margin            1.08
set lane_pin_layer              M4

# Macro groups, matched on instance names
set lane_buffer_a_pattern {*buffer_a*}
set lane_buffer_b_pattern {*buffer_b*}
set lane_twiddle_pattern  {*twiddle*}
set lane_chirp_pattern    {*chirp*}

# Keep-out around every macro
set macro_halo 1.08

# Bank channels: the share of upright tracks their pins may take, the
# density of their hold buffers, and the fill that global placement may
# leave in them
set channel_track_use      0.6
set channel_buffer_density 0.5
set channel_max_density    0.3

# Logic between the banks and the port edge, at least
set logic_channel_min 10.0

# Port groups on the east edge, from the midpoint outwards on each side
set lane_port_groups {cmd_ ref_ blk_ spec_ mag_ scan_}

# ----------------------------------------------------------------------
# Floorplan, top
# ----------------------------------------------------------------------

# Widths across the spine from a lane's port edge inwards, and the bands
# around the lanes
set top_logic_channel       16.2
set top_reference_channel   30.24
set top_south_band          10.26
set top_die_margin          2.16
set top_lane_channel_max    12.0

# The west pins face the lanes' outer edges. A strip of rows between the
# die edge and the lanes holds their port buffers, mirrored on the east.
set top_pin_strip           3.24

# Centre column stores, matched on instance names
set top_block_pattern  {*block_reader*}
set top_code_pattern   {*g_spectrum\[0\]*}
set top_kernel_pattern {*g_spectrum\[1\]*}

# West-edge pin groups from south to north; the clock sits in the band.
set top_port_groups {{core_rst_n smp_rst_n reg_rst_n} {smp_*} {reg_*} {done_irq} {test_mode scan_en} {scan_in*} {scan_out*}}
set top_pin_layer   M6
set top_clock_layer M4

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width 0.018
set rail_pitch 0.54

# Lane straps on M5, the lane's power pins
set lane_m5_width   0.12
set lane_m5_spacing 0.072
set lane_m5_pitch   5.4
set lane_m5_offset  0.3

# Top straps. The M6 pitch and offset over the lanes are counted in lane
# coordinates and are the same in all four orientations, with VSS half a
# pitch above VDD. The lane's IR run is fed at exactly these landing
# points. An offset of 2.7 um also leaves the mirrored lanes' M4 pins on
# the top's M4 tracks.
set top_m6_width       0.288
set top_m6_pitch       10.8
set top_m6_lane_offset 2.7
set top_m7_width       0.544
set top_m7_spacing     0.128
set top_m7_pitch       10.8
set top_m7_offset      2.7
# The M8 and M9 mesh and the bump array stand in flow/bumps.tcl, which
# the top's grid and its feed points share.

set tap_distance 25

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density 0.60

# Chains walk their band in serpentine rows of this height, in um
set scan_row_height 2.7

# Legalization may move a cell far enough to leave a plain channel between
# macros, in um.
set place_max_displacement {100 100}

# ----------------------------------------------------------------------
# Kit ECO
# ----------------------------------------------------------------------

# Repair margins in ps and percent, as the repair stage takes them on the
# routed database
set eco_setup_margin  5
set eco_hold_margin   5
set eco_slew_margin   10
set eco_cap_margin    10
