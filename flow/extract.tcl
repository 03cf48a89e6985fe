# Parasitic extraction

# Extract the routed wires and annotate the slow and fast corners
# The kit's OpenRCX rules are nominal only. The slow and fast files scale capacitance by the spread of the
# kit's other rule sets (+12% and -12%), as sign-off does.
proc extract_corners {folder} {
  global design_name
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  file mkdir $folder
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rules
  write_spef $folder/typ.spef

  # Write the scaled copies
  set in [open $folder/typ.spef]
  set text [read $in]
  close $in
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set out [open $folder/$corner.spef w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
    read_spef -corner $corner $folder/$corner.spef
  }
  puts "extract: wrote typ, slow and fast parasitics in $folder"
}
