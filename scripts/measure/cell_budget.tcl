proc fail {message} {
  puts "cell_budget: FAIL $message"
  exit 1
}

foreach name {BUDGET_DB BUDGET_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file readable $::env(BUDGET_DB)]} { fail "missing database $::env(BUDGET_DB)" }
if {[catch {read_db $::env(BUDGET_DB)} result]} { fail "cannot read $::env(BUDGET_DB): $result" }

# INSTANCES

set out [open $::env(BUDGET_REPORT) w]
puts $out "name\tmaster"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName]\t[[$inst getMaster] getName]"
  incr count
}
close $out
puts "cell_budget: $count instances in $::env(BUDGET_DB)"
