# a round-2 patch whose one net reuses the name of a net that round 1 added
set fix_points {{{u_ingress_path.in_ready$_SDFF_PP0_:data}}}
set fix_removed {}
set fix_nets {{{fix__11341_}}}
set fix_cells {}
set fix_connections {}
set fix_rewired {}
