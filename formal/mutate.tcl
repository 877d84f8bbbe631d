set name [lindex $argv 0]
set source_folder [expr {$argc > 1 ? [lindex $argv 1] : "."}]
set output_folder [expr {$argc > 2 ? [lindex $argv 2] : "."}]

# MUTATIONS
# Each one is an exact text on one line of the original and its replacement.
# Sign-off names a mutant by the line of its condition, which is not always
# the line changed here: a reset that one register loses, or its reset value,
# is written on that register's own assignment in the reset branch.
set mutations {
  compressor_4 {
    dcmp_tuple_reader.sv 123
    {tuple_first <= 1'b0;}
    {tuple_first <= word_valid && word_first && word_index == 2'd0;}
  }
  compressor_103 {
    dcmp_tuple_reader.sv 45
    {word_address <= '0;}
    {word_address <= 8'h20;}
  }
  compressor_103_visible {
    dcmp_tuple_reader.sv 49
    {word_address <= '0;}
    {word_address <= 8'h20;}
  }
  stream_90 {
    dcmp_crc32c.sv 62
    {.enable    (beat_valid | reset),}
    {.enable    (beat_valid | !reset),}
  }
  stream_109 {
    dcmp_byte_funnel.sv 99
    {.enable    (emit | reset),}
    {.enable    (1'b1),}
  }
}

if {![dict exists $mutations $name]} {
  error "mutate.tcl: no mutation named '$name'"
}
lassign [dict get $mutations $name] file_name line_number original replacement

# READ
set channel [open [file join $source_folder $file_name] r]
set lines [split [read -nonewline $channel] "\n"]
close $channel

# CHANGE
# A line that no longer holds the expected text stops the proof, so that an
# edit of the RTL cannot leave it proving some other change.
set index [expr {$line_number - 1}]
set line [lindex $lines $index]
set position [string first $original $line]
if {$position < 0} {
  error "mutate.tcl: $file_name:$line_number does not hold '$original'"
}
set line [string replace $line $position [expr {$position + [string length $original] - 1}] $replacement]
set lines [lreplace $lines $index $index $line]

# RENAME
set module [file rootname $file_name]
set renamed 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  if {[regsub "^module $module\\M" [lindex $lines $i] "module ${module}_mutant" changed]} {
    set lines [lreplace $lines $i $i $changed]
    incr renamed
  }
}
if {$renamed != 1} {
  error "mutate.tcl: module $module is not declared exactly once in $file_name"
}

# WRITE
set output_file [file join $output_folder ${module}_mutant.sv]
set channel [open $output_file w]
puts $channel [join $lines "\n"]
close $channel
puts "mutate.tcl: $name applied to $file_name:$line_number in $output_file"
