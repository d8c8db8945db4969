# The partition's clock insertion delay from its timing view: the
# max_clock_tree_path table of clk (rise), read at the slew that the top
# gives the partition's clock pin, linear between the table's points.
# Shared by the clock tree stage and the boundary skew check.

proc insertion_table {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set arc {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
  if {![regexp $arc $text -> template values]} { error "no max_clock_tree_path table in $lib" }
  set index_pattern [string map [list @template $template] {lu_table_template\(@template\)\s*\{[^\}]*?index_1\("([^"]+)"\)}]
  if {![regexp $index_pattern $text -> index]} { error "no index of template $template in $lib" }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  if {[llength $index] != [llength $values] || [llength $index] < 2} { error "unreadable insertion table in $lib" }
  list $index $values
}

proc insertion_at {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index $i+1]} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
