# One delay cell for each monitor input, each the smallest of PORT_DELAY_CELLS that meets hold by the
# margin and keeps setup; after routing, a second one where the largest falls short. The cells and their nets are held, so
# that repair neither sizes the delay back for area nor chains buffers behind it.
proc size_delay {cell pin margin} {
  set cells $::env(PORT_DELAY_CELLS)
  set kept [get_property $cell ref_name]
  set start [expr {[lsearch -exact $cells $kept] + 1}]
  foreach master [lrange $cells $start end] {
    if {[get_property $pin slack_min] >= $margin} break
    replace_cell $cell $master
    if {[get_property $pin slack_max] < $::env(SETUP_SLACK_MARGIN)} {
      replace_cell $cell $kept
      break
    }
    set kept $master
  }
  return $kept
}

proc hold_net {net} {
  [[ord::get_db_block] findNet [get_full_name $net]] setDoNotTouch 1
}

proc release_net {net} {
  [[ord::get_db_block] findNet [get_full_name $net]] setDoNotTouch 0
}

# The delay goes into the port buffer where it feeds only registers, else into a cell before the
# register loads, so that the valid inputs' capture-gate enables stay fast.
proc port_delay_cells {margin} {
  set sized [dict create]
  foreach port [get_ports $::env(PORT_DELAY_PORTS)] {
    set port_net [get_nets -of_objects $port]
    set loads [get_pins -quiet -of_objects $port_net -filter "direction == input"]
    set buffer [get_cells -of_objects [lindex $loads 0]]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [get_property $buffer ref_name]]} {
      dict incr sized "no port buffer"
      continue
    }
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set net [get_nets -of_objects $output]
    release_net $net
    set fanout [get_pins -of_objects $net -filter "direction == input"]
    set data_pins [lmap pin $fanout {expr {[get_property [get_cells -of_objects $pin] is_sequential] ? $pin : [continue]}}]
    set cells {}
    if {[llength $data_pins] == [llength $fanout]} {
      lappend cells [size_delay $buffer $output $margin]
      set_dont_touch $buffer
      hold_net $port_net
    }
    if {[llength $data_pins] && [llength $data_pins] < [llength $fanout] && [get_property $output slack_min] < $margin} {
      set name "port_delay_[string map {[ _ ] {}} [get_full_name $port]]"
      set cell [insert_buffer -buffer_cell [lindex $::env(PORT_DELAY_CELLS) 0] -load_pins $data_pins \
        -buffer_name $name -net_name ${name}_net]
      set cell_output [get_pins -of_objects $cell -filter {direction == output}]
      lappend cells [size_delay $cell $cell_output $margin]
      set_dont_touch $cell
      hold_net [get_nets -of_objects $cell_output]
    }
    hold_net $net
    dict incr sized [expr {[llength $cells] ? [join $cells " + "] : "none"}]
  }
  puts "port delay cells: [join [lmap {cell count} $sized {list $count $cell}] {, }]"
}

# The registers that each port reaches through buffers and delay cells, with those cells and their nets.
proc port_cones {{patterns ""}} {
  if {$patterns eq ""} {
    set patterns $::env(PORT_DELAY_PORTS)
  }
  set cones {}
  foreach port [get_ports $patterns] {
    set nets [list [get_nets -of_objects $port]]
    set data_pins {}
    set cells {}
    set cone_nets {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      lappend cone_nets $net
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_sequential]} {
          lappend data_pins $pin
        } elseif {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
          lappend cells $cell
          lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
    lappend cones [list $port $data_pins $cells $cone_nets]
  }
  return $cones
}

# Before the routed repair fixes slew and load, the cones are released, so that it may size or buffer a
# delay cell whose route turned out long.
proc port_delay_release {} {
  foreach cone [port_cones] {
    lassign $cone port data_pins cells nets
    foreach cell $cells {
      unset_dont_touch $cell
    }
    foreach net $nets {
      release_net $net
    }
  }
}

# After routing, each register reached from a port through delay cells and buffers is checked on the
# extracted parasitics: the cell before it is sized up, or one more cell is put before it. The cones are
# then held again against the timing repair.
proc port_delay_repair {margin {patterns ""}} {
  set changes [dict create]
  foreach cone [port_cones $patterns] {
    lassign $cone port data_pins cells nets
    foreach pin $data_pins {
      if {[get_property $pin slack_min] >= $margin} continue
      set net [get_nets -of_objects $pin]
      set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[regexp {^HB} [get_property $driver ref_name]] && [llength $loads] == 1} {
        size_delay $driver [get_pins -of_objects $driver -filter "direction == output"] $margin
        dict incr changes sized
      }
      if {[get_property $pin slack_min] < $margin} {
        set name "port_delay_[string map {[ _ ] {}} [get_full_name $port]]"
        set cell [insert_buffer -buffer_cell [lindex $::env(PORT_DELAY_CELLS) 0] -load_pins [list $pin] \
          -buffer_name $name -net_name ${name}_net]
        size_delay $cell [get_pins -of_objects $cell -filter {direction == output}] $margin
        dict incr changes inserted
      }
    }
  }
  foreach cone [port_cones $patterns] {
    lassign $cone port data_pins cells nets
    foreach cell $cells {
      set_dont_touch $cell
    }
    foreach net $nets {
      hold_net $net
    }
  }
  puts "port delay repair: [join [lmap {what count} $changes {list $count $what}] {, }]"
}
