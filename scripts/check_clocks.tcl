set root [file dirname [file dirname [file normalize [info script]]]]
set script [file normalize [info script]]
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
set limits {clk_fast 350.0 clk_div2 420.0 clk_div4 420.0}
set skew_limit 80.0
set related {clk_fast clk_div2 clk_div4}

proc database_default {} {
  global root
  if {[file exists $root/build/orxeq/6_final.odb]} { return $root/build/orxeq/6_final.odb }
  return $root/build/orxeq/5_2_cts.odb
}

# SESSIONS
# Each mode and corner is timed in an openroad session of its own, so that one SDC and
# one set of Liberty files are loaded at a time.
if {![info exists ::env(CHECK_CLOCKS_SESSION)]} {
  set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : [database_default]}]
  if {![file exists $database]} {
    puts "FAIL check-clocks: no database $database"
    exit 1
  }
  # A SPEF name may hold CORNER, which each session replaces by SS or FF, as the sign-off
  # run names its parasitics
  set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
  foreach corner {slow fast} {
    set file [string map [list CORNER [dict get {slow SS fast FF} $corner]] $spef]
    if {$spef ne "" && ![file exists $file]} {
      puts "FAIL check-clocks: no SPEF $file"
      exit 1
    }
  }
  set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "$root/build/checks/clocks"}]
  file mkdir $work
  puts "database $database, parasitics [expr {$spef eq {} ? {estimated from placement} : $spef}]"
  puts "late arrivals with the SDC's derates, in ps"
  set failed 0
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set log $work/${mode}_$corner.log
      set ::env(CHECK_CLOCKS_SESSION) "$mode $corner"
      set ::env(CHECK_ODB) $database
      set ::env(CHECK_SPEF) $spef
      set status [catch {exec timeout 1800 openroad -threads 2 -no_splash -exit $script >& $log} message]
      set lines [split [exec cat $log] "\n"]
      set results [lsearch -all -inline -regexp $lines {^(TABLE|FAIL|PASS) }]
      foreach line $results { puts [regsub {^TABLE } $line {}] }
      if {$status || ![llength [lsearch -all -regexp $results "^PASS $mode $corner"]]} {
        if {![llength [lsearch -all -regexp $results {^FAIL }]]} {
          puts "FAIL $mode $corner: the session ended without a result, see $log"
        }
        set failed 1
      }
    }
  }
  if {$failed} {
    puts "FAIL check-clocks"
    exit 1
  }
  puts "PASS check-clocks"
  exit 0
}

# ONE SESSION
lassign $::env(CHECK_CLOCKS_SESSION) mode corner
set database $::env(CHECK_ODB)
set spef [string map [list CORNER [dict get {slow SS fast FF} $corner]] $::env(CHECK_SPEF)]
set failures 0
proc fail {message} {
  global failures mode corner
  incr failures
  puts "FAIL $mode $corner: $message"
}

source $root/flow/platform.tcl
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] { read_liberty $lib }
read_db $database
set block [ord::get_db_block]

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# CONSTRAINTS
set sdc [expr {$mode eq "func" ? "$root/constraints/func.sdc" : "$root/constraints/shift.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc
# In shift the constraints hold test_mode's value on the cfg mux's select pins and leave the
# clock gates free, so that clk_scan reaches the gated registers and the mux output carries
# the clock's arrival.

# CLOCK DOMAINS
# Every clock pin is traced back through the tree to the port or to one of the divider
# gates and the clk_cfg mux, which gives its domain in both modes.
set roots [dict create \
  u_clkrst.u_gate_div2.u_icg/GCLK clk_div2 \
  u_clkrst.u_gate_div4.u_icg/GCLK clk_div4 \
  u_clkrst.u_mux_cfg.u_mux/Y clk_cfg]
set tree_insts [dict create]
set net_domain [dict create]

proc domain_of {net} {
  global roots tree_insts net_domain
  set visited {}
  set domain ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $net_domain [$net getName]]} { set domain [dict get $net_domain [$net getName]]; break }
    lappend visited [$net getName]
    if {[llength [lsearch -all -inline -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk_fast]]} {
      set domain clk_fast
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set pin "[$inst getName]/[[$driver getMTerm] getName]"
    dict set tree_insts [$inst getName] 1
    if {[dict exists $roots $pin]} { set domain [dict get $roots $pin]; break }
    set master [[$inst getMaster] getName]
    switch -glob $master {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* - CLKBUF* { set net [[$inst findITerm A] getNet] }
      default { error "clock of [$net getName] passes $pin ($master)" }
    }
  }
  if {$domain eq ""} { error "clock trace from [lindex $visited 0] does not end" }
  foreach name $visited { dict set net_domain $name $domain }
  return $domain
}

# The divider gates and the mux sit in the tree of clk_fast
foreach pin {u_clkrst.u_gate_div2.u_icg/CLK u_clkrst.u_gate_div4.u_icg/CLK u_clkrst.u_mux_cfg.u_mux/B1} {
  lassign [split $pin /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { fail "no clock root instance $inst_name"; continue }
  dict set tree_insts $inst_name 1
  domain_of [[$inst findITerm $pin_name] getNet]
}

set sinks [dict create]
# Clock gates are part of the tree, not sinks. A spare flip-flop's clock pin is tied low
# until a fix connects it, so it is counted and left out.
set tied 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  set tie ""
  if {[$iterm getNet] ne "NULL"} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { set tie $other }
    }
  }
  if {$tie ne ""} {
    incr tied
    continue
  }
  dict set sinks [[$iterm getInst] getName] [list $pin [domain_of [$iterm getNet]]]
}
if {$tied} { puts "register clock pins on a tie cell, left out as sinks: $tied" }
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock [$inst findITerm clk]
  if {$clock eq "NULL"} { fail "macro [$inst getName] has no pin clk"; continue }
  dict set sinks [$inst getName] [list [get_pins "[$inst getName]/clk"] [domain_of [$clock getNet]]]
}

# ARRIVALS
set arrival [dict create]
set members [dict create]
dict for {inst_name sink} $sinks {
  lassign $sink pin domain
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    fail "no clock arrival at [get_full_name $pin]"
    continue
  }
  dict set arrival $inst_name $value
  dict lappend members $domain $inst_name
}

proc spread {names} {
  global arrival
  set values [lmap name $names {dict get $arrival $name}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

puts "TABLE $mode $corner"
puts "TABLE   [format {%-22s %6s %9s %9s %9s %9s} domain sinks min max skew limits]"
foreach domain {clk_fast clk_div2 clk_div4 clk_cfg} {
  if {![dict exists $members $domain]} { fail "no register in $domain"; continue }
  lassign [spread [dict get $members $domain]] low high
  set skew [expr {$high - $low}]
  set limit [expr {[dict exists $limits $domain] ? [dict get $limits $domain] : ""}]
  puts "TABLE   [format {%-22s %6d %9.1f %9.1f %9.1f %9s} $domain [llength [dict get $members $domain]] $low $high $skew [expr {$limit eq {} ? {none} : "$limit/$skew_limit"}]]"
  if {$limit eq ""} continue
  if {$high > $limit} { fail [format "%s insertion delay %.1f ps is above %.0f ps" $domain $high $limit] }
  if {$skew > $skew_limit} { fail [format "%s skew %.1f ps is above %.0f ps" $domain $skew $skew_limit] }
}

# CROSSINGS
# The registers of each path between two related domains, launch and capture side, from
# up to ten paths to each endpoint
set crossing [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 10 -unique_paths_to_endpoint]
foreach path_end $paths {
  set start_pin [sta::sta_to_db_pin [get_property $path_end startpoint]]
  set end_pin [sta::sta_to_db_pin [get_property $path_end endpoint]]
  if {$start_pin eq "NULL" || $end_pin eq "NULL"} continue
  set start [[$start_pin getInst] getName]
  set end [[$end_pin getInst] getName]
  if {![dict exists $sinks $start] || ![dict exists $sinks $end]} continue
  set from [lindex [dict get $sinks $start] 1]
  set to [lindex [dict get $sinks $end] 1]
  if {$from eq $to || $from ni $related || $to ni $related} continue
  set pair [lsort [list $from $to]]
  dict set crossing $pair $start 1
  dict set crossing $pair $end 1
}
foreach pair {{clk_div2 clk_fast} {clk_div4 clk_fast} {clk_div2 clk_div4}} {
  if {![dict exists $crossing $pair]} {
    puts "TABLE   [format {%-22s %6s} [join $pair -] none]"
    continue
  }
  set names [dict keys [dict get $crossing $pair]]
  lassign [spread $names] low high
  set skew [expr {$high - $low}]
  puts "TABLE   [format {%-22s %6d %9.1f %9.1f %9.1f %9s} [join $pair -] [llength $names] $low $high $skew $skew_limit]"
  if {$skew > $skew_limit} { fail [format "skew %.1f ps across %s is above %.0f ps" $skew [join $pair " and "] $skew_limit] }
}

# CLOCK SLEW
set slew_limit ""
set text [exec cat $sdc]
if {[regexp {set_max_transition\s+(-clock_path\s+)?([0-9.]+)\s+(-clock_path\s+)?} $text -> before value after] && ($before ne "" || $after ne "")} {
  set slew_limit $value
}
if {$slew_limit ne ""} {
  set worst 0.0
  set worst_pin ""
  set over 0
  set tree_pins [lmap {name sink} $sinks {lindex $sink 0}]
  dict for {inst_name unused} $tree_insts {
    foreach iterm [[$block findInst $inst_name] getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      lappend tree_pins [get_pins "$inst_name/[[$iterm getMTerm] getName]"]
    }
  }
  foreach pin $tree_pins {
    set value [get_property $pin slew_max]
    if {$value > $worst} { set worst $value; set worst_pin [get_full_name $pin] }
    if {$value > $slew_limit} { incr over }
  }
  puts "TABLE   [format {clock slew: %d pins, worst %.1f ps at %s, limit %s ps} [llength $tree_pins] $worst $worst_pin $slew_limit]"
  if {$over} { fail "$over clock tree pins above the slew limit of $slew_limit ps" }
} else {
  puts "TABLE   clock slew: $sdc sets no set_max_transition -clock_path"
}

if {$failures == 0} { puts "PASS $mode $corner" }
