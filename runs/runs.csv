run,level,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,note
pipe_place_1,srh_pipe,13a33c3,placement,85.2,0,,0,,5175.2,ideal clocks; cells with taps and macros
slice_place_1,srh_slice,4a94e6a,placement,-106.2,-551.3,,0,,50731.3,global-route parasitics; scan_out of pipes 2 and 3
slice_place_2,srh_slice,dadc7e6,placement,18.0,0,,0,,,global-route parasitics after the scan_out repeaters
pipe_cts_1,srh_pipe,af92ba5,clock tree,32.2,0,1.5,,,5620.2,ideal-wire estimate after repair; hold at FF
pipe_grt_1,srh_pipe,af92ba5,global route,5.5,0,10.0,0,,5695.9,after repair; hold at FF
pipe_route_1,srh_pipe,af92ba5,detailed route,-21.8,-317.6,1.8,0,0,5695.9,extracted; setup at SS and hold at FF from the flow's own report
