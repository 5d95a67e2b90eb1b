# Shared steps of the floorplan and placement checks

set check_db $::env(ESF_CHECK_DB)
if {![file exists $check_db]} {
  puts "CHECK database FAIL $check_db does not exist"
  exit 1
}
read_db $check_db
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "CHECK database FAIL $check_db holds no block"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Print one result
proc result {item ok detail} {
  global failures
  if {$ok} {
    puts "CHECK $item PASS $detail"
  } else {
    puts "CHECK $item FAIL $detail"
    incr failures
  }
}

# Finish with the verdict
proc finish {name} {
  global failures check_db
  if {$failures} {
    puts "$name: $failures item(s) failed on $check_db"
    exit 1
  }
  puts "$name: all items passed on $check_db"
  exit 0
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}
