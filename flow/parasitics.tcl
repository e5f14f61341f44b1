# The layout tool's own extraction reads about 15% more capacitance per net than the open extractor that
# sign-off runs, with the same rules and resistance within 2%. On the monitor inputs that put the flow's
# hold up to 6 ps above sign-off's, so the routed layout goes to the open extractor as DEF.
set ::extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc extract_routed {directory name} {
  set def $directory/$name.def
  set spef $directory/$name.spef
  file delete $spef
  set log $directory/$name.extract.log
  write_def $def
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_init -exit $::extract_script >& $log}]
      || ![file exists $spef]} {
    error "extraction of $def failed, see $log"
  }
  return $spef
}
