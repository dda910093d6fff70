# ----------------------------------------------------------------------------
# eco.tcl: one timing repair round on the routed block
# ----------------------------------------------------------------------------

set flow_dir    $::env(FLOW_DIR)
set reports_dir $::env(REPORTS_DIR)

# Each round names its reports after itself, and its DEF, netlist and
# extraction after its database
set eco_name    $::env(ECO_NAME)
set eco_root    [file rootname $::env(ECO_OUTPUT)]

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
# Clock layers as in the global route
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_LAYER_ADJUSTMENT)
foreach {layer value} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $value
}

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

# Hold slack at each cell output, read once here: read later in the round
# (get_property slack_min, after global_route -start_incremental), it
# crashed OpenROAD (signal 11) on the third pass's database
set hold_at {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  dict set hold_at [get_full_name $pin] [get_property $pin slack_min]
}
puts "eco hold slacks read: [dict size $hold_at] cell outputs"

set flavor ""
foreach inst [$block getInsts] {
  if {[regexp {^SDFH\w+(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> flavor]} break
}
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Setup: faster threshold flavor on the failing paths
# ----------------------------------------------------------------------------

# Threshold flavors share one footprint, so a swap needs no new wire. The
# swaps are made before the incremental global route starts: a master swap
# inside it marks the cell's nets dirty, and global_route -end_incremental
# then strips their wires (7,336 swaps took the wires of 16,357 nets on the
# third pass's database). With ECO_CELL_EDITS at 0 the round makes only
# these swaps.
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

# Cells on the paths that miss setup, driving pin by driving pin, each with
# its output's hold slack from the start of the round (INF for a new cell)
proc failing_cells {{endpoints 2000}} {
  set candidates {}
  foreach end [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1 \
                 -slack_max $::env(SETUP_SLACK_MARGIN)] {
    foreach pin [[$end path] pins] {
      if {[get_property $pin is_register_clock]} break
      if {[get_property $pin direction] ne "output" || [$pin instance] eq "NULL"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        set name [get_full_name $pin]
        set hold [expr {[dict exists $::hold_at $name] ? [dict get $::hold_at $name] : "INF"}]
        dict set candidates [$inst getName] [list $inst [$pin instance] $hold]
      }
    }
  }
  return $candidates
}

set swaps 0
for {set pass 0} {$pass < $::env(ECO_SETUP_PASSES)} {incr pass} {
  set count 0
  dict for {name entry} [failing_cells] {
    lassign $entry inst instance hold_slack
    # A faster flavor also shortens the hold paths through the cell. Swaps
    # of earlier passes are not in the figure, and the hold step below
    # mends what they take.
    if {$hold_slack < $::env(ECO_SWAP_HOLD_ROOM)} continue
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
# Incremental global route
# ----------------------------------------------------------------------------

# The incremental global router follows every net that the edits below
# touch, so it starts before them. Fill is taken out for the new cells and
# put back where they leave room (below).
set old_fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    lassign [$inst getLocation] x y
    lappend old_fill [list $master $x $y [$inst getOrient]]
  }
}
remove_fillers

# Terminals of each signal net, and footprint and place of each cell, before
# the edits. Flavor twins share one footprint.
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] { lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
  lsort $terms
}
set terms_before {}
set wired_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set terms_before [$net getName] [net_terms $net]
  if {[$net getWire] ne "NULL"} { dict set wired_before [$net getName] 1 }
}
proc cell_place {inst} {
  list [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}] [$inst getLocation] [$inst getOrient]
}
set cells_before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_place $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# The resizer drops a net's extracted parasitics when it resizes, buffers or
# clones on it, and estimates the net again from its own source. With no
# source set, it uses wire load models (EST-0027), that is no wire at all,
# and judged its repair 56 ps better than the extraction after the reroute
# (-13.3 ps against -69.9 ps on the sixth pass). With ECO_REPAIR_ESTIMATE at
# 1 the placement estimate is set here as that source, and the extraction
# read again after it replaces the estimate on every net (the same worst
# slack, -69.9 ps, on the sixth pass's final database, where the estimate
# alone reads -32.5 ps). Set before the incremental global route starts,
# the estimate left the first insert_buffer with EST-0104 (inconsistent
# parasitics state). Flavor swaps keep a net's extraction.
if {$::env(ECO_REPAIR_ESTIMATE)} {
  estimate_parasitics -placement
  foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
  report_clock_slacks eco_estimate_source
}

set new_cells {}
set resized_cells {}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Routing spreads the leaves further than the tree's estimate did. Leaves
# whose sinks arrive early at the slow corner get delay buffers ahead of
# their driver, as many as bring them within half a buffer of the target.
# An SRAM's twin leaf buffer (named after its driver) takes the same delay.
source [file join [file dirname [info script]] clock_balance.tcl]

set leaf_buffers 0
if {$::env(ECO_CLOCK_BALANCE)} {
  foreach clock {core_clk axi_clk} {
    set means [leaf_means $clock]
    set sorted [lsort -real [dict values $means]]
    set target [lindex $sorted [expr {int([llength $sorted] * $::env(CTS_LEAF_PERCENTILE) / 100.0)}]]
    dict for {net mean} $means {
      set count [expr {min(3, int(round(($target - $mean) / $::env(CTS_LEAF_STEP_PS))))}]
      if {$count < 1} continue
      set driver [leaf_driver $net]
      if {$driver eq ""} continue
      set input [$driver find_pin A]
      if {$input eq "NULL"} continue
      set loads [list $input]
      foreach twin [get_pins -quiet -of_objects [$input net] -filter "direction == input"] {
        if {[string match "[get_full_name $driver]_sram_*" [get_full_name [$twin instance]]]} { lappend loads $twin }
      }
      lassign [[sta::sta_to_db_inst $driver] getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell BUFx2$flavor -load_pins $loads \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name eco_clock_delay -net_name eco_clock_delay_net]
        lappend new_cells [sta::sta_to_db_inst $buffer]
        set loads [list [$buffer find_pin A]]
        incr leaf_buffers
      }
    }
    puts [format "eco clock %s: target %.1f ps, leaf means %.1f to %.1f ps" $clock $target [lindex $sorted 0] [lindex $sorted end]]
  }
}
puts "eco clock leaf buffers: $leaf_buffers"

# ----------------------------------------------------------------------------
# Clock pins: leaf drivers to the middle of their flops
# ----------------------------------------------------------------------------

# On the seventh pass two gated leaves had their driver 25 to 30 um away from
# their flops, which got 73 and 104 ps of clock-pin slew at SS (101 ps at
# TT, against 60 ps). The driver of each leaf over ECO_CLOCK_SLEW_PS moves
# to the middle of its flops.
#
# On the fifteenth pass the tree put one output register of the FIFO 111 um
# from the five other flops of its gated leaf, and moving the driver to the
# middle left that flop at 96.5 ps of clock-pin slew at TT. With
# ECO_CLOCK_OUTLIER_UM above 0, a flop of a slow leaf that lies farther than
# that from the median of the leaf's flops moves first to the nearest other
# leaf under the same clock gate or root, if that leaf's driver is nearer.
proc clock_gate_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return [get_full_name $net] }
    set inst [$driver instance]
    if {![regexp {^(BUF|INV)} [get_property [get_lib_cells -of_objects $inst] name]]} { return [get_full_name $inst] }
    set input [get_pins -quiet -of_objects $inst -filter "direction == input"]
    if {[llength $input] != 1} { return [get_full_name $inst] }
    set net [$input net]
  }
  return [get_full_name $net]
}
proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}
set moved_drivers 0
set moved_pins 0
if {$::env(ECO_CELL_EDITS) && $::env(ECO_CLOCK_SLEW_PS) > 0} {
  set slow_leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW_PS)} { dict set slow_leaves [get_full_name [$pin net]] 1 }
  }
  if {$::env(ECO_CLOCK_OUTLIER_UM) > 0 && [dict size $slow_leaves]} {
    # Leaves by clock gate or root, with the place of each driver
    set leaves {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set net [$pin net]
      if {$net eq "NULL"} continue
      set name [get_full_name $net]
      if {[dict exists $leaves $name]} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1 || [$driver is_top_level_port]} continue
      dict set leaves $name [list [clock_gate_root $net] [[sta::sta_to_db_inst [$driver instance]] getLocation]]
    }
    foreach name [dict keys $slow_leaves] {
      if {![dict exists $leaves $name]} continue
      lassign [dict get $leaves $name] root
      set sinks [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
      set xs {}
      set ys {}
      foreach pin $sinks {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] sink_x sink_y
        lappend xs $sink_x
        lappend ys $sink_y
      }
      set mid_x [median $xs]
      set mid_y [median $ys]
      foreach pin $sinks {
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] sink_x sink_y
        set spread [expr {(abs($sink_x - $mid_x) + abs($sink_y - $mid_y)) / double($units)}]
        if {$spread <= $::env(ECO_CLOCK_OUTLIER_UM)} continue
        set best ""
        set best_um $spread
        dict for {other entry} $leaves {
          lassign $entry other_root other_place
          if {$other eq $name || $other_root ne $root} continue
          lassign $other_place driver_x driver_y
          set um [expr {(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / double($units)}]
          if {$um < $best_um} {
            set best $other
            set best_um $um
          }
        }
        if {$best eq ""} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        $iterm disconnect
        $iterm connect [$block findNet $best]
        incr moved_pins
        puts [format "  %s: %s moves to %s (%.1f um from the leaf's middle, %.1f um from the new driver)" \
          $name [$inst getName] $best $spread $best_um]
      }
    }
  }
  foreach name [dict keys $slow_leaves] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [$driver is_top_level_port]} continue
    set x 0
    set y 0
    set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach pin $sinks {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    incr moved_drivers
    puts "  $name: [$inst getName] to the middle of [llength $sinks] flops"
  }
}
puts "eco clock pins moved to another leaf: $moved_pins"
puts "eco clock leaf drivers moved: $moved_drivers"

# ----------------------------------------------------------------------------
# Clock gates of the match-queue entries: delay ahead of each gate
# ----------------------------------------------------------------------------

# The worst paths run from the lanes' push buffers into the queue entries,
# while the paths out of the entries, through the head select into the
# compactor, kept 112 ps at SS on the ninth pass. A chain of
# ECO_ENTRY_DELAY_BUFFERS buffers ahead of each entry gate's clock pin clocks
# the entries later by about 14 ps a buffer. The gates of one tree net share
# a chain, and hold into the entries is repaired below.
set entry_delay_buffers 0
if {$::env(ECO_CELL_EDITS) && $::env(ECO_ENTRY_DELAY_BUFFERS) > 0} {
  set entry_clock_pins {}
  foreach gate [get_cells -quiet u_queue_*.g_bank*.entry_gate.gate] {
    set pin [$gate find_pin CLK]
    if {$pin eq "NULL"} continue
    dict lappend entry_clock_pins [get_full_name [$pin net]] $pin
  }
  dict for {name loads} $entry_clock_pins {
    set x 0
    set y 0
    foreach pin $loads {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] gate_x gate_y
      incr x $gate_x
      incr y $gate_y
    }
    set location [list [expr {double($x) / [llength $loads] / $units}] [expr {double($y) / [llength $loads] / $units}]]
    for {set index 0} {$index < $::env(ECO_ENTRY_DELAY_BUFFERS)} {incr index} {
      set buffer [insert_buffer -buffer_cell BUFx2$flavor -load_pins $loads -location $location \
        -buffer_name eco_entry_delay -net_name eco_entry_delay_net]
      lappend new_cells [sta::sta_to_db_inst $buffer]
      set loads [list [$buffer find_pin A]]
      incr entry_delay_buffers
    }
  }
  puts "eco entry gates: [llength [get_cells -quiet u_queue_*.g_bank*.entry_gate.gate]] on [dict size $entry_clock_pins] clock nets"
}
puts "eco entry delay buffers: $entry_delay_buffers"

# ----------------------------------------------------------------------------
# Slew: split the loads of each net over its limit
# ----------------------------------------------------------------------------

# repair_design judges slew by its own estimate, which found 9 of the 688
# pins that the routed parasitics put over the limit. Nets are taken here
# from the extracted timing instead, and their loads are split by place
# into groups, each behind a buffer at the group's centre.
proc split_by_place {pins limit} {
  if {[llength $pins] <= $limit} { return [list $pins] }
  set xs {}
  set ys {}
  foreach entry $pins { lappend xs [lindex $entry 1]; lappend ys [lindex $entry 2] }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_by_place [lrange $sorted $half end] $limit]
}

set slew_file [file join $reports_dir ${eco_name}_slew_before.rpt]
report_check_types -max_slew -violators > $slew_file
set file [open $slew_file]
set slew_nets {}
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} { dict set slew_nets [get_full_name $net] $net }
}
close $file

set slew_buffers 0
if {!$::env(ECO_CELL_EDITS)} { set slew_nets {} }
dict for {name net} $slew_nets {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    lappend loads [list $pin $x $y]
  }
  # A single load behind a long wire gets its buffer halfway along the wire
  if {[llength $loads] == 1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [$driver is_top_level_port]} continue
    lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] driver_x driver_y
    lassign [lindex $loads 0] load load_x load_y
    set buffer [insert_buffer -buffer_cell BUFx4f$flavor -load_pins [list $load] \
      -location [list [expr {($driver_x + $load_x) / 2.0 / $units}] [expr {($driver_y + $load_y) / 2.0 / $units}]] \
      -buffer_name eco_slew -net_name eco_slew_net]
    lappend new_cells [sta::sta_to_db_inst $buffer]
    incr slew_buffers
    continue
  }
  if {[llength $loads] < 2} continue
  foreach group [split_by_place $loads $::env(ECO_SLEW_GROUP)] {
    set x 0
    set y 0
    foreach entry $group { incr x [lindex $entry 1]; incr y [lindex $entry 2] }
    set x [expr {double($x) / [llength $group] / $units}]
    set y [expr {double($y) / [llength $group] / $units}]
    set buffer [insert_buffer -buffer_cell BUFx4f$flavor -load_pins [lmap entry $group { lindex $entry 0 }] \
      -location [list $x $y] -buffer_name eco_slew -net_name eco_slew_net]
    lappend new_cells [sta::sta_to_db_inst $buffer]
    incr slew_buffers
  }
}
puts "eco slew nets: [dict size $slew_nets], buffers: $slew_buffers"


# ----------------------------------------------------------------------------
# Setup: repeaters on the long wires of the failing paths
# ----------------------------------------------------------------------------

# The worst paths of the sixth pass lost up to 54 ps in the wire of one
# two-pin net of 161 um, and as much again in the slow edge that it gave
# the next cell (run record "Repair of the routed sixth pass", section 2).
# The extraction's wire delay of each net on the failing paths is read from
# a path report with input pins: a load that takes at least ECO_REPEATER_PS
# of wire, at least ECO_REPEATER_UM from its driver, gets a buffer halfway
# between the two, which drives that load alone. The load's wire delay
# then falls to about half, since a wire's delay grows with the square of
# its length.
set repeaters 0
if {$::env(ECO_CELL_EDITS) && $::env(ECO_REPEATER_PS) > 0} {
  set repeater_cell ""
  foreach tag {SL L R} {
    if {$tag in $flavors} {
      set repeater_cell BUFx6f_ASAP7_75t_$tag
      break
    }
  }
  set report [file join $reports_dir ${eco_name}_wires.rpt]
  report_checks -path_delay max -group_path_count $::env(ECO_REPEATER_ENDPOINTS) -endpoint_path_count 1 \
    -slack_max 0 -format full -fields {input_pins} -digits 1 > $report
  set file [open $report]
  set driver ""
  set long {}
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)/(\w+)\s+\(\S+\)$} $line -> delay inst pin]} {
      set driver ""
      continue
    }
    set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $inst/$pin]]
    if {$sta_pin eq "" || [$sta_pin is_top_level_port]} { set driver ""; continue }
    if {[get_property $sta_pin direction] eq "output"} {
      set driver $sta_pin
      continue
    }
    if {$driver eq "" || [get_property $sta_pin is_clock]} { set driver ""; continue }
    set name [get_full_name $sta_pin]
    if {$delay >= $::env(ECO_REPEATER_PS) && ![dict exists $long $name]} {
      dict set long $name [list $sta_pin $driver $delay]
    }
    set driver ""
  }
  close $file
  dict for {name entry} $long {
    lassign $entry load driver delay
    set load_inst [sta::sta_to_db_inst [$load instance]]
    set driver_inst [sta::sta_to_db_inst [$driver instance]]
    if {$load_inst eq "NULL" || $driver_inst eq "NULL"} continue
    set a [[$driver_inst findITerm [get_property $driver lib_pin_name]] getBBox]
    set b [[$load_inst findITerm [get_property $load lib_pin_name]] getBBox]
    set ax [expr {([$a xMin] + [$a xMax]) / 2.0}]
    set ay [expr {([$a yMin] + [$a yMax]) / 2.0}]
    set bx [expr {([$b xMin] + [$b xMax]) / 2.0}]
    set by [expr {([$b yMin] + [$b yMax]) / 2.0}]
    if {(abs($ax - $bx) + abs($ay - $by)) / $units < $::env(ECO_REPEATER_UM)} continue
    set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins [list $load] \
      -location [list [expr {($ax + $bx) / 2.0 / $units}] [expr {($ay + $by) / 2.0 / $units}]] \
      -buffer_name eco_repeater -net_name eco_repeater_net]
    lappend new_cells [sta::sta_to_db_inst $buffer]
    incr repeaters
    puts [format "  %s: %.1f ps of wire over %.1f um" $name $delay [expr {(abs($ax - $bx) + abs($ay - $by)) / $units}]]
  }
}
puts "eco repeaters: $repeaters"

# ----------------------------------------------------------------------------
# Setup: buffers behind weak drivers of long single-load wires
# ----------------------------------------------------------------------------

# On the eighth pass the worst path ended in an AOI211x1 whose one load lay
# behind 12.9 fF of wire: 84.6 ps with a 202 ps edge, while the wire delay
# at the load, which the repeater rule reads, stayed small. A gate on a
# failing path that drives one load over at least ECO_DRIVER_FF, and takes
# at least ECO_DRIVER_PS, gets a strong buffer beside it that drives the
# wire. 0 fF leaves the rule off.
set driver_buffers 0
if {$::env(ECO_CELL_EDITS) && $::env(ECO_DRIVER_FF) > 0} {
  set driver_cell ""
  foreach tag {SL L R} {
    if {$tag in $flavors} {
      set driver_cell BUFx6f_ASAP7_75t_$tag
      break
    }
  }
  set report [file join $reports_dir ${eco_name}_drivers.rpt]
  report_checks -path_delay max -group_path_count $::env(ECO_REPEATER_ENDPOINTS) -endpoint_path_count 1 \
    -slack_max 0 -format full -fields {cap slew fanout} -digits 1 > $report
  set file [open $report]
  set weak {}
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+[0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)/(\w+)\s+\((\S+)\)$} \
            $line -> fanout cap delay inst pin master]} continue
    if {$fanout != 1 || $cap < $::env(ECO_DRIVER_FF) || $delay < $::env(ECO_DRIVER_PS)} continue
    if {[string match BUF* $master] || [dict exists $weak $inst/$pin]} continue
    dict set weak $inst/$pin [list $cap $delay $master]
  }
  close $file
  dict for {name entry} $weak {
    lassign $entry cap delay master
    set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$sta_pin eq "" || [get_property $sta_pin direction] ne "output"} continue
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $sta_pin] -filter "direction == input"]
    if {[llength $loads] != 1 || [get_property [lindex $loads 0] is_clock]} continue
    set driver_inst [sta::sta_to_db_inst [$sta_pin instance]]
    if {$driver_inst eq "NULL"} continue
    set box [[$driver_inst findITerm [get_property $sta_pin lib_pin_name]] getBBox]
    set buffer [insert_buffer -buffer_cell $driver_cell -load_pins $loads \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] \
      -buffer_name eco_driver -net_name eco_driver_net]
    lappend new_cells [sta::sta_to_db_inst $buffer]
    incr driver_buffers
    puts [format "  %s (%s): %.1f fF, %.1f ps" $name $master $cap $delay]
  }
}
puts "eco driver buffers: $driver_buffers"

# ----------------------------------------------------------------------------
# Setup: larger drive where the flavor is spent
# ----------------------------------------------------------------------------

# Drive strengths of one function and flavor, from the masters in the
# database that the flow may use
proc drive_of {master} {
  if {![regexp {^(.+)x(\d+)(p\d+)?(f?)(_ASAP7_75t_\w+)$} $master -> base whole fraction fast suffix]} { return "" }
  set value [expr {$whole + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]")}]
  return [list $base$fast$suffix $value]
}
set drives {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set entry [drive_of $name]
    if {$entry eq "" || [get_lib_cells -quiet $name] eq ""} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern $name]} { set barred 1 } }
    if {!$barred} { dict lappend drives [lindex $entry 0] [list [lindex $entry 1] $name] }
  }
}

# Each cell on the worst failing paths takes the next drive in turn, and keeps it
# only if the total negative slack gains half a picosecond and the worst
# does not fall. A larger input loads the stage before, so a blanket upsize
# lost 20 ps.
for {set pass 0} {$::env(ECO_CELL_EDITS) && $pass < $::env(ECO_SIZE_PASSES)} {incr pass} {
  set worst [worst_slack -max]
  if {$worst >= $::env(SETUP_SLACK_MARGIN)} break
  set total [total_negative_slack -max]
  set kept 0
  set tried 0
  set started [clock seconds]
  dict for {name entry} [failing_cells $::env(ECO_SIZE_ENDPOINTS)] {
    lassign $entry inst instance
    if {[dict exists $resized_cells $inst]} continue
    set master [[$inst getMaster] getName]
    set key [drive_of $master]
    if {$key eq "" || ![dict exists $drives [lindex $key 0]]} continue
    set next ""
    foreach option [lsort -real -index 0 [dict get $drives [lindex $key 0]]] {
      if {[lindex $option 0] > [lindex $key 1]} { set next [lindex $option 1]; break }
    }
    if {$next eq ""} continue
    incr tried
    replace_cell $instance [lindex [get_lib_cells $next] 0]
    set new_worst [worst_slack -max]
    set new_total [total_negative_slack -max]
    if {$new_total > $total + 0.5 && $new_worst >= $worst} {
      dict set resized_cells $inst 1
      set worst $new_worst
      set total $new_total
      incr kept
    } else {
      replace_cell $instance [lindex [get_lib_cells $master] 0]
    }
  }
  puts [format "eco sizing pass %d: %d of %d kept, worst %.1f ps, total %.1f ps, %d s" $pass $kept $tried $worst $total \
    [expr {[clock seconds] - $started}]]
  if {!$kept} break
}
puts "eco upsized cells: [dict size $resized_cells]"

# The resizer's own setup repair on the routed timing, behind its switch:
# sizing, buffering, cloning and pin swaps, without flavor swaps (the SLVT
# share is kept above) or buffer removal. Its new cells and resized cells
# join the legalization and the reroute below.
if {$::env(ECO_CELL_EDITS) && $::env(ECO_REPAIR_TIMING)} {
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getMaster] }
  # ECO_REPAIR_BUFFERING at 0 leaves sizing and pin swaps only
  set moves {}
  if {!$::env(ECO_REPAIR_BUFFERING)} { set moves {-skip_buffering -skip_gate_cloning} }
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 {*}$moves \
    -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -max_passes $::env(ECO_REPAIR_PASSES)
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend new_cells $inst
      incr added
    } elseif {[[dict get $before $name] getWidth] != [[$inst getMaster] getWidth]} {
      dict set resized_cells $inst 1
      incr changed
    }
  }
  puts [format "eco repair_timing: %d new cells, %d resized, worst %.1f ps, total %.1f ps" $added $changed \
    [worst_slack -max] [total_negative_slack -max]]
}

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
for {set pass 0} {$::env(ECO_CELL_EDITS) && $pass < $::env(ECO_HOLD_PASSES)} {incr pass} {
  # Path ends die with the first edit, so the pins are taken first
  set count 0
  # Paths from an input port take a margin of their own
  set pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                 -slack_max [expr {max($::env(ECO_HOLD_MARGIN), $::env(ECO_HOLD_PORT_MARGIN))}]] {
    set from_port [[get_property $end startpoint] is_top_level_port]
    set margin [expr {$from_port ? $::env(ECO_HOLD_PORT_MARGIN) : $::env(ECO_HOLD_MARGIN)}]
    if {[get_property $end slack] < $margin} { lappend pins [$end pin] }
  }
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
# Legalize the new and resized cells, route their nets
# ----------------------------------------------------------------------------

set moving $resized_cells
foreach inst $new_cells { dict set moving $inst 1 }

# Cells that were there before keep their places, so only new buffers and
# resized cells move
set windows {}
foreach inst [dict keys $moving] {
  set box [$inst getBBox]
  dict lappend windows [$box yMin] [list [$box xMin] [$box xMax]]
}
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $moving $inst]} continue
  dict set status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst placement} $status { $inst setPlacementStatus $placement }

# Old fill goes back wherever no moved cell now stands, and plain filler
# closes the gaps. A decap cell placed anew would short finished wires with
# its M1 shapes: refilled with decap, a round of 166 nets began routing with
# 5,515 violations.
set rows {}
set fill_width 0
foreach name $fill_cells {
  set master [$db findMaster $name]
  if {$master ne "NULL"} { set fill_width [expr {max($fill_width, [$master getWidth])}] }
}
foreach inst [dict keys $moving] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict lappend windows [$box yMin] [list [expr {[$box xMin] - $fill_width}] [expr {[$box xMax] + $fill_width}]]
}
set restored 0
foreach entry $old_fill {
  lassign $entry master x y orient
  set right [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} { set clear 0; break }
    }
  }
  if {!$clear} continue
  set inst [odb::dbInst_create $block $master FILLER_eco_$restored]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco fill restored: $restored of [llength $old_fill]"

# filler_placement does not see fill that is already placed, so the gaps
# that the moved cells left are closed here with plain filler, widest first
set plain_fill {}
foreach name [lsearch -all -inline -regexp $fill_cells {^FILLER}] {
  set master [$db findMaster $name]
  if {$master ne "NULL"} { lappend plain_fill [list [$master getWidth] $master] }
}
set plain_fill [lsort -integer -decreasing -index 0 $plain_fill]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  if {[[$inst getMaster] isBlock]} {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= [$box yMin] && [$row_box yMin] < [$box yMax]} {
        dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set gap_fill 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  if {![dict exists $windows $y]} continue
  # A row that a macro splits stands as several rows at one height: each
  # fills only within its own extent
  set spans {}
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 1] > [$row_box xMin] && [lindex $span 0] < [$row_box xMax]} { lappend spans $span }
    }
  }
  set spans [lsort -integer -index 0 $spans]
  lappend spans [list [$row_box xMax] [$row_box xMax]]
  set x [$row_box xMin]
  foreach span $spans {
    lassign $span left right
    set open 0
    foreach window [dict get $windows $y] {
      if {$x < [lindex $window 1] && $left > [lindex $window 0]} { set open 1 }
    }
    while {$open && $x < $left} {
      set placed 0
      foreach entry $plain_fill {
        lassign $entry width master
        if {$x + $width > $left} continue
        set inst [odb::dbInst_create $block $master FILLER_eco_gap_$gap_fill]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr gap_fill
        incr x $width
        set placed 1
        break
      }
      if {!$placed} break
    }
    set x [expr {max($x, $right)}]
  }
}
puts "eco gap fill: $gap_fill cells"
global_connect

# The placement is final here, so a fault in it stops the round before the
# reroute. A first run of this round placed gap fill across the macros'
# row splits and found it only after 35 minutes of routing.
check_placement -verbose

# Nets that the edits changed: new nets, nets whose terminals changed, and
# every net on a cell that is new, resized, moved or turned
set changed {}
set flavor_swaps {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net]} {
    dict set changed $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_place $inst]} {
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} { lappend flavor_swaps $name }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
  }
}

# A flavor swap between the two global_route calls marks the cell's nets
# dirty, and -end_incremental would strip their wires
if {[llength $flavor_swaps]} {
  error "[llength $flavor_swaps] cells changed flavor inside the incremental global route, among them\
    [join [lrange $flavor_swaps 0 4] {, }]"
}

if {[dict size $changed]} {

dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports_dir/${eco_name}_congestion.rpt

# The global router also strips the nets of moves that the resizer tried
# and undid, which leave footprints, places and terminals as they were (30
# nets on the third pass's database). They are routed with the changed nets.
set undone {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] eq "NULL" && [dict exists $wired_before $name] && ![dict exists $changed $name]} {
    dict set undone $name $net
  }
}
puts "eco nets stripped by the global router: [dict size $undone], among them [join [lrange [dict keys $undone] 0 4] {, }]"

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

# A kept wire that ends on a GCell line inside one of its own pins stops the
# router with DRT-1231 when all the pin's access points lie across that
# line: a worker with nets to route, whose edge is the line, finds the pin
# from the wire's end but no access point inside its box. The router splits
# its wires at GCell lines, and the scan flops' D, SI and SE pins have M2
# shapes up to 1 um long, so such ends lie on them. These nets are routed
# again too, since the router names only the first such pin in each run.
set grid [$block getGCellGrid]
set lines {}
foreach x [$grid getGridX] { dict set lines x$x 1 }
foreach y [$grid getGridY] { dict set lines y$y 1 }
set min_level [$block getMinRoutingLayer]
set routed_pins {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] >= $min_level} { dict set routed_pins [$master getName] 1 }
        }
      }
    }
  }
}
set pin_shapes {}
foreach inst [$block getInsts] {
  if {![dict exists $routed_pins [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach entry [$iterm getGeometries] {
      lassign $entry layer rect
      if {[$layer getRoutingLevel] < $min_level} continue
      dict lappend pin_shapes [$net getName] [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
}
set split_nets {}
set decoder [odb::dbWireDecoder]
dict for {name shapes} $pin_shapes {
  set net [$block findNet $name]
  $decoder begin [$net getWire]
  while {![dict exists $split_nets $name]} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint_ext] x y extension
    if {$extension != 0 || !([dict exists $lines x$x] || [dict exists $lines y$y])} continue
    set layer [[$decoder getLayer] getName]
    foreach shape $shapes {
      lassign $shape pin_layer x1 y1 x2 y2
      if {$pin_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        dict set split_nets $name $net
        break
      }
    }
  }
}
rename $decoder ""
dict for {name net} $split_nets {
  odb::dbWire_destroy [$net getWire]
  puts "  $name: wire split on a pin"
}
puts "eco nets to reroute: [dict size $changed] changed, [dict size $undone] stripped by the global router,\
  [dict size $split_nets] split on a pin"

set route_args [list \
  -output_drc          $reports_dir/${eco_name}_route_drc.rpt \
  -droute_end_iter     $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1]

# A pin that the router still names without access loses its net's wires,
# and the router runs again, up to ECO_ROUTE_ATTEMPTS runs in all
if {$::env(ECO_ROUTE_ATTEMPTS) < 1} { error "ECO_ROUTE_ATTEMPTS is $::env(ECO_ROUTE_ATTEMPTS), at least 1 is needed" }
set routed 0
set runs 0
set named {}
while {$runs < $::env(ECO_ROUTE_ATTEMPTS)} {
  incr runs
  if {![catch { detailed_route {*}$route_args } message]} {
    set routed 1
    break
  }
  puts "detailed_route stopped: $message"
  set text $message
  if {[file exists $::env(ECO_LOG)]} {
    set file [open $::env(ECO_LOG)]
    append text \n [read $file]
    close $file
  }
  set pins {}
  set nets {}
  foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL" && ![dict exists $named [$net getName]]} {
      lappend pins $name
      dict set nets [$net getName] $net
    }
  }
  if {![dict size $nets] || $runs == $::env(ECO_ROUTE_ATTEMPTS)} break
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
    dict set named $name 1
    puts "  $name: pin without access point"
  }
  puts "eco nets without pin access stripped: [dict size $nets]"
}
if {!$routed} {
  write_db $eco_root.unrouted.odb
  error "detailed routing stopped in run $runs of $::env(ECO_ROUTE_ATTEMPTS) with $message\
    [join $pins {, }] (database in $eco_root.unrouted.odb)"
}
puts "eco nets rerouted: [expr {[dict size $changed] + [dict size $undone] + [dict size $split_nets] + [dict size $named]}]\
  in $runs runs"

# The router ends without an error at its last iteration whatever it left:
# a trial second round stopped at 1,593 violations after 64 iterations and
# still wrote its database. Any violation stops the round here.
set file [open $reports_dir/${eco_name}_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco router violations: $violations"
if {$violations} {
  write_db $eco_root.unrouted.odb
  error "detailed routing left $violations violations (database in $eco_root.unrouted.odb)"
}
check_antennas -report_file $reports_dir/${eco_name}_antennas.rpt

} else {
  puts "eco: no net changed, placement and routing unchanged"
}

# ----------------------------------------------------------------------------
# Final database, DEF and netlist, then extracted timing
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)
write_def $eco_root.def
write_verilog -remove_cells $fill_cells $eco_root.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_root.spef
foreach corner {slow fast} { read_spef -corner $corner $eco_root.spef }
report_clock_slacks eco_after
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports_dir/${eco_name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports_dir/${eco_name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/${eco_name}_drv.rpt
report_design_area

if {![dict size $changed]} {
  puts "eco router violations: not rerouted, the input database's wires are kept"
}
