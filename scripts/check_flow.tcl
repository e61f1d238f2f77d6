# Flow checks on a placed database

source flow/setup.tcl
set database $::env(CHECK_DB)
set sdc $::env(CHECK_SDC)
set failures 0

proc report_check {name ok detail} {
  if {$ok} {
    puts "check_flow: ok    $name: $detail"
  } else {
    puts "check_flow: FAIL  $name: $detail"
    incr ::failures
  }
}

# Read the database and the constraints
if {![file exists $database]} {
  puts "check_flow: FAIL  database: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Read the SDC, catching every warning, such as an object that matches nothing
sta::redirect_string_begin
read_sdc $sdc
set sdc_messages [sta::redirect_string_end]
set sdc_warnings [regexp -all -line {^\[?(WARNING|ERROR)} $sdc_messages]
puts -nonewline $sdc_messages
report_check sdc_matches [expr {$sdc_warnings == 0}] "$sdc_warnings warnings while reading $sdc"
apply_design_settings

# Count unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_messages match unconstrained
set unreadable [expr {[string trim $setup_messages] ne "" && $unconstrained == 0}]
report_check unconstrained_endpoints [expr {$unconstrained == 0 && !$unreadable}] "$unconstrained endpoints"

# Check every macro is inside the core, on the grid, fixed and apart
set core [$block getCoreArea]
set grid [expr {[$block getDbUnitsPerMicron] / 1000}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report_check macro_count [expr {[llength $macros] > 0}] "[llength $macros] macros"
set bad_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!$inside || !$on_grid || !$fixed} {
    puts "check_flow:       macro [$inst getName] inside $inside, on grid $on_grid, status [$inst getPlacementStatus]"
    incr bad_macros
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check_flow:       macro [$inst getName] overlaps [$other getName]"
      incr bad_macros
    }
  }
}
report_check macros_legal [expr {$bad_macros == 0}] "$bad_macros faults"

# Check every supply pin is on a supply net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 5} {
        puts "check_flow:       supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
report_check supply_pins [expr {$floating == 0}] "$floating supply pins off their nets"

# Report the verdict
if {$failures > 0} {
  puts "check_flow: $failures checks failed"
  exit 1
}
puts "check_flow: all checks passed"
exit 0
