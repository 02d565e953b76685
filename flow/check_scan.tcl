read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set problems {}

# CHAIN LIST
set chains {}
set file [open $::env(CHAIN_LIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^#} $line] || [string trim $line] eq ""} continue
  if {[regexp {^chain (\d+) domain (\S+) length (\d+) parity (even|odd)$} $line -> index domain length parity]} {
    dict set chains $index [dict create domain $domain length $length parity $parity flops {}]
  } elseif {[regexp {^\s+(\d+) (\S+)$} $line -> position name]} {
    dict with chains $index { lappend flops $name }
  } else {
    error "unreadable line in the chain list: $line"
  }
}
close $file
if {[dict size $chains] != 16} { lappend problems "[dict size $chains] chains listed, not 16" }

proc escaped {name} { string map {[ \\[ ] \\]} $name }

# Loads of a net, through any buffers and hold buffers that repair put on it
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[sinks $output] }
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
  return $found
}

proc source_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# CONNECTIONS
set listed {}
set roots {u_clkrst.u_gate_div2.u_icg/GCLK clk_div2 u_clkrst.u_gate_div4.u_icg/GCLK clk_div4 u_clkrst.u_mux_cfg.u_mux/Y clk_cfg}
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  if {[llength $flops] != [dict get $chain length]} { lappend problems "chain $index lists [llength $flops] flops, not [dict get $chain length]" }
  set parity [expr {[llength $flops] % 2 ? "odd" : "even"}]
  if {$parity ne [dict get $chain parity]} { lappend problems "chain $index has parity $parity" }
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach name $flops {
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} { lappend problems "chain $index: no flop $name"; break }
    if {[dict exists $listed $name]} { lappend problems "$name is in two chains" }
    dict set listed $name $index
    if {"[$inst getName]/SI" ni [sinks $net]} { lappend problems "chain $index: $name/SI is not on [$net getName]"; break }
    set enable_net [[$inst findITerm SE] getNet]
    if {![info exists enable_of($enable_net)]} { set enable_of($enable_net) [[source_net $enable_net] getName] }
    if {$enable_of($enable_net) ne "scan_en"} { lappend problems "$name/SE is not on scan_en" }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { lappend problems "chain $index: $name/QN is open"; break }

    # Clock domain
    set clock_net [[$inst findITerm CLK] getNet]
    if {![info exists domain_of($clock_net)]} {
      set clock [source_net $clock_net]
      set domain ""
      for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$clock getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { set domain [expr {[$clock getName] eq "clk_fast" ? "clk_fast" : ""}]; break }
        set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        if {[dict exists $roots $pin]} { set domain [dict get $roots $pin]; break }
        set clock [source_net [[[$driver getInst] findITerm CLK] getNet]]
      }
      set domain_of($clock_net) $domain
    }
    set domain $domain_of($clock_net)
    if {$domain ne [dict get $chain domain]} { lappend problems "chain $index: $name is clocked by '$domain'" }
  }
  if {"scan_out\[$index\]" ni [sinks $net]} { lappend problems "chain $index does not end on scan_out\[$index\]" }

  # A synchronizer's inner stage never ends a chain
  set last [lindex $flops end]
  if {[regexp {^(.*\.u_sync\w*)\.stage\[(\d+)\]} $last -> sync stage]} {
    set next "$sync.stage\[[expr {$stage + 1}]\]"
    foreach inst [$block getInsts] {
      if {[string first $next [string map {\\ {}} [$inst getName]]] == 0} { lappend problems "chain $index ends on $last" }
    }
  }
}

# COVERAGE
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $listed $name]} { lappend problems "$name is in no chain" }
}

puts "scan check: [dict size $chains] chains, [dict size $listed] of $scan_flops scan flops listed"
if {[llength $problems]} {
  puts [join [lrange $problems 0 29] \n]
  error "scan check failed with [llength $problems] problems"
}
puts "scan check: clean"
