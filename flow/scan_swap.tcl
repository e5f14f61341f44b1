# Every plain flop becomes the scan flop of the same size and threshold. SDFH has only QN, as DFFHQN
# has, so the functional pins keep their nets, and SE and SI wait for the stitching after global
# placement. The instance is made anew under its own name, since the two masters differ in pins.
set database [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name]} {
    continue
  }
  set twin [regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_}]
  set master [$database findMaster $twin]
  if {$twin eq $name || $master eq "NULL"} {
    lappend kept "[$inst getName] ($name)"
    continue
  }
  set instance_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $instance_name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan swap: $swapped flops, [llength $kept] without a scan twin"
foreach line $kept {
  puts "  kept $line"
}
