# ----------------------------------------------------------------------------
# eco.tcl: one timing repair round on the routed block
# ----------------------------------------------------------------------------

set flow_dir    $::env(FLOW_DIR)
set reports_dir $::env(REPORTS_DIR)

set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_INPUT)
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slow and fast corners
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set flavors {}
set macro_libs {}
foreach lib [$db getLibs] {
  if {[regexp {asap7sc7p5t_28_(SL|L|R)_} [$lib getName] -> tag]} { lappend flavors $tag }
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macro_libs $lib_dir/[$master getName].lib }
  }
}

# Standard cells first: the first Liberty read sets the units (ps, fF)
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach tag $flavors {
    set vt ${tag}VT
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
  }
  foreach lib $macro_libs { read_liberty -corner $corner $lib }
}

set ::clock_tree_built 1
foreach sdc $::env(KMB_SDC) { source $sdc }
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_LAYER_ADJUSTMENT)

# Worst and total negative slack of each clock over both corners, then of
# each corner over both clocks
proc report_clock_slacks {stage} {
  foreach clock {core_clk axi_clk} {
    set line [format "%s %-8s" $stage $clock]
    foreach side {max min} {
      set worst Inf
      set total 0.0
      foreach pin [sta::endpoints] {
        set slack [sta::endpoint_slack $pin $clock $side]
        if {$slack > 1e20} continue
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} { set total [expr {$total + $slack}] }
      }
      append line [format "  %s wns %8.1f tns %10.1f" [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    }
    puts $line
  }
  foreach corner {slow fast} {
    puts [format "%s %-8s  setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

set fill_cells {}
foreach tag $flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# Parasitics come from the routed database's own extraction, written
# beside it: extracting here would drop the router's patches from the wires
# that this round keeps
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
report_clock_slacks eco_before

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Routing spreads the leaves further than the tree's estimate did. Leaves
# whose sinks arrive early at the slow corner get delay buffers ahead of
# their driver, as many as bring them within half a buffer of the target.
proc leaf_means {clock} {
  set means {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    dict lappend means [$pin net] [get_property $pin arrival_max_rise]
  }
  dict map {net times} $means { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }
}

set flavor ""
foreach inst [$block getInsts] {
  if {[regexp {^SDFH\w+(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> flavor]} break
}
set units [$block getDbUnitsPerMicron]
set new_cells {}
set leaf_buffers 0
if {$::env(ECO_CLOCK_BALANCE)} {
  foreach clock {core_clk axi_clk} {
    set means [leaf_means $clock]
    set sorted [lsort -real [dict values $means]]
    set target [lindex $sorted [expr {int([llength $sorted] * $::env(CTS_LEAF_PERCENTILE) / 100.0)}]]
    dict for {net mean} $means {
      set count [expr {min(3, int(round(($target - $mean) / $::env(CTS_LEAF_STEP_PS))))}]
      if {$count < 1} continue
      set driver ""
      set pins [$net pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver] && ![$pin is_top_level_port]} { set driver [$pin instance] }
      }
      $pins finish
      if {$driver eq ""} continue
      set input [$driver find_pin A]
      if {$input eq "NULL"} { set input [$driver find_pin CLK] }
      if {$input eq "NULL"} continue
      lassign [[sta::sta_to_db_inst $driver] getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell BUFx2$flavor -load_pins [list $input] \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name eco_clock_delay -net_name eco_clock_delay_net]
        lappend new_cells [sta::sta_to_db_inst $buffer]
        set input [$buffer find_pin A]
        incr leaf_buffers
      }
    }
    puts [format "eco clock %s: target %.1f ps, leaf means %.1f to %.1f ps" $clock $target [lindex $sorted 0] [lindex $sorted end]]
  }
}
puts "eco clock leaf buffers: $leaf_buffers"

# ----------------------------------------------------------------------------
# Setup: faster threshold flavor on the failing paths
# ----------------------------------------------------------------------------

# repair_timing on a routed block re-estimates every net it touches with the
# incremental global router, which fails wherever a pin leaves its net's old
# guides. The round is scripted instead. Threshold flavors share one
# footprint, so a swap keeps every wire.
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

# SLVT stays within its share of the cells
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr fast_cells }
}
set fast_limit [expr {int($cells * $::env(ECO_SLVT_SHARE) / 100.0)}]

set swaps 0
for {set pass 0} {$pass < $::env(ECO_SETUP_PASSES)} {incr pass} {
  set candidates {}
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                 -slack_max $::env(SETUP_SLACK_MARGIN)] {
    foreach pin [[$end path] pins] {
      if {[get_property $pin is_register_clock]} break
      if {[get_property $pin direction] ne "output" || [$pin instance] eq "NULL"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL"} { dict set candidates [$inst getName] [list $inst [$pin instance]] }
    }
  }
  set count 0
  dict for {name entry} $candidates {
    lassign $entry inst instance
    set master [[$inst getMaster] getName]
    foreach {from to} $faster {
      if {![string match *$from $master]} continue
      set twin [string range $master 0 end-[string length $from]]$to
      if {$to eq "_ASAP7_75t_SL" && $fast_cells >= $fast_limit} break
      if {[$db findMaster $twin] eq "NULL" || [get_lib_cells -quiet $twin] eq ""} break
      replace_cell $instance [lindex [get_lib_cells $twin] 0]
      if {$to eq "_ASAP7_75t_SL"} { incr fast_cells }
      incr count
      break
    }
  }
  incr swaps $count
  if {!$count} break
}
puts [format "eco flavor swaps: %d, SLVT %.1f%% of %d cells" $swaps [expr {100.0 * $fast_cells / $cells}] $cells]

# ----------------------------------------------------------------------------
# Hold: a buffer in front of each failing endpoint
# ----------------------------------------------------------------------------

set hold_buffer ""
foreach tag {R L SL} {
  if {$tag in $flavors} {
    set hold_buffer BUFx2_ASAP7_75t_$tag
    break
  }
}
set inserted 0
set skipped {}
for {set pass 0} {$pass < $::env(ECO_HOLD_PASSES)} {incr pass} {
  # Path ends die with the first edit, so the pins are taken first
  set count 0
  set pins [lmap end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                        -slack_max $::env(ECO_HOLD_MARGIN)] { $end pin }]
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      dict set skipped $name "port"
      continue
    }
    # Setup room for one more buffer at the slow corner
    if {[get_property $pin slack_max] < $::env(ECO_HOLD_SETUP_ROOM)} {
      dict set skipped $name "setup"
      continue
    }
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_hold -net_name eco_hold_net]
    lappend new_cells [sta::sta_to_db_inst $buffer]
    incr count
  }
  incr inserted $count
  if {!$count} break
}
puts "eco hold buffers: $inserted, endpoints left: [dict size $skipped]"
dict for {name reason} $skipped { puts "  $name: no buffer ($reason)" }

# ----------------------------------------------------------------------------
# Legalize the new cells, route their nets
# ----------------------------------------------------------------------------

# A round of flavor swaps alone keeps every footprint and every wire, so
# placement and routing are left as they are
if {[llength $new_cells]} {

# Cells that were there before are locked, so that only new buffers move
remove_fillers
set fresh {}
foreach inst $new_cells { dict set fresh $inst 1 }
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $fresh $inst]} continue
  dict set status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst placement} $status { $inst setPlacementStatus $placement }
filler_placement $fill_cells
global_connect

set nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  grt::add_net_to_route $net
}
puts "eco nets rerouted: [dict size $nets]"
if {[dict size $nets]} {
  global_route -congestion_report_file $reports_dir/6_eco_congestion.rpt -verbose
}

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

set route_args [list \
  -output_drc          $reports_dir/6_eco_route_drc.rpt \
  -droute_end_iter     $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1]

# A pin without an access point (DRT-1231) can stop the router on nets the
# round never touched; the fallback reroutes every signal net on its guides
if {[catch { detailed_route {*}$route_args } message]} {
  puts "detailed_route stopped: $message"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $reports_dir/6_eco_antennas.rpt

} else {
  puts "eco: no new cells, placement and routing unchanged"
}

# ----------------------------------------------------------------------------
# Final database, DEF and netlist, then extracted timing
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)
write_def $flow_dir/6_final.def
write_verilog -remove_cells $fill_cells $flow_dir/6_final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $flow_dir/6_final.spef }
report_clock_slacks eco_after
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports_dir/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports_dir/6_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_eco_drv.rpt
report_design_area

set drc_report [expr {[llength $new_cells] ? "$reports_dir/6_eco_route_drc.rpt" : "$reports_dir/5_2_route_drc.rpt"}]
if {[file exists $drc_report]} {
  set file [open $drc_report]
  puts "eco router violations: [regexp -all -line {^\s*violation type:} [read $file]]"
  close $file
}
