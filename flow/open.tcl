source flow/settings.tcl
set_thread_count $threads

# the kit's Liberty warnings are known and harmless
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

# the SRAMs have one typical view, which serves every corner
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach lib [glob $lib_dir/*VT_${tag}_*.lib] {
    read_liberty -corner $corner $lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/${macro}_$corner.lib
  }
}
