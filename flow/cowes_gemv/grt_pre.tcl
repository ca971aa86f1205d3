# CLOCK RULES
# The designed trunk keeps its double-width rule (clock_trunk). The tree builder also gives its own root nets, below the
# taps and the clock gates, a non-default rule; the global router takes such rules off a few nets at a time where it
# finds congestion and starts its overflow passes again each time, which cost about 25 minutes a round in the middle
# channel (run 21 trial). Those rules are taken off here, and only the trunk's stay.
set block [ord::get_db_block]
set released 0
set kept 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  if {[$rule getName] eq "clock_trunk"} {
    incr kept
    continue
  }
  $net setNonDefaultRule NULL
  incr released
}
puts "grt: $kept trunk nets keep the clock_trunk rule, $released clock nets lose the tree builder's rule"
if {$kept == 0} { error "grt: no net has the clock_trunk rule" }
