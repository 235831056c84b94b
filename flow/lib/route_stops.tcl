# Detailed route of an ECO stage on a routed database, with its stops kept
#
# An incremental route on a routed block can stop with DRT-1231 (a pin
# without an access point) on a pin of a net whose old wire it keeps, as the
# ECO lane's route and the clean build's top repair did. The pins are kept
# in a file, and the next run of the stage routes their nets again from the
# guides, like the nets that the stage changed. make runs such a stage up to
# three times while it stops so.

# Take the wires of the nets on the pins that stopped an earlier run; call
# before global_route -end_incremental
proc kpd_reroute_stops {stops_file} {
  set block [ord::get_db_block]
  if {![file exists $stops_file]} {
    return
  }
  set handle [open $stops_file]
  set stops [lsort -unique [split [string trim [read $handle]] "\n"]]
  close $handle
  foreach pin $stops {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "route stops: [$net getName] on $pin routed again"
    }
  }
}

# Route, and on DRT-1231 add the pins to the file and stop the stage
proc kpd_detailed_route {stops_file drc_report} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {$failed} {
    set pins {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    if {![llength $pins]} {
      utl::error FLW 988 "the route stopped: $message"
    }
    set handle [open $stops_file a]
    puts $handle [join $pins "\n"]
    close $handle
    utl::error FLW 989 "the route stopped at [join $pins {, }], kept in $stops_file for the next run"
  }
}
