set level $::env(DCMP_LEVEL)
set odb_file $::env(DCMP_ODB)
set config_file $::env(DCMP_CONFIG)

# TARGETS
# Pin rules are tried in order and the first pattern that matches a port gives its edge.
set targets {
  dcmp_compressor {
    utilization 50.0
    chains 4
    top_layer M6
    supply_layer M6
    macros 4
    pins {* north}
  }
  dcmp_stream {
    utilization 54.0
    chains 6
    top_layer M6
    supply_layer M6
    macros 0
    pins {in_* west out_* east deal_* south done_* south collect_* south * any}
  }
  dcmp {
    chains 28
    pclk_chains {27}
    top_layer M7
    supply_layer M9
    compressors 4
    pins {s_axis_* west m_axis_* east * north}
  }
}
set utilization_tolerance 2.0   ;# percentage points
set chain_limit 1000            ;# flops of the level's own on one chain
set pair_channel_min 15.0       ;# um between the macros of a pair
set channel_max 10.0            ;# um between partitions at the top
set middle_tolerance 5.0        ;# um from the die's middle to the stream partition's
# Half the tracks in a channel are left to the supply straps, vias and detours.
set usable_share 0.5

if {![dict exists $targets $level]} {
  puts "FLOORPLAN FAIL: no targets for level $level"
  exit 1
}
set target [dict get $targets $level]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "fail: $text"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# DATABASE AND SETTINGS
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

set settings {}
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

# NETLIST WALKING
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The one signal input of a buffer or inverter, or nothing for any other cell.
proc through_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]} {
    return [lindex $inputs 0]
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# The port that clocks a pin, through buffers, inverters and clock gates. Roots are kept by net, since a clock net has thousands of pins.
set clock_roots {}
proc clock_root {iterm} {
  global clock_roots
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![dict exists $clock_roots $key]} {
    dict set clock_roots $key [trace_clock $iterm]
  }
  return [dict get $clock_roots $key]
}

proc trace_clock {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach port [$net getBTerms] {
        return [$port getName]
      }
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [through_input $inst]
      if {$iterm eq ""} {
        return ""
      }
    }
  }
  return ""
}

# A synchronizer's first stage takes its data from a flop of another clock.
proc is_first_stage {flop root} {
  if {[regexp {sync[^/]*/meta} [$flop getName]]} {
    return 1
  }
  set iterm [$flop findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return [expr {[clock_root [$inst findITerm CLK]] ne $root}]
    }
    set iterm [through_input $inst]
    if {$iterm eq ""} {
      return 0
    }
  }
  return 0
}

# Scan inputs, scan outputs and block scan pins that a net reaches through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach port [$current getBTerms] {
        if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
          lappend found [list port $port]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
          if {[string match scan_in* $pin]} {
            lappend found [list block $iterm]
          }
        } elseif {[is_flop $inst]} {
          if {$pin eq "SI"} {
            lappend found [list flop $inst]
          }
        } elseif {[through_input $inst] ne ""} {
          set output [[output_of $inst] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

# ROW-AREA UTILIZATION
# Standard cells and taps over the rows, which the floorplan cuts around the macros and their halos.
if {[dict exists $target utilization]} {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {$row_area <= 0.0} {
    fail "the database has no rows"
  } else {
    set utilization [expr {100.0 * $cell_area / $row_area}]
    set goal [dict get $target utilization]
    puts [format "utilization: %.1f%% of %.1f um2 of rows, target %.1f%% +/- %.1f" \
      $utilization $row_area $goal $utilization_tolerance]
    if {abs($utilization - $goal) > $utilization_tolerance} {
      fail [format "row utilization %.1f%% is off the target %.1f%% by more than %.1f points" \
        $utilization $goal $utilization_tolerance]
    }
  }
}

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {![dict exists $settings MAX_ROUTING_LAYER]} {
  fail "$config_file sets no MAX_ROUTING_LAYER"
} elseif {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "$config_file routes up to [dict get $settings MAX_ROUTING_LAYER], the target is $top_layer"
}
puts "routing: $config_file sets MAX_ROUTING_LAYER [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : {nothing}}]"

# SUPPLY PINS
# The level above joins the supplies on the supply layer. The rail ends that the grid leaves as pins on lower layers at the die edge are listed but allowed.
set supply_layer [dict get $target supply_layer]
foreach net_type {POWER GROUND} {
  set layers {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne $net_type} {
      continue
    }
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  puts "supply: $net_type pins on [join [dict keys $layers] {, }]"
  if {![dict exists $layers $supply_layer]} {
    fail "no $net_type pin is on $supply_layer"
  }
  foreach layer [dict keys $layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $supply_layer] getRoutingLevel]} {
      fail "a $net_type pin is on $layer, above $supply_layer"
    }
  }
}

# PIN SIDES
set pin_count 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set side ""
  foreach {pattern rule} [dict get $target pins] {
    if {[string match $pattern $name]} {
      set side $rule
      break
    }
  }
  set pins [$port getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "port $name is on [$layer getName], above $top_layer"
      }
    }
  }
  set box [$port getBBox]
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {![llength $edges]} {
    fail "port $name is not on the die edge"
  } elseif {$side ne "any" && $side ni $edges} {
    fail "port $name is on the $edges edge, the target is $side"
  }
  incr pin_count
}
puts "pins: $pin_count signal ports checked for edge and layer"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match dcmp_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
if {[dict exists $target macros]} {
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  if {[llength $macros] != [dict get $target macros]} {
    fail "[llength $macros] macros, the target is [dict get $target macros]"
  }

  # The macros sit flush with the north edge, so that a shorter outline removes only rows at the south.
  foreach macro $macros {
    set gap [um [expr {[$die yMax] - [[$macro getBBox] yMax]}]]
    if {$gap >= $row_height} {
      fail [format "macro %s stops %.3f um short of the north edge" [$macro getName] $gap]
    }
  }

  # Each pair faces a shared channel, so the western macro's pins face east and the eastern one's face west.
  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  foreach {west east} $ordered {
    if {$east eq ""} {
      break
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    puts [format "macros: %s (%s) and %s (%s) face a %.2f um channel" \
      [$west getName] [$west getOrient] [$east getName] [$east getOrient] $channel]
    if {$channel < $pair_channel_min} {
      fail [format "the channel between %s and %s is %.2f um, under %.1f um" \
        [$west getName] [$east getName] $channel $pair_channel_min]
    }
    foreach {macro facing} [list $west east $east west] {
      set sum 0.0
      set count 0
      foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          set box [$iterm getBBox]
          set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
          incr count
        }
      }
      set box [$macro getBBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {$count == 0} {
        fail "macro [$macro getName] has no connected signal pin"
      } elseif {($facing eq "east") != ($sum / $count > $middle)} {
        fail "macro [$macro getName] ([$macro getOrient]) does not have its pins facing $facing"
      }
    }
  }
}

# PARTITIONS
# At the top the compressors stand in a row on the south edge with their pins facing north, and the stream partition stands at the middle of the north edge.
proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

# Tracks of one direction on the layers up to the top layer, strictly between two coordinates across them, and the share that nets may use.
proc usable_tracks {block tech direction low high top_level share} {
  set count 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level || [$layer getDirection] ne $direction} {
      continue
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      continue
    }
    set positions [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    foreach position $positions {
      if {$position > $low && $position < $high} {
        incr count
      }
    }
  }
  return [expr {int($count * $share)}]
}

# Signal nets with pins on both sides of a box across one axis, counting only pins that overlap or touch it along the other.
proc nets_through {block box axis} {
  lassign $box x0 y0 x1 y1
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set before 0
    set after 0
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      if {$axis eq "x"} {
        if {[$pin yMin] > $y1 || [$pin yMax] < $y0} continue
        if {[$pin xMax] <= $x0} { set before 1 }
        if {[$pin xMin] >= $x1} { set after 1 }
      } else {
        if {[$pin xMin] > $x1 || [$pin xMax] < $x0} continue
        if {[$pin yMax] <= $y0} { set before 1 }
        if {[$pin yMin] >= $y1} { set after 1 }
      }
    }
    if {$before && $after} {
      incr count
    }
  }
  return $count
}

if {[dict exists $target compressors]} {
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set compressors [instances_of $block dcmp_compressor]
  set streams [instances_of $block dcmp_stream]
  if {[llength $compressors] != [dict get $target compressors] || [llength $streams] != 1} {
    fail "[llength $compressors] compressors and [llength $streams] stream partitions placed"
  }

  foreach compressor $compressors {
    set box [$compressor getBBox]
    if {[um [expr {[$box yMin] - [$die yMin]}]] >= $row_height} {
      fail "[$compressor getName] is not on the south edge"
    }
    foreach iterm [$compressor getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[$iterm getBBox] yMax] != [$box yMax]} {
        fail "[$compressor getName] ([$compressor getOrient]) has pin [[$iterm getMTerm] getName] off its north edge"
        break
      }
    }
  }

  foreach stream $streams {
    set box [$stream getBBox]
    if {[um [expr {[$die yMax] - [$box yMax]}]] >= $row_height} {
      fail "[$stream getName] is not on the north edge"
    }
    set offset [um [expr {([$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]) / 2}]]
    if {abs($offset) > $middle_tolerance} {
      fail [format "%s sits %.1f um from the middle of the die" [$stream getName] $offset]
    }
  }

  # CHANNELS
  # The gaps between compressors, and the strip above them that the floorplan blocks, carry only the drops to the compressor pins. Their rows are too short for taps, so no top cell may stand there.
  set channels {}
  foreach west [lrange $compressors 0 end-1] east [lrange $compressors 1 end] {
    set low [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
    set high [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
    lappend channels [list "[$west getName] to [$east getName]" x \
      [list [[$west getBBox] xMax] $low [[$east getBBox] xMin] $high]]
  }
  set compressor_top [tcl::mathfunc::max {*}[lmap inst $compressors { [$inst getBBox] yMax }]]
  set strips 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == $compressor_top} {
      lappend channels [list "above the compressors" y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      incr strips
    }
  }
  if {$strips == 0} {
    fail "no placement blockage keeps the channel above the compressors"
  }

  foreach channel $channels {
    lassign $channel name axis box
    lassign $box x0 y0 x1 y1
    set width [um [expr {$axis eq "x" ? $x1 - $x0 : $y1 - $y0}]]
    if {$width > $channel_max} {
      fail [format "the channel %s is %.2f um wide, over %.1f um" $name $width $channel_max]
    }
    # Taps and end caps that the row cutting leaves in a channel hold no logic, so they are counted apart.
    set intruders 0
    set physical 0
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      set master [$inst getMaster]
      if {[$master isBlock] || [$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} {
        continue
      }
      if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        incr physical
      } else {
        incr intruders
      }
    }
    if {$intruders} {
      fail "$intruders top cells stand in the channel $name"
    }
    set crossing [nets_through $block $box $axis]
    if {$axis eq "x"} {
      set tracks [usable_tracks $block $tech HORIZONTAL $y0 $y1 $top_level $usable_share]
    } else {
      set tracks [usable_tracks $block $tech VERTICAL $x0 $x1 $top_level $usable_share]
    }
    puts [format "channel %s: %.2f um wide, %d logic and %d tap cells inside, %d nets across, %d usable tracks" \
      $name $width $intruders $physical $crossing $tracks]
    if {$crossing > $tracks} {
      fail "$crossing nets cross the channel $name, which has $tracks usable tracks"
    }
  }

  # SPINE
  # Every horizontal bus of the top runs in the band between the compressors and the stream partition, so the nets across each partition edge must fit its tracks.
  set low $compressor_top
  set high [[[lindex $streams 0] getBBox] yMin]
  set tracks [usable_tracks $block $tech HORIZONTAL $low $high $top_level $usable_share]
  set cuts {}
  foreach inst [concat $compressors $streams] {
    lappend cuts [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
  foreach x [lsort -integer -unique $cuts] {
    set crossing [nets_through $block [list $x $low $x $high] x]
    puts [format "spine at x %.1f um: %d nets across, %d usable tracks" [um $x] $crossing $tracks]
    if {$crossing > $tracks} {
      fail [format "%d nets cross the spine at x %.1f um, which has %d usable tracks" $crossing [um $x] $tracks]
    }
  }
}

# SCAN CHAINS
# The constraints time each chain's ports on its own clock, so every chain keeps to the clock that its port number gives.
set chained {}
set chain_count 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> index]} {
    continue
  }
  incr chain_count
  set net [$port getNet]
  if {$net eq "NULL"} {
    fail "scan_in\[$index\] is not connected"
    continue
  }
  set flops {}
  set roots {}
  set segments 0
  set end ""
  while {$end eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $index forks or stops after [llength $flops] flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    switch $kind {
      flop {
        if {[dict exists $chained [$object getName]]} {
          fail "chain $index reaches [$object getName] a second time"
          break
        }
        dict set chained [$object getName] $index
        lappend flops $object
        set root [clock_root [$object findITerm CLK]]
        if {$root ni $roots} {
          lappend roots $root
        }
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
          fail "chain $index stops at [$object getName], whose QN is open"
          break
        }
      }
      block {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        set partner [$inst findITerm [string map {scan_in scan_out} $pin]]
        set root [clock_root [$inst findITerm clk]]
        if {$root ni $roots} {
          lappend roots $root
        }
        incr segments
        set net [$partner getNet]
        if {$net eq "NULL"} {
          fail "chain $index stops at [$inst getName]/[$partner getName]"
          break
        }
      }
      port {
        set end [$object getName]
      }
    }
  }
  if {$end eq ""} {
    continue
  }
  puts "chain $index: [llength $flops] flops and $segments partition chains on [join $roots {, }], out at $end"
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index leaves at $end"
  }
  if {[llength $flops] > $chain_limit} {
    fail "chain $index has [llength $flops] flops, more than $chain_limit"
  }
  set clock [expr {[dict exists $target pclk_chains] && $index in [dict get $target pclk_chains] ? "pclk" : "clk"}]
  if {$roots ne [list $clock]} {
    fail "chain $index is clocked by {$roots}, the target is $clock alone"
  }
  if {[llength $flops] && [is_first_stage [lindex $flops end] [lindex $roots 0]]} {
    fail "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
  }
}
if {$chain_count != [dict get $target chains]} {
  fail "$chain_count scan chains, the target is [dict get $target chains]"
}

# Every flop but the reset synchronizers, which keep their asynchronous reset, is on a chain.
set loose {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [dict exists $chained [$inst getName]]} {
    continue
  }
  if {![string match DFFASR* [[$inst getMaster] getName]]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  fail "[llength $loose] flops are on no chain, [lindex $loose 0] among them"
}

# VERDICT
if {[llength $failures]} {
  puts "FLOORPLAN FAIL $level: [llength $failures] failures"
  exit 1
}
puts "FLOORPLAN PASS $level"
exit 0
