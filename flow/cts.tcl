# ----------------------------------------------------------------------------
# cts.tcl: clock trees, post-tree timing repair
# ----------------------------------------------------------------------------

set reports_dir $::env(REPORTS_DIR)
set step        $::env(CTS_STEP)

set_thread_count $::env(NUM_CORES)
read_db $::env(CTS_INPUT)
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

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach tag $flavors {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group ${tag}VT $process]
    }
  }
  # The SRAM has one view, which serves both corners
  foreach lib $macro_libs { read_liberty -corner $corner $lib }
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform's clock wire (51 ohm/um) is far above M5, where the trunks run
set_wire_rc -clock -layer M5

set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_balance.tcl]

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

# Mean late arrival at a clock's flops, macros left out
proc tree_mean {clock} {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend times [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock buffers take the flops' threshold flavor
set flavor ""
foreach inst [$block getInsts] {
  if {[regexp {^SDFH\w+(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> flavor]} break
}

if {$step eq "tree"} {

  foreach sdc $::env(KMB_SDC) { source $sdc }

  # --------------------------------------------------------------------------
  # SRAM clock pins off the tree builder
  # --------------------------------------------------------------------------

  # The tree builder gives macros a tree of their own, clocked well ahead of
  # the registers. Each SRAM clock pin is taken off here and hung on the
  # register tree once it is built.
  set macro_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [string match {*\[*} $pin]} continue
      set lib_pin [lindex [get_lib_pins -quiet [[$inst getMaster] getName]/$pin] 0]
      if {$lib_pin eq "" || ![get_property $lib_pin is_register_clock]} continue
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "SRAM clock pins taken off: [llength $macro_clocks]"

  # --------------------------------------------------------------------------
  # Trees
  # --------------------------------------------------------------------------

  set clustering {}
  if {$::env(CTS_CLUSTER_SIZE) ne ""} { lappend clustering -sink_clustering_size $::env(CTS_CLUSTER_SIZE) }
  if {$::env(CTS_CLUSTER_DIAMETER) ne ""} { lappend clustering -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) }

  # Dummy loads are left out: with two corners loaded the builder finds no
  # master for its dummy cell (CTS-0118)
  clock_tree_synthesis \
    -buf_list        [list BUFx12$flavor BUFx12f$flavor] \
    -root_buf        BUFx12f$flavor \
    -sink_clustering_enable {*}$clustering \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -apply_ndr       $::env(CTS_APPLY_NDR)

  # --------------------------------------------------------------------------
  # SRAM clock pins onto the nearest register leaf of their own tree
  # --------------------------------------------------------------------------

  # Leaves are the tree's nets that reach flops or latches
  proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend pending $output }
        } elseif {![regexp {^ICG} $master] && ![[$inst getMaster] isBlock]} {
          incr sinks
        }
      }
      if {$sinks} { lappend leaves $net }
    }
    return $leaves
  }

  # Each SRAM gets a twin of the nearest leaf driver, fed from that driver's
  # input, so that it shares the leaf's insertion delay. Hung on the leaf
  # itself, the SRAM's pin and wire slowed the registers' clock edge past
  # the 60 ps clock-pin slew limit.
  set index 0
  foreach entry $macro_clocks {
    lassign $entry iterm root_name
    set root [$block findNet $root_name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance Inf
    foreach leaf [tree_leaves $root] {
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} continue
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set best [$driver getInst]
          set best_distance $distance
        }
      }
    }
    if {$best eq "" || [$best findITerm A] eq "NULL"} {
      error "no leaf buffer found for [[$iterm getInst] getName]"
    }
    # The twin is named after its leaf driver, so the ECO round finds it
    set name [$best getName]_sram_$index
    set twin [odb::dbInst_create $block [$best getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$twin findITerm A] connect [[$best findITerm A] getNet]
    [$twin findITerm Y] connect $output
    $iterm connect $output
    $twin setLocation [expr {max([[$block getCoreArea] xMin], $x)}] $y
    $twin setPlacementStatus PLACED
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name beside [$best getName]"
    incr index
  }

  # Balancing works on legal places: legalizing the builder's buffers moves
  # leaf arrivals by up to 20 ps
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # --------------------------------------------------------------------------
  # Clock gates, then leaf balance inside each tree
  # --------------------------------------------------------------------------

  set added 0
  foreach clock {core_clk axi_clk} {
    incr added [balance_gates $clock $::env(CTS_LEAF_PERCENTILE) $::env(CTS_LEAF_STEP_PS) \
      $::env(CTS_GATE_ROUNDS) BUFx2$flavor {estimate_parasitics -placement}]
  }
  puts "gate balance buffers: $added"

  # The builder's own balance left 80 ps of spread at the slow corner. Leaves
  # that arrive early get a buffer ahead of their driver, one a round, until
  # their sinks' mean is within half a buffer of a high percentile of the
  # first round's leaf means.
  set added 0
  foreach clock {core_clk axi_clk} {
    incr added [balance_leaves $clock $::env(CTS_LEAF_PERCENTILE) $::env(CTS_LEAF_STEP_PS) \
      $::env(CTS_LEAF_ROUNDS) BUFx2$flavor {estimate_parasitics -placement}]
  }
  puts "leaf balance buffers: $added"

  # --------------------------------------------------------------------------
  # Balance the two trees
  # --------------------------------------------------------------------------

  # The AXI tree is far smaller and arrives early. Buffers at the root of
  # the earlier tree bring the two means within the balance limit at the
  # slow corner, so that the crossings between the clocks see little skew.
  estimate_parasitics -placement
  set balance_buffer [$db findMaster BUFx4$flavor]
  set first_sign 0
  for {set count 0} {$count < 40} {incr count} {
    set offset [expr {[tree_mean core_clk] - [tree_mean axi_clk]}]
    puts [format "tree means: core_clk - axi_clk = %.1f ps" $offset]
    set sign [expr {$offset > 0 ? 1 : -1}]
    if {abs($offset) <= $::env(CTS_BALANCE_PS) || $sign == -$first_sign} break
    set first_sign $sign
    set port [expr {$offset > 0 ? "aclk" : "clk"}]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set name clock_balance_${port}_$count
    set buffer [odb::dbInst_create $block $balance_buffer $name]
    set output [odb::dbNet_create $block ${name}_y]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], ([$box xMin] + [$box xMax]) / 2)}] \
                        [expr {max([$core yMin], ([$box yMin] + [$box yMax]) / 2)}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
  }

  detailed_placement

  # --------------------------------------------------------------------------
  # Timing repair on the built tree
  # --------------------------------------------------------------------------

  # Port budgets count from the registers' mean arrival, so the SDC is read
  # again once the tree exists
  set ::clock_tree_built 1
  foreach sdc $::env(KMB_SDC) { source $sdc }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_clock_slacks 4_cts_tree

  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) -verbose

  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_clock_slacks 4_cts_repaired
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $reports_dir/4_cts_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $reports_dir/4_cts_hold.rpt
  report_clock_skew -setup > $reports_dir/4_cts_skew.rpt
  report_clock_skew -hold >> $reports_dir/4_cts_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/4_cts_drv.rpt
}

# ----------------------------------------------------------------------------
# Hold of the shift paths
# ----------------------------------------------------------------------------

# The tree, route and ECO stages read the repair mode, which holds scan_en
# low, so the paths into SI are first timed here, with the shift mode's
# constraints in a session of their own
if {$step eq "shift"} {
  set ::env(KMB_MODE) shift
  set ::clock_tree_built 1
  foreach sdc $::env(KMB_SDC) { source $sdc }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_clock_slacks 4_cts_shift_before

  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_clock_slacks 4_cts_shift
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports_dir/4_cts_shift_hold.rpt
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr fast_cells }
}
puts [format "4_cts cells %d, SLVT %.1f%%" $cells [expr {100.0 * $fast_cells / $cells}]]
report_design_area

global_connect
write_db $::env(CTS_OUTPUT)
