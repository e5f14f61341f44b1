# Once the tree is built, the chains are stitched again in leaf order: the flops of one leaf follow each
# other, and the leaves follow the serpentine through the die. A shift path then crosses from one leaf
# to another only at a leaf's end, so hold repair no longer pays for the skew between neighbouring leaves
# on every link. The chains keep their clock domains and their lengths.
set block [ord::get_db_block]
set ::scan_band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc serpentine_key {x y} {
  set band [expr {int($y / $::scan_band_height)}]
  list $band [expr {$band % 2 ? -$x : $x}]
}

# chain membership by domain, from the stitching after global placement, whose record stays as it is
set record [open $::env(REPORTS_DIR)/scan_chains.txt]
set domains {}
foreach line [split [read $record] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
    if {$clock ni $domains} {
      lappend domains $clock
      set counts($clock) 0
      set members($clock) {}
    }
    incr counts($clock)
  } elseif {[string trim $line] ne ""} {
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      error "scan flop [string trim $line] is not in the design"
    }
    lappend members($clock) $inst
  }
}
close $record
if {[llength $domains] == 0} {
  error "no chains in $::env(REPORTS_DIR)/scan_chains.txt"
}

# leaves in serpentine order of their flops' centre, flops in serpentine order within a leaf
foreach clock $domains {
  array unset leaf_flops
  foreach inst $members($clock) {
    lappend leaf_flops([[[$inst findITerm CLK] getNet] getName]) $inst
  }
  set leaves {}
  foreach net [array names leaf_flops] {
    set sum_x 0.0
    set sum_y 0.0
    set flops {}
    foreach inst $leaf_flops($net) {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend flops [list {*}[serpentine_key $x $y] $inst]
    }
    set count [llength $leaf_flops($net)]
    set flops [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
    lappend leaves [list {*}[serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] [lmap item $flops {lindex $item 2}]]
  }
  set ordered($clock) {}
  foreach leaf [lsort -real -index 1 [lsort -integer -index 0 $leaves]] {
    lappend ordered($clock) {*}[lindex $leaf 2]
  }
  puts "scan restitch: $clock, [llength $ordered($clock)] flops under [llength $leaves] clock nets"
}

# The ports keep their buffers: each chain starts on the net behind the scan_in buffer and ends on the
# scan_out buffer's input.
proc only_load {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}
}
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$port getNet]
  while {[set load [only_load $net]] ne "NULL" && [string match input* [[$load getInst] getName]]} {
    set net [[[$load getInst] findITerm Y] getNet]
  }
  set head($chain) $net
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail($chain) "NULL"
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [string match output* [[$iterm getInst] getName]]} {
      set tail($chain) [[$iterm getInst] findITerm A]
    }
  }
  if {$tail($chain) eq "NULL"} {
    error "scan_out\[$chain\] has no output buffer"
  }
}

# the old links go, with any buffer that served only them
set old_nets {}
foreach clock $domains {
  foreach inst $members($clock) {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
}
foreach chain [array names tail] {
  lappend old_nets [$tail($chain) getNet]
  $tail($chain) disconnect
}

set removed 0
while {[llength $old_nets]} {
  set old_nets [lassign $old_nets net]
  if {[llength [$net getBTerms]] || [only_load $net] ne "NULL"} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] && ![string match input* [$driver getName]]} {
      lappend old_nets [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      incr removed
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan restitch: $removed buffers of the old links removed"

# new links
set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
set chain 0
foreach clock $domains {
  set total [llength $ordered($clock)]
  for {set part 0} {$part < $counts($clock)} {incr part} {
    set chain_members [lrange $ordered($clock) [expr {$part * $total / $counts($clock)}] [expr {($part + 1) * $total / $counts($clock) - 1}]]

    # a chain never ends on the first stage of a synchronizer
    set last [expr {[llength $chain_members] - 1}]
    for {set index $last} {$index >= 0 && [string match *meta_q* [[lindex $chain_members $index] getName]]} {incr index -1} {}
    if {$index < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
      set moved [lindex $chain_members $index]
      set chain_members [concat [lreplace $chain_members $index $index] [list $moved]]
    }

    set previous $head($chain)
    foreach inst $chain_members {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      }
      set previous [$qn getNet]
    }
    $tail($chain) connect $previous

    puts $report "chain $chain $clock [llength $chain_members]"
    foreach inst $chain_members {
      puts $report "  [$inst getName]"
    }
    incr chain
  }
}
close $report
