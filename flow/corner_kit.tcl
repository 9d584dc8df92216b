# Read the kit at one corner only, for a block's timing view. With several
# corners loaded, every view got the slow clock-to-output.
proc read_kit_corner {corner} {
  read_lef $::tech_lef
  foreach path [concat $::cell_lefs $::macro_lefs] {
    read_lef $path
  }
  foreach path [concat [kit_liberty $corner $::vt_flavours] $::macro_libs] {
    read_liberty $path
  }
}
