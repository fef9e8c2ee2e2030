# Session at the corners in pipe_corners (STA corner name, kit corner)

# The shared session reads the SS Liberty without a corner, which STA refuses
# once corners are defined, so each of its reads is made once a corner here.
define_corners {*}[dict keys $pipe_corners]
rename read_liberty read_liberty_corner
proc read_liberty {file} {
  dict for {corner kit_corner} $::pipe_corners {
    read_liberty_corner -corner $corner [string map [list _SS_ _${kit_corner}_] $file]
  }
}
source flow/common/asap7_init.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty
