# ----------------------------------------------------------------------------
# clock_report.tcl: clock skew and insertion delay at one corner
# ----------------------------------------------------------------------------

set corner     [string tolower $::env(CLOCK_CORNER)]
set target_ps  $::env(CLOCK_SKEW_TARGET_PS)
set clocks     {core_clk axi_clk}

read_db $::env(CLOCK_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# One corner's Liberty
# ----------------------------------------------------------------------------

set process [dict get {ss SS ff FF tt TT} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set macro_libs {}
set macro_names {}
foreach lib [$db getLibs] {
  if {[regexp {asap7sc7p5t_28_(SL|L|R)_} [$lib getName] -> tag]} {
    set vt ${tag}VT
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
  }
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_names [$master getName]
      lappend macro_libs $lib_dir/[$master getName].lib
    }
  }
}
foreach lib $macro_libs { read_liberty $lib }

set ::clock_tree_built 1
foreach sdc $::env(KMB_SDC) { source $sdc }
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Routed databases take the extraction beside them, or a fresh one; placed
# ones get the tree's own M5 estimate
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file rootname $::env(CLOCK_DB)].spef
if {$routed && [file exists $spef] && [file mtime $spef] >= [file mtime $::env(CLOCK_DB)]} {
  read_spef $spef
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Insertion delay of every flop and SRAM clock pin
# ----------------------------------------------------------------------------

# Latency is the midpoint of early and late rising arrival, as the port
# budgets measure it
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

set failed 0
set means {}
foreach clock $clocks {
  set flops {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[[[$pin instance] cell] name] in $macro_names} {
      lappend macros [list [get_full_name $pin] [latency $pin]]
    } else {
      lappend flops [latency $pin]
    }
  }
  if {![llength $flops]} {
    puts "clock_report corner=$corner clock=$clock sinks=0 status=fail"
    set failed 1
    continue
  }
  set low  [tcl::mathfunc::min {*}$flops]
  set high [tcl::mathfunc::max {*}$flops]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set skew [expr {$high - $low}]
  set status [expr {$skew <= $target_ps ? "pass" : "fail"}]
  if {$status eq "fail"} { set failed 1 }
  dict set means $clock $mean
  puts [format "clock_report corner=%s clock=%s sinks=%d insertion_min_ps=%.1f insertion_mean_ps=%.1f insertion_max_ps=%.1f skew_ps=%.1f target_ps=%s status=%s" \
    $corner $clock [llength $flops] $low $mean $high $skew $target_ps $status]
  foreach macro $macros {
    lassign $macro name time
    puts [format "clock_report corner=%s clock=%s macro=%s insertion_ps=%.1f offset_from_mean_ps=%.1f" \
      $corner $clock $name $time [expr {$time - $mean}]]
  }
}

# ----------------------------------------------------------------------------
# Between the trees
# ----------------------------------------------------------------------------

if {[dict size $means] == 2} {
  set offset [expr {[dict get $means core_clk] - [dict get $means axi_clk]}]
  set status [expr {abs($offset) <= $target_ps ? "pass" : "fail"}]
  if {$status eq "fail"} { set failed 1 }
  puts [format "clock_report corner=%s pair=core_clk:axi_clk mean_offset_ps=%.1f target_ps=%s status=%s" \
    $corner $offset $target_ps $status]
}

# ----------------------------------------------------------------------------
# Registers on port paths, against their clock's mean
# ----------------------------------------------------------------------------

# The first register clock pin behind a path's data pins
proc launch_pin {path} {
  foreach pin [$path pins] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  return ""
}

set port_pins {}
foreach end [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$end pin]
  if {[$pin is_top_level_port]} continue
  foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock"] {
    dict set port_pins [get_full_name $clock_pin] $clock_pin
  }
}
foreach end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set clock_pin [launch_pin [$end path]]
  if {$clock_pin ne ""} { dict set port_pins [get_full_name $clock_pin] $clock_pin }
}
foreach clock $clocks {
  if {![dict exists $means $clock]} continue
  set worst 0.0
  set worst_name ""
  set count 0
  foreach clock_pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set name [get_full_name $clock_pin]
    if {![dict exists $port_pins $name]} continue
    incr count
    set offset [expr {[latency $clock_pin] - [dict get $means $clock]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  set status [expr {abs($worst) <= $target_ps ? "pass" : "fail"}]
  if {$status eq "fail"} { set failed 1 }
  puts [format "clock_report corner=%s clock=%s port_registers=%d worst_offset_ps=%.1f worst_pin=%s target_ps=%s status=%s" \
    $corner $clock $count $worst $worst_name $target_ps $status]
}

report_clock_skew -setup
report_clock_skew -hold

puts "clock_report corner=$corner result=[expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
