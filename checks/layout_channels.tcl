set limit $::env(CHANNEL_LIMIT)   ;# um
set file $::env(CHANNEL_DB)
set report [open $::env(CHECK_REPORT) w]
set misses 0
set widths {}

proc note {text} {
  puts $text
  puts $::report $text
}

proc counted {count one many} {
  return "$count [expr { $count == 1 ? $one : $many }]"
}

proc miss {text} {
  incr ::misses
  note "miss: $text"
}

proc um {dbu} {
  return [expr { double($dbu) / $::units }]
}

# Distance from one side of a box to another box that lies wholly beyond
# that side and overlaps it along the side, or nothing when they do not face.
proc gap {side box other} {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  switch $side {
    north { set facing [expr { $u0 < $x1 && $u1 > $x0 && $v0 >= $y1 }]; set distance [expr { $v0 - $y1 }] }
    south { set facing [expr { $u0 < $x1 && $u1 > $x0 && $v1 <= $y0 }]; set distance [expr { $y0 - $v1 }] }
    east { set facing [expr { $v0 < $y1 && $v1 > $y0 && $u0 >= $x1 }]; set distance [expr { $u0 - $x1 }] }
    west { set facing [expr { $v0 < $y1 && $v1 > $y0 && $u1 <= $x0 }]; set distance [expr { $x0 - $u1 }] }
  }
  return [expr { $facing ? $distance : "" }]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# DATABASE
if { ![file exists $file] } {
  note "check-channels: FAIL, $file does not exist"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $file
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set die [corners [$block getDieArea]]
set rows [lmap row [$block getRows] { corners [$row getBBox] }]

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set partitions [$inst getName] [corners [$inst getBBox]]
  }
}
note "[$block getName]: [dict size $partitions] partitions, [llength $rows] rows, $file"
if { [dict size $partitions] < 2 } {
  miss "fewer than two partitions are placed"
}

# CHANNELS
# A channel is the strip beyond a partition's side that holds no row of the
# top, up to the next partition or the top's rows. A strip that reaches the
# die edge is part of the engine's outline and no channel. The placed boxes
# of the partitions give the sides, so halos count into the channel.
dict for {name box} $partitions {
  lassign $box x0 y0 x1 y1
  lassign $die d0 e0 d1 e1
  set outline [dict create north [expr { $e1 - $y1 }] south [expr { $y0 - $e0 }] \
    east [expr { $d1 - $x1 }] west [expr { $x0 - $d0 }]]
  dict for {side edge} $outline {
    set partition_distance ""
    set partition_name ""
    dict for {other other_box} $partitions {
      set distance [gap $side $box $other_box]
      if { $other ne $name && $distance ne "" && ($partition_distance eq "" || $distance < $partition_distance) } {
        set partition_distance $distance
        set partition_name $other
      }
    }
    set row_distance ""
    foreach row $rows {
      set distance [gap $side $box $row]
      if { $distance ne "" && ($row_distance eq "" || $distance < $row_distance) } {
        set row_distance $distance
      }
    }

    if { $partition_distance ne "" && ($row_distance eq "" || $partition_distance <= $row_distance) } {
      set width $partition_distance
      set what "to $partition_name"
    } elseif { $row_distance ne "" } {
      set width $row_distance
      set what "to the top's rows"
      if { $partition_name ne "" } {
        append what [format ", with %s %.3f um away beyond them" $partition_name [um $partition_distance]]
      }
    } else {
      note [format "%s %s: faces the die edge %.3f um away" $name $side [um $edge]]
      continue
    }

    note [format "%s %s: channel %.3f um %s" $name $side [um $width] $what]
    lappend widths [um $width]
    if { [um $width] > $limit } {
      miss [format "%s %s: channel of %.3f um %s is over %.1f um" $name $side [um $width] $what $limit]
    }
  }
}
odb::dbDatabase_destroy $db

# VERDICT
if { ![llength $widths] } {
  miss "no channel was found"
}
set widest [expr { [llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0 }]
if { $misses } {
  note [format "check-channels: FAIL, %s, widest channel %.3f um (limit %.1f um)" \
    [counted $misses miss misses] $widest $limit]
  close $report
  exit 1
}
note [format "check-channels: PASS %d partition sides, widest channel %.3f um (limit %.1f um)" \
  [llength $widths] $widest $limit]
close $report
exit 0
