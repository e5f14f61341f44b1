# Cell counts of a stage database, without fill, taps and edge cells: macros, flops, clock cells, hold
# buffers and the rest.
if {![file exists $::env(COUNT_DB)]} {
  error "no database $::env(COUNT_DB)"
}
read_db $::env(COUNT_DB)
array set count {placed 0 physical 0 macro 0 hold 0 clock 0 flop 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} || [regexp {^(FILLER|TAP|PHY_EDGE)} $name] || [string match DECAP* [$master getName]]} {
    incr count(physical)
    continue
  }
  incr count(placed)
  if {[$master isBlock]} {
    incr count(macro)
  } elseif {[string match hold* $name]} {
    incr count(hold)
  } elseif {[regexp {^(clk|clkbuf|clkload)} $name] || [string match ICG* [$master getName]]} {
    incr count(clock)
  } elseif {[regexp {^(SDFH|DFF|DHL|DLL)} [$master getName]]} {
    incr count(flop)
  }
}
puts [format "stage_counts: %s placed %d macros %d flops %d clock %d hold %d other %d physical %d" $::env(COUNT_STAGE) \
  $count(placed) $count(macro) $count(flop) $count(clock) $count(hold) \
  [expr {$count(placed) - $count(macro) - $count(flop) - $count(clock) - $count(hold)}] $count(physical)]
