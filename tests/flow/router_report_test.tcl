# The router report's reader and the pin strip check of flow/checks.tcl on
# small reports in the router's form. Run with tclsh from the project's
# root; exits 1 if any case goes wrong.

source flow/checks.tcl

proc marker {type sources box {comment ""}} {
  set lines [list "violation type: $type" "\tsrcs: $sources"]
  if {$comment ne ""} { lappend lines "\tcomment: $comment" }
  lappend lines "\tbbox = $box"
  return [join $lines \n]
}

set notch_eol [marker Lef58SpacingEndOfLine {net:axi_rdata[127] obstruction:} {(261.7920, 9.4960) - (261.7920, 9.6080) on Layer M6}]
set notch_short [marker Short {obstruction: net:axi_rdata[126]} {(261.7920, 9.6560) - (261.7930, 9.7600) on Layer M4} {pin edge}]
set between_nets [marker Short {net:axi_rdata[125] net:axi_rdata[124]} {(261.7920, 9.8160) - (261.7920, 9.9280) on Layer M6}]

set directory [file join [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}] router_report_test.[pid]]
file mkdir $directory
set failed 0
set cases 0

# Outcome of both readings: the marker count and the pin strip check
proc expect {label text outcome {pattern *} {write 1}} {
  incr ::cases
  set report [file join $::directory case$::cases.rpt]
  if {$write} {
    set file [open $report w]
    puts -nonewline $file $text
    close $file
  }
  set reason ""
  if {[catch {router_markers $report} count]} {
    set got refused
    set reason $count
  } elseif {[catch {pin_strip_markers $report} notch]} {
    set got "counted $count, refused by the pin strip"
    set reason $notch
  } elseif {$notch != $count} {
    set got "counted $count, $notch against the notch"
  } else {
    set got "counted $count, passed"
  }
  if {$got ne $outcome || ![string match $pattern $reason]} {
    puts "FAIL router report reader: $label: $got, not $outcome $reason"
    incr ::failed
  } else {
    puts "ok: $label: $got $reason"
  }
}

expect "markers against the notch" "$notch_eol\n$notch_short\n" "counted 2, passed"
expect "an empty report" "" "counted 0, passed"
expect "no report" "" refused "*no report*" 0
expect "a marker without its srcs line" "$notch_short\n[join [lreplace [split $notch_eol \n] 1 1] \n]\n" \
  refused "*line 5 has no srcs line"
expect "a line in an unknown form" "$notch_eol\ntotal violations: 1\n" refused "*line 4 is in no form*"
expect "a source in an unknown form" "[string map {net: pin:} $notch_eol]\n" refused "*unknown form: pin:*"
expect "a box in an unknown form" "[string map {" - " " to "} $notch_eol]\n" refused "*line 3 is in no form*"
expect "a marker that ends before its box" "$notch_eol\n[join [lrange [split $notch_short \n] 0 2] \n]\n" \
  refused "*line 4 ends before its box"
expect "a marker that names no source" "[string map {{net:axi_rdata[127] obstruction:} {}} $notch_eol]\n" \
  "counted 1, refused by the pin strip" "*names no source"
expect "a marker between two nets" "$notch_eol\n$between_nets\n" "counted 2, refused by the pin strip" \
  "*1 of 2 markers lie against other nets"

file delete -force $directory
if {$failed} { puts "FAIL router report reader: $failed cases"; exit 1 }
puts "PASS router report reader: $cases cases"
