read_db $::env(EXPORT_DB)
write_def $::env(EXPORT_DEF)

# well taps have no function and no timing view, so the netlist leaves them out
if {[info exists ::env(EXPORT_NETLIST)]} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)
}
