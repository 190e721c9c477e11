# Scan chain order files: one line "CHAIN<TAB>FLOP" for each flop, in
# shift order, chains numbered from 0

# The chains of FILE, as lists of instances; an error names a missing flop
proc ::scan_order_read {file} {
  set block [ord::get_db_block]
  set chains {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] chain name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      close $stream
      utl::error FLW 823 "scan flop $name of $file is missing"
    }
    while {[llength $chains] <= $chain} {
      lappend chains {}
    }
    lset chains $chain [concat [lindex $chains $chain] [list $inst]]
  }
  close $stream
  return $chains
}

proc ::scan_order_write {file chains title} {
  set stream [open $file w]
  puts $stream "# $title"
  set chain 0
  foreach members $chains {
    foreach inst $members {
      puts $stream "$chain\t[$inst getName]"
    }
    incr chain
  }
  close $stream
}
