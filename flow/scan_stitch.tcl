# ----------------------------------------------------------------------------
# scan_stitch.tcl: placement-ordered scan chains with lockup latches
# ----------------------------------------------------------------------------

set chain_file $::env(SCAN_CHAIN_FILE)
set chains     8

set_thread_count $::env(NUM_CORES)
read_db $::env(STITCH_INPUT)
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slow corner libraries
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set flavors {}
set macros {}
foreach lib [$db getLibs] {
  if {[regexp {asap7sc7p5t_28_(SL|L|R)_} [$lib getName] -> tag]} { lappend flavors $tag }
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macros $lib_dir/[$master getName].lib }
  }
}

# Standard cells first: the first Liberty read sets the units (ps, fF)
foreach tag $flavors {
  set vt ${tag}VT
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach lib $macros { read_liberty $lib }

# The implementation mode leaves scan_en and test_mode free. Under the
# sign-off modes' case analysis the enable net is a constant, and repair
# leaves it unbuffered: every scan flop on one driver.
set ::env(KMB_MODE) flow
foreach sdc $::env(KMB_SDC) { source $sdc }
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Clock domain of each flop
# ----------------------------------------------------------------------------

# Port name of each clock, so that a traced clock net names its clock
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}

# Walk back through buffers, inverters and clock gates to a clock port
proc clock_root {net} {
  global clock_root_cache clock_of_port
  if {[info exists clock_root_cache($net)]} { return $clock_root_cache($net) }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[dict exists $clock_of_port [$bterm getName]]} { set root [dict get $clock_of_port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { set root [clock_root [$input getNet]] }
  }
  set clock_root_cache($net) $root
  return $root
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set flops {}
set excluded {}
set untraced {}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    if {[string match DFF* [$master getName]]} { incr plain }
    continue
  }
  set name [$inst getName]
  if {[string match *sync_first* $name] || [string match *sync_second* $name]} {
    lappend excluded $inst
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  if {$domain eq ""} {
    lappend untraced $name
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y $domain]
}
if {[llength $untraced]} {
  error "[llength $untraced] scan flops reach no clock port, such as [lrange $untraced 0 4]"
}
set count [llength $flops]
if {$count < $chains} { error "only $count scan flops found" }
puts "scan flops: $count, reset synchronizer flops left out: [llength $excluded], non-scan flops: $plain"
foreach domain [lsort -unique [lmap flop $flops { lindex $flop 3 }]] {
  puts "  $domain: [llength [lsearch -all -index 3 $flops $domain]]"
}

# ----------------------------------------------------------------------------
# Ports and the scan enable net
# ----------------------------------------------------------------------------

proc port_point {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "port $name not found" }
  set box [$bterm getBBox]
  return [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The enable is taken behind its port buffer. Placement leaves a port under
# case analysis without one, so the buffer is added here in that case.
set flavor [lindex [regexp -inline {_ASAP7_75t_\w+$} [[[lindex $flops 0 0] getMaster] getName]] 0]
lassign [port_point scan_en] enable_port x y
set enable_net [$enable_port getNet]
set enable_loads [lmap iterm [$enable_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set buffer [expr {[llength $enable_loads] == 1 ? [[lindex $enable_loads 0] getInst] : "NULL"}]
if {$buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]]} {
  set enable_net [[$buffer findITerm Y] getNet]
} else {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4$flavor] scan_en_buffer]
  set buffered [odb::dbNet_create $block scan_en_buffered]
  foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set enable_net $buffered
}
puts "scan enable net: [$enable_net getName]"

# ----------------------------------------------------------------------------
# Eight regions of equal flop count, four along the die's long side
# ----------------------------------------------------------------------------

set die [$block getDieArea]
lassign [expr {[$die dx] >= [$die dy] ? {4 2} : {2 4}}] columns rows
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend sizes [expr {$count / $chains + ($chain < $count % $chains)}]
}
set regions {}
set start 0
set index 0
set by_x [lsort -integer -index 1 $flops]
for {set column 0} {$column < $columns} {incr column} {
  set column_size [tcl::mathop::+ {*}[lrange $sizes $index [expr {$index + $rows - 1}]]]
  set by_y [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $column_size - 1}]]]
  incr start $column_size
  set offset 0
  for {set row 0} {$row < $rows} {incr row} {
    set size [lindex $sizes $index]
    lappend regions [lrange $by_y $offset [expr {$offset + $size - 1}]]
    incr offset $size
    incr index
  }
}

# Chains take the free region nearest to both their ports
set costs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [port_point "scan_in\[$chain\]"] - in_x in_y
  lassign [port_point "scan_out\[$chain\]"] - out_x out_y
  for {set region 0} {$region < $chains} {incr region} {
    set members [lindex $regions $region]
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 2 }]] / [llength $members]}]
    set cost [expr {abs($x - $in_x) + abs($y - $in_y) + abs($x - $out_x) + abs($y - $out_y)}]
    lappend costs [list $cost $chain $region]
  }
}
set region_of {}
set taken {}
foreach entry [lsort -real -index 0 $costs] {
  lassign $entry cost chain region
  if {[dict exists $region_of $chain] || $region in $taken} continue
  dict set region_of $chain $region
  lappend taken $region
}

# ----------------------------------------------------------------------------
# Order inside a region: one clock domain after the other, nearest neighbour
# ----------------------------------------------------------------------------

proc nearest_tour {members x y} {
  set tour {}
  while {[llength $members]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $members {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set flop [lindex $members $best]
    set members [lreplace $members[set members {}] $best $best]
    lappend tour $flop
    lassign $flop - x y
  }
  return $tour
}

set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [port_point "scan_in\[$chain\]"] - x y
  set members [lindex $regions [dict get $region_of $chain]]
  set first [lindex [lsort -real -index 0 [lmap flop $members {
    list [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}] [lindex $flop 3]
  }]] 0 1]
  set domains [lsort -unique [lmap flop $members { lindex $flop 3 }]]
  set domains [linsert [lsearch -all -inline -not $domains $first] 0 $first]
  set order {}
  foreach domain $domains {
    set part [nearest_tour [lsearch -all -inline -index 3 $members $domain] $x $y]
    lappend order {*}$part
    lassign [lindex $part end] - x y
  }
  lappend orders $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2$flavor]
set old_nets {}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc rewire {iterm net} {
  global old_nets
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

set lockups {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  # Input port buffer
  lassign [port_point "scan_in\[$chain\]"] bterm x y
  set in_net [$bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect $in_net
  set link [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $link
  place_near $buffer $x $y
  set previous ""

  foreach flop $order {
    lassign $flop inst x y domain
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      # Lockup latch on the launching flop's own clock net: DLL is open while
      # that clock is low, so it holds the bit for half a period after launch.
      # A falling-edge flop would take the high-transparent DHL instead.
      set launch [lindex $previous 0]
      set kind [expr {[string match SDFL* [[$launch getMaster] getName]] ? "DHLx1" : "DLLx1"}]
      set name scan_lockup_${chain}_[llength $lockups]
      set latch [odb::dbInst_create $block [$db findMaster $kind$flavor] $name]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $link
      set link [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $link
      place_near $latch [lindex $previous 1] [lindex $previous 2]
      lappend lockups [list $chain $name [lindex $previous 3] $domain]
    }
    rewire [$inst findITerm SI] $link
    rewire [$inst findITerm SE] $enable_net
    set link [output_net $inst QN]
    set previous $flop
  }

  # Output port buffer. The port's tie-off goes, with any port buffer that
  # placement put in front of it.
  lassign [port_point "scan_out\[$chain\]"] bterm x y
  set out_net [$bterm getNet]
  if {$out_net eq "NULL" || [llength [$out_net getBTerms]] > 1} {
    if {$out_net ne "NULL"} { $bterm disconnect }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $bterm connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set tie_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      lappend old_nets $tie_net
    } elseif {[string match TIE* $master]} {
      $iterm disconnect
    } else {
      error "scan_out\[$chain\] is driven by [$driver getName] ($master), not by a tie-off"
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $out_net
  place_near $buffer $x $y
}

# Tie cells and nets left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
  if {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    lappend old_nets $net
  }
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [lsort -unique $old_nets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
puts "tie cells removed: $removed"

# Synchronizer scan flops keep their data path; open SE or SI pins are tied low
set tie_master [$db findMaster TIELOx1$flavor]
foreach inst $excluded {
  foreach pin {SE SI} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} continue
    set tie [odb::dbInst_create $block $tie_master [$inst getName]_${pin}_tie]
    set net [odb::dbNet_create $block [$inst getName]_${pin}_low]
    [$tie findITerm L] connect $net
    $iterm connect $net
    lassign [$inst getLocation] x y
    place_near $tie $x $y
    puts "tied [$inst getName]/$pin low"
  }
}

# ----------------------------------------------------------------------------
# Legalize and buffer the new nets
# ----------------------------------------------------------------------------

# The enable branches reach about a hundred loads each, and their routed
# slew came out 30% above the placement estimate, so repair aims lower
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
detailed_placement
check_placement -verbose

# The enable must now reach its loads through a buffer tree
estimate_parasitics -placement
set enable_fanout [llength [lmap iterm [$enable_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
puts "scan enable net [$enable_net getName]: $enable_fanout loads after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$enable_fanout > 64} {
  error "repair left $enable_fanout loads on the scan enable net"
}
global_connect

# ----------------------------------------------------------------------------
# Chain file and summary
# ----------------------------------------------------------------------------

set file [open $chain_file w]
puts $file "# Scan chains of kmb, generated by flow/scan_stitch.tcl"
puts $file "# chain INDEX FLOPS PARITY LOCKUPS, then its flops (flop NAME CLOCK) and lockup"
puts $file "# latches (lockup NAME FROM TO) in order from scan_in to scan_out"
puts $file "# PARITY 1: scan_out is the inverse of the bit shifted in, since every SDFH drives QN"
set lockup_index 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set length [llength $order]
  set chain_lockups [lsearch -all -inline -index 0 $lockups $chain]
  puts $file "chain $chain $length [expr {$length % 2}] [llength $chain_lockups]"
  set previous ""
  foreach flop $order {
    lassign $flop inst x y domain
    if {$previous ne "" && $previous ne $domain} {
      puts $file "lockup [lindex $lockups $lockup_index 1] $previous $domain"
      incr lockup_index
    }
    puts $file "flop [$inst getName] $domain"
    set previous $domain
  }
  puts [format "chain %d: %5d flops, parity %d, %d lockup latches" $chain $length [expr {$length % 2}] [llength $chain_lockups]]
}
close $file

write_db $::env(STITCH_OUTPUT)
